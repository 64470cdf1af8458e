// Small test runner for the reference model
#ifndef WCD_TEST_RUNNER_H
#define WCD_TEST_RUNNER_H

#include <cstdint>
#include <memory>
#include <sstream>
#include <string>
#include <type_traits>
#include <vector>

#include "wcd_model.h"

namespace test {

using TestBody = void (*)();

struct Registration {
  Registration(const char* name, TestBody body);
};

void fail(const char* file, int line, const std::string& message);

// Every model a test makes is audited when the test ends, unless the test has
// corrupted it on purpose and says so with planted().
wcd::Model& new_model(wcd::Variant variant, unsigned controller_id = 0);
void planted(const wcd::Model& model);

template <typename T>
std::string show(const T& value) {
  std::ostringstream out;
  if constexpr (std::is_enum_v<T>) {
    out << static_cast<long long>(value);
  } else if constexpr (std::is_integral_v<T>) {
    if constexpr (std::is_same_v<T, bool>) {
      out << (value ? "true" : "false");
    } else {
      out << std::dec << static_cast<unsigned long long>(value) << " (0x" << std::hex
          << static_cast<unsigned long long>(value) << ")";
    }
  } else {
    out << value;
  }
  return out.str();
}

inline std::string show(wcd::Status status) { return wcd::status_name(status); }
inline std::string show(wcd::Op op) { return wcd::op_name(op); }
inline std::string show(const std::string& value) { return value; }
inline std::string show(const char* value) { return value; }
std::string show(const wcd::Response& response);

template <typename T>
std::string show(const std::vector<T>& values) {
  std::string text = "{";
  for (size_t i = 0; i < values.size(); ++i) {
    if (i) text += ", ";
    if (i == 16 && values.size() > 20) {
      text += "... (" + std::to_string(values.size()) + " items)";
      break;
    }
    text += show(values[i]);
  }
  return text + "}";
}

template <typename A, typename B>
bool check_equal(const A& actual, const B& expected, const char* actual_text,
                 const char* expected_text, const char* file, int line) {
  if (actual == expected) return true;
  fail(file, line,
       std::string(actual_text) + " == " + expected_text + ": got " + show(actual) +
           ", want " + show(expected));
  return false;
}

}  // namespace test

#define TEST(name)                                               \
  static void name();                                            \
  static test::Registration name##_registration(#name, name);    \
  static void name()

#define CHECK(condition) \
  ((condition) ? true : (test::fail(__FILE__, __LINE__, #condition), false))

#define CHECK_EQ(actual, expected) \
  test::check_equal((actual), (expected), #actual, #expected, __FILE__, __LINE__)

// Stop the test on a failed precondition, because later checks would only repeat it
#define REQUIRE(condition)                                       \
  do {                                                           \
    if (!(condition)) {                                          \
      test::fail(__FILE__, __LINE__, "required: " #condition);   \
      return;                                                    \
    }                                                            \
  } while (0)

#endif
