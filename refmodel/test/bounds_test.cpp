#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "bench.h"
#include "wire.h"

using namespace hirta;
using namespace hirta::proto;

namespace {

constexpr uint32_t kIrqStatus = 0x004;
constexpr uint32_t kTblCmd = 0x080;
constexpr uint32_t kTblStatus = 0x081;
constexpr uint32_t kTblAddr = 0x082;
constexpr uint32_t kTblData = 0x088;
constexpr uint32_t kDu1Interval = 0x026;
constexpr uint32_t kDu1Quota = 0x028;

struct Result {
    bool ok = true;
    std::string why;
};

Result done(Bench& bench, const std::vector<std::string>& bad)
{
    if (!bad.empty())
        return {false, bad.front()};
    if (!bench.failures.empty())
        return {false, bench.failures.front()};
    return {};
}

std::string us(Time t)
{
    char text[32];
    std::snprintf(text, sizeof text, "%.1f us", double(t) / kMicrosecond);
    return text;
}

// Steps the bench one microsecond at a time and asks the checker which
// IRQ_N levels it takes. Returns the first time it takes a low level and
// the first time it no longer takes a high one.
struct IrqScan {
    Time low_allowed = -1, high_refused = -1;
};

IrqScan scan_irq(Bench& bench, Time span, const std::function<bool()>& stop = {})
{
    IrqScan scan;
    Time end = bench.now + span;
    while (bench.now < end && scan.high_refused < 0) {
        bench.run(kMicrosecond);
        if (scan.low_allowed < 0 && bench.checker->check_irq(bench.now, false))
            scan.low_allowed = bench.now;
        if (!bench.checker->check_irq(bench.now, true))
            scan.high_refused = bench.now;
        if (stop && stop())
            break;
    }
    return scan;
}

// SCENARIOS

// A silent DU with data committed freezes three intervals after its last
// report. The card may raise the interrupt anywhere in the window the
// latency bounds leave, never well before it and never well after it.
Result freeze_irq()
{
    BenchOptions options;
    options.timing = Timing{};
    options.report_interval_us = 300;
    Bench bench(options);
    Flow f;
    f.bearer = 200;
    f.du = 3;
    bench.add_flow(f);
    bench.configure();
    bench.dus[3]->set_desired_buffer(200, 0);
    bench.run(1000 * kMicrosecond);
    bench.dus[3]->set_silent(true);
    bench.send(200, 300);
    Time silent = bench.now;

    IrqScan scan = scan_irq(bench, 2000 * kMicrosecond);
    std::vector<std::string> bad;
    Time deadline = silent + 900 * kMicrosecond;
    if (scan.low_allowed < 0 || scan.high_refused < 0)
        bad.push_back("no freeze window seen");
    else if (scan.low_allowed < deadline - 200 * kMicrosecond)
        bad.push_back("IRQ_N low taken at " + us(scan.low_allowed - silent) + " of silence");
    else if (scan.high_refused > deadline + 200 * kMicrosecond)
        bad.push_back("IRQ_N high still taken at " + us(scan.high_refused - silent) + " of silence");
    else if (scan.high_refused - scan.low_allowed < 20 * kMicrosecond)
        bad.push_back("freeze window of " + us(scan.high_refused - scan.low_allowed) + " only");
    if (scan.low_allowed >= 0)
        std::printf("  freeze: IRQ_N low taken from %s, high refused from %s after the DU fell silent\n",
                    us(scan.low_allowed - silent).c_str(), us(scan.high_refused - silent).c_str());
    return done(bench, bad);
}

// A stall resend sets IRQ_STATUS[8] at its dequeue, before the frame is seen
// and even when a transmitter reset drops it. The bit may rise once the
// stall timeout has run, and not 10 us before.
Result stall_irq()
{
    BenchOptions options;
    options.timing = Timing{};
    options.stall_timeout_us = 1000;
    Bench bench(options);
    Flow f;
    f.bearer = 9;
    f.du = 1;
    bench.add_flow(f);
    bench.configure();
    bench.run(500 * kMicrosecond);

    // the one PDU is lost and the DU keeps reporting the same h
    bench.dus[1]->lose_frames(9, 1);
    bench.send(9, 300);
    uint64_t frames = bench.frames_checked;
    while (bench.frames_checked == frames)
        bench.run(kMicrosecond);
    Time sent = bench.now;
    bench.hold[1] = true;

    IrqScan scan = scan_irq(bench, 1200 * kMicrosecond);
    std::vector<std::string> bad;
    Time due = sent + 1000 * kMicrosecond - Timing{}.egress;
    if (scan.low_allowed < 0)
        bad.push_back("IRQ_N low never taken while the stall resend may be out");
    else if (scan.low_allowed < due - 10 * kMicrosecond)
        bad.push_back("IRQ_N low taken " + us(due - scan.low_allowed) + " before the stall timeout");
    if (scan.high_refused >= 0)
        bad.push_back("IRQ_N high refused with no stall resend seen");
    if (scan.low_allowed >= 0)
        std::printf("  stall: IRQ_N low taken from %s after the lost frame, earliest dequeue of its resend %s\n",
                    us(scan.low_allowed - sent).c_str(), us(due - sent).c_str());

    // Once the resend is out and confirmed, a host clear leaves nothing
    // that could set the bit again.
    bench.hold[1] = false;
    bench.run(600 * kMicrosecond);
    if (bench.checker->check_irq(bench.now, true))
        bad.push_back("IRQ_N high taken after the stall resend was seen");
    bench.write(kIrqStatus, 0x100);
    bench.run(20 * kMicrosecond);
    if (bench.checker->check_irq(bench.now, false))
        bad.push_back("IRQ_N low taken after the host cleared the stall bit");
    return done(bench, bad);
}

// Reports every 5 us confirm PDUs before the 20 us reserve bound has passed.
// The slot quota must not fill up with slots that were already released.
Result fast_confirm(bool overrun)
{
    BenchOptions options;
    options.timing = Timing{};
    options.report_interval_us = 5;
    options.slot_quota = 12;
    Bench bench(options);
    Flow f;
    f.bearer = 3;
    f.du = 1;
    bench.add_flow(f);
    bench.configure();
    bench.run(100 * kMicrosecond);

    // A card that ignores the quota: only the checker keeps 12 slots.
    if (overrun) {
        bench.card.write(bench.now, kDu1Quota, 1000);
        bench.write(kDu1Interval, 0);
        bench.dus[1]->stop_reports(3, true);
    }
    for (int i = 0; i < 150; ++i)
        bench.send(3, 40);
    if (overrun)
        bench.run(200 * kMicrosecond);
    else
        bench.drain(10000 * kMicrosecond);

    std::vector<std::string> bad;
    bool refused = false;
    for (const std::string& text : bench.failures)
        refused |= text.find("had to refuse (counter 23)") != std::string::npos;
    if (overrun) {
        if (!refused)
            bad.push_back("PDUs past a full quota were taken");
        bench.failures.clear();
    }
    return done(bench, bad);
}

void command(Bench& bench, uint32_t table, uint32_t op, uint32_t address, const std::vector<uint32_t>& data,
             uint32_t result)
{
    bench.write(kTblAddr, address);
    for (size_t i = 0; i < data.size(); ++i)
        bench.write(kTblData + uint32_t(i), data[i]);
    bench.write(kTblCmd, table << 4 | op);
    bench.run(kMicrosecond);
    uint32_t status = bench.read(kTblStatus, "TBL_STATUS");
    if (status != result << 1)
        bench.failures.push_back("table " + std::to_string(table) + " op " + std::to_string(op) + " gave status "
                                 + std::to_string(status));
}

// A lookup or read with result 0 replaces all eight TBL_DATA words, and the
// words it does not return read as 0. Anything else leaves them as written.
Result table_data()
{
    BenchOptions options;
    options.timing = Timing{};
    Bench bench(options);
    Flow f;
    f.bearer = 5;
    f.du = 2;
    f.first_count = 1000;
    bench.add_flow(f);
    bench.configure();
    bench.run(10 * kMicrosecond);

    std::vector<std::string> bad;
    auto expect = [&](const char* what, int word, uint32_t value, uint32_t wrong) {
        bench.run(kMicrosecond);
        Verdict v = bench.checker->check_read(bench.now, kTblData + uint32_t(word), value);
        if (!v)
            bad.push_back(std::string(what) + ": " + v.why);
        if (bench.checker->check_read(bench.now, kTblData + uint32_t(word), wrong))
            bad.push_back(std::string(what) + ": TBL_DATA" + std::to_string(word) + " took a wrong value");
    };
    std::vector<uint32_t> pattern;
    for (uint32_t i = 0; i < 8; ++i)
        pattern.push_back(0x80 + i + 8);

    // session read: DATA0 to DATA4 returned
    command(bench, 2, 4, 77, {0x80000005, 0x80010005, 0, 0, 0}, 0);
    command(bench, 2, 5, 77, pattern, 0);
    expect("session read", 0, 0x80000005, pattern[0]);
    expect("session read", 1, 0x80010005, pattern[1]);
    expect("session read", 5, 0, pattern[5]);
    expect("session read", 7, 0, pattern[7]);

    // cuckoo lookup: only DATA1 returned, so the TEID in DATA0 reads 0
    command(bench, 1, 1, 0, {0x12345678, 77}, 0);
    command(bench, 1, 3, 0, {0x12345678, 0x55, 0x66}, 0);
    expect("lookup", 0, 0, 0x12345678);
    expect("lookup", 1, 77, 0x55);
    expect("lookup", 2, 0, 0x66);

    // bearer read: DATA0 to DATA2, the rest 0
    command(bench, 3, 5, 5, pattern, 0);
    expect("bearer read", 2, 1000, pattern[2]);
    expect("bearer read", 3, 0, pattern[3]);

    // a read that fails and a write leave the words as written
    command(bench, 3, 5, 6, pattern, 1);
    expect("failed read", 3, pattern[3], 0);
    command(bench, 5, 4, 5, pattern, 0);
    expect("write", 6, pattern[6], 0);
    return done(bench, bad);
}

// RXk_DELAY reads against the step times of the interface: busy while the
// cells step, the target applied and idle once they are done, tap 66 after
// the power-on reset, the register kept by a clk_pkt reset.
Result rx_delay()
{
    constexpr uint32_t kSoftReset = 0x002;
    constexpr uint32_t kRxDelay = 0x058;
    constexpr Time kUs = kMicrosecond;
    Card card;
    std::vector<std::string> bad;
    auto take = [&](Time t, uint32_t port, uint32_t value, bool good, const char* what) {
        Verdict v = card.check_read(t, kRxDelay + port, value);
        if (good && !v)
            bad.push_back(std::string(what) + ": " + v.why);
        if (!good && v)
            bad.push_back(std::string(what) + ": wrong value taken");
    };
    auto word = [](uint32_t target, uint32_t applied, bool busy, uint32_t flags) {
        return target | applied << 8 | (busy ? 1u << 15 : 0) | flags << 16;
    };

    // power-on default, open until the first read plus the stepping time
    take(100 * kUs, 0, word(66, 30, true, 0), true, "stepping after the power-on reset");
    take(110 * kUs, 0, word(66, 66, false, 0), true, "default");
    take(110 * kUs, 1, word(66, 66, true, 0), false, "busy long after the power-on reset");
    take(110 * kUs, 2, word(66, 65, false, 0), false, "idle at tap 65");

    // 24 taps up: busy for 2.59 us at least, done 1 us after that
    card.write(200 * kUs, kRxDelay + 1, 90);
    take(201 * kUs, 1, word(90, 75, true, 0), true, "stepping up");
    take(201 * kUs, 1, word(90, 90, false, 0), false, "idle 1 us into 2.59 us of steps");
    take(204 * kUs, 1, word(90, 90, false, 0), true, "up done");
    take(204 * kUs, 1, word(90, 88, true, 0), false, "busy 1.4 us after the steps");

    // up to 127 sets every flag, the flags and the taps kept by a clk_pkt reset
    card.write(300 * kUs, kRxDelay + 3, 0xFFFFFF80u | 127);
    take(320 * kUs, 3, word(127, 127, false, 0x1F), true, "at 127");
    take(320 * kUs, 3, word(127, 127, false, 0x0F), false, "one flag missing at 127");
    take(320 * kUs, 3, word(127, 127, false, 0x1F) | 0x80, false, "reserved bit 7");
    card.write(330 * kUs, kSoftReset, 1u << 16);
    take(340 * kUs, 3, word(127, 127, false, 0x1F), true, "kept by a clk_pkt reset");
    take(340 * kUs, 3, word(66, 66, false, 0), false, "default after a clk_pkt reset");

    // down to 126: a load and 126 steps, and a frame on the port meanwhile
    // may be lost or broken while one on another port is counted
    card.write(400 * kUs, kRxDelay + 3, 126);
    take(412 * kUs, 3, word(126, 110, true, 0), true, "stepping down");
    take(412 * kUs, 3, word(126, 126, false, 0), false, "idle 12 us into 13.7 us of steps");
    Bytes frame(100, 0);
    card.receive(405 * kUs, 3, frame, RxStatus::BadFcs);
    card.receive(405 * kUs, 2, frame, RxStatus::BadFcs);
    CounterRange own = card.counter(500 * kUs, 7), other = card.counter(500 * kUs, 6);
    if (own.low != 0 || other.low != 1 || other.high != 1)
        bad.push_back("an FCS error during the change taken as certain, or one on another port as uncertain");
    take(500 * kUs, 3, word(126, 126, false, 0), true, "down done");

    // a write while busy replaces the target
    card.write(600 * kUs, kRxDelay + 0, 10);
    card.write(601 * kUs, kRxDelay + 0, 40);
    take(602 * kUs, 0, word(40, 12, true, 0), true, "new target while busy");
    take(610 * kUs, 0, word(40, 40, false, 0), true, "new target reached");
    take(610 * kUs, 0, word(10, 10, false, 0), false, "old target kept");
    return {bad.empty(), bad.empty() ? "" : bad.front()};
}

// A report that comes while the card aborts waits until the engine reopens,
// so the DL Flush that the abort left may still name a COUNT the report
// confirms, well past the report's own bound. Once the report has surely
// been taken, a DL Flush naming that COUNT is wrong.
Result abort_report_wait(bool late)
{
    constexpr uint32_t kSoftReset = 0x002;
    constexpr uint32_t kStatus = 0x003;
    constexpr Time kUs = kMicrosecond;
    BenchOptions options;
    options.timing = Timing{};
    Bench bench(options);
    Flow f;
    f.bearer = 7;
    f.du = 1;
    bench.add_flow(f);
    bench.configure();
    bench.run(500 * kUs);

    // COUNTs 0 to 4 delivered, and the report that confirms them held back
    bench.dus[1]->stop_reports(7, true);
    for (int i = 0; i < 5; ++i)
        bench.send(7, 200);
    bench.run(100 * kUs);
    bench.hold[1] = true;

    // abort, the report 10 us into it, the SDRAM ready 300 us after it
    bench.write(kSoftReset, 1u << 8);
    bench.run(10 * kUs);
    bench.dus[1]->stop_reports(7, false);
    bench.dus[1]->report_now(7);
    bench.run(20 * kUs);
    bench.write(kSoftReset, 0);
    bench.run(270 * kUs);
    bench.read(kStatus, "STATUS");
    Time ready = bench.now;

    Time check = ready + (late ? options.timing.commit + options.timing.report + options.timing.egress + 10 * kUs
                               : 20 * kUs);
    bench.run(check - bench.now);
    wire::DuHeader header{0x020000000201, 0x020000000301, 0x0A000201, 0x0A000101, 0xD0000007};
    wire::DlUserData fields;
    fields.flush = true;
    fields.flush_sn = 4;
    Verdict v = bench.checker->check_frame(bench.now, 1, wire::build_du_frame(header, fields, 5, {}));

    std::vector<std::string> bad;
    if (late && v)
        bad.push_back("DL Flush of COUNT 4 taken after the report that confirms it was surely in force");
    if (late && !v && v.why.find("DL Flush names PDCP SN 4") == std::string::npos)
        bad.push_back("frame refused for another reason: " + v.why);
    if (!late && !v)
        bad.push_back("DL Flush of COUNT 4 refused before the engine surely took the report: " + v.why);
    if (!late && v)
        std::printf("  abort: DL Flush of a COUNT confirmed during the abort taken %s after STATUS shows ready\n",
                    us(check - ready).c_str());
    if (late && !v)
        std::printf("  abort: refused %s after STATUS shows ready: %s\n", us(check - ready).c_str(), v.why.c_str());
    return done(bench, bad);
}

}  // namespace

int main()
{
    struct Scenario {
        const char* name;
        std::function<Result()> run;
    };
    const Scenario scenarios[] = {
        {"freeze_irq", freeze_irq},
        {"stall_irq", stall_irq},
        {"fast_confirm", [] { return fast_confirm(false); }},
        {"quota_overrun", [] { return fast_confirm(true); }},
        {"table_data", table_data},
        {"rx_delay", rx_delay},
        {"abort_wait", [] { return abort_report_wait(false); }},
        {"abort_wait_late", [] { return abort_report_wait(true); }},
    };
    int passed = 0, failed = 0;
    for (const Scenario& s : scenarios) {
        Result r = s.run();
        std::printf("%-16s %s%s%s\n", s.name, r.ok ? "pass" : "FAIL", r.ok ? "" : "  ", r.ok ? "" : r.why.c_str());
        r.ok ? ++passed : ++failed;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
