#include <algorithm>
#include <cstdio>

#include "model.h"

namespace hirta {
namespace {

constexpr uint32_t kId = 0x48435550;
constexpr uint32_t kVersion = 0x00010000;
constexpr int64_t kTimeToleranceUs = 2;

// RXk_DELAY: 108 ns a tap, a load of tap 0 taking one tap's time, 7.3 us
// from the end of the power-on reset to tap 66. The slack covers the write's
// crossing into clk_pkt and the part of a read transfer after the sample.
constexpr Time kTapStep = 108000;
constexpr Time kPowerOnSteps = 7300000;
constexpr Time kTapSlack = 1000000;
constexpr uint32_t kTapFlags = 0x1F;

uint32_t writable_mask(uint32_t address)
{
    switch (address) {
    case kRegSoftReset:
        return 0x1FF;
    case kRegIrqEnable:
        return 0x1DFF;
    case kRegN3MacHi:
        return 0xFFFF;
    case kRegN3MacLo:
    case kRegN3Ip:
    case kRegStallTimeout:
        return 0xFFFFFFFF;
    case kRegReportTeidBase:
        return 0xFFFFF800;
    case kRegTblAddr:
        return 0xFFFF;
    default:
        break;
    }
    if (address >= kRegTblData && address < kRegTblData + 8)
        return 0xFFFFFFFF;
    if (address >= kRegDuBase && address < kRegDuBase + 0x10 * kDus) {
        switch ((address - kRegDuBase) & 0xF) {
        case kDuSrcMacHi:
        case kDuDstMacHi:
            return 0xFFFF;
        case kDuSrcMacLo:
        case kDuDstMacLo:
        case kDuSrcIp:
        case kDuDstIp:
        case kDuReportInterval:
            return 0xFFFFFFFF;
        case kDuPollShift:
            return 0xF;
        case kDuSlotQuota:
            return 0x7FFF;
        default:
            return 0;
        }
    }
    return 0;
}

std::string hex32(uint32_t v)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", v);
    return text;
}

}  // namespace

Card::State::State(const Timing& t) : timing(t)
{
    bearers.resize(kBearers);
    keys.resize(kKeys);
    du_teid.resize(kBearers);
    reset_all();
}

void Card::State::note(const std::string& text)
{
    char stamp[32];
    std::snprintf(stamp, sizeof stamp, "%.3f us: ", double(now) / kMicrosecond);
    errors.push_back(stamp + text);
}

// A reset of clk_pkt clears every register, table, counter and context.
// The SDRAM controller keeps running unless its reset bit was set.
void Card::State::reset_all()
{
    regs.clear();
    if (soft_reset & 0x100)
        sdram = Sdram::Starting;
    soft_reset = 0;
    sdram_phase = 0;
    time_known = false;
    cuckoo.clear();
    tentative_insert.reset();
    for (SessionRecord& s : sessions)
        s = SessionRecord{};
    for (Bearer& b : bearers)
        b = Bearer{};
    for (auto& k : keys)
        k.reset();
    std::fill(du_teid.begin(), du_teid.end(), 0);
    old_teids.clear();
    old_teid_times.clear();
    teid_dirty = ageing_dirty = true;
    table_result = 0;
    table_busy = false;
    table_data_valid = true;
    unclassified.clear();
    for (DuState& d : dus)
        d = DuState{};
    held_sure = held_maybe = 0;
    released.clear();
    counters.reset();
    for (IrqBit& bit : irq)
        bit.events.clear();
    irq_cleared.fill(-kNever);
    stall_checked = -kNever;
    for (auto& port : punts)
        port.clear();
    punt_head = PuntHead{};
    std::fill(inject_words.begin(), inject_words.end(), 0);
    inject = Inject{};
}

uint32_t Card::State::reg(uint32_t address) const
{
    auto it = regs.find(address);
    return it == regs.end() ? 0 : it->second;
}

uint32_t Card::State::du_reg(int du, uint32_t offset) const
{
    return reg(kRegDuBase + 0x10 * uint32_t(du - 1) + offset);
}

uint64_t Card::State::du_mac(int du, bool destination) const
{
    if (du == 0)
        return uint64_t(reg(kRegN3MacHi) & 0xFFFF) << 32 | reg(kRegN3MacLo);
    uint32_t hi = du_reg(du, destination ? kDuDstMacHi : kDuSrcMacHi);
    uint32_t lo = du_reg(du, destination ? kDuDstMacLo : kDuSrcMacLo);
    return uint64_t(hi & 0xFFFF) << 32 | lo;
}

