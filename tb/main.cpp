// tm_chip testbench: runs one case file and prints its result line
#include <algorithm>
#include <cmath>
#include <chrono>
#include <cstring>
#include <fstream>
#include <stdexcept>

#include "top_model.h"
#include "case.h"
#include "dut.h"
#include "verilated.h"

using namespace tb;

namespace tb {
int run_selftest();
#ifdef TB_BOARD
void board_report(Harness& h);
bool board_action(Harness& h, const Statement& st);
#endif
}

namespace {

constexpr uint64_t US = 1000000;

// Frame bytes that the buffer can hold on chip while no port has sent XOFF: receive FIFOs up
// to the XOFF level, classifier, staging rings, write-data and crossing FIFOs, head buffers,
// transmit FIFOs and the frames on the transmit wires. Derived in the budgets page.
constexpr uint64_t IN_FLIGHT_BYTES = 155160;

struct Runner {
  Harness& h;
  Dut dut;
  CaseFile& file;
  std::vector<double> latencies_us;
  std::vector<FramePtr> payload_victims;
  double phase = 0;
  uint64_t window_enqueued = 0, window_backlog_frames = 0, window_backlog_cycles = 0;
  uint64_t window_held_start = 0, window_held_end = 0;
  uint64_t window_pause_start[4] = {};

  // what the case requires of the shaping monitor at its end
  struct ShapingExpectation {
    std::vector<int> queues;
    uint64_t min_frames, min_windows;
  };
  std::vector<ShapingExpectation> shaping_expected;
  std::string lower_bound_run;
  uint64_t sdram_held_from[2] = {};

  // register values before a poisoned frame
  uint32_t poison_ecc_count[2] = {}, poison_tx_ecc[2] = {}, poison_tx_ecc_events[2] = {};

  // frames poisoned in mid-frame, and the error counts before the first of them
  std::vector<FramePtr> poison_victims;
  bool poison_base_taken = false;
  uint32_t base_packer[2] = {}, base_reasm[2] = {}, base_reasm_events[2] = {};
  uint32_t base_sdram_ecc[2] = {}, base_sdram_events[2] = {}, base_sdram_poison[2] = {};

  Runner(Harness& harness, CaseFile& f) : h(harness), dut(harness), file(f) {}

  std::vector<int> ports_of(const Statement& st) {
    std::string p = st.text("port", "all");
    if (p == "all") return {0, 1, 2, 3};
    int n = static_cast<int>(parse_integer(p));
    if (n < 0 || n > 3) throw std::runtime_error("port out of range");
    return {n};
  }

  // the configuration every case starts from: four table addresses per egress port, each
  // ingress port defaulting to the port across the die, classes from VLAN priority or DSCP
  void configure(const Statement& st) {
    if (!dut.wait_ready(st.integer("timeout_us", 1500) * US)) return;
    Classification& c = h.board.classification;
    c = Classification();
    for (int port = 0; port < 4; port++)
      for (int i = 0; i < 4; i++) {
        uint64_t mac = 0x021000000000ull | (static_cast<uint64_t>(port) << 4) | static_cast<uint64_t>(i);
        c.set(mac, port);
        dut.set_address(mac, port);
      }
    for (int port = 0; port < 4; port++) {
      c.default_port[port] = port ^ 2;
      c.default_class[port] = port;
      dut.set_port_default(port, c.default_port[port], c.default_class[port]);
      h.board.port_mac[port] = 0x020000C00000ull | static_cast<uint64_t>(port + 1);
      dut.set_port_mac(port, h.board.port_mac[port]);
    }
    for (int p = 0; p < 8; p++) c.pcp_class[p] = 7 - p;
    for (int d = 0; d < 64; d++) c.dscp_class[d] = d >> 3;
    dut.set_class_maps(c);
    dut.check_table();
  }

  void traffic(const Statement& st) {
    for (int port : ports_of(st)) {
      TrafficSpec s;
      s.port = port;
      s.frames = static_cast<uint64_t>(st.integer("frames", 0));
      s.rate_mbps = st.real("rate_mbps", 0);
      s.load = st.real("load", s.rate_mbps > 0 ? 0 : 1.0);
      std::string size = st.text("size", "64");
      if (size == "imix") {
        s.sizes = {64, 64, 64, 64, 64, 64, 64, 594, 594, 594, 594, 1518};
      } else if (size.find('-') != std::string::npos && size.find(',') == std::string::npos) {
        std::vector<int> range = parse_list(size);
        s.size_min = range.front();
        s.size_max = range.back();
        s.top_share = st.real("top_share", 0);
      } else if (st.has("top_share")) {
        throw std::runtime_error("top_share needs a size range");
      } else {
        s.sizes = parse_list(size);
      }
      for (int v : s.sizes)
        if (v < 64 || v > 1522) throw std::runtime_error("frame size out of 64 to 1522");
      s.queues = st.list("queues", {});
      if (s.queues.empty())
        for (int q = 0; q < 32; q++) s.queues.push_back(q);
      if (st.has("weights")) s.queues = weighted(s.queues, st.list("weights", {}));
      s.queues_in_turn = st.text("order", "random") == "turn";
      s.vlan = st.real("vlan", 0.5);
      s.bad_fcs = st.real("bad_fcs", 0);
      s.runt = st.real("runt", 0);
      s.oversize = st.real("oversize", 0);
      s.rx_error = st.real("rx_error", 0);
      h.generator[port]->start(s, h.sim->now());
    }
  }

  // each queue repeated by its weight, spread out by a smooth weighted round robin so that
  // the turn order gives every queue an even stream
  static std::vector<int> weighted(const std::vector<int>& queues, const std::vector<int>& weights) {
    if (weights.size() != queues.size()) throw std::runtime_error("weights and queues differ in number");
    int total = 0;
    for (int w : weights) {
      if (w < 1) throw std::runtime_error("weight below 1");
      total += w;
    }
    std::vector<int> credit(queues.size(), 0), order;
    for (int n = 0; n < total; n++) {
      size_t best = 0;
      for (size_t i = 0; i < queues.size(); i++) {
        credit[i] += weights[i];
        if (credit[i] > credit[best]) best = i;
      }
      credit[best] -= total;
      order.push_back(queues[best]);
    }
    return order;
  }

  void send_pause(int port, int quanta) {
    auto f = std::make_shared<Frame>();
    f->kind = FrameKind::PAUSE;
    f->in_port = port;
    f->pause_quanta = quanta;
    f->bytes = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01, 0x02, 0xEE, 0x00, 0x00, 0x00, static_cast<uint8_t>(port), 0x88, 0x08, 0x00, 0x01,
                static_cast<uint8_t>(quanta >> 8), static_cast<uint8_t>(quanta)};
    f->bytes.resize(60, 0);
    uint32_t fcs = crc32(f->bytes.data(), 60);
    for (int i = 0; i < 4; i++) f->bytes.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
    h.phy_rx[port]->urgent.push_back(f);
  }

  // predicted in-band header of a frame: length, ingress port, class, flags, CRC-8
  std::vector<uint8_t> header_of(const Frame& f) {
    int length = static_cast<int>(f.bytes.size());
    bool vlan = f.bytes[12] == 0x81 && f.bytes[13] == 0x00;
    bool hit = h.board.classification.hit(mac_of(f.bytes.data()));
    std::vector<uint8_t> b = {static_cast<uint8_t>(length), static_cast<uint8_t>((f.in_port << 6) | ((f.queue & 7) << 3) | ((length >> 8) & 7)),
                              static_cast<uint8_t>((vlan ? 1 : 0) | (hit ? 2 : 0))};
    b.push_back(crc8_header(b.data()));
    return b;
  }

  void dram_flip(const Statement& st) {
    int queue = static_cast<int>(st.integer("queue", 0));
    bool two = st.text("kind", "single") == "double";
    bool payload = st.text("place", "header") == "payload";
    int offset_min = static_cast<int>(st.integer("offset_min", 0)), offset_max = static_cast<int>(st.integer("offset_max", 2047));
    uint64_t armed_ps = h.sim->now();
    bool done = false;
    FramePtr victim;
    int victim_offset = 0;

    auto search = [&, queue](int channel) {
      return [&, queue, channel](uint32_t index, uint32_t, int) {
        if (done) return;
        SdramModel& m = *h.sdram[channel];
        uint32_t row_base = index & ~0xFFu;
        int col = static_cast<int>(index & 0xFF);
        for (auto& f : h.board.outstanding_in_queue(queue)) {
          if (f->start_ps < armed_ps) continue;
          std::vector<uint8_t> pattern = header_of(*f);
          pattern.insert(pattern.end(), f->bytes.begin(), f->bytes.begin() + 12);
          // the pattern ends in the word just written or starts up to four words before it
          for (int start_word = std::max(0, col - 4); start_word <= col; start_word++)
            for (int lane = 0; lane < 4; lane++) {
              bool match = true;
              for (size_t i = 0; i < pattern.size() && match; i++) {
                int byte = lane + static_cast<int>(i);
                int w = start_word + byte / 4;
                if (w > 255 || ((w ^ start_word) & 0x80)) {
                  match = false;
                  break;
                }
                match = static_cast<uint8_t>(m.word(row_base | static_cast<uint32_t>(w)) >> (8 * (byte % 4))) == pattern[i];
              }
              if (!match) continue;
              int offset = ((start_word >> 7) << 10) | (channel << 9) | ((start_word & 0x7F) << 2) | lane;
              if (offset < offset_min || offset > offset_max) continue;
              int target = payload ? lane + 4 + 20 : lane;
              uint32_t at = row_base | static_cast<uint32_t>(start_word + target / 4);
              uint32_t mask = 1u << (8 * (target % 4));
              if (two) mask |= 1u << (8 * (target % 4) + 3);
              m.word(at) ^= mask;
              m.stuck.push_back({at, mask, true});
              victim = f;
              victim_offset = offset;
              done = true;
              Log::get().note(format("flipped %s bit%s of frame %llx in channel %d, segment offset %d", payload ? "a payload" : "a header", two ? "s" : "",
                                     static_cast<unsigned long long>(f->key), channel, offset));
              return;
            }
        }
      };
    };
    h.sdram[0]->on_write = search(0);
    h.sdram[1]->on_write = search(1);
    bool found = h.wait_until([&]() { return done; }, st.integer("timeout_us", 500) * US, "a header of the queue written to SDRAM");
    h.sdram[0]->on_write = nullptr;
    h.sdram[1]->on_write = nullptr;
    if (!found) return;

    if (payload) {
      victim->may_corrupt = true;
      payload_victims.push_back(victim);
      return;
    }
    h.board.plan_skip(queue, victim, victim_offset);
  }

