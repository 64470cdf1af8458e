// Runs a stream file on the reference model and checks its EXPECT and AUDIT lines
#include "wcd_model.h"

#include <cinttypes>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

using namespace wcd;

namespace {

struct ParseError {
  std::string text;
};

uint64_t number(const std::string& token, uint64_t max, const char* field) {
  uint64_t value = 0;
  bool hex = token.size() > 2 && token[0] == '0' && (token[1] == 'x' || token[1] == 'X');
  size_t start = hex ? 2 : 0;
  if (token.size() == start) throw ParseError{std::string("empty ") + field};
  for (size_t i = start; i < token.size(); i++) {
    char c = token[i];
    unsigned digit;
    if (c >= '0' && c <= '9')
      digit = unsigned(c - '0');
    else if (hex && c >= 'a' && c <= 'f')
      digit = unsigned(c - 'a' + 10);
    else if (hex && c >= 'A' && c <= 'F')
      digit = unsigned(c - 'A' + 10);
    else
      throw ParseError{std::string("bad number '") + token + "' for " + field};
    unsigned base = hex ? 16 : 10;
    if (value > (UINT64_MAX - digit) / base) throw ParseError{std::string(field) + " '" + token + "' is too large"};
    value = value * base + digit;
  }
  if (value > max) throw ParseError{std::string(field) + " " + token + " is out of range"};
  return value;
}

void arguments(const std::vector<std::string>& fields, size_t low, size_t high) {
  size_t given = fields.size() - 1;
  if (given < low || given > high)
    throw ParseError{fields[0] + " takes " + std::to_string(low) +
                     (low == high ? "" : " to " + std::to_string(high)) + " fields, not " + std::to_string(given)};
}

std::string hex(uint64_t value, int width) {
  char text[32];
  std::snprintf(text, sizeof text, "0x%0*" PRIx64, width, value);
  return text;
}

class Runner {
 public:
  explicit Runner(bool quiet) : quiet_(quiet) {}

  void line(const std::string& text, unsigned number_of_line);
  int finish();

 private:
  Model& model();
  void request(const Request& request);
  void raw(unsigned tag, const std::vector<uint32_t>& words);
  void respond(unsigned tag, const Response& response);
  void audit(const std::string& where);

