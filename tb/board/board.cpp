// Board around tm_fpga_top: oscillator, PHYs, SDRAMs and host bridge at the package pins
#include <algorithm>

#include "case.h"
#include "harness.h"
#include "top_model.h"
#include "verilated.h"
#include "Vtm_fpga_top___024root.h"

namespace tb {

namespace {

double rx_period_ps(int speed) { return speed == 1000 ? 8000.0 : speed == 100 ? 40000.0 : 400000.0; }

}  // namespace

// Pin figures, all assumed from the interface budgets. Every FPGA output changes at the clock
// edge that launches it, so each setup or hold below is measured from edge to change at the
// pins and compared with the receiver's need plus the budget's skews.
struct PinFigures {
  // RGMII: data valid 1.2 ns either side of each RXC edge at the PHY, less 0.1 ns of board
  // skew and the IDDRX1F's 0.6 ns, leaves 0.5 ns either side of the edge itself
  uint64_t rx_window_ps = 500;
  // PHY transmit input: 1.0 ns setup, 0.8 ns hold, plus 0.4 ns output and 0.1 ns board skew
  uint64_t tx_setup_ps = 1500, tx_hold_ps = 1300;
  // SDRAM inputs: tIS 1.5 ns, tIH 0.8 ns, plus the same skews
  uint64_t sd_setup_ps = 2000, sd_hold_ps = 1300;
  // USB bridge outputs change 1 to 7.15 ns after CLKOUT, plus 0.3 ns of flight
  uint64_t host_early_ps = 1300, host_late_ps = 7450;
};

struct BoardPins {
  BoardPins(Harness& harness, uint64_t seed) : h(harness), top(harness.top), random(seed) {}

  Harness& h;
  TopModel* top;
  Random random;
  PinFigures figures;

  // RGMII receive: the byte whose nibbles go out around the coming edges, and the next one
  struct RxPort {
    uint8_t current_d = 0, current_ctl = 0, next_d = 0, next_ctl = 0;
  };
  RxPort rx[4];

  // RGMII transmit, as seen at TXC, TXD and TX_CTL
  struct TxPort {
    bool txc = false, ctl = false;
    int txd = 0;
    uint64_t data_change_ps = 0, edge_ps = 0, rise_ps = 0, fall_ps = 0;
    bool edge_checked = false, en_rise = false, en_before = false;
    int speed = 0;   // as TXC shows it, 0 until its first whole period
    int low = 0;
    bool low_en = false;
    // 10 and 100 Mb/s nibble pairs
    bool have_nibble = false, nibble_er = false;
    int nibble = 0;
    uint64_t nibble_ps = 0;
    // measurements over checked edges
    uint64_t cycles = 0, cycles_at[3] = {};
    uint64_t min_setup_ps = UINT64_MAX, min_hold_ps = UINT64_MAX;
    double min_high = 1, max_high = 0;
    int speeds_seen = 0;   // bit 0 10, bit 1 100, bit 2 1000 Mb/s
  };
  TxPort tx[4];

  // SDRAM channel pins
  struct Channel {
    bool clk = false;
    uint64_t command = 0;
    uint32_t dq_out = 0, dq_enable = 0, bus = 0;
    uint64_t clk_rise_ps = 0, command_change_ps = 0, dq_change_ps = 0;
    uint64_t edges = 0, min_setup_ps = UINT64_MAX, min_hold_ps = UINT64_MAX;
  };
  Channel sd[2];

  // host bridge
  uint8_t host_d = 0, host_out = 0, host_enable = 0;
  bool rd_n = true, wr_n = true, oe_n = true;
  uint64_t host_rise_ps = 0;
  uint64_t host_changes = 0;
  uint64_t reads_counted = 0;

  // capture phase, from the PLL B outputs inside the top
  uint64_t sdram_rise_ps = 0, read_rise_ps = 0;
  double capture_phase = -1;

