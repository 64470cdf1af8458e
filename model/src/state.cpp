// Directory storage, change history and walks
#include "state.h"

namespace wcd {
namespace detail {

ModelState::ModelState(Variant v, unsigned controller)
    : variant(v), controller_id(v == Variant::D ? controller & 1 : 0), volume_count(volume_count_of(v)) {
  reset();
}

void ModelState::reset() {
  for (auto& bank : words) bank.assign(kBankWords, 0);
  count.fill(0);
  occupancy.fill(0);
  allocated.fill(false);
  quarantined.fill(false);
  queued.fill(false);
  head_checked.fill(false);
  volumes.assign(volume_count, VolumeState());
  injected.clear();

  // free lists in ascending order, node 0 left out
  for (auto& pool : free_lists)
    for (auto& list : pool) list.clear();
  for (auto& queue : reclaim) queue.clear();
  for (unsigned node = 1; node < kNodeCount; node++) free_lists[pool_of(node)][bank_of(node)].push_back(uint16_t(node));

  entry_history.clear();
  count_history.clear();
  volume_history.clear();
  history_log.clear();
  horizon = index;
  change_index = index;
  record_valid = false;
  record.clear();
}

Codeword ModelState::codeword(unsigned node, unsigned entry) const {
  uint32_t address = entry_key(node, entry) & 0x7ffff;
  const std::vector<uint64_t>& bank = words[bank_of(node)];
  return Codeword{bank[address * 2], bank[address * 2 + 1]};
}

EccResult ModelState::read_entry(unsigned node, unsigned entry, uint64_t& data) const {
  return decode_entry(codeword(node, entry), data);
}

void ModelState::note_change(HistoryKind kind, uint32_t key, bool recorded) {
  if (recorded) history_log.push_back({change_index, kind, key});
}

void ModelState::write_entry(unsigned node, unsigned entry, uint64_t data) {
  uint32_t key = entry_key(node, entry);
  Codeword old = codeword(node, entry);
  Codeword word = encode_entry(data);
  injected.erase(key);
  if (old == word) return;
  note_change(HistoryKind::ENTRY, key, entry_history.record(key, change_index, old));
  uint32_t address = key & 0x7ffff;
  words[bank_of(node)][address * 2] = word.even;
  words[bank_of(node)][address * 2 + 1] = word.odd;
}

void ModelState::xor_word(unsigned bank, uint32_t word_address, uint64_t mask) {
  uint32_t address = word_address >> 1;
  uint32_t key = (uint32_t(bank) << 19) | address;
  std::vector<uint64_t>& storage = words[bank];
  Codeword old{storage[address * 2], storage[address * 2 + 1]};

  // keep the data the engine wrote, so the audit can still count a pointer
  // that the injection made uncorrectable
  uint64_t data = 0;
  if (!injected.count(key) && decode_entry(old, data) != EccResult::UNCORRECTABLE) injected[key] = data;

  note_change(HistoryKind::ENTRY, key, entry_history.record(key, change_index, old));
  storage[word_address] ^= mask & kWordMask;
}

void ModelState::set_count(unsigned node, uint16_t value) {
  if (count[node] == value) return;
  note_change(HistoryKind::COUNT, node, count_history.record(node, change_index, count[node]));
  count[node] = value;
}

void ModelState::set_volume(unsigned vol, const VolumeState& row) {
  VolumeState& current = volumes[vol];
  VolumeShape old{current.valid, current.depth, current.root};
  VolumeShape shape{row.valid, row.depth, row.root};
  if (!(old == shape)) note_change(HistoryKind::VOLUME, vol, volume_history.record(vol, change_index, old));
  current = row;
}

// A change recorded at index x is needed only by states below x
void ModelState::forget_before(uint64_t before) {
  while (!history_log.empty() && history_log.front().index <= before) {
    const HistoryItem& item = history_log.front();
    switch (item.kind) {
      case HistoryKind::ENTRY:
        entry_history.drop_oldest(item.key);
        break;
      case HistoryKind::COUNT:
        count_history.drop_oldest(item.key);
        break;
      case HistoryKind::VOLUME:
        volume_history.drop_oldest(item.key);
        break;
    }
    history_log.pop_front();
  }
  horizon = std::max(horizon, before);
}

VolumeShape Reader::volume(unsigned vol) {
  VolumeShape shape;
  uint64_t next = kNever;
  if (state_.volume_history.find(vol, at_, shape, next)) {
    next_ = std::min(next_, next);
    return shape;
  }
  const VolumeState& row = state_.volumes[vol];
  return VolumeShape{row.valid, row.depth, row.root};
}

Codeword Reader::codeword(unsigned node, unsigned entry) {
  Codeword word;
  uint64_t next = kNever;
  if (state_.entry_history.find(entry_key(node, entry), at_, word, next)) {
    next_ = std::min(next_, next);
    return word;
  }
  return state_.codeword(node, entry);
}

uint16_t Reader::count(unsigned node) {
  uint16_t value = 0;
  uint64_t next = kNever;
  if (state_.count_history.find(node, at_, value, next)) {
    next_ = std::min(next_, next);
    return value;
  }
  return state_.count[node];
}

namespace {

bool malformed(uint64_t entry, unsigned level, unsigned node) {
  if (!entry_valid(entry)) return true;
  if (entry_level(entry) != level) return true;
  if (entry_is_descriptor(entry)) return level != 0 || entry_mask(entry) == 0;
  if (level == 0) return true;
  if ((entry >> 13) & ((uint64_t(1) << 47) - 1)) return true;
  unsigned child = entry_child(entry);
  return child == 0 || bank_of(child) == bank_of(node);
}

}  // namespace

// Walk checks, in order. For SET an all-zero entry ends the path without a
// fault, at any level.
Path ModelState::walk(Reader& reader, unsigned vol, uint64_t segment, WalkFor purpose) const {
  Path path;
  if (vol >= volume_count) {
    path.status = Status::BAD_REQUEST;
    return path;
  }
  // no span reaches past the segment field, so a range that does is out of span
  // even on a volume that is not valid
  if (segment >= kSegmentLimit) {
    path.status = Status::RANGE;
    return path;
  }
  VolumeShape row = reader.volume(vol);
  if (!row.valid) {
    path.status = Status::INVALID;
    return path;
  }
  path.depth = row.depth;
  if (segment >= span_of(row.depth)) {
    path.status = Status::RANGE;
    return path;
  }

  unsigned node = row.root;
  for (int level = int(row.depth) - 1; level >= 0; level--) {
    unsigned k = unsigned(level);
    unsigned index = segment_index(segment, k);
    path.node[k] = uint16_t(node);
    path.index[k] = index;
    path.end_level = k;

    uint64_t entry = 0;
    if (decode_entry(reader.codeword(node, index), entry) == EccResult::UNCORRECTABLE) {
      path.status = Status::ECC;
      return path;
    }
    path.entry[k] = entry;
    if (entry == 0) {
      if (purpose != WalkFor::SET) path.status = Status::INVALID;
      return path;
    }
    if (malformed(entry, k, node)) {
      path.status = Status::MALFORMED;
      return path;
    }
    if (k > 0) {
      node = entry_child(entry);
      if (reader.count(node) == 0) {
        path.status = Status::REFCOUNT;
        return path;
      }
    }
  }
  return path;
}

namespace {

struct SegmentResult {
  Status status;
  uint64_t entry;
  bool operator<(const SegmentResult& other) const {
    return status != other.status ? status < other.status : entry < other.entry;
  }
  bool operator==(const SegmentResult& other) const { return status == other.status && entry == other.entry; }
};

// Partial range response over the segments seen so far
struct RangeResult {
  bool out_of_span = false;
  bool fault = false;
  Status status = Status::OK;
  uint16_t map = 0;
  uint32_t mask = 0;
  bool operator<(const RangeResult& other) const {
    if (out_of_span != other.out_of_span) return out_of_span < other.out_of_span;
    if (fault != other.fault) return fault < other.fault;
    if (status != other.status) return status < other.status;
    if (map != other.map) return map < other.map;
    return mask < other.mask;
  }
};

}  // namespace

// A lookup evaluated at every state in [first, last]. The walk is repeated only
// at the states where something it read has changed. A range lookup combines
// its segments, each of which may see a different state.
Response ModelState::lookup(const Request& request, uint64_t first, uint64_t last, std::vector<Response>* all) const {
  bool range = request.op == Op::RANGE;
  unsigned segments = range ? request.count : 1;
  Response refused = make_response(request, Status::BAD_REQUEST);
  if (!request_fields_ok(request, variant)) {
    if (all) all->push_back(refused);
    return refused;
  }

  std::vector<std::vector<SegmentResult>> results(segments);
  for (unsigned i = 0; i < segments; i++) {
    uint64_t at = first;
    while (at <= last) {
      Reader reader(*this, at);
      Path path = walk(reader, request.vol, uint64_t(request.seg) + i, WalkFor::LOOKUP);
      SegmentResult result{path.status, path.status == Status::OK ? path.entry[0] : 0};
      if (std::find(results[i].begin(), results[i].end(), result) == results[i].end()) results[i].push_back(result);
      at = reader.next_change();
    }
  }

  std::vector<Response> responses;
  if (!range) {
    for (const SegmentResult& result : results[0]) responses.push_back(make_response(request, result.status, result.entry));
  } else {
    // A range that runs past the volume's span answers RANGE with an empty map.
    // Otherwise the code is that of the lowest segment that is neither OK nor
    // INVALID.
    std::vector<RangeResult> partial{RangeResult()};
    for (unsigned i = 0; i < segments; i++) {
      std::vector<RangeResult> next;
      for (const RangeResult& before : partial) {
        for (const SegmentResult& result : results[i]) {
          RangeResult after = before;
          if (result.status == Status::RANGE) {
            after = RangeResult();
            after.out_of_span = true;
          } else if (!after.out_of_span) {
            if (result.status == Status::OK) {
              after.map |= uint16_t(1u << i);
              after.mask |= entry_mask(result.entry);
            } else if (result.status != Status::INVALID && !after.fault) {
              after.fault = true;
              after.status = result.status;
            }
          }
          next.push_back(after);
        }
      }
      std::sort(next.begin(), next.end());
      next.erase(std::unique(next.begin(), next.end(),
                             [](const RangeResult& a, const RangeResult& b) { return !(a < b) && !(b < a); }),
                 next.end());
      partial.swap(next);
    }
    for (const RangeResult& result : partial) {
      Response response = make_response(request, result.out_of_span ? Status::RANGE : result.status);
      if (!result.out_of_span) {
        response.map = result.map;
        response.data = result.mask;
      }
      responses.push_back(response);
    }
  }

  if (all) *all = responses;
  return responses.front();
}

}  // namespace detail
}  // namespace wcd
