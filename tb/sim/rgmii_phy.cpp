#include "rgmii_phy.h"

#include <cstdio>

#include "crc32.h"

namespace hirta {

namespace {
constexpr double kNominalPeriod = 8000.0;  // ps
constexpr uint64_t kDriftInterval = 10000000;  // 10 us
constexpr int kGapBytes = 12;
}  // namespace

RgmiiPhy::RgmiiPhy(int port, EventQueue& events, RgmiiPins pins, uint32_t seed)
    : port_(port), events_(events), pins_(pins), random_(seed) {
  std::uniform_real_distribution<double> start(-drift_limit_, drift_limit_);
  ppm_ = start(random_);
}

void RgmiiPhy::start(uint64_t now) {
  time_ = static_cast<double>(now) + 1000.0 * port_;
  next_drift_ = now + kDriftInterval;
  *pins_.rxc = 0;
  *pins_.rxd = 0;
  *pins_.rx_ctl = 0;
  events_.at(static_cast<uint64_t>(time_), [this] { quarter(static_cast<uint64_t>(time_)); });
}

bool RgmiiPhy::refused_while_lost(uint64_t tag) {
  if (!lost_) return false;
  ++frames_dropped;
  if (on_cut) on_cut(port_, tag, 0, 0);
  return true;
}

void RgmiiPhy::send(const std::vector<uint8_t>& frame, bool corrupt_fcs, uint64_t tag) {
  if (refused_while_lost(tag)) return;
  for (int index = 0; index < 7; ++index) symbols_.push_back({0x55, true, false});
  symbols_.push_back({0xD5, true, false});
  for (uint8_t byte : frame) symbols_.push_back({byte, true, false});
  uint32_t crc = ethernet_crc32(frame.data(), frame.size());
  if (corrupt_fcs) crc ^= 0x00010000u;
  for (int index = 0; index < 4; ++index) symbols_.push_back({static_cast<uint8_t>(crc >> (8 * index)), true, false});
  symbols_.back().last = true;
  symbols_.back().tag = tag;
  for (int index = 0; index < kGapBytes; ++index) symbols_.push_back({0, false, false});
  ++frames_sent;
}

void RgmiiPhy::send_truncated(const std::vector<uint8_t>& frame, size_t bytes, uint64_t tag) {
  if (refused_while_lost(tag)) return;
  for (int index = 0; index < 7; ++index) symbols_.push_back({0x55, true, false});
  symbols_.push_back({0xD5, true, false});
  for (size_t index = 0; index < bytes && index < frame.size(); ++index) symbols_.push_back({frame[index], true, false});
  symbols_.back().last = true;
  symbols_.back().tag = tag;
  for (int index = 0; index < kGapBytes; ++index) symbols_.push_back({0, false, false});
  ++frames_sent;
}

// RX_ER on byte `at` of an otherwise good frame.
void RgmiiPhy::send_error(const std::vector<uint8_t>& frame, size_t at, uint64_t tag) {
  if (refused_while_lost(tag)) return;
  size_t first = symbols_.size() + 8;
  send(frame, false, tag);
  if (at < frame.size()) symbols_[first + at].error = true;
}

void RgmiiPhy::drop_queued() { symbols_.clear(); }

void RgmiiPhy::restart_clock(uint64_t now, uint64_t phase_ps, double ppm) {
  lose_pending_ = false;
  ppm_ = ppm > drift_limit_ ? drift_limit_ : ppm < -drift_limit_ ? -drift_limit_ : ppm;
  if (!lost_) return;
  lost_ = false;
  phase_ = 0;
  time_ = static_cast<double>(now + phase_ps);
  next_drift_ = now + phase_ps + kDriftInterval;
  events_.at(static_cast<uint64_t>(time_), [this] { quarter(static_cast<uint64_t>(time_)); });
  if (cut_pending_) {
    cut_pending_ = false;
    uint64_t tag = cut_tag_;
    size_t bytes = cut_bytes_;
    uint64_t when = now + phase_ps + static_cast<uint64_t>(kNominalPeriod);
    events_.at(when, [this, tag, bytes, when] {
      if (on_cut) on_cut(port_, tag, bytes, when);
    });
  }
}

// The symbols still queued for the frame on RXD go, up to its last FCS byte;
// the gap after it stays, so RX_CTL falls on the first edge after the restart.
void RgmiiPhy::cut_frame() {
  if (!sending_ || !current_.valid || current_.last) return;
  uint64_t tag = 0;
  while (!symbols_.empty()) {
    Symbol symbol = symbols_.front();
    symbols_.pop_front();
    if (symbol.last) {
      tag = symbol.tag;
      break;
    }
  }
  ++frames_cut;
  cut_pending_ = true;
  cut_tag_ = tag;
  cut_bytes_ = driven_ > 8 ? driven_ - 8 : 0;
}

void RgmiiPhy::set_listening(bool listening) {
  listening_ = listening;
  in_frame_ = false;
  low_enable_ = false;
  received_.clear();
  receive_error_ = false;
}

void RgmiiPhy::quarter(uint64_t now) {
  // DRIFT
  if (now >= next_drift_) {
    std::uniform_real_distribution<double> step(-drift_step_, drift_step_);
    ppm_ += step(random_);
    if (ppm_ > drift_limit_) ppm_ = drift_limit_;
    if (ppm_ < -drift_limit_) ppm_ = -drift_limit_;
    next_drift_ = now + kDriftInterval;
  }

  if (stopped_) {
    time_ += kNominalPeriod;
    events_.at(static_cast<uint64_t>(time_), [this] { quarter(static_cast<uint64_t>(time_)); });
    return;
  }

  // LOST CLOCK
  // RXC is low here and the last byte has had both its edges.
  if (phase_ == 0 && lose_pending_) {
    lose_pending_ = false;
    lost_ = true;
    cut_frame();
    return;
  }

  switch (phase_) {
    case 0:
      if (!symbols_.empty()) {
        current_ = symbols_.front();
        symbols_.pop_front();
        sending_ = true;
        driven_ = current_.valid ? driven_ + 1 : 0;
        if (current_.last && on_sent) {
          // last byte in: both nibbles are on the pins within this RXC period
          uint64_t tag = current_.tag;
          uint64_t when = now + static_cast<uint64_t>(kNominalPeriod);
          events_.at(when, [this, tag, when] { on_sent(port_, tag, when); });
        }
      } else {
        current_ = {0, false, false};
        sending_ = false;
        driven_ = 0;
      }
      *pins_.rxd = current_.byte & 0xF;
      *pins_.rx_ctl = current_.valid;
      break;
    case 1:
      *pins_.rxc = 1;
      break;
    case 2:
      *pins_.rxd = current_.byte >> 4;
      *pins_.rx_ctl = current_.valid ^ current_.error;
      break;
    default:
      *pins_.rxc = 0;
      break;
  }
  phase_ = (phase_ + 1) & 3;
  time_ += kNominalPeriod * (1.0 + ppm_ * 1e-6) / 4.0;
  events_.at(static_cast<uint64_t>(time_), [this] { quarter(static_cast<uint64_t>(time_)); });
}

// The PHY's internal TX delay: sample 2 ns after each TXC edge.
void RgmiiPhy::on_tx_edge(uint64_t now, bool rising) {
  events_.at(now + 2000, [this, rising, now] { sample(rising, now); });
}

void RgmiiPhy::sample(bool rising, uint64_t edge) {
  if (!listening_) return;
  uint8_t nibble = *pins_.txd & 0xF;
  bool control = *pins_.tx_ctl & 1;
  if (rising) {
    low_nibble_ = nibble;
    low_enable_ = control;
    low_edge_ = edge;
    return;
  }
  bool enable = low_enable_;
  bool error = control ^ low_enable_;
  if (enable) {
    if (!in_frame_ && on_tx_start) on_tx_start(port_, low_edge_);
    received_.push_back(static_cast<uint8_t>(low_nibble_ | (nibble << 4)));
    receive_error_ |= error;
    in_frame_ = true;
  } else if (in_frame_) {
    end_of_frame();
  }
}

void RgmiiPhy::bad_frame(const char* text) {
  ++bad_frames;
  if (!tolerant_) faults.push_back(text);
}

void RgmiiPhy::end_of_frame() {
  in_frame_ = false;
  if (receive_error_) ++error_frames;
  char text[160];
  size_t start = 0;
  while (start < received_.size() && received_[start] == 0x55) ++start;
  if (start != 7 || start >= received_.size() || received_[start] != 0xD5) {
    snprintf(text, sizeof text, "port %d: bad preamble (%zu bytes of 0x55)", port_, start);
    bad_frame(text);
  } else if (received_.size() - start - 1 < 64) {
    snprintf(text, sizeof text, "port %d: frame of %zu bytes is shorter than 64", port_, received_.size() - start - 1);
    bad_frame(text);
  } else {
    std::vector<uint8_t> frame(received_.begin() + start + 1, received_.end() - 4);
    uint32_t crc = ethernet_crc32(frame.data(), frame.size());
    uint32_t sent = 0;
    for (int index = 0; index < 4; ++index) sent |= static_cast<uint32_t>(received_[received_.size() - 4 + index]) << (8 * index);
    if (crc != sent) {
      snprintf(text, sizeof text, "port %d: FCS mismatch on a %zu-byte frame", port_, frame.size() + 4);
      bad_frame(text);
    } else if (receive_error_) {
      snprintf(text, sizeof text, "port %d: TX_ER asserted in a frame", port_);
      bad_frame(text);
    } else {
      ++frames_received;
      if (on_frame) on_frame(port_, frame);
    }
  }
  received_.clear();
  receive_error_ = false;
}

}  // namespace hirta
