#pragma once

#include <array>
#include <climits>
#include <deque>
#include <map>
#include <memory>
#include <optional>
#include <unordered_map>
#include <vector>

#include "aes128.h"
#include "card.h"
#include "wire.h"

namespace hirta {
namespace model {

using namespace octets;
using namespace wire;

constexpr Time kMicrosecond = Timing::kMicrosecond;
constexpr Time kNever = INT64_MAX / 4;
constexpr int64_t kNone = INT64_MIN / 4;

constexpr int kBearers = 2048;
constexpr int kKeys = 1024;
constexpr int kSessions = 2048;
constexpr int kDus = 3;
constexpr int64_t kSlots = 28672;
constexpr int64_t kRingEntries = 1015808;
constexpr int kQueueDepth = 256;
constexpr int kHistoryRecords = 16;
constexpr int kFramesInFlight = 80;  // per DU, TX FIFO and egress pipeline
constexpr int64_t kNruModulo = int64_t(1) << 24;

// DISCARD TIMER
// An SDU is dropped no earlier than its timer after its reserve and no later
// than the discard bound of Timing after that.
constexpr Time kDiscardTick = 1024 * kMicrosecond;

// COUNTER INDICES

enum CounterIndex : int {
    kRxGood = 0,
    kRxFcs = 4,
    kRxDrop = 8,
    kTxFrames = 12,
    kN3Accepted = 16,
    kN3Punted = 17,
    kN3Checksum = 18,
    kN3Malformed = 19,
    kUnknownTeid = 20,
    kNoBearer = 21,
    kRingFull = 22,
    kQuotaFull = 23,
    kNotInstalled = 24,
    kNoSlot = 25,
    kCommitted = 26,
    kDiscarded = 27,
    kReportValid = 28,
    kReportBad = 31,
    kReportRange = 34,
    kRangesMerged = 37,
    kHistoryResend = 40,
    kDuFrames = 43,
    kDuRetx = 46,
    kStallResend = 49,
    kN3Truncated = 53,
    kN3LengthMismatch = 54,
    kN3OverLong = 55,
    kPuntOverflow = 56,  // + port, 0 is N3
    kInjected = 60,      // + port
    kDuPunted = 64,
    kRefusedHeader = 67,
    kRefusedUdp = 70,
    kRefusedGtp = 73,
    kRefusedContainer = 76,
    kDiscardedUnsent = 79,   // + DU - 1
    kDiscardedSent = 82,
    kFlushFrames = 85,
    kEmptyFrames = 88,
    kCounterCount = 128,
};

// The discard timer of an install code: the discardTimer values of TS 38.331
// in order, with code 0 for infinity.
inline Time discard_timer_code(uint32_t code)
{
    static const int kMilliseconds[16] = {0, 10, 20, 30, 40, 50, 60, 75, 100, 150, 200, 250, 300, 500, 750, 1500};
    return Time(kMilliseconds[code & 15]) * 1000 * kMicrosecond;
}

// Reserve refused at the last confirmed COUNT plus half the SN space
constexpr int kGapRefusal = kRingFull;

// User data existence flag of a DL USER DATA frame with and without a PDU
constexpr bool kDataFlagWithPdu = false;
constexpr bool kDataFlagWithoutPdu = false;

constexpr int kIrqBits = 13;
constexpr int kIrqPuntWaiting = 10;
constexpr int kIrqPuntDropped = 11;
constexpr int kIrqInjectSent = 12;
constexpr size_t kPuntWords = 512;
constexpr size_t kInjectWords = 512;

// Pseudo reason for an N3 frame that may never have reached the parser.
constexpr int kLostAtMac = -1;

// REGISTER ADDRESSES

enum Register : uint32_t {
    kRegId = 0x000,
    kRegVersion = 0x001,
    kRegSoftReset = 0x002,
    kRegStatus = 0x003,
    kRegIrqStatus = 0x004,
    kRegIrqEnable = 0x005,
    kRegSdramPhase = 0x006,
    kRegTimeUs = 0x007,
    kRegN3MacHi = 0x010,
    kRegN3MacLo = 0x011,
    kRegN3Ip = 0x012,
    kRegReportTeidBase = 0x013,
    kRegStallTimeout = 0x014,
    kRegDuBase = 0x020,  // + 0x10 (k - 1)
    kRegRxDelay = 0x058,  // + port, 0 is N3
    kRegTblCmd = 0x080,
    kRegTblStatus = 0x081,
    kRegTblAddr = 0x082,
    kRegTblData = 0x088,
    kRegPuntHead = 0x0C0,
    kRegPuntPop = 0x0C1,
    kRegInjectCmd = 0x0C2,
    kRegInjectStatus = 0x0C3,
    kRegCounter = 0x100,
    kRegPuntData = 0x400,
    kRegInjectData = 0x600,
};

enum DuRegister : uint32_t {
    kDuSrcMacHi = 0,
    kDuSrcMacLo = 1,
    kDuDstMacHi = 2,
    kDuDstMacLo = 3,
    kDuSrcIp = 4,
    kDuDstIp = 5,
    kDuReportInterval = 6,
    kDuPollShift = 7,
    kDuSlotQuota = 8,
};

enum class Tri { No, Maybe, Yes };

// COUNTERS

// Every increment is an event that lands in the counter somewhere between
// two times. An uncertain event may never land, and it stays open until the
// model learns whether it happened.
class CounterBank {
public:
    uint64_t add(int index, Time early, Time late, bool certain);
    void resolve(uint64_t id, bool happened);
    CounterRange range(int index, Time t);
    void reset();

private:
    struct Event {
        uint64_t id;
        Time early, late;
        bool certain;
    };
    struct Counter {
        uint64_t sure = 0;
        std::vector<Event> open;
    };
    void compact(Counter& counter, Time t);