  // Each probe runs from its last FCS byte at the RXD pins to its first destination byte at the
  // TXD pins, and is found at egress by its own source address. With before_size, a frame of a
  // size drawn from the list goes to the same queue first, and the probe follows it by a gap
  // drawn from gap_min_us to gap_max_us after it has left, so that the probes start at many
  // offsets in the queue's segment and against many phases of the other traffic.
  //
  // With classes, each probe goes to a queue that has held no frame since reset: after the gap
  // the port's PORT_CFG gets its egress port and the next class of the list, in random order,
  // and the probe is a plain frame that takes that class.
  void latency(const Statement& st) {
    int port = static_cast<int>(st.integer("port", 0));
    int queue = static_cast<int>(st.integer("queue", 0));
    int size = static_cast<int>(st.integer("size", 1518));
    double max_us = st.real("max_us", 20.0);
    double near_us = st.real("near_us", 0.9 * max_us);
    std::vector<int> classes = st.list("classes", {});
    int count = static_cast<int>(st.integer("count", classes.empty() ? 1 : static_cast<long long>(classes.size())));
    std::vector<int> before = st.list("before_size", {});
    double gap_min_us = st.real("gap_min_us", 5), gap_max_us = st.real("gap_max_us", gap_min_us);
    if (gap_max_us < gap_min_us) throw std::runtime_error("gap_max_us below gap_min_us");

    // new queues in random order
    Classification& c = h.board.classification;
    if (!classes.empty()) {
      if (st.has("queue") || !before.empty() || st.has("after_port")) throw std::runtime_error("classes goes without queue, before_size and after_port");
      if (count != static_cast<int>(classes.size())) throw std::runtime_error("count differs from the number of classes");
      for (size_t i = 0; i < classes.size(); i++) {
        if (classes[i] < 0 || classes[i] > 7) throw std::runtime_error("class out of 0 to 7");
        if (std::count(classes.begin(), classes.end(), classes[i]) > 1) throw std::runtime_error("a class is listed twice");
      }
      for (size_t i = classes.size(); i > 1; i--) std::swap(classes[i - 1], classes[h.random.range(0, static_cast<int>(i) - 1)]);
      queue = c.default_port[port] * 8 + classes[0];
    }

    int most_ahead = -1;
    std::vector<double> measured_us;
    std::vector<int> fresh_queues;
    std::vector<std::string> over;
    for (int n = 0; n < count; n++) {
      auto idle = [&]() { return h.board.outstanding_in_queue(queue).empty() && !h.phy_rx[port]->current && h.phy_rx[port]->urgent.empty(); };
      if (!h.wait_until(idle, 2000 * US, "the probe queue idle")) break;
      int before_length = 0;
      if (!before.empty()) {
        before_length = before[h.random.range(0, static_cast<int>(before.size()) - 1)];
        FramePtr first = h.generator[port]->make(queue, before_length, FrameKind::GOOD);
        if (!first) break;
        h.phy_rx[port]->urgent.push_back(first);
        if (!h.wait_until([&]() { return h.board.has_left(first->key); }, 2000 * US, "the frame ahead of the probe at its egress port")) break;
      }
      double gap_us = gap_max_us > gap_min_us ? gap_min_us + (gap_max_us - gap_min_us) * h.random.real() : gap_min_us;
      h.wait(static_cast<uint64_t>(gap_us * US));
      if (!classes.empty()) {
        c.default_class[port] = classes[n];
        dut.set_port_default(port, c.default_port[port], c.default_class[port]);
        queue = c.default_port[port] * 8 + classes[n];
        if (h.board.queue_in[queue] != 0 || !h.board.outstanding_in_queue(queue).empty()) {
          fail("tb.latency", format("queue %d has held a frame since reset, so probe %d is not its first", queue, n + 1));
          break;
        }
      }
      int offset = static_cast<int>(h.board.queue_bytes[queue] % 2048);
      FramePtr probe = h.generator[port]->make(queue, size, FrameKind::GOOD, !classes.empty());
      if (!probe) break;
      double latency_us = -1;
      if (st.has("after_port") && !align_after(st)) break;
      h.on_delivered = [&](const FramePtr& f, const TxFrame& t) {
        if (f == probe) latency_us = (static_cast<double>(t.first_byte_ps) - static_cast<double>(f->end_ps)) * 1e-6;
      };
      h.phy_rx[port]->urgent.push_back(probe);
      bool ok = h.wait_until([&]() { return latency_us >= 0; }, 2000 * US, "the probe frame at its egress port");
      h.on_delivered = nullptr;
      if (!ok) break;
      measured_us.push_back(latency_us);
      latencies_us.push_back(latency_us);
      if (!classes.empty() && h.board.queue_in[queue] == 1) fresh_queues.push_back(queue);
      int ahead = -1;
      if (h.internal) {
        // frames the classifier started between the end of the aligned frames (or the probe's
        // last byte) and the probe itself
        uint64_t from = probe->end_ps - (st.has("after_port") ? static_cast<uint64_t>(st.real("lead_ns", 400) * 1000) : 0);
        ahead = 0;
        for (auto& [time, q] : h.enqueue_log) {
          if (time <= from) continue;
          if (q == queue) break;
          ahead++;
        }
      }
      std::printf("MEASURE latency port=%d queue=%d size=%d probe=%d last_in_us=%.3f last_in_to_first_out_us=%.3f frames_enqueued_ahead=%d segment_offset=%d", port,
                  queue, size, n + 1, probe->end_ps * 1e-6, latency_us, ahead, offset);
      if (!before.empty()) std::printf(" before_size=%d", before_length);
      std::printf(" gap_us=%.2f%s\n", gap_us, latency_us > max_us ? " OVER" : "");
      most_ahead = std::max(most_ahead, ahead);
      if (latency_us > max_us) over.push_back(classes.empty() ? format("%.2f us (probe %d)", latency_us, n + 1) : format("%.2f us (probe %d, queue %d)", latency_us, n + 1, queue));
    }

    std::string target = classes.empty() ? format("queue %d", queue) : std::string("new queues");
    if (!measured_us.empty()) {
      double worst = *std::max_element(measured_us.begin(), measured_us.end());
      double sum = 0;
      int near = 0;
      for (double v : measured_us) {
        sum += v;
        near += v > near_us;
      }
      std::printf("MEASURE latency_summary port=%d %s probes=%zu max_us=%.3f mean_us=%.3f over_%.0fus=%d over_limit=%zu limit_us=%.1f\n", port,
                  classes.empty() ? format("queue=%d", queue).c_str() : format("new_queues=%zu", fresh_queues.size()).c_str(), measured_us.size(), worst,
                  sum / measured_us.size(), near_us, near, over.size(), max_us);
    }
    if (!over.empty()) {
      std::string list;
      for (size_t i = 0; i < over.size() && i < 8; i++) list += (i ? ", " : "") + over[i];
      fail("latency", format("%zu of %zu probes of %d bytes to %s over %.2f us: %s%s", over.size(), measured_us.size(), size, target.c_str(), max_us, list.c_str(),
                             over.size() > 8 ? ", ..." : ""));
    }
    if (!classes.empty() && fresh_queues.size() != classes.size() && !Log::get().stopped())
      fail("tb.latency", format("%zu of %zu probes measured as the first frame of their queue", fresh_queues.size(), classes.size()));
    if (st.has("min_ahead") && most_ahead < st.integer("min_ahead", 0) && !Log::get().stopped())
      fail("tb.latency", format("at most %d frames were enqueued ahead of a probe, so the alignment was never reached", most_ahead));
  }

  // Worst alignment in the classifier: the other ports send 1,518-byte frames that started
  // together, and the probe starts lead_ns after one of them, so it is committed just after
  // all three. The port round robin then serves the three first when the probe's port comes
  // after them in its order.
  bool align_after(const Statement& st) {
    int other = static_cast<int>(st.integer("after_port", 0));
    uint64_t since = h.sim->now();
    if (!h.wait_until([&]() { return h.phy_rx[other]->current && h.phy_rx[other]->current->start_ps > since; }, 200 * US, "a frame start on the aligned port"))
      return false;
    uint64_t target = h.phy_rx[other]->current->start_ps + static_cast<uint64_t>(st.real("lead_ns", 400) * 1000);
    if (target > h.sim->now()) h.wait(target - h.sim->now());
    return true;
  }

  // A receive soft reset in mid-traffic. With first_frame=1 the port's own traffic pauses after
  // the reset is asserted and a frame starts in the first RXC cycle after its front end leaves
  // reset, which must then be received and delivered.
  void rx_soft_reset(const Statement& st) {
    int p = static_cast<int>(st.integer("port", 0));
    bool first = st.integer("first_frame", 0) != 0;
    double rx_period_ps = 8000.0 * 1000 / h.rx_speed[p];
    int releases = h.front_end_releases[p];
    h.board.open_rx_out(p, h.sim->now());
    dut.soft_reset(1u << p);
    bool resume = h.generator[p]->active;
    if (first) h.generator[p]->stop();
    h.wait(static_cast<uint64_t>(st.real("hold_us", 5) * US));
    FramePtr probe;
    if (first) {
      if (!h.internal) throw std::runtime_error("first_frame needs the core signals of the main build");
      if (!h.wait_until([&]() { return !h.phy_rx[p]->current && h.phy_rx[p]->urgent.empty(); }, 100 * US, "the port idle")) return;
      const TrafficSpec& spec = h.generator[p]->spec;
      int queue = static_cast<int>(st.integer("first_queue", spec.queues.empty() ? ((p ^ 2) << 3) : spec.queues.front()));
      probe = h.generator[p]->make(queue, static_cast<int>(st.integer("first_size", 128)), FrameKind::GOOD);
      if (!probe) return;
      h.first_cycle_frame[p] = probe;
    }
    dut.soft_reset(0);

    // the port measures its clock again before it takes frames
    uint64_t released = h.sim->now();
    int speed = 0;
    while (!dut.link(p, &speed) && h.sim->now() - released < 1000 * US && !Log::get().stopped()) h.wait(5 * US);
    if (!dut.link(p, &speed)) fail("link", format("port %d not back in service 1 ms after its receive soft reset", p));
    std::printf("MEASURE port=%d back_in_service_after_rx_reset_us=%.1f\n", p, (h.sim->now() - released) * 1e-6);
    if (first) {
      if (h.front_end_releases[p] == releases || !probe->sent) {
        fail("rx.first_cycle", format("port %d: no front-end release seen, so the first-cycle frame was not sent", p));
        return;
      }
      std::printf("MEASURE port=%d first-cycle frame %llx started %.3f us after the soft reset ended\n", p, static_cast<unsigned long long>(probe->key),
                  (probe->start_ps - released) * 1e-6);
      if (probe->may_lose) fail("tb.first_cycle", "the first-cycle frame fell inside the out-of-service span");
      if (resume) h.generator[p]->active = true;
    } else {
      h.board.close_rx_out(p, h.sim->now() + static_cast<uint64_t>(50 * rx_period_ps));
    }
  }

