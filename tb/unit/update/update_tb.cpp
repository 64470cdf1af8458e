// Unit testbench of the atomic update engine against the reference model
#include <verilated.h>

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vwcd_update_engine.h"
#include "wcd_model.h"

using namespace wcd;

namespace {

#ifdef WCD_VARIANT_D
constexpr Variant kVariant = Variant::D;
constexpr unsigned kPipes = 5;
constexpr unsigned kVolumes = 128;
#else
constexpr Variant kVariant = Variant::S;
constexpr unsigned kPipes = 6;
constexpr unsigned kVolumes = 256;
#endif

constexpr unsigned kBankWords = 1u << 20;
constexpr unsigned kAuditLatency = 6;
constexpr uint64_t kStallLimit = 2000000;
constexpr unsigned kRecordWords = 6;
constexpr unsigned kMirrorBacklog = 256;

// Packed-struct fields, from the least significant bit
struct Field {
  unsigned lsb;
  unsigned width;
};

// request_t
constexpr Field kReqFlags{0, 4}, kReqSlot{4, 24}, kReqMask{28, 32}, kReqCount{60, 4}, kReqSeg{64, 28},
    kReqMode{92, 2}, kReqDepth{94, 2}, kReqVol2{96, 8}, kReqVol{104, 8}, kReqTag{112, 8}, kReqOp{120, 4},
    kReqStamp{124, 16};
// response_t
constexpr Field kRspData{0, 64}, kRspMap{64, 16}, kRspStatus{80, 4}, kRspTag{84, 8}, kRspOp{92, 4};
// sram_req_t, 99 bits per bank
constexpr unsigned kSramReqBits = 99;
constexpr Field kSqId{0, 6}, kSqWdataLow{6, 64}, kSqWdataHigh{70, 8}, kSqAddr{78, 19}, kSqKind{97, 2};
// sram_rsp_t, 93 bits per bank
constexpr unsigned kSramRspBits = 93;
constexpr Field kSpId{0, 6}, kSpUnc{6, 1}, kSpFixed{7, 1}, kSpData{8, 64}, kSpAddr{72, 19}, kSpKind{91, 2};

template <typename Wide>
uint64_t get_bits(const Wide& w, unsigned lsb, unsigned width) {
  uint64_t value = 0;
  for (unsigned i = 0; i < width; i++) {
    unsigned bit = lsb + i;
    if ((w[bit / 32] >> (bit % 32)) & 1u) value |= uint64_t(1) << i;
  }
  return value;
}

template <typename Wide>
void set_bits(Wide& w, unsigned lsb, unsigned width, uint64_t value) {
  for (unsigned i = 0; i < width; i++) {
    unsigned bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1u)
      w[bit / 32] |= mask;
    else
      w[bit / 32] &= ~mask;
  }
}

template <typename Wide>
uint64_t get(const Wide& w, Field f, unsigned base = 0) { return get_bits(w, base + f.lsb, f.width); }

template <typename Wide>
void put(Wide& w, Field f, uint64_t value, unsigned base = 0) { set_bits(w, base + f.lsb, f.width, value); }

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%016" PRIx64, value);
  return text;
}

std::string describe(const Response& r) {
  std::ostringstream text;
  text << op_name(r.op) << " tag " << unsigned(r.tag) << " " << status_name(r.status) << " " << hex(r.data);
  return text.str();
}

struct Options {
  uint64_t seed = 1;
  unsigned ready_percent = 80;
  unsigned latency_min = 4;
  unsigned latency_max = 30;
  unsigned write_extra = 6;
  bool holds = false;
  bool scrubs = false;
  // D: the mirror seen by the engine. Records are acknowledged at random, and in a
  // mirror run the link also goes down now and then, rec_out stalls and the backlog
  // can be made smaller than the real one to bring the reservation into play.
  bool mirror_run = false;
  unsigned record_ready_percent = 100;
  unsigned backlog = kMirrorBacklog;
};

// One pending SRAM answer
struct Answer {
  uint64_t due;
  unsigned kind;
  uint32_t addr;
  uint64_t data;
  bool fixed;
  bool unc;
  unsigned id;
};

class Bench {
 public:
  Bench(unsigned controller, const Options& options)
      : options_(options), rng_(options.seed), model_(new Model(kVariant, controller)), controller_(controller) {
    dut_.reset(new Vwcd_update_engine);
    if (kVariant == Variant::D) partner_.reset(new Model(kVariant, controller ^ 1));
    for (auto& bank : words_) bank.assign(kBankWords, 0);
    dut_->controller_id = controller & 1;
    out_of_sync_.assign(kVolumes, false);
    resynced_.assign(kVolumes, false);
    reset();
  }

  ~Bench() { dut_->final(); }

  bool failed() const { return !errors_.empty(); }
  const std::vector<std::string>& errors() const { return errors_; }
  Model& model() { return *model_; }
  Model& partner() { return *partner_; }
  uint64_t cycles() const { return cycle_; }
  uint64_t answered_at(unsigned tag) const {
    auto found = answered_at_.find(tag);
    return found == answered_at_.end() ? UINT64_MAX : found->second;
  }
  unsigned updates() const { return updates_; }

  void error(const std::string& text) {
    if (errors_.size() < 20) errors_.push_back(text);
    else if (errors_.size() == 20) errors_.push_back("further errors left out");
  }

  // core reset: the engine restarts, the banks and the model start from zero
  void reset() {
    dut_->rst = 1;
    for (int i = 0; i < 4; i++) tick();
    dut_->rst = 0;
    for (auto& bank : words_) std::fill(bank.begin(), bank.end(), 0);
    for (auto& q : answers_) q.clear();
    std::fill(out_of_sync_.begin(), out_of_sync_.end(), false);
    std::fill(resynced_.begin(), resynced_.end(), false);
    quarantine_logged_.clear();
    acked_ = pushed_;
    live_.assign(8192, false);
    uint64_t start = cycle_;
    while (!dut_->upd_ready) {
      tick();
      if (cycle_ - start > 20000) {
        error("upd_ready never rose after reset");
        return;
      }
    }
    fill_cycles_ = cycle_ - start;
  }

  uint64_t fill_cycles() const { return fill_cycles_; }
  unsigned refusals() const { return refusals_; }

  // Runs one update on the model and, unless the decoder would refuse it, queues it
  // with the decoder's stamp
  void update(const Request& request, uint16_t stamp = 0) {
    Request decoded;
    Response bad;
    if (!decode_request(encode_request(request), decoded, bad, kVariant)) return;
    Response expected = model_->execute(decoded);
    model_->forget_before(model_->state_index());
    last_[request.tag] = expected;
    Queued queued{decoded, expected, {}, false, false, stamp, false};
    if (kVariant == Variant::D) model_->last_record(queued.records);
    pending_.push_back(queued);
    statuses_[unsigned(expected.status)]++;
    updates_++;
  }

  // An update stamped so long ago that the engine must refuse it at the take. The
  // model never runs it.
  void refused_update(const Request& request, uint16_t stamp) {
    Request decoded;
    Response bad;
    if (!decode_request(encode_request(request), decoded, bad, kVariant)) return;
    Response expected;
    expected.op = decoded.op;
    expected.tag = decoded.tag;
    expected.status = Status::BUSY;
    expected.map = 1;
    last_[request.tag] = expected;
    pending_.push_back(Queued{decoded, expected, {}, false, false, stamp, true});
    refusals_++;
  }

  // core time in µs and START_LIMIT, as the core drives them
  void set_time(uint16_t time_us, unsigned start_limit) {
    time_us_ = time_us;
    start_limit_ = start_limit;
  }

  // START_LIMIT changes in the cycle after the engine takes the update with this tag
  void limit_at_take(unsigned tag, unsigned start_limit) {
    limit_tag_ = int(tag);
    limit_next_ = start_limit;
  }

  void raw(unsigned tag, const std::vector<uint32_t>& payload) {
    Request decoded;
    Response bad;
    (void)tag;
    if (!decode_request(payload, decoded, bad, kVariant)) return;
    if (decoded.op == Op::LOOKUP || decoded.op == Op::RANGE) return;
    update(decoded);
  }

  // An update of the partner controller, on the partner's model. Its records go to the
  // engine's record port, a few of them damaged unless asked otherwise: a flipped
  // descriptor bit, which the engine must log as a divergence, or a field that the
  // partner never sends.
  void partner_update(const Request& request, bool damage = true) {
    Request decoded;
    Response bad;
    if (!decode_request(encode_request(request), decoded, bad, kVariant)) return;
    partner_->execute(decoded);
    partner_->forget_before(partner_->state_index());
    std::vector<uint32_t> payload;
    if (!partner_->last_record(payload)) return;
    for (size_t offset = 0; offset + kRecordWords <= payload.size(); offset += kRecordWords) {
      std::vector<uint32_t> record(payload.begin() + long(offset), payload.begin() + long(offset + kRecordWords));
      unsigned op = record[0] >> 28, roll = damage ? uniform(0, 199) : 199;
      if (roll < 4 && (op == unsigned(Op::SET) || op == unsigned(Op::CLEAR))) {
        record[4 + uniform(0, 1)] ^= 1u << uniform(0, 31);
      } else if (roll == 4) {
        record[0] |= 1u << uniform(0, 7);
      } else if (roll == 5) {
        record[0] = (record[0] & 0x0fffffffu) | (uniform(0, 1) ? 9u : 1u) << 28;
      }
      send_record(record);
    }
  }

  // A record applied on this controller's model, and the divergence it must log
  void send_record(const std::vector<uint32_t>& record) {
    Response applied = model_->apply_record(record);
    model_->forget_before(model_->state_index());
    unsigned op = record[0] >> 28;
    if ((op == unsigned(Op::SET) || op == unsigned(Op::CLEAR)) && applied.status != Status::BAD_REQUEST) {
      uint64_t result = applied.status == Status::OK ? applied.data : 0;
      uint64_t owner_result = uint64_t(record[4]) << 32 | record[5];
      if (result != owner_result)
        diverge_expected_.push_back(4u << 28 | ((record[0] >> 20) & 0xff) << 20 | (record[1] & 0xfffff));
    }
    record_queue_.push_back(record);
    records_made_++;
  }