    std::array<Counter, kCounterCount> counters_;
    std::unordered_map<uint64_t, int> where_;
    uint64_t next_id_ = 1;
};

// RESERVE ATTEMPTS

struct Attempt {
    enum class State { Pending, Accepted, Refused, Maybe };

    uint64_t serial = 0;
    Time arrival = 0;
    int bearer = -1;
    Bytes sdu;
    uint8_t qfi = 0;
    bool rqi = false;
    bool uncertain = false;   // the frame itself may have been lost
    bool straddle = false;    // may have reached reserve after a flush or abort
    bool tracked = false;     // sits in a segment of its bearer
    AesKey key{};             // read at reserve

    State state = State::Pending;
    int forced = -1;          // 0 refused, 1 accepted, learnt before classification
    std::vector<int> reasons; // refusal counters this attempt may have hit
    std::vector<uint64_t> refusal_events;
    uint64_t commit_event = 0;
    std::vector<uint64_t> chain_events;  // parse stage, when the frame was uncertain
    bool tallied = false;     // holds a slot in the quota tallies
    bool tally_sure = false;
    Time trimmed = kNever;    // released by a trim or flush before it was classified

    int64_t count = kNone;    // extended COUNT once known

    // discard timer, kNever when the bearer has none
    Time expire_early = kNever, expire_late = kNever;
    bool sent = false;        // a frame carried it
    int ageing_stage = 0;     // 1 slot may be free, 2 slot free, 3 counters settled
    uint64_t unsent_event = 0, sent_event = 0;
};
using AttemptPtr = std::shared_ptr<Attempt>;

// The attempts of one bearer between two flushes. The first accepted one
// takes COUNT base. Right after a flush base is a range, because frames
// already dequeued may still be on their way.
struct Segment {
    int64_t base_low = 0, base_high = 0;
    Time closed = kNever;
    bool rollback = false;    // opened by a discard roll-back that may not have happened
    bool skipped = false;     // opened by a flush after steps that may have skipped unsent COUNTs
    std::deque<AttemptPtr> attempts;
};

struct CountEntry {
    AttemptPtr attempt;
    Bytes pdu;
    bool sent = false;
    bool skipped = false;     // discarded before it was sent, so no byte of it counts
    uint64_t cumulative = 0;  // bytes of all first sends up to and including this COUNT
};

// A COUNT sent on a bearer with a discard timer, with its discard window and
// the bearer's sent bytes before and after it.
struct SentMark {
    int64_t count;
    Time early, late;
    uint64_t before = 0, after = 0;
};

// What reports and host commands have set for a bearer. A frame is checked
// against every policy that could have been in force when it was dequeued.
struct Policy {
    Time from = 0;
    Time lag = 0;
    int64_t h = 0;            // last confirmed COUNT
    int64_t window_low = 0;   // h + 1 or the flush point, held lower by queued resends
    int64_t cap_base = 0;     // h + 1
    int64_t credit_from = 0;  // first COUNT whose bytes count against dbs
    uint32_t dbs = 0;
    bool post_flush = false;
    Time moved = 0;           // when window low last moved
};

struct Record {
    int64_t sn, count;
};

struct Hole {
    int64_t first, last;  // NR-U SNs of frames lost in a transmitter reset
};

struct ResendEntry {
    int bearer;
    int64_t first, last, next;
    bool must;        // named exactly by a report
    bool occupies;    // takes a place in the 256-range queue
    Time added;
    Time expires = kNever;
};

struct BearerConfig {
    int du = 0;
    bool sn18 = false, sdap = false, rlc_am = false;
    uint8_t nea2_bearer = 0;
    uint16_t key_index = 0;
    int log2_ring = 4;
    uint32_t ring_base = 0;
    uint32_t first_count = 0;
    uint32_t data0 = 0;
    Time discard_timer = 0;   // 0 is infinity

