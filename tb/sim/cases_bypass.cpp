#include <algorithm>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "bench_top.h"
#include "slot_watch.h"

namespace hirta {

using namespace octets;

namespace {

constexpr uint16_t kSoftReset = 0x002;
constexpr uint16_t kStatus = 0x003;
constexpr uint16_t kIrqStatus = 0x004;
constexpr uint64_t kNs = 1000;
constexpr uint64_t kSymbol = 8000;            // ps per byte at 1 Gb/s
constexpr uint64_t kWriteEnd = 310 * kNs;     // CS_N rises after a one-word write started on an idle host
constexpr size_t kFullSdu = 1456;             // of a 1,518-byte N3 frame
constexpr size_t kWireExtra = 20;             // preamble and gap

constexpr int kMacDropN3 = 8;
constexpr int kCommitted = 26;
constexpr int kDiscarded = 27;

double us(uint64_t ps) { return double(ps) / double(kUs); }

std::string at(uint64_t ps)
{
  char text[32];
  snprintf(text, sizeof text, "%.3f us", us(ps));
  return text;
}

// PDU TRACE
// SDUs queued through the trace are numbered per bearer in the order they
// go out on the N3 PHY, and the PHY gives each one's last byte in. Every DU
// frame is kept with its first preamble byte and its end on TXD, its COUNT
// taken from the PDCP SN as the latest COUNT the bearer can have used. A
// frame without a PDU carries DL Flush alone and has no COUNT.
struct Seen {
  int du = 0, bearer = -1;
  uint32_t count = 0, nru_sn = 0;
  bool retx = false, cut = false, has_pdu = true;
  uint64_t start = 0, end = 0;
  Bytes pdu;
};

class Trace {
 public:
  explicit Trace(TopBench& bench) : bench_(bench)
  {
    RgmiiPhy& n3 = bench.harness_.phy(0);
    previous_ = n3.on_sent;
    n3.on_sent = [this](int port, uint64_t tag, uint64_t when) {
      if (!queued_.empty()) {
        auto [bearer, index] = queued_.front();
        queued_.pop_front();
        in_[{bearer, index}] = when;
      }
      if (previous_) previous_(port, tag, when);
    };
    for (int port = 1; port <= 3; ++port)
      bench.harness_.phy(port).on_tx_start = [this](int p, uint64_t when) {
        start_[p] = when;
        if (on_start) on_start(p, when);
      };
    bench.on_du_frame = [this](int du, const Bytes& frame) { frame_out(du, frame); };
  }

  ~Trace()
  {
    bench_.harness_.phy(0).on_sent = previous_;
    for (int port = 1; port <= 3; ++port) bench_.harness_.phy(port).on_tx_start = nullptr;
    bench_.on_du_frame = nullptr;
  }

  // Returns the SDU's index among the bearer's SDUs, which is its COUNT less
  // the first COUNT as long as nothing was refused, flushed or aborted.
  uint64_t send(int bearer, size_t sdu, bool optional = false)
  {
    uint64_t index = sent_[bearer]++;
    queued_.push_back({bearer, index});
    if (optional) bench_.send_optional(bearer, sdu);
    else bench_.send(bearer, sdu);
    return index;
  }

  // Last byte in of a 1,518-byte or shorter frame queued now behind what the PHY holds.
  uint64_t planned_end(size_t frame_bytes) const
  {
    return bench_.now() + uint64_t(bench_.harness_.phy(0).queued_bytes() + 8 + frame_bytes) * kSymbol;
  }

  uint64_t in(int bearer, uint64_t index) const
  {
    auto it = in_.find({bearer, index});
    return it == in_.end() ? 0 : it->second;
  }
  uint32_t count_of(int bearer, uint64_t index) const { return bench_.flows.at(bearer).first_count + uint32_t(index); }

  const Seen* first(int bearer, uint32_t count) const
  {
    for (const Seen& s : frames_)
      if (s.bearer == bearer && s.has_pdu && s.count == count && !s.retx && !s.cut) return &s;
    return nullptr;
  }
  const Seen* resend(int bearer, uint32_t count, uint64_t after = 0) const
  {
    for (const Seen& s : frames_)
      if (s.bearer == bearer && s.has_pdu && s.count == count && s.retx && !s.cut && s.end > after) return &s;
    return nullptr;
  }
  const std::vector<Seen>& frames() const { return frames_; }
  size_t frames_of(int bearer, uint64_t since = 0) const
  {
    return size_t(std::count_if(frames_.begin(), frames_.end(),
                                [&](const Seen& s) { return s.bearer == bearer && s.has_pdu && s.end > since; }));
  }
  bool every_bearer_since(uint64_t since) const
  {
    for (auto& [index, flow] : bench_.flows)
      if (!frames_of(index, since)) return false;
    return true;
  }

  std::function<void(int port, uint64_t when)> on_start;
  std::function<void(const Seen&)> on_frame;

 private:
  void frame_out(int du, const Bytes& frame)
  {
    Seen s;
    s.du = du;
    s.start = start_[du];
    s.end = bench_.now();
    if (frame.size() < wire::kDuHeaderBytes) {
      frames_.push_back(s);
      return;
    }
    s.cut = size_t(get16(&frame[16])) + 14 > frame.size();
    uint32_t teid = get32(&frame[46]);
    for (auto& [index, flow] : bench_.flows)
      if (flow.du_teid == teid && flow.du == du) s.bearer = index;
    s.retx = frame[56] & 1;
    s.nru_sn = get24(&frame[57]);

    // the PDU follows the DL discard SN when DL Flush is set
    wire::DlUserDataFrame parsed = wire::parse_du_frame(frame);
    size_t at = parsed.ok ? parsed.pdu_at : wire::kDuHeaderBytes;
    s.has_pdu = frame.size() > at;
    s.pdu.assign(frame.begin() + long(std::min(at, frame.size())), frame.end());
    auto flow = bench_.flows.find(s.bearer);
    if (flow != bench_.flows.end() && s.pdu.size() >= (flow->second.sn18 ? 3u : 2u)) {
      const proto::Flow& f = flow->second;
      uint32_t sn = f.sn18 ? ((s.pdu[0] & 3u) << 16 | get16(&s.pdu[1])) : ((s.pdu[0] & 15u) << 8 | s.pdu[1]);
      uint32_t modulus = f.sn18 ? 1u << 18 : 1u << 12;
      uint32_t top = f.first_count + uint32_t(sent_[s.bearer]) - 1;
      s.count = top - ((top - sn) & (modulus - 1));
    }
    frames_.push_back(s);
    if (on_frame) on_frame(s);
  }