  // Out-of-sync marks from the mirror and VOLUME_SYNC writes, while nothing is in flight.
  // The flags are read first, and a VOLUME_SYNC write mostly follows a RESYNC mode 1 of
  // the volume, so that flags are cleared as well as set.
  void mirror_marks(unsigned volumes) {
    wait();
    check_flags(volumes);
    unsigned roll = uniform(0, 5), vol = uniform(0, volumes - 1);
    if (roll >= 2) {
      if (roll >= 3) {
        Request resync;
        resync.op = Op::RESYNC;
        resync.tag = 0xff;
        resync.vol = uint16_t(vol);
        resync.mode = 1;
        update(resync);
        wait();
      }
      audit(true, 0x2200 + vol, 0);
      if (resynced_[vol]) out_of_sync_[vol] = false;
    } else {
      roll = roll == 1 && uniform(0, 2) == 0 ? 1 : 0;
      sync_valid_ = roll == 0;
      sync_all_ = roll == 1;
      sync_vol_ = vol;
      tick();
      sync_valid_ = sync_all_ = false;
      for (unsigned v = 0; v < kVolumes; v++) {
        if ((roll == 0 && v == vol) || (roll == 1 && model_->volume(v).owner == controller_)) {
          out_of_sync_[v] = true;
          resynced_[v] = false;
        }
      }
    }
    for (int i = 0; i < 8; i++) tick();
    marks_++;
  }

  void check_flags(unsigned volumes) {
    for (unsigned v = 0; v < volumes; v++)
      if (((audit(false, 0x2000 + v) >> 13) & 1) != out_of_sync_[v])
        error("volume " + std::to_string(v) + " out of sync " + std::to_string(!out_of_sync_[v]) + ", expected " +
              std::to_string(out_of_sync_[v]));
  }

  bool out_of_sync(unsigned vol) const { return out_of_sync_[vol]; }

  // one volume marked from the mirror side, while nothing is in flight
  void mark_volume(unsigned vol) {
    wait();
    sync_valid_ = true;
    sync_vol_ = vol;
    tick();
    sync_valid_ = false;
    out_of_sync_[vol] = true;
    resynced_[vol] = false;
    for (int i = 0; i < 8; i++) tick();
  }

  void volume_sync(unsigned vol) {
    wait();
    audit(true, 0x2200 + vol, 0);
    if (resynced_[vol]) out_of_sync_[vol] = false;
    for (int i = 0; i < 8; i++) tick();
  }

  // Acknowledges stop, so the backlog fills and host updates wait for room, but records
  // from the partner must still go through.
  void stall_acknowledges() {
    if (!stall_) stall_start_ = cycle_;
    stall_ = true;
  }

  // a lookup is not run here, so an EXPECT for its tag is not checked
  void forget(unsigned tag) { last_.erase(tag); }

  bool expect(unsigned tag, Status status, bool with_data, uint64_t data) {
    auto found = last_.find(tag);
    if (found == last_.end()) return true;
    return found->second.status == status && (!with_data || found->second.data == data);
  }

  // Runs until every queued update has answered
  void wait() {
    uint64_t last_progress = cycle_;
    size_t last_left = pending_.size() + inflight_.size() + record_queue_.size() + (records_taken_ - records_done_);
    while (!pending_.empty() || !inflight_.empty() || !record_queue_.empty() || records_done_ != records_taken_) {
      tick();
      if (stall_ && cycle_ - stall_start_ > kAcknowledgeStall) stall_ = false;
      size_t left = pending_.size() + inflight_.size() + record_queue_.size() + (records_taken_ - records_done_);
      if (left != last_left) {
        last_left = left;
        last_progress = cycle_;
      }
      if (cycle_ - last_progress > kStallLimit) {
        error("no response for " + std::to_string(kStallLimit) + " cycles with " + std::to_string(left) +
              " updates outstanding");
        pending_.clear();
        inflight_.clear();
        record_queue_.clear();
        records_done_ = records_taken_;
        return;
      }
      if (errors_.size() > 20) return;
    }
    for (int i = 0; i < 64; i++) tick();
  }

  uint32_t audit(bool write, uint32_t addr, uint32_t data = 0) {
    dut_->audit_req_valid = 1;
    dut_->audit_req_write = write;
    dut_->audit_req_addr = addr & 0xffff;
    dut_->audit_req_wdata = data;
    tick();
    dut_->audit_req_valid = 0;
    for (unsigned i = 1; i <= 20; i++) {
      if (dut_->audit_rsp_valid) {
        if (i != kAuditLatency) error("audit answer after " + std::to_string(i) + " cycles");
        uint32_t value = dut_->audit_rsp_data;
        tick();
        return value;
      }
      tick();
    }
    error("no audit answer for address " + hex(addr));
    return 0;
  }

  void owner(unsigned vol, unsigned value) {
    wait();
    audit(true, 0x2100 + vol, value);
    model_->set_owner(vol, value);
    if (partner_) partner_->set_owner(vol, value);
  }

  void inject(unsigned bank, uint32_t word, uint64_t mask) {
    wait();
    audit(true, 0x1230, (bank << 27) | word);
    audit(true, 0x1231, uint32_t(mask));
    audit(true, 0x1232, uint32_t(mask >> 32));
    audit(true, 0x1233, 1);
    model_->inject(bank, word, mask);
    for (int i = 0; i < 200; i++) tick();
  }

  // engine counters: reclaim steps, scrub steps, quarantines, forced BUSY, re-walks, forwarded paths
  std::string counters() {
    std::ostringstream text;
    text << "reclaim steps " << audit(false, 0x1030) << ", scrubs " << audit(false, 0x1031) << ", quarantines "
         << audit(false, 0x1032) << ", forced BUSY " << audit(false, 0x1033) << ", re-walks "
         << audit(false, 0x1034) << ", forwarded " << audit(false, 0x1035);
    return text.str();
  }

  void core_reset() {
    wait();
    model_->core_reset();
    reset();
  }

  // Compares every piece of state the model exposes
  void compare(const std::string& where) {
    wait();
    unsigned before = unsigned(errors_.size());
    for (unsigned bank = 0; bank < 2; bank++) {
      unsigned shown = 0;
      for (uint32_t w = 0; w < kBankWords; w++) {
        uint64_t want = model_->sram_word(bank, w);
        if (words_[bank][w] != want && shown++ < 4)
          error(where + ": bank " + std::to_string(bank) + " word " + hex(w) + " is " + hex(words_[bank][w]) +
                ", model " + hex(want));
      }
    }
    unsigned shown = 0;
    for (unsigned node = 0; node < 8192; node++) {
      uint32_t row = audit(false, 0x4000 + node);
      unsigned occupancy = row >> 24, count = row & 0xffff;
      bool allocated = (row >> 23) & 1, quarantined = (row >> 22) & 1, queued = (row >> 21) & 1;
      if (node == 0) continue;
      bool bad = occupancy != model_->node_occupancy(node) || count != model_->node_count(node) ||
                 allocated != model_->node_allocated(node) || quarantined != model_->node_quarantined(node) ||
                 queued != model_->node_queued(node);
      if (bad && shown++ < 4) {
        std::ostringstream text;
        text << where << ": node " << node << " occ " << occupancy << " count " << count << " alloc " << allocated
             << " quar " << quarantined << " queued " << queued << ", model occ "
             << unsigned(model_->node_occupancy(node)) << " count " << model_->node_count(node) << " alloc "
             << model_->node_allocated(node) << " quar " << model_->node_quarantined(node) << " queued "
             << model_->node_queued(node);
        error(text.str());
      }
      if (live_[node] != (count != 0) && shown++ < 4)
        error(where + ": live bit of node " + std::to_string(node) + " disagrees with its count");
    }
    unsigned pools = kVariant == Variant::D ? 2 : 1;
    for (unsigned pool = 0; pool < pools; pool++) {
      for (unsigned bank = 0; bank < 2; bank++) {
        std::vector<uint16_t> list = model_->free_list(bank, pool);
        uint32_t count = audit(false, 0x1200 + 2 * pool + bank);
        if (count != list.size()) {
          error(where + ": free list " + std::to_string(pool) + "/" + std::to_string(bank) + " holds " +
                std::to_string(count) + ", model " + std::to_string(list.size()));
          continue;
        }
        for (size_t i = 0; i < list.size(); i++) {
          audit(true, 0x1240, uint32_t((pool << 13) | (bank << 12) | i));
          uint32_t node = audit(false, 0x1240);
          if (node != list[i]) {
            error(where + ": free list " + std::to_string(pool) + "/" + std::to_string(bank) + " position " +
                  std::to_string(i) + " is " + std::to_string(node) + ", model " + std::to_string(list[i]));
            break;
          }
        }
      }
      uint32_t queued = audit(false, 0x1210 + pool);
      if (queued != model_->reclaim_queue(pool).size())
        error(where + ": reclaim queue " + std::to_string(pool) + " holds " + std::to_string(queued) + ", model " +
              std::to_string(model_->reclaim_queue(pool).size()));
    }
    for (unsigned vol = 0; vol < kVolumes; vol++) {
      uint32_t row = audit(false, 0x2000 + vol);
      VolumeRow want = model_->volume(vol);
      bool valid = row >> 31;
      unsigned depth = ((row >> 29) & 3) + 1, root = (row >> 16) & 0x1fff, pool = (row >> 15) & 1,
               owner = (row >> 14) & 1, sync = (row >> 13) & 1, generation = row & 0xff;
      // the model keeps no out-of-sync marks, so the flag is checked against our own copy
      bool bad = valid != want.valid || owner != want.owner || sync != out_of_sync_[vol] ||
                 generation != want.generation;
      if (want.valid) bad = bad || depth != want.depth || root != want.root || pool != want.pool;
      if (bad) {
        std::ostringstream text;
        text << where << ": volume " << vol << " row " << hex(row) << ", model valid " << want.valid << " depth "
             << unsigned(want.depth) << " root " << want.root << " pool " << unsigned(want.pool) << " owner "
             << unsigned(want.owner) << " out of sync " << out_of_sync_[vol] << " generation "
             << unsigned(want.generation);
        error(text.str());
      }
      if (shadow_rows_.count(vol) && (shadow_rows_[vol] & ~uint32_t(0x6000)) != (row & ~uint32_t(0x6000)))
        error(where + ": volume " + std::to_string(vol) + " copy from vt_wr " + hex(shadow_rows_[vol]) +
              " differs from the table " + hex(row));
    }
    for (const std::string& problem : model_->audit()) error(where + ": model audit: " + problem);
    if (!got_records_.empty())
      error(where + ": " + std::to_string(got_records_.size()) + " records sent for no held response");
    got_records_.clear();
    std::sort(diverge_expected_.begin(), diverge_expected_.end());
    std::sort(diverge_seen_.begin(), diverge_seen_.end());
    if (diverge_expected_ != diverge_seen_)
      error(where + ": " + std::to_string(diverge_seen_.size()) + " MIRROR_DIVERGE entries, model " +
            std::to_string(diverge_expected_.size()));
    diverges_ += unsigned(diverge_seen_.size());
    diverge_expected_.clear();
    diverge_seen_.clear();
    for (unsigned node = 1; node < 8192; node++) {
      bool logged = quarantine_logged_.count(node) != 0;
      if (model_->node_quarantined(node) != logged) {
        error(where + ": node " + std::to_string(node) +
              (logged ? " has a quarantine entry but the model did not quarantine it"
                      : " is quarantined but no quarantine entry named it"));
        break;
      }
    }
    compared_ += errors_.size() == before ? 1 : 0;
  }

