// Harness self-test: every model check on a good and on a bad input, without the DUT
#include <cstdio>
#include <fstream>
#include <map>
#include <stdexcept>

#include "case.h"
#include "harness.h"

namespace tb {

namespace {

int problems = 0;

// runs one scenario and compares the checks that fired with the ones expected
void expect_checks(const char* scenario, const std::vector<std::string>& wanted) {
  Log& log = Log::get();
  std::vector<std::string> fired;
  for (auto& f : log.failures) fired.push_back(f.check);
  bool ok = true;
  for (auto& w : wanted) {
    bool seen = false;
    for (auto& f : fired) seen |= f.rfind(w, 0) == 0;
    ok &= seen;
  }
  for (auto& f : fired) {
    bool expected = false;
    for (auto& w : wanted) expected |= f.rfind(w, 0) == 0;
    ok &= expected;
  }
  std::map<std::string, int> counts;
  for (auto& f : fired) counts[f]++;
  std::printf("SELFTEST %-48s %s (fired:", scenario, ok ? "ok" : "WRONG");
  for (auto& [name, n] : counts) std::printf(" %s x%d", name.c_str(), n);
  std::printf(")\n");
  if (!ok) problems++;
  log.failures.clear();
}

Classification simple_classification() {
  Classification c;
  c.set(0x021000000100ull, 1);
  c.set(0x021000000200ull, 2);
  c.default_port[0] = 1;
  return c;
}

// PHY receive model looped into the transmit decoder at one speed
void phy_loopback(int speed, bool corrupt) {
  Classification c = simple_classification();
  Generator gen(0, 99 + speed);
  gen.classification = &c;
  TrafficSpec spec;
  spec.frames = speed == 10 ? 3 : 12;
  spec.size_min = 64;
  spec.size_max = speed == 10 ? 200 : 1518;
  spec.queues = {8, 9, 12, 15, 16, 23};
  spec.load = 1.0;
  gen.start(spec, 0);

  PhyReceive rx(0, 7);
  rx.speed = speed;
  rx.next_frame = [&](uint64_t now) { return gen.next(now, speed); };
  std::vector<FramePtr> sent;
  rx.on_sent = [&](const FramePtr& f) { sent.push_back(f); };
  PhyTransmit tx(0);
  std::vector<TxFrame> seen;
  tx.on_frame = [&](TxFrame& f) { seen.push_back(f); };

  uint64_t t = 0;
  uint64_t symbols = 0;
  int cycles_per_symbol = speed == 1000 ? 1 : speed == 100 ? 5 : 50;

  // one symbol onto the transmit pins, with TXC and TX_CTL as the MAC forms them at 10 and
  // 100 Mb/s: counting half cycles from the nibble change, TXC is high from ceil(H/4) to
  // ceil(3H/4) - 1 and TX_CTL carries TX_EN before H/2 and TX_EN xor TX_ER after
  auto emit = [&](uint8_t rxd, uint8_t ctl) {
    for (int k = 0; k < cycles_per_symbol; k++, t += 8000) {
      if (speed == 1000) {
        tx.clock(t, rxd, ctl, 0, true);
        continue;
      }
      int halves = 2 * cycles_per_symbol;
      auto txc = [&](int hc) { return hc >= (halves + 3) / 4 && hc <= (3 * halves + 3) / 4 - 1; };
      bool en = ctl & 1, en_xor_er = (ctl >> 1) & 1;
      int h0 = 2 * k, h1 = 2 * k + 1;
      uint8_t pattern = static_cast<uint8_t>((txc(h0) ? 1 : 0) | ((txc(h1) ? 1 : 0) << 1));
      uint8_t tx_ctl = static_cast<uint8_t>((h0 < halves / 2 ? en : en_xor_er) | ((h1 < halves / 2 ? en : en_xor_er) << 1));
      tx.clock(t, static_cast<uint8_t>((rxd & 15) | ((rxd & 15) << 4)), tx_ctl, pattern, false);
    }
  };

  while ((sent.size() < spec.frames || rx.current) && t < 400000000000ull) {
    uint8_t rxd, ctl;
    rx.clock(t, rxd, ctl);
    symbols++;
    if (corrupt && sent.size() == 1 && rx.current && symbols % 97 == 0) {
      rxd ^= 0x11;
      corrupt = false;
    }
    emit(rxd, ctl);
  }
  for (int k = 0; k < 40; k++) emit(0, 0);

  if (seen.size() != sent.size()) fail("phy.count", format("%zu frames sent, %zu decoded", sent.size(), seen.size()));
  for (size_t i = 0; i < seen.size() && i < sent.size(); i++) {
    if (!seen[i].preamble_ok) fail("phy.preamble", "decoded frame without preamble");
    if (!seen[i].fcs_ok) fail("phy.fcs", format("frame %zu of %zu bytes decoded with a bad FCS", i, seen[i].bytes.size()));
    if (seen[i].bytes != sent[i]->bytes && seen[i].fcs_ok) fail("phy.data", "decoded frame differs");
  }
}

// a minimal SDRAM controller script at the pins
struct Script {
  SdramModel model{0, 5};
  uint64_t t = 4000;       // clk_sdram falling edges at 4 ns + 8 ns * n
  double phase_ps = 1000;

