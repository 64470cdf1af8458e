// DROP, trickle and forced reclaim, DRAIN, node reuse
#include "helpers.h"

using namespace test;

// Volume 1 is a depth-1 bystander on node 1. Volume 0: top 2, leaf 3 with segments
// 0 to 2, leaf 5 with segment 128
TEST(reclaim_trickles_two_steps_after_each_ok_update) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 1, 1));
  RUN_OK(m, request::create(2, 0, 2));
  RUN_OK(m, request::set(3, 0, 0, 0x1));
  RUN_OK(m, request::set(4, 0, 1, 0x2));
  RUN_OK(m, request::set(5, 0, 2, 0x4));
  RUN_OK(m, request::set(6, 0, 128, 0x8));
  REQUIRE(m.node_occupancy(3) == 3);

  // two steps clear both pointers of the top, which then goes to its free list
  CHECK_EQ(m.execute(request::drop(7, 0)), response(Op::DROP, 7, Status::OK));
  CHECK_EQ(m.reclaim_queue(0), (std::vector<uint16_t>{3, 5}));
  CHECK(!m.node_allocated(2));
  CHECK(node_clean(m, 2));
  CHECK_EQ(m.free_list(0, 0).back(), uint16_t(2));
  CHECK(m.node_queued(3));
  CHECK(m.node_allocated(3));
  CHECK_EQ(unsigned(m.node_count(3)), 0u);
  CHECK_EQ(unsigned(m.node_occupancy(3)), 3u);

  // lookups and refused updates do not advance reclaim
  CHECK_EQ(m.execute(request::lookup(8, 0, 0)), response(Op::LOOKUP, 8, Status::INVALID));
  CHECK_EQ(m.execute(request::clear(9, 1, 0, 0x1)), response(Op::CLEAR, 9, Status::INVALID));
  CHECK_EQ(unsigned(m.node_occupancy(3)), 3u);

  RUN_OK(m, request::set(10, 1, 0, 0x1));
  CHECK_EQ(unsigned(m.node_occupancy(3)), 1u);
  CHECK_ENTRY(m, 3, 0, 0);
  CHECK_ENTRY(m, 3, 1, 0);
  CHECK_ENTRY(m, 3, 2, descriptor_entry(0x4, 0));
  CHECK_EQ(m.reclaim_queue(0), (std::vector<uint16_t>{3, 5}));

  // an OK update without any write still trickles
  CHECK_EQ(m.execute(request::clear(11, 1, 0, 0x2)), response(Op::CLEAR, 11, Status::OK, descriptor_entry(0x1, 0)));
  CHECK(m.reclaim_queue(0).empty());
  CHECK_EQ(tail(m.free_list(1, 0), 2), (std::vector<uint16_t>{3, 5}));
  CHECK(node_clean(m, 3));
  CHECK(node_clean(m, 5));
  CHECK(!m.node_queued(5));
}

// Five full depth-1 volumes on nodes 2 to 10, 640 steps in all, 10 of them trickled.
// The first DRAIN counts 118 for node 2 (checked by a trickle) and 65 + 127 for each of
// nodes 4 and 6, 502 in all, so it may begin the check of node 8 and stops at 567
TEST(drain_runs_slices_of_512_steps) {
  Model& m = new_model(Variant::S);
  const unsigned volumes[] = {0, 2, 4, 6, 8};
  for (unsigned volume : volumes) {
    RUN_OK(m, request::create(1, uint16_t(volume), 1));
    for (uint32_t entry = 0; entry < 128; ++entry)
      RUN_OK(m, request::set(2, uint16_t(volume), entry, 0x1, entry));
  }
  for (unsigned volume : volumes) RUN_OK(m, request::drop(3, uint16_t(volume)));
  CHECK_EQ(m.reclaim_queue(0), (std::vector<uint16_t>{2, 4, 6, 8, 10}));
  CHECK_EQ(unsigned(m.node_occupancy(2)), 118u);

  CHECK_EQ(m.execute(request::drain(4)), response(Op::DRAIN, 4, Status::BUSY));
  CHECK_EQ(m.reclaim_queue(0), (std::vector<uint16_t>{8, 10}));
  CHECK_EQ(unsigned(m.node_occupancy(8)), 127u);
  CHECK_ENTRY(m, 8, 0, 0);
  CHECK_ENTRY(m, 8, 1, descriptor_entry(0x1, 1));
  CHECK_EQ(tail(m.free_list(0, 0), 3), (std::vector<uint16_t>{2, 4, 6}));

  CHECK_EQ(m.execute(request::drain(5)), response(Op::DRAIN, 5, Status::OK));
  CHECK(m.reclaim_queue(0).empty());
  CHECK_EQ(m.free_list(0, 0).back(), uint16_t(10));
  CHECK(node_clean(m, 10));
  CHECK_EQ(m.execute(request::drain(6)), response(Op::DRAIN, 6, Status::OK));
  CHECK_EQ(m.free_list(0, 0).size(), size_t(4095));
}