  void drive_rx(int port, int nibble, int ctl) {
    top->phy_rxd = static_cast<uint16_t>((top->phy_rxd & ~(0xFu << (4 * port))) | ((nibble & 15u) << (4 * port)));
    top->phy_rx_ctl = static_cast<uint8_t>((top->phy_rx_ctl & ~(1u << port)) | ((ctl & 1u) << port));
    h.sim->mark_inputs_changed();
  }

  // called after each RXC edge: the value for the next edge goes out half a window before it
  void rx_edge(int port, bool rising, uint64_t now, uint64_t next_edge) {
    RxPort& r = rx[port];
    if (rising) {
      r.current_d = r.next_d;
      r.current_ctl = r.next_ctl;
      h.phy_rx[port]->clock(now, r.next_d, r.next_ctl);
    }
    int nibble = rising ? r.current_d >> 4 : r.next_d & 15;
    int ctl = rising ? (r.current_ctl >> 1) & 1 : r.next_ctl & 1;
    h.sim->at(now + figures.rx_window_ps, [this, port]() { drive_rx(port, random.range(0, 15), random.range(0, 1)); });
    h.sim->at(next_edge - figures.rx_window_ps, [this, port, nibble, ctl]() { drive_rx(port, nibble, ctl); });
  }

  void reset_decoders() {
    for (auto& t : tx) {
      t.have_nibble = false;
      t.low_en = t.en_rise = t.en_before = false;
    }
  }

  // a TXC edge: check the clock and the data around it, then decode as the PHY does. The
  // speed is the one that the TXC period shows, because the MAC changes its transmit speed
  // only after it has measured a new receive clock.
  void tx_edge(int port, bool rising, uint64_t now) {
    TxPort& t = tx[port];
    uint64_t setup = now - t.data_change_ps;
    if (rising) {
      t.en_before = t.en_rise;
      t.en_rise = t.ctl;
      bool checked = t.en_rise || t.en_before;
      int measured = 0;
      double period = t.rise_ps ? static_cast<double>(now - t.rise_ps) : 0;
      for (int speed : {1000, 100, 10})
        if (std::abs(period - rx_period_ps(speed)) <= 0.005 * rx_period_ps(speed)) measured = speed;
      if (checked && t.rise_ps && t.fall_ps > t.rise_ps) {
        double high = static_cast<double>(t.fall_ps - t.rise_ps) / period;
        double least = measured == 1000 ? 0.45 : 0.40;
        if (!measured)
          fail("phy.txc", format("port %d TXC period %.0f ps in a frame, which is no RGMII speed", port, period));
        else if (t.en_before && t.en_rise && t.speed && measured != t.speed)
          fail("phy.txc", format("port %d TXC changed from %d to %d Mb/s inside a frame", port, t.speed, measured));
        else if (high < least || high > 1.0 - least)
          fail("phy.txc", format("port %d TXC high for %.1f%% of its period at %d Mb/s", port, 100 * high, measured));
        if (measured) {
          t.min_high = std::min(t.min_high, high);
          t.max_high = std::max(t.max_high, high);
          t.cycles++;
          t.cycles_at[measured == 10 ? 0 : measured == 100 ? 1 : 2]++;
          t.speeds_seen |= measured == 10 ? 1 : measured == 100 ? 2 : 4;
        }
      }
      if (measured) t.speed = measured;
      t.edge_checked = checked;
      t.rise_ps = now;
    } else {
      t.fall_ps = now;
    }
    if (t.edge_checked) {
      t.min_setup_ps = std::min(t.min_setup_ps, setup);
      if (setup < figures.tx_setup_ps)
        fail("phy.tx_setup", format("port %d TXD or TX_CTL changed %.2f ns before a TXC %s edge, the PHY needs %.2f ns", port, setup * 1e-3,
                                    rising ? "rising" : "falling", figures.tx_setup_ps * 1e-3));
    }
    t.edge_ps = now;

    // decode, except while the board reset cuts the frame on the line, as the tm_chip build does
    int speed = t.speed ? t.speed : h.rx_speed[port];
    if (!top->board_reset_n) {
      t.have_nibble = false;
      t.low_en = false;
      return;
    }
    if (speed == 1000) {
      if (rising) {
        t.low = t.txd;
        t.low_en = t.ctl;
      } else {
        h.phy_tx[port]->byte(static_cast<uint8_t>(t.low | (t.txd << 4)), t.low_en, t.low_en != t.ctl, t.rise_ps, 1000);
      }
      return;
    }
    if (rising) {
      t.low = t.txd;
      t.low_en = t.ctl;
      return;
    }
    bool er = t.low_en != t.ctl;
    if (t.low_en) {
      if (!t.have_nibble) {
        t.nibble = t.low;
        t.nibble_er = er;
        t.nibble_ps = t.rise_ps;
        t.have_nibble = true;
      } else {
        h.phy_tx[port]->byte(static_cast<uint8_t>(t.nibble | (t.low << 4)), true, t.nibble_er || er, t.nibble_ps, speed);
        t.have_nibble = false;
      }
    } else {
      if (t.have_nibble && h.phy_tx[port]->in_frame()) fail("phy.nibble", format("port %d frame ends on an odd nibble", port));
      t.have_nibble = false;
      h.phy_tx[port]->byte(0, false, false, t.rise_ps, speed);
    }
  }

