// Top-level testbench of tm_chip: simulation kernel, log and clocks
#pragma once

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#ifdef TB_BOARD
class Vtm_fpga_top;
#else
class Vtm_chip;
#endif
class VerilatedContext;

namespace tb {

#ifdef TB_BOARD
using TopModel = Vtm_fpga_top;
#else
using TopModel = Vtm_chip;
#endif

// failures
// Every check reports through fail(). A case that expects one named check to fire (the
// harness self-tests) lists it with expect_fail, and then that check must fire and no other.
struct Failure {
  std::string check;
  std::string text;
  uint64_t time_ps;
};

class Log {
 public:
  static Log& get();
  void fail(const std::string& check, const std::string& text);
  void note(const std::string& text);
  void info(const char* format, ...) __attribute__((format(printf, 2, 3)));
  bool failed() const { return !failures.empty(); }
  std::vector<Failure> failures;
  std::vector<std::string> expected_checks;
  uint64_t now_ps = 0;
  int max_failures = 20;
  bool verbose = false;
  bool stop_on_failure = true;
  bool aborted = false;   // the simulation cannot go on
  bool stopped() const { return aborted || (stop_on_failure && !failures.empty()); }
};

inline void fail(const std::string& check, const std::string& text) { Log::get().fail(check, text); }
std::string format(const char* format, ...) __attribute__((format(printf, 1, 2)));

// clocks
// A clock toggles at half periods kept in fractional picoseconds, so 60 MHz and drifting
// receive clocks accumulate no rounding error. Hooks run before an edge (sample the DUT's
// outputs as they stand) and after it (drive new inputs for the next edge).
using Hook = std::function<void(bool rising)>;

struct Clock {
  std::string name;
  double period_ps = 0;     // nominal
  double ppm = 0;           // current offset from nominal, positive is slower
  double position_ps = 0;   // exact time of the next edge
  int64_t next_ps = 0;      // next edge, rounded
  bool level = false;
  bool running = true;
  uint64_t rising_edges = 0;
  std::function<void(bool)> drive;
  std::vector<Hook> pre;
  std::vector<Hook> post;

  // slow drift, ppm(t) = center + amplitude * sin(2 pi t / period + phase)
  bool drifting = false;
  double drift_center = 0, drift_amplitude = 0, drift_period_ps = 1, drift_phase = 0;

  double half_ps() const { return 0.5 * period_ps * (1.0 + ppm * 1e-6); }
};

class Sim {
 public:
  Sim(VerilatedContext* context, TopModel* top);
  Clock& add_clock(const std::string& name, double period_ps, double offset_ps, std::function<void(bool)> drive);
  Clock& clock(const std::string& name);

  void step();
  void run_for(uint64_t ps);
  bool run_until(const std::function<bool()>& done, uint64_t timeout_ps);
  void mark_inputs_changed() { inputs_changed = true; }
  uint64_t now() const { return now_ps; }
  void stop_clock(Clock& c);
  void shift_clock(Clock& c, double delta_ps);
  void start_clock(Clock& c, double period_ps);

  // an input change at a set time, applied before the clock edges of that instant
  void at(uint64_t time_ps, std::function<void()> action) { events.emplace(time_ps, std::move(action)); }

  // per-step observers (checks that look at every step)
  std::vector<std::function<void()>> observers;

  VerilatedContext* context;
  TopModel* top;
  uint64_t evals = 0;
  bool abort = false;

 private:
  std::vector<std::unique_ptr<Clock>> clocks;
  std::multimap<uint64_t, std::function<void()>> events;
  uint64_t now_ps = 0;
  bool inputs_changed = false;
};

// seeded random numbers, one stream per model so that adding a model keeps the others' streams
class Random {
 public:
  explicit Random(uint64_t seed) : engine(seed) {}
  uint32_t u32() { return static_cast<uint32_t>(engine()); }
  uint64_t u64() { return engine(); }
  int range(int lo, int hi) { return lo + static_cast<int>(engine() % static_cast<uint64_t>(hi - lo + 1)); }
  double real() { return (engine() >> 11) * (1.0 / 9007199254740992.0); }
  bool chance(double p) { return real() < p; }
  double exponential(double mean) { return -mean * std::log(1.0 - real()); }

 private:
  std::mt19937_64 engine;
};

uint32_t crc32(const uint8_t* data, size_t length);
uint8_t crc8_header(const uint8_t* bytes3);

}  // namespace tb
