#pragma once
#include <cstdint>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "event_queue.h"

namespace hirta {

struct RgmiiPins {
  uint8_t* rxc;
  uint8_t* rxd;
  uint8_t* rx_ctl;
  const uint8_t* txc;
  const uint8_t* txd;
  const uint8_t* tx_ctl;
};

// One PHY: drives RGMII receive with its own drifting clock and decodes RGMII transmit.
class RgmiiPhy {
 public:
  using FrameHandler = std::function<void(int port, const std::vector<uint8_t>& frame)>;
  using SentHandler = std::function<void(int port, uint64_t tag, uint64_t when)>;
  using StartHandler = std::function<void(int port, uint64_t when)>;
  using CutHandler = std::function<void(int port, uint64_t tag, size_t bytes, uint64_t when)>;

  RgmiiPhy(int port, EventQueue& events, RgmiiPins pins, uint32_t seed);

  void start(uint64_t now);
  // The tag comes back through on_sent when the last symbol of the frame is on RXD.
  void send(const std::vector<uint8_t>& frame, bool corrupt_fcs = false, uint64_t tag = 0);
  void send_truncated(const std::vector<uint8_t>& frame, size_t bytes, uint64_t tag = 0);
  void send_error(const std::vector<uint8_t>& frame, size_t at, uint64_t tag = 0);
  void stop_clock(bool stopped) { stopped_ = stopped; }
  // A lost clock stops low at the next byte boundary. The rest of a frame in
  // progress is thrown away, and so is every frame sent while the clock is lost.
  void lose_clock() { lose_pending_ = true; }
  // The clock comes back `phase_ps` after now, at `ppm` from nominal.
  void restart_clock(uint64_t now, uint64_t phase_ps, double ppm);
  bool clock_lost() const { return lost_; }
  void drop_queued();  // a PHY in reset forwards nothing it had queued
  void set_drift(double limit_ppm, double step_ppm) { drift_limit_ = limit_ppm; drift_step_ = step_ppm; }
  size_t queued_bytes() const { return symbols_.size(); }
  bool idle() const { return symbols_.empty() && !sending_; }
  double ppm() const { return ppm_; }

  void on_tx_edge(uint64_t now, bool rising);

  // A PHY in hardware reset ignores TXD; a partial frame is thrown away.
  void set_listening(bool listening);
  // Cut or corrupted frames on TXD are counted instead of reported as faults.
  void set_tolerant(bool tolerant) { tolerant_ = tolerant; }

  FrameHandler on_frame;
  SentHandler on_sent;
  // Called with the TXC rising edge that carried the first preamble byte of a frame on TXD.
  StartHandler on_tx_start;
  // Called for a frame cut by a lost clock with the bytes after the SFD that
  // were on RXD, at the first RXC edge after the restart, which is when the
  // card can see the frame end. A frame dropped before it started comes with
  // 0 bytes as it is sent.
  CutHandler on_cut;
  std::vector<std::string> faults;
  uint64_t bad_frames = 0;
  uint64_t error_frames = 0;  // frames with TX_ER on any byte, whatever else is wrong with them
  uint64_t frames_sent = 0;
  uint64_t frames_received = 0;
  uint64_t frames_cut = 0;
  uint64_t frames_dropped = 0;  // sent while the clock was lost

 private:
  struct Symbol {
    uint8_t byte;
    bool valid;
    bool error;
    bool last = false;
    uint64_t tag = 0;
  };

  void quarter(uint64_t now);
  void sample(bool rising, uint64_t edge);
  void end_of_frame();
  void bad_frame(const char* text);
  bool refused_while_lost(uint64_t tag);
  void cut_frame();

  int port_;
  EventQueue& events_;
  RgmiiPins pins_;
  std::mt19937 random_;
  std::deque<Symbol> symbols_;
  Symbol current_{0, false, false};
  bool sending_ = false;
  bool stopped_ = false;
  bool lose_pending_ = false;
  bool lost_ = false;
  size_t driven_ = 0;  // symbols of the frame on RXD so far, preamble included
  bool cut_pending_ = false;
  uint64_t cut_tag_ = 0;
  size_t cut_bytes_ = 0;
  int phase_ = 0;
  double time_ = 0;
  double ppm_ = 0;
  double drift_limit_ = 100;
  double drift_step_ = 2;
  uint64_t next_drift_ = 0;

  uint8_t low_nibble_ = 0;
  bool low_enable_ = false;
  uint64_t low_edge_ = 0;
  bool in_frame_ = false;
  std::vector<uint8_t> received_;
  bool receive_error_ = false;
  bool listening_ = true;
  bool tolerant_ = false;
};

}  // namespace hirta
