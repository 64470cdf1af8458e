// Walk checks, range lookups and the audit
#include "helpers.h"

using namespace test;

namespace {

// Volume 0 of depth 2: top 2, leaf 1 holding segment 0
Model& small_volume() {
  Model& m = new_model(Variant::S);
  m.execute(request::create(1, 0, 2));
  m.execute(request::set(2, 0, 0, 0x1, 5));
  return m;
}

// Plant a value, check what every kind of walk of segment 0 answers, then restore
void check_walk_fault(Model& m, unsigned node, unsigned entry, uint64_t planted_value, Status expected,
                      const char* file, int line) {
  uint64_t original = stored_data(m, node, entry);
  plant_entry(m, node, entry, planted_value);
  uint64_t index = m.state_index();

  Response looked = m.execute(request::lookup(10, 0, 0));
  Response ranged = m.execute(request::range(11, 0, 0, 1));
  Response set = m.execute(request::set(12, 0, 0, 0x2));
  Response cleared = m.execute(request::clear(13, 0, 0, 0x1));
  std::string what = " with " + show(planted_value) + " in node " + show(node);

  if (!(looked == response(Op::LOOKUP, 10, expected)))
    fail(file, line, "LOOKUP" + what + " gave " + show(looked));
  if (!(ranged == response(Op::RANGE, 11, expected)))
    fail(file, line, "RANGE" + what + " gave " + show(ranged));
  if (!(set == response(Op::SET, 12, expected))) fail(file, line, "SET" + what + " gave " + show(set));
  if (!(cleared == response(Op::CLEAR, 13, expected)))
    fail(file, line, "CLEAR" + what + " gave " + show(cleared));
  if (!entry_stored_as(m, node, entry, planted_value)) fail(file, line, "update changed the planted entry" + what);
  if (m.state_index() != index + 2) fail(file, line, "state index" + what);

  plant_entry(m, node, entry, original);
}

#define CHECK_WALK_FAULT(m, node, entry, value, status) \
  check_walk_fault(m, node, entry, value, status, __FILE__, __LINE__)

}  // namespace

TEST(walk_malformed_top_entries) {
  Model& m = small_volume();
  const uint64_t top_values[] = {
      0x0000000000000001ull,               // valid clear, other bits set
      0x0000000100000000ull,
      pointer_entry(2, 1),                 // level tag 2 at level 1
      pointer_entry(0, 1),
      0xD000000000000001ull,               // descriptor above level 0
      pointer_entry(1, 1) | 1ull << 13,    // reserved pointer bits
      pointer_entry(1, 1) | 1ull << 59,
      pointer_entry(1, 0),                 // null child
      pointer_entry(1, 4),                 // child in the same bank
  };
  for (uint64_t value : top_values) CHECK_WALK_FAULT(m, 2, 0, value, Status::MALFORMED);
  CHECK_EQ(m.execute(request::lookup(1, 0, 0)), response(Op::LOOKUP, 1, Status::OK, descriptor_entry(0x1, 5)));
}

TEST(walk_malformed_leaf_entries) {
  Model& m = small_volume();
  const uint64_t leaf_values[] = {
      0x0000000000000004ull,              // valid clear, other bits set
      pointer_entry(0, 2),                // pointer at level 0
      0xD000000000000001ull,              // descriptor with level tag 1
      descriptor_entry(0, 5),             // zero mask
  };
  for (uint64_t value : leaf_values) CHECK_WALK_FAULT(m, 1, 0, value, Status::MALFORMED);
}

TEST(walk_refcount_for_pointer_to_free_node) {
  Model& m = small_volume();
  REQUIRE(!m.node_allocated(3));
  CHECK_WALK_FAULT(m, 2, 0, pointer_entry(1, 3), Status::REFCOUNT);
}

// Node 3 is the top of a dropped volume, still queued for reclaim with a count of zero
TEST(walk_refcount_for_pointer_to_queued_node) {
  Model& m = small_volume();
  RUN_OK(m, request::create(3, 3, 1));
  for (uint32_t entry = 0; entry < 5; ++entry) RUN_OK(m, request::set(4, 3, entry, 0x1));
  RUN_OK(m, request::drop(5, 3));
  REQUIRE(m.node_queued(3));
  REQUIRE(m.node_occupancy(3) == 3);

  CHECK_WALK_FAULT(m, 2, 0, pointer_entry(1, 3), Status::REFCOUNT);
  CHECK_EQ(m.execute(request::drain(6)), response(Op::DRAIN, 6, Status::OK));
}

TEST(walk_ecc_comes_before_other_checks) {
  Model& m = small_volume();
  plant_entry(m, 2, 0, pointer_entry(1, 0));
  flip(m, 2, 0, 0, 0x6);
  CHECK_EQ(m.execute(request::lookup(1, 0, 0)), response(Op::LOOKUP, 1, Status::ECC));
  flip(m, 2, 0, 0, 0x6);
  plant_entry(m, 2, 0, pointer_entry(1, 1));
}

TEST(walk_invalid_volume_before_range) {
  Model& m = small_volume();
  CHECK_EQ(m.execute(request::lookup(1, 7, 0x0FFFFFFF)), response(Op::LOOKUP, 1, Status::INVALID));
  CHECK_EQ(m.execute(request::lookup(2, 0, 1u << 14)), response(Op::LOOKUP, 2, Status::RANGE));
  CHECK_EQ(m.execute(request::lookup(3, 0, (1u << 14) - 1)), response(Op::LOOKUP, 3, Status::INVALID));
}