  // A double-bit error in the next write of a receive FIFO. One frame from the port may then
  // leave with TX_ER from the poisoned beat to its end.
  void rx_poison(const Statement& st) {
    int p = static_cast<int>(st.integer("port", 0));
    for (int side = 0; side < 2; side++) {
      poison_ecc_count[side] = h.read(static_cast<uint16_t>(0x6008 + 0x1000 * side));
      poison_tx_ecc[side] = h.read(static_cast<uint16_t>(0x9010 + 0x1000 * side));
      poison_tx_ecc_events[side] = h.read(static_cast<uint16_t>(0xF000 + 4 * (58 + side)));
    }
    h.board.poison_allowed[p] = 1;
    dut.mem_inject(p, true);
  }

  // A double-bit error in the receive FIFO of port p, injected once a frame of at least 512
  // bytes is at byte at_byte (64 or more) with 256 bytes still to come, so that the poisoned
  // beat is neither its first nor its last and no other frame shares a 64-bit half with it.
  // That frame must then leave with TX_ER.
  void rx_poison_mid_frame(int p, int at_byte) {
    if (at_byte < 64) throw std::runtime_error("at_byte below 64");
    if (!poison_base_taken) {
      for (int i = 0; i < 2; i++) {
        base_packer[i] = h.read(static_cast<uint16_t>(0x6008 + 0x1000 * i));
        base_reasm[i] = h.read(static_cast<uint16_t>(0x9010 + 0x1000 * i));
        base_reasm_events[i] = h.read(static_cast<uint16_t>(0xF000 + 4 * (58 + i)));
        base_sdram_ecc[i] = h.read(static_cast<uint16_t>(0xC024 + 0x1000 * i));
        base_sdram_events[i] = h.read(static_cast<uint16_t>(0xF000 + 4 * (56 + i)));
        base_sdram_poison[i] = h.read(static_cast<uint16_t>(0xC028 + 0x1000 * i));
      }
      poison_base_taken = true;
    }
    uint32_t table[2];
    for (int c = 0; c < 2; c++) table[c] = h.read(static_cast<uint16_t>(0xC028 + 0x1000 * c));

    uint64_t byte_ps = static_cast<uint64_t>(8 * bit_ps(h.rx_speed[p]));
    auto wire_byte = [&](const FramePtr& f) { return static_cast<int64_t>((h.sim->now() - f->start_ps) / byte_ps) - 8; };
    auto suitable = [&]() {
      const FramePtr& f = h.phy_rx[p]->current;
      int64_t size = f ? static_cast<int64_t>(f->bytes.size()) : 0;
      if (!f || f->kind != FrameKind::GOOD || f->queue < 0 || f->may_lose || f->poison_expected || size < 512 || size < at_byte + 256) return false;
      int64_t at = wire_byte(f);
      return at >= at_byte && at <= size - 256;
    };
    if (!h.wait_until(suitable, 2000 * US, "a long frame in mid-reception for the receive FIFO error")) return;
    FramePtr victim = h.phy_rx[p]->current;
    int64_t injected_at = wire_byte(victim);
    dut.mem_inject(p, true);
    int64_t answered_at = wire_byte(victim);
    if (h.phy_rx[p]->current != victim || answered_at > static_cast<int64_t>(victim->bytes.size()) - 48) {
      fail("tb.poison", format("the injection into port %d's receive FIFO was answered at byte %lld of frame %llx, too late to be sure it landed there", p,
                               static_cast<long long>(answered_at), static_cast<unsigned long long>(victim->key)));
      return;
    }
    victim->poison_expected = true;
    victim->poison_from = static_cast<int>(injected_at);
    victim->poison_to = static_cast<int>(answered_at);
    poison_victims.push_back(victim);
    std::printf("MEASURE poison %zu: port %d frame %llx to queue %d, %zu bytes, injected at bytes %lld to %lld, poison tables then held %u and %u entries, POISON "
                "%u and %u\n",
                poison_victims.size(), p, static_cast<unsigned long long>(victim->key), victim->queue, victim->bytes.size(), static_cast<long long>(injected_at),
                static_cast<long long>(answered_at), (table[0] >> 16) & 0xF, (table[1] >> 16) & 0xF, table[0] & 0xFFFF, table[1] & 0xFFFF);
  }

  // Every frame poisoned in mid-frame has left (each checked at egress), and the error counters
  // moved with them: one uncorrectable input beat per frame at its packer, one or two poisoned
  // egress beats per frame that left with its mark at its reassembler, the events equal to the
  // registers, at least one uncorrectable write beat per frame over the two SDRAM channels, and
  // at least one beat in POISON for every frame that left without a mark.
  void expect_poison_counts(const Statement& st) {
    if (poison_victims.empty()) {
      fail("tb.poison", "no frame was poisoned in mid-frame");
      return;
    }
    auto all_left = [&]() {
      for (auto& f : poison_victims)
        if (h.board.outstanding.count(f->key)) return false;
      return true;
    };
    if (!h.wait_until(all_left, st.integer("timeout_us", 2000) * US, "every poisoned frame at its egress port")) return;
    uint32_t frames[2] = {};
    for (auto& f : poison_victims) frames[f->queue / 16]++;
    uint32_t sdram_total = 0, overflow_total = 0, unmarked = 0;
    for (int i = 0; i < 2; i++) {
      uint32_t packer = h.read(static_cast<uint16_t>(0x6008 + 0x1000 * i));
      uint32_t reasm = h.read(static_cast<uint16_t>(0x9010 + 0x1000 * i));
      uint32_t reasm_events = h.read(static_cast<uint16_t>(0xF000 + 4 * (58 + i)));
      uint32_t sdram_ecc = h.read(static_cast<uint16_t>(0xC024 + 0x1000 * i));
      uint32_t sdram_events = h.read(static_cast<uint16_t>(0xF000 + 4 * (56 + i)));
      uint32_t sdram_poison = h.read(static_cast<uint16_t>(0xC028 + 0x1000 * i));
      uint32_t uncorrectable = (packer >> 16) - (base_packer[i] >> 16);
      uint32_t beats = (reasm & 0xFFFF) - (base_reasm[i] & 0xFFFF);
      uint32_t beat_events = reasm_events - base_reasm_events[i];
      uint32_t write_beats = (sdram_ecc >> 16) - (base_sdram_ecc[i] >> 16);
      uint32_t write_events = sdram_events - base_sdram_events[i];
      uint32_t overflow = (sdram_poison & 0xFFFF) - (base_sdram_poison[i] & 0xFFFF);
      uint32_t marked = h.board.victims_marked[i];
      sdram_total += write_beats;
      overflow_total += overflow;
      unmarked += h.board.victims_fcs[i] + h.board.victims_clean[i];
      std::printf("MEASURE poison side %d: %u frames, %u with TX_ER from the poisoned beat, %u with TX_ER on the last byte, %u intact; packer %u uncorrectable "
                  "input beats, reassembler %u poisoned beats, events %u; channel %d: %u uncorrectable write beats, events %u, POISON %u beats, %u entries in use\n",
                  i, frames[i], marked, h.board.victims_fcs[i], h.board.victims_clean[i], uncorrectable, beats, beat_events, i, write_beats, write_events, overflow,
                  (sdram_poison >> 16) & 0xF);
      if (uncorrectable != frames[i])
        fail("poison.packer", format("packer %d ECC_COUNT moved by %u uncorrectable input beats for %u poisoned frames", i, uncorrectable, frames[i]));
      if (beats < marked || beats > 2 * marked)
        fail("poison.reasm", format("reassembler %d TX_ECC moved by %u for %u frames that left with their mark, expected %u to %u", i, beats, marked, marked, 2 * marked));
      if (beat_events != beats) fail("poison.events", format("EV_TX_ECC of side %d moved by %u, TX_ECC by %u", i, beat_events, beats));
      if (write_events != write_beats) fail("poison.events", format("EV_SD_WECC of channel %d moved by %u, ECC[31:16] by %u", i, write_events, write_beats));
      if (overflow > write_beats) fail("poison.sdram", format("channel %d counts %u beats in POISON but only %u uncorrectable write beats", i, overflow, write_beats));
      if (((sdram_poison >> 16) & 0xF) > 8) fail("poison.sdram", format("channel %d reports %u poison table entries in use", i, (sdram_poison >> 16) & 0xF));
    }
    if (sdram_total < poison_victims.size())
      fail("poison.sdram", format("the SDRAM controllers counted %u uncorrectable write beats for %zu poisoned frames", sdram_total, poison_victims.size()));
    if (overflow_total < unmarked)
      fail("poison.sdram", format("%u poisoned frames left without their mark, but POISON counts %u beats that found the table full", unmarked, overflow_total));
  }

  // STATUS against the units' own registers, read before and after it: the descriptor
  // manager's ready, ch_up and rd_held from each SDRAM controller's STATUS, and each MAC's
  // in-service bit. The sources must be steady over the three reads.
  void expect_status(const Statement& st) {
    auto units = [&]() {
      uint32_t v = h.read(0x8000) & 1;
      for (int c = 0; c < 2; c++) {
        uint32_t s = h.read(static_cast<uint16_t>(0xC004 + 0x1000 * c));
        v |= (s & 1) << (1 + c);
        v |= ((s >> 2) & 1) << (8 + c);
      }
      for (int p = 0; p < 4; p++) v |= (h.read(static_cast<uint16_t>(((1 + p) << 12) | 0x008)) & 1) << (4 + p);
      return h.fault_status_units ? v ^ 0x40 : v;
    };
    uint32_t before = units();
    uint32_t status = h.read(0x0010);
    uint32_t after = units();
    std::printf("MEASURE STATUS 0x%03x, the units' registers 0x%03x before it and 0x%03x after\n", status, before, after);
    if (before != after) {
      fail("tb.status", format("the STATUS sources moved from 0x%03x to 0x%03x while they were read", before, after));
      return;
    }
    if (status & ~0x3F7u) fail("status.units", format("STATUS reads 0x%08x, with bits set that are not listed", status));
    else if (status != before) fail("status.units", format("STATUS reads 0x%03x, the units' own registers give 0x%03x", status, before));
    if (st.has("expect") && status != static_cast<uint32_t>(st.integer("expect", 0)))
      fail("status", format("STATUS reads 0x%03x, expected 0x%03x", status, static_cast<uint32_t>(st.integer("expect", 0))));
  }

