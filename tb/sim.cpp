// Simulation kernel, failure log and checksums
#include "tb.h"

#include <cstdarg>
#include <algorithm>
#include <climits>

#include "top_model.h"
#include "verilated.h"

namespace tb {

Log& Log::get() {
  static Log log;
  return log;
}

void Log::fail(const std::string& check, const std::string& text) {
  if (static_cast<int>(failures.size()) < max_failures)
    std::printf("FAIL %-14s t=%.3f us: %s\n", check.c_str(), now_ps * 1e-6, text.c_str());
  failures.push_back({check, text, now_ps});
}

void Log::note(const std::string& text) { std::printf("NOTE t=%.3f us: %s\n", now_ps * 1e-6, text.c_str()); }

void Log::info(const char* fmt, ...) {
  if (!verbose) return;
  va_list args;
  va_start(args, fmt);
  std::printf("t=%.3f us: ", now_ps * 1e-6);
  std::vprintf(fmt, args);
  std::printf("\n");
  va_end(args);
}

std::string format(const char* fmt, ...) {
  char buffer[1024];
  va_list args;
  va_start(args, fmt);
  std::vsnprintf(buffer, sizeof buffer, fmt, args);
  va_end(args);
  return buffer;
}

Sim::Sim(VerilatedContext* context_, TopModel* top_) : context(context_), top(top_) {}

Clock& Sim::add_clock(const std::string& name, double period_ps, double offset_ps, std::function<void(bool)> drive) {
  auto c = std::make_unique<Clock>();
  c->name = name;
  c->period_ps = period_ps;
  c->position_ps = offset_ps;
  c->next_ps = static_cast<int64_t>(offset_ps + 0.5);
  c->drive = std::move(drive);
  c->drive(false);
  clocks.push_back(std::move(c));
  return *clocks.back();
}

Clock& Sim::clock(const std::string& name) {
  for (auto& c : clocks)
    if (c->name == name) return *c;
  throw std::runtime_error("no clock " + name);
}

void Sim::stop_clock(Clock& c) {
  c.running = false;
  if (c.level) {
    c.level = false;
    c.drive(false);
    inputs_changed = true;
  }
}

void Sim::shift_clock(Clock& c, double delta_ps) {
  c.position_ps = std::max(c.position_ps + delta_ps, static_cast<double>(now_ps) + 1.0);
  c.next_ps = static_cast<int64_t>(c.position_ps + 0.5);
}

void Sim::start_clock(Clock& c, double period_ps) {
  c.period_ps = period_ps;
  if (!c.running) {
    c.running = true;
    c.position_ps = static_cast<double>(now_ps) + c.half_ps();
    c.next_ps = static_cast<int64_t>(c.position_ps + 0.5);
  }
}

void Sim::step() {
  int64_t t = INT64_MAX;
  for (auto& c : clocks)
    if (c->running && c->next_ps < t) t = c->next_ps;
  if (!events.empty() && static_cast<int64_t>(events.begin()->first) < t) t = static_cast<int64_t>(events.begin()->first);
#ifdef TB_BOARD
  // delays inside the model (the PLLs)
  if (top->eventsPending() && static_cast<int64_t>(top->nextTimeSlot()) < t) t = static_cast<int64_t>(top->nextTimeSlot());
#endif
  if (t == INT64_MAX) {
    abort = true;
    Log::get().aborted = true;
    return;
  }

  now_ps = static_cast<uint64_t>(t);
  Log::get().now_ps = now_ps;

  while (!events.empty() && events.begin()->first <= now_ps) {
    auto action = std::move(events.begin()->second);
    events.erase(events.begin());
    action();
  }

  Clock* due[16];
  int count = 0;
  for (auto& c : clocks)
    if (c->running && c->next_ps == t && count < 16) due[count++] = c.get();

  // sample before the edge
  for (int i = 0; i < count; i++)
    for (auto& h : due[i]->pre) h(!due[i]->level);

  // the edge
  for (int i = 0; i < count; i++) {
    Clock& c = *due[i];
    c.level = !c.level;
    c.drive(c.level);
    if (c.level) c.rising_edges++;
    if (c.drifting && (c.rising_edges & 63) == 0) {
      double angle = 2.0 * M_PI * static_cast<double>(now_ps) / c.drift_period_ps + c.drift_phase;
      c.ppm = c.drift_center + c.drift_amplitude * std::sin(angle);
    }
    c.position_ps += c.half_ps();
    c.next_ps = static_cast<int64_t>(c.position_ps + 0.5);
  }
  context->time(now_ps);
  top->eval();
  evals++;
  if (context->gotFinish()) {
    fail("rtl.assertion", "an assertion, $stop or $finish in the RTL ended the run (message above)");
    abort = true;
    Log::get().aborted = true;
    return;
  }

  // drive after the edge: the new inputs go in with the next evaluation, which is always before
  // the next edge of the clock that samples them, and every output a model reads is a flop
  for (int i = 0; i < count; i++)
    for (auto& h : due[i]->post) h(due[i]->level);

  for (auto& o : observers) o();
}

void Sim::run_for(uint64_t ps) {
  uint64_t end = now_ps + ps;
  while (now_ps < end && !abort && !Log::get().stopped()) step();
}

bool Sim::run_until(const std::function<bool()>& done, uint64_t timeout_ps) {
  uint64_t end = now_ps + timeout_ps;
  while (!done()) {
    if (now_ps >= end || abort || Log::get().stopped()) return false;
    step();
  }
  return true;
}

// Ethernet FCS, reflected polynomial 0xEDB88320
uint32_t crc32(const uint8_t* data, size_t length) {
  static uint32_t table[256];
  static bool ready = false;
  if (!ready) {
    for (uint32_t i = 0; i < 256; i++) {
      uint32_t c = i;
      for (int k = 0; k < 8; k++) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
      table[i] = c;
    }
    ready = true;
  }
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
  return crc ^ 0xFFFFFFFFu;
}

// in-band header check byte, x^8 + x^2 + x + 1, initial 0, not reflected
uint8_t crc8_header(const uint8_t* bytes3) {
  uint8_t crc = 0;
  for (int i = 0; i < 3; i++) {
    crc ^= bytes3[i];
    for (int b = 0; b < 8; b++) crc = (crc & 0x80) ? static_cast<uint8_t>((crc << 1) ^ 0x07) : static_cast<uint8_t>(crc << 1);
  }
  return crc;
}

}  // namespace tb
