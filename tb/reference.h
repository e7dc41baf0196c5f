// Reference model of the buffer: queue mapping, expected egress and counters
#pragma once

#include <deque>
#include <map>
#include <set>

#include "phy.h"

namespace tb {

// What the classifier is programmed with, as the harness wrote it. The address table is
// direct mapped: an address sits at its hash and replaces the one there before.
struct Classification {
  struct Entry {
    bool valid = false;
    uint64_t mac = 0;
    int port = 0;
  };
  Entry table[512];
  int default_port[4] = {0, 1, 2, 3};
  int default_class[4] = {0, 0, 0, 0};
  int pcp_class[8] = {0, 1, 2, 3, 4, 5, 6, 7};
  int dscp_class[64] = {};

  Classification() {
    for (int d = 0; d < 64; d++) dscp_class[d] = d >> 3;
  }
  static int hash(uint64_t mac);
  void set(uint64_t mac, int port) { table[hash(mac)] = {true, mac, port}; }
  bool hit(uint64_t mac, int* port = nullptr) const;
  int classify(const std::vector<uint8_t>& bytes, int in_port) const;
};

uint64_t mac_of(const uint8_t* p);
void put_mac(uint8_t* p, uint64_t mac);

struct PortTally {
  uint64_t rx_good = 0, rx_fcs = 0, rx_length = 0, rx_error = 0, rx_pause = 0, rx_cut = 0;
  uint64_t tx_frames = 0, tx_bytes = 0, tx_pause = 0, tx_xon = 0, tx_bad = 0;
  uint64_t first_tx_ps = 0, last_tx_ps = 0;
  uint64_t lost = 0;   // frames from this ingress port that never left
  uint64_t tx_fcs_expected = 0;   // frames corrupted on purpose that left with a bad FCS
};

class Scoreboard {
 public:
  Classification classification;
  PortTally ports[4];
  uint64_t queue_in[32] = {}, queue_out[32] = {};
  uint64_t delivered = 0, lost_allowed = 0, corrupted_allowed = 0;
  uint64_t port_mac[4] = {};              // source address of the DUT's pause frames
  bool window_open = false;
  int epoch = 0;
  uint64_t ignore_before_ps = 0;         // frames started before a board reset's release

  // spans in which a port's receive side is out of service (soft reset, clock stopped)
  struct Span {
    uint64_t from_ps, until_ps;
  };
  std::vector<Span> rx_out[4];
  void open_rx_out(int port, uint64_t from_ps) { rx_out[port].push_back({from_ps, UINT64_MAX}); }
  void close_rx_out(int port, uint64_t until_ps) {
    for (auto& s : rx_out[port])
      if (s.until_ps == UINT64_MAX) s.until_ps = until_ps;
  }

  // a test may allow a bad frame on one port until a given time (cut by a reset)
  uint64_t tolerate_bad_until_ps[4] = {};
  void allow_transmit_loss(int per_port);

  // A corrupt header makes its queue skip every packet whose header lies in the rest of that
  // segment, whether the packet has arrived yet or not.
  void plan_skip(int queue, const FramePtr& victim, int segment_offset);
  int64_t skip_bytes_left[32] = {};   // per queue, so that skips of several queues may overlap
  int transmit_lost[4] = {};
  int max_transmit_loss = 0;

  // A double-bit error injected into a receive FIFO lets one frame from that ingress port leave
  // with TX_ER from its first poisoned beat to its end, and only there may its data differ.
  struct Poisoned {
    uint64_t key;
    int in_port, egress_port, first, last, beats_min, beats_max, differing;
  };
  int poison_allowed[4] = {};
  std::vector<Poisoned> poisoned;
  void check_poison(const TxFrame& t, const Frame& f);

  // Frames given an uncorrectable error in mid-frame, by the way they left, per side: TX_ER
  // from a poisoned beat on, TX_ER on the last byte only, or intact and good.
  uint32_t victims_marked[2] = {}, victims_fcs[2] = {}, victims_clean[2] = {};
  void check_victim(const TxFrame& t, const Frame& f);

  // deliberate faults in the harness itself, to show that its checks fire
  bool fault_wrong_queue = false;
  bool fault_corrupt_byte = false;

  std::function<void(int port, int quanta, uint64_t end_ps)> on_dut_pause;
  std::function<void(const FramePtr&, const TxFrame&)> on_delivered;

  void sent(const FramePtr& frame);
  void cut(const FramePtr& frame);
  void egress(TxFrame& frame);
  void board_reset();
  size_t outstanding_count() const;
  void final_check();
  FramePtr find_outstanding(int queue, uint32_t nth) const;
  std::vector<FramePtr> outstanding_in_queue(int queue) const;

  std::map<uint64_t, FramePtr> outstanding;

 private:
  void account_loss(const Frame& f);
  std::map<std::pair<int, int>, std::deque<uint64_t>> flows;
  std::set<uint64_t> done;
};

}  // namespace tb