    int sn_bits() const { return sn18 ? 18 : 12; }
    int64_t sn_modulo() const { return int64_t(1) << sn_bits(); }
    int64_t cap() const { return int64_t(1) << (sn_bits() - 1); }
    int64_t ring_size() const { return int64_t(1) << log2_ring; }
};

struct Bearer {
    bool installed = false;
    BearerConfig config;
    Time removed_at = kNever;

    // frame driven
    int64_t next_new = 0;
    int64_t last_sent = 0;
    int64_t nru_next = 0;
    std::deque<Record> history;
    int64_t history_floor = 0;  // NR-U SNs below this are past the run history
    bool record_next = false;   // write a record at the next frame, after a hole
    std::vector<Hole> holes;
    std::map<int64_t, CountEntry> counts;
    int64_t vanish_slack = 0;
    bool gap_allowed = false;
    Time gap_after = 0;
    Time flushed_at = -kNever;
    Time empty_send = -kNever;  // dequeue bound of the first send into an empty window
    Time stall_sent = -kNever;  // dequeue bound of the last stall resend
    Time stall_open = kNever;   // earliest dequeue of a stall resend not yet seen
    Time stall_close = -kNever;

    // report and command driven
    std::deque<Policy> policies;
    int64_t flush_point = 0;
    std::deque<std::pair<Time, int64_t>> walked;  // window low after each move

    std::deque<Segment> segments;
    bool busy = false;

    // discard timer
    bool timed = false;                              // installed or set with a finite timer
    bool dropped = false;                            // may have dropped a COUNT since the DU's last valid report
    Time drop_late = -kNever;                        // latest end of those drops
    int64_t skipped_to = INT64_MIN;                  // one past the highest COUNT skipped by new data
    std::deque<AttemptPtr> ageing;                   // accepted, discard counters open
    size_t ageing_maybe = 0, ageing_free = 0;        // leading ones whose slot may be, or is, free
    std::deque<SentMark> sent_marks;                 // sent COUNTs above the last confirmed one
    std::deque<std::pair<Time, int64_t>> confirms;   // report time and the h it confirmed
    Time flush_seen = -kNever;                       // last frame that carried DL Flush
    Time empty_seen = -kNever;                       // last frame without a PDU
    int64_t last_flush_count = kNone;                // COUNT the last DL Flush named
    int64_t flush_guess_low = kNone, flush_guess_high = kNone;  // flushed after a flush, when not known