// With bank 1 empty, the forced reclaim finishes top 2 (126 steps) and then leaf 1
// (2 steps), whose return ends the shortfall. The trickle then frees leaves 3 and 5.
// The 125 queued leaves hold one entry each, so a DRAIN frees eight of them.
TEST(forced_reclaim_stops_when_shortfall_is_gone) {
  Model& m = new_model(Variant::S);
  std::vector<unsigned> filled = exhaust_bank(m, 1, 0);
  REQUIRE(filled.size() == 32);
  REQUIRE(m.free_list(1, 0).empty());
  CHECK_EQ(unsigned(m.volume(0).root), 2u);
  CHECK_ENTRY(m, 2, 1, pointer_entry(1, 3));

  RUN_OK(m, request::set(1, 0, 1, 0x2));
  RUN_OK(m, request::create(2, 64, 2));
  REQUIRE(m.volume(64).root == 66);
  CHECK_EQ(m.execute(request::set(3, 64, 0, 0x5, 7)), response(Op::SET, 3, Status::NO_SPACE));
  CHECK(node_clean(m, 66));

  RUN_OK(m, request::drop(4, 0));
  CHECK_EQ(m.reclaim_queue(0), (std::vector<uint16_t>{2, 1, 3}));
  CHECK_EQ(unsigned(m.node_occupancy(2)), 126u);

  CHECK_EQ(m.execute(request::set(5, 64, 0, 0x5, 7)), response(Op::SET, 5, Status::OK, descriptor_entry(0x5, 7)));
  CHECK_ENTRY(m, 66, 0, pointer_entry(1, 1));
  CHECK_ENTRY(m, 1, 0, descriptor_entry(0x5, 7));
  CHECK_ENTRY(m, 1, 1, 0);
  CHECK_EQ(unsigned(m.node_count(1)), 1u);
  CHECK_EQ(unsigned(m.node_occupancy(1)), 1u);
  CHECK_EQ(m.free_list(0, 0).back(), uint16_t(2));
  CHECK_EQ(m.free_list(1, 0), (std::vector<uint16_t>{3, 5}));
  std::vector<uint16_t> queue = m.reclaim_queue(0);
  CHECK_EQ(queue.size(), size_t(125));
  CHECK_EQ(queue.front(), uint16_t(7));

  CHECK_EQ(m.execute(request::drain(6)), response(Op::DRAIN, 6, Status::BUSY));
  CHECK_EQ(m.free_list(1, 0).size(), size_t(10));
  for (unsigned drain = 1; drain < 15; ++drain)
    CHECK_EQ(m.execute(request::drain(6)), response(Op::DRAIN, 6, Status::BUSY));
  CHECK_EQ(m.execute(request::drain(6)), response(Op::DRAIN, 6, Status::OK));
  CHECK_EQ(m.free_list(1, 0).size(), size_t(127));
}