  void expect_poison(const Statement& st) {
    int p = static_cast<int>(st.integer("port", 0));
    auto seen = [&]() {
      for (auto& v : h.board.poisoned)
        if (v.in_port == p) return &v;
      return static_cast<Scoreboard::Poisoned*>(nullptr);
    };
    if (!h.wait_until([&]() { return seen() != nullptr; }, st.integer("timeout_us", 500) * US, "a frame leaving with TX_ER after the receive FIFO error")) return;
    Scoreboard::Poisoned v = *seen();
    int side = v.egress_port / 2;
    uint32_t ecc_count = h.read(static_cast<uint16_t>(0x6008 + 0x1000 * side));
    uint32_t tx_ecc = h.read(static_cast<uint16_t>(0x9010 + 0x1000 * side));
    uint32_t tx_ecc_events = h.read(static_cast<uint16_t>(0xF000 + 4 * (58 + side)));
    uint32_t uncorrectable = (ecc_count >> 16) - (poison_ecc_count[side] >> 16);
    uint32_t beats = (tx_ecc & 0xFFFF) - (poison_tx_ecc[side] & 0xFFFF);
    uint32_t beat_events = tx_ecc_events - poison_tx_ecc_events[side];
    std::printf("MEASURE poisoned frame %llx: TX_ER on bytes %d to %d, %d bytes changed, packer %d uncorrectable input beats, reassembler %u beats, events %u\n",
                static_cast<unsigned long long>(v.key), v.first, v.last, v.differing, uncorrectable, beats, beat_events);
    if (uncorrectable != 1) fail("poison.packer", format("packer %d ECC_COUNT moved by %u uncorrectable input beats, expected 1", side, uncorrectable));
    if (static_cast<int>(beats) < v.beats_min || static_cast<int>(beats) > v.beats_max)
      fail("poison.reasm", format("reassembler %d TX_ECC moved by %u, expected %d to %d poisoned beats", side, beats, v.beats_min, v.beats_max));
    if (beat_events != beats) fail("poison.events", format("EV_TX_ECC of side %d moved by %u, TX_ECC by %u", side, beat_events, beats));
  }

  // After a clear-all, each counter holds exactly the strobes that reached the host block from
  // the clear's cut on, and none is lost while the clear runs.
  void expect_clear_outcome(const Statement& st) {
    if (!h.internal) throw std::runtime_error("expect_clear_outcome needs the core signals of the main build");
    if (!h.clear_runs) {
      fail("counters.clear", "no clear-all was seen");
      return;
    }
    uint64_t near_total = 0;
    for (int i = 0; i < 128; i++) near_total += h.clear_near[i];
    // every counter is read before any comparison, because a failure stops the bridge model
    uint64_t values[128];
    for (int i = 0; i < 128; i++) values[i] = h.read(static_cast<uint16_t>(i < 64 ? 0xF000 + 4 * i : i < 96 ? 0xF100 + 4 * (i - 64) : 0xF180 + 4 * (i - 96)));
    int wrong = 0;
    for (int i = 0; i < 128; i++) {
      uint16_t address = static_cast<uint16_t>(i < 64 ? 0xF000 + 4 * i : i < 96 ? 0xF100 + 4 * (i - 64) : 0xF180 + 4 * (i - 96));
      uint64_t value = values[i];
      uint64_t want = h.clear_counted[i] + (h.fault_clear_miscount && i == 0 ? 1 : 0);
      if ((value < want || value > want + h.clear_edge[i]) && wrong++ < 8)
        fail("counters.clear", format("counter 0x%04x reads %llu after the clear-all, %llu strobes reached the host block from its cut on (%llu of them while it "
                                      "ran, %llu more at the cut)",
                                      address, static_cast<unsigned long long>(value), static_cast<unsigned long long>(want),
                                      static_cast<unsigned long long>(h.clear_near[i]), static_cast<unsigned long long>(h.clear_edge[i])));
    }
    std::printf("MEASURE clear-all: %llu strobes within 74 cycles of the cut, %d counters wrong\n", static_cast<unsigned long long>(near_total), wrong);
    if (near_total < static_cast<uint64_t>(st.integer("min_during", 1)))
      fail("counters.clear", format("only %llu strobes fell inside the clear-all, so the case did not make them meet", static_cast<unsigned long long>(near_total)));
  }

  // frame bytes received whole and not yet left, as the reference model counts them
  uint64_t held_bytes() {
    uint64_t bytes = 0;
    for (auto& [key, f] : h.board.outstanding)
      if (!f->may_lose) bytes += f->bytes.size();
    return bytes;
  }

  // An idle queue of a reassembler: the read, arrived, fetched and committed positions are
  // one, and the queue is not skipping.
  void expect_positions(const Statement& st) {
    int q = static_cast<int>(st.integer("queue", 0));
    if (q < 0 || q > 31) throw std::runtime_error("queue out of range");
    uint16_t unit = static_cast<uint16_t>(0x9000 + 0x1000 * (q / 16));
    int local = q % 16;
    uint32_t commit = h.read(static_cast<uint16_t>(unit | (0x100 + 16 * local))) & 0x0FFFFFFF;
    uint32_t fetch = h.read(static_cast<uint16_t>(unit | (0x104 + 16 * local))) & 0x0FFFFFFF;
    uint32_t arrive = h.read(static_cast<uint16_t>(unit | (0x108 + 16 * local))) & 0x0FFFFFFF;
    uint32_t position = h.read(static_cast<uint16_t>(unit | (0x10C + 16 * local))) & 0x0FFFFFFF;
    uint32_t state = h.read(static_cast<uint16_t>(unit | (0x200 + 4 * local)));
    std::printf("MEASURE queue=%d C=0x%07x F=0x%07x A=0x%07x R=0x%07x Q_STATE=0x%08x\n", q, commit, fetch, arrive, position, state);
    if (position != commit || arrive != commit || fetch != commit)
      fail("reasm.positions", format("queue %d: R 0x%07x, A 0x%07x, F 0x%07x, C 0x%07x, expected all equal", q, position, arrive, fetch, commit));
    if (state & 0x20) fail("reasm.positions", format("queue %d is still skipping (Q_STATE 0x%08x)", q, state));
  }

  // Transmit soft resets swept over the end of a frame. Each step sends one frame through the
  // port and times the SOFT_RESET write so that rst_txw_n falls at the offset from the fall of
  // TX_EN after the frame's last byte, using the mean write latency of the steps before.
  // EV_MAC_TX_OK and EV_MAC_TX_FCS of the port must then count the frame exactly when it left
  // whole: TX_OK for a good FCS without TX_ER, TX_FCS otherwise, and neither for a cut frame.
  void tx_reset_gap(const Statement& st) {
    if (!h.internal) throw std::runtime_error("tx_reset_gap needs the core signals of the main build");
    int p = static_cast<int>(st.integer("port", 0));
    if (p < 0 || p > 3) throw std::runtime_error("port out of range");
    if (h.rx_speed[p] != 1000) throw std::runtime_error("tx_reset_gap runs at 1000 Mb/s only");
    int queue = static_cast<int>(st.integer("queue", 8 * p));
    size_t size = static_cast<size_t>(st.integer("size", 1518));
    double from_ns = st.real("from_ns", -50), to_ns = st.real("to_ns", 400), step_ns = st.real("step_ns", 10);
    if (step_ns <= 0 || to_ns < from_ns) throw std::runtime_error("bad sweep");
    if (queue / 8 != p) throw std::runtime_error("the queue must belong to the port");
    const uint64_t byte_ps = 8000;
    auto event = [&](int e) { return h.read(static_cast<uint16_t>(0xF000 + 4 * e)); };

    TxFrame last;
    bool seen = false;
    auto previous = h.phy_tx[p]->on_frame;
    h.phy_tx[p]->on_frame = [&](TxFrame& t) {
      bool control = t.bytes.size() >= 14 && t.bytes[12] == 0x88 && t.bytes[13] == 0x08;
      if (!control) {
        last = t;
        seen = true;
      }
      previous(t);
    };

    double latency_ns = 200, latency_sum_ns = 0;
    int latency_count = 0;
    int steps = 0, wrong = 0, whole_frames = 0, cut_frames = 0;
    std::string first_wrong;
    for (double offset_ns = from_ns; offset_ns <= to_ns + 1e-6 && !Log::get().stopped(); offset_ns += step_ns) {
      if (!h.wait_until([&]() { return h.board.outstanding_in_queue(queue).empty() && !h.phy_tx[p]->in_frame() && !h.phy_rx[p]->current; }, 500 * US,
                        "the port idle before a transmit reset step"))
        break;
      h.wait(2 * US);
      uint32_t ok_before = event(10 * p + 4), fcs_before = event(10 * p + 5);
      FramePtr probe = h.generator[p]->make(queue, static_cast<int>(size), FrameKind::GOOD);
      if (!probe) break;
      seen = false;
      h.phy_rx[p]->urgent.push_back(probe);
      if (!h.wait_until([&]() { return h.phy_tx[p]->in_frame(); }, 500 * US, "the frame on the transmit pins")) break;
      uint64_t end_ps = h.sim->now() + (8 + size) * byte_ps;
      int64_t issue_ps = static_cast<int64_t>(end_ps) + static_cast<int64_t>((offset_ns - latency_ns) * 1000);
      if (issue_ps > static_cast<int64_t>(h.sim->now())) h.wait(static_cast<uint64_t>(issue_ps) - h.sim->now());

      // the frame on the line may be cut, as by tx_soft_reset
      for (int q = 0; q < 4; q++) h.board.tolerate_bad_until_ps[q] = h.sim->now() + 3 * US;
      h.board.allow_transmit_loss(10);
      h.board.shaping.departures_unknown(h.sim->now());
      for (auto& g : h.grant_ps) g.clear();
      int resets = h.transmit_resets;
      uint64_t issued_ps = h.sim->now();
      dut.soft_reset(1u << 4);
      dut.soft_reset(0);
      if (h.transmit_resets == resets) {
        fail("tb.tx_reset", "the SOFT_RESET write did not reach rst_txw_n");
        break;
      }
      latency_sum_ns += (static_cast<double>(h.transmit_reset_ps) - static_cast<double>(issued_ps)) * 1e-3;
      latency_ns = latency_sum_ns / ++latency_count;
      h.wait(5 * US);
      uint32_t ok_moved = event(10 * p + 4) - ok_before, fcs_moved = event(10 * p + 5) - fcs_before;

      bool whole = seen && last.bytes.size() == size;
      uint64_t fell_ps = whole ? last.end_ps : end_ps;
      double landed_ns = (static_cast<double>(h.transmit_reset_ps) - static_cast<double>(fell_ps)) * 1e-3;
      uint32_t want_ok = whole && last.fcs_ok && !last.error, want_fcs = whole && !(last.fcs_ok && !last.error);
      steps++;
      whole_frames += whole;
      cut_frames += !whole;
      std::printf("MEASURE tx_reset_gap step %d: aimed %+.0f ns, rst_txw_n fell %+.1f ns from TX_EN falling, frame %s%s, EVENT[%d] +%u (expected +%u), EVENT[%d] +%u "
                  "(expected +%u)\n",
                  steps, offset_ns, landed_ns, whole ? "whole" : "cut", whole ? (want_ok ? " and good" : " with TX_ER or a bad FCS") : "", 10 * p + 4, ok_moved, want_ok,
                  10 * p + 5, fcs_moved, want_fcs);
      if (ok_moved != want_ok || fcs_moved != want_fcs) {
        if (!wrong)
          first_wrong = format("reset %+.1f ns from TX_EN falling after a whole frame%s: EVENT[%d] moved by %u and EVENT[%d] by %u, expected %u and %u", landed_ns,
                               want_ok ? " with a good FCS" : "", 10 * p + 4, ok_moved, 10 * p + 5, fcs_moved, want_ok, want_fcs);
        wrong++;
      }
    }
    h.phy_tx[p]->on_frame = previous;
    std::printf("MEASURE tx_reset_gap: %d steps, %d frames whole, %d cut, %d miscounted\n", steps, whole_frames, cut_frames, wrong);
    if (wrong) fail("tx_reset.count", format("%d of %d steps miscounted, first %s", wrong, steps, first_wrong.c_str()));
    if (!Log::get().stopped() && (whole_frames == 0 || cut_frames == 0))
      fail("tb.tx_reset", "the sweep did not both cut a frame and land after a whole one");
  }