  void observe_tx(uint64_t now) {
    for (int p = 0; p < 4; p++) {
      TxPort& t = tx[p];
      bool txc = (top->phy_txc >> p) & 1;
      int txd = (top->phy_txd >> (4 * p)) & 15;
      bool ctl = (top->phy_tx_ctl >> p) & 1;
      if (txc != t.txc) tx_edge(p, txc, now);
      if (txd != t.txd || ctl != t.ctl) {
        uint64_t hold = now - t.edge_ps;
        if (t.edge_checked) {
          t.min_hold_ps = std::min(t.min_hold_ps, hold);
          if (hold < figures.tx_hold_ps)
            fail("phy.tx_hold", format("port %d TXD or TX_CTL changed %.2f ns after a TXC edge, the PHY needs %.2f ns", p, hold * 1e-3, figures.tx_hold_ps * 1e-3));
        }
        t.data_change_ps = now;
        t.txd = txd;
        t.ctl = ctl;
      }
      t.txc = txc;
    }
  }

  // SDRAM: commands at the device's CLK edge, read data driven in the window of the budget
  void apply_bus(int c) {
    Channel& s = sd[c];
    uint32_t seen = (s.dq_out & s.dq_enable) | (s.bus & ~s.dq_enable);
    if (c == 0) top->sd0_dq = seen;
    else top->sd1_dq = seen;
    h.sim->mark_inputs_changed();
  }

