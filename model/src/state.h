// Directory state of the reference model, shared by its source files
#ifndef WCD_STATE_H
#define WCD_STATE_H

#include "wcd_model.h"

#include <algorithm>
#include <array>
#include <deque>
#include <functional>
#include <limits>
#include <unordered_map>
#include <vector>

namespace wcd {
namespace detail {

constexpr unsigned kNodeCount = 8192;
constexpr unsigned kNodeEntries = 128;
constexpr uint32_t kBankWords = 1u << 20;
constexpr uint64_t kWordMask = (uint64_t(1) << 36) - 1;
constexpr uint64_t kSegmentLimit = uint64_t(1) << 28;
constexpr unsigned kStepCap = 512;
constexpr unsigned kCheckSteps = 64;    // added to the cap count by the step that checks a node
constexpr unsigned kTrickleSteps = 2;
constexpr unsigned kRecordWords = 6;   // an 8-word frame less header and CRC
constexpr uint64_t kNever = std::numeric_limits<uint64_t>::max();

// Entry fields
inline bool entry_valid(uint64_t e) { return (e >> 63) & 1; }
inline bool entry_is_descriptor(uint64_t e) { return (e >> 62) & 1; }
inline bool entry_is_pointer(uint64_t e) { return entry_valid(e) && !entry_is_descriptor(e); }
inline unsigned entry_level(uint64_t e) { return unsigned(e >> 60) & 3; }
inline unsigned entry_child(uint64_t e) { return unsigned(e) & 0x1fff; }
inline uint32_t entry_mask(uint64_t e) { return uint32_t(e); }
inline uint32_t entry_slot(uint64_t e) { return uint32_t(e >> 32) & 0xffffff; }
inline unsigned entry_flags(uint64_t e) { return unsigned(e >> 56) & 0xf; }

inline uint64_t make_pointer(unsigned level, unsigned child) {
  return (uint64_t(1) << 63) | (uint64_t(level) << 60) | child;
}

inline uint64_t make_descriptor(unsigned flags, uint32_t slot, uint32_t mask) {
  return (uint64_t(3) << 62) | (uint64_t(flags & 0xf) << 56) | (uint64_t(slot & 0xffffff) << 32) | mask;
}

inline unsigned bank_of(unsigned node) { return node & 1; }
inline unsigned segment_index(uint64_t segment, unsigned level) { return unsigned(segment >> (7 * level)) & 0x7f; }
inline uint64_t span_of(unsigned depth) { return uint64_t(1) << (7 * depth); }

// Even word holds codeword bits 35:0, odd word bits 71:36
struct Codeword {
  uint64_t even = 0;
  uint64_t odd = 0;
  bool operator==(const Codeword& other) const { return even == other.even && odd == other.odd; }
};

Codeword encode_entry(uint64_t data);
EccResult decode_entry(const Codeword& word, uint64_t& data);

inline uint32_t entry_key(unsigned node, unsigned entry) {
  return (uint32_t(bank_of(node)) << 19) | (uint32_t(node >> 1) << 7) | entry;
}

struct VolumeState {
  bool valid = false;
  uint8_t depth = 0;
  uint16_t root = 0;
  uint8_t pool = 0;
  uint8_t owner = 0;
  bool out_of_sync = false;
  // The odd phase of the generation is a hardware timing matter and is not
  // modelled. The model keeps the even value, two more per structural commit.
  uint8_t generation = 0;
};

// The part of a volume row that a walk reads
struct VolumeShape {
  bool valid = false;
  uint8_t depth = 0;
  uint16_t root = 0;
  bool operator==(const VolumeShape& other) const {
    return valid == other.valid && depth == other.depth && root == other.root;
  }
};

// Per-key list of the values that a key held before each change, for
// evaluating lookups at earlier states. A change recorded with index x means
// the old value held in every state below x.
template <typename Value>
class History {
 public:
  bool record(uint32_t key, uint64_t index, const Value& old) {
    std::vector<Change>& changes = changes_[key];
    if (!changes.empty() && changes.back().index == index) return false;
    changes.push_back({index, old});
    return true;
  }

  bool find(uint32_t key, uint64_t at, Value& value, uint64_t& next) const {
    auto found = changes_.find(key);
    if (found == changes_.end()) return false;
    const std::vector<Change>& changes = found->second;
    auto later = std::upper_bound(changes.begin(), changes.end(), at,
                                  [](uint64_t index, const Change& change) { return index < change.index; });
    if (later == changes.end()) return false;
    value = later->old;
    next = later->index;
    return true;
  }

  void drop_oldest(uint32_t key) {
    auto found = changes_.find(key);
    if (found == changes_.end()) return;
    found->second.erase(found->second.begin());
    if (found->second.empty()) changes_.erase(found);
  }

  void clear() { changes_.clear(); }

