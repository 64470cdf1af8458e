// CREATE, SET, CLEAR, CLONE and DROP on unshared volumes
#include "helpers.h"

using namespace test;

TEST(initial_free_lists_of_s) {
  Model& m = new_model(Variant::S);
  CHECK_EQ(m.free_list(0, 0), ascending(2, 8190, 2));
  CHECK_EQ(m.free_list(1, 0), ascending(1, 8191, 2));
  CHECK(m.reclaim_queue(0).empty());
  CHECK_EQ(m.state_index(), uint64_t(0));
  for (unsigned volume = 0; volume < 256; ++volume) CHECK(!m.volume(volume).valid);
}

TEST(create_takes_top_node_from_bank_of_volume_bit_zero) {
  Model& m = new_model(Variant::S);

  CHECK_EQ(m.execute(request::create(1, 0, 1)), response(Op::CREATE, 1, Status::OK));
  CHECK_EQ(m.execute(request::create(2, 1, 3)), response(Op::CREATE, 2, Status::OK));
  CHECK_EQ(m.execute(request::create(3, 3, 2)), response(Op::CREATE, 3, Status::OK));
  CHECK_EQ(m.execute(request::create(4, 254, 4)), response(Op::CREATE, 4, Status::OK));

  wcd::VolumeRow row = m.volume(0);
  CHECK(row.valid);
  CHECK_EQ(unsigned(row.depth), 1u);
  CHECK_EQ(unsigned(row.root), 2u);
  CHECK_EQ(unsigned(row.pool), 0u);
  CHECK_EQ(unsigned(row.owner), 0u);
  CHECK_EQ(row.generation % 2, 0);

  CHECK_EQ(unsigned(m.volume(1).root), 1u);
  CHECK_EQ(unsigned(m.volume(1).depth), 3u);
  CHECK_EQ(unsigned(m.volume(3).root), 3u);
  CHECK_EQ(unsigned(m.volume(254).root), 4u);
  CHECK_EQ(unsigned(m.volume(254).depth), 4u);

  for (unsigned node : {1u, 2u, 3u, 4u}) {
    CHECK_EQ(unsigned(m.node_count(node)), 1u);
    CHECK_EQ(unsigned(m.node_occupancy(node)), 0u);
    CHECK(m.node_allocated(node));
    CHECK(!m.node_queued(node));
    CHECK(node_clean(m, node));
  }
  CHECK_EQ(m.free_list(0, 0).front(), uint16_t(6));
  CHECK_EQ(m.free_list(0, 0).size(), size_t(4093));
  CHECK_EQ(m.free_list(1, 0).front(), uint16_t(5));
  CHECK_EQ(m.free_list(1, 0).size(), size_t(4094));
  CHECK_EQ(m.state_index(), uint64_t(4));
}

TEST(create_of_valid_volume_is_conflict) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  CHECK_EQ(m.execute(request::create(2, 0, 1)), response(Op::CREATE, 2, Status::CONFLICT));
  CHECK_EQ(unsigned(m.volume(0).depth), 2u);
  CHECK_EQ(unsigned(m.volume(0).root), 2u);
  CHECK_EQ(m.free_list(0, 0).front(), uint16_t(4));
  CHECK_EQ(m.state_index(), uint64_t(2));
}

// Pointer 0x9000000000000001 has check 0x80, descriptor 0xC000000500000001 has check 0x8C
TEST(set_depth_two_sram_image) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));

  CHECK_EQ(m.execute(request::set(2, 0, 0, 1, 5)),
           response(Op::SET, 2, Status::OK, 0xC000000500000001ull));

  CHECK_EQ(m.sram_word(0, 0x100), uint64_t(0x000000001));
  CHECK_EQ(m.sram_word(0, 0x101), uint64_t(0x809000000));
  CHECK_EQ(m.sram_word(1, 0x000), uint64_t(0x500000001));
  CHECK_EQ(m.sram_word(1, 0x001), uint64_t(0x8CC000000));
  CHECK_EQ(m.sram_word(0, 0x102), uint64_t(0));
  CHECK_EQ(m.sram_word(1, 0x002), uint64_t(0));

  CHECK_EQ(unsigned(m.node_count(1)), 1u);
  CHECK_EQ(unsigned(m.node_occupancy(1)), 1u);
  CHECK_EQ(unsigned(m.node_occupancy(2)), 1u);
  CHECK_EQ(m.free_list(1, 0).front(), uint16_t(3));
}

