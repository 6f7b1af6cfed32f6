#include <algorithm>
#include <cstdio>
#include <map>
#include <random>
#include <string>

#include "bench_top.h"

namespace hirta {

namespace {

constexpr uint16_t kSoftReset = 0x002;
constexpr uint16_t kStatus = 0x003;
constexpr uint16_t kIrqStatus = 0x004;
constexpr uint16_t kTblCmd = 0x080;
constexpr uint16_t kTblStatus = 0x081;
constexpr uint16_t kTblAddr = 0x082;
constexpr uint16_t kTblData = 0x088;
constexpr uint16_t kDu1SlotQuota = 0x028;

constexpr int kDuFramesIn = 0;   // + k, MAC k good frames received
constexpr int kN3Accepted = 16;
constexpr int kN3Malformed = 19;
constexpr int kQuotaRefused = 23;
constexpr int kValidReports = 28;
constexpr int kFlushFrames = 85;
constexpr int kEmptyFrames = 88;

template <class... Values>
std::string text(const char* format, Values... values)
{
  char buffer[240];
  snprintf(buffer, sizeof buffer, format, values...);
  return buffer;
}

// BEARER READ PAST THE MODEL
// Table 3 op 5 straight through the harness, so that a case can poll a
// flush or remove while it walks. Result 1 leaves the positions at 0.
struct Positions {
  uint32_t result = 4;
  uint32_t next_to_assign = 0, window_low = 0, next_new = 0;
  bool level() const { return next_to_assign == window_low && window_low == next_new; }
};

Positions read_bearer(Harness& harness, int bearer)
{
  Positions p;
  harness.write(kTblAddr, uint32_t(bearer));
  harness.write(kTblCmd, 0x35);
  QspiHost::Result status = harness.read_raw(kTblStatus);
  while (status.data & 1) status = harness.read_raw(kTblStatus);
  p.result = status.data >> 1 & 7;
  if (p.result != 0) return p;
  p.next_to_assign = harness.read(kTblData + 2);
  p.window_low = harness.read(kTblData + 3);
  p.next_new = harness.read(kTblData + 4);
  return p;
}

std::string describe(const Positions& p)
{
  return text("next to assign %u, window low %u, next new %u", p.next_to_assign, p.window_low, p.next_new);
}

// Polls until the walk of a flush has set every position to next new.
bool wait_level(TopBench& bench, CaseResult& result, int bearer, Positions& p, uint64_t limit)
{
  uint64_t start = bench.now();
  for (;;) {
    p = read_bearer(bench.harness_, bearer);
    if (p.result == 0 && p.level()) return true;
    if (bench.now() - start > limit) {
      result.fail(text("bearer %d: positions not level %.0f us after its flush (%s)", bearer, double(limit) / double(kUs),
                       describe(p).c_str()));
      return false;
    }
  }
}

// 250 queued PDUs without credit on a quota of 300, taken back by a flush or
// a remove, then 280 more packets that the quota must take whole.
struct LongQueue {
  static constexpr int kQueued = 250;
  static constexpr int kAfter = 280;
  static constexpr uint32_t kQuota = 300;
  static constexpr size_t kSdu = 60;
};

bool queue_without_credit(TopBench& bench, CaseResult& result)
{
  bench.stop_reports(1, true);
  bench.write(kDu1SlotQuota, LongQueue::kQuota);
  for (int i = 0; i < LongQueue::kQueued; ++i) bench.send(1, LongQueue::kSdu);
  if (!bench.run_until([&] { return bench.n3_idle(); }, 1000 * kUs, "250 packets in")) return false;
  bench.run(50 * kUs);
  Positions p = read_bearer(bench.harness_, 1);
  printf("  queued    %s\n", describe(p).c_str());
  result.expect(p.result == 0 && p.next_to_assign - p.next_new == uint32_t(LongQueue::kQueued) && p.window_low == p.next_new,
                text("bearer 1 holds %s, expected 250 COUNTs committed and none sent", describe(p).c_str()));
  result.expect(bench.frames_of(1) == 0, "a PDU went without credit");
  bench.mark_floor(1);
  return true;
}

void quota_takes_all(TopBench& bench, CaseResult& result, uint32_t refused_before)
{
  for (int i = 0; i < LongQueue::kAfter; ++i) bench.send(1, LongQueue::kSdu);
  bench.run_until([&] { return bench.n3_idle(); }, 1000 * kUs, "280 packets in");
  bench.run(50 * kUs);
  uint32_t refused = bench.counter(kQuotaRefused) - refused_before;
  Positions p = read_bearer(bench.harness_, 1);
  printf("  slots     a quota of %u took %u of %u packets (%s)\n", LongQueue::kQuota, LongQueue::kAfter - refused,
         LongQueue::kAfter, describe(p).c_str());
  result.expect(refused == 0, text("CNT23 counted %u of the 280 packets after the walk, so DU 1 kept %u slots of the 250 "
                                   "released",
                                   refused, refused ? LongQueue::kQuota - (LongQueue::kAfter - refused) : 0));
  result.expect(p.result == 0 && p.next_to_assign - p.next_new == uint32_t(LongQueue::kAfter),
                text("bearer 1 holds %s after the 280 packets, expected 280 committed", describe(p).c_str()));

  bench.dus[1]->set_desired_buffer(1, 64 * 1024);
  bench.stop_reports(1, false);
  bench.dus[1]->report_now(1);
}

// One bearer, RLC AM, no discard timer, DU 1 reporting every 30 us with
// 5,000 bytes. COUNTs 0 to 3 are confirmed, then DU 1 stops reporting and
// COUNTs 4 to 7 go, of which the frame of COUNT 5 (NR-U SN 5) is lost.
struct LostFrame {
  static constexpr uint32_t kLost = 5;
  static constexpr uint32_t kFlushed = 7;
  static constexpr int kAfter = 100;
};

TopOptions lost_frame_options()
{
  TopOptions options;
  options.report_interval_us = 30;
  options.desired_buffer = 5000;
  return options;
}

bool send_spaced(TopBench& bench, int packets)
{
  for (int i = 0; i < packets; ++i) {
    bench.send(1, 200);
    bench.run(10 * kUs);
  }
  return true;
}

bool confirmed_then_lost(TopBench& bench, CaseResult& result, bool silent)
{
  send_spaced(bench, 4);
  bench.run(100 * kUs);
  Positions p = read_bearer(bench.harness_, 1);
  result.expect(p.result == 0 && p.window_low == 4 && p.next_new == 4,
                text("COUNTs 0 to 3 not confirmed by DU 1's reports: %s", describe(p).c_str()));

  if (silent) bench.dus[1]->set_silent(true);
  else bench.stop_reports(1, true);
  bench.dus[1]->lose_nru_sn(1, LostFrame::kLost);
  send_spaced(bench, 4);
  if (!bench.run_until([&] { return bench.frames_of(1) >= 8; }, 200 * kUs, "COUNTs 4 to 7 sent")) return false;
  bench.mark_floor(1);
  return true;
}

// Every one of the 100 packets after the flush must reach the UE, and the
// DU must have been told to pass COUNT 7.
void after_flush_checks(TopBench& bench, CaseResult& result, uint64_t flushed_at)
{
  size_t delivered = 0;
  for (uint32_t count : bench.delivered_counts(1))
    if (count > LostFrame::kFlushed) ++delivered;
  uint64_t flush_frames = 0, empty_frames = 0;
  for (const DuFrame& f : bench.history(1)) {
    if (f.time < flushed_at) continue;
    if (f.flush) {
      ++flush_frames;
      result.expect(f.flush_sn == LostFrame::kFlushed, text("DL Flush of SN %u after the flush, expected 7", f.flush_sn));
    }
    if (!f.has_pdu) ++empty_frames;
  }
  printf("  after     %zu of %d packets delivered, %llu frames with DL Flush, %llu without a PDU, DU flushed to %lld, "
         "%llu resends\n",
         delivered, LostFrame::kAfter, (unsigned long long)flush_frames, (unsigned long long)empty_frames,
         (long long)bench.dus[1]->flushed_upto(1), (unsigned long long)bench.resends_of(1));
  result.expect(delivered == size_t(LostFrame::kAfter),
                text("%zu of the %d packets after the flush delivered", delivered, LostFrame::kAfter));
  result.expect(flush_frames > 0, "no frame carried DL Flush after the flush of sent COUNTs 4 to 7");
  result.expect(bench.dus[1]->flushed_upto(1) == LostFrame::kFlushed,
                text("DU 1 flushed up to COUNT %lld, expected 7", (long long)bench.dus[1]->flushed_upto(1)));
}

// Six RLC AM bearers of DU 1 without a timer, reports every 20 us with
// 1 MB, so every PDU is confirmed soon after it goes and slots are released
// while reserves of the same DU keep coming.
struct MixedLoad {
  static constexpr int kBearers = 6;
  static constexpr uint64_t kTime = 2000 * kUs;
  static constexpr size_t kLargest = 200;
  static constexpr int kOver = 10;      // packets past the quota
  static constexpr size_t kProbe = 30;  // SDU bytes of the quota probe
};

// N3 frames of 1 to 200 bytes at 90% of the line rate, spread at random
// over the bearers.
int mixed_traffic(TopBench& bench, std::mt19937& random)
{
  std::uniform_int_distribution<int> pick_bearer(1, MixedLoad::kBearers);
  std::uniform_int_distribution<size_t> pick_size(1, MixedLoad::kLargest);
  size_t overhead = 1000 - bench.core.sdu_for_frame(1000);
  uint64_t start = bench.now(), due = start;
  int packets = 0;
  while (due - start < MixedLoad::kTime) {
    size_t sdu = pick_size(random);
    bench.send(pick_bearer(random), sdu);
    ++packets;
    size_t wire = std::max<size_t>(sdu + overhead, 64) + 20;  // preamble and gap
    due += wire * 8000 * 10 / 9;
    if (due > bench.now()) bench.run(due - bench.now());
  }
  return packets;
}

bool all_level(TopBench& bench, CaseResult& result, uint64_t limit)
{
  uint64_t start = bench.now();
  for (;;) {
    bool level = true;
    Positions p;
    for (int bearer = 1; bearer <= MixedLoad::kBearers && level; ++bearer) {
      p = read_bearer(bench.harness_, bearer);
      level = p.result == 0 && p.level();
    }
    if (level) return true;
    if (bench.now() - start > limit) {
      result.fail(text("DU 1's windows not empty %.0f us after the traffic (%s)", double(limit) / double(kUs),
                       describe(p).c_str()));
      return false;
    }
    bench.run(10 * kUs);
  }
}

// Six bearers on three DUs, reports every 20 us while the first PDUs are
// confirmed. Bearers 1, 2, 3 and 5 then send three PDUs each to DUs that
// have fallen silent, so they hold sent COUNTs that no report confirmed when
// SDRAM goes down. Bearers 4 and 6 hold none.
struct OwedFlush {
  static constexpr int kConfirmed = 4;            // PDUs per bearer before the DUs fall silent
  static constexpr int kUnconfirmed = 3;          // per owing bearer after
  static constexpr uint64_t kDown = 400 * kUs;    // past the abort sweep of 2,048 operations, 172 us at least
  static constexpr uint64_t kBound = 100 * kUs;   // SDRAM ready to the end of the DL Flush frame
  static constexpr uint64_t kWatch = 300 * kUs;   // SDRAM ready to the end of the count
  static bool owes(int bearer) { return bearer != 4 && bearer != 6; }
};

TopOptions owed_flush_options()
{
  TopOptions options;
  options.report_interval_us = 20;
  // A stall time-out repeats a pending DL Flush, so it is set far past the
  // count to leave the abort as the only cause of the frame.
  options.stall_timeout_us = 20000;
  return options;
}

bool bearers_level(TopBench& bench, CaseResult& result, uint64_t limit)
{
  uint64_t start = bench.now();
  for (;;) {
    bool level = true;
    Positions p;
    int bearer = 0;
    for (auto& [index, f] : bench.flows) {
      bearer = index;
      p = read_bearer(bench.harness_, index);
      level = p.result == 0 && p.level();
      if (!level) break;
    }
    if (level) return true;
    if (bench.now() - start > limit) {
      result.fail(text("bearer %d not confirmed %.0f us after its traffic (%s)", bearer, double(limit) / double(kUs),
                       describe(p).c_str()));
      return false;
    }
    bench.run(10 * kUs);
  }
}

}  // namespace

// FLUSH AND REMOVE OF A LONG QUEUE

HIRTA_CASE(flush_long_queue_slots, "flush of 250 committed PDUs on a 300-slot quota: every slot back, 280 packets after it taken", true) {
  TopOptions options;
  options.desired_buffer = 0;
  TopBench bench(harness, result, options);
  bench.add_flow(TopBench::flow(1, 1, 0, true, false, true, 10));
  if (!bench.configure()) return;
  bench.run(100 * kUs);
  if (!queue_without_credit(bench, result)) return;
  uint32_t refused_before = bench.counter(kQuotaRefused);

  if (!bench.table(3, 6, 1, {}, 0, "flush of bearer 1")) return;
  uint64_t flushed = bench.now();
  Positions p;
  if (!wait_level(bench, result, 1, p, 500 * kUs)) return;
  printf("  flush     level %.2f us after the command: %s\n", double(bench.now() - flushed) / double(kUs), describe(p).c_str());
  result.expect(p.next_new == 0, text("next new %u after flushing COUNTs never sent, expected 0", p.next_new));

  quota_takes_all(bench, result, refused_before);
  bench.finish(3000 * kUs);
}

HIRTA_CASE(remove_long_queue_slots, "remove of a bearer with 250 committed PDUs on a 300-slot quota, installed again: every slot back", true) {
  TopOptions options;
  options.desired_buffer = 0;
  TopBench bench(harness, result, options);
  bench.add_flow(TopBench::flow(1, 1, 0, true, false, true, 10));
  if (!bench.configure()) return;
  bench.run(100 * kUs);
  if (!queue_without_credit(bench, result)) return;
  uint32_t refused_before = bench.counter(kQuotaRefused);

  if (!bench.table(3, 7, 1, {}, 0, "remove of bearer 1")) return;
  uint64_t removed = bench.now();
  int reads = 1;
  for (Positions p = read_bearer(harness, 1); p.result != 1; p = read_bearer(harness, 1), ++reads)
    if (bench.now() - removed > 500 * kUs) {
      result.fail("bearer 1 still installed 500 us after its remove");
      return;
    }
  printf("  remove    gone after %d reads, %.2f us after the command\n", reads, double(bench.now() - removed) / double(kUs));

  // INSTALL AGAIN
  const proto::Flow& f = bench.flows.at(1);
  proto::BearerSetup setup;
  setup.bearer = 1;
  setup.du = 1;
  setup.nea2_bearer = 1;
  setup.key_index = f.key_index;
  setup.log2_ring = f.log2_ring;
  proto::Host install;
  install.bearer(setup);
  install.du_teid(1, f.du_teid);
  if (!bench.host(install)) return;
  proto::DuBearerConfig c;
  c.bearer = 1;
  c.teid = f.du_teid;
  c.rlc_am = true;
  c.sdap = true;
  c.nea2_bearer = 1;
  c.key = bench.key_for(f.key_index);
  bench.dus[1]->remove_bearer(1);
  bench.dus[1]->add_bearer(c);
  bench.dus[1]->set_desired_buffer(1, 0);
  bench.stop_reports(1, true);

  quota_takes_all(bench, result, refused_before);
  bench.finish(3000 * kUs);
}

// SLOT COUNT AFTER TRAFFIC
// Once every window of DU 1 is empty the DU holds no slot, so a quota of Q
// takes exactly the first Q packets and refuses the rest. The seed sets Q,
// from 20 to 59.

HIRTA_CASE(quota_full_after_traffic, "six bearers of DU 1 at 90% of line rate with fast reports, then with every window empty a quota of 20 to 59 takes exactly that many packets", true) {
  TopOptions options;
  options.report_interval_us = 20;
  options.desired_buffer = 1 << 20;
  options.timing.ingress = 5 * kUs;  // reserves classified before any report can confirm them
  TopBench bench(harness, result, options);
  for (int bearer = 1; bearer <= MixedLoad::kBearers; ++bearer) bench.add_flow(TopBench::flow(bearer, 1, bearer - 1));
  if (!bench.configure()) return;
  bench.run(100 * kUs);

  // TRAFFIC
  std::mt19937 random(harness.options().seed);
  uint32_t accepted_before = bench.counter(kN3Accepted);
  int packets = mixed_traffic(bench, random);
  if (!bench.run_until([&] { return bench.n3_idle(); }, 200 * kUs, "traffic in")) return;
  uint64_t ended = bench.now();
  if (!all_level(bench, result, 2000 * kUs)) return;
  printf("  traffic   %d packets in %.0f us, CNT16 up by %u, windows empty %.1f us after the last\n", packets,
         double(MixedLoad::kTime) / double(kUs), bench.counter(kN3Accepted) - accepted_before,
         double(bench.now() - ended) / double(kUs));
  bench.run(200 * kUs);

  // QUOTA PROBE
  uint32_t quota = 20 + harness.options().seed * 13 % 40;
  uint32_t probes = quota + MixedLoad::kOver;
  for (int bearer = 1; bearer <= MixedLoad::kBearers; ++bearer) bench.stop_reports(bearer, true);
  bench.run(30 * kUs);
  uint32_t assigned[MixedLoad::kBearers + 1] = {};
  uint64_t frames_before[MixedLoad::kBearers + 1] = {};
  for (int bearer = 1; bearer <= MixedLoad::kBearers; ++bearer) {
    assigned[bearer] = read_bearer(harness, bearer).next_to_assign;
    frames_before[bearer] = bench.new_frames_of(bearer);
  }
  uint32_t refused_before = bench.counter(kQuotaRefused);
  bench.write(kDu1SlotQuota, quota);

  uint32_t owed[MixedLoad::kBearers + 1] = {};
  for (uint32_t i = 0; i < probes; ++i) {
    int bearer = 1 + int(i % MixedLoad::kBearers);
    if (i < quota) {
      bench.send(bearer, MixedLoad::kProbe);
      ++owed[bearer];
    } else {
      bench.send_sdu(bearer, proto::Core::payload(MixedLoad::kProbe, uint64_t(0xC0) << 32 | i), false);
    }
  }
  if (!bench.run_until([&] { return bench.n3_idle(); }, 200 * kUs, "probe packets in")) return;
  bench.run(100 * kUs);

  uint32_t refused = bench.counter(kQuotaRefused) - refused_before;
  uint32_t taken = 0;
  uint64_t sent = 0;
  for (int bearer = 1; bearer <= MixedLoad::kBearers; ++bearer) {
    Positions p = read_bearer(harness, bearer);
    uint32_t took = p.next_to_assign - assigned[bearer];
    uint64_t frames = bench.new_frames_of(bearer) - frames_before[bearer];
    taken += took;
    sent += frames;
    result.expect(p.result == 0 && took == owed[bearer] && frames == owed[bearer],
                  text("bearer %d took %u COUNTs and sent %llu new PDUs of the probe, expected %u (%s)", bearer, took,
                       (unsigned long long)frames, owed[bearer], describe(p).c_str()));
  }
  printf("  quota     a quota of %u took %u of %u packets, CNT23 up by %u, DU 1 got %llu new PDUs\n", quota, taken, probes,
         refused, (unsigned long long)sent);
  result.expect(refused == uint32_t(MixedLoad::kOver),
                text("CNT23 counted %u of the %u packets on a quota of %u with every window of DU 1 empty, expected %d, so "
                     "DU 1 kept %d slots after the traffic",
                     refused, probes, quota, MixedLoad::kOver, int(refused) - MixedLoad::kOver));
  result.expect(taken == quota, text("DU 1 took %u COUNTs on a quota of %u, expected all %u", taken, quota, quota));

  bench.write(kDu1SlotQuota, options.slot_quota);
  for (int bearer = 1; bearer <= MixedLoad::kBearers; ++bearer) {
    bench.stop_reports(bearer, false);
    bench.dus[1]->report_now(bearer);
  }
  bench.finish(3000 * kUs);
}

// FLUSH OF A LOST FRAME WITHOUT A TIMER
// The DU lacks COUNT 5 and holds 6 and 7, so its h stays at 4 until DL
// Flush of COUNT 7 tells it to pass them. Its reports after the flush name
// NR-U SN 5 lost, below window low.

HIRTA_CASE(flush_lost_frame_infinite_timer, "flush of sent COUNTs 4 to 7 with COUNT 5 lost, no discard timer: DL Flush of 7, the 100 packets after it delivered", true) {
  TopBench bench(harness, result, lost_frame_options());
  bench.add_flow(TopBench::flow(1, 1, 0));
  if (!bench.configure()) return;
  bench.run(100 * kUs);
  if (!confirmed_then_lost(bench, result, false)) return;
  uint32_t flush_before = bench.counter(kFlushFrames);
  uint32_t empty_before = bench.counter(kEmptyFrames);

  if (!bench.table(3, 6, 1, {}, 0, "flush of bearer 1")) return;
  uint64_t flushed = bench.now();
  Positions p;
  if (!wait_level(bench, result, 1, p, 200 * kUs)) return;
  result.expect(p.next_new == 8, text("next new %u after the flush, expected 8", p.next_new));

  bench.stop_reports(1, false);
  bench.dus[1]->report_now(1);
  send_spaced(bench, LostFrame::kAfter);
  bench.run(1000 * kUs);
  after_flush_checks(bench, result, flushed);
  result.expect(bench.counter(kFlushFrames) > flush_before, "CNT85 did not count a frame with DL Flush");
  printf("  counters  CNT85 up by %u, CNT88 up by %u\n", bench.counter(kFlushFrames) - flush_before,
         bench.counter(kEmptyFrames) - empty_before);
  bench.finish(3000 * kUs);
}

HIRTA_CASE(freeze_lost_frame_infinite_timer, "DU 1 silent with COUNT 5 lost: frozen, DU flush and thaw, DL Flush of 7, the 100 packets after it delivered", true) {
  TopOptions options = lost_frame_options();
  options.supervision_us = 100;
  TopBench bench(harness, result, options);
  bench.add_flow(TopBench::flow(1, 1, 0));
  bench.add_flow(TopBench::flow(2, 2, 1));
  if (!bench.configure()) return;
  bench.run(100 * kUs);
  if (!confirmed_then_lost(bench, result, true)) return;
  uint64_t silent = bench.now();
  if (!bench.run_until([&] { return (bench.read(kStatus) & (1u << 7)) != 0; }, 1000 * kUs, "DU 1 frozen")) return;
  printf("  freeze    DU 1 frozen %.0f us after it fell silent\n", double(bench.now() - silent) / double(kUs));

  proto::Host h;
  h.flush_du(1);
  h.thaw_du(1);
  h.write(kIrqStatus, 0x1FF);
  if (!bench.host(h)) return;
  uint64_t flushed = bench.now();
  Positions p;
  if (!wait_level(bench, result, 1, p, 200 * kUs)) return;
  result.expect(p.next_new == 8, text("next new %u after the DU flush, expected 8", p.next_new));

  bench.dus[1]->set_silent(false);
  bench.dus[1]->report_now(1);
  for (int i = 0; i < LostFrame::kAfter; ++i) {
    bench.send(1, 200);
    if (i % 10 == 0) bench.send(2, 300);
    bench.run(10 * kUs);
  }
  bench.run(1000 * kUs);
  after_flush_checks(bench, result, flushed);
  result.expect((bench.read(kStatus) & (1u << 7)) == 0, "DU 1 frozen again after the thaw");
  bench.finish(3000 * kUs);
}

// DL FLUSH OWED AFTER AN SDRAM ABORT
// The abort drops every sent COUNT that no report confirmed, so each bearer
// that held one owes its DU a DL Flush of next new - 1 as soon as the ports
// reopen, with no report and no packet to prompt it. Once SDRAM is ready,
// dequeues wait 256 cycles and the scheduler's map a pass of 64, and a frame
// without a PDU needs no slot read, so it goes within a few microseconds.
// The bound is the testbench's 100 us from dequeue to frame end.

HIRTA_CASE(abort_dl_flush_without_reports, "SDRAM down for 400 us with sent COUNTs unconfirmed on four of six bearers and every DU silent: one DL Flush of next new - 1 each within 100 us of SDRAM ready, none for the confirmed bearers", true) {
  TopBench bench(harness, result, owed_flush_options());
  bench.add_flow(TopBench::flow(1, 1, 0));
  proto::Flow flow = TopBench::flow(2, 1, 1, false, true);
  flow.discard_ms = 500;
  bench.add_flow(flow);
  flow = TopBench::flow(3, 2, 2, true, true);
  flow.discard_ms = 1500;
  bench.add_flow(flow);
  bench.add_flow(TopBench::flow(4, 2, 3));
  bench.add_flow(TopBench::flow(5, 3, 4, false));
  flow = TopBench::flow(6, 3, 5, true, false, false);
  flow.discard_ms = 300;
  bench.add_flow(flow);
  if (!bench.configure()) return;
  bench.run(100 * kUs);

  // CONFIRMED TRAFFIC
  for (int round = 0; round < OwedFlush::kConfirmed; ++round) {
    for (auto& [index, f] : bench.flows) bench.send(index, 150 + size_t(index * 40 + round * 13));
    bench.run(10 * kUs);
  }
  if (!bench.run_until([&] { return bench.n3_idle(); }, 200 * kUs, "confirmed packets in")) return;
  if (!bearers_level(bench, result, 500 * kUs)) return;

  // UNCONFIRMED TRAFFIC TO SILENT DUS
  for (int du = 1; du <= 3; ++du) bench.dus[du]->set_silent(true);
  bench.run(10 * kUs);
  uint32_t frames_in[4] = {}, reports[4] = {};
  for (int du = 1; du <= 3; ++du) {
    frames_in[du] = bench.counter(kDuFramesIn + du);
    reports[du] = bench.counter(kValidReports + du - 1);
  }
  std::map<int, uint64_t> sent_before;
  for (auto& [index, f] : bench.flows) sent_before[index] = bench.new_frames_of(index);
  for (int round = 0; round < OwedFlush::kUnconfirmed; ++round)
    for (auto& [index, f] : bench.flows)
      if (OwedFlush::owes(index)) bench.send(index, 300 + size_t(index * 20 + round * 7));
  auto all_sent = [&] {
    for (auto& [index, f] : bench.flows)
      if (OwedFlush::owes(index) && bench.new_frames_of(index) < sent_before[index] + OwedFlush::kUnconfirmed) return false;
    return true;
  };
  if (!bench.run_until(all_sent, 300 * kUs, "unconfirmed PDUs sent")) return;
  bench.run(30 * kUs);

  std::map<int, uint32_t> flush_sn;
  for (auto& [index, f] : bench.flows) {
    Positions p = read_bearer(harness, index);
    uint32_t unconfirmed = OwedFlush::owes(index) ? OwedFlush::kUnconfirmed : 0;
    result.expect(p.result == 0 && p.next_new - p.window_low == unconfirmed && p.next_to_assign == p.next_new,
                  text("bearer %d holds %s before the abort, expected %u sent and unconfirmed", index, describe(p).c_str(),
                       unconfirmed));
    uint32_t last = 0;
    for (const DuFrame& d : bench.history(index))
      if (d.has_pdu && !d.retx) last = d.pdcp_sn;
    flush_sn[index] = last;
  }
  uint32_t flush_before[4] = {}, empty_before[4] = {};
  for (int du = 1; du <= 3; ++du) {
    flush_before[du] = bench.counter(kFlushFrames + du - 1);
    empty_before[du] = bench.counter(kEmptyFrames + du - 1);
  }

  // SDRAM DOWN AND BACK
  bench.write(kSoftReset, 1u << 8);
  uint64_t aborted = bench.now();
  for (auto& [index, f] : bench.flows) bench.restart_bearer(index);
  bench.run(2 * kUs);
  result.expect(bench.read(kStatus) & (1u << 6), "STATUS does not show SDRAM down during its reset");
  bench.run(aborted + OwedFlush::kDown - bench.now());
  bench.write(kSoftReset, 0);
  uint64_t released = bench.now();
  if (!bench.run_until([&] { return (bench.read(kStatus) & (1u << 5)) != 0; }, 1000 * kUs, "SDRAM ready after the release"))
    return;
  uint64_t ready = bench.now();
  bench.run(ready + OwedFlush::kWatch - bench.now());
  printf("  sdram     down for %.1f us, ready %.1f us after the release\n", double(released - aborted) / double(kUs),
         double(ready - released) / double(kUs));

  // ONE DL FLUSH PER OWING BEARER
  uint32_t owed[4] = {};
  for (auto& [index, f] : bench.flows) {
    int flushes = 0, frames = 0;
    const DuFrame* first = nullptr;
    for (const DuFrame& d : bench.history(index)) {
      if (d.time < aborted) continue;
      ++frames;
      if (!d.flush) continue;
      ++flushes;
      if (!first) first = &d;
      result.expect(d.flush_sn == flush_sn[index], text("bearer %d: DL Flush names SN %u, expected %u (next new - 1)", index,
                                                        d.flush_sn, flush_sn[index]));
    }
    if (!OwedFlush::owes(index)) {
      printf("  bearer %d  DU %d, all confirmed: %d frames after the abort\n", index, f.du, frames);
      result.expect(frames == 0, text("bearer %d: %d frames after the abort with every sent COUNT confirmed, expected none",
                                      index, frames));
      continue;
    }
    ++owed[f.du];
    if (first)
      printf("  bearer %d  DU %d, owes SN %u: %d frames, %d with DL Flush, the first %+.2f us from SDRAM ready%s\n", index,
             f.du, flush_sn[index], frames, flushes, (double(first->time) - double(ready)) / double(kUs),
             first->has_pdu ? " with a PDU" : "");
    else
      printf("  bearer %d  DU %d, owes SN %u: %d frames, no DL Flush\n", index, f.du, flush_sn[index], frames);
    result.expect(flushes == 1 && frames == 1,
                  text("bearer %d: %d frames, %d with DL Flush, in the %.0f us after SDRAM ready with no report sent, "
                       "expected exactly one DL Flush of SN %u",
                       index, frames, flushes, double(OwedFlush::kWatch) / double(kUs), flush_sn[index]));
    if (first)
      result.expect(first->time <= ready + OwedFlush::kBound && !first->has_pdu,
                    text("bearer %d: the DL Flush frame ended %.1f us after SDRAM ready%s, expected a frame without a PDU "
                         "within %.0f us",
                         index, (double(first->time) - double(ready)) / double(kUs), first->has_pdu ? " with a PDU" : "",
                         double(OwedFlush::kBound) / double(kUs)));
  }

  // COUNTERS AND SILENCE
  for (int du = 1; du <= 3; ++du) {
    uint32_t flushes = bench.counter(kFlushFrames + du - 1) - flush_before[du];
    uint32_t empty = bench.counter(kEmptyFrames + du - 1) - empty_before[du];
    uint32_t heard = bench.counter(kDuFramesIn + du) - frames_in[du];
    uint32_t valid = bench.counter(kValidReports + du - 1) - reports[du];
    printf("  DU %d      CNT%d up by %u, CNT%d up by %u, frames received %u, valid reports %u\n", du, kFlushFrames + du - 1,
           flushes, kEmptyFrames + du - 1, empty, heard, valid);
    result.expect(flushes == owed[du] && empty == owed[du],
                  text("DU %d: CNT%d up by %u and CNT%d up by %u after the abort, expected %u each", du, kFlushFrames + du - 1,
                       flushes, kEmptyFrames + du - 1, empty, owed[du]));
    result.expect(heard == 0 && valid == 0, text("DU %d sent %u frames (%u valid reports) while silent", du, heard, valid));
  }
  result.expect(bench.read(kIrqStatus) & (1u << 3), "IRQ_STATUS.SDRAM down not set");
  bench.write(kIrqStatus, 1u << 3);

  // REPORTS AND TRAFFIC AGAIN
  for (int du = 1; du <= 3; ++du) bench.dus[du]->set_silent(false);
  for (auto& [index, f] : bench.flows) bench.dus[f.du]->report_now(index);
  bench.run(50 * kUs);
  for (int round = 0; round < 4; ++round)
    for (auto& [index, f] : bench.flows) bench.send(index, 200 + size_t(index * 30 + round * 11));
  bench.finish(3000 * kUs);
}

// T-PDU OVER THE SDU LIMIT
// Untagged N3 frames of 1,519 to 1,522 bytes with FCS, each a valid G-PDU
// for bearer 1 whose T-PDU is 1,457 to 1,460 bytes, between two of 1,456.

HIRTA_CASE(n3_tpdu_over_limit, "G-PDUs with a T-PDU of 1,457 to 1,460 bytes dropped in CNT19 with no COUNT, 1,456 bytes taken", true) {
  TopBench bench(harness, result);
  bench.add_flow(TopBench::flow(1, 1, 0));
  if (!bench.configure()) return;
  bench.run(100 * kUs);
  uint32_t accepted_before = bench.counter(kN3Accepted);
  uint32_t malformed_before = bench.counter(kN3Malformed);

  bench.send(1, 1456);
  for (size_t bytes = 1457; bytes <= 1460; ++bytes)
    bench.send_sdu(1, proto::Core::payload(bytes, uint64_t(0xB0) << 32 | bytes), false);
  bench.send(1, 1456);
  if (!bench.run_until([&] { return bench.n3_idle(); }, 200 * kUs, "N3 frames in")) return;
  bench.run(100 * kUs);

  uint32_t accepted = bench.counter(kN3Accepted) - accepted_before;
  uint32_t malformed = bench.counter(kN3Malformed) - malformed_before;
  Positions p = read_bearer(harness, 1);
  size_t largest = 0;
  for (const DuFrame& f : bench.history(1)) largest = std::max(largest, f.pdu_bytes);
  printf("  n3        CNT16 up by %u, CNT19 up by %u, %llu frames of bearer 1, largest PDU %zu bytes, %s\n", accepted,
         malformed, (unsigned long long)bench.frames_of(1), largest, describe(p).c_str());
  result.expect(malformed == 4, text("CNT19 up by %u for the four over-long T-PDUs, expected 4", malformed));
  result.expect(accepted == 2, text("CNT16 up by %u, expected 2 (the 1,456-byte T-PDUs)", accepted));
  result.expect(p.result == 0 && p.next_to_assign == 2, text("bearer 1 took %u COUNTs, expected 2", p.next_to_assign));
  result.expect(bench.frames_of(1) == 2, text("bearer 1 sent %llu frames, expected 2", (unsigned long long)bench.frames_of(1)));
  bench.finish(2000 * kUs);
}

}  // namespace hirta
