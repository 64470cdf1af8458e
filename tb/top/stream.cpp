// Stream files as the testbench runs them
#include "stream.h"

#include <fstream>
#include <set>
#include <sstream>

namespace tb {

namespace {

struct ParseError {
  std::string text;
};

uint64_t number(const std::string& field, uint64_t max, const char* name) {
  size_t used = 0;
  uint64_t value = 0;
  try {
    if (field.size() > 2 && field[0] == '0' && (field[1] == 'x' || field[1] == 'X'))
      value = std::stoull(field.substr(2), &used, 16), used += 2;
    else
      value = std::stoull(field, &used, 10);
  } catch (...) {
    throw ParseError{std::string("bad ") + name + " '" + field + "'"};
  }
  if (used != field.size() || field[0] == '-' || field[0] == '+')
    throw ParseError{std::string("bad ") + name + " '" + field + "'"};
  if (value > max) throw ParseError{std::string(name) + " " + field + " out of range"};
  return value;
}

// Registers that other lines write or whose value the bench relies on
bool tracked_register(uint32_t address) {
  return address == 0x0003 || address == 0x0004 || address == 0x0005 || address == 0x0008 ||
         (address >= 0x1230 && address <= 0x1233) || (address >= 0x2100 && address <= 0x22ff);
}

void arguments(const std::vector<std::string>& fields, size_t least, size_t most) {
  size_t given = fields.size() - 1;
  if (given < least || given > most)
    throw ParseError{"'" + fields[0] + "' takes " + std::to_string(least) +
                     (least == most ? "" : " to " + std::to_string(most)) + " arguments"};
}

// One parser for both formats. A single stream fills streams[0]; a pair
// stream fills both and starts with a pair line instead of variant and
// controller.
std::string parse(const std::string& path, Stream* streams, bool pair) {
  std::ifstream input(path);
  if (!input) return "cannot open " + path;

  bool have_variant = false;
  bool have_command = false;
  std::set<unsigned> tags_seen[2];
  unsigned unit = 0;
  unsigned number_of_line = 0;
  if (pair)
    for (unsigned u = 0; u < 2; u++) {
      streams[u].variant = wcd::Variant::D;
      streams[u].controller = u;
    }
  try {
    for (std::string text; std::getline(input, text);) {
      number_of_line++;
      std::istringstream split(text.substr(0, text.find('#')));
      std::vector<std::string> fields;
      for (std::string field; split >> field;) fields.push_back(field);
      if (fields.empty()) continue;
      const std::string& command = fields[0];
      auto field = [&](size_t i, uint64_t max, const char* name) { return number(fields[i], max, name); };
      Stream& stream = streams[unit];

      if (pair) {
        if (command == "pair") {
          arguments(fields, 0, 0);
          if (have_variant) throw ParseError{"pair given twice"};
          have_variant = true;
          continue;
        }
        if (!have_variant) throw ParseError{"the first line must be 'pair'"};
        if (command == "variant" || command == "controller")
          throw ParseError{"'" + command + "' has no place in a pair stream"};
        if (command == "ON") {
          arguments(fields, 1, 1);
          unit = unsigned(field(1, 1, "controller"));
          continue;
        }
        // lines that both controllers reach together
        auto both = [&](std::initializer_list<LineKind> kinds) {
          for (unsigned u = 0; u < 2; u++)
            for (LineKind kind : kinds) {
              StreamLine line;
              line.kind = kind;
              line.number = number_of_line;
              line.text = text;
              streams[u].lines.push_back(line);
            }
        };
        auto fenced = [&](unsigned target, const StreamLine& line) {
          both({LineKind::BARRIER});
          streams[target].lines.push_back(line);
          both({LineKind::BARRIER});
        };
        StreamLine line;
        line.number = number_of_line;
        line.text = text;
        if (command == "WAIT") {
          arguments(fields, 0, 0);
          both({LineKind::BARRIER, LineKind::WAIT, LineKind::BARRIER});
          continue;
        }
        if (command == "AUDIT") {
          arguments(fields, 0, 0);
          both({LineKind::BARRIER, LineKind::WAIT, LineKind::BARRIER, LineKind::SETTLE, LineKind::BARRIER,
                LineKind::AUDIT, LineKind::BARRIER});
          continue;
        }
        if (command == "MIRROR_WAIT") {
          arguments(fields, 0, 0);
          both({LineKind::BARRIER, LineKind::WAIT, LineKind::BARRIER, LineKind::SETTLE, LineKind::BARRIER});
          continue;
        }
        if (command == "MIRROR_CUT") {
          arguments(fields, 1, 1);
          line.kind = LineKind::CUT;
          line.value = unsigned(field(1, 100000, "duration"));
          if (line.value == 0) throw ParseError{"a cut lasts at least 1 us"};
          fenced(0, line);
          continue;
        }
        if (command == "MIRROR_TIMEOUT") {
          arguments(fields, 2, 2);
          line.kind = LineKind::TIMEOUT;
          unsigned target = unsigned(field(1, 1, "controller"));
          line.value = unsigned(field(2, 0xffff, "timeout"));
          fenced(target, line);
          continue;
        }
        if (command == "PAUSE") {
          arguments(fields, 1, 1);
          line.kind = LineKind::PAUSE;
          line.value = unsigned(field(1, 100000, "duration"));
          streams[unit].lines.push_back(line);
          continue;
        }
        if (command == "SYNC") {
          arguments(fields, 1, 1);
          line.kind = LineKind::SYNC;
          line.volume = unsigned(field(1, 127, "volume"));
          fenced(unit, line);
          continue;
        }
        if (command == "RESET") {
          arguments(fields, 1, 1);
          line.kind = LineKind::RESET;
          line.domain = fields[1];
          if (line.domain != "core" && line.domain != "reg" && line.domain != "sram_a" && line.domain != "sram_b" &&
              line.domain != "host_rx" && line.domain != "host_tx" && line.domain != "mirror_rx" &&
              line.domain != "mirror_tx")
            throw ParseError{"unknown reset domain '" + line.domain + "'"};
          fenced(unit, line);
          continue;
        }
      }

      if (command == "variant") {
        arguments(fields, 1, 1);
        if (have_variant) throw ParseError{"variant given twice"};
        if (fields[1] != "S" && fields[1] != "D") throw ParseError{"variant must be S or D"};
        have_variant = true;
        stream.variant = fields[1] == "D" ? wcd::Variant::D : wcd::Variant::S;
        continue;
      }
      if (!have_variant) throw ParseError{"the first line must be 'variant S' or 'variant D'"};
      if (command == "controller") {
        arguments(fields, 1, 1);
        if (have_command) throw ParseError{"controller must come before the first command"};
        stream.controller = unsigned(field(1, stream.variant == wcd::Variant::D ? 1 : 0, "controller"));
        continue;
      }
      have_command = true;

      StreamLine line;
      line.number = number_of_line;
      line.text = text;
      unsigned volumes = stream.variant == wcd::Variant::D ? 128 : 256;
      wcd::Request request;
      bool structured = true;
      if (command == "LOOKUP") {
        arguments(fields, 3, 3);
        request.op = wcd::Op::LOOKUP;
      } else if (command == "RANGE") {
        arguments(fields, 4, 4);
        request.op = wcd::Op::RANGE;
        request.count = uint8_t(field(4, 16, "count"));
        if (request.count == 0) throw ParseError{"count must be 1 to 16"};
      } else if (command == "CREATE") {
        arguments(fields, 3, 3);
        request.op = wcd::Op::CREATE;
        request.depth = uint8_t(field(3, 4, "depth"));
        if (request.depth == 0) throw ParseError{"depth must be 1 to 4"};
      } else if (command == "SET") {
        arguments(fields, 6, 6);
        request.op = wcd::Op::SET;
        request.mask = uint32_t(field(4, 0xffffffff, "mask"));
        request.slot = uint32_t(field(5, 0xffffff, "slot"));
        request.flags = uint8_t(field(6, 15, "flags"));
      } else if (command == "CLEAR") {
        arguments(fields, 4, 4);
        request.op = wcd::Op::CLEAR;
        request.mask = uint32_t(field(4, 0xffffffff, "mask"));
      } else if (command == "CLONE") {
        arguments(fields, 3, 3);
        request.op = wcd::Op::CLONE;
        request.vol2 = uint16_t(field(3, 255, "destination"));
      } else if (command == "DROP") {
        arguments(fields, 2, 2);
        request.op = wcd::Op::DROP;
      } else if (command == "DRAIN") {
        arguments(fields, 1, 1);
        request.op = wcd::Op::DRAIN;
      } else if (command == "RESYNC") {
        arguments(fields, 6, 6);
        request.op = wcd::Op::RESYNC;
        request.count = uint8_t(field(4, 16, "count"));
        if (request.count == 0) throw ParseError{"count must be 1 to 16"};
        request.mode = uint8_t(field(5, 3, "mode"));
        request.vol2 = uint16_t(field(6, 255, "source"));
      } else {
        structured = false;
      }

      if (structured) {
        request.tag = uint8_t(field(1, 255, "tag"));
        if (request.op != wcd::Op::DRAIN) request.vol = uint16_t(field(2, 255, "volume"));
        if (request.op == wcd::Op::LOOKUP || request.op == wcd::Op::RANGE || request.op == wcd::Op::SET ||
            request.op == wcd::Op::CLEAR || request.op == wcd::Op::RESYNC)
          request.seg = uint32_t(field(3, 0xfffffff, "segment"));
        line.kind = LineKind::REQUEST;
        line.tag = request.tag;
        line.words = wcd::encode_request(request);
      } else if (command == "RAW") {
        arguments(fields, 2, 16);
        line.kind = LineKind::REQUEST;
        line.raw = true;
        line.tag = unsigned(field(1, 255, "tag"));
        for (size_t i = 2; i < fields.size(); i++) line.words.push_back(uint32_t(field(i, 0xffffffff, "word")));
      } else if (command == "OWNER") {
        arguments(fields, 2, 2);
        line.kind = LineKind::OWNER;
        line.volume = unsigned(field(1, volumes - 1, "volume"));
        line.owner = unsigned(field(2, 1, "owner"));
      } else if (command == "INJECT") {
        arguments(fields, 3, 4);
        line.kind = LineKind::INJECT;
        line.bank = unsigned(field(1, 1, "bank"));
        line.word_address = uint32_t(field(2, 0xfffff, "word address"));
        line.mask = field(3, (uint64_t(1) << 36) - 1, "mask");
        if (fields.size() == 5) {
          if (pair) throw ParseError{"INJECT with a reset delay has no place in a pair stream"};
          line.reset_ns = int(field(4, 10000, "reset delay"));
        }
      } else if (command == "WAIT") {
        arguments(fields, 0, 0);
        line.kind = LineKind::WAIT;
      } else if (command == "MIRROR_WAIT") {
        arguments(fields, 0, 0);
        if (stream.variant != wcd::Variant::D) throw ParseError{"MIRROR_WAIT needs variant D"};
        line.kind = LineKind::WAIT;
        stream.lines.push_back(line);
        line.kind = LineKind::SETTLE;
      } else if (command == "RESET") {
        arguments(fields, 1, 1);
        line.kind = LineKind::RESET;
        line.domain = fields[1];
        if (line.domain != "core" && line.domain != "reg" && line.domain != "sram_a" && line.domain != "sram_b" &&
            line.domain != "host_rx" && line.domain != "host_tx")
          throw ParseError{"unknown reset domain '" + line.domain + "'"};
      } else if (command == "EXPECT") {
        arguments(fields, 2, 3);
        line.kind = LineKind::EXPECT;
        line.tag = unsigned(field(1, 255, "tag"));
        if (!wcd::parse_status(fields[2], line.status)) throw ParseError{"unknown result '" + fields[2] + "'"};
        if (fields.size() == 4) {
          line.has_data = true;
          line.data = field(3, UINT64_MAX, "data");
        }
        if (!tags_seen[unit].count(line.tag))
          throw ParseError{"EXPECT for tag " + std::to_string(line.tag) + " with no request before it"};
      } else if (command == "AUDIT") {
        arguments(fields, 0, 0);
        line.kind = LineKind::AUDIT;
      } else if (command == "PROBE") {
        arguments(fields, 1, 1);
        if (pair) throw ParseError{"PROBE has no place in a pair stream"};
        line.kind = LineKind::PROBE;
        line.domain = fields[1];
        if (line.domain != "core" && line.domain != "sram_a" && line.domain != "sram_b" && line.domain != "host" &&
            !(line.domain == "mirror" && stream.variant == wcd::Variant::D))
          throw ParseError{"no register probe for domain '" + line.domain + "'"};
      } else if (command == "UNLOCK") {
        arguments(fields, 2, 2);
        if (pair) throw ParseError{"UNLOCK runs in single streams only"};
        line.kind = LineKind::UNLOCK;
        line.domain = fields[1];
        unsigned pll = unlock_pll(line.domain);
        if (pll == 0 || (pll == 3 && stream.variant != wcd::Variant::D))
          throw ParseError{"unknown PLL '" + line.domain + "' for variant " +
                           (stream.variant == wcd::Variant::D ? "D" : "S")};
        line.value = unsigned(field(2, 1000, "duration"));
        if (line.value == 0) throw ParseError{"a lock drop lasts at least 1 us"};
      } else if (command == "PHASE") {
        arguments(fields, 2, 2);
        if (pair) throw ParseError{"PHASE runs in single streams only"};
        line.kind = LineKind::PHASE;
        line.steps[0] = unsigned(field(1, 79, "bank A step"));
        line.steps[1] = unsigned(field(2, 79, "bank B step"));
      } else if (command == "PAUSE") {
        arguments(fields, 1, 1);
        line.kind = LineKind::PAUSE;
        line.value = unsigned(field(1, 100000, "duration"));
      } else if (command == "WRITE" || command == "READ") {
        arguments(fields, 2, 2);
        if (pair) throw ParseError{command + " runs in single streams only"};
        line.kind = command == "WRITE" ? LineKind::WRITE : LineKind::READ;
        line.register_address = uint32_t(field(1, 0xffff, "register"));
        line.register_value = uint32_t(field(2, 0xffffffff, "value"));
        if (line.kind == LineKind::WRITE && tracked_register(line.register_address))
          throw ParseError{"register " + fields[1] + " has its own line or is relied on by the testbench"};
      } else {
        throw ParseError{"unknown command '" + command + "'"};
      }
      if (line.kind == LineKind::REQUEST) {
        tags_seen[unit].insert(line.tag);
        stream.requests++;
      }
      if (pair && (line.kind == LineKind::OWNER || line.kind == LineKind::INJECT)) {
        for (unsigned u = 0; u < 2; u++) {
          StreamLine barrier;
          barrier.kind = LineKind::BARRIER;
          barrier.number = line.number;
          streams[u].lines.push_back(barrier);
        }
        stream.lines.push_back(line);
        for (unsigned u = 0; u < 2; u++) {
          StreamLine barrier;
          barrier.kind = LineKind::BARRIER;
          barrier.number = line.number;
          streams[u].lines.push_back(barrier);
        }
        continue;
      }
      stream.lines.push_back(line);
    }
  } catch (const ParseError& error) {
    return "line " + std::to_string(number_of_line) + ": " + error.text;
  }
  if (!have_variant) return pair ? "the stream has no pair line" : "the stream has no variant line";
  if (pair && streams[0].requests + streams[1].requests == 0) return "the pair stream holds no request";
  return "";
}

}  // namespace

std::string parse_stream(const std::string& path, Stream& stream) { return parse(path, &stream, false); }

std::string parse_pair_stream(const std::string& path, Stream streams[2]) { return parse(path, streams, true); }

unsigned unlock_pll(const std::string& name) {
  if (name == "sram") return 1;
  if (name == "htx") return 2;
  if (name == "mtx") return 3;
  return 0;
}

const char* pll_name(unsigned pll) {
  static const char* const names[4] = {"PLL_CORE", "PLL_SRAM", "PLL_HTX", "PLL_MTX"};
  return pll < 4 ? names[pll] : "PLL_?";
}

bool is_pair_stream(const std::string& path) {
  std::ifstream input(path);
  for (std::string text; std::getline(input, text);) {
    std::istringstream split(text.substr(0, text.find('#')));
    std::string first;
    if (split >> first) return first == "pair";
  }
  return false;
}

}  // namespace tb
