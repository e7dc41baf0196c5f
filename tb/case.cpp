// Case file parser
#include "case.h"

#include <cstdint>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace tb {

namespace {

// value types: int, real, list (integers and ranges), mac, size (list or "imix"),
// port ("all" or an integer), or a set of words separated by '|'
struct KeySpec {
  const char* name;
  const char* type;
};

struct KeywordSpec {
  const char* keyword;
  bool setting;
  const char* positional;   // type of the one positional value, or nullptr
  std::vector<KeySpec> keys;
};

const std::vector<KeywordSpec>& keywords() {
  static const std::vector<KeywordSpec> table = {
      // settings, before the first action
      {"description", true, "text", {}},
      {"seed", true, "int", {}},
      {"time_limit_us", true, "int", {}},
      {"sdram_phase_ps", true, "int", {}},
      {"drift", true, nullptr, {{"max_ppm", "real"}, {"period_us", "real"}}},
      {"expect_fail", true, "text", {}},
      {"tb_fault", true, "corrupt_byte|wrong_queue|sdram_trcd|sdram_refresh|status_flip|clear_miscount|status_units|shape_rate_half|shape_rate_double|egress_throttle", {}},
      {"lower_bound_run", true, "text", {}},
      {"counters", true, "on|off", {}},
      {"start_speed", true, nullptr, {{"port", "port"}, {"speed", "10|100|1000"}}},
      {"power_on", true, nullptr, {{"pulses", "1|2"}}},
      // actions
      {"configure", false, nullptr, {{"timeout_us", "int"}}},
      {"wait_ready", false, nullptr, {{"timeout_us", "int"}}},
      {"addr", false, nullptr, {{"mac", "mac"}, {"port", "int"}}},
      {"default_port", false, nullptr, {{"in", "int"}, {"out", "int"}, {"class", "int"}}},
      {"write", false, nullptr, {{"addr", "int"}, {"data", "int"}}},
      {"read", false, nullptr, {{"addr", "int"}, {"expect", "int"}, {"mask", "int"}, {"min", "int"}, {"max", "int"}}},
      {"raw", false, nullptr, {{"bytes", "list"}, {"answer", "list"}}},
      {"traffic", false, nullptr,
       {{"port", "port"}, {"frames", "int"}, {"size", "size"}, {"top_share", "real"}, {"rate_mbps", "real"}, {"load", "real"}, {"queues", "list"}, {"weights", "list"}, {"order", "random|turn"},
        {"vlan", "real"}, {"bad_fcs", "real"}, {"runt", "real"}, {"oversize", "real"}, {"rx_error", "real"}}},
      {"stop_traffic", false, nullptr, {{"port", "port"}}},
      {"wait_us", false, "real", {}},
      {"wait_sent", false, nullptr, {{"timeout_us", "int"}}},
      {"drain", false, nullptr, {{"timeout_us", "int"}}},
      {"pause_to_dut", false, nullptr, {{"port", "port"}, {"quanta", "int"}}},
      {"rxc_stop", false, nullptr, {{"port", "int"}, {"mid_frame", "int"}}},
      {"rxc_start", false, nullptr, {{"port", "int"}, {"speed", "10|100|1000"}}},
      {"rxc_speed", false, nullptr, {{"port", "int"}, {"speed", "10|100|1000"}, {"mid_frame", "int"}}},
      {"expect_link", false, nullptr, {{"port", "int"}, {"speed", "10|100|1000"}, {"within_us", "int"}}},
      {"reset", false, nullptr, {{"hold_us", "real"}, {"host_first", "int"}}},
      {"capture", false, nullptr, {{"position", "int"}, {"latency", "int"}}},
      {"expect_txc", false, nullptr, {{"port", "int"}, {"speed", "10|100|1000"}, {"min_cycles", "int"}}},
      {"expect_reads", false, nullptr, {{"min", "int"}}},
      {"sdram_hold", false, nullptr, {{"channel", "int"}, {"state", "on|off"}}},
      {"rx_soft_reset", false, nullptr, {{"port", "int"}, {"hold_us", "real"}, {"first_frame", "int"}, {"first_queue", "int"}, {"first_size", "int"}}},
      {"tx_soft_reset", false, nullptr, {{"hold_us", "real"}, {"first_cycle", "int"}}},
      {"host_soft_reset", false, nullptr, {}},
      {"sdram_reset", false, nullptr, {{"channel", "int"}, {"hold_us", "real"}, {"during", "write|any|pending"}, {"first_cycle", "check|report"}}},
      {"mem_inject", false, nullptr, {{"mem", "int"}, {"kind", "single|double"}}},
      {"mem_expect", false, nullptr, {{"mem", "int"}, {"single", "int"}, {"double", "int"}, {"single_min", "int"}}},
      {"trace_capture", false, nullptr, {{"force", "apart|together"}}},
      {"rx_poison", false, nullptr, {{"port", "int"}, {"mid_frame", "int"}, {"at_byte", "int"}}},
      {"expect_poison_counts", false, nullptr, {{"timeout_us", "int"}}},
      {"expect_status", false, nullptr, {{"expect", "int"}}},
      {"expect_poison", false, nullptr, {{"port", "int"}, {"timeout_us", "int"}}},
      {"expect_clear_outcome", false, nullptr, {{"min_during", "int"}}},
      {"dram_flip", false, nullptr,
       {{"queue", "int"}, {"kind", "single|double"}, {"place", "header|payload"}, {"offset_min", "int"}, {"offset_max", "int"}, {"timeout_us", "int"}}},
      {"slow_channel", false, nullptr, {{"channel", "int"}, {"refresh_cycles", "int"}}},
      {"measure", false, "start|stop", {}},
      {"latency", false, nullptr,
       {{"port", "int"}, {"queue", "int"}, {"size", "int"}, {"max_us", "real"}, {"count", "int"}, {"after_port", "int"}, {"lead_ns", "real"}, {"min_ahead", "int"},
        {"before_size", "list"}, {"gap_min_us", "real"}, {"gap_max_us", "real"}, {"near_us", "real"}, {"classes", "list"}}},
      {"expect_pause", false, nullptr, {{"port", "port"}, {"min", "int"}}},
      {"expect_no_pause", false, nullptr, {{"port", "port"}}},
      {"expect_rate", false, nullptr, {{"port", "port"}, {"min_mbps", "real"}, {"in_share", "real"}, {"in_flight", "on|off"}}},
      {"expect_queue_rate", false, nullptr, {{"queues", "list"}, {"min_mbps", "real"}, {"max_mbps", "real"}}},
      {"shape_exempt", false, nullptr, {{"queues", "list"}}},
      {"shape_registers", false, nullptr, {}},
      {"expect_level", false, nullptr, {{"queue", "int"}, {"min", "int"}, {"max", "int"}}},
      {"expect_shaping", false, nullptr, {{"queues", "list"}, {"min_frames", "int"}, {"min_windows", "int"}}},
      {"expect_util", false, nullptr, {{"channel", "int"}, {"max_diff", "real"}}},
      {"expect_hdr_errors", false, nullptr, {{"side", "int"}, {"min", "int"}}},
      {"check_counters", false, nullptr, {}},
      {"phase_step", false, nullptr, {{"dir", "up|down"}, {"steps", "int"}, {"refusal", "fail|allowed"}}},
      {"expect_capture_phase", false, nullptr, {{"min_steps", "int"}, {"max_steps", "int"}}},
      {"expect_positions", false, nullptr, {{"queue", "int"}}},
      {"tx_reset_gap", false, nullptr, {{"port", "int"}, {"queue", "int"}, {"size", "int"}, {"from_ns", "real"}, {"to_ns", "real"}, {"step_ns", "real"}}},
  };
  return table;
}

const KeywordSpec* find_keyword(const std::string& k) {
  for (auto& spec : keywords())
    if (k == spec.keyword) return &spec;
  return nullptr;
}

bool is_word_of(const std::string& value, const std::string& set) {
  std::stringstream s(set);
  std::string word;
  while (std::getline(s, word, '|'))
    if (word == value) return true;
  return false;
}

void validate(const std::string& type, const std::string& value) {
  std::string t = type;
  if (t == "text") return;
  if (t == "int") {
    parse_integer(value);
  } else if (t == "real") {
    parse_real(value);
  } else if (t == "list") {
    parse_list(value);
  } else if (t == "mac") {
    parse_mac(value);
  } else if (t == "size") {
    if (value != "imix") parse_list(value);
  } else if (t == "port") {
    if (value != "all") parse_integer(value);
  } else if (!is_word_of(value, t)) {
    throw std::runtime_error("'" + value + "' is not one of " + t);
  }
}

}  // namespace

