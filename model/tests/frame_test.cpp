// Request and response frames
#include "helpers.h"

using namespace test;

namespace {

using Words = std::vector<uint32_t>;

Request resync(uint8_t tag, uint16_t volume, uint32_t segment, uint8_t count, uint8_t mode,
               uint16_t source) {
  Request r;
  r.op = Op::RESYNC;
  r.tag = tag;
  r.vol = volume;
  r.seg = segment;
  r.count = count;
  r.mode = mode;
  r.vol2 = source;
  return r;
}

// Decode failure with the response the engine must send
void check_refused(const Words& words, Variant variant, Op op, uint8_t tag, const char* file,
                   int line) {
  Request decoded;
  Response refused;
  if (wcd::decode_request(words, decoded, refused, variant)) {
    fail(file, line, "frame " + show(words) + " decoded, want BAD_REQUEST");
    return;
  }
  if (!(refused == response(op, tag, Status::BAD_REQUEST)))
    fail(file, line, "frame " + show(words) + " refused with " + show(refused));
}

#define CHECK_REFUSED(words, variant, op, tag) check_refused(words, variant, op, tag, __FILE__, __LINE__)

}  // namespace

TEST(encode_lookup_and_range_requests) {
  CHECK_EQ(wcd::encode_request(request::lookup(0x5A, 0x12, 0x0ABCDEF)), (Words{0x15A12000, 0x00ABCDEF}));
  CHECK_EQ(wcd::encode_request(request::range(1, 2, 100, 16)), (Words{0x20102000, 0xF0000064}));
  CHECK_EQ(wcd::encode_request(request::range(1, 2, 100, 1)), (Words{0x20102000, 0x00000064}));
}

TEST(encode_update_requests) {
  CHECK_EQ(wcd::encode_request(request::create(3, 0xFF, 4)), (Words{0x303FF003}));
  CHECK_EQ(wcd::encode_request(request::create(3, 0, 1)), (Words{0x30300000}));
  CHECK_EQ(wcd::encode_request(request::set(0x80, 7, 0x0FFFFFFF, 0x80000001, 0xABCDEF, 0xA)),
           (Words{0x48007000, 0xAFFFFFFF, 0x80000001, 0x00ABCDEF}));
  CHECK_EQ(wcd::encode_request(request::clear(9, 1, 5, 0xF0)), (Words{0x50901000, 5, 0xF0}));
  CHECK_EQ(wcd::encode_request(request::clone(2, 3, 4)), (Words{0x60203000, 4}));
  CHECK_EQ(wcd::encode_request(request::drop(0xFF, 0x80)), (Words{0x7FF80000}));
  CHECK_EQ(wcd::encode_request(request::drain(0x11)), (Words{0x81100000}));
  CHECK_EQ(wcd::encode_request(resync(4, 5, 6, 3, 2, 9)), (Words{0x90405092, 0x20000006}));
}

TEST(decode_fields_of_every_request) {
  Request r;
  Response refused;

  REQUIRE(wcd::decode_request({0x15A12000, 0x00ABCDEF}, r, refused, Variant::S));
  CHECK(r.op == Op::LOOKUP);
  CHECK_EQ(unsigned(r.tag), 0x5Au);
  CHECK_EQ(unsigned(r.vol), 0x12u);
  CHECK_EQ(r.seg, 0xABCDEFu);

  REQUIRE(wcd::decode_request({0x20102000, 0xF0000064}, r, refused, Variant::S));
  CHECK(r.op == Op::RANGE);
  CHECK_EQ(unsigned(r.count), 16u);
  CHECK_EQ(r.seg, 100u);

  REQUIRE(wcd::decode_request({0x303FF002}, r, refused, Variant::S));
  CHECK(r.op == Op::CREATE);
  CHECK_EQ(unsigned(r.vol), 0xFFu);
  CHECK_EQ(unsigned(r.depth), 3u);

  REQUIRE(wcd::decode_request({0x48007000, 0xAFFFFFFF, 0x80000001, 0x00ABCDEF}, r, refused, Variant::S));
  CHECK(r.op == Op::SET);
  CHECK_EQ(unsigned(r.tag), 0x80u);
  CHECK_EQ(unsigned(r.vol), 7u);
  CHECK_EQ(r.seg, 0x0FFFFFFFu);
  CHECK_EQ(r.mask, 0x80000001u);
  CHECK_EQ(r.slot, 0xABCDEFu);
  CHECK_EQ(unsigned(r.flags), 0xAu);

  REQUIRE(wcd::decode_request({0x50901000, 5, 0xF0}, r, refused, Variant::S));
  CHECK(r.op == Op::CLEAR);
  CHECK_EQ(r.seg, 5u);
  CHECK_EQ(r.mask, 0xF0u);

  REQUIRE(wcd::decode_request({0x60203000, 4}, r, refused, Variant::S));
  CHECK(r.op == Op::CLONE);
  CHECK_EQ(unsigned(r.vol), 3u);
  CHECK_EQ(unsigned(r.vol2), 4u);

  REQUIRE(wcd::decode_request({0x7FF80000}, r, refused, Variant::S));
  CHECK(r.op == Op::DROP);
  CHECK_EQ(unsigned(r.vol), 0x80u);

  REQUIRE(wcd::decode_request({0x81100000}, r, refused, Variant::S));
  CHECK(r.op == Op::DRAIN);
  CHECK_EQ(unsigned(r.tag), 0x11u);

  REQUIRE(wcd::decode_request({0x90405092, 0x20000006}, r, refused, Variant::D));
  CHECK(r.op == Op::RESYNC);
  CHECK_EQ(unsigned(r.vol), 5u);
  CHECK_EQ(r.seg, 6u);
  CHECK_EQ(unsigned(r.count), 3u);
  CHECK_EQ(unsigned(r.mode), 2u);
  CHECK_EQ(unsigned(r.vol2), 9u);
}

