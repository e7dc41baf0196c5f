// Board around tm_chip: clocks, models and register access
#include "harness.h"

#include <algorithm>

#include "top_model.h"
#include "verilated.h"
#ifdef TB_INTERNAL
#include "Vtm_chip___024root.h"
#endif

namespace tb {

// traffic

void Generator::start(const TrafficSpec& s, uint64_t now_ps) {
  spec = s;
  active = true;
  made = 0;
  turn = 0;
  next_due_ps = static_cast<double>(std::max(now_ps, s.start_ps));
}

FramePtr Generator::make(int queue, int length, FrameKind kind, bool plain) {
  auto f = std::make_shared<Frame>();
  f->in_port = port;
  f->sequence = sequence++;
  f->key = (static_cast<uint64_t>(port) << 32) | f->sequence;
  f->kind = kind;
  const Classification& c = *classification;
  int egress = queue >> 3, cls = queue & 7;

  // a destination that reaches the egress port
  std::vector<uint64_t> addresses;
  for (auto& e : c.table)
    if (e.valid && e.port == egress) addresses.push_back(e.mac);
  bool miss_reaches = c.default_port[port] == egress;
  uint64_t da;
  if (!addresses.empty() && !(miss_reaches && random.chance(0.25))) {
    da = addresses[random.range(0, static_cast<int>(addresses.size()) - 1)];
  } else if (miss_reaches) {
    do da = 0x02AB00000000ull | random.u32();
    while (c.hit(da));
  } else {
    fail("tb.generator", format("port %d cannot reach queue %d with the programmed table", port, queue));
    return nullptr;
  }

  // a class: VLAN priority, DSCP of IPv4 or IPv6, or the port's default class
  std::vector<int> pcps, dscps;
  for (int p = 0; p < 8; p++)
    if (c.pcp_class[p] == cls) pcps.push_back(p);
  for (int d = 0; d < 64; d++)
    if (c.dscp_class[d] == cls) dscps.push_back(d);
  bool by_default = c.default_class[port] == cls;
  if (plain && (!by_default || length > 1518)) {
    fail("tb.generator", format("a plain frame of %d bytes from port %d cannot reach class %d", length, port, cls));
    return nullptr;
  }
  bool tagged = !plain && !pcps.empty() && (random.chance(spec.vlan) || (dscps.empty() && !by_default));
  if (kind == FrameKind::GOOD && length > 1518) tagged = !pcps.empty();
  if (!tagged && dscps.empty() && !by_default) {
    fail("tb.generator", format("no VLAN priority or DSCP gives class %d", cls));
    return nullptr;
  }
  bool ip = !plain && !tagged && !dscps.empty() && !(by_default && random.chance(0.2));
  bool ipv6 = ip && random.chance(0.25);

  if (kind == FrameKind::RUNT) length = random.range(40, 63);
  if (kind == FrameKind::OVERSIZE) length = (tagged ? 1522 : 1518) + random.range(1, 8);

  std::vector<uint8_t>& b = f->bytes;
  b.assign(12, 0);
  put_mac(b.data(), da);
  b[6] = 0x02;
  b[7] = static_cast<uint8_t>(port);
  for (int i = 0; i < 4; i++) b[8 + i] = static_cast<uint8_t>(f->sequence >> (24 - 8 * i));
  if (tagged) {
    int pcp = pcps[random.range(0, static_cast<int>(pcps.size()) - 1)];
    int tci = (pcp << 13) | random.range(1, 4094);
    b.insert(b.end(), {0x81, 0x00, static_cast<uint8_t>(tci >> 8), static_cast<uint8_t>(tci)});
  }
  if (ipv6) {
    int dscp = dscps[random.range(0, static_cast<int>(dscps.size()) - 1)];
    int traffic_class = (dscp << 2) | random.range(0, 3);
    b.insert(b.end(), {0x86, 0xDD, static_cast<uint8_t>(0x60 | (traffic_class >> 4)), static_cast<uint8_t>((traffic_class & 15) << 4)});
  } else if (ip || tagged) {
    int dscp = ip ? dscps[random.range(0, static_cast<int>(dscps.size()) - 1)] : random.range(0, 63);
    int total = length - 4 - static_cast<int>(b.size()) - 2;
    b.insert(b.end(), {0x08, 0x00, 0x45, static_cast<uint8_t>((dscp << 2) | random.range(0, 3)), static_cast<uint8_t>(total >> 8), static_cast<uint8_t>(total)});
  } else {
    b.insert(b.end(), {0x88, 0xB5});
  }
  while (static_cast<int>(b.size()) < length - 4) b.push_back(static_cast<uint8_t>(random.u32()));
  b.resize(length - 4);
  uint32_t fcs = crc32(b.data(), b.size());
  if (kind == FrameKind::BAD_FCS) fcs ^= 1u << random.range(0, 31);
  for (int i = 0; i < 4; i++) b.push_back(static_cast<uint8_t>(fcs >> (8 * i)));

  if (kind == FrameKind::GOOD) {
    f->queue = c.classify(b, port);
    if (f->queue != queue) fail("tb.classify", format("frame built for queue %d classifies to %d", queue, f->queue));
  }
  return f;
}

FramePtr Generator::next(uint64_t now_ps, int speed) {
  if (!active || finished() || static_cast<double>(now_ps) < next_due_ps) return nullptr;
  int length;
  if (!spec.sizes.empty()) length = spec.sizes[random.range(0, static_cast<int>(spec.sizes.size()) - 1)];
  else if (spec.top_share > 0 && random.chance(spec.top_share)) length = spec.size_max;
  else length = random.range(spec.size_min, spec.size_max);
  int queue;
  if (spec.queues_in_turn) queue = spec.queues[turn++ % spec.queues.size()];
  else queue = spec.queues[random.range(0, static_cast<int>(spec.queues.size()) - 1)];

  FrameKind kind = FrameKind::GOOD;
  double draw = random.real();
  if ((draw -= spec.bad_fcs) < 0) kind = FrameKind::BAD_FCS;
  else if ((draw -= spec.runt) < 0) kind = FrameKind::RUNT;
  else if ((draw -= spec.oversize) < 0) kind = FrameKind::OVERSIZE;
  else if ((draw -= spec.rx_error) < 0) kind = FrameKind::RX_ERROR;

  FramePtr f = make(queue, length, kind);
  if (!f) {
    active = false;
    return nullptr;
  }
  made++;
  int wire = static_cast<int>(f->bytes.size());
  double interval = 0;
  if (spec.rate_mbps > 0) interval = wire * 8.0 * 1e6 / spec.rate_mbps;
  else if (spec.load > 0) interval = (wire + 20) * 8.0 * bit_ps(speed) / spec.load;
  next_due_ps = std::max(next_due_ps + interval, static_cast<double>(now_ps) - 4 * interval);
  return f;
}

// board

Harness::Harness(const Options& o) : options(o) {}

Harness::~Harness() {
  if (top) {
    top->final();
    delete top;
  }
}

// the board-top testbench has its own pin-level versions of these three
#ifndef TB_BOARD
void Harness::build(uint64_t seed, double phase_ps, double drift_ppm, double drift_period_us) {
  random = Random(seed * 7919 + 17);
  context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  context->randSeed(static_cast<int>(seed & 0x7FFFFFFF));
  context->fatalOnError(false);

  // the memory wrappers seed their random initial contents from this plusarg
  std::string mem_seed = format("+tm_mem_seed=%llu", static_cast<unsigned long long>(seed));
  const char* arguments[] = {"tm_tb", mem_seed.c_str()};
  context->commandArgs(2, arguments);
  top = new Vtm_chip(context.get(), "top");
  sim = std::make_unique<Sim>(context.get(), top);

  top->arst_n = 0;
  top->usb_rxf_n = 1;
  top->usb_txe_n = 1;
  top->mdio_in = 1;
  top->rgmii_rxd = 0;
  top->rgmii_rx_ctl = 0;
  top->sd_dq_in = 0;
  top->usb_d_in = 0;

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

  auto sdram_pins = [this](int c) {
    SdramPins p;
    p.cke = (top->sd_cke >> c) & 1;
    p.cs_n = (top->sd_cs_n >> c) & 1;
    p.ras_n = (top->sd_ras_n >> c) & 1;
    p.cas_n = (top->sd_cas_n >> c) & 1;
    p.we_n = (top->sd_we_n >> c) & 1;
    p.ba = (top->sd_ba >> (2 * c)) & 3;
    p.a = (top->sd_a >> (12 * c)) & 0xFFF;
    p.dqm = (top->sd_dqm >> (4 * c)) & 0xF;
    p.dq = static_cast<uint32_t>(top->sd_dq_out >> (32 * c));
    p.oe = (top->sd_dq_oe >> c) & 1;
    return p;
  };

  // clocks, SDRAM first so that its edge is processed before a capture at the same instant
  double sdram_offset = 3000.0 + random.range(0, 4000);
  Clock& sd = sim->add_clock("clk_sdram", 8000.0, sdram_offset, [this](bool v) { top->clk_sdram = v; });
  sd.pre.push_back([this, sdram_pins](bool rising) {
    if (rising || !powered) return;
    for (int c = 0; c < 2; c++) sdram[c]->clock_edge(sdram_pins(c), sim->now());
  });
  Clock& rd = sim->add_clock("clk_sdram_rd", 8000.0, sdram_offset + phase_ps, [this](bool v) { top->clk_sdram_rd = v; });
  rd.pre.push_back([this, sdram_pins](bool rising) {
    if (!rising) return;
    uint64_t value = 0;
    for (int c = 0; c < 2; c++) value |= static_cast<uint64_t>(sdram[c]->capture(sim->now(), sdram_pins(c))) << (32 * c);
    top->sd_dq_in = value;
  });

#ifdef TB_INTERNAL
  internal = true;
#endif
  Clock& core = sim->add_clock("clk_core", 20000.0, random.range(0, 19999), [this](bool v) { top->clk_core = v; });
  // the PLL moves clk_sdram_rd by one step per sdram_phase_step pulse
  core.pre.push_back([this](bool rising) {
    if (!rising || !powered || !top->sdram_phase_step) return;
    double step = top->sdram_phase_dir ? phase_step_ps : -phase_step_ps;
    sim->shift_clock(sim->clock("clk_sdram_rd"), step);
    phase_offset_ps += step;
  });
  core.post.push_back([this](bool rising) {
    if (!rising) return;
    core_cycles++;
#ifdef TB_INTERNAL
    // classifier: cycles from one enqueue to the next while some port had a frame waiting
    // throughout, which is the classifier's own cost per frame when it is the bottleneck
    // scheduler handshakes: the class granted and its pkt_len, as the charge takes it
    uint32_t deq_valid = top->rootp->tm_chip__DOT__deq_valid, deq_ready = top->rootp->tm_chip__DOT__deq_ready;
    if (deq_valid & deq_ready)
      for (int port = 0; port < 4; port++) {
        if (!((deq_valid & deq_ready) >> port & 1)) continue;
        int cls = static_cast<int>(top->rootp->tm_chip__DOT__deq_cls >> (3 * port)) & 7;
        int bit = (port * 8 + cls) * 11;
        const auto& lengths = top->rootp->tm_chip__DOT__pkt_len;
        uint64_t pair = lengths[bit / 32] | (bit / 32 + 1 < 11 ? static_cast<uint64_t>(lengths[bit / 32 + 1]) << 32 : 0);
        int length = static_cast<int>(pair >> (bit % 32)) & 0x7FF;
        board.shaping_grants.frame(port * 8 + cls, sim->now(), static_cast<size_t>(length));
        grant_ps[port * 8 + cls].push_back(sim->now());
      }

    bool waiting = top->rootp->tm_chip__DOT__rx_valid != 0;
    bool enqueue = top->rootp->tm_chip__DOT__enq_valid;
    enqueued += enqueue;
    if (enqueue) {
      enqueue_log.push_back({sim->now(), static_cast<int>(top->rootp->tm_chip__DOT__u_host__DOT__enq_qid & 31)});
      if (enqueue_log.size() > 4096) enqueue_log.erase(enqueue_log.begin(), enqueue_log.begin() + 2048);
    }
    backlogged &= waiting;
    if (enqueue) {
      if (backlogged && last_enqueue_cycle) {
        backlog_cycles += core_cycles - last_enqueue_cycle;
        backlog_frames++;
      }
      last_enqueue_cycle = core_cycles;
      backlogged = waiting;
    }
    auto* root = top->rootp;
    const uint8_t channel_up[2] = {root->tm_chip__DOT__g_sdram__BRA__0__KET____DOT__u_sdram__DOT__ch_up,
                                   root->tm_chip__DOT__g_sdram__BRA__1__KET____DOT__u_sdram__DOT__ch_up};
    const uint8_t write_valid[2] = {root->tm_chip__DOT__g_sdram__BRA__0__KET____DOT__u_sdram__DOT__wr_valid,
                                    root->tm_chip__DOT__g_sdram__BRA__1__KET____DOT__u_sdram__DOT__wr_valid};
    const uint8_t write_ready[2] = {root->tm_chip__DOT__g_sdram__BRA__0__KET____DOT__u_sdram__DOT__wr_ready,
                                    root->tm_chip__DOT__g_sdram__BRA__1__KET____DOT__u_sdram__DOT__wr_ready};
    const uint8_t read_valid[2] = {root->tm_chip__DOT__g_sdram__BRA__0__KET____DOT__u_sdram__DOT__rd_valid,
                                   root->tm_chip__DOT__g_sdram__BRA__1__KET____DOT__u_sdram__DOT__rd_valid};
    const uint8_t read_ready[2] = {root->tm_chip__DOT__g_sdram__BRA__0__KET____DOT__u_sdram__DOT__rd_ready,
                                   root->tm_chip__DOT__g_sdram__BRA__1__KET____DOT__u_sdram__DOT__rd_ready};

    // a holding register is full while its ready is low with the channel up
    const uint8_t slot_full[2] = {static_cast<uint8_t>(((~write_ready[0] | ~read_ready[0]) & 3) != 0),
                                  static_cast<uint8_t>(((~write_ready[1] | ~read_ready[1]) & 3) != 0)};

    // requests at each controller's own port, before and in the first cycle after ch_up rises
    for (int c = 0; c < 2; c++) {
      bool up = channel_up[c] & 1;
      bool pending = (write_valid[c] | read_valid[c]) & 3;
      bool taken = ((write_valid[c] & write_ready[c]) | (read_valid[c] & read_ready[c])) & 3;
      request_waiting[c] = ((write_valid[c] & ~write_ready[c]) | (read_valid[c] & ~read_ready[c])) & 3;
      // A request in the controller's holding register waits there too, and is lost and sent
      // again by its requester when the channel stops, so it meets the port after the stop.
      waiting_cycles[c] = (request_waiting[c] || (slot_full[c] && up)) ? waiting_cycles[c] + 1 : 0;
      if (!up) {
        if (channel_was_up[c]) pending_when_down[c] = false;
        pending_when_down[c] |= pending;
        pending_last_down[c] = pending;
      }
      if (up && !channel_was_up[c]) {
        channel_rises[c]++;
        cycles_since_up[c] = 0;
        first_access_delay[c] = -1;
        valid_at_rise[c] = pending;
        taken_at_rise[c] = taken;
      }
      if (up && first_access_delay[c] < 0) {
        if (taken) first_access_delay[c] = cycles_since_up[c];
        cycles_since_up[c]++;
      }
      channel_was_up[c] = up;
    }

    // transmit paths of the four MACs
    const uint8_t transmit_run[4] = {root->tm_chip__DOT__g_mac__BRA__0__KET____DOT__u_mac__DOT__rst_txw_n,
                                     root->tm_chip__DOT__g_mac__BRA__1__KET____DOT__u_mac__DOT__rst_txw_n,
                                     root->tm_chip__DOT__g_mac__BRA__2__KET____DOT__u_mac__DOT__rst_txw_n,
                                     root->tm_chip__DOT__g_mac__BRA__3__KET____DOT__u_mac__DOT__rst_txw_n};
    const uint8_t transmit_valid[4] = {root->tm_chip__DOT__g_mac__BRA__0__KET____DOT__u_mac__DOT__tx_valid,
                                       root->tm_chip__DOT__g_mac__BRA__1__KET____DOT__u_mac__DOT__tx_valid,
                                       root->tm_chip__DOT__g_mac__BRA__2__KET____DOT__u_mac__DOT__tx_valid,
                                       root->tm_chip__DOT__g_mac__BRA__3__KET____DOT__u_mac__DOT__tx_valid};
    const uint8_t transmit_ready[4] = {root->tm_chip__DOT__g_mac__BRA__0__KET____DOT__u_mac__DOT__tx_ready,
                                       root->tm_chip__DOT__g_mac__BRA__1__KET____DOT__u_mac__DOT__tx_ready,
                                       root->tm_chip__DOT__g_mac__BRA__2__KET____DOT__u_mac__DOT__tx_ready,
                                       root->tm_chip__DOT__g_mac__BRA__3__KET____DOT__u_mac__DOT__tx_ready};
    bool transmit_running = transmit_run[0] && transmit_run[1] && transmit_run[2] && transmit_run[3];
    if (transmit_running && !transmit_was_running && powered) {
      transmit_releases++;
      transmit_valid_at_release = transmit_taken_at_release = 0;
      for (int p = 0; p < 4; p++) {
        transmit_valid_at_release += transmit_valid[p] & 1;
        transmit_taken_at_release += transmit_valid[p] & transmit_ready[p] & 1;
      }
    }
    if (!transmit_running && transmit_was_running && powered) {
      transmit_resets++;
      transmit_reset_ps = sim->now();
    }
    transmit_was_running = transmit_running;

    // STATUS sources as the host block sees them
    uint32_t status = (root->tm_chip__DOT__u_host__DOT__desc_ready & 1) | ((root->tm_chip__DOT__u_host__DOT__ch_up & 3u) << 1) |
                      ((root->tm_chip__DOT__u_host__DOT__link_ok & 15u) << 4) | ((root->tm_chip__DOT__u_host__DOT__sdram_rd_held & 3u) << 8);
    uint64_t request = root->tm_chip__DOT__u_host__DOT__u_regs__DOT__rb_req;
    if (((request >> 45) & 1) && !((request >> 44) & 1) && ((request >> 32) & 0xFFF) == 0x010)
      status_accesses.push_back({{status_source[0], status_source[1]}, {status_source[1], status_source[2]}});
    for (int d = 3; d > 0; d--) status_source[d] = status_source[d - 1];
    status_source[0] = status;

    // Counter strobes as they reach the host block. A clear-all whose write reaches the counter
    // unit in cycle k keeps every strobe from cycle k - 1 on, and one in cycle k - 2 may fall
    // either side, because the stated cut counts from the access and the cycle of the access
    // inside the host block is not visible at the pins.
    uint64_t event_bits = root->tm_chip__DOT__u_host__DOT__events;
    bool strobe[128] = {};
    for (int e = 0; e < 64; e++) strobe[e] = (event_bits >> e) & 1;
    if (root->tm_chip__DOT__u_host__DOT__enq_valid) strobe[64 + (root->tm_chip__DOT__u_host__DOT__enq_qid & 31)] = true;
    for (int side = 0; side < 2; side++)
      if ((root->tm_chip__DOT__u_host__DOT__deq_valid >> side) & 1) strobe[96 + ((root->tm_chip__DOT__u_host__DOT__deq_qid >> (5 * side)) & 31)] = true;
    uint64_t access = root->tm_chip__DOT__u_host__DOT__u_count__DOT__rb_req;
    bool clear_write = ((access >> 45) & 1) && ((access >> 44) & 1) && ((access >> 32) & 0xFFF) == 0x200 && ((access >> 1) & 1);
    if (clear_write && powered) {
      clear_runs++;
      cycles_since_clear = 0;
      for (int i = 0; i < 128; i++) {
        clear_counted[i] = clear_near[i] = strobe_history[0][i];
        clear_edge[i] = strobe_history[1][i];
      }
    }
    for (int i = 0; i < 128; i++) {
      clear_counted[i] += strobe[i];
      if (cycles_since_clear <= 74) clear_near[i] += strobe[i];
      strobe_history[1][i] = strobe_history[0][i];
      strobe_history[0][i] = strobe[i];
    }
    cycles_since_clear++;
#endif
  });

  Clock& tx = sim->add_clock("clk_tx", 8000.0, random.range(0, 7999), [this](bool v) { top->clk_tx = v; });
  tx.pre.push_back([this](bool rising) {
    if (!rising || !top->arst_n || !powered) return;
    for (int p = 0; p < 4; p++)
      phy_tx[p]->clock(sim->now(), static_cast<uint8_t>(top->rgmii_txd >> (8 * p)), (top->rgmii_tx_ctl >> (2 * p)) & 3,
                       (top->rgmii_txc_pattern >> (2 * p)) & 3, (top->rgmii_tx_gigabit >> p) & 1);
  });

  Clock& hc = sim->add_clock("clk_host", 1.0e6 / 60.0, random.range(0, 16000), [this](bool v) { top->clk_host = v; });
  auto host_pins = [this]() {
    return HostPins{top->usb_d_out, static_cast<bool>(top->usb_d_oe), static_cast<bool>(top->usb_rd_n), static_cast<bool>(top->usb_wr_n), static_cast<bool>(top->usb_oe_n)};
  };
  hc.pre.push_back([this, host_pins](bool rising) {
    if (rising && top->arst_n && powered) host->sample(host_pins());
#ifdef TB_INTERNAL
    // the bridge pins stay idle while the host domain is in reset
    host_in_reset = !top->rootp->tm_chip__DOT__u_host__DOT__rst_host_n;
    if (rising && powered && host_in_reset) {
      host_reset_cycles++;
      HostPins pins = host_pins();
      if (!pins.rd_n || !pins.wr_n || !pins.oe_n || pins.d_oe)
        fail("host.reset", format("bridge pins active during the host reset (RD# %d, WR# %d, OE# %d, D enable %d)", pins.rd_n, pins.wr_n, pins.oe_n, pins.d_oe));
    }
#endif
  });
  hc.post.push_back([this, host_pins](bool rising) {
    if (!rising) return;
    uint8_t d;
    bool rxf, txe;
    host->drive(host_pins(), d, rxf, txe);
    top->usb_d_in = d;
    top->usb_rxf_n = rxf;
    top->usb_txe_n = txe;
    top->mdio_in = top->mdio_oe ? top->mdio_out : 1;
    sim->mark_inputs_changed();
  });

  for (int p = 0; p < 4; p++) {
    Clock& rx = sim->add_clock(format("clk_rx%d", p), 8000.0, random.range(0, 7999), [this, p](bool v) {
      top->clk_rx = static_cast<uint8_t>((top->clk_rx & ~(1u << p)) | (v ? 1u << p : 0));
    });
    rx.drifting = drift_ppm > 0;
    rx.drift_amplitude = drift_ppm * (0.5 + 0.5 * random.real());
    rx.drift_center = (drift_ppm - rx.drift_amplitude) * (random.chance(0.5) ? 1 : -1);
    rx.drift_period_ps = drift_period_us * 1e6 * (0.7 + 0.6 * random.real());
    rx.drift_phase = 2.0 * M_PI * random.real();
    rx.post.push_back([this, p](bool rising) {
      if (!rising) return;
#ifdef TB_INTERNAL
      // the front end leaves reset: a frame waiting for this moment starts in the next cycle
      auto* root = top->rootp;
      const uint8_t fe_reset_n[4] = {root->tm_chip__DOT__g_mac__BRA__0__KET____DOT__u_mac__DOT__u_rx__DOT__rst_n,
                                     root->tm_chip__DOT__g_mac__BRA__1__KET____DOT__u_mac__DOT__u_rx__DOT__rst_n,
                                     root->tm_chip__DOT__g_mac__BRA__2__KET____DOT__u_mac__DOT__u_rx__DOT__rst_n,
                                     root->tm_chip__DOT__g_mac__BRA__3__KET____DOT__u_mac__DOT__u_rx__DOT__rst_n};
      const uint8_t fe_hold[4] = {root->tm_chip__DOT__g_mac__BRA__0__KET____DOT__u_mac__DOT__u_rx__DOT__hold,
                                  root->tm_chip__DOT__g_mac__BRA__1__KET____DOT__u_mac__DOT__u_rx__DOT__hold,
                                  root->tm_chip__DOT__g_mac__BRA__2__KET____DOT__u_mac__DOT__u_rx__DOT__hold,
                                  root->tm_chip__DOT__g_mac__BRA__3__KET____DOT__u_mac__DOT__u_rx__DOT__hold};
      bool running = fe_reset_n[p] && !fe_hold[p];
      if (running && !front_end_running[p] && powered) {
        front_end_releases[p]++;
        front_end_release_ps[p] = sim->now();
        if (first_cycle_frame[p]) {
          if (phy_rx[p]->current) fail("tb.first_cycle", format("port %d is still sending a frame when its front end leaves reset", p));
          board.close_rx_out(p, sim->now() - 1);
          phy_rx[p]->urgent.push_front(first_cycle_frame[p]);
          phy_rx[p]->start_now();
          first_cycle_frame_ps[p] = sim->now();
          first_cycle_frame[p] = nullptr;
        }
      }
      front_end_running[p] = running;
#endif
      uint8_t d, ctl;
      phy_rx[p]->clock(sim->now(), d, ctl);
      top->rgmii_rxd = (top->rgmii_rxd & ~(0xFFu << (8 * p))) | (static_cast<uint32_t>(d) << (8 * p));
      top->rgmii_rx_ctl = static_cast<uint8_t>((top->rgmii_rx_ctl & ~(3u << (2 * p))) | (ctl << (2 * p)));
      sim->mark_inputs_changed();
    });

    phy_rx[p]->next_frame = [this, p](uint64_t now) { return generator[p]->next(now, rx_speed[p]); };
    phy_rx[p]->on_sent = [this, p](const FramePtr& f) {
      board.sent(f);
      if (f->kind == FrameKind::PAUSE) {
        Log::get().info("pause frame of %d quanta sent to port %d, %.3f to %.3f us", f->pause_quanta, p, f->start_ps * 1e-6, f->end_ps * 1e-6);
        // a new pause frame, XON included, replaces the timer of the one before
        double bt = bit_ps(rx_speed[p]);
        uint64_t reaction = static_cast<uint64_t>((rx_speed[p] == 1000 ? 1024.0 : 512.0) * bt);
        for (auto& w : dut_paused[p]) w.until_ps = std::min(w.until_ps, f->end_ps);
        if (f->pause_quanta) {
          dut_paused[p].push_back({f->end_ps + reaction, f->end_ps + static_cast<uint64_t>(f->pause_quanta * 512.0 * bt)});
          board.shaping.block(p, f->start_ps, dut_paused[p].back().until_ps);
        }
      }
      if (sim->now() >= window_start_ps && !window_end_ps && f->kind == FrameKind::GOOD && f->queue >= 0) window_rx_bytes[p] += f->bytes.size();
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
    if (sim->now() >= window_start_ps && !window_end_ps && f->queue >= 0 && f->queue < 32) window_queue_bytes[f->queue] += t.bytes.size();
    if (f->queue >= 0 && f->queue < 32 && !grant_ps[f->queue].empty()) {
      // a queue's packets leave in the order of its grants
      uint64_t granted = grant_ps[f->queue].front();
      grant_ps[f->queue].pop_front();
      int port = f->queue / 8;
      double delay = (static_cast<double>(t.start_ps) - static_cast<double>(granted)) * 1e-6;
      grant_delay_min_us[port] = std::min(grant_delay_min_us[port], delay);
      grant_delay_max_us[port] = std::max(grant_delay_max_us[port], delay);
    }
    if (on_delivered) on_delivered(f, t);
  };
}

// Power-on holds arst_n low for 1 us, once by default. The RTL assertions are gated by their
// resets and come on 100 ns into the pulse. A reset synchronizer whose random initial state
// already drives its output low gives the flops behind it no edge, so they keep their random
// values until the first clock edges under reset, and an assertion or unique case checked
// before then fires on them. A case may ask for two pulses 1 us apart, with the models and
// assertions off until the second release. 1 us is two cycles of the slowest RXC.
void Harness::power_on_reset(int pulses) {
  context->assertOn(false);
  top->arst_n = 1;
  top->eval();
  for (int pulse = 0; pulse < pulses; pulse++) {
    top->arst_n = 0;
    top->eval();
    sim->run_for(100000);
    if (pulses == 1) context->assertOn(true);
    sim->run_for(900000);
    top->arst_n = 1;
    top->eval();
    if (pulse + 1 < pulses) sim->run_for(1000000);
  }
  context->assertOn(true);
  sim->mark_inputs_changed();
  powered = true;
}

// With host_first a read of ID waits at the bridge (RXF# low) through the reset and its
// release, and must be answered once the chip is out of reset.
void Harness::board_reset(uint64_t hold_ps, bool host_first) {
  context->assertOn(false);
  top->arst_n = 0;
  top->eval();
  board.board_reset();
  board.shaping.board_reset(sim->now(), sim->now() + hold_ps);
  board.shaping_grants.board_reset(sim->now(), sim->now() + hold_ps);
  for (auto& g : grant_ps) g.clear();
  for (int p = 0; p < 4; p++) {
    phy_tx[p]->reset_decoder();
    board.tolerate_bad_until_ps[p] = sim->now() + hold_ps + 2000000;
    dut_paused[p].clear();
  }
  host->flush();
  host->from_device.clear();
  for (int c = 0; c < 2; c++) sdram[c]->power_cycle();
  if (host_first) host->to_device.insert(host->to_device.end(), {0x52, 0x00, 0x00});
  sim->run_for(hold_ps);
  top->arst_n = 1;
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
#endif

bool Harness::wait(uint64_t ps) {
  uint64_t end = sim->now() + ps;
  if (end > time_limit_ps) {
    sim->run_for(time_limit_ps > sim->now() ? time_limit_ps - sim->now() : 0);
    fail("tb.time_limit", format("case needs more than its limit of %.0f us", time_limit_ps * 1e-6));
    return false;
  }
  sim->run_for(ps);
  return true;
}

bool Harness::wait_until(const std::function<bool()>& done, uint64_t timeout_ps, const char* what) {
  uint64_t limit = std::min(timeout_ps, time_limit_ps > sim->now() ? time_limit_ps - sim->now() : 0);
  if (sim->run_until(done, limit)) return true;
  if (Log::get().stopped()) return false;
  fail("tb.timeout", format("%s not reached within %.0f us", what, limit * 1e-6));
  return false;
}

bool Harness::traffic_done() const {
  for (int p = 0; p < 4; p++) {
    if (generator[p]->active && !generator[p]->finished()) return false;
    if (phy_rx[p]->current || !phy_rx[p]->urgent.empty()) return false;
  }
  return true;
}

// receive clocks

static double rx_period_ps(int speed) { return speed == 1000 ? 8000.0 : speed == 100 ? 40000.0 : 400000.0; }

void Harness::set_rx_speed(int port, int speed) {
  rx_speed[port] = speed;
  phy_rx[port]->speed = speed;
  sim->clock(format("clk_rx%d", port)).period_ps = rx_period_ps(speed);
}

void Harness::stop_rx_clock(int port) {
  Clock& c = sim->clock(format("clk_rx%d", port));
  phy_rx[port]->clock_stopped(sim->now());
  dut_paused[port].clear();
  sim->stop_clock(c);
  rx_stopped[port] = true;
}

void Harness::start_rx_clock(int port, int speed) {
  rx_speed[port] = speed;
  phy_rx[port]->speed = speed;
  sim->start_clock(sim->clock(format("clk_rx%d", port)), rx_period_ps(speed));
  rx_stopped[port] = false;
}

// register access: write 0x57 a0 a1 d0..d3 answered 0x77, read 0x52 a0 a1 answered 0x72 d0..d3

bool Harness::host_transaction(const std::vector<uint8_t>& command, size_t answer_length, std::vector<uint8_t>& answer, uint64_t timeout_ps) {
  if (Log::get().stopped()) return false;
  if (!host->from_device.empty()) {
    fail("host.stray", format("%zu bytes from the bridge that no command asked for", host->from_device.size()));
    host->from_device.clear();
  }
  for (uint8_t b : command) host->to_device.push_back(b);
  host_transactions++;
  auto needed = [&]() -> size_t {
    if (host->from_device.empty()) return 1;
    uint8_t code = host->from_device.front();
    if (code == 0x3F) return 1;
    return answer_length;
  };
  bool ok = sim->run_until([&]() { return host->from_device.size() >= needed() && !host->from_device.empty(); }, timeout_ps);
  answer.assign(host->from_device.begin(), host->from_device.end());
  host->from_device.clear();
  if (!ok && !Log::get().stopped()) fail("host.timeout", format("no answer to command 0x%02x within %.0f us", command[0], timeout_ps * 1e-6));
  return ok;
}

// A STATUS read returns bits 7:0 as the host block's inputs were one cycle before the access
// and bits 9:8 as they were two cycles before it. The harness sees the access where the
// request reaches the global registers, and takes one cycle more either way as the same access.
void Harness::check_status_read(uint32_t value) {
  status_reads_checked++;
  if (status_accesses.empty()) {
    fail("status", "a STATUS read was answered but no access reached the global registers");
    return;
  }
  StatusAccess a = status_accesses.back();
  status_accesses.clear();
  uint32_t wrong = 0;
  for (int bit = 0; bit < 10; bit++) {
    if (bit == 3) continue;
    const uint32_t* candidates = bit < 8 ? a.low : a.high;
    bool got = (value >> bit) & 1;
    if (got != ((candidates[0] >> bit) & 1) && got != ((candidates[1] >> bit) & 1)) wrong |= 1u << bit;
  }
  if (wrong)
    fail("status", format("STATUS reads 0x%03x, but its sources were 0x%03x and 0x%03x one and two cycles before the access (0x%03x and 0x%03x two and three "
                          "cycles before, for bits 9:8), bits 0x%03x differ",
                          value & 0x3FF, a.low[0], a.low[1], a.high[0], a.high[1], wrong));
}

uint32_t Harness::read(uint16_t address, bool* ok) {
  std::vector<uint8_t> answer;
  bool good = host_transaction({0x52, static_cast<uint8_t>(address), static_cast<uint8_t>(address >> 8)}, 5, answer, host_timeout_ps);
  uint32_t data = 0;
  if (good && answer.size() == 5) data = answer[1] | (answer[2] << 8) | (answer[3] << 16) | (static_cast<uint32_t>(answer[4]) << 24);
  if (good && answer[0] != 0x72) {
    fail("host.answer", format("read of 0x%04x answered 0x%02x", address, answer[0]));
    good = false;
  }
  if (good && internal && address == 0x0010) check_status_read(fault_status_flip ? data ^ 1 : data);
  if (ok) *ok = good;
  return data;
}

void Harness::write(uint16_t address, uint32_t data) {
  board.shaping.write(address, data, sim->now());
  board.shaping_grants.write(address, data, sim->now());
  std::vector<uint8_t> answer;
  bool good = host_transaction({0x57, static_cast<uint8_t>(address), static_cast<uint8_t>(address >> 8), static_cast<uint8_t>(data), static_cast<uint8_t>(data >> 8),
                                static_cast<uint8_t>(data >> 16), static_cast<uint8_t>(data >> 24)},
                               1, answer, host_timeout_ps);
  if (good && answer[0] != 0x77) fail("host.answer", format("write of 0x%04x answered 0x%02x", address, answer[0]));
  board.shaping.answered(sim->now());
  board.shaping_grants.answered(sim->now());
}

}  // namespace tb
