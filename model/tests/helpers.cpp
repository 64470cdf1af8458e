// Shared set-up steps of the model tests
#include "helpers.h"

namespace test {

std::vector<unsigned> exhaust_bank(Model& model, unsigned bank, unsigned first_volume,
                                   unsigned pool) {
  std::vector<unsigned> used;
  unsigned volume = first_volume;

  while (!model.free_list(bank, pool).empty()) {
    Response created = model.execute(request::create(0, uint16_t(volume), 2));
    if (created.status != Status::OK) {
      fail(__FILE__, __LINE__, "exhaust_bank: CREATE " + show(volume) + " gave " + show(created));
      return used;
    }
    used.push_back(volume);

    for (uint32_t leaf = 0; leaf < 128 && !model.free_list(bank, pool).empty(); ++leaf) {
      Response mapped = model.execute(request::set(0, uint16_t(volume), leaf << 7, 1, leaf));
      if (mapped.status != Status::OK) {
        fail(__FILE__, __LINE__, "exhaust_bank: SET gave " + show(mapped));
        return used;
      }
    }

    model.forget_before(model.state_index());
    volume += 2;
  }
  return used;
}

}  // namespace test