TEST(range_past_segment_field_of_invalid_volume) {
  Model& m = small_volume();
  CHECK_EQ(m.execute(request::range(1, 7, 0x0FFFFFF0, 16)).status, Status::OK);
  CHECK_EQ(m.execute(request::range(2, 7, 0x0FFFFFF1, 16)), response(Op::RANGE, 2, Status::RANGE));
  CHECK_EQ(m.execute(request::range(3, 7, 0x0FFFFFFF, 2)), response(Op::RANGE, 3, Status::RANGE));
}

// Segments 120 and 125 sit in the first leaf, 130 and 135 in the second
TEST(range_lookup_map_and_mask) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  RUN_OK(m, request::set(2, 0, 120, 0x1));
  RUN_OK(m, request::set(3, 0, 125, 0x2));
  RUN_OK(m, request::set(4, 0, 130, 0x4));
  RUN_OK(m, request::set(5, 0, 135, 0x8));

  CHECK_EQ(m.execute(request::range(6, 0, 120, 16)), response(Op::RANGE, 6, Status::OK, 0xF, 0x8421));
  CHECK_EQ(m.execute(request::range(7, 0, 121, 4)), response(Op::RANGE, 7, Status::OK, 0, 0));
  CHECK_EQ(m.execute(request::range(8, 0, 125, 1)), response(Op::RANGE, 8, Status::OK, 0x2, 0x1));
  CHECK_EQ(m.execute(request::range(9, 0, 126, 10)), response(Op::RANGE, 9, Status::OK, 0xC, 0x210));
  CHECK_EQ(m.execute(request::range(10, 9, 0, 16)), response(Op::RANGE, 10, Status::OK, 0, 0));
  CHECK_EQ(m.execute(request::range(11, 0, (1u << 14) - 16, 16)).status, Status::OK);
  CHECK_EQ(m.execute(request::range(12, 0, (1u << 14) - 15, 16)).status, Status::RANGE);
  CHECK_EQ(m.execute(request::range(13, 0, 1u << 14, 1)).status, Status::RANGE);
  CHECK_EQ(m.state_index(), uint64_t(5));
}

// Segment 125 uncorrectable and segment 130 malformed: the lowest fault gives the code
TEST(range_lookup_reports_lowest_fault) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  RUN_OK(m, request::set(2, 0, 120, 0x1));
  RUN_OK(m, request::set(3, 0, 125, 0x2));
  RUN_OK(m, request::set(4, 0, 130, 0x4));
  RUN_OK(m, request::set(5, 0, 135, 0x8));
  REQUIRE(m.volume(0).root == 2);
  REQUIRE(stored_data(m, 2, 1) == pointer_entry(1, 3));

  flip(m, 1, 125, 0, 0x30);
  CHECK_EQ(m.execute(request::range(6, 0, 120, 16)), response(Op::RANGE, 6, Status::ECC, 0xD, 0x8401));

  plant_entry(m, 3, 2, descriptor_entry(0, 0));
  CHECK_EQ(m.execute(request::range(7, 0, 120, 16)), response(Op::RANGE, 7, Status::ECC, 0x9, 0x8001));
  CHECK_EQ(m.execute(request::range(8, 0, 126, 10)), response(Op::RANGE, 8, Status::MALFORMED, 0x8, 0x200));

  flip(m, 1, 125, 0, 0x30);
  plant_entry(m, 3, 2, descriptor_entry(0x4, 0));
  CHECK_EQ(m.execute(request::range(9, 0, 120, 16)), response(Op::RANGE, 9, Status::OK, 0xF, 0x8421));
}

TEST(range_lookup_on_depth_one_edge) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 1));
  RUN_OK(m, request::set(2, 0, 127, 0x80));
  CHECK_EQ(m.execute(request::range(3, 0, 120, 8)), response(Op::RANGE, 3, Status::OK, 0x80, 0x80));
  CHECK_EQ(m.execute(request::range(4, 0, 120, 9)).status, Status::RANGE);
}

TEST(audit_is_empty_on_new_models) {
  CHECK(new_model(Variant::S).audit().empty());
  CHECK(new_model(Variant::D).audit().empty());
  CHECK(new_model(Variant::D, 1).audit().empty());
}

TEST(audit_finds_extra_pointer) {
  Model& m = small_volume();
  plant_entry(m, 2, 1, pointer_entry(1, 1));
  planted(m);
  CHECK(!m.audit().empty());
}

TEST(audit_finds_missing_descriptor) {
  Model& m = small_volume();
  plant_entry(m, 1, 0, 0);
  planted(m);
  CHECK(!m.audit().empty());
}

TEST(audit_finds_dirty_free_node) {
  Model& m = small_volume();
  REQUIRE(contains(m.free_list(1, 0), 7));
  plant_entry(m, 7, 3, descriptor_entry(0x1, 0));
  planted(m);
  CHECK(!m.audit().empty());
}

TEST(audit_finds_pointer_to_free_node) {
  Model& m = small_volume();
  plant_entry(m, 2, 1, pointer_entry(1, 3));
  planted(m);
  CHECK(!m.audit().empty());
}

TEST(audit_finds_corruption_under_quarantined_node) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 3));
  RUN_OK(m, request::set(2, 0, 0, 0x1));
  flip(m, 1, 10, 0, 0x3);
  RUN_OK(m, request::drop(3, 0));
  REQUIRE(m.node_quarantined(1));
  REQUIRE(m.audit().empty());

  plant_entry(m, 4, 0, 0);
  planted(m);
  CHECK(!m.audit().empty());
}
