#include <algorithm>

#include "model.h"
#include "nea2.h"

namespace hirta {

// EVENT ORDER

// Decisions are taken once every event that could have reached the card
// before them has been seen, so a reserve is classified only when the
// model's time has passed its arrival plus the ingress bound.
void Card::State::catch_up(Time t)
{
    if (t < now) {
        note("event time goes back by " + std::to_string(now - t) + " ns");
        t = now;
    }
    while (!unclassified.empty() && unclassified.front()->arrival + timing.ingress <= t) {
        Time decided = unclassified.front()->arrival + timing.ingress;
        age(decided);
        for (int du = 1; du <= kDus; ++du)
            supervise(du, decided);
        AttemptPtr a = unclassified.front();
        unclassified.pop_front();
        classify(a);
    }
    age(t);
    for (int du = 1; du <= kDus; ++du)
        supervise(du, t);
    track_stalls(t);
    now = t;
    collect(t);
}

// MAC RECEIVE

void Card::State::receive(Time t, int port, const Bytes& frame, RxStatus status)
{
    catch_up(t);
    if (port < 0 || port > kDus) {
        note("frame on port " + std::to_string(port));
        return;
    }
    DuState& d = dus[port];
    bool certain = status != RxStatus::Uncertain;
    if (d.rx_held && t > d.rx_reset_at + timing.command)
        return;
    if (t <= d.rx_reset_at + timing.command)
        certain = false;

    Time late = t + timing.ingress;

    // A frame that meets a change of the port's receive delay may be lost
    // or counted as an FCS error or a drop.
    Time start = t - Time(frame.size() + 12) * 8000;
    if (rx_delay_moving(port, start, t)) {
        counters.add(kRxFcs + port, t, late, false);
        counters.add(kRxDrop + port, t, late, false);
        certain = false;
    }

    if (status == RxStatus::BadFcs) {
        counters.add(kRxFcs + port, t, late, certain);
        return;
    }
    if (frame.size() < 60 || frame.size() > 1518) {
        counters.add(kRxDrop + port, t, late, certain);
        return;
    }

    // With SDRAM down the pipeline stalls and the RX FIFO may overflow.
    std::vector<uint64_t> chain;
    if (port == 0 && sdram_down_during(t, t + timing.commit) != Tri::No) {
        counters.add(kRxDrop, t, late, false);
        certain = false;
    }
    uint64_t good = counters.add(kRxGood + port, t, late, certain);
    if (!certain)
        chain.push_back(good);

    if (port == 0)
        n3_frame(t, frame, certain, chain);
    else
        report(t, port, frame, certain);
}

// N3 PARSE AND LOOKUP

void Card::State::n3_frame(Time t, const Bytes& frame, bool certain, std::vector<uint64_t> chain)
{
    N3Parse p = parse_n3(frame, du_mac(0, false), reg(kRegN3Ip));
    Time late = t + timing.ingress;
    auto event = [&](int index) {
        uint64_t id = counters.add(index, t, late, certain);
        if (!certain)
            chain.push_back(id);
    };

    switch (p.kind) {
    case N3Class::Punted:
        event(kN3Punted);
        punt(t, 0, frame, chain);
        return;
    case N3Class::Truncated:
        event(kN3Truncated);
        return;
    case N3Class::LengthMismatch:
        event(kN3LengthMismatch);
        return;
    case N3Class::OverLong:
        event(kN3OverLong);
        return;
    case N3Class::ChecksumError:
        event(kN3Checksum);
        return;
    case N3Class::Malformed:
        event(kN3Malformed);
        return;
    case N3Class::Accepted:
        event(kN3Accepted);
        break;
    }

    auto session = cuckoo.find(p.teid);
    if (session == cuckoo.end()) {
        event(kUnknownTeid);
        return;
    }
    const SessionRecord& record = sessions[session->second];
    int bearer = -1;
    for (int i = 1; i < 5; ++i) {
        uint32_t w = record.words[i];
        if (w >> 31 && (w >> 16 & 0x3F) == p.qfi) {
            bearer = int(w & 0x7FF);
            break;
        }
    }
    if (bearer < 0 && record.words[0] >> 31)
        bearer = int(record.words[0] & 0x7FF);
    if (bearer < 0) {
        event(kNoBearer);
        return;
    }

    auto a = std::make_shared<Attempt>();
    a->serial = ++serial;
    a->arrival = t;
    a->bearer = bearer;
    a->sdu = std::move(p.sdu);
    a->qfi = p.qfi;
    a->rqi = p.rqi;
    a->uncertain = !certain;
    a->chain_events = chain;
    Bearer& b = bearers[bearer];
    if (b.installed) {
        b.segments.back().attempts.push_back(a);
        a->tracked = true;
        if (keys[b.config.key_index])
            a->key = *keys[b.config.key_index];
        if (b.config.discard_timer > 0) {
            Time timer = b.config.discard_timer;
            a->expire_early = t + timer;
            a->expire_late = std::max(t + timing.ingress + timer, t + timing.commit) + timing.discard;
            check_rollback(b, a);
        }
    }
    unclassified.push_back(a);
    if (a->arrival + timing.ingress <= now && unclassified.size() == 1) {
        unclassified.pop_front();
        classify(a);
    }
}

// RESERVE DECISION

Tri Card::State::frozen_during(int du, Time early, Time late) const
{
    const DuState& d = dus[du];
    if (d.freeze == DuState::Freeze::Frozen) {
        if (d.freeze_late <= early)
            return Tri::Yes;
        return d.freeze_early > late ? Tri::No : Tri::Maybe;
    }
    if (d.freeze == DuState::Freeze::Maybe || early < d.maybe_until)
        return Tri::Maybe;
    Time deadline_early, deadline_late;
    if (deadlines(du, deadline_early, deadline_late) && late >= deadline_early)
        return Tri::Maybe;
    return Tri::No;
}

Tri Card::State::sdram_down_during(Time early, Time late) const
{
    if (sdram != Sdram::Up)
        return Tri::Maybe;
    if (sdram_up_at + timing.commit > early || (abort_at >= early - timing.commit && abort_at <= late))
        return Tri::Maybe;
    return Tri::No;
}

std::pair<int64_t, int64_t> Card::State::held(Time t, int du) const
{
    const auto& log = du ? dus[du].released : released;
    int64_t sure = du ? dus[du].held_sure : held_sure;
    int64_t maybe = du ? dus[du].held_maybe : held_maybe;
    Time since = t - timing.report - timing.egress;
    int64_t recent = 0;
    for (const auto& [when, n] : log)
        if (when > since)
            recent += n;
    return {sure, sure + maybe + recent};
}

std::pair<int64_t, int64_t> Card::State::assign_range(const Bearer& b, const Attempt* before) const
{
    const Segment& segment = b.segments.back();
    int64_t low = segment.base_low, high = segment.base_high;
    for (const AttemptPtr& a : segment.attempts) {
        if (a.get() == before)
            break;
        if (a->count != kNone) {
            low = high = a->count + 1;
        } else if (a->state == Attempt::State::Accepted) {
            ++low;
            ++high;
        } else if (a->state != Attempt::State::Refused) {
            ++high;
        }
    }
    return {low, high};
}

void Card::State::classify(const AttemptPtr& a)
{
    Bearer& b = bearers[a->bearer];
    Time t0 = a->arrival, t1 = a->arrival + timing.ingress;
    struct Condition {
        Tri tri;
        int reason;
    };
    std::vector<Condition> conditions;

    // bearer present and its DU not frozen
    Tri missing = Tri::No;
    if (!b.installed || !a->tracked)
        missing = b.removed_at != kNever && b.removed_at + timing.command > t0 && a->tracked ? Tri::Maybe : Tri::Yes;
    conditions.push_back({missing, kNotInstalled});
    int du = b.config.du;
    if (missing != Tri::Yes) {
        conditions.push_back({frozen_during(du, t0, t1), kNotInstalled});

        // ring space, measured from the trim walker's position
        auto [assign_low, assign_high] = assign_range(b, a.get());
        if (a->count != kNone)
            assign_low = assign_high = a->count;
        int64_t walked_high = b.policy().window_low;
        int64_t walked_low = walked_high;
        Time settled = t0 - timing.report - timing.egress;
        for (auto it = b.walked.rbegin(); it != b.walked.rend(); ++it) {
            walked_low = std::min(walked_low, it->second);
            if (it->first <= settled)
                break;
        }
        if (timing.report || timing.egress)
            walked_low = std::min(walked_low, pending_low(b, a->bearer, t0));

        // a discard step also moves the trim walker, up to the last expired COUNT
        if (finite(b))
            walked_high = std::max(walked_high, discard_reach(b, t1));
        int64_t size = b.config.ring_size();
        Tri ring = assign_low - walked_high >= size ? Tri::Yes
                   : assign_high - walked_low >= size ? Tri::Maybe
                                                       : Tri::No;
        conditions.push_back({ring, kRingFull});

        // With a discard timer a reserve is refused once next to assign has
        // reached the last confirmed COUNT plus half the SN space.
        if (b.config.discard_timer > 0) {
            int64_t confirmed_low = b.policy().h, confirmed_high = b.policy().h;
            for (const Policy& p : b.policies) {
                if (p.from > t1)
                    continue;
                confirmed_high = std::max(confirmed_high, p.h);
                confirmed_low = std::min(confirmed_low, p.h);
            }
            for (const Policy& p : b.policies)
                if (p.from + p.lag <= t0)
                    confirmed_low = std::max(confirmed_low, p.h);
            int64_t half = b.config.cap();
            Tri gap = assign_low - (confirmed_high + 1) >= half - 1  ? Tri::Yes
                      : assign_high - (confirmed_low + 1) >= half - 1 ? Tri::Maybe
                                                                      : Tri::No;
            conditions.push_back({gap, kGapRefusal});
        }

        // slots
        int64_t quota = du_reg(du, kDuSlotQuota);
        auto [du_low, du_high] = held(t0, du);
        conditions.push_back({du_low >= quota ? Tri::Yes : du_high >= quota ? Tri::Maybe : Tri::No, kQuotaFull});
        auto [all_low, all_high] = held(t0, 0);
        conditions.push_back(
            {all_low >= kSlots ? Tri::Yes : all_high >= kSlots ? Tri::Maybe : Tri::No, kNoSlot});

        // A flush or an abort refuses reserves until its walk is done, and
        // one that lands between reserve and commit discards the packet.
        Tri down = sdram_down_during(t0, t0 + timing.commit);
        Time walk = timing.command + timing.report;
        bool flushing = walk && t1 >= b.flushed_at && t0 <= b.flushed_at + walk;
        if (flushing || down != Tri::No)
            conditions.push_back({Tri::Maybe, kNotInstalled});
        conditions.push_back({a->straddle || down != Tri::No ? Tri::Maybe : Tri::No, kDiscarded});
    }

    bool can_accept = true;
    std::vector<int> reasons;
    for (const Condition& c : conditions) {
        if (c.tri == Tri::No)
            continue;
        reasons.push_back(c.reason);
        if (c.tri == Tri::Yes) {
            can_accept = false;
            break;
        }
    }
    if (a->uncertain)
        reasons.push_back(kLostAtMac);

    // frames already seen may have settled the question
    bool shown_accepted = a->count != kNone || a->forced == 1;
    if (shown_accepted && !can_accept) {
        note("bearer " + std::to_string(a->bearer) + " sent a PDU for a packet the card had to refuse (counter "
             + std::to_string(reasons.front()) + ")");
        can_accept = true;
    }
    if (a->forced == 0 && reasons.empty())
        note("bearer " + std::to_string(a->bearer)
             + ": frames show a packet was dropped that the card had to accept");

    Time commit_late = t0 + timing.commit;
    a->reasons = reasons;
    if (shown_accepted || (reasons.empty() && a->forced != 0)) {
        a->state = Attempt::State::Accepted;
        a->reasons.clear();
        // A PDU sent at its reserve reaches its DU before its commit, so a
        // frame seen while SDRAM went down does not show that it committed.
        bool may_discard = shown_accepted && (a->straddle || sdram_down_during(t0, commit_late) != Tri::No);
        a->commit_event = counters.add(kCommitted, t0, commit_late, !may_discard);
        if (may_discard)
            counters.add(kDiscarded, t0, commit_late, false);
        tally(a, true);
        for (uint64_t id : a->chain_events)
            counters.resolve(id, true);
        open_discard_events(a);
    } else {
        bool refused = !can_accept || a->forced == 0;
        a->state = refused ? Attempt::State::Refused : Attempt::State::Maybe;
        int real = int(std::count_if(reasons.begin(), reasons.end(), [](int r) { return r >= 0; }));
        bool single = refused && real == 1 && reasons.size() == 1;
        for (int r : reasons) {
            if (r < 0)
                continue;
            uint64_t id = counters.add(r, t0, r == kDiscarded ? commit_late : t1, single);
            if (!single)
                a->refusal_events.push_back(id);
        }
        if (!refused) {
            a->commit_event = counters.add(kCommitted, t0, commit_late, false);
            tally(a, false);
            open_discard_events(a);
        }
    }

    if (b.installed && a->tracked) {
        update_busy(t0, b);
        settle(b);
    }
}

// Every COUNT not yet sent may have been discarded before this packet's
// reserve, and the last discard step then rolled the bearer back to the first
// COUNT never sent. Frames can show the packet before the model classifies
// it, so this is decided at its arrival.
void Card::State::check_rollback(Bearer& b, const AttemptPtr& a)
{
    Time t0 = a->arrival, t1 = a->arrival + timing.ingress;
    bool any = false;
    Time latest_early = -kNever, latest_late = -kNever;
    auto holds = [&](const Attempt* x) {
        if (x == a.get() || x->state == Attempt::State::Refused)
            return;
        any = true;
        latest_early = std::max(latest_early, x->expire_early);
        latest_late = std::max(latest_late, x->expire_late);
    };
    // the latest COUNT not sent expires last
    for (auto it = b.counts.rbegin(); it != b.counts.rend() && it->first >= b.next_new; ++it)
        if (!it->second.sent && !it->second.skipped && it->second.attempt) {
            holds(it->second.attempt.get());
            break;
        }
    for (const AttemptPtr& x : b.segments.back().attempts) {
        if (x == a)
            break;
        if (x->count == kNone)
            holds(x.get());
    }
    bool exact = !timing.ingress && !timing.commit && !timing.egress && !timing.report;
    if (any && latest_early <= t1)
        rollback_segment(b, a, latest_late < t0 || exact);
}

// Each accepted packet of a bearer with a discard timer is discarded before
// or after it is sent, or confirmed or flushed first. Both events stay open
// until the packet's fate is known.
void Card::State::open_discard_events(const AttemptPtr& a)
{
    const Bearer& b = bearers[a->bearer];
    if (a->expire_early == kNever || !b.installed)
        return;
    int du = b.config.du;
    a->unsent_event = counters.add(kDiscardedUnsent + du - 1, a->expire_early, a->expire_late, false);
    a->sent_event = counters.add(kDiscardedSent + du - 1, a->expire_early, a->expire_late, false);
    bearers[a->bearer].ageing.push_back(a);
}

// A roll-back makes the next reserve take the first COUNT never sent. The
// attempts from this one on start a new segment there, and when the roll-back
// is not certain the segment's base reaches up to where it would have been.
void Card::State::rollback_segment(Bearer& b, const AttemptPtr& a, bool certain)
{
    Segment& old = b.segments.back();
    int64_t continued = assign_range(b, a.get()).second;
    auto at = std::find(old.attempts.begin(), old.attempts.end(), a);
    Segment fresh;
    fresh.base_low = b.next_new;
    fresh.base_high = certain ? b.next_new : std::max(b.next_new, continued);
    fresh.rollback = !certain;

    // Rolled back from a base still open after a flush or an abort, the
    // card's flushed + 1 lies anywhere in that base.
    if (old.base_low != old.base_high) {
        fresh.base_high = std::max(fresh.base_high, old.base_high);
        fresh.rollback = true;
        fresh.skipped = old.skipped;
    }
    fresh.attempts.assign(at, old.attempts.end());
    old.attempts.erase(at, old.attempts.end());
    old.closed = a->arrival;
    b.segments.push_back(fresh);
    if (certain)
        for (auto it = b.counts.lower_bound(b.next_new); it != b.counts.end();)
            it = it->second.sent || it->second.skipped ? std::next(it) : b.counts.erase(it);
}

// COUNT BINDING

void Card::State::settle(Bearer& b)
{
    Segment& segment = b.segments.back();
    while (!segment.attempts.empty()) {
        AttemptPtr a = segment.attempts.front();
        if (a->count != kNone) {
            segment.base_low = segment.base_high = a->count + 1;
            segment.attempts.pop_front();
        } else if (a->state == Attempt::State::Refused) {
            segment.attempts.pop_front();
        } else if (a->state == Attempt::State::Accepted && segment.base_low == segment.base_high) {
            bind(b, a, segment.base_low);
        } else {
            break;
        }
    }
}

Bytes Card::State::build_pdu(const Bearer& b, const Attempt& a, int64_t count) const
{
    const BearerConfig& c = b.config;
    uint32_t sn = uint32_t(count & (c.sn_modulo() - 1));
    Bytes pdu;
    if (c.sn18) {
        push8(pdu, 0x80 | (sn >> 16 & 3));
        push16(pdu, sn);
    } else {
        push8(pdu, 0x80 | (sn >> 8 & 0xF));
        push8(pdu, sn);
    }
    if (c.sdap)
        push8(pdu, (a.rqi ? 0x40 : 0) | (a.qfi & 0x3F));
    size_t header = pdu.size();
    pdu.insert(pdu.end(), a.sdu.begin(), a.sdu.end());
    nea2(a.key, uint32_t(count), c.nea2_bearer, 1, pdu.data() + header, a.sdu.size() * 8);
    return pdu;
}

void Card::State::bind(Bearer& b, const AttemptPtr& a, int64_t count)
{
    a->count = count;
    CountEntry& e = b.counts[count];
    if (e.sent && e.attempt != a)
        note("bearer " + std::to_string(a->bearer) + " COUNT " + std::to_string(count) + " bound twice");
    e.attempt = a;
    e.pdu = build_pdu(b, *a, count);
    e.sent = false;
    for (uint64_t id : a->chain_events)
        counters.resolve(id, true);
    a->chain_events.clear();
}

// Attempt `index` of a segment was seen carrying `count`. The unsettled
// attempts before it must then hold exactly the COUNTs in between.
void Card::State::infer(Segment& segment, size_t index, int64_t count)
{
    size_t start = 0;
    int64_t anchor_low = segment.base_low, anchor_high = segment.base_high;
    bool exact = false;
    for (size_t j = index; j-- > 0;)
        if (segment.attempts[j]->count != kNone) {
            start = j + 1;
            anchor_low = anchor_high = segment.attempts[j]->count + 1;
            exact = true;
            break;
        }

    int64_t accepted = 0;
    std::vector<AttemptPtr> open;
    for (size_t j = start; j < index; ++j) {
        const AttemptPtr& a = segment.attempts[j];
        if (a->count != kNone || a->state == Attempt::State::Refused)
            continue;
        if (a->state == Attempt::State::Accepted)
            ++accepted;
        else
            open.push_back(a);
    }
    int64_t m = int64_t(open.size());
    int64_t k_low = std::max<int64_t>(0, count - anchor_high - accepted);
    int64_t k_high = std::min<int64_t>(m, count - anchor_low - accepted);
    if (k_low > k_high) {
        note("bearer " + std::to_string(segment.attempts[index]->bearer) + " COUNT " + std::to_string(count)
             + " does not fit the packets received before it");
        return;
    }
    if (!exact) {
        segment.base_low = std::max(segment.base_low, count - accepted - k_high);
        segment.base_high = std::min(segment.base_high, count - accepted - k_low);
    }
    if (k_high == 0)
        for (const AttemptPtr& a : open)
            refuse(a);
    else if (k_low == m)
        for (const AttemptPtr& a : open)
            accept(a);
    accept(segment.attempts[index]);
}

void Card::State::accept(const AttemptPtr& a)
{
    switch (a->state) {
    case Attempt::State::Pending:
        a->forced = 1;
        break;
    case Attempt::State::Maybe:
        a->state = Attempt::State::Accepted;
        for (uint64_t id : a->refusal_events)
            counters.resolve(id, false);
        a->refusal_events.clear();
        a->reasons.clear();
        counters.resolve(a->commit_event, true);
        if (a->tallied && !a->tally_sure) {
            int du = bearers[a->bearer].config.du;
            --dus[du].held_maybe, ++dus[du].held_sure;
            --held_maybe, ++held_sure;
            a->tally_sure = true;
        }
        break;
    case Attempt::State::Refused:
        note("bearer " + std::to_string(a->bearer) + " sent a PDU for a packet the card refused");
        break;
    case Attempt::State::Accepted:
        break;
    }
    for (uint64_t id : a->chain_events)
        counters.resolve(id, true);
    a->chain_events.clear();
}

void Card::State::refuse(const AttemptPtr& a)
{
    switch (a->state) {
    case Attempt::State::Pending:
        a->forced = 0;
        break;
    case Attempt::State::Maybe: {
        a->state = Attempt::State::Refused;
        counters.resolve(a->commit_event, false);
        counters.resolve(a->unsent_event, false);
        counters.resolve(a->sent_event, false);
        if (a->reasons.size() == 1 && a->reasons[0] >= 0 && a->refusal_events.size() == 1)
            counters.resolve(a->refusal_events[0], true);
        release(now, a);
        break;
    }
    case Attempt::State::Accepted:
        note("bearer " + std::to_string(a->bearer) + ": frames show a packet was dropped that the card accepted");
        break;
    case Attempt::State::Refused:
        break;
    }
}

// SLOT TALLIES

void Card::State::tally(const AttemptPtr& a, bool sure)
{
    int du = bearers[a->bearer].config.du;

    // Confirmed before the model classified it, so the slot is already free
    // in the card or about to be.
    if (a->trimmed != kNever) {
        if (timing.report || timing.egress) {
            dus[du].released.push_back({a->trimmed, 1});
            released.push_back({a->trimmed, 1});
        }
        return;
    }
    a->tallied = true;
    a->tally_sure = sure;
    if (sure)
        ++dus[du].held_sure, ++held_sure;
    else
        ++dus[du].held_maybe, ++held_maybe;
}

void Card::State::release(Time t, const AttemptPtr& a)
{
    if (!a->tallied) {
        if (a->state == Attempt::State::Pending && a->trimmed == kNever)
            a->trimmed = t;
        return;
    }
    a->tallied = false;
    int du = bearers[a->bearer].config.du;
    if (a->tally_sure)
        --dus[du].held_sure, --held_sure;
    else
        --dus[du].held_maybe, --held_maybe;
    if (timing.report || timing.egress) {
        dus[du].released.push_back({t, 1});
        released.push_back({t, 1});
    }
}

bool Card::State::flush_held(const Bearer& b) const
{
    return b.installed && b.policy().post_flush && !b.sent_marks.empty() && b.sent_marks.back().count > b.policy().h;
}

void Card::State::update_busy(Time t, Bearer& b)
{
    DuState& d = dus[b.config.du];
    int64_t low = std::min(b.policy().window_low, pending_low(b, int(&b - bearers.data()), t));
    bool busy = b.installed && assign_range(b, nullptr).first > low;

    // With a discard timer the DU stays supervised while a sent COUNT is
    // unconfirmed or a COUNT not yet sent may not have been discarded. The
    // model takes the latest moment at which that can end.
    if (b.installed && finite(b)) {
        bool live = b.next_new > low || b.dropped;
        for (const AttemptPtr& x : b.segments.back().attempts)
            live |= x->state != Attempt::State::Refused && x->count == kNone;
        auto last = b.counts.end();
        while (!live && last != b.counts.lower_bound(b.next_new)) {
            --last;
            if (last->second.sent || last->second.skipped || !last->second.attempt)
                continue;
            live = last->second.attempt->expire_late >= t;
            break;
        }
        busy = live;
    }

    // A DL Flush left pending by a flush or an abort keeps the DU supervised
    // until a report reaches it, whatever the timer.
    busy |= flush_held(b);
    if (busy == b.busy)
        return;
    if (!busy && d.busy_bearers == 1)
        interrupt_timer(b.config.du, t);
    b.busy = busy;
    d.busy_bearers += busy ? 1 : -1;
    if (busy && d.busy_bearers == 1) {
        d.busy_since = t;
        d.busy_since_late = t + timing.commit;
    }
    if (d.busy_bearers == 0)
        d.busy_since = d.busy_since_late = kNever;
}

// AGEING

void Card::State::age(Time t)
{
    if (ageing_dirty) {
        ageing_dirty = false;
        ageing_bearers.clear();
        for (int du = 1; du <= kDus; ++du)
            for (int index : dus[du].bearers)
                if (finite(bearers[index]))
                    ageing_bearers.push_back(index);
    }
    for (int index : ageing_bearers)
        age_bearer(t, index);
}

// An expired packet's slot may be free from its earliest discard on and is
// free after its latest. Its counters are settled once every frame and report
// that could show its fate has been seen.
void Card::State::age_bearer(Time t, int index)
{
    Bearer& b = bearers[index];
    if (!b.installed)
        return;
    Time settle_after = timing.egress + timing.report + timing.command;
    bool moved = false;
    for (; b.ageing_maybe < b.ageing.size() && b.ageing[b.ageing_maybe]->expire_early <= t; ++b.ageing_maybe) {
        const AttemptPtr& a = b.ageing[b.ageing_maybe];
        if (a->ageing_stage < 1 && a->state != Attempt::State::Refused) {
            a->ageing_stage = 1;

            // A drop keeps the DU supervised until its next valid report.
            // Only a COUNT surely confirmed before its timer ran out is not
            // dropped.
            bool confirmed = false;
            for (const auto& [when, h] : b.confirms)
                if (h >= a->count) {
                    confirmed = when + timing.report < a->expire_early;
                    break;
                }
            if (!confirmed) {
                b.dropped = true;
                b.drop_late = std::max(b.drop_late, a->expire_late);
                moved = true;
            }
            if (a->tallied && a->tally_sure) {
                int du = b.config.du;
                --dus[du].held_sure, ++dus[du].held_maybe;
                --held_sure, ++held_maybe;
                a->tally_sure = false;
            }
        }
    }
    for (; b.ageing_free < b.ageing_maybe && b.ageing[b.ageing_free]->expire_late < t; ++b.ageing_free) {
        const AttemptPtr& a = b.ageing[b.ageing_free];
        if (a->ageing_stage < 2) {
            a->ageing_stage = 2;
            release(t, a);
            moved = true;
        }
    }
    // A frame held behind slot reads that the testbench holds shows its
    // packet's fate only once the hold has ended.
    const DuState& d = dus[b.config.du];
    bool held = d.reads_held_at > d.reads_released_at;
    while (!b.ageing.empty() && b.ageing.front()->expire_late + settle_after < t) {
        if (b.ageing.front()->expire_late >= d.reads_held_at - timing.egress
            && (held || t <= d.reads_released_at + settle_after))
            break;
        AttemptPtr a = b.ageing.front();
        b.ageing.pop_front();
        b.ageing_maybe = b.ageing_maybe ? b.ageing_maybe - 1 : 0;
        b.ageing_free = b.ageing_free ? b.ageing_free - 1 : 0;
        a->ageing_stage = 3;
        if (a->state == Attempt::State::Refused)
            continue;
        if (a->state != Attempt::State::Accepted)
            continue;  // both events stay open, as the packet may never have been accepted
        if (!a->sent) {
            counters.resolve(a->unsent_event, true);
            counters.resolve(a->sent_event, false);
            continue;
        }
        counters.resolve(a->unsent_event, false);
        Time confirmed = kNever;
        for (const auto& [when, h] : b.confirms)
            if (h >= a->count) {
                confirmed = when;
                break;
            }
        if (confirmed == kNever || confirmed > a->expire_late)
            counters.resolve(a->sent_event, true);
        else if (confirmed + timing.report < a->expire_early)
            counters.resolve(a->sent_event, false);
    }
    while (!b.confirms.empty() && b.confirms.front().first + b.config.discard_timer + 4 * kDiscardTick < t)
        b.confirms.pop_front();
    if (moved || b.busy)
        update_busy(t, b);
}

// TIMER CHANGE
// The new value applies from the next comparison, within the command bound.
// A packet may still go under the old value until then, and from then on it
// goes under the new one, so its window is the union of the two.
void Card::State::change_timer(Time t, int index, uint32_t word)
{
    Bearer& b = bearers[index];
    Time timer = discard_timer_code(word >> 24 & 15);
    b.config.discard_timer = timer;
    b.config.data0 = (b.config.data0 & ~0x0F000000u) | (word & 0x0F000000u);
    ageing_dirty = true;
    if (timer > 0)
        b.timed = true;
    if (!b.timed)
        return;

    Time applied = t + timing.command;
    std::vector<AttemptPtr> all;
    for (const AttemptPtr& a : b.ageing)
        all.push_back(a);
    for (const Segment& segment : b.segments)
        for (const AttemptPtr& a : segment.attempts)
            all.push_back(a);
    for (auto& [count, entry] : b.counts)
        if (entry.attempt && !entry.skipped)
            all.push_back(entry.attempt);
    std::sort(all.begin(), all.end(), [](const AttemptPtr& x, const AttemptPtr& y) { return x->serial < y->serial; });
    all.erase(std::unique(all.begin(), all.end()), all.end());

    std::deque<AttemptPtr> ageing;
    for (const AttemptPtr& a : all) {
        if (a->ageing_stage >= 3 || a->state == Attempt::State::Refused)
            continue;
        bool before = a->expire_early != kNever && a->expire_early <= applied;
        Time early = before ? a->expire_early : kNever;
        Time late = before ? std::min(a->expire_late, applied + timing.discard) : -kNever;
        if (timer > 0) {
            early = std::min(early, std::max(a->arrival + timer, t));
            late = std::max(late, std::max(a->arrival + timing.ingress + timer, applied) + timing.discard);
        }
        a->expire_early = early;
        a->expire_late = early == kNever ? kNever : late;
        counters.resolve(a->unsent_event, false);
        counters.resolve(a->sent_event, false);
        a->unsent_event = a->sent_event = 0;
        if (early == kNever) {
            a->ageing_stage = 3;
            continue;
        }
        if (a->state != Attempt::State::Pending) {
            int du = b.config.du;
            a->unsent_event = counters.add(kDiscardedUnsent + du - 1, a->expire_early, a->expire_late, false);
            a->sent_event = counters.add(kDiscardedSent + du - 1, a->expire_early, a->expire_late, false);
        }
        if (a->state != Attempt::State::Pending)
            ageing.push_back(a);
    }
    b.ageing.swap(ageing);
    b.ageing_maybe = b.ageing_free = 0;

    // the sent COUNTs keep their order of expiry
    if (b.sent_marks.empty()) {
        int64_t confirmed = INT64_MAX;
        for (const Policy& p : b.policies)
            confirmed = std::min(confirmed, p.h);
        for (auto it = b.counts.upper_bound(confirmed); it != b.counts.end(); ++it)
            if (it->second.sent && it->second.attempt && it->second.attempt->expire_early != kNever)
                b.sent_marks.push_back({it->first, it->second.attempt->expire_early, it->second.attempt->expire_late,
                                        it->second.cumulative - it->second.pdu.size(), it->second.cumulative});
    }
    std::deque<SentMark> marks;
    for (SentMark m : b.sent_marks) {
        auto it = b.counts.find(m.count);
        if (it == b.counts.end() || !it->second.attempt) {
            marks.push_back(m);
            continue;
        }
        const Attempt& a = *it->second.attempt;
        if (a.expire_early == kNever)
            continue;  // goes on to infinity before it could be dropped
        m.early = std::min(m.early, a.expire_early);
        m.late = a.expire_late;
        marks.push_back(m);
    }
    b.sent_marks.swap(marks);
    for (size_t i = 1; i < b.sent_marks.size(); ++i) {
        b.sent_marks[i].early = std::max(b.sent_marks[i].early, b.sent_marks[i - 1].early);
        b.sent_marks[i].late = std::max(b.sent_marks[i].late, b.sent_marks[i - 1].late);
    }
}

// A flush, remove or abort ends the ageing of the bearer's packets. One
// whose discard may have come first keeps its counter events open, the
// others are not counted. Every sent COUNT the flush drops leaves DL Flush
// pending as a discard would, so the marks end by the flush's end.
void Card::State::end_ageing(Time t, Bearer& b)
{
    for (const AttemptPtr& a : b.ageing) {
        if (a->ageing_stage >= 3 || a->expire_late < t)
            continue;
        if (a->expire_early > t + timing.command) {
            counters.resolve(a->unsent_event, false);
            counters.resolve(a->sent_event, false);
        }
        a->ageing_stage = 3;
    }
    b.ageing.erase(std::remove_if(b.ageing.begin(), b.ageing.end(), [](const AttemptPtr& a) { return a->ageing_stage >= 3; }),
                   b.ageing.end());
    b.ageing_maybe = b.ageing_free = 0;
    Time end = t + timing.command + timing.report;
    for (SentMark& m : b.sent_marks) {
        m.early = std::min(m.early, t);
        m.late = std::min(m.late, end);
    }
}

}  // namespace hirta