  TopBench& bench_;
  RgmiiPhy::SentHandler previous_;
  std::deque<std::pair<int, uint64_t>> queued_;
  std::map<std::pair<int, uint64_t>, uint64_t> in_;
  std::map<int, uint64_t> sent_;
  uint64_t start_[4] = {0, 0, 0, 0};
  std::vector<Seen> frames_;
};

// A PDU went out through the bypass when the SDRAM read nothing of its slot
// before its first frame had ended.
bool bypassed(const SlotWatch& slots, const Seen& frame)
{
  for (const SlotAccess& a : slots.reads_of(frame.bearer, frame.count))
    if (a.time < frame.end) return false;
  return true;
}

// The DU grants `bytes` from its h in a report sent at the next tick and in
// its later reports.
void grant(TopBench& bench, int bearer, uint32_t bytes)
{
  proto::Du& du = *bench.dus[bench.flows.at(bearer).du];
  du.set_desired_buffer(bearer, bytes);
  du.report_now(bearer);
}

bool configure_flows(TopBench& bench, std::initializer_list<proto::Flow> flows)
{
  for (const proto::Flow& flow : flows) bench.add_flow(flow);
  return bench.configure();
}

// SDRAM ABORT
// The SDRAM controller is reset and the host writes SOFT_RESET bit 8, timed
// so that the write ends at `edge`. The value returned is set to the time
// the write ended once it has.
std::shared_ptr<uint64_t> abort_sdram(TopBench& bench, uint64_t edge)
{
  Harness& harness = bench.harness_;
  auto written = std::make_shared<uint64_t>(0);
  harness.schedule(edge - kWriteEnd, [&harness, &bench, written] {
    harness.sdram().controller_reset();
    harness.qspi().write(kSoftReset, {1u << 8}, [&harness, &bench, written] {
      *written = harness.now();
      bench.model.write(Time(*written), kSoftReset, 1u << 8);
    });
  });
  return written;
}

bool release_sdram(TopBench& bench)
{
  bench.write(kSoftReset, 0);
  proto::Host h;
  h.wait_sdram_ready();
  return bench.host(h);
}

// After 20 us IRQ_STATUS must show SDRAM down. The bit is cleared and every
// bearer restarts at the DU side.
void clear_sdram_down(TopBench& bench, CaseResult& result)
{
  bench.run(20 * kUs);
  result.expect(bench.read(kIrqStatus) & (1u << 3), "IRQ_STATUS.SDRAM down not set");
  bench.write(kIrqStatus, 1u << 3);
  bench.cut_frames_allowed = false;
  for (auto& [index, f] : bench.flows) bench.restart_bearer(index);
}

void check_ports(Harness& harness, CaseResult& result, bool print = true)
{
  for (int port = 1; port <= 3; ++port) {
    if (print)
      printf("  DU %d      frames with TX_ER %llu, broken %llu\n", port, (unsigned long long)harness.phy(port).error_frames,
             (unsigned long long)harness.phy(port).bad_frames);
    result.expect(harness.phy(port).error_frames == 0 && harness.phy(port).bad_frames == 0,
                  "DU " + std::to_string(port) + " sent a frame with TX_ER or a bad FCS");
  }
}

// Last byte in to first byte out, with the count over the bypass bound.
struct Spread {
  size_t count = 0, over_bound = 0;
  uint64_t low = ~0ull, high = 0;
  double sum = 0;
  void add(uint64_t value)
  {
    ++count;
    over_bound += value > kLatencyBound;
    low = std::min(low, value);
    high = std::max(high, value);
    sum += double(value);
  }
  void print(const std::string& label) const
  {
    if (!count) {
      printf("  %-36s none\n", label.c_str());
      return;
    }
    printf("  %-36s %4zu  min %6.2f us  mean %6.2f us  max %6.2f us, %zu over the %.1f us bound\n", label.c_str(), count,
           us(low), sum / double(count) / 1e6, us(high), over_bound, us(kLatencyBound));
  }
};

// Checks one PDU that should have gone through the bypass: out once, no slot
// read before its frame ended, within 20 us of its last byte in, and within
// the specification's bound when it carries a whole 1,456-byte SDU. The bound
// is derived for that size only, so shorter PDUs are counted against it but
// not failed.
bool check_bypass(TopBench& bench, const Trace& trace, const SlotWatch& slots, int bearer, uint64_t index,
                  Spread& latency)
{
  uint32_t count = trace.count_of(bearer, index);
  std::string who = "bearer " + std::to_string(bearer) + " COUNT " + std::to_string(count);
  const Seen* frame = trace.first(bearer, count);
  uint64_t in = trace.in(bearer, index);
  if (!frame || !in) {
    bench.fail(who + ": no frame");
    return false;
  }
  uint64_t span = frame->start - in;
  latency.add(span);
  bool ok = true;
  if (!bypassed(slots, *frame)) {
    bench.fail(who + ": its slot was read before its frame ended at " + at(frame->end) + ", not sent through the bypass");
    ok = false;
  }
  if (span > kLatencyLimit) {
    bench.fail(who + ": " + at(span) + " from last byte in to first byte out, over 20 us");
    ok = false;
  } else if (span > kLatencyBound && frame->pdu.size() >= kFullSdu) {
    bench.fail(who + ": " + at(span) + " from last byte in to first byte out, over the specification's bound of " +
               at(kLatencyBound));
    ok = false;
  }
  return ok;
}

}  // namespace

// IDLE-PORT BYPASS FROM THE PINS
// A PDU for an idle port whose bearer has credit and nothing else to send
// goes out while it is written, so the SDRAM reads nothing of its slot
// before its frame. Each bearer's first frame is lost at the DU. The next
// PDU shows the gap, the DU reports it, and the resend must read the slot
// and carry the same bytes as the first frame.
HIRTA_CASE(bypass_idle_port_resend, "PDUs to idle ports go out without a slot read; a lost one is resent from SDRAM with the same bytes", false) {
  TopOptions options;
  options.report_interval_us = 100;
  TopBench bench(harness, result, options);
  if (!configure_flows(bench, {TopBench::flow(1, 1, 1), TopBench::flow(2, 2, 2, true, true, false),
                               TopBench::flow(3, 3, 3, true, false, false)}))
    return;
  SlotWatch slots(harness);
  Trace trace(bench);
  bench.run(50 * kUs);

  Spread latency;
  const size_t sizes[] = {kFullSdu, 333, 1};
  for (int bearer = 1; bearer <= 3; ++bearer) {
    int du = bench.flows.at(bearer).du;
    bench.dus[du]->lose_nru_sn(bearer, 0);
    for (uint64_t index = 0; index < 3; ++index) {
      uint32_t count = trace.count_of(bearer, index);
      trace.send(bearer, sizes[index]);
      if (!bench.run_until([&] { return trace.first(bearer, count) != nullptr; }, 100 * kUs,
                           "bearer " + std::to_string(bearer) + " COUNT " + std::to_string(count) + " out"))
        return;
      check_bypass(bench, trace, slots, bearer, index, latency);

      // the resend of the lost first frame, named by the DU's next report
      if (index == 1) {
        uint32_t lost = trace.count_of(bearer, 0);
        if (!bench.run_until([&] { return trace.resend(bearer, lost) != nullptr; }, 400 * kUs,
                             "resend of bearer " + std::to_string(bearer) + " COUNT " + std::to_string(lost)))
          return;
        const Seen* first = trace.first(bearer, lost);
        const Seen* again = trace.resend(bearer, lost);
        size_t words = 0, reads = 0;
        for (const SlotAccess& a : slots.reads_of(bearer, lost))
          if (a.time > first->end && a.time < again->end) {
            words += size_t(a.words);
            ++reads;
          }
        printf("  bearer %d  COUNT %u sent at %.3f us (lost at the DU), resent at %.3f us after %zu slot reads of %zu words\n",
               bearer, lost, us(first->start), us(again->start), reads, words);
        result.expect(words >= (first->pdu.size() + 3) / 4, "bearer " + std::to_string(bearer) + ": the resend read " +
                                                               std::to_string(words) + " words of a " +
                                                               std::to_string(first->pdu.size()) + "-byte PDU from SDRAM");
        result.expect(again->pdu == first->pdu, "bearer " + std::to_string(bearer) +
                                                    ": the resend's PDU differs from the first frame's");
      }
      bench.run(30 * kUs);
    }
  }
  latency.print("bypassed PDUs, last byte in to out");
  bench.finish();
}

// Two bearers on two idle ports, their N3 frames back to back: both go out
// through the bypass, the second while the first may still be ciphered.
HIRTA_CASE(bypass_two_bearers_back_to_back, "back-to-back PDUs of two or three bearers to idle ports all go out through the bypass", false) {
  TopBench bench(harness, result);
  if (!configure_flows(bench, {TopBench::flow(1, 1, 1), TopBench::flow(2, 2, 2, true, true),
                               TopBench::flow(3, 3, 3, false, false, false)}))
    return;
  SlotWatch slots(harness);
  Trace trace(bench);
  bench.run(50 * kUs);

  struct Round {
    std::vector<std::pair<int, size_t>> frames;  // bearer, N3 frame bytes
  };
  const std::vector<Round> rounds = {
      {{{1, 1518}, {2, 1518}}}, {{{2, 1518}, {3, 1518}}}, {{{3, 1518}, {1, 1518}}}, {{{1, 1518}, {3, 64}}},
      {{{2, 64}, {1, 1518}}},   {{{3, 64}, {2, 64}}},     {{{1, 594}, {2, 1518}}},  {{{1, 1518}, {2, 1518}, {3, 1518}}},
      {{{3, 64}, {2, 594}, {1, 1518}}}};
  Spread first, later;
  for (int repeat = 0; repeat < 3; ++repeat)
    for (const Round& round : rounds) {
      std::vector<std::pair<int, uint64_t>> sent;
      for (auto [bearer, frame] : round.frames) sent.push_back({bearer, trace.send(bearer, bench.core.sdu_for_frame(frame))});
      std::string what = "round of " + std::to_string(round.frames.size()) + " PDUs out";
      if (!bench.run_until([&] {
            for (auto [bearer, index] : sent)
              if (!trace.first(bearer, trace.count_of(bearer, index))) return false;
            return true;
          }, 200 * kUs, what))
        return;
      for (size_t i = 0; i < sent.size(); ++i)
        check_bypass(bench, trace, slots, sent[i].first, sent[i].second, i == 0 ? first : later);
      bench.run(40 * kUs);
    }
  first.print("first PDU of a round");
  later.print("PDUs behind it");
  bench.finish();
}

// A PDU whose port is busy, or whose bearer still has PDUs to send, takes
// the SDRAM path and keeps its bearer's order:
//   a) bearer 1 holds six PDUs without credit on an idle port, a seventh
//      arrives, then credit: all seven in COUNT order, each read from SDRAM;
//   b) two PDUs of bearer 1 back to back: the first through the bypass, the
//      second from SDRAM because the first keeps the port busy;
//   c) DU 2 sends a backlog of bearer 2 when bearer 3 of DU 2, empty and
//      with credit, gets a PDU, and bearer 4 of idle DU 3 one too: bearer
//      3's goes from SDRAM, bearer 4's through the bypass, bearer 2's new
//      one after its backlog.
HIRTA_CASE(bypass_busy_port_in_order, "PDUs for a busy port or a bearer with PDUs left go from SDRAM in COUNT order, the idle port's through the bypass", false) {
  TopOptions options;
  options.report_interval_us = 100;
  TopBench bench(harness, result, options);
  if (!configure_flows(bench, {TopBench::flow(1, 1, 1), TopBench::flow(2, 2, 2), TopBench::flow(3, 2, 3, true, true),
                               TopBench::flow(4, 3, 4)}))
    return;
  SlotWatch slots(harness);
  Trace trace(bench);
  bench.run(50 * kUs);

  auto from_sdram = [&](int bearer, uint64_t index) {
    uint32_t count = trace.count_of(bearer, index);
    const Seen* f = trace.first(bearer, count);
    std::string who = "bearer " + std::to_string(bearer) + " COUNT " + std::to_string(count);
    if (!f) {
      bench.fail(who + ": no frame");
      return;
    }
    if (bypassed(slots, *f)) bench.fail(who + ": went out with no slot read although it had to wait");
  };
  auto in_order = [&](int bearer, uint32_t from, uint32_t to) {
    std::vector<uint32_t> order;
    for (const Seen& s : trace.frames())
      if (s.bearer == bearer && !s.retx && s.count >= from && s.count <= to) order.push_back(s.count);
    bool ok = order.size() == to - from + 1;
    for (size_t i = 0; ok && i < order.size(); ++i) ok = order[i] == from + i;
    if (!ok) bench.fail("bearer " + std::to_string(bearer) + ": COUNTs " + std::to_string(from) + " to " +
                        std::to_string(to) + " not sent once each in order");
  };
  Spread latency;

  // A: PDUS LEFT ON AN IDLE PORT
  grant(bench, 1, 0);
  bench.run(20 * kUs);
  for (int i = 0; i < 6; ++i) trace.send(1, 500 + size_t(i) * 100);
  bench.run(100 * kUs);
  trace.send(1, 1000);
  bench.run(60 * kUs);
  result.expect(trace.frames_of(1) == 0, "bearer 1 sent before its credit");
  grant(bench, 1, 64 * 1024);
  if (!bench.run_until([&] { return trace.frames_of(1) >= 7; }, 300 * kUs, "bearer 1 backlog out")) return;
  in_order(1, 0, 6);
  for (uint64_t index = 0; index < 7; ++index) from_sdram(1, index);

  // B: TWO PDUS OF ONE BEARER BACK TO BACK
  bench.run(40 * kUs);
  uint64_t a = trace.send(1, kFullSdu);
  uint64_t b = trace.send(1, 200);
  if (!bench.run_until([&] { return trace.first(1, trace.count_of(1, b)) != nullptr; }, 200 * kUs, "bearer 1 pair out"))
    return;
  check_bypass(bench, trace, slots, 1, a, latency);
  from_sdram(1, b);
  in_order(1, 0, trace.count_of(1, b));

  // C: A BUSY PORT NEXT TO AN IDLE ONE
  bench.run(40 * kUs);
  grant(bench, 2, 0);
  bench.run(20 * kUs);
  for (int i = 0; i < 10; ++i) trace.send(2, kFullSdu);
  if (!bench.run_until([&] { return bench.n3_idle(); }, 300 * kUs, "DU 2 backlog in")) return;
  bench.run(20 * kUs);
  grant(bench, 2, 1024 * 1024);
  if (!bench.run_until([&] { return trace.frames_of(2) >= 2; }, 100 * kUs, "DU 2 busy")) return;
  uint64_t busy_since = bench.now();
  uint64_t late = trace.send(2, 300);
  uint64_t other = trace.send(3, 800);
  uint64_t idle = trace.send(4, kFullSdu);
  if (!bench.run_until([&] {
        return trace.first(2, trace.count_of(2, late)) && trace.first(3, trace.count_of(3, other)) &&
               trace.first(4, trace.count_of(4, idle));
      }, 400 * kUs, "DU 2 and DU 3 PDUs out"))
    return;
  from_sdram(3, other);
  from_sdram(2, late);
  in_order(2, 0, trace.count_of(2, late));
  check_bypass(bench, trace, slots, 4, idle, latency);
  const Seen* behind = trace.first(3, trace.count_of(3, other));
  printf("  busy DU 2 bearer 3's PDU out %.2f us after the port got busy, %zu frames of bearer 2 before it\n",
         us(behind->start - busy_since), size_t(std::count_if(trace.frames().begin(), trace.frames().end(), [&](const Seen& s) {
           return s.bearer == 2 && s.end <= behind->start;
         })));
  latency.print("bypassed PDUs, last byte in to out");
  bench.finish();
}

// SDRAM ABORT WHILE A BYPASSED PDU IS CIPHERED
// A 1,518-byte N3 frame for an idle port, then the SDRAM controller's reset
// with its CS_N edge 0.3 to 7.5 us after the frame's last byte, so the
// abort meets the PDU while the builder streams it into the bypass FIFO and
// the SDRAM. The other two DUs each hold three PDUs of their second bearer
// without credit and get it 3 us before the probe's last byte, so they are
// reading slots and sending when the abort comes. Each port may show the one
// cut-short frame of the abort, whose lengths no longer match; every other
// frame must be whole, with no TX_ER, and traffic must flow again once the
// SDRAM is back.
HIRTA_CASE(bypass_sdram_abort_mid_cipher, "SDRAM abort while a bypassed PDU is ciphered: at most the one cut-short frame per port, no TX_ER, traffic resumes", false) {
  TopBench bench(harness, result);
  for (int du = 1; du <= 3; ++du) {
    bench.add_flow(TopBench::flow(du, du, du, true, du == 2, du != 3));
    bench.add_flow(TopBench::flow(du + 3, du, du + 3, du != 1, du == 3));
  }
  if (!bench.configure()) return;
  SlotWatch slots(harness);
  Trace trace(bench);
  for (int bearer = 4; bearer <= 6; ++bearer) grant(bench, bearer, 0);
  bench.run(50 * kUs);

  const double offsets[] = {0.3, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 6.6, 7.5};
  struct Outcome {
    int whole = 0, cut = 0, none = 0;
  };
  std::map<int, Outcome> outcomes;
  int cut_elsewhere = 0, busy_elsewhere = 0;
  uint32_t discarded = bench.counter(kDiscarded);
  for (size_t trial = 0; trial < 3 * std::size(offsets) && !bench.failed(); ++trial) {
    int du = 1 + int(trial % 3);
    double offset = offsets[trial / 3];
    std::vector<int> others;
    for (int other = 1; other <= 3; ++other)
      if (other != du) others.push_back(other + 3);

    // BACKLOG OF THE OTHER PORTS
    for (int bearer : others)
      for (int i = 0; i < 3; ++i) trace.send(bearer, kFullSdu, true);
    if (!bench.run_until([&] { return bench.n3_idle(); }, 200 * kUs, "backlog in")) return;
    bench.run(20 * kUs);
    uint64_t begin = bench.now();

    // PROBE, CREDIT FOR THE OTHERS, RESET WRITE
    uint64_t end = trace.planned_end(1518);
    trace.send(du, kFullSdu, true);
    bench.cut_frames_allowed = true;
    // Credit goes 8 us ahead, so the other ports' slot reads have begun
    // even for the earliest reset.
    harness.schedule(end - 8 * kUs, [&bench, others] {
      for (int bearer : others) grant(bench, bearer, 1024 * 1024);
    });
    std::shared_ptr<uint64_t> written = abort_sdram(bench, end + uint64_t(offset * double(kUs)));
    if (!bench.run_until([&] { return *written != 0; }, 200 * kUs, "SDRAM reset write")) return;
    bool busy = false;
    for (const SlotAccess& a : slots.log())
      busy |= !a.write && a.time > begin && std::count(others.begin(), others.end(), a.bearer) > 0;
    busy_elsewhere += busy;
    for (int bearer : others) grant(bench, bearer, 0);
    bench.run(20 * kUs);
    result.expect(bench.read(kStatus) & (1u << 6), "STATUS does not show SDRAM down");
    if (!release_sdram(bench)) return;
    clear_sdram_down(bench, result);

    // WHAT THE PORTS SENT
    int cut[4] = {0, 0, 0, 0};
    int probe = -1;
    for (size_t i = 0; i < trace.frames().size(); ++i) {
      const Seen& s = trace.frames()[i];
      if (s.end <= begin) continue;
      cut[s.du] += s.cut;
      if (s.du == du && s.has_pdu) probe = int(i);
    }
    Outcome& o = outcomes[int(trial / 3)];
    if (probe < 0) ++o.none;
    else if (trace.frames()[size_t(probe)].cut) ++o.cut;
    else {
      ++o.whole;
      if (!bypassed(slots, trace.frames()[size_t(probe)]))
        bench.fail("trial " + std::to_string(trial) + ": the probe's slot was read before its frame, not sent through the bypass");
    }
    for (int port = 1; port <= 3; ++port) {
      if (cut[port] > 1)
        bench.fail("trial " + std::to_string(trial) + ": " + std::to_string(cut[port]) + " cut-short frames on DU " +
                   std::to_string(port));
      if (port != du) cut_elsewhere += cut[port];
    }

    // TRAFFIC AGAIN
    for (int bearer = 4; bearer <= 6; ++bearer) grant(bench, bearer, 1024 * 1024);
    bench.run(10 * kUs);
    uint64_t ready = bench.now();
    for (auto& [index, f] : bench.flows) trace.send(index, 200 + size_t(index) * 50);
    if (!bench.run_until([&] { return trace.every_bearer_since(ready); }, 300 * kUs,
                         "every bearer after trial " + std::to_string(trial)))
      return;
    for (int bearer = 4; bearer <= 6; ++bearer) grant(bench, bearer, 0);
    bench.run(30 * kUs);
  }

  printf("  probe     offset of the reset from its last byte in: frames whole, cut short, none\n");
  for (auto& [step, o] : outcomes) printf("  %+5.1f us  %d, %d, %d\n", offsets[step], o.whole, o.cut, o.none);
  uint32_t discarded_now = bench.counter(kDiscarded);
  printf("  others    %d of %zu trials with the other ports reading slots at the abort, %d cut-short frames there; commits discarded %u\n",
         busy_elsewhere, 3 * std::size(offsets), cut_elsewhere, discarded_now - discarded);
  result.expect(busy_elsewhere * 10 >= int(3 * std::size(offsets)) * 9, "the other ports were not reading slots at the abort");
  check_ports(harness, result);
  bench.finish();
}

// SDRAM ABORT ALONE
// N3 at line rate with mixed sizes over six bearers, reports as usual, and
// nothing else: three SDRAM controller resets, each 2 us after the last
// byte of a 1,518-byte frame so that packets are in the builder and their
// commits fail. After each the rings are empty and COUNTs go on from next
// new, so a bearer's first new COUNT must follow the highest it sent before,
// with at most the few dequeued and dropped in between, and every bearer
// must send again.
HIRTA_CASE(sdram_abort_alone_traffic, "SDRAM abort alone in line-rate traffic: failed commits counted, no stuck bearer, COUNTs go on from next new, traffic resumes", false) {
  TopBench bench(harness, result);
  if (!configure_flows(bench, {TopBench::flow(1, 1, 1), TopBench::flow(2, 1, 2, true, true),
                               TopBench::flow(3, 2, 3, false, false, false), TopBench::flow(4, 2, 4, true, true, false),
                               TopBench::flow(5, 3, 5), TopBench::flow(6, 3, 6, false, true)}))
    return;
  Trace trace(bench);

  // A 64-byte frame's SDU is too short to carry its tag, and around an
  // abort the model cannot tell which of two identical PDUs of a bearer
  // took a COUNT, so the smallest frame here is 100 bytes.
  const size_t sizes[] = {100, 200, 594, 1024, 1518};
  size_t position = 0;
  bool feeding = true, optional = false;
  std::function<void()> feed = [&] {
    if (!feeding) return;
    while (harness.phy(0).queued_bytes() < 2200) {
      int bearer = 1 + int(position % 6);
      size_t frame = sizes[(position * 7 + position / 6) % std::size(sizes)];
      ++position;
      trace.send(bearer, bench.core.sdu_for_frame(frame), optional);
    }
    harness.schedule(harness.now() + 2 * kUs, feed);
  };
  feed();
  bench.run(300 * kUs);

  int stuck = 0;
  for (int abort = 0; abort < 3 && !bench.failed(); ++abort) {
    // everything sent from here on may be lost in the abort
    for (auto& [index, f] : bench.flows) bench.mark_floor(index);
    optional = true;
    uint32_t discarded = bench.counter(kDiscarded);

    // a 1,518-byte frame, and the reset 2 us after its last byte
    uint64_t end = trace.planned_end(1518);
    trace.send(1 + abort, kFullSdu, true);
    std::shared_ptr<uint64_t> written = abort_sdram(bench, end + 2 * kUs);
    bench.cut_frames_allowed = true;
    if (!bench.run_until([&] { return *written != 0; }, 200 * kUs, "SDRAM reset write")) return;
    bench.run(2 * kUs);
    result.expect(bench.read(kStatus) & (1u << 6), "STATUS does not show SDRAM down");
    bench.run(20 * kUs);
    if (!release_sdram(bench)) return;
    uint64_t ready = bench.now();

    // highest COUNT each bearer put on the wire up to now
    std::map<int, int64_t> highest;
    for (auto& [index, f] : bench.flows) highest[index] = int64_t(f.first_count) - 1;
    for (const Seen& s : trace.frames())
      if (s.bearer > 0 && s.has_pdu) highest[s.bearer] = std::max<int64_t>(highest[s.bearer], s.count);

    clear_sdram_down(bench, result);
    optional = false;
    uint32_t discarded_now = bench.counter(kDiscarded);
    result.expect(discarded_now > discarded, "abort " + std::to_string(abort) + ": no commit counted as discarded");

    // every bearer sends again, from next new
    bench.run_until([&] { return trace.every_bearer_since(ready); }, 400 * kUs,
                    "every bearer sending after abort " + std::to_string(abort));
    printf("  abort %d   reset at %.3f us, SDRAM ready %.1f us later, %u commits discarded; first COUNT after, less the "
           "highest before:",
           abort, us(*written), us(ready - *written), discarded_now - discarded);
    for (auto& [index, f] : bench.flows) {
      const Seen* next = nullptr;
      for (const Seen& s : trace.frames())
        if (s.bearer == index && s.has_pdu && s.end > ready && !s.retx) {
          next = &s;
          break;
        }
      if (!next) {
        ++stuck;
        printf(" %d: none", index);
        continue;
      }
      int64_t step = int64_t(next->count) - highest[index];
      printf(" %d: %+lld", index, (long long)step);
      if (step < 1 || step > 16)
        bench.fail("abort " + std::to_string(abort) + ": bearer " + std::to_string(index) + " went on with COUNT " +
                   std::to_string(next->count) + " after " + std::to_string(highest[index]));
    }
    printf("\n");
    bench.run(200 * kUs);
  }
  feeding = false;
  result.expect(stuck == 0, std::to_string(stuck) + " bearers sent nothing after an abort");
  check_ports(harness, result, false);
  bench.finish(3000 * kUs);
}

// NO UNDERRUN UNDER THE WORST MIX
// 24 bearers, eight per DU, take N3 at line rate in 1,518-byte frames. With
// no credit for 8 ms about 215 PDUs of each DU pile up in SDRAM. Then:
//   restarts: 100 rounds, each started once all three ports are idle, in
//     which one bearer of each DU gets credit for one PDU in reports that
//     land together, so all three ports restart from idle at once;
//   backlog: every bearer gets 1 MB and reports every 100 us, all in phase,
//     so the three ports send back to back and the reports come in bursts
//     with trim walks, run-history reads and lost ranges on port 0.
// The DUs lose 3% of the frames singly and start bursts of two to four.
HIRTA_CASE(no_underrun_worst_mix, "three DU ports restarting together, then backlogged, with N3 at line rate, lost ranges, trim walks and refresh: no TX_ER, every frame whole", false) {
  TopOptions options;
  options.report_interval_us = 100;
  options.desired_buffer = 0;
  options.timing.egress = 300 * kUs;
  TopBench bench(harness, result, options);
  const int per_du = 8;
  std::map<int, std::vector<int>> members;
  for (int du = 1; du <= 3; ++du)
    for (int i = 0; i < per_du; ++i) {
      proto::Flow flow;
      flow.bearer = (du - 1) * per_du + i + 1;
      flow.du = du;
      flow.session = flow.bearer;
      flow.sn18 = i % 3 == 2;
      flow.sdap = i % 2 == 0;
      flow.log2_ring = 10;
      flow.key_index = uint16_t(flow.bearer);
      bench.add_flow(flow);
      members[du].push_back(flow.bearer);
    }
  if (!bench.configure()) return;
  SlotWatch slots(harness);
  slots.keep = false;
  Trace trace(bench);
  for (int du = 1; du <= 3; ++du) {
    bench.dus[du]->set_loss_rate(0.03, harness.options().seed * 13 + uint64_t(du));
    bench.dus[du]->set_burst_loss(0.005, 4, harness.options().seed * 17 + uint64_t(du));
  }

  // N3 FEED AND PORT TIMES
  size_t turn = 0;
  uint64_t in_of[4] = {0, 0, 0, 0}, out_new[4] = {0, 0, 0, 0}, resent[4] = {0, 0, 0, 0};
  uint64_t busy[4] = {0, 0, 0, 0}, started[4] = {0, 0, 0, 0};
  bool sending[4] = {false, false, false, false};
  uint64_t starts[4] = {0, 0, 0, 0}, ended[4] = {0, 0, 0, 0};
  std::deque<int> n3_queue;
  bool feeding = true;
  RgmiiPhy& n3 = harness.phy(0);
  RgmiiPhy::SentHandler chained = n3.on_sent;
  n3.on_sent = [&](int port, uint64_t tag, uint64_t when) {
    if (!n3_queue.empty()) {
      ++in_of[n3_queue.front()];
      n3_queue.pop_front();
    }
    if (chained) chained(port, tag, when);
  };
  trace.on_start = [&](int port, uint64_t when) {
    started[port] = when;
    sending[port] = true;
  };
  trace.on_frame = [&](const Seen& s) {
    busy[s.du] += s.end - started[s.du];
    sending[s.du] = false;
    ended[s.du] = s.end;
    (s.retx ? resent : out_new)[s.du]++;
  };
  uint64_t n3_frames = 0;
  std::function<void()> feed = [&] {
    if (!feeding) return;
    while (n3.queued_bytes() < 2200) {
      int bearer = 1 + int(turn++ % (3 * per_du));
      n3_queue.push_back(bench.flows.at(bearer).du);
      trace.send(bearer, kFullSdu);
      ++n3_frames;
    }
    harness.schedule(harness.now() + 2 * kUs, feed);
  };
  auto owed = [&](int du) { return int64_t(in_of[du]) - int64_t(out_new[du]); };

  struct Mark {
    uint64_t time, n3_wire, frames[4], resends[4], busy[4], errors[4], ring, history, slot_reads, slot_writes, refreshes;
    uint64_t ranged;
  };
  auto mark = [&] {
    Mark m;
    m.time = bench.now();
    m.n3_wire = uint64_t(in_of[1] + in_of[2] + in_of[3]) * (1518 + kWireExtra) * kSymbol;
    for (int du = 1; du <= 3; ++du) {
      m.frames[du] = out_new[du];
      m.resends[du] = resent[du];
      m.busy[du] = busy[du] + (sending[du] ? bench.now() - started[du] : 0);
      m.errors[du] = harness.phy(du).error_frames + harness.phy(du).bad_frames;
    }
    SdramModel& s = harness.sdram();
    m.ring = s.ring_accesses;
    m.history = s.history_accesses;
    m.slot_reads = s.slot_reads;
    m.slot_writes = s.slot_writes;
    m.refreshes = s.refreshes;
    m.ranged = 0;
    for (int du = 1; du <= 3; ++du) m.ranged += bench.dus[du]->stats().reports_with_ranges;
    return m;
  };
  auto print = [&](const char* label, const Mark& a, const Mark& b) {
    double seconds = double(b.time - a.time) * 1e-12;
    printf("  %-9s %8.1f-%8.1f us  N3 %.2f%% of the wire\n", label, us(a.time), us(b.time),
           100.0 * double(b.n3_wire - a.n3_wire) / double(b.time - a.time));
    for (int du = 1; du <= 3; ++du)
      printf("            DU %d  %6.1f k new frames/s, %4llu resends, port busy %5.1f%%, frames with TX_ER or broken %llu\n",
             du, double(b.frames[du] - a.frames[du]) / seconds / 1e3, (unsigned long long)(b.resends[du] - a.resends[du]),
             100.0 * double(b.busy[du] - a.busy[du]) / double(b.time - a.time),
             (unsigned long long)(b.errors[du] - a.errors[du]));
    printf("            SDRAM ring %llu, run history %llu, slot reads %llu, slot writes %llu, REFRESH %llu; reports with "
           "lost ranges %llu\n",
           (unsigned long long)(b.ring - a.ring), (unsigned long long)(b.history - a.history),
           (unsigned long long)(b.slot_reads - a.slot_reads), (unsigned long long)(b.slot_writes - a.slot_writes),
           (unsigned long long)(b.refreshes - a.refreshes), (unsigned long long)(b.ranged - a.ranged));
  };

  // PILE-UP
  feed();
  bench.run(8000 * kUs);
  printf("  backlog   DU 1 %lld, DU 2 %lld, DU 3 %lld PDUs owed after 8 ms without credit\n", (long long)owed(1),
         (long long)owed(2), (long long)owed(3));
  for (int du = 1; du <= 3; ++du) result.expect(owed(du) >= 150, "DU " + std::to_string(du) + " has no backlog");

  // RESTARTS TOGETHER
  // A round starts from the measured idle points of the three ports: each
  // port has ended its last frame at least 2 us ago and has no slot read
  // begun whose frame has not started, as the SDRAM pins show it. One bearer
  // of each DU then gets credit for one PDU, in a report that the DU model
  // builds at once and the case puts on the DU's PHY so that the three last
  // bytes land together 1 us later. The grant covers the bytes of new frames
  // the DU has not delivered, so a lost frame is named by the next report
  // rather than left to the stall timer, plus one byte, which lets exactly
  // one new PDU go. Every port must start a frame within 30 us of the
  // landing, and the round counts as together when all three ports' first
  // slot reads came before the first of the three frames started.
  for (auto& [du, list] : members)
    for (int bearer : list) bench.stop_reports(bearer, true);
  std::map<int, int> du_of;
  for (auto& [du, list] : members)
    for (int bearer : list) du_of[bearer] = du;
  uint64_t first_reads[4] = {0, 0, 0, 0};
  uint64_t read_after[4] = {0, 0, 0, 0};   // first slot read after the landing
  uint64_t start_after[4] = {0, 0, 0, 0};  // first frame start after the landing
  uint64_t landing = 0;
  slots.on_access = [&](const SlotAccess& a) {
    if (a.write || a.column != 4 || !du_of.count(a.bearer)) return;
    int du = du_of[a.bearer];
    ++first_reads[du];
    if (landing && a.time >= landing && !read_after[du]) read_after[du] = a.time;
  };
  auto restarted = trace.on_start;
  trace.on_start = [&](int port, uint64_t when) {
    restarted(port, when);
    ++starts[port];
    if (landing && when >= landing && !start_after[port]) start_after[port] = when;
  };
  auto idle = [&](int du) {
    return !sending[du] && bench.now() > ended[du] + 2 * kUs && first_reads[du] <= starts[du];
  };
  auto all_idle = [&] { return idle(1) && idle(2) && idle(3); };

  Mark restart_start = mark();
  const int rounds = 100;
  const uint64_t window = 30 * kUs;
  int restarted_all = 0, together = 0, waits = 0;
  uint64_t widest = 0, slowest = 0;
  size_t next_member = 0;
  for (int round = 0; round < rounds && !bench.failed(); ++round) {
    if (!harness.run_until(all_idle, 300 * kUs)) {
      result.fail("round " + std::to_string(round) + ": the three ports were not idle together within 300 us");
      break;
    }

    std::vector<std::pair<int, Bytes>> grants;
    uint64_t longest = 0;
    for (int du = 1; du <= 3; ++du) {
      int bearer = members[du][next_member % per_du];
      proto::Du& peer = *bench.dus[du];
      peer.set_desired_buffer(bearer, bench.unconfirmed_bytes(bearer) + 1);
      peer.stop_reports(bearer, false);
      peer.report_now(bearer);
      for (const Bytes& report : peer.reports(Time(bench.now()))) {
        grants.push_back({du, report});
        longest = std::max(longest, uint64_t(8 + report.size() + 4) * kSymbol);
      }
      peer.stop_reports(bearer, true);
    }
    ++next_member;
    landing = bench.now() + kUs + longest;
    for (int du = 1; du <= 3; ++du) read_after[du] = start_after[du] = 0;
    for (auto& [du, report] : grants) {
      uint64_t at = landing - uint64_t(8 + report.size() + 4) * kSymbol;
      Bytes frame = report;
      int port = du;
      harness.schedule(at, [&bench, port, frame] { bench.send_du_frame(port, frame); });
    }
    bool all = harness.run_until([&] { return start_after[1] && start_after[2] && start_after[3]; }, window + kUs);
    for (int du = 1; du <= 3; ++du) all &= start_after[du] && start_after[du] < landing + window;
    restarted_all += all;
    if (!all) {
      if (waits++ < 4) {
        char text[160];
        snprintf(text, sizeof text, "round %d: not every port started a frame within 30 us of the reports (DU 1 %s, DU 2 %s, DU 3 %s)",
                 round, start_after[1] ? "yes" : "no", start_after[2] ? "yes" : "no", start_after[3] ? "yes" : "no");
        result.fail(text);
      }
      landing = 0;
      continue;
    }
    uint64_t first_start = std::min({start_after[1], start_after[2], start_after[3]});
    uint64_t last_read = std::max({read_after[1], read_after[2], read_after[3]});
    uint64_t first_read = std::min({read_after[1], read_after[2], read_after[3]});
    bool overlap = read_after[1] && read_after[2] && read_after[3] && last_read < first_start;
    together += overlap;
    widest = std::max(widest, last_read - first_read);
    slowest = std::max(slowest, std::max({start_after[1], start_after[2], start_after[3]}) - landing);
    landing = 0;
  }
  slots.on_access = nullptr;
  trace.on_start = restarted;
  Mark restart_end = mark();
  print("restarts", restart_start, restart_end);
  printf("            %d rounds from idle ports, %d restarted all three within 30 us, %d with the three first slot "
         "reads before any of the frames started; first reads at most %.2f us apart, last start %.2f us after the "
         "reports\n",
         rounds, restarted_all, together, us(widest), us(slowest));
  result.expect(restarted_all == rounds, "not every round restarted all three ports within 30 us");
  result.expect(together == rounds, "not every round had the three slot reads under way together");

  // BACKLOG, REPORTS IN BURSTS
  for (auto& [du, list] : members)
    for (int bearer : list) {
      bench.dus[du]->set_desired_buffer(bearer, 1024 * 1024);
      bench.stop_reports(bearer, false);
      bench.dus[du]->report_now(bearer);
    }
  bench.run(200 * kUs);
  Mark backlog_start = mark();
  int64_t least[4] = {INT64_MAX, INT64_MAX, INT64_MAX, INT64_MAX};
  for (int step = 0; step < 200; ++step) {
    bench.run(10 * kUs);
    for (int du = 1; du <= 3; ++du) least[du] = std::min(least[du], owed(du));
  }
  Mark backlog_end = mark();
  print("backlog", backlog_start, backlog_end);
  printf("            fewest PDUs owed DU 1 %lld, DU 2 %lld, DU 3 %lld\n", (long long)least[1], (long long)least[2],
         (long long)least[3]);
  for (int du = 1; du <= 3; ++du)
    result.expect(least[du] >= 2, "DU " + std::to_string(du) + " ran out of backlog in the measured window");

  // Reports come one bearer at a time in the restarts, so the bursts on
  // port 0 are looked for in the backlog phase.
  uint64_t backlog_resends = 0;
  for (int du = 1; du <= 3; ++du) backlog_resends += backlog_end.resends[du] - backlog_start.resends[du];
  result.expect(backlog_end.ranged > backlog_start.ranged && backlog_resends > 0,
                "backlog: no report with lost ranges or no resend");
  result.expect(backlog_end.history > backlog_start.history, "backlog: no run-history access");
  for (const auto& [label, a, b] : {std::make_tuple("restarts", restart_start, restart_end),
                                    std::make_tuple("backlog", backlog_start, backlog_end)}) {
    result.expect(b.refreshes > a.refreshes, std::string(label) + ": no REFRESH");
    result.expect(b.ring > a.ring, std::string(label) + ": no ring access");
    // frames fully in over a few ms, so the count is good to one frame
    double slots = double(b.time - a.time) / double((1518 + kWireExtra) * kSymbol);
    result.expect(double(b.n3_wire - a.n3_wire) / double((1518 + kWireExtra) * kSymbol) >= slots - 2,
                  std::string(label) + ": N3 below line rate");
  }

  feeding = false;
  check_ports(harness, result);
  for (int du = 1; du <= 3; ++du) {
    bench.dus[du]->set_loss_rate(0, 0);
    bench.dus[du]->set_burst_loss(0, 2, 0);
  }
  bench.finish(8000 * kUs);
  n3.on_sent = chained;
  uint32_t committed = bench.counter(kCommitted);
  uint32_t mac_drop = bench.counter(kMacDropN3);
  printf("  counters  N3 frames %llu, committed %u, N3 MAC drops %u\n", (unsigned long long)n3_frames, committed, mac_drop);
  result.expect(committed == n3_frames && mac_drop == 0, "N3 frames dropped or not committed");
}

// SLOT READ HELD IN THE MIDDLE
// A PDU is committed without credit, so it leaves through a slot read when
// credit comes. When the SDRAM pins show the read of the chosen 64-word
// part of its slot, the testbench holds its port's read return for 3 or
// 10 us. The frame must wait for its last word, start after the release,
// and go out whole, and the PDUs queued behind it follow in order.
HIRTA_CASE(no_underrun_read_hold, "a slot read held for 3 or 10 us in mid read on each DU: the frame waits, then goes out whole with no TX_ER", false) {
  TopOptions options;
  options.report_interval_us = 100;
  TopBench bench(harness, result, options);
  if (!configure_flows(bench, {TopBench::flow(1, 1, 1), TopBench::flow(2, 2, 2, true, true, false),
                               TopBench::flow(3, 3, 3, false, false, true)}))
    return;
  if (!harness.hold_reads(1, false)) {
    result.fail("this build cannot hold the egress read return (tb/sim/bench.vlt)");
    return;
  }
  SlotWatch slots(harness);
  Trace trace(bench);
  bench.run(50 * kUs);

  struct Trial {
    int bearer, part, queued;
    uint64_t hold;
  };
  std::vector<Trial> trials;
  for (int part : {1, 3, 4, 5})
    for (int bearer = 1; bearer <= 3; ++bearer)
      trials.push_back({bearer, part, part == 3 ? 3 : 1, (bearer + part) % 2 ? 10 * kUs : 3 * kUs});

  uint64_t longest_wait = 0;
  for (const Trial& t : trials) {
    if (bench.failed()) break;
    int du = bench.flows.at(t.bearer).du;
    std::string who = "bearer " + std::to_string(t.bearer) + " part " + std::to_string(t.part);
    grant(bench, t.bearer, 0);
    bench.run(20 * kUs);
    std::vector<uint64_t> batch;
    for (int i = 0; i < t.queued; ++i) batch.push_back(trace.send(t.bearer, kFullSdu));
    if (!bench.run_until([&] { return bench.n3_idle(); }, 100 * kUs, "N3 sent")) return;
    bench.run(30 * kUs);

    // arm the hold on the chosen part of the target's slot read
    uint32_t target = trace.count_of(t.bearer, batch[t.queued > 1 ? 1 : 0]);
    int column = 4 + 64 * t.part;
    uint64_t held = 0, released = 0;
    slots.on_access = [&](const SlotAccess& a) {
      if (held || a.write || a.bearer != t.bearer || a.count != target || a.column != column) return;
      held = harness.now();
      harness.hold_reads(du, true);
      harness.schedule(held + t.hold, [&] {
        harness.hold_reads(du, false);
        released = harness.now();
      });
    };
    grant(bench, t.bearer, 64 * 1024);
    bool out = bench.run_until([&] {
      for (uint64_t index : batch)
        if (!trace.first(t.bearer, trace.count_of(t.bearer, index))) return false;
      return released != 0;
    }, 300 * kUs, who + ": frames out");
    slots.on_access = nullptr;
    harness.hold_reads(du, false);
    if (!out) return;

    const Seen* frame = trace.first(t.bearer, target);
    std::vector<SlotAccess> reads = slots.reads_of(t.bearer, target);
    uint64_t after = uint64_t(std::count_if(reads.begin(), reads.end(), [&](const SlotAccess& a) { return a.time > released; }));
    printf("  %-18s held %.0f us from %.3f us, %llu of %zu slot reads after the release, frame %.3f-%.3f us\n",
           who.c_str(), us(t.hold), us(held), (unsigned long long)after, reads.size(), us(frame->start), us(frame->end));
    longest_wait = std::max(longest_wait, frame->start - held);
    if (frame->start < released)
      bench.fail(who + ": the frame started at " + at(frame->start) + ", before the read hold ended at " + at(released));
    for (uint64_t index : batch) {
      uint32_t count = trace.count_of(t.bearer, index);
      size_t copies = size_t(std::count_if(trace.frames().begin(), trace.frames().end(), [&](const Seen& s) {
        return s.bearer == t.bearer && s.count == count;
      }));
      if (copies != 1) bench.fail(who + ": COUNT " + std::to_string(count) + " went out " + std::to_string(copies) + " times");
    }
    bench.run(20 * kUs);
  }
  printf("  longest   %.2f us from a hold to its frame's start\n", us(longest_wait));
  check_ports(harness, result);
  bench.finish();
}

}  // namespace hirta
