// Stream files as the testbench runs them
#ifndef STREAM_H
#define STREAM_H

#include "wcd_model.h"

#include <cstdint>
#include <string>
#include <vector>

namespace tb {

enum class LineKind {
  REQUEST, OWNER, INJECT, WAIT, RESET, EXPECT, AUDIT, PROBE, UNLOCK, PHASE, PAUSE,
  // single streams only
  WRITE, READ,
  // pair streams only
  BARRIER, SETTLE, SYNC, CUT, TIMEOUT
};

struct StreamLine {
  LineKind kind = LineKind::WAIT;
  unsigned number = 0;
  unsigned tag = 0;                 // REQUEST and EXPECT
  std::vector<uint32_t> words;      // REQUEST payload
  bool raw = false;
  unsigned volume = 0;              // OWNER
  unsigned owner = 0;
  unsigned bank = 0;                // INJECT
  uint32_t word_address = 0;
  uint64_t mask = 0;
  int reset_ns = -1;                // INJECT: SRAM-domain reset after the XOR's first read, if given
  std::string domain;               // RESET and PROBE, and the PLL of UNLOCK
  unsigned value = 0;               // CUT, TIMEOUT, PAUSE and UNLOCK: microseconds
  unsigned steps[2] = {40, 40};     // PHASE: capture steps of banks A and B
  uint32_t register_address = 0;    // WRITE and READ
  uint32_t register_value = 0;
  wcd::Status status = wcd::Status::OK;   // EXPECT
  bool has_data = false;
  uint64_t data = 0;
  std::string text;
};

struct Stream {
  wcd::Variant variant = wcd::Variant::S;
  unsigned controller = 0;
  std::vector<StreamLine> lines;
  unsigned requests = 0;
};

// Returns an empty string on success, else "line N: what"
std::string parse_stream(const std::string& path, Stream& stream);

// A pair stream drives two D controllers, 0 and 1. Requests and EXPECT lines go
// to the controller of the last ON line, and the lines that both controllers
// must reach together are split into a BARRIER on each side.
std::string parse_pair_stream(const std::string& path, Stream streams[2]);

// True when the file starts with a pair line
bool is_pair_stream(const std::string& path);

// PLLs of UNLOCK lines: 1 PLL_SRAM, 2 PLL_HTX, 3 PLL_MTX, and 0 for an
// unknown name (PLL_CORE has no line)
unsigned unlock_pll(const std::string& name);
const char* pll_name(unsigned pll);

}  // namespace tb

#endif
