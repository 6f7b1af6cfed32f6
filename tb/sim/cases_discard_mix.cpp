#include <algorithm>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <string>
#include <vector>

#include "bench_top.h"
#include "slot_watch.h"

namespace hirta {

namespace {

constexpr uint16_t kSoftReset = 0x002;
constexpr uint16_t kStatus = 0x003;
constexpr uint16_t kIrqStatus = 0x004;
constexpr uint16_t kTimeUs = 0x007;
constexpr uint16_t kTblCmd = 0x080;
constexpr uint16_t kTblStatus = 0x081;
constexpr uint16_t kTblAddr = 0x082;
constexpr uint16_t kTblData = 0x088;

// COUNTERS, from 79 on each + DU - 1
constexpr int kRingFull = 22;
constexpr int kQuotaRefused = 23;
constexpr int kNoSlot = 25;
constexpr int kDiscardedUnsent = 79;
constexpr int kDiscardedSent = 82;

constexpr uint64_t kNs = 1000;
constexpr uint64_t kMs = 1000 * kUs;
constexpr uint64_t kTick = 1024 * kUs;
constexpr uint64_t kSymbol = 8 * kNs;        // RGMII byte at 1 Gb/s
constexpr uint64_t kHostGap = 40 * kNs;      // CS_N high between transfers
constexpr uint64_t kWriteEnd = 310 * kNs;    // CS_N rises after a one-word write started on an idle host
constexpr uint64_t kDropBound = 2200 * kUs;  // latest drop past the timer, specification section Accuracy
constexpr int kRingRows = 992;

template <class... Values>
std::string text(const char* format, Values... values)
{
  char buffer[240];
  snprintf(buffer, sizeof buffer, format, values...);
  return buffer;
}

double us(int64_t ps) { return double(ps) / double(kUs); }

uint16_t du_register(int du, int offset) { return uint16_t(0x020 + 0x10 * (du - 1) + offset); }
uint16_t slot_quota_register(int du) { return du_register(du, 8); }

// L of the specification's timer table, the timer in ticks rounded up.
uint64_t limit_ticks(uint32_t milliseconds) { return (uint64_t(milliseconds) * 1000 + 1023) / 1024; }

proto::Flow timed(int bearer, int du, uint32_t milliseconds, int log2_ring = 6, bool sn18 = false)
{
  proto::Flow f = TopBench::flow(bearer, du, bearer, true, sn18, true, log2_ring);
  f.discard_ms = milliseconds;
  f.key_index = uint16_t(bearer % 32);
  return f;
}

// TICKS
// One read of TIME_US ties the card's microsecond count to the harness
// clock, and so gives the start of every tick of 1,024 us. The count steps
// by 3 us and is sampled inside the read, so a tick start is known to a few
// microseconds. A clk_pkt reset restarts the count, and the clock must then
// be read again.
class TickClock {
 public:
  explicit TickClock(TopBench& bench) : bench_(bench) { sync(); }

  void sync()
  {
    uint32_t value = bench_.read(kTimeUs, "TIME_US");
    offset_ = int64_t(bench_.now()) - int64_t(value) * int64_t(kUs);
  }
  uint64_t tick(uint64_t time) const { return uint64_t((int64_t(time) - offset_) / int64_t(kTick)); }
  uint64_t start(uint64_t tick) const { return uint64_t(offset_ + int64_t(tick * kTick)); }
  // the tick after the present one
  uint64_t next() const { return tick(bench_.now()) + 1; }
  void run_to(uint64_t tick, uint64_t phase) const
  {
    uint64_t when = start(tick) + phase;
    if (when > bench_.now()) bench_.run(when - bench_.now());
  }

 private:
  TopBench& bench_;
  int64_t offset_ = 0;
};

void run_to(TopBench& bench, uint64_t when)
{
  if (when > bench.now()) bench.run(when - bench.now());
}

// A host sequence of table commands, false only when its last command did
// not end with the result given. TopBench::host also answers false after any earlier
// failed check, and a case goes on past those so that its later checks
// still run. TBL_STATUS is read again past the model, which has checked it.
bool host_ok(TopBench& bench, proto::Host& sequence, uint32_t result = 0)
{
  bench.host(sequence);
  uint32_t status = bench.harness_.read(kTblStatus);
  return !(status & 1) && (status >> 1 & 7) == result;
}

// SCRIPT
// Actions at set times, played in time order. An action that reads or
// writes a register takes simulated time itself, so the next one may start
// a little late. Each action notes the time it really ran.
class Script {
 public:
  void at(uint64_t time, std::function<void()> action) { steps_.push_back({time, std::move(action)}); }
  void play(TopBench& bench)
  {
    std::stable_sort(steps_.begin(), steps_.end(), [](const Step& a, const Step& b) { return a.time < b.time; });
    for (Step& step : steps_) {
      run_to(bench, step.time);
      step.action();
    }
    steps_.clear();
  }

 private:
  struct Step {
    uint64_t time;
    std::function<void()> action;
  };
  std::vector<Step> steps_;
};

// The bearer's own DU report, put on the DU's PHY now rather than at the
// next tick, with the bearer's reports held again after it. Reports of
// other bearers that are due go with it. Returns the time its last byte
// reaches the card.
uint64_t report_once(TopBench& bench, int bearer, std::optional<uint32_t> desired = {})
{
  int du = bench.flows.at(bearer).du;
  proto::Du& peer = *bench.dus[du];
  if (desired) peer.set_desired_buffer(bearer, *desired);
  peer.stop_reports(bearer, false);
  peer.report_now(bearer);
  size_t bytes = bench.harness_.phy(du).queued_bytes();
  for (const Bytes& report : peer.reports(Time(bench.now()))) {
    bench.send_du_frame(du, report);
    bytes += 8 + report.size() + 4 + 12;
  }
  peer.stop_reports(bearer, true);
  return bench.now() + uint64_t(bytes) * kSymbol;
}

// Reports of these bearers run on their own again, and each sends one now.
void resume_reports(TopBench& bench, const std::vector<int>& bearers)
{
  for (int bearer : bearers) {
    bench.stop_reports(bearer, false);
    bench.dus[bench.flows.at(bearer).du]->report_now(bearer);
  }
}

// The last byte in on N3 of a frame queued now for a bearer.
uint64_t n3_end_if_queued(TopBench& bench, size_t sdu_bytes)
{
  size_t frame = sdu_bytes + 62;
  return bench.now() + uint64_t(bench.harness_.phy(0).queued_bytes() + 8 + frame + 4) * kSymbol;
}

// RING READS AT THE PINS
// Every read of the ring area, named by the bearer whose ring holds its
// first entry. The rings lie where TopBench::install_flows puts them. With
// no report and no dequeue of a bearer in flight, a read of its ring is a
// discard step, so the pins show when each step ran.
class RingWatch {
 public:
  struct Read {
    uint64_t time;
    int bearer;
    uint32_t entries;
  };

  explicit RingWatch(TopBench& bench) : bench_(bench)
  {
    uint32_t base = 0;
    for (auto& [index, f] : bench.flows) {
      uint32_t size = 1u << f.log2_ring;
      base = (base + size - 1) / size * size;
      rings_[base] = {index, size};
      base += size;
    }
    SdramModel& sdram = bench.harness_.sdram();
    previous_ = sdram.on_access;
    sdram.on_access = [this](const SdramAccess& a) {
      seen(a);
      if (previous_) previous_(a);
    };
  }
  ~RingWatch() { bench_.harness_.sdram().on_access = previous_; }
  RingWatch(const RingWatch&) = delete;
  RingWatch& operator=(const RingWatch&) = delete;

  std::vector<Read> reads(int bearer, uint64_t from, uint64_t to = ~0ull) const
  {
    std::vector<Read> out;
    for (const Read& r : log_)
      if (r.bearer == bearer && r.time >= from && r.time < to) out.push_back(r);
    return out;
  }

  // First read from `from` on of more than one entry, the shape of a step.
  std::optional<Read> first_step(int bearer, uint64_t from) const
  {
    for (const Read& r : log_)
      if (r.bearer == bearer && r.time >= from && r.entries > 1) return r;
    return std::nullopt;
  }

 private:
  struct Ring {
    int bearer;
    uint32_t size;
  };

  void seen(const SdramAccess& a)
  {
    if (a.write || a.row >= kRingRows) return;
    uint32_t entry = (uint32_t(a.row) << 11 | uint32_t(a.bank) << 9 | uint32_t(a.start)) / 2;
    auto it = rings_.upper_bound(entry);
    if (it == rings_.begin()) return;
    --it;
    if (entry >= it->first + it->second.size) return;
    log_.push_back({a.time, it->second.bearer, uint32_t(std::max(1, a.words / 2))});
  }

  TopBench& bench_;
  std::map<uint32_t, Ring> rings_;
  std::function<void(const SdramAccess&)> previous_;
  std::vector<Read> log_;
};

// TRAFFIC AROUND THE RACES
// Packets of 100 to 700 bytes for bearers that take no part in the race,
// one every period, so each case runs in mid-traffic. The feed keeps quiet
// in the windows given, where a race needs the N3 port to itself.
class Chatter {
 public:
  Chatter(TopBench& bench, std::vector<int> bearers, uint64_t period)
      : state_(std::make_shared<State>())
  {
    state_->bench = &bench;
    state_->bearers = std::move(bearers);
    state_->period = period;
  }
  ~Chatter() { stop(); }

  void start()
  {
    if (state_->running) return;
    state_->running = true;
    ++state_->generation;
    State::next(state_, state_->generation);
  }
  void stop() { state_->running = false; }
  void quiet(uint64_t from, uint64_t to) { state_->quiet.push_back({from, to}); }

 private:
  struct State {
    TopBench* bench = nullptr;
    std::vector<int> bearers;
    uint64_t period = 0;
    std::vector<std::pair<uint64_t, uint64_t>> quiet;
    bool running = false;
    uint64_t generation = 0;
    uint64_t sent = 0;

