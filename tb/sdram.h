// x32 128 Mbit SDR SDRAM at the pins, with timing and command checks
#pragma once

#include <deque>
#include <functional>
#include <map>

#include "tb.h"

namespace tb {

// Assumed datasheet figures of a -6 class part (166 MHz at CL3), run at 125 MHz.
// doc/verification.rst lists them in one table.
struct SdramTiming {
  double tck_ns = 8.0;
  double tac_ns = 5.4;        // access time from clock, CL3
  double toh_ns = 2.5;        // output hold
  double trcd_ns = 18.0;
  double trp_ns = 18.0;
  double tras_ns = 42.0;
  double tras_max_ns = 100000.0;
  double trc_ns = 60.0;
  double trrd_ns = 12.0;
  double twr_ns = 12.0;       // last write data to precharge
  double trfc_ns = 60.0;
  int tmrd_cycles = 2;
  double tcl2_min_tck_ns = 10.0;   // CL2 only at 100 MHz and below
  double trefi_ns = 64.0e6 / 4096.0;
  int refresh_postpone = 8;
  double power_up_ns = 100000.0;
  int init_refreshes = 2;
};

struct SdramPins {
  bool cke, cs_n, ras_n, cas_n, we_n;
  int ba;
  int a;
  int dqm;
  uint32_t dq;
  bool oe;
};

class SdramModel {
 public:
  static constexpr int BANKS = 4, ROWS = 4096, COLS = 256;

  SdramModel(int channel, uint64_t seed);

  // a board reset: the device sees its power-up sequence again
  void power_cycle();

  // at every clk_sdram falling edge (the SDRAM's rising CLK edge), before the edge
  void clock_edge(const SdramPins& pins, uint64_t time_ps);

  // value that an input register clocked at capture_ps takes from the DQ bus
  uint32_t capture(uint64_t capture_ps, const SdramPins& pins);

  // board figures for the read path (assumed, as in the read timing budget)
  double clock_out_ns = 2.8;   // ODDR clock to pad 2.5 ns and flight 0.3 ns to the SDRAM CLK pin
  double data_back_ns = 1.3;   // DQ flight 0.3 ns and FPGA input buffer 1.0 ns
  double capture_setup_ns = 0.5, capture_hold_ns = 0.5;

  SdramTiming timing;
  bool trace = false;
  bool power_up_done = false;
  bool initialised = false;

  // fault injection and observation
  // a cell fault: every write of the word has these bits inverted until the word is read
  struct Stuck {
    uint32_t index;
    uint32_t mask;
    bool until_read;
  };
  std::vector<Stuck> stuck;
  std::function<void(uint32_t index, uint32_t word, int dqm)> on_write;
  std::function<void(uint32_t index)> on_read;

  // utilisation, counted over a window the harness opens
  uint64_t edges = 0, data_edges = 0, read_beats = 0, write_beats = 0;
  uint64_t commands[8] = {};
  uint64_t refreshes = 0, inits = 0;
  size_t write_burst_pending() const { return writes_in.size(); }
  void clear_counts() { edges = data_edges = read_beats = write_beats = 0; }

  uint32_t& word(uint32_t index) { return memory[index]; }

  // the device's own edge count, and the read data it drives from tAC after edge k - 1 to tOH
  // after edge k (false when it drives nothing then)
  int64_t edge_index() const { return edge; }
  bool output_beat(int64_t k, uint32_t& data, int& dqm) const;
  static uint32_t index_of(int bank, int row, int col) { return (static_cast<uint32_t>(bank) << 20) | (static_cast<uint32_t>(row) << 8) | col; }

 private:
  enum Command { NOP, ACTIVE, READ, WRITE, TERMINATE, PRECHARGE, REFRESH, MODE };

  struct Bank {
    bool open = false;
    int row = 0;
    int64_t active_edge = -1000000;
    int64_t precharge_edge = -1000000;
    int64_t last_write_edge = -1000000;
    int64_t auto_precharge_edge = -1;   // edge at which a pending auto precharge happens
  };

  struct Beat {
    uint32_t index;
    bool write;
    int bank;
  };

  void check(bool ok, const char* name, const std::string& text);
  bool elapsed(int64_t from_edge, double ns) const;
  void command(Command c, const SdramPins& pins);
  void start_burst(bool write, int bank, int col, bool auto_precharge);
  void cancel_bursts_from(int64_t edge, bool reads, bool writes);
  void do_precharge(int bank);
  int burst_length() const;

  int channel;
  Random random;
  std::vector<uint32_t> memory;
  Bank banks[BANKS];
  int64_t edge = -1;
  uint64_t edge_time_ps = 0;
  std::map<int64_t, Beat> reads_out;   // by output edge
  std::map<int64_t, Beat> writes_in;   // by input edge
  std::map<int64_t, bool> read_mask;   // DQM seen two edges ahead
  int64_t last_active_any = -1000000;
  int64_t last_refresh = -1000000;
  int64_t last_mode = -1000000;
  int64_t last_command_edge = -1000000;
  int mode = -1;
  int cas_latency = 3;
  int init_refresh_count = 0;
  bool init_precharged = false;
  uint64_t first_edge_ps = 0;
  bool seen_edge = false;
  double refresh_owed = 0;
  uint64_t refresh_start_ps = 0;
  bool prev_oe = false;
  int64_t last_oe_edge = -1000000;
};

}  // namespace tb