 private:
  struct Change {
    uint64_t index;
    Value old;
  };
  std::unordered_map<uint32_t, std::vector<Change>> changes_;
};

enum class HistoryKind : uint8_t { ENTRY, COUNT, VOLUME };

struct HistoryItem {
  uint64_t index;
  HistoryKind kind;
  uint32_t key;
};

// Result of a walk. Levels run from depth - 1 down to end_level, and node[k],
// index[k] and entry[k] (corrected) describe the entry read at level k.
struct Path {
  Status status = Status::OK;
  unsigned depth = 0;
  unsigned end_level = 0;
  std::array<uint16_t, 4> node{};
  std::array<unsigned, 4> index{};
  std::array<uint64_t, 4> entry{};
};

enum class WalkFor { LOOKUP, SET, CLEAR };

// One allocation of an update, in allocation order
struct Allocation {
  unsigned level;
  unsigned bank;
  bool copy;
};

struct ModelState;

// Reads the directory as it was at one state index, and notes the first later
// index at which anything it read changes.
class Reader {
 public:
  Reader(const ModelState& state, uint64_t at) : state_(state), at_(at) {}
  VolumeShape volume(unsigned vol);
  Codeword codeword(unsigned node, unsigned entry);
  uint16_t count(unsigned node);
  uint64_t next_change() const { return next_; }

 private:
  const ModelState& state_;
  uint64_t at_;
  uint64_t next_ = kNever;
};

struct ModelState {
  Variant variant;
  unsigned controller_id;
  unsigned volume_count;

  std::array<std::vector<uint64_t>, 2> words;
  std::array<uint16_t, kNodeCount> count{};
  std::array<uint8_t, kNodeCount> occupancy{};
  std::array<bool, kNodeCount> allocated{};
  std::array<bool, kNodeCount> quarantined{};
  std::array<bool, kNodeCount> queued{};
  std::array<std::array<std::deque<uint16_t>, 2>, 2> free_lists;   // [pool][bank]
  std::array<std::deque<uint16_t>, 2> reclaim;
  std::array<bool, 2> head_checked{};
  std::vector<VolumeState> volumes;

  // Data of entries made uncorrectable by inject(), for the audit's counting
  std::unordered_map<uint32_t, uint64_t> injected;

  uint64_t index = 0;
  uint64_t horizon = 0;
  uint64_t change_index = 0;
  History<Codeword> entry_history;
  History<uint16_t> count_history;
  History<VolumeShape> volume_history;
  std::deque<HistoryItem> history_log;

  bool record_valid = false;
  std::vector<uint32_t> record;

  ModelState(Variant v, unsigned controller);
  void reset();

  unsigned pool_of(unsigned node) const { return variant == Variant::D ? (node >> 12) & 1 : 0; }

  // Directory access, recorded for lookup history
  Codeword codeword(unsigned node, unsigned entry) const;
  EccResult read_entry(unsigned node, unsigned entry, uint64_t& data) const;
  void write_entry(unsigned node, unsigned entry, uint64_t data);
  void set_count(unsigned node, uint16_t value);
  void set_volume(unsigned vol, const VolumeState& row);
  void xor_word(unsigned bank, uint32_t word_address, uint64_t mask);
  void note_change(HistoryKind kind, uint32_t key, bool recorded);
  void forget_before(uint64_t before);

  // Walks and lookups
  Path walk(Reader& reader, unsigned vol, uint64_t segment, WalkFor purpose) const;
  Response lookup(const Request& request, uint64_t first, uint64_t last, std::vector<Response>* all) const;

  // Updates
  Response execute(const Request& request, bool from_record, unsigned record_pool);
  Status check_owner(const Request& request) const;
  Response create(const Request& request, unsigned pool);
  Response set(const Request& request);
  Response clear(const Request& request);
  Response clone(const Request& request);
  Response drop(const Request& request);
  Response drain(const Request& request, unsigned pool);
  Response restart(const Request& request, unsigned pool);
  Response resync(const Request& request);

  // Update steps
  std::vector<bool> shared_levels(const Path& path, unsigned lowest) const;
  std::vector<Allocation> plan_copies(const Path& path, unsigned lowest, const std::vector<bool>& shared) const;
  bool short_of(const std::vector<Allocation>& plan, unsigned pool) const;
  Status reserve(unsigned pool, const std::function<std::vector<Allocation>()>& plan);
  bool node_uncorrectable(unsigned node) const;
  uint16_t allocate(unsigned bank, unsigned pool);
  void release(unsigned node);
  void enqueue(unsigned node);
  void copy_node(unsigned from, unsigned to);
  bool copies_clean(const Path& path, const std::vector<bool>& shared, unsigned lowest) const;
  std::array<uint16_t, 4> copy_path(const Path& path, unsigned lowest, const std::vector<bool>& shared, unsigned pool,
                                    unsigned vol);
  void publish(const Path& path, unsigned level, unsigned node, unsigned vol);
  unsigned reclaim_step(unsigned pool);
  void trickle(unsigned pool);
  void structural_commit(unsigned vol);

  // Mirror records
  void make_record(const Request& request, const Response& response, const VolumeState& before);
  void add_record(Op op, unsigned vol, unsigned vol2, unsigned depth, unsigned pool, unsigned flags, uint32_t segment,
                  uint32_t mask, uint32_t slot, uint64_t descriptor);
  Response apply_record(const std::vector<uint32_t>& payload);
  std::vector<uint32_t> resync_records;

  std::vector<std::string> audit() const;
};

bool request_fields_ok(const Request& request, Variant variant);
unsigned volume_count_of(Variant variant);
Response make_response(const Request& request, Status status, uint64_t data = 0);

}  // namespace detail
}  // namespace wcd

#endif
