#include <algorithm>
#include <cstdio>

#include "model.h"

namespace hirta {
namespace {

int64_t modulo(int64_t value, int64_t m)
{
    int64_t r = value % m;
    return r < 0 ? r + m : r;
}

std::string text(const char* format, long long a = 0, long long b = 0, long long c = 0)
{
    char buffer[160];
    std::snprintf(buffer, sizeof buffer, format, a, b, c);
    return buffer;
}

// The emulated card discards a packet at the first tick edge from its
// earliest discard time on.
Time emulated_discard(Time early) { return (early + kDiscardTick - 1) / kDiscardTick * kDiscardTick; }

}  // namespace

// BEARER LIFE

void Card::State::install(Time t, int index, const BearerConfig& c)
{
    Bearer& b = bearers[index];
    b = Bearer{};
    b.installed = true;
    b.config = c;
    b.timed = c.discard_timer > 0;

    int64_t first = c.first_count;
    b.next_new = first;
    b.last_sent = first - 1;
    b.history.push_back({0, first});
    b.flush_point = first;
    b.walked.push_back({t, first});

    Policy p;
    p.from = t;
    p.h = first - 1;
    p.window_low = p.cap_base = p.credit_from = first;
    p.moved = t;
    b.policies.push_back(p);

    Segment s;
    s.base_low = s.base_high = first;
    b.segments.push_back(s);
    dus[c.du].bearers.push_back(index);
    teid_dirty = ageing_dirty = true;
}

// A flush empties the window. COUNTs never sent are handed out again from
// next new, but frames dequeued before the flush may still be on their way,
// so the new segment starts anywhere from the last COUNT seen to the last
// COUNT reserved.
void Card::State::flush(Time t, int index)
{
    Bearer& b = bearers[index];
    DuState& d = dus[b.config.du];
    end_ageing(t, b);
    Segment& old = b.segments.back();
    old.closed = t;

    // The flush sets flushed to the card's next new - 1 for every timer.
    // Steps, frames still on their way and results an abort drops may have
    // moved the card's next new past the model's, so DL Flush may name any
    // COUNT from the last one sent up to the last one reserved.
    b.flush_guess_low = b.next_new - 1;
    b.flush_guess_high = assign_range(b, nullptr).second - 1;

    int64_t assign_high = assign_range(b, nullptr).second;
    Segment fresh;
    fresh.base_low = b.next_new;
    fresh.base_high = timing.egress ? std::max(b.next_new, assign_high) : b.next_new;

    // A step may have moved the card's next new past unsent COUNTs that had
    // expired, and the flush leaves it there, so the base stays open until
    // the bearer's first frame shows where it went on.
    if (finite(b) && timing.egress) {
        Time reach = t + timing.command;
        for (const AttemptPtr& a : old.attempts)
            fresh.skipped |= !a->sent && a->state != Attempt::State::Refused && a->expire_early <= reach;
        for (auto it = b.counts.lower_bound(b.next_new); it != b.counts.end(); ++it)
            fresh.skipped |= !it->second.sent && it->second.attempt && it->second.attempt->expire_early <= reach;
    }

    for (const AttemptPtr& a : old.attempts) {
        if (a->count != kNone)
            continue;
        if (a->arrival + timing.ingress > t - timing.command) {
            a->straddle = true;
            fresh.attempts.push_back(a);
            continue;
        }
        if (a->state != Attempt::State::Refused && a->arrival + timing.commit > t) {
            counters.add(kDiscarded, a->arrival, a->arrival + timing.commit, false);
            counters.resolve(a->commit_event, false);
            a->commit_event = counters.add(kCommitted, a->arrival, a->arrival + timing.commit, false);
        }
        release(t, a);
    }

    // Committed PDUs not yet seen go back into the closed segment, since
    // they may still come out as frames dequeued before the flush.
    int64_t low = std::min(b.policy().window_low, pending_low(b, index, t));
    std::deque<AttemptPtr> unsent;
    for (auto it = b.counts.lower_bound(low); it != b.counts.end();) {
        if (it->second.attempt && !it->second.attempt->straddle)
            release(t, it->second.attempt);
        if (!it->second.sent) {
            if (it->second.attempt)
                unsent.push_back(it->second.attempt);
            it = b.counts.erase(it);
        } else {
            ++it;
        }
    }
    if (!unsent.empty()) {
        old.base_low = old.base_high = unsent.front()->count;
        old.attempts.insert(old.attempts.begin(), unsent.begin(), unsent.end());
    }

    Policy p = b.policy();
    p.from = t;
    p.lag = timing.command;
    p.post_flush = true;
    p.window_low = p.credit_from = fresh.base_low;
    p.dbs = 0;
    p.moved = t;
    b.flush_point = fresh.base_low;
    b.flushed_at = t;
    b.policies.push_back(p);

    for (ResendEntry& e : d.queue)
        if (e.bearer == index && e.expires == kNever)
            e.expires = t + timing.command;

    b.segments.push_back(fresh);
    b.walked.push_back({t, fresh.base_low});
    b.empty_send = -kNever;
    update_busy(t, b);
    settle(b);
}

void Card::State::remove(Time t, int index)
{
    flush(t, index);
    Bearer& b = bearers[index];
    DuState& d = dus[b.config.du];
    if (b.stall_open != kNever) {
        irq_event(8, std::max(b.stall_open, irq_cleared[8]), t + timing.command, true);
        b.stall_open = kNever;
    }
    if (b.busy) {
        b.busy = false;
        if (--d.busy_bearers == 0)
            d.busy_since = d.busy_since_late = kNever;
    }
    b.installed = false;
    b.removed_at = t;
    d.bearers.erase(std::remove(d.bearers.begin(), d.bearers.end(), index), d.bearers.end());
    teid_dirty = ageing_dirty = true;
}

// SDRAM down: every window and queue is emptied at once and the run
// history in SDRAM is lost. Results already dequeued are dropped by the
// egress with no frame, so their NR-U SNs may be missing from the sequence.
void Card::State::abort(Time t)
{
    abort_at = t;
    irq_event(3, t, t + timing.command);
    for (int index = 0; index < kBearers; ++index) {
        Bearer& b = bearers[index];
        if (!b.installed)
            continue;
        flush(t, index);
        b.history.clear();
        b.history_floor = b.nru_next;
        b.record_next = true;
        b.gap_allowed = true;
        b.gap_after = t;
    }
}

// SUPERVISION

bool Card::State::deadlines(int du, Time& early, Time& late) const
{
    const DuState& d = dus[du];
    uint32_t interval = du_reg(du, kDuReportInterval);
    if (!interval || d.busy_bearers == 0 || d.busy_since == kNever)
        return false;
    Time span = 3 * Time(interval) * kMicrosecond;
    early = std::max(d.last_report, d.busy_since) + span - timing.slack;
    late = std::max(d.last_report + timing.report, d.busy_since_late) + span + timing.slack;
    return true;
}

void Card::State::supervise(int du, Time t)
{
    DuState& d = dus[du];
    Time early, late;
    if (d.freeze == DuState::Freeze::Frozen || !deadlines(du, early, late) || t < late)
        return;
    d.freeze_early = d.freeze == DuState::Freeze::Maybe ? std::min(d.freeze_early, early) : early;
    d.freeze = DuState::Freeze::Frozen;
    d.freeze_late = late;

    // A host clear inside the window may have come after the freeze.
    irq_event(du - 1, early, late, irq_cleared[du - 1] + timing.command >= early);
}

// The timer restarts, or stops because the DU went idle. If the deadline
// could already have passed, the DU may or may not be frozen.
void Card::State::interrupt_timer(int du, Time t)
{
    DuState& d = dus[du];
    Time early, late;
    if (d.freeze != DuState::Freeze::Running || !deadlines(du, early, late) || t < early)
        return;
    d.freeze = DuState::Freeze::Maybe;
    d.freeze_early = early;
    d.maybe_until = t + timing.command;
    irq_event(du - 1, early, t, true);
}

// POLICIES AND BYTE COUNTS

std::vector<const Policy*> Card::State::possible_policies(const Bearer& b, Time t) const
{
    std::vector<const Policy*> out;
    Time dequeue_early = t - timing.egress;
    for (size_t i = 0; i < b.policies.size(); ++i) {
        const Policy& p = b.policies[i];
        if (p.from > t)
            continue;
        if (i + 1 < b.policies.size()) {
            const Policy& next = b.policies[i + 1];
            if (next.from <= t && next.from + next.lag <= dequeue_early)
                continue;
        }
        out.push_back(&p);
    }
    return out;
}

uint64_t Card::State::cumulative(const Bearer& b, int64_t count) const
{
    if (count < int64_t(b.config.first_count))
        return 0;
    if (count >= b.next_new)
        count = b.next_new - 1;
    if (count < int64_t(b.config.first_count))
        return 0;
    auto it = b.counts.find(count);
    if (it == b.counts.end() || !(it->second.sent || it->second.skipped))
        return 0;
    return it->second.cumulative;
}

int64_t Card::State::bytes_between(const Bearer& b, int64_t first, int64_t last) const
{
    if (last < first)
        return 0;
    return int64_t(cumulative(b, last) - cumulative(b, first - 1));
}

void Card::State::mark_sent(Bearer& b, int64_t count)
{
    CountEntry& e = b.counts[count];
    if (e.sent)
        return;
    e.sent = true;
    e.cumulative = cumulative(b, count - 1) + e.pdu.size();
}

// An RLC AM h confirms every COUNT up to it, so a queued COUNT below window
// low holds nothing and is dropped at dequeue. An RLC UM window low is held.
int64_t Card::State::pending_low(const Bearer& b, int index, Time t) const
{
    int64_t floor = b.config.rlc_am ? b.policy().window_low : INT64_MIN;
    int64_t low = INT64_MAX;
    for (const ResendEntry& e : dus[b.config.du].queue) {
        if (e.bearer != index || !e.must || e.added > t || e.expires != kNever)
            continue;
        int64_t next = std::max(e.next, floor);
        if (next <= e.last)
            low = std::min(low, next);
    }
    return low;
}

// Window low of the oldest and of the newest report the card may have applied
// to a frame it dequeued by time t.
std::pair<int64_t, int64_t> Card::State::window_low_range(const Bearer& b, Time t) const
{
    int64_t low = b.policy().window_low, high = low;
    for (const Policy* p : possible_policies(b, t)) {
        low = std::min(low, p->window_low);
        high = std::max(high, p->window_low);
    }
    return {low, high};
}

bool Card::State::take_resend(int index, int64_t count, Time t, bool& must)
{
    for (ResendEntry& e : dus[bearers[index].config.du].queue) {
        if (e.bearer != index || e.added > t || count < e.next || count > e.last)
            continue;
        if (e.expires != kNever && t - timing.egress > e.expires)
            continue;
        must = e.must;
        e.next = count + 1;
        return true;
    }
    return false;
}

bool Card::State::stall_allowed(const Bearer& b, int64_t count, Time t) const
{
    uint32_t timeout = reg(kRegStallTimeout);
    if (!timeout || count >= b.next_new)
        return false;
    for (const Policy* p : possible_policies(b, t)) {
        Time since = std::max({p->moved, b.empty_send, b.stall_sent});

        // A discard step moves window low past the COUNTs it drops. The
        // stall timer counts how long sent data has stayed unconfirmed, so
        // such a move does not restart it.
        if (!(finite(b) && count > p->window_low && count <= discard_reach(b, t)) && count != p->window_low)
            continue;
        if (t >= since + Time(timeout) * kMicrosecond - timing.slack)
            return true;
    }
    return false;
}

// The card sets IRQ_STATUS[8] when it dequeues a stall resend, and the frame
// may never come out (a transmitter reset or an abort drops it), so the bit
// may be set from the first moment any possible policy allowed that resend.
// When no policy allows it any more, the interval becomes an optional event.
void Card::State::track_stalls(Time t)
{
    uint32_t timeout = reg(kRegStallTimeout);
    Time previous = stall_checked;
    stall_checked = t;
    for (int du = 1; du <= kDus; ++du)
        for (int index : dus[du].bearers) {
            Bearer& b = bearers[index];
            Time first = kNever, last = -kNever;
            bool open = false;
            for (size_t i = 0; timeout && i < b.policies.size(); ++i) {
                const Policy& p = b.policies[i];
                if (p.window_low >= b.next_new)
                    continue;
                Time since = std::max({p.moved, b.empty_send, b.stall_sent});
                Time start = since + Time(timeout) * kMicrosecond - timing.slack;
                Time end = kNever;
                if (i + 1 < b.policies.size())
                    end = b.policies[i + 1].from + b.policies[i + 1].lag;
                if (start > t || start >= end || end <= previous)
                    continue;
                first = std::min(first, start);
                last = std::max(last, std::min(end, t));
                open |= end > t;
            }

            // Frames dropped in a transmitter reset may have opened a window
            // the model never saw, from their earliest dequeue on.
            if (timeout && b.gap_allowed && assign_range(b, nullptr).second > b.next_new) {
                const Policy& p = b.policy();
                Time since = std::max({p.moved, b.gap_after - timing.egress, b.stall_sent});
                Time start = since + Time(timeout) * kMicrosecond - timing.slack;
                if (start <= t) {
                    first = std::min(first, start);
                    last = t;
                    open = true;
                }
            }

            if (first != kNever && b.stall_open == kNever)
                b.stall_open = first;
            if (!open && b.stall_open != kNever) {
                Time late = last == -kNever ? t : last;
                irq_event(8, std::max(b.stall_open, irq_cleared[8]), late + timing.command, true);
                b.stall_open = kNever;
            }
        }
}

// HOUSEKEEPING

void Card::State::collect(Time t)
{
    if (t < last_collect + 10 * kMicrosecond)
        return;
    last_collect = t;
    Time dequeue_early = t - timing.egress;
    Time window = timing.report + timing.egress + timing.ingress + timing.command;

    for (int index = 0; index < kBearers; ++index) {
        Bearer& b = bearers[index];
        if (!b.installed && (b.removed_at == kNever || b.removed_at + window < t))
            continue;

        while (b.policies.size() > 1 && b.policies[1].from + b.policies[1].lag <= dequeue_early)
            b.policies.pop_front();

        // After an abort the card's next new is past the model's by the
        // results the egress dropped, so the base stays open until the
        // bearer's first frame shows where it went on.
        while (b.segments.size() > 1 && b.segments.front().closed + timing.egress + timing.command < t) {
            b.segments.pop_front();
            Segment& open = b.segments.back();
            if (b.segments.size() == 1 && open.base_low != open.base_high && !b.gap_allowed && !open.rollback
                && !open.skipped) {
                open.base_low = std::max(open.base_low, b.next_new);
                open.base_high = open.base_low;
                settle(b);
            }
        }

        while (b.walked.size() > 1 && b.walked[1].first < t - window)
            b.walked.pop_front();

        // keep every COUNT a possible policy or queued resend still names
        int64_t floor = b.next_new;
        for (const Policy& p : b.policies)
            floor = std::min({floor, p.window_low, p.credit_from, p.cap_base});
        for (const ResendEntry& e : dus[b.config.du].queue)
            if (e.bearer == index)
                floor = std::min(floor, e.next);
        auto end = b.counts.lower_bound(floor - 1);
        b.counts.erase(b.counts.begin(), end);

        int64_t confirmed = INT64_MAX;
        for (const Policy& p : b.policies)
            confirmed = std::min(confirmed, p.h);
        while (!b.sent_marks.empty() && b.sent_marks.front().count <= confirmed)
            b.sent_marks.pop_front();
        if (b.flush_guess_high <= confirmed)
            b.flush_guess_low = b.flush_guess_high = kNone;
    }

    for (int du = 0; du <= kDus; ++du) {
        DuState& d = dus[du];
        auto& q = d.queue;
        q.erase(std::remove_if(q.begin(), q.end(),
                               [&](const ResendEntry& e) {
                                   return e.next > e.last || (e.expires != kNever && e.expires + timing.egress < t);
                               }),
                q.end());
        while (!d.released.empty() && d.released.front().first < t - window)
            d.released.pop_front();
    }
    while (!released.empty() && released.front().first < t - window)
        released.pop_front();
}

int Card::State::find_bearer(int du, uint32_t teid, Time t) const
{
    if (teid_dirty) {
        auto& self = const_cast<Card::State&>(*this);
        for (auto& m : self.teid_index)
            m.clear();
        for (int d = 1; d <= kDus; ++d)
            for (int index : dus[d].bearers)
                self.teid_index[d][du_teid[index]] = index;
        self.teid_dirty = false;
    }
    auto it = teid_index[du].find(teid);
    if (it != teid_index[du].end())
        return it->second;
    Time window = timing.egress + timing.command;
    for (size_t i = old_teids.size(); i-- > 0;)
        if (old_teids[i].second == teid && old_teid_times[i] + window >= t
            && bearers[old_teids[i].first].config.du == du)
            return old_teids[i].first;
    for (int index = 0; index < kBearers; ++index) {
        const Bearer& b = bearers[index];
        if (!b.installed && b.removed_at != kNever && b.removed_at + window >= t && b.config.du == du
            && du_teid[index] == teid)
            return index;
    }
    return -1;
}

DuHeader Card::State::du_header(int du, uint32_t teid) const
{
    return {du_mac(du, true), du_mac(du, false), du_reg(du, kDuSrcIp), du_reg(du, kDuDstIp), teid};
}

// REPORTS

void Card::State::map_sn_range(const Bearer& b, int64_t first, int64_t last,
                               std::vector<std::pair<int64_t, int64_t>>& pieces, bool& exceeded,
                               bool& unknown) const
{
    if (first < b.history_floor || b.history.empty()) {
        exceeded = true;
        unknown |= !b.holes.empty();
        return;
    }
    for (size_t i = 0; i < b.history.size(); ++i) {
        int64_t run_first = b.history[i].sn;
        int64_t run_last = (i + 1 < b.history.size() ? b.history[i + 1].sn : b.nru_next) - 1;
        int64_t from = std::max(first, run_first), to = std::min(last, run_last);
        if (from > to || b.history[i].count == kNone)
            continue;

        // frames lost in a transmitter reset carried COUNTs the model never saw
        int64_t at = from;
        for (const Hole& h : b.holes) {
            if (h.last < at || h.first > to)
                continue;
            unknown = true;
            if (h.first > at)
                pieces.push_back({b.history[i].count + at - run_first, b.history[i].count + h.first - 1 - run_first});
            at = h.last + 1;
        }
        if (at <= to)
            pieces.push_back({b.history[i].count + at - run_first, b.history[i].count + to - run_first});
    }
}

// The card queues each piece of the run history that a lost range covers, in
// NR-U SN order, with no union. A report that names both the first frame of a
// COUNT and a resend frame of it queues that COUNT twice, and both copies go.
// A range that reaches past the history queues the window from the held low
// and ends the report, whose later ranges are not mapped.
void Card::State::queue_lost(Time t, int index, const Report& r, const Policy& p, int64_t held_low)
{
    Bearer& b = bearers[index];
    int du = b.config.du;
    DuState& d = dus[du];
    int64_t top = b.next_new - 1;
    bool exact = !timing.egress && !timing.report;

    std::vector<std::pair<int64_t, int64_t>> pieces;
    bool exceeded = false, unknown = false;
    for (const LostRange& lost : r.lost) {
        if (b.nru_next == 0)
            break;
        int64_t first = b.nru_next - 1 - modulo(b.nru_next - 1 - int64_t(lost.start), kNruModulo);
        int64_t last = std::min(first + modulo(int64_t(lost.end) - int64_t(lost.start), kNruModulo), b.nru_next - 1);
        map_sn_range(b, first, last, pieces, exceeded, unknown);
        if (exceeded) {
            pieces.push_back({held_low, top});
            break;
        }
    }

    // Clip to the window. A discard step moves the card's window low, so
    // every piece below the COUNTs surely discarded is dropped, and one that
    // may have been discarded need not be resent.
    int64_t clip = held_low, maybe_gone = INT64_MIN;
    if (finite(b)) {
        for (auto it = b.counts.lower_bound(held_low); it != b.counts.end(); ++it) {
            const AttemptPtr& x = it->second.attempt;
            if (!x || x->expire_late >= t)
                break;
            clip = it->first + 1;
        }
        maybe_gone = discard_reach(b, t);
    }
    std::vector<std::pair<int64_t, int64_t>> kept;
    for (auto [c1, c2] : pieces) {
        c1 = std::max(c1, clip);
        c2 = std::min(c2, top);
        if (c1 <= c2)
            kept.push_back({c1, c2});
    }

    // A report whose pieces do not fit the 256 places queues its remainder as
    // one range from the lowest to the highest COUNT left.
    int occupied = 0;
    for (const ResendEntry& e : d.queue)
        if (e.occupies && e.next <= e.last && e.expires == kNever)
            ++occupied;
    int occupied_low = exact ? occupied : std::max(0, occupied - kFramesInFlight);
    int free_low = kQueueDepth - occupied, free_high = kQueueDepth - occupied_low;
    int all = int(kept.size());
    auto must = [&](const std::pair<int64_t, int64_t>& piece) {
        return (exact || piece.first >= p.window_low) && piece.first >= maybe_gone;
    };
    int musts = int(std::count_if(kept.begin(), kept.end(), must));
    bool merge_possible = all > free_low;
    bool merge_certain = musts > free_high || (exact && merge_possible);
    size_t keep = merge_possible ? size_t(std::max(0, free_low - 1)) : kept.size();

    auto push = [&](int64_t first, int64_t last, bool is_must, bool occupies) {
        d.queue.push_back({index, first, last, first, is_must, occupies, t});
    };
    for (size_t i = 0; i < keep && i < kept.size(); ++i)
        push(kept[i].first, kept[i].second, must(kept[i]), true);
    if (keep < kept.size()) {
        bool any_must = false;
        int64_t merged_first = INT64_MAX, merged_last = INT64_MIN;
        for (size_t i = keep; i < kept.size(); ++i) {
            any_must |= must(kept[i]);
            merged_first = std::min(merged_first, kept[i].first);
            merged_last = std::max(merged_last, kept[i].second);
            if (!merge_certain)
                push(kept[i].first, kept[i].second, false, true);
        }
        push(merged_first, merged_last, merge_certain && any_must, merge_certain);
        counters.add(kRangesMerged + du - 1, t, t + timing.report, merge_certain);
    }

    if (exceeded)
        counters.add(kHistoryResend + du - 1, t, t + timing.report, t > abort_at + timing.egress + timing.report + timing.command);
    if (unknown && held_low <= top + b.vanish_slack)
        push(held_low, top + b.vanish_slack, false, false);
}

void Card::State::report(Time t, int du, const Bytes& frame, bool certain)
{
    Report r = parse_report(frame, du_mac(du, false), du_reg(du, kDuSrcIp), reg(kRegReportTeidBase));
    Time late = t + timing.report;
    if (r.kind == DuClass::Dropped)
        return;
    if (r.kind == DuClass::Punted) {
        uint64_t id = counters.add(kDuPunted + du - 1, t, t + timing.ingress, certain);
        punt(t, du, frame, certain ? std::vector<uint64_t>{} : std::vector<uint64_t>{id});
        return;
    }
    if (r.ok && (!bearers[r.bearer].installed || bearers[r.bearer].config.du != du)) {
        r.ok = false;
        r.kind = DuClass::Refused;
        r.cause = Refusal::Gtp;
        r.reason = "bearer not installed on this DU";
    }
    if (!r.ok) {
        static const int group[] = {kRefusedHeader, kRefusedHeader, kRefusedUdp, kRefusedGtp, kRefusedContainer};
        counters.add(kReportBad + du - 1, t, late, certain);
        counters.add(group[int(r.cause)] + du - 1, t, late, certain);
        return;
    }

    Bearer& b = bearers[r.bearer];
    const Policy p = b.policy();
    bool has = b.config.rlc_am ? r.has_delivered : r.has_transmitted;
    uint32_t value = b.config.rlc_am ? r.delivered : r.transmitted;

    // h is the one COUNT with that SN from window low - 1 to next new - 1
    int64_t held = std::min(p.window_low, pending_low(b, r.bearer, t));
    int64_t h = kNone;
    bool in_range = false;
    if (has) {
        h = held - 1 + modulo(int64_t(value) - (held - 1), b.config.sn_modulo());
        in_range = h <= b.next_new - 1;

        // After a flush that may have kept COUNTs skipped by steps, the
        // card's next new may lie up to the top of the open base.
        const Segment& open = b.segments.back();
        if (open.skipped)
            in_range |= h <= open.base_high - 1;

        // Frames that an abort or a transmitter reset dropped after their
        // dequeue can put the card's next new past the model's as well, and
        // the DL Flush after an abort names the last of them.
        in_range |= h <= b.next_new - 1 + b.vanish_slack;
    }
    if (has && !in_range && !p.post_flush) {
        counters.add(kReportRange + du - 1, t, late, certain);
        return;
    }
    counters.add(kReportValid + du - 1, t, late, certain);
    interrupt_timer(du, t);
    dus[du].last_report = t;
    for (int index : dus[du].bearers) {
        Bearer& other = bearers[index];
        if (other.dropped && other.drop_late < t) {
            other.dropped = false;
            update_busy(t, other);
        }
    }

    int64_t clip = in_range && b.config.rlc_am ? std::max(held, h + 1) : held;
    queue_lost(t, r.bearer, r, p, clip);

    // Without an h in range the desired buffer size counts from window low,
    // which after a flush is the flush point.
    Policy q = p;
    q.from = t;
    q.lag = timing.report;
    q.dbs = r.dbs;

    // From an SDRAM abort until the engine reopens, a report waits in its
    // parser. The reopen is taken to come within commit of the STATUS read
    // that shows the SDRAM ready, so the lag is only set once that read is seen.
    if (sdram != Sdram::Up)
        q.lag = kNever;
    else if (t < sdram_up_at + timing.commit)
        q.lag = sdram_up_at + timing.commit + timing.report - t;
    if (in_range) {
        q.post_flush = false;
        if (h > p.h)
            b.confirms.push_back({t, h});
        q.h = std::max(p.h, h);
        q.cap_base = q.h + 1;
        q.credit_from = h + 1;
        q.window_low = q.h + 1;
    } else {
        q.credit_from = held;
    }
    if (q.window_low != p.window_low)
        q.moved = t;

    // trim
    for (auto it = b.counts.lower_bound(p.window_low); it != b.counts.end() && it->first < q.window_low; ++it)
        if (it->second.attempt)
            release(t, it->second.attempt);
    if (q.window_low != p.window_low)
        b.walked.push_back({t, q.window_low});
    b.policies.push_back(q);
    update_busy(t, b);
}

// DU FRAMES

bool Card::State::match_pdu(Bearer& b, int64_t count, const Bytes& pdu, bool garbage_ok, bool& from_closed)
{
    from_closed = false;
    auto known = b.counts.find(count);
    if (known != b.counts.end() && !known->second.sent && known->second.attempt
        && (garbage_ok || known->second.pdu == pdu))
        return true;

    for (size_t s = 0; s < b.segments.size(); ++s) {
        Segment& segment = b.segments[s];
        bool closed = segment.closed != kNever;
        int64_t low = segment.base_low, high = segment.base_high;
        for (size_t i = 0; i < segment.attempts.size(); ++i) {
            const AttemptPtr& a = segment.attempts[i];
            if (a->count != kNone) {
                if (closed && a->count == count && (garbage_ok || build_pdu(b, *a, count) == pdu)) {
                    bind(b, a, count);
                    from_closed = true;
                    return true;
                }
                low = high = a->count + 1;
                continue;
            }
            if (a->state == Attempt::State::Refused)
                continue;
            if (low <= count && count <= high && (garbage_ok || build_pdu(b, *a, count) == pdu)) {
                bind(b, a, count);
                infer(segment, i, count);
                from_closed = closed;
                if (!closed)
                    settle(b);
                return true;
            }
            if (a->state == Attempt::State::Accepted)
                ++low;
            ++high;
            if (low > count)
                break;
        }
    }
    return false;
}

Verdict Card::State::check_frame(Time t, int du, const Bytes& frame, bool cut)
{
    catch_up(t);
    if (du < 1 || du > kDus)
        return {false, "no DU port " + std::to_string(du)};
    DuState& d = dus[du];
    counters.add(kTxFrames + du, t - timing.egress, t, true);
    if (t <= pkt_reset_at + timing.egress + timing.command)
        return {};

    auto fail = [&](const std::string& why) { return Verdict{false, "DU " + std::to_string(du) + ": " + why}; };
    if (frame.size() < kDuHeaderBytes)
        return cut ? Verdict{} : fail(text("frame of %lld bytes", (long long)frame.size()));
    if (d.tx_held && t > d.tx_reset_at + timing.command)
        return fail("frame while its transmitter is held in reset");

    uint32_t teid = get32(&frame[46]);
    int index = find_bearer(du, teid, t);
    // A frame cut inside its header carries the MAC's padding for a TEID.
    if (index < 0 && cut)
        return {};
    if (index < 0)
        return fail(text("TEID 0x%08llx names no bearer of this DU", teid));
    Bearer& b = bearers[index];
    std::string who = "bearer " + std::to_string(index) + ": ";

    // NR RAN CONTAINER
    DlUserDataFrame parsed = parse_du_frame(frame);
    if (!parsed.ok)
        return cut ? Verdict{} : fail(who + parsed.reason);
    if ((parsed.octet1 & 0xFC) || (parsed.octet2 & 0xFA))
        return fail(who + text("DL USER DATA octets 1 and 2 are 0x%02llx 0x%02llx", parsed.octet1, parsed.octet2));
    if (parsed.fields.flush && !flush_checked(b))
        return fail(who + "DL Flush on a bearer that had no discard timer and no flush");
    if (!parsed.has_pdu())
        return cut ? Verdict{} : check_empty_frame(t, du, index, parsed, frame);
    if (parsed.fields.data_flag != kDataFlagWithPdu)
        return fail(who + "User data existence flag on a frame with a PDU is not as specified");
    size_t at = parsed.pdu_at;
    Bytes pdu(frame.begin() + long(at), frame.end());

    // PDCP SN
    uint32_t sn;
    if (b.config.sn18) {
        if (pdu.size() < 3 || (pdu[0] & 0xFC) != 0x80)
            return fail(who + text("PDCP header 0x%02llx is not an 18-bit data PDU", pdu[0]));
        sn = (pdu[0] & 3u) << 16 | get16(&pdu[1]);
    } else {
        if (pdu.size() < 2 || (pdu[0] & 0xF0) != 0x80)
            return fail(who + text("PDCP header 0x%02llx is not a 12-bit data PDU", pdu[0]));
        sn = (pdu[0] & 0xFu) << 8 | pdu[1];
    }
    bool poll = parsed.fields.poll, retx = parsed.fields.retx;

    // NR-U SN, the bearer's next unless frames were lost in a transmitter reset
    uint32_t nru = parsed.nru_sn;
    int64_t vanished = vanished_before(b, nru, t);
    if (vanished < 0)
        return fail(who + text("NR-U SN %lld, expected %lld", nru, b.nru_next & (kNruModulo - 1)));

    // COUNT from the PDCP SN. With a discard timer new data may skip far
    // past next new, but every COUNT sent lies within half the SN space of
    // the lowest window low.
    int64_t slack = b.vanish_slack + vanished;
    int64_t count;
    if (finite(b)) {
        int64_t base = std::min({window_low_range(b, t).first, pending_low(b, index, t), b.next_new});
        count = base + modulo(int64_t(sn) - base, b.config.sn_modulo());
    } else {
        int64_t top = b.next_new + slack;
        count = top - modulo(top - int64_t(sn), b.config.sn_modulo());
    }
    bool is_new = count >= b.next_new && !retx;
    bool vanished_resend = count >= b.next_new && retx;
    if (count < b.next_new && !retx)
        return fail(who + text("COUNT %lld was sent before but the retransmission flag is clear", count));
    if (vanished_resend && count - b.next_new >= slack)
        return fail(who + text("COUNT %lld resent but never sent, next new is %lld", count, b.next_new));

    // header bytes
    Bytes expect = build_du_frame(du_header(du, teid), parsed.fields, nru, pdu);
    if (expect.size() != frame.size())
        return fail(who + "frame length");
    for (size_t i = 0; i < at; ++i)
        if (expect[i] != frame[i])
            return fail(who + text("byte %lld is 0x%02llx, expected 0x%02llx", (long long)i, frame[i], expect[i]));

    // PDU content
    bool garbage_ok = t <= abort_at + timing.egress + timing.command;
    bool from_closed = false;
    if (count < b.next_new) {
        if (b.config.rlc_am && count < window_low_range(b, t).first && !stall_allowed(b, count, t))
            return fail(who + text("resend of COUNT %lld after a report confirmed it", count));
        auto it = b.counts.find(count);
        if (it == b.counts.end() || !it->second.sent)
            return fail(who + text("resend of COUNT %lld, which has left the window", count));
        if (!garbage_ok && it->second.pdu != pdu)
            return fail(who + text("PDU of COUNT %lld differs from the stored PDU", count));
    } else if (!match_pdu(b, count, pdu, garbage_ok, from_closed)) {
        return fail(who + text("PDU matches no packet that could hold COUNT %lld (next new %lld)", count,
                               b.next_new));
    }

    Time dequeued = earliest_dequeue(d, t);

    // discard timer: nothing goes after its latest discard, nothing is
    // skipped before its timer, and DL Flush names the last discarded COUNT sent
    if (finite(b)) {
        auto it = b.counts.find(count);
        const Attempt* owner = it == b.counts.end() ? nullptr : it->second.attempt.get();
        if (owner && dequeued > owner->expire_late)
            return fail(who + text("COUNT %lld sent %lld us after its latest discard", count,
                                   (dequeued - owner->expire_late) / kMicrosecond));
        if (is_new && !vanished && !b.vanish_slack)
            for (int64_t c = b.next_new; c < count; ++c) {
                auto skipped = b.counts.find(c);
                if (skipped == b.counts.end() || !skipped->second.attempt)
                    continue;
                if (skipped->second.attempt->expire_early > t)
                    return fail(who + text("COUNT %lld skipped %lld us before its discard timer ran out", c,
                                           (skipped->second.attempt->expire_early - t) / kMicrosecond));
            }
    }
    if (flush_checked(b)) {
        Verdict flush = check_flush(b, t, dequeued, parsed.fields, who);
        if (!flush)
            return fail(flush.why);
    }

    // frozen DU
    if (d.freeze == DuState::Freeze::Frozen && t - timing.egress > d.freeze_late)
        return fail(who + text("frame after the DU froze at %lld us", d.freeze_late / kMicrosecond));
    if (d.freeze == DuState::Freeze::Maybe && t - timing.egress > d.maybe_until) {
        d.freeze = DuState::Freeze::Running;
        d.freeze_early = d.freeze_late = kNever;
    }

    // poll flag; a discard step can move window low up to the last expired COUNT
    int64_t threshold = b.config.ring_size() >> (du_reg(du, kDuPollShift) & 15);
    int64_t after = is_new ? count + 1 : std::max(b.next_new, count + 1);
    int64_t low_unconfirmed = INT64_MAX, high_unconfirmed = INT64_MIN;
    int64_t held_low = pending_low(b, index, t);
    int64_t discard_high = finite(b) ? discard_reach(b, t) : INT64_MIN;
    for (const Policy* p : possible_policies(b, t)) {
        low_unconfirmed = std::min(low_unconfirmed, b.next_new - std::max(p->window_low, discard_high));
        high_unconfirmed = std::max(high_unconfirmed, after - std::min(p->window_low, held_low));
    }
    if (poll && high_unconfirmed <= threshold)
        return fail(who + text("poll flag set with at most %lld unconfirmed, threshold %lld", high_unconfirmed,
                               threshold));
    if (!poll && low_unconfirmed > threshold)
        return fail(who + text("poll flag clear with %lld unconfirmed, threshold %lld", low_unconfirmed,
                               threshold));

    // allowed to go
    auto policies = possible_policies(b, t);
    bool stall = false, stall_possible = false;
    if (is_new) {
        // The cap counts from min(window low, confirmed). Without exact
        // timing the model cannot tell which queued COUNTs the card has
        // dequeued, so it counts from confirmed, the looser base.
        bool exact = !timing.egress && !timing.report;
        int64_t held_cap = exact ? pending_low(b, index, t) : INT64_MAX;
        bool cap_ok = false, credit_ok = false;
        for (const Policy* p : policies) {
            cap_ok |= count + 1 - std::min(p->cap_base, held_cap) <= b.config.cap();
            int64_t used = bytes_between(b, p->credit_from, count - 1);
            if (finite(b))
                used -= discarded_bytes(b, p->credit_from, count - 1, t, false);
            credit_ok |= int64_t(p->dbs) - used > 0;
        }
        if (!cap_ok)
            return fail(who + text("COUNT %lld is past the window cap", count));
        if (!credit_ok)
            return fail(who + text("COUNT %lld sent without credit", count));

        // lost ranges go before new data on the whole DU, apart from RLC AM
        // COUNTs that a report the card may have applied has confirmed, and
        // COUNTs that may have been discarded
        for (const ResendEntry& e : d.queue) {
            if (!e.must || e.expires != kNever || e.added + timing.report >= t - timing.egress)
                continue;
            const Bearer& owner = bearers[e.bearer];
            int64_t next = owner.config.rlc_am ? std::max(e.next, window_low_range(owner, t).second) : e.next;
            // A bearer refuses its resends below window low + 8 while its
            // discard step is under way, and a step can come at any time.
            if (finite(owner)) {
                int64_t step_reach = std::max(window_low_range(owner, t).second, discard_reach(owner, t)) + 8;
                while (next <= e.last && (next < step_reach || may_be_discarded(owner, next, t)))
                    ++next;
            }
            if (next <= e.last)
                return fail(who + text("new COUNT %lld while bearer %lld has COUNT %lld queued for resend", count,
                                       e.bearer, next));
        }
    } else {
        bool must = false;
        stall_possible = stall_allowed(b, count, t);
        bool queued = take_resend(index, count, t, must);
        if (!queued && !stall_possible)
            return fail(who + text("resend of COUNT %lld with no lost range or stall behind it", count));
        stall = !queued;
        if (queued)
            update_busy(t, b);
    }

    // UPDATE
    take_vanished(b, du, vanished, t, cut);
    if (count != b.last_sent + 1 || b.record_next) {
        b.history.push_back({b.nru_next, count});
        if (b.history.size() > size_t(kHistoryRecords))
            b.history.pop_front();
        b.history_floor = b.history.front().sn;
        b.record_next = false;
    }
    b.last_sent = count;
    ++b.nru_next;

    if (count >= b.next_new) {
        if (b.next_new == b.policy().window_low)
            b.empty_send = dequeued;
        // A sent COUNT may be dropped from its expiry on, or from a flush of
        // the segment it was sent in, and never before the COUNT ahead of it.
        auto add_mark = [&](int64_t c, const CountEntry& e, Time early, Time late) {
            SentMark mark{c, early, late, e.cumulative - e.pdu.size(), e.cumulative};
            if (from_closed) {
                mark.early = std::min(mark.early, b.flushed_at);
                mark.late = std::min(mark.late, b.flushed_at + timing.command + timing.report);
            }
            if (!b.sent_marks.empty())
                mark.early = std::max(mark.early, b.sent_marks.back().early),
                mark.late = std::max(mark.late, b.sent_marks.back().late);
            b.sent_marks.push_back(mark);

            // A frame dequeued before the flush shows the flush's COUNT at or
            // above its own, a frame of the new segment shows it below.
            if (from_closed && b.flush_guess_low != kNone)
                b.flush_guess_low = std::max(b.flush_guess_low, c);
            else
                b.flush_guess_high = std::min(b.flush_guess_high, c - 1);
            if (b.flush_guess_high < b.flush_guess_low)
                b.flush_guess_low = b.flush_guess_high = kNone;
        };
        if (finite(b)) {
            // COUNTs skipped by new data were discarded before they were sent
            int64_t running = int64_t(cumulative(b, b.next_new - 1));
            for (int64_t c = b.next_new; c <= count; ++c) {
                CountEntry& e = b.counts[c];
                if (e.sent) {
                    running = int64_t(e.cumulative);
                    continue;
                }
                if (c < count && !vanished && !b.vanish_slack) {
                    e.skipped = true;
                    e.cumulative = uint64_t(running);
                    b.skipped_to = std::max(b.skipped_to, c + 1);
                    continue;
                }
                e.sent = true;
                running += int64_t(e.pdu.size());
                e.cumulative = uint64_t(running);
                if (e.attempt) {
                    e.attempt->sent = true;
                    add_mark(c, e, e.attempt->expire_early, e.attempt->expire_late);
                }
            }
        } else {
            // Without a timer the sent COUNTs are dropped only by a flush,
            // remove or abort, which sets their marks.
            for (int64_t c = b.next_new; c <= count; ++c) {
                mark_sent(b, c);
                const CountEntry& e = b.counts[c];
                if (!e.attempt)
                    continue;
                add_mark(c, e, kNever, kNever);
            }
        }
        b.vanish_slack = std::max<int64_t>(0, b.vanish_slack - (count + 1 - b.next_new));
        b.next_new = count + 1;

        Segment& open = b.segments.back();
        if (!from_closed)
            open.skipped = false;
        open.base_low = std::max(open.base_low, b.next_new);
        open.base_high = std::max(open.base_high, open.base_low);
        if (from_closed && b.flush_point < b.next_new) {
            b.flush_point = b.next_new;
            for (Policy& p : b.policies)
                if (p.post_flush && p.window_low < b.flush_point)
                    p.window_low = b.flush_point;
        }
        settle(b);
    }

    // The card counts a frame when its last word goes out, so a frame cut
    // short by SDRAM going down is not counted.
    if (!cut) {
        counters.add(kDuFrames + du - 1, dequeued, t, true);
        if (retx)
            counters.add(kDuRetx + du - 1, dequeued, t, true);
        if (parsed.fields.flush) {
            counters.add(kFlushFrames + du - 1, dequeued, t, true);
            b.flush_seen = t;
        }
    }
    if (parsed.fields.flush)
        b.last_flush_count = flush_count_of(b, parsed.fields.flush_sn);
    if (stall || stall_possible) {
        counters.add(kStallResend + du - 1, dequeued, t, stall);
        irq_event(8, dequeued, t + timing.command, !stall);
    }
    if (stall)
        b.stall_sent = dequeued;
    return {};
}

// A frame held behind a transmitter reset, or behind slot reads that the
// testbench held, may have been dequeued before the hold, however long it
// lasted.
Time Card::State::earliest_dequeue(const DuState& d, Time t) const
{
    Time dequeued = t - timing.egress;
    if (d.tx_release_at >= d.tx_reset_at && t <= d.tx_release_at + timing.egress)
        dequeued = std::min(dequeued, d.tx_reset_at - timing.egress);
    if (d.reads_held_at > d.reads_released_at || t <= d.reads_released_at + timing.egress)
        dequeued = std::min(dequeued, d.reads_held_at - timing.egress);
    return dequeued;
}

// DISCARD TIMER CHECKS

bool Card::State::may_be_discarded(const Bearer& b, int64_t count, Time t) const
{
    auto it = b.counts.find(count);
    return it != b.counts.end() && it->second.attempt && it->second.attempt->expire_early <= t;
}

// The highest COUNT a discard step may have passed by time t, plus one. The
// sent COUNTs expire in COUNT order, and so do the unsent ones after them.
int64_t Card::State::discard_reach(const Bearer& b, Time t) const
{
    int64_t reach = b.skipped_to;
    auto end = std::partition_point(b.sent_marks.begin(), b.sent_marks.end(), [&](const SentMark& m) { return m.early <= t; });
    if (end != b.sent_marks.begin())
        reach = std::max(reach, (end - 1)->count + 1);
    if (end != b.sent_marks.end())
        return reach;
    for (auto it = b.counts.lower_bound(b.next_new); it != b.counts.end(); ++it) {
        const AttemptPtr& a = it->second.attempt;
        if (it->second.sent || !a || a->expire_early > t)
            break;
        reach = std::max(reach, it->first + 1);
    }
    return reach;
}

// Bytes of the sent COUNTs from first to last that may have been discarded
// by time t, or that the emulated card has discarded. The walker takes them
// off the outstanding bytes, so they no longer use credit.
int64_t Card::State::discarded_bytes(const Bearer& b, int64_t first, int64_t last, Time t, bool emulated) const
{
    const auto& marks = b.sent_marks;
    auto from = std::partition_point(marks.begin(), marks.end(), [&](const SentMark& m) { return m.count < first; });
    auto to = std::partition_point(from, marks.end(), [&](const SentMark& m) {
        return m.count <= last && (emulated ? emulated_discard(m.early) <= t : m.early <= t);
    });
    return to == from ? 0 : int64_t((to - 1)->after - from->before);
}

// The sent COUNT a DL Flush SN names: the highest one with that SN.
int64_t Card::State::flush_count_of(const Bearer& b, uint32_t sn) const
{
    int64_t m = b.config.sn_modulo();
    for (auto it = b.sent_marks.rbegin(); it != b.sent_marks.rend(); ++it)
        if (modulo(it->count, m) == int64_t(sn))
            return it->count;
    return kNone;
}

// Every frame of a bearer carries DL Flush with the SN of the highest COUNT
// discarded after it was sent, until a report's h reaches that COUNT. The
// sent COUNTs expire in COUNT order, so the COUNTs surely discarded before
// the frame was dequeued and those possibly discarded by its last byte are
// two prefixes of the sent list.
Verdict Card::State::check_flush(const Bearer& b, Time t, Time dequeue_early, const DlUserData& fields,
                                 const std::string& who)
{
    int64_t h_min = INT64_MAX, h_max = INT64_MIN;
    for (const Policy* p : possible_policies(b, t)) {
        h_min = std::min(h_min, p->h);
        h_max = std::max(h_max, p->h);
    }
    const auto& marks = b.sent_marks;
    auto sure_end = std::partition_point(marks.begin(), marks.end(), [&](const SentMark& m) { return m.late < dequeue_early; });
    auto maybe_end = std::partition_point(marks.begin(), marks.end(), [&](const SentMark& m) { return m.early <= t; });
    int64_t surely = sure_end == marks.begin() ? kNone : (sure_end - 1)->count;

    // a DL Flush already seen shows that its COUNT was dropped
    if (b.last_flush_count != kNone && b.flush_seen < dequeue_early)
        surely = std::max(surely, b.last_flush_count);

    if (!fields.flush) {
        if (surely != kNone && surely > h_max)
            return {false, who + text("no DL Flush although COUNT %lld was discarded after it was sent and no report "
                                      "has confirmed it",
                                      surely)};
        return {};
    }
    int64_t m = b.config.sn_modulo();
    if (int64_t(fields.flush_sn) >= m)
        return {false, who + text("DL discard NR PDCP PDU SN %lld is wider than the bearer's SN", fields.flush_sn)};
    for (auto it = maybe_end; it != marks.begin();) {
        --it;
        if (it->count <= h_min || (surely != kNone && it->count < surely))
            break;
        if (modulo(it->count, m) == int64_t(fields.flush_sn))
            return {};
    }
    for (int64_t c = std::max(b.flush_guess_low, h_min + 1); c <= b.flush_guess_high && c < b.flush_guess_low + m; ++c)
        if (modulo(c, m) == int64_t(fields.flush_sn))
            return {};
    return {false, who + text("DL Flush names PDCP SN %lld, which is no sent COUNT that may be the last one discarded "
                              "(surely discarded up to %lld, confirmed from %lld)",
                              fields.flush_sn, surely == kNone ? -1 : surely, h_min)};
}

// Results dropped at the egress by an abort or a transmitter reset took
// NR-U SNs with no frame, so the next frame of the bearer, with or without a
// PDU, may skip them. Returns how many it skips, or -1 for a gap that no such
// drop explains.
int64_t Card::State::vanished_before(const Bearer& b, uint32_t nru, Time t) const
{
    int64_t expected = b.nru_next & (kNruModulo - 1);
    if (nru == expected)
        return 0;
    int64_t gap = modulo(int64_t(nru) - expected, kNruModulo);
    return b.gap_allowed && t > b.gap_after && gap < kNruModulo / 2 ? gap : -1;
}

void Card::State::take_vanished(Bearer& b, int du, int64_t vanished, Time t, bool cut)
{
    if (vanished) {
        for (int64_t i = 0; i < vanished; ++i) {
            counters.add(kDuFrames + du - 1, b.gap_after - timing.egress, b.gap_after + timing.command, false);
            counters.add(kDuRetx + du - 1, b.gap_after - timing.egress, b.gap_after + timing.command, false);
        }
        b.holes.push_back({b.nru_next, b.nru_next + vanished - 1});
        b.nru_next += vanished;
        b.vanish_slack += vanished;
        b.record_next = true;
    }
    // Whole frames dequeued before the abort can still leave from the TX
    // FIFO, and a frame cut short by the abort is one of them, so the gap
    // stays allowed until a whole frame shows it or the egress time is over.
    if ((vanished || t > b.gap_after + timing.egress + timing.command) && !cut)
        b.gap_allowed = false;
}

// A DL USER DATA frame without a PDU carries a pending DL Flush. It takes
// an NR-U SN and needs no credit, and a loss of it names no COUNT.
Verdict Card::State::check_empty_frame(Time t, int du, int index, const DlUserDataFrame& parsed, const Bytes& frame)
{
    DuState& d = dus[du];
    Bearer& b = bearers[index];
    std::string who = "DU " + std::to_string(du) + ": bearer " + std::to_string(index) + ": ";
    auto fail = [&](const std::string& why) { return Verdict{false, who + why}; };
    if (!flush_checked(b))
        return fail("frame without a PDU on a bearer that had no discard timer and no flush");
    if (!parsed.fields.flush)
        return fail("frame without a PDU and without DL Flush");
    if (parsed.fields.retx)
        return fail("retransmission flag on a frame without a PDU");
    if (parsed.fields.poll)
        return fail("report polling on a frame without a PDU");
    if (parsed.fields.data_flag != kDataFlagWithoutPdu)
        return fail("User data existence flag on a frame without a PDU is not as specified");

    uint32_t nru = parsed.nru_sn;
    int64_t vanished = vanished_before(b, nru, t);
    if (vanished < 0)
        return fail(text("NR-U SN %lld on a frame without a PDU, expected %lld", nru, b.nru_next & (kNruModulo - 1)));
    Bytes expect = build_du_frame(du_header(du, parsed.teid), parsed.fields, nru, {});
    if (expect != frame)
        return fail("frame without a PDU differs from its expected bytes");
    if (d.freeze == DuState::Freeze::Frozen && t - timing.egress > d.freeze_late)
        return fail(text("frame after the DU froze at %lld us", d.freeze_late / kMicrosecond));
    Time dequeued = earliest_dequeue(d, t);
    Verdict flush = check_flush(b, t, dequeued, parsed.fields, who);
    if (!flush)
        return flush;

    take_vanished(b, du, vanished, t, false);

    // The run history takes the frame as one of the COUNT it names, which
    // lies below window low, so a loss of it maps to nothing that is resent.
    int64_t count = flush_count_of(b, parsed.fields.flush_sn);
    if (count == kNone)
        count = b.last_sent;
    if (count != b.last_sent + 1 || b.record_next) {
        b.history.push_back({b.nru_next, count});
        if (b.history.size() > size_t(kHistoryRecords))
            b.history.pop_front();
        b.history_floor = b.history.front().sn;
        b.record_next = false;
    }
    b.last_sent = count;
    ++b.nru_next;

    counters.add(kDuFrames + du - 1, dequeued, t, true);
    counters.add(kFlushFrames + du - 1, dequeued, t, true);
    counters.add(kEmptyFrames + du - 1, dequeued, t, true);
    b.flush_seen = b.empty_seen = t;
    b.last_flush_count = flush_count_of(b, parsed.fields.flush_sn);
    return {};
}

// CARD EMULATION

// Where the model leaves a packet's fate open, the emulated card takes the
// first packet that may hold COUNT c, which makes the open ones before it
// refused. Packets not yet past reserve are waited for.
bool Card::State::choose(Bearer& b, int64_t count)
{
    Segment& segment = b.segments.back();
    if (b.segments.size() > 1)
        return false;
    int64_t low = segment.base_low, high = segment.base_high;
    for (size_t i = 0; i < segment.attempts.size(); ++i) {
        const AttemptPtr& a = segment.attempts[i];
        if (a->state == Attempt::State::Pending)
            return false;
        if (a->count != kNone) {
            low = high = a->count + 1;
            continue;
        }
        if (a->state == Attempt::State::Refused)
            continue;
        if (low <= count && count <= high) {
            bind(b, a, count);
            infer(segment, i, count);
            settle(b);
            return true;
        }
        if (a->state == Attempt::State::Accepted)
            ++low;
        ++high;
        if (low > count)
            return false;
    }
    return false;
}


bool Card::State::emulated_gone(const Bearer& b, int64_t count, Time t) const
{
    auto it = b.counts.find(count);
    return it != b.counts.end() && it->second.attempt && emulated_discard(it->second.attempt->expire_early) <= t;
}

std::optional<int64_t> Card::State::emulated_flush(const Bearer& b, Time t) const
{
    if (!flush_checked(b))
        return std::nullopt;
    // A flush drops its marks at once, not at a tick edge.
    auto end = std::partition_point(b.sent_marks.begin(), b.sent_marks.end(), [&](const SentMark& m) {
        return std::min(emulated_discard(m.early), m.late) <= t;
    });
    if (end == b.sent_marks.begin() || (end - 1)->count <= b.policy().h)
        return std::nullopt;
    return (end - 1)->count;
}

Bytes Card::State::frame_for(int du, int index, int64_t count, Time t)
{
    Bearer& b = bearers[index];
    const Policy& p = b.policy();
    bool retx = count < b.next_new;
    int64_t after = retx ? b.next_new : count + 1;
    int64_t threshold = b.config.ring_size() >> (du_reg(du, kDuPollShift) & 15);
    int64_t low = std::min(p.window_low, pending_low(b, index, t));
    if (finite(b))
        low = std::max(low, discard_reach(b, t));
    DlUserData fields;
    fields.poll = after - low > threshold;
    fields.retx = retx;
    fields.data_flag = kDataFlagWithPdu;
    if (auto flushed = emulated_flush(b, t)) {
        fields.flush = true;
        fields.flush_sn = uint32_t(modulo(*flushed, b.config.sn_modulo()));
    }
    return build_du_frame(du_header(du, du_teid[index]), fields, uint32_t(b.nru_next & (kNruModulo - 1)),
                          b.counts[count].pdu);
}

Bytes Card::State::empty_frame_for(int du, int index, Time t)
{
    Bearer& b = bearers[index];
    DlUserData fields;
    fields.flush = true;
    fields.flush_sn = uint32_t(modulo(*emulated_flush(b, t), b.config.sn_modulo()));
    fields.data_flag = kDataFlagWithoutPdu;
    return build_du_frame(du_header(du, du_teid[index]), fields, uint32_t(b.nru_next & (kNruModulo - 1)), {});
}

std::optional<Bytes> Card::State::next_frame(Time t, int du)
{
    catch_up(t);
    if (du < 1 || du > kDus)
        return std::nullopt;
    DuState& d = dus[du];
    if (d.tx_held || d.freeze != DuState::Freeze::Running)
        return std::nullopt;

    // lost ranges first, in queue order
    for (ResendEntry& e : d.queue) {
        if (e.expires != kNever || e.added > t)
            continue;
        Bearer& b = bearers[e.bearer];
        if (!b.installed)
            continue;
        for (; e.next <= e.last; ++e.next) {
            int64_t c = e.next;
            if (b.config.rlc_am && c < b.policy().window_low)
                continue;
            if (finite(b) && emulated_gone(b, c, t))
                continue;
            auto it = b.counts.find(c);
            if (c < b.next_new && it != b.counts.end() && it->second.sent)
                return frame_for(du, e.bearer, c, t);
        }
    }

    // stall resend of window low
    if (reg(kRegStallTimeout))
        for (int index : d.bearers) {
            Bearer& b = bearers[index];
            int64_t c = b.policy().window_low;
            if (finite(b) && emulated_gone(b, c, t))
                continue;
            if (pending_low(b, index, t) == INT64_MAX && stall_allowed(b, c, t) && b.counts.count(c))
                return frame_for(du, index, c, t);
        }

    // new data, round robin after the bearer served last, past the COUNTs
    // that have expired
    size_t n = d.bearers.size();
    size_t start = 0;
    for (size_t i = 0; i < n; ++i)
        if (d.bearers[i] == d.round_robin)
            start = i + 1;
    for (size_t k = 0; k < n; ++k) {
        int index = d.bearers[(start + k) % n];
        Bearer& b = bearers[index];
        int64_t c = b.next_new;
        if (finite(b))
            while (b.counts.count(c) && !b.counts.at(c).sent && emulated_gone(b, c, t))
                ++c;
        auto it = b.counts.find(c);
        if (it == b.counts.end() && choose(b, c))
            it = b.counts.find(c);
        if (it == b.counts.end() || it->second.sent || !it->second.attempt)
            continue;
        const Policy& p = b.policy();
        if (c + 1 - std::min(p.cap_base, pending_low(b, index, t)) > b.config.cap())
            continue;
        int64_t used = bytes_between(b, p.credit_from, c - 1);
        if (finite(b))
            used -= discarded_bytes(b, p.credit_from, c - 1, t, true);
        if (int64_t(p.dbs) - used <= 0)
            continue;
        d.round_robin = index;
        return frame_for(du, index, c, t);
    }

    // A DL Flush that no frame has carried yet goes in a frame without a PDU,
    // which the stall time-out repeats once nothing sent is left to confirm.
    Time timeout = Time(reg(kRegStallTimeout)) * kMicrosecond;
    for (int index : d.bearers) {
        Bearer& b = bearers[index];
        auto flushed = emulated_flush(b, t);
        if (!flushed)
            continue;
        bool all_gone = std::all_of(b.sent_marks.begin(), b.sent_marks.end(),
                                    [&](const SentMark& m) { return emulated_gone(b, m.count, t); });
        if (*flushed != b.last_flush_count || (timeout && all_gone && t >= b.flush_seen + timeout))
            return empty_frame_for(du, index, t);
    }
    return std::nullopt;
}

}  // namespace hirta