TEST(set_depth_one_merges_mask_and_replaces_slot) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 1));

  CHECK_EQ(m.execute(request::set(2, 0, 5, 0x1, 0x123456, 0x3)),
           response(Op::SET, 2, Status::OK, descriptor_entry(0x1, 0x123456, 0x3)));
  CHECK_EQ(m.execute(request::set(3, 0, 5, 0x6, 0x000001, 0x0)),
           response(Op::SET, 3, Status::OK, descriptor_entry(0x7, 0x000001, 0x0)));

  CHECK_ENTRY(m, 2, 5, descriptor_entry(0x7, 1, 0));
  CHECK_EQ(m.sram_word(0, 0x10A), even_word(descriptor_entry(0x7, 1, 0)));
  CHECK_EQ(unsigned(m.node_occupancy(2)), 1u);
  CHECK_EQ(m.free_list(1, 0).front(), uint16_t(1));
  CHECK_EQ(m.free_list(0, 0).front(), uint16_t(4));

  CHECK_EQ(m.execute(request::lookup(4, 0, 5)),
           response(Op::LOOKUP, 4, Status::OK, descriptor_entry(0x7, 1, 0)));
}

// Levels 2, 1 and 0 are allocated top-down, alternating banks below top node 2
TEST(set_depth_four_allocates_path_top_down) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 4));

  uint32_t segment = 5u << 21 | 6u << 14 | 7u << 7 | 8u;
  CHECK_EQ(m.execute(request::set(2, 0, segment, 0xF0, 0x42)),
           response(Op::SET, 2, Status::OK, descriptor_entry(0xF0, 0x42)));

  CHECK_ENTRY(m, 2, 5, pointer_entry(3, 1));
  CHECK_ENTRY(m, 1, 6, pointer_entry(2, 4));
  CHECK_ENTRY(m, 4, 7, pointer_entry(1, 3));
  CHECK_ENTRY(m, 3, 8, descriptor_entry(0xF0, 0x42));
  for (unsigned node : {1u, 2u, 3u, 4u}) {
    CHECK_EQ(unsigned(m.node_count(node)), 1u);
    CHECK_EQ(unsigned(m.node_occupancy(node)), 1u);
  }

  // path ends at level 2, so levels 1 and 0 are new
  uint32_t sibling = 5u << 21 | 9u << 14 | 1u << 7 | 2u;
  RUN_OK(m, request::set(3, 0, sibling, 0x1));
  CHECK_ENTRY(m, 1, 9, pointer_entry(2, 6));
  CHECK_ENTRY(m, 6, 1, pointer_entry(1, 5));
  CHECK_ENTRY(m, 5, 2, descriptor_entry(0x1, 0));
  CHECK_EQ(unsigned(m.node_occupancy(1)), 2u);
  CHECK_EQ(unsigned(m.node_occupancy(2)), 1u);

  CHECK_EQ(m.execute(request::lookup(4, 0, segment)),
           response(Op::LOOKUP, 4, Status::OK, descriptor_entry(0xF0, 0x42)));
  CHECK_EQ(m.execute(request::lookup(5, 0, sibling)),
           response(Op::LOOKUP, 5, Status::OK, descriptor_entry(0x1, 0)));
}