// Nodes 2 to 10 hold five full depth-1 volumes and node 12 is the top of volume 74.
// The SET needs a node of bank 1, which none of the 630 queued steps can supply. The
// forced reclaim counts 502 before the check of node 8, which takes it to 567.
TEST(forced_reclaim_cap_gives_busy_then_no_space) {
  Model& m = new_model(Variant::S);
  const unsigned dropped[] = {64, 66, 68, 70, 72};
  for (unsigned volume : dropped) RUN_OK(m, request::create(1, uint16_t(volume), 1));
  RUN_OK(m, request::create(2, 74, 2));
  REQUIRE(m.volume(74).root == 12);
  for (unsigned volume : dropped)
    for (uint32_t entry = 0; entry < 128; ++entry) RUN_OK(m, request::set(3, uint16_t(volume), entry, 0x1));
  exhaust_bank(m, 1, 0);
  REQUIRE(m.free_list(1, 0).empty());

  for (unsigned volume : dropped) RUN_OK(m, request::drop(4, uint16_t(volume)));
  CHECK_EQ(m.reclaim_queue(0), (std::vector<uint16_t>{2, 4, 6, 8, 10}));
  CHECK_EQ(unsigned(m.node_occupancy(2)), 118u);
  uint64_t before = m.state_index();

  CHECK_EQ(m.execute(request::set(5, 74, 0, 0x1)), response(Op::SET, 5, Status::BUSY));
  CHECK_EQ(m.state_index(), before + 1);
  CHECK_EQ(m.reclaim_queue(0), (std::vector<uint16_t>{8, 10}));
  CHECK_EQ(unsigned(m.node_occupancy(8)), 127u);
  CHECK_EQ(tail(m.free_list(0, 0), 3), (std::vector<uint16_t>{2, 4, 6}));
  CHECK(node_clean(m, 12));
  CHECK_EQ(unsigned(m.node_occupancy(12)), 0u);
  CHECK(m.free_list(1, 0).empty());

  CHECK_EQ(m.execute(request::drain(6)), response(Op::DRAIN, 6, Status::OK));
  CHECK_EQ(m.execute(request::set(7, 74, 0, 0x1)), response(Op::SET, 7, Status::NO_SPACE));
  CHECK(m.reclaim_queue(0).empty());
  CHECK_EQ(m.free_list(0, 0).back(), uint16_t(10));
}

// Leaf 1 is shared by top 2 (volume 0) and top 4 (dropped volume 1). Two forced steps
// release the second pointer, after which no copy is needed and none is made.
TEST(forced_reclaim_recounts_need_after_each_step) {
  Model& m = new_model(Variant::S);
  uint32_t shared_segment = 127u << 7;
  RUN_OK(m, request::create(1, 0, 2));
  RUN_OK(m, request::set(2, 0, shared_segment, 0x1));
  RUN_OK(m, request::clone(3, 0, 1));
  RUN_OK(m, request::set(4, 1, 0, 0x1));
  RUN_OK(m, request::set(5, 1, 128, 0x1));
  RUN_OK(m, request::set(6, 1, 256, 0x1));
  REQUIRE(m.volume(1).root == 4);
  CHECK_ENTRY(m, 4, 0, pointer_entry(1, 3));
  CHECK_ENTRY(m, 4, 1, pointer_entry(1, 5));
  CHECK_ENTRY(m, 4, 2, pointer_entry(1, 7));
  CHECK_ENTRY(m, 4, 127, pointer_entry(1, 1));
  REQUIRE(m.node_count(1) == 2);
  exhaust_bank(m, 1, 2);
  REQUIRE(m.free_list(1, 0).empty());

  RUN_OK(m, request::drop(7, 1));
  CHECK_EQ(m.reclaim_queue(0), (std::vector<uint16_t>{4, 3, 5}));

  CHECK_EQ(m.execute(request::set(8, 0, shared_segment, 0x2)),
           response(Op::SET, 8, Status::OK, descriptor_entry(0x3, 0)));
  CHECK_EQ(unsigned(m.volume(0).root), 2u);
  CHECK_ENTRY(m, 2, 127, pointer_entry(1, 1));
  CHECK_ENTRY(m, 1, 0, descriptor_entry(0x3, 0));
  CHECK_EQ(unsigned(m.node_count(1)), 1u);
  CHECK(!m.node_allocated(4));
  CHECK_EQ(m.free_list(0, 0).back(), uint16_t(4));
  CHECK_EQ(m.free_list(1, 0), (std::vector<uint16_t>{3, 5}));
  CHECK_EQ(m.reclaim_queue(0), (std::vector<uint16_t>{7}));
}

