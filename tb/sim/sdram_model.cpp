#include "sdram_model.h"

#include <algorithm>
#include <cstdio>

namespace hirta {

SdramModel::SdramModel(EventQueue& events, SdramPins pins, SdramTiming timing)
    : events_(events), pins_(pins), timing_(timing), memory_(size_t(1) << 24, 0) {
  // An edge is decided once every change that can reach its hold window is in.
  lookahead_ = timing_.clock_out_max + timing_.clock_skew + timing_.trace_max + timing_.hold;
  history_.push_back(capture());
  history_.back().time = 0;
}

SdramModel::Outputs SdramModel::capture() const {
  Outputs out;
  out.time = 0;
  out.cke = *pins_.cke;
  out.cs_n = *pins_.cs_n;
  out.ras_n = *pins_.ras_n;
  out.cas_n = *pins_.cas_n;
  out.we_n = *pins_.we_n;
  out.ba = *pins_.ba;
  out.dqm = *pins_.dqm;
  out.a = *pins_.a;
  out.dq_out = *pins_.dq_out;
  out.dq_en = *pins_.dq_en;
  return out;
}

void SdramModel::on_outputs_changed(uint64_t now) {
  Outputs current = capture();
  current.time = now;
  if (current == history_.back()) return;

  // DQ TURNAROUND
  // The FPGA's output enable is checked against every interval in which the
  // SDRAM drives DQ for a READ, both taken at the SDRAM's pins.
  if (armed_ && current.dq_en != history_.back().dq_en) {
    if (current.dq_en && !history_.back().dq_en) {
      uint64_t from = now + timing_.enable_out_min + timing_.trace_min;
      for (const auto& [sdram_from, sdram_to] : sdram_drives_)
        if (sdram_to > from) report(contentions, "DQ driven by the FPGA before the SDRAM has released it");
    } else if (!current.dq_en) {
      fpga_released_ = now + timing_.enable_out_max + timing_.trace_max;
    }
  }
  history_.push_back(current);
  while (history_.size() > 2 && history_[1].time + 200000 < now) history_.pop_front();
}

const SdramModel::Outputs& SdramModel::at_time(uint64_t time) const {
  for (size_t index = history_.size(); index-- > 0;)
    if (history_[index].time <= time) return history_[index];
  return history_.front();
}

void SdramModel::on_clock_edge(uint64_t now) {
  events_.at(now + lookahead_, [this, now] { pin_edge(now); });
}

void SdramModel::check(bool ok, const char* what) {
  if (ok) return;
  char text[200];
  snprintf(text, sizeof text, "sdram: cycle %lld: %s", static_cast<long long>(cycle_), what);
  if (faults.size() < 50) faults.push_back(text);
}

// Timing violations repeat on every access, so only the first few of each
// kind are kept as faults and the rest are counted.
void SdramModel::report(uint64_t& count, const char* what) {
  if (++count <= 5) check(false, what);
}

void SdramModel::close_bank(int bank, int64_t cycle) {
  banks_[bank].active = false;
  banks_[bank].precharged = cycle;
  banks_[bank].auto_precharge = false;
  banks_[bank].auto_precharge_at = -1;
}

void SdramModel::pin_edge(uint64_t edge_time) {
  if (!armed_) return;
  edge_time_ = edge_time;
  ++cycle_;
  ++cycles;
  for (int bank = 0; bank < 4; ++bank)
    if (banks_[bank].auto_precharge && banks_[bank].auto_precharge_at >= 0 && cycle_ >= banks_[bank].auto_precharge_at)
      close_bank(bank, banks_[bank].auto_precharge_at);

  // The command pins change only at clk_125 edges, so their last change
  // gives the clk_125 edge that launched what this clk_sdram edge samples.
  const Outputs* reference = &history_.front();
  for (size_t index = history_.size(); index-- > 1;)
    if (history_[index].time <= edge_time && !same_command_pins(history_[index], history_[index - 1])) {
      reference = &history_[index];
      break;
    }
  if (reference->time > 0) {
    phase_ = static_cast<int64_t>((edge_time - reference->time) % timing_.clock_period);
    phase_low = std::min(phase_low, phase_);
    phase_high = std::max(phase_high, phase_);
  }
  uint64_t launch = edge_time - static_cast<uint64_t>(phase_);
  launch_ = launch;
  const Outputs& signals = at_time(launch);
  bool issued = is_command(signals);
  interface_timing(signals, edge_time, launch);

  if (burst_.remaining > 0 || issued) ++busy_cycles;
  bool started_burst = issued && signals.ras_n && !signals.cas_n;
  if (issued) command(signals, edge_time);
  if (!started_burst) burst_step(signals, edge_time);
  read_return(edge_time);
}

// SETUP AND HOLD AT THE SDRAM
// Each change of the FPGA's outputs reaches the SDRAM within its delay range
// and the clock edge within its own. The CLK trace is common to both up to
// its offset, so only the offset enters here. A change of the address or
// control pins counts if the pins show a command on either side of it, and
// a change of DQ, DQM or the DQ enable if the edge takes write data.
void SdramModel::interface_timing(const Outputs& signals, uint64_t edge_time, uint64_t launch) {
  uint64_t window_from = edge_time + timing_.clock_out_min - timing_.clock_skew - timing_.setup;
  uint64_t window_to = edge_time + timing_.clock_out_max + timing_.clock_skew + timing_.hold;
  bool takes_data = (burst_.remaining > 0 && burst_.write) || (is_command(signals) && signals.ras_n && !signals.cas_n && !signals.we_n);
  for (size_t index = 1; index < history_.size(); ++index) {
    const Outputs& change = history_[index];
    const Outputs& before = history_[index - 1];
    if (change.time + timing_.command_out_max + timing_.trace_offset <= window_from &&
        change.time + timing_.enable_out_max + timing_.trace_offset <= window_from)
      continue;
    if (change.time + timing_.command_out_min >= window_to + timing_.trace_offset) break;
    bool setup_side = change.time <= launch;
    bool pins_moved = !same_command_pins(before, change);
    bool data_moved = before.dq_out != change.dq_out || before.dqm != change.dqm;
    bool enable_moved = before.dq_en != change.dq_en;
    auto inside = [&](uint64_t out_min, uint64_t out_max) {
      return change.time + out_max + timing_.trace_offset > window_from &&
             change.time + out_min < window_to + timing_.trace_offset;
    };
    bool command_fault = pins_moved && (is_command(before) || is_command(change)) &&
                         inside(timing_.command_out_min, timing_.command_out_max);
    bool data_fault = takes_data && ((data_moved && inside(timing_.command_out_min, timing_.command_out_max)) ||
                                     (enable_moved && inside(timing_.enable_out_min, timing_.enable_out_max)));
    if (!command_fault && !data_fault) continue;
    char text[120];
    snprintf(text, sizeof text, "%s %s at the SDRAM, clk_sdram %.2f ns behind clk_125", command_fault ? "command" : "write data",
             setup_side ? "setup" : "hold", phase_ / 1000.0);
    report(setup_side ? setup_violations : hold_violations, text);
  }
}

// READ DATA AT THE INPUT REGISTER
// Data of a READ is valid at the FPGA's input register from tAC after the
// SDRAM edge CL - 1 cycles later, taken at its latest, to tOH after the edge
// CL cycles later, taken at its earliest. Outside that interval the model
// drives the inverted word. The input register takes the word at the clk_125
// edge CL + 1 cycles after the one that launched the READ.
void SdramModel::read_return(uint64_t edge_time) {
  uint64_t clock_early = edge_time + timing_.clock_out_min - timing_.clock_skew + timing_.trace_min;
  uint64_t clock_late = edge_time + timing_.clock_out_max + timing_.clock_skew + timing_.trace_max;
  while (!sdram_drives_.empty() && sdram_drives_.front().second + 100000 < edge_time) sdram_drives_.pop_front();
  for (PendingRead& read : pending_reads_) {
    if (cycle_ != read.cycle + cas_latency_ - 1) continue;
    read.valid_from = clock_late + timing_.access + timing_.trace_max + timing_.pad_in_max;
    read.sequence = ++read_sequence_;
    uint64_t sequence = read.sequence;
    uint32_t value = read.value;
    events_.at(read.valid_from, [this, value, sequence] {
      current_read_ = sequence;
      *pins_.dq_in = value;
    });
    bool driving = history_.back().dq_en || at_time(clock_early - timing_.enable_out_min - timing_.trace_min).dq_en;
    if (driving || fpga_released_ > clock_early) report(contentions, "DQ still driven by the FPGA when the SDRAM drives read data");
    sdram_drives_.push_back({clock_early, clock_late + timing_.clock_period + timing_.high_z});
  }
  while (!pending_reads_.empty() && cycle_ == pending_reads_.front().cycle + cas_latency_) {
    PendingRead read = pending_reads_.front();
    pending_reads_.pop_front();
    uint64_t valid_to = clock_early + timing_.output_hold + timing_.trace_min + timing_.pad_in_min;
    uint64_t sequence = read.sequence;
    uint32_t value = read.value;
    events_.at(valid_to, [this, value, sequence] {
      if (current_read_ == sequence) *pins_.dq_in = ~value;
    });
    uint64_t capture = read.launch + (cas_latency_ + 1) * timing_.clock_period;
    bool setup_ok = read.valid_from + timing_.input_setup <= capture;
    bool hold_ok = capture + timing_.input_hold <= valid_to;
    if (!setup_ok || !hold_ok) {
      char text[120];
      snprintf(text, sizeof text, "read data %s at the input register, clk_sdram %.2f ns behind clk_125",
               setup_ok ? "hold" : "setup", phase_ / 1000.0);
      report(capture_violations, text);
    }
  }
}

void SdramModel::burst_step(const Outputs& signals, uint64_t edge_time) {
  if (burst_.remaining <= 0) return;
  int beat = static_cast<int>(cycle_ - burst_.start);
  int column = (burst_.column & ~(burst_length_ - 1)) | ((burst_.column + beat) & (burst_length_ - 1));
  if (burst_length_ == 512) column = (burst_.column + beat) & 511;
  if (burst_.write) {
    check(signals.dq_en == 0xFFFFFFFFu || signals.dqm == 0xF, "write data not driven during a write burst");
    uint32_t& word = memory_[address(burst_.bank, burst_.row, column)];
    for (int lane = 0; lane < 4; ++lane)
      if (!((signals.dqm >> lane) & 1)) word = (word & ~(0xFFu << (8 * lane))) | (signals.dq_out & (0xFFu << (8 * lane)));
    banks_[burst_.bank].last_write = cycle_;
    ++writes;
  } else {
    pending_reads_.push_back({cycle_, memory_[address(burst_.bank, burst_.row, column)], launch_, 0, 0});
    ++reads;
  }
  if (--burst_.remaining == 0 && banks_[burst_.bank].auto_precharge) {
    Bank& bank = banks_[burst_.bank];
    bank.auto_precharge_at = burst_.write ? cycle_ + timing_.twr : cycle_ + 1;
  }
}

void SdramModel::command(const Outputs& signals, uint64_t edge_time) {
  int bank_index = signals.ba & 3;
  Bank& bank = banks_[bank_index];
  int column = signals.a & 511;
  bool a10 = (signals.a >> 10) & 1;

  if (!signals.ras_n && signals.cas_n && signals.we_n) {
    // ACTIVE
    check(mode_set_, "ACTIVE before the mode register was set");
    check(!bank.active, "ACTIVE to an open bank");
    check(cycle_ - bank.precharged >= timing_.trp, "tRP");
    check(cycle_ - bank.activated >= timing_.trc, "tRC");
    check(cycle_ - last_activate_ >= timing_.trrd, "tRRD");
    check(cycle_ - last_refresh_ >= timing_.trfc, "tRFC before ACTIVE");
    bank.active = true;
    bank.row = signals.a & 8191;
    accesses_[bank_index] = Access{true, false, bank.row, 0, 0};
    bank.activated = cycle_;
    last_activate_ = cycle_;
    ++activates;
  } else if (signals.ras_n && !signals.cas_n) {
    // READ OR WRITE
    check(bank.active, "READ or WRITE to a closed bank");
    check(cycle_ - bank.activated >= timing_.trcd, "tRCD");
    check(!bank.auto_precharge, "READ or WRITE to a bank with auto precharge pending");
    if (burst_.remaining > 0 && burst_.bank != bank_index && banks_[burst_.bank].auto_precharge)
      banks_[burst_.bank].auto_precharge_at = cycle_ + (burst_.write ? timing_.twr : 1);
    burst_.write = !signals.we_n;
    burst_.bank = bank_index;
    burst_.row = bank.row;
    burst_.column = column;
    burst_.remaining = burst_length_;
    burst_.start = cycle_;
    bank.auto_precharge = a10;
    bank.auto_precharge_at = -1;
    burst_step(signals, edge_time);
    note_column(bank_index, column, !signals.we_n, a10);
  } else if (!signals.ras_n && signals.cas_n && !signals.we_n) {
    // PRECHARGE
    for (int index = 0; index < 4; ++index) {
      if (!a10 && index != bank_index) continue;
      Bank& target = banks_[index];
      if (target.active) {
        check(cycle_ - target.activated >= timing_.tras, "tRAS");
        check(cycle_ - target.last_write >= timing_.twr, "tWR");
      }
      close_bank(index, cycle_);
      accesses_[index].open = false;
    }
    if (a10 && !mode_set_) ++precharge_all_count_;
    if (a10 && reinit_) ++reinit_precharges_;
    if (burst_.remaining > 0 && (a10 || burst_.bank == bank_index)) burst_.remaining = 0;
  } else if (!signals.ras_n && !signals.cas_n && signals.we_n) {
    // AUTO REFRESH
    for (int index = 0; index < 4; ++index) {
      check(!banks_[index].active, "REFRESH with a bank open");
      check(cycle_ - banks_[index].precharged >= timing_.trp, "tRP before REFRESH");
    }
    check(cycle_ - last_refresh_ >= timing_.trfc, "tRFC");
    if (mode_set_ && !reinit_ && last_refresh_time_ && edge_time - last_refresh_time_ > timing_.refresh_gap_limit)
      check(false, "refresh interval exceeded");
    if (!mode_set_) ++init_refreshes_;
    if (reinit_) ++reinit_refreshes_;
    last_refresh_ = cycle_;
    last_refresh_time_ = edge_time;
    ++refreshes;
  } else if (!signals.ras_n && !signals.cas_n && !signals.we_n) {
    // MODE REGISTER
    for (int index = 0; index < 4; ++index) check(!banks_[index].active, "MODE REGISTER SET with a bank open");
    check(precharge_all_count_ >= 1 && init_refreshes_ >= 2, "mode register set before PRECHARGE ALL and two REFRESH");
    cas_latency_ = (signals.a >> 4) & 7;
    int length = signals.a & 7;
    burst_length_ = length == 7 ? 512 : (1 << length);
    check(cas_latency_ == 2 || cas_latency_ == 3, "CAS latency other than 2 or 3");
    check(length <= 3 || length == 7, "reserved burst length");
    if (reinit_) check(reinit_precharges_ >= 1 && reinit_refreshes_ >= 2, "mode register set again without PRECHARGE ALL and two REFRESH");
    mode_set_ = true;
    reinit_ = false;
    last_mode_ = cycle_;
    last_refresh_time_ = edge_time;
  } else if (signals.ras_n && signals.cas_n && !signals.we_n) {
    // BURST TERMINATE
    burst_.remaining = 0;
  }
}

// AREA CHECK
// The pins do not say which client an access belongs to, so an access is
// judged by its area, direction, length and first column against the
// accesses the units note allows there. An access is one ACTIVE and the
// columns up to the one with auto precharge.
void SdramModel::note_column(int bank, int column, bool write, bool last) {
  Access& access = accesses_[bank];
  if (!access.open) return;
  if (access.words == 0) {
    access.write = write;
    access.start = column;
  } else if (access.write != write || column != access.start + access.words) {
    report(area_violations, "area: the columns of one access are not consecutive or change direction");
    access.open = false;
    return;
  }
  ++access.words;
  if (last) {
    area(bank, access);
    access.open = false;
  }
}

void SdramModel::area(int bank, const Access& access) {
  constexpr int kHistoryRow = 992, kSlotRow = 1024;
  int start = access.start, words = access.words, end = access.start + access.words;
  bool allowed;
  const char* where;
  if (on_area_access) on_area_access(access.row, access.write, words);
  if (access.row < kHistoryRow) {
    // ring entry write (2 words), ring or trim read (1 to 8 entries of one group of 8)
    where = "ring rows";
    ++ring_accesses;
    allowed = start % 2 == 0 && words % 2 == 0 &&
              (access.write ? words == 2 : words <= 16 && start / 16 == (end - 1) / 16);
  } else if (access.row < kSlotRow) {
    // record write (2 words), read of a bearer's 16 records (32 words)
    where = "run-history rows";
    ++history_accesses;
    allowed = access.write ? words == 2 && start % 2 == 0 : words == 32 && start % 32 == 0;
  } else {
    // slot writes in requests of up to 64 words from column 0, the first
    // with the 4-word header and at least one PDU word; slot reads from word 4
    where = "slot rows";
    ++slot_accesses;
    ++(access.write ? slot_writes : slot_reads);
    allowed = words <= 64 && (access.write ? start % 64 == 0 && (start > 0 || words >= 5) : start % 64 == 4);
  }
  if (on_access) on_access({edge_time_, bank, access.row, start, words, access.write});
  if (allowed) return;
  char text[160];
  snprintf(text, sizeof text, "area: %s of %d words at bank %d row %d column %d is no access of the %s",
           access.write ? "write" : "read", words, bank, access.row, start, where);
  report(area_violations, text);
}

void SdramModel::controller_reset() {
  if (!mode_set_) return;
  reinit_ = true;
  reinit_precharges_ = 0;
  reinit_refreshes_ = 0;
  for (uint32_t& word : memory_) word ^= 0xA5A5A5A5u;
}

uint32_t SdramModel::peek(int bank, int row, int column) const { return memory_[address(bank, row, column)]; }

}  // namespace hirta
