// Copy-on-write after CLONE
#include "helpers.h"

using namespace test;

namespace {

// Path nodes listed from the top. Originals come from CREATE and the first SET of
// segment 0, copies from the SET after the clone, both in free-list order.
struct PathCase {
  uint8_t depth;
  std::vector<unsigned> original;
  std::vector<unsigned> copy;
};

const PathCase kPaths[] = {
    {1, {2}, {4}},
    {2, {2, 1}, {4, 3}},
    {3, {2, 1, 4}, {6, 3, 8}},
    {4, {2, 1, 4, 3}, {6, 5, 8, 7}},
};

void check_path(const Model& model, const std::vector<unsigned>& path, uint64_t leaf_entry) {
  size_t depth = path.size();
  for (size_t i = 0; i + 1 < depth; ++i) {
    unsigned level = unsigned(depth - 1 - i);
    CHECK_ENTRY(model, path[i], 0, pointer_entry(level, path[i + 1]));
  }
  CHECK_ENTRY(model, path.back(), 0, leaf_entry);
  for (unsigned node : path) {
    CHECK_EQ(unsigned(model.node_count(node)), 1u);
    CHECK_EQ(unsigned(model.node_occupancy(node)), 1u);
  }
}

}  // namespace

// Only the top node has a count of two, yet every node below it is shared
TEST(cow_copies_whole_path_after_clone_at_every_depth) {
  for (const auto& path : kPaths) {
    Model& m = new_model(Variant::S);
    RUN_OK(m, request::create(1, 0, path.depth));
    RUN_OK(m, request::set(2, 0, 0, 0x1, 1));
    RUN_OK(m, request::clone(3, 0, 1));
    uint8_t source_generation = m.volume(0).generation;
    uint8_t clone_generation = m.volume(1).generation;

    CHECK_EQ(m.execute(request::set(4, 0, 0, 0x2, 2)),
             response(Op::SET, 4, Status::OK, descriptor_entry(0x3, 2)));

    CHECK_EQ(unsigned(m.volume(0).root), path.copy.front());
    CHECK_EQ(unsigned(m.volume(1).root), path.original.front());
    check_path(m, path.original, descriptor_entry(0x1, 1));
    check_path(m, path.copy, descriptor_entry(0x3, 2));

    CHECK(m.volume(0).generation != source_generation);
    CHECK_EQ(m.volume(0).generation % 2, 0);
    CHECK_EQ(m.volume(1).generation, clone_generation);

    CHECK_EQ(m.execute(request::lookup(5, 1, 0)), response(Op::LOOKUP, 5, Status::OK, descriptor_entry(0x1, 1)));
    CHECK_EQ(m.execute(request::lookup(6, 0, 0)), response(Op::LOOKUP, 6, Status::OK, descriptor_entry(0x3, 2)));
  }
}

// Same as above, written through the clone instead of the source
TEST(cow_through_the_clone_leaves_source_unchanged) {
  for (const auto& path : kPaths) {
    Model& m = new_model(Variant::S);
    RUN_OK(m, request::create(1, 0, path.depth));
    RUN_OK(m, request::set(2, 0, 0, 0x1, 1));
    RUN_OK(m, request::clone(3, 0, 1));

    RUN_OK(m, request::set(4, 1, 0, 0x2, 2));
    CHECK_EQ(unsigned(m.volume(1).root), path.copy.front());
    CHECK_EQ(unsigned(m.volume(0).root), path.original.front());
    check_path(m, path.original, descriptor_entry(0x1, 1));
    check_path(m, path.copy, descriptor_entry(0x3, 2));
  }
}

