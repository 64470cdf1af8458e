// Core reset
#include "helpers.h"

using namespace test;

TEST(core_reset_restores_empty_directory) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  RUN_OK(m, request::set(2, 0, 0, 0x1));
  RUN_OK(m, request::set(3, 0, 128, 0x2));
  RUN_OK(m, request::create(4, 1, 1));
  for (uint32_t entry = 0; entry < 6; ++entry) RUN_OK(m, request::set(5, 1, entry, 0x4));
  RUN_OK(m, request::drop(6, 1));
  REQUIRE(!m.reclaim_queue(0).empty());

  m.core_reset();

  for (unsigned volume = 0; volume < 256; ++volume) CHECK(!m.volume(volume).valid);
  CHECK_EQ(m.free_list(0, 0), ascending(2, 8190, 2));
  CHECK_EQ(m.free_list(1, 0), ascending(1, 8191, 2));
  CHECK(m.reclaim_queue(0).empty());
  for (unsigned node = 1; node <= 8; ++node) {
    CHECK(!m.node_allocated(node));
    CHECK(!m.node_queued(node));
    CHECK(!m.node_quarantined(node));
    CHECK_EQ(unsigned(m.node_count(node)), 0u);
    CHECK_EQ(unsigned(m.node_occupancy(node)), 0u);
    CHECK(node_clean(m, node));
  }
  CHECK(m.audit().empty());

  // nodes come back in the same order, with none of their old entries
  RUN_OK(m, request::create(7, 0, 2));
  CHECK_EQ(unsigned(m.volume(0).root), 2u);
  CHECK_EQ(m.execute(request::lookup(8, 0, 0)), response(Op::LOOKUP, 8, Status::INVALID));
  RUN_OK(m, request::set(9, 0, 1, 0x8));
  CHECK_ENTRY(m, 2, 0, pointer_entry(1, 1));
  CHECK_ENTRY(m, 1, 0, 0);
  CHECK_EQ(m.execute(request::lookup(10, 0, 0)), response(Op::LOOKUP, 10, Status::INVALID));
  CHECK_EQ(m.execute(request::lookup(11, 0, 128)), response(Op::LOOKUP, 11, Status::INVALID));
  CHECK_EQ(m.execute(request::lookup(12, 1, 0)), response(Op::LOOKUP, 12, Status::INVALID));
}

TEST(core_reset_clears_quarantine) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 1));
  RUN_OK(m, request::set(2, 0, 0, 0x1));
  flip(m, 2, 0, 0, 0x3);
  RUN_OK(m, request::drop(3, 0));
  REQUIRE(m.node_quarantined(2));

  m.core_reset();
  CHECK(!m.node_quarantined(2));
  CHECK(!m.node_allocated(2));
  CHECK(node_clean(m, 2));
  CHECK_EQ(m.free_list(0, 0).size(), size_t(4095));
}

TEST(core_reset_of_d_restores_both_pools) {
  Model& m = new_model(Variant::D, 1);
  m.set_owner(0, 1);
  RUN_OK(m, request::create(1, 0, 3));
  RUN_OK(m, request::set(2, 0, 0, 0x1));

  m.core_reset();
  CHECK_EQ(m.free_list(0, 0), ascending(2, 4094, 2));
  CHECK_EQ(m.free_list(1, 0), ascending(1, 4095, 2));
  CHECK_EQ(m.free_list(0, 1), ascending(4096, 8190, 2));
  CHECK_EQ(m.free_list(1, 1), ascending(4097, 8191, 2));
  CHECK(!m.volume(0).valid);
  CHECK(node_clean(m, 4096));
  CHECK(node_clean(m, 4097));
  CHECK(node_clean(m, 4098));
}
