// Lookup windows over past states
#include "helpers.h"

using namespace test;

namespace {

bool same_set(std::vector<Response> actual, std::vector<Response> expected) {
  if (actual.size() != expected.size()) return false;
  for (const auto& item : expected) {
    auto found = std::find(actual.begin(), actual.end(), item);
    if (found == actual.end()) return false;
    actual.erase(found);
  }
  return true;
}

#define CHECK_WINDOW(actual, ...)                                                              \
  do {                                                                                         \
    std::vector<Response> window_actual = (actual);                                            \
    std::vector<Response> window_expected = __VA_ARGS__;                                       \
    if (!same_set(window_actual, window_expected))                                             \
      test::fail(__FILE__, __LINE__,                                                           \
                 "window " + show(window_actual) + ", want " + show(window_expected));         \
  } while (0)

}  // namespace

// States: 0 empty, 1 created, 2 mask 0x1, 3 mask 0x3, 4 dropped
TEST(window_of_single_lookup) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 1));
  RUN_OK(m, request::set(2, 0, 0, 0x1));
  RUN_OK(m, request::set(3, 0, 0, 0x2));
  RUN_OK(m, request::drop(4, 0));
  REQUIRE(m.state_index() == 4);

  Request probe = request::lookup(9, 0, 0);
  Response invalid = response(Op::LOOKUP, 9, Status::INVALID);
  Response first = response(Op::LOOKUP, 9, Status::OK, descriptor_entry(0x1, 0));
  Response second = response(Op::LOOKUP, 9, Status::OK, descriptor_entry(0x3, 0));

  CHECK_WINDOW(m.lookup_window(probe, 0, 0), {invalid});
  CHECK_WINDOW(m.lookup_window(probe, 0, 1), {invalid});
  CHECK_WINDOW(m.lookup_window(probe, 2, 2), {first});
  CHECK_WINDOW(m.lookup_window(probe, 1, 3), {invalid, first, second});
  CHECK_WINDOW(m.lookup_window(probe, 3, 4), {second, invalid});
  CHECK_WINDOW(m.lookup_window(probe, 4, 4), {invalid});
  CHECK_WINDOW(m.lookup_window(probe, 0, 4), {invalid, first, second});
}

TEST(window_at_current_state_matches_execute) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  RUN_OK(m, request::set(2, 0, 300, 0x10, 4));
  Request probe = request::lookup(5, 0, 300);
  uint64_t now = m.state_index();
  CHECK_WINDOW(m.lookup_window(probe, now, now), {m.execute(probe)});

  Request ranged = request::range(6, 0, 290, 16);
  CHECK_WINDOW(m.lookup_window(ranged, now, now), {m.execute(ranged)});
}

// Refused updates are states of their own
TEST(window_counts_refused_updates) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 1));
  m.execute(request::create(2, 0, 1));
  RUN_OK(m, request::set(3, 0, 4, 0x8));
  REQUIRE(m.state_index() == 3);

  Request probe = request::lookup(7, 0, 4);
  CHECK_WINDOW(m.lookup_window(probe, 2, 2), {response(Op::LOOKUP, 7, Status::INVALID)});
  CHECK_WINDOW(m.lookup_window(probe, 3, 3), {response(Op::LOOKUP, 7, Status::OK, descriptor_entry(0x8, 0))});
}

// Segment 1 is set before segment 0, yet each segment of a range is judged alone, so
// the pairing "0 mapped, 1 not" is allowed although no single state shows it
TEST(window_of_range_combines_segments_independently) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 1));
  RUN_OK(m, request::set(2, 0, 1, 0x2));
  RUN_OK(m, request::set(3, 0, 0, 0x1));

  Request probe = request::range(8, 0, 0, 2);
  CHECK_WINDOW(m.lookup_window(probe, 1, 3),
               {response(Op::RANGE, 8, Status::OK, 0, 0), response(Op::RANGE, 8, Status::OK, 0x2, 0x2),
                response(Op::RANGE, 8, Status::OK, 0x1, 0x1), response(Op::RANGE, 8, Status::OK, 0x3, 0x3)});
  CHECK_WINDOW(m.lookup_window(probe, 2, 3),
               {response(Op::RANGE, 8, Status::OK, 0x2, 0x2), response(Op::RANGE, 8, Status::OK, 0x3, 0x3)});
}

// The clone keeps the old descriptor in every state, the source sees the copy later
TEST(window_across_copy_on_write) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 3));
  RUN_OK(m, request::set(2, 0, 0, 0x1));
  RUN_OK(m, request::clone(3, 0, 1));
  RUN_OK(m, request::set(4, 0, 0, 0x2));
  RUN_OK(m, request::drop(5, 1));

  CHECK_WINDOW(m.lookup_window(request::lookup(1, 1, 0), 3, 4),
               {response(Op::LOOKUP, 1, Status::OK, descriptor_entry(0x1, 0))});
  CHECK_WINDOW(m.lookup_window(request::lookup(1, 1, 0), 3, 5),
               {response(Op::LOOKUP, 1, Status::OK, descriptor_entry(0x1, 0)),
                response(Op::LOOKUP, 1, Status::INVALID)});
  CHECK_WINDOW(m.lookup_window(request::lookup(2, 0, 0), 3, 5),
               {response(Op::LOOKUP, 2, Status::OK, descriptor_entry(0x1, 0)),
                response(Op::LOOKUP, 2, Status::OK, descriptor_entry(0x3, 0))});
}

// Node 1 is freed by the CLEAR and reused by volume 2: an old state still reads the old tree
TEST(window_across_node_reuse) {
  Model& m = new_model(Variant::S);
  RUN_OK(m, request::create(1, 0, 2));
  RUN_OK(m, request::set(2, 0, 0, 0x1));
  RUN_OK(m, request::clear(3, 0, 0, 0x1));
  for (unsigned leaf = 0; leaf < 4095; ++leaf) {
    uint16_t volume = uint16_t(2 + 2 * (leaf / 128));
    if (leaf % 128 == 0) RUN_OK(m, request::create(4, volume, 2));
    RUN_OK(m, request::set(5, volume, (leaf % 128) << 7, 0x1));
  }
  REQUIRE(m.free_list(1, 0).front() == 1);
  uint64_t before = m.state_index();
  RUN_OK(m, request::create(6, 200, 2));
  RUN_OK(m, request::set(7, 200, 0, 0x4));
  REQUIRE(stored_data(m, 1, 0) == descriptor_entry(0x4, 0));

  CHECK_WINDOW(m.lookup_window(request::lookup(1, 0, 0), 2, 2),
               {response(Op::LOOKUP, 1, Status::OK, descriptor_entry(0x1, 0))});
  CHECK_WINDOW(m.lookup_window(request::lookup(1, 0, 0), before, m.state_index()),
               {response(Op::LOOKUP, 1, Status::INVALID)});
  CHECK_WINDOW(m.lookup_window(request::lookup(1, 200, 0), before, m.state_index()),
               {response(Op::LOOKUP, 1, Status::INVALID), response(Op::LOOKUP, 1, Status::OK, descriptor_entry(0x4, 0))});
}