long long parse_integer(const std::string& text) {
  if (text.empty()) throw std::runtime_error("empty number");
  size_t used = 0;
  long long v;
  try {
    v = std::stoll(text, &used, 0);
  } catch (...) {
    throw std::runtime_error("'" + text + "' is not an integer");
  }
  if (used != text.size()) throw std::runtime_error("'" + text + "' is not an integer");
  return v;
}

double parse_real(const std::string& text) {
  size_t used = 0;
  double v;
  try {
    v = std::stod(text, &used);
  } catch (...) {
    throw std::runtime_error("'" + text + "' is not a number");
  }
  if (used != text.size()) throw std::runtime_error("'" + text + "' is not a number");
  return v;
}

std::vector<int> parse_list(const std::string& text) {
  std::vector<int> out;
  std::stringstream s(text);
  std::string item;
  while (std::getline(s, item, ',')) {
    size_t dash = item.find('-', 1);
    if (dash != std::string::npos) {
      long long lo = parse_integer(item.substr(0, dash)), hi = parse_integer(item.substr(dash + 1));
      if (hi < lo || hi - lo > 100000) throw std::runtime_error("bad range '" + item + "'");
      for (long long v = lo; v <= hi; v++) out.push_back(static_cast<int>(v));
    } else {
      out.push_back(static_cast<int>(parse_integer(item)));
    }
  }
  if (out.empty()) throw std::runtime_error("empty list");
  return out;
}