TEST(create_with_empty_list_is_no_space_until_a_node_is_freed) {
  Model& m = new_model(Variant::S);
  exhaust_bank(m, 1, 0);
  REQUIRE(m.free_list(1, 0).empty());

  CHECK_EQ(m.execute(request::create(1, 1, 1)), response(Op::CREATE, 1, Status::NO_SPACE));
  CHECK(!m.volume(1).valid);

  CHECK_EQ(m.execute(request::clear(2, 0, 0, 0x1)), response(Op::CLEAR, 2, Status::OK, 0));
  CHECK_EQ(m.free_list(1, 0), (std::vector<uint16_t>{1}));
  CHECK_EQ(m.execute(request::create(3, 1, 1)), response(Op::CREATE, 3, Status::OK));
  CHECK_EQ(unsigned(m.volume(1).root), 1u);
}

// Leaf 1 held segment 0 of volume 0. Once freed it becomes the leaf of volume 64
TEST(reused_node_shows_no_stale_entry) {
  Model& m = new_model(Variant::S);
  exhaust_bank(m, 1, 0);
  REQUIRE(m.free_list(1, 0).empty());
  RUN_OK(m, request::create(1, 64, 2));

  RUN_OK(m, request::clear(2, 0, 0, 0x1));
  CHECK(node_clean(m, 1));
  CHECK_EQ(m.execute(request::set(3, 64, 5, 0x40, 3)), response(Op::SET, 3, Status::OK, descriptor_entry(0x40, 3)));
  CHECK_ENTRY(m, 66, 0, pointer_entry(1, 1));
  CHECK_ENTRY(m, 1, 5, descriptor_entry(0x40, 3));
  CHECK_ENTRY(m, 1, 0, 0);
  CHECK_EQ(m.execute(request::lookup(4, 64, 0)), response(Op::LOOKUP, 4, Status::INVALID));
  CHECK_EQ(m.execute(request::lookup(5, 0, 0)), response(Op::LOOKUP, 5, Status::INVALID));
}

namespace {

// Queue a head node with head_left steps to go, already checked by a trickle, followed by
// one depth-1 node per item of sparse, holding that many entries (0 or 1). The head is
// volume 100 and the sparse nodes are volumes 102 upwards, all in bank 0. The queued
// nodes are appended to nodes, head first.
void queue_head_and_sparse_nodes(Model& m, unsigned head_left, const std::vector<unsigned>& sparse,
                                 std::vector<uint16_t>& nodes) {
  unsigned head_entries = head_left + 2 + 2 * unsigned(sparse.size());
  REQUIRE(head_entries <= 128);

  RUN_OK(m, request::create(1, 100, 1));
  for (uint32_t entry = 0; entry < head_entries; ++entry) RUN_OK(m, request::set(2, 100, entry, 0x1));
  for (size_t i = 0; i < sparse.size(); ++i) {
    uint16_t volume = uint16_t(102 + 2 * i);
    RUN_OK(m, request::create(3, volume, 1));
    if (sparse[i]) RUN_OK(m, request::set(4, volume, 9, 0x2));
  }

  nodes.push_back(m.volume(100).root);
  for (size_t i = 0; i < sparse.size(); ++i) nodes.push_back(m.volume(uint16_t(102 + 2 * i)).root);
  RUN_OK(m, request::drop(5, 100));
  for (size_t i = 0; i < sparse.size(); ++i) RUN_OK(m, request::drop(6, uint16_t(102 + 2 * i)));
}

std::vector<uint16_t> sublist(const std::vector<uint16_t>& nodes, size_t first) {
  return std::vector<uint16_t>(nodes.begin() + long(first), nodes.end());
}

}  // namespace

// Head 57, then seven checks of 65: the count is exactly 512 and no further step begins.
// Sparse nodes 2, 4 and 6 were already empty and are counted like the others.
TEST(forced_reclaim_counts_each_node_check) {
  Model& m = new_model(Variant::S);
  exhaust_bank(m, 1, 0);
  REQUIRE(m.free_list(1, 0).empty());
  RUN_OK(m, request::create(7, 120, 2));

  std::vector<uint16_t> nodes;
  queue_head_and_sparse_nodes(m, 57, {1, 0, 1, 0, 1, 0, 1, 1, 1}, nodes);
  REQUIRE(nodes.size() == 10);
  CHECK_EQ(m.reclaim_queue(0), nodes);
  CHECK_EQ(unsigned(m.node_occupancy(nodes[0])), 57u);

  CHECK_EQ(m.execute(request::set(8, 120, 0, 0x1)), response(Op::SET, 8, Status::BUSY));
  CHECK_EQ(m.reclaim_queue(0), sublist(nodes, 8));
  CHECK_EQ(tail(m.free_list(0, 0), 8), std::vector<uint16_t>(nodes.begin(), nodes.begin() + 8));
  CHECK_EQ(unsigned(m.node_occupancy(nodes[8])), 1u);

  // every update starts its own count
  CHECK_EQ(m.execute(request::set(9, 120, 0, 0x1)), response(Op::SET, 9, Status::NO_SPACE));
  CHECK(m.reclaim_queue(0).empty());
  CHECK(m.free_list(1, 0).empty());
}