  void observe_sdram(uint64_t now) {
    for (int c = 0; c < 2; c++) {
      Channel& s = sd[c];
      bool clk;
      uint64_t command;
      uint32_t dq_out, dq_enable;
      if (c == 0) {
        clk = top->sd0_clk;
        command = (static_cast<uint64_t>(top->sd0_cke) << 24) | (static_cast<uint64_t>(top->sd0_cs_n) << 23) | (static_cast<uint64_t>(top->sd0_ras_n) << 22) |
                  (static_cast<uint64_t>(top->sd0_cas_n) << 21) | (static_cast<uint64_t>(top->sd0_we_n) << 20) | (static_cast<uint64_t>(top->sd0_ba) << 18) |
                  (static_cast<uint64_t>(top->sd0_a) << 4) | top->sd0_dqm;
        dq_out = top->sd0_dq__out;
        dq_enable = top->sd0_dq__en;
      } else {
        clk = top->sd1_clk;
        command = (static_cast<uint64_t>(top->sd1_cke) << 24) | (static_cast<uint64_t>(top->sd1_cs_n) << 23) | (static_cast<uint64_t>(top->sd1_ras_n) << 22) |
                  (static_cast<uint64_t>(top->sd1_cas_n) << 21) | (static_cast<uint64_t>(top->sd1_we_n) << 20) | (static_cast<uint64_t>(top->sd1_ba) << 18) |
                  (static_cast<uint64_t>(top->sd1_a) << 4) | top->sd1_dqm;
        dq_out = top->sd1_dq__out;
        dq_enable = top->sd1_dq__en;
      }

      // The SDRAM models see no edge while board_reset_n is low. The controller's pin registers
      // take the reset at their next edge and the I/O registers copy them one edge later, so
      // the command already on its way would otherwise reach a device that has just been
      // power-cycled, and its power-up wait is counted from the release.
      bool rising = clk && !s.clk;
      if (rising && h.powered && s.clk_rise_ps && s.edges > 2 && now - s.clk_rise_ps != 8000)
        fail(format("sdram%d.clock", c), format("SDRAM clock period %.3f ns", (now - s.clk_rise_ps) * 1e-3));
      if (rising && h.powered && top->board_reset_n) {
        // the device samples what the pins held before this instant
        uint64_t setup = now - std::max(s.command_change_ps, s.dq_enable ? s.dq_change_ps : 0);
        s.min_setup_ps = std::min(s.min_setup_ps, setup);
        if (setup < figures.sd_setup_ps && s.edges > 2)
          fail(format("sdram%d.pins", c), format("command, address or DQ changed %.2f ns before the SDRAM clock edge, the part needs %.2f ns", setup * 1e-3,
                                                 figures.sd_setup_ps * 1e-3));
        if (s.dq_enable != 0 && s.dq_enable != 0xFFFFFFFFu)
          fail(format("sdram%d.dq", c), format("DQ driven on some pins only (enables 0x%08x)", s.dq_enable));
        SdramPins pins;
        pins.cke = (s.command >> 24) & 1;
        pins.cs_n = (s.command >> 23) & 1;
        pins.ras_n = (s.command >> 22) & 1;
        pins.cas_n = (s.command >> 21) & 1;
        pins.we_n = (s.command >> 20) & 1;
        pins.ba = (s.command >> 18) & 3;
        pins.a = (s.command >> 4) & 0xFFF;
        pins.dqm = s.command & 0xF;
        pins.dq = s.dq_out;
        pins.oe = s.dq_enable != 0;
        SdramModel& m = *h.sdram[c];
        uint64_t device_edge = now + static_cast<uint64_t>(m.clock_out_ns * 1000.0 + 0.5);
        m.clock_edge(pins, device_edge);
        s.edges++;

        uint32_t data;
        int dqm;
        if (m.output_beat(m.edge_index() + 1, data, dqm)) {
          uint64_t from = device_edge + static_cast<uint64_t>((m.timing.tac_ns + m.data_back_ns + m.capture_setup_ns) * 1000.0 + 0.5);
          uint64_t until = device_edge + static_cast<uint64_t>((m.timing.tck_ns + m.timing.toh_ns + m.data_back_ns - m.capture_hold_ns) * 1000.0 + 0.5);
          h.sim->at(from, [this, c, data, dqm]() {
            uint32_t value = random.u32();
            for (int lane = 0; lane < 4; lane++)
              if (!(dqm & (1 << lane))) value = (value & ~(0xFFu << (8 * lane))) | (data & (0xFFu << (8 * lane)));
            sd[c].bus = value;
            apply_bus(c);
          });
          h.sim->at(until, [this, c]() {
            sd[c].bus = random.u32();
            apply_bus(c);
          });
        }
      }
      if (rising) s.clk_rise_ps = now;
      s.clk = clk;

      if (command != s.command) {
        uint64_t hold = now - s.clk_rise_ps;
        if (h.powered && s.edges > 2) {
          s.min_hold_ps = std::min(s.min_hold_ps, hold);
          if (hold < figures.sd_hold_ps)
            fail(format("sdram%d.pins", c), format("command, address or DQM changed %.2f ns after the SDRAM clock edge, the part needs %.2f ns", hold * 1e-3,
                                                   figures.sd_hold_ps * 1e-3));
        }
        s.command = command;
        s.command_change_ps = now;
      }
      if (dq_enable != s.dq_enable || ((dq_out ^ s.dq_out) & dq_enable)) {
        uint64_t hold = now - s.clk_rise_ps;
        if (h.powered && s.edges > 2 && (s.dq_enable || dq_enable)) {
          s.min_hold_ps = std::min(s.min_hold_ps, hold);
          if (hold < figures.sd_hold_ps)
            fail(format("sdram%d.pins", c), format("DQ changed %.2f ns after the SDRAM clock edge, the part needs %.2f ns", hold * 1e-3, figures.sd_hold_ps * 1e-3));
        }
        s.dq_change_ps = now;
      }
      if (dq_enable != s.dq_enable || dq_out != s.dq_out) {
        s.dq_out = dq_out;
        s.dq_enable = dq_enable;
        apply_bus(c);
      }
    }
  }