  void measure_stop() {
    h.window_end_ps = h.sim->now();
    double span_us = (h.window_end_ps - h.window_start_ps) * 1e-6;
    double total = 0;
    for (int p = 0; p < 4; p++) {
      double mbps = h.window_tx_bytes[p] * 8.0 / span_us;
      double in_mbps = h.window_rx_bytes[p] * 8.0 / span_us;
      total += mbps;
      std::printf("MEASURE port=%d in_mbps=%.1f out_mbps=%.1f out_frames=%llu\n", p, in_mbps, mbps, static_cast<unsigned long long>(h.window_tx_frames[p]));
    }
    window_held_end = held_bytes();
    uint64_t in_bytes = 0, out_bytes = 0;
    for (int p = 0; p < 4; p++) {
      in_bytes += h.window_rx_bytes[p];
      out_bytes += h.window_tx_bytes[p];
    }
    std::printf("MEASURE total_out_mbps=%.1f window_us=%.1f\n", total, span_us);
    std::printf("MEASURE window in_bytes=%llu out_bytes=%llu held_at_open=%llu held_at_close=%llu\n", static_cast<unsigned long long>(in_bytes),
                static_cast<unsigned long long>(out_bytes), static_cast<unsigned long long>(window_held_start), static_cast<unsigned long long>(window_held_end));
#ifdef TB_INTERNAL
    uint64_t frames = h.backlog_frames - window_backlog_frames;
    uint64_t cycles = h.backlog_cycles - window_backlog_cycles;
    if (frames)
      std::printf("MEASURE classifier_cycles_per_frame_backlogged=%.2f frames=%llu of %llu\n", static_cast<double>(cycles) / frames,
                  static_cast<unsigned long long>(frames), static_cast<unsigned long long>(h.enqueued - window_enqueued));
#endif
    for (int c = 0; c < 2; c++) {
      SdramModel& m = *h.sdram[c];
      std::printf("MEASURE sdram%d utilisation=%.3f read_beats=%llu write_beats=%llu refreshes=%llu\n", c, m.edges ? static_cast<double>(m.data_edges) / m.edges : 0.0,
                  static_cast<unsigned long long>(m.read_beats), static_cast<unsigned long long>(m.write_beats), static_cast<unsigned long long>(m.refreshes));
    }
  }

  // Per port, the frame bytes out over the window against min_mbps. Over all ports, the bytes
  // out against in_share of the bytes in, and with in_flight=on against the bytes in less what
  // the buffer holds on chip, so that a backlog growing in SDRAM fails even where it pauses no
  // port and loses nothing.
  void expect_rate(const Statement& st) {
    if (!h.window_end_ps || h.window_end_ps <= h.window_start_ps) {
      fail("rate.window", "expect_rate without a closed measurement window");
      return;
    }
    double span_us = (h.window_end_ps - h.window_start_ps) * 1e-6;
    for (int p : ports_of(st)) {
      double mbps = h.window_tx_bytes[p] * 8.0 / span_us;
      if (mbps < st.real("min_mbps", 0)) fail("rate", format("port %d carried %.1f Mb/s, expected at least %.1f", p, mbps, st.real("min_mbps", 0)));
    }
    if (!st.has("in_share") && !st.has("in_flight")) return;
    uint64_t in_bytes = 0, out_bytes = 0;
    for (int p = 0; p < 4; p++) {
      in_bytes += h.window_rx_bytes[p];
      out_bytes += h.window_tx_bytes[p];
    }
    if (!in_bytes) {
      fail("rate.window", "no frame bytes entered in the measurement window");
      return;
    }
    double share = static_cast<double>(out_bytes) / static_cast<double>(in_bytes);
    int64_t shortfall = static_cast<int64_t>(in_bytes) - static_cast<int64_t>(out_bytes);
    std::printf("MEASURE rate in_mbps=%.1f out_mbps=%.1f out_over_in=%.5f shortfall_bytes=%lld in_flight_bound=%llu\n", in_bytes * 8.0 / span_us,
                out_bytes * 8.0 / span_us, share, static_cast<long long>(shortfall), static_cast<unsigned long long>(IN_FLIGHT_BYTES));
    if (st.has("in_share") && share < st.real("in_share", 1.0))
      fail("rate.share", format("%llu bytes out for %llu in over %.0f us, %.4f of the input, expected at least %.4f", static_cast<unsigned long long>(out_bytes),
                                static_cast<unsigned long long>(in_bytes), span_us, share, st.real("in_share", 1.0)));
    if (st.text("in_flight", "off") != "on") return;
    for (int p = 0; p < 4; p++)
      if (h.board.ports[p].tx_pause != window_pause_start[p])
        fail("rate.in_flight", format("port %d sent XOFF in the window, so the receive FIFOs are not within the bound", p));
    if (shortfall > static_cast<int64_t>(IN_FLIGHT_BYTES))
      fail("rate.in_flight", format("%lld bytes more in than out over %.0f us, more than the %llu bytes the buffer holds on chip", static_cast<long long>(shortfall), span_us,
                                    static_cast<unsigned long long>(IN_FLIGHT_BYTES)));
  }

  void check_counters() {
    DutCounters c = dut.counters();
    auto expect = [](const char* name, int index, uint64_t dut_value, uint64_t model) {
      if (dut_value != model)
        fail("counters", format("%s[%d] is %llu, the reference model has %llu", name, index, static_cast<unsigned long long>(dut_value), static_cast<unsigned long long>(model)));
    };
    for (int p = 0; p < 4; p++) {
      const PortTally& t = h.board.ports[p];
      expect("rx_ok", p, c.rx_ok[p], t.rx_good);
      expect("rx_fcs", p, c.rx_fcs[p], t.rx_fcs + t.rx_error);
      expect("tx_fcs", p, c.tx_fcs[p], t.tx_fcs_expected);
      expect("rx_length", p, c.rx_length[p], t.rx_length);
      expect("rx_overflow", p, c.rx_overflow[p], 0);
      expect("tx_ok", p, c.tx_ok[p], t.tx_frames);
      expect("pause_rx", p, c.pause_rx[p], t.rx_pause);
      expect("pause_tx", p, c.pause_tx[p], t.tx_pause + t.tx_xon);
      expect("drop", p, c.drop[p], 0);
    }
    for (int q = 0; q < 32; q++) {
      expect("enqueued", q, c.enqueued[q], h.board.queue_in[q]);
      expect("dequeued", q, c.dequeued[q], h.board.queue_out[q]);
    }
  }