  bool quiet_;
  bool have_variant_ = false;
  Variant variant_ = Variant::S;
  unsigned controller_ = 0;
  std::unique_ptr<Model> model_;
  std::map<unsigned, Response> last_;
  unsigned line_ = 0;
  unsigned requests_ = 0;
  unsigned expects_ = 0;
  unsigned mismatches_ = 0;
  unsigned audits_ = 0;
  unsigned violations_ = 0;
};

Model& Runner::model() {
  if (!model_) model_.reset(new Model(variant_, controller_));
  return *model_;
}

void Runner::respond(unsigned tag, const Response& response) {
  last_[tag] = response;
  requests_++;
  if (!quiet_)
    std::cout << "RSP " << unsigned(response.tag) << " " << op_name(response.op) << " " << status_name(response.status)
              << " " << hex(response.map, 4) << " " << hex(response.data, 16) << "\n";

  // nothing reads states before the current one here
  model_->forget_before(model_->state_index());
}

void Runner::request(const Request& request) {
  Model& engine = model();
  Request decoded;
  Response bad;
  if (decode_request(encode_request(request), decoded, bad, variant_))
    respond(request.tag, engine.execute(decoded));
  else
    respond(request.tag, bad);
}

void Runner::raw(unsigned tag, const std::vector<uint32_t>& words) {
  Model& engine = model();
  Request decoded;
  Response bad;
  if (decode_request(words, decoded, bad, variant_))
    respond(tag, engine.execute(decoded));
  else
    respond(tag, bad);
}

void Runner::audit(const std::string& where) {
  audits_++;
  std::vector<std::string> problems = model().audit();
  if (problems.empty()) {
    std::cout << "AUDIT ok\n";
    return;
  }
  violations_ += unsigned(problems.size());
  for (const std::string& problem : problems) std::cout << "AUDIT FAIL " << where << ": " << problem << "\n";
}

void Runner::line(const std::string& text, unsigned number_of_line) {
  line_ = number_of_line;
  std::string content = text.substr(0, text.find('#'));
  std::istringstream split(content);
  std::vector<std::string> fields;
  for (std::string field; split >> field;) fields.push_back(field);
  if (fields.empty()) return;
  const std::string& command = fields[0];

  // header
  if (command == "variant") {
    arguments(fields, 1, 1);
    if (have_variant_) throw ParseError{"variant given twice"};
    if (fields[1] != "S" && fields[1] != "D") throw ParseError{"variant must be S or D"};
    have_variant_ = true;
    variant_ = fields[1] == "D" ? Variant::D : Variant::S;
    return;
  }
  if (!have_variant_) throw ParseError{"the first line must be 'variant S' or 'variant D'"};
  if (command == "controller") {
    arguments(fields, 1, 1);
    if (model_) throw ParseError{"controller must come before the first command"};
    controller_ = unsigned(number(fields[1], variant_ == Variant::D ? 1 : 0, "controller"));
    return;
  }

  unsigned volumes = variant_ == Variant::D ? 128 : 256;
  auto field = [&](size_t i, uint64_t max, const char* name) { return number(fields[i], max, name); };
  Request request;
  if (command == "LOOKUP" || command == "RANGE" || command == "CREATE" || command == "SET" || command == "CLEAR" ||
      command == "CLONE" || command == "DROP" || command == "DRAIN" || command == "RESYNC") {
    if (command == "LOOKUP") {
      arguments(fields, 3, 3);
      request.op = Op::LOOKUP;
    } else if (command == "RANGE") {
      arguments(fields, 4, 4);
      request.op = Op::RANGE;
      request.count = uint8_t(field(4, 16, "count"));
      if (request.count == 0) throw ParseError{"count must be 1 to 16"};
    } else if (command == "CREATE") {
      arguments(fields, 3, 3);
      request.op = Op::CREATE;
      request.depth = uint8_t(field(3, 4, "depth"));
      if (request.depth == 0) throw ParseError{"depth must be 1 to 4"};
    } else if (command == "SET") {
      arguments(fields, 6, 6);
      request.op = Op::SET;
      request.mask = uint32_t(field(4, 0xffffffff, "mask"));
      request.slot = uint32_t(field(5, 0xffffff, "slot"));
      request.flags = uint8_t(field(6, 15, "flags"));
    } else if (command == "CLEAR") {
      arguments(fields, 4, 4);
      request.op = Op::CLEAR;
      request.mask = uint32_t(field(4, 0xffffffff, "mask"));
    } else if (command == "CLONE") {
      arguments(fields, 3, 3);
      request.op = Op::CLONE;
      request.vol2 = uint16_t(field(3, 255, "destination"));
    } else if (command == "DROP") {
      arguments(fields, 2, 2);
      request.op = Op::DROP;
    } else if (command == "DRAIN") {
      arguments(fields, 1, 1);
      request.op = Op::DRAIN;
    } else {
      arguments(fields, 6, 6);
      request.op = Op::RESYNC;
      request.count = uint8_t(field(4, 16, "count"));
      if (request.count == 0) throw ParseError{"count must be 1 to 16"};
      request.mode = uint8_t(field(5, 3, "mode"));
      request.vol2 = uint16_t(field(6, 255, "source"));
    }
    request.tag = uint8_t(field(1, 255, "tag"));
    if (request.op != Op::DRAIN) request.vol = uint16_t(field(2, 255, "volume"));
    if (request.op == Op::LOOKUP || request.op == Op::RANGE || request.op == Op::SET || request.op == Op::CLEAR ||
        request.op == Op::RESYNC)
      request.seg = uint32_t(field(3, 0xfffffff, "segment"));
    this->request(request);
  } else if (command == "RAW") {
    arguments(fields, 1, 16);
    unsigned tag = unsigned(field(1, 255, "tag"));
    std::vector<uint32_t> words;
    for (size_t i = 2; i < fields.size(); i++) words.push_back(uint32_t(field(i, 0xffffffff, "word")));
    raw(tag, words);
  } else if (command == "OWNER") {
    arguments(fields, 2, 2);
    unsigned vol = unsigned(field(1, volumes - 1, "volume"));
    model().set_owner(vol, unsigned(field(2, 1, "owner")));
  } else if (command == "INJECT") {
    // the optional delay times an SRAM-domain reset in the testbench and changes nothing here
    arguments(fields, 3, 4);
    unsigned bank = unsigned(field(1, 1, "bank"));
    uint32_t word = uint32_t(field(2, 0xfffff, "word address"));
    uint64_t mask = field(3, (uint64_t(1) << 36) - 1, "mask");
    if (fields.size() == 5) field(4, 10000, "reset delay");
    model().inject(bank, word, mask);
  } else if (command == "PROBE") {
    arguments(fields, 1, 1);
    const std::string& domain = fields[1];
    if (domain == "core")
      model().core_reset();
    else if (domain != "sram_a" && domain != "sram_b" && domain != "host" &&
             !(domain == "mirror" && variant_ == Variant::D))
      throw ParseError{"no register probe for domain '" + domain + "'"};
    model();
  } else if (command == "WAIT") {
    arguments(fields, 0, 0);
  } else if (command == "MIRROR_WAIT") {
    arguments(fields, 0, 0);
    if (variant_ != Variant::D) throw ParseError{"MIRROR_WAIT needs variant D"};
  } else if (command == "RESET") {
    arguments(fields, 1, 1);
    const std::string& domain = fields[1];
    if (domain == "core")
      model().core_reset();
    else if (domain != "reg" && domain != "sram_a" && domain != "sram_b" && domain != "host_rx" && domain != "host_tx")
      throw ParseError{"unknown reset domain '" + domain + "'"};
    model();
  } else if (command == "UNLOCK") {
    // a PLL lock drop is for the testbench and changes nothing here
    arguments(fields, 2, 2);
    const std::string& pll = fields[1];
    if (pll != "sram" && pll != "htx" && !(pll == "mtx" && variant_ == Variant::D))
      throw ParseError{"unknown PLL '" + pll + "'"};
    if (field(2, 1000, "duration") == 0) throw ParseError{"a lock drop lasts at least 1 us"};
    model();
  } else if (command == "PHASE") {
    // the capture steps are for the testbench and change nothing here
    arguments(fields, 2, 2);
    field(1, 79, "bank A step");
    field(2, 79, "bank B step");
    model();
  } else if (command == "PAUSE") {
    // pauses and register accesses are for the testbench and change nothing here
    arguments(fields, 1, 1);
    field(1, 100000, "duration");
    model();
  } else if (command == "WRITE" || command == "READ") {
    arguments(fields, 2, 2);
    field(1, 0xffff, "register");
    field(2, 0xffffffff, "value");
    model();
  } else if (command == "EXPECT") {
    arguments(fields, 2, 3);
    unsigned tag = unsigned(field(1, 255, "tag"));
    Status status;
    if (!parse_status(fields[2], status)) throw ParseError{"unknown result '" + fields[2] + "'"};
    auto found = last_.find(tag);
    if (found == last_.end()) throw ParseError{"EXPECT for tag " + std::to_string(tag) + " with no request before it"};
    const Response& got = found->second;
    bool match = got.status == status;
    if (fields.size() == 4) match = match && got.data == field(3, UINT64_MAX, "data");
    expects_++;
    if (!match) {
      mismatches_++;
      std::cout << "EXPECT FAIL line " << line_ << ": tag " << tag << " expected " << fields[2]
                << (fields.size() == 4 ? " " + fields[3] : std::string()) << ", got " << status_name(got.status)
                << " " << hex(got.data, 16) << "\n";
    }
  } else if (command == "AUDIT") {
    arguments(fields, 0, 0);
    audit("line " + std::to_string(line_));
  } else {
    throw ParseError{"unknown command '" + command + "'"};
  }
}

int Runner::finish() {
  if (!have_variant_) throw ParseError{"the stream has no variant line"};
  audit("end");
  bool pass = mismatches_ == 0 && violations_ == 0;
  std::cout << (pass ? "PASS" : "FAIL") << ": " << requests_ << " requests, " << expects_ << " expectations ("
            << mismatches_ << " failed), " << audits_ << " audits (" << violations_ << " violations)\n";
  return pass ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
  std::string path;
  bool quiet = false;
  bool usage = argc < 2;
  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];
    if (argument == "--quiet")
      quiet = true;
    else if (path.empty() && argument.rfind("--", 0) != 0)
      path = argument;
    else
      usage = true;
  }
  if (usage || path.empty()) {
    std::cerr << "usage: wcd_model_cli STREAM [--quiet]\n";
    return 2;
  }

  std::ifstream input(path);
  if (!input) {
    std::cerr << path << ": cannot open\n";
    return 2;
  }

  Runner runner(quiet);
  unsigned number_of_line = 0;
  try {
    for (std::string text; std::getline(input, text);) runner.line(text, ++number_of_line);
    return runner.finish();
  } catch (const ParseError& error) {
    std::cerr << path << ":" << number_of_line << ": " << error.text << "\n";
    return 2;
  }
}
