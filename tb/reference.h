// Reference model of the buffer: queue mapping, expected egress and counters
#pragma once

#include <deque>
#include <limits>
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

// Shaping of one queue as its registers set it
struct QueueShape {
  bool enabled = false;
  double rate_bps = 0;       // frame bits per second
  double cap_bytes = 0;      // refills stop at this level
  double refill_bytes = 0;   // credit of one refill (M)
  double refill_period_ps = 0;
  bool operator==(const QueueShape& o) const {
    return enabled == o.enabled && rate_bps == o.rate_bps && cap_bytes == o.cap_bytes && refill_bytes == o.refill_bytes && refill_period_ps == o.refill_period_ps;
  }
  bool operator!=(const QueueShape& o) const { return !(*this == o); }
};

// Conformance of every shaped queue, at the egress pins or at the schedulers' grants.
//
// Upper bound: the frames of a queue that start in any interval T carry at most cap + 2 M +
// rate x T bytes plus one frame at the grants, and one frame and 512 bytes more at the pins.
// This is checked as a bucket of that depth, refilled at the rate and never allowed below zero,
// which starts full when nothing else is known and from the known LEVEL otherwise.
//
// Lower bound: while a queue stays backlogged, its setting steady and its port never blocked,
// every window sends at least the share of rate x window less one frame where the refill
// period and the wait leave room for it, and rate x (window - wait) - M less one frame elsewhere.
class ShapingMonitor {
 public:
  // figures of the specification
  int frame_allowance = 1522;            // the one frame beyond the cap, counted from destination address to FCS
  double lower_share = 0.99;
  uint64_t window_ps = 10000000000ull;   // 10 ms
  uint64_t settle_ps = 20000000;         // from a write's answer until the pins follow it
  uint64_t backlog_age_ps = 20000000;    // a frame counts as waiting this long after its last byte
  double transmit_extra = 0;             // frames granted earlier that can start in an interval at the pins
  double wait_ps = 25000000;             // longest wait of a class with credit at the pins
  double promise_ps = 100000000;         // refill period and wait within which the 1% holds
  std::string view = "pins";

  // deliberate fault, to show that the checks fire: every decoded rate is scaled
  double fault_rate_scale = 1.0;

  // the shaping registers: a copy of every write, decoded by the register layout
  struct Layout {
    std::function<bool(uint16_t address)> is_shaping;
    std::function<QueueShape(const std::map<uint16_t, uint32_t>& image, int queue)> decode;
    std::function<bool(uint16_t address, uint32_t data, int& queue, double& level)> level_write;
    std::function<void(std::map<uint16_t, uint32_t>& image)> reset;   // what a core reset clears
  };
  Layout layout;
  std::map<uint16_t, uint32_t> image;
  static constexpr uint64_t unanswered_ps = UINT64_MAX / 4;

  // A write is seen from the start of its command, before the chip can act on it, and its
  // settling time is fixed once the answer arrives.
  void write(uint16_t address, uint32_t data, uint64_t command_ps);
  void answered(uint64_t answer_ps);
  void set(int queue, const QueueShape& shape, uint64_t from_ps, uint64_t settled_ps);
  void set_level(int queue, double level, uint64_t from_ps, uint64_t settled_ps);
  void board_reset(uint64_t from_ps, uint64_t release_ps);
  void block(int port, uint64_t from_ps, uint64_t until_ps);
  void exempt(int queue) { queues[queue].exempt = true; }

  void arrived(const FramePtr& f);
  void left(const FramePtr& f, uint64_t now_ps);
  void departures_unknown(uint64_t now_ps);
  void frame(int queue, uint64_t start_ps, size_t bytes);
  void finish(uint64_t now_ps);

  struct Report {
    uint64_t frames_checked = 0, windows_checked = 0;
    double least_margin = std::numeric_limits<double>::infinity();   // bytes left in the bucket at worst
    double least_ratio = std::numeric_limits<double>::infinity();    // window bytes over rate x window at worst
  };
  Report report(int queue) const { return queues[queue].report; }
  QueueShape in_force(int queue) const { return queues[queue].shape; }
  bool ever_shaped(int queue) const { return queues[queue].ever; }
  bool exempted(int queue) const { return queues[queue].exempt; }
  double depth(const QueueShape& s) const { return s.cap_bytes + 2 * s.refill_bytes + frame_allowance + transmit_extra; }

 private:
  struct Span {
    uint64_t from_ps, until_ps;
    double rate_bps, refill_bytes, refill_period_ps;
  };
  struct Queue {
    QueueShape shape, next;
    bool changing = false, ever = false, exempt = false;
    uint64_t settle_ps = 0;

    // upper bound bucket, and the start of the interval that it stands for
    bool checking = false, have_level = false;
    double level = 0;
    uint64_t level_ps = 0;
    uint64_t since_ps = 0;
    double since_level = 0, since_bytes = 0;

    // what software wrote to LEVEL, and whether the queue was shaped since
    bool written = false;
    double written_level = 0;
    uint64_t written_ps = 0;
    bool tighten = false;
    uint64_t tighten_ps = 0;
    double tighten_bytes = 0;

    // lower bound
    std::vector<std::pair<uint64_t, double>> starts;
    std::map<uint64_t, FramePtr> waiting;
    bool backlogged = false;
    uint64_t backlog_from = 0;
    std::vector<Span> backlog, steady;
    bool steady_open = false;
    uint64_t steady_from = 0;

    Report report;
  };
  Queue queues[32];
  std::vector<Span> blocked[4];

  QueueShape effective(const Queue& q) const;
  void restart(Queue& q, double level, uint64_t now_ps);
  void settle(int queue, uint64_t now_ps);
  void refill(Queue& q, uint64_t now_ps);
  void update_backlog(Queue& q, uint64_t now_ps);
  void close_steady(Queue& q, uint64_t now_ps);
  void check_lower(int queue, uint64_t now_ps);
};

class Scoreboard {
 public:
  Classification classification;
  PortTally ports[4];
  uint64_t queue_in[32] = {}, queue_out[32] = {};
  uint64_t queue_bytes[32] = {};           // stream position: headers and frames received since reset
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

  ShapingMonitor shaping;          // at the egress pins
  ShapingMonitor shaping_grants;   // at the schedulers' handshakes, where the core signals are visible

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
  bool has_left(uint64_t key) const { return done.count(key) != 0; }

  std::map<uint64_t, FramePtr> outstanding;

 private:
  void account_loss(const Frame& f);
  std::map<std::pair<int, int>, std::deque<uint64_t>> flows;
  std::set<uint64_t> done;
};

}  // namespace tb