// Node 2 top, leaves 1 (segments 0 and 1) and 3 (segment 128). Copies are 4 and 5
TEST(cow_copy_counts_every_child_of_the_original) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  RUN_OK(m, request::set(2, 0, 0, 0x1));
  RUN_OK(m, request::set(3, 0, 1, 0x10));
  RUN_OK(m, request::set(4, 0, 128, 0x4));
  RUN_OK(m, request::clone(5, 0, 1));

  RUN_OK(m, request::set(6, 0, 0, 0x2, 9));
  CHECK_ENTRY(m, 4, 0, pointer_entry(1, 5));
  CHECK_ENTRY(m, 4, 1, pointer_entry(1, 3));
  CHECK_ENTRY(m, 5, 0, descriptor_entry(0x3, 9));
  CHECK_ENTRY(m, 5, 1, descriptor_entry(0x10, 0));
  CHECK_ENTRY(m, 1, 0, descriptor_entry(0x1, 0));
  CHECK_EQ(unsigned(m.node_count(3)), 2u);
  CHECK_EQ(unsigned(m.node_count(1)), 1u);
  CHECK_EQ(unsigned(m.node_count(2)), 1u);
  CHECK_EQ(unsigned(m.node_count(4)), 1u);
  CHECK_EQ(unsigned(m.node_count(5)), 1u);
  CHECK_EQ(unsigned(m.node_occupancy(4)), 2u);
  CHECK_EQ(unsigned(m.node_occupancy(5)), 2u);

  // the second SET walks the copies and writes in place
  CHECK_EQ(m.execute(request::set(7, 0, 1, 0x20)), response(Op::SET, 7, Status::OK, descriptor_entry(0x30, 0)));
  CHECK_ENTRY(m, 5, 1, descriptor_entry(0x30, 0));
  CHECK_ENTRY(m, 1, 1, descriptor_entry(0x10, 0));
  CHECK_EQ(m.free_list(0, 0).front(), uint16_t(6));
  CHECK_EQ(m.free_list(1, 0).front(), uint16_t(7));

  CHECK_EQ(m.execute(request::lookup(8, 1, 1)), response(Op::LOOKUP, 8, Status::OK, descriptor_entry(0x10, 0)));
  CHECK_EQ(m.execute(request::lookup(9, 1, 128)), response(Op::LOOKUP, 9, Status::OK, descriptor_entry(0x4, 0)));
  CHECK_EQ(m.execute(request::lookup(10, 0, 128)), response(Op::LOOKUP, 10, Status::OK, descriptor_entry(0x4, 0)));
}

// After the clone writes segment 128, top 2 is unshared but leaf 1 has a count of two
TEST(cow_copies_shared_leaf_below_unshared_top) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  RUN_OK(m, request::set(2, 0, 0, 0x1));
  RUN_OK(m, request::clone(3, 0, 1));
  RUN_OK(m, request::set(4, 1, 128, 0x4));
  CHECK_EQ(unsigned(m.volume(1).root), 4u);
  CHECK_ENTRY(m, 4, 1, pointer_entry(1, 3));
  CHECK_EQ(unsigned(m.node_count(1)), 2u);
  uint8_t generation = m.volume(0).generation;

  RUN_OK(m, request::set(5, 0, 0, 0x2));
  CHECK_ENTRY(m, 2, 0, pointer_entry(1, 5));
  CHECK_ENTRY(m, 5, 0, descriptor_entry(0x3, 0));
  CHECK_ENTRY(m, 1, 0, descriptor_entry(0x1, 0));
  CHECK_EQ(unsigned(m.node_count(1)), 1u);
  CHECK_EQ(unsigned(m.node_count(5)), 1u);
  CHECK_EQ(unsigned(m.volume(0).root), 2u);
  CHECK_EQ(m.free_list(0, 0).front(), uint16_t(6));
  CHECK(m.volume(0).generation != generation);
  CHECK_EQ(m.execute(request::lookup(6, 1, 0)), response(Op::LOOKUP, 6, Status::OK, descriptor_entry(0x1, 0)));
}