// INTERRUPTS

void Card::State::irq_event(int bit, Time early, Time late, bool optional)
{
    irq[bit].events.push_back({early, late, optional});
}

Tri Card::State::irq_state(int bit, Time t) const
{
    bool must = false, may = false;
    for (const IrqBit::Event& e : irq[bit].events) {
        if (e.until <= t)
            continue;
        if (e.early <= t)
            may = true;
        if (!e.optional && e.late <= t)
            must = true;
    }

    // a freeze that may already have happened
    if (bit < 3 && dus[bit + 1].freeze == DuState::Freeze::Running) {
        Time early, late;
        if (deadlines(bit + 1, early, late) && t >= early)
            may = true;
    }

    // a punt whose fate the host has not seen yet may have set either bit
    if (bit == kIrqPuntWaiting || bit == kIrqPuntDropped)
        for (const auto& port : punts)
            for (const PuntEntry& e : port)
                if (e.arrival <= t && e.arrival + timing.ingress + timing.command >= irq_cleared[bit])
                    may = true;

    // an injected frame that may have gone and not been seen
    if (bit == kIrqInjectSent && !inject.waiting.empty() && inject.waiting.front().at <= t)
        may = true;

    // a stall resend that may have been dequeued and not yet seen
    if (bit == 8)
        for (int du = 1; du <= kDus; ++du)
            for (int index : dus[du].bearers)
                if (bearers[index].stall_open <= t)
                    may = true;

    return must ? Tri::Yes : may ? Tri::Maybe : Tri::No;
}

Verdict Card::State::check_irq(Time t, bool irq_n)
{
    catch_up(t);
    uint32_t enable = reg(kRegIrqEnable);
    bool must = false, may = false;
    for (int bit = 0; bit < kIrqBits; ++bit) {
        if (!(enable >> bit & 1))
            continue;
        Tri state = irq_state(bit, t);
        must |= state == Tri::Yes;
        may |= state != Tri::No;
    }
    if (!irq_n && !may)
        return {false, "IRQ_N low with no enabled interrupt pending"};
    if (irq_n && must)
        return {false, "IRQ_N high with an enabled interrupt pending"};
    return {};
}

// REGISTER WRITES

void Card::State::write(Time t, uint32_t address, uint32_t data)
{
    catch_up(t);
    switch (address) {
    case kRegSoftReset:
        soft_reset_write(t, data);
        return;
    case kRegIrqStatus:
        for (int bit = 0; bit < kIrqBits; ++bit) {
            if (!(data >> bit & 1))
                continue;
            irq_cleared[bit] = t;
            auto& events = irq[bit].events;
            std::vector<IrqBit::Event> kept;
            // A bit already set stays visible until the clear has crossed
            // into the card, which takes up to the command bound.
            for (IrqBit::Event e : events) {
                if (e.until <= t)
                    continue;
                if (e.late <= t) {
                    e.optional = true;
                    e.until = std::min(e.until, t + timing.command);
                } else if (e.early <= t + timing.command) {
                    e.optional = true;
                }
                kept.push_back(e);
            }
            events.swap(kept);
        }
        return;
    case kRegSdramPhase:
        if (data & 1)
            sdram_phase += (data & 2) ? -1 : 1;
        return;
    case kRegTblCmd:
        table_command(t, data);
        return;
    case kRegPuntPop:
        punt_pop(t);
        return;
    case kRegInjectCmd:
        inject_command(t, data);
        return;
    default:
        break;
    }
    if (address >= kRegInjectData && address < kRegInjectData + kInjectWords) {
        inject_words[address - kRegInjectData] = data;
        return;
    }
    if (address >= kRegRxDelay && address < kRegRxDelay + 4) {
        rx_delay_write(t, int(address - kRegRxDelay), data);
        return;
    }
    uint32_t mask = writable_mask(address);
    if (mask)
        regs[address] = data & mask;
}