  // host bridge: every FPGA output leaves an I/O register on usb_clk
  void observe_host(uint64_t now) {
    uint8_t enable = top->usb_d__en, out = top->usb_d__out;
    bool rd = top->usb_rd_n, wr = top->usb_wr_n, oe = top->usb_oe_n;
    bool changed = rd != rd_n || wr != wr_n || oe != oe_n || enable != host_enable || ((out ^ host_out) & enable);
    if (changed && top->board_reset_n && h.powered) {
      host_changes++;
      if (now != host_rise_ps)
        fail("host.pins", format("a bridge output changed %.2f ns after the usb_clk rising edge, not with it", (now - host_rise_ps) * 1e-3));
      if (enable != 0 && enable != 0xFF) fail("host.pins", format("D driven on some pins only (enables 0x%02x)", enable));
    }
    if (changed || out != host_out) {
      rd_n = rd;
      wr_n = wr;
      oe_n = oe;
      host_out = out;
      host_enable = enable;
      apply_host();
    }
  }

  void apply_host() {
    top->usb_d = static_cast<uint8_t>((host_out & host_enable) | (host_d & ~host_enable));
    h.sim->mark_inputs_changed();
  }

  HostPins host_pins() const { return HostPins{host_out, host_enable != 0, rd_n, wr_n, oe_n}; }

  void observe_clocks(uint64_t now) {
    auto* root = top->rootp;
    bool sdram = root->tm_fpga_top__DOT__clk_sdram, read = root->tm_fpga_top__DOT__clk_sdram_rd;
    if (sdram && !sdram_clk) sdram_rise_ps = now;
    if (read && !read_clk) read_rise_ps = now;
    if ((sdram && !sdram_clk) || (read && !read_clk))
      if (sdram_rise_ps && read_rise_ps) capture_phase = static_cast<double>((static_cast<int64_t>(read_rise_ps - sdram_rise_ps) % 8000 + 8000) % 8000);
    sdram_clk = sdram;
    read_clk = read;
  }
  bool sdram_clk = false, read_clk = false;

  void observe() {
    uint64_t now = h.sim->now();
    observe_clocks(now);
    observe_tx(now);
    observe_sdram(now);
    observe_host(now);
    bool mdio = top->phy_mdio__en ? top->phy_mdio__out : 1;
    if (top->phy_mdio != mdio) {
      top->phy_mdio = mdio;
      h.sim->mark_inputs_changed();
    }
  }