  void run_action(const Statement& st) {
    const std::string& k = st.keyword;
    Log::get().info("line %d: %s", st.line, k.c_str());
    if (k == "configure") {
      configure(st);
    } else if (k == "wait_ready") {
      dut.wait_ready(st.integer("timeout_us", 1500) * US);
    } else if (k == "addr") {
      uint64_t mac = parse_mac(st.text("mac", ""));
      int port = static_cast<int>(st.integer("port", 0));
      dut.set_address(mac, port);
      h.board.classification.set(mac, port);
    } else if (k == "default_port") {
      int in = static_cast<int>(st.integer("in", 0));
      Classification& c = h.board.classification;
      c.default_port[in] = static_cast<int>(st.integer("out", c.default_port[in]));
      c.default_class[in] = static_cast<int>(st.integer("class", c.default_class[in]));
      dut.set_port_default(in, c.default_port[in], c.default_class[in]);
    } else if (k == "write") {
      h.write(static_cast<uint16_t>(st.integer("addr", 0)), static_cast<uint32_t>(st.integer("data", 0)));
    } else if (k == "read") {
      uint16_t a = static_cast<uint16_t>(st.integer("addr", 0));
      uint32_t v = h.read(a);
      std::printf("REG 0x%04x = 0x%08x\n", a, v);
      uint32_t mask = static_cast<uint32_t>(st.integer("mask", 0xFFFFFFFF));
      if (st.has("expect")) {
        uint32_t want = static_cast<uint32_t>(st.integer("expect", 0));
        if ((v & mask) != (want & mask)) fail("register", format("0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x", a, v, want, mask));
      }
      if (st.has("min") && (v & mask) < static_cast<uint32_t>(st.integer("min", 0)))
        fail("register", format("0x%04x reads %u under mask 0x%08x, expected at least %lld", a, v & mask, mask, st.integer("min", 0)));
      if (st.has("max") && (v & mask) > static_cast<uint32_t>(st.integer("max", 0)))
        fail("register", format("0x%04x reads %u under mask 0x%08x, expected at most %lld", a, v & mask, mask, st.integer("max", 0)));
    } else if (k == "raw") {
      std::vector<uint8_t> bytes, answer, want;
      for (int b : st.list("bytes", {})) bytes.push_back(static_cast<uint8_t>(b));
      for (int b : st.list("answer", {})) want.push_back(static_cast<uint8_t>(b));
      h.host_transaction(bytes, want.size(), answer, h.host_timeout_ps);
      if (answer != want) {
        std::string got;
        for (uint8_t b : answer) got += format(" %02x", b);
        fail("host.answer", "raw command answered" + got);
      }
    } else if (k == "traffic") {
      traffic(st);
    } else if (k == "stop_traffic") {
      for (int p : ports_of(st)) h.generator[p]->stop();
    } else if (k == "wait_us") {
      h.wait(static_cast<uint64_t>(parse_real(st.value) * US));
    } else if (k == "wait_sent") {
      for (int p = 0; p < 4; p++)
        if (h.generator[p]->active && h.generator[p]->spec.frames == 0) throw std::runtime_error("wait_sent with endless traffic");
      h.wait_until([&]() { return h.traffic_done(); }, st.integer("timeout_us", 5000) * US, "the end of the offered traffic");
    } else if (k == "drain") {
      drain(st.integer("timeout_us", 3000) * US);
    } else if (k == "pause_to_dut") {
      for (int p : ports_of(st)) send_pause(p, static_cast<int>(st.integer("quanta", 0xFFFF)));
    } else if (k == "rxc_stop") {
      int p = static_cast<int>(st.integer("port", 0));
      if (st.integer("mid_frame", 1))
        h.wait_until([&]() { return h.phy_rx[p]->current != nullptr && h.sim->now() > h.phy_rx[p]->current->start_ps + 200000; }, 500 * US, "a frame in progress");
      // between frames: 64 RXC cycles after the last one, so that the MAC has committed it
      uint64_t settle_ps = static_cast<uint64_t>(64 * 8000.0 * 1000 / h.rx_speed[p]);
      if (!st.integer("mid_frame", 1))
        h.wait_until([&]() { return h.phy_rx[p]->current == nullptr && h.sim->now() > h.phy_rx[p]->last_end_ps + settle_ps; }, 2000 * US, "a gap between frames");
      h.generator[p]->stop();
      h.board.open_rx_out(p, h.sim->now());
      h.stop_rx_clock(p);
    } else if (k == "rxc_start") {
      h.start_rx_clock(static_cast<int>(st.integer("port", 0)), static_cast<int>(st.integer("speed", 1000)));
    } else if (k == "rxc_speed") {
      int p = static_cast<int>(st.integer("port", 0));
      uint64_t settle_ps = static_cast<uint64_t>(64 * 8000.0 * 1000 / h.rx_speed[p]);
      h.generator[p]->stop();
      if (!st.integer("mid_frame", 0))
        h.wait_until([&]() { return h.phy_rx[p]->current == nullptr && h.sim->now() > h.phy_rx[p]->last_end_ps + settle_ps; }, 2000 * US, "a gap between frames");
      h.phy_rx[p]->clock_stopped(h.sim->now());
      h.generator[p]->stop();
      h.board.open_rx_out(p, h.sim->now());
      h.set_rx_speed(p, static_cast<int>(st.integer("speed", 1000)));
    } else if (k == "expect_link") {
      int p = static_cast<int>(st.integer("port", 0));
      int want = static_cast<int>(st.integer("speed", h.rx_speed[p]));
      uint64_t start = h.sim->now();
      int speed = 0;
      bool up = false;
      while (h.sim->now() - start < static_cast<uint64_t>(st.integer("within_us", 1000)) * US && !Log::get().failed()) {
        up = dut.link(p, &speed) && speed == want;
        if (up) break;
        h.wait(10 * US);
      }
      if (!up) fail("link", format("port %d not in service at %d Mb/s within %lld us (reads %d)", p, want, st.integer("within_us", 1000), speed));
      else std::printf("MEASURE port=%d back_in_service_us=%.1f speed=%d\n", p, (h.sim->now() - start) * 1e-6, speed);
      h.board.close_rx_out(p, h.sim->now());
    } else if (k == "reset") {
      for (int p = 0; p < 4; p++) h.generator[p]->stop();
      uint64_t hold = static_cast<uint64_t>(st.real("hold_us", 20) * US);
      h.board.ignore_before_ps = h.sim->now() + hold;
      h.board_reset(hold, st.integer("host_first", 0) != 0);
    } else if (k == "sdram_hold") {
      // a channel soft reset held across later statements
      int c = static_cast<int>(st.integer("channel", 0));
      bool on = st.text("state", "on") == "on";
      uint64_t inits = h.sdram[c]->inits;
      std::printf("MEASURE sdram hold of channel %d %s: write beats so far %llu on channel 0, %llu on channel 1\n", c, on ? "on" : "off",
                  static_cast<unsigned long long>(h.sdram[0]->write_beats), static_cast<unsigned long long>(h.sdram[1]->write_beats));
      dut.sdram_soft_reset(c, on);
      if (on) sdram_held_from[c] = h.sim->now();
      if (!on) {
        h.wait_until([&]() { return h.sdram[c]->inits > inits && dut.sdram_up(c); }, 500 * US, "the channel up again after its soft reset");
        for (int p = 0; p < 4; p++) h.board.shaping.block(p, sdram_held_from[c], h.sim->now() + h.board.shaping.settle_ps);
      }
    } else if (k == "rx_soft_reset") {
      rx_soft_reset(st);
    } else if (k == "tx_soft_reset") {
      uint64_t hold = static_cast<uint64_t>(st.real("hold_us", 3) * US);
      // the frame on the line and those in the transmit FIFO (32 beats) may be lost
      for (int p = 0; p < 4; p++) h.board.tolerate_bad_until_ps[p] = h.sim->now() + hold + 2 * US;
      h.board.allow_transmit_loss(10);
      h.board.shaping.departures_unknown(h.sim->now());
      for (auto& g : h.grant_ps) g.clear();
      for (int p = 0; p < 4; p++) h.board.shaping.block(p, h.sim->now(), h.sim->now() + hold + h.board.shaping.settle_ps);
      int releases = h.transmit_releases;
      dut.soft_reset(1u << 4);
      h.wait(hold);
      dut.soft_reset(0);
      if (st.integer("first_cycle", 0) && !h.internal) throw std::runtime_error("first_cycle needs the core signals of the main build");
      if (st.integer("first_cycle", 0)) {
        if (!h.wait_until([&]() { return h.transmit_releases > releases; }, 50 * US, "the transmit paths out of reset")) return;
        std::printf("MEASURE transmit reset: %d MACs with a beat waiting in the first cycle after the release, %d of them took it\n", h.transmit_valid_at_release,
                    h.transmit_taken_at_release);
        if (h.transmit_valid_at_release == 0) fail("tx.first_cycle", "no egress beat waited at any MAC in the first cycle after the transmit reset");
      }
    } else if (k == "host_soft_reset") {
      uint64_t cycles = h.host_reset_cycles;
      dut.soft_reset(1u << 8);
      if (h.internal && h.host_reset_cycles == cycles) fail("host.reset", "the host soft reset was not seen at the bridge");
    } else if (k == "sdram_reset") {
      int c = static_cast<int>(st.integer("channel", 0));
      uint64_t inits = h.sdram[c]->inits;
      if (st.text("during", "any") == "write")
        h.wait_until([&]() { return h.sdram[c]->write_burst_pending() >= 2; }, 500 * US, "a write burst on the channel");
      int rises = h.channel_rises[c];
      if (st.text("during", "any") == "pending") {
        // reads held until a request has waited 200 cycles in the controller's holding register
        // or at its port, then the stop on top
        if (!h.internal) throw std::runtime_error("during=pending needs the core signals of the main build");
        dut.sdram_control(c, 2);
        if (!h.wait_until([&]() { return h.waiting_cycles[c] >= 200; }, 200 * US, "a request waiting 200 cycles at the controller with reads held")) return;
        dut.sdram_control(c, 3);
      } else {
        dut.sdram_soft_reset(c, true);
      }
      uint64_t stopped_ps = h.sim->now();
      h.wait(static_cast<uint64_t>(st.real("hold_us", 2) * US));
      dut.sdram_soft_reset(c, false);
      h.wait_until([&]() { return h.sdram[c]->inits > inits; }, 500 * US, "the SDRAM initialised again after the soft reset");
      // the head buffers may run dry while the channel is down, so no port has room then
      for (int p = 0; p < 4; p++) h.board.shaping.block(p, stopped_ps, h.sim->now() + h.board.shaping.settle_ps);
      bool check = st.text("first_cycle", "report") == "check";
      if (check && !h.internal) throw std::runtime_error("first_cycle=check needs the core signals of the main build");
      if (h.internal) {
        // the controller's request port in the first cycle after ch_up rises
        if (!h.wait_until([&]() { return h.channel_rises[c] > rises; }, 100 * US, "ch_up after the channel stop")) return;
        std::printf("MEASURE sdram%d channel stop: request %s at the controller in the last cycle before ch_up rose, %s in the first cycle after, %s\n", c,
                    h.pending_last_down[c] ? "pending" : "none", h.valid_at_rise[c] ? "pending" : "none", h.taken_at_rise[c] ? "taken" : "not taken");
        if (check && h.pending_last_down[c] && !h.valid_at_rise[c])
          fail("sdram.first_cycle", format("channel %d: a request pending through the stop was withdrawn as ch_up rose", c));
        else if (check && h.valid_at_rise[c] && !h.taken_at_rise[c])
          fail("sdram.first_cycle", format("channel %d: a request waited in the first cycle after the stop and was not taken", c));
        else if (check && !h.valid_at_rise[c])
          fail("sdram.first_cycle", format("channel %d: no request met the controller in the first cycle after the stop, %s while it was down", c,
                                           h.pending_when_down[c] ? "though one was pending" : "and none was pending"));
        if (h.sim->run_until([&]() { return h.first_access_delay[c] >= 0; }, 100 * US))
          std::printf("MEASURE sdram%d channel stop: first request taken %d core cycles after ch_up rose\n", c, h.first_access_delay[c]);
      }
    } else if (k == "mem_inject") {
      dut.mem_inject(static_cast<int>(st.integer("mem", 0)), st.text("kind", "single") == "double");
    } else if (k == "mem_expect") {
      int mem = static_cast<int>(st.integer("mem", 0));
      MemoryStatus s = dut.mem_status(mem);
      if (st.has("single_min") && s.single_errors < static_cast<uint32_t>(st.integer("single_min", 0)))
        fail("mem.single", format("memory 0x%02x counts %u corrected errors, expected at least %lld", mem, s.single_errors, st.integer("single_min", 0)));
      if (st.has("single") && s.single_errors != static_cast<uint32_t>(st.integer("single", 0)))
        fail("mem.single", format("memory 0x%02x counts %u corrected errors, expected %lld", mem, s.single_errors, st.integer("single", 0)));
      if (st.has("double") && s.double_errors != static_cast<uint32_t>(st.integer("double", 0)))
        fail("mem.double", format("memory 0x%02x counts %u uncorrectable errors, expected %lld", mem, s.double_errors, st.integer("double", 0)));
    } else if (k == "trace_capture") {
      dut.trace_capture(st.text("force", "apart") == "together");
    } else if (k == "rx_poison") {
      if (st.has("at_byte") && !st.integer("mid_frame", 0)) throw std::runtime_error("at_byte needs mid_frame=1");
      if (st.integer("mid_frame", 0)) rx_poison_mid_frame(static_cast<int>(st.integer("port", 0)), static_cast<int>(st.integer("at_byte", 64)));
      else rx_poison(st);
    } else if (k == "expect_status") {
      expect_status(st);
    } else if (k == "expect_poison_counts") {
      expect_poison_counts(st);
    } else if (k == "expect_poison") {
      expect_poison(st);
    } else if (k == "expect_clear_outcome") {
      expect_clear_outcome(st);
    } else if (k == "dram_flip") {
      dram_flip(st);
    } else if (k == "slow_channel") {
      dut.set_refresh_interval(static_cast<int>(st.integer("channel", 0)), static_cast<int>(st.integer("refresh_cycles", 0)));
    } else if (k == "measure") {
      if (st.value == "start") {
        h.window_start_ps = h.sim->now();
        h.window_end_ps = 0;
        for (int p = 0; p < 4; p++) h.window_tx_bytes[p] = h.window_tx_frames[p] = h.window_rx_bytes[p] = 0;
        for (int q = 0; q < 32; q++) h.window_queue_bytes[q] = 0;
        for (int c = 0; c < 2; c++) h.sdram[c]->clear_counts();
        window_enqueued = h.enqueued;
        window_backlog_frames = h.backlog_frames;
        window_backlog_cycles = h.backlog_cycles;
        window_held_start = held_bytes();
        for (int p = 0; p < 4; p++) window_pause_start[p] = h.board.ports[p].tx_pause;
      } else {
        measure_stop();
      }
    } else if (k == "latency") {
      latency(st);
    } else if (k == "expect_pause") {
      for (int p : ports_of(st))
        if (h.board.ports[p].tx_pause < static_cast<uint64_t>(st.integer("min", 1)))
          fail("pause", format("port %d sent %llu XOFF frames, expected at least %lld", p, static_cast<unsigned long long>(h.board.ports[p].tx_pause), st.integer("min", 1)));
    } else if (k == "expect_no_pause") {
      for (int p : ports_of(st))
        if (h.board.ports[p].tx_pause) fail("pause", format("port %d sent %llu XOFF frames below the rated load", p, static_cast<unsigned long long>(h.board.ports[p].tx_pause)));
    } else if (k == "expect_rate") {
      expect_rate(st);
    } else if (k == "expect_queue_rate") {
      // frame bytes delivered from the listed queues together, over the measurement window
      double span_us = ((h.window_end_ps ? h.window_end_ps : h.sim->now()) - h.window_start_ps) * 1e-6;
      std::vector<int> queues = st.list("queues", {});
      uint64_t total = 0;
      std::string names;
      for (int q : queues) {
        if (q < 0 || q > 31) throw std::runtime_error("queue out of range");
        total += h.window_queue_bytes[q];
        names += (names.empty() ? "" : ",") + std::to_string(q);
      }
      double mbps = span_us > 0 ? total * 8.0 / span_us : 0;
      std::printf("MEASURE queues=%s out_mbps=%.3f window_us=%.1f\n", names.c_str(), mbps, span_us);
      if (mbps < st.real("min_mbps", 0) || (st.has("max_mbps") && mbps > st.real("max_mbps", 0)))
        fail("rate.queue", format("queues %s carried %.3f Mb/s, expected %.3f to %s", names.c_str(), mbps, st.real("min_mbps", 0),
                                  st.has("max_mbps") ? format("%.3f", st.real("max_mbps", 0)).c_str() : "any"));
    } else if (k == "shape_exempt") {
      for (int q : st.list("queues", {})) {
        if (q < 0 || q > 31) throw std::runtime_error("queue out of range");
        h.board.shaping.exempt(q);
      }
    } else if (k == "shape_registers") {
      dut.shape_registers();
    } else if (k == "expect_level") {
      int q = static_cast<int>(st.integer("queue", 0));
      if (q < 0 || q > 31) throw std::runtime_error("queue out of range");
      int level = dut.shape_level(q);
      std::printf("MEASURE queue=%d level=%d\n", q, level);
      if ((st.has("min") && level < st.integer("min", 0)) || (st.has("max") && level > st.integer("max", 0)))
        fail("shape.level", format("LEVEL of queue %d reads %d, expected %lld to %lld", q, level, st.integer("min", -131072), st.integer("max", 131071)));
    } else if (k == "expect_shaping") {
      if (!h.internal) throw std::runtime_error("expect_shaping needs the core signals of the main build");
      std::vector<int> queues = st.list("queues", {});
      for (int q : queues)
        if (q < 0 || q > 31) throw std::runtime_error("queue out of range");
      shaping_expected.push_back({queues, static_cast<uint64_t>(st.integer("min_frames", 1)), static_cast<uint64_t>(st.integer("min_windows", 0))});
    } else if (k == "expect_util") {
      double u0 = h.sdram[0]->edges ? static_cast<double>(h.sdram[0]->data_edges) / h.sdram[0]->edges : 0;
      double u1 = h.sdram[1]->edges ? static_cast<double>(h.sdram[1]->data_edges) / h.sdram[1]->edges : 0;
      if (std::abs(u0 - u1) > st.real("max_diff", 0.1)) fail("util", format("channel utilisation %.3f and %.3f differ by more than %.3f", u0, u1, st.real("max_diff", 0.1)));
    } else if (k == "expect_hdr_errors") {
      DutCounters c = dut.counters();
      int side = static_cast<int>(st.integer("side", 0));
      if (c.header_errors[side] < static_cast<uint64_t>(st.integer("min", 1)))
        fail("hdr_errors", format("side %d counted %llu header errors", side, static_cast<unsigned long long>(c.header_errors[side])));
    } else if (k == "expect_positions") {
      expect_positions(st);
    } else if (k == "tx_reset_gap") {
      tx_reset_gap(st);
    } else if (k == "check_counters") {
      check_counters();
    } else if (k == "capture") {
      int position = static_cast<int>(st.integer("position", 0));
      int latency = static_cast<int>(st.integer("latency", 5));
      dut.set_capture(position, latency);
      double expected = phase + position * h.phase_step_ps;
      double measured = h.capture_phase_ps ? h.capture_phase_ps() : phase + h.phase_offset_ps;
      std::printf("MEASURE capture position=%d latency=%d edge %.0f ps after clk_sdram (%.0f ps expected)\n", position, latency, measured, expected);
      if (std::abs(measured - expected) > 1.0)
        fail("phase.pll", format("capture edge %.0f ps after clk_sdram at position %d, expected %.0f ps", measured, position, expected));
    } else if (k == "phase_step") {
      bool refusal_allowed = st.text("refusal", "fail") == "allowed";
      int accepted = 0, steps = static_cast<int>(st.integer("steps", 1));
      for (int i = 0; i < steps && !Log::get().stopped(); i++) accepted += dut.phase_step(st.text("dir", "up") == "up", refusal_allowed);
      if (refusal_allowed) std::printf("MEASURE %d of %d phase steps accepted, PHASE reads 0x%05x\n", accepted, steps, h.read(0x0030));
      std::printf("MEASURE capture phase now %.0f ps after clk_sdram (%+.0f ps from the build setting)\n", phase + h.phase_offset_ps, h.phase_offset_ps);
    } else if (k == "expect_capture_phase") {
      // the capture edge as the PLL places it, in steps from the build setting
      double measured = h.capture_phase_ps ? h.capture_phase_ps() : phase + h.phase_offset_ps;
      double offset = std::fmod(measured - phase + 4.5 * 8000.0, 8000.0) - 4000.0;
      double steps = offset / h.phase_step_ps;
      uint32_t register_value = h.read(0x0030);
      std::printf("MEASURE capture edge %.0f ps after clk_sdram, %+.2f steps from the build setting, PHASE reads 0x%05x\n", measured, steps, register_value);
      if (steps < st.integer("min_steps", -4) - 0.01 || steps > st.integer("max_steps", 4) + 0.01)
        fail("phase.limit", format("the capture edge stands %+.2f steps from the build setting, PHASE reads position %d, limit %lld to %lld", steps,
                                   static_cast<int8_t>(register_value & 0xFF), st.integer("min_steps", -4), st.integer("max_steps", 4)));
#ifdef TB_BOARD
    } else if (board_action(h, st)) {
#endif
    } else {
      throw std::runtime_error("no action for " + k);
    }
  }