uint64_t parse_mac(const std::string& text) {
  uint64_t mac = 0;
  int parts = 0;
  std::stringstream s(text);
  std::string item;
  while (std::getline(s, item, ':')) {
    if (item.size() != 2) throw std::runtime_error("bad address '" + text + "'");
    mac = (mac << 8) | static_cast<uint64_t>(std::stoul(item, nullptr, 16));
    parts++;
  }
  if (parts != 6) throw std::runtime_error("bad address '" + text + "'");
  return mac;
}

std::string Statement::text(const std::string& key, const std::string& fallback) const {
  auto it = args.find(key);
  return it == args.end() ? fallback : it->second;
}

long long Statement::integer(const std::string& key, long long fallback) const {
  auto it = args.find(key);
  return it == args.end() ? fallback : parse_integer(it->second);
}

double Statement::real(const std::string& key, double fallback) const {
  auto it = args.find(key);
  return it == args.end() ? fallback : parse_real(it->second);
}

std::vector<int> Statement::list(const std::string& key, const std::vector<int>& fallback) const {
  auto it = args.find(key);
  return it == args.end() ? fallback : parse_list(it->second);
}

CaseFile parse_case(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot open " + path);
  CaseFile file;
  size_t slash = path.find_last_of('/');
  file.name = path.substr(slash == std::string::npos ? 0 : slash + 1);
  if (file.name.size() > 5 && file.name.substr(file.name.size() - 5) == ".case") file.name.resize(file.name.size() - 5);

  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    number++;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::stringstream words(line);
    Statement st;
    st.line = number;
    if (!(words >> st.keyword)) continue;
    try {
      const KeywordSpec* spec = find_keyword(st.keyword);
      if (!spec) throw std::runtime_error("unknown keyword '" + st.keyword + "'");
      std::string word;
      bool have_positional = false;
      while (words >> word) {
        size_t eq = word.find('=');
        if (spec->positional && std::string(spec->positional) == "text") {
          st.value += (st.value.empty() ? "" : " ") + word;
          have_positional = true;
          continue;
        }
        if (eq == std::string::npos) {
          if (!spec->positional || have_positional) throw std::runtime_error("unexpected value '" + word + "'");
          validate(spec->positional, word);
          st.value = word;
          have_positional = true;
          continue;
        }
        std::string key = word.substr(0, eq), value = word.substr(eq + 1);
        const KeySpec* k = nullptr;
        for (auto& ks : spec->keys)
          if (key == ks.name) k = &ks;
        if (!k) throw std::runtime_error("unknown key '" + key + "' for " + st.keyword);
        if (st.args.count(key)) throw std::runtime_error("key '" + key + "' given twice");
        validate(k->type, value);
        st.args[key] = value;
      }
      if (spec->positional && !have_positional) throw std::runtime_error(st.keyword + " needs a value");
      if (spec->setting) {
        if (!file.actions.empty()) throw std::runtime_error("setting '" + st.keyword + "' after the first action");
        file.settings.push_back(st);
      } else {
        file.actions.push_back(st);
      }
    } catch (const std::exception& e) {
      throw std::runtime_error(path + ":" + std::to_string(number) + ": " + e.what());
    }
  }
  return file;
}

}  // namespace tb