    static void next(const std::shared_ptr<State>& state, uint64_t generation)
    {
      if (!state->running || state->generation != generation) return;
      TopBench& bench = *state->bench;
      uint64_t now = bench.now();
      bool hush = false;
      for (auto [from, to] : state->quiet) hush |= now + 20 * kUs >= from && now <= to;
      if (!hush && !state->bearers.empty()) {
        int bearer = state->bearers[state->sent % state->bearers.size()];
        bench.send(bearer, 100 + (state->sent * 97) % 600);
        ++state->sent;
      }
      std::weak_ptr<State> weak = state;
      bench.harness_.schedule(now + state->period, [weak, generation] {
        if (auto alive = weak.lock()) next(alive, generation);
      });
    }
  };
  std::shared_ptr<State> state_;
};

// Frames of a bearer from a moment on.
std::vector<DuFrame> frames_since(TopBench& bench, int bearer, uint64_t from, uint64_t to = ~0ull)
{
  std::vector<DuFrame> out;
  for (const DuFrame& f : bench.history(bearer))
    if (f.time >= from && f.time < to) out.push_back(f);
  return out;
}

bool any_flush(const std::vector<DuFrame>& frames)
{
  return std::any_of(frames.begin(), frames.end(), [](const DuFrame& f) { return f.flush; });
}

// SLOTS BACK
// Once every PDU of a DU is delivered or dropped, the DU holds no slot. A
// quota of a few slots must then take exactly that many packets of a bearer
// without credit and refuse the next three (counter 23). A slot released
// twice, or never, moves that point. The bearer gets its credit back after.
void check_slots_back(TopBench& bench, CaseResult& result, int bearer, uint32_t quota = 6)
{
  int du = bench.flows.at(bearer).du;
  proto::Du& peer = *bench.dus[du];
  peer.set_desired_buffer(bearer, 0);
  report_once(bench, bearer);
  bench.run(200 * kUs);
  uint32_t before = bench.counter(kQuotaRefused);
  bench.write(slot_quota_register(du), quota);
  for (uint32_t i = 0; i < quota + 3; ++i) bench.send_optional(bearer, 120);
  bench.run_until([&] { return bench.n3_idle(); }, 500 * kUs, "slot probe packets in");
  bench.run(60 * kUs);
  uint32_t refused = bench.counter(kQuotaRefused) - before;
  printf("  slots     DU %d: a quota of %u took %u of %u packets of bearer %d\n", du, quota, quota + 3 - refused, quota + 3, bearer);
  result.expect(refused == 3, text("DU %d: a quota of %u slots refused %u of %u packets, expected 3, so a slot of the DU "
                                   "was kept or released twice",
                                   du, quota, refused, quota + 3));
  if (refused != 3)
    for (auto& [index, f] : bench.flows) {
      if (f.du != du) continue;
      uint32_t positions[3] = {0, 0, 0};
      bench.table(3, 5, uint32_t(index), {}, 0, "bearer read");
      for (int word = 0; word < 3; ++word) positions[word] = bench.harness_.read(uint16_t(kTblData + 2 + word));
      printf("  slots     card: next to assign %u, window low %u, next new %u; model: %s; DU: %s\n", positions[0], positions[1],
             positions[2], bench.model.describe(index).c_str(), peer.describe(index).c_str());
    }
  bench.write(slot_quota_register(du), bench.options.slot_quota);
  peer.set_desired_buffer(bearer, bench.options.desired_buffer);
  peer.stop_reports(bearer, false);
  peer.report_now(bearer);
}

// One line per trial of a sweep: the request's offset from the tick edge at
// which the SDUs expire, the first step read seen at the pins, the outcome.
struct Trial {
  int bearer = 0;
  int64_t aim = 0;       // ps from the edge
  uint64_t edge = 0;
  uint64_t request = 0;  // the request reached the card (last byte in or write end)
  uint64_t step = 0;     // first step read at the pins, 0 if none
  std::string outcome;
};

void print_trials(const char* what, const std::vector<Trial>& trials)
{
  printf("  %-5s %-6s %9s %11s %11s  %s\n", "trial", "bearer", "aim (us)", what, "step (us)", "outcome");
  for (size_t i = 0; i < trials.size(); ++i) {
    const Trial& t = trials[i];
    printf("  %-5zu %-6d %9.1f %11.2f %11s  %s\n", i, t.bearer, us(t.aim), us(int64_t(t.request) - int64_t(t.edge)),
           t.step ? text("%.2f", us(int64_t(t.step) - int64_t(t.edge))).c_str() : "none", t.outcome.c_str());
  }
}

std::map<std::string, int> tally(const std::vector<Trial>& trials)
{
  std::map<std::string, int> out;
  for (const Trial& t : trials) ++out[t.outcome];
  return out;
}

void print_tally(const std::map<std::string, int>& counts)
{
  printf("  outcomes ");
  for (auto& [name, count] : counts) printf(" %s %d;", name.c_str(), count);
  printf("\n");
}

// Offsets of a sweep across the window in which a step can start: the tick
// edge, then a scan pass (28.7 us) and the holds of the other bearers
// offered in it.
std::vector<int64_t> sweep(int trials, int64_t first, int64_t last)
{
  std::vector<int64_t> out;
  for (int i = 0; i < trials; ++i) out.push_back(first + (last - first) * i / std::max(1, trials - 1));
  return out;
}

}  // namespace

// A DISCARD STEP AND A REPORT

// Each of 24 bearers has three PDUs sent and delivered with its reports
// held, so all three expire at one tick edge. Each bearer's DU then
// reports h at the last of them from 20 us before the edge to 60 us after
// it. A report taken first confirms the PDUs and nothing is dropped. A step
// that completes first drops them as sent, and a frame without a PDU
// carries DL Flush until the report, whose h reaches it, clears it. A report
// taken while the step is under way is applied whole and leaves no DL Flush.
// A PDU sent after the report must then carry none.
HIRTA_CASE(discard_step_meets_report, "reports of 24 bearers swept across the discard step of their sent PDUs: either order, no DL Flush left behind, every slot back", false) {
  TopOptions options;
  options.stall_timeout_us = 30000;  // no stall resend inside a trial
  TopBench bench(harness, result, options);
  constexpr int kTrials = 24;
  std::vector<int> racing, others;
  for (int i = 0; i < kTrials; ++i) {
    bench.add_flow(timed(1 + i, 1 + i % 3, 10));
    racing.push_back(1 + i);
  }
  for (int du = 1; du <= 3; ++du) {
    bench.add_flow(TopBench::flow(40 + du, du, 40 + du));
    others.push_back(40 + du);
  }
  if (!bench.configure()) return;
  bench.run(300 * kUs);
  for (int bearer : racing) bench.stop_reports(bearer, true);
  RingWatch rings(bench);
  TickClock clock(bench);
  Chatter chatter(bench, others, 25 * kUs);
  chatter.start();

  // three PDUs each, sent and delivered inside one tick
  uint64_t sent_tick = clock.next();
  clock.run_to(sent_tick, 200 * kUs);
  for (int bearer : racing)
    for (int k = 0; k < 3; ++k) bench.send(bearer, 300);
  uint64_t edge = clock.start(sent_tick + limit_ticks(10) + 1);

  std::vector<Trial> trials(kTrials);
  std::vector<int64_t> aims = sweep(kTrials, -20 * int64_t(kUs), 60 * int64_t(kUs));
  Script script;
  for (int i = 0; i < kTrials; ++i) {
    Trial& t = trials[size_t(i)];
    t.bearer = racing[size_t(i)];
    t.edge = edge;
    t.aim = aims[size_t(i)];
    // the report's last byte at the aimed moment, then one more PDU
    script.at(uint64_t(int64_t(edge) + t.aim) - 1 * kUs, [&bench, &t] { t.request = report_once(bench, t.bearer); });
    script.at(uint64_t(int64_t(edge) + t.aim) + 60 * kUs, [&bench, &t] { bench.send(t.bearer, 200); });
    script.at(edge + 500 * kUs, [&bench, &t] { report_once(bench, t.bearer); });
  }
  uint32_t sent_before[4] = {0, 0, 0, 0};
  for (int du = 1; du <= 3; ++du) sent_before[du] = bench.counter(kDiscardedSent + du - 1);
  chatter.quiet(edge - 30 * kUs, edge + 100 * kUs);
  script.play(bench);
  bench.run(edge + 900 * kUs - bench.now());

  // OUTCOMES
  // F: a frame of the bearer carried DL Flush, so the step completed first.
  // Otherwise the report was taken first, or while the step was under way,
  // told apart by whether a step read came before the report reached the card.
  for (Trial& t : trials) {
    std::optional<RingWatch::Read> step = rings.first_step(t.bearer, edge - 10 * kUs);
    if (step) t.step = step->time;
    std::vector<DuFrame> frames = frames_since(bench, t.bearer, edge - 10 * kUs, edge + 400 * kUs);
    if (any_flush(frames)) t.outcome = "step first";
    else if (t.step && t.step < t.request) t.outcome = "met";
    else t.outcome = "report first";
    for (const DuFrame& f : frames_since(bench, t.bearer, t.request + 55 * kUs, edge + 400 * kUs))
      if (f.has_pdu) result.expect(!f.flush, text("bearer %d: the PDU after the report carries DL Flush of SN %d", t.bearer, f.flush_sn));
  }
  print_trials("report", trials);
  std::map<std::string, int> counts = tally(trials);
  print_tally(counts);
  for (int du = 1; du <= 3; ++du)
    printf("  DU %d      %u COUNTs discarded after sending in the sweep\n", du,
           bench.counter(kDiscardedSent + du - 1) - sent_before[du]);
  result.expect(counts["report first"] > 0 && counts["step first"] > 0,
                "the sweep did not cross the step: no trial with the report first, or none with the step first");

  chatter.stop();
  resume_reports(bench, racing);
  if (!bench.drain(3000 * kUs)) bench.fail("traffic after the sweep did not drain");
  for (int du = 1; du <= 3; ++du) check_slots_back(bench, result, racing[size_t(du - 1)]);
  bench.finish(3000 * kUs);
}

// A DISCARD STEP AND A RESEND

// Each of 12 bearers has a ring of 16 entries, loses the frame of COUNT 100
// and then sends 101 to 115 one tick later, with its reports held, so the
// ring is full and the step at COUNT 100's edge drops that COUNT alone. Its
// N3 packets come about every 8 us around the edge, so the entry the step
// frees is taken at once by COUNT 116. The DU's report naming the lost
// NR-U SN is swept across the step. A resend dequeued before the step goes
// with COUNT 100's data; one dequeued while the step is under way, or after
// it, is refused, and COUNT 100 leaves only with the DL Flush. Two groups a
// tick apart give 24 trials. A resend that read the ring entry after
// COUNT 116 was written into it would carry COUNT 116's data, which the
// model finds in the frame.
HIRTA_CASE(resend_during_discard_step, "reports naming a lost COUNT swept across its discard step in a full 16-entry ring refilled at once: resent whole before, refused after", false) {
  TopOptions options;
  options.stall_timeout_us = 30000;
  TopBench bench(harness, result, options);
  constexpr int kPerGroup = 12;
  std::vector<int> racing, others;
  for (int i = 0; i < 2 * kPerGroup; ++i) {
    proto::Flow f = timed(1 + i, 1 + i % 3, 10, 4);
    f.first_count = 100;
    bench.add_flow(f);
    racing.push_back(1 + i);
  }
  for (int du = 1; du <= 3; ++du) {
    bench.add_flow(TopBench::flow(40 + du, du, 40 + du));
    others.push_back(40 + du);
  }
  if (!bench.configure()) return;
  bench.run(300 * kUs);
  for (int bearer : racing) {
    bench.stop_reports(bearer, true);
    bench.dus[bench.flows.at(bearer).du]->lose_nru_sn(bearer, 0);
  }
  RingWatch rings(bench);
  TickClock clock(bench);
  Chatter chatter(bench, others, 25 * kUs);
  chatter.start();

  std::vector<Trial> trials;
  Script script;
  uint64_t first = clock.next();
  std::vector<uint64_t> edges;
  for (int group = 0; group < 2; ++group) {
    uint64_t tick = first + 2 * uint64_t(group);
    std::vector<int> members(racing.begin() + group * kPerGroup, racing.begin() + (group + 1) * kPerGroup);
    script.at(clock.start(tick) + 150 * kUs, [&bench, members] {
      for (int bearer : members) bench.send_optional(bearer, 300);
    });
    script.at(clock.start(tick + 1) + 150 * kUs, [&bench, members] {
      for (int k = 0; k < 15; ++k)
        for (int bearer : members) bench.send_optional(bearer, 150);
    });
    uint64_t edge = clock.start(tick + limit_ticks(10) + 1);
    edges.push_back(edge);
    chatter.quiet(edge - 40 * kUs, edge + 110 * kUs);

    // 64-byte frames in turn over the group from 15 us before the edge to 90 us after
    script.at(edge - 15 * kUs, [&bench, members, edge] {
      size_t sdu = bench.core.sdu_for_frame(64);
      size_t turn = 0;
      while (n3_end_if_queued(bench, sdu) < edge + 90 * kUs) bench.send_optional(members[turn++ % members.size()], sdu);
    });
    std::vector<int64_t> aims = sweep(kPerGroup, -8 * int64_t(kUs) + group * 2500 * int64_t(kNs), 50 * int64_t(kUs));
    for (int i = 0; i < kPerGroup; ++i) {
      Trial t;
      t.bearer = members[size_t(i)];
      t.edge = edge;
      t.aim = aims[size_t(i)];
      trials.push_back(t);
    }
  }
  for (Trial& t : trials)
    script.at(uint64_t(int64_t(t.edge) + t.aim) - 1 * kUs, [&bench, &t] { t.request = report_once(bench, t.bearer, 64 * 1024); });
  script.play(bench);
  run_to(bench, clock.start(first + 2 + limit_ticks(10) + 3));

  // OUTCOMES
  for (Trial& t : trials) {
    std::optional<RingWatch::Read> step = rings.first_step(t.bearer, t.edge - 10 * kUs);
    if (step) t.step = step->time;
    bool resent = false;
    for (const DuFrame& f : bench.history(t.bearer))
      if (f.retx && f.has_pdu && f.pdcp_sn == 100) resent = true;
    t.outcome = resent ? "resent" : "refused";
    bool delivered = bench.delivered_counts(t.bearer).count(100) > 0;
    result.expect(resent || !delivered, text("bearer %d: COUNT 100 delivered though no resend of it went", t.bearer));
    std::vector<DuFrame> later = frames_since(bench, t.bearer, t.edge, t.edge + 900 * kUs);
    result.expect(any_flush(later), text("bearer %d: no DL Flush after COUNT 100 expired", t.bearer));
  }
  print_trials("report", trials);
  std::map<std::string, int> counts = tally(trials);
  print_tally(counts);
  result.expect(counts["resent"] > 0 && counts["refused"] > 0,
                "the sweep did not cross the step: every resend went, or none did");

  chatter.stop();
  resume_reports(bench, racing);
  if (!bench.drain(3000 * kUs)) bench.fail("traffic after the sweep did not drain");
  for (int du = 1; du <= 3; ++du) check_slots_back(bench, result, racing[size_t(du - 1)]);
  bench.finish(3000 * kUs);
}

// A DISCARD STEP AND NEW DATA

// Each of 24 bearers holds six 1,000-byte PDUs without credit, all expiring
// at one edge, and two more from the next tick. Credit comes from 40 us
// before the edge to 40 us after it, so new-data dequeues race the step.
// Whatever went before the step went in COUNT order from the first; the
// step drops those as sent (DL Flush of the last of them) and skips the
// rest, and new data goes on at the first COUNT of the next tick.
HIRTA_CASE(discard_skips_unsent, "credit swept across the discard step of six unsent PDUs: a leading run sent, the rest skipped, new data from the next COUNT kept", false) {
  TopOptions options;
  options.stall_timeout_us = 30000;
  TopBench bench(harness, result, options);
  constexpr int kPerGroup = 12;
  constexpr uint32_t kFirst = 20;
  std::vector<int> racing, others;
  for (int i = 0; i < 2 * kPerGroup; ++i) {
    proto::Flow f = timed(1 + i, 1 + i % 3, 10);
    f.first_count = kFirst;
    bench.add_flow(f);
    racing.push_back(1 + i);
  }
  for (int du = 1; du <= 3; ++du) {
    bench.add_flow(TopBench::flow(40 + du, du, 40 + du));
    others.push_back(40 + du);
  }
  if (!bench.configure()) return;
  bench.run(300 * kUs);
  for (int bearer : racing) bench.dus[bench.flows.at(bearer).du]->set_desired_buffer(bearer, 0);
  bench.run(450 * kUs);
  for (int bearer : racing) bench.stop_reports(bearer, true);
  RingWatch rings(bench);
  TickClock clock(bench);
  Chatter chatter(bench, others, 25 * kUs);
  chatter.start();

  std::vector<Trial> trials;
  Script script;
  uint64_t first = clock.next();
  for (int group = 0; group < 2; ++group) {
    uint64_t tick = first + 2 * uint64_t(group);
    std::vector<int> members(racing.begin() + group * kPerGroup, racing.begin() + (group + 1) * kPerGroup);
    script.at(clock.start(tick) + 100 * kUs, [&bench, members] {
      for (int k = 0; k < 6; ++k)
        for (int bearer : members) bench.send_optional(bearer, 1000);
    });
    script.at(clock.start(tick + 1) + 100 * kUs, [&bench, members] {
      for (int k = 0; k < 2; ++k)
        for (int bearer : members) bench.send(bearer, 400);
    });
    uint64_t edge = clock.start(tick + limit_ticks(10) + 1);
    chatter.quiet(edge - 50 * kUs, edge + 50 * kUs);
    std::vector<int64_t> aims = sweep(kPerGroup, -40 * int64_t(kUs) + group * 3 * int64_t(kUs), 40 * int64_t(kUs));
    for (int i = 0; i < kPerGroup; ++i) {
      Trial t;
      t.bearer = members[size_t(i)];
      t.edge = edge;
      t.aim = aims[size_t(i)];
      trials.push_back(t);
    }
  }
  for (Trial& t : trials) {
    script.at(uint64_t(int64_t(t.edge) + t.aim) - 1 * kUs, [&bench, &t] { t.request = report_once(bench, t.bearer, 64 * 1024); });
    script.at(t.edge + 700 * kUs, [&bench, &t] { report_once(bench, t.bearer); });
  }
  script.play(bench);
  run_to(bench, trials.back().edge + 1000 * kUs);

  // OUTCOMES: how many of the six went before the step
  for (Trial& t : trials) {
    std::optional<RingWatch::Read> step = rings.first_step(t.bearer, t.edge - 10 * kUs);
    if (step) t.step = step->time;
    std::vector<uint32_t> order;
    int64_t last_flush = -1;
    for (const DuFrame& f : bench.history(t.bearer)) {
      if (f.has_pdu && !f.retx) order.push_back(f.pdcp_sn);
      if (f.flush) last_flush = f.flush_sn;
    }
    uint32_t sent = 0;
    while (sent < order.size() && order[sent] == kFirst + sent && sent < 6) ++sent;
    std::vector<uint32_t> rest(order.begin() + sent, order.end());
    std::vector<uint32_t> expected_rest{kFirst + 6, kFirst + 7};
    result.expect(rest == expected_rest,
                  text("bearer %d: after %u of the six, new data went on with PDCP SN %d, expected %u and %u", t.bearer, sent,
                       rest.empty() ? -1 : int(rest.front()), kFirst + 6, kFirst + 7));
    if (sent > 0)
      result.expect(last_flush == int64_t(kFirst + sent - 1),
                    text("bearer %d: %u of the six sent, DL Flush named SN %lld, expected %u", t.bearer, sent,
                         (long long)last_flush, kFirst + sent - 1));
    else
      result.expect(last_flush < 0, text("bearer %d: nothing sent before the step, yet DL Flush of SN %lld", t.bearer,
                                         (long long)last_flush));
    t.outcome = sent == 0 ? "all skipped" : sent == 6 ? "all sent" : "some sent";
    if (sent > 0 && sent < 6) t.outcome += text(" (%u)", sent);
  }
  print_trials("credit", trials);
  std::map<std::string, int> counts = tally(trials);
  print_tally(counts);
  int skipped = 0, whole = 0, part = 0;
  for (auto& [name, count] : counts) (name == "all skipped" ? skipped : name == "all sent" ? whole : part) += count;
  result.expect((skipped > 0) + (whole > 0) + (part > 0) >= 2, "every trial had the same outcome, so the sweep did not cross the step");

  chatter.stop();
  resume_reports(bench, racing);
  if (!bench.drain(3000 * kUs)) bench.fail("traffic after the sweep did not drain");
  for (int du = 1; du <= 3; ++du) check_slots_back(bench, result, racing[size_t(du - 1)]);
  bench.finish(3000 * kUs);
}

// A DISCARD STEP AND A BYPASS RESERVE

namespace {

// Whether DU port k carried a frame in [from, to], each frame taken to start
// its wire time before the end the testbench saw.
bool port_busy(TopBench& bench, int du, uint64_t from, uint64_t to)
{
  for (auto& [index, f] : bench.flows) {
    if (f.du != du) continue;
    for (const DuFrame& frame : bench.history(index)) {
      uint64_t start = frame.time - uint64_t(frame.pdu_bytes + 90) * kSymbol;
      if (frame.time >= from && start <= to) return true;
    }
  }
  return false;
}

}  // namespace

// Eight groups a tick apart, each of three bearers (one per DU) with three
// PDUs sent and delivered with reports held, so each group expires at its
// own edge and no other bearer's step sends on the port. A 200-byte packet
// of each bearer arrives from 20 us before its edge to 38 us after it, in
// steps of 2.5 us over the 24 trials. With the port idle at its reserve the
// packet must go through the bypass, whether the step came first or not,
// and it carries DL Flush of SN 2 only when the step had completed before
// its reserve. A probe that arrives while the bearer's own frame without a
// PDU is on the port cannot go at once, and is left out of the bypass check.
HIRTA_CASE(discard_with_bypass, "bypass reserves swept across the discard step of the same bearer: bypassed when the port is idle, DL Flush on the frame only after the step", false) {
  TopOptions options;
  options.stall_timeout_us = 30000;
  TopBench bench(harness, result, options);
  constexpr int kGroups = 8;
  constexpr int kTrials = 3 * kGroups;
  std::vector<int> racing;
  for (int i = 0; i < kTrials; ++i) {
    bench.add_flow(timed(1 + i, 1 + i % 3, 10));
    racing.push_back(1 + i);
  }
  for (int du = 1; du <= 3; ++du) bench.add_flow(TopBench::flow(40 + du, du, 40 + du));
  if (!bench.configure()) return;
  bench.run(300 * kUs);
  for (int bearer : racing) bench.stop_reports(bearer, true);
  SlotWatch slots(harness);
  RingWatch rings(bench);
  TickClock clock(bench);
  Chatter chatter(bench, {41, 42, 43}, 25 * kUs);
  chatter.start();

  constexpr size_t kProbe = 200;
  std::vector<Trial> trials(kTrials);
  std::vector<int64_t> aims = sweep(kTrials, -20 * int64_t(kUs), 37500 * int64_t(kNs));
  Script script;
  uint64_t first = clock.next();
  for (int g = 0; g < kGroups; ++g) {
    uint64_t edge = clock.start(first + uint64_t(g) + limit_ticks(10) + 1);
    std::vector<int> members;
    for (int d = 0; d < 3; ++d) {
      int i = 3 * g + d;
      Trial& t = trials[size_t(i)];
      t.bearer = racing[size_t(i)];
      t.edge = edge;
      t.aim = aims[size_t(i)];
      members.push_back(t.bearer);
    }
    script.at(clock.start(first + uint64_t(g)) + 200 * kUs, [&bench, members] {
      for (int k = 0; k < 3; ++k)
        for (int bearer : members) bench.send(bearer, 300);
    });
    chatter.quiet(edge - 60 * kUs, edge + 80 * kUs);
  }
  for (Trial& t : trials) {
    uint64_t wire = (8 + kProbe + 62 + 4) * kSymbol;
    script.at(uint64_t(int64_t(t.edge) + t.aim) - wire, [&bench, &t] {
      t.request = n3_end_if_queued(bench, kProbe);
      bench.send(t.bearer, kProbe);
    });
    script.at(t.edge + 300 * kUs, [&bench, &t] { report_once(bench, t.bearer); });
  }
  script.play(bench);
  run_to(bench, trials.back().edge + 600 * kUs);

  // OUTCOMES: the probe is COUNT 3 of its bearer
  int unchecked = 0;
  for (Trial& t : trials) {
    std::optional<RingWatch::Read> step = rings.first_step(t.bearer, t.edge - 10 * kUs);
    if (step) t.step = step->time;
    const DuFrame* probe = nullptr;
    for (const DuFrame& f : bench.history(t.bearer))
      if (f.has_pdu && !f.retx && f.pdcp_sn == 3) probe = &f;
    if (!probe) {
      bench.fail(text("bearer %d: no frame of the probe, COUNT 3", t.bearer));
      t.outcome = "missing";
      continue;
    }
    bool read_first = false;
    for (const SlotAccess& a : slots.reads_of(t.bearer, 3)) read_first |= a.time < probe->time;
    int du = bench.flows.at(t.bearer).du;
    bool busy = port_busy(bench, du, t.request - 2 * kUs, t.request + 2 * kUs);
    if (read_first && busy) ++unchecked;
    else
      result.expect(!read_first, text("bearer %d: the probe's slot was read before its frame ended, not sent through the bypass", t.bearer));
    if (probe->flush)
      result.expect(probe->flush_sn == 2, text("bearer %d: the probe carries DL Flush of SN %d, expected 2", t.bearer, probe->flush_sn));
    t.outcome = probe->flush ? "after the step" : "before the step";
    if (read_first) t.outcome += busy ? ", port busy" : ", read from SDRAM";
  }
  print_trials("probe in", trials);
  std::map<std::string, int> counts = tally(trials);
  print_tally(counts);
  printf("  bypass    %d probes met their port busy and were not checked for the bypass\n", unchecked);
  int before = 0, after = 0;
  for (auto& [name, count] : counts) {
    before += name.rfind("before", 0) == 0 ? count : 0;
    after += name.rfind("after", 0) == 0 ? count : 0;
  }
  result.expect(before > 0 && after > 0, "the sweep did not cross the step: every probe carried DL Flush, or none did");
  result.expect(unchecked <= kTrials / 4, text("%d of %d probes found their port busy", unchecked, kTrials));

  chatter.stop();
  resume_reports(bench, racing);
  if (!bench.drain(3000 * kUs)) bench.fail("traffic after the sweep did not drain");
  for (int du = 1; du <= 3; ++du) check_slots_back(bench, result, racing[size_t(du - 1)]);
  bench.finish(3000 * kUs);
}

// A TIMER CHANGE AND THE AGEING

namespace {

// Table 3 op 8 for one bearer; true once it reports result 0. The time its
// command write ended is kept, since that is when the card takes it.
bool change_timer(TopBench& bench, int bearer, uint32_t milliseconds, uint64_t* taken = nullptr)
{
  bench.write(kTblAddr, uint32_t(bearer));
  bench.write(kTblData, proto::discard_timer_field(milliseconds) << 24);
  bench.write(kTblCmd, 3u << 4 | 8u);
  if (taken) *taken = bench.now();
  proto::Host wait;
  wait.wait_table(0, text("timer of bearer %d to %u ms", bearer, milliseconds));
  return host_ok(bench, wait);
}

// Discards after sending on one DU, read when nothing else of it expires.
uint32_t sent_discards(TopBench& bench, int du) { return bench.counter(kDiscardedSent + du - 1); }

}  // namespace

// Four parts on bearers of their own, in one timeline:
// * 24 bearers with three sent PDUs each get op 8 from 10 ms to 1,500 ms
//   from 20 us before their edge to 52 us after it. A step that started
//   first compares with 10 ms and drops them, so DL Flush follows. A change
//   taken first keeps them.
// * bearer 30 at 1,500 ms with five sent PDUs 14 ms old is changed to 10 ms
//   and drops them within the bound.
// * bearer 31 at 10 ms with five sent PDUs 3 ms old is changed to 20 ms and
//   keeps them past the old bound, then drops them after 20 ms.
// * bearer 32 at 10 ms has DL Flush pending when it is changed to infinity.
//   Its later PDUs carry DL Flush until a report reaches it and are never
//   dropped. Bearer 33, a 12-bit bearer changed from 10 ms to infinity
//   before its traffic, takes 2,100 packets without credit and refuses none,
//   where 10 ms would refuse 53 past the last confirmed COUNT + 2,047.
HIRTA_CASE(discard_timer_change, "timer changes (table 3 op 8) against the ageing: swept across a step, shortened, lengthened, to infinity with DL Flush pending and past the refusal point", false) {
  TopOptions options;
  options.stall_timeout_us = 30000;
  TopBench bench(harness, result, options);
  constexpr int kTrials = 24;
  constexpr int kShorten = 30, kLengthen = 31, kForever = 32, kNoRefusal = 33;
  std::vector<int> racing, quiet;
  for (int i = 0; i < kTrials; ++i) {
    bench.add_flow(timed(1 + i, 1 + i % 3, 10));
    racing.push_back(1 + i);
  }
  bench.add_flow(timed(kShorten, 1, 1500));
  bench.add_flow(timed(kLengthen, 2, 10));
  bench.add_flow(timed(kForever, 3, 10));
  bench.add_flow(timed(kNoRefusal, 2, 10, 13));
  for (int du = 1; du <= 3; ++du) bench.add_flow(TopBench::flow(40 + du, du, 40 + du));
  if (!bench.configure()) return;
  bench.dus[2]->set_desired_buffer(kNoRefusal, 0);
  bench.run(300 * kUs);
  quiet = racing;
  for (int bearer : {kShorten, kLengthen, kForever, kNoRefusal}) quiet.push_back(bearer);
  for (int bearer : quiet) bench.stop_reports(bearer, true);
  RingWatch rings(bench);
  TickClock clock(bench);
  Chatter chatter(bench, {41, 42, 43}, 25 * kUs);
  chatter.start();

  // SWEEP AND SHORTENED TIMER
  uint64_t tick = clock.next();
  clock.run_to(tick, 200 * kUs);
  for (int k = 0; k < 3; ++k)
    for (int bearer : racing) bench.send(bearer, 300);
  for (int k = 0; k < 5; ++k) bench.send(kShorten, 300);
  for (int k = 0; k < 3; ++k) bench.send(kForever, 300);
  uint64_t edge = clock.start(tick + limit_ticks(10) + 1);
  chatter.quiet(edge - 40 * kUs, edge + 80 * kUs);
  clock.run_to(tick + 3, 300 * kUs);
  for (int k = 0; k < 5; ++k) bench.send(kLengthen, 300);
  uint64_t lengthened_sent = bench.now();
  clock.run_to(tick + 6, 300 * kUs);
  if (!change_timer(bench, kLengthen, 20)) return;

  std::vector<Trial> trials(kTrials);
  std::vector<int64_t> aims = sweep(kTrials, -20 * int64_t(kUs), 52 * int64_t(kUs));
  Script script;
  for (int i = 0; i < kTrials; ++i) {
    Trial& t = trials[size_t(i)];
    t.bearer = racing[size_t(i)];
    t.edge = edge;
    t.aim = aims[size_t(i)];
    script.at(uint64_t(int64_t(edge) + t.aim) - 3 * kWriteEnd, [&bench, &t] { change_timer(bench, t.bearer, 1500, &t.request); });
  }
  script.play(bench);
  run_to(bench, edge + 3000 * kUs);

  for (Trial& t : trials) {
    std::optional<RingWatch::Read> step = rings.first_step(t.bearer, edge - 10 * kUs);
    if (step) t.step = step->time;
    t.outcome = any_flush(frames_since(bench, t.bearer, edge - 10 * kUs)) ? "dropped at 10 ms" : "kept";
  }
  print_trials("op 8", trials);
  std::map<std::string, int> counts = tally(trials);
  print_tally(counts);
  result.expect(counts["dropped at 10 ms"] > 0 && counts["kept"] > 0,
                "the sweep did not cross the step: every bearer dropped its PDUs at 10 ms, or none did");
  for (const Trial& t : trials)
    if (t.outcome == "kept") result.expect(!t.step || t.step > t.request, text("bearer %d kept its PDUs though a step read came before the change", t.bearer));

  // bearer 30: 1,500 ms to 10 ms at 14 ms of age
  clock.run_to(tick + 14, 300 * kUs);
  uint32_t before = sent_discards(bench, 1);
  uint64_t changed = 0;
  if (!change_timer(bench, kShorten, 10, &changed)) return;
  bench.run(kDropBound);
  uint32_t dropped = sent_discards(bench, 1) - before;
  std::vector<DuFrame> after = frames_since(bench, kShorten, changed);
  result.expect(dropped == 5, text("bearer %d: %u of its five PDUs dropped within 2.2 ms of the change to 10 ms at 14 ms of age", kShorten, dropped));
  result.expect(any_flush(after) && after.front().flush && after.front().flush_sn == 4,
                text("bearer %d: the first frame after the change to 10 ms does not carry DL Flush of SN 4", kShorten));
  printf("  shorten   bearer %d: %u PDUs dropped, first DL Flush %.1f us after the change\n", kShorten, dropped,
         after.empty() ? -1.0 : us(int64_t(after.front().time) - int64_t(changed)));

  // bearer 31: kept past the old bound, dropped after 20 ms
  run_to(bench, lengthened_sent + 10 * kMs + kDropBound + 600 * kUs);
  result.expect(frames_since(bench, kLengthen, lengthened_sent + 100 * kUs).empty(),
                text("bearer %d: a frame went after its timer was lengthened to 20 ms, before 20 ms had passed", kLengthen));
  run_to(bench, lengthened_sent + 20 * kMs + kDropBound + 100 * kUs);
  std::vector<DuFrame> late = frames_since(bench, kLengthen, lengthened_sent + 100 * kUs);
  result.expect(any_flush(late), text("bearer %d: no DL Flush by 22.3 ms after its PDUs came in at 20 ms", kLengthen));
  if (!late.empty())
    result.expect(late.front().time >= lengthened_sent + 20 * kMs - 100 * kUs,
                  text("bearer %d: DL Flush %.0f us after the PDUs came in, under 20 ms", kLengthen,
                       us(int64_t(late.front().time) - int64_t(lengthened_sent))));

  // bearer 32: to infinity with DL Flush pending
  std::vector<DuFrame> flushed = frames_since(bench, kForever, edge - 10 * kUs);
  result.expect(any_flush(flushed), text("bearer %d: no DL Flush after its PDUs expired", kForever));
  if (!change_timer(bench, kForever, 0)) return;
  uint64_t forever_from = bench.now();
  uint32_t forever_dropped = bench.counter(kDiscardedSent + 2);
  for (int k = 0; k < 4; ++k) bench.send(kForever, 300);
  bench.run(13 * kMs);
  std::vector<DuFrame> kept = frames_since(bench, kForever, forever_from);
  int data = 0;
  for (const DuFrame& f : kept) {
    if (!f.has_pdu) continue;
    ++data;
    result.expect(f.flush && f.flush_sn == 2, text("bearer %d: PDU %d after the change to infinity without DL Flush of SN 2", kForever, f.pdcp_sn));
  }
  result.expect(data >= 4, text("bearer %d: %d PDUs after the change to infinity, expected 4", kForever, data));
  result.expect(bench.counter(kDiscardedSent + 2) == forever_dropped, text("bearer %d: PDUs dropped after its timer went to infinity", kForever));

  // bearer 33: infinity lifts the refusal
  if (!change_timer(bench, kNoRefusal, 0)) return;
  uint32_t refused = bench.counter(kRingFull);
  for (int i = 0; i < 2100; ++i) bench.send(kNoRefusal, 2);
  if (!bench.run_until([&] { return bench.n3_idle(); }, 5 * kMs, "2,100 packets of bearer 33")) return;
  bench.run(100 * kUs);
  result.expect(bench.counter(kRingFull) == refused,
                text("bearer %d: %u packets refused after its timer went to infinity", kNoRefusal, bench.counter(kRingFull) - refused));

  chatter.stop();
  bench.dus[2]->set_desired_buffer(kNoRefusal, 1 << 20);
  resume_reports(bench, quiet);
  if (!bench.drain(8000 * kUs)) bench.fail("traffic after the timer changes did not drain");
  for (int du = 1; du <= 3; ++du) check_slots_back(bench, result, racing[size_t(du - 1)]);
  bench.finish(3000 * kUs);
}

// A HOST FLUSH OR A REMOVE AND A RUN OF STEPS

namespace {

// A bearer with 1,200 PDUs in one tick, the first ones sent on a small
// credit and the rest unsent, expires in a run of about 150 steps of eight
// entries, which lasts tens of microseconds. A host command aimed into that
// run meets a step under way.
struct LongRun {
  int bearer = 0;
  uint64_t edge = 0;
  uint64_t command = 0;   // end of the TBL_CMD write
  size_t steps_before = 0, steps_after = 0;
};

void queue_long_run(TopBench& bench, int bearer, int packets)
{
  size_t sdu = bench.core.sdu_for_frame(64);
  for (int i = 0; i < packets; ++i) bench.send_optional(bearer, sdu);
}

// TBL_ADDR and TBL_CMD with the command write ending at `when`.
bool command_at(TopBench& bench, uint32_t table, uint32_t op, int bearer, uint64_t when, uint64_t& ended, uint32_t result,
                const std::string& what)
{
  bench.write(kTblAddr, uint32_t(bearer));
  run_to(bench, when - kWriteEnd);
  bench.write(kTblCmd, table << 4 | op);
  ended = bench.now();
  proto::Host wait;
  wait.wait_table(result, what);
  return host_ok(bench, wait, result);
}

}  // namespace

// Four bearers, one per tick on DUs 1, 2, 3 and 1, each with 1,200 PDUs of
// which about 100 went on a small credit. The host flushes each while its
// steps run, 5 to 40 us after its edge. The flush is answered at once, the
// step under way completes and the flush walk follows it (interface.rst,
// Ordering). A step that dropped sent COUNTs sends its own DL Flush, so
// frames without a PDU that name the step's last COUNT may leave after the
// command. At the end of the walk every position is at next new and DL
// Flush is pending with next new - 1, so the bearer's first frame after the
// walk's last ring read, one without a PDU, names next new - 1. Its DU's
// report then confirms that SN, and the bearer's next PDU takes next new.
// With first COUNT 0, next new is the number of PDUs sent before the command
// plus the unsent COUNTs that the bearer's steps skipped (counters 79 to 81).
HIRTA_CASE(discard_during_flush, "host flushes aimed into a run of discard steps: answered at once, DL Flush of next new - 1 pending, next PDU at the COUNT after it", false) {
  TopOptions options;
  options.stall_timeout_us = 30000;
  TopBench bench(harness, result, options);
  const int kRuns[] = {1, 2, 3, 4};
  for (int bearer : kRuns) bench.add_flow(timed(bearer, 1 + (bearer - 1) % 3, 10, 12));
  for (int du = 1; du <= 3; ++du) bench.add_flow(TopBench::flow(40 + du, du, 40 + du));
  if (!bench.configure()) return;
  for (int bearer : kRuns) bench.dus[bench.flows.at(bearer).du]->set_desired_buffer(bearer, 900);
  bench.run(450 * kUs);
  for (int bearer : kRuns) bench.stop_reports(bearer, true);
  RingWatch rings(bench);
  TickClock clock(bench);
  Chatter chatter(bench, {41, 42, 43}, 30 * kUs);
  chatter.start();

  std::vector<LongRun> runs;
  const uint64_t kAims[] = {5, 15, 25, 40};
  uint64_t first = clock.next();
  for (size_t i = 0; i < 4; ++i) {
    LongRun r;
    r.bearer = kRuns[i];
    clock.run_to(first + i, 100 * kUs);
    queue_long_run(bench, r.bearer, 1200);
    r.edge = clock.start(first + i + limit_ticks(10) + 1);
    chatter.quiet(r.edge - 30 * kUs, r.edge + 80 * kUs);
    runs.push_back(r);
  }

  // counters 79 to 81, COUNTs dropped unsent by their timer, before each edge
  std::vector<uint32_t> unsent_at_edge(runs.size());
  for (size_t i = 0; i < runs.size(); ++i) {
    LongRun& r = runs[i];
    run_to(bench, r.edge - 20 * kUs);
    unsent_at_edge[i] = bench.counter(kDiscardedUnsent + bench.flows.at(r.bearer).du - 1);
    if (!command_at(bench, 3, 6, r.bearer, r.edge + kAims[i] * kUs, r.command, 0, text("flush of bearer %d in its steps", r.bearer)))
      return;
    printf("  flush     bearer %d: command %.1f us after its edge, result 0 %.1f us later\n", r.bearer,
           us(int64_t(r.command) - int64_t(r.edge)), us(int64_t(bench.now()) - int64_t(r.command)));
    bench.restart_bearer(r.bearer);
  }
  bench.run(300 * kUs);
  const uint64_t walks_done = bench.now();
  uint32_t unsent_done[4] = {};
  for (int du = 1; du <= 3; ++du) unsent_done[du] = bench.counter(kDiscardedUnsent + du - 1);

  // next PDUs of each bearer, after its DU's report and with credit
  for (LongRun& r : runs) {
    r.steps_before = rings.reads(r.bearer, r.edge - 10 * kUs, r.command).size();
    r.steps_after = rings.reads(r.bearer, r.command, r.command + 200 * kUs).size();
    bench.dus[bench.flows.at(r.bearer).du]->set_desired_buffer(r.bearer, 64 * 1024);
    report_once(bench, r.bearer);
  }
  bench.run(100 * kUs);
  for (LongRun& r : runs)
    for (int k = 0; k < 5; ++k) bench.send(r.bearer, 300);
  bench.run(500 * kUs);

  int met = 0;
  for (size_t i = 0; i < runs.size(); ++i) {
    LongRun& r = runs[i];
    const int du = bench.flows.at(r.bearer).du;
    printf("  bearer %d  ring reads %zu before the flush command and %zu in the 200 us after it\n", r.bearer, r.steps_before,
           r.steps_after);
    met += r.steps_before > 0;
    int64_t sent = 0;
    for (const DuFrame& f : frames_since(bench, r.bearer, 0, r.command)) sent += f.has_pdu && !f.retx;
    std::vector<RingWatch::Read> walk = rings.reads(r.bearer, r.command, walks_done);
    if (walk.empty()) {
      bench.fail(text("bearer %d: no ring read after the flush command", r.bearer));
      continue;
    }
    const uint64_t walk_end = walk.back().time;
    result.expect(walk_end + 50 * kUs < walks_done,
                  text("bearer %d: ring reads up to %.1f us after the command, the walk not seen to end", r.bearer,
                       us(int64_t(walk_end) - int64_t(r.command))));
    // COUNTs its steps dropped unsent: from its edge to the next edge on its DU, or to the end of the walks
    uint32_t unsent_after = unsent_done[du];
    for (size_t j = i + 1; j < runs.size(); ++j)
      if (bench.flows.at(runs[j].bearer).du == du) {
        unsent_after = unsent_at_edge[j];
        result.expect(walk_end < runs[j].edge - 20 * kUs,
                      text("bearer %d: its walk ran past the next edge of DU %d", r.bearer, du));
        break;
      }
    const int64_t skipped = int64_t(unsent_after - unsent_at_edge[i]);
    // first COUNT 0, so next new is the PDUs sent plus the unsent COUNTs the steps skipped
    const uint32_t next_new = uint32_t(sent + skipped) & 0xFFF;
    const uint32_t last_sent = uint32_t(sent + skipped - 1) & 0xFFF;
    std::vector<DuFrame> after = frames_since(bench, r.bearer, r.command);
    for (const DuFrame& f : after) {
      if (f.time > walk_end) break;
      printf("  bearer %d  during the walk: %s, DL Flush %s SN %d, %.2f us after the command\n", r.bearer,
             f.has_pdu ? "PDU" : "no PDU", f.flush ? "of" : "none,", f.flush_sn, us(int64_t(f.time) - int64_t(r.command)));
      result.expect(!f.has_pdu, text("bearer %d: PDU of SN %d sent during the flush walk", r.bearer, f.pdcp_sn));
      if (f.flush)
        result.expect(f.flush_sn <= last_sent,
                      text("bearer %d: DL Flush of SN %d during the walk, past next new - 1 (%u)", r.bearer, f.flush_sn,
                           last_sent));
    }
    auto closing = std::find_if(after.begin(), after.end(), [&](const DuFrame& f) { return f.time > walk_end; });
    if (closing == after.end()) {
      bench.fail(text("bearer %d: no frame after the end of the flush walk", r.bearer));
      continue;
    }
    printf("  bearer %d  %lld PDUs sent and %lld COUNTs dropped unsent before the walk, next new %u\n", r.bearer,
           (long long)sent, (long long)skipped, next_new);
    printf("  bearer %d  walk ends %.1f us after the command, %zu ring reads; next frame %.1f us after it: %s, DL Flush %s SN %d\n",
           r.bearer, us(int64_t(walk_end) - int64_t(r.command)), walk.size(), us(int64_t(closing->time) - int64_t(walk_end)),
           closing->has_pdu ? "PDU" : "no PDU", closing->flush ? "of" : "none,", closing->flush_sn);
    result.expect(closing->flush && !closing->has_pdu,
                  text("bearer %d: the first frame after the flush walk is not one without a PDU carrying DL Flush", r.bearer));
    result.expect(closing->flush_sn == last_sent,
                  text("bearer %d: DL Flush of SN %d after the flush walk, next new - 1 is %u (%lld sent, %lld dropped unsent)",
                       r.bearer, closing->flush_sn, last_sent, (long long)sent, (long long)skipped));
    auto data = std::find_if(after.begin(), after.end(), [](const DuFrame& f) { return f.has_pdu; });
    if (data == after.end()) {
      bench.fail(text("bearer %d: no PDU after the flush", r.bearer));
      continue;
    }
    result.expect(data->pdcp_sn == next_new,
                  text("bearer %d: first PDU after the flush has PDCP SN %d, next new is %u", r.bearer, data->pdcp_sn, next_new));
  }
  result.expect(met > 0, "no flush command came after a step read of its bearer, so none met the steps");

  chatter.stop();
  resume_reports(bench, {1, 2, 3, 4});
  if (!bench.drain(3000 * kUs)) bench.fail("traffic after the flushes did not drain");
  for (int bearer : {1, 2, 3}) check_slots_back(bench, result, bearer);
  bench.finish(3000 * kUs);
}

// Two bearers, on DU 1 and DU 2, run into their steps as in
// discard_during_flush and are removed 5 and 20 us after their edge. Each is
// then installed again with a 20 ms timer and first COUNT 500, gets five
// packets without credit and then credit. The new bearer starts with nothing
// pending: no DL Flush, no drop at the old 10 ms, all five dropped unsent
// after 20 ms, after which the roll back takes the next packet to COUNT 500.
HIRTA_CASE(discard_remove_reinstall, "bearers removed in a run of discard steps and installed again with a 20 ms timer: nothing carried over, the new timer alone", false) {
  TopOptions options;
  options.stall_timeout_us = 30000;
  TopBench bench(harness, result, options);
  const int kRuns[] = {1, 2};
  for (int bearer : kRuns) bench.add_flow(timed(bearer, bearer, 10, 12));
  for (int du = 1; du <= 3; ++du) bench.add_flow(TopBench::flow(40 + du, du, 40 + du));
  if (!bench.configure()) return;
  for (int bearer : kRuns) bench.dus[bearer]->set_desired_buffer(bearer, 900);
  bench.run(450 * kUs);
  for (int bearer : kRuns) bench.stop_reports(bearer, true);
  RingWatch rings(bench);
  TickClock clock(bench);
  Chatter chatter(bench, {41, 42, 43}, 30 * kUs);
  chatter.start();

  // ring bases as TopBench::install_flows placed them
  std::map<int, uint32_t> ring_base;
  uint32_t base = 0;
  for (auto& [index, f] : bench.flows) {
    uint32_t size = 1u << f.log2_ring;
    base = (base + size - 1) / size * size;
    ring_base[index] = base;
    base += size;
  }

  std::vector<LongRun> runs;
  const uint64_t kAims[] = {5, 20};
  uint64_t first = clock.next();
  for (size_t i = 0; i < 2; ++i) {
    LongRun r;
    r.bearer = kRuns[i];
    clock.run_to(first + i, 100 * kUs);
    queue_long_run(bench, r.bearer, 1200);
    r.edge = clock.start(first + i + limit_ticks(10) + 1);
    chatter.quiet(r.edge - 30 * kUs, r.edge + 80 * kUs);
    runs.push_back(r);
  }
  for (size_t i = 0; i < runs.size(); ++i) {
    LongRun& r = runs[i];
    if (!command_at(bench, 3, 7, r.bearer, r.edge + kAims[i] * kUs, r.command, 0, text("remove of bearer %d in its steps", r.bearer)))
      return;
    bench.mark_floor(r.bearer);
    r.steps_before = rings.reads(r.bearer, r.edge - 10 * kUs, r.command).size();
    printf("  remove    bearer %d: command %.1f us after its edge, %zu ring reads before it\n", r.bearer,
           us(int64_t(r.command) - int64_t(r.edge)), r.steps_before);
  }
  bench.run(200 * kUs);
  result.expect(runs[0].steps_before > 0 || runs[1].steps_before > 0, "no remove came after a step read of its bearer");

  // INSTALL AGAIN
  // A remove has ended when a read answers 1, and an install before that is
  // refused, so each bearer is read until it does.
  for (LongRun& r : runs) {
    uint64_t start = bench.now();
    for (;;) {
      bench.harness_.write(kTblAddr, uint32_t(r.bearer));
      bench.harness_.write(kTblCmd, 0x35);
      QspiHost::Result status = bench.harness_.read_raw(kTblStatus);
      while (status.data & 1) status = bench.harness_.read_raw(kTblStatus);
      if ((status.data >> 1 & 7) == 1) break;
      if (bench.now() - r.command > 2 * kMs) {
        result.fail(text("bearer %d still installed 2 ms after its remove", r.bearer));
        return;
      }
    }
    printf("  remove    bearer %d: gone %.1f us after its command, %.1f us of reads\n", r.bearer,
           us(int64_t(bench.now()) - int64_t(r.command)), us(int64_t(bench.now() - start)));
  }
  for (LongRun& r : runs) {
    proto::Flow f = bench.flows.at(r.bearer);
    f.discard_ms = 20;
    f.first_count = 500;
    bench.flows[r.bearer] = f;
    proto::Host h;
    proto::BearerSetup b;
    b.bearer = r.bearer;
    b.du = f.du;
    b.sn18 = f.sn18;
    b.sdap = f.sdap;
    b.rlc_am = f.rlc_am;
    b.nea2_bearer = uint8_t(r.bearer & 0x1F);
    b.key_index = f.key_index;
    b.log2_ring = f.log2_ring;
    b.ring_base = ring_base[r.bearer];
    b.first_count = f.first_count;
    b.discard_ms = f.discard_ms;
    h.bearer(b);
    if (!host_ok(bench, h)) return;
    proto::Du& peer = *bench.dus[f.du];
    peer.remove_bearer(r.bearer);
    proto::DuBearerConfig c;
    c.bearer = r.bearer;
    c.teid = f.du_teid;
    c.sn18 = f.sn18;
    c.rlc_am = f.rlc_am;
    c.sdap = f.sdap;
    c.first_count = f.first_count;
    c.nea2_bearer = uint8_t(r.bearer & 0x1F);
    c.key = bench.key_for(f.key_index);
    peer.add_bearer(c);
    peer.set_desired_buffer(r.bearer, 0);
    peer.stop_reports(r.bearer, false);
    peer.report_now(r.bearer);
  }
  bench.run(300 * kUs);
  for (int bearer : kRuns) bench.stop_reports(bearer, true);
  uint64_t tick = clock.next();
  clock.run_to(tick, 200 * kUs);
  uint32_t unsent_before[3] = {0, bench.counter(kDiscardedUnsent), bench.counter(kDiscardedUnsent + 1)};
  for (int bearer : kRuns)
    for (int k = 0; k < 5; ++k) bench.send_optional(bearer, 300);

  // nothing at the old timer, all five after the new one
  clock.run_to(tick + limit_ticks(10) + 1, kDropBound + 300 * kUs);
  for (int bearer : kRuns)
    result.expect(bench.counter(kDiscardedUnsent + bearer - 1) == unsent_before[bearer],
                  text("bearer %d: a packet dropped at the old 10 ms timer after the new install at 20 ms", bearer));
  clock.run_to(tick + limit_ticks(20) + 1, kDropBound + 300 * kUs);
  for (int bearer : kRuns)
    result.expect(bench.counter(kDiscardedUnsent + bearer - 1) == unsent_before[bearer] + 5,
                  text("bearer %d: %u of five packets dropped after 20 ms", bearer,
                       bench.counter(kDiscardedUnsent + bearer - 1) - unsent_before[bearer]));

  uint64_t mark = bench.now();
  for (int bearer : kRuns) {
    bench.dus[bearer]->set_desired_buffer(bearer, 64 * 1024);
    report_once(bench, bearer);
  }
  bench.run(100 * kUs);
  for (int bearer : kRuns)
    for (int k = 0; k < 4; ++k) bench.send(bearer, 300);
  bench.run(400 * kUs);
  for (int bearer : kRuns) {
    std::vector<DuFrame> after = frames_since(bench, bearer, mark);
    result.expect(!after.empty() && after.front().pdcp_sn == 500 && !after.front().flush,
                  text("bearer %d: the first PDU after the reinstall has PDCP SN %d%s, expected 500 without DL Flush", bearer,
                       after.empty() ? -1 : int(after.front().pdcp_sn), !after.empty() && after.front().flush ? " with DL Flush" : ""));
    for (const DuFrame& f : after) result.expect(!f.flush, text("bearer %d: DL Flush after the reinstall", bearer));
  }

  chatter.stop();
  resume_reports(bench, {1, 2});
  if (!bench.drain(3000 * kUs)) bench.fail("traffic after the reinstall did not drain");
  for (int bearer : kRuns) check_slots_back(bench, result, bearer);
  bench.finish(3000 * kUs);
}

// A FREEZE AND THE AGEING

// Quotas of 20,000 slots for DU 1 and DU 2 add up to more than the 28,672
// slots, which the host would not do, so that the free map itself can run
// dry. That is the only way the ports show a frozen DU's slots coming back
// before its thaw.
// * DU 2 queues 12,000 packets on four bearers with a 20 ms timer and no
//   credit, and bearer 5 of DU 2 sends five PDUs. DU 2 then falls silent
//   and freezes. While it is frozen every packet expires, its slots come
//   back, and a burst of 18,000 packets for DU 1 finds a free slot for each
//   (counter 25 stays). With DU 2's slots still held the burst would run
//   the free map dry about 1,300 packets before its end.
// * No frame goes to DU 2 while it is frozen. After the thaw, without a
//   flush, the first frame of bearer 5 carries DL Flush of its last SN.
// * A run of 1,200 packets of bearer 6 on DU 3 expires while the host
//   freezes DU 3 with a command aimed 10 us into its steps. The steps go on,
//   all 1,200 are counted within the bound, and DU 3 is thawed.
HIRTA_CASE(discard_frozen_du_keeps_ageing, "frozen DUs keep ageing: 12,000 expired slots of a frozen DU back before its thaw, a freeze aimed into a run of steps, DL Flush after the thaw", false) {
  TopOptions options;
  options.supervision_us = 1000;
  options.stall_timeout_us = 30000;
  options.slot_quota = 20000;
  TopBench bench(harness, result, options);
  constexpr int kBurst = 7, kFlushed = 5, kRun = 6;
  for (int i = 1; i <= 4; ++i) bench.add_flow(timed(i, 2, 20, 12, true));
  bench.add_flow(timed(kFlushed, 2, 20));
  bench.add_flow(timed(kRun, 3, 10, 11));
  bench.add_flow(TopBench::flow(kBurst, 1, kBurst, true, true, true, 15));
  for (int du = 1; du <= 3; ++du) bench.add_flow(TopBench::flow(40 + du, du, 40 + du));
  if (!bench.configure()) return;
  bench.write(slot_quota_register(3), 9000);
  for (int bearer : {1, 2, 3, 4}) bench.dus[2]->set_desired_buffer(bearer, 0);
  bench.dus[3]->set_desired_buffer(kRun, 0);
  bench.dus[1]->set_desired_buffer(kBurst, 0);
  bench.run(450 * kUs);
  RingWatch rings(bench);
  TickClock clock(bench);
  Chatter chatter(bench, {41, 43}, 40 * kUs);
  chatter.start();
  size_t sdu = bench.core.sdu_for_frame(64);

  // DU 3's run, then DU 2's packets
  uint64_t run_tick = clock.next();
  clock.run_to(run_tick, 100 * kUs);
  queue_long_run(bench, kRun, 1200);
  uint64_t run_edge = clock.start(run_tick + limit_ticks(10) + 1);
  bench.run(1000 * kUs);
  bench.stop_reports(kFlushed, true);
  for (int k = 0; k < 5; ++k) bench.send(kFlushed, 300);
  bench.run(100 * kUs);
  uint32_t refusals = bench.counter(kRingFull) + bench.counter(kQuotaRefused) + bench.counter(kNoSlot);
  for (int i = 0; i < 12000; ++i) bench.send_optional(1 + i % 4, sdu);
  if (!bench.run_until([&] { return bench.n3_idle(); }, 12 * kMs, "DU 2's packets in")) return;
  uint64_t fill_end = bench.now();
  bench.run(50 * kUs);
  result.expect(bench.counter(kRingFull) + bench.counter(kQuotaRefused) + bench.counter(kNoSlot) == refusals,
                "DU 2's packets were refused before the freeze");

  // DU 3 frozen by the host inside its steps
  chatter.quiet(run_edge - 30 * kUs, run_edge + 3 * kMs);
  uint64_t frozen_at = 0;
  if (!command_at(bench, 6, 8, 3, run_edge + 10 * kUs, frozen_at, 0, "freeze DU 3 in its steps")) return;
  size_t reads_after = rings.reads(kRun, frozen_at).size();
  bench.run(kDropBound);
  reads_after = rings.reads(kRun, frozen_at).size();
  printf("  DU 3      frozen %.1f us after bearer %d's edge, %zu ring reads of its steps before and %zu after\n",
         us(int64_t(frozen_at) - int64_t(run_edge)), kRun, rings.reads(kRun, run_edge - 10 * kUs, frozen_at).size(), reads_after);
  result.expect(bench.read(kStatus) & (1u << 9), "DU 3 not frozen by the host command");
  result.expect(bench.counter(kDiscardedUnsent + 2) == 1200,
                text("bearer %d: %u of 1,200 packets dropped within the bound while DU 3 was frozen", kRun, bench.counter(kDiscardedUnsent + 2)));
  result.expect(reads_after > 0, "no step of DU 3's bearer ran after the freeze");
  proto::Host thaw3;
  thaw3.thaw_du(3);
  if (!host_ok(bench, thaw3)) return;

  // DU 2 silent, frozen by its supervision
  bench.dus[2]->set_silent(true);
  uint64_t silent = bench.now();
  while (!(bench.read(kStatus) & (1u << 8)) && bench.now() < silent + 5 * kMs) bench.run(50 * kUs);
  uint64_t frozen2 = bench.now();
  if (!(bench.read(kStatus) & (1u << 8))) {
    bench.fail("DU 2 not frozen 5 ms after it fell silent");
    return;
  }
  printf("  DU 2      silent at %.1f us, frozen %.1f us later\n", us(int64_t(silent)), us(int64_t(frozen2 - silent)));
  result.expect(bench.read(kIrqStatus) & (1u << 1), "IRQ_STATUS does not show DU 2 frozen");

  // every packet of DU 2 expires while it is frozen
  run_to(bench, fill_end + 20 * kMs + kDropBound + 200 * kUs);
  uint32_t expired = bench.counter(kDiscardedUnsent + 1);
  uint32_t sent_expired = bench.counter(kDiscardedSent + 1);
  printf("  DU 2      %u packets dropped unsent and %u sent while frozen\n", expired, sent_expired);
  result.expect(expired == 12000, text("%u of DU 2's 12,000 packets dropped while it was frozen", expired));
  result.expect(sent_expired == 5, text("%u of bearer %d's five sent PDUs dropped while DU 2 was frozen", sent_expired, kFlushed));

  // the burst for DU 1
  uint32_t no_slot = bench.counter(kNoSlot), quota = bench.counter(kQuotaRefused);
  for (int i = 0; i < 18000; ++i) bench.send(kBurst, sdu);
  if (!bench.run_until([&] { return bench.n3_idle(); }, 15 * kMs, "the burst for DU 1")) return;
  bench.run(50 * kUs);
  result.expect(bench.counter(kNoSlot) == no_slot && bench.counter(kQuotaRefused) == quota,
                text("the burst of 18,000 for DU 1 found %u packets without a free slot and %u over quota while DU 2 was frozen",
                     bench.counter(kNoSlot) - no_slot, bench.counter(kQuotaRefused) - quota));

  // thaw DU 2 without a flush
  std::vector<DuFrame> during;
  for (int bearer = 1; bearer <= 5; ++bearer)
    for (const DuFrame& f : frames_since(bench, bearer, frozen2)) during.push_back(f);
  result.expect(during.empty(), text("%zu frames went to DU 2 while it was frozen", during.size()));
  uint64_t thawed = bench.now();
  proto::Host thaw2;
  thaw2.thaw_du(2);
  thaw2.write(kIrqStatus, 0x1FF);
  if (!host_ok(bench, thaw2)) return;
  bench.run(200 * kUs);
  std::vector<DuFrame> after = frames_since(bench, kFlushed, thawed);
  result.expect(!after.empty() && after.front().flush && after.front().flush_sn == 4,
                text("bearer %d: the first frame after the thaw does not carry DL Flush of SN 4", kFlushed));
  bench.dus[2]->set_silent(false);
  bench.stop_reports(kFlushed, false);

  chatter.stop();
  bench.dus[1]->set_desired_buffer(kBurst, 1 << 20);
  bench.dus[1]->report_now(kBurst);
  bench.finish(20 * kMs);
}

// SDRAM DOWN AND A RUN OF STEPS

namespace {

// The release write goes out on an idle host, so its CS_N rises kWriteEnd
// after it starts. A read of `address` follows at once, and `at_end` runs
// at the rise, for frames that meet the first cycles after the release.
bool release_then_read(TopBench& bench, uint32_t value, uint16_t address, const std::function<void()>& at_end)
{
  Harness& harness = bench.harness_;
  QspiHost& qspi = harness.qspi();
  if (!bench.run_until([&] { return !qspi.busy(); }, 100 * kUs, "host idle before the release")) return false;
  auto written = std::make_shared<uint64_t>(0);
  auto read = std::make_shared<std::optional<QspiHost::Result>>();
  qspi.set_gap(kHostGap);
  qspi.write(kSoftReset, {value}, [&bench, &harness, written, at_end, value] {
    *written = harness.now();
    bench.model.write(Time(*written), kSoftReset, value);
    if (at_end) at_end();
  });
  qspi.read(address, [read](QspiHost::Result r) { *read = r; });
  if (!harness.run_until([&] { return *written != 0 && read->has_value(); }, 10 * kUs)) {
    bench.fail("release write or the read behind it did not finish");
    return false;
  }
  const QspiHost::Result& r = **read;
  if ((r.status & 0xF7) != 0xA1) {
    bench.fail(text("read of 0x%03x right after the release: status 0x%02x", address, r.status));
    return false;
  }
  Verdict verdict = bench.model.check_read(Time(harness.now()), address, r.data);
  if (!verdict) bench.fail("model: read right after the release: " + verdict.why);
  return true;
}

}  // namespace

// Two trials. In each, bearers 1 and 2 (DU 1 and DU 2) run into their
// steps as in discard_during_flush, bearer 3 on DU 3 has sent PDUs that
// expire at the same edge, and the background bearers carry traffic on
// every DU. SDRAM goes down 8 or 25 us after the edge, while steps run, and
// comes back 20 us later. The release write is followed at once by a
// STATUS read, a bearer read of bearer 1 (its timer field must read 10 ms)
// and N3 frames that meet the controller's init. Each bearer's abort step
// leaves it as a flush end does. After each trial every bearer takes
// packets again, and five unsent packets of bearer 1 must still expire
// within their bound, so the ageing state came through the abort.
HIRTA_CASE(discard_sdram_abort, "SDRAM down in a run of discard steps on all DUs, released with a read and a bearer read at once: ageing consistent after the abort", false) {
  TopOptions options;
  options.stall_timeout_us = 30000;
  TopBench bench(harness, result, options);
  bench.add_flow(timed(1, 1, 10, 12));
  bench.add_flow(timed(2, 2, 10, 12));
  bench.add_flow(timed(3, 3, 10));
  for (int du = 1; du <= 3; ++du) bench.add_flow(TopBench::flow(40 + du, du, 40 + du));
  if (!bench.configure()) return;
  for (int bearer : {1, 2}) bench.dus[bearer]->set_desired_buffer(bearer, 900);
  bench.run(450 * kUs);
  for (int bearer : {1, 2, 3}) bench.stop_reports(bearer, true);
  RingWatch rings(bench);
  TickClock clock(bench);
  Chatter chatter(bench, {41, 42, 43}, 15 * kUs);
  chatter.start();

  const uint64_t kAims[] = {8, 25};
  int met = 0;
  for (int trial = 0; trial < 2; ++trial) {
    uint64_t tick = clock.next();
    clock.run_to(tick, 100 * kUs);
    queue_long_run(bench, 1, 1000);
    queue_long_run(bench, 2, 1000);
    for (int k = 0; k < 3; ++k) bench.send_optional(3, 300);
    uint64_t edge = clock.start(tick + limit_ticks(10) + 1);

    run_to(bench, edge + kAims[trial] * kUs - kWriteEnd);
    for (auto& [index, f] : bench.flows) bench.mark_floor(index);
    bench.cut_frames_allowed = true;
    for (int port = 0; port < 4; ++port) harness.phy(port).set_tolerant(true);
    bench.write(kSoftReset, 1u << 8);
    uint64_t down = bench.now();
    size_t before = rings.reads(1, edge - 10 * kUs, down).size() + rings.reads(2, edge - 10 * kUs, down).size();
    met += before > 0;
    printf("  abort     trial %d: SDRAM down %.1f us after the edge, %zu step reads before it\n", trial,
           us(int64_t(down) - int64_t(edge)), before);
    bench.run(20 * kUs);

    auto fresh = [&bench] {
      for (int bearer : {41, 42, 43}) bench.send_optional(bearer, 200);
    };
    if (!release_then_read(bench, 0, kStatus, fresh)) return;
    bench.write(kTblAddr, 1);
    bench.write(kTblCmd, 3u << 4 | 5u);
    proto::Host h;
    h.wait_table(0, "bearer read right after the SDRAM release");
    h.wait_sdram_ready();
    if (!host_ok(bench, h)) return;
    uint32_t config = bench.read(kTblData, "bearer 1 config");
    result.expect((config >> 24 & 15) == proto::discard_timer_field(10),
                  text("bearer 1 reads timer code %u after the abort, installed with %u", config >> 24 & 15, proto::discard_timer_field(10)));
    bench.run(150 * kUs);
    result.expect(bench.read(kIrqStatus) & (1u << 3), "IRQ_STATUS.SDRAM down not set");
    bench.write(kIrqStatus, 1u << 3);
    for (int port = 0; port < 4; ++port) harness.phy(port).set_tolerant(false);
    bench.cut_frames_allowed = false;
    for (auto& [index, f] : bench.flows) bench.restart_bearer(index);
    bench.run(300 * kUs);
  }
  result.expect(met > 0, "SDRAM never went down after a step read, so no abort met the steps");

  // the ageing state after the aborts
  uint64_t tick = clock.next();
  clock.run_to(tick, 200 * kUs);
  uint32_t unsent = bench.counter(kDiscardedUnsent);
  bench.dus[1]->set_desired_buffer(1, 0);
  report_once(bench, 1);
  bench.run(100 * kUs);
  for (int k = 0; k < 5; ++k) bench.send_optional(1, 300);
  clock.run_to(tick + limit_ticks(10) + 1, kDropBound + 200 * kUs);
  result.expect(bench.counter(kDiscardedUnsent) - unsent == 5,
                text("bearer 1: %u of five packets after the aborts dropped within the bound", bench.counter(kDiscardedUnsent) - unsent));

  chatter.stop();
  for (int bearer : {1, 2, 3}) bench.dus[bench.flows.at(bearer).du]->set_desired_buffer(bearer, 64 * 1024);
  resume_reports(bench, {1, 2, 3});
  for (int bearer : {1, 2, 3})
    for (int k = 0; k < 3; ++k) bench.send(bearer, 300);
  if (!bench.drain(3000 * kUs)) bench.fail("traffic after the aborts did not drain");
  for (int bearer : {1, 2, 3}) check_slots_back(bench, result, bearer);
  bench.finish(3000 * kUs);
}

// A CLK_PKT RESET AND A RUN OF STEPS

// SOFT_RESET[16] lands 10 us into the steps of bearer 1 (1,000 packets), with
// bearer 2 holding DL Flush pending and bearer 3, a 12-bit bearer, at its
// refusal point, and the background bearers in traffic. Then 16 more resets
// each have an N3 frame and a DU 1 report landing from 200 ns before to
// 1,000 ns after the release write in 80 ns steps, and a read at once behind
// it. Everything is installed again with 20 ms timers. The ageing RAM went
// with the contexts: no DL Flush comes back, no packet is dropped at the
// old 10 ms, five unsent ones go after 20 ms, and bearer 3 takes 100 packets
// without a refusal.
HIRTA_CASE(discard_pkt_reset, "clk_pkt reset in a run of discard steps, with DL Flush pending and a bearer at its refusal point, accesses swept across the release: nothing of the ageing survives", false) {
  TopOptions options;
  options.stall_timeout_us = 30000;
  TopBench bench(harness, result, options);
  bench.add_flow(timed(1, 1, 10, 12));
  bench.add_flow(timed(2, 2, 10));
  bench.add_flow(timed(3, 3, 10, 13));
  for (int du = 1; du <= 3; ++du) bench.add_flow(TopBench::flow(40 + du, du, 40 + du));
  if (!bench.configure()) return;
  bench.dus[1]->set_desired_buffer(1, 900);
  bench.dus[3]->set_desired_buffer(3, 0);
  bench.run(450 * kUs);
  for (int bearer : {1, 2, 3}) bench.stop_reports(bearer, true);
  RingWatch rings(bench);
  TickClock clock(bench);
  Chatter chatter(bench, {41, 42, 43}, 20 * kUs);
  chatter.start();

  // bearer 2 sends and expires first, so its DL Flush is pending at the reset
  uint64_t tick = clock.next();
  clock.run_to(tick, 100 * kUs);
  for (int k = 0; k < 3; ++k) bench.send_optional(2, 300);
  clock.run_to(tick + 1, 100 * kUs);
  queue_long_run(bench, 1, 1000);
  for (int i = 0; i < 2100; ++i) bench.send_optional(3, 2);
  uint64_t edge = clock.start(tick + 1 + limit_ticks(10) + 1);
  run_to(bench, edge - 100 * kUs);
  bool flush_before = any_flush(frames_since(bench, 2, clock.start(tick + limit_ticks(10) + 1)));

  run_to(bench, edge + 10 * kUs - kWriteEnd);
  chatter.stop();
  for (int du = 1; du <= 3; ++du) bench.hold_reports[du] = true;
  bench.write(kSoftReset, 1u << 16);
  uint64_t reset_at = bench.now();
  size_t before = rings.reads(1, edge - 10 * kUs, reset_at).size();
  printf("  reset     %.1f us after bearer 1's edge, %zu of its step reads before it\n", us(int64_t(reset_at) - int64_t(edge)), before);
  bench.run(3 * kUs);
  QspiHost::Result first = harness.read_raw(kStatus);
  for (int attempt = 0; attempt < 20 && (first.status & 0xF7) != 0xA1; ++attempt) first = harness.read_raw(kStatus);
  if ((first.status & 0xF7) != 0xA1) {
    result.fail("no valid read after the clk_pkt reset in the steps");
    return;
  }

  // accesses across the release of further resets
  const proto::Flow& flow = bench.flows.at(41);
  Bytes gpdu = bench.core.gpdu(flow.n3_teid, flow.qfi, false, proto::Core::payload(40, 0xD15C));
  ReportSpec spec;
  spec.bearer = 41;
  Bytes report = bench.build_report(1, spec);
  auto wire_time = [](const Bytes& frame) { return (8 + frame.size() + 4) * kSymbol; };
  for (int step = 0; step < 16; ++step) {
    int64_t offset = -200 * int64_t(kNs) + 80 * int64_t(kNs) * step;
    if (!bench.run_until([&] { return harness.phy(0).idle() && harness.phy(1).idle() && !harness.qspi().busy(); }, 100 * kUs,
                         "ports idle before a reset"))
      return;
    uint64_t write_at = harness.now() + 2 * kUs;
    uint64_t end = write_at + kWriteEnd;
    harness.schedule(uint64_t(int64_t(end) + offset) - wire_time(gpdu), [&bench, gpdu] { bench.send_on(0, gpdu, RxStatus::Uncertain); });
    harness.schedule(uint64_t(int64_t(end) + offset) - wire_time(report), [&bench, report] { bench.send_on(1, report, RxStatus::Uncertain); });
    bool written = false;
    harness.schedule(write_at, [&bench, &harness, &written] {
      harness.qspi().write(kSoftReset, {1u << 16}, [&bench, &harness, &written] {
        written = true;
        bench.model.write(Time(harness.now()), kSoftReset, 1u << 16);
      });
    });
    harness.schedule(write_at, [&harness] { harness.qspi().read(kStatus, [](QspiHost::Result) {}); });
    if (!harness.run_until([&] { return written; }, 10 * kUs)) {
      result.fail("clk_pkt reset write did not finish");
      return;
    }
    bench.run(3 * kUs);
    QspiHost::Result r = harness.read_raw(kStatus);
    for (int attempt = 0; attempt < 20 && (r.status & 0xF7) != 0xA1; ++attempt) r = harness.read_raw(kStatus);
    if ((r.status & 0xF7) != 0xA1) {
      result.fail(text("no valid read after clk_pkt reset %d of the sweep", step));
      return;
    }
  }

  // INSTALL AGAIN, 20 MS TIMERS
  bench.run(150 * kUs);
  bench.new_dus();
  for (int du = 1; du <= 3; ++du) bench.hold_reports[du] = false;
  for (int bearer : {1, 2, 3}) bench.flows.at(bearer).discard_ms = 20;
  if (!bench.configure_ports() || !bench.install_flows()) return;
  bench.check_all_counters();
  clock.sync();
  bench.dus[1]->set_desired_buffer(1, 0);
  bench.dus[3]->set_desired_buffer(3, 0);
  bench.run(450 * kUs);
  for (int bearer : {1, 2, 3}) bench.stop_reports(bearer, true);
  chatter.start();

  uint64_t mark = bench.now();
  for (int k = 0; k < 3; ++k) bench.send(2, 300);
  uint32_t refused = bench.counter(kRingFull);
  for (int i = 0; i < 100; ++i) bench.send_optional(3, 2);
  bench.run(200 * kUs);
  result.expect(bench.counter(kRingFull) == refused, "bearer 3 refused packets after the reset, as at its old refusal point");
  std::vector<DuFrame> fresh = frames_since(bench, 2, mark);
  result.expect(fresh.size() >= 3, text("bearer 2: %zu frames after the reset, expected 3", fresh.size()));
  for (const DuFrame& f : fresh) result.expect(!f.flush, "bearer 2: DL Flush after the reset");

  uint64_t t = clock.next();
  clock.run_to(t, 200 * kUs);
  uint32_t unsent = bench.counter(kDiscardedUnsent);
  for (int k = 0; k < 5; ++k) bench.send_optional(1, 300);
  clock.run_to(t + limit_ticks(10) + 1, kDropBound + 300 * kUs);
  result.expect(bench.counter(kDiscardedUnsent) == unsent, "bearer 1: a packet dropped at the old 10 ms timer after the reset");
  clock.run_to(t + limit_ticks(20) + 1, kDropBound + 300 * kUs);
  result.expect(bench.counter(kDiscardedUnsent) - unsent == 5,
                text("bearer 1: %u of five packets dropped after 20 ms", bench.counter(kDiscardedUnsent) - unsent));
  // checked late, so that the reinstall above still runs after a miss
  result.expect(flush_before, "bearer 2: no DL Flush before the reset");
  result.expect(before > 0, "the clk_pkt reset came before any step of bearer 1");

  chatter.stop();
  for (int bearer : {1, 3}) bench.dus[bench.flows.at(bearer).du]->set_desired_buffer(bearer, 64 * 1024);
  resume_reports(bench, {1, 2, 3});
  if (!bench.drain(3000 * kUs)) bench.fail("traffic after the reinstall did not drain");
  for (int bearer : {1, 2, 3}) check_slots_back(bench, result, bearer);
  bench.finish(3000 * kUs);
}

// A RESEND ABOVE A STEP (DESIGN REVIEW DR7)

// Each of 24 bearers sends COUNTs 0 to 9 in one tick and 10 to 59 in the
// next, the frame of COUNT 59 lost. A report confirms 0 to 9 while the
// ageing stamp stays at the first tick, so at its edge the scan offers an
// early step, which reads from window low, finds the front young and drops
// nothing. A report with h at COUNT 49 naming NR-U SN 59 lost is swept from
// 10 us before that edge to 90 us after it. COUNT 59 lies at least nine
// past window low whichever came first, beyond the eight entries a step can
// drop, so its resend must go even while the step is under way.
HIRTA_CASE(resend_above_discard_step, "resends of window low + 9 swept across early discard steps of their bearers: every one sent at once, none refused", false) {
  TopOptions options;
  options.stall_timeout_us = 30000;  // the report's resend, not a stall resend
  TopBench bench(harness, result, options);
  constexpr int kTrials = 24;
  std::vector<int> racing;
  for (int i = 0; i < kTrials; ++i) {
    bench.add_flow(timed(1 + i, 1 + i % 3, 10, 7));
    racing.push_back(1 + i);
  }
  for (int du = 1; du <= 3; ++du) bench.add_flow(TopBench::flow(40 + du, du, 40 + du));
  if (!bench.configure()) return;
  bench.run(300 * kUs);
  for (int bearer : racing) {
    bench.stop_reports(bearer, true);
    bench.dus[bench.flows.at(bearer).du]->lose_nru_sn(bearer, 59);
  }
  RingWatch rings(bench);
  TickClock clock(bench);
  Chatter chatter(bench, {41, 42, 43}, 25 * kUs);
  chatter.start();

  uint64_t first = clock.next();
  clock.run_to(first, 150 * kUs);
  for (int k = 0; k < 10; ++k)
    for (int bearer : racing) bench.send(bearer, 100);
  clock.run_to(first + 1, 150 * kUs);
  for (int k = 0; k < 50; ++k)
    for (int bearer : racing) bench.send(bearer, 100);
  clock.run_to(first + 5, 300 * kUs);
  auto report = [&bench](int bearer, uint32_t h, bool lost) {
    ReportSpec spec;
    spec.bearer = bearer;
    spec.highest_delivered = h;
    spec.desired_buffer = 64 * 1024;
    if (lost) spec.lost = {{59, 59}};
    bench.send_report(bench.flows.at(bearer).du, spec);
  };
  for (int bearer : racing) report(bearer, 9, false);

  uint64_t edge = clock.start(first + limit_ticks(10) + 1);
  chatter.quiet(edge - 30 * kUs, edge + 120 * kUs);
  std::vector<Trial> trials(kTrials);
  std::vector<int64_t> aims = sweep(kTrials, -10 * int64_t(kUs), 90 * int64_t(kUs));
  Script script;
  for (int i = 0; i < kTrials; ++i) {
    Trial& t = trials[size_t(i)];
    t.bearer = racing[size_t(i)];
    t.edge = edge;
    t.aim = aims[size_t(i)];
    script.at(uint64_t(int64_t(edge) + t.aim) - 1 * kUs, [&bench, &t, report] {
      report(t.bearer, 49, true);
      t.request = bench.now() + 1 * kUs;
    });
  }
  script.play(bench);
  run_to(bench, edge + 400 * kUs);

  // OUTCOMES: the resend of COUNT 59 within 100 us of the report
  for (Trial& t : trials) {
    std::optional<RingWatch::Read> step = rings.first_step(t.bearer, edge - 10 * kUs);
    if (step) t.step = step->time;
    const DuFrame* resend = nullptr;
    for (const DuFrame& f : bench.history(t.bearer))
      if (f.retx && f.has_pdu && f.pdcp_sn == 59 && f.time > t.request) {
        resend = &f;
        break;
      }
    if (!resend || resend->time > t.request + 100 * kUs) {
      bench.fail(text("bearer %d: no resend of COUNT 59 within 100 us of the report naming it", t.bearer));
      t.outcome = "not resent";
      continue;
    }
    t.outcome = t.step && t.step > t.request ? "resent, report before the step read" : "resent, report after the step read";
  }
  print_trials("report", trials);
  std::map<std::string, int> counts = tally(trials);
  print_tally(counts);
  result.expect(counts["resent, report before the step read"] > 0 && counts["resent, report after the step read"] > 0,
                "the sweep did not cross the early steps");
  for (const Trial& t : trials)
    result.expect(bench.delivered_counts(t.bearer).count(59) == 1, text("bearer %d: COUNT 59 not delivered", t.bearer));

  chatter.stop();
  resume_reports(bench, racing);
  if (!bench.drain(3000 * kUs)) bench.fail("traffic after the sweep did not drain");
  for (int du = 1; du <= 3; ++du) check_slots_back(bench, result, racing[size_t(du - 1)]);
  bench.finish(3000 * kUs);
}

// OP 8 FAR AHEAD OF THE LAST CONFIRMED COUNT (DESIGN REVIEW DR2)

// A 12-bit bearer at infinity with an 8,192-entry ring and COUNT 999
// confirmed gets no credit, so nothing it takes is sent and confirmed stays
// at 1,000. With 2,046 COUNTs taken past it, op 8 to 10 ms is taken (result
// 0) and set back to infinity. One more COUNT makes the gap 2,047, and op 8
// to a finite timer must then answer 4, since the h range would no longer
// map to one COUNT. Credit lets the DU confirm everything up to 3,046, and
// op 8 to 10 ms is taken again; three PDUs then sent with reports held are
// dropped after 10 ms with DL Flush of the last of them.
HIRTA_CASE(d2_timer_change_far_ahead, "op 8 to a finite timer refused (result 4) while next to assign is 2,047 or more past the last confirmed COUNT, taken at 2,046 and after reports catch up", false) {
  TopOptions options;
  options.desired_buffer = 1 << 20;
  TopBench bench(harness, result, options);
  proto::Flow f = TopBench::flow(1, 1, 1, true, false, true, 13);
  bench.add_flow(f);
  bench.add_flow(TopBench::flow(41, 2, 41));
  if (!bench.configure()) return;
  bench.run(250 * kUs);

  // COUNTs 0 to 999 delivered and reported
  for (int i = 0; i < 1000; ++i) bench.send(1, 2);
  if (!bench.run_until([&] { return bench.dus[1]->last_reported_h(1) == 999; }, 20 * kMs, "COUNT 999 reported")) return;
  bench.dus[1]->set_desired_buffer(1, 0);
  bench.dus[1]->report_now(1);
  bench.run(300 * kUs);
  bench.stop_reports(1, true);

  // 2,046 COUNTs past the last confirmed one: op 8 taken
  for (int i = 0; i < 2046; ++i) bench.send_optional(1, 2);
  if (!bench.run_until([&] { return bench.n3_idle(); }, 5 * kMs, "2,046 packets in")) return;
  bench.run(100 * kUs);
  bool near = change_timer(bench, 1, 10);
  result.expect(near, "op 8 to 10 ms refused with next to assign 2,046 past the last confirmed COUNT");
  proto::Host back;
  back.bearer_timer(1, 0);
  if (!host_ok(bench, back)) bench.fail("op 8 back to infinity refused");

  // one more: refused
  bench.send_optional(1, 2);
  bench.run(100 * kUs);
  bench.write(kTblAddr, 1);
  bench.write(kTblData, proto::discard_timer_field(10) << 24);
  bench.write(kTblCmd, 3u << 4 | 8u);
  proto::Host refused;
  refused.wait_table(4, "op 8 to 10 ms with next to assign 2,047 past the last confirmed COUNT");
  result.expect(host_ok(bench, refused, 4), "op 8 to 10 ms was not refused (result 4) at 2,047 past the last confirmed COUNT");

  // the DU confirms everything: op 8 taken again
  bench.dus[1]->set_desired_buffer(1, 1 << 20);
  bench.stop_reports(1, false);
  bench.dus[1]->report_now(1);
  if (!bench.run_until([&] { return bench.dus[1]->last_reported_h(1) == 3046; }, 20 * kMs, "COUNT 3,046 reported")) return;
  bench.run(300 * kUs);
  result.expect(change_timer(bench, 1, 10), "op 8 to 10 ms refused once the DU had confirmed every COUNT");

  // the new timer ages the next PDUs
  bench.stop_reports(1, true);
  bench.run(300 * kUs);
  uint32_t dropped = bench.counter(kDiscardedSent);
  uint64_t sent = bench.now();
  for (int k = 0; k < 3; ++k) bench.send_optional(1, 300);
  bench.run(10 * kMs + kDropBound + 200 * kUs);
  result.expect(bench.counter(kDiscardedSent) - dropped == 3,
                text("%u of three PDUs dropped by 12.4 ms after the change to 10 ms", bench.counter(kDiscardedSent) - dropped));
  // the stall time-out resends COUNT 3,047 meanwhile, without DL Flush
  std::vector<DuFrame> after = frames_since(bench, 1, sent);
  auto first_flush = std::find_if(after.begin(), after.end(), [](const DuFrame& f) { return f.flush; });
  bool flushed = first_flush != after.end() && first_flush->flush_sn == (3049 & 0xFFF) && first_flush->time >= sent + 10 * kMs;
  result.expect(flushed, text("no DL Flush of SN %d after the three PDUs expired", 3049 & 0xFFF));
  if (!flushed)
    for (const DuFrame& frame : frames_since(bench, 1, sent))
      printf("  frame     %.1f us after the three: PDCP SN %u, %s, DL Flush %s SN %u\n", us(int64_t(frame.time - sent)),
             frame.pdcp_sn, frame.has_pdu ? "PDU" : "no PDU", frame.flush ? "with" : "without", frame.flush_sn);
  resume_reports(bench, {1});
  bench.finish(4 * kMs);
}

}  // namespace hirta