TEST(lookup_hits_and_misses_at_every_depth) {
  Model& m = new_model(Variant::S);
  for (uint8_t depth = 1; depth <= 4; ++depth) {
    uint16_t volume = depth;
    uint32_t last = (uint32_t(1) << (7 * depth)) - 1;
    RUN_OK(m, request::create(1, volume, depth));
    RUN_OK(m, request::set(2, volume, 0, 0x1, depth));
    RUN_OK(m, request::set(3, volume, last, 0x80000000, depth + 16u, 0xF));

    CHECK_EQ(m.execute(request::lookup(4, volume, 0)),
             response(Op::LOOKUP, 4, Status::OK, descriptor_entry(0x1, depth)));
    CHECK_EQ(m.execute(request::lookup(5, volume, last)),
             response(Op::LOOKUP, 5, Status::OK, descriptor_entry(0x80000000, depth + 16u, 0xF)));

    // a miss whose walk ends at each level in turn
    for (unsigned level = 0; level < depth; ++level) {
      uint32_t miss = uint32_t(1) << (7 * level);
      CHECK_EQ(m.execute(request::lookup(6, volume, miss)), response(Op::LOOKUP, 6, Status::INVALID));
    }

    if (depth < 4)
      CHECK_EQ(m.execute(request::lookup(7, volume, last + 1)), response(Op::LOOKUP, 7, Status::RANGE));
  }

  CHECK_EQ(m.execute(request::lookup(8, 100, 0)), response(Op::LOOKUP, 8, Status::INVALID));
  CHECK_EQ(m.execute(request::lookup(9, 100, 0x0FFFFFFF)), response(Op::LOOKUP, 9, Status::INVALID));
  CHECK_EQ(m.execute(request::lookup(10, 4, 0x0FFFFFFF)), response(Op::LOOKUP, 10, Status::OK,
                                                                     descriptor_entry(0x80000000, 20, 0xF)));
}

TEST(updates_on_invalid_volume_or_segment_out_of_range) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 1));

  CHECK_EQ(m.execute(request::set(2, 9, 0, 1)), response(Op::SET, 2, Status::INVALID));
  CHECK_EQ(m.execute(request::clear(3, 9, 0, 1)), response(Op::CLEAR, 3, Status::INVALID));
  CHECK_EQ(m.execute(request::set(4, 0, 128, 1)), response(Op::SET, 4, Status::RANGE));
  CHECK_EQ(m.execute(request::clear(5, 0, 128, 1)), response(Op::CLEAR, 5, Status::RANGE));
  CHECK_EQ(m.execute(request::clear(6, 0, 3, 1)), response(Op::CLEAR, 6, Status::INVALID));
  CHECK_EQ(m.execute(request::drop(7, 9)), response(Op::DROP, 7, Status::INVALID));
  CHECK_EQ(m.state_index(), uint64_t(7));
  CHECK_EQ(unsigned(m.node_occupancy(2)), 0u);
  CHECK_EQ(m.free_list(1, 0).front(), uint16_t(1));
}

TEST(state_index_counts_every_update_but_no_lookup) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 1));
  CHECK_EQ(m.state_index(), uint64_t(1));
  m.execute(request::lookup(2, 0, 0));
  m.execute(request::range(3, 0, 0, 4));
  CHECK_EQ(m.state_index(), uint64_t(1));
  m.execute(request::create(4, 0, 1));
  m.execute(request::set(5, 0, 0, 0));
  m.execute(request::clear(6, 0, 0, 1));
  m.execute(request::drain(7));
  CHECK_EQ(m.state_index(), uint64_t(5));
}

TEST(clear_of_some_bits_keeps_slot_and_flags) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  RUN_OK(m, request::set(2, 0, 3, 0xFF, 0xABC, 0x5));

  CHECK_EQ(m.execute(request::clear(3, 0, 3, 0x0F)),
           response(Op::CLEAR, 3, Status::OK, descriptor_entry(0xF0, 0xABC, 0x5)));
  CHECK_ENTRY(m, 1, 3, descriptor_entry(0xF0, 0xABC, 0x5));

  // bits already clear: no write
  CHECK_EQ(m.execute(request::clear(4, 0, 3, 0x0F)),
           response(Op::CLEAR, 4, Status::OK, descriptor_entry(0xF0, 0xABC, 0x5)));
  CHECK_EQ(m.execute(request::clear(5, 0, 3, 0)),
           response(Op::CLEAR, 5, Status::OK, descriptor_entry(0xF0, 0xABC, 0x5)));
  CHECK_EQ(unsigned(m.node_occupancy(1)), 1u);
}