  void random_holds() {
    for (unsigned p = 0; p < kPipes; p++) {
      if (hold_count_[p] < 3 && uniform(0, 999) < 5) {
        unsigned vol = uniform(0, 7);
        hold_events_.push_back({p, vol, true});
        held_[p].push_back(vol);
        hold_count_[p]++;
      } else if (!held_[p].empty() && uniform(0, 999) < 20) {
        unsigned vol = held_[p].front();
        held_[p].pop_front();
        hold_events_.push_back({p, vol, false});
        hold_count_[p]--;
      }
    }
  }

  unsigned uniform(unsigned low, unsigned high) { return std::uniform_int_distribution<unsigned>(low, high)(rng_); }

  // the mirror's own draws, so that they leave the other random choices as they were
  unsigned mirror_uniform(unsigned low, unsigned high) {
    return std::uniform_int_distribution<unsigned>(low, high)(mirror_rng_);
  }

 private:
  struct Queued {
    Request request;
    Response expected;
    std::vector<uint32_t> records;   // as the model would send them
    bool active_all_along;           // the mirror stayed active from admission to answer
    bool down_at_admission;
    uint16_t stamp;
    bool refused;                    // answered BUSY with the refusal flag, never run
  };
  struct HoldEvent {
    unsigned pipe;
    unsigned vol;
    bool on;
  };
  struct ActiveHold {
    unsigned pipe;
    unsigned vol;
    uint64_t placed;
  };

  void drive_request(const Request& r, uint16_t stamp) {
    auto& w = dut_->upd_req;
    for (size_t i = 0; i < sizeof(w) / sizeof(w[0]); i++) w[i] = 0;
    put(w, kReqOp, uint64_t(r.op));
    put(w, kReqTag, r.tag);
    put(w, kReqVol, r.vol);
    put(w, kReqVol2, r.vol2);
    put(w, kReqDepth, (r.depth - 1) & 3);
    put(w, kReqMode, r.mode & 3);
    put(w, kReqSeg, r.seg);
    put(w, kReqCount, (r.count - 1) & 15);
    put(w, kReqMask, r.mask);
    put(w, kReqSlot, r.slot);
    put(w, kReqFlags, r.flags);
    put(w, kReqStamp, stamp);
  }

  // 72-bit codeword of a data word
  void store(unsigned bank, uint32_t entry, uint64_t data) {
    uint64_t check = secded_check(data);
    words_[bank][entry * 2] = data & 0xfffffffffULL;
    words_[bank][entry * 2 + 1] = (data >> 36) | (check << 28);
  }

  void load(unsigned bank, uint32_t entry, uint64_t& data, bool& fixed, bool& unc) {
    uint64_t even = words_[bank][entry * 2], odd = words_[bank][entry * 2 + 1];
    uint64_t raw = even | (odd << 36);
    uint8_t check = uint8_t(odd >> 28);
    uint64_t corrected = 0;
    EccResult result = secded_decode(raw, check, corrected);
    fixed = result == EccResult::CORRECTED;
    unc = result == EccResult::UNCORRECTABLE;
    data = unc ? raw : corrected;
  }

  void tick() {
    // inputs for this cycle
    dut_->upd_valid = !pending_.empty();
    if (!pending_.empty()) drive_request(pending_.front().request, pending_.front().stamp);
    dut_->time_us = time_us_;
    dut_->start_limit_us = uint8_t(start_limit_);
    dut_->upd_rsp_ready = uniform(0, 99) < 90;
    uint8_t ready = 0;
    for (unsigned b = 0; b < 2; b++)
      if (uniform(0, 99) < options_.ready_percent) ready |= uint8_t(1u << b);
    dut_->eng_req_ready = ready;

    uint8_t answer_valid = 0;
    for (size_t i = 0; i < sizeof(dut_->eng_rsp) / sizeof(dut_->eng_rsp[0]); i++) dut_->eng_rsp[i] = 0;
    for (unsigned b = 0; b < 2; b++) {
      if (!answers_[b].empty() && answers_[b].front().due <= cycle_) {
        const Answer& a = answers_[b].front();
        unsigned base = b * kSramRspBits;
        answer_valid |= uint8_t(1u << b);
        put(dut_->eng_rsp, kSpKind, a.kind, base);
        put(dut_->eng_rsp, kSpAddr, a.addr, base);
        put(dut_->eng_rsp, kSpData, a.data, base);
        put(dut_->eng_rsp, kSpFixed, a.fixed, base);
        put(dut_->eng_rsp, kSpUnc, a.unc, base);
        put(dut_->eng_rsp, kSpId, a.id, base);
      }
    }
    dut_->eng_rsp_valid = answer_valid;

    uint8_t hold_valid = 0, hold_on = 0;
    uint64_t hold_vol = 0;
    if (options_.holds) {
      random_holds();
      std::vector<bool> used(kPipes, false);
      for (auto it = hold_events_.begin(); it != hold_events_.end();) {
        if (!used[it->pipe]) {
          used[it->pipe] = true;
          hold_valid |= uint8_t(1u << it->pipe);
          if (it->on) hold_on |= uint8_t(1u << it->pipe);
          hold_vol |= uint64_t(it->vol) << (8 * it->pipe);
          if (it->on) {
            active_holds_.push_back({it->pipe, it->vol, cycle_});
          } else {
            for (auto a = active_holds_.begin(); a != active_holds_.end(); ++a) {
              if (a->pipe == it->pipe && a->vol == it->vol) {
                active_holds_.erase(a);
                break;
              }
            }
          }
          it = hold_events_.erase(it);
        } else {
          ++it;
        }
      }
    }
    dut_->hold_valid = hold_valid;
    dut_->hold_on = hold_on;
    dut_->hold_vol = hold_vol;

    bool scrub = options_.scrubs && uniform(0, 999) < 3;
    dut_->scrub_valid = scrub;
    dut_->scrub_bank = uniform(0, 1);
    dut_->scrub_addr = uniform(0, (1u << 19) - 1) & 0x3ff8f;

    // mirror side
    bool active = mirror_active_;
    dut_->rec_in_valid = !record_queue_.empty();
    for (unsigned i = 0; i < kRecordWords; i++)
      dut_->rec_in_words[i] = record_queue_.empty() ? 0 : record_queue_.front()[i];
    bool record_ready = mirror_uniform(0, 99) < options_.record_ready_percent;
    dut_->rec_out_ready = record_ready;
    dut_->mirror_active = active;
    uint64_t outstanding = pushed_ - acked_;
    unsigned room = outstanding >= options_.backlog ? 0 : unsigned(options_.backlog - outstanding);
    dut_->mirror_room = room;
    dut_->sync_mark_valid = sync_valid_;
    dut_->sync_mark_vol = sync_vol_;
    dut_->sync_mark_all = sync_all_;

    dut_->clk = 0;
    dut_->eval();

    bool take_record = dut_->rec_in_valid && dut_->rec_in_ready;
    bool record_out = dut_->rec_out_valid && record_ready;
    std::vector<uint32_t> out_words;
    if (record_out)
      for (unsigned i = 0; i < kRecordWords; i++) out_words.push_back(dut_->rec_out_words[i]);
    bool record_done = dut_->rec_in_done;
    bool held = dut_->upd_rsp_held;
    bool mark_valid = dut_->upd_rsp_mark_valid;
    unsigned mark_vol = dut_->upd_rsp_mark_vol;
    if (dut_->upd_valid && !dut_->upd_ready && active && room < 16) held_back_++;

    // handshakes seen at this edge
    bool take_request = dut_->upd_valid && dut_->upd_ready;
    bool take_response = dut_->upd_rsp_valid && dut_->upd_rsp_ready;
    Response got;
    if (take_response) {
      got.op = Op(get(dut_->upd_rsp, kRspOp));
      got.tag = uint8_t(get(dut_->upd_rsp, kRspTag));
      got.status = Status(get(dut_->upd_rsp, kRspStatus));
      got.map = uint16_t(get(dut_->upd_rsp, kRspMap));
      got.data = get(dut_->upd_rsp, kRspData);
    }
    for (unsigned b = 0; b < 2; b++) {
      if (((dut_->eng_req_valid >> b) & 1) && ((ready >> b) & 1)) accept(b);
      if ((answer_valid >> b) & 1) answers_[b].pop_front();
    }
    bool live_valid = dut_->live_wr_valid;
    unsigned live_node = dut_->live_wr_node;
    bool live_value = dut_->live_wr_value;
    bool vt_valid = dut_->vt_wr_valid;
    unsigned vt_vol = dut_->vt_wr_vol;
    uint32_t vt_row = dut_->vt_wr_row;

    dut_->clk = 1;
    dut_->eval();
    cycle_++;

    for (Queued& q : inflight_) q.active_all_along = q.active_all_along && active;
    if (take_response) answered_at_[got.tag] = cycle_;
    if (take_request) {
      if (int(pending_.front().request.tag) == limit_tag_) {
        start_limit_ = limit_next_;
        limit_tag_ = -1;
      }
      inflight_.push_back(pending_.front());
      inflight_.back().active_all_along = active;
      inflight_.back().down_at_admission = !active;
      pending_.pop_front();
    }
    if (record_out) {
      got_records_.push_back(out_words);
      pushed_++;
      if (pushed_ - acked_ > options_.backlog)
        error("record sent with " + std::to_string(pushed_ - acked_ - 1) + " unacknowledged, backlog " +
              std::to_string(options_.backlog));
    }
    if (take_response) {
      if (inflight_.empty()) {
        error("response with no update outstanding: " + describe(got));
      } else {
        check_response(inflight_.front(), got, held, mark_valid, mark_vol);
        inflight_.pop_front();
      }
    }
    if (take_record) {
      record_queue_.pop_front();
      records_taken_++;
    }
    if (record_done && ++records_done_ > records_taken_) error("rec_in_done with no record taken");
    // while acknowledges stall, host updates may wait for room but records must not
    if (take_record || record_done || (record_queue_.empty() && records_done_ == records_taken_))
      record_progress_ = cycle_;
    if (stall_ && cycle_ - record_progress_ > kRecordProgress) {
      error("no partner record taken or done for " + std::to_string(kRecordProgress) +
            " cycles while acknowledges were stalled");
      record_progress_ = cycle_;
    }
    if (!stall_ && pushed_ > acked_ && mirror_uniform(0, 99) < 30)
      acked_ = std::min(pushed_, acked_ + mirror_uniform(1, 4));
    if (options_.mirror_run && mirror_uniform(0, active ? 39999 : 3999) == 0) mirror_active_ = !mirror_active_;
    if (live_valid) live_[live_node] = live_value;
    // A hold placed in cycle t stops generation changes decided after t, and the row
    // reaches vt_wr two cycles after the decision (cycle_ has already moved on here).
    // Writes inside an open window stay odd.
    bool opens = vt_valid && (vt_row & 1) && !(shadow_rows_.count(vt_vol) && (shadow_rows_[vt_vol] & 1));
    if (opens) {
      for (const ActiveHold& a : active_holds_)
        if (a.vol == vt_vol && a.placed + 4 <= cycle_)
          error("volume " + std::to_string(vt_vol) + " made odd in cycle " + std::to_string(cycle_) +
                " while pipe " + std::to_string(a.pipe) + " held it from cycle " + std::to_string(a.placed));
    }
    if (vt_valid) {
      // 31 valid, 30:29 depth - 1, 28:16 root, 15 pool, 14 owner, 13 out of sync, 7:0 generation
      uint32_t valid = (vt_row >> 26) & 1, depth = (vt_row >> 24) & 3, root = (vt_row >> 11) & 0x1fff,
               pool = (vt_row >> 10) & 1, owner = (vt_row >> 9) & 1, sync = (vt_row >> 8) & 1,
               generation = vt_row & 0xff;
      shadow_rows_[vt_vol] = valid << 31 | depth << 29 | root << 16 | pool << 15 | owner << 14 | sync << 13 |
                             generation;
    }
    if (dut_->error_valid) {
      uint32_t entry = dut_->error_entry;
      unsigned kind = entry >> 28;
      if (kind == 4) {
        diverge_seen_.push_back(entry);
      } else if (kind == 3) {
        // 27 bank, 19:0 first word of the node
        unsigned node = ((entry >> 8) & 0xfff) << 1 | ((entry >> 27) & 1);
        if ((entry & 0x07f000ffu) != 0) error("quarantine entry " + hex(entry) + " sets bits that must be zero");
        else if (quarantine_logged_.count(node)) error("node " + std::to_string(node) + " logged as quarantined twice");
        quarantine_logged_.insert(node);
      } else {
        error("error log entry of an unexpected kind");
      }
    }
  }

