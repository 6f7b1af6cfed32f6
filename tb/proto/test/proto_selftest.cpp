#include <cstdio>
#include <cstring>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "bench.h"
#include "nea2.h"
#include "wire.h"

using namespace hirta;
using namespace hirta::proto;
using namespace hirta::octets;

namespace {

// COUNTER INDICES (see the counter table of the interface note)
enum : int {
    kN3Accepted = 16,
    kN3Punted = 17,
    kN3Checksum = 18,
    kN3Malformed = 19,
    kUnknownTeid = 20,
    kNoBearer = 21,
    kRingFull = 22,
    kQuotaFull = 23,
    kNotInstalled = 24,
    kCommitted = 26,
    kDiscarded = 27,
    kReportValid = 28,
    kReportBad = 31,
    kReportRange = 34,
    kMerged = 37,
    kDuFrames = 43,
    kDuRetx = 46,
    kStall = 49,
    kN3Truncated = 53,
    kN3LengthMismatch = 54,
    kN3OverLong = 55,
    kDiscardedUnsent = 79,
    kDiscardedSent = 82,
    kFlushFrames = 85,
    kEmptyFrames = 88,
};

struct Result {
    bool ok = true;
    std::string why;
};

Result check(Bench& bench, bool condition, const std::string& what)
{
    if (!bench.failures.empty())
        return {false, bench.failures.front()};
    if (!condition)
        return {false, what};
    return {};
}

// Flows over the three DUs with every combination of RLC mode, SN length
// and SDAP header. Pairs of bearers share one N3 session with two QFIs.
void add_flows(Bench& bench, int per_du, uint32_t first_count = 0, int log2_ring = 11)
{
    for (int du = 1; du <= 3; ++du)
        for (int i = 0; i < per_du; ++i) {
            Flow f;
            f.bearer = (du - 1) * 100 + i;
            f.du = du;
            f.rlc_am = i % 4 != 3;
            f.sn18 = i % 3 == 1;
            f.sdap = i % 2 == 0;
            f.session = f.bearer / 2;
            f.qfi = uint8_t(1 + f.bearer % 2 * 4);
            f.first_count = first_count;
            f.log2_ring = log2_ring;
            f.key_index = uint16_t(f.bearer % 5);
            bench.add_flow(f);
        }
}

void traffic(Bench& bench, int packets, uint64_t seed, std::vector<int> only = {})
{
    std::mt19937_64 random(seed);
    std::vector<int> bearers = only;
    if (bearers.empty())
        for (auto& [index, f] : bench.flows)
            bearers.push_back(index);
    const size_t sizes[] = {1, 2, 40, 100, 333, 700, 1200, 1456};
    for (int i = 0; i < packets; ++i) {
        int bearer = bearers[random() % bearers.size()];
        size_t size = sizes[random() % 8];
        if (random() % 3 == 0)
            size = 1 + random() % 1456;
        bench.send(bearer, size);
    }
}

// SCENARIOS

Result basic(const BenchOptions& options)
{
    Bench bench(options);
    add_flows(bench, 12);
    bench.configure();
    traffic(bench, 600, 1);
    bool drained = bench.drain(200000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    return check(bench, drained && all && bench.counter(kN3Accepted) == 600 && bench.counter(kCommitted) == 600
                            && bench.counter(kDuFrames) + bench.counter(kDuFrames + 1) + bench.counter(kDuFrames + 2) == 600
                            && bench.counter(kDuRetx) == 0,
                 drained ? why : "did not drain");
}

Result random_loss(const BenchOptions& options)
{
    Bench bench(options);
    add_flows(bench, 8);
    bench.configure();
    for (int du = 1; du <= 3; ++du)
        bench.dus[du]->set_loss_rate(0.03, uint64_t(du));
    traffic(bench, 900, 2);
    bench.run(20000 * kMicrosecond);
    for (int du = 1; du <= 3; ++du)
        bench.dus[du]->set_loss_rate(0, 0);
    bool drained = bench.drain(400000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    uint64_t retx = bench.counter(kDuRetx) + bench.counter(kDuRetx + 1) + bench.counter(kDuRetx + 2);
    return check(bench, drained && all && retx > 0, drained ? why : "did not drain");
}

// A frame is lost, then its resend is lost too. The DU must see both gaps.
Result lost_resend(const BenchOptions& options)
{
    Bench bench(options);
    Flow f;
    f.bearer = 5;
    f.du = 2;
    bench.add_flow(f);
    bench.configure();
    bench.dus[2]->lose_nru_sn(5, 10);
    bench.dus[2]->lose_nru_sn(5, 40);  // the resend of COUNT 10 goes out as NR-U SN 40
    for (int i = 0; i < 40; ++i)
        bench.send(5, 200);
    bool drained = bench.drain(100000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    return check(bench, drained && all && bench.counter(kDuRetx + 1) >= 2, drained ? why : "did not drain");
}

// R1: the report naming the loss is lost, so the DU keeps reporting the
// same h. Credit must keep flowing and the stall timer must resend.
Result no_progress(const BenchOptions& options)
{
    Bench bench(options);
    Flow f;
    f.bearer = 9;
    f.du = 1;
    bench.add_flow(f);
    bench.configure();
    for (int i = 0; i < 5; ++i)
        bench.send(9, 300);
    bench.run(2000 * kMicrosecond);
    bench.dus[1]->lose_frames(9, 1);
    for (int i = 0; i < 20; ++i)
        bench.send(9, 300);
    bench.dus[1]->lose_reports(9, 1);
    bench.dus[1]->repeat_reports(9, 3);
    bool drained = bench.drain(100000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    return check(bench, drained && all && bench.counter(kStall) >= 1, drained ? why : "did not drain");
}

// R1: a DU that grants nothing and then falls silent freezes after three
// intervals while the other DUs carry on. Flush and thaw bring it back.
Result silent_du(const BenchOptions& options)
{
    Bench bench(options);
    add_flows(bench, 2);
    bench.configure();
    for (int i = 0; i < 2; ++i)
        bench.dus[3]->set_desired_buffer(200 + i, 0);
    bench.run(1000 * kMicrosecond);
    bench.dus[3]->set_silent(true);
    traffic(bench, 60, 3);
    bench.run(Time(options.report_interval_us) * 4 * kMicrosecond);

    uint32_t status = bench.read(0x003);
    bool frozen = status >> 9 & 1;
    uint32_t irq = bench.read(0x004);
    bool irq_low = bench.card.check_irq(bench.now, false).ok && !bench.card.check_irq(bench.now, true).ok;
    bench.send(200, 100);
    bench.send(201, 100);
    bench.run(100 * kMicrosecond);
    uint64_t dropped = bench.counter(kNotInstalled);

    Host h;
    h.flush_du(3);
    h.thaw_du(3);
    h.write(0x004, 0x1FF);
    bench.host(h);
    for (int i = 0; i < 2; ++i) {
        bench.dus[3]->restart_bearer(200 + i);
        bench.dus[3]->set_desired_buffer(200 + i, 64 * 1024);
        bench.mark_floor(200 + i);
    }
    bench.dus[3]->set_silent(false);
    traffic(bench, 60, 4);
    bool drained = bench.drain(100000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    return check(bench, drained && all && frozen && (irq & 4) && irq_low && dropped == 2,
                 !drained ? "did not drain"
                 : !frozen ? "DU 3 not frozen"
                 : !(irq & 4) || !irq_low ? "no interrupt"
                 : dropped != 2 ? "dropped " + std::to_string(dropped)
                 : why);
}

// R5: a 12-bit bearer with a large ring and withheld reports stops at
// 2,048 unconfirmed PDUs and resumes when reports return.
Result window_cap(const BenchOptions& options)
{
    BenchOptions o = options;
    o.desired_buffer = 16 * 1024 * 1024;
    o.report_interval_us = 10000;
    Bench bench(o);
    Flow f;
    f.bearer = 77;
    f.du = 2;
    f.log2_ring = 13;
    f.first_count = 4090;
    bench.add_flow(f);
    bench.configure();
    bench.run(1000 * kMicrosecond);
    bench.dus[2]->stop_reports(77, true);
    for (int i = 0; i < 2500; ++i)
        bench.send(77, 8);
    bench.run(5000 * kMicrosecond);
    uint64_t sent = bench.counter(kDuFrames + 1) - bench.counter(kDuRetx + 1);
    bench.dus[2]->stop_reports(77, false);
    bool drained = bench.drain(200000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    return check(bench, drained && all && sent == 2048,
                 !drained ? "did not drain" : sent != 2048 ? "sent " + std::to_string(sent) + " before the cap" : why);
}

// COUNT near 2^32 and both SN lengths wrapping.
Result wrap_around(const BenchOptions& options)
{
    Bench bench(options);
    add_flows(bench, 4, 0xFFFFFF00u);
    bench.configure();
    for (int du = 1; du <= 3; ++du)
        bench.dus[du]->set_loss_rate(0.02, uint64_t(10 + du));
    traffic(bench, 1500, 5);
    bench.run(10000 * kMicrosecond);
    for (int du = 1; du <= 3; ++du)
        bench.dus[du]->set_loss_rate(0, 0);
    bool drained = bench.drain(300000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    return check(bench, drained && all, drained ? why : "did not drain");
}

// R11: two long reports back to back overflow the 256-range queue.
Result range_merge(const BenchOptions& options)
{
    BenchOptions o = options;
    o.ranges_per_report = 150;
    o.report_interval_us = 20000;
    Bench bench(o);
    Flow f;
    f.bearer = 300;
    f.du = 3;
    bench.add_flow(f);
    bench.configure();
    bench.run(100 * kMicrosecond);
    for (uint32_t sn = 0; sn < 600; sn += 2)
        bench.dus[3]->lose_nru_sn(300, sn);
    for (int i = 0; i < 602; ++i)
        bench.send(300, 20);
    bench.run(100 * kMicrosecond);
    bench.dus[3]->report_now(300);
    bench.run(2 * kMicrosecond);
    bench.dus[3]->report_now(300);
    bool drained = bench.drain(300000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    return check(bench, drained && all && bench.card.counter(bench.now, kMerged + 2).high >= 1,
                 !drained ? "did not drain" : all ? "no merge counted" : why);
}

// Each error frame lands in exactly its counter.
Result parse_errors(const BenchOptions& options)
{
    Bench bench(options);
    Flow f;
    f.bearer = 1;
    bench.add_flow(f);
    Flow g;
    g.bearer = 2;
    g.session = 7;
    g.n3_teid = 0x4444;
    bench.add_flow(g);
    bench.configure();

    // session 9 has no default bearer and maps only QFI 3
    Host h;
    h.session(9, 0x9999, std::nullopt, {{3, 1}});
    bench.host(h);

    struct Case {
        N3Error kind;
        int counter;
    };
    const Case cases[] = {
        {N3Error::BadIpChecksum, kN3Checksum}, {N3Error::WrongMac, kN3Malformed},
        {N3Error::WrongDestination, kN3Malformed},
        {N3Error::NotGtpPort, kN3Malformed},   {N3Error::NotIpv4, kN3Malformed},
        {N3Error::TwoVlanTags, kN3Malformed},  {N3Error::Fragment, kN3Malformed},
        {N3Error::Arp, kN3Punted},             {N3Error::IcmpEcho, kN3Punted},
        {N3Error::GtpEcho, kN3Punted},         {N3Error::GtpErrorIndication, kN3Punted},
        {N3Error::GtpEndMarker, kN3Punted},    {N3Error::NoContainer, kN3Malformed},
        {N3Error::UplinkContainer, kN3Malformed}, {N3Error::TruncatedGtp, kN3Malformed},
        {N3Error::EmptyPayload, kN3Malformed}, {N3Error::GtpEchoResponse, kN3Punted},
        {N3Error::TruncatedFrame, kN3Truncated}, {N3Error::OverLongFrame, kN3OverLong},
        {N3Error::UdpLengthShort, kN3LengthMismatch}, {N3Error::UdpLengthLong, kN3LengthMismatch},
        {N3Error::GtpLengthShort, kN3LengthMismatch}, {N3Error::GtpLengthLong, kN3LengthMismatch},
    };
    int expected[128] = {};
    for (const Case& c : cases) {
        bench.send_frame(bench.core.error_frame(c.kind, 0x100000));
        ++expected[c.counter];
    }
    bench.send_frame(bench.core.gpdu(0x12345, 1, false, Core::payload(50, 1)));
    ++expected[kUnknownTeid];
    bench.send_frame(bench.core.gpdu(0x9999, 4, false, Core::payload(50, 2)));
    ++expected[kNoBearer];
    expected[kN3Accepted] = 2;

    CoreConfig tagged = bench.core.config();
    tagged.vlan = 42;
    Core vlan_core(tagged);
    Bytes sdu = Core::payload(1452, uint64_t(2) << 40);
    bench.expect_sdu(2, sdu);
    bench.send_frame(vlan_core.gpdu(0x4444, 9, true, sdu));
    ++expected[kN3Accepted];
    bench.run(2000 * kMicrosecond);

    std::string why;
    for (int index : {kN3Accepted, kN3Punted, kN3Checksum, kN3Malformed, kUnknownTeid, kNoBearer, kN3Truncated,
                      kN3LengthMismatch, kN3OverLong}) {
        uint64_t value = bench.counter(index);
        if (value != uint64_t(expected[index]) && why.empty())
            why = "counter " + std::to_string(index) + " is " + std::to_string(value) + ", expected "
                  + std::to_string(expected[index]);
    }
    return check(bench, why.empty() && bench.counter(kCommitted) == 1, why.empty() ? "VLAN packet not committed" : why);
}

// A bearer flushed while frames are in its window; COUNTs never sent are
// handed out again and the DU starts over.
Result flush_bearer(const BenchOptions& options)
{
    Bench bench(options);
    add_flows(bench, 3);
    bench.configure();
    bench.run(500 * kMicrosecond);
    bench.dus[1]->stop_reports(0, true);
    bench.dus[1]->lose_frames(0, 3);
    traffic(bench, 200, 6);
    bench.run(3000 * kMicrosecond);

    Host h;
    h.flush_bearer(0);
    bench.host(h);
    bench.dus[1]->restart_bearer(0);
    bench.dus[1]->stop_reports(0, false);
    bench.mark_floor(0);
    traffic(bench, 200, 7);
    bool drained = bench.drain(200000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    return check(bench, drained && all, drained ? why : "did not drain");
}

// SDRAM controller reset in mid-traffic: every window empties at once.
Result sdram_abort(const BenchOptions& options)
{
    Bench bench(options);
    add_flows(bench, 4);
    bench.configure();
    traffic(bench, 300, 8);
    bench.run(300 * kMicrosecond);

    Host h;
    h.soft_reset(0x100);
    h.soft_reset(0);
    h.wait_sdram_ready();
    bench.host(h);
    uint32_t irq = bench.read(0x004);
    for (auto& [index, f] : bench.flows) {
        bench.dus[f.du]->restart_bearer(index);
        bench.mark_floor(index);
    }
    traffic(bench, 300, 9);
    bool drained = bench.drain(200000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    return check(bench, drained && all && (irq & 8), !drained ? "did not drain" : all ? "no SDRAM interrupt" : why);
}

// A small ring fills while reports are withheld.
Result ring_full(const BenchOptions& options)
{
    Bench bench(options);
    Flow f;
    f.bearer = 12;
    f.du = 1;
    f.log2_ring = 4;
    bench.add_flow(f);
    bench.configure();
    bench.run(500 * kMicrosecond);
    bench.dus[1]->stop_reports(12, true);
    for (int i = 0; i < 40; ++i)
        bench.send(12, 64);
    bench.run(2000 * kMicrosecond);
    uint64_t full = bench.counter(kRingFull);
    bench.dus[1]->stop_reports(12, false);
    bool drained = bench.drain(100000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why, int(full));
    return check(bench, drained && all && full == 24, !drained ? "did not drain" : full != 24 ? "ring full " + std::to_string(full) : why);
}

// The DU slot quota refuses packets of that DU only.
Result slot_quota(const BenchOptions& options)
{
    BenchOptions o = options;
    o.slot_quota = 10;
    Bench bench(o);
    add_flows(bench, 1);
    bench.configure();
    bench.run(500 * kMicrosecond);
    bench.dus[2]->stop_reports(100, true);
    for (int i = 0; i < 15; ++i)
        bench.send(100, 64);
    for (int i = 0; i < 5; ++i)
        bench.send(0, 64);
    bench.run(2000 * kMicrosecond);
    uint64_t refused = bench.counter(kQuotaFull);
    bench.dus[2]->stop_reports(100, false);
    bool drained = bench.drain(100000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why, int(refused));
    return check(bench, drained && all && refused == 5, !drained ? "did not drain" : refused != 5 ? "quota refused " + std::to_string(refused) : why);
}

// Malformed and out-of-range reports are counted and ignored.
Result bad_reports(const BenchOptions& options)
{
    Bench bench(options);
    Flow f;
    f.bearer = 40;
    f.du = 1;
    bench.add_flow(f);
    bench.configure();
    for (int i = 0; i < 20; ++i)
        bench.send(40, 100);
    bench.run(1000 * kMicrosecond);
    const Malformation kinds[] = {Malformation::SpareBits, Malformation::PduType, Malformation::Truncated,
                                  Malformation::ForeignTeid, Malformation::BadChecksum,
                                  Malformation::RangeBackwards};
    for (Malformation m : kinds) {
        bench.dus[1]->malform_reports(40, 1, m);
        bench.dus[1]->report_now(40);
        bench.run(5 * kMicrosecond);
    }
    bench.dus[1]->malform_reports(40, 2, Malformation::HOutOfRange);
    bench.dus[1]->report_now(40);
    bench.run(5 * kMicrosecond);
    bench.dus[1]->report_now(40);
    bench.run(5 * kMicrosecond);
    bool drained = bench.drain(100000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    uint64_t bad = bench.counter(kReportBad), range = bench.counter(kReportRange);
    return check(bench, drained && all && bad == 6 && range == 2,
                 "malformed " + std::to_string(bad) + ", out of range " + std::to_string(range) + " " + why);
}

// Registers and tables read back as the interface note says.
Result host_port(const BenchOptions& options)
{
    Bench bench(options);
    Flow f;
    f.bearer = 33;
    f.du = 2;
    f.first_count = 0x1234;
    bench.add_flow(f);
    bench.configure();
    std::vector<std::string> bad;
    auto models = [&] {
        std::vector<Card*> m = {&bench.card};
        if (bench.checker)
            m.push_back(bench.checker.get());
        return m;
    };
    auto expect = [&](uint32_t address, uint32_t value, const char* what) {
        for (Card* card : models()) {
            Verdict v = card->check_read(bench.now, address, value);
            if (!v)
                bad.push_back(std::string(what) + ": " + v.why);
        }
    };
    auto expect_wrong = [&](uint32_t address, uint32_t value, const char* what) {
        for (Card* card : models())
            if (card->check_read(bench.now, address, value))
                bad.push_back(std::string(what) + " was accepted");
    };
    expect(0x000, 0x48435550, "ID");
    expect(0x001, 0x00010000, "VERSION");
    expect_wrong(0x000, 0x48435551, "a wrong ID");
    expect(0x013, 0x7E000000, "REPORT_TEID_BASE");
    bench.write(0x013, 0x12345FFF);
    expect(0x013, 0x12345800, "REPORT_TEID_BASE low bits");
    bench.write(0x013, 0x7E000000);
    expect(0x027 + 0x10, 0, "DU 2 POLL_SHIFT");
    expect(0x050, 0, "unlisted address");

    Host h;
    h.write(0x082, 33);
    h.write(0x080, 0x35);
    h.wait_table(0, "bearer read");
    h.write(0x082, 33);
    h.write(0x088, 0x00B00001);
    h.write(0x089, 4096);
    h.write(0x080, 0x34);
    h.wait_table(4, "second install");
    h.write(0x082, 34);
    h.write(0x088, 0x00300001);
    h.write(0x089, 8);
    h.write(0x080, 0x34);
    h.wait_table(4, "misaligned ring");
    h.write(0x082, 1024);
    h.write(0x080, 0x44);
    h.wait_table(4, "key index out of range");
    h.write(0x088, 0xABCDEF);
    h.write(0x080, 0x13);
    h.wait_table(1, "lookup of an unknown TEID");
    h.write(0x082, 4);
    h.write(0x080, 0x69);
    h.wait_table(4, "thaw of DU 4");
    bench.host(h);

    h.write(0x082, 33);
    h.write(0x080, 0x35);
    h.wait_table(0, "bearer read");
    bench.host(h);
    expect(0x088, 0x00B00002 | (33 & 0x1F) << 5 | 1 << 3 | 1 << 4, "bearer config");
    expect(0x08A, 0x1234, "first COUNT");
    bench.send(33, 10);
    bench.run(1000 * kMicrosecond);
    expect(0x100 + kN3Accepted, 1, "N3 accepted counter");
    expect_wrong(0x100 + kN3Accepted, 2, "a wrong counter");
    for (const std::string& s : bad)
        bench.failures.push_back(s);
    return check(bench, true, "");
}

// The checker rejects frames that break the rules, and still takes the
// right frame afterwards.
Result checker_rejects(const BenchOptions& options)
{
    Bench bench(options);
    Flow f;
    f.bearer = 50;
    f.du = 3;
    f.rlc_am = true;
    bench.add_flow(f);
    bench.configure();
    bench.run(500 * kMicrosecond);
    bench.dus[3]->stop_reports(50, true);
    bench.hold[3] = true;
    bench.send(50, 100);
    bench.send(50, 100);
    bench.run(50 * kMicrosecond);

    std::vector<std::string> bad;
    std::optional<Bytes> frame = bench.card.next_frame(bench.now, 3);
    if (!frame)
        return {false, "no frame offered"};
    std::vector<Card*> models = {&bench.card};
    if (bench.checker)
        models.push_back(bench.checker.get());
    for (Card* model : models) {
    Card& card = *model;
    struct Mutation {
        const char* name;
        size_t at;
        uint8_t flip;
    };
    const Mutation mutations[] = {
        {"PDU byte", 70, 0x01},   {"NR-U SN", 59, 0x01},     {"retransmission flag", 56, 0x01},
        {"poll flag", 55, 0x01},  {"TTL", 22, 0x01},          {"TEID", 49, 0x01},
        {"PDCP SN", 63, 0x01},    {"destination MAC", 0, 0x80}, {"UDP checksum", 41, 0x01},
    };
    for (const Mutation& m : mutations) {
        Bytes wrong = *frame;
        wrong[m.at] ^= m.flip;
        if (card.check_frame(bench.now, 3, wrong))
            bad.push_back(std::string("a frame with a wrong ") + m.name + " was accepted");
    }
    Bytes shortened(frame->begin(), frame->end() - 1);
    if (card.check_frame(bench.now, 3, shortened))
        bad.push_back("a shortened frame was accepted");
    if (card.check_frame(bench.now, 2, *frame))
        bad.push_back("a frame on the wrong DU port was accepted");
    Verdict v = card.check_frame(bench.now, 3, *frame);
    if (!v)
        bad.push_back("the right frame was rejected after the wrong ones: " + v.why);
    if (card.check_frame(bench.now, 3, *frame))
        bad.push_back("the same frame was accepted twice");
    Bytes resend = *frame;
    resend[56] = 1;
    put24(&resend[57], get24(&resend[57]) + 1);
    if (card.check_frame(bench.now, 3, resend))
        bad.push_back("a resend with no lost range behind it was accepted");
    }
    if (!bench.dus[3]->receive(bench.now, *frame))
        bad.push_back("the DU rejected the right frame");
    Bytes wrong = *frame;
    wrong[24] ^= 1;
    if (bench.dus[3]->receive(bench.now, wrong))
        bad.push_back("the DU took a frame with a bad IPv4 checksum");

    // credit: with desired buffer 0 and the credit spent, new data must wait
    bench.dus[3]->set_desired_buffer(50, 0);
    bench.dus[3]->stop_reports(50, false);
    bench.dus[3]->report_now(50);
    bench.run(1 * kMicrosecond);
    bench.send(50, 100);
    bench.run(50 * kMicrosecond);
    if (bench.card.next_frame(bench.now, 3))
        bad.push_back("a frame was offered without credit");
    for (const std::string& s : bad)
        bench.failures.push_back(s);
    bench.failures.erase(std::remove_if(bench.failures.begin(), bench.failures.end(),
                                        [](const std::string& s) { return s.find("DU 3 at") == 0; }),
                         bench.failures.end());
    return check(bench, true, "");
}

// A transmitter reset drops frames from the TX FIFO that the card already
// numbered. The DU finds the gap, and the checker, which never saw those
// frames, must accept what follows.
Result tx_reset(const BenchOptions& options)
{
    Bench bench(options);
    add_flows(bench, 2);
    bench.configure();
    bench.run(500 * kMicrosecond);
    bench.hold[1] = true;
    traffic(bench, 40, 11, {0, 1});
    bench.run(50 * kMicrosecond);
    bench.vanish(1, 5);
    bench.write(0x002, 1u << 5);
    bench.run(20 * kMicrosecond);
    bench.write(0x002, 0);
    bench.hold[1] = false;
    traffic(bench, 40, 12);
    bool drained = bench.drain(100000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    uint64_t retx = bench.counter(kDuRetx);
    return check(bench, drained && all && retx >= 5, !drained ? "did not drain" : all ? "too few resends" : why);
}

// Many bearers, random loss, lost and repeated reports on AM bearers, small
// rings with polling, and a few bearers short of credit.
Result soak(const BenchOptions& options)
{
    BenchOptions o = options;
    o.poll_shift = 3;
    Bench bench(o);
    add_flows(bench, 40, 100, 8);
    bench.configure();
    std::mt19937_64 random(13);
    for (int du = 1; du <= 3; ++du)
        bench.dus[du]->set_loss_rate(0.01, uint64_t(20 + du));
    for (int round = 0; round < 10; ++round) {
        traffic(bench, 250, uint64_t(100 + round));
        for (auto& [index, f] : bench.flows) {
            if (random() % 10 == 0 && f.rlc_am)
                bench.dus[f.du]->lose_reports(index, 1);
            if (random() % 10 == 0)
                bench.dus[f.du]->repeat_reports(index, 2);
            if (random() % 20 == 0)
                bench.dus[f.du]->set_desired_buffer(index, random() % 2 ? 3000 : 64 * 1024);
        }
        bench.run(3000 * kMicrosecond);
    }
    for (int du = 1; du <= 3; ++du)
        bench.dus[du]->set_loss_rate(0, 0);
    for (auto& [index, f] : bench.flows)
        bench.dus[f.du]->set_desired_buffer(index, 64 * 1024);
    bool drained = bench.drain(1000000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    return check(bench, drained && all, drained ? why : "did not drain");
}

// DISCARD TIMER

// No credit for 30 ms on a bearer with a 10 ms timer: every packet expires
// unsent, the bearer rolls back and the packets after the grant start again
// at COUNT 0.
Result discard_unsent(const BenchOptions& options)
{
    Bench bench(options);
    Flow f;
    f.bearer = 40;
    f.du = 1;
    f.discard_ms = 10;
    bench.add_flow(f);
    bench.configure();
    bench.dus[1]->set_desired_buffer(40, 0);
    bench.run(1000 * kMicrosecond);
    for (int i = 0; i < 20; ++i) {
        bench.send(40, 100 + 10 * i);
        bench.run(500 * kMicrosecond);
    }
    bench.mark_floor(40);
    bench.run(25000 * kMicrosecond);
    bench.dus[1]->set_desired_buffer(40, 64 * 1024);
    std::vector<uint32_t> counts;
    for (int i = 0; i < 10; ++i)
        bench.send(40, 200);
    bool drained = bench.drain(100000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    uint64_t unsent = bench.counter(kDiscardedUnsent), sent = bench.counter(kDiscardedSent);
    uint64_t frames = bench.counter(kDuFrames);
    return check(bench, drained && all && unsent == 20 && sent == 0 && frames == 10,
                 !drained ? "did not drain"
                 : !all ? why
                        : "discarded " + std::to_string(unsent) + " unsent and " + std::to_string(sent)
                              + " sent, " + std::to_string(frames) + " frames");
}

// Sent, never confirmed: each packet is discarded after sending and DL Flush
// names the last one, in a frame without a PDU as nothing else goes. Under
// either reading of the report after a flush the indication ends.
Result discard_sent(const BenchOptions& options, proto::FlushReading reading)
{
    Bench bench(options);
    Flow f;
    f.bearer = 41;
    f.du = 2;
    f.discard_ms = 10;
    f.sn18 = reading == proto::FlushReading::Flushed;
    bench.add_flow(f);
    Flow other;
    other.bearer = 43;
    other.du = 2;
    other.session = 1;
    bench.add_flow(other);
    bench.configure();
    bench.dus[2]->set_flush_reading(reading);
    bench.run(1000 * kMicrosecond);
    bench.dus[2]->stop_reports(41, true);
    bench.dus[2]->lose_nru_sn(41, 3);
    for (int i = 0; i < 8; ++i)
        bench.send(41, 300);
    bench.mark_floor(41);
    bench.run(15000 * kMicrosecond);
    uint64_t empty = bench.counter(kEmptyFrames + 1);
    bench.dus[2]->stop_reports(41, false);
    for (int i = 0; i < 6; ++i)
        bench.send(41, 500);
    bool drained = bench.drain(100000 * kMicrosecond);
    uint64_t flushes = bench.counter(kFlushFrames + 1);
    bench.send(41, 20);
    drained &= bench.drain(100000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    uint64_t sent = bench.counter(kDiscardedSent + 1);
    bool flushed = bench.dus[2]->flushed_upto(41) == 7;
    return check(bench, drained && all && sent == 8 && empty >= 3 && flushed && bench.counter(kFlushFrames + 1) == flushes,
                 !drained ? "did not drain " + bench.card.describe(41) + " / " + bench.dus[2]->describe(41)
                 : !all ? why
                 : sent != 8 ? "discarded after sending " + std::to_string(sent)
                 : empty < 3 ? std::to_string(empty) + " frames without a PDU, no repeat"
                 : !flushed ? "the DU was flushed up to " + std::to_string(bench.dus[2]->flushed_upto(41))
                            : "DL Flush still sent after the reports resumed");
}

Result discard_sent_delivered(const BenchOptions& options) { return discard_sent(options, proto::FlushReading::Delivered); }
Result discard_sent_flushed(const BenchOptions& options) { return discard_sent(options, proto::FlushReading::Flushed); }

// D1 and D2: a 12-bit bearer whose DU gives no credit takes half the SN
// space past the last confirmed COUNT and then refuses; every packet
// expires, the bearer rolls back and sends again once credit comes.
Result discard_outage(const BenchOptions& options)
{
    BenchOptions o = options;
    o.report_interval_us = 1000;
    Bench bench(o);
    Flow f;
    f.bearer = 42;
    f.du = 3;
    f.discard_ms = 10;
    f.log2_ring = 13;
    bench.add_flow(f);
    bench.configure();
    bench.dus[3]->set_desired_buffer(42, 0);
    bench.run(2000 * kMicrosecond);
    for (int i = 0; i < 2100; ++i)
        bench.send(42, 4);
    bench.mark_floor(42);
    bench.run(3000 * kMicrosecond);
    uint64_t refused = bench.counter(22);
    bench.run(12000 * kMicrosecond);
    bench.dus[3]->set_desired_buffer(42, 64 * 1024);
    for (int i = 0; i < 20; ++i)
        bench.send(42, 100);
    bool drained = bench.drain(100000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    uint64_t unsent = bench.counter(kDiscardedUnsent + 2);
    return check(bench, drained && all && refused == 53 && unsent == 2047,
                 !drained ? "did not drain"
                 : !all ? why
                        : "refused " + std::to_string(refused) + ", discarded " + std::to_string(unsent));
}

uint64_t get48(const uint8_t* p) { return uint64_t(get16(p)) << 32 | get32(p + 2); }

// Table 3 op 8: 100 ms to 10 ms drops the queued packets early, infinity
// keeps the next ones, and infinity to 10 ms starts the ageing of what waits.
Result discard_timer_change(const BenchOptions& options)
{
    Bench bench(options);
    Flow f;
    f.bearer = 46;
    f.du = 2;
    f.discard_ms = 100;
    bench.add_flow(f);
    Flow g;
    g.bearer = 47;
    g.du = 2;
    g.session = 1;
    bench.add_flow(g);
    bench.configure();
    bench.dus[2]->set_desired_buffer(46, 0);
    bench.dus[2]->set_desired_buffer(47, 0);
    bench.run(1000 * kMicrosecond);
    for (int i = 0; i < 5; ++i)
        bench.send(46, 100);
    for (int i = 0; i < 2; ++i)
        bench.send(47, 100);
    bench.mark_floor(46);
    bench.mark_floor(47);
    bench.run(2000 * kMicrosecond);
    Host h;
    h.bearer_timer(46, 10);
    h.bearer_timer(47, 10);
    bench.host(h);
    bench.run(14000 * kMicrosecond);
    uint64_t early = bench.counter(kDiscardedUnsent + 1);
    Host off;
    off.bearer_timer(46, 0);
    bench.host(off);
    for (int i = 0; i < 3; ++i)
        bench.send(46, 200);
    bench.run(20000 * kMicrosecond);
    uint64_t kept = bench.counter(kDiscardedUnsent + 1);
    bench.dus[2]->set_desired_buffer(46, 64 * 1024);
    bench.dus[2]->set_desired_buffer(47, 64 * 1024);
    bool drained = bench.drain(100000 * kMicrosecond);
    std::string why;
    bool all = bench.delivered_all(why);
    return check(bench, drained && all && early == 7 && kept == 7,
                 !drained ? "did not drain" : !all ? why : "discarded " + std::to_string(early) + ", then " + std::to_string(kept));
}

// Frames offered to both models on DU 1's link; one they accept goes on to
// the DU.
struct FrameReferee {
    Bench& bench;
    std::vector<Card*> models;
    std::vector<std::string> bad;

    explicit FrameReferee(Bench& owner) : bench(owner), models{&owner.card}
    {
        if (bench.checker)
            models.push_back(bench.checker.get());
    }

    void accepted(const Bytes& frame, const char* what)
    {
        for (Card* model : models)
            if (!model->check_frame(bench.now, 1, frame)) {
                bad.push_back(std::string("the model rejected ") + what);
                return;
            }
        bench.dus[1]->receive(bench.now, frame);
    }

    void refused(const Bytes& frame, const char* what)
    {
        for (Card* model : models)
            if (model->check_frame(bench.now, 1, frame))
                bad.push_back(std::string("the model accepted ") + what);
    }
};

// Frames a card with a discard timer must not send, offered to both models
// next to the right ones.
Result discard_rejects(const BenchOptions& options)
{
    Bench bench(options);
    Flow f;
    f.bearer = 44;
    f.du = 1;
    f.discard_ms = 10;
    bench.add_flow(f);
    Flow other;
    other.bearer = 45;
    other.du = 1;
    other.session = 1;
    bench.add_flow(other);
    bench.configure();
    bench.run(1000 * kMicrosecond);
    bench.dus[1]->stop_reports(44, true);
    bench.hold[1] = true;
    FrameReferee referee(bench);
    std::vector<std::string>& bad = referee.bad;
    auto accepted = [&](const Bytes& frame, const char* what) { referee.accepted(frame, what); };
    auto refused = [&](const Bytes& frame, const char* what) { referee.refused(frame, what); };

    // COUNT 0, then COUNT 1 five milliseconds later
    bench.send(44, 100);
    bench.run(20 * kMicrosecond);
    std::optional<Bytes> first = bench.card.next_frame(bench.now, 1);
    if (!first)
        return {false, "no frame for COUNT 0"};
    wire::DuHeader header{get48(&(*first)[0]), get48(&(*first)[6]), get32(&(*first)[26]), get32(&(*first)[30]),
                          get32(&(*first)[46])};
    Bytes pdu0(first->begin() + 62, first->end());
    bench.run(5000 * kMicrosecond);
    bench.send(44, 100);
    bench.run(20 * kMicrosecond);

    // COUNT 1 built by hand, skipping COUNT 0 long before its timer runs out
    Bytes sdu = Core::payload(100, uint64_t(44) << 40 | 1);
    Bytes pdu1 = {0x80, 0x01, 0x01};
    pdu1.insert(pdu1.end(), sdu.begin(), sdu.end());
    AesKey key;
    for (int i = 0; i < 16; ++i)
        key[i] = uint8_t(0 * 37 + i * 11 + 5);
    nea2(key, 1, 44 & 0x1F, 1, pdu1.data() + 3, sdu.size() * 8);
    refused(wire::build_du_frame(header, false, false, 0, pdu1), "COUNT 1 sent in place of COUNT 0 before its timer");
    accepted(*first, "the frame of COUNT 0");
    std::optional<Bytes> second = bench.card.next_frame(bench.now, 1);
    if (!second || second->size() != 62 + pdu1.size() || !std::equal(pdu1.begin(), pdu1.end(), second->begin() + 62))
        bad.push_back("the card did not offer COUNT 1 as built by hand");
    else
        accepted(*second, "the frame of COUNT 1");

    // 13 ms after COUNT 0: it is discarded, COUNT 1 is not
    bench.run(7980 * kMicrosecond);
    std::optional<Bytes> empty = bench.card.next_frame(bench.now, 1);
    if (!empty)
        return {false, "no frame without a PDU offered"};
    wire::DlUserData fields;
    fields.flush = true;
    fields.flush_sn = 0;
    if (wire::build_du_frame(header, fields, 2, {}) != *empty)
        bad.push_back("the frame without a PDU is not DL Flush of SN 0 without report polling");
    wire::DlUserData wrong = fields;
    wrong.flush_sn = 1;
    refused(wire::build_du_frame(header, wrong, 2, {}), "DL Flush naming COUNT 1, which has not expired");
    wrong = fields;
    wrong.poll = true;
    refused(wire::build_du_frame(header, wrong, 2, {}), "a frame without a PDU with report polling");
    refused(wire::build_du_frame(header, true, true, 2, pdu0), "a resend of discarded COUNT 0");
    wire::DlUserData resend = fields;
    resend.retx = true;
    refused(wire::build_du_frame(header, resend, 2, pdu0), "a resend of discarded COUNT 0 with DL Flush");
    accepted(*empty, "the frame without a PDU");

    // new data after the discard must carry DL Flush
    bench.send(44, 60);
    bench.run(20 * kMicrosecond);
    std::optional<Bytes> third = bench.card.next_frame(bench.now, 1);
    if (!third || (*third)[54] != 3)
        return {false, "no frame with DL Flush offered for COUNT 2"};
    Bytes pdu2(third->begin() + 66, third->end());
    refused(wire::build_du_frame(header, false, false, 3, pdu2), "COUNT 2 without DL Flush");
    accepted(*third, "the frame of COUNT 2");

    for (const std::string& text : bad)
        bench.failures.push_back(text);
    bench.failures.erase(std::remove_if(bench.failures.begin(), bench.failures.end(),
                                        [](const std::string& text) { return text.find("DU 1 at") == 0; }),
                         bench.failures.end());
    return check(bench, true, "");
}

// A flush of a bearer without a timer drops two sent PDUs that no report
// confirmed, so DL Flush of the second is pending. Frames offered to both
// models next to the right one.
Result flush_rejects(const BenchOptions& options)
{
    Bench bench(options);
    Flow f;
    f.bearer = 44;
    f.du = 1;
    bench.add_flow(f);
    bench.configure();
    bench.run(1000 * kMicrosecond);
    bench.dus[1]->stop_reports(44, true);
    bench.hold[1] = true;
    FrameReferee referee(bench);
    std::vector<std::string>& bad = referee.bad;
    auto accepted = [&](const Bytes& frame, const char* what) { referee.accepted(frame, what); };
    auto refused = [&](const Bytes& frame, const char* what) { referee.refused(frame, what); };

    // COUNT 0 and 1 sent, never confirmed
    bench.send(44, 100);
    bench.send(44, 100);
    bench.run(20 * kMicrosecond);
    std::optional<Bytes> first = bench.card.next_frame(bench.now, 1);
    if (!first)
        return {false, "no frame for COUNT 0"};
    accepted(*first, "the frame of COUNT 0");
    std::optional<Bytes> second = bench.card.next_frame(bench.now, 1);
    if (!second)
        return {false, "no frame for COUNT 1"};
    accepted(*second, "the frame of COUNT 1");
    wire::DuHeader header{get48(&(*first)[0]), get48(&(*first)[6]), get32(&(*first)[26]), get32(&(*first)[30]),
                          get32(&(*first)[46])};
    wire::DlUserData fields;
    fields.flush = true;
    fields.flush_sn = 1;
    refused(wire::build_du_frame(header, fields, 2, {}), "a frame without a PDU before any flush");

    Host h;
    h.flush_bearer(44);
    bench.host(h);
    bench.run(400 * kMicrosecond);
    std::optional<Bytes> empty = bench.card.next_frame(bench.now, 1);
    if (!empty)
        return {false, "no frame without a PDU offered after the flush"};
    if (wire::build_du_frame(header, fields, 2, {}) != *empty)
        bad.push_back("the frame without a PDU is not DL Flush of SN 1");
    wire::DlUserData wrong = fields;
    wrong.flush_sn = 0;
    refused(wire::build_du_frame(header, wrong, 2, {}), "DL Flush naming COUNT 0 below the flushed COUNT 1");
    wrong.flush_sn = 2;
    refused(wire::build_du_frame(header, wrong, 2, {}), "DL Flush naming COUNT 2, never sent");
    accepted(*empty, "the frame without a PDU");

    for (const std::string& text : bad)
        bench.failures.push_back(text);
    bench.failures.erase(std::remove_if(bench.failures.begin(), bench.failures.end(),
                                        [](const std::string& text) { return text.find("DU 1 at") == 0; }),
                         bench.failures.end());
    return check(bench, true, "");
}

}  // namespace

int main(int argc, char** argv)
{
    struct Scenario {
        const char* name;
        std::function<Result(const BenchOptions&)> run;
    };
    const Scenario scenarios[] = {
        {"basic", basic},
        {"random_loss", random_loss},
        {"lost_resend", lost_resend},
        {"no_progress", no_progress},
        {"silent_du", silent_du},
        {"window_cap", window_cap},
        {"wrap_around", wrap_around},
        {"range_merge", range_merge},
        {"parse_errors", parse_errors},
        {"flush_bearer", flush_bearer},
        {"sdram_abort", sdram_abort},
        {"ring_full", ring_full},
        {"slot_quota", slot_quota},
        {"bad_reports", bad_reports},
        {"host_port", host_port},
        {"checker_rejects", checker_rejects},
        {"tx_reset", tx_reset},
        {"soak", soak},
        {"discard_unsent", discard_unsent},
        {"discard_sent_delivered", discard_sent_delivered},
        {"discard_sent_flushed", discard_sent_flushed},
        {"discard_outage", discard_outage},
        {"discard_timer_change", discard_timer_change},
        {"discard_rejects", discard_rejects},
        {"flush_rejects", flush_rejects},
    };

    // Each scenario runs once with the exact model alone and once with a
    // second model that allows the default latency bounds checking it.
    const char* only = argc > 1 ? argv[1] : nullptr;
    int passed = 0, failed = 0;
    for (const Scenario& s : scenarios) {
        if (only && std::strcmp(only, s.name))
            continue;
        for (bool lagged : {false, true}) {
            BenchOptions options;
            if (lagged)
                options.timing = Timing{};
            Result r = s.run(options);
            std::printf("%-22s %-7s %s%s%s\n", s.name, lagged ? "checked" : "exact", r.ok ? "pass" : "FAIL",
                        r.ok ? "" : "  ", r.ok ? "" : r.why.c_str());
            r.ok ? ++passed : ++failed;
        }
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