// The path ends at the top: copy the top, then new nodes for levels 1 and 0
TEST(cow_then_new_nodes_below_path_end) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 3));
  RUN_OK(m, request::set(2, 0, 0, 0x1));
  RUN_OK(m, request::clone(3, 0, 1));

  RUN_OK(m, request::set(4, 0, 1u << 14, 0x8));
  CHECK_EQ(unsigned(m.volume(0).root), 6u);
  CHECK_ENTRY(m, 6, 0, pointer_entry(2, 1));
  CHECK_ENTRY(m, 6, 1, pointer_entry(2, 3));
  CHECK_ENTRY(m, 3, 0, pointer_entry(1, 8));
  CHECK_ENTRY(m, 8, 0, descriptor_entry(0x8, 0));
  CHECK_EQ(unsigned(m.node_count(1)), 2u);
  CHECK_EQ(unsigned(m.node_count(4)), 1u);
  CHECK_EQ(unsigned(m.node_occupancy(6)), 2u);
  CHECK_EQ(m.execute(request::lookup(5, 1, 1u << 14)), response(Op::LOOKUP, 5, Status::INVALID));
  CHECK_EQ(m.execute(request::lookup(6, 0, 0)), response(Op::LOOKUP, 6, Status::OK, descriptor_entry(0x1, 0)));
}

TEST(cow_copy_holds_corrected_entries) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  RUN_OK(m, request::set(2, 0, 0, 0x1));
  RUN_OK(m, request::set(3, 0, 128, 0x2));
  flip(m, 2, 1, 0, uint64_t(1) << 4);
  RUN_OK(m, request::clone(4, 0, 1));

  RUN_OK(m, request::set(5, 0, 0, 0x4));
  CHECK_EQ(unsigned(m.volume(0).root), 4u);
  CHECK_ENTRY(m, 4, 1, pointer_entry(1, 3));
  CHECK_EQ(unsigned(m.node_count(3)), 2u);
  CHECK_EQ(m.execute(request::lookup(6, 0, 128)), response(Op::LOOKUP, 6, Status::OK, descriptor_entry(0x2, 0)));
  CHECK_EQ(m.execute(request::lookup(7, 1, 128)), response(Op::LOOKUP, 7, Status::OK, descriptor_entry(0x2, 0)));
}

TEST(cow_clear_of_some_bits_copies_path) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  RUN_OK(m, request::set(2, 0, 0, 0x3));
  RUN_OK(m, request::clone(3, 0, 1));

  CHECK_EQ(m.execute(request::clear(4, 0, 0, 0x1)), response(Op::CLEAR, 4, Status::OK, descriptor_entry(0x2, 0)));
  CHECK_EQ(unsigned(m.volume(0).root), 4u);
  CHECK_ENTRY(m, 4, 0, pointer_entry(1, 3));
  CHECK_ENTRY(m, 3, 0, descriptor_entry(0x2, 0));
  CHECK_ENTRY(m, 1, 0, descriptor_entry(0x3, 0));
  CHECK_EQ(m.execute(request::lookup(5, 1, 0)), response(Op::LOOKUP, 5, Status::OK, descriptor_entry(0x3, 0)));
}

TEST(cow_clear_without_change_copies_nothing) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  RUN_OK(m, request::set(2, 0, 0, 0x3));
  RUN_OK(m, request::clone(3, 0, 1));
  uint8_t generation = m.volume(0).generation;

  CHECK_EQ(m.execute(request::clear(4, 0, 0, 0x100)), response(Op::CLEAR, 4, Status::OK, descriptor_entry(0x3, 0)));
  CHECK_EQ(unsigned(m.volume(0).root), 2u);
  CHECK_EQ(unsigned(m.node_count(2)), 2u);
  CHECK_EQ(m.free_list(0, 0).front(), uint16_t(4));
  CHECK_EQ(m.free_list(1, 0).front(), uint16_t(3));
  CHECK_EQ(m.volume(0).generation, generation);
}