  // A response against the model's, and the records it sent. In D every update that
  // passes its checks is either mirrored, so its records went out before it and it is
  // held, or answered MIRROR_DOWN and marks its volume out of sync.
  void check_response(const Queued& q, const Response& got, bool held, bool mark_valid, unsigned mark_vol) {
    const Response& want = q.expected;
    const Request& r = q.request;
    bool mirrorable = kVariant == Variant::D && !q.refused && want.status != Status::NOT_OWNER &&
                      want.status != Status::BAD_REQUEST;
    unsigned mark = r.op == Op::CLONE ? r.vol2 : r.vol;
    if (kVariant == Variant::D && (mark_valid != (r.op != Op::DRAIN) || (mark_valid && mark_vol != mark)))
      error("response " + describe(got) + " names volume " + std::to_string(mark_vol) + " to mark, valid " +
            std::to_string(mark_valid));
    if (!mirrorable) {
      if (!(got == want) || held)
        error("response " + describe(got) + (held ? " held" : "") + ", model " + describe(want));
      return;
    }
    if (held) {
      if (!(got == want)) error("response " + describe(got) + ", model " + describe(want));
      if (q.down_at_admission) error("response " + describe(got) + " held, but the mirror was down at admission");
      if (got_records_.size() < q.records.size() / kRecordWords) {
        error("response " + describe(got) + " before its records");
        got_records_.clear();
        return;
      }
      for (size_t offset = 0; offset < q.records.size(); offset += kRecordWords) {
        const std::vector<uint32_t>& seen = got_records_.front();
        for (unsigned i = 0; i < kRecordWords; i++) {
          if (seen[i] != q.records[offset + i]) {
            std::ostringstream text;
            text << "record of " << describe(got) << " word " << i << " is " << hex(seen[i]) << ", model "
                 << hex(q.records[offset + i]);
            error(text.str());
            break;
          }
        }
        got_records_.pop_front();
        records_checked_++;
      }
      if (r.op == Op::RESYNC && r.mode == 1 && want.status == Status::OK) resynced_[r.vol] = true;
      // a clone rebuilt from a source that is out of sync is marked at its commit, and
      // responses leave in commit order, so the source's flag here is the one it saw
      if (r.op == Op::RESYNC && r.mode == 2 && want.status == Status::OK && r.vol2 < kVolumes &&
          out_of_sync_[r.vol2]) {
        if (!out_of_sync_[r.vol] || resynced_[r.vol]) clone_marks_++;
        out_of_sync_[r.vol] = true;
        resynced_[r.vol] = false;
      }
    } else {
      Response down = want;
      down.status = Status::MIRROR_DOWN;
      down.data = 0;
      if (!(got == down)) error("response " + describe(got) + ", expected MIRROR_DOWN for " + describe(want));
      if (q.active_all_along) error("response " + describe(got) + " while the mirror stayed active");
      if (r.op != Op::DRAIN) {
        out_of_sync_[mark] = true;
        resynced_[mark] = false;
      }
      down_answers_++;
    }
  }

  // SRAM and arbiter: requests act on the image in order, answers come back in order
  void accept(unsigned b) {
    unsigned base = b * kSramReqBits;
    unsigned kind = unsigned(get(dut_->eng_req, kSqKind, base));
    uint32_t addr = uint32_t(get(dut_->eng_req, kSqAddr, base));
    uint64_t low = get(dut_->eng_req, kSqWdataLow, base);
    uint64_t high = get(dut_->eng_req, kSqWdataHigh, base);
    unsigned id = unsigned(get(dut_->eng_req, kSqId, base));
    Answer a{};
    a.kind = kind;
    a.addr = addr;
    a.id = id;
    uint64_t delay = uniform(options_.latency_min, options_.latency_max);
    if (kind == 0) {
      load(b, addr, a.data, a.fixed, a.unc);
    } else if (kind == 1) {
      store(b, addr, low);
      delay += uniform(1, options_.write_extra);
    } else if (kind == 2) {
      words_[b][addr * 2] ^= low & 0xfffffffffULL;
      words_[b][addr * 2 + 1] ^= ((low >> 36) | (high << 28)) & 0xfffffffffULL;
      delay += uniform(1, options_.write_extra);
    } else {
      error("SRAM request of kind 3");
    }
    uint64_t due = cycle_ + delay;
    if (!answers_[b].empty() && answers_[b].back().due >= due) due = answers_[b].back().due + 1;
    a.due = due;
    answers_[b].push_back(a);
  }

  Options options_;
  std::mt19937_64 rng_;
  std::mt19937_64 mirror_rng_{12345};
  std::unique_ptr<Vwcd_update_engine> dut_;
  std::unique_ptr<Model> model_;
  std::unique_ptr<Model> partner_;
  unsigned controller_;
  // mirror
  static constexpr uint64_t kAcknowledgeStall = 20000;
  static constexpr uint64_t kRecordProgress = 8000;
  uint64_t record_progress_ = 0;
  bool mirror_active_ = true;
  bool stall_ = false;
  std::map<unsigned, uint64_t> answered_at_;
  uint64_t stall_start_ = 0;
  uint64_t pushed_ = 0, acked_ = 0;
  std::deque<std::vector<uint32_t>> record_queue_, got_records_;
  uint64_t records_made_ = 0, records_taken_ = 0, records_done_ = 0, records_checked_ = 0;
  std::vector<uint32_t> diverge_expected_, diverge_seen_;
  std::set<unsigned> quarantine_logged_;
  std::vector<bool> out_of_sync_, resynced_;
  bool sync_valid_ = false, sync_all_ = false;
  unsigned sync_vol_ = 0;
  uint64_t held_back_ = 0;
  unsigned down_answers_ = 0, diverges_ = 0, marks_ = 0, clone_marks_ = 0;
  std::array<std::vector<uint64_t>, 2> words_;
  std::array<std::deque<Answer>, 2> answers_;
  std::deque<Queued> pending_, inflight_;
  std::map<unsigned, Response> last_;
  std::map<unsigned, uint32_t> shadow_rows_;
  std::vector<bool> live_;
  std::vector<std::string> errors_;
  std::array<std::deque<unsigned>, 8> held_;
  std::array<unsigned, 8> hold_count_{};
  std::deque<HoldEvent> hold_events_;
  std::vector<ActiveHold> active_holds_;
  uint64_t cycle_ = 0;
  uint64_t fill_cycles_ = 0;
  unsigned updates_ = 0;
  unsigned compared_ = 0;
  uint16_t time_us_ = 0;
  unsigned start_limit_ = 20;
  int limit_tag_ = -1;
  unsigned limit_next_ = 0;
  unsigned refusals_ = 0;
  std::map<unsigned, unsigned> statuses_;

