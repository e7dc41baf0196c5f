// USB FIFO bridge (synchronous 245 mode) at the host pins
#pragma once

#include <deque>

#include "tb.h"

namespace tb {

struct HostPins {
  uint8_t d_out;
  bool d_oe, rd_n, wr_n, oe_n;
};

class HostBridge {
 public:
  explicit HostBridge(uint64_t seed) : random(seed) {}

  // before every CLKOUT rising edge: transfers that happen at this edge
  void sample(const HostPins& pins);
  // after the edge: RXF#, TXE# and read data for the next one
  void drive(const HostPins& pins, uint8_t& d_in, bool& rxf_n, bool& txe_n);

  std::deque<uint8_t> to_device;     // bytes the host has queued for the FPGA
  std::deque<uint8_t> from_device;   // bytes the FPGA has written
  double rxf_gap_chance = 0.05;      // USB packet boundaries on the way in
  double txe_full_chance = 0.05;     // host not reading on the way out
  uint64_t bytes_in = 0, bytes_out = 0;
  void flush() { to_device.clear(); }

 private:
  Random random;
  bool rxf_n = true, txe_n = true;
  bool rxf_hold = false;
  bool previous_oe_n = true;
};

}  // namespace tb