    const Policy& policy() const { return policies.back(); }
};

// A frame handed to the punt buffer. Whether it found room shows only when
// the host reads the buffer, so its overflow event stays open until then.
struct PuntEntry {
    Bytes frame;
    Time arrival = 0;
    uint64_t overflow = 0;
    std::vector<uint64_t> chain;  // open events of a frame that may never have reached the parser
};

// What the host has read of the head frame since the last PUNT_POP.
struct PuntHead {
    bool known = false;
    uint32_t value = 0;
    int port = 0;
    size_t index = 0;
    std::map<size_t, uint32_t> words;
};

// An injected frame between its INJECT_CMD and its last byte on the port.
// The card frees its buffer once the frame is in the TX FIFO, so a command
// given while an earlier frame is still unseen may have been taken.
struct InjectFrame {
    int port = 0;
    Bytes frame;
    Time at = 0;
    uint64_t serial = 0;
    uint64_t sent_event = 0, tx_event = 0;
};

struct Inject {
    std::deque<InjectFrame> waiting;
    Time done_at = -kNever;
    Tri refused = Tri::No;     // the last command with [31] set
    uint64_t serial = 0;
    Time command_at = -kNever;
};

struct SessionRecord {
    uint32_t words[5] = {0, 0, 0, 0, 0};
};

struct DuState {
    enum class Freeze { Running, Maybe, Frozen };
    Freeze freeze = Freeze::Running;
    Time freeze_early = kNever, freeze_late = kNever;
    Time maybe_until = 0;

    Time last_report = 0;      // last valid report, or thaw
    int busy_bearers = 0;
    Time busy_since = kNever;
    Time busy_since_late = kNever;

    bool tx_held = false;
    Time reads_held_at = -kNever, reads_released_at = -kNever;  // slot read return held by the testbench
    Time tx_reset_at = -kNever;
    Time tx_release_at = -kNever;
    bool rx_held = false;
    Time rx_reset_at = -kNever;

    std::deque<ResendEntry> queue;
    std::vector<int> bearers;
    int round_robin = -1;

    int64_t held_sure = 0, held_maybe = 0;
    std::deque<std::pair<Time, int64_t>> released;
};

// An interrupt status bit is set by events inside time windows and cleared
// by the host. A window that straddles a clear leaves the bit optional.
struct IrqBit {
    struct Event {
        Time early, late;
        bool optional;
        Time until = INT64_MAX;  // cleared by the host by this time
    };
    std::vector<Event> events;
};

struct RegisterExpect {
    uint32_t value = 0, care = 0;
    bool counter = false;
    CounterRange range;
    bool any = false;
};

}  // namespace model

using namespace model;

struct Card::State {
    explicit State(const Timing& t);

    Timing timing;
    Time now = 0;
    std::vector<std::string> errors;
    CounterBank counters;
    uint64_t serial = 0;

    // registers
    std::map<uint32_t, uint32_t> regs;
    uint32_t soft_reset = 0;
    int sdram_phase = 0;
    bool time_known = false;
    int64_t time_offset = 0;

    // tables
    std::unordered_map<uint32_t, uint16_t> cuckoo;
    std::optional<uint32_t> tentative_insert;
    std::array<SessionRecord, kSessions> sessions;
    std::vector<Bearer> bearers;
    std::vector<std::optional<AesKey>> keys;
    std::vector<uint32_t> du_teid;
    uint32_t table_result = 0;
    int table_result_alternative = -1;
    std::vector<std::pair<int, uint32_t>> old_teids;
    std::vector<Time> old_teid_times;
    bool table_busy = false;
    int timer_revert = -1;              // bearer whose timer change may have been refused
    uint32_t timer_revert_word = 0;
    bool table_data_valid = true;

    // data plane
    std::deque<AttemptPtr> unclassified;
    std::array<DuState, kDus + 1> dus;
    int64_t held_sure = 0, held_maybe = 0;
    std::deque<std::pair<Time, int64_t>> released;

    enum class Sdram { Up, Down, Starting };
    Sdram sdram = Sdram::Starting;
    Time sdram_up_at = -kNever;
    Time abort_at = -kNever;
    Time pkt_reset_at = -kNever;

