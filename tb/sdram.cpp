// SDR SDRAM model: commands at the device's CLK edge, bursts from the mode register
#include "sdram.h"

#include <cmath>

namespace tb {

SdramModel::SdramModel(int channel_, uint64_t seed) : channel(channel_), random(seed), memory(BANKS * ROWS * COLS) {
  // power-up contents are random
  for (auto& w : memory) w = random.u32();
}

void SdramModel::power_cycle() {
  power_up_done = initialised = init_precharged = false;
  seen_edge = false;
  init_refresh_count = 0;
  mode = -1;
  reads_out.clear();
  writes_in.clear();
  for (auto& b : banks) b = Bank{};
}

void SdramModel::check(bool ok, const char* name, const std::string& text) {
  if (!ok) fail(format("sdram%d.%s", channel, name), text);
}

bool SdramModel::elapsed(int64_t from_edge, double ns) const {
  return static_cast<double>(edge - from_edge) * timing.tck_ns >= ns - 1e-9;
}

int SdramModel::burst_length() const {
  switch (mode & 7) {
    case 0: return 1;
    case 1: return 2;
    case 2: return 4;
    case 3: return 8;
    case 7: return COLS;
    default: return 0;
  }
}

void SdramModel::cancel_bursts_from(int64_t from, bool reads, bool writes) {
  if (reads) reads_out.erase(reads_out.lower_bound(from), reads_out.end());
  if (writes) writes_in.erase(writes_in.lower_bound(from), writes_in.end());
}

void SdramModel::do_precharge(int b) {
  Bank& bank = banks[b];
  if (bank.open) {
    check(elapsed(bank.active_edge, timing.tras_ns), "tRAS", format("bank %d precharged %lld cycles after ACTIVE", b, static_cast<long long>(edge - bank.active_edge)));
    check(elapsed(bank.last_write_edge, timing.twr_ns), "tWR", format("bank %d precharged %lld cycles after write data", b, static_cast<long long>(edge - bank.last_write_edge)));
  }
  bank.open = false;
  bank.precharge_edge = edge;
  bank.auto_precharge_edge = -1;
  for (auto it = reads_out.lower_bound(edge + cas_latency); it != reads_out.end();)
    it = it->second.bank == b ? reads_out.erase(it) : std::next(it);
  for (auto it = writes_in.lower_bound(edge); it != writes_in.end();)
    it = it->second.bank == b ? writes_in.erase(it) : std::next(it);
}

void SdramModel::start_burst(bool write, int b, int col, bool auto_precharge) {
  int length = burst_length();
  if (write && (mode & 0x200)) length = 1;
  bool interleaved = (mode & 8) != 0;
  check(length > 0, "mode", format("burst length code %d is reserved", mode & 7));
  check(!(auto_precharge && length == COLS), "command", "auto precharge with a full-page burst");
  check(!(interleaved && length == COLS), "mode", "interleaved full-page burst");
  if (length <= 0) return;

  // a new burst cuts every burst still running: read data from where its own data start,
  // write data from this edge
  int64_t first = write ? edge : edge + cas_latency;
  cancel_bursts_from(first, true, false);
  cancel_bursts_from(edge, false, true);

  // a concurrent auto precharge of another bank happens now
  for (int other = 0; other < BANKS; other++)
    if (banks[other].auto_precharge_edge >= 0 && banks[other].auto_precharge_edge > edge) banks[other].auto_precharge_edge = edge;

  for (int i = 0; i < length; i++) {
    int c;
    if (length == COLS) c = (col + i) & (COLS - 1);
    else if (interleaved) c = (col & ~(length - 1)) | ((col ^ i) & (length - 1));
    else c = (col & ~(length - 1)) | ((col + i) & (length - 1));
    Beat beat{index_of(b, banks[b].row, c), write, b};
    if (write) writes_in[edge + i] = beat;
    else reads_out[first + i] = beat;
  }

  if (auto_precharge) {
    int write_recovery = static_cast<int>(std::ceil(timing.twr_ns / timing.tck_ns - 1e-9));
    banks[b].auto_precharge_edge = write ? edge + length - 1 + write_recovery : edge + length;
  }
}

void SdramModel::command(Command c, const SdramPins& pins) {
  commands[c]++;
  if (trace) {
    static const char* names[8] = {"NOP", "ACT", "RD", "WR", "BST", "PRE", "REF", "MRS"};
    std::printf("SD%d %lld %s ba=%d a=0x%03x dqm=%x\n", channel, static_cast<long long>(edge), names[c], pins.ba, pins.a, pins.dqm);
  }
  int b = pins.ba & 3;
  Bank& bank = banks[b];

  check(edge - last_mode >= timing.tmrd_cycles, "tMRD", format("command %d cycles after LOAD MODE", static_cast<int>(edge - last_mode)));

  // power-up and initialisation
  if (!power_up_done) {
    check(static_cast<double>(edge_time_ps - first_edge_ps) >= timing.power_up_ns * 1000.0, "init",
          format("first command %.1f us after the clock started", (edge_time_ps - first_edge_ps) * 1e-6));
    power_up_done = true;
  }
  if (!initialised) {
    if (c == PRECHARGE && (pins.a & 0x400)) init_precharged = true;
    check(c == PRECHARGE || c == REFRESH || c == MODE, "init", format("command %d before the initialisation finished", c));
    check(init_precharged || c == PRECHARGE, "init", "REFRESH or LOAD MODE before PRECHARGE ALL");
  }

  switch (c) {
    case ACTIVE:
      check(!bank.open, "sequence", format("ACTIVE to bank %d with row %d open", b, bank.row));
      check(bank.auto_precharge_edge < 0 || bank.auto_precharge_edge < edge, "sequence", format("ACTIVE to bank %d before its auto precharge", b));
      check(elapsed(bank.precharge_edge, timing.trp_ns), "tRP", format("bank %d ACTIVE %lld cycles after PRECHARGE", b, static_cast<long long>(edge - bank.precharge_edge)));
      check(elapsed(bank.active_edge, timing.trc_ns), "tRC", format("bank %d ACTIVE %lld cycles after ACTIVE", b, static_cast<long long>(edge - bank.active_edge)));
      check(elapsed(last_active_any, timing.trrd_ns), "tRRD", format("ACTIVE %lld cycles after ACTIVE of another bank", static_cast<long long>(edge - last_active_any)));
      check(elapsed(last_refresh, timing.trfc_ns), "tRFC", format("ACTIVE %lld cycles after REFRESH", static_cast<long long>(edge - last_refresh)));
      bank.open = true;
      bank.row = pins.a & 0xFFF;
      bank.active_edge = edge;
      last_active_any = edge;
      break;

    case READ:
    case WRITE:
      check(bank.open, "sequence", format("%s to bank %d, which is not open", c == READ ? "READ" : "WRITE", b));
      check(elapsed(bank.active_edge, timing.trcd_ns), "tRCD", format("bank %d %s %lld cycles after ACTIVE", b, c == READ ? "READ" : "WRITE", static_cast<long long>(edge - bank.active_edge)));
      if (bank.open) start_burst(c == WRITE, b, pins.a & 0xFF, (pins.a & 0x400) != 0);
      break;

    case TERMINATE:
      cancel_bursts_from(edge + cas_latency, true, false);
      cancel_bursts_from(edge, false, true);
      break;

    case PRECHARGE:
      if (pins.a & 0x400) {
        for (int i = 0; i < BANKS; i++) do_precharge(i);
      } else {
        do_precharge(b);
      }
      break;

    case REFRESH:
      for (int i = 0; i < BANKS; i++) {
        check(!banks[i].open, "sequence", format("REFRESH with bank %d open", i));
        check(elapsed(banks[i].precharge_edge, timing.trp_ns), "tRP", format("REFRESH %lld cycles after PRECHARGE of bank %d", static_cast<long long>(edge - banks[i].precharge_edge), i));
      }
      check(elapsed(last_refresh, timing.trfc_ns), "tRFC", format("REFRESH %lld cycles after REFRESH", static_cast<long long>(edge - last_refresh)));
      last_refresh = edge;
      refreshes++;
      if (!initialised) init_refresh_count++;
      refresh_owed -= 1.0;
      break;

    case MODE: {
      for (int i = 0; i < BANKS; i++) {
        check(!banks[i].open, "sequence", format("LOAD MODE with bank %d open", i));
        check(elapsed(banks[i].precharge_edge, timing.trp_ns), "tRP", "LOAD MODE too soon after PRECHARGE");
      }
      check(elapsed(last_refresh, timing.trfc_ns), "tRFC", "LOAD MODE too soon after REFRESH");
      check(b == 0 && (pins.a & 0xC00) == 0, "mode", format("reserved mode bits set (BA %d, A 0x%03x)", b, pins.a));
      int latency = (pins.a >> 4) & 7;
      check(latency == 2 || latency == 3, "mode", format("CAS latency code %d", latency));
      check(latency != 2 || timing.tck_ns >= timing.tcl2_min_tck_ns, "mode", "CL2 at this clock period");
      check(((pins.a >> 7) & 3) == 0, "mode", "operating mode bits not zero");
      mode = pins.a & 0x3FF;
      cas_latency = latency;
      last_mode = edge;
      inits++;
      break;
    }

    case NOP:
      break;
  }

  if (!initialised && mode >= 0 && init_refresh_count >= timing.init_refreshes) {
    initialised = true;
    refresh_start_ps = edge_time_ps;
    refresh_owed = 0;
  }
  last_command_edge = edge;
}

void SdramModel::clock_edge(const SdramPins& pins, uint64_t time_ps) {
  edge++;
  edge_time_ps = time_ps;
  if (!seen_edge) {
    first_edge_ps = time_ps;
    seen_edge = true;
  }
  edges++;

  // auto precharges due now
  for (int b = 0; b < BANKS; b++)
    if (banks[b].auto_precharge_edge >= 0 && banks[b].auto_precharge_edge <= edge) {
      int64_t when = banks[b].auto_precharge_edge;
      banks[b].open = false;
      banks[b].precharge_edge = when;
      banks[b].auto_precharge_edge = -1;
    }

  // command
  if (!pins.cke) {
    check(pins.cs_n || (pins.ras_n && pins.cas_n && pins.we_n) || !power_up_done, "cke", "command with CKE low");
  } else if (!pins.cs_n) {
    int code = (pins.ras_n ? 4 : 0) | (pins.cas_n ? 2 : 0) | (pins.we_n ? 1 : 0);
    static const Command decode[8] = {MODE, REFRESH, PRECHARGE, ACTIVE, WRITE, READ, TERMINATE, NOP};
    if (decode[code] != NOP) command(decode[code], pins);
  }
  if (power_up_done && initialised) check(pins.cke, "cke", "CKE low after initialisation");

  // open rows
  for (int b = 0; b < BANKS; b++)
    if (banks[b].open && !elapsed(banks[b].active_edge, timing.tras_max_ns) == false &&
        static_cast<double>(edge - banks[b].active_edge) * timing.tck_ns > timing.tras_max_ns) {
      check(false, "tRAS", format("bank %d open for longer than tRAS max", b));
      banks[b].active_edge = edge;
    }

  // refresh interval
  if (initialised) {
    double due = static_cast<double>(edge_time_ps - refresh_start_ps) / (timing.trefi_ns * 1000.0);
    double owed = std::floor(due) + refresh_owed;
    if (owed > timing.refresh_postpone + 1) {
      check(false, "refresh", format("%d refreshes owed, more than %d postponed", static_cast<int>(owed), timing.refresh_postpone));
      refresh_owed -= 1.0;
    }
  }

  // read DQM applies two edges later
  read_mask[edge + 2] = pins.dqm & 0xF;
  read_mask.erase(read_mask.begin(), read_mask.lower_bound(edge - 8));

  // write data
  auto w = writes_in.find(edge);
  if (w != writes_in.end()) {
    int dqm = pins.dqm & 0xF;
    if (dqm != 0xF) {
      check(pins.oe, "write", format("write beat with the DQ bus not driven (DQM 0x%x)", dqm));
      uint32_t keep = 0;
      for (int lane = 0; lane < 4; lane++)
        if (dqm & (1 << lane)) keep |= 0xFFu << (8 * lane);
      uint32_t& cell = memory[w->second.index];
      uint32_t bus = pins.oe ? pins.dq : random.u32();
      cell = (cell & keep) | (bus & ~keep);
      for (auto& s : stuck)
        if (s.index == w->second.index) cell ^= s.mask;
      banks[w->second.bank].last_write_edge = edge;
      if (on_write) on_write(w->second.index, cell, dqm);
      if (trace) std::printf("SD%d %lld   w %06x=%08x dqm=%x\n", channel, static_cast<long long>(edge), w->second.index, cell, dqm);
    }
    write_beats++;
    data_edges++;
    writes_in.erase(w);
  }

  // read data and bus turnaround
  auto r = reads_out.find(edge);
  bool driving = false;
  if (r != reads_out.end()) {
    int dqm = read_mask.count(edge) ? read_mask[edge] : 0;
    if (dqm != 0xF) {
      driving = true;
      read_beats++;
      data_edges++;
      if (on_read) on_read(r->second.index);
      if (trace) std::printf("SD%d %lld   r %06x=%08x dqm=%x\n", channel, static_cast<long long>(edge), r->second.index, memory[r->second.index], dqm);
      for (auto it = stuck.begin(); it != stuck.end();)
        it = (it->until_read && it->index == r->second.index) ? stuck.erase(it) : std::next(it);
    }
  }
  if (pins.oe) {
    bool previous = false;
    auto p = reads_out.find(edge - 1);
    if (p != reads_out.end() && (read_mask.count(edge - 1) ? read_mask[edge - 1] : 0) != 0xF) previous = true;
    check(!driving && !previous, "contention", "DQ driven by the controller while read data are on the bus");
  }
  reads_out.erase(reads_out.begin(), reads_out.lower_bound(edge - 4));
  prev_oe = pins.oe;
}

bool SdramModel::output_beat(int64_t k, uint32_t& data, int& dqm) const {
  auto r = reads_out.find(k);
  if (r == reads_out.end()) return false;
  auto m = read_mask.find(k);
  dqm = m == read_mask.end() ? 0 : m->second;
  data = memory[r->second.index];
  return dqm != 0xF;
}

uint32_t SdramModel::capture(uint64_t capture_ps, const SdramPins& pins) {
  if (pins.oe) return pins.dq;
  double tck_ps = timing.tck_ns * 1000.0;
  double late_ps = (clock_out_ns + data_back_ns) * 1000.0;

  // the beat whose output hold covers the end of the capture window
  double hold_end = static_cast<double>(capture_ps) + capture_hold_ns * 1000.0;
  double k_real = (hold_end - late_ps - timing.toh_ns * 1000.0 - static_cast<double>(edge_time_ps)) / tck_ps;
  int64_t k = edge + static_cast<int64_t>(std::ceil(k_real - 1e-9));
  double previous_edge_ps = static_cast<double>(edge_time_ps) + static_cast<double>(k - 1 - edge) * tck_ps;
  double valid_from = previous_edge_ps + late_ps + timing.tac_ns * 1000.0;
  double setup_start = static_cast<double>(capture_ps) - capture_setup_ns * 1000.0;

  uint32_t value = random.u32();
  auto r = reads_out.find(k);
  if (r == reads_out.end() || valid_from > setup_start) return value;
  int dqm = read_mask.count(k) ? read_mask[k] : 0;
  uint32_t data = memory[r->second.index];
  for (int lane = 0; lane < 4; lane++)
    if (!(dqm & (1 << lane))) value = (value & ~(0xFFu << (8 * lane))) | (data & (0xFFu << (8 * lane)));
  return value;
}

}  // namespace tb
