#include "slot_watch.h"

namespace hirta {

namespace {
constexpr int kSlotRow = 1024;
}  // namespace

SlotWatch::SlotWatch(Harness& harness) : harness_(harness) {
  SdramModel& sdram = harness.sdram();
  previous_ = sdram.on_access;
  sdram.on_access = [this](const SdramAccess& a) {
    if (previous_) previous_(a);
    if (a.row < kSlotRow) return;
    const SdramModel& memory = harness_.sdram();
    SlotAccess s;
    s.time = a.time;
    s.bearer = int(memory.peek(a.bank, a.row, 0) >> 21 & 0x7FF);
    s.count = memory.peek(a.bank, a.row, 1);
    s.column = a.start;
    s.words = a.words;
    s.write = a.write;
    if (keep) log_.push_back(s);
    if (on_access) on_access(s);
  };
}

SlotWatch::~SlotWatch() { harness_.sdram().on_access = previous_; }

std::vector<SlotAccess> SlotWatch::reads_of(int bearer, uint32_t count) const {
  std::vector<SlotAccess> out;
  for (const SlotAccess& s : log_)
    if (!s.write && s.bearer == bearer && s.count == count) out.push_back(s);
  return out;
}

}  // namespace hirta