  void report() {
    for (int p = 0; p < 4; p++) {
      const TxPort& t = tx[p];
      if (!t.cycles) continue;
      std::printf("MEASURE port=%d txc_cycles_checked=%llu speeds=%s%s%s high_share=%.3f..%.3f min_setup_ns=%.2f min_hold_ns=%.2f\n", p,
                  static_cast<unsigned long long>(t.cycles), t.speeds_seen & 4 ? "1000," : "", t.speeds_seen & 2 ? "100," : "", t.speeds_seen & 1 ? "10," : "",
                  t.min_high, t.max_high, t.min_setup_ps * 1e-3, t.min_hold_ps * 1e-3);
    }
    for (int c = 0; c < 2; c++)
      std::printf("MEASURE sdram%d pin edges=%llu min_setup_ns=%.2f min_hold_ns=%.2f read_beats=%llu\n", c, static_cast<unsigned long long>(sd[c].edges),
                  sd[c].min_setup_ps * 1e-3, sd[c].min_hold_ps * 1e-3, static_cast<unsigned long long>(h.sdram[c]->read_beats));
    std::printf("MEASURE host bridge output changes=%llu, all on a usb_clk rising edge\n", static_cast<unsigned long long>(host_changes));
  }
};

void Harness::build(uint64_t seed, double phase_ps, double drift_ppm, double drift_period_us) {
  random = Random(seed * 7919 + 17);
  context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  context->randSeed(static_cast<int>(seed & 0x7FFFFFFF));
  context->fatalOnError(false);
  std::string mem_seed = format("+tm_mem_seed=%llu", static_cast<unsigned long long>(seed));
  const char* arguments[] = {"tm_board_tb", mem_seed.c_str()};
  context->commandArgs(2, arguments);
  top = new TopModel(context.get(), "top");
  sim = std::make_unique<Sim>(context.get(), top);
  pins = std::make_shared<BoardPins>(*this, seed * 401 + 3);
  BoardPins* board_pins = pins.get();

  top->board_reset_n = 0;
  top->usb_rxf_n = 1;
  top->usb_txe_n = 1;
  top->phy_mdio = 1;
  top->phy_rxd = 0;
  top->phy_rx_ctl = 0;
  top->sd0_dq = 0;
  top->sd1_dq = 0;
  top->usb_d = 0;

  for (int c = 0; c < 2; c++) {
    sdram[c] = std::make_unique<SdramModel>(c, seed * 31 + c);
    sdram[c]->trace = std::getenv("TB_SDRAM_TRACE") != nullptr;
  }
  for (int p = 0; p < 4; p++) {
    phy_rx[p] = std::make_unique<PhyReceive>(p, seed * 131 + p);
    phy_tx[p] = std::make_unique<PhyTransmit>(p);
    generator[p] = std::make_unique<Generator>(p, seed * 977 + p);
    generator[p]->classification = &board.classification;
  }
  host = std::make_unique<HostBridge>(seed * 13 + 5);

  // The build setting of the capture phase is a parameter of the top, so the harness can only
  // report where the PLL model put it.
  (void)phase_ps;
  capture_phase_ps = [this]() { return pins->capture_phase; };

  // 25 MHz oscillator
  sim->add_clock("clk_osc", 40000.0, random.range(0, 39999), [this](bool v) { top->clk_osc = v; });

  // USB bridge CLKOUT: transfers at the rising edge, new outputs within the bridge's window
  Clock& hc = sim->add_clock("usb_clk", 1.0e6 / 60.0, random.range(0, 16000), [this](bool v) { top->usb_clk = v; });
  hc.pre.push_back([this](bool rising) {
    if (rising && powered) host->sample(pins->host_pins());
  });
  hc.post.push_back([this](bool rising) {
    if (!rising) return;
    uint64_t now = sim->now();
    pins->host_rise_ps = now;
    uint8_t d;
    bool rxf, txe;
    host->drive(pins->host_pins(), d, rxf, txe);
    sim->at(now + pins->figures.host_early_ps, [this]() {
      pins->host_d = static_cast<uint8_t>(pins->random.u32());
      top->usb_rxf_n = pins->random.range(0, 1);
      top->usb_txe_n = pins->random.range(0, 1);
      pins->apply_host();
    });
    sim->at(now + pins->figures.host_late_ps, [this, d, rxf, txe]() {
      pins->host_d = d;
      top->usb_rxf_n = rxf;
      top->usb_txe_n = txe;
      pins->apply_host();
    });
  });

  // PHY receive clocks and data, centred on RXC
  for (int p = 0; p < 4; p++) {
    Clock& rx = sim->add_clock(format("clk_rx%d", p), 8000.0, random.range(0, 7999), [this, p](bool v) {
      top->phy_rxc = static_cast<uint8_t>((top->phy_rxc & ~(1u << p)) | (v ? 1u << p : 0));
    });
    rx.drifting = drift_ppm > 0;
    rx.drift_amplitude = drift_ppm * (0.5 + 0.5 * random.real());
    rx.drift_center = (drift_ppm - rx.drift_amplitude) * (random.chance(0.5) ? 1 : -1);
    rx.drift_period_ps = drift_period_us * 1e6 * (0.7 + 0.6 * random.real());
    rx.drift_phase = 2.0 * M_PI * random.real();
    Clock* clock = &rx;
    rx.post.push_back([this, p, clock](bool rising) { pins->rx_edge(p, rising, sim->now(), static_cast<uint64_t>(clock->next_ps)); });
  }
  sim->observers.push_back([board_pins]() { board_pins->observe(); });

  // the same model callbacks as the tm_chip build
  for (int p = 0; p < 4; p++) {
    phy_rx[p]->next_frame = [this, p](uint64_t now) { return generator[p]->next(now, rx_speed[p]); };
    phy_rx[p]->on_sent = [this, p](const FramePtr& f) {
      board.sent(f);
      if (f->kind == FrameKind::PAUSE) {
        Log::get().info("pause frame of %d quanta sent to port %d, %.3f to %.3f us", f->pause_quanta, p, f->start_ps * 1e-6, f->end_ps * 1e-6);
        double bt = bit_ps(rx_speed[p]);
        uint64_t reaction = static_cast<uint64_t>((rx_speed[p] == 1000 ? 1024.0 : 512.0) * bt);
        for (auto& w : dut_paused[p]) w.until_ps = std::min(w.until_ps, f->end_ps);
        if (f->pause_quanta) dut_paused[p].push_back({f->end_ps + reaction, f->end_ps + static_cast<uint64_t>(f->pause_quanta * 512.0 * bt)});
      }
      if (sim->now() >= window_start_ps && !window_end_ps) window_rx_bytes[p] += f->bytes.size();
    };
    phy_rx[p]->on_cut = [this](const FramePtr& f) { board.cut(f); };
    phy_tx[p]->on_frame = [this, p](TxFrame& t) {
      bool control = t.bytes.size() >= 14 && t.bytes[12] == 0x88 && t.bytes[13] == 0x08;
      Log::get().info("port %d transmits %zu bytes from %.3f us", p, t.bytes.size(), t.start_ps * 1e-6);
      if (!control)
        for (auto& w : dut_paused[p])
          if (t.start_ps >= w.from_ps && t.start_ps < w.until_ps)
            fail("dut.pause", format("port %d started a frame %.2f us into a received pause", p, (t.start_ps - w.from_ps) * 1e-6));
      if (!control && sim->now() >= window_start_ps && !window_end_ps) {
        window_tx_bytes[p] += t.bytes.size();
        window_tx_frames[p]++;
      }
      board.egress(t);
    };
  }
  board.on_dut_pause = [this](int port, int quanta, uint64_t end_ps) { phy_rx[port]->pause(quanta, end_ps); };
  board.on_delivered = [this](const FramePtr& f, const TxFrame& t) {
    if (on_delivered) on_delivered(f, t);
  };
}

// board_reset_n is held low for 2 us, and the PLL models lock within the first microsecond.
// arst_n is low from time 0 with no falling edge, so a flop on a PLL clock takes its
// asynchronous reset only at its first clock edge, while the device holds it in reset from
// the start. The RTL assertions therefore stay off until the release.
void Harness::power_on_reset(int pulses) {
  context->assertOn(false);
  top->board_reset_n = 1;
  top->eval();
  for (int pulse = 0; pulse < pulses; pulse++) {
    top->board_reset_n = 0;
    sim->mark_inputs_changed();
    sim->run_for(2000000);
    top->board_reset_n = 1;
    sim->mark_inputs_changed();
    if (pulse + 1 < pulses) sim->run_for(1000000);
  }
  context->assertOn(true);
  if (!top->rootp->tm_fpga_top__DOT__locked) fail("board.pll", "the PLLs have not locked 1 us after power-on");
  powered = true;
}

void Harness::board_reset(uint64_t hold_ps, bool host_first) {
  context->assertOn(false);
  top->board_reset_n = 0;
  sim->mark_inputs_changed();
  board.board_reset();
  pins->reset_decoders();
  for (int p = 0; p < 4; p++) {
    phy_tx[p]->reset_decoder();
    board.tolerate_bad_until_ps[p] = sim->now() + hold_ps + 2000000;
    dut_paused[p].clear();
  }
  host->flush();
  host->from_device.clear();
  if (host_first) host->to_device.insert(host->to_device.end(), {0x52, 0x00, 0x00});
  for (int c = 0; c < 2; c++) sdram[c]->power_cycle();
  sim->run_for(hold_ps);
  top->board_reset_n = 1;
  context->assertOn(true);
  sim->mark_inputs_changed();
  if (!host_first) return;
  if (!sim->run_until([&]() { return host->from_device.size() >= 5; }, host_timeout_ps)) {
    if (!Log::get().stopped()) fail("host.timeout", "no answer to the read that waited through the board reset");
    return;
  }
  std::vector<uint8_t> a(host->from_device.begin(), host->from_device.end());
  host->from_device.clear();
  uint32_t id = a[1] | (a[2] << 8) | (a[3] << 16) | (static_cast<uint32_t>(a[4]) << 24);
  if (a.size() != 5 || a[0] != 0x72 || id != 0x434D544D)
    fail("host.answer", format("the read that waited through the board reset was answered %zu bytes, 0x%02x, ID 0x%08x", a.size(), a[0], id));
  else
    Log::get().info("the read that waited through the board reset was answered at %.3f us", sim->now() * 1e-6);
}

void board_report(Harness& h) {
  if (h.pins) h.pins->report();
}

// checks that only the board build can make
bool board_action(Harness& h, const Statement& st) {
  BoardPins& pins = *h.pins;
  if (st.keyword == "expect_txc") {
    // TXC cycles checked inside frames at the pins since the start, at one speed
    int port = static_cast<int>(st.integer("port", 0));
    int speed = static_cast<int>(st.integer("speed", 1000));
    uint64_t cycles = pins.tx[port].cycles_at[speed == 10 ? 0 : speed == 100 ? 1 : 2];
    std::printf("MEASURE port=%d txc_cycles_checked_at_%d=%llu\n", port, speed, static_cast<unsigned long long>(cycles));
    if (cycles < static_cast<uint64_t>(st.integer("min_cycles", 1)))
      fail("phy.txc", format("port %d: %llu TXC cycles at %d Mb/s checked in frames, expected at least %lld", port, static_cast<unsigned long long>(cycles), speed,
                             st.integer("min_cycles", 1)));
    return true;
  }
  if (st.keyword == "expect_reads") {
    // read words at the pins of both channels since the last expect_reads
    uint64_t words = h.sdram[0]->read_beats + h.sdram[1]->read_beats;
    uint64_t since = words - pins.reads_counted;
    pins.reads_counted = words;
    std::printf("MEASURE sdram read words at the pins since the last count: %llu\n", static_cast<unsigned long long>(since));
    if (since < static_cast<uint64_t>(st.integer("min", 1)))
      fail("sdram.reads", format("%llu read words at the pins, expected at least %lld", static_cast<unsigned long long>(since), st.integer("min", 1)));
    return true;
  }
  return false;
}

}  // namespace tb
