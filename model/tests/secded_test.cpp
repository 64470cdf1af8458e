// SECDED (72,64) code
#include "helpers.h"

using namespace test;
using wcd::EccResult;

namespace {

const uint64_t kSamples[] = {
    0,
    0xFFFFFFFFFFFFFFFFull,
    0x0123456789ABCDEFull,
    0x9000000000000001ull,
    0xC000000500000001ull,
    0x8000000000000000ull,
};

}  // namespace

TEST(secded_all_zero_codeword_is_clean) {
  CHECK_EQ(unsigned(wcd::secded_check(0)), 0u);

  uint64_t corrected = 1;
  CHECK(wcd::secded_decode(0, 0, corrected) == EccResult::CLEAN);
  CHECK_EQ(corrected, uint64_t(0));
}

TEST(secded_hamming_positions_skip_powers_of_two) {
  const unsigned expected[] = {3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17};
  for (unsigned bit = 0; bit < 12; ++bit) CHECK_EQ(hamming_position(bit), expected[bit]);
  CHECK_EQ(hamming_position(56), 63u);
  CHECK_EQ(hamming_position(57), 65u);
  CHECK_EQ(hamming_position(63), 71u);
}

// Check bits 6:0 of a single-bit word are p(j), and bit 7 restores even parity
TEST(secded_check_bits_of_single_bit_words) {
  struct Vector {
    unsigned bit;
    unsigned check;
  };
  const Vector vectors[] = {
      {0, 0x83},  {1, 0x85},  {2, 0x86},  {3, 0x07},  {4, 0x89},  {10, 0x8F}, {11, 0x91},
      {25, 0x1F}, {26, 0xA1}, {56, 0xBF}, {57, 0xC1}, {62, 0x46}, {63, 0xC7},
  };
  for (const auto& vector : vectors)
    CHECK_EQ(unsigned(wcd::secded_check(uint64_t(1) << vector.bit)), vector.check);

  for (unsigned bit = 0; bit < 64; ++bit) {
    unsigned position = hamming_position(bit);
    unsigned parity = (1 + __builtin_popcount(position)) & 1;
    CHECK_EQ(unsigned(wcd::secded_check(uint64_t(1) << bit)), position | parity << 7);
  }
}

// All ones: the XOR of every non-power position up to 71 is 0x7F, and 71 ones make c7 set
TEST(secded_check_bits_of_known_words) {
  CHECK_EQ(unsigned(wcd::secded_check(0xFFFFFFFFFFFFFFFFull)), 0xFFu);
  CHECK_EQ(unsigned(wcd::secded_check(0x9000000000000001ull)), 0x80u);
  CHECK_EQ(unsigned(wcd::secded_check(0xC000000500000001ull)), 0x8Cu);
  CHECK_EQ(unsigned(wcd::secded_check(0x0123456789ABCDEFull)), 0x9Cu);
}

TEST(secded_codewords_have_even_parity) {
  for (uint64_t data : kSamples) {
    uint8_t check = wcd::secded_check(data);
    CHECK_EQ((__builtin_popcountll(data) + __builtin_popcount(check)) & 1, 0);
    CHECK_EQ(unsigned(check), unsigned(spec_check(data)));
  }
}

TEST(secded_corrects_every_single_data_bit) {
  for (uint64_t data : kSamples) {
    uint8_t check = spec_check(data);
    for (unsigned bit = 0; bit < 64; ++bit) {
      uint64_t corrected = 0;
      EccResult result = wcd::secded_decode(data ^ uint64_t(1) << bit, check, corrected);
      if (!CHECK(result == EccResult::CORRECTED)) return;
      CHECK_EQ(corrected, data);
    }
  }
}

TEST(secded_corrects_every_single_check_bit) {
  for (uint64_t data : kSamples) {
    uint8_t check = spec_check(data);
    for (unsigned bit = 0; bit < 8; ++bit) {
      uint64_t corrected = 0;
      EccResult result = wcd::secded_decode(data, uint8_t(check ^ 1u << bit), corrected);
      if (!CHECK(result == EccResult::CORRECTED)) return;
      CHECK_EQ(corrected, data);
    }
  }
}

TEST(secded_double_errors_are_uncorrectable) {
  uint64_t corrected = 0;
  for (uint64_t data : kSamples) {
    uint8_t check = spec_check(data);
    for (unsigned first = 0; first < 64; first += 7)
      for (unsigned second = first + 1; second < 64; second += 5)
        CHECK(wcd::secded_decode(data ^ uint64_t(1) << first ^ uint64_t(1) << second, check,
                                 corrected) == EccResult::UNCORRECTABLE);
    for (unsigned bit = 0; bit < 64; bit += 3)
      for (unsigned check_bit = 0; check_bit < 8; ++check_bit)
        CHECK(wcd::secded_decode(data ^ uint64_t(1) << bit, uint8_t(check ^ 1u << check_bit),
                                 corrected) == EccResult::UNCORRECTABLE);
    CHECK(wcd::secded_decode(data, uint8_t(check ^ 0x81), corrected) == EccResult::UNCORRECTABLE);
    CHECK(wcd::secded_decode(data, uint8_t(check ^ 0x06), corrected) == EccResult::UNCORRECTABLE);
  }
}

// Data bit 63 (p = 71), check bit 3 and check bit 7 flipped: s = 79, beyond every position, q = 1
TEST(secded_syndrome_beyond_positions_is_uncorrectable) {
  uint64_t corrected = 0;
  uint64_t data = 0x0123456789ABCDEFull;
  uint8_t check = spec_check(data);
  CHECK(wcd::secded_decode(data ^ uint64_t(1) << 63, uint8_t(check ^ 0x88), corrected) ==
        EccResult::UNCORRECTABLE);
}

TEST(secded_clean_words_decode_unchanged) {
  for (uint64_t data : kSamples) {
    uint64_t corrected = ~data;
    CHECK(wcd::secded_decode(data, spec_check(data), corrected) == EccResult::CLEAN);
    CHECK_EQ(corrected, data);
  }
}