  // The monitor's lower bound needs a window of 10 ms in which a queue stays backlogged. A
  // queue that sent while shaped and had no such window fails, unless the case names the
  // full-length run that checks it or exempts the queue.
  void finish_shaping() {
    ShapingMonitor& m = h.board.shaping;
    m.finish(h.sim->now());
    h.board.shaping_grants.finish(h.sim->now());
    for (int p = 0; p < 4; p++)
      if (h.grant_delay_max_us[p] > 0)
        std::printf("MEASURE port=%d grant_to_pin_us min=%.3f max=%.3f\n", p, h.grant_delay_min_us[p], h.grant_delay_max_us[p]);
    for (auto& e : shaping_expected)
      for (int q : e.queues) {
        ShapingMonitor::Report g = h.board.shaping_grants.report(q);
        if (g.frames_checked < e.min_frames)
          fail("shape.unchecked", format("queue %d: %llu grants held to the upper bound, expected at least %llu", q, static_cast<unsigned long long>(g.frames_checked),
                                         static_cast<unsigned long long>(e.min_frames)));
        ShapingMonitor::Report r = m.report(q);
        if (r.frames_checked < e.min_frames)
          fail("shape.unchecked", format("queue %d: %llu frames held to the upper bound, expected at least %llu", q, static_cast<unsigned long long>(r.frames_checked),
                                         static_cast<unsigned long long>(e.min_frames)));
        if (r.windows_checked < e.min_windows)
          fail("shape.unchecked", format("queue %d: %llu windows held to the lower bound, expected at least %llu", q, static_cast<unsigned long long>(r.windows_checked),
                                         static_cast<unsigned long long>(e.min_windows)));
      }
    for (int q = 0; q < 32; q++) {
      if (!m.ever_shaped(q) || m.exempted(q) || !m.report(q).frames_checked || m.report(q).windows_checked) continue;
      if (lower_bound_run.empty())
        fail("shape.unchecked", format("queue %d was shaped, but no window of %.0f ms held it to the lower bound and the case names no run that does", q, m.window_ps * 1e-9));
      else
        std::printf("NOTE queue %d: lower bound not checked here (no %.0f ms window), full/%s checks it\n", q, m.window_ps * 1e-9, lower_bound_run.c_str());
    }
  }

  void drain(uint64_t timeout_ps) {
    // The scoreboard is walked at most once a simulated microsecond, because a walk per
    // evaluation over some 20,000 held frames made the drain of a full buffer take hours.
    uint64_t next_walk = 0;
    auto drained = [&]() {
      if (!h.traffic_done() || h.sim->now() < next_walk) return false;
      next_walk = h.sim->now() + US;
      return h.board.outstanding_count() == 0;
    };
    if (h.wait_until(drained, timeout_ps, "every expected frame at its egress port")) return;
    int shown = 0;
    for (auto& [key, f] : h.board.outstanding)
      if (!f->may_lose && shown++ < 5)
        Log::get().note(format("still expected: frame %llx from port %d to queue %d, %zu bytes, sent %.3f to %.3f us", static_cast<unsigned long long>(key), f->in_port, f->queue,
                               f->bytes.size(), f->start_ps * 1e-6, f->end_ps * 1e-6));
  }
};

}  // namespace

