// USB FIFO bridge model
#include "host.h"

namespace tb {

void HostBridge::sample(const HostPins& pins) {
  // bus direction rules of the synchronous FIFO mode
  if (!pins.oe_n && pins.d_oe) fail("host.contention", "data bus driven by the FPGA while OE# is low");
  if (pins.d_oe && !previous_oe_n) fail("host.contention", "data bus driven by the FPGA in the cycle after OE# was low");
  if (!pins.rd_n && !pins.wr_n) fail("host.protocol", "RD# and WR# low together");
  if (!pins.rd_n && previous_oe_n) fail("host.protocol", "RD# low without OE# low in the cycle before");
  previous_oe_n = pins.oe_n;

  // FPGA reads a byte
  if (!pins.rd_n) {
    if (pins.oe_n) fail("host.read", "RD# low while OE# is high");
    if (!rxf_n && !to_device.empty()) {
      to_device.pop_front();
      bytes_in++;
    }
  }

  // FPGA writes a byte
  if (!pins.wr_n && !txe_n) {
    if (!pins.d_oe) fail("host.write", "WR# low with the data bus not driven");
    from_device.push_back(pins.d_out);
    bytes_out++;
  }
}

void HostBridge::drive(const HostPins& pins, uint8_t& d_in, bool& rxf_out, bool& txe_out) {
  // a short gap now and then, as between USB packets
  rxf_hold = !to_device.empty() && random.chance(rxf_gap_chance);
  rxf_n = to_device.empty() || rxf_hold;
  txe_n = random.chance(txe_full_chance);
  rxf_out = rxf_n;
  txe_out = txe_n;

  // the bridge drives D while OE# is low
  if (!pins.oe_n) d_in = to_device.empty() ? static_cast<uint8_t>(random.u32()) : to_device.front();
  else if (pins.d_oe) d_in = pins.d_out;
  else d_in = static_cast<uint8_t>(random.u32());
}

}  // namespace tb