  SdramPins nop() { return SdramPins{true, false, true, true, true, 0, 0, 0, 0, false}; }
  SdramPins cmd(int ras, int cas, int we, int ba, int a) { return SdramPins{true, false, ras != 0, cas != 0, we != 0, ba, a, 0, 0, false}; }

  // one SDRAM clock: the edge, then the captures in the following cycle
  std::vector<uint32_t> captured;
  void edge(const SdramPins& p) {
    model.clock_edge(p, t);
    uint64_t capture_ps = t + 4000 + static_cast<uint64_t>(phase_ps);
    captured.push_back(model.capture(capture_ps, nop()));
    t += 8000;
  }
  void idle(int n) {
    for (int i = 0; i < n; i++) edge(nop());
  }
  void init(int mode = 0x033) {
    idle(12600);
    edge(cmd(0, 1, 0, 0, 0x400));
    idle(3);
    edge(cmd(0, 0, 1, 0, 0));
    idle(9);
    edge(cmd(0, 0, 1, 0, 0));
    idle(9);
    edge(cmd(0, 0, 0, 0, mode));   // CL3, sequential, burst of 8 unless told
    idle(2);
  }
};

void sdram_legal(bool bad_trcd, bool bad_oe, bool starve_refresh) {
  Script s;
  s.init();
  s.edge(s.cmd(0, 1, 1, 1, 5));   // ACTIVE bank 1 row 5
  s.idle(bad_trcd ? 0 : 2);
  SdramPins w = s.cmd(1, 0, 0, 1, 8);
  for (int i = 0; i < 8; i++) {
    SdramPins p = i == 0 ? w : s.nop();
    p.dq = 0xA5000000u + static_cast<uint32_t>(i);
    p.oe = !(bad_oe && i == 3);
    s.edge(p);
  }
  s.idle(3);
  s.edge(s.cmd(1, 0, 1, 1, 8));   // READ
  size_t read_edge = s.captured.size() - 1;
  s.idle(12);
  // beat k is valid around the clk_sdram rising edge after SDRAM edge n + 3 + k
  for (int k = 0; k < 8; k++) {
    uint32_t got = s.captured[read_edge + 3 + static_cast<size_t>(k)];
    if (got != 0xA5000000u + static_cast<uint32_t>(k)) fail("capture", format("beat %d captured as %08x", k, got));
  }
  s.edge(s.cmd(0, 1, 0, 1, 0));   // PRECHARGE bank 1
  s.idle(3);
  int refresh_gap = starve_refresh ? 200000 : 1800;
  for (int i = 0; i < 20; i++) {
    s.idle(refresh_gap);
    s.edge(s.cmd(0, 0, 1, 0, 0));
  }
}

void sdram_capture_phase(double phase_ps) {
  Script s;
  s.phase_ps = phase_ps;
  s.init();
  s.edge(s.cmd(0, 1, 1, 2, 9));
  s.idle(2);
  for (int i = 0; i < 8; i++) {
    SdramPins p = i == 0 ? s.cmd(1, 0, 0, 2, 0) : s.nop();
    p.dq = 0x5A5A0000u + static_cast<uint32_t>(i);
    p.oe = true;
    s.edge(p);
  }
  s.idle(2);
  s.edge(s.cmd(1, 0, 1, 2, 0));
  size_t read_edge = s.captured.size() - 1;
  s.idle(12);
  for (int k = 0; k < 8; k++)
    if (s.captured[read_edge + 3 + static_cast<size_t>(k)] != 0x5A5A0000u + static_cast<uint32_t>(k))
      fail("capture", format("phase %.0f ps: beat %d captured as %08x", phase_ps, k, s.captured[read_edge + 3 + static_cast<size_t>(k)]));
}

// READs every four cycles, as a controller with a burst of four sends them
void sdram_back_to_back_reads() {
  Script s;
  s.init(0x032);
  s.edge(s.cmd(0, 1, 1, 3, 7));
  s.idle(2);
  for (int i = 0; i < 16; i++) {
    SdramPins p = i % 4 == 0 ? s.cmd(1, 0, 0, 3, i) : s.nop();
    p.dq = 0x33000000u + static_cast<uint32_t>(i);
    p.oe = true;
    s.edge(p);
  }
  s.idle(3);
  size_t first = s.captured.size();
  for (int i = 0; i < 16; i++) s.edge(i % 4 == 0 ? s.cmd(1, 0, 1, 3, i) : s.nop());
  s.idle(8);
  for (int k = 0; k < 16; k++)
    if (s.captured[first + 3 + static_cast<size_t>(k)] != 0x33000000u + static_cast<uint32_t>(k))
      fail("capture", format("back-to-back reads: word %d captured as %08x", k, s.captured[first + 3 + static_cast<size_t>(k)]));
}

void sdram_contention() {
  Script s;
  s.init();
  s.edge(s.cmd(0, 1, 1, 0, 1));
  s.idle(2);
  s.edge(s.cmd(1, 0, 1, 0, 0));   // READ, data at +3 to +10
  s.idle(3);
  for (int i = 0; i < 8; i++) {
    SdramPins p = i == 0 ? s.cmd(1, 0, 0, 0, 16) : s.nop();   // WRITE on top of the read data
    p.oe = true;
    s.edge(p);
  }
  s.idle(10);
}

void scoreboard(int variant) {
  Classification c = simple_classification();
  Generator gen(1, 5);
  gen.classification = &c;
  gen.spec.vlan = 0.5;
  Scoreboard board;
  board.classification = c;
  std::vector<FramePtr> frames;
  for (int i = 0; i < 4; i++) {
    FramePtr f = gen.make(16 + (i & 1), 64 + 100 * i, FrameKind::GOOD);
    f->start_ps = 1000 * i;
    board.sent(f);
    frames.push_back(f);
  }
  auto out = [&](const FramePtr& f, int port) {
    TxFrame t;
    t.port = port;
    t.bytes = f->bytes;
    t.preamble_ok = true;
    t.fcs_ok = true;
    return t;
  };
  std::vector<int> order = {0, 1, 2, 3};
  if (variant == 3) order = {0, 3, 1, 2};        // frame 3 overtakes 1 in queue 17
  for (int i : order) {
    TxFrame t = out(frames[static_cast<size_t>(i)], 2);
    if (variant == 1 && i == 2) t.bytes[30] ^= 0x40;
    if (variant == 2 && i == 1) t.port = 3;
    if (variant == 5 && i == 2) t.fcs_ok = false;
    if (variant == 4 && i == 3) continue;
    board.egress(t);
    if (variant == 6 && i == 1) board.egress(t);
  }
  board.final_check();
}

// A queue shaped to 100 Mb/s with a 4,000-byte burst, mostly backlogged from the start, sending
// 1,000-byte frames every spacing x 80 us for 25 ms. Variants change the setting on the way.
enum class ShapeStream { CONFORMING, FAST, SLOW, RATE_CHANGE, SWITCHED_OFF, BURST_AFTER_IDLE, BURST_TOO_BIG, EMPTY_BUCKET };

void shaping_monitor(ShapeStream variant) {
  constexpr uint64_t US = 1000000;
  ShapingMonitor m;
  m.frame_allowance = 1522;
  int queue = 9;
  QueueShape shape{true, 100e6, 4000, 64, 5120000};
  if (variant == ShapeStream::EMPTY_BUCKET) m.set_level(queue, 0, 0, 0);
  m.set(queue, shape, 0, 0);

  std::vector<FramePtr> frames;
  for (int i = 0; i < 400; i++) {
    auto f = std::make_shared<Frame>();
    f->key = static_cast<uint64_t>(i);
    f->queue = queue;
    f->bytes.assign(1000, 0);
    f->end_ps = static_cast<uint64_t>(i) * US;
    // the burst variants idle for lack of frames, so the queue is not backlogged
    if (variant != ShapeStream::BURST_AFTER_IDLE && variant != ShapeStream::BURST_TOO_BIG) m.arrived(f);
    frames.push_back(f);
  }

  double spacing = variant == ShapeStream::FAST ? 0.97 : variant == ShapeStream::SLOW ? 1.03 : 1.0;
  double t = 100.0 * US;

  // from a LEVEL of 0 only the frame that takes it below zero may leave at once
  if (variant == ShapeStream::EMPTY_BUCKET) {
    m.frame(queue, 1 * US, 1000);
    m.frame(queue, 9 * US, 1000);
    return;
  }
  for (auto& f : frames) {
    if (variant == ShapeStream::RATE_CHANGE && t >= 12000.0 * US && t < 12080.0 * US) m.set(queue, QueueShape{true, 200e6, 4000, 128, 5120000}, static_cast<uint64_t>(t), static_cast<uint64_t>(t) + 30 * US);
    if (variant == ShapeStream::SWITCHED_OFF && t >= 12000.0 * US && t < 12080.0 * US) m.set(queue, QueueShape{false, 100e6, 4000, 64, 5120000}, static_cast<uint64_t>(t), static_cast<uint64_t>(t) + 30 * US);
    if ((variant == ShapeStream::BURST_AFTER_IDLE || variant == ShapeStream::BURST_TOO_BIG) && t >= 12000.0 * US && t < 12080.0 * US) {
      // idle for 1 ms, then five frames at line rate, within the burst and one frame, or seven
      t += 1000.0 * US;
      int count = variant == ShapeStream::BURST_TOO_BIG ? 6 : 4;
      for (int i = 0; i < count; i++, t += 8.16 * US) {
        m.frame(queue, static_cast<uint64_t>(t), 1000);
        m.left(f, static_cast<uint64_t>(t));
      }
      continue;
    }
    m.frame(queue, static_cast<uint64_t>(t), f->bytes.size());
    m.left(f, static_cast<uint64_t>(t));
    double interval = 80.0 * US * spacing;
    if (m.in_force(queue).rate_bps == 200e6) interval /= 2;
    if (variant == ShapeStream::SWITCHED_OFF && t > 12100.0 * US) interval = 8.16 * US;
    t += interval;
    if (t > 25000.0 * US) break;
  }
  m.finish(static_cast<uint64_t>(t));
  if (variant == ShapeStream::CONFORMING && m.report(queue).windows_checked == 0) fail("selftest.shape", "no lower-bound window was checked");
}

void parser(const std::string& text) {
  std::string path = "selftest_parse.case";
  std::ofstream(path) << text;
  try {
    parse_case(path);
  } catch (const std::exception& e) {
    fail("parse", e.what());
  }
  std::remove(path.c_str());
}

}  // namespace

int run_selftest() {
  Log::get().max_failures = 0;

  for (int speed : {1000, 100, 10}) {
    phy_loopback(speed, false);
    expect_checks(format("phy loopback %d Mb/s", speed).c_str(), {});
    phy_loopback(speed, true);
    expect_checks(format("phy loopback %d Mb/s, one nibble corrupted", speed).c_str(), {"phy.fcs"});
  }

  sdram_legal(false, false, false);
  expect_checks("sdram legal sequence and read capture", {});
  sdram_legal(true, false, false);
  expect_checks("sdram READ and WRITE too soon after ACTIVE", {"sdram0.tRCD"});
  sdram_legal(false, true, false);
  expect_checks("sdram write beat with DQ not driven", {"sdram0.write", "capture"});
  sdram_legal(false, false, true);
  expect_checks("sdram refresh starved", {"sdram0.refresh"});
  sdram_back_to_back_reads();
  expect_checks("sdram back-to-back bursts of four", {});
  sdram_contention();
  expect_checks("sdram WRITE over read data", {"sdram0.contention"});
  for (double phase : {0.0, 1000.0, 2000.0}) {
    sdram_capture_phase(phase);
    expect_checks(format("sdram capture at %.0f ps", phase).c_str(), {});
  }
  sdram_capture_phase(4000.0);
  expect_checks("sdram capture at 4000 ps, outside the window", {"capture"});

  scoreboard(0);
  expect_checks("scoreboard in order", {});
  scoreboard(1);
  expect_checks("scoreboard corrupted byte", {"egress.data"});
  scoreboard(2);
  expect_checks("scoreboard wrong egress port", {"egress.port"});
  scoreboard(3);
  expect_checks("scoreboard order within a queue", {"egress.order"});
  scoreboard(4);
  expect_checks("scoreboard lost frame", {"egress.lost"});
  scoreboard(5);
  expect_checks("scoreboard bad FCS", {"egress.fcs"});
  scoreboard(6);
  expect_checks("scoreboard duplicate", {"egress.duplicate"});

  shaping_monitor(ShapeStream::CONFORMING);
  expect_checks("shaping at its rate", {});
  shaping_monitor(ShapeStream::FAST);
  expect_checks("shaping 3% above its rate", {"shape.upper"});
  shaping_monitor(ShapeStream::SLOW);
  expect_checks("shaping 3% below its rate while backlogged", {"shape.lower"});
  shaping_monitor(ShapeStream::RATE_CHANGE);
  expect_checks("shaping rate doubled in mid-stream", {});
  shaping_monitor(ShapeStream::SWITCHED_OFF);
  expect_checks("shaping switched off in mid-stream", {});
  shaping_monitor(ShapeStream::BURST_AFTER_IDLE);
  expect_checks("shaping burst after idle, within burst and one frame", {});
  shaping_monitor(ShapeStream::BURST_TOO_BIG);
  expect_checks("shaping burst after idle, a frame too many", {"shape.upper"});
  shaping_monitor(ShapeStream::EMPTY_BUCKET);
  expect_checks("shaping from LEVEL 0, two frames at once", {"shape.upper"});

  parser("seed 1\ntraffic port=0 frames=10 size=64\n");
  expect_checks("parser good file", {});
  parser("traffic port=0 frmaes=10\n");
  expect_checks("parser unknown key", {"parse"});
  parser("trafic port=0\n");
  expect_checks("parser unknown keyword", {"parse"});
  parser("traffic port=0 frames=ten\n");
  expect_checks("parser bad value", {"parse"});
  parser("wait_us 10\nseed 3\n");
  expect_checks("parser setting after an action", {"parse"});

  std::printf("RESULT %s harness_selftest (%d scenario%s wrong)\n", problems ? "FAIL" : "PASS", problems, problems == 1 ? "" : "s");
  return problems ? 1 : 0;
}

}  // namespace tb