    std::array<IrqBit, kIrqBits> irq;
    std::array<Time, kIrqBits> irq_cleared;   // last write of 1 to each IRQ_STATUS bit

    // punt and inject buffers
    std::array<std::deque<PuntEntry>, kDus + 1> punts;
    PuntHead punt_head;
    std::vector<uint32_t> inject_words = std::vector<uint32_t>(kInjectWords, 0);
    Inject inject;
    Time stall_checked = -kNever;
    Time last_collect = -kNever;
    std::array<std::unordered_map<uint32_t, int>, kDus + 1> teid_index;
    bool teid_dirty = true;
    std::vector<int> ageing_bearers;   // installed with a discard timer
    bool ageing_dirty = true;
    std::array<int, 4> rx_alive = {-1, -1, -1, -1};

    // receive delay of each PHY port, kept by a clk_pkt reset
    struct RxDelay {
        uint32_t target = 66;
        Time busy_until = -kNever;   // a read ending before this shows busy
        Time idle_from = kNever;     // a read ending from this on shows the target applied
        Time moving_from = -kNever;  // start of the change that idle_from ends
    };
    std::array<RxDelay, 4> rx_delay;
    bool answered = false;           // a valid read has shown the power-on reset over

    // card_registers.cpp
    void reset_all();
    void write(Time t, uint32_t address, uint32_t data);
    RegisterExpect expect(Time t, uint32_t address);
    Verdict check_read(Time t, uint32_t address, uint32_t value);
    uint32_t read(Time t, uint32_t address);
    Verdict check_irq(Time t, bool irq_n);
    void table_command(Time t, uint32_t command);
    void bearer_command(Time t, uint32_t op, uint32_t index);
    void du_command(Time t, uint32_t op, uint32_t du);
    void soft_reset_write(Time t, uint32_t value);
    void rx_delay_write(Time t, int port, uint32_t value);
    RegisterExpect expect_rx_delay(Time t, int port) const;
    Verdict check_rx_delay(Time t, int port, uint32_t value);
    bool rx_delay_moving(int port, Time start, Time end) const;
    uint32_t reg(uint32_t address) const;
    uint32_t du_reg(int du, uint32_t offset) const;
    uint64_t du_mac(int du, bool destination) const;
    void irq_event(int bit, Time early, Time late, bool optional = false);
    void punt(Time t, int port, const Bytes& frame, const std::vector<uint64_t>& chain);
    void punt_settled(int port, size_t index, bool kept);
    Verdict check_punt_head(Time t, uint32_t value);
    Verdict check_punt_data(Time t, size_t word, uint32_t value);
    void punt_pop(Time t);
    void inject_command(Time t, uint32_t value);
    RegisterExpect expect_inject_status(Time t) const;
    void inject_learn(Time t, uint32_t status);
    bool is_injected(int port, const Bytes& frame) const;
    Verdict check_injected(Time t, int port, const Bytes& frame);
    Tri irq_state(int bit, Time t) const;
    void note(const std::string& text);

    // card_ingress.cpp
    void catch_up(Time t);
    void receive(Time t, int port, const Bytes& frame, RxStatus status);
    void n3_frame(Time t, const Bytes& frame, bool certain, std::vector<uint64_t> chain);
    void classify(const AttemptPtr& attempt);
    void settle(Bearer& bearer);
    void bind(Bearer& bearer, const AttemptPtr& attempt, int64_t count);
    void infer(Segment& segment, size_t index, int64_t count);
    void accept(const AttemptPtr& attempt);
    void refuse(const AttemptPtr& attempt);
    std::pair<int64_t, int64_t> assign_range(const Bearer& bearer, const Attempt* before) const;
    Bytes build_pdu(const Bearer& bearer, const Attempt& attempt, int64_t count) const;
    void tally(const AttemptPtr& attempt, bool sure);
    void release(Time t, const AttemptPtr& attempt);
    std::pair<int64_t, int64_t> held(Time t, int du) const;
    Tri frozen_during(int du, Time early, Time late) const;
    Tri sdram_down_during(Time early, Time late) const;
    void update_busy(Time t, Bearer& bearer);
    void age(Time t);
    void age_bearer(Time t, int index);
    // A bearer that has had a finite timer keeps the discard checks on, since
    // its DL Flush and its queued packets outlive a change to infinity.
    bool finite(const Bearer& bearer) const { return bearer.timed; }
    // DL Flush is checked on a bearer that has had a finite timer or has been
    // flushed, since a flush or abort leaves it pending whatever the timer.
    bool flush_checked(const Bearer& bearer) const { return bearer.timed || bearer.flushed_at != -kNever; }
    bool flush_held(const Bearer& bearer) const;
    void change_timer(Time t, int index, uint32_t word);
    uint32_t timer_command(Time t, int index, uint32_t word);
    Tri discarded_by(const Attempt& attempt, Time early, Time late) const;
    void rollback_segment(Bearer& bearer, const AttemptPtr& attempt, bool certain);
    void open_discard_events(const AttemptPtr& attempt);
    void check_rollback(Bearer& bearer, const AttemptPtr& attempt);
    void end_ageing(Time t, Bearer& bearer);

