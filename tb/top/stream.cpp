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

void arguments(const std::vector<std::string>& fields, size_t least, size_t most) {
  size_t given = fields.size() - 1;
  if (given < least || given > most)
    throw ParseError{"'" + fields[0] + "' takes " + std::to_string(least) +
                     (least == most ? "" : " to " + std::to_string(most)) + " arguments"};
}

}  // namespace

std::string parse_stream(const std::string& path, Stream& stream) {
  std::ifstream input(path);
  if (!input) return "cannot open " + path;

  bool have_variant = false;
  bool have_command = false;
  std::set<unsigned> tags_seen;
  unsigned number_of_line = 0;
  try {
    for (std::string text; std::getline(input, text);) {
      number_of_line++;
      std::istringstream split(text.substr(0, text.find('#')));
      std::vector<std::string> fields;
      for (std::string field; split >> field;) fields.push_back(field);
      if (fields.empty()) continue;
      const std::string& command = fields[0];
      auto field = [&](size_t i, uint64_t max, const char* name) { return number(fields[i], max, name); };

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
        arguments(fields, 3, 3);
        line.kind = LineKind::INJECT;
        line.bank = unsigned(field(1, 1, "bank"));
        line.word_address = uint32_t(field(2, 0xfffff, "word address"));
        line.mask = field(3, (uint64_t(1) << 36) - 1, "mask");
      } else if (command == "WAIT") {
        arguments(fields, 0, 0);
        line.kind = LineKind::WAIT;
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
        if (!tags_seen.count(line.tag))
          throw ParseError{"EXPECT for tag " + std::to_string(line.tag) + " with no request before it"};
      } else if (command == "AUDIT") {
        arguments(fields, 0, 0);
        line.kind = LineKind::AUDIT;
      } else {
        throw ParseError{"unknown command '" + command + "'"};
      }
      if (line.kind == LineKind::REQUEST) {
        tags_seen.insert(line.tag);
        stream.requests++;
      }
      stream.lines.push_back(line);
    }
  } catch (const ParseError& error) {
    return "line " + std::to_string(number_of_line) + ": " + error.text;
  }
  if (!have_variant) return "the stream has no variant line";
  return "";
}

}  // namespace tb