 public:
  std::string mirror_summary() const {
    if (kVariant != Variant::D) return "";
    std::ostringstream text;
    text << "; mirror: " << records_checked_ << " records out, " << records_done_ << " in, " << diverges_
         << " divergences, " << down_answers_ << " MIRROR_DOWN, " << marks_ << " marks, " << clone_marks_
         << " clones marked from their source, " << held_back_
         << " cycles held for room";
    return text.str();
  }

  // results other than OK, as the model gave them
  std::string outcomes() const {
    std::ostringstream text;
    for (const auto& item : statuses_)
      if (item.first != unsigned(Status::OK))
        text << " " << status_name(Status(item.first)) << " " << item.second;
    return text.str();
  }
};

// ------------------------------------------------------------------------------------------
// Stream files

uint64_t number(const std::string& token) {
  return std::stoull(token, nullptr, token.size() > 2 && token[0] == '0' && (token[1] == 'x' || token[1] == 'X') ? 16 : 10);
}

// 1 passed, 0 failed, -1 not for this variant
int run_stream(const std::string& path, const Options& options, std::string& summary) {
  std::ifstream in(path);
  if (!in) {
    summary = "cannot open " + path;
    return 0;
  }
  std::vector<std::vector<std::string>> lines;
  std::string text;
  bool variant_ok = false;
  unsigned controller = 0;
  while (std::getline(in, text)) {
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream fields(text);
    std::vector<std::string> f;
    std::string token;
    while (fields >> token) f.push_back(token);
    if (f.empty()) continue;
    if (f[0] == "variant") {
      variant_ok = (f.size() == 2 && f[1] == (kVariant == Variant::D ? "D" : "S"));
      if (!variant_ok) {
        summary = "stream is for variant " + (f.size() > 1 ? f[1] : std::string("?"));
        return -1;
      }
      continue;
    }
    if (f[0] == "controller") {
      controller = unsigned(number(f.at(1)));
      continue;
    }
    lines.push_back(f);
  }
  if (!variant_ok) {
    summary = "no variant line";
    return 0;
  }

  Bench bench(controller, options);
  unsigned line_number = 0;
  try {
    for (const auto& f : lines) {
      line_number++;
      const std::string& c = f[0];
      Request r;
      if (c == "LOOKUP" || c == "RANGE") {
        bench.forget(unsigned(number(f.at(1))));
        continue;
      }
      if (c == "CREATE") {
        r.op = Op::CREATE;
        r.depth = uint8_t(number(f.at(3)));
      } else if (c == "SET") {
        r.op = Op::SET;
        r.seg = uint32_t(number(f.at(3)));
        r.mask = uint32_t(number(f.at(4)));
        r.slot = uint32_t(number(f.at(5)));
        r.flags = uint8_t(number(f.at(6)));
      } else if (c == "CLEAR") {
        r.op = Op::CLEAR;
        r.seg = uint32_t(number(f.at(3)));
        r.mask = uint32_t(number(f.at(4)));
      } else if (c == "CLONE") {
        r.op = Op::CLONE;
        r.vol2 = uint16_t(number(f.at(3)));
      } else if (c == "DROP") {
        r.op = Op::DROP;
      } else if (c == "DRAIN") {
        r.op = Op::DRAIN;
      } else if (c == "RESYNC") {
        r.op = Op::RESYNC;
        r.seg = uint32_t(number(f.at(3)));
        r.count = uint8_t(number(f.at(4)));
        r.mode = uint8_t(number(f.at(5)));
        r.vol2 = uint16_t(number(f.at(6)));
      } else if (c == "RAW") {
        std::vector<uint32_t> words;
        for (size_t i = 2; i < f.size(); i++) words.push_back(uint32_t(number(f[i])));
        bench.raw(unsigned(number(f.at(1))), words);
        continue;
      } else if (c == "OWNER") {
        bench.owner(unsigned(number(f.at(1))), unsigned(number(f.at(2))));
        continue;
      } else if (c == "INJECT") {
        bench.inject(unsigned(number(f.at(1))), uint32_t(number(f.at(2))), number(f.at(3)));
        continue;
      } else if (c == "WAIT") {
        bench.wait();
        continue;
      } else if (c == "RESET" || c == "PROBE") {
        if (f.at(1) == "core") bench.core_reset();
        continue;
      } else if (c == "UNLOCK" || c == "PHASE" || c == "MIRROR_WAIT" || c == "PAUSE" || c == "WRITE" || c == "READ") {
        // lock drops, capture phases, mirror link-ups, pauses and register accesses of the
        // top-level testbench
        continue;
      } else if (c == "EXPECT") {
        Status status;
        if (!parse_status(f.at(2), status)) throw std::runtime_error("bad result name");
        if (!bench.expect(unsigned(number(f.at(1))), status, f.size() > 3, f.size() > 3 ? number(f[3]) : 0))
          bench.error("line " + std::to_string(line_number) + ": model does not meet EXPECT tag " + f.at(1));
        continue;
      } else if (c == "AUDIT") {
        bench.compare("AUDIT line " + std::to_string(line_number));
        continue;
      } else {
        throw std::runtime_error("unknown command " + c);
      }
      r.tag = uint8_t(number(f.at(1)));
      if (r.op != Op::DRAIN) r.vol = uint16_t(number(f.at(2)));
      bench.update(r);
      if (bench.errors().size() > 20) break;
    }
    bench.compare("end");
  } catch (const std::exception& e) {
    summary = "parse error at line " + std::to_string(line_number) + ": " + e.what();
    return 0;
  }
  for (const std::string& e : bench.errors()) std::printf("  %s\n", e.c_str());
  summary = std::to_string(bench.updates()) + " updates, " + std::to_string(bench.cycles()) + " cycles, " +
            bench.counters() + ";" + bench.outcomes() + bench.mirror_summary();
  return bench.failed() ? 0 : 1;
}

// ------------------------------------------------------------------------------------------
// Random streams

bool run_random(uint64_t seed, unsigned count, std::string& summary) {
  Options options;
  options.seed = seed;
  std::mt19937_64 rng(seed * 7919 + 13);
  auto pick = [&](unsigned low, unsigned high) { return std::uniform_int_distribution<unsigned>(low, high)(rng); };
  options.ready_percent = 40 + pick(0, 60);
  options.latency_max = 8 + pick(0, 40);
  options.holds = pick(0, 1);
  bool injections = seed % 3 == 0;
  options.scrubs = !injections && pick(0, 1);
  unsigned controller = kVariant == Variant::D ? pick(0, 1) : 0;
  // D: partner records on volumes 8 to 15, which the partner owns, interleaved with host
  // updates, and RESYNC among the host updates
  bool mirror = kVariant == Variant::D;
  if (mirror) {
    options.mirror_run = true;
    options.record_ready_percent = 50 + pick(0, 50);
    options.backlog = pick(0, 2) == 0 ? 20 : kMirrorBacklog;
  }
  Bench bench(controller, options);

  // a few volumes, small segment spaces so that paths share nodes, and now and then a
  // wide spread that runs the free lists down
  unsigned volumes = 8;
  bool wide = seed % 4 == 1;
  if (kVariant == Variant::D) {
    for (unsigned v = 0; v < volumes; v++)
      if (pick(0, 9) < 8) bench.owner(v, controller);
  }
  if (mirror)
    for (unsigned v = volumes; v < 2 * volumes; v++) bench.owner(v, controller ^ 1);
  // a wide run is long and mostly SET, so the lists run dry and reclaim is forced
  if (wide) count *= 10;
  uint8_t tag = 0;
  auto make = [&](const Model& model, unsigned base) {
    Request r;
    r.tag = tag++;
    r.vol = uint16_t(base + pick(0, volumes - 1));
    unsigned roll = pick(0, 99);
    if (wide) roll = roll < 3 ? 0 : roll < 97 ? 30 : roll == 97 ? 90 : 99;
    if (roll < 8) {
      r.op = Op::CREATE;
      r.depth = uint8_t(pick(1, 4));
    } else if (roll < 60) {
      r.op = Op::SET;
      r.mask = uint32_t(1u << pick(0, 31)) | (pick(0, 3) == 0 ? 0xff00u : 0u);
      r.slot = pick(0, 0xffffff);
      r.flags = uint8_t(pick(0, 15));
    } else if (roll < 80) {
      r.op = Op::CLEAR;
      r.mask = pick(0, 3) == 0 ? 0xffffffffu : uint32_t(1u << pick(0, 31));
    } else if (roll < 88) {
      r.op = Op::CLONE;
      r.vol2 = uint16_t(base + pick(0, volumes - 1));
    } else if (roll < 95) {
      r.op = Op::DROP;
    } else {
      r.op = Op::DRAIN;
      r.vol = 0;
    }
    if (mirror && pick(0, 99) < 6) {
      r.op = Op::RESYNC;
      r.mode = uint8_t(pick(0, 2));
      r.count = uint8_t(pick(1, 16));
      r.vol2 = uint16_t(base + pick(0, volumes - 1));
    }
    if (wide && (r.op == Op::SET || r.op == Op::CLEAR) && !model.volume(r.vol).valid) r.op = Op::CREATE;
    if (wide && r.op == Op::CREATE) r.depth = uint8_t(pick(3, 4));
    if (r.op == Op::SET || r.op == Op::CLEAR || r.op == Op::RESYNC) {
      unsigned shape = pick(0, 3);
      VolumeRow row = model.volume(r.vol);
      if (wide && row.valid) r.seg = pick(0, (1u << (7 * row.depth)) - 1);
      else if (wide) r.seg = pick(0, (1u << 28) - 1);
      else if (shape == 0) r.seg = pick(0, 15);
      else if (shape == 1) r.seg = pick(0, 3) << 7 | pick(0, 3);
      else if (shape == 2) r.seg = pick(0, 3) << 14 | pick(0, 7);
      else r.seg = pick(0, 3) << 21 | pick(0, 3) << 7;
    }
    return r;
  };
  for (unsigned i = 0; i < count; i++) {
    bool from_partner = mirror && pick(0, 99) < 35;
    if (mirror && pick(0, 99) == 0) {
      // a RESYNC right behind updates of the segments it reads, none of them answered yet
      Request base = make(from_partner ? bench.partner() : bench.model(), from_partner ? volumes : 0);
      for (unsigned k = 0; k < 16; k++) {
        Request r = base;
        r.tag = tag++;
        r.op = pick(0, 2) ? Op::SET : Op::CLEAR;
        r.seg = base.seg + k;
        r.mask = uint32_t(1u << pick(0, 31));
        r.slot = pick(0, 0xffffff);
        r.flags = uint8_t(pick(0, 15));
        if (from_partner) bench.partner_update(r);
        else bench.update(r);
      }
      base.op = Op::RESYNC;
      base.mode = 0;
      base.count = 16;
      base.tag = tag++;
      if (from_partner) bench.partner_update(base);
      else bench.update(base);
    } else if (from_partner) {
      bench.partner_update(make(bench.partner(), volumes));
    } else {
      bench.update(make(bench.model(), 0));
    }
    if (pick(0, 99) < 3) bench.wait();
    if (mirror && pick(0, 99) < 2) bench.mirror_marks(2 * volumes);
    if (mirror && pick(0, 199) == 0) bench.stall_acknowledges();
    if (injections && pick(0, 999) < 8) {
      // A single or double flip in a word of an allocated node. Half of them go to one of
      // the first two nodes of a reclaim queue, which the engine may hold staged and checked
      // already, so that a flip in an entry no step reads is wiped when the node is freed.
      unsigned node = pick(1, 8191);
      std::vector<uint16_t> queue = bench.model().reclaim_queue(kVariant == Variant::D ? pick(0, 1) : 0);
      bool queued = !queue.empty() && pick(0, 1);
      if (queued) node = queue[pick(0, queue.size() > 1 ? 1 : 0)];
      unsigned entry = pick(0, 127) & (pick(0, 1) ? 0x7f : 0x0f);
      if (node != 0 && bench.model().node_allocated(node)) {
        unsigned half = pick(0, 1);
        uint64_t mask = uint64_t(1) << pick(0, 35);
        if (pick(0, 1)) mask |= uint64_t(1) << ((pick(0, 34) + 1 + __builtin_ctzll(mask)) % 36);
        bench.inject(node & 1, ((node >> 1) << 8) | (entry << 1) | half, mask);
      }
    }
    if (bench.errors().size() > 20) break;
  }
  bench.compare("end");
  for (const std::string& e : bench.errors()) std::printf("  %s\n", e.c_str());
  summary = std::to_string(bench.updates()) + " updates, " + std::to_string(bench.cycles()) + " cycles, ready " +
            std::to_string(options.ready_percent) + "%, latency up to " + std::to_string(options.latency_max) +
            (options.holds ? ", holds" : "") + (injections ? ", injections" : "") + (wide ? ", wide" : "") +
            (options.scrubs ? ", scrubs" : "") +
            (mirror ? ", backlog " + std::to_string(options.backlog) + ", rec_out ready " +
                          std::to_string(options.record_ready_percent) + "%" : "") +
            "; " + bench.counters() + ";" + bench.outcomes() + bench.mirror_summary();
  return !bench.failed();
}

