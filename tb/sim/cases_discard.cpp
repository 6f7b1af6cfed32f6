#include <algorithm>
#include <cstdio>
#include <set>
#include <string>
#include <vector>

#include "bench_top.h"
#include "slot_watch.h"

namespace hirta {

namespace {

constexpr uint16_t kStatus = 0x003;
constexpr uint16_t kIrqStatus = 0x004;
constexpr uint16_t kStallTimeout = 0x014;

// COUNTERS (DU k at + k - 1, apart from 22)
constexpr int kRingFull = 22;
constexpr int kDiscardedUnsent = 79;
constexpr int kDiscardedSent = 82;
constexpr int kFlushFrames = 85;
constexpr int kEmptyFrames = 88;

constexpr uint64_t kMs = 1000 * kUs;
constexpr uint64_t kTimerBound = 2200 * kUs;  // latest discard past the timer, specification section Accuracy

proto::Flow timed(int bearer, int du, int session, uint32_t milliseconds, bool sn18 = false, int log2_ring = 10)
{
  proto::Flow f = TopBench::flow(bearer, du, session, true, sn18, true, log2_ring);
  f.discard_ms = milliseconds;
  return f;
}

std::string text(const char* format, long long a = 0, long long b = 0, long long c = 0)
{
  char buffer[200];
  snprintf(buffer, sizeof buffer, format, a, b, c);
  return buffer;
}

// Frames of a bearer from a position in its history on.
std::vector<DuFrame> frames_from(TopBench& bench, int bearer, size_t first)
{
  const std::vector<DuFrame>& all = bench.history(bearer);
  return std::vector<DuFrame>(all.begin() + long(std::min(first, all.size())), all.end());
}

// Reads both discard counters of a DU every millisecond for a while, so the
// model checks each discard against its bound as it happens.
void watch_discards(TopBench& bench, int du, uint64_t span)
{
  uint64_t end = bench.now() + span;
  while (bench.now() < end) {
    bench.run(std::min<uint64_t>(kMs, end - bench.now()));
    bench.counter(kDiscardedUnsent + du - 1);
    bench.counter(kDiscardedSent + du - 1);
  }
}

}  // namespace

// EXPIRY

// The DU grants three PDUs and loses the second. For 50 ms it then gives no
// credit and confirms nothing: its reports carry h at COUNT -1 and a desired
// buffer size of 0. The three sent PDUs are discarded after sending, and DL
// Flush names the third. The queued ones and those that follow expire unsent.
// None of them goes and nothing is resent. With credit back the bearer starts
// again at the first COUNT never sent.
HIRTA_CASE_LAST(discard_expiry_10ms, "10 ms timer, no credit for 50 ms: every SDU dropped in its bound, DL Flush of the last sent SN, no resend, roll-back", false) {
  TopBench bench(harness, result);
  bench.add_flow(timed(1, 1, 0, 10));
  bench.add_flow(TopBench::flow(2, 1, 1));
  if (!bench.configure()) return;
  bench.run(250 * kUs);

  // credit for exactly three PDUs of 303 bytes
  bench.dus[1]->set_desired_buffer(1, 2 * 303 + 1);
  bench.dus[1]->report_now(1);
  bench.run(20 * kUs);
  bench.stop_reports(1, true);
  bench.run(150 * kUs);
  bench.dus[1]->lose_nru_sn(1, 1);
  uint64_t start = bench.now();
  for (int i = 0; i < 6; ++i) bench.send_optional(1, 300);
  bench.run(100 * kUs);

  // no credit and nothing confirmed, one SDU every 2 ms for 30 ms
  ReportSpec nothing;
  nothing.bearer = 1;
  nothing.highest_delivered = 4095;
  nothing.desired_buffer = 0;
  int sent = 0;
  while (bench.now() < start + 50 * kMs) {
    bench.send_report(1, nothing);
    watch_discards(bench, 1, kMs);
    if (sent < 15 && bench.now() >= start + uint64_t(2 * sent + 2) * kMs) {
      bench.send_sdu(1, proto::Core::payload(200, 0x7700 + uint64_t(sent)), false);
      if (sent % 5 == 0) bench.send(2, 500);
      ++sent;
    }
  }

  // before the grant: COUNTs 0 to 2 once each, DL Flush of SN 2 after their timer
  std::vector<DuFrame> before = bench.history(1);
  size_t data = 0, empty = 0, flushes = 0;
  uint32_t last_flush = 0;
  uint64_t first_flush = 0;
  // COUNT 0 may go again by the stall time-out until it is dropped
  for (const DuFrame& f : before) {
    if (f.has_pdu && !f.retx) {
      ++data;
      result.expect(f.pdcp_sn <= 2, text("COUNT %lld sent without credit", f.pdcp_sn));
    }
    if (f.retx)
      result.expect(f.pdcp_sn == 0 && !flushes, text("COUNT %lld resent, %lld DL Flush frames before it", f.pdcp_sn, flushes));
    if (!f.has_pdu) ++empty;
    if (f.flush) {
      if (!flushes++) first_flush = f.time;
      result.expect(f.flush_sn >= last_flush && f.flush_sn <= 2, text("DL Flush of SN %lld after SN %lld", f.flush_sn, last_flush));
      last_flush = f.flush_sn;
    }
  }
  result.expect(data == 3, text("%lld PDUs sent before the grant, credit allowed 3", data));
  result.expect(flushes > 0 && last_flush == 2, text("DL Flush last named SN %lld, expected 2", flushes ? last_flush : -1));
  result.expect(first_flush >= start + 10 * kMs && first_flush <= start + 10 * kMs + kTimerBound + 100 * kUs,
                text("first DL Flush %lld us after the PDUs came in, timer 10,000 us, bound 2,200 us", (first_flush - start) / kUs));
  result.expect(empty >= 20, text("%lld frames without a PDU in 38 ms of DL Flush pending, STALL_TIMEOUT 1 ms", empty));
  result.expect(bench.dus[1]->flushed_upto(1) == 2, text("the DU was flushed up to COUNT %lld", bench.dus[1]->flushed_upto(1)));
  result.expect(bench.counter(kDiscardedSent) == 3, "CNT82 is not 3");
  result.expect(bench.counter(kDiscardedUnsent) == 18, "CNT79 is not 18");
  result.expect(bench.counter(kFlushFrames) == flushes, "CNT85 differs from the frames with DL Flush");
  result.expect(bench.counter(kEmptyFrames) == empty, "CNT88 differs from the frames without a PDU");

  // credit again: the bearer starts at COUNT 3, one past the last COUNT sent
  bench.dus[1]->set_desired_buffer(1, 64 * 1024);
  bench.stop_reports(1, false);
  bench.dus[1]->report_now(1);
  for (int i = 0; i < 10; ++i) bench.send(1, 400);
  bench.finish(4 * kMs);
  std::vector<DuFrame> after = frames_from(bench, 1, before.size());
  auto first_new = std::find_if(after.begin(), after.end(), [](const DuFrame& f) { return f.has_pdu && !f.retx; });
  result.expect(first_new != after.end() && first_new->pdcp_sn == 3,
                text("first new PDU after the grant is COUNT %lld, expected 3", first_new == after.end() ? -1 : first_new->pdcp_sn));
  for (const DuFrame& f : after) result.expect(!f.retx, text("COUNT %lld resent after the grant", f.pdcp_sn));
  std::set<uint32_t> counts = bench.delivered_counts(1);
  for (uint32_t count = 3; count < 13; ++count) result.expect(counts.count(count) == 1, text("COUNT %lld not delivered after the grant", count));
}

// D1

// A 12-bit bearer whose last confirmed COUNT is 999 (installed at COUNT
// 1,000) loses its UE: no credit, no report. Reserves take COUNTs 1,000 to
// 3,046 and the rest are refused, every one expires unsent, and the last step
// rolls the bearer back to 1,000. The outage of the review item lasts 2 s;
// with the 10 ms timer the same state (everything expired, rolled back) is
// reached once the last reserve has passed its bound, so the testbench waits
// 14 ms instead.
HIRTA_CASE_LAST(d1_outage_roll_back, "12-bit bearer, COUNT 999 confirmed, outage: 2,047 reserves, all expire, roll-back to 1,000, then delivered", true) {
  TopBench bench(harness, result);
  proto::Flow f = timed(1, 1, 0, 10, false, 13);
  f.first_count = 1000;
  bench.add_flow(f);
  if (!bench.configure()) return;
  bench.run(250 * kUs);

  // outage
  bench.dus[1]->set_desired_buffer(1, 0);
  bench.dus[1]->report_now(1);
  bench.run(20 * kUs);
  bench.stop_reports(1, true);
  bench.run(150 * kUs);
  size_t sent_before = bench.history(1).size();
  uint32_t refused = bench.counter(kRingFull);
  for (int i = 0; i < 2100; ++i) bench.send_optional(1, 2);
  if (!bench.run_until([&] { return bench.n3_idle(); }, 5 * kMs, "N3 burst")) return;
  bench.run(100 * kUs);
  result.expect(bench.counter(kRingFull) - refused == 53,
                text("%lld reserves refused, expected 53 past COUNT 3,046", bench.counter(kRingFull) - refused));
  watch_discards(bench, 1, 14 * kMs);
  result.expect(bench.counter(kDiscardedUnsent) == 2047, "CNT79 is not 2,047 after the outage");
  result.expect(bench.history(1).size() == sent_before, "a frame went during the outage");

  // coverage again
  bench.dus[1]->set_desired_buffer(1, 64 * 1024);
  bench.stop_reports(1, false);
  bench.dus[1]->report_now(1);
  for (int i = 0; i < 20; ++i) bench.send(1, 300);
  bench.finish(4 * kMs);
  std::vector<DuFrame> after = frames_from(bench, 1, sent_before);
  result.expect(!after.empty() && after.front().pdcp_sn == 1000,
                text("first PDU after the outage has PDCP SN %lld, expected 1,000", after.empty() ? -1 : after.front().pdcp_sn));
  std::set<uint32_t> counts = bench.delivered_counts(1);
  for (uint32_t count = 1000; count < 1020; ++count) result.expect(counts.count(count) == 1, text("COUNT %lld not delivered", count));
}

// D2

// A bearer installed at COUNT 1,000, with h held at 999 by hand-made reports
// that give credit. 2,047 COUNTs are taken and sent and the next reserves are
// refused. They stay refused while all of those PDUs expire and are discarded
// after sending. A report with h at the last of them opens the bearer again.
HIRTA_CASE_LAST(d2_refusal_sn12, "12-bit bearer, h held at 999 while its data expires: refusal at COUNT 3,047 kept through the discards", false) {
  TopBench bench(harness, result);
  proto::Flow f = timed(1, 1, 0, 10, false, 13);
  f.first_count = 1000;
  bench.add_flow(f);
  if (!bench.configure()) return;
  bench.run(250 * kUs);
  bench.stop_reports(1, true);
  bench.run(150 * kUs);

  ReportSpec hold;
  hold.bearer = 1;
  hold.highest_delivered = 999;
  hold.desired_buffer = 1 << 20;
  auto held_for = [&](uint64_t span) {
    uint64_t end = bench.now() + span;
    while (bench.now() < end) {
      bench.send_report(1, hold);
      bench.run(200 * kUs);
    }
  };
  bench.send_report(1, hold);
  bench.run(50 * kUs);
  size_t sent_before = bench.history(1).size();
  uint32_t refused = bench.counter(kRingFull);
  for (int i = 0; i < 2100; ++i) bench.send_optional(1, 2);
  held_for(2 * kMs);
  result.expect(bench.counter(kRingFull) - refused == 53,
                text("%lld reserves refused, expected 53 past COUNT 3,046", bench.counter(kRingFull) - refused));
  result.expect(bench.new_frames_of(1) == 2047, text("%lld new PDUs, expected 2,047", bench.new_frames_of(1)));

  // everything expires while h stays at 999, and the refusal stays
  held_for(12 * kMs);
  result.expect(bench.counter(kDiscardedSent) == 2047, "CNT82 is not 2,047");
  for (int i = 0; i < 10; ++i) bench.send_optional(1, 2);
  held_for(400 * kUs);
  result.expect(bench.counter(kRingFull) - refused == 63, "reserves taken while h was still held at 999");
  // DL Flush names each step's last COUNT, rising to 3,046
  std::vector<DuFrame> during = frames_from(bench, 1, sent_before);
  int64_t named = -1;
  for (const DuFrame& f : during) {
    if (!f.flush) continue;
    result.expect(int64_t(f.flush_sn) >= named, text("DL Flush of SN %lld after SN %lld", f.flush_sn, named));
    named = f.flush_sn;
  }
  result.expect(named == 3046 % 4096, text("the last DL Flush named SN %lld, expected %lld", named, 3046 % 4096));

  // h reaches the last COUNT sent: reserves go on at COUNT 3,047
  hold.highest_delivered = 3046 % 4096;
  bench.send_report(1, hold);
  bench.run(150 * kUs);
  size_t open = bench.history(1).size();
  for (int i = 0; i < 10; ++i) bench.send(1, 300);
  bench.stop_reports(1, false);
  bench.finish(4 * kMs);
  std::vector<DuFrame> after = frames_from(bench, 1, open);
  auto first_new = std::find_if(after.begin(), after.end(), [](const DuFrame& f) { return f.has_pdu && !f.retx; });
  result.expect(first_new != after.end() && first_new->pdcp_sn == 3047 % 4096,
                text("first PDU after h reached 3,046 has PDCP SN %lld", first_new == after.end() ? -1 : first_new->pdcp_sn));
}

// An 18-bit bearer without credit takes 131,071 reserves past its last
// confirmed COUNT at line rate while the older ones expire unsent and free
// the ring, and then refuses. Once the last of them has expired it rolls back
// and takes packets again at COUNT 0.
HIRTA_CASE_LAST(d2_refusal_sn18, "18-bit bearer without credit at line rate: refusal at 131,071 reserves past h while the ring drains by discards", false) {
  TopOptions options;
  options.slot_quota = 28672;
  TopBench bench(harness, result, options);
  bench.add_flow(timed(1, 1, 0, 10, true, 15));
  if (!bench.configure()) return;
  bench.dus[1]->set_desired_buffer(1, 0);
  bench.run(400 * kUs);
  bench.stop_reports(1, true);
  bench.run(150 * kUs);

  constexpr int kTaken = 131071;
  uint32_t refused = bench.counter(kRingFull);
  uint64_t start = bench.now();
  for (int i = 0; i < kTaken + 29; ++i) {
    bench.send_optional(1, 2);
    if (i % 20000 == 19999) bench.run(10 * kUs);
  }
  if (!bench.run_until([&] { return bench.n3_idle(); }, 150 * kMs, "N3 burst")) return;
  bench.run(100 * kUs);
  result.expect(bench.counter(kRingFull) - refused == 29,
                text("%lld reserves refused, expected 29 past 131,071 taken", bench.counter(kRingFull) - refused));
  printf("    %d packets in %.1f ms\n", kTaken + 29, double(bench.now() - start) / kMs);

  watch_discards(bench, 1, 13 * kMs);
  result.expect(bench.counter(kDiscardedUnsent) == uint32_t(kTaken), "CNT79 is not 131,071");
  result.expect(bench.history(1).empty(), "a frame went without credit");

  bench.dus[1]->set_desired_buffer(1, 64 * 1024);
  bench.stop_reports(1, false);
  bench.dus[1]->report_now(1);
  for (int i = 0; i < 10; ++i) bench.send(1, 300);
  bench.finish(4 * kMs);
  const std::vector<DuFrame>& frames = bench.history(1);
  result.expect(!frames.empty() && frames.front().pdcp_sn == 0,
                text("first PDU after the roll-back has PDCP SN %lld, expected 0", frames.empty() ? -1 : frames.front().pdcp_sn));
}

// D3

// A ring of 16 full of COUNTs that expire one after another while 1,456-byte
// packets of the same bearer come in back to back, so each freed entry is
// taken at once and the ring wraps with PDUs in the builder while the steps
// run. A step that read an entry not yet written would free another PDU's
// slot or pass a COUNT not committed, and a later frame would carry the
// wrong data.
HIRTA_CASE_LAST(d3_small_ring_wrap, "ring of 16 expiring entry by entry under back-to-back 1,456-byte packets: the ring wraps with PDUs in the builder", false) {
  TopBench bench(harness, result);
  bench.add_flow(timed(1, 1, 0, 10, false, 4));
  bench.add_flow(TopBench::flow(2, 2, 1));
  if (!bench.configure()) return;
  bench.dus[1]->set_desired_buffer(1, 0);
  bench.run(400 * kUs);
  bench.stop_reports(1, true);
  bench.run(150 * kUs);

  uint64_t start = bench.now();
  for (int i = 0; i < 16; ++i) {
    bench.send_optional(1, 40 + i);
    bench.run(250 * kUs);
  }
  bench.run(start + 9800 * kUs - bench.now());
  uint32_t refused = bench.counter(kRingFull);

  // back to back across the expiries, bearer 2 in between
  for (int i = 0; i < 480; ++i) {
    bench.send_optional(1, 1456);
    if (i % 4 == 3) bench.send(2, 700);
  }
  watch_discards(bench, 1, 7 * kMs);
  result.expect(bench.counter(kDiscardedUnsent) >= 16, "fewer than 16 of the first COUNTs discarded");
  result.expect(bench.counter(kRingFull) > refused, "the ring never filled again");

  // every SDU of bearer 1 is optional, so the case waits for the ring's
  // sixteen PDUs itself before the counters are read
  bench.dus[1]->set_desired_buffer(1, 1 << 20);
  bench.stop_reports(1, false);
  bench.dus[1]->report_now(1);
  bench.run_until([&] { return bench.delivered_counts(1).size() >= 16; }, 3 * kMs, "16 PDUs after the grant");
  bench.run(300 * kUs);
  bench.finish(6 * kMs);
  std::set<uint32_t> counts = bench.delivered_counts(1);
  result.expect(counts.size() >= 16, text("%lld COUNTs delivered after the ring wrapped", counts.size()));
  result.expect(!counts.count(0), "COUNT 0, discarded unsent, was delivered");
}

// D4

// The DU falls silent while its bearer keeps getting one packet at a time,
// each sent with the credit it had and discarded before the next comes in.
// Window low then equals committed between packets, but DL Flush is pending,
// so supervision runs and the DU freezes three intervals after the first
// packet. The review item sends one packet a second. The freeze rule does not
// depend on the spacing, so the testbench scales it to 13 ms with a 5 ms
// report interval, which keeps each packet discarded before the next arrives
// and three intervals longer than the spacing.
HIRTA_CASE_LAST(d4_trickle_silent_du, "silent DU, one packet per 13 ms each discarded after sending: frozen with IRQ_N within three 5 ms intervals", true) {
  TopOptions options;
  options.supervision_us = 5000;
  options.report_interval_us = 200;
  TopBench bench(harness, result, options);
  bench.add_flow(timed(1, 3, 0, 10));
  if (!bench.configure()) return;
  bench.run(1000 * kUs);
  bench.dus[3]->set_silent(true);
  bench.run(1000 * kUs);

  uint64_t first = bench.now();
  bench.send_optional(1, 200);
  bench.run(13 * kMs);
  result.expect(!(bench.read(kStatus) & (1u << 9)), "DU 3 frozen before three intervals had passed");
  result.expect(bench.counter(kDiscardedSent + 2) == 1, "the first packet was not discarded after sending");
  bench.send_optional(1, 200);
  bench.run(first + 15 * kMs + 600 * kUs - bench.now());
  uint32_t status = bench.read(kStatus);
  result.expect(status & (1u << 9), text("DU 3 not frozen %lld us after the first packet, three intervals are 15,000 us", (bench.now() - first) / kUs));
  result.expect(bench.read(kIrqStatus) & (1u << 2), "IRQ_STATUS does not show DU 3 frozen");
  result.expect(harness.irq(), "IRQ_N not asserted for the frozen DU");

  // flush, thaw and traffic again
  proto::Host h;
  h.flush_du(3);
  h.thaw_du(3);
  h.write(kIrqStatus, 0x1FF);
  if (!bench.host(h)) return;
  bench.restart_bearer(1);
  bench.dus[3]->set_silent(false);
  for (int i = 0; i < 3; ++i) bench.send(1, 300);
  bench.finish(4 * kMs);
  result.expect(!(bench.read(kStatus) & (1u << 9)), "DU 3 still frozen after the thaw");
}

// DR3

// As d4_trickle_silent_du, but the DU gave no credit before it fell silent,
// so every packet expires unsent and is skipped, which leaves nothing
// unconfirmed. The drop itself keeps the DU supervised until its next valid
// report, so it still freezes three intervals after the first packet.
HIRTA_CASE_LAST(d4_expired_unsent_silent_du, "silent DU without credit, one packet per 13 ms each discarded unsent: frozen with IRQ_N within three 5 ms intervals", false) {
  TopOptions options;
  options.supervision_us = 5000;
  options.report_interval_us = 200;
  TopBench bench(harness, result, options);
  bench.add_flow(timed(1, 3, 0, 10));
  if (!bench.configure()) return;
  bench.dus[3]->set_desired_buffer(1, 0);
  bench.run(1000 * kUs);
  bench.dus[3]->set_silent(true);
  bench.run(1000 * kUs);

  uint64_t first = bench.now();
  bench.send_optional(1, 200);
  bench.run(13 * kMs);
  result.expect(!(bench.read(kStatus) & (1u << 9)), "DU 3 frozen before three intervals had passed");
  result.expect(bench.counter(kDiscardedUnsent + 2) == 1, "the first packet was not discarded unsent");
  bench.send_optional(1, 200);
  bench.run(first + 15 * kMs + 600 * kUs - bench.now());
  result.expect(bench.read(kStatus) & (1u << 9),
                text("DU 3 not frozen %lld us after the first packet, three intervals are 15,000 us", (bench.now() - first) / kUs));
  result.expect(bench.read(kIrqStatus) & (1u << 2), "IRQ_STATUS does not show DU 3 frozen");
  result.expect(harness.irq(), "IRQ_N not asserted for the frozen DU");
  result.expect(bench.history(1).empty(), "a frame went without credit");

  proto::Host h;
  h.flush_du(3);
  h.thaw_du(3);
  h.write(kIrqStatus, 0x1FF);
  if (!bench.host(h)) return;
  bench.restart_bearer(1);
  bench.dus[3]->set_desired_buffer(1, 64 * 1024);
  bench.dus[3]->set_silent(false);
  for (int i = 0; i < 3; ++i) bench.send(1, 300);
  bench.finish(4 * kMs);
  result.expect(!(bench.read(kStatus) & (1u << 9)), "DU 3 still frozen after the thaw");
}

// D5

// Three PDUs are sent, the third lost on the link, and no report confirms
// them before they expire. The frame without a PDU that carries DL Flush is
// lost, and so is the next data frame, which carries it again. The DU learns
// of the flush from the frame after, reports the lost NR-U SNs, and only the
// lost data COUNT is resent. The frame without a PDU maps to no COUNT that
// goes again, and the one after it maps to its own COUNT.
HIRTA_CASE_LAST(d5_flush_only_frame_lost, "frame without a PDU and the data frame after it lost: DL Flush repeated, only the lost COUNT resent", true) {
  TopOptions options;
  options.flush_reading = proto::FlushReading::Delivered;
  TopBench bench(harness, result, options);
  bench.add_flow(timed(1, 2, 0, 10));
  bench.add_flow(TopBench::flow(2, 2, 1));
  if (!bench.configure()) return;
  bench.run(250 * kUs);
  bench.stop_reports(1, true);
  bench.run(150 * kUs);

  // COUNTs 0 to 2 sent, NR-U SN 2 lost
  bench.dus[2]->lose_nru_sn(1, 2);
  for (int i = 0; i < 3; ++i) bench.send_optional(1, 300);
  int lost_empty = 0, lost_after = 0;
  bench.dus[2]->lose_when = [&](const proto::DuFrameSeen& f) {
    if (f.bearer != 1) return false;
    if (!f.has_pdu && lost_empty == 0) {
      ++lost_empty;
      return true;
    }
    if (lost_empty && f.has_pdu && lost_after == 0) {
      ++lost_after;
      return true;
    }
    return false;
  };
  if (!bench.run_until([&] { return lost_empty > 0; }, 14 * kMs, "frame without a PDU")) return;
  size_t mark = bench.history(1).size();
  bench.send(1, 400);
  if (!bench.run_until([&] { return lost_after > 0; }, 1 * kMs, "data frame after the frame without a PDU")) return;
  for (int i = 0; i < 2; ++i) bench.send(1, 500);
  bench.run(300 * kUs);
  bench.stop_reports(1, false);
  bench.finish(4 * kMs);

  std::vector<DuFrame> after = frames_from(bench, 1, mark);
  result.expect(after.size() >= 3 && after[0].flush && after[0].flush_sn == 2 && after[1].flush,
                "the data frames after the frame without a PDU did not carry DL Flush of SN 2");
  for (const DuFrame& f : after)
    if (f.retx) result.expect(f.has_pdu && f.pdcp_sn == 3, text("resend of COUNT %lld, only COUNT 3 was lost", f.pdcp_sn));
  for (const DuFrame& f : bench.history(1))
    if (f.retx) result.expect(f.pdcp_sn != 2, "COUNT 2 resent after it was discarded");
  result.expect(bench.resends_of(1) >= 1, "COUNT 3 never resent");
  result.expect(bench.dus[2]->flushed_upto(1) == 2, text("the DU was flushed up to COUNT %lld", bench.dus[2]->flushed_upto(1)));
  std::set<uint32_t> counts = bench.delivered_counts(1);
  for (uint32_t count : {3u, 4u, 5u}) result.expect(counts.count(count) == 1, text("COUNT %lld not delivered", count));
  result.expect(!counts.count(2), "COUNT 2, lost and discarded, was delivered");
}

// Three PDUs go and the first sending of the third is lost. With no report
// they expire, and the frame without a PDU that carries DL Flush of SN 2 is
// lost, and so is its first repeat. The DU takes the second repeat and
// reports. A second bearer then loses its own frame without a PDU with
// STALL_TIMEOUT at 0. It is offered 7.5 ms after the first, so that its
// PDUs, never dropped before their timer, expire only after the first part
// has ended at the latest.
HIRTA_CASE_LAST(d5_flush_only_frame_repeated, "lost frame without a PDU and its lost repeat: DL Flush of the same SN again in T to T + 187 us each, none after the report, none at STALL_TIMEOUT 0", true) {
  constexpr uint64_t kTimeout = 1024 * kUs;  // whole 64 us units, so no rounding up lies below the early bound
  // 128 us of stall timer rounding, two passes of the timer scan, the kick,
  // and 1 us for the eligibility update and the dequeue
  constexpr uint64_t kRepeatLate = 128 * kUs + 2 * 28700 * kUs / 1000 + kUs / 2 + kUs;
  TopOptions options;
  options.stall_timeout_us = uint32_t(kTimeout / kUs);
  TopBench bench(harness, result, options);
  bench.add_flow(timed(1, 1, 0, 10));
  bench.add_flow(timed(2, 2, 1, 10));
  if (!bench.configure()) return;
  bench.run(250 * kUs);
  bench.stop_reports(1, true);
  bench.stop_reports(2, true);
  bench.run(150 * kUs);

  auto empty_frames = [&](int bearer) {
    const std::vector<DuFrame>& all = bench.history(bearer);
    return size_t(std::count_if(all.begin(), all.end(), [](const DuFrame& f) { return !f.has_pdu; }));
  };
  int empty_seen = 0;
  bench.dus[1]->lose_when = [&](const proto::DuFrameSeen& f) {
    if (f.bearer != 1) return false;
    if (!f.has_pdu) return ++empty_seen <= 2;
    return f.count == 2 && !f.retx;
  };
  bench.dus[2]->lose_when = [&](const proto::DuFrameSeen& f) { return f.bearer == 2 && !f.has_pdu; };
  for (int i = 0; i < 3; ++i) bench.send_optional(1, 300);
  bench.run(7500 * kUs);
  for (int i = 0; i < 2; ++i) bench.send_optional(2, 300);

  // the lost frame, the lost repeat and the one the DU takes
  if (!bench.run_until([&] { return empty_frames(1) >= 1; }, 7 * kMs, "frame without a PDU of bearer 1")) return;
  for (size_t repeat = 1; repeat <= 2; ++repeat)
    if (!bench.run_until([&] { return empty_frames(1) > repeat; }, kTimeout + kRepeatLate + 20 * kUs,
                         text("repeat %lld of the lost frame without a PDU", repeat)))
      return;
  bench.stop_reports(1, false);
  bench.dus[1]->report_now(1);
  bench.run(2 * (kTimeout + kRepeatLate));

  std::vector<DuFrame> frames = bench.history(1);
  size_t lost = size_t(std::find_if(frames.begin(), frames.end(), [](const DuFrame& f) { return !f.has_pdu; }) - frames.begin());
  for (size_t i = 0; i < lost; ++i)
    result.expect(frames[i].pdcp_sn <= 2 && !frames[i].flush, text("frame of COUNT %lld, DL Flush %lld, before the frame without a PDU", frames[i].pdcp_sn, frames[i].flush));
  for (size_t i = lost; i < std::min(frames.size(), lost + 3); ++i) {
    const DuFrame& f = frames[i];
    result.expect(!f.has_pdu && f.flush && f.flush_sn == 2,
                  text("frame %lld from the lost one is not a frame without a PDU with DL Flush of SN 2", i - lost));
    if (i == lost) continue;
    uint64_t gap = f.time - frames[i - 1].time;
    printf("    repeat %zu  %.1f us after the frame before it\n", i - lost, double(gap) / kUs);
    result.expect(gap >= kTimeout && gap <= kTimeout + kRepeatLate,
                  text("repeat %lld went %lld ns after the frame before it", i - lost, gap / 1000) +
                      text(", allowed %lld to %lld ns", kTimeout / 1000, (kTimeout + kRepeatLate) / 1000));
  }
  result.expect(frames.size() <= lost + 3,
                text("%lld frames of bearer 1 after the DU took the repeat and reported, expected none", frames.size() - lost - 3));
  result.expect(bench.dus[1]->flushed_upto(1) == 2, text("the DU was flushed up to COUNT %lld", bench.dus[1]->flushed_upto(1)));
  result.expect(bench.dus[1]->last_reported_h(1) >= 2, text("the DU reported h %lld after the repeat", bench.dus[1]->last_reported_h(1)));

  // counters against the frames, lost ones included
  size_t flush_frames = size_t(std::count_if(frames.begin(), frames.end(), [](const DuFrame& f) { return f.flush; }));
  result.expect(bench.counter(kFlushFrames) == flush_frames, text("CNT85 is not %lld, the frames with DL Flush", flush_frames));
  result.expect(bench.counter(kEmptyFrames) == empty_frames(1), text("CNT88 is not %lld, the frames without a PDU", empty_frames(1)));
  result.expect(bench.counter(kDiscardedSent) == 3, "CNT82 is not 3");

  // STALL_TIMEOUT 0: the lost frame of bearer 2 is not repeated
  result.expect(bench.counter(kDiscardedSent + 1) == 0 && empty_frames(2) == 0, "bearer 2 expired before STALL_TIMEOUT was set to 0");
  bench.write(kStallTimeout, 0);
  if (!bench.run_until([&] { return empty_frames(2) >= 1; }, 8 * kMs, "frame without a PDU of bearer 2")) return;
  uint64_t lost_at = bench.history(2).back().time;
  bench.run(4 * kMs);
  result.expect(bench.history(2).back().time == lost_at, "bearer 2 sent a frame after its lost frame without a PDU, STALL_TIMEOUT 0");
  result.expect(bench.counter(kEmptyFrames + 1) == 1, "CNT89 is not 1");
  result.expect(bench.counter(kFlushFrames + 1) == 1, "CNT86 is not 1");
  bench.stop_reports(2, false);
  bench.finish(4 * kMs);
}

// DR5

// COUNTs 103 and 104 are sent, and 105 3 ms later, with no report. A step
// drops 103 and 104, and the frame without a PDU that names 104 goes on the
// DU's link. A report with h at 105 then confirms it, which moves flushed to
// 105. COUNT 106 goes next and is lost, and 107 shows the gap. The NR-U SN of
// 106 must map to 106 through a record of its own, because the frame before it
// was taken as COUNT 104, so the DU's report of the loss brings 106 again.
HIRTA_CASE_LAST(nopdu_then_report_then_loss, "frame without a PDU, a report moving flushed, then the next data frame lost: it maps to its own COUNT and is resent", false) {
  TopOptions options;
  options.stall_timeout_us = 20000;  // no stall resend between the frames looked at
  TopBench bench(harness, result, options);
  proto::Flow f = timed(1, 1, 0, 10);
  f.first_count = 103;
  bench.add_flow(f);
  if (!bench.configure()) return;
  bench.run(250 * kUs);
  bench.stop_reports(1, true);
  bench.run(150 * kUs);

  for (int i = 0; i < 2; ++i) bench.send_optional(1, 300);
  bench.run(3 * kMs);
  bench.send_optional(1, 300);
  bool empty_seen = false;
  int lost = 0;
  uint32_t empty_sn = 0;
  bench.dus[1]->lose_when = [&](const proto::DuFrameSeen& seen) {
    if (seen.bearer != 1) return false;
    if (!seen.has_pdu) {
      empty_seen = true;
      empty_sn = seen.flush_count >= 0 ? uint32_t(seen.flush_count) : 0;
      return false;
    }
    if (empty_seen && !lost && !seen.retx) {
      ++lost;
      return true;
    }
    return false;
  };
  if (!bench.run_until([&] { return empty_seen; }, 13 * kMs, "frame without a PDU")) return;
  result.expect(empty_sn == 104, text("the frame without a PDU named COUNT %lld, expected 104", empty_sn));

  ReportSpec confirm;
  confirm.bearer = 1;
  confirm.highest_delivered = 105;
  bench.send_report(1, confirm);
  bench.run(150 * kUs);
  bench.send(1, 400);
  if (!bench.run_until([&] { return lost > 0; }, 1 * kMs, "COUNT 106 sent")) return;
  bench.send(1, 400);
  bench.run(100 * kUs);
  bench.stop_reports(1, false);
  bench.finish(4 * kMs);

  int resent = 0;
  for (const DuFrame& frame : bench.history(1))
    if (frame.retx) {
      result.expect(frame.pdcp_sn == 106, text("resend of COUNT %lld, only COUNT 106 was lost", frame.pdcp_sn));
      ++resent;
    }
  result.expect(resent >= 1, "COUNT 106 was not resent");
  result.expect(bench.delivered_counts(1).count(106) == 1, "COUNT 106 not delivered");
}

// M10

// COUNT 0 is committed without credit and dequeued when credit comes, and
// the testbench holds DU 1's slot read return from the first read of its
// slot. While the read is out the PDU expires and a step drops it, and 64
// PDUs of bearer 2 take free slots. The dropped slot must wait for the
// read's ticket, so when the hold ends the frame still carries COUNT 0's
// bytes.
HIRTA_CASE_LAST(discard_slot_waits_ticket, "a sent PDU dropped while its slot read is held: its slot is not reused before the read ends", false) {
  TopOptions options;
  options.stall_timeout_us = 30000;  // no stall resend while the read is held
  TopBench bench(harness, result, options);
  bench.add_flow(timed(1, 1, 0, 10));
  bench.add_flow(TopBench::flow(2, 2, 1));
  if (!bench.configure()) return;
  if (!bench.hold_reads(1, false)) {
    result.fail("this build cannot hold the egress read return (tb/sim/bench.vlt)");
    return;
  }
  SlotWatch slots(harness);
  bench.dus[1]->set_desired_buffer(1, 0);
  bench.run(400 * kUs);
  bench.stop_reports(1, true);
  bench.run(150 * kUs);
  bench.send_optional(1, 1456);
  bench.run(100 * kUs);

  uint64_t held = 0;
  slots.on_access = [&](const SlotAccess& a) {
    if (held || a.write || a.bearer != 1 || a.count != 0) return;
    held = harness.now();
    bench.hold_reads(1, true);
  };
  bench.dus[1]->set_desired_buffer(1, 64 * 1024);
  bench.stop_reports(1, false);
  bench.dus[1]->report_now(1);
  bench.run(20 * kUs);
  bench.stop_reports(1, true);
  if (!bench.run_until([&] { return held != 0; }, 500 * kUs, "slot read of COUNT 0")) return;
  slots.on_access = nullptr;

  // the drop, then other PDUs take free slots while the read is held
  watch_discards(bench, 1, 13 * kMs);
  result.expect(bench.counter(kDiscardedSent) == 1, "COUNT 0 was not dropped after it was sent");
  for (int i = 0; i < 64; ++i) bench.send(2, 1456);
  bench.run(1500 * kUs);
  result.expect(bench.history(1).empty(), "COUNT 0 went out while its read was held");
  bench.hold_reads(1, false);
  if (!bench.run_until([&] { return !bench.history(1).empty(); }, 500 * kUs, "COUNT 0 after the hold")) return;
  const DuFrame& frame = bench.history(1).front();
  result.expect(frame.has_pdu && frame.pdcp_sn == 0 && frame.pdu_bytes == 1459, "the first frame after the hold is not COUNT 0");
  printf("    read held %.1f ms, %zu slot accesses of COUNT 0 in all\n", double(harness.now() - held) / kMs,
         slots.reads_of(1, 0).size());
  bench.stop_reports(1, false);
  bench.finish(4 * kMs);
}

// ORDERING: A FRAME WITHOUT A PDU AND A REPORT

// Two bearers expire with their sent PDUs unconfirmed. On DU 2 the frame
// without a PDU cannot be dequeued, because the testbench holds the port's
// slot reads behind eight PDUs of another bearer. A report with h at the
// flushed COUNT is taken first, so the frame never goes. On DU 3 the frame
// goes at the step and the same report, later, ends the indication.
HIRTA_CASE_LAST(nopdu_frame_meets_report, "report with h at flushed before and after the dequeue of a frame without a PDU: no frame, and a frame then none", false) {
  TopOptions options;
  options.stall_timeout_us = 8000;  // no stall resend of the PDUs held on DU 2
  TopBench bench(harness, result, options);
  bench.add_flow(timed(1, 2, 0, 10));
  bench.add_flow(TopBench::flow(2, 2, 1));
  bench.add_flow(timed(3, 3, 2, 10));
  if (!bench.configure()) return;
  if (!bench.hold_reads(2, false)) {
    result.fail("this build cannot hold the egress read return (tb/sim/bench.vlt)");
    return;
  }
  bench.run(250 * kUs);
  bench.stop_reports(1, true);
  bench.stop_reports(3, true);
  bench.run(150 * kUs);
  uint64_t start = bench.now();
  for (int bearer : {1, 3})
    for (int i = 0; i < 2; ++i) bench.send_optional(bearer, 300);
  bench.run(9500 * kUs);

  // DU 2's egress places fill behind a held slot read
  bench.dus[2]->set_desired_buffer(2, 0);
  bench.dus[2]->report_now(2);
  bench.run(150 * kUs);
  for (int i = 0; i < 10; ++i) bench.send(2, 1456);
  bench.run(100 * kUs);
  bench.hold_reads(2, true);
  bench.dus[2]->set_desired_buffer(2, 64 * 1024);
  bench.dus[2]->report_now(2);
  bench.run(start + 13 * kMs - bench.now());

  // the reports with h at COUNT 1, the highest sent and dropped
  ReportSpec confirm;
  confirm.highest_delivered = 1;
  confirm.bearer = 1;
  bench.send_report(2, confirm);
  confirm.bearer = 3;
  bench.send_report(3, confirm);
  uint64_t reported = bench.now();
  bench.run(300 * kUs);
  bench.hold_reads(2, false);
  bench.run(500 * kUs);

  size_t empty1 = 0, empty3 = 0, late3 = 0;
  for (const DuFrame& f : bench.history(1)) empty1 += !f.has_pdu;
  for (const DuFrame& f : bench.history(3)) {
    empty3 += !f.has_pdu;
    late3 += f.flush && f.time > reported + 200 * kUs;
  }
  result.expect(empty1 == 0, text("bearer 1 sent %lld frames without a PDU after the report cleared its flush", empty1));
  result.expect(empty3 >= 1, "bearer 3 sent no frame without a PDU after its step");
  result.expect(late3 == 0, text("bearer 3 carried DL Flush %lld times after the report", late3));
  for (int bearer : {1, 3}) bench.stop_reports(bearer, false);
  bench.finish(4 * kMs);
}

}  // namespace hirta
