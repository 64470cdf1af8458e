// Public interface of the reference model
#include "state.h"

#include <stdexcept>

namespace wcd {

using detail::ModelState;

namespace {

void require(bool condition, const char* what) {
  if (!condition) throw std::out_of_range(what);
}

}  // namespace

Model::Model(Variant v, unsigned controller_id) : state_(new ModelState(v, controller_id)) {}
Model::Model(const Model& other) : state_(new ModelState(*other.state_)) {}
Model& Model::operator=(const Model& other) {
  if (this != &other) state_.reset(new ModelState(*other.state_));
  return *this;
}
Model::Model(Model&&) noexcept = default;
Model& Model::operator=(Model&&) noexcept = default;
Model::~Model() = default;

Response Model::execute(const Request& request) { return state_->execute(request, false, 0); }

uint64_t Model::state_index() const { return state_->index; }

std::vector<Response> Model::lookup_window(const Request& lookup, uint64_t first, uint64_t last) const {
  if (lookup.op != Op::LOOKUP && lookup.op != Op::RANGE) throw std::invalid_argument("lookup_window needs a lookup");
  require(first <= last && last <= state_->index, "lookup_window: window outside the executed states");
  require(first >= state_->horizon, "lookup_window: window reaches before the kept history");
  std::vector<Response> responses;
  state_->lookup(lookup, first, last, &responses);
  return responses;
}

void Model::forget_before(uint64_t index) { state_->forget_before(std::min(index, state_->index)); }

// An injection is part of the current state, and earlier states keep the old word
void Model::inject(unsigned bank, uint32_t word_addr, uint64_t mask36) {
  require(bank < 2 && word_addr < detail::kBankWords, "inject: no such SRAM word");
  state_->change_index = state_->index;
  state_->xor_word(bank, word_addr, mask36);
}

void Model::set_owner(unsigned vol, unsigned owner) {
  require(vol < state_->volume_count, "set_owner: no such volume");
  if (state_->variant == Variant::D) state_->volumes[vol].owner = uint8_t(owner & 1);
}

void Model::clear_out_of_sync(unsigned vol) {
  require(vol < state_->volume_count, "clear_out_of_sync: no such volume");
  state_->volumes[vol].out_of_sync = false;
}

void Model::core_reset() { state_->reset(); }

uint64_t Model::sram_word(unsigned bank, uint32_t word_addr) const {
  require(bank < 2 && word_addr < detail::kBankWords, "sram_word: no such SRAM word");
  return state_->words[bank][word_addr];
}

uint16_t Model::node_count(unsigned node) const {
  require(node < detail::kNodeCount, "node_count: no such node");
  return state_->count[node];
}

uint8_t Model::node_occupancy(unsigned node) const {
  require(node < detail::kNodeCount, "node_occupancy: no such node");
  return state_->occupancy[node];
}

bool Model::node_allocated(unsigned node) const {
  require(node < detail::kNodeCount, "node_allocated: no such node");
  return state_->allocated[node];
}

bool Model::node_quarantined(unsigned node) const {
  require(node < detail::kNodeCount, "node_quarantined: no such node");
  return state_->quarantined[node];
}

bool Model::node_queued(unsigned node) const {
  require(node < detail::kNodeCount, "node_queued: no such node");
  return state_->queued[node];
}

std::vector<uint16_t> Model::free_list(unsigned bank, unsigned pool) const {
  require(bank < 2 && pool < 2, "free_list: no such list");
  const auto& list = state_->free_lists[pool][bank];
  return std::vector<uint16_t>(list.begin(), list.end());
}

std::vector<uint16_t> Model::reclaim_queue(unsigned pool) const {
  require(pool < 2, "reclaim_queue: no such pool");
  const auto& queue = state_->reclaim[pool];
  return std::vector<uint16_t>(queue.begin(), queue.end());
}

VolumeRow Model::volume(unsigned vol) const {
  require(vol < state_->volume_count, "volume: no such volume");
  const detail::VolumeState& row = state_->volumes[vol];
  return VolumeRow{row.valid, row.depth, row.root, row.pool, row.owner, row.out_of_sync, row.generation};
}

std::vector<std::string> Model::audit() const { return state_->audit(); }

bool Model::last_record(std::vector<uint32_t>& payload) const {
  if (!state_->record_valid) return false;
  payload = state_->record;
  return true;
}

Response Model::apply_record(const std::vector<uint32_t>& payload) { return state_->apply_record(payload); }

}  // namespace wcd