// ------------------------------------------------------------------------------------------
// The update mix of the specification's budgets on one depth-4 volume. A sequential writer
// SETs 16 segments of each leaf, eight apart so that every group of the leaf is marked,
// and a destager eight leaves behind clears them with a full mask, so that one SET in 16
// allocates a leaf and one CLEAR in 16 frees one. Every period of 4,096 SETs and CLEARs
// starts with a CLONE of the live volume onto one of two snapshot volumes and a DROP of
// the other, the snapshot of the period before.

class Mix {
 public:
  static constexpr unsigned kPeriod = 4096;
  static constexpr unsigned kLag = 8;

  Mix(unsigned live, unsigned first_snapshot) : live_(live), snapshot_(first_snapshot) {}

  Request create() const {
    Request r;
    r.op = Op::CREATE;
    r.vol = uint16_t(live_);
    r.depth = 4;
    return r;
  }

  // the writer runs ahead until the destager has its lag
  Request fill() { return set(writes_++); }

  // a period starts with the CLONE and the DROP
  Request next() {
    unsigned position = count_;
    count_ = (count_ + 1) % (kPeriod + 2);
    Request r;
    r.vol = uint16_t(live_);
    if (position == 0) {
      r.op = Op::CLONE;
      r.vol2 = uint16_t(snapshot_ + clones_ % 2);
      clones_++;
      return r;
    }
    if (position == 1) {
      r.op = Op::DROP;
      r.vol = uint16_t(snapshot_ + clones_ % 2);
      return r;
    }
    if (position % 2 == 0) return set(writes_++);
    r.op = Op::CLEAR;
    r.seg = segment(clears_++);
    r.mask = 0xffffffffu;
    return r;
  }

 private:
  static uint32_t segment(unsigned step) { return (step / 16 % 128) << 7 | (step % 16) * 8; }

  Request set(unsigned step) const {
    Request r;
    r.op = Op::SET;
    r.vol = uint16_t(live_);
    r.seg = segment(step);
    r.mask = 1u << (step % 32) | 0x10000u;
    r.slot = step & 0xffffff;
    r.flags = uint8_t(step % 16);
    return r;
  }

  unsigned live_, snapshot_;
  unsigned writes_ = 0, clears_ = 0, count_ = 0, clones_ = 0;
};

// fixed SRAM latency, no back-pressure
Options steady_options() {
  Options options;
  options.ready_percent = 100;
  options.latency_min = 24;
  options.latency_max = 24;
  options.write_extra = 1;
  return options;
}

// ------------------------------------------------------------------------------------------
// Loop throughput with a fixed SRAM latency and no back-pressure

bool run_perf(std::string& summary) {
  Bench bench(0, steady_options());
  std::ostringstream text;
  uint8_t tag = 0;
  auto make = [&](Op op, unsigned vol, uint32_t seg) {
    Request r;
    r.op = op;
    r.tag = tag++;
    r.vol = uint16_t(vol);
    r.seg = seg;
    r.mask = 1;
    r.slot = seg & 0xffffff;
    r.depth = 4;
    return r;
  };
  auto measure = [&](const char* name, unsigned count, const std::function<Request(unsigned)>& build) {
    bench.wait();
    uint64_t start = bench.cycles();
    for (unsigned i = 0; i < count; i++) bench.update(build(i));
    bench.wait();
    double per = double(bench.cycles() - start - 64) / count;
    text << "\n  " << name << ": " << per << " cycles per update";
  };
  auto measure_records = [&](const char* name, unsigned count, const std::function<void(unsigned)>& send) {
    bench.wait();
    uint64_t start = bench.cycles();
    for (unsigned i = 0; i < count; i++) send(i);
    bench.wait();
    double per = double(bench.cycles() - start - 64) / count;
    text << "\n  " << name << ": " << per << " cycles per commit";
  };
  auto with_tag = [&](Request r) {
    r.tag = tag++;
    return r;
  };

  bench.update(make(Op::CREATE, 0, 0));
  measure("SET, new leaf under an existing depth-4 path", 200,
          [&](unsigned i) { return make(Op::SET, 0, i << 7); });
  measure("SET, existing leaf, new entry", 200, [&](unsigned i) { return make(Op::SET, 0, (i % 200) << 7 | 1); });
  measure("SET, existing entry", 200, [&](unsigned i) { return make(Op::SET, 0, (i % 200) << 7); });
  measure("CLEAR, entry stays", 200, [&](unsigned i) { return make(Op::CLEAR, 0, (i % 200) << 7 | 1); });
  measure("CLEAR, leaf freed", 200, [&](unsigned i) { return make(Op::CLEAR, 0, i << 7); });
  measure("SET after CLONE, depth-4 path copy", 20, [&](unsigned i) {
    Request r = make(i % 2 ? Op::SET : Op::CLONE, 0, 0);
    if (i % 2 == 0) {
      r.vol2 = uint16_t(1 + i / 2);
    }
    return r;
  });
  // four full leaves under one top node, dropped, then one DRAIN of 512 steps
  Request create = make(Op::CREATE, 9, 0);
  create.depth = 2;
  bench.update(create);
  for (unsigned i = 0; i < 512; i++) bench.update(make(Op::SET, 9, (i / 128) << 7 | (i % 128)));
  bench.update(make(Op::DROP, 9, 0));
  measure("DRAIN of 512 reclaim steps (whole update)", 1, [&](unsigned) { return make(Op::DRAIN, 0, 0); });
  // the same again, taken back by the trickle of 200 SETs of existing entries
  for (unsigned i = 0; i < 200; i++) bench.update(make(Op::SET, 0, i << 7));
  Request again = make(Op::CREATE, 9, 0);
  again.depth = 2;
  bench.update(again);
  for (unsigned i = 0; i < 512; i++) bench.update(make(Op::SET, 9, (i / 128) << 7 | (i % 128)));
  bench.update(make(Op::DROP, 9, 0));
  measure("SET, existing entry, two trickle steps each", 200, [&](unsigned i) { return make(Op::SET, 0, i << 7); });
  // The mix, a whole period of it with the CLONE and DROP that start the period, after a
  // warm-up period that leaves a snapshot to drop. In D also as partner records, and both
  // together, which is the load of two hosts at the same rate.
  Mix host(20, 21);
  bench.update(with_tag(host.create()));
  for (unsigned i = 0; i < 16 * Mix::kLag; i++) bench.update(with_tag(host.fill()));
  for (unsigned i = 0; i < Mix::kPeriod + 2; i++) bench.update(with_tag(host.next()));
  measure("mix of SET and CLEAR with a CLONE and a DROP, depth 4", Mix::kPeriod + 2,
          [&](unsigned) { return with_tag(host.next()); });
  if (kVariant == Variant::D) {
    Mix partner(40, 41);
    for (unsigned v = 40; v < 43; v++) bench.owner(v, 1);
    bench.partner_update(with_tag(partner.create()), false);
    for (unsigned i = 0; i < 16 * Mix::kLag; i++) bench.partner_update(with_tag(partner.fill()), false);
    for (unsigned i = 0; i < Mix::kPeriod + 2; i++) bench.partner_update(with_tag(partner.next()), false);
    measure_records("the mix as partner records", Mix::kPeriod + 2,
                    [&](unsigned) { bench.partner_update(with_tag(partner.next()), false); });
    measure_records("the mix from both hosts, per commit", 2 * (Mix::kPeriod + 2), [&](unsigned i) {
      if (i % 2) bench.partner_update(with_tag(partner.next()), false);
      else bench.update(with_tag(host.next()));
    });
  }
  if (kVariant == Variant::D) {
    // every segment walks four levels, and the first two of each sixteen are mapped
    measure("RESYNC mode 0 of 16 segments, depth 4 (whole update)", 20, [&](unsigned i) {
      Request r = make(Op::RESYNC, 0, i << 7);
      r.count = 16;
      return r;
    });
  }
  bench.compare("perf");
  for (const std::string& e : bench.errors()) std::printf("  %s\n", e.c_str());
  summary = text.str();
  return !bench.failed();
}