// The leaf keeps another entry, so only the descriptor goes
TEST(clear_to_zero_in_leaf_with_other_entries) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 3));
  RUN_OK(m, request::set(2, 0, 0, 0x3));
  RUN_OK(m, request::set(3, 0, 1, 0x4));
  uint8_t generation = m.volume(0).generation;

  CHECK_EQ(m.execute(request::clear(4, 0, 0, 0xFFFFFFFF)), response(Op::CLEAR, 4, Status::OK, 0));
  CHECK_ENTRY(m, 4, 0, 0);
  CHECK_ENTRY(m, 4, 1, descriptor_entry(0x4, 0));
  CHECK_EQ(unsigned(m.node_occupancy(4)), 1u);
  CHECK_EQ(unsigned(m.node_count(4)), 1u);
  CHECK_EQ(m.volume(0).generation, generation);
  CHECK_EQ(m.execute(request::lookup(5, 0, 0)), response(Op::LOOKUP, 5, Status::INVALID));
}

// Depth 4: top 2, then 1, 4, 3. Nodes 1, 4 and 3 are freed in level order
TEST(clear_cascade_frees_path_below_top) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 4));
  uint32_t segment = 1u << 21 | 2u << 14 | 3u << 7 | 4u;
  RUN_OK(m, request::set(2, 0, segment, 0x10));
  uint8_t generation = m.volume(0).generation;

  CHECK_EQ(m.execute(request::clear(3, 0, segment, 0x10)), response(Op::CLEAR, 3, Status::OK, 0));

  CHECK_ENTRY(m, 2, 1, 0);
  CHECK_EQ(unsigned(m.node_occupancy(2)), 0u);
  CHECK_EQ(unsigned(m.node_count(2)), 1u);
  for (unsigned node : {1u, 4u, 3u}) {
    CHECK(!m.node_allocated(node));
    CHECK_EQ(unsigned(m.node_count(node)), 0u);
    CHECK(node_clean(m, node));
  }
  CHECK_EQ(tail(m.free_list(1, 0), 2), (std::vector<uint16_t>{1, 3}));
  CHECK_EQ(m.free_list(0, 0).back(), uint16_t(4));
  CHECK(m.reclaim_queue(0).empty());

  uint8_t after = m.volume(0).generation;
  CHECK(after != generation);
  CHECK_EQ(after % 2, 0);
  CHECK_EQ(m.execute(request::lookup(4, 0, segment)), response(Op::LOOKUP, 4, Status::INVALID));
}

// Depth 3 with two leaves under one middle node: r is level 1
TEST(clear_cascade_stops_at_node_with_other_entries) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 3));
  RUN_OK(m, request::set(2, 0, 0, 0x1));     // middle 1, leaf 4
  RUN_OK(m, request::set(3, 0, 128, 0x2));   // leaf 6

  CHECK_EQ(m.execute(request::clear(4, 0, 128, 0x2)), response(Op::CLEAR, 4, Status::OK, 0));
  CHECK_ENTRY(m, 1, 1, 0);
  CHECK_ENTRY(m, 1, 0, pointer_entry(1, 4));
  CHECK_EQ(unsigned(m.node_occupancy(1)), 1u);
  CHECK(!m.node_allocated(6));
  CHECK_EQ(m.free_list(0, 0).back(), uint16_t(6));
  CHECK(m.node_allocated(4));
  CHECK_EQ(m.execute(request::lookup(5, 0, 0)), response(Op::LOOKUP, 5, Status::OK, descriptor_entry(1, 0)));
}

TEST(clone_shares_top_node_without_sram_writes) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  RUN_OK(m, request::set(2, 0, 7, 0x9, 0x77));
  uint64_t top_even = m.sram_word(0, word_address(2, 0, 0));
  uint8_t source_generation = m.volume(0).generation;
  uint8_t destination_generation = m.volume(5).generation;

  CHECK_EQ(m.execute(request::clone(3, 0, 5)), response(Op::CLONE, 3, Status::OK));

  wcd::VolumeRow row = m.volume(5);
  CHECK(row.valid);
  CHECK_EQ(unsigned(row.root), 2u);
  CHECK_EQ(unsigned(row.depth), 2u);
  CHECK_EQ(unsigned(row.pool), 0u);
  CHECK_EQ(row.generation % 2, 0);
  CHECK(row.generation != destination_generation);
  CHECK_EQ(m.volume(0).generation, source_generation);
  CHECK_EQ(unsigned(m.node_count(2)), 2u);
  CHECK_EQ(unsigned(m.node_count(1)), 1u);
  CHECK_EQ(m.sram_word(0, word_address(2, 0, 0)), top_even);
  CHECK_EQ(m.free_list(0, 0).front(), uint16_t(4));
  CHECK_EQ(m.free_list(1, 0).front(), uint16_t(3));

  CHECK_EQ(m.execute(request::lookup(4, 5, 7)), response(Op::LOOKUP, 4, Status::OK, descriptor_entry(0x9, 0x77)));
}

