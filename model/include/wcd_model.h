// Reference model of the write-cache directory engine
#ifndef WCD_MODEL_H
#define WCD_MODEL_H

#include <cstdint>
#include <memory>
#include <string>
#include <vector>

namespace wcd {

namespace detail {
struct ModelState;
}

enum class Variant { S, D };

enum class Status : uint8_t {
  OK = 0, INVALID = 1, MALFORMED = 2, REFCOUNT = 3, ECC = 4, RANGE = 5, NO_SPACE = 6,
  NOT_OWNER = 7, MIRROR_DOWN = 8, BUSY = 9, BAD_REQUEST = 10, CONFLICT = 11
};

enum class Op : uint8_t {
  NONE = 0, LOOKUP = 1, RANGE = 2, CREATE = 3, SET = 4, CLEAR = 5, CLONE = 6, DROP = 7,
  DRAIN = 8, RESYNC = 9, RESTART = 10
};

const char* status_name(Status);
const char* op_name(Op);
bool parse_status(const std::string&, Status&);

struct Request {
  Op op = Op::NONE;
  uint8_t tag = 0;
  uint16_t vol = 0;
  uint16_t vol2 = 0;
  uint8_t depth = 1;   // 1..4
  uint8_t mode = 0;
  uint32_t seg = 0;
  uint8_t count = 1;   // 1..16
  uint32_t mask = 0;
  uint32_t slot = 0;
  uint8_t flags = 0;
};

struct Response {
  Op op = Op::NONE;
  uint8_t tag = 0;
  Status status = Status::OK;
  uint16_t map = 0;
  uint64_t data = 0;
  bool operator==(const Response&) const;
};

struct VolumeRow {
  bool valid;
  uint8_t depth;   // 1..4, 0 for an invalid volume
  uint16_t root;
  uint8_t pool;
  uint8_t owner;
  bool out_of_sync;
  uint8_t generation;
};

// Payload words of a DATA frame (1..15 words) to a request. On a format error it
// returns false and sets the BAD_REQUEST response, with op and tag from word 0.
// A refused frame is never executed, so it does not count in state_index().
bool decode_request(const std::vector<uint32_t>& words, Request& req, Response& bad, Variant v);
std::vector<uint32_t> encode_request(const Request&);
std::vector<uint32_t> encode_response(const Response&);

uint8_t secded_check(uint64_t data);
enum class EccResult { CLEAN, CORRECTED, UNCORRECTABLE };
EccResult secded_decode(uint64_t data, uint8_t check, uint64_t& corrected);

class Model {
 public:
  explicit Model(Variant v, unsigned controller_id = 0);
  Model(const Model&);
  Model& operator=(const Model&);
  Model(Model&&) noexcept;
  Model& operator=(Model&&) noexcept;
  ~Model();

  // Updates change state in arrival order, lookups see the current state
  Response execute(const Request&);

  // Update requests executed so far, refused ones included
  uint64_t state_index() const;

  // Allowed responses of a LOOKUP or RANGE that may see any state index in
  // [first, last] (inclusive, last <= state_index()), without duplicates. Throws
  // std::out_of_range for a window that reaches before the kept history.
  std::vector<Response> lookup_window(const Request& lookup, uint64_t first, uint64_t last) const;

  // Drop the history of states before index. A core reset drops all of it.
  void forget_before(uint64_t index);

  void inject(unsigned bank, uint32_t word_addr, uint64_t mask36);
  void set_owner(unsigned vol, unsigned owner);
  void clear_out_of_sync(unsigned vol);
  void core_reset();

  // Inspection
  uint64_t sram_word(unsigned bank, uint32_t word_addr) const;
  uint16_t node_count(unsigned node) const;
  uint8_t node_occupancy(unsigned node) const;
  bool node_allocated(unsigned node) const;
  bool node_quarantined(unsigned node) const;
  bool node_queued(unsigned node) const;
  std::vector<uint16_t> free_list(unsigned bank, unsigned pool) const;   // head first
  std::vector<uint16_t> reclaim_queue(unsigned pool) const;              // head first
  VolumeRow volume(unsigned vol) const;
  std::vector<std::string> audit() const;

  // D mirror. A payload is one record of 6 words (an 8-word frame less header and
  // CRC), or several back to back for RESYNC.
  // apply_record counts as an update in state_index().
  bool last_record(std::vector<uint32_t>& payload) const;
  Response apply_record(const std::vector<uint32_t>& payload);

 private:
  std::unique_ptr<detail::ModelState> state_;
};

}  // namespace wcd

#endif