// ------------------------------------------------------------------------------------------
// A commit's rewrite reaches the walks in the cycle its update leaves the head, so the
// walk right behind the head is then the one two behind the commit. SETs alternate between
// two entries of one leaf of a depth-4 volume, so that every walk has read its entry before
// the update two ahead rewrites it. That walk must read the entry again behind the head,
// or the loop finds it stale and re-walks it there. Repeats of one segment are the
// exception. The head's commit hands its path to the update behind it directly, so a read
// there would only hold the loop. Host updates, and in D partner records, with a fixed
// SRAM latency and no back-pressure.

bool run_restart_behind_head(std::string& summary) {
  Bench bench(0, steady_options());
  constexpr unsigned kCount = 128;
  constexpr unsigned kPartnerVolume = 8;
  constexpr uint32_t kLeaf = 5 << 14 | 3 << 7;
  // Fresh walks take 24 cycles an update, and a head re-walked in the loop more than twice
  // that, so a few re-walks and 6 cycles of margin are allowed. A repeat of one segment
  // takes 25.1 cycles when the forward serves it and 33.3 when the loop also waits for a
  // read behind the head, and the bound of 28 lies between.
  constexpr unsigned kMostRewalks = kCount / 32;
  constexpr double kMostCycles = 30;
  constexpr double kMostRepeatCycles = 28;
  if (kVariant == Variant::D) bench.owner(kPartnerVolume, 1);
  uint8_t tag = 0;
  auto make = [&](Op op, unsigned vol, uint32_t seg, uint32_t mask, unsigned i) {
    Request r;
    r.op = op;
    r.tag = tag++;
    r.vol = uint16_t(vol);
    r.seg = seg;
    r.mask = mask;
    r.slot = i;
    r.depth = 4;
    return r;
  };
  std::ostringstream text;
  auto measure = [&](const std::string& name, double most_cycles, const std::function<void(unsigned)>& send) {
    bench.wait();
    uint32_t before = bench.audit(false, 0x1034);
    uint32_t forwarded = bench.audit(false, 0x1035);
    uint64_t start = bench.cycles();
    for (unsigned i = 0; i < kCount; i++) send(i);
    bench.wait();
    double per = double(bench.cycles() - start - 64) / kCount;
    uint32_t rewalks = bench.audit(false, 0x1034) - before;
    uint32_t forwards = bench.audit(false, 0x1035) - forwarded;
    std::ostringstream result;
    result << name << " " << per << " cycles, " << rewalks << " re-walks, " << forwards << " forwarded";
    if (rewalks > kMostRewalks || per > most_cycles)
      bench.error(result.str() + " for " + std::to_string(kCount) + " updates");
    text << (text.tellp() > 0 ? "; " : "") << result.str();
  };

  // Four entries of one leaf, with bit 0 set for good. Every commit below rewrites its
  // entry, since a SET always writes a new slot number and a CLEAR takes back the bit that
  // the SET before it added.
  auto run = [&](const std::string& name, const std::function<void(const Request&)>& send) {
    unsigned vol = name == "host" ? 0 : kPartnerVolume;
    send(make(Op::CREATE, vol, 0, 0, 0));
    for (unsigned i = 0; i < 4; i++) send(make(Op::SET, vol, kLeaf | i * 8, 1, i));

    measure(name + " alternating", kMostCycles,
            [&](unsigned i) { send(make(Op::SET, vol, kLeaf | (i % 2) * 8, 1u << (i / 2 % 32), i)); });
    measure(name + " repeated SET", kMostRepeatCycles,
            [&](unsigned i) { send(make(Op::SET, vol, kLeaf | 16, 1u << (i % 31 + 1), i)); });
    measure(name + " SET and CLEAR", kMostRepeatCycles, [&](unsigned i) {
      send(make(i % 2 ? Op::CLEAR : Op::SET, vol, kLeaf | 24, 1u << (i / 2 % 31 + 1), i));
    });
  };

  run("host", [&](const Request& r) { bench.update(r); });
  if (kVariant == Variant::D) run("partner", [&](const Request& r) { bench.partner_update(r, false); });
  bench.compare("restart behind head");
  for (const std::string& e : bench.errors()) std::printf("  %s\n", e.c_str());
  summary = text.str();
  return !bench.failed();
}

// ------------------------------------------------------------------------------------------
// D: partner records must be applied as fast as the owner commits the same updates, or the
// backlog grows under a steady load and every held answer waits behind it. SETs of existing
// entries in depth-4 volumes, with a fixed SRAM latency and no back-pressure, first as host
// updates and then as partner records.

bool run_record_rate(std::string& summary) {
  Bench bench(0, steady_options());
  constexpr unsigned kCount = 128;
  constexpr unsigned kPartnerVolume = 8;
  bench.owner(kPartnerVolume, 1);
  uint8_t tag = 0;
  auto make = [&](Op op, unsigned vol, uint32_t seg) {
    Request r;
    r.op = op;
    r.tag = tag++;
    r.vol = uint16_t(vol);
    r.seg = seg;
    r.mask = 1u << (tag % 32);
    r.slot = seg & 0xffffff;
    r.depth = 4;
    return r;
  };
  bench.update(make(Op::CREATE, 0, 0));
  bench.partner_update(make(Op::CREATE, kPartnerVolume, 0), false);
  for (unsigned i = 0; i < kCount; i++) {
    bench.update(make(Op::SET, 0, i << 7));
    bench.partner_update(make(Op::SET, kPartnerVolume, i << 7), false);
  }
  bench.wait();

  uint64_t start = bench.cycles();
  for (unsigned i = 0; i < kCount; i++) bench.update(make(Op::SET, 0, i << 7));
  bench.wait();
  double host = double(bench.cycles() - start - 64) / kCount;

  start = bench.cycles();
  for (unsigned i = 0; i < kCount; i++) bench.partner_update(make(Op::SET, kPartnerVolume, i << 7), false);
  bench.wait();
  double record = double(bench.cycles() - start - 64) / kCount;

  if (record > host * 1.1)
    bench.error("partner records take " + std::to_string(record) + " cycles each, host updates " +
                std::to_string(host));
  bench.compare("record rate");
  for (const std::string& e : bench.errors()) std::printf("  %s\n", e.c_str());
  std::ostringstream text;
  text << host << " cycles per host SET, " << record << " per partner SET record";
  summary = text.str();
  return !bench.failed();
}

// D: a partner's CLONE record gives the destination the record's owner, here a volume that
// this controller owned until then, so a host update of it must then answer NOT_OWNER.
// A CLONE refused with CONFLICT leaves the owner as it was.

bool run_clone_owner(std::string& summary) {
  Options options;
  Bench bench(0, options);
  bench.owner(8, 1);
  bench.partner().set_owner(9, 1);
  bench.partner().set_owner(10, 1);
  uint8_t tag = 0;
  auto make = [&](Op op, unsigned vol) {
    Request r;
    r.op = op;
    r.tag = tag++;
    r.vol = uint16_t(vol);
    r.depth = 2;
    r.seg = 300;
    r.mask = 0x5;
    return r;
  };
  bench.partner_update(make(Op::CREATE, 8), false);
  bench.partner_update(make(Op::SET, 8), false);
  Request clone = make(Op::CLONE, 8);
  clone.vol2 = 9;
  bench.partner_update(clone, false);
  bench.update(make(Op::CREATE, 10));
  clone.tag = tag++;
  clone.vol2 = 10;
  bench.partner_update(clone, false);
  bench.wait();
  if (bench.model().volume(9).owner != 1 || bench.model().volume(10).owner != 0)
    bench.error("model owners after the CLONE records are " + std::to_string(bench.model().volume(9).owner) +
                " and " + std::to_string(bench.model().volume(10).owner));
  bench.update(make(Op::SET, 9));
  bench.compare("clone owner");
  if (!bench.expect(tag - 1, Status::NOT_OWNER, false, 0)) bench.error("host SET of the clone was not refused");
  for (const std::string& e : bench.errors()) std::printf("  %s\n", e.c_str());
  summary = std::to_string(bench.updates()) + " updates; " + bench.counters() + ";" + bench.outcomes();
  return !bench.failed();
}

