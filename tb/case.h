// Test case files: one statement a line, keyword then key=value pairs
#pragma once

#include <map>
#include <string>
#include <vector>

namespace tb {

struct Statement {
  int line = 0;
  std::string keyword;
  std::string value;                           // the one positional argument, where allowed
  std::map<std::string, std::string> args;

  bool has(const std::string& key) const { return args.count(key) != 0; }
  std::string text(const std::string& key, const std::string& fallback) const;
  long long integer(const std::string& key, long long fallback) const;
  double real(const std::string& key, double fallback) const;
  std::vector<int> list(const std::string& key, const std::vector<int>& fallback) const;
};

struct CaseFile {
  std::string name;
  std::vector<Statement> settings;
  std::vector<Statement> actions;
};

// throws std::runtime_error with the line number on any unknown keyword, key or bad value
CaseFile parse_case(const std::string& path);

long long parse_integer(const std::string& text);
double parse_real(const std::string& text);
std::vector<int> parse_list(const std::string& text);
uint64_t parse_mac(const std::string& text);

}  // namespace tb