void Card::State::soft_reset_write(Time t, uint32_t value)
{
    if (value & 0x10000) {
        reset_all();
        pkt_reset_at = t;
        return;
    }
    uint32_t old = soft_reset;
    soft_reset = value & 0x1FF;
    regs[kRegSoftReset] = soft_reset;
    uint32_t rising = soft_reset & ~old, falling = old & ~soft_reset;

    // receivers, port 0 is N3
    for (int port = 0; port < 4; ++port) {
        if ((rising | falling) >> port & 1) {
            dus[port].rx_held = rising >> port & 1;
            dus[port].rx_reset_at = t;
        }
    }

    // transmitters drop what their FIFO holds
    for (int du = 1; du <= kDus; ++du) {
        int bit = 4 + du;
        if (rising >> bit & 1) {
            dus[du].tx_held = true;
            dus[du].tx_reset_at = t;
            for (int index : dus[du].bearers) {
                bearers[index].gap_allowed = true;
                bearers[index].gap_after = t;
            }
        }
        if (falling >> bit & 1) {
            dus[du].tx_held = false;
            dus[du].tx_release_at = t;
        }
    }

    // SDRAM controller
    if (rising & 0x100) {
        sdram = Sdram::Down;
        abort(t);
    }
    if (falling & 0x100)
        sdram = Sdram::Starting;
}

// TABLE COMMANDS

// Table 3 op 8. A finite code is refused while next to assign is 2^(SN
// length - 1) - 1 or more past the last confirmed COUNT + 1. When the reports
// in force leave that open, the change is applied and undone if the result
// shows the refusal.
uint32_t Card::State::timer_command(Time t, int index, uint32_t word)
{
    const uint32_t kRefused = 4;
    Bearer& b = bearers[index];
    if (word >> 24 & 15) {
        auto [assign_low, assign_high] = assign_range(b, nullptr);
        int64_t h_low = b.policy().h, h_high = b.policy().h;
        for (const Policy& p : b.policies) {
            h_low = std::min(h_low, p.h);
            h_high = std::max(h_high, p.h);
        }
        int64_t limit = b.config.cap() - 1;
        if (assign_low - (h_high + 1) >= limit)
            return kRefused;
        if (assign_high - (h_low + 1) >= limit) {
            table_result_alternative = int(kRefused);
            timer_revert = index;
            timer_revert_word = b.config.data0 & 0x0F000000u;
        }
    }
    change_timer(t, index, word);
    return 0;
}