TEST(decode_inverts_encode) {
  const Request requests[] = {
      request::lookup(1, 200, 0x0FFFFFFF), request::range(2, 3, 0x1234, 7),
      request::create(3, 4, 2),            request::set(4, 5, 6, 0xFFFFFFFF, 0xFFFFFF, 0xF),
      request::clear(5, 6, 7, 1),          request::clone(6, 7, 255),
      request::drop(7, 8),                 request::drain(8),
  };
  for (const auto& original : requests) {
    Request decoded;
    Response refused;
    REQUIRE(wcd::decode_request(wcd::encode_request(original), decoded, refused, Variant::S));
    CHECK_EQ(wcd::encode_request(decoded), wcd::encode_request(original));
  }
}

TEST(unknown_opcodes_are_refused_with_opcode_zero) {
  CHECK_REFUSED((Words{0x0AB00000}), Variant::S, Op::NONE, 0xAB);
  for (uint32_t opcode = 10; opcode < 16; ++opcode) {
    CHECK_REFUSED((Words{opcode << 28 | 0x01200000}), Variant::S, Op::NONE, 0x12);
    CHECK_REFUSED((Words{opcode << 28 | 0x01200000, 0}), Variant::D, Op::NONE, 0x12);
  }
}

TEST(wrong_lengths_are_refused) {
  CHECK_REFUSED((Words{0x15A12000}), Variant::S, Op::LOOKUP, 0x5A);
  CHECK_REFUSED((Words{0x15A12000, 0, 0}), Variant::S, Op::LOOKUP, 0x5A);
  CHECK_REFUSED((Words{0x20102000}), Variant::S, Op::RANGE, 0x01);
  CHECK_REFUSED((Words{0x30300000, 0}), Variant::S, Op::CREATE, 0x03);
  CHECK_REFUSED((Words{0x48007000, 0, 1}), Variant::S, Op::SET, 0x80);
  CHECK_REFUSED((Words{0x48007000, 0, 1, 0, 0}), Variant::S, Op::SET, 0x80);
  CHECK_REFUSED((Words{0x50901000, 5}), Variant::S, Op::CLEAR, 0x09);
  CHECK_REFUSED((Words{0x60203000}), Variant::S, Op::CLONE, 0x02);
  CHECK_REFUSED((Words{0x7FF80000, 0}), Variant::S, Op::DROP, 0xFF);
  CHECK_REFUSED((Words{0x81100000, 0}), Variant::S, Op::DRAIN, 0x11);
  CHECK_REFUSED((Words{0x90405092}), Variant::D, Op::RESYNC, 0x04);
  CHECK_REFUSED(Words(15, 0x15A12000), Variant::S, Op::LOOKUP, 0x5A);
}

TEST(reserved_bits_are_refused) {
  CHECK_REFUSED((Words{0x15A12001, 0}), Variant::S, Op::LOOKUP, 0x5A);
  CHECK_REFUSED((Words{0x15A12000, 0x10000000}), Variant::S, Op::LOOKUP, 0x5A);
  CHECK_REFUSED((Words{0x20102800, 0}), Variant::S, Op::RANGE, 0x01);
  CHECK_REFUSED((Words{0x30300004}), Variant::S, Op::CREATE, 0x03);
  CHECK_REFUSED((Words{0x30300800}), Variant::S, Op::CREATE, 0x03);
  CHECK_REFUSED((Words{0x48007000, 0, 1, 0x01000000}), Variant::S, Op::SET, 0x80);
  CHECK_REFUSED((Words{0x48007100, 0, 1, 0}), Variant::S, Op::SET, 0x80);
  CHECK_REFUSED((Words{0x50901000, 0x10000005, 1}), Variant::S, Op::CLEAR, 0x09);
  CHECK_REFUSED((Words{0x60203000, 0x104}), Variant::S, Op::CLONE, 0x02);
  CHECK_REFUSED((Words{0x60203001, 4}), Variant::S, Op::CLONE, 0x02);
  CHECK_REFUSED((Words{0x7FF80001}), Variant::S, Op::DROP, 0xFF);
  CHECK_REFUSED((Words{0x81101000}), Variant::S, Op::DRAIN, 0x11);
  CHECK_REFUSED((Words{0x90405096, 0x20000006}), Variant::D, Op::RESYNC, 0x04);
}

