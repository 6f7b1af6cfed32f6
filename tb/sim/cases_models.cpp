#include "bench_top.h"

namespace hirta {

namespace {

constexpr uint16_t kSoftReset = 0x002;
constexpr uint16_t kTblCmd = 0x080;
constexpr uint16_t kTblStatus = 0x081;
constexpr uint16_t kTblAddr = 0x082;
constexpr uint16_t kTblData = 0x088;
constexpr int kRingFull = 22;
constexpr int kQuota = 23;
constexpr int kStallResend = 49;

void set_credit(TopBench& bench, int bearer, uint32_t bytes)
{
  bench.dus[bench.flows.at(bearer).du]->set_desired_buffer(bearer, bytes);
}

// A report that confirms everything up to h and grants a large buffer.
ReportSpec confirm(int bearer, uint32_t h, bool rlc_am = true)
{
  ReportSpec r;
  r.bearer = bearer;
  if (rlc_am) r.highest_delivered = h;
  else r.highest_transmitted = h;
  r.desired_buffer = 1 << 20;
  return r;
}

uint32_t first_pdcp_after(TopBench& bench, int bearer, size_t from)
{
  const std::vector<DuFrame>& frames = bench.history(bearer);
  return from < frames.size() ? frames[from].pdcp_sn : 0xFFFFFFFF;
}

// The model ends a flush at once, so the bearer is read past it (table 3
// op 5) until next to assign, window low and next new are level, which
// marks the end of the walk. Returns the time taken, or 0 past the limit.
uint64_t wait_flush_end(TopBench& bench, int bearer, uint64_t limit)
{
  Harness& harness = bench.harness_;
  uint64_t start = bench.now();
  while (bench.now() - start <= limit) {
    harness.write(kTblAddr, uint32_t(bearer));
    harness.write(kTblCmd, 0x35);
    QspiHost::Result status = harness.read_raw(kTblStatus);
    while (status.data & 1) status = harness.read_raw(kTblStatus);
    if ((status.data >> 1 & 7) != 0) continue;
    uint32_t next_to_assign = harness.read(kTblData + 2);
    if (harness.read(kTblData + 3) == next_to_assign && harness.read(kTblData + 4) == next_to_assign)
      return bench.now() - start;
  }
  return 0;
}

}  // namespace

// MURPHI COUNTEREXAMPLES

// A 16-entry ring is confirmed and refilled at once. An entry rewritten
// before the trim walker read it would free the new packet's slot.
HIRTA_CASE(ring_overwrite_before_walk, "a full 16-entry ring confirmed and refilled at once: no entry rewritten before the walker read it", true) {
  TopOptions options;
  options.report_interval_us = 100;
  TopBench bench(harness, result, options);
  bench.add_flow(TopBench::flow(1, 1, 0, true, false, true, 4));
  bench.add_flow(TopBench::flow(2, 1, 1, true, true, false, 8));
  if (!bench.configure()) return;
  bench.run(150 * kUs);
  for (int i = 0; i < 16; ++i) bench.send(1, 2);
  bool asked = false;
  bench.on_frame_info = [&](const DuFrame& frame) {
    if (frame.bearer == 1 && frame.pdcp_sn == 15 && !asked) {
      asked = true;
      bench.dus[1]->report_now(1);
    }
  };
  if (!bench.run_until([&] { return asked; }, 500 * kUs, "16th PDU of bearer 1")) return;
  bench.run(2 * kUs);
  for (int i = 0; i < 16; ++i) {
    bench.send(1, 2);
    bench.send(2, 200);
  }
  bench.mark_floor(1);
  bench.finish(3000 * kUs);
  uint32_t refused = bench.counter(kRingFull);
  size_t delivered = bench.delivered_counts(1).size();
  result.expect(delivered + refused == 32, "bearer 1: " + std::to_string(delivered) + " delivered and " + std::to_string(refused) + " refused of 32");
}

HIRTA_CASE(trim_past_lost_range, "RLC UM: frame 0 lost, the report h = 1 names NR-U SN 0, COUNT 0 is resent and not trimmed first", true) {
  TopBench bench(harness, result);
  bench.add_flow(TopBench::flow(1, 1, 0, false));
  bench.add_flow(TopBench::flow(2, 1, 1));
  if (!bench.configure()) return;
  bench.run(250 * kUs);
  bench.dus[1]->lose_nru_sn(1, 0);
  bench.send(1, 500);
  bench.send(1, 500);
  bench.run(300 * kUs);
  for (int i = 0; i < 10; ++i) bench.send(2, 800);
  bench.finish(2000 * kUs);
  result.expect(bench.resends_of(1) == 1 && bench.history(1).size() >= 3 && bench.history(1)[2].pdcp_sn == 0,
                "COUNT 0 was not resent once as the third frame");
  result.expect(bench.delivered_counts(1).count(0) == 1, "COUNT 0 never reached the UE");
}

HIRTA_CASE(tail_loss_never_reported, "after a flush the one new PDU is lost and the DU falls silent: the stall resend recovers it", false) {
  TopOptions options;
  options.stall_timeout_us = 300;
  TopBench bench(harness, result, options);
  bench.add_flow(TopBench::flow(1, 1, 0));
  if (!bench.configure()) return;
  bench.run(250 * kUs);
  for (int i = 0; i < 3; ++i) bench.send(1, 300);
  if (!bench.drain(1000 * kUs)) bench.fail("first three PDUs not delivered");

  proto::Host h;
  h.flush_bearer(1);
  if (!bench.host(h)) return;
  bench.restart_bearer(1);
  bench.run(450 * kUs);
  bench.dus[1]->set_silent(true);
  bench.dus[1]->lose_nru_sn(1, 3);
  bench.send(1, 300);
  bench.run(700 * kUs);
  result.expect(bench.delivered_counts(1).count(3) == 1, "COUNT 3, lost at the tail, was never resent");
  bench.dus[1]->set_silent(false);
  bench.finish(2000 * kUs);
  result.expect(bench.counter(kStallResend) >= 1, "no stall resend counted");
}

HIRTA_CASE(flush_stale_h_no_credit, "COUNT 2 in flight at a flush is lost, the DU's h stays at 1, reports still give credit", true) {
  TopBench bench(harness, result);
  bench.add_flow(TopBench::flow(1, 1, 0));
  if (!bench.configure()) return;
  bench.run(250 * kUs);
  bench.send(1, 200);
  bench.send(1, 200);
  if (!bench.drain(1000 * kUs)) bench.fail("COUNT 0 and 1 not delivered");

  bench.dus[1]->lose_nru_sn(1, 2);
  bench.send(1, 200);
  if (!bench.run_until([&] { return bench.frames_of(1) == 3; }, 200 * kUs, "COUNT 2 sent")) return;
  proto::Host h;
  h.flush_bearer(1);
  if (!bench.host(h)) return;
  bench.restart_bearer(1);
  for (int i = 0; i < 6; ++i) bench.send(1, 200 + 40 * i);
  bench.finish(2000 * kUs);
  result.expect(bench.frames_of(1) >= 9, "no new PDU went after the flush");
}

HIRTA_CASE(flush_skips_counts, "three PDUs committed and never sent are flushed: the next packet takes COUNT 0 again", true) {
  TopBench bench(harness, result);
  bench.add_flow(TopBench::flow(1, 1, 0));
  if (!bench.configure()) return;
  set_credit(bench, 1, 0);
  bench.run(250 * kUs);
  for (int i = 0; i < 3; ++i) bench.send(1, 200);
  bench.run(100 * kUs);
  result.expect(bench.frames_of(1) == 0, "PDUs went without credit");
  bench.mark_floor(1);

  proto::Host h;
  h.flush_bearer(1);
  if (!bench.host(h)) return;
  bench.restart_bearer(1);
  set_credit(bench, 1, 64 * 1024);
  for (int i = 0; i < 3; ++i) bench.send(1, 300);
  bench.finish(2000 * kUs);
  result.expect(first_pdcp_after(bench, 1, 0) == 0, "the first PDU after the flush carries PDCP SN " + std::to_string(first_pdcp_after(bench, 1, 0)) + ", not 0");
}

// Confirmed stays at 0 while 2,048 PDUs are sent and lost, then the bearer
// is flushed. Counted from window low the cap would let 2,048 more go, and
// the DU's repeated h = 4095 would then name COUNT 4,095.
HIRTA_CASE(stale_h_aliases_after_flush, "2,048 PDUs lost and flushed: the cap still counts from the last confirmed COUNT, an old h confirms nothing", false) {
  TopOptions options;
  options.desired_buffer = 1 << 20;
  TopBench bench(harness, result, options);
  bench.add_flow(TopBench::flow(1, 1, 0, true, false, false, 12));
  if (!bench.configure()) return;
  bench.run(250 * kUs);
  bench.dus[1]->lose_frames(1, 2048);
  for (int i = 0; i < 2048; ++i) bench.send(1, 2);
  if (!bench.run_until([&] { return bench.new_frames_of(1) == 2048; }, 3000 * kUs, "2,048 PDUs sent")) return;
  bench.mark_floor(1);

  proto::Host h;
  h.flush_bearer(1);
  if (!bench.host(h)) return;
  bench.restart_bearer(1);
  for (int i = 0; i < 20; ++i) bench.send(1, 2);
  bench.run(600 * kUs);
  result.expect(bench.new_frames_of(1) == 2048, "new PDUs went past the cap counted from the last confirmed COUNT");
  bench.mark_floor(1);

  // the host must install the bearer again
  proto::Host again;
  again.remove_bearer(1);
  if (!bench.host(again)) return;
  bench.dus[1]->remove_bearer(1);
  proto::Flow f = bench.flows.at(1);
  bench.flows.clear();
  bench.add_flow(f);
  proto::Host install;
  proto::BearerSetup b;
  b.bearer = 1;
  b.du = 1;
  b.sdap = false;
  b.nea2_bearer = 1;
  b.log2_ring = 12;
  install.bearer(b);
  if (!bench.host(install)) return;
  proto::DuBearerConfig c;
  c.bearer = 1;
  c.teid = f.du_teid;
  c.sdap = false;
  c.nea2_bearer = 1;
  c.key = bench.key_for(f.key_index);
  bench.dus[1]->add_bearer(c);
  for (int i = 0; i < 5; ++i) bench.send(1, 100);
  bench.finish(2000 * kUs);
}

HIRTA_CASE(ticket_wait_across_dus, "DU 1's transmitter held with tickets out: DU 2's slots still come back under a 24-slot quota", false) {
  TopOptions options;
  options.slot_quota = 24;
  options.report_interval_us = 50;
  options.timing.ingress = 5 * kUs;  // reserves classified before any report can confirm them
  TopBench bench(harness, result, options);
  bench.add_flow(TopBench::flow(1, 1, 0));
  bench.add_flow(TopBench::flow(2, 2, 1));
  if (!bench.configure()) return;
  bench.run(100 * kUs);
  for (int i = 0; i < 6; ++i) bench.send(1, 1200);
  bench.run(4 * kUs);
  harness.phy(1).set_tolerant(true);
  bench.write(kSoftReset, 1u << 5);
  for (int i = 0; i < 10; ++i) bench.send(1, 1200);
  bench.mark_floor(1);
  uint32_t before = bench.counter(kQuota);
  for (int i = 0; i < 150; ++i) {
    bench.send(2, 300);
    bench.run(6 * kUs);
  }
  bench.run(200 * kUs);
  uint32_t after = bench.counter(kQuota);
  result.expect(bench.delivered_counts(2).size() == 150, "DU 2 delivered " + std::to_string(bench.delivered_counts(2).size()) + " of 150 while DU 1 was held");
  result.expect(after - before <= 16, "quota refusals grew by " + std::to_string(after - before) + " while only DU 1 was held");
  bench.write(kSoftReset, 0);
  harness.phy(1).set_tolerant(false);
  for (int i = 0; i < 4; ++i) bench.send(1, 600);
  bench.finish(3000 * kUs);
}

// The SDRAM goes down while a packet is in the builder. Its slot must not
// be freed twice, or two later packets share it.
HIRTA_CASE(abort_frees_reserved_slot, "SDRAM down while a packet is in the builder: its slot is freed once, later packets never share a slot", true) {
  TopBench bench(harness, result);
  for (int bearer = 1; bearer <= 4; ++bearer) bench.add_flow(TopBench::flow(bearer, 1 + bearer % 3, bearer));
  if (!bench.configure()) return;
  bench.run(250 * kUs);
  uint64_t in = bench.frames_in();
  bench.send(1, 1456);
  if (!bench.run_until([&] { return bench.frames_in() > in; }, 100 * kUs, "N3 frame in")) return;
  bench.run(1 * kUs);
  bench.mark_floor(1);
  bench.cut_frames_allowed = true;
  bench.write(kSoftReset, 1u << 8);
  bench.run(20 * kUs);
  bench.write(kSoftReset, 0);
  proto::Host h;
  h.wait_sdram_ready();
  if (!bench.host(h)) return;
  bench.run(100 * kUs);
  bench.write(0x004, 1u << 3);
  bench.cut_frames_allowed = false;
  for (auto& [index, f] : bench.flows) bench.restart_bearer(index);

  set_credit(bench, 2, 0);
  bench.run(120 * kUs);
  for (int i = 0; i < 20; ++i)
    for (int bearer = 1; bearer <= 4; ++bearer) bench.send(bearer, 64 + 60 * i + bearer);
  bench.run(300 * kUs);
  set_credit(bench, 2, 64 * 1024);
  bench.finish(1500 * kUs);
}

// SECOND REVIEW

// Bearer A's 2,048-PDU trim keeps the walker busy while bearer B's full
// 16-entry ring is confirmed and 16 minimum-size packets follow within 11 us.
HIRTA_CASE(ring_entries_overwritten_before_walk, "bearer B's ring refilled while the walker trims 2,048 PDUs of A: B never sends another bearer's data", false) {
  TopOptions options;
  options.desired_buffer = 1 << 20;
  TopBench bench(harness, result, options);
  bench.add_flow(TopBench::flow(1, 1, 0, true, false, false, 12));
  bench.add_flow(TopBench::flow(2, 2, 1, true, false, true, 4));
  if (!bench.configure()) return;
  bench.run(250 * kUs);
  bench.stop_reports(1, true);
  bench.stop_reports(2, true);
  for (int i = 0; i < 2048; ++i) {
    bench.send(1, 2);
    if (i < 16) bench.send(2, 2);
  }
  if (!bench.run_until([&] { return bench.new_frames_of(1) == 2048 && bench.new_frames_of(2) == 16; }, 3000 * kUs, "A and B sent")) {
    result.fail("A sent " + std::to_string(bench.frames_of(1)) + ", B sent " + std::to_string(bench.frames_of(2)) + "; " + bench.model.describe(1) + "; " + bench.model.describe(2));
    return;
  }
  bench.send_report(1, confirm(1, 2047));
  bench.send_report(2, confirm(2, 15));
  bench.run(1 * kUs);
  for (int i = 0; i < 16; ++i) bench.send(2, 2);
  bench.mark_floor(2);
  bench.run(200 * kUs);
  bench.stop_reports(1, false);
  bench.stop_reports(2, false);
  bench.finish(3000 * kUs);
  uint32_t refused = bench.counter(kRingFull);
  size_t delivered = bench.delivered_counts(2).size();
  result.expect(delivered + refused == 32, "bearer B: " + std::to_string(delivered) + " delivered and " + std::to_string(refused) + " refused of 32");
}

HIRTA_CASE(lost_frame_named_in_report_is_resent, "RLC UM, COUNT 10 to 20 in flight, frame 12 lost, report h = 20 names NR-U SN 12: PDU 12 is resent", true) {
  TopBench bench(harness, result);
  bench.add_flow(TopBench::flow(1, 1, 0, false));
  if (!bench.configure()) return;
  bench.run(250 * kUs);
  for (int i = 0; i < 10; ++i) bench.send(1, 300);
  if (!bench.drain(1000 * kUs)) bench.fail("COUNT 0 to 9 not delivered");
  bench.stop_reports(1, true);
  bench.run(50 * kUs);
  bench.dus[1]->lose_nru_sn(1, 12);
  for (int i = 0; i < 11; ++i) bench.send(1, 300);
  if (!bench.run_until([&] { return bench.frames_of(1) == 21; }, 500 * kUs, "COUNT 10 to 20 sent")) return;
  ReportSpec report = confirm(1, 20, false);
  report.lost = {{12, 12}};
  bench.send_report(1, report);
  bench.run(100 * kUs);
  result.expect(bench.frames_of(1) == 22 && bench.history(1)[21].pdcp_sn == 12 && bench.history(1)[21].retx,
                "PDU 12 was not resent after the report named NR-U SN 12");
  result.expect(bench.delivered_counts(1).count(12) == 1, "COUNT 12 never reached the UE");
  bench.stop_reports(1, false);
  bench.finish(2000 * kUs);
}

HIRTA_CASE(tail_loss_stall_resend, "1,000 bytes of credit, the one 1,400-byte PDU it lets go is lost, the same report repeats: the stall resend recovers it", true) {
  TopOptions options;
  options.stall_timeout_us = 400;
  TopBench bench(harness, result, options);
  bench.add_flow(TopBench::flow(1, 1, 0));
  if (!bench.configure()) return;
  set_credit(bench, 1, 1000);
  bench.run(250 * kUs);
  bench.dus[1]->lose_nru_sn(1, 0);
  for (int i = 0; i < 3; ++i) bench.send(1, 1400);
  bench.run(250 * kUs);
  result.expect(bench.frames_of(1) == 1, "1,000 bytes of credit let " + std::to_string(bench.frames_of(1)) + " PDUs of 1,403 bytes go");
  bench.run(900 * kUs);
  result.expect(bench.resends_of(1) >= 1, "no stall resend within 900 us of a 400 us STALL_TIMEOUT");
  set_credit(bench, 1, 64 * 1024);
  bench.finish(2000 * kUs);
}

HIRTA_CASE(flush_then_old_h_regains_credit, "after freeze, flush and thaw the DU reports an old h with 64 KB: traffic resumes", true) {
  TopOptions options;
  options.report_interval_us = 100;
  options.supervision_us = 150;
  TopBench bench(harness, result, options);
  bench.add_flow(TopBench::flow(1, 1, 0));
  bench.add_flow(TopBench::flow(2, 2, 1));
  if (!bench.configure()) return;
  bench.run(250 * kUs);
  for (int i = 0; i < 5; ++i) bench.send(1, 300);
  if (!bench.drain(1000 * kUs)) bench.fail("COUNT 0 to 4 not delivered");

  bench.dus[1]->set_silent(true);
  bench.dus[1]->lose_frames(1, 5);
  for (int i = 0; i < 5; ++i) bench.send(1, 300);
  bench.mark_floor(1);
  if (!bench.run_until([&] { return (bench.read(0x003) & (1u << 7)) != 0; }, 2000 * kUs, "DU 1 frozen")) return;

  proto::Host h;
  h.flush_du(1);
  h.thaw_du(1);
  h.write(0x004, 0x1FF);
  if (!bench.host(h)) return;
  bench.restart_bearer(1);
  bench.dus[1]->set_silent(false);
  uint64_t before = bench.frames_of(1);
  for (int i = 0; i < 6; ++i) bench.send(1, 400);
  bench.finish(3000 * kUs);
  result.expect(bench.frames_of(1) >= before + 6, "no traffic after the thaw");
}

HIRTA_CASE(flush_long_queue_keeps_count, "12-bit bearer, 4,096-entry ring, COUNT 100 to 4,195 queued and flushed: the next packet carries COUNT 100", false) {
  TopBench bench(harness, result);
  bench.add_flow(TopBench::flow(1, 1, 0, true, false, true, 12));
  if (!bench.configure()) return;
  bench.run(250 * kUs);
  for (int i = 0; i < 100; ++i) bench.send(1, 2);
  if (!bench.drain(2000 * kUs)) bench.fail("COUNT 0 to 99 not delivered");
  set_credit(bench, 1, 0);
  bench.run(450 * kUs);
  for (int i = 0; i < 4096; ++i) bench.send(1, 2);
  if (!bench.run_until([&] { return bench.n3_idle(); }, 4000 * kUs, "4,096 packets in")) return;
  bench.run(100 * kUs);
  result.expect(bench.frames_of(1) == 100, "PDUs went without credit");
  result.expect(bench.counter(kRingFull) == 0, "the 4,096-entry ring refused part of COUNT 100 to 4,195");
  bench.mark_floor(1);

  proto::Host h;
  h.flush_bearer(1);
  if (!bench.host(h)) return;
  bench.restart_bearer(1);
  set_credit(bench, 1, 64 * 1024);

  // reserves are refused until the walk of 4,096 entries has ended
  uint64_t walk = wait_flush_end(bench, 1, 10000 * kUs);
  if (!walk) {
    bench.fail("the flush of COUNT 100 to 4,195 had not ended 10 ms after its command");
    return;
  }
  printf("  flush     ended %.1f us after the command\n", double(walk) / double(kUs));
  for (int i = 0; i < 3; ++i) bench.send(1, 300);
  bench.finish(3000 * kUs);
  result.expect(first_pdcp_after(bench, 1, 100) == 100, "the first PDU after the flush carries PDCP SN " + std::to_string(first_pdcp_after(bench, 1, 100)) + ", not 100");
}

// The full-size case holds a DU for longer than the other DUs need to use up
// 28,672 slots at 1.488 M packets per second (19 ms). Here the quota is 64
// slots per DU, which the same rate uses up in 43 us, and DU 1 is held for
// 500 us.
HIRTA_CASE(du_tx_reset_other_dus_continue, "DU 1's transmitter held ten times as long as the others need to cycle their 64-slot quota: DUs 2 and 3 carry on", true) {
  TopOptions options;
  options.slot_quota = 64;
  options.report_interval_us = 40;
  options.timing.ingress = 5 * kUs;  // reserves classified before any report can confirm them
  TopBench bench(harness, result, options);
  bench.add_flow(TopBench::flow(1, 1, 0));
  bench.add_flow(TopBench::flow(2, 2, 1));
  bench.add_flow(TopBench::flow(3, 3, 2, false));
  if (!bench.configure()) return;
  bench.run(100 * kUs);
  harness.phy(1).set_tolerant(true);
  bench.write(kSoftReset, 1u << 5);
  uint64_t held_from = bench.frames_out(1);
  for (int i = 0; i < 240; ++i) {
    bench.send(1, 2);
    bench.send(2, 2);
    bench.send(3, 2);
  }
  bench.mark_floor(1);
  bench.run(500 * kUs);
  result.expect(bench.frames_out(1) <= held_from + 1, "DU 1 sent while held");
  result.expect(bench.delivered_counts(2).size() == 240 && bench.delivered_counts(3).size() == 240,
                "DUs 2 and 3 delivered " + std::to_string(bench.delivered_counts(2).size()) + " and " + std::to_string(bench.delivered_counts(3).size()) +
                    " of 240 while DU 1 was held");
  bench.write(kSoftReset, 0);
  harness.phy(1).set_tolerant(false);
  bench.run(300 * kUs);
  for (int i = 0; i < 10; ++i) bench.send(1, 100);
  bench.finish(3000 * kUs);
}

}  // namespace hirta