void Card::State::table_command(Time t, uint32_t command)
{
    if (table_busy)
        note("TBL_CMD written before the previous command was seen done");
    uint32_t op = command & 15, table = command >> 4 & 15;
    uint32_t address = reg(kRegTblAddr);
    uint32_t data[8];
    for (int i = 0; i < 8; ++i)
        data[i] = reg(kRegTblData + uint32_t(i));

    table_busy = true;
    table_data_valid = false;
    tentative_insert.reset();
    table_result_alternative = -1;
    timer_revert = -1;
    uint32_t result = 0;
    uint32_t answer[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    const uint32_t kDone = 0, kNotFound = 1, kAlready = 3, kRefused = 4;

    switch (table) {
    case 1:
        if (op == 1) {
            if (cuckoo.count(data[0])) {
                result = kAlready;
            } else {
                cuckoo[data[0]] = uint16_t(data[1] & 0x7FF);
                tentative_insert = data[0];
            }
        } else if (op == 2) {
            result = cuckoo.erase(data[0]) ? kDone : kNotFound;
        } else if (op == 3) {
            auto it = cuckoo.find(data[0]);
            if (it == cuckoo.end())
                result = kNotFound;
            else
                answer[1] = it->second;
        } else {
            result = kRefused;
        }
        break;

    case 2:
        if (address >= kSessions || (op != 4 && op != 5)) {
            result = kRefused;
        } else if (op == 4) {
            SessionRecord& s = sessions[address];
            s.words[0] = data[0] & 0x800007FF;
            for (int i = 1; i < 5; ++i)
                s.words[i] = data[i] & 0x803F07FF;
        } else {
            for (int i = 0; i < 5; ++i)
                answer[i] = sessions[address].words[i];
        }
        break;

    case 3:
        if (address >= kBearers) {
            result = kRefused;
            break;
        }
        if (op == 4) {
            BearerConfig c;
            c.du = int(data[0] & 3);
            c.sn18 = data[0] >> 2 & 1;
            c.sdap = data[0] >> 3 & 1;
            c.rlc_am = data[0] >> 4 & 1;
            c.nea2_bearer = uint8_t(data[0] >> 5 & 0x1F);
            c.key_index = uint16_t(data[0] >> 10 & 0x3FF);
            c.log2_ring = int(data[0] >> 20 & 15);
            c.ring_base = data[1];
            c.first_count = data[2];
            c.data0 = data[0] & 0xFFFFFFF;
            c.discard_timer = discard_timer_code(data[0] >> 24 & 15);
            int64_t size = int64_t(1) << c.log2_ring;
            const Bearer& b = bearers[address];
            if (c.du < 1 || c.log2_ring < 4 || c.ring_base % size || c.ring_base + size > kRingEntries) {
                result = kRefused;
            } else if (b.installed) {
                // refused while its ring holds anything, otherwise either code
                bool empty = !b.busy && b.next_new == b.policy().window_low && b.counts.lower_bound(b.next_new) == b.counts.end();
                result = kRefused;
                if (empty)
                    table_result_alternative = int(kAlready);
            } else {
                install(t, int(address), c);
            }
        } else if (op == 5) {
            const Bearer& b = bearers[address];
            if (!b.installed) {
                result = kNotFound;
            } else {
                answer[0] = b.config.data0;
                answer[1] = b.config.ring_base;
                answer[2] = b.config.first_count;
            }
        } else if (op == 6 || op == 7 || op == 8) {
            if (!bearers[address].installed)
                result = kNotFound;
            else if (op == 6)
                flush(t, int(address));
            else if (op == 7)
                remove(t, int(address));
            else
                result = timer_command(t, int(address), data[0]);
        } else {
            result = kRefused;
        }
        break;

    case 4:
        if (address >= kKeys || op != 4) {
            result = kRefused;
        } else {
            AesKey key;
            for (int i = 0; i < 16; ++i)
                key[i] = uint8_t(data[i / 4] >> (24 - 8 * (i % 4)));
            keys[address] = key;
        }
        break;

    case 5:
        if (address >= kBearers || (op != 4 && op != 5))
            result = kRefused;
        else if (op == 4) {
            if (du_teid[address] != data[0]) {
                old_teids.push_back({int(address), du_teid[address]});
                old_teid_times.push_back(t);
            }
            du_teid[address] = data[0];
            teid_dirty = true;
        }
        else
            answer[0] = du_teid[address];
        break;

    case 6:
        if (address < 1 || address > kDus || (op != 6 && op != 8 && op != 9))
            result = kRefused;
        else
            du_command(t, op, address);
        break;

    default:
        result = kRefused;
        break;
    }
    table_result = result;

    // a lookup or read that succeeds replaces all eight data words
    if (result == kDone && (op == 3 || op == 5))
        for (int i = 0; i < 8; ++i)
            regs[kRegTblData + uint32_t(i)] = answer[i];
}

void Card::State::du_command(Time t, uint32_t op, uint32_t du)
{
    DuState& d = dus[du];
    if (op == 8) {
        if (d.freeze != DuState::Freeze::Frozen) {
            d.freeze = DuState::Freeze::Frozen;
            d.freeze_early = t;
            d.freeze_late = t + timing.command;
            irq_event(int(du) - 1, t, t + timing.command, true);
        }
    } else if (op == 9) {
        // A thaw of a DU that is not frozen leaves its timer running. When
        // the timer may run out within the command's time, the freeze can
        // come before the thaw, in its cycle (and win) or after it, so the
        // DU may be frozen or running after it, which the next STATUS read
        // settles. Running then means that the freeze came first and the
        // thaw restarted the timer.
        Time early, late;
        if (d.freeze == DuState::Freeze::Running) {
            if (deadlines(int(du), early, late) && t + timing.command >= early) {
                d.freeze = DuState::Freeze::Maybe;
                d.freeze_early = early;
                d.maybe_until = t + timing.command;
                d.last_report = t;
                irq_event(int(du) - 1, early, late, irq_cleared[du - 1] + timing.command >= early);
            }
            return;
        }
        d.freeze = DuState::Freeze::Running;
        d.freeze_early = d.freeze_late = kNever;
        d.last_report = t;
        d.maybe_until = t + timing.command;
    } else {
        for (int index : std::vector<int>(d.bearers))
            flush(t, index);
    }
}

// REGISTER READS

RegisterExpect Card::State::expect(Time t, uint32_t address)
{
    RegisterExpect e;
    e.care = 0xFFFFFFFF;
    if (address >= kRegCounter && address < kRegCounter + kCounterCount) {
        e.counter = true;
        e.range = counters.range(int(address - kRegCounter), t);
        return e;
    }
    switch (address) {
    case kRegId:
        e.value = kId;
        return e;
    case kRegVersion:
        e.value = kVersion;
        return e;
    case kRegSoftReset:
        e.value = soft_reset;
        return e;
    case kRegStatus: {
        e.value = 1;
        e.care = 1 | 1u << 5 | 1u << 6 | 7u << 7;
        for (int port = 0; port < 4; ++port) {
            if (rx_alive[port] < 0)
                continue;
            e.care |= 1u << (1 + port);
            e.value |= uint32_t(rx_alive[port]) << (1 + port);
        }
        if (sdram == Sdram::Up)
            e.value |= 1u << 5;
        else if (sdram == Sdram::Down)
            e.value |= 1u << 6;
        else
            e.care &= ~(3u << 5);
        for (int du = 1; du <= kDus; ++du) {
            const DuState& d = dus[du];
            uint32_t bit = 1u << (6 + du);
            Time early, late;
            if (d.freeze == DuState::Freeze::Frozen && t >= d.freeze_late + timing.command)
                e.value |= bit;
            else if (d.freeze != DuState::Freeze::Running || t < d.maybe_until
                     || (deadlines(du, early, late) && t >= early))
                e.care &= ~bit;
        }
        return e;
    }
    case kRegIrqStatus:
        e.care = 0;
        for (int bit = 0; bit < kIrqBits; ++bit) {
            Tri state = irq_state(bit, t);
            if (state == Tri::Maybe)
                continue;
            e.care |= 1u << bit;
            if (state == Tri::Yes)
                e.value |= 1u << bit;
        }
        e.care |= ~((1u << kIrqBits) - 1);
        return e;
    case kRegPuntHead:
        e.any = true;
        return e;
    case kRegInjectStatus:
        return expect_inject_status(t);
    case kRegSdramPhase:
        e.value = uint32_t(sdram_phase) & 0xFF;
        return e;
    case kRegTimeUs:
        if (!time_known) {
            e.any = true;
        } else {
            e.value = uint32_t(t / kMicrosecond + time_offset);
        }
        return e;
    case kRegTblCmd:
        e.any = true;
        return e;
    case kRegTblStatus:
        if (table_busy)
            e.any = true;
        else
            e.value = table_result << 1;
        return e;
    default:
        break;
    }
    if (address >= kRegTblData && address < kRegTblData + 8 && !table_data_valid) {
        e.any = true;
        return e;
    }
    if (address >= kRegPuntData && address < kRegPuntData + kPuntWords) {
        e.any = true;
        return e;
    }
    if (address >= kRegRxDelay && address < kRegRxDelay + 4)
        return expect_rx_delay(t, int(address - kRegRxDelay));
    e.value = writable_mask(address) ? reg(address) : 0;
    return e;
}

Verdict Card::State::check_read(Time t, uint32_t address, uint32_t value)
{
    catch_up(t);

    // The first valid read comes after the power-on reset, which the cells
    // leave stepping to the default.
    if (!answered) {
        answered = true;
        for (RxDelay& d : rx_delay)
            if (d.idle_from == kNever)
                d.idle_from = t + kPowerOnSteps + kTapSlack;
    }

    if (address >= kRegRxDelay && address < kRegRxDelay + 4)
        return check_rx_delay(t, int(address - kRegRxDelay), value);
    if (address == kRegPuntHead)
        return check_punt_head(t, value);
    if (address >= kRegPuntData && address < kRegPuntData + kPuntWords)
        return check_punt_data(t, address - kRegPuntData, value);
    RegisterExpect e = expect(t, address);
    Verdict v;
    char where[48];
    std::snprintf(where, sizeof where, "register 0x%03x read %s", address, hex32(value).c_str());

    if (e.counter) {
        uint64_t span = e.range.high - e.range.low;
        if (uint32_t(value - uint32_t(e.range.low)) > span)
            v = {false, std::string(where) + ", counter expected " + std::to_string(e.range.low)
                            + (span ? " to " + std::to_string(e.range.high) : "")};
    } else if (address == kRegTimeUs && time_known) {
        int64_t error = int64_t(int32_t(value - e.value));
        int64_t tolerance = kTimeToleranceUs + t / kMicrosecond / 5000;
        if (error > tolerance || error < -tolerance)
            v = {false, std::string(where) + ", expected about " + hex32(e.value)};
    } else if (address == kRegTblStatus) {
        uint32_t result = value >> 1 & 7;
        if ((value & 1) && !table_busy)
            v = {false, std::string(where) + ", busy after the command was seen done"};
        else if (!(value & 1) && result != table_result && !(tentative_insert && result == 2)
                 && int(result) != table_result_alternative)
            v = {false, std::string(where) + ", expected result " + std::to_string(table_result)};
        else if (value & ~0xFu)
            v = {false, std::string(where) + ", reserved bits set"};
    } else if (!e.any && (value & e.care) != (e.value & e.care)) {
        v = {false, std::string(where) + ", expected " + hex32(e.value) + " under mask " + hex32(e.care)};
    }

    // LEARN FROM WHAT WAS SEEN
    if (address == kRegTimeUs && !time_known) {
        time_known = true;
        time_offset = int64_t(value) - t / kMicrosecond;
    }
    if (address == kRegStatus && sdram == Sdram::Starting && (value >> 5 & 1)) {
        sdram = Sdram::Up;
        sdram_up_at = t;

        // reports held over the abort
        for (Bearer& b : bearers)
            for (Policy& p : b.policies)
                if (p.lag == kNever)
                    p.lag = t + timing.commit + timing.report - p.from;
    }
    if (address == kRegStatus)
        for (int du = 1; du <= kDus; ++du) {
            DuState& d = dus[du];
            bool frozen = value >> (6 + du) & 1;
            if (d.freeze == DuState::Freeze::Maybe) {
                d.freeze = frozen ? DuState::Freeze::Frozen : DuState::Freeze::Running;
                if (!frozen)
                    d.freeze_early = d.freeze_late = kNever;
            }
        }
    if (address == kRegInjectStatus && v)
        inject_learn(t, value);
    if (address == kRegTblStatus && !(value & 1) && table_busy) {
        table_busy = false;
        table_data_valid = true;
        uint32_t result = value >> 1 & 7;
        if (tentative_insert && result == 2) {
            cuckoo.erase(*tentative_insert);
            table_result = 2;
        }
        if (int(result) == table_result_alternative) {
            table_result = result;
            if (timer_revert >= 0)
                change_timer(t, timer_revert, timer_revert_word);
        }
        timer_revert = -1;
        tentative_insert.reset();
    }
    return v;
}

uint32_t Card::State::read(Time t, uint32_t address)
{
    catch_up(t);
    RegisterExpect e = expect(t, address);
    uint32_t value = e.value;
    if (e.counter)
        value = uint32_t(e.range.low);
    if (address == kRegStatus && sdram == Sdram::Starting)
        value = (value | 1u << 5) & ~(1u << 6);
    if (address == kRegTimeUs && !time_known)
        value = uint32_t(t / kMicrosecond);
    if (address == kRegTblStatus)
        value = table_result << 1;
    if (address >= kRegRxDelay && address < kRegRxDelay + 4 && t < rx_delay[address - kRegRxDelay].idle_from)
        value |= 1u << 15;
    if (address == kRegIrqStatus)
        for (int bit = 0; bit < kIrqBits; ++bit)
            if (irq_state(bit, t) != Tri::No)
                value |= 1u << bit;
    check_read(t, address, value);
    return value;
}

// RECEIVE DELAY

void Card::State::rx_delay_write(Time t, int port, uint32_t value)
{
    RxDelay& d = rx_delay[port];
    uint32_t target = value & 0x7F;

    // A write while busy heads for the new target from wherever the cells
    // are, at worst finishing a step and loading tap 0 first.
    if (t < d.idle_from) {
        d.target = target;
        d.busy_until = -kNever;
        d.idle_from = t + Time(target + 2) * kTapStep + kTapSlack;
        return;
    }

    uint32_t applied = d.target;
    d.target = target;
    if (target == applied)
        return;
    Time span = target > applied ? Time(target - applied) * kTapStep : Time(target + 1) * kTapStep;
    d.moving_from = t;
    d.busy_until = t + span;
    d.idle_from = t + span + kTapSlack;
}

bool Card::State::rx_delay_moving(int port, Time start, Time end) const
{
    const RxDelay& d = rx_delay[port];
    return end > d.moving_from && start < d.idle_from;
}

RegisterExpect Card::State::expect_rx_delay(Time t, int port) const
{
    const RxDelay& d = rx_delay[port];
    RegisterExpect e;
    e.value = d.target;
    e.care = 0xFFE000FF;
    if (t >= d.idle_from) {
        e.value |= d.target << 8 | (d.target == 127 ? kTapFlags << 16 : 0);
        e.care = ~0u;
    } else if (t < d.busy_until) {
        e.value |= 1u << 15;
        e.care |= 1u << 15;
    }
    return e;
}

Verdict Card::State::check_rx_delay(Time t, int port, uint32_t value)
{
    const RxDelay& d = rx_delay[port];
    RegisterExpect e = expect_rx_delay(t, port);
    char where[48];
    std::snprintf(where, sizeof where, "RX%d_DELAY read %s", port, hex32(value).c_str());
    uint32_t target = value & 0x7F, applied = value >> 8 & 0x7F, flags = value >> 16 & kTapFlags;
    bool busy = value >> 15 & 1;

    if ((value & 0xFFE000FF) != (e.value & 0xFFE000FF))
        return {false, std::string(where) + ", expected target " + std::to_string(d.target) + " and reserved bits 0"};
    if (!busy && t < d.busy_until)
        return {false, std::string(where) + ", idle " + std::to_string((d.busy_until - t) / 1000)
                           + " ns before the steps can be done"};
    if (busy && t >= d.idle_from)
        return {false, std::string(where) + ", still busy " + std::to_string((t - d.idle_from + kTapSlack) / 1000)
                           + " ns after the steps must be done"};

    // Busy clear means that the cells stand at the target, with every flag
    // set at tap 127 and none below it.
    if (!busy && (applied != target || flags != (target == 127 ? kTapFlags : 0)))
        return {false, std::string(where) + ", idle with taps " + std::to_string(applied) + " and flags "
                           + std::to_string(flags) + " applied for target " + std::to_string(target)};
    return {};
}

// PUNT BUFFER
// The card's buffer size is not part of the interface, so every punt may
// have been dropped for want of room until the host's reads show otherwise.

void Card::State::punt(Time t, int port, const Bytes& frame, const std::vector<uint64_t>& chain)
{
    PuntEntry e;
    e.frame = frame;
    e.arrival = t;
    e.overflow = counters.add(kPuntOverflow + port, t, t + timing.ingress, false);
    e.chain = chain;
    punts[port].push_back(std::move(e));
}

// A frame that may have been lost before the parser (its chain of counter
// events still open) and never shown leaves its drop counter open.
void Card::State::punt_settled(int port, size_t index, bool kept)
{
    const PuntEntry& e = punts[port][index];
    bool sure = e.chain.empty();
    if (kept) {
        counters.resolve(e.overflow, false);
        for (uint64_t id : e.chain)
            counters.resolve(id, true);
    } else if (sure) {
        counters.resolve(e.overflow, true);
    }
    int bit = kept ? kIrqPuntWaiting : kIrqPuntDropped;
    Time late = std::min(now, e.arrival + timing.ingress);
    irq_event(bit, e.arrival, late, (!kept && !sure) || irq_cleared[bit] + timing.command >= e.arrival);
}

Verdict Card::State::check_punt_head(Time t, uint32_t value)
{
    char where[64];
    std::snprintf(where, sizeof where, "PUNT_HEAD read %s", hex32(value).c_str());
    if (punt_head.known) {
        if (value != punt_head.value)
            return {false, std::string(where) + ", the head frame read before was " + hex32(punt_head.value)
                               + " and none was popped"};
        return {};
    }

    // Nothing waits, so every punt that must have reached the buffer by now
    // was dropped.
    if (value == 0) {
        for (int port = 0; port <= kDus; ++port) {
            auto& list = punts[port];
            size_t done = 0;
            while (done < list.size() && list[done].arrival + timing.ingress <= t)
                ++done;
            for (size_t i = 0; i < done; ++i)
                punt_settled(port, i, false);
            list.erase(list.begin(), list.begin() + long(done));
        }
        return {};
    }

    int port = int(value >> 16 & 3);
    size_t length = value & 0x7FF;
    if (!(value >> 31) || (value & 0x7FFCF800u))
        return {false, std::string(where) + ", reserved bits set or no frame flagged"};
    const auto& list = punts[port];
    for (size_t i = 0; i < list.size() && list[i].arrival <= t; ++i)
        if (list[i].frame.size() == length) {
            punt_head = PuntHead{true, value, port, i, {}};
            return {};
        }
    return {false, std::string(where) + ", no frame of " + std::to_string(length) + " bytes was punted on port "
                       + std::to_string(port)};
}

Verdict Card::State::check_punt_data(Time t, size_t word, uint32_t value)
{
    if (!punt_head.known)
        return {};
    punt_head.words[word] = value;
    const auto& list = punts[punt_head.port];
    size_t length = punt_head.value & 0x7FF;

    // a later frame of the same length fits if the earlier ones were dropped
    for (size_t i = punt_head.index; i < list.size() && list[i].arrival <= t; ++i) {
        const Bytes& f = list[i].frame;
        if (f.size() != length)
            continue;
        bool fits = true;
        for (auto [index, seen] : punt_head.words) {
            uint32_t expect = 0, care = 0;
            // bytes past the frame read 0
            for (size_t b = 0; b < 4; ++b) {
                size_t at = index * 4 + b;
                if (at < f.size())
                    expect |= uint32_t(f[at]) << (24 - 8 * b);
                care |= 0xFFu << (24 - 8 * b);
            }
            if ((seen & care) != (expect & care))
                fits = false;
        }
        if (fits) {
            punt_head.index = i;
            return {};
        }
    }
    char where[96];
    std::snprintf(where, sizeof where, "PUNT_DATA word %zu read %s", word, hex32(value).c_str());
    return {false, std::string(where) + ", matches no frame of " + std::to_string(length) + " bytes punted on port "
                       + std::to_string(punt_head.port)};
}

void Card::State::punt_pop(Time t)
{
    (void)t;
    if (!punt_head.known)
        return;
    auto& list = punts[punt_head.port];
    for (size_t i = 0; i <= punt_head.index; ++i)
        punt_settled(punt_head.port, i, i == punt_head.index);
    list.erase(list.begin(), list.begin() + long(punt_head.index + 1));
    punt_head = PuntHead{};
}

// INJECT BUFFER

void Card::State::inject_command(Time t, uint32_t value)
{
    if (!(value >> 31))
        return;
    size_t length = value & 0x7FF;
    inject.command_at = t;
    ++inject.serial;
    if (length < 60 || length > 1518) {
        inject.refused = Tri::Yes;
        return;
    }
    inject.refused = inject.waiting.empty() ? Tri::No : Tri::Maybe;
    InjectFrame f;
    f.port = int(value >> 16 & 3);
    f.at = t;
    f.serial = inject.serial;
    f.frame.resize(length);
    for (size_t i = 0; i < length; ++i)
        f.frame[i] = uint8_t(inject_words[i / 4] >> (24 - 8 * (i % 4)));
    f.sent_event = counters.add(kInjected + f.port, t, t + timing.egress, false);
    f.tx_event = counters.add(kTxFrames + f.port, t, t + timing.egress, false);
    inject.waiting.push_back(std::move(f));
}

RegisterExpect Card::State::expect_inject_status(Time t) const
{
    RegisterExpect e;
    e.care = ~0u;
    if (t < inject.command_at + timing.command || inject.refused == Tri::Maybe)
        e.care &= ~4u;
    else if (inject.refused == Tri::Yes)
        e.value |= 4;
    if (!inject.waiting.empty() || t < inject.done_at + timing.command)
        e.care &= ~3u;
    else
        e.value |= 1;
    return e;
}

// A status read settles a command that met an unseen frame.
void Card::State::inject_learn(Time t, uint32_t status)
{
    if (inject.refused != Tri::Maybe || t < inject.command_at + timing.command)
        return;
    bool refused = status & 4;
    inject.refused = refused ? Tri::Yes : Tri::No;
    if (!refused)
        return;
    auto& w = inject.waiting;
    for (auto it = w.begin(); it != w.end(); ++it)
        if (it->serial == inject.serial) {
            counters.resolve(it->sent_event, false);
            counters.resolve(it->tx_event, false);
            w.erase(it);
            return;
        }
}

bool Card::State::is_injected(int port, const Bytes& frame) const
{
    for (const InjectFrame& f : inject.waiting)
        if (f.port == port && f.frame == frame)
            return true;
    return false;
}

Verdict Card::State::check_injected(Time t, int port, const Bytes& frame)
{
    catch_up(t);
    std::string where = "frame of " + std::to_string(frame.size()) + " bytes on port " + std::to_string(port);
    if (inject.waiting.empty())
        return {false, where + " with no INJECT_CMD waiting"};
    const InjectFrame& f = inject.waiting.front();
    if (f.port != port)
        return {false, where + ", the INJECT_CMD named port " + std::to_string(f.port)};
    if (frame.size() != f.frame.size())
        return {false, where + ", the INJECT_CMD gave " + std::to_string(f.frame.size()) + " bytes"};
    for (size_t i = 0; i < frame.size(); ++i)
        if (frame[i] != f.frame[i]) {
            char diff[80];
            std::snprintf(diff, sizeof diff, ", byte %zu is 0x%02x, INJECT_DATA held 0x%02x", i, frame[i], f.frame[i]);
            return {false, where + diff};
        }
    counters.resolve(f.sent_event, true);
    counters.resolve(f.tx_event, true);
    irq_event(kIrqInjectSent, f.at, t + timing.command, irq_cleared[kIrqInjectSent] + timing.command >= f.at);
    if (f.serial == inject.serial && inject.refused == Tri::Maybe)
        inject.refused = Tri::No;
    inject.waiting.pop_front();
    inject.done_at = t;
    return {};
}

}  // namespace hirta