// r is the shared top: only the top is copied and the leaf below keeps its single count
TEST(cow_clear_to_zero_under_copied_top) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  RUN_OK(m, request::set(2, 0, 0, 0x1));
  RUN_OK(m, request::clone(3, 0, 1));

  CHECK_EQ(m.execute(request::clear(4, 0, 0, 0x1)), response(Op::CLEAR, 4, Status::OK, 0));
  CHECK_EQ(unsigned(m.volume(0).root), 4u);
  CHECK(node_clean(m, 4));
  CHECK_EQ(unsigned(m.node_occupancy(4)), 0u);
  CHECK_EQ(unsigned(m.node_count(4)), 1u);
  CHECK_EQ(unsigned(m.node_count(2)), 1u);
  CHECK_EQ(unsigned(m.node_count(1)), 1u);
  CHECK(m.node_allocated(1));
  CHECK_ENTRY(m, 2, 0, pointer_entry(1, 1));
  CHECK_EQ(m.free_list(1, 0).front(), uint16_t(3));

  CHECK_EQ(m.execute(request::lookup(5, 0, 0)), response(Op::LOOKUP, 5, Status::INVALID));
  CHECK_EQ(m.execute(request::lookup(6, 1, 0)), response(Op::LOOKUP, 6, Status::OK, descriptor_entry(0x1, 0)));
}

// Depth 3: top 2, middle 1, leaves 4 (segment 0) and 6 (segment 128). r is level 1,
// so top and middle are copied (8 and 3) and nothing below is freed
TEST(cow_clear_to_zero_under_copied_middle) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 3));
  RUN_OK(m, request::set(2, 0, 0, 0x1));
  RUN_OK(m, request::set(3, 0, 128, 0x2));
  RUN_OK(m, request::clone(4, 0, 1));

  CHECK_EQ(m.execute(request::clear(5, 0, 0, 0x1)), response(Op::CLEAR, 5, Status::OK, 0));
  CHECK_EQ(unsigned(m.volume(0).root), 8u);
  CHECK_ENTRY(m, 8, 0, pointer_entry(2, 3));
  CHECK_ENTRY(m, 3, 0, 0);
  CHECK_ENTRY(m, 3, 1, pointer_entry(1, 6));
  CHECK_EQ(unsigned(m.node_occupancy(3)), 1u);
  CHECK_EQ(unsigned(m.node_count(4)), 1u);
  CHECK_EQ(unsigned(m.node_count(6)), 2u);
  CHECK_EQ(unsigned(m.node_count(1)), 1u);
  CHECK(m.node_allocated(4));
  CHECK_ENTRY(m, 4, 0, descriptor_entry(0x1, 0));

  CHECK_EQ(m.execute(request::lookup(6, 0, 0)), response(Op::LOOKUP, 6, Status::INVALID));
  CHECK_EQ(m.execute(request::lookup(7, 0, 128)), response(Op::LOOKUP, 7, Status::OK, descriptor_entry(0x2, 0)));
  CHECK_EQ(m.execute(request::lookup(8, 1, 0)), response(Op::LOOKUP, 8, Status::OK, descriptor_entry(0x1, 0)));
}

// Leaf 4 is named by both middle nodes, so the cascade lowers its count and stops
TEST(clear_cascade_stops_at_shared_count) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 3));
  RUN_OK(m, request::set(2, 0, 0, 0x1));
  RUN_OK(m, request::clone(3, 0, 1));
  RUN_OK(m, request::set(4, 0, 128, 0x2));
  CHECK_EQ(unsigned(m.volume(0).root), 6u);
  CHECK_ENTRY(m, 6, 0, pointer_entry(2, 3));
  CHECK_ENTRY(m, 3, 0, pointer_entry(1, 4));
  CHECK_ENTRY(m, 3, 1, pointer_entry(1, 8));
  REQUIRE(m.node_count(4) == 2);

  CHECK_EQ(m.execute(request::clear(5, 0, 0, 0x1)), response(Op::CLEAR, 5, Status::OK, 0));
  CHECK_ENTRY(m, 3, 0, 0);
  CHECK_EQ(unsigned(m.node_occupancy(3)), 1u);
  CHECK_EQ(unsigned(m.node_count(4)), 1u);
  CHECK(m.node_allocated(4));
  CHECK_ENTRY(m, 4, 0, descriptor_entry(0x1, 0));
  CHECK_EQ(m.execute(request::lookup(6, 1, 0)), response(Op::LOOKUP, 6, Status::OK, descriptor_entry(0x1, 0)));
  CHECK_EQ(m.execute(request::lookup(7, 0, 0)), response(Op::LOOKUP, 7, Status::INVALID));
}
