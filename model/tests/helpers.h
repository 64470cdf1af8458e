// Formats and request builders for the model tests, written from the specification
#ifndef WCD_TEST_HELPERS_H
#define WCD_TEST_HELPERS_H

#include <algorithm>
#include <cstdint>
#include <vector>

#include "runner.h"
#include "wcd_model.h"

namespace test {

using wcd::Model;
using wcd::Op;
using wcd::Request;
using wcd::Response;
using wcd::Status;
using wcd::Variant;

constexpr uint64_t kWordMask = (uint64_t(1) << 36) - 1;

// Entries
inline uint64_t pointer_entry(unsigned level, unsigned child) {
  return uint64_t(1) << 63 | uint64_t(level) << 60 | child;
}

inline uint64_t descriptor_entry(uint32_t mask, uint32_t slot, unsigned flags = 0) {
  return uint64_t(3) << 62 | uint64_t(flags & 0xF) << 56 | uint64_t(slot & 0xFFFFFF) << 32 | mask;
}

// Node addressing
inline unsigned bank_of(unsigned node) { return node & 1; }

inline uint32_t word_address(unsigned node, unsigned entry, unsigned half) {
  return (node >> 1) << 8 | entry << 1 | half;
}

inline unsigned index_at(uint32_t segment, unsigned level) { return (segment >> (7 * level)) & 0x7F; }

// SECDED check bits straight from the definition, independent of the model
inline unsigned hamming_position(unsigned bit) {
  unsigned position = 2;
  unsigned found = 0;
  for (;;) {
    ++position;
    if ((position & (position - 1)) != 0) {
      if (found == bit) return position;
      ++found;
    }
  }
}

inline uint8_t spec_check(uint64_t data) {
  unsigned low = 0;
  for (unsigned bit = 0; bit < 64; ++bit)
    if (data >> bit & 1) low ^= hamming_position(bit);
  unsigned parity = (__builtin_popcountll(data) + __builtin_popcount(low)) & 1;
  return uint8_t(low | parity << 7);
}

inline uint64_t even_word(uint64_t data) { return data & kWordMask; }
inline uint64_t odd_word(uint64_t data) { return (uint64_t(spec_check(data)) << 28 | data >> 36) & kWordMask; }

// Raw stored entry, no correction
inline uint64_t stored_data(const Model& model, unsigned node, unsigned entry) {
  unsigned bank = bank_of(node);
  uint64_t even = model.sram_word(bank, word_address(node, entry, 0));
  uint64_t odd = model.sram_word(bank, word_address(node, entry, 1));
  return (even & kWordMask) | (odd & 0xFFFFFFF) << 36;
}

inline bool entry_stored_as(const Model& model, unsigned node, unsigned entry, uint64_t data) {
  unsigned bank = bank_of(node);
  return model.sram_word(bank, word_address(node, entry, 0)) == even_word(data) &&
         model.sram_word(bank, word_address(node, entry, 1)) == odd_word(data);
}

#define CHECK_ENTRY(model, node, entry, data)                                              \
  (test::entry_stored_as((model), (node), (entry), (data))                                 \
       ? true                                                                              \
       : (test::fail(__FILE__, __LINE__,                                                   \
                     "node " + test::show(unsigned(node)) + " entry " +                    \
                         test::show(unsigned(entry)) + " holds " +                         \
                         test::show(test::stored_data((model), (node), (entry))) +         \
                         ", want clean " + test::show(uint64_t(data))),                    \
          false))

inline bool node_clean(const Model& model, unsigned node) {
  for (unsigned entry = 0; entry < 128; ++entry)
    for (unsigned half = 0; half < 2; ++half)
      if (model.sram_word(bank_of(node), word_address(node, entry, half)) != 0) return false;
  return true;
}

// Rewrite an entry through injection so that it reads back clean with a new value
inline void plant_entry(Model& model, unsigned node, unsigned entry, uint64_t data) {
  unsigned bank = bank_of(node);
  for (unsigned half = 0; half < 2; ++half) {
    uint32_t address = word_address(node, entry, half);
    uint64_t want = half ? odd_word(data) : even_word(data);
    uint64_t have = model.sram_word(bank, address);
    if (want != have) model.inject(bank, address, want ^ have);
  }
}

inline void flip(Model& model, unsigned node, unsigned entry, unsigned half, uint64_t mask) {
  model.inject(bank_of(node), word_address(node, entry, half), mask);
}

// Requests
namespace request {

inline Request lookup(uint8_t tag, uint16_t volume, uint32_t segment) {
  Request r;
  r.op = Op::LOOKUP;
  r.tag = tag;
  r.vol = volume;
  r.seg = segment;
  return r;
}

inline Request range(uint8_t tag, uint16_t volume, uint32_t segment, uint8_t count) {
  Request r;
  r.op = Op::RANGE;
  r.tag = tag;
  r.vol = volume;
  r.seg = segment;
  r.count = count;
  return r;
}

inline Request create(uint8_t tag, uint16_t volume, uint8_t depth) {
  Request r;
  r.op = Op::CREATE;
  r.tag = tag;
  r.vol = volume;
  r.depth = depth;
  return r;
}

inline Request set(uint8_t tag, uint16_t volume, uint32_t segment, uint32_t mask, uint32_t slot = 0,
                   uint8_t flags = 0) {
  Request r;
  r.op = Op::SET;
  r.tag = tag;
  r.vol = volume;
  r.seg = segment;
  r.mask = mask;
  r.slot = slot;
  r.flags = flags;
  return r;
}

inline Request clear(uint8_t tag, uint16_t volume, uint32_t segment, uint32_t mask) {
  Request r;
  r.op = Op::CLEAR;
  r.tag = tag;
  r.vol = volume;
  r.seg = segment;
  r.mask = mask;
  return r;
}

inline Request clone(uint8_t tag, uint16_t source, uint16_t destination) {
  Request r;
  r.op = Op::CLONE;
  r.tag = tag;
  r.vol = source;
  r.vol2 = destination;
  return r;
}

inline Request drop(uint8_t tag, uint16_t volume) {
  Request r;
  r.op = Op::DROP;
  r.tag = tag;
  r.vol = volume;
  return r;
}

inline Request drain(uint8_t tag) {
  Request r;
  r.op = Op::DRAIN;
  r.tag = tag;
  return r;
}

}  // namespace request

inline Response response(Op op, uint8_t tag, Status status, uint64_t data = 0, uint16_t map = 0) {
  Response r;
  r.op = op;
  r.tag = tag;
  r.status = status;
  r.data = data;
  r.map = map;
  return r;
}

// Status of an update that must succeed before the test can go on
#define RUN_OK(model, req) REQUIRE((model).execute(req).status == wcd::Status::OK)

// A frame as the engine gets it: decoding, then execution when the format is good
inline Response submit(Model& model, const std::vector<uint32_t>& words, Variant variant) {
  Request decoded;
  Response refused;
  if (!wcd::decode_request(words, decoded, refused, variant)) return refused;
  return model.execute(decoded);
}

inline bool contains(const std::vector<uint16_t>& list, unsigned node) {
  return std::find(list.begin(), list.end(), node) != list.end();
}

inline std::vector<uint16_t> ascending(unsigned first, unsigned last, unsigned step) {
  std::vector<uint16_t> nodes;
  for (unsigned node = first; node <= last; node += step) nodes.push_back(uint16_t(node));
  return nodes;
}

inline std::vector<uint16_t> tail(const std::vector<uint16_t>& list, size_t count) {
  size_t start = list.size() > count ? list.size() - count : 0;
  return std::vector<uint16_t>(list.begin() + long(start), list.end());
}

// Fill one bank of a pool by mapping one segment per leaf in depth-2 volumes whose top
// node sits in the other bank. Volumes are taken from first_volume upwards in steps of two,
// so they all share bit 0. Returns the volumes used.
std::vector<unsigned> exhaust_bank(Model& model, unsigned bank, unsigned first_volume,
                                   unsigned pool = 0);

}  // namespace test

#endif
