// tm_chip with its board: PHYs, SDRAMs, host bridge, reference model
#pragma once

#include <array>
#include <deque>
#include <memory>

#include "host.h"
#include "phy.h"
#include "reference.h"
#include "sdram.h"

namespace tb {

struct TrafficSpec {
  int port = 0;
  uint64_t frames = 0;              // 0: until stopped
  double rate_mbps = 0;             // frame bits, destination address to FCS
  double load = 0;                  // share of the line, preamble and gap included
  std::vector<int> sizes;           // chosen from at random
  int size_min = 0, size_max = 0;   // or uniform in a range
  double top_share = 0;             // share of frames of size_max, the rest uniform in the range
  std::vector<int> queues;          // target queues, picked at random or in turn
  bool queues_in_turn = false;
  double vlan = 0.5;                // share of tagged frames
  double bad_fcs = 0, runt = 0, oversize = 0, rx_error = 0;
  uint64_t start_ps = 0;
};

class Generator {
 public:
  Generator(int port, uint64_t seed) : port(port), random(seed) {}
  FramePtr next(uint64_t now_ps, int speed);
  bool finished() const { return active && spec.frames && made >= spec.frames; }
  void start(const TrafficSpec& s, uint64_t now_ps);
  void stop() { active = false; }

  int port;
  bool active = false;
  TrafficSpec spec;
  uint64_t made = 0;
  uint32_t sequence = 0;
  const Classification* classification = nullptr;
  std::vector<int> pick_order;

  // plain: neither tagged nor IP, so that the class is the port's default class
  FramePtr make(int queue, int length, FrameKind kind, bool plain = false);

 private:
  Random random;
  double next_due_ps = 0;
  size_t turn = 0;
};

struct Options {
  std::string case_path;
  uint64_t seed = 1;
  bool seed_given = false;
  double sdram_phase_ps = 1000.0;   // clk_sdram_rd after clk_sdram, 45 degrees
  bool verbose = false;
  std::string vcd;
};

class Harness {
 public:
  explicit Harness(const Options& options);
  ~Harness();

  void build(uint64_t seed, double phase_ps, double drift_ppm, double drift_period_us);
  void power_on_reset(int pulses);
  void board_reset(uint64_t hold_ps, bool host_first = false);

  // register access over the host bridge
  bool host_transaction(const std::vector<uint8_t>& command, size_t answer_length, std::vector<uint8_t>& answer, uint64_t timeout_ps);
  uint32_t read(uint16_t address, bool* ok = nullptr);
  void write(uint16_t address, uint32_t data);

  // receive clocks
  void set_rx_speed(int port, int speed);
  void stop_rx_clock(int port);
  void start_rx_clock(int port, int speed);

  // the runs
  bool wait(uint64_t ps);
  bool wait_until(const std::function<bool()>& done, uint64_t timeout_ps, const char* what);
  bool traffic_done() const;

  Options options;
  std::unique_ptr<VerilatedContext> context;
  TopModel* top = nullptr;
  std::unique_ptr<Sim> sim;
  std::unique_ptr<SdramModel> sdram[2];
  std::unique_ptr<PhyReceive> phy_rx[4];
  std::unique_ptr<PhyTransmit> phy_tx[4];
  std::unique_ptr<Generator> generator[4];
  std::unique_ptr<HostBridge> host;
  Scoreboard board;
  Random random{1};
  int rx_speed[4] = {1000, 1000, 1000, 1000};
  bool rx_stopped[4] = {};
  bool powered = false;   // SDRAM pins are valid once the power-on reset has been applied
  uint64_t time_limit_ps = 50ull * 1000 * 1000 * 1000;
  uint64_t host_timeout_ps = 200ull * 1000 * 1000;
  uint64_t host_transactions = 0;

  // pause frames sent to the DUT, checked against its transmitter
  struct PauseWindow {
    uint64_t from_ps, until_ps;
  };
  std::vector<PauseWindow> dut_paused[4];

  // measurement window
  uint64_t window_start_ps = 0, window_end_ps = 0;
  uint64_t window_tx_bytes[4] = {}, window_tx_frames[4] = {};
  uint64_t window_rx_bytes[4] = {};
  uint64_t window_queue_bytes[32] = {};   // frame bytes delivered from each queue

  // latency of probe frames
  std::function<void(const FramePtr&, const TxFrame&)> on_delivered;

  // grant of each packet at its scheduler, matched to its start at the pins
  std::deque<uint64_t> grant_ps[32];
  double grant_delay_min_us[4] = {1e9, 1e9, 1e9, 1e9}, grant_delay_max_us[4] = {};

  // observed core signals, when the build makes them visible
  bool internal = false;
  uint64_t core_cycles = 0, enqueued = 0;
  uint64_t last_enqueue_cycle = 0, backlog_cycles = 0, backlog_frames = 0;
  bool backlogged = false;
  std::vector<std::pair<uint64_t, int>> enqueue_log;   // time and queue of recent enqueues

  // SDRAM controller request ports around a channel stop
  bool channel_was_up[2] = {};
  int channel_rises[2] = {};
  int cycles_since_up[2] = {}, first_access_delay[2] = {-1, -1};
  bool valid_at_rise[2] = {}, taken_at_rise[2] = {};
  bool pending_when_down[2] = {}, pending_last_down[2] = {};
  bool request_waiting[2] = {};   // valid without ready at the controller's port this cycle
  int waiting_cycles[2] = {};     // consecutive cycles of it

  // receive front ends: release seen on clk_rx, and a frame to start in the next cycle
  bool front_end_running[4] = {};
  int front_end_releases[4] = {};
  uint64_t front_end_release_ps[4] = {};
  FramePtr first_cycle_frame[4];
  uint64_t first_cycle_frame_ps[4] = {};

  // transmit paths: the first core cycle after rst_txw_n rises
  bool transmit_was_running = false;
  int transmit_releases = 0;
  int transmit_valid_at_release = 0, transmit_taken_at_release = 0;
  int transmit_resets = 0;
  uint64_t transmit_reset_ps = 0;   // when rst_txw_n last fell

  // host bridge pins while its reset is asserted
  bool host_in_reset = false;
  uint64_t host_reset_cycles = 0;

  // STATUS sources at the host block's inputs in the last cycles, and for each STATUS access
  // the candidates that the read may return for bits 7:0 (one or two cycles before the
  // access) and bits 9:8 (two or three cycles before it)
  uint32_t status_source[4] = {};
  struct StatusAccess {
    uint32_t low[2], high[2];
  };
  std::vector<StatusAccess> status_accesses;
  uint64_t status_reads_checked = 0;
  bool fault_status_flip = false;     // harness fault: STATUS bit 0 inverted before the check
  bool fault_clear_miscount = false;  // harness fault: one strobe too many after a clear-all
  bool fault_status_units = false;    // harness fault: port 2's in-service bit inverted as the units are read
  void check_status_read(uint32_t value);

  // counter strobes at the host block's inputs, counted from the cut of the last clear-all
  int clear_runs = 0;
  uint64_t clear_counted[128] = {}, clear_near[128] = {}, clear_edge[128] = {};
  uint64_t cycles_since_clear = 0;
  bool strobe_history[2][128] = {};   // the two cycles before this one

  // capture phase steps of the PLL, assumed 1/8 of a 500 MHz VCO period
  double phase_step_ps = 250.0;
  double phase_offset_ps = 0;

  // board-top build: models at the package pins, and the capture edge as the PLL model places
  // it (ps after the clk_sdram rising edge)
  std::shared_ptr<struct BoardPins> pins;
  std::function<double()> capture_phase_ps;
};

}  // namespace tb