TEST(volume_numbers_beyond_the_variant_are_refused) {
  Model& s = new_model(Variant::S);
  Model& d = new_model(Variant::D);

  CHECK_EQ(submit(d, {0x15A80000, 0}, Variant::D), response(Op::LOOKUP, 0x5A, Status::BAD_REQUEST));
  CHECK_EQ(submit(d, {0x30280000}, Variant::D), response(Op::CREATE, 0x02, Status::BAD_REQUEST));
  CHECK_EQ(submit(d, {0x60200000, 128}, Variant::D), response(Op::CLONE, 0x02, Status::BAD_REQUEST));
  CHECK_EQ(submit(s, {0x30280000}, Variant::S), response(Op::CREATE, 0x02, Status::OK));

  CHECK_EQ(d.execute(request::lookup(1, 128, 0)), response(Op::LOOKUP, 1, Status::BAD_REQUEST));
  CHECK_EQ(d.execute(request::range(2, 200, 0, 2)), response(Op::RANGE, 2, Status::BAD_REQUEST));
  CHECK_EQ(d.execute(request::set(3, 128, 0, 1)), response(Op::SET, 3, Status::BAD_REQUEST));
  CHECK_EQ(s.execute(request::lookup(4, 256, 0)), response(Op::LOOKUP, 4, Status::BAD_REQUEST));
  CHECK_EQ(s.execute(request::create(5, 300, 1)), response(Op::CREATE, 5, Status::BAD_REQUEST));
  CHECK(!d.volume(0).valid);
}

TEST(resync_is_refused_in_s) {
  Request decoded;
  Response refused;
  CHECK(!wcd::decode_request({0x90405092, 0x20000006}, decoded, refused, Variant::S));
  CHECK(refused.status == Status::BAD_REQUEST);
  CHECK_EQ(unsigned(refused.tag), 4u);
}

TEST(set_with_zero_mask_is_bad_request) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 1));
  CHECK_EQ(submit(m, {0x42000000, 0, 0, 7}, Variant::S), response(Op::SET, 0x20, Status::BAD_REQUEST));
  CHECK_EQ(m.execute(request::set(0x21, 0, 0, 0, 7)), response(Op::SET, 0x21, Status::BAD_REQUEST));
  CHECK_EQ(m.execute(request::lookup(0x22, 0, 0)), response(Op::LOOKUP, 0x22, Status::INVALID));
  CHECK_EQ(unsigned(m.node_occupancy(2)), 0u);
}

TEST(encode_responses) {
  CHECK_EQ(wcd::encode_response(response(Op::LOOKUP, 0x21, Status::OK, 0xC000000500000001ull)),
           (Words{0x12100000, 0xC0000005, 0x00000001}));
  CHECK_EQ(wcd::encode_response(response(Op::LOOKUP, 3, Status::INVALID)), (Words{0x10310000, 0, 0}));
  CHECK_EQ(wcd::encode_response(response(Op::RANGE, 4, Status::OK, 0x3, 0x8001)), (Words{0x20408001, 0x3}));
  CHECK_EQ(wcd::encode_response(response(Op::RANGE, 4, Status::ECC, 0x1, 0x0001)), (Words{0x20440001, 0x1}));
  CHECK_EQ(wcd::encode_response(response(Op::SET, 5, Status::OK, 0xCA00000100000003ull)),
           (Words{0x40500000, 0xCA000001, 0x00000003}));
  CHECK_EQ(wcd::encode_response(response(Op::CLEAR, 6, Status::OK)), (Words{0x50600000, 0, 0}));
  CHECK_EQ(wcd::encode_response(response(Op::CREATE, 6, Status::CONFLICT)), (Words{0x306B0000}));
  CHECK_EQ(wcd::encode_response(response(Op::CLONE, 7, Status::NOT_OWNER)), (Words{0x60770000}));
  CHECK_EQ(wcd::encode_response(response(Op::DROP, 8, Status::OK)), (Words{0x70800000}));
  CHECK_EQ(wcd::encode_response(response(Op::DRAIN, 0x7F, Status::BUSY)), (Words{0x87F90000}));
  CHECK_EQ(wcd::encode_response(response(Op::NONE, 0xAB, Status::BAD_REQUEST)), (Words{0x0ABA0000}));
}

TEST(status_and_opcode_names) {
  const char* names[] = {"OK",        "INVALID",   "MALFORMED",   "REFCOUNT", "ECC",         "RANGE",
                         "NO_SPACE",  "NOT_OWNER", "MIRROR_DOWN", "BUSY",     "BAD_REQUEST", "CONFLICT"};
  for (unsigned code = 0; code < 12; ++code) {
    CHECK_EQ(std::string(wcd::status_name(Status(code))), std::string(names[code]));
    Status parsed = Status::OK;
    CHECK(wcd::parse_status(names[code], parsed));
    CHECK_EQ(unsigned(parsed), code);
  }
  Status parsed = Status::OK;
  CHECK(!wcd::parse_status("FINE", parsed));
}