// An update older than START_LIMIT when the loop takes it is answered BUSY with bit 0
// of the map set and never runs, in S and D alike. The core time is held still while
// each group runs, and the stamps cover the limit itself, its wrap and a limit of 0.
bool run_start_limit(std::string& summary) {
  Options options;
  Bench bench(0, options);
  uint8_t tag = 0;
  auto make = [&](Op op, uint32_t seg) {
    Request r;
    r.op = op;
    r.tag = tag++;
    r.vol = op == Op::DRAIN ? 0 : 3;
    r.depth = 2;
    r.seg = seg;
    r.mask = 1u << (seg & 31);
    r.slot = seg;
    return r;
  };
  bench.update(make(Op::CREATE, 0));
  bench.wait();

  bench.set_time(1000, 30);
  bench.refused_update(make(Op::SET, 1), 1000 - 31);
  bench.update(make(Op::SET, 2), 1000 - 30);
  bench.refused_update(make(Op::CLEAR, 2), 1000 - 200);
  bench.update(make(Op::SET, 3), 1000);
  bench.refused_update(make(Op::DRAIN, 0), 0);
  bench.wait();

  bench.set_time(10, 30);
  bench.update(make(Op::SET, 4), uint16_t(10 - 20));
  bench.refused_update(make(Op::SET, 5), uint16_t(10 - 40));
  bench.refused_update(make(Op::DROP, 0), uint16_t(10 - 31));
  bench.wait();

  bench.set_time(500, 0);
  bench.update(make(Op::SET, 6), 500);
  bench.refused_update(make(Op::SET, 7), 499);
  bench.wait();
  bench.set_time(0, 30);
  bench.compare("start limit");
  for (const std::string& e : bench.errors()) std::printf("  %s\n", e.c_str());
  summary = std::to_string(bench.updates()) + " updates run, " + std::to_string(bench.refusals()) + " refused";
  return !bench.failed();
}

// D: with the acknowledges stopped, one update's record leaves less room than the 16
// slots an update needs, so host updates wait in the queue for record room. Those
// already past the start limit must still be taken and refused within a few hundred
// cycles, not when the acknowledges resume.
bool run_late_queue(std::string& summary) {
  Options options;
  options.ready_percent = 100;
  options.backlog = 16;
  Bench bench(0, options);
  uint8_t tag = 0;
  auto make = [&](Op op, uint32_t seg) {
    Request r;
    r.op = op;
    r.tag = tag++;
    r.vol = 3;
    r.depth = 2;
    r.seg = seg;
    r.mask = 1u << (seg & 31);
    r.slot = seg;
    return r;
  };
  bench.update(make(Op::CREATE, 0));
  bench.wait();

  bench.set_time(1000, 20);
  bench.stall_acknowledges();
  bench.update(make(Op::SET, 1), 1000);
  uint8_t first_late = tag;
  for (uint32_t seg = 17; seg <= 24; seg++) bench.refused_update(make(Op::SET, seg), 1000 - 100);
  uint8_t end_late = tag;
  uint64_t start = bench.cycles();
  bench.wait();
  uint64_t slowest = 0;
  for (unsigned t = first_late; t != end_late; t++) slowest = std::max(slowest, bench.answered_at(t) - start);
  if (slowest > 2000)
    bench.error("a late update waiting for record room was answered after " + std::to_string(slowest) + " cycles");
  bench.set_time(0, 30);
  bench.compare("late queue");
  for (const std::string& e : bench.errors()) std::printf("  %s\n", e.c_str());
  summary = std::to_string(bench.refusals()) + " refused while the backlog was full, the last after " +
            std::to_string(slowest) + " cycles";
  return !bench.failed();
}

// D: START_LIMIT moves between the take of an update and its start in the loop. An
// update taken with its slot reserved and late only under the lowered limit is refused
// and gives its slot back, so the next update still finds the 16 slots of the backlog.
// With the acknowledges stopped, an update that waits for room and is late under a limit
// of 0 is taken without a reservation, and must be refused after the limit is raised,
// not run unmirrored and answered MIRROR_DOWN.
bool run_limit_change(std::string& summary) {
  Options options;
  options.ready_percent = 100;
  options.backlog = 16;
  Bench bench(0, options);
  uint8_t tag = 0;
  auto make = [&](Op op, uint32_t seg) {
    Request r;
    r.op = op;
    r.tag = tag++;
    r.vol = 3;
    r.depth = 2;
    r.seg = seg;
    r.mask = 1u << (seg & 31);
    r.slot = seg;
    return r;
  };
  bench.update(make(Op::CREATE, 0));
  bench.wait();

  // lowered after a reserved take
  bench.set_time(1000, 20);
  bench.limit_at_take(tag, 0);
  bench.refused_update(make(Op::SET, 1), 1000 - 5);
  bench.wait();
  bench.set_time(1000, 20);
  bench.update(make(Op::SET, 2), 1000);
  bench.wait();

  // raised after a late take without a reservation
  bench.set_time(1000, 0);
  bench.stall_acknowledges();
  bench.update(make(Op::SET, 3), 1000);
  bench.limit_at_take(tag, 20);
  bench.refused_update(make(Op::SET, 4), 1000 - 5);
  bench.update(make(Op::SET, 5), 1000 - 5);
  bench.wait();
  bench.set_time(0, 30);
  bench.compare("limit change");
  for (const std::string& e : bench.errors()) std::printf("  %s\n", e.c_str());
  summary = std::to_string(bench.updates()) + " updates run, " + std::to_string(bench.refusals()) + " refused" +
            bench.mirror_summary();
  return !bench.failed();
}

// D: RESYNC mode 2 rebuilds a clone from the partner's copy of its source. With the source
// in sync the clone's flag is left alone. With the source marked again after its own
// rebuild, mode 2 marks the clone and clears its resynced bit, so VOLUME_SYNC leaves it set.

bool run_clone_source(std::string& summary) {
  Options options;
  Bench bench(0, options);
  uint8_t tag = 0;
  auto make = [&](Op op, unsigned vol, unsigned vol2, unsigned mode) {
    Request r;
    r.op = op;
    r.tag = tag++;
    r.vol = uint16_t(vol);
    r.vol2 = uint16_t(vol2);
    r.mode = uint8_t(mode);
    r.depth = 2;
    r.seg = 300;
    r.mask = 0x5;
    return r;
  };
  bench.update(make(Op::CREATE, 0, 0, 0));
  bench.update(make(Op::SET, 0, 0, 0));
  bench.update(make(Op::CLONE, 0, 1, 0));
  bench.update(make(Op::RESYNC, 1, 0, 2));
  bench.wait();
  bench.check_flags(2);
  if (bench.out_of_sync(1)) bench.error("mode 2 from a source in sync marked the clone");

  // a partner restart marks both, and the source is rebuilt and cleared first
  bench.mark_volume(0);
  bench.mark_volume(1);
  bench.update(make(Op::RESYNC, 0, 0, 1));
  bench.update(make(Op::RESYNC, 0, 0, 0));
  bench.volume_sync(0);
  bench.update(make(Op::RESYNC, 1, 0, 1));
  bench.wait();
  bench.check_flags(2);

  // the source goes out of sync again before the clone's mode 2
  bench.mark_volume(0);
  bench.update(make(Op::RESYNC, 1, 0, 2));
  bench.volume_sync(1);
  bench.check_flags(2);
  if (!bench.out_of_sync(1)) bench.error("mode 2 from a source out of sync left the clone in sync");
  bench.compare("clone source");
  for (const std::string& e : bench.errors()) std::printf("  %s\n", e.c_str());
  summary = std::to_string(bench.updates()) + " updates; " + bench.counters() + ";" + bench.outcomes() +
            bench.mirror_summary();
  return !bench.failed();
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::vector<std::string> streams;
  unsigned random_runs = 0, random_length = 400;
  uint64_t first_seed = 1;
  bool perf = false;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a == "--perf") perf = true;
    else if (a == "--random" && i + 1 < argc) random_runs = unsigned(std::stoul(argv[++i]));
    else if (a == "--length" && i + 1 < argc) random_length = unsigned(std::stoul(argv[++i]));
    else if (a == "--seed" && i + 1 < argc) first_seed = std::stoull(argv[++i]);
    else if (!a.empty() && a[0] == '+') continue;
    else streams.push_back(a);
  }

  unsigned passed = 0, failed = 0;
  for (const std::string& path : streams) {
    std::string summary;
    Options options;
    options.record_ready_percent = 70;
    int result = run_stream(path, options, summary);
    std::printf("%s %s: %s\n", result > 0 ? "PASS" : result == 0 ? "FAIL" : "SKIP", path.c_str(), summary.c_str());
    std::fflush(stdout);
    if (result > 0) passed++;
    if (result == 0) failed++;
  }
  for (unsigned r = 0; r < random_runs; r++) {
    std::string summary;
    uint64_t seed = first_seed + r;
    bool ok = run_random(seed, random_length, summary);
    std::printf("%s random seed %" PRIu64 ": %s\n", ok ? "PASS" : "FAIL", seed, summary.c_str());
    std::fflush(stdout);
    (ok ? passed : failed)++;
  }
  if (random_runs > 0 || !streams.empty()) {
    std::string summary;
    bool ok = run_start_limit(summary);
    std::printf("%s start limit: %s\n", ok ? "PASS" : "FAIL", summary.c_str());
    std::fflush(stdout);
    (ok ? passed : failed)++;
    ok = run_restart_behind_head(summary);
    std::printf("%s restart behind head: %s\n", ok ? "PASS" : "FAIL", summary.c_str());
    std::fflush(stdout);
    (ok ? passed : failed)++;
  }
  if (kVariant == Variant::D && (random_runs > 0 || !streams.empty())) {
    std::string summary;
    bool ok = run_record_rate(summary);
    std::printf("%s record rate: %s\n", ok ? "PASS" : "FAIL", summary.c_str());
    std::fflush(stdout);
    (ok ? passed : failed)++;
    ok = run_clone_owner(summary);
    std::printf("%s clone owner: %s\n", ok ? "PASS" : "FAIL", summary.c_str());
    std::fflush(stdout);
    (ok ? passed : failed)++;
    ok = run_clone_source(summary);
    std::printf("%s clone source: %s\n", ok ? "PASS" : "FAIL", summary.c_str());
    std::fflush(stdout);
    (ok ? passed : failed)++;
    ok = run_late_queue(summary);
    std::printf("%s late queue: %s\n", ok ? "PASS" : "FAIL", summary.c_str());
    std::fflush(stdout);
    (ok ? passed : failed)++;
    ok = run_limit_change(summary);
    std::printf("%s limit change: %s\n", ok ? "PASS" : "FAIL", summary.c_str());
    std::fflush(stdout);
    (ok ? passed : failed)++;
  }
  if (perf) {
    std::string summary;
    bool ok = run_perf(summary);
    std::printf("%s throughput:%s\n", ok ? "PASS" : "FAIL", summary.c_str());
    (ok ? passed : failed)++;
  }
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
