#pragma once
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "event_queue.h"

namespace hirta {

struct SdramPins {
  const uint8_t* clk;
  const uint8_t* cke;
  const uint8_t* cs_n;
  const uint8_t* ras_n;
  const uint8_t* cas_n;
  const uint8_t* we_n;
  const uint8_t* ba;
  const uint16_t* a;
  const uint8_t* dqm;
  const uint32_t* dq_out;
  const uint32_t* dq_en;
  uint32_t* dq_in;
};

// Board and part figures in ps. The defaults are the assumed figures of the
// SDRAM interface budget, as minimum and maximum; they are not measured.
struct SdramTiming {
  // FPGA and board
  uint64_t command_out_min = 2840, command_out_max = 3210;  // clk_125 to pad, output register
  uint64_t enable_out_min = 2880, enable_out_max = 3310;  // clk_125 to pad, output enable register
  uint64_t clock_out_min = 2560, clock_out_max = 2940;  // clk_sdram to pad, ODDRX1F
  uint64_t clock_skew = 300;  // clk_125 against clk_sdram at the I/O, either way
  uint64_t trace_min = 300, trace_max = 500;  // each way
  uint64_t trace_offset = 100;  // CLK trace against the other SDRAM nets, either way
  uint64_t pad_in_min = 920, pad_in_max = 970;  // pad to input register
  uint64_t input_setup = 320, input_hold = 260;  // input register
  uint64_t clock_period = 8000;  // clk_125
  // SDRAM
  uint64_t access = 5400;  // tAC at CL3
  uint64_t output_hold = 2700;  // tOH
  uint64_t high_z = 5400;  // tHZ
  uint64_t setup = 1500;  // tIS and tDS
  uint64_t hold = 800;  // tIH and tDH
  int trcd = 3, trp = 3, tras = 6, trc = 8, trrd = 2, twr = 2, trfc = 9, tmrd = 2;
  uint64_t refresh_gap_limit = 9 * 7812500ull;  // eight postponed refreshes
};

// One access as the pins show it: an ACTIVE and its columns up to auto precharge.
struct SdramAccess {
  uint64_t time;  // clock edge of the last column
  int bank, row, start, words;
  bool write;
};

// 64 MB SDR SDRAM: 4 banks, 8,192 rows, 512 columns of 32 bits, with timing checks.
class SdramModel {
 public:
  SdramModel(EventQueue& events, SdramPins pins, SdramTiming timing = SdramTiming());

  void on_clock_edge(uint64_t now);  // a rising edge of clk_sdram inside the FPGA
  void on_outputs_changed(uint64_t now);  // call after every evaluation

  uint32_t peek(int bank, int row, int column) const;
  // Commands count only once the card has come out of its first reset.
  void arm() { armed_ = true; }
  // The controller is being reset: refresh stops and the contents are lost
  // until the next init, which the controller must run from PRECHARGE ALL.
  void controller_reset();
  std::vector<std::string> faults;
  uint64_t reads = 0, writes = 0, activates = 0, refreshes = 0;
  uint64_t busy_cycles = 0, cycles = 0;
  bool initialized() const { return mode_set_; }

  // Interface timing: the phase of clk_sdram behind clk_125 as last seen at
  // a clock edge, and the violations found so far.
  int64_t phase_ps() const { return phase_; }
  int64_t phase_low = 0, phase_high = 0;  // extremes seen since clear_phase_range()
  void clear_phase_range() { phase_low = phase_high = phase_; }
  uint64_t setup_violations = 0, hold_violations = 0, capture_violations = 0, contentions = 0;

  // Area check: every access against the SDRAM layout of the units note.
  uint64_t area_violations = 0;
  uint64_t ring_accesses = 0, history_accesses = 0, slot_accesses = 0;
  std::function<void(int row, bool write, int words)> on_area_access;  // every access the area check judges
  uint64_t slot_reads = 0, slot_writes = 0;
  std::function<void(const SdramAccess&)> on_access;

 private:
  struct Outputs {
    uint64_t time;
    uint8_t cke, cs_n, ras_n, cas_n, we_n, ba, dqm;
    uint16_t a;
    uint32_t dq_out, dq_en;
    bool same_command_pins(const Outputs& o) const {
      return cke == o.cke && cs_n == o.cs_n && ras_n == o.ras_n && cas_n == o.cas_n && we_n == o.we_n && ba == o.ba && a == o.a;
    }
    bool operator==(const Outputs& o) const {
      return cke == o.cke && cs_n == o.cs_n && ras_n == o.ras_n && cas_n == o.cas_n && we_n == o.we_n &&
             ba == o.ba && dqm == o.dqm && a == o.a && dq_out == o.dq_out && dq_en == o.dq_en;
    }
  };
  struct Bank {
    bool active = false;
    int row = 0;
    int64_t activated = -1000, precharged = -1000, last_write = -1000;
    bool auto_precharge = false;
    int64_t auto_precharge_at = -1;
  };
  struct Access {
    bool open = false, write = false;
    int row = 0, start = 0, words = 0;
  };
  struct PendingRead {
    int64_t cycle;
    uint32_t value;
    uint64_t launch, valid_from, sequence;
  };
  struct Burst {
    bool write = false;
    int bank = 0, row = 0, column = 0, remaining = 0;
    int64_t start = 0;
  };

  Outputs capture() const;
  const Outputs& at_time(uint64_t time) const;
  void pin_edge(uint64_t edge_time);
  void command(const Outputs& signals, uint64_t edge_time);
  void burst_step(const Outputs& signals, uint64_t edge_time);
  void check(bool ok, const char* what);
  void report(uint64_t& count, const char* what);
  void interface_timing(const Outputs& signals, uint64_t edge_time, uint64_t launch);
  void read_return(uint64_t edge_time);
  void note_column(int bank, int column, bool write, bool last);
  void area(int bank, const Access& access);
  static bool same_command_pins(const Outputs& a, const Outputs& b) { return a.same_command_pins(b); }
  bool is_command(const Outputs& o) const { return o.cke && !o.cs_n && !(o.ras_n && o.cas_n && o.we_n); }
  void close_bank(int bank, int64_t cycle);
  size_t address(int bank, int row, int column) const { return (static_cast<size_t>(bank) << 22) | (row << 9) | column; }

  EventQueue& events_;
  SdramPins pins_;
  SdramTiming timing_;
  std::vector<uint32_t> memory_;
  std::deque<Outputs> history_;
  Bank banks_[4];
  Access accesses_[4];
  std::deque<PendingRead> pending_reads_;
  std::deque<std::pair<uint64_t, uint64_t>> sdram_drives_;  // DQ driven by the SDRAM at its pins, from and to
  uint64_t fpga_released_ = 0;  // the FPGA's last DQ release has reached the SDRAM pins
  uint64_t current_read_ = 0;
  int64_t phase_ = 0;
  Burst burst_;
  int64_t cycle_ = 0;
  int64_t last_activate_ = -1000, last_refresh_ = -1000, last_mode_ = -1000;
  uint64_t last_refresh_time_ = 0;
  uint64_t lookahead_ = 0, launch_ = 0;
  uint64_t edge_time_ = 0;
  int cas_latency_ = 3, burst_length_ = 1;
  bool mode_set_ = false;
  int precharge_all_count_ = 0, init_refreshes_ = 0;
  uint64_t read_sequence_ = 0;
  bool armed_ = false;
  bool reinit_ = false;
  int reinit_precharges_ = 0, reinit_refreshes_ = 0;
};

}  // namespace hirta