TEST(clone_refusals) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 1));
  RUN_OK(m, request::create(2, 1, 1));

  CHECK_EQ(m.execute(request::clone(3, 2, 3)), response(Op::CLONE, 3, Status::INVALID));
  CHECK_EQ(m.execute(request::clone(4, 2, 0)), response(Op::CLONE, 4, Status::INVALID));
  CHECK_EQ(m.execute(request::clone(5, 0, 1)), response(Op::CLONE, 5, Status::CONFLICT));
  CHECK_EQ(m.execute(request::clone(6, 0, 0)), response(Op::CLONE, 6, Status::CONFLICT));
  CHECK(!m.volume(3).valid);
  CHECK_EQ(unsigned(m.volume(1).root), 1u);
  CHECK_EQ(unsigned(m.node_count(2)), 1u);
  CHECK_EQ(unsigned(m.node_count(1)), 1u);
}

TEST(drop_of_shared_top_only_lowers_count) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 1));
  RUN_OK(m, request::set(2, 0, 1, 0x2));
  RUN_OK(m, request::clone(3, 0, 1));
  uint8_t generation = m.volume(0).generation;

  CHECK_EQ(m.execute(request::drop(4, 0)), response(Op::DROP, 4, Status::OK));
  CHECK(!m.volume(0).valid);
  CHECK(m.volume(0).generation != generation);
  CHECK_EQ(m.volume(0).generation % 2, 0);
  CHECK_EQ(unsigned(m.node_count(2)), 1u);
  CHECK(!m.node_queued(2));
  CHECK(m.reclaim_queue(0).empty());
  CHECK_EQ(m.execute(request::lookup(5, 1, 1)), response(Op::LOOKUP, 5, Status::OK, descriptor_entry(0x2, 0)));
  CHECK_EQ(m.execute(request::lookup(6, 0, 1)), response(Op::LOOKUP, 6, Status::INVALID));
}

// An empty node takes one reclaim step, and DROP is followed by two
TEST(drop_of_empty_volume_frees_top_at_once) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 3));
  CHECK_EQ(m.execute(request::drop(2, 0)), response(Op::DROP, 2, Status::OK));
  CHECK(!m.node_allocated(2));
  CHECK(!m.node_queued(2));
  CHECK_EQ(m.free_list(0, 0).back(), uint16_t(2));
  CHECK_EQ(m.free_list(0, 0).front(), uint16_t(4));
  CHECK(m.reclaim_queue(0).empty());

  // volume number is free again, and its top comes from the list head
  RUN_OK(m, request::create(3, 0, 1));
  CHECK_EQ(unsigned(m.volume(0).root), 4u);
}

TEST(generation_moves_only_on_structural_commits) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  uint8_t generation = m.volume(0).generation;

  RUN_OK(m, request::set(2, 0, 0, 0x1));
  RUN_OK(m, request::set(3, 0, 0, 0x2));
  RUN_OK(m, request::set(4, 0, 1, 0x4));
  RUN_OK(m, request::clear(5, 0, 1, 0x4));
  RUN_OK(m, request::clear(6, 0, 0, 0x1));
  CHECK_EQ(m.volume(0).generation, generation);

  RUN_OK(m, request::clear(7, 0, 0, 0x2));
  uint8_t freed = m.volume(0).generation;
  CHECK(freed != generation);
  CHECK_EQ(freed % 2, 0);

  RUN_OK(m, request::set(8, 0, 0, 0x1));
  RUN_OK(m, request::clone(9, 0, 1));
  CHECK_EQ(m.volume(0).generation, freed);

  RUN_OK(m, request::set(10, 0, 0, 0x8));
  uint8_t copied = m.volume(0).generation;
  CHECK(copied != freed);
  CHECK_EQ(copied % 2, 0);
}
