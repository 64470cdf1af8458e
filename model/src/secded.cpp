// SECDED (72,64) code of the SRAM entries
#include "state.h"

#include <array>

namespace wcd {

namespace {

struct Positions {
  std::array<uint8_t, 64> of_bit{};
  std::array<int8_t, 128> bit_at{};

  Positions() {
    bit_at.fill(-1);
    unsigned position = 2;
    for (unsigned bit = 0; bit < 64; bit++) {
      do {
        position++;
      } while ((position & (position - 1)) == 0);
      of_bit[bit] = uint8_t(position);
      bit_at[position] = int8_t(bit);
    }
  }
};

const Positions& positions() {
  static const Positions table;
  return table;
}

unsigned parity(uint64_t value) { return unsigned(__builtin_popcountll(value)) & 1; }

}  // namespace

uint8_t secded_check(uint64_t data) {
  const Positions& table = positions();
  unsigned check = 0;
  for (unsigned bit = 0; bit < 64; bit++)
    if ((data >> bit) & 1) check ^= table.of_bit[bit];
  check &= 0x7f;
  check |= (parity(data) ^ parity(check)) << 7;
  return uint8_t(check);
}

EccResult secded_decode(uint64_t data, uint8_t check, uint64_t& corrected) {
  corrected = data;
  unsigned syndrome = (secded_check(data) ^ check) & 0x7f;
  unsigned overall = parity(data) ^ parity(check);

  if (overall == 0) return syndrome == 0 ? EccResult::CLEAN : EccResult::UNCORRECTABLE;

  // check bit 7 or check bit i alone
  if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) return EccResult::CORRECTED;

  int bit = positions().bit_at[syndrome];
  if (bit < 0) return EccResult::UNCORRECTABLE;
  corrected = data ^ (uint64_t(1) << bit);
  return EccResult::CORRECTED;
}

namespace detail {

Codeword encode_entry(uint64_t data) {
  uint64_t check = secded_check(data);
  Codeword word;
  word.even = data & kWordMask;
  word.odd = ((data >> 36) | (check << 28)) & kWordMask;
  return word;
}

EccResult decode_entry(const Codeword& word, uint64_t& data) {
  uint64_t raw = (word.even & kWordMask) | ((word.odd & 0xfffffffull) << 36);
  uint8_t check = uint8_t((word.odd >> 28) & 0xff);
  return secded_decode(raw, check, data);
}

}  // namespace detail

}  // namespace wcd
