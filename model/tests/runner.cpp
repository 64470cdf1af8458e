// Test runner: runs every registered test, or those whose names contain an argument
#include "runner.h"

#include <cstdio>
#include <exception>

namespace test {

namespace {

struct TestCase {
  const char* name;
  TestBody body;
};

std::vector<TestCase>& registry() {
  static std::vector<TestCase> tests;
  return tests;
}

struct TestModel {
  std::unique_ptr<wcd::Model> model;
  bool corrupted = false;
};

const char* current_test = "";
int current_failures = 0;
std::vector<TestModel> current_models;

bool selected(const char* name, int argc, char** argv) {
  if (argc < 2) return true;
  for (int i = 1; i < argc; ++i)
    if (std::string(name).find(argv[i]) != std::string::npos) return true;
  return false;
}

}  // namespace

Registration::Registration(const char* name, TestBody body) {
  registry().push_back({name, body});
}

void fail(const char* file, int line, const std::string& message) {
  ++current_failures;
  std::printf("FAIL %s: %s:%d: %s\n", current_test, file, line, message.c_str());
}

wcd::Model& new_model(wcd::Variant variant, unsigned controller_id) {
  current_models.push_back({std::make_unique<wcd::Model>(variant, controller_id), false});
  return *current_models.back().model;
}

void planted(const wcd::Model& model) {
  for (auto& entry : current_models)
    if (entry.model.get() == &model) entry.corrupted = true;
}

std::string show(const wcd::Response& response) {
  std::ostringstream out;
  out << "{" << wcd::op_name(response.op) << " tag " << unsigned(response.tag) << " "
      << wcd::status_name(response.status) << " map 0x" << std::hex << response.map
      << " data 0x" << response.data << "}";
  return out.str();
}

}  // namespace test

int main(int argc, char** argv) {
  int passed = 0;
  int failed = 0;

  for (const auto& entry : test::registry()) {
    if (!test::selected(entry.name, argc, argv)) continue;
    test::current_test = entry.name;
    test::current_failures = 0;

    try {
      entry.body();
    } catch (const std::exception& error) {
      test::fail(__FILE__, __LINE__, std::string("exception: ") + error.what());
    } catch (...) {
      test::fail(__FILE__, __LINE__, "unknown exception");
    }

    // end-of-test audit
    for (auto& model : test::current_models) {
      if (model.corrupted) continue;
      try {
        for (const auto& message : model.model->audit())
          test::fail(__FILE__, __LINE__, "audit after test: " + message);
      } catch (const std::exception& error) {
        test::fail(__FILE__, __LINE__, std::string("audit threw: ") + error.what());
      }
    }
    test::current_models.clear();

    if (test::current_failures == 0) {
      ++passed;
    } else {
      ++failed;
    }
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
