#pragma once
#include <cstdint>
#include <functional>
#include <vector>

#include "harness.h"

namespace hirta {

// A slot access as the SDRAM pins show it, named by the slot header that
// the builder wrote in the row (bearer and COUNT).
struct SlotAccess {
  uint64_t time = 0;  // clock edge of its last column
  int bearer = 0;
  uint32_t count = 0;
  int column = 0, words = 0;
  bool write = false;
};

class SlotWatch {
 public:
  explicit SlotWatch(Harness& harness);
  ~SlotWatch();
  SlotWatch(const SlotWatch&) = delete;
  SlotWatch& operator=(const SlotWatch&) = delete;

  std::function<void(const SlotAccess&)> on_access;
  bool keep = true;  // keep every access in log()
  const std::vector<SlotAccess>& log() const { return log_; }

  // Read accesses of one PDU's slot, oldest first.
  std::vector<SlotAccess> reads_of(int bearer, uint32_t count) const;

 private:
  Harness& harness_;
  std::function<void(const SdramAccess&)> previous_;
  std::vector<SlotAccess> log_;
};

}  // namespace hirta