// Head 56, then seven checks reach 511, so the eighth check begins and the count ends at
// 512 + 64 = 576
TEST(forced_reclaim_overshoots_to_576_at_most) {
  Model& m = new_model(Variant::S);
  exhaust_bank(m, 1, 0);
  REQUIRE(m.free_list(1, 0).empty());
  RUN_OK(m, request::create(7, 120, 2));

  std::vector<uint16_t> nodes;
  queue_head_and_sparse_nodes(m, 56, {1, 1, 1, 1, 1, 1, 1, 1, 1}, nodes);
  REQUIRE(nodes.size() == 10);

  CHECK_EQ(m.execute(request::set(8, 120, 0, 0x1)), response(Op::SET, 8, Status::BUSY));
  CHECK_EQ(m.reclaim_queue(0), sublist(nodes, 9));
  CHECK(!m.node_allocated(nodes[8]));
}

// Head 57 and seven checks make exactly 512, the third sparse node being already empty
TEST(drain_stops_on_the_count_with_checks_included) {
  Model& m = new_model(Variant::S);
  std::vector<uint16_t> nodes;
  queue_head_and_sparse_nodes(m, 57, {1, 1, 0, 1, 1, 1, 1, 1, 1}, nodes);
  REQUIRE(nodes.size() == 10);

  CHECK_EQ(m.execute(request::drain(7)), response(Op::DRAIN, 7, Status::BUSY));
  CHECK_EQ(m.reclaim_queue(0), sublist(nodes, 8));
  CHECK_EQ(tail(m.free_list(0, 0), 8), std::vector<uint16_t>(nodes.begin(), nodes.begin() + 8));

  CHECK_EQ(m.execute(request::drain(8)), response(Op::DRAIN, 8, Status::OK));
  CHECK(m.reclaim_queue(0).empty());
}

// Head 56, so the eighth check begins at 511 and the ninth does not
TEST(drain_overshoots_to_576_at_most) {
  Model& m = new_model(Variant::S);
  std::vector<uint16_t> nodes;
  queue_head_and_sparse_nodes(m, 56, {1, 1, 1, 1, 1, 1, 1, 1, 1, 1}, nodes);
  REQUIRE(nodes.size() == 11);

  CHECK_EQ(m.execute(request::drain(7)), response(Op::DRAIN, 7, Status::BUSY));
  CHECK_EQ(m.reclaim_queue(0), sublist(nodes, 9));
  CHECK_EQ(m.execute(request::drain(8)), response(Op::DRAIN, 8, Status::OK));
}

// The third sparse node fails its check. Were the quarantine counted as a single step,
// DRAIN would count 448 before the eighth sparse node and free it as well.
TEST(quarantine_check_is_counted) {
  Model& m = new_model(Variant::S);
  std::vector<uint16_t> nodes;
  queue_head_and_sparse_nodes(m, 57, {1, 1, 1, 1, 1, 1, 1, 1, 1}, nodes);
  REQUIRE(nodes.size() == 10);
  flip(m, nodes[3], 9, 0, 0x6);

  CHECK_EQ(m.execute(request::drain(7)), response(Op::DRAIN, 7, Status::BUSY));
  CHECK(m.node_quarantined(nodes[3]));
  CHECK_EQ(m.reclaim_queue(0), sublist(nodes, 8));
  CHECK(!m.node_allocated(nodes[7]));
  CHECK(m.node_queued(nodes[8]));
  CHECK_EQ(unsigned(m.node_occupancy(nodes[8])), 1u);
}