int main(int argc, char** argv) {
  Options options;
  std::string coverage_path;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        std::fprintf(stderr, "%s needs a value\n", a.c_str());
        std::exit(2);
      }
      return argv[++i];
    };
    if (a == "--case") options.case_path = value();
    else if (a == "--seed") options.seed = std::stoull(value()), options.seed_given = true;
    else if (a == "--phase-ps") options.sdram_phase_ps = std::stod(value());
    else if (a == "--verbose") options.verbose = true;
    else if (a == "--coverage") coverage_path = value();
    else if (a == "--selftest") return run_selftest();
    else if (a.rfind("+verilator", 0) == 0) continue;
    else {
      std::fprintf(stderr, "unknown option %s\n", a.c_str());
      return 2;
    }
  }
  if (options.case_path.empty()) {
    std::fprintf(stderr, "usage: %s --case FILE [--seed N] [--phase-ps PS] [--verbose]\n", argv[0]);
    return 2;
  }

  CaseFile file;
  try {
    file = parse_case(options.case_path);
  } catch (const std::exception& e) {
    std::printf("RESULT ERROR %s\n", e.what());
    return 2;
  }

  auto wall_start = std::chrono::steady_clock::now();
  Log& log = Log::get();
  log.verbose = options.verbose;
  Harness h(options);
  std::string expected_check;
  uint64_t seed = options.seed;
  double phase = options.sdram_phase_ps, drift_ppm = 100, drift_period_us = 400;
  std::string fault, lower_bound_run;
  bool counters_on = true;
  bool runner_throttle = false;
  int pulses = 1;
  std::vector<std::pair<int, int>> start_speeds;
  try {
    for (auto& st : file.settings) {
      if (st.keyword == "seed" && !options.seed_given) seed = static_cast<uint64_t>(parse_integer(st.value));
      else if (st.keyword == "time_limit_us") h.time_limit_ps = static_cast<uint64_t>(parse_integer(st.value)) * US;
      else if (st.keyword == "sdram_phase_ps") phase = static_cast<double>(parse_integer(st.value));
      else if (st.keyword == "drift") drift_ppm = st.real("max_ppm", 100), drift_period_us = st.real("period_us", 400);
      else if (st.keyword == "expect_fail") expected_check = st.value;
      else if (st.keyword == "tb_fault") fault = st.value;
      else if (st.keyword == "lower_bound_run") lower_bound_run = st.value;
      else if (st.keyword == "counters") counters_on = st.value == "on";
      else if (st.keyword == "power_on") pulses = static_cast<int>(st.integer("pulses", 1));
      else if (st.keyword == "start_speed") {
        std::string p = st.text("port", "all");
        for (int port = 0; port < 4; port++)
          if (p == "all" || parse_integer(p) == port) start_speeds.push_back({port, static_cast<int>(st.integer("speed", 1000))});
      }
    }
  } catch (const std::exception& e) {
    std::printf("RESULT ERROR %s\n", e.what());
    return 2;
  }

  std::printf("CASE %s seed=%llu sdram_phase_ps=%.0f drift_ppm=%.0f reset_pulses=%d\n", file.name.c_str(), static_cast<unsigned long long>(seed), phase, drift_ppm, pulses);
  h.build(seed, phase, drift_ppm, drift_period_us);
  // The scheduler takes a new RATE within 256 cycles and SHAPE at its next decision, and a
  // granted frame waits at most for the 512 bytes of the transmit FIFO and its own start, so
  // the pins follow a write within 20 us. An interval at the pins can also hold the frame under
  // way in the reassembler and the transmit FIFO's 512 bytes, granted before it.
  h.board.shaping.layout = h.board.shaping_grants.layout = shaping_layout();
  h.board.shaping.transmit_extra = 1522 + 512;
  h.board.shaping_grants.view = "grants";
  h.board.shaping_grants.settle_ps = 6 * US;
  for (auto [port, speed] : start_speeds) h.set_rx_speed(port, speed);
  if (fault == "corrupt_byte") h.board.fault_corrupt_byte = true;
  if (fault == "wrong_queue") h.board.fault_wrong_queue = true;
  if (fault == "sdram_trcd") h.sdram[0]->timing.trcd_ns = 40.0;
  if (fault == "sdram_refresh") h.sdram[1]->timing.trefi_ns = 1000.0;
  if (fault == "status_flip") h.fault_status_flip = true;
  if (fault == "clear_miscount") h.fault_clear_miscount = true;
  if (fault == "status_units") h.fault_status_units = true;
  if (fault == "shape_rate_half") h.board.shaping.fault_rate_scale = h.board.shaping_grants.fault_rate_scale = 0.5;
  if (fault == "egress_throttle") runner_throttle = true;
  if (fault == "shape_rate_double") h.board.shaping.fault_rate_scale = h.board.shaping_grants.fault_rate_scale = 2.0;
  if (!lower_bound_run.empty()) {
    size_t slash = options.case_path.find_last_of('/');
    std::string full = (slash == std::string::npos ? std::string(".") : options.case_path.substr(0, slash)) + "/full/" + lower_bound_run + ".case";
    if (!std::ifstream(full)) {
      std::printf("RESULT ERROR the case names %s, which does not exist\n", full.c_str());
      return 2;
    }
  }

  Runner runner(h, file);
  runner.phase = phase;
  runner.lower_bound_run = lower_bound_run;
  log.stop_on_failure = expected_check.empty();
  h.power_on_reset(pulses);

  // Harness fault: while the measurement window is open, the link partners hold each egress
  // port to 603 Mb/s of frames (96.5% of 625) with pause frames, checked every 20 us: a pause of
  // 100 quanta, renewed every 40 us, while the port is ahead of that rate, and an XON once it
  // falls behind. The backlog then grows in SDRAM, far below any queue's threshold.
  bool throttled[4] = {};
  uint64_t throttle_sent_ps[4] = {};
  std::function<void()> throttle = [&]() {
    uint64_t now = h.sim->now();
    if (h.window_start_ps && !h.window_end_ps && now > h.window_start_ps)
      for (int p = 0; p < 4; p++) {
        bool ahead = h.window_tx_bytes[p] * 8.0 >= 603.0 * (now - h.window_start_ps) * 1e-6;
        if (ahead && (!throttled[p] || now - throttle_sent_ps[p] >= 40 * US)) {
          runner.send_pause(p, 100);
          throttled[p] = true;
          throttle_sent_ps[p] = now;
        } else if (!ahead && throttled[p]) {
          runner.send_pause(p, 0);
          throttled[p] = false;
        }
      }
    h.sim->at(now + 20 * US, throttle);
  };
  if (runner_throttle) h.sim->at(h.sim->now() + 20 * US, throttle);
  try {
    for (auto& st : file.actions) {
      runner.run_action(st);
      if (h.sim->abort) break;
      if (log.failed() && expected_check.empty()) break;
    }
    if ((!log.failed() || !expected_check.empty()) && !h.sim->abort) {
      for (int p = 0; p < 4; p++)
        if (h.generator[p]->spec.frames == 0) h.generator[p]->stop();
      runner.drain(3000 * US);
      h.wait(20 * US);
      h.board.final_check();
      runner.finish_shaping();
      if (counters_on && !log.failed()) runner.check_counters();
      for (auto& v : runner.payload_victims)
        if (h.board.corrupted_allowed == 0)
          fail("dram_flip", format("frame %llx left intact after its data were flipped in SDRAM", static_cast<unsigned long long>(v->key)));
    }
  } catch (const std::exception& e) {
    std::printf("RESULT ERROR %s\n", e.what());
    return 2;
  }

  // summary
#ifdef TB_BOARD
  board_report(h);
#endif
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  for (int p = 0; p < 4; p++) {
    const PortTally& t = h.board.ports[p];
    std::printf("PORT %d rx_good=%llu rx_fcs=%llu rx_length=%llu rx_error=%llu rx_cut=%llu lost=%llu tx=%llu tx_bad=%llu pause_out=%llu xon_out=%llu pause_in=%llu\n", p,
                static_cast<unsigned long long>(t.rx_good), static_cast<unsigned long long>(t.rx_fcs), static_cast<unsigned long long>(t.rx_length),
                static_cast<unsigned long long>(t.rx_error), static_cast<unsigned long long>(t.rx_cut), static_cast<unsigned long long>(t.lost),
                static_cast<unsigned long long>(t.tx_frames),
                static_cast<unsigned long long>(t.tx_bad), static_cast<unsigned long long>(t.tx_pause), static_cast<unsigned long long>(t.tx_xon),
                static_cast<unsigned long long>(t.rx_pause));
  }
  std::printf("SUMMARY delivered=%llu lost_allowed=%llu corrupted_allowed=%llu sim_us=%.1f wall_s=%.1f host_transactions=%llu sdram_inits=%llu/%llu evals=%llu\n",
              static_cast<unsigned long long>(h.board.delivered), static_cast<unsigned long long>(h.board.lost_allowed),
              static_cast<unsigned long long>(h.board.corrupted_allowed), h.sim->now() * 1e-6, wall, static_cast<unsigned long long>(h.host_transactions),
              static_cast<unsigned long long>(h.sdram[0]->inits), static_cast<unsigned long long>(h.sdram[1]->inits), static_cast<unsigned long long>(h.sim->evals));

  int code = 0;
  if (!expected_check.empty()) {
    bool seen = false, other = false;
    for (auto& f : log.failures) {
      if (f.check.rfind(expected_check, 0) == 0) seen = true;
      else other = true;
    }
    if (seen && !other) {
      std::printf("RESULT PASS %s (check %s fired as intended)\n", file.name.c_str(), expected_check.c_str());
      code = 0;
    } else {
      std::printf("RESULT FAIL %s: expected check %s %s\n", file.name.c_str(), expected_check.c_str(), seen ? "fired, but so did others" : "did not fire");
      code = 1;
    }
  } else if (log.failed()) {
    std::printf("RESULT FAIL %s: %zu failures, first %s: %s\n", file.name.c_str(), log.failures.size(), log.failures[0].check.c_str(), log.failures[0].text.c_str());
    code = 1;
  } else {
    std::printf("RESULT PASS %s\n", file.name.c_str());
  }
#if VM_COVERAGE
  if (!coverage_path.empty()) h.context->coveragep()->write(coverage_path.c_str());
#endif
  return code;
}