    // card_egress.cpp
    Verdict check_frame(Time t, int du, const Bytes& frame, bool cut = false);
    std::optional<Bytes> next_frame(Time t, int du);
    void report(Time t, int du, const Bytes& frame, bool certain);
    void supervise(int du, Time t);
    bool deadlines(int du, Time& early, Time& late) const;
    void interrupt_timer(int du, Time t);
    void queue_lost(Time t, int index, const Report& report, const Policy& policy, int64_t held_low);
    void map_sn_range(const Bearer& bearer, int64_t first, int64_t last,
                      std::vector<std::pair<int64_t, int64_t>>& pieces, bool& exceeded, bool& unknown) const;
    uint64_t cumulative(const Bearer& bearer, int64_t count) const;
    void mark_sent(Bearer& bearer, int64_t count);
    bool match_pdu(Bearer& bearer, int64_t count, const Bytes& pdu, bool garbage_ok, bool& from_closed);
    Bytes frame_for(int du, int index, int64_t count, Time t);
    Bytes empty_frame_for(int du, int index, Time t);
    std::optional<int64_t> emulated_flush(const Bearer& bearer, Time t) const;
    bool emulated_gone(const Bearer& bearer, int64_t count, Time t) const;
    Verdict check_flush(const Bearer& bearer, Time t, Time dequeued, const DlUserData& fields, const std::string& who);
    Time earliest_dequeue(const DuState& du, Time t) const;
    Verdict check_empty_frame(Time t, int du, int index, const DlUserDataFrame& parsed, const Bytes& frame);
    int64_t vanished_before(const Bearer& bearer, uint32_t nru, Time t) const;
    void take_vanished(Bearer& bearer, int du, int64_t vanished, Time t, bool cut);
    bool may_be_discarded(const Bearer& bearer, int64_t count, Time t) const;
    int64_t discard_reach(const Bearer& bearer, Time t) const;
    int64_t flush_count_of(const Bearer& bearer, uint32_t sn) const;
    int64_t discarded_bytes(const Bearer& bearer, int64_t first, int64_t last, Time t, bool emulated) const;
    bool choose(Bearer& bearer, int64_t count);
    void install(Time t, int index, const BearerConfig& config);
    void flush(Time t, int index);
    void remove(Time t, int index);
    void abort(Time t);
    std::vector<const Policy*> possible_policies(const Bearer& bearer, Time t) const;
    int64_t bytes_between(const Bearer& bearer, int64_t first, int64_t last) const;
    int64_t pending_low(const Bearer& bearer, int index, Time t) const;
    std::pair<int64_t, int64_t> window_low_range(const Bearer& bearer, Time t) const;
    bool take_resend(int index, int64_t count, Time t, bool& must);
    bool stall_allowed(const Bearer& bearer, int64_t count, Time t) const;
    void track_stalls(Time t);
    void collect(Time t);
    int find_bearer(int du, uint32_t teid, Time t) const;
    DuHeader du_header(int du, uint32_t teid) const;
};

}  // namespace hirta
