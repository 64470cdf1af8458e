// Stream driver, scoreboard and audits of the top-level testbench
#include "link_endpoint.h"
#include "stream.h"
#include "wcd_model.h"

#include "svdpi.h"
#include "verilated.h"

#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace tb {
namespace {

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000 * kNs;
constexpr uint32_t kBankWords = 1u << 20;
constexpr uint32_t kBankEntries = 1u << 19;
constexpr uint64_t kWordMask = (uint64_t(1) << 36) - 1;
constexpr double kPi = 3.14159265358979323846;
constexpr size_t kRecordWords = 6;
constexpr unsigned kSettleUs = 10;             // quiet time that ends a mirror disturbance
constexpr unsigned kSafeTimeoutUs = 20;        // a lower MIRROR_TIMEOUT can time out on a healthy link
constexpr unsigned kResponseLimitUs = 75;      // a held response this old since decode starts down mode
constexpr unsigned kServiceUs = 100;           // service after relock

// actions for the SystemVerilog control loop
enum Action : int {
  kIdle = 0, kSpiWrite = 1, kSpiRead = 2, kRstN = 3, kCtrlId = 4, kFinish = 5, kHold = 6, kPllUnlock = 7,
  kSpiWriteForked = 8
};

// register numbers
constexpr uint32_t kRegId = 0x0000;
constexpr uint32_t kRegStatus = 0x0001;
constexpr uint32_t kRegControllerId = 0x0002;
constexpr uint32_t kRegSoftReset = 0x0003;
constexpr uint32_t kRegMirrorTimeout = 0x0004;
constexpr uint32_t kRegIrqMask = 0x0005;
constexpr uint32_t kRegIrqStatus = 0x0006;
constexpr uint32_t kRegCoreBusy = 0x0007;
constexpr uint32_t kRegSramPhase = 0x0008;
constexpr uint32_t kRegLink = 0x0010;
constexpr uint32_t kRegMirrorLink = 0x0018;
constexpr uint32_t kRegSram = 0x0020;
constexpr uint32_t kRegStartLimit = 0x1050;
constexpr uint32_t kRegErrorLog = 0x1100;
constexpr uint32_t kRegFreeCount = 0x1200;
constexpr uint32_t kRegReclaimCount = 0x1210;
constexpr uint32_t kRegQuarantine = 0x1220;
constexpr uint32_t kRegInjectAddr = 0x1230;
constexpr uint32_t kRegInjectMask = 0x1231;
constexpr uint32_t kRegInjectMaskHi = 0x1232;
constexpr uint32_t kRegInjectGo = 0x1233;
constexpr uint32_t kRegVolume = 0x2000;
constexpr uint32_t kRegVolumeOwner = 0x2100;
constexpr uint32_t kRegVolumeSync = 0x2200;
constexpr uint32_t kRegNode = 0x4000;
constexpr uint32_t kCoreBusy = 0xDEAD0000u;
constexpr uint32_t kRegMirrorCore = 0x1040;

// Domains that the bench can hold in reset, as bits of the hold action
enum Hold : unsigned { kHoldCore = 1, kHoldSramA = 2, kHoldSramB = 4, kHoldHost = 8, kHoldMirror = 16 };

// SOFT_RESET bits. Bits 5 (host transmit) and 7 (register domain) are our
// assignment, because the register map names no bit for those two domains.
constexpr uint32_t kResetCore = 1u << 0;
constexpr uint32_t kResetSramA = 1u << 1;
constexpr uint32_t kResetSramB = 1u << 2;
constexpr uint32_t kResetHostRx = 1u << 3;
constexpr uint32_t kResetMirrorRx = 1u << 4;
constexpr uint32_t kResetHostTx = 1u << 5;
constexpr uint32_t kResetMirrorTx = 1u << 6;
constexpr uint32_t kResetReg = 1u << 7;

std::string hex(uint64_t value, int digits) {
  char text[32];
  std::snprintf(text, sizeof text, "%0*" PRIx64, digits, value);
  return std::string("0x") + text;
}

std::string words_text(const std::vector<uint32_t>& words) {
  std::string text;
  for (uint32_t word : words) text += (text.empty() ? "" : " ") + hex(word, 8);
  return text;
}

std::string plusarg(const char* name, const std::string& fallback) {
  std::string key = std::string("+") + name + "=";
  const std::string& found = Verilated::threadContextp()->commandArgsPlusMatch(key.c_str() + 1);
  if (found.empty()) return fallback;
  return found.substr(key.size());
}

uint64_t plusarg_number(const char* name, uint64_t fallback) {
  std::string text = plusarg(name, "");
  if (text.empty()) return fallback;
  return std::stoull(text, nullptr, 0);
}

wcd::Response decode_response(const std::vector<uint32_t>& words) {
  wcd::Response response;
  if (words.empty()) return response;
  response.op = wcd::Op(words[0] >> 28);
  response.tag = uint8_t(words[0] >> 20);
  response.status = wcd::Status((words[0] >> 16) & 0xf);
  response.map = uint16_t(words[0]);
  if (words.size() >= 3) response.data = (uint64_t(words[1]) << 32) | words[2];
  else if (words.size() == 2) response.data = words[1];
  return response;
}

struct Step {
  enum Kind { SPI_WRITE, SPI_READ, RST_N, CTRL_ID, HOLD, PLL_UNLOCK, WAIT_UNTIL, CALL, DELAY } kind = CALL;
  uint32_t addr = 0;
  uint32_t data = 0;
  std::function<void(uint32_t, uint32_t)> on_read;
  std::function<bool()> until;
  std::function<void()> call;
  uint64_t duration = 0;
  std::string what;
  bool forked = false;      // SPI_WRITE: the stream goes on while the transfer runs
  bool running = false;
  uint64_t started = 0;
};

struct Expectation {
  unsigned line;
  wcd::Status status;
  bool has_data;
  uint64_t data;
};

struct Sent {
  unsigned line = 0;
  unsigned wire_tag = 0;
  std::vector<uint32_t> words;
  bool decoded = false;
  bool lookup = false;
  wcd::Request request;
  wcd::Response expected;
  uint64_t index = 0;       // updates: state index after this one
  uint64_t first = 0;       // lookups: oldest state it may see
  uint64_t sent_ps = 0;
  uint64_t last_in_ps = 0;     // rate report: last request beat, first response beat, response
  uint64_t first_out_ps = 0;
  uint64_t answered_ps = 0;
  size_t response_words = 0;
  bool hit = false;
  bool orphan = false;
  bool answered = false;
  bool mirrorable = false;   // D update that the mirror may hold or answer MIRROR_DOWN
  bool down = false;         // answered MIRROR_DOWN during a disturbance
  bool refused = false;      // answered BUSY with the refusal flag, so it never happened
  unsigned ranges_ahead = 0; // ranges: earlier ranges still unanswered when this one was sent
  bool started = false;      // one of its records reached the partner, so it cannot be refused
  bool checked = false;      // its answer was judged
  bool unsure = false;       // in flight at a core reset while an update before it might still be refused
  size_t since_reset = 0;    // the first sent_ index after the core reset before it
  size_t first_record = 0;  // its records in own_records_
  size_t records = 0;
  uint64_t last = 0;        // lookups: newest state it may see, taken at the answer
  std::vector<uint32_t> got_words;
  wcd::Response got;
  std::vector<Expectation> expects;
};

// Model operations not yet applied to the shadow model, in the order the bench made them
struct LoggedOp {
  bool host = false;        // a host update, by its sent_ index, or a partner record
  size_t serial = 0;
  bool refused = false;     // replayed as an update that changes nothing
  std::vector<uint32_t> words;
};

class Bench;

// The two controllers of a pair run, their streams and the mirror wires
struct Pair {
  Bench* unit[2] = {nullptr, nullptr};
  Stream streams[2];
  std::string problem;
  uint64_t cut_until_ps = 0;
  unsigned cuts = 0;
  bool reported = false;
};

Pair* pair = nullptr;
Bench* benches[2] = {nullptr, nullptr};

class Bench {
 public:
  void init(unsigned unit, unsigned units, const std::string& variant, unsigned zero_words);
  void join_pair(unsigned unit, Bench* peer) {
    unit_ = unit;
    peer_ = peer;
    label_ = "controller " + std::to_string(unit) + ": ";
  }
  double osc_half(uint64_t now);
  uint32_t host_tx_word(uint64_t now, int& stop_ps, double& half_ps);
  uint32_t mirror_tx_word(uint64_t now, int& stop_ps, double& half_ps);
  void mirror_rx_beat(uint64_t now, uint8_t lanes) {
    if (partner_) partner_->rx_beat(lanes, now);
  }
  void record_taken(uint64_t now, const std::vector<uint32_t>& words);
  void record_done(uint64_t now);
  void pll_lock(unsigned pll, bool locked, uint64_t now);
  void walk_event(uint64_t now, unsigned tag, bool restart);
  void host_rx_beat(uint64_t now, uint8_t lanes) {
    rx_beat_ps_[rx_beats_++ % kBeatRing] = now;
    if (link_) link_->rx_beat(lanes, now);
  }
  int control(uint64_t now, uint32_t& addr, uint32_t& data);
  void spi_done(uint64_t now, uint32_t rdata, uint32_t stray);
  uint64_t sram_read(unsigned bank, uint32_t addr) {
    sram_reads_[bank & 1]++;
    uint64_t value = store_[bank & 1][addr & (kBankWords - 1)];
    tally_read(bank & 1, addr & (kBankWords - 1), value);
    return value;
  }
  void sram_write(unsigned bank, uint32_t addr, uint64_t data) {
    sram_writes_[bank & 1]++;
    store_[bank & 1][addr & (kBankWords - 1)] = data & kWordMask;
  }
  int sram_command(unsigned bank, uint32_t addr, bool write);
  void error(const std::string& text);
  void note(const std::string& text);
  int exit_code() const { return exit_code_; }
  bool stream_finished() const { return stream_finished_; }
  uint64_t last_progress() const { return last_progress_ps_; }
  unsigned barrier_count() const { return barrier_count_; }
  void abort_run(const std::string& why);
  void disturb(const std::string& why, bool response_limit = false);
  void peer_restart();

  // IRQ_MASK is zero except around the register-domain reset, so irq_n must stay high
  void irq(bool high) {
    if (!high && irq_masked_ && !irq_reported_ && link_ && link_->up()) {
      irq_reported_ = true;
      error("irq_n is low while IRQ_MASK is zero");
    }
  }

 private:
  // staging of steps
  void stage(Step step) { staged_.push_back(std::move(step)); }
  void spi_write(uint32_t addr, uint32_t data);
  void spi_read(uint32_t addr, std::function<void(uint32_t, uint32_t)> done);
  void wait_until(std::function<bool()> until, const std::string& what, uint64_t timeout);
  void call(std::function<void()> fn);
  void delay(uint64_t duration);
  void flush_staged();

  bool advance_stream();
  bool can_send(const StreamLine& line) const;
  void send(const StreamLine& line);
  void on_response(const std::vector<uint32_t>& words, uint64_t now);
  void check_expect(size_t serial, const Expectation& expect);
  void on_link_up(const LinkEndpoint::InitInfo& info, uint64_t now);
  void periodic(uint64_t now);
  void finish_run();
  void report_pair();

  // mirror records, out-of-sync marks and disturbances
  void start_partner();
  void feed_partner(uint64_t now);
  void partner_step();
  size_t record_arrived(const std::vector<uint32_t>& words, uint64_t now);
  void record_acknowledged(size_t arrival, uint64_t now);
  bool match_arrival(size_t arrival);
  bool record_skippable(const Sent& sent) const;
  void check_own_records(const Sent& sent, const std::string& where, uint64_t now);

  // answers that are judged once every update before them has settled, and the
  // roll-back of an update refused before it started
  bool settled_before(size_t serial) const {
    return unsettled_.empty() || *unsettled_.begin() >= serial;
  }
  bool checkable(const Sent& sent, size_t serial) const;
  void settle(size_t serial) { unsettled_.erase(serial); }
  void progress();
  void check_answer(size_t serial);
  void refuse(size_t serial);
  void refuse_range(size_t serial);
  void replay();
  void advance_shadow();
  void execute_refused(wcd::Model& model);
  static unsigned mark_volume(const wcd::Request& request) {
    return request.op == wcd::Op::CLONE ? request.vol2 : request.vol;
  }
  void mark(unsigned volume) {
    if (volume < volumes_) {
      oos_[volume] = 1;
      resynced_[volume] = 0;
    }
  }
  void mark_owned();
  void calm();
  bool disturbed_between(uint64_t from, uint64_t to) const;
  void stage_barrier(const std::string& what);
  void stage_settle(const std::string& where);
  void cross_compare();
  std::map<uint32_t, uint64_t> segments(unsigned vol, const wcd::VolumeRow& row, unsigned& bad) const;
  bool pair_mode() const { return peer_ != nullptr; }

  void stage_board_reset(bool first);
  void stage_restart_check(const std::string& where, bool after_reset);
  void stage_expected_registers();
  void stage_soft_reset(const std::string& domain);
  void stage_hold(unsigned domains);
  void stage_log_read(std::shared_ptr<std::vector<uint32_t>> entries);
  void stage_inject_reset(const StreamLine& line);
  void stage_probe(const std::string& domain);
  void stage_phase(const StreamLine& line);
  std::string probe_problem(const std::string& domain, uint32_t addr, uint32_t before, uint32_t value) const;
  void core_reset_bookkeeping(bool board);
  void wait_link_up(const std::string& why);
  void stage_audit(const std::string& where);
  void compare_images(const std::string& where);
  void check_zeroed(uint64_t now);
  bool quiescent() const { return outstanding_.empty(); }
  uint64_t lookup_floor() const;
  uint64_t zeroing_ps() const { return uint64_t(zero_words_) * 8 * kNs; }

  // rate report
  enum SendState { kSendReady, kSendWire, kSendCredit, kSendPace, kSendTag, kSendDown, kSendDone, kSendStates };
  SendState blocked_state() const;
  void send_state(SendState state);
  void track_tx_word(uint32_t word, bool frame_start, uint64_t now, double half_ps);
  void classify_request(Sent& sent);
  void note_answer(size_t serial, size_t words, uint64_t now);
  void note_relock(uint64_t now);
  void report_rates();

  // PLL lock drops and the service after each relock
  void stage_pll_unlock(const StreamLine& line);
  void pll_link_up(unsigned pll, uint64_t now);
  void pll_service_answer(size_t serial, uint64_t now);
  struct Outage;
  void start_service(Outage& outage, uint64_t now);
  void check_pll_service(uint64_t now);
  void report_outages();

  // restarted lookups
  void report_restarts(uint64_t start, uint64_t end);

  // unit of a pair run
  unsigned unit_ = 0;
  Bench* peer_ = nullptr;
  std::string label_;
  unsigned barrier_count_ = 0;
  bool stream_finished_ = false;
  double osc_ppm_ = 0.0;
  double osc_phase_ = 0.0;
  uint64_t osc_period_ps_ = 230 * kUs;

  // mirror
  struct OwnRecord {
    size_t serial = 0;
    std::vector<uint32_t> words;
    bool received = false;
    bool dropped = false;    // made for an update that was later refused or replayed
    long arrival = -1;
    uint64_t received_ps = 0;
  };
  struct Arrival {
    std::vector<uint32_t> words;
    uint64_t received_ps = 0;
    uint64_t acked_ps = 0;
    long record = -1;
  };
  struct PushedRecord {
    unsigned seq;
    uint64_t index;
  };
  struct Taken {
    uint64_t index;
    size_t arrival;          // in the owner's arrivals
  };
  bool mirror_ = false;                 // D with a partner, the model one or a second controller
  bool no_partner_ = false;             // D run with +partner=0, where every mirrored update answers MIRROR_DOWN
  std::unique_ptr<LinkEndpoint> partner_;
  std::deque<OwnRecord> own_records_;
  size_t own_cursor_ = 0;
  std::vector<Arrival> arrivals_;       // own records as they reached the partner
  size_t arrival_cursor_ = 0;           // the first one not yet matched to an own record
  std::deque<std::pair<uint64_t, size_t>> ack_due_;   // when the model partner acknowledges, and which arrival
  uint64_t ack_delay_ps_ = 200 * kNs;
  double partner_drift_phase_ = 0.0;
  bool partner_fresh_ = true;
  unsigned partner_restarts_ = 0;       // link-ups since the last core reset at which the model partner showed fresh
  uint16_t partner_epoch_ = 0;
  uint64_t partner_up_ps_ = 0;
  bool partner_hold_ = false;
  std::string partner_path_;
  Stream partner_stream_;
  std::unique_ptr<wcd::Model> partner_model_;
  size_t partner_pc_ = 0;
  std::deque<std::vector<uint32_t>> partner_queue_;
  std::deque<PushedRecord> partner_pushed_;
  uint64_t partner_pace_ps_ = 0;
  uint64_t partner_next_ps_ = 0;
  unsigned partner_records_sent_ = 0;
  unsigned partner_start_line_ = 0;        // partner records wait until the stream passes this line
  std::vector<uint64_t> partner_push_ps_;
  std::string plant_;                      // a planted bench fault, for showing that a check fires
  unsigned partner_records_acked_ = 0;
  std::deque<Taken> taken_;
  uint64_t last_taken_ps_ = 0;
  unsigned records_applied_ = 0;
  unsigned records_done_ = 0;
  unsigned records_checked_ = 0;
  unsigned divergences_ = 0;
  std::vector<uint8_t> oos_;            // 0 in sync, 1 out of sync, 2 either
  std::vector<uint8_t> resynced_;
  std::vector<uint8_t> stale_;          // the partner's copy may differ until a RESYNC rebuilds it
  std::vector<std::pair<uint64_t, uint64_t>> disturbed_;
  bool timeout_low_ = false;
  bool limit_only_ = false;             // the open disturbance has no cause but the response limit
  uint64_t last_ack_ps_ = 0;
  unsigned mirror_timeout_us_ = 50;
  size_t backlog_max_ = 0;
  unsigned mirror_down_answers_ = 0;
  bool record_gap_ = false;             // an own update went unmirrored, so the pools may differ
  bool resynced_any_ = false;           // a RESYNC was sent, which can copy paths on the partner only
  bool core_was_reset_ = false;
  bool peer_was_reset_ = false;
  bool peer_reset_open_ = false;        // the partner restarted and the mirror has not been quiet since
  uint64_t relock_from_ps_ = 0;
  std::vector<double> relock_us_;
  bool mirror_retrained_ = false;

  // configuration
  std::string stream_path_;
  Stream stream_;
  wcd::Variant variant_ = wcd::Variant::S;
  unsigned volumes_ = 256;
  unsigned zero_words_ = kBankWords;
  uint64_t seed_ = 1;
  std::mt19937_64 rng_;
  double drift_ppm_ = 100.0;
  double drift_phase_ = 0.0;
  uint64_t drift_period_ps_ = 150 * kUs;
  uint64_t timeout_ps_ = 0;
  uint64_t response_timeout_ps_ = 100 * kUs;
  bool latency_trace_ = false;

  // state
  std::unique_ptr<wcd::Model> model_;
  std::unique_ptr<wcd::Model> shadow_;          // the model up to the first update that may still be refused
  std::deque<LoggedOp> log_;
  std::set<size_t> unsettled_;                  // updates sent that may still be refused
  std::set<size_t> pending_;                    // answers waiting to be judged
  std::set<size_t> refusals_;                   // updates refused, by sent_ index
  size_t reset_serial_ = 0;                     // the first request sent after the last core reset
  std::unique_ptr<LinkEndpoint> link_;
  std::vector<uint64_t> store_[2];
  std::deque<Step> steps_;
  std::vector<Step> staged_;
  bool spi_busy_ = false;
  Step spi_step_;
  uint64_t now_ = 0;
  size_t pc_ = 0;
  bool stream_done_ = false;
  bool end_started_ = false;
  bool finishing_ = false;
  bool finished_ = false;
  int exit_code_ = 1;

  std::vector<Sent> sent_;
  std::map<unsigned, size_t> outstanding_;      // wire tag to sent_ index
  std::map<unsigned, size_t> orphans_;          // requests in flight at a core reset
  uint64_t orphan_deadline_ = 0;
  std::map<unsigned, size_t> last_by_tag_;      // line tag to sent_ index, for EXPECT
  uint64_t answered_max_ = 0;
  uint64_t last_up_ps_ = 0;
  uint64_t last_periodic_ = 0;
  uint64_t last_progress_ps_ = 0;

  // link expectations
  bool expect_fresh_ = true;
  bool epoch_known_ = false;
  uint16_t expected_epoch_ = 0;
  uint64_t reset_ps_ = 0;
  uint64_t pending_stop_ps_ = 0;

  // induced events, by the number of requests sent before them
  std::multimap<unsigned, std::string> events_;

  // Codewords read at the SRAM pins since the last core reset, for the SRAM
  // counters. A reset may cut a read off from its response, and the read is then
  // sent again, so each reset of a bank's SRAM domain or of the core lets the
  // counters fall short of the pins by up to 64 reads, the requests a bank can have
  // outstanding.
  struct PinTally {
    bool even_valid = false;
    uint32_t even_addr = 0;
    uint64_t even = 0;
    bool xor_armed = false;        // the next codeword read at xor_word is an injection's XOR
    uint32_t xor_word = 0;
    uint32_t count[2] = {0, 0};    // corrected, uncorrectable; 16 bits, saturating
    uint32_t slack = 0;            // reads that resets may have cut off since the last core reset
  };
  static constexpr uint32_t kOutstandingPerBank = 64;
  PinTally pin_tally_[2];
  void tally_read(unsigned bank, uint32_t addr, uint64_t value);
  void tally_reset(unsigned bank) { pin_tally_[bank].slack += kOutstandingPerBank; }
  void stage_sram_counts(const std::string& where);

  // SRAM-domain reset timed from a read command at the SRAM pins
  bool reset_armed_ = false;
  bool reset_fired_ = false;
  unsigned reset_bank_ = 0;
  uint32_t reset_word_ = 0;
  int reset_delay_ps_ = 0;

  // counts for the result line
  unsigned errors_ = 0;
  unsigned requests_sent_ = 0;
  unsigned lookups_checked_ = 0;
  unsigned updates_checked_ = 0;
  unsigned expects_checked_ = 0;
  unsigned audits_ = 0;
  unsigned spi_transfers_ = 0;
  unsigned unchecked_orphans_ = 0;
  unsigned replays_ = 0;
  uint64_t replayed_ops_ = 0;
  double replay_seconds_ = 0;
  unsigned refused_expects_ = 0;
  unsigned overtaken_expects_ = 0;
  double longest_answer_us_ = 0;
  unsigned longest_answer_line_ = 0;
  unsigned late_answers_ = 0;
  unsigned late_refusals_ = 0;
  unsigned refused_ranges_ = 0;
  bool irq_masked_ = true;
  bool irq_reported_ = false;

  // rate report
  static constexpr unsigned kBeatRing = 64;
  static constexpr uint64_t kHitReach = 1024;   // lookups since the same segment was last looked up
  struct SramSample {
    uint64_t ps;
    uint64_t reads[2];
    uint64_t writes[2];
  };
  struct Relock {
    uint64_t up_ps = 0;
    std::set<size_t> pending;
    bool new_served = false;
    uint64_t served_ps = 0;
    bool cut = false;
  };
  bool rate_report_ = false;
  uint64_t pace_ps_ = 0;
  uint64_t next_send_ps_ = 0;
  uint64_t rx_beat_ps_[kBeatRing] = {};
  uint64_t rx_beats_ = 0;
  unsigned tx_words_left_ = 0;
  bool tx_tag_next_ = false;
  size_t tx_serial_ = SIZE_MAX;
  uint64_t sram_reads_[2] = {0, 0};
  uint64_t sram_writes_[2] = {0, 0};
  std::vector<SramSample> sram_samples_;
  std::vector<std::pair<uint64_t, SendState>> send_states_;
  std::map<uint64_t, std::pair<size_t, uint64_t>> lookups_by_segment_;   // to sent_ index and lookup count
  std::map<unsigned, uint64_t> restructured_;                          // volume to lookup count
  uint64_t lookups_sent_ = 0;
  std::vector<Relock> relocks_;
  bool core_counts_read_ = false;
  uint32_t core_counts_[4] = {0, 0, 0, 0};   // LOOKUP and RANGE responses, restarts, holds

  // PLL lock drops. The bound of service runs from the relock of the link that
  // the PLL clocks (host or mirror), or from the PLL's own lock for PLL_SRAM,
  // which takes no link down.
  struct Outage {
    unsigned line = 0;
    unsigned pll = 0;
    uint64_t length_ps = 0;
    uint64_t asked_ps = 0;
    uint64_t dropped_ps = 0;
    uint64_t locked_ps = 0;
    uint64_t relock_ps = 0;
    unsigned losses = 0;        // link losses before the drop
    std::set<size_t> pending;   // requests outstanding at the relock
    bool new_served = false;    // a request sent after the relock has been answered
    uint64_t served_ps = 0;
    size_t outstanding = 0;
    bool flagged = false;       // its error has been given
  };
  std::vector<Outage> outages_;
  bool pll_locked_[4] = {false, false, false, false};

  // walks of host lookups, by sent_ index: restarts, and whether a probe missed the walk cache
  struct WalkMarks {
    unsigned restarts = 0;
    bool missed = false;
  };
  std::map<size_t, WalkMarks> walks_;
};


void Bench::error(const std::string& text) {
  errors_++;
  if (errors_ <= 200) std::printf("tb: ERROR at %.3f us: %s%s\n", double(now_) / kUs, label_.c_str(), text.c_str());
  if (errors_ == 200) std::printf("tb: further errors are counted, not printed\n");
  std::fflush(stdout);
}

void Bench::note(const std::string& text) {
  std::printf("tb: %.3f us: %s%s\n", double(now_) / kUs, label_.c_str(), text.c_str());
  std::fflush(stdout);
}

// Step staging

void Bench::spi_write(uint32_t addr, uint32_t data) {
  Step step;
  step.kind = Step::SPI_WRITE;
  step.addr = addr;
  step.data = data;
  stage(std::move(step));
}

void Bench::spi_read(uint32_t addr, std::function<void(uint32_t, uint32_t)> done) {
  Step step;
  step.kind = Step::SPI_READ;
  step.addr = addr;
  step.on_read = std::move(done);
  stage(std::move(step));
}

void Bench::wait_until(std::function<bool()> until, const std::string& what, uint64_t timeout) {
  Step step;
  step.kind = Step::WAIT_UNTIL;
  step.until = std::move(until);
  step.what = what;
  step.duration = timeout;
  stage(std::move(step));
}

void Bench::call(std::function<void()> fn) {
  Step step;
  step.kind = Step::CALL;
  step.call = std::move(fn);
  stage(std::move(step));
}

void Bench::stage_hold(unsigned domains) {
  Step step;
  step.kind = Step::HOLD;
  step.addr = domains;
  stage(std::move(step));
}

void Bench::delay(uint64_t duration) {
  Step step;
  step.kind = Step::DELAY;
  step.duration = duration;
  stage(std::move(step));
}

void Bench::flush_staged() {
  for (auto step = staged_.rbegin(); step != staged_.rend(); ++step) steps_.push_front(std::move(*step));
  staged_.clear();
}

// Set-up

void Bench::init(unsigned unit, unsigned units, const std::string& variant, unsigned zero_words) {
  unit_ = unit;
  variant_ = variant == "D" ? wcd::Variant::D : wcd::Variant::S;
  volumes_ = variant_ == wcd::Variant::D ? 128 : 256;
  zero_words_ = std::min<unsigned>(zero_words, kBankWords);
  stream_path_ = plusarg("stream", "");
  seed_ = plusarg_number("seed", 1);
  rng_.seed(seed_ + 1000003 * unit);
  drift_ppm_ = double(plusarg_number("drift_ppm", 100));
  drift_phase_ = std::uniform_real_distribution<double>(0, 2 * kPi)(rng_);
  // The two controllers of a pair each drift on their own oscillator. A single
  // run keeps the nominal 25 MHz unless asked.
  osc_ppm_ = double(plusarg_number("osc_ppm", units > 1 ? 100 : 0));
  osc_phase_ = std::uniform_real_distribution<double>(0, 2 * kPi)(rng_);
  osc_period_ps_ = (unit ? 170 : 230) * kUs;
  oos_.assign(volumes_, 0);
  resynced_.assign(volumes_, 0);
  stale_.assign(volumes_, 0);
  timeout_ps_ = plusarg_number("timeout_us", 20000) * kUs + uint64_t(zero_words_) * 8 * kNs;
  response_timeout_ps_ = plusarg_number("response_timeout_us", 100) * kUs;
  plant_ = plusarg("plant", "");

  for (auto& bank : store_) bank.assign(kBankWords, 0);

  std::printf("tb: %svariant %s, stream %s, seed %" PRIu64 ", host clock drift up to %.0f ppm, oscillator %.0f ppm\n",
              label_.c_str(), variant.c_str(), stream_path_.c_str(), seed_, drift_ppm_, osc_ppm_);
  // Short runs zero only ZERO_WORDS words per bank, so the SRAM models start
  // at zero above that and with random words below it.
  if (zero_words_ < kBankWords)
    std::printf("tb: ZERO_WORDS = %u, SRAM models start at zero from word %u up, random below\n", zero_words_,
                zero_words_);
  else
    std::printf("tb: ZERO_WORDS = %u, SRAM models start with random words\n", zero_words_);
  std::fflush(stdout);

  std::mt19937_64 fill(seed_ ^ 0x5a5a5a5aULL);
  for (auto& bank : store_)
    for (uint32_t word = 0; word < zero_words_; word++) bank[word] = fill() & kWordMask;

  if (stream_path_.empty()) {
    error("no stream given (+stream=FILE)");
    abort_run("no stream");
    return;
  }
  std::string problem;
  if (pair_mode()) problem = pair->problem;
  else if (is_pair_stream(stream_path_)) problem = "a pair stream needs the pair testbench";
  else problem = parse_stream(stream_path_, stream_);
  if (pair_mode()) stream_ = pair->streams[unit];
  if (!problem.empty()) {
    error(stream_path_ + ": " + problem);
    abort_run("stream does not parse");
    return;
  }
  if (stream_.variant != variant_) {
    error(stream_path_ + " is written for the other variant");
    abort_run("variant mismatch");
    return;
  }
  if (stream_.requests == 0 && !pair_mode()) {
    error(stream_path_ + " holds no request");
    abort_run("empty stream");
    return;
  }

  model_.reset(new wcd::Model(variant_, stream_.controller));
  shadow_.reset(new wcd::Model(*model_));
  answered_max_ = model_->state_index();

  link_.reset(new LinkEndpoint(label_ + "host link", 32, seed_ * 7919 + 1 + unit));
  LinkFaults faults;
  faults.crc_permille = unsigned(plusarg_number("crc_permille", 0));
  faults.drop_permille = unsigned(plusarg_number("drop_permille", 0));
  faults.nak_permille = unsigned(plusarg_number("nak_permille", 0));
  faults.lose_permille = unsigned(plusarg_number("lose_permille", 0));
  faults.pause_permille = unsigned(plusarg_number("pause_permille", 0));
  faults.freeze_permille = unsigned(plusarg_number("freeze_permille", 0));
  link_->set_faults(faults);
  link_->set_trace(plusarg_number("link_trace", 0) != 0);
  latency_trace_ = plusarg_number("latency_trace", 0) != 0;
  rate_report_ = plusarg_number("rate_report", 0) != 0;
  pace_ps_ = plusarg_number("pace_ps", 0);
  link_->on_data = [this](const std::vector<uint32_t>& words, uint64_t now) { on_response(words, now); };
  link_->on_link_up = [this](const LinkEndpoint::InitInfo& info, uint64_t now) { on_link_up(info, now); };
  link_->on_link_down = [this](uint64_t) { note("host link down"); };
  link_->on_error = [this](const std::string& text) { error(text); };
  link_->on_note = [this](const std::string& text) { note(text); };

  // +events_measured=1 puts the induced events among the second half of the
  // requests of a rate stream's measured part, once records and responses are in
  // flight at the rated load
  unsigned first_event = 1;
  if (plusarg_number("events_measured", 0)) {
    unsigned last_request = 0, fence = 0;
    for (const StreamLine& line : stream_.lines)
      if (line.kind == LineKind::REQUEST) last_request = line.number;
    for (const StreamLine& line : stream_.lines)
      if (line.number < last_request && line.kind != LineKind::REQUEST && line.kind != LineKind::EXPECT)
        fence = line.number;
    for (const StreamLine& line : stream_.lines) first_event += line.kind == LineKind::REQUEST && line.number < fence;
    first_event += (stream_.requests - first_event) / 2;
  }

  // induced link losses and board resets at random points of the stream
  auto schedule = [&](const char* name, const char* event) {
    unsigned count = unsigned(plusarg_number(name, 0));
    unsigned last = std::max(first_event, stream_.requests - 1);
    for (unsigned i = 0; i < count; i++)
      events_.emplace(std::uniform_int_distribution<unsigned>(first_event, last)(rng_), event);
  };
  schedule("clock_stops", "clock_stop");
  if (variant_ == wcd::Variant::D && !pair_mode()) schedule("mirror_ts1_bursts", "mirror_ts1");
  schedule("ts1_bursts", "ts1");
  if (!pair_mode()) schedule("board_resets", "board");
  if (variant_ == wcd::Variant::D && !pair_mode()) {
    schedule("mirror_tx_resets", "mirror_tx");
    schedule("partner_restarts", "partner_restart");
  }
  std::printf("tb: faults: crc %u, drop %u, nak %u, lose %u, pause %u, freeze %u (per mille), %zu induced events\n",
              faults.crc_permille, faults.drop_permille, faults.nak_permille, faults.lose_permille,
              faults.pause_permille, faults.freeze_permille, events_.size());

  mirror_ = variant_ == wcd::Variant::D && (pair_mode() || plusarg_number("partner", 1) != 0);
  no_partner_ = variant_ == wcd::Variant::D && !mirror_;
  if (no_partner_) disturbed_.emplace_back(0, UINT64_MAX);
  if (mirror_ && !pair_mode()) start_partner();

  Step strap;
  strap.kind = Step::CTRL_ID;
  strap.addr = stream_.controller;
  stage(strap);
  stage_board_reset(true);
  flush_staged();
}

// The model partner plays the other controller's end of the mirror link. It
// checks the records of our own updates, acknowledges each after a delay, and
// sends the records of its own stream, which our model applies as well.
void Bench::start_partner() {
  partner_.reset(new LinkEndpoint(label_ + "mirror link", 64, seed_ * 104729 + 3, 4));
  partner_->set_deferred_ack(true);
  partner_->set_prompt_ack(true);
  // A controller trains by the book, so it sends INIT while the engine still
  // holds its link in training and does not echo the engine's TS1 as the host does
  partner_->set_echo_ts1(false);
  partner_->set_ts1_after_align(256);
  LinkFaults faults;
  faults.crc_permille = unsigned(plusarg_number("mirror_crc_permille", 0));
  faults.nak_permille = unsigned(plusarg_number("mirror_nak_permille", 0));
  faults.lose_permille = unsigned(plusarg_number("mirror_lose_permille", 0));
  partner_->set_faults(faults);
  partner_->set_trace(plusarg_number("mirror_trace", 0) != 0);
  partner_fresh_ = plusarg_number("partner_fresh", 1) != 0;
  partner_epoch_ = uint16_t(plusarg_number("partner_epoch", 0));
  partner_->set_local_init(partner_fresh_, partner_epoch_);
  partner_drift_phase_ = std::uniform_real_distribution<double>(0, 2 * kPi)(rng_);
  ack_delay_ps_ = plusarg_number("mirror_ack_ns", 200) * kNs;
  mirror_timeout_us_ = unsigned(plusarg_number("mirror_timeout_us", 50));
  partner_pace_ps_ = plusarg_number("partner_pace_ps", 0);
  // +partner_start=measured holds the partner's records back until the measured
  // part of a rate stream, which follows its last fence line
  if (plusarg("partner_start", "") == "measured") {
    unsigned last_request = 0;
    for (const StreamLine& line : stream_.lines)
      if (line.kind == LineKind::REQUEST) last_request = line.number;
    for (const StreamLine& line : stream_.lines)
      if (line.number < last_request && line.kind != LineKind::REQUEST && line.kind != LineKind::EXPECT)
        partner_start_line_ = line.number;
  }
  // An acknowledge slower than half the time-out can let the time-out pass on
  // a healthy link, so every mirrored update may then answer MIRROR_DOWN.
  if (ack_delay_ps_ * 2 >= uint64_t(mirror_timeout_us_) * kUs) {
    timeout_low_ = true;
    disturbed_.emplace_back(0, UINT64_MAX);
  }
  partner_->on_data = [this](const std::vector<uint32_t>& words, uint64_t now) {
    now_ = std::max(now_, now);
    if (words.size() != kRecordWords) error("mirror DATA frame of " + std::to_string(words.size()) + " words");
    ack_due_.emplace_back(now + ack_delay_ps_, record_arrived(words, now));
    // the credit of ack + 64 bounds this, and the rest of a backlog of 256 waits unsent in the engine
    backlog_max_ = std::max(backlog_max_, ack_due_.size());
    if (ack_due_.size() > 64 && backlog_max_ == ack_due_.size())
      error(std::to_string(ack_due_.size()) + " records received and not yet acknowledged, past the credit of 64");
  };
  partner_->on_link_up = [this](const LinkEndpoint::InitInfo& info, uint64_t now) {
    note("mirror link up, fresh " + std::to_string(info.fresh) + ", epoch " + std::to_string(info.epoch) + ", ack " +
         std::to_string(info.ack) + ", limit " + std::to_string(info.limit));
    partner_up_ps_ = now;
    // service after a forced retrain is timed as after a cut of the wires
    if (mirror_retrained_) {
      relock_from_ps_ = now;
      mirror_retrained_ = false;
    }
    // A controller that sees our fresh INIT marks every volume it owns
    if (partner_fresh_) {
      mark_owned();
      partner_restarts_++;
      partner_fresh_ = false;
      partner_->set_local_init(false, partner_epoch_);
    }
    // The engine lost its directory, and our endpoint has dropped the records
    // it had not acknowledged, as our model has.
    if (info.fresh) {
      partner_pushed_.clear();
      partner_hold_ = false;
    }
    partner_->release_disturbance();
    pll_link_up(3, now);
  };
  partner_->on_link_down = [this](uint64_t) {
    note("mirror link down");
    disturb("mirror link down");
  };
  partner_->on_error = [this](const std::string& text) { error(text); };
  partner_->on_note = [this](const std::string& text) { note(text); };

  partner_path_ = plusarg("partner_stream", "");
  if (!partner_path_.empty()) {
    std::string problem = parse_stream(partner_path_, partner_stream_);
    if (problem.empty() && partner_stream_.variant != wcd::Variant::D) problem = "not a D stream";
    if (problem.empty() && partner_stream_.controller == stream_.controller)
      problem = "the partner stream must be written for the other controller";
    if (!problem.empty()) {
      error(partner_path_ + ": " + problem);
      abort_run("partner stream does not parse");
      return;
    }
    partner_model_.reset(new wcd::Model(wcd::Variant::D, partner_stream_.controller));
  }
  std::printf("tb: mirror partner: acknowledge after %" PRIu64 " ns, partner stream %s, record pacing %" PRIu64
              " ps, faults crc %u, nak %u, lose %u (per mille)\n",
              ack_delay_ps_ / kNs, partner_path_.empty() ? "none" : partner_path_.c_str(), partner_pace_ps_,
              faults.crc_permille, faults.nak_permille, faults.lose_permille);
}

// Board reset through rst_n, with the register port checked while in reset

void Bench::stage_board_reset(bool first) {
  call([this, first] {
    link_->hold_disturbance();
    if (partner_) {
      partner_->hold_disturbance();
      if (!first) {
        partner_->forget_unacknowledged();
        ack_due_.clear();
      }
    }
    disturb(first ? "power-up" : "board reset");
    if (!first) core_reset_bookkeeping(true);
    expect_fresh_ = true;
    epoch_known_ = false;
  });
  Step low;
  low.kind = Step::RST_N;
  low.addr = 0;
  stage(low);
  call([this] { reset_ps_ = now_; });
  delay(200 * kNs);

  // the register domain is in reset, so SPI is ignored and MISO stays low
  spi_write(kRegIrqMask, 0x7);
  spi_read(kRegId, [this](uint32_t value, uint32_t stray) {
    if (value != 0 || stray != 0)
      error("SPI read of ID during rst_n returned " + hex(value, 8) + " (MISO high outside data: " + hex(stray, 8) +
            ")");
  });
  delay(1 * kUs);
  Step high;
  high.kind = Step::RST_N;
  high.addr = 1;
  stage(high);
  call([this] { reset_ps_ = now_; });

  wait_link_up("after rst_n");
  if (mirror_) {
    // both ends of the mirror see each other fresh after power-up
    if (pair_mode() && first) call([this] { mark_owned(); });
    stage_settle("after rst_n");
    stage_restart_check(first ? "after power-up" : "after a board reset", true);
  }
  spi_read(kRegIrqMask, [this](uint32_t value, uint32_t) {
    if (value != 0) error("IRQ_MASK reads " + hex(value, 8) + " after rst_n, so a write during reset took effect");
  });
  spi_read(kRegId, [this](uint32_t value, uint32_t) {
    uint32_t letter = variant_ == wcd::Variant::D ? 0x44 : 0x53;
    if ((value >> 16) != 0x5743 || ((value >> 8) & 0xff) != letter) error("ID reads " + hex(value, 8));
  });
  spi_read(kRegControllerId, [this](uint32_t value, uint32_t) {
    uint32_t want = variant_ == wcd::Variant::D ? stream_.controller : 0;
    if (value != want) error("CONTROLLER_ID reads " + hex(value, 8) + ", strap is " + std::to_string(want));
  });
  spi_read(kRegMirrorTimeout, [this](uint32_t value, uint32_t) {
    if (value != 50) error("MIRROR_TIMEOUT reads " + std::to_string(value) + " after reset, not 50");
  });
  spi_read(kRegStartLimit, [this](uint32_t value, uint32_t) {
    if (value != 20) error("START_LIMIT reads " + std::to_string(value) + " after reset, not 20");
  });
  if (mirror_timeout_us_ != 50) {
    spi_write(kRegMirrorTimeout, mirror_timeout_us_);
    spi_read(kRegMirrorTimeout, [this](uint32_t value, uint32_t) {
      if (value != mirror_timeout_us_) error("MIRROR_TIMEOUT reads back " + std::to_string(value));
    });
  }
}

// Partner restarts counted by the engine against the link-ups at which the
// model partner showed fresh. Between a board reset and the first request no
// other cause of down mode can arise, so there each restart must also be
// exactly one entry into down mode with IRQ_STATUS bit 2 set.
void Bench::stage_restart_check(const std::string& where, bool after_reset) {
  if (!partner_) return;
  spi_read(kRegMirrorCore + 4, [this, where](uint32_t value, uint32_t) {
    if (value != partner_restarts_)
      error(where + ": MIRROR_CORE partner restarts reads " + std::to_string(value) + ", the partner showed fresh " +
            std::to_string(partner_restarts_) + " times since the last core reset");
  });
  if (!after_reset) return;
  spi_read(kRegMirrorCore + 3, [this, where](uint32_t value, uint32_t) {
    if (value != partner_restarts_)
      error(where + ": MIRROR_CORE entries into down mode reads " + std::to_string(value) + ", expected " +
            std::to_string(partner_restarts_));
  });
  spi_read(kRegIrqStatus, [this, where](uint32_t value, uint32_t) {
    if (((value >> 2) & 1) != (partner_restarts_ != 0))
      error(where + ": IRQ_STATUS reads " + hex(value, 8) + ", bit 2 should be " +
            std::to_string(partner_restarts_ != 0));
  });
}

// +expect_regs=ADDR:VALUE,... gives registers that must read exactly these
// values once the end-of-run audit has passed.
void Bench::stage_expected_registers() {
  std::string list = plusarg("expect_regs", "");
  while (!list.empty()) {
    std::string item = list.substr(0, list.find(','));
    list.erase(0, item.size() + 1);
    size_t colon = item.find(':');
    if (colon == std::string::npos) {
      error("+expect_regs item '" + item + "' is not ADDR:VALUE");
      continue;
    }
    uint32_t addr = uint32_t(std::stoul(item.substr(0, colon), nullptr, 0));
    uint32_t want = uint32_t(std::stoul(item.substr(colon + 1), nullptr, 0));
    spi_read(addr, [this, addr, want](uint32_t value, uint32_t) {
      if (value != want) error("register " + hex(addr, 4) + " reads " + hex(value, 8) + " at the end, expected " +
                               hex(want, 8));
      else note("register " + hex(addr, 4) + " reads " + hex(value, 8) + " at the end, as expected");
    });
  }
}

// Waits for link-up and reads STATUS every 50 us meanwhile, so a hang shows which
// part of the engine is not ready.
void Bench::wait_link_up(const std::string& why) {
  auto started = std::make_shared<uint64_t>(UINT64_MAX);
  auto shown = std::make_shared<uint32_t>(UINT32_MAX);
  auto poll = std::make_shared<std::function<void()>>();
  *poll = [this, why, started, shown, poll] {
    if (*started == UINT64_MAX) *started = now_;
    if (link_->up()) return;
    if (now_ > *started + zeroing_ps() + 300 * kUs) {
      error("timed out waiting for the host link " + why + " (receiver " +
            (link_->aligned() ? "aligned" : "not aligned") + ", last STATUS " + hex(*shown, 8) + ")");
      abort_run("time-out");
      return;
    }
    spi_read(kRegStatus, [this, shown](uint32_t value, uint32_t) {
      if (value != *shown) note("STATUS " + hex(value, 8) + " while waiting for the host link");
      *shown = value;
    });
    wait_until([this] { return link_->up(); }, "", 50 * kUs);
    call(*poll);
    flush_staged();
  };
  call(*poll);
}

// The oldest state a lookup sent now may see. Host updates commit in arrival
// order, so one answered means every earlier one has committed, but records
// commit in their own order between them, so a record counts only once it is
// written through (pair) or acknowledged (model partner).
uint64_t Bench::lookup_floor() const {
  uint64_t floor = model_->state_index();
  for (const auto& entry : outstanding_) {
    const Sent& sent = sent_[entry.second];
    if (sent.decoded && !sent.lookup && sent.index > answered_max_) floor = std::min(floor, sent.index - 1);
  }
  if (!taken_.empty()) floor = std::min(floor, taken_.front().index - 1);
  if (!partner_pushed_.empty()) floor = std::min(floor, partner_pushed_.front().index - 1);
  return floor;
}

// Mirror disturbances. While one is open, a mirrored update may answer
// MIRROR_DOWN. It closes once the mirror has been up and quiet for a while.
void Bench::disturb(const std::string& why, bool response_limit) {
  if (!mirror_ && !no_partner_) return;
  if (disturbed_.empty() || disturbed_.back().second != UINT64_MAX) {
    disturbed_.emplace_back(now_, UINT64_MAX);
    note("mirror disturbed: " + why);
    limit_only_ = response_limit;
  } else if (!response_limit) {
    limit_only_ = false;
  }
}

void Bench::calm() {
  if (no_partner_ || timeout_low_ || disturbed_.empty() || disturbed_.back().second != UINT64_MAX) return;
  disturbed_.back().second = now_;
  peer_reset_open_ = false;
  note("mirror up and quiet, so MIRROR_DOWN answers end here");
}

bool Bench::disturbed_between(uint64_t from, uint64_t to) const {
  for (const auto& span : disturbed_)
    if (span.first <= to && span.second >= from) return true;
  return false;
}

void Bench::mark_owned() {
  unsigned marked = 0;
  for (unsigned vol = 0; vol < volumes_; vol++)
    if (model_->volume(vol).owner == stream_.controller) {
      mark(vol);
      marked++;
    }
  note("partner restart: " + std::to_string(marked) + " owned volumes marked out of sync");
}

// The other controller lost its directory, so when the mirror comes back we
// mark every volume we own and drop our unacknowledged records.
void Bench::peer_restart() {
  disturb("partner core reset");
  peer_was_reset_ = true;
  peer_reset_open_ = true;
  mark_owned();
  for (unsigned vol = 0; vol < volumes_; vol++)
    if (model_->volume(vol).owner == stream_.controller) stale_[vol] = 1;
}

void Bench::stage_barrier(const std::string& what) {
  if (!pair_mode()) return;
  call([this] { barrier_count_++; });
  wait_until([this] { return peer_->barrier_count() >= barrier_count_ || peer_->stream_finished(); },
             "the other controller to reach " + what, timeout_ps_);
}

// Waits until the mirror is up and no record has moved for a while, then
// ends the disturbance
void Bench::stage_settle(const std::string& where) {
  if (partner_) {
    wait_until([this] { return partner_->up(); }, "the mirror link " + where, zeroing_ps() + 500 * kUs);
    wait_until([this] { return ack_due_.empty() && partner_queue_.empty(); }, "", 100 * kUs);
  } else if (pair_mode()) {
    // after a core reset the mirror can be up before the core answers its registers,
    // so the host link's fresh link-up is awaited too
    wait_until([this] { return link_->up() && !expect_fresh_; }, "the host link " + where,
               zeroing_ps() + 500 * kUs);
    auto started = std::make_shared<uint64_t>(UINT64_MAX);
    auto poll = std::make_shared<std::function<void(uint32_t, uint32_t)>>();
    *poll = [this, where, started, poll](uint32_t value, uint32_t) {
      if (*started == UINT64_MAX) *started = now_;
      if ((value >> 4) & 1) return;
      if (now_ > *started + zeroing_ps() + 500 * kUs) {
        error("mirror link not up " + where + " (STATUS " + hex(value, 8) + ")");
        abort_run("time-out");
        return;
      }
      spi_read(kRegStatus, *poll);
      flush_staged();
    };
    spi_read(kRegStatus, *poll);
    wait_until([this] { return taken_.empty() && now_ > last_taken_ps_ + kSettleUs * kUs; },
               "the records in flight to be written " + where, response_timeout_ps_);
  } else {
    return;
  }
  delay(kSettleUs * kUs);
  call([this] { calm(); });
}

// Descriptors of every mapped segment of a volume, read from our SRAM image
std::map<uint32_t, uint64_t> Bench::segments(unsigned vol, const wcd::VolumeRow& row, unsigned& bad) const {
  std::map<uint32_t, uint64_t> found;
  std::function<void(unsigned, int, uint32_t)> walk = [&](unsigned node, int level, uint32_t prefix) {
    for (unsigned entry = 0; entry < 128; entry++) {
      uint32_t base = ((uint32_t(node >> 1) << 7 | entry) << 1);
      uint64_t even = store_[node & 1][base], odd = store_[node & 1][base + 1];
      uint64_t data = even | ((odd & 0xfffffff) << 36), corrected;
      if (wcd::secded_decode(data, uint8_t(odd >> 28), corrected) == wcd::EccResult::UNCORRECTABLE) {
        bad++;
        continue;
      }
      if (!(corrected >> 63)) continue;
      bool descriptor = (corrected >> 62) & 1;
      uint32_t segment = (prefix << 7) | entry;
      if (level == 0 && descriptor) found[segment] = corrected;
      else if (level > 0 && !descriptor && (corrected & 0x1fff)) walk(unsigned(corrected & 0x1fff), level - 1, segment);
    }
  };
  (void)vol;
  if (row.valid && row.root) walk(row.root, int(row.depth) - 1, 0);
  return found;
}

// Each owner's volumes against the partner's copy: per segment for every
// volume whose copy is known to be current, and node by node for a pool whose
// records all arrived with no restart and no rebuild since power-up
void Bench::cross_compare() {
  // +plant=copy flips one mask bit of the first mapped segment in controller 1's image
  if (plant_ == "copy") {
    Bench* copy = pair->unit[1];
    for (unsigned vol = 0; vol < volumes_ && plant_ == "copy"; vol++) {
      wcd::VolumeRow row = copy->model_->volume(vol);
      unsigned bad = 0;
      if (!row.valid || copy->segments(vol, row, bad).empty()) continue;
      for (unsigned node = 1; node < 8192 && plant_ == "copy"; node++)
        for (unsigned entry = 0; entry < 128; entry++) {
          uint32_t base = ((uint32_t(node >> 1) << 7 | entry) << 1);
          uint64_t& even = copy->store_[node & 1][base];
          uint64_t& odd = copy->store_[node & 1][base + 1];
          if (copy->model_->node_allocated(node) && ((odd >> 26) & 3) == 3) {
            uint64_t data = (even | ((odd & 0xfffffff) << 36)) ^ 2;
            even = data & ((uint64_t(1) << 36) - 1);
            odd = (data >> 36) | (uint64_t(wcd::secded_check(data)) << 28);
            note("planted: flipped mask bit 1 of node " + std::to_string(node) + " entry " + std::to_string(entry) +
                 " in controller 1's image");
            plant_.clear();
            break;
          }
        }
    }
  }
  for (unsigned owner = 0; owner < 2; owner++) {
    Bench* own = pair->unit[owner];
    Bench* copy = pair->unit[1 - owner];
    std::string what = "pool " + std::to_string(owner) + " against controller " + std::to_string(1 - owner) + "'s copy";
    if (own->core_was_reset_) {
      note(what + " not compared, because controller " + std::to_string(owner) + " lost its directory");
      continue;
    }
    unsigned compared = 0, stale = 0, segment_count = 0, bad = 0, problems = 0;
    for (unsigned vol = 0; vol < volumes_; vol++) {
      wcd::VolumeRow row = own->model_->volume(vol);
      if (row.owner != owner || !row.valid) continue;
      if (own->stale_[vol]) {
        stale++;
        continue;
      }
      wcd::VolumeRow other = copy->model_->volume(vol);
      if (!other.valid || other.depth != row.depth || other.pool != row.pool || other.owner != row.owner) {
        if (problems++ < 10)
          error(what + ": volume " + std::to_string(vol) + " is valid " + std::to_string(row.valid) + " depth " +
                std::to_string(row.depth) + " pool " + std::to_string(row.pool) + " owner " +
                std::to_string(row.owner) + " on its owner, but valid " + std::to_string(other.valid) + " depth " +
                std::to_string(other.depth) + " pool " + std::to_string(other.pool) + " owner " +
                std::to_string(other.owner) + " on the partner");
        continue;
      }
      std::map<uint32_t, uint64_t> mine = own->segments(vol, row, bad), theirs = copy->segments(vol, other, bad);
      compared++;
      segment_count += unsigned(mine.size());
      if (mine == theirs) continue;
      for (const auto& entry : mine) {
        auto found = theirs.find(entry.first);
        if ((found == theirs.end() || found->second != entry.second) && problems++ < 10)
          error(what + ": volume " + std::to_string(vol) + " segment " + hex(entry.first, 7) + " is " +
                hex(entry.second, 16) + " on its owner and " +
                (found == theirs.end() ? std::string("unmapped") : hex(found->second, 16)) + " on the partner");
      }
      for (const auto& entry : theirs)
        if (!mine.count(entry.first) && problems++ < 10)
          error(what + ": volume " + std::to_string(vol) + " segment " + hex(entry.first, 7) +
                " is mapped only on the partner");
    }
    note(what + ": " + std::to_string(compared) + " volumes with " + std::to_string(segment_count) +
         " segments compared, " + std::to_string(stale) + " left out as stale, " + std::to_string(bad) +
         " uncorrectable entries skipped");

    if (own->peer_was_reset_ || own->record_gap_ || own->resynced_any_) {
      note(what + ": node indices may differ, so no node-by-node comparison");
      continue;
    }
    unsigned nodes = 0, differ = 0;
    for (unsigned node = owner * 4096; node < owner * 4096 + 4096; node++) {
      if (node == 0) continue;
      if (own->model_->node_allocated(node) != copy->model_->node_allocated(node) ||
          own->model_->node_count(node) != copy->model_->node_count(node)) {
        if (differ++ < 10)
          error(what + ": node " + std::to_string(node) + " allocated/count " +
                std::to_string(own->model_->node_allocated(node)) + "/" + std::to_string(own->model_->node_count(node)) +
                " on its owner, " + std::to_string(copy->model_->node_allocated(node)) + "/" +
                std::to_string(copy->model_->node_count(node)) + " on the partner");
        continue;
      }
      if (!own->model_->node_allocated(node)) continue;
      nodes++;
      for (unsigned entry = 0; entry < 128; entry++) {
        uint32_t base = ((uint32_t(node >> 1) << 7 | entry) << 1);
        for (uint32_t half = 0; half < 2; half++)
          if (own->store_[node & 1][base + half] != copy->store_[node & 1][base + half]) {
            if (differ++ < 10)
              error(what + ": node " + std::to_string(node) + " entry " + std::to_string(entry) + " word " +
                    std::to_string(half) + " is " + hex(own->store_[node & 1][base + half], 9) + " on its owner and " +
                    hex(copy->store_[node & 1][base + half], 9) + " on the partner");
            break;
          }
      }
    }
    for (unsigned bank = 0; bank < 2; bank++)
      if (own->model_->free_list(bank, owner) != copy->model_->free_list(bank, owner))
        error(what + ": the free lists of bank " + std::to_string(bank) + " differ");
    if (own->model_->reclaim_queue(owner) != copy->model_->reclaim_queue(owner))
      error(what + ": the reclaim queues differ");
    note(what + ": " + std::to_string(nodes) + " allocated nodes compared word for word");
  }
}

void Bench::core_reset_bookkeeping(bool board) {
  // Answers that can be judged are judged on the model as it stood. The others wait
  // on an update that the reset lost before it settled, so only their EXPECT lines
  // are checked.
  progress();
  for (size_t serial : pending_) {
    unchecked_orphans_++;
    note("line " + std::to_string(sent_[serial].line) + ": answer not checked, an update before it was lost in the " +
         "core reset before it settled");
    sent_[serial].checked = true;
    for (const Expectation& expect : sent_[serial].expects) check_expect(serial, expect);
    sent_[serial].expects.clear();
  }
  pending_.clear();
  for (auto& entry : outstanding_)
    if (!settled_before(entry.second)) sent_[entry.second].unsure = true;
  unsettled_.clear();
  log_.clear();
  for (PinTally& tally : pin_tally_) {
    tally.count[0] = tally.count[1] = 0;
    tally.slack = kOutstandingPerBank;
    tally.xor_armed = false;
  }
  model_->core_reset();
  shadow_.reset(new wcd::Model(*model_));
  reset_serial_ = sent_.size();
  answered_max_ = model_->state_index();
  oos_.assign(volumes_, 0);
  resynced_.assign(volumes_, 0);
  // When the partner restarted just before us, its fresh INIT may reach our new
  // core, which then marks every volume it owns after the reset, or may not.
  if (pair_mode() && peer_reset_open_)
    for (unsigned vol = 0; vol < volumes_; vol++)
      if (model_->volume(vol).owner == stream_.controller) {
        oos_[vol] = 2;
        stale_[vol] = 1;
      }
  taken_.clear();
  core_was_reset_ = true;
  partner_restarts_ = 0;
  if (partner_) {
    // records that our model applied are gone with the directory, and the
    // partner sends no more until the engine's fresh INIT
    partner_hold_ = true;
    partner_pushed_.clear();
  }
  for (auto& entry : outstanding_) {
    sent_[entry.second].orphan = true;
    orphans_[entry.first] = entry.second;
  }
  outstanding_.clear();
  orphan_deadline_ = UINT64_MAX;
  expect_fresh_ = true;
  if (board) epoch_known_ = false;
  else expected_epoch_ = uint16_t(expected_epoch_ + 1);
  reset_ps_ = now_;
}

void Bench::on_link_up(const LinkEndpoint::InitInfo& info, uint64_t now) {
  note("host link up, fresh " + std::to_string(info.fresh) + ", epoch " + std::to_string(info.epoch) + ", ack " +
       std::to_string(info.ack) + ", limit " + std::to_string(info.limit));
  if (expect_fresh_ && !info.fresh) error("first INIT after a core reset has fresh clear");
  if (!expect_fresh_ && info.fresh) error("INIT has fresh set with no core reset since the last link-up");
  if (epoch_known_ && info.epoch != expected_epoch_)
    error("INIT boot epoch " + std::to_string(info.epoch) + ", expected " + std::to_string(expected_epoch_));
  epoch_known_ = true;
  expected_epoch_ = info.epoch;
  if (info.fresh) {
    link_->release_disturbance();
    check_zeroed(now);
    // responses of requests lost in the reset may still come from the
    // engine's replay buffer for a short while
    orphan_deadline_ = now + 20 * kUs;
  }
  expect_fresh_ = false;
  last_up_ps_ = now;
  if (rate_report_ && link_->stats.link_ups > 1) note_relock(now);
  pll_link_up(2, now);
}

// The engine sends INIT only after zeroing, so every zeroed word must be zero
// by the time the first INIT after a core reset arrives.
void Bench::check_zeroed(uint64_t now) {
  uint64_t least = uint64_t(zero_words_) * 7500;
  if (now - reset_ps_ < least)
    error("INIT " + std::to_string((now - reset_ps_) / kNs) + " ns after the reset, faster than zeroing " +
          std::to_string(zero_words_) + " words can be");
  unsigned dirty = 0;
  for (unsigned bank = 0; bank < 2; bank++)
    for (uint32_t word = 0; word < zero_words_; word++)
      if (store_[bank][word] != 0 && dirty++ < 5)
        error("SRAM " + std::string(bank ? "B" : "A") + " word " + hex(word, 5) + " is " +
              hex(store_[bank][word], 9) + " at the first INIT after reset");
  if (dirty > 5) error(std::to_string(dirty) + " words not zero at the first INIT after reset");
  if (zero_words_ < kBankWords) {
    // words the short zeroing does not reach stand for already-zero SRAM
    for (auto& bank : store_) std::fill(bank.begin() + zero_words_, bank.end(), 0);
  }
}

// SOFT_RESET of one domain in mid-traffic

void Bench::stage_soft_reset(const std::string& domain) {
  if (domain == "core") {
    call([this] {
      link_->hold_disturbance();
      if (partner_) {
        partner_->hold_disturbance();
        partner_hold_ = true;
      }
      disturb("core reset");
      // the partner sees our fresh INIT when the mirror comes back
      if (pair_mode()) peer_->peer_restart();
    });
    spi_write(kRegSoftReset, kResetCore);
    call([this] {
      if (pair_mode())
        note("core reset with " + std::to_string(taken_.size()) + " partner records taken and not written through, " +
             std::to_string(peer_->outstanding_.size()) + " requests outstanding at the partner");
      core_reset_bookkeeping(false);
      // the reset may take effect at the last SCLK edge, before the transfer ends
      reset_ps_ = now_ - 300 * kNs;
    });
    // first access after the reset: either refused as busy or served fresh
    spi_read(kRegFreeCount, [this](uint32_t value, uint32_t) {
      uint32_t fresh = unsigned(model_->free_list(0, 0).size());
      if (value != kCoreBusy && value != fresh)
        error("FREE_COUNT read right after a core reset returned " + hex(value, 8) + ", expected " +
              hex(kCoreBusy, 8) + " or " + std::to_string(fresh));
    });
  } else if (domain == "sram_a" || domain == "sram_b") {
    spi_write(kRegSoftReset, domain == "sram_a" ? kResetSramA : kResetSramB);
  } else if (domain == "host_rx" || domain == "host_tx") {
    auto losses = std::make_shared<unsigned>(0);
    call([this, losses] {
      link_->hold_disturbance();
      *losses = link_->stats.link_losses;
    });
    spi_write(kRegSoftReset, domain == "host_rx" ? kResetHostRx : kResetHostTx);
    wait_until([this, losses] { return link_->stats.link_losses > *losses; },
               "the host link to drop after the " + domain + " reset", 50 * kUs);
    call([this] { link_->release_disturbance(); });
  } else if (domain == "mirror_rx" || domain == "mirror_tx") {
    call([this] {
      disturb(std::string("reset of ") + (pair_mode() ? "" : "our ") + "mirror link");
      if (pair_mode()) peer_->disturb("reset of the partner's mirror link");
      if (partner_) partner_->hold_disturbance();
    });
    spi_write(kRegSoftReset, domain == "mirror_rx" ? kResetMirrorRx : kResetMirrorTx);
    if (partner_) {
      delay(20 * kUs);
      call([this] { partner_->release_disturbance(); });
    }
  } else if (domain == "reg") {
    call([this] { irq_masked_ = false; });
    spi_write(kRegIrqMask, 0x5);
    spi_write(kRegMirrorTimeout, 77);
    spi_write(kRegSoftReset, kResetReg);
    // The target ignores SPI while in reset and reads as zero, so we poll ID
    // until it answers and then expect the reset values.
    auto tries = std::make_shared<unsigned>(0);
    auto poll = std::make_shared<std::function<void(uint32_t, uint32_t)>>();
    *poll = [this, tries, poll](uint32_t value, uint32_t) {
      uint32_t letter = variant_ == wcd::Variant::D ? 0x44 : 0x53;
      if ((value >> 16) == 0x5743 && ((value >> 8) & 0xff) == letter) return;
      if (value != 0) error("ID read after a register-domain reset returned " + hex(value, 8));
      if (++*tries >= 8) {
        error("ID still unreadable 8 transfers after a register-domain reset");
        return;
      }
      spi_read(kRegId, *poll);
      flush_staged();
    };
    spi_read(kRegId, *poll);
    spi_read(kRegIrqMask, [this](uint32_t value, uint32_t) {
      if (value != 0) error("IRQ_MASK reads " + hex(value, 8) + " after a register-domain reset");
      irq_masked_ = value == 0;
    });
    spi_read(kRegMirrorTimeout, [this](uint32_t value, uint32_t) {
      if (value != 50) error("MIRROR_TIMEOUT reads " + std::to_string(value) + " after a register-domain reset");
      timeout_low_ = partner_ && ack_delay_ps_ * 2 >= 50 * kUs;
      mirror_timeout_us_ = 50;
    });
  }
}

// SRAM-domain reset timed from the XOR of an injection. The bench watches for
// the XOR's read of its even word at the SRAM pins and resets the bank's domain
// the given time later, which puts the reset anywhere in the XOR's passage up to
// its answer. The XOR must then take effect exactly once, and a reissue must
// leave exactly one SRAM reissue entry in the error log.

int Bench::sram_command(unsigned bank, uint32_t addr, bool write) {
  if (!reset_armed_ || write || bank != reset_bank_ || addr != reset_word_) return -1;
  reset_armed_ = false;
  reset_fired_ = true;
  tally_reset(bank & 1);
  return reset_delay_ps_;
}

// Reads at the SRAM pins, paired into codewords. Every READ and XOR request reads
// its even word and then its odd word on the next command.
void Bench::tally_read(unsigned bank, uint32_t addr, uint64_t value) {
  PinTally& tally = pin_tally_[bank];
  if (!(addr & 1)) {
    tally.even_valid = true;
    tally.even_addr = addr;
    tally.even = value;
    return;
  }
  bool pair = tally.even_valid && tally.even_addr + 1 == addr;
  tally.even_valid = false;
  if (!pair) return;
  if (tally.xor_armed && tally.xor_word == tally.even_addr) {
    tally.xor_armed = false;
    return;
  }
  uint64_t data = tally.even | ((value & 0xfffffff) << 36), corrected;
  wcd::EccResult result = wcd::secded_decode(data, uint8_t(value >> 28), corrected);
  unsigned kind = result == wcd::EccResult::CORRECTED ? 0 : result == wcd::EccResult::UNCORRECTABLE ? 1 : 2;
  if (kind < 2 && tally.count[kind] < 0xffff) tally.count[kind]++;
}

// SRAM A and B corrected and uncorrectable counters (Registers) against the
// codewords read at the pins since the last core reset, the XORs of INJECT lines
// left out. With no reset since the last core reset they must match exactly.
// Each reset since lowers the floor by the reads it may have cut off. A read at the
// pins while the counter is read raises the ceiling.
void Bench::stage_sram_counts(const std::string& where) {
  static const char* const kKinds[2] = {"corrected", "uncorrectable"};
  auto shown = std::make_shared<std::string>();
  for (unsigned bank = 0; bank < 2; bank++)
    for (unsigned kind = 0; kind < 2; kind++) {
      uint32_t before = pin_tally_[bank].count[kind];
      spi_read(kRegSram + 4 * bank + kind, [this, where, bank, kind, before, shown](uint32_t value, uint32_t) {
        const PinTally& tally = pin_tally_[bank];
        uint32_t most = tally.count[kind];
        uint32_t least = before > tally.slack ? before - tally.slack : 0;
        std::string what = where + ": SRAM " + (bank ? "B " : "A ") + kKinds[kind] + " count reads " +
                           std::to_string(value) + "; " + kKinds[kind] + " codewords read at the pins since the " +
                           "last core reset: " + std::to_string(before);
        if (most != before) what += " (" + std::to_string(most) + " by the register read)";
        if (least != before) what += ", of which resets may have cut off up to " + std::to_string(before - least);
        if (value < least || value > most) error(what);
        *shown += std::string(bank || kind ? ", " : "") + (bank ? "B " : "A ") + kKinds[kind] + " " +
                  std::to_string(value) + " (pins " + std::to_string(before) + ")";
        if (bank && kind) note(where + ": SRAM counters " + *shown);
      });
    }
}

// Reads ERROR_LOG until it answers zero, each read popping one entry
void Bench::stage_log_read(std::shared_ptr<std::vector<uint32_t>> entries) {
  auto poll = std::make_shared<std::function<void(uint32_t, uint32_t)>>();
  *poll = [this, entries, poll](uint32_t value, uint32_t) {
    if (value == 0) return;
    entries->push_back(value);
    if (entries->size() > 40) {
      error("ERROR_LOG still not empty after 40 reads");
      return;
    }
    spi_read(kRegErrorLog, *poll);
    flush_staged();
  };
  spi_read(kRegErrorLog, *poll);
}

void Bench::stage_inject_reset(const StreamLine& line) {
  unsigned bank = line.bank;
  uint32_t word = line.word_address;
  uint64_t mask = line.mask;
  uint32_t address = (uint32_t(bank) << 27) | word;
  uint32_t even = word & ~1u;
  int delay_ps = line.reset_ns * int(kNs);
  uint32_t reissue_register = kRegSram + 4 * bank + 2;
  std::string where = "line " + std::to_string(line.number);

  wait_until([this] { return quiescent() && orphans_.empty(); }, "quiescence before INJECT",
             response_timeout_ps_ + zeroing_ps());
  auto earlier = std::make_shared<std::vector<uint32_t>>();
  stage_log_read(earlier);
  auto reissues = std::make_shared<uint32_t>(0);
  spi_read(reissue_register, [reissues](uint32_t value, uint32_t) { *reissues = value; });
  call([this, bank, even, delay_ps] {
    pin_tally_[bank & 1].xor_armed = true;
    pin_tally_[bank & 1].xor_word = even;
    reset_armed_ = true;
    reset_fired_ = false;
    reset_bank_ = bank;
    reset_word_ = even;
    reset_delay_ps_ = delay_ps;
  });
  spi_write(kRegInjectAddr, address);
  spi_write(kRegInjectMask, uint32_t(mask));
  spi_write(kRegInjectMaskHi, uint32_t(mask >> 32));
  spi_write(kRegInjectGo, 1);
  wait_until([this] { return reset_fired_; }, "the XOR's read at the SRAM pins (" + where + ")", 50 * kUs);
  // the reset pulse, the SRAM side coming back and the reissue
  delay(5 * kUs);
  spi_read(kRegInjectAddr, [this, address](uint32_t value, uint32_t) {
    if ((value & 0x080fffffu) != address) error("INJECT_ADDR reads back " + hex(value, 8));
  });
  delay(2 * kUs);
  call([this, bank, word, mask] { model_->inject(bank, word, mask); });
  auto entries = std::make_shared<std::vector<uint32_t>>();
  stage_log_read(entries);
  spi_read(reissue_register, [this, where, bank, even, line, reissues, entries](uint32_t value, uint32_t) {
    unsigned added = (value - *reissues) & 0xffff;
    uint32_t want = (6u << 28) | (uint32_t(bank) << 27) | even;
    unsigned found = 0;
    // link losses from induced link faults may come in meanwhile
    for (uint32_t entry : *entries) {
      if (entry == want) found++;
      else if ((entry >> 28) != 5) error(where + ": ERROR_LOG holds " + hex(entry, 8) + " after the injection");
    }
    if (found != added)
      error(where + ": SRAM " + (bank ? "B" : "A") + " counted " + std::to_string(added) + " reissues, ERROR_LOG holds " +
            std::to_string(found) + " entries " + hex(want, 8));
    note(where + ": SRAM " + (bank ? "B" : "A") + " reset " + std::to_string(line.reset_ns) +
         " ns after the XOR's read, " + std::to_string(added) + " reissue");
  });
}

// Register probe: every counter block and the access registers, read once with
// the domain running and once with it held in reset, and checked against
// Registers during resets in the specification. A core probe then counts the
// refused accesses until the core has initialized.

namespace {

std::vector<uint32_t> probe_addresses() {
  std::vector<uint32_t> list;
  auto block = [&](uint32_t first, unsigned count) {
    for (unsigned i = 0; i < count; i++) list.push_back(first + i);
  };
  block(kRegLink, 6);
  block(kRegMirrorLink, 6);
  block(kRegSram, 3);
  block(kRegSram + 4, 3);
  block(0x1000, 7);
  block(0x1010, 12);
  block(0x1030, 6);
  block(kRegMirrorCore, 5);
  // REG_CORE_BUSY last, so that it counts every core access of the pass
  for (uint32_t addr : {kRegStatus, kRegSoftReset, kRegIrqStatus, kRegCoreBusy}) list.push_back(addr);
  return list;
}

bool counted_on(uint32_t before, uint32_t value) { return ((value - before) & 0xffff) < 0x8000; }

}  // namespace

std::string Bench::probe_problem(const std::string& domain, uint32_t addr, uint32_t before, uint32_t value) const {
  auto want = [&](uint32_t expected) { return value == expected ? std::string() : hex(expected, 8); };
  bool core_register = addr >= 0x1000;
  bool link_block = addr >= kRegLink && addr < kRegSram;
  bool sram_block = addr >= kRegSram && addr < kRegSram + 8;

  if (domain == "core") {
    if (core_register) return want(kCoreBusy);
    if (link_block || sram_block) return want(0);
    if (addr == kRegStatus) return want(0x01);
    if (addr == kRegIrqStatus) return want(0x02);
    if (addr == kRegSoftReset) return want(0);
    return "";
  }
  if (addr == kRegStatus) {
    uint32_t down = domain == "sram_a" ? 0x20 : domain == "sram_b" ? 0x40 : domain == "host" ? 0x08 : 0x10;
    return want(before & ~down);
  }
  if (addr == kRegIrqStatus) return want(domain == "host" ? 0x3 : domain == "mirror" ? 0x5 : 0);
  if (addr == kRegCoreBusy) return want(before);
  uint32_t losses = domain == "host" ? kRegLink + 3 : domain == "mirror" ? kRegMirrorLink + 3 : 0;
  if (losses && addr == losses) return want((before + 1) & 0xffff);
  if (losses && addr >= losses - 3 && addr < losses)
    return counted_on(before, value) ? std::string() : "at least " + hex(before, 8);
  if (domain == "mirror" && addr == kRegMirrorCore + 3) return want(before + 1);
  return want(before);
}

void Bench::stage_probe(const std::string& domain) {
  unsigned bit = domain == "core" ? kHoldCore : domain == "sram_a" ? kHoldSramA : domain == "sram_b" ? kHoldSramB
                 : domain == "host" ? kHoldHost : kHoldMirror;
  std::string where = "probe of " + domain;
  std::vector<uint32_t> addresses = probe_addresses();

  wait_until([this] { return quiescent() && orphans_.empty(); }, "quiescence before PROBE",
             response_timeout_ps_ + zeroing_ps());
  delay(5 * kUs);
  auto earlier = std::make_shared<std::vector<uint32_t>>();
  stage_log_read(earlier);
  spi_write(kRegIrqStatus, 0x7);
  auto before = std::make_shared<std::map<uint32_t, uint32_t>>();
  for (uint32_t addr : addresses)
    spi_read(addr, [before, addr](uint32_t value, uint32_t) { (*before)[addr] = value; });

  // into reset, with the bookkeeping of the matching RESET line
  call([this, domain] {
    if (domain == "core") {
      link_->hold_disturbance();
      if (partner_) {
        partner_->hold_disturbance();
        partner_hold_ = true;
      }
      disturb("core held in reset");
      core_reset_bookkeeping(false);
    } else if (domain == "host") {
      link_->hold_disturbance();
    } else if (domain == "mirror") {
      disturb("our mirror link held in reset");
      if (partner_) partner_->hold_disturbance();
    }
  });
  stage_hold(bit);
  if (domain == "host")
    wait_until([this] { return !link_->up(); }, "the host link to drop in the " + where, 50 * kUs);
  if (domain == "mirror" && partner_)
    wait_until([this] { return !partner_->up(); }, "the mirror link to drop in the " + where, 50 * kUs);
  delay(5 * kUs);

  auto refused = std::make_shared<unsigned>(0);
  for (uint32_t addr : addresses)
    spi_read(addr, [this, domain, where, before, addr, refused](uint32_t value, uint32_t) {
      if (addr >= 0x1000 && value == kCoreBusy) (*refused)++;
      uint32_t base = (*before)[addr];
      if (addr == kRegCoreBusy && domain == "core") {
        uint32_t want = (base + *refused) & 0xffff;
        if (value != want)
          error(where + ": REG_CORE_BUSY reads " + std::to_string(value) + ", " + std::to_string(*refused) +
                " core accesses refused since it read " + std::to_string(base));
        return;
      }
      std::string problem = probe_problem(domain, addr, base, value);
      if (!problem.empty())
        error(where + ": register " + hex(addr, 4) + " reads " + hex(value, 8) + " in reset, expected " + problem +
              " (" + hex(base, 8) + " before)");
    });

  // the log is a core register, so a core in reset refuses its read
  auto entries = std::make_shared<std::vector<uint32_t>>();
  if (domain == "core") {
    spi_read(kRegErrorLog, [this, where, refused](uint32_t value, uint32_t) {
      if (value == kCoreBusy) (*refused)++;
      else error(where + ": ERROR_LOG reads " + hex(value, 8) + " in reset");
    });
  } else {
    stage_log_read(entries);
    call([this, where, domain, entries] {
      std::vector<uint32_t> want;
      if (domain == "host") want.push_back(5u << 28);
      if (domain == "mirror") want.push_back((5u << 28) | (1u << 27));
      if (*entries != want)
        error(where + ": ERROR_LOG holds [" + words_text(*entries) + "], expected [" + words_text(want) + "]");
    });
  }

  // out of reset
  stage_hold(0);
  if (domain == "core") {
    call([this] { reset_ps_ = now_; });
    auto poll = std::make_shared<std::function<void(uint32_t, uint32_t)>>();
    *poll = [this, where, refused, poll](uint32_t value, uint32_t) {
      if (value != kCoreBusy) return;
      (*refused)++;
      if (*refused > 2000) {
        error(where + ": FREE_COUNT still refused after 2000 reads");
        return;
      }
      spi_read(kRegFreeCount, *poll);
      flush_staged();
    };
    spi_read(kRegFreeCount, *poll);
    spi_read(kRegCoreBusy, [this, where, before, refused](uint32_t value, uint32_t) {
      uint32_t want = ((*before)[kRegCoreBusy] + *refused) & 0xffff;
      if (value != want)
        error(where + ": REG_CORE_BUSY reads " + std::to_string(value) + " once the core answers, expected " +
              std::to_string(want) + " for " + std::to_string(*refused) + " refused accesses");
      note(where + ": " + std::to_string(*refused) + " core accesses refused and counted");
    });
  } else if (domain == "host") {
    wait_until([this] { return link_->up(); }, "the host link after the " + where, 300 * kUs);
    call([this] { link_->release_disturbance(); });
  } else if (domain == "mirror") {
    if (partner_) {
      wait_until([this] { return partner_->up(); }, "the mirror link after the " + where, 300 * kUs);
      call([this] { partner_->release_disturbance(); });
    }
  } else {
    delay(5 * kUs);
  }
}

// New capture steps. Both SRAM domains stay in reset while the clocks move, so
// the write waits for quiescence and the stream goes on once SRAM_PHASE reads
// the targets with bit 31 clear.
void Bench::stage_phase(const StreamLine& line) {
  std::string where = "PHASE of line " + std::to_string(line.number);
  uint32_t want = line.steps[0] | (line.steps[1] << 8);
  uint32_t written = want;
  if (plant_ == "phase") written ^= 1;

  wait_until([this] { return quiescent() && orphans_.empty(); }, "quiescence before " + where,
             response_timeout_ps_ + zeroing_ps());
  spi_write(kRegSramPhase, written);

  auto reads = std::make_shared<unsigned>(0);
  auto poll = std::make_shared<std::function<void(uint32_t, uint32_t)>>();
  *poll = [this, where, want, reads, poll](uint32_t value, uint32_t) {
    (*reads)++;
    if (value >> 31) {
      if (*reads >= 50) {
        error(where + ": SRAM_PHASE still moving after " + std::to_string(*reads) + " reads");
        return;
      }
      spi_read(kRegSramPhase, *poll);
      flush_staged();
      return;
    }
    if (value != want) error(where + ": SRAM_PHASE reads " + hex(value, 8) + ", expected " + hex(want, 8));
    else note(where + ": the capture clocks are there after " + std::to_string(*reads) + " reads");
  };
  spi_read(kRegSramPhase, *poll);
}

// Stream driver

bool Bench::can_send(const StreamLine& line) const {
  if (!link_->up() || !link_->ready_for_data() || expect_fresh_) return false;
  unsigned tag = (line.words[0] >> 20) & 0xff;
  if (outstanding_.count(tag)) return false;
  if (orphans_.count(tag) && now_ < orphan_deadline_) return false;
  if (pace_ps_ && now_ < next_send_ps_) return false;
  return true;
}

void Bench::send(const StreamLine& line) {
  Sent sent;
  sent.line = line.number;
  sent.wire_tag = (line.words[0] >> 20) & 0xff;
  sent.words = line.words;
  sent.sent_ps = now_;
  sent.since_reset = reset_serial_;
  wcd::Response bad;
  try {
    sent.decoded = wcd::decode_request(line.words, sent.request, bad, variant_);
    if (!sent.decoded) {
      sent.expected = bad;
    } else if (sent.request.op == wcd::Op::LOOKUP || sent.request.op == wcd::Op::RANGE) {
      sent.lookup = true;
      sent.first = lookup_floor();
      if (sent.request.op == wcd::Op::RANGE)
        for (const auto& entry : outstanding_) {
          const Sent& earlier = sent_[entry.second];
          if (earlier.lookup && earlier.request.op == wcd::Op::RANGE) sent.ranges_ahead++;
        }
    } else {
      sent.expected = model_->execute(sent.request);
      sent.index = model_->state_index();
      wcd::Status status = sent.expected.status;
      sent.mirrorable = variant_ == wcd::Variant::D && status != wcd::Status::BAD_REQUEST &&
                        status != wcd::Status::NOT_OWNER;
      std::vector<uint32_t> payload;
      if (mirror_ && model_->last_record(payload)) {
        sent.first_record = own_records_.size();
        for (size_t offset = 0; offset + kRecordWords <= payload.size(); offset += kRecordWords) {
          OwnRecord record;
          record.serial = sent_.size();
          record.words.assign(payload.begin() + std::ptrdiff_t(offset),
                              payload.begin() + std::ptrdiff_t(offset + kRecordWords));
          // +plant=record spoils the third expected record, to show that the check fires
          if (plant_ == "record" && own_records_.size() == 2) record.words[5] ^= 1;
          own_records_.push_back(record);
          sent.records++;
        }
      }
      if (sent.request.op == wcd::Op::RESYNC) resynced_any_ = true;
    }
  } catch (const std::exception& problem) {
    error("line " + std::to_string(line.number) + ": the model threw: " + problem.what());
    abort_run("model failure");
    return;
  }

  if (rate_report_ && sent.decoded) classify_request(sent);
  if (pace_ps_) next_send_ps_ = std::max(next_send_ps_ + pace_ps_, now_);

  orphans_.erase(sent.wire_tag);
  size_t serial = sent_.size();
  if (sent.decoded && !sent.lookup) {
    LoggedOp op;
    op.host = true;
    op.serial = serial;
    log_.push_back(op);
    unsettled_.insert(serial);
  }
  sent_.push_back(sent);
  outstanding_[sent.wire_tag] = serial;
  last_by_tag_[line.tag] = serial;
  link_->push(line.words);
  requests_sent_++;
  last_progress_ps_ = now_;
  if (rate_report_) send_state(kSendReady);

  // induced events due after this request
  auto range = events_.equal_range(requests_sent_);
  for (auto event = range.first; event != range.second; ++event) {
    note("induced event '" + event->second + "' after request " + std::to_string(requests_sent_));
    if (event->second == "clock_stop") {
      link_->note_disturbance();
      pending_stop_ps_ = std::uniform_int_distribution<uint64_t>(1500 * kNs, 3 * kUs)(rng_);
    } else if (event->second == "ts1") {
      link_->force_retrain(now_, 32);
    } else if (event->second == "mirror_ts1" && partner_) {
      note(std::to_string(ack_due_.size()) + " records wait for our acknowledge at the mirror retrain");
      disturb("induced mirror retrain");
      partner_->force_retrain(now_, 32);
      mirror_retrained_ = true;
    } else if (event->second == "board") {
      stage_board_reset(false);
      flush_staged();
    } else if (event->second == "mirror_tx") {
      stage_soft_reset("mirror_tx");
      flush_staged();
    } else if (event->second == "partner_restart" && partner_) {
      // The partner writes through what it has received before it loses its
      // directory, so it acknowledges everything at once. Its INIT then shows
      // fresh and a new epoch until the link is up again.
      disturb("partner restart");
      while (!ack_due_.empty()) {
        partner_->acknowledge(1);
        last_ack_ps_ = now_;
        record_acknowledged(ack_due_.front().second, now_);
        ack_due_.pop_front();
      }
      partner_fresh_ = true;
      partner_epoch_ = uint16_t(partner_epoch_ + 1);
      partner_->set_local_init(true, partner_epoch_);
      partner_->force_retrain(now_, 32);
    }
  }
}

bool Bench::advance_stream() {
  if (stream_done_) {
    if (end_started_) return false;
    end_started_ = true;
    auto partner_done = [this] {
      return !partner_model_ || (partner_pc_ == partner_stream_.lines.size() && partner_queue_.empty() &&
                                 partner_pushed_.empty());
    };
    stage_barrier("the end of the stream");
    wait_until([this] { return quiescent(); }, "every response at the end", response_timeout_ps_ * 2);
    if (partner_model_) {
      // the partner's records may still be paced out after our own stream
      wait_until(partner_done, "the partner's records to be acknowledged", timeout_ps_);
      wait_until([this] { return quiescent(); }, "", response_timeout_ps_);
    }
    if (pair_mode()) {
      stage_barrier("quiescence at the end");
      stage_settle("at the end");
      stage_barrier("the mirror settled at the end");
    }
    stage_audit("end");
    stage_expected_registers();
    if (pair_mode()) {
      stage_barrier("the end audit");
      if (unit_ == 0) call([this] { cross_compare(); });
    }
    call([this] { finish_run(); });
    flush_staged();
    return true;
  }
  if (pc_ >= stream_.lines.size()) {
    stream_done_ = true;
    if (rate_report_) send_state(kSendDone);
    return true;
  }

  const StreamLine& line = stream_.lines[pc_];
  switch (line.kind) {
    case LineKind::REQUEST:
      if (!can_send(line)) {
        if (rate_report_) send_state(blocked_state());
        return false;
      }
      send(line);
      break;
    case LineKind::WAIT:
      wait_until([this] { return quiescent(); }, "every response at WAIT (line " + std::to_string(line.number) + ")",
                 response_timeout_ps_ * 2);
      break;
    case LineKind::EXPECT: {
      size_t serial = last_by_tag_.at(line.tag);
      Expectation expect{line.number, line.status, line.has_data, line.data};
      if (sent_[serial].checked) check_expect(serial, expect);
      else sent_[serial].expects.push_back(expect);
      break;
    }
    case LineKind::OWNER: {
      unsigned volume = line.volume, owner = line.owner;
      wait_until([this] { return quiescent() && orphans_.empty(); }, "quiescence before OWNER",
                 response_timeout_ps_ + zeroing_ps());
      if (variant_ == wcd::Variant::D) {
        spi_write(kRegVolumeOwner + volume, owner);
        spi_read(kRegVolumeOwner + volume, [this, volume, owner](uint32_t value, uint32_t) {
          if ((value & 1) != owner) error("VOLUME_OWNER " + std::to_string(volume) + " reads back " + hex(value, 8));
        });
      } else {
        call([this, line] { note("line " + std::to_string(line.number) + ": OWNER has no register in S"); });
      }
      call([this, volume, owner] {
        advance_shadow();
        if (!log_.empty()) error("an update may still be refused at OWNER");
        model_->set_owner(volume, owner);
        shadow_->set_owner(volume, owner);
      });
      break;
    }
    case LineKind::INJECT: {
      if (line.reset_ns >= 0) {
        stage_inject_reset(line);
        break;
      }
      unsigned bank = line.bank;
      uint32_t word = line.word_address;
      uint64_t mask = line.mask;
      uint32_t address = (uint32_t(bank) << 27) | word;
      wait_until([this] { return quiescent() && orphans_.empty(); }, "quiescence before INJECT",
                 response_timeout_ps_ + zeroing_ps());
      call([this, bank, word] {
        pin_tally_[bank & 1].xor_armed = true;
        pin_tally_[bank & 1].xor_word = word & ~1u;
      });
      spi_write(kRegInjectAddr, address);
      spi_write(kRegInjectMask, uint32_t(mask));
      spi_write(kRegInjectMaskHi, uint32_t(mask >> 32));
      spi_write(kRegInjectGo, 1);
      // The read-back follows GO through the same crossing, and the pause
      // lets the XOR reach the SRAM before the next request goes out.
      spi_read(kRegInjectAddr, [this, address](uint32_t value, uint32_t) {
        if ((value & 0x080fffffu) != address) error("INJECT_ADDR reads back " + hex(value, 8));
      });
      delay(2 * kUs);
      call([this, bank, word, mask] {
        advance_shadow();
        if (!log_.empty()) error("an update may still be refused at INJECT");
        model_->inject(bank, word, mask);
        shadow_->inject(bank, word, mask);
      });
      break;
    }
    case LineKind::RESET:
      note("line " + std::to_string(line.number) + ": reset of " + line.domain);
      stage_soft_reset(line.domain);
      break;
    case LineKind::AUDIT:
      stage_audit("line " + std::to_string(line.number));
      break;
    case LineKind::PROBE:
      note("line " + std::to_string(line.number) + ": register probe with " + line.domain + " in reset");
      stage_probe(line.domain);
      break;
    case LineKind::UNLOCK:
      stage_pll_unlock(line);
      break;
    case LineKind::PHASE:
      note("line " + std::to_string(line.number) + ": capture steps to " + std::to_string(line.steps[0]) + " and " +
           std::to_string(line.steps[1]));
      stage_phase(line);
      break;
    case LineKind::BARRIER:
      stage_barrier("line " + std::to_string(line.number));
      break;
    case LineKind::SETTLE:
      stage_settle("at line " + std::to_string(line.number));
      break;
    case LineKind::SYNC: {
      unsigned volume = line.volume;
      wait_until([this] { return quiescent() && orphans_.empty(); }, "quiescence before SYNC",
                 response_timeout_ps_ + zeroing_ps());
      spi_write(kRegVolumeSync + volume, 1);
      // VOLUME_SYNC clears the mark only after a RESYNC mode 1 since the last mark
      call([this, volume] {
        if (resynced_[volume] == 1) oos_[volume] = 0;
        else if (resynced_[volume] == 2 && oos_[volume] == 1) oos_[volume] = 2;
      });
      break;
    }
    case LineKind::PAUSE:
      delay(uint64_t(line.value) * kUs);
      break;
    case LineKind::WRITE: {
      note("line " + std::to_string(line.number) + ": write of " + hex(line.register_value, 8) + " to register " +
           hex(line.register_address, 4) + " begins");
      Step step;
      step.kind = Step::SPI_WRITE;
      step.addr = line.register_address;
      step.data = line.register_value;
      step.forked = true;
      stage(std::move(step));
      break;
    }
    case LineKind::READ: {
      uint32_t address = line.register_address, want = line.register_value;
      std::string where = "line " + std::to_string(line.number);
      wait_until([this] { return quiescent() && orphans_.empty(); }, "every response at READ (" + where + ")",
                 response_timeout_ps_ * 2);
      spi_read(address, [this, address, want, where](uint32_t value, uint32_t) {
        if (value != want)
          error(where + ": register " + hex(address, 4) + " reads " + hex(value, 8) + ", the stream expects " +
                hex(want, 8));
      });
      break;
    }
    case LineKind::CUT: {
      uint64_t length = uint64_t(line.value) * kUs;
      call([this, length] {
        pair->cut_until_ps = now_ + length;
        pair->cuts++;
        note("mirror wires cut for " + std::to_string(length / kUs) + " us");
        for (Bench* unit : pair->unit) {
          unit->disturb("mirror wires cut");
          unit->relock_from_ps_ = now_ + length;
        }
      });
      break;
    }
    case LineKind::TIMEOUT: {
      unsigned value = line.value;
      spi_write(kRegMirrorTimeout, value);
      spi_read(kRegMirrorTimeout, [this, value](uint32_t read, uint32_t) {
        if (read != value) error("MIRROR_TIMEOUT reads back " + std::to_string(read) + ", written " +
                                 std::to_string(value));
      });
      call([this, value] {
        disturb("MIRROR_TIMEOUT set to " + std::to_string(value) + " us");
        timeout_low_ = value < kSafeTimeoutUs;
      });
      break;
    }
  }
  pc_++;
  flush_staged();
  return true;
}

// Responses. An update answered BUSY with bit 0 of word 0 set was refused before it
// started, so the model takes it back and runs the updates after it again. An answer is
// judged only once no update before it can still be refused, because a refusal changes
// what the model predicts for everything after it.

void Bench::on_response(const std::vector<uint32_t>& words, uint64_t now) {
  now_ = now;
  last_progress_ps_ = now;
  if (words.empty()) {
    error("response frame with no payload");
    return;
  }
  unsigned tag = (words[0] >> 20) & 0xff;
  size_t serial;
  auto found = outstanding_.find(tag);
  if (found != outstanding_.end()) {
    serial = found->second;
    outstanding_.erase(found);
  } else {
    auto orphan = orphans_.find(tag);
    if (orphan == orphans_.end()) {
      error("response " + words_text(words) + " for tag " + std::to_string(tag) + ", which is not outstanding");
      return;
    }
    serial = orphan->second;
    orphans_.erase(orphan);
  }
  Sent& sent = sent_[serial];
  sent.answered = true;
  sent.answered_ps = now;
  sent.got_words = words;
  sent.got = decode_response(words);
  if (sent.lookup) sent.last = model_->state_index();

  // Answer time from the request's last beat to the response's first beat, unless the
  // host link came up again in between. The response's CRC word ends with the beat just
  // taken, so its header began a frame earlier.
  uint64_t beats = (words.size() + 2) * 4;
  if (beats <= kBeatRing && rx_beats_ >= beats) sent.first_out_ps = rx_beat_ps_[(rx_beats_ - beats) % kBeatRing];
  if (sent.last_in_ps && sent.first_out_ps > sent.last_in_ps) {
    uint64_t since = std::max(sent.last_in_ps, last_up_ps_);
    double us = sent.first_out_ps > since ? double(sent.first_out_ps - since) / kUs : 0.0;
    if (us > longest_answer_us_) {
      longest_answer_us_ = us;
      longest_answer_line_ = sent.line;
    }
    if (sent.first_out_ps > since + response_timeout_ps_) {
      late_answers_++;
      error("line " + std::to_string(sent.line) + " tag " + std::to_string(tag) + ": answered " + std::to_string(us) +
            " us after its last bit, past the limit of " + std::to_string(response_timeout_ps_ / kUs) + " us");
    }
  }

  if (latency_trace_)
    std::printf("tb: %.3f us: line %u tag %u answered %.3f us after it was sent\n", double(now) / kUs, sent.line, tag,
                double(now - sent.sent_ps) / kUs);
  if (rate_report_) note_answer(serial, words.size(), now);
  pll_service_answer(serial, now);

  // +plant=range answers the first range that no stepper can have refused with a
  // refusal, as an engine that refuses too much would, to show that the check fires
  bool range = sent.lookup && sent.request.op == wcd::Op::RANGE;
  if (plant_ == "range" && range && sent.ranges_ahead < 2 && sent.got.status != wcd::Status::BUSY) {
    sent.got_words = {(words[0] & 0xfff00000u) | (uint32_t(wcd::Status::BUSY) << 16) | 1u, 0};
    sent.got = decode_response(sent.got_words);
    note("planted: line " + std::to_string(sent.line) + " tag " + std::to_string(tag) + " answered as refused");
    plant_.clear();
  }

  bool update = sent.decoded && !sent.lookup;
  if (update && sent.got.status == wcd::Status::BUSY && (words[0] & 1)) {
    refuse(serial);
  } else if (range && sent.got.status == wcd::Status::BUSY) {
    refuse_range(serial);
  } else {
    if (update && !sent.orphan) answered_max_ = std::max(answered_max_, sent.index);
    settle(serial);
    pending_.insert(serial);
  }
  progress();
}

bool Bench::checkable(const Sent& sent, size_t serial) const {
  if (sent.orphan || !sent.decoded) return true;
  if (sent.lookup) return unsettled_.empty() || sent_[*unsettled_.begin()].index > sent.last;
  return settled_before(serial);
}

// Matches own records that reached the partner, moves the shadow model on, and
// judges the answers that can be judged
void Bench::progress() {
  while (arrival_cursor_ < arrivals_.size() && match_arrival(arrival_cursor_)) arrival_cursor_++;
  advance_shadow();
  for (auto it = pending_.begin(); it != pending_.end();) {
    size_t serial = *it;
    if (!checkable(sent_[serial], serial)) {
      ++it;
      continue;
    }
    it = pending_.erase(it);
    check_answer(serial);
  }
}

void Bench::check_answer(size_t serial) {
  Sent& sent = sent_[serial];
  const std::vector<uint32_t>& words = sent.got_words;
  uint64_t now = sent.answered_ps;
  std::string where = "line " + std::to_string(sent.line) + " tag " + std::to_string(sent.wire_tag);

  if (sent.orphan && (sent.lookup || sent.unsure)) {
    // the states it could see were wiped by the core reset, or an update before it
    // may have been refused unseen
    unchecked_orphans_++;
    note(where + ": answered across a core reset, not checked");
  } else if (sent.lookup) {
    std::vector<wcd::Response> allowed;
    try {
      allowed = model_->lookup_window(sent.request, sent.first, sent.last);
    } catch (const std::exception& problem) {
      error(where + ": lookup_window(" + std::to_string(sent.first) + ", " + std::to_string(sent.last) +
            ") threw: " + problem.what());
    }
    bool match = false;
    for (const wcd::Response& response : allowed) match = match || wcd::encode_response(response) == words;
    lookups_checked_++;
    if (!match) {
      std::string options;
      for (const wcd::Response& response : allowed) options += " [" + words_text(wcd::encode_response(response)) + "]";
      error(where + ": lookup answered " + words_text(words) + ", allowed in states " + std::to_string(sent.first) +
            ".." + std::to_string(sent.last) + ":" + options);
    }
  } else {
    std::vector<uint32_t> expected = wcd::encode_response(sent.expected);
    updates_checked_++;
    // While the mirror is disturbed, a mirrored update may answer MIRROR_DOWN
    // with zero data instead, and its volume is then out of sync.
    bool down = false;
    if (expected != words && sent.mirrorable) {
      wcd::Response held = sent.expected;
      held.status = wcd::Status::MIRROR_DOWN;
      held.data = 0;
      held.map = 0;
      if (wcd::encode_response(held) == words) {
        down = true;
        if (!disturbed_between(sent.sent_ps, now))
          error(where + ": answered MIRROR_DOWN while the mirror was up and quiet");
      }
    }
    if (down) {
      sent.down = true;
      mirror_down_answers_++;
      record_gap_ = true;
      // an answer that crossed a core reset marked a table that the reset has cleared
      if (sent.request.op != wcd::Op::DRAIN && !sent.orphan) {
        mark(mark_volume(sent.request));
        stale_[mark_volume(sent.request)] = 1;
      }
    } else if (expected != words) {
      error(where + ": response " + words_text(words) + ", model " + words_text(expected) +
            (sent.orphan ? " (answered across a core reset)" : ""));
    } else if (sent.mirrorable && mirror_ && !sent.orphan) {
      check_own_records(sent, where, now);
      if (sent.request.op == wcd::Op::RESYNC && sent.request.mode == 1 && sent.expected.status == wcd::Status::OK)
        resynced_[sent.request.vol] = 1;
      if (sent.request.op == wcd::Op::RESYNC && sent.request.mode != 0 && sent.expected.status == wcd::Status::OK)
        stale_[sent.request.vol] = 0;
      // The partner cloned its own copy of the source, so a clone of a source that is out of
      // sync is marked at its commit and its copy is not current. Responses leave in commit
      // order, so the source's mark here is the one the engine saw.
      if (sent.request.op == wcd::Op::RESYNC && sent.request.mode == 2 && sent.expected.status == wcd::Status::OK &&
          sent.request.vol2 < volumes_ && oos_[sent.request.vol2] == 1) {
        mark(sent.request.vol);
        stale_[sent.request.vol] = 1;
      }
    }
    // service after a cut: the first update sent after the wires are joined
    // again and answered other than MIRROR_DOWN
    if (!down && sent.mirrorable && mirror_ && !sent.orphan && relock_from_ps_ && sent.sent_ps >= relock_from_ps_ &&
        now > relock_from_ps_) {
      relock_us_.push_back(double(now - relock_from_ps_) / kUs);
      note(where + ": first mirrored answer " + std::to_string(relock_us_.back()) +
           " us after the mirror wires were joined again");
      if (relock_us_.back() > 100.0) error("mirror service came back more than 100 us after the cut ended");
      relock_from_ps_ = 0;
    }
  }

  sent.checked = true;
  for (const Expectation& expect : sent.expects) check_expect(serial, expect);
  sent.expects.clear();
}

// The refusal must carry the update's own opcode and tag with zero data, and the
// update must not have sent a record
void Bench::refuse(size_t serial) {
  Sent& sent = sent_[serial];
  std::string where = "line " + std::to_string(sent.line) + " tag " + std::to_string(sent.wire_tag);
  wcd::Response refusal;
  refusal.op = sent.request.op;
  refusal.tag = sent.request.tag;
  refusal.status = wcd::Status::BUSY;
  std::vector<uint32_t> want = wcd::encode_response(refusal);
  want[0] |= 1;
  if (sent.got_words != want)
    error(where + ": refusal " + words_text(sent.got_words) + ", expected " + words_text(want));
  if (sent.started) error(where + ": refused although one of its records reached the partner");
  sent.refused = true;
  sent.checked = true;
  settle(serial);
  // an answer this late comes from the start limit, not from a full queue
  if (sent.last_in_ps && sent.first_out_ps > sent.last_in_ps + 30 * kUs) late_refusals_++;
  if (sent.orphan) {
    note(where + ": refused before it started, in flight across a core reset");
  } else {
    refusals_.insert(serial);
    // +plant=refusal keeps the first refused update that the model answered OK, to show
    // that the checks fire
    bool planted = plant_ == "refusal" && sent.expected.status == wcd::Status::OK;
    bool logged = false;
    for (LoggedOp& op : log_)
      if (op.host && op.serial == serial) {
        op.refused = !planted;
        logged = true;
      }
    if (!logged) {
      error(where + ": refused after the bench had taken it as settled");
    } else if (planted) {
      note("planted: " + where + " stays in the model although it was refused");
      plant_.clear();
    } else {
      replay();
    }
  }
  for (const Expectation& expect : sent.expects) check_expect(serial, expect);
  sent.expects.clear();
}

// A range that finds both steppers busy is refused with bit 0 set and a zero mask. That
// can only happen when at least two earlier ranges were unanswered when it was sent,
// because only those can still hold a stepper when the decoder reaches it.
void Bench::refuse_range(size_t serial) {
  Sent& sent = sent_[serial];
  std::string where = "line " + std::to_string(sent.line) + " tag " + std::to_string(sent.wire_tag);
  wcd::Response refusal;
  refusal.op = wcd::Op::RANGE;
  refusal.tag = sent.request.tag;
  refusal.status = wcd::Status::BUSY;
  refusal.map = 1;
  if (sent.got_words != wcd::encode_response(refusal))
    error(where + ": range refusal " + words_text(sent.got_words) + ", expected " +
          words_text(wcd::encode_response(refusal)));
  if (sent.ranges_ahead < 2)
    error(where + ": range refused with only " + std::to_string(sent.ranges_ahead) +
          " earlier ranges unanswered when it was sent");
  sent.refused = true;
  sent.checked = true;
  refused_ranges_++;
  for (const Expectation& expect : sent.expects) check_expect(serial, expect);
  sent.expects.clear();
}

// An update refused before it started is replayed as one that changes nothing, so
// every later update keeps its state index and every lookup window its meaning.
void Bench::execute_refused(wcd::Model& model) {
  wcd::Request nothing;
  model.execute(nothing);
}

// Rebuilds the model from the shadow and the log. No update in the log can have
// been judged or have sent a record that was matched yet, because each of them
// follows the first update that may still be refused.
void Bench::replay() {
  auto started = std::chrono::steady_clock::now();
  std::unique_ptr<wcd::Model> model(new wcd::Model(*shadow_));
  for (LoggedOp& op : log_) {
    replayed_ops_++;
    if (!op.host) {
      model->apply_record(op.words);
      continue;
    }
    Sent& sent = sent_[op.serial];
    std::string where = "line " + std::to_string(sent.line) + " tag " + std::to_string(sent.wire_tag);
    for (size_t i = sent.first_record; i < sent.first_record + sent.records; i++) {
      if (own_records_[i].received) error(where + ": a replay drops a record that already reached the partner");
      own_records_[i].dropped = true;
    }
    sent.first_record = own_records_.size();
    sent.records = 0;
    if (op.refused) {
      execute_refused(*model);
    } else {
      wcd::Response before = sent.expected;
      sent.expected = model->execute(sent.request);
      wcd::Status status = sent.expected.status;
      sent.mirrorable = variant_ == wcd::Variant::D && status != wcd::Status::BAD_REQUEST &&
                        status != wcd::Status::NOT_OWNER;
      if (sent.checked && !(sent.expected == before))
        error(where + ": judged before a refusal changed the model's answer from " +
              words_text(wcd::encode_response(before)) + " to " + words_text(wcd::encode_response(sent.expected)));
      std::vector<uint32_t> payload;
      if (mirror_ && model->last_record(payload)) {
        for (size_t offset = 0; offset + kRecordWords <= payload.size(); offset += kRecordWords) {
          OwnRecord record;
          record.serial = op.serial;
          record.words.assign(payload.begin() + std::ptrdiff_t(offset),
                              payload.begin() + std::ptrdiff_t(offset + kRecordWords));
          own_records_.push_back(record);
          sent.records++;
        }
      }
    }
    if (model->state_index() != sent.index)
      error(where + ": the replay reached state " + std::to_string(model->state_index()) + " instead of " +
            std::to_string(sent.index));
  }
  model_ = std::move(model);
  replays_++;
  replay_seconds_ += std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
}

// The shadow model takes every operation up to the first update that may still be
// refused
void Bench::advance_shadow() {
  while (!log_.empty()) {
    LoggedOp& op = log_.front();
    if (op.host) {
      if (unsettled_.count(op.serial)) break;
      if (op.refused) execute_refused(*shadow_);
      else shadow_->execute(sent_[op.serial].request);
    } else {
      shadow_->apply_record(op.words);
    }
    log_.pop_front();
  }
}

// Own records reach the partner in commit order, each exactly once. One may be
// missing only for an update that is lost, not yet answered, or answered
// MIRROR_DOWN, and a normal answer checks that its records arrived.
bool Bench::record_skippable(const Sent& sent) const {
  return sent.orphan || !sent.answered || sent.got.status == wcd::Status::MIRROR_DOWN;
}

size_t Bench::record_arrived(const std::vector<uint32_t>& words, uint64_t now) {
  Arrival arrival;
  arrival.words = words;
  arrival.received_ps = now;
  arrivals_.push_back(arrival);
  size_t index = arrivals_.size() - 1;
  progress();
  return index;
}

void Bench::record_acknowledged(size_t arrival, uint64_t now) {
  if (arrival < arrivals_.size()) arrivals_[arrival].acked_ps = now;
}

// A record is matched only once every update before the one it may belong to has
// settled, because a refusal changes the records expected after it.
bool Bench::match_arrival(size_t index) {
  Arrival& arrival = arrivals_[index];
  long first = -1, chosen = -1;
  for (size_t i = own_cursor_; i < own_records_.size(); i++) {
    const OwnRecord& record = own_records_[i];
    if (record.dropped) continue;
    if (!settled_before(record.serial)) return false;
    const Sent& sent = sent_[record.serial];
    if (record.words == arrival.words) {
      if (first < 0) first = long(i);
      // of two equal records, take the one whose update still needs it
      if (!sent.orphan && !(sent.answered && sent.got.status == wcd::Status::MIRROR_DOWN)) {
        chosen = long(i);
        break;
      }
    }
    if (!record_skippable(sent)) break;
  }
  if (chosen < 0) chosen = first;
  if (chosen < 0) {
    size_t next = own_cursor_;
    while (next < own_records_.size() && own_records_[next].dropped) next++;
    if (next >= own_records_.size()) {
      error("record " + words_text(arrival.words) + " reached the partner with none expected");
      return true;
    }
    // Count it as the next expected record, so one wrong record gives one error
    // and not one for every record after it
    chosen = long(next);
    error("record " + words_text(arrival.words) + " reached the partner where line " +
          std::to_string(sent_[own_records_[next].serial].line) + " expects " + words_text(own_records_[next].words));
  }
  OwnRecord& record = own_records_[size_t(chosen)];
  record.received = true;
  record.received_ps = arrival.received_ps;
  record.arrival = long(index);
  arrival.record = chosen;
  own_cursor_ = size_t(chosen) + 1;
  records_checked_++;
  sent_[record.serial].started = true;
  settle(record.serial);
  return true;
}

void Bench::check_own_records(const Sent& sent, const std::string& where, uint64_t now) {
  for (size_t i = sent.first_record; i < sent.first_record + sent.records; i++) {
    const OwnRecord& record = own_records_[i];
    uint64_t acked = record.arrival >= 0 ? arrivals_[size_t(record.arrival)].acked_ps : 0;
    if (!record.received)
      error(where + ": answered " + wcd::status_name(sent.expected.status) + " but its record " +
            words_text(record.words) + " never reached the partner");
    else if (!acked || acked > now)
      error(where + ": answered before the partner acknowledged its record");
  }
}

// An EXPECT line states the outcome in file order. A refusal before the request
// changes that order, so a miss is then only noted, the answer itself having been
// judged against the model.
void Bench::check_expect(size_t serial, const Expectation& expect) {
  const Sent& sent = sent_[serial];
  if (sent.refused) {
    if (refused_expects_++ < 5)
      note("EXPECT on line " + std::to_string(expect.line) + " not checked: the request was refused" +
           (refused_expects_ == 5 ? ", further ones only counted" : ""));
    return;
  }
  expects_checked_++;
  bool match = sent.got.status == expect.status && (!expect.has_data || sent.got.data == expect.data);
  if (!match && sent.down && expect.status == sent.expected.status) {
    note("EXPECT on line " + std::to_string(expect.line) + " met by MIRROR_DOWN while the mirror was disturbed");
    match = true;
  }
  auto refused = refusals_.lower_bound(sent.since_reset);
  if (!match && refused != refusals_.end() && *refused < serial) {
    overtaken_expects_++;
    note("EXPECT on line " + std::to_string(expect.line) + " not met (" + wcd::status_name(sent.got.status) + " " +
         hex(sent.got.data, 16) + "), after the refusal of line " + std::to_string(sent_[*refused].line) +
         " changed the order the stream assumes");
    return;
  }
  if (!match)
    error("EXPECT on line " + std::to_string(expect.line) + ": tag " + std::to_string(sent.got.tag) + " answered " +
          wcd::status_name(sent.got.status) + " " + hex(sent.got.data, 16) + ", expected " +
          wcd::status_name(expect.status) + (expect.has_data ? " " + hex(expect.data, 16) : ""));
}

// Audit: registers over SPI, SRAM images by backdoor, and the model's own audit

void Bench::stage_audit(const std::string& where) {
  wait_until([this] { return quiescent() && orphans_.empty(); }, "quiescence before the audit (" + where + ")",
             response_timeout_ps_ * 2 + zeroing_ps());
  // trickle reclaim and scrub steps of the last updates finish meanwhile
  delay(5 * kUs);
  call([this, where] {
    audits_++;
    note("audit at " + where);
    unsigned pools = variant_ == wcd::Variant::D ? 2 : 1;

    for (unsigned pool = 0; pool < pools; pool++)
      for (unsigned bank = 0; bank < 2; bank++) {
        uint32_t want = uint32_t(model_->free_list(bank, pool).size());
        spi_read(kRegFreeCount + 2 * pool + bank, [this, where, pool, bank, want](uint32_t value, uint32_t) {
          if (value != want)
            error(where + ": FREE_COUNT pool " + std::to_string(pool) + " bank " + std::to_string(bank) + " reads " +
                  std::to_string(value) + ", model " + std::to_string(want));
        });
      }
    unsigned quarantined = 0;
    for (unsigned node = 0; node < 8192; node++) quarantined += model_->node_quarantined(node);
    for (unsigned pool = 0; pool < pools; pool++) {
      uint32_t want = uint32_t(model_->reclaim_queue(pool).size());
      spi_read(kRegReclaimCount + pool, [this, where, pool, want](uint32_t value, uint32_t) {
        if (value != want)
          error(where + ": RECLAIM_COUNT pool " + std::to_string(pool) + " reads " + std::to_string(value) +
                ", model " + std::to_string(want));
      });
    }
    // the rate report's restart count, over the whole run
    if (rate_report_ && where == "end")
      for (uint32_t index = 0; index < 4; index++)
        spi_read(0x1000 + index, [this, index](uint32_t value, uint32_t) {
          core_counts_[index] = value;
          core_counts_read_ = true;
        });
    spi_read(kRegQuarantine, [this, where, quarantined](uint32_t value, uint32_t) {
      if (value != quarantined)
        error(where + ": QUARANTINE reads " + std::to_string(value) + ", model " + std::to_string(quarantined));
    });
    stage_sram_counts(where);

    // volume table
    auto rows = std::make_shared<std::vector<uint32_t>>(volumes_, 0);
    for (unsigned vol = 0; vol < volumes_; vol++) {
      wcd::VolumeRow want = model_->volume(vol);
      // The model keeps no mirror state, so in D the bench's own marks decide
      // the out-of-sync bit, and a mark that may or may not have landed allows both.
      bool either = false;
      if (variant_ == wcd::Variant::D) {
        want.out_of_sync = oos_[vol] == 1;
        either = oos_[vol] == 2;
        // +plant=oos expects the opposite mark on volume 0, to show that the check fires
        if (plant_ == "oos" && vol == 0) {
          want.out_of_sync = !want.out_of_sync;
          either = false;
        }
      }
      spi_read(kRegVolume + vol, [this, where, vol, want, rows, either](uint32_t value, uint32_t) {
        (*rows)[vol] = value;
        bool valid = value >> 31;
        std::string problem;
        if (valid != want.valid) problem += " valid";
        if (valid && want.valid) {
          if (((value >> 29) & 3) != unsigned(want.depth - 1)) problem += " depth";
          if (((value >> 16) & 0x1fff) != want.root) problem += " root";
          if (((value >> 15) & 1) != want.pool) problem += " pool";
        }
        if (((value >> 14) & 1) != want.owner) problem += " owner";
        if (((value >> 13) & 1) != want.out_of_sync && !either) problem += " out_of_sync";
        if (value & 0x1f00) problem += " reserved bits";
        // the model keeps no generation, but no update is in flight, so it is even
        if (value & 1) problem += " odd generation";
        if (!problem.empty())
          error(where + ": VOLUME " + std::to_string(vol) + " reads " + hex(value, 8) + ", model valid " +
                std::to_string(want.valid) + " depth " + std::to_string(want.depth) + " root " +
                std::to_string(want.root) + " pool " + std::to_string(want.pool) + " owner " +
                std::to_string(want.owner) + " out_of_sync " + std::to_string(want.out_of_sync) + ";" + problem +
                " differ");
      });
    }

    // nodes: every allocated one and a sample of free ones, node 0 included
    std::vector<unsigned> nodes;
    std::vector<unsigned> free_nodes;
    for (unsigned node = 0; node < 8192; node++) {
      if (model_->node_allocated(node)) nodes.push_back(node);
      else if (node != 0) free_nodes.push_back(node);
    }
    std::shuffle(free_nodes.begin(), free_nodes.end(), rng_);
    free_nodes.resize(std::min<size_t>(free_nodes.size(), 8));
    nodes.push_back(0);
    nodes.insert(nodes.end(), free_nodes.begin(), free_nodes.end());
    auto node_rows = std::make_shared<std::map<unsigned, uint32_t>>();
    for (unsigned node : nodes) {
      uint32_t want = (uint32_t(model_->node_occupancy(node)) << 24) | (uint32_t(model_->node_allocated(node)) << 23) |
                      (uint32_t(model_->node_quarantined(node)) << 22) | (uint32_t(model_->node_queued(node)) << 21) |
                      model_->node_count(node);
      spi_read(kRegNode + node, [this, where, node, want, node_rows](uint32_t value, uint32_t) {
        (*node_rows)[node] = value;
        if (value != want)
          error(where + ": NODE " + std::to_string(node) + " reads " + hex(value, 8) + ", model " + hex(want, 8) +
                " (31:24 occupancy, 23 allocated, 22 quarantined, 21 queued, 15:0 count)");
      });
    }

    stage_restart_check(where, false);
    spi_read(kRegStatus, [this, where](uint32_t value, uint32_t) {
      // bit 4, the mirror link, is up whenever a partner is present and not cut
      bool mirror_up = pair_mode() ? now_ >= pair->cut_until_ps : partner_ && partner_->up();
      uint32_t want = 0x6f | (mirror_up ? 0x10 : 0);
      if ((value & want) != want) error(where + ": STATUS reads " + hex(value, 8) + ", expected bits " + hex(want, 2));
    });

    call([this, where, rows, node_rows] {
      compare_images(where);

      // every count read must equal the references found in the engine's own
      // SRAM image and volume table
      std::map<unsigned, unsigned> references;
      for (unsigned vol = 0; vol < volumes_; vol++)
        if ((*rows)[vol] >> 31) references[((*rows)[vol] >> 16) & 0x1fff]++;
      unsigned skipped = 0;
      for (const auto& row : *node_rows) {
        unsigned node = row.first;
        if (!((row.second >> 23) & 1)) continue;
        for (unsigned entry = 0; entry < 128; entry++) {
          uint32_t base = ((uint32_t(node >> 1) << 7 | entry) << 1);
          uint64_t even = store_[node & 1][base], odd = store_[node & 1][base + 1];
          uint64_t data = even | ((odd & 0xfffffff) << 36), corrected;
          if (wcd::secded_decode(data, uint8_t(odd >> 28), corrected) == wcd::EccResult::UNCORRECTABLE) {
            skipped++;
            continue;
          }
          if ((corrected >> 63) && !((corrected >> 62) & 1)) references[corrected & 0x1fff]++;
        }
      }
      for (const auto& row : *node_rows) {
        unsigned count = row.second & 0xffff;
        unsigned found = references.count(row.first) ? references[row.first] : 0;
        if (((row.second >> 23) & 1) && count != found)
          error(where + ": NODE " + std::to_string(row.first) + " count " + std::to_string(count) + " but the SRAM image" +
                " and volume table name it " + std::to_string(found) + " times");
      }
      if (skipped) note(where + ": " + std::to_string(skipped) + " uncorrectable entries left out of the reference walk");

      std::vector<std::string> problems = model_->audit();
      for (const std::string& problem : problems) error(where + ": model audit: " + problem);
      note("audit at " + where + " done");
    });
    flush_staged();
  });
}

// Entries are compared as decoded data and error class, because a single-bit
// error may or may not have been scrubbed. The engine may be cleaner than the
// model, never dirtier.
void Bench::compare_images(const std::string& where) {
  unsigned mismatches = 0;
  for (unsigned bank = 0; bank < 2; bank++)
    for (uint32_t entry = 0; entry < kBankEntries; entry++) {
      uint64_t even = store_[bank][2 * entry], odd = store_[bank][2 * entry + 1];
      uint64_t model_even = model_->sram_word(bank, 2 * entry), model_odd = model_->sram_word(bank, 2 * entry + 1);
      if (even == model_even && odd == model_odd) continue;
      uint64_t data = even | ((odd & 0xfffffff) << 36), model_data = model_even | ((model_odd & 0xfffffff) << 36);
      uint64_t ours, theirs;
      wcd::EccResult ours_class = wcd::secded_decode(data, uint8_t(odd >> 28), ours);
      wcd::EccResult theirs_class = wcd::secded_decode(model_data, uint8_t(model_odd >> 28), theirs);
      bool ours_bad = ours_class == wcd::EccResult::UNCORRECTABLE;
      bool theirs_bad = theirs_class == wcd::EccResult::UNCORRECTABLE;
      bool same = ours_bad == theirs_bad && (ours_bad ? true : ours == theirs);
      if (ours_bad && theirs_bad) same = even == model_even && odd == model_odd;
      if (ours_class == wcd::EccResult::CORRECTED && theirs_class == wcd::EccResult::CLEAN) same = false;
      if (same) continue;
      if (mismatches++ < 10) {
        unsigned node = ((entry >> 7) << 1) | bank;
        error(where + ": SRAM " + (bank ? "B" : "A") + " node " + std::to_string(node) + " entry " +
              std::to_string(entry & 127) + ": engine " + hex(odd, 9) + "_" + hex(even, 9) +
              (ours_bad ? " (uncorrectable)" : " data " + hex(ours, 16)) +
              (ours_class == wcd::EccResult::CORRECTED ? " (corrected)" : "") + ", model " + hex(model_odd, 9) + "_" +
              hex(model_even, 9) + (theirs_bad ? " (uncorrectable)" : " data " + hex(theirs, 16)) +
              (theirs_class == wcd::EccResult::CORRECTED ? " (corrected)" : ""));
      }
    }
  if (mismatches > 10) error(where + ": " + std::to_string(mismatches) + " SRAM entries differ in all");
}

// Periodic checks

void Bench::periodic(uint64_t now) {
  if (now < last_periodic_ + kUs) return;
  last_periodic_ = now;
  if (rate_report_)
    sram_samples_.push_back({now, {sram_reads_[0], sram_reads_[1]}, {sram_writes_[0], sram_writes_[1]}});

  if (now > timeout_ps_) {
    error("simulation time limit of " + std::to_string(timeout_ps_ / kUs) + " us reached");
    abort_run("time-out");
    return;
  }
  // a controller of a pair waits at a barrier while the other works
  uint64_t progress = last_progress_ps_;
  if (pair_mode()) progress = std::max(progress, peer_->last_progress());
  if (partner_ && !disturbed_.empty() && disturbed_.back().second == UINT64_MAX && partner_->up() && !partner_hold_ &&
      partner_up_ps_ > disturbed_.back().first && now > partner_up_ps_ + kSettleUs * kUs && ack_due_.empty())
    calm();
  // down mode from the response limit alone ends once every record is acknowledged
  if (partner_ && limit_only_ && !disturbed_.empty() && disturbed_.back().second == UINT64_MAX && partner_->up() &&
      !partner_hold_ && ack_due_.empty() && now > std::max(last_ack_ps_, disturbed_.back().first) + kSettleUs * kUs)
    calm();
  if (now > progress + zeroing_ps() + 500 * kUs) {
    error("no progress for " + std::to_string((now - last_progress_ps_) / kUs) + " us at stream line " +
          std::to_string(pc_ < stream_.lines.size() ? stream_.lines[pc_].number : 0));
    abort_run("time-out");
    return;
  }
  for (const auto& entry : outstanding_) {
    const Sent& sent = sent_[entry.second];
    uint64_t since = std::max(sent.sent_ps, last_up_ps_);
    if (link_->up() && now > since + response_timeout_ps_) {
      error("line " + std::to_string(sent.line) + " tag " + std::to_string(entry.first) + ": no response " +
            std::to_string((now - since) / kUs) + " us after it was sent or the link came up");
      abort_run("request time-out");
      return;
    }
  }
  check_pll_service(now);
  if (now >= orphan_deadline_ && !orphans_.empty()) {
    note(std::to_string(orphans_.size()) + " requests in flight at the core reset were lost, as allowed");
    for (auto& entry : orphans_)
      if (!sent_[entry.second].expects.empty())
        error("line " + std::to_string(sent_[entry.second].line) + ": EXPECT cannot be checked, the request was " +
              "lost in a core reset");
    orphans_.clear();
  }

  // A held response that reaches the response limit since its update was decoded
  // starts down mode. The decoder takes a request after we send it and the core
  // counts whole microseconds, so the disturbance opens two microseconds early.
  if (mirror_)
    for (const auto& entry : outstanding_) {
      const Sent& sent = sent_[entry.second];
      if (sent.mirrorable && !sent.orphan && now > sent.sent_ps + (kResponseLimitUs - 2) * kUs) {
        disturb("line " + std::to_string(sent.line) + " near the response limit", true);
        break;
      }
    }

  // history that no lookup still to be judged can reach
  uint64_t oldest = lookup_floor();
  for (const auto& entry : outstanding_)
    if (sent_[entry.second].lookup) oldest = std::min(oldest, sent_[entry.second].first);
  for (size_t serial : pending_)
    if (sent_[serial].lookup) oldest = std::min(oldest, sent_[serial].first);
  model_->forget_before(oldest);
  shadow_->forget_before(oldest);
}

void Bench::abort_run(const std::string& why) {
  if (finishing_) return;
  finishing_ = true;
  steps_.clear();
  staged_.clear();
  note("run stopped: " + why);
  finish_run();
  if (pair_mode()) peer_->abort_run("the other controller stopped");
}

void Bench::finish_run() {
  finishing_ = true;
  if (stream_finished_) return;
  stream_finished_ = true;
  if (!pending_.empty() && errors_ == 0)
    error(std::to_string(pending_.size()) + " answers never judged, the first on line " +
          std::to_string(sent_[*pending_.begin()].line));
  std::printf("tb: %s%zu updates refused before they started (%u answered more than 30 us after their last bit), "
              "%u model replays of %" PRIu64 " operations in %.2f s, "
              "%u EXPECT lines on refused updates and %u overtaken by a refusal, longest answer %.3f us (line %u), "
              "%u answers past %" PRIu64 " us\n",
              label_.c_str(), refusals_.size(), late_refusals_, replays_, replayed_ops_, replay_seconds_, refused_expects_,
              overtaken_expects_, longest_answer_us_, longest_answer_line_, late_answers_, response_timeout_ps_ / kUs);
  std::printf("tb: %s%u ranges refused with both steppers busy\n", label_.c_str(), refused_ranges_);
  if (mirror_) {
    unsigned made = 0, skipped = 0, unsent = 0;
    for (size_t i = 0; i < own_records_.size(); i++) {
      if (own_records_[i].dropped) continue;
      made++;
      if (i < own_cursor_) skipped += !own_records_[i].received;
      else unsent++;
    }
    std::printf("tb: %smirror: %u own records made, %u reached the partner in order, %u left out, %u not sent by "
                "the end, %u MIRROR_DOWN answers, %u partner records sent and %u acknowledged, %u records taken and "
                "%u written through here, %u diverged\n",
                label_.c_str(), made, records_checked_, skipped, unsent,
                mirror_down_answers_, partner_records_sent_, partner_records_acked_, records_applied_, records_done_,
                divergences_);
    for (double us : relock_us_) std::printf("tb: %smirror relock: first mirrored answer %.3f us after the cut\n",
                                             label_.c_str(), us);
    if (relock_from_ps_) std::printf("tb: %smirror relock: no mirrored answer after the last cut\n", label_.c_str());
  }
  if (partner_) {
    const LinkEndpoint::Stats& s = partner_->stats;
    std::printf("tb: mirror link: %u frames out (%u DATA), %u in (%u DATA), %u link-ups, %u losses, NAKs sent %u "
                "received %u, timer rewinds %u, duplicates %u, at most %zu records received and not yet acknowledged\n",
                s.frames_out, s.data_out, s.frames_in, s.data_in, s.link_ups, s.link_losses, s.naks_sent,
                s.naks_received, s.rewinds_timer, s.duplicates, backlog_max_);
  }
  if (rate_report_) report_rates();
  report_outages();
  if (link_) {
    const LinkEndpoint::Stats& s = link_->stats;
    std::printf("tb: %slink: %u frames out (%u DATA), %u in (%u DATA), %u link-ups, %u losses, CRC/drop injected %u/%u, "
                "received frames discarded %u, NAKs sent %u received %u, timer rewinds %u, duplicates %u, pauses %u, "
                "credit freezes %u, bad words/frames seen %u/%u, acknowledged frames resent %u\n",
                label_.c_str(), s.frames_out, s.data_out, s.frames_in, s.data_in, s.link_ups, s.link_losses,
                s.crc_injected, s.drops_injected, s.naks_injected, s.naks_sent, s.naks_received, s.rewinds_timer,
                s.duplicates, s.pauses, s.freezes, s.bad_words, s.bad_frames, s.stale_resends);
  }
  if (pair_mode()) {
    report_pair();
    return;
  }
  const char* verdict = errors_ == 0 && requests_sent_ > 0 ? "PASS" : "FAIL";
  std::printf("RESULT %s %s: %u of %u requests sent, %u updates and %u lookups checked, %u EXPECT, %u audits, "
              "%u SPI transfers, %u errors, %.1f us simulated\n",
              verdict, stream_path_.c_str(), requests_sent_, stream_.requests, updates_checked_, lookups_checked_,
              expects_checked_, audits_, spi_transfers_, errors_, double(now_) / kUs);
  if (requests_sent_ == 0) std::printf("tb: no request was sent\n");
  std::fflush(stdout);
  exit_code_ = std::string(verdict) == "PASS" ? 0 : 1;
  finished_ = true;
}

// One result line for the pair, printed by the controller that ends last
void Bench::report_pair() {
  std::printf("tb: %s%u of %u requests sent, %u updates and %u lookups checked, %u EXPECT, %u audits, %u SPI "
              "transfers, %u errors\n",
              label_.c_str(), requests_sent_, stream_.requests, updates_checked_, lookups_checked_, expects_checked_,
              audits_, spi_transfers_, errors_);
  std::fflush(stdout);
  if (!peer_->stream_finished() || pair->reported) return;
  pair->reported = true;
  Bench* units[2] = {pair->unit[0], pair->unit[1]};
  unsigned errors = units[0]->errors_ + units[1]->errors_;
  unsigned sent = units[0]->requests_sent_ + units[1]->requests_sent_;
  unsigned total = units[0]->stream_.requests + units[1]->stream_.requests;
  const char* verdict = errors == 0 && sent > 0 ? "PASS" : "FAIL";
  std::printf("RESULT %s %s: %u of %u requests sent, %u updates and %u lookups checked, %u own records checked, %u "
              "audits, %u mirror cuts, %u errors, %.1f us simulated\n",
              verdict, plusarg("stream", "").c_str(), sent, total,
              units[0]->updates_checked_ + units[1]->updates_checked_,
              units[0]->lookups_checked_ + units[1]->lookups_checked_,
              units[0]->records_checked_ + units[1]->records_checked_, units[0]->audits_ + units[1]->audits_,
              pair->cuts, errors, double(now_) / kUs);
  std::fflush(stdout);
  for (Bench* unit : units) {
    unit->exit_code_ = std::string(verdict) == "PASS" ? 0 : 1;
    unit->finished_ = true;
  }
}

// Rate report: rates over the steady part of the run, latency by class, and
// where the sender and the SRAM banks spent that time

Bench::SendState Bench::blocked_state() const {
  if (!link_->up() || expect_fresh_) return kSendDown;
  if (link_->unsent() >= 2) return kSendWire;
  if (!link_->ready_for_data()) return kSendCredit;
  if (pace_ps_ && now_ < next_send_ps_) return kSendPace;
  return kSendTag;
}

void Bench::send_state(SendState state) {
  if (send_states_.empty() || send_states_.back().second != state) send_states_.emplace_back(now_, state);
}

// Words of a DATA frame follow its header back to back, so the request is
// found by the tag in the first payload word.
void Bench::track_tx_word(uint32_t word, bool frame_start, uint64_t now, double half_ps) {
  if (frame_start) {
    tx_words_left_ = ((word >> 24) & 0xf) + 1;
    tx_serial_ = SIZE_MAX;
    tx_tag_next_ = true;
    return;
  }
  if (tx_words_left_ == 0) return;
  if (tx_tag_next_) {
    tx_tag_next_ = false;
    auto found = outstanding_.find((word >> 20) & 0xff);
    if (found != outstanding_.end() && sent_[found->second].words[0] == word) tx_serial_ = found->second;
  }
  // the word goes out on the next four edges of hrx_clk, the last of which takes its last beat
  if (--tx_words_left_ == 0 && tx_serial_ != SIZE_MAX) sent_[tx_serial_].last_in_ps = now + uint64_t(4 * half_ps);
}

// A lookup counts as a cache hit when the same segment was answered not long
// before, with no core reset and no change of the volume's root since.
void Bench::classify_request(Sent& sent) {
  const wcd::Request& request = sent.request;
  switch (request.op) {
    case wcd::Op::LOOKUP: {
      lookups_sent_++;
      uint64_t key = uint64_t(request.vol) << 32 | request.seg;
      auto found = lookups_by_segment_.find(key);
      if (found != lookups_by_segment_.end()) {
        const Sent& before = sent_[found->second.first];
        uint64_t ordinal = found->second.second;
        sent.hit = before.answered && before.sent_ps >= reset_ps_ && lookups_sent_ - ordinal <= kHitReach &&
                   restructured_[request.vol] < ordinal;
      }
      lookups_by_segment_[key] = {sent_.size(), lookups_sent_};
      break;
    }
    case wcd::Op::CREATE:
    case wcd::Op::DROP:
    case wcd::Op::RESYNC:
      restructured_[request.vol] = lookups_sent_;
      break;
    case wcd::Op::CLONE:
      restructured_[request.vol] = lookups_sent_;
      restructured_[request.vol2] = lookups_sent_;
      break;
    default:
      break;
  }
}

void Bench::note_answer(size_t serial, size_t words, uint64_t now) {
  Sent& sent = sent_[serial];
  sent.answered_ps = now;
  sent.response_words = words;

  if (relocks_.empty() || relocks_.back().served_ps) return;
  Relock& relock = relocks_.back();
  relock.pending.erase(serial);
  if (sent.sent_ps >= relock.up_ps) relock.new_served = true;
  if (relock.new_served && relock.pending.empty()) relock.served_ps = now;
}

void Bench::note_relock(uint64_t now) {
  if (!relocks_.empty() && !relocks_.back().served_ps) relocks_.back().cut = true;
  Relock relock;
  relock.up_ps = now;
  for (const auto& entry : outstanding_) relock.pending.insert(entry.second);
  relocks_.push_back(relock);
}

void Bench::report_rates() {
  // The measured part is every request after the last fence line that
  // comes before the last request, so set-up and warm-up stay out.
  unsigned last_request = 0, from_line = 0;
  for (const StreamLine& line : stream_.lines)
    if (line.kind == LineKind::REQUEST) last_request = line.number;
  for (const StreamLine& line : stream_.lines)
    if (line.number < last_request && line.kind != LineKind::REQUEST && line.kind != LineKind::EXPECT)
      from_line = line.number;

  std::vector<std::pair<uint64_t, size_t>> answers;
  for (size_t serial = 0; serial < sent_.size(); serial++)
    if (sent_[serial].line > from_line && sent_[serial].answered && !sent_[serial].orphan)
      answers.emplace_back(sent_[serial].answered_ps, serial);
  std::sort(answers.begin(), answers.end());
  size_t trim = answers.size() / 20;
  if (answers.size() < 40 || answers[answers.size() - 1 - trim].first <= answers[trim].first) {
    std::printf("tb: rate: %zu responses after line %u, too few for a window\n", answers.size(), from_line);
  } else {
    uint64_t start = answers[trim].first, end = answers[answers.size() - 1 - trim].first;
    double window_us = double(end - start) / kUs;
    std::printf("tb: rate window %.3f us, from %.3f to %.3f us, %zu responses after line %u, 5%% left out at each "
                "end\n",
                window_us, double(start) / kUs, double(end) / kUs, answers.size(), from_line);

    // classes: cache-hit lookups, other lookups, updates
    const char* names[3] = {"hit lookups", "other lookups", "updates"};
    std::vector<double> latency[3];
    unsigned counts[3] = {0, 0, 0}, untimed[3] = {0, 0, 0};
    uint64_t words_in = 0, words_out = 0;
    unsigned refused_updates = 0, refused_ranges = 0;
    // send times of the accepted lookups and updates, whose pacing no answer time blurs
    uint64_t first_sent[2] = {UINT64_MAX, UINT64_MAX}, last_sent[2] = {0, 0};
    for (const auto& answer : answers) {
      if (answer.first <= start || answer.first > end) continue;
      const Sent& sent = sent_[answer.second];
      if (sent.refused) {
        (sent.lookup ? refused_ranges : refused_updates)++;
        continue;
      }
      int kind = sent.lookup ? (sent.hit ? 0 : 1) : 2;
      counts[kind]++;
      int side = sent.lookup ? 0 : 1;
      first_sent[side] = std::min(first_sent[side], sent.sent_ps);
      last_sent[side] = std::max(last_sent[side], sent.sent_ps);
      words_in += sent.words.size() + 2;
      words_out += sent.response_words + 2;
      if (sent.last_in_ps && sent.first_out_ps > sent.last_in_ps)
        latency[kind].push_back(double(sent.first_out_ps - sent.last_in_ps) / kUs);
      else
        untimed[kind]++;
    }
    std::printf("tb: rate lookups %.3f M/s (%u), updates %.3f M/s (%u), %u updates and %u ranges refused\n",
                (counts[0] + counts[1]) / window_us, counts[0] + counts[1], counts[2] / window_us, counts[2],
                refused_updates, refused_ranges);
    // Every request sent between the first and the last send of the window's answers, in
    // send order, whatever its answer time
    unsigned span_sent[2] = {0, 0}, span_accepted[2] = {0, 0}, span_refused[2] = {0, 0};
    for (const Sent& sent : sent_) {
      int side = sent.lookup ? 0 : 1;
      if (!sent.decoded || sent.sent_ps < first_sent[side] || sent.sent_ps > last_sent[side]) continue;
      span_sent[side]++;
      if (sent.refused)
        span_refused[side]++;
      else if (sent.answered && !sent.orphan)
        span_accepted[side]++;
    }
    for (int side = 0; side < 2; side++) {
      double span = last_sent[side] > first_sent[side] ? double(last_sent[side] - first_sent[side]) / kUs : 0.0;
      std::printf("tb: rate sends: %s %u sent over %.3f us, %u accepted, %u refused\n", side ? "updates" : "lookups",
                  span_sent[side], span, span_accepted[side], span_refused[side]);
    }
    for (int kind = 0; kind < 3; kind++) {
      std::vector<double>& values = latency[kind];
      std::sort(values.begin(), values.end());
      if (values.empty()) {
        std::printf("tb: latency %s: 0 timed, %u untimed\n", names[kind], untimed[kind]);
        continue;
      }
      size_t p99 = (values.size() * 99 + 99) / 100 - 1;
      std::printf("tb: latency %s: %zu timed, %u untimed, median %.3f us, p99 %.3f us, max %.3f us\n", names[kind],
                  values.size(), untimed[kind], values[values.size() / 2], values[p99], values.back());
    }
    report_restarts(start, end);

    // tail of the cache hits
    if (!latency[0].empty()) {
      const std::vector<double>& values = latency[0];
      size_t p999 = (values.size() * 999 + 999) / 1000 - 1;
      auto above = [&](double us) { return values.end() - std::upper_bound(values.begin(), values.end(), us); };
      std::printf("tb: latency tail hit lookups: p99.9 %.3f us, %td over 1.0 us, %td over 1.5 us, %td over 2.0 us, "
                  "%td over 3.0 us\n",
                  values[p999], above(1.0), above(1.5), above(2.0), above(3.0));
    }

    // mirror records over the window, both ways
    if (mirror_) {
      unsigned own = 0, partner = 0;
      for (const OwnRecord& record : own_records_)
        own += record.received && record.received_ps > start && record.received_ps <= end;
      for (uint64_t ps : partner_push_ps_) partner += ps > start && ps <= end;
      std::printf("tb: rate mirror: own records %.3f M/s (%u), partner records %.3f M/s (%u)\n", own / window_us, own,
                  partner / window_us, partner);
    }

    // a link word takes 8 ns
    std::printf("tb: link over the window: DATA frames fill %.1f%% of the words to the engine and %.1f%% of those "
                "from it\n",
                100.0 * double(words_in) * 8 * kNs / double(end - start),
                100.0 * double(words_out) * 8 * kNs / double(end - start));

    // sender states over the window
    uint64_t spent[kSendStates] = {};
    for (size_t i = 0; i < send_states_.size(); i++) {
      uint64_t from = std::max(send_states_[i].first, start);
      uint64_t to = std::min(i + 1 < send_states_.size() ? send_states_[i + 1].first : end, end);
      if (to > from) spent[send_states_[i].second] += to - from;
    }
    auto share = [&](SendState state) { return 100.0 * double(spent[state]) / double(end - start); };
    std::printf("tb: sender over the window: ready %.1f%%, waiting for the wire %.1f%%, for credit %.1f%%, for pacing "
                "%.1f%%, for a tag %.1f%%, link down %.1f%%, stream sent %.1f%%\n",
                share(kSendReady), share(kSendWire), share(kSendCredit), share(kSendPace), share(kSendTag),
                share(kSendDown), share(kSendDone));

    // SRAM words over the samples inside the window, at one word per 7.5 ns
    auto first = std::lower_bound(sram_samples_.begin(), sram_samples_.end(), start,
                                  [](const SramSample& sample, uint64_t ps) { return sample.ps < ps; });
    auto last = std::upper_bound(sram_samples_.begin(), sram_samples_.end(), end,
                                 [](uint64_t ps, const SramSample& sample) { return ps < sample.ps; });
    if (first != sram_samples_.end() && last != sram_samples_.begin() && (last - 1)->ps > first->ps) {
      const SramSample& to = *(last - 1);
      double slots = double(to.ps - first->ps) / 7500.0;
      double requests = double(counts[0] + counts[1] + counts[2]) * double(to.ps - first->ps) / double(end - start);
      uint64_t reads = to.reads[0] - first->reads[0] + to.reads[1] - first->reads[1];
      std::printf("tb: sram over the window: A %" PRIu64 " reads %" PRIu64 " writes (%.1f%% busy), B %" PRIu64
                  " reads %" PRIu64 " writes (%.1f%% busy), %.2f words read per request\n",
                  to.reads[0] - first->reads[0], to.writes[0] - first->writes[0],
                  100.0 * double(to.reads[0] - first->reads[0] + to.writes[0] - first->writes[0]) / slots,
                  to.reads[1] - first->reads[1], to.writes[1] - first->writes[1],
                  100.0 * double(to.reads[1] - first->reads[1] + to.writes[1] - first->writes[1]) / slots,
                  requests > 0 ? double(reads) / requests : 0.0);
    }
  }

  if (core_counts_read_)
    std::printf("tb: restarts: %u lookup restarts, %u holds, %u LOOKUP and %u RANGE responses over the run\n",
                core_counts_[2], core_counts_[3], core_counts_[0], core_counts_[1]);

  unsigned served = 0, cut = 0;
  uint64_t longest = 0;
  for (const Relock& relock : relocks_) {
    if (relock.served_ps) {
      served++;
      longest = std::max(longest, relock.served_ps - relock.up_ps);
    }
    cut += relock.cut;
  }
  std::printf("tb: relock: %zu link-ups after a loss, %u served, %u cut short by another loss, longest %.3f us to "
              "answer every request outstanding at link-up and one sent after it\n",
              relocks_.size(), served, cut, double(longest) / kUs);
}

// PLL lock drops

// The drop starts at once, with the requests before it still in flight. The
// checks of the link that the PLL clocks are held off until it is up again.
void Bench::stage_pll_unlock(const StreamLine& line) {
  unsigned pll = unlock_pll(line.domain);
  uint64_t length = uint64_t(line.value) * kUs;
  unsigned number = line.number;
  call([this, pll, length, number] {
    Outage outage;
    outage.line = number;
    outage.pll = pll;
    outage.length_ps = length;
    outage.asked_ps = now_;
    if (pll == 2) {
      link_->hold_disturbance();
      outage.losses = link_->stats.link_losses;
    } else if (pll == 3 && partner_) {
      disturb("PLL_MTX unlock");
      partner_->hold_disturbance();
      outage.losses = partner_->stats.link_losses;
    }
    outages_.push_back(outage);
    note("line " + std::to_string(number) + ": " + pll_name(pll) + " loses lock for " + std::to_string(length / kUs) +
         " us with " + std::to_string(outstanding_.size()) + " requests outstanding");
  });
  Step step;
  step.kind = Step::PLL_UNLOCK;
  step.addr = pll;
  step.data = uint32_t(length / kNs);
  stage(step);
}

std::string us_text(uint64_t ps) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f", double(ps) / kUs);
  return text;
}

// The bound starts with the requests outstanding now. +plant=service moves the
// start 100 us back, to show that the bound fires.
void Bench::start_service(Outage& outage, uint64_t now) {
  outage.relock_ps = now;
  if (plant_ == "service") outage.relock_ps = now > kServiceUs * kUs ? now - kServiceUs * kUs : 0;
  outage.pending.clear();
  for (const auto& entry : outstanding_) outage.pending.insert(entry.second);
  outage.outstanding = outage.pending.size();
}

// Every lock edge of the unit. A lock may fall only for an UNLOCK line, and for
// PLL_SRAM, which takes no link down, the bound of service starts when it rises.
void Bench::pll_lock(unsigned pll, bool locked, uint64_t now) {
  now_ = std::max(now_, now);
  if (pll > 3) return;
  bool was_locked = pll_locked_[pll];
  pll_locked_[pll] = locked;
  if (!model_ || finishing_ || was_locked == locked) return;
  Outage* outage = nullptr;
  for (Outage& candidate : outages_)
    if (candidate.pll == pll && !candidate.locked_ps) {
      outage = &candidate;
      break;
    }
  if (!locked) {
    if (!outage || outage->dropped_ps) error(std::string(pll_name(pll)) + " lost lock with no UNLOCK line");
    else outage->dropped_ps = now;
    return;
  }
  if (!outage || !outage->dropped_ps) return;
  outage->locked_ps = now;
  note(std::string(pll_name(pll)) + " locked again " + us_text(now - outage->dropped_ps) + " us after it lost lock");
  if (pll == 1 || (pll == 3 && !partner_)) start_service(*outage, now);
}

// Link-up of the host link (PLL_HTX) or the mirror link (PLL_MTX) after the
// PLL has locked again
void Bench::pll_link_up(unsigned pll, uint64_t now) {
  for (Outage& outage : outages_) {
    if (outage.pll != pll || !outage.locked_ps || outage.relock_ps) continue;
    LinkEndpoint& link = pll == 2 ? *link_ : *partner_;
    if (link.stats.link_losses == outage.losses)
      error(std::string(pll_name(pll)) + " lost lock at line " + std::to_string(outage.line) +
            " but its link never dropped");
    if (pll == 2) link_->release_disturbance();
    start_service(outage, now);
  }
}

// Service is back once every request outstanding at the relock is answered,
// and one sent after it. After a PLL_MTX drop that one must be an update that
// was mirrored again, not answered MIRROR_DOWN.
void Bench::pll_service_answer(size_t serial, uint64_t now) {
  const Sent& sent = sent_[serial];
  for (Outage& outage : outages_) {
    if (!outage.relock_ps || outage.served_ps) continue;
    outage.pending.erase(serial);
    bool counts = outage.pll != 3 || !partner_ ||
                  (sent.mirrorable && sent.got.status != wcd::Status::MIRROR_DOWN &&
                   sent.got.status != wcd::Status::BUSY);
    if (sent.sent_ps >= outage.relock_ps && counts) outage.new_served = true;
    if (!outage.new_served || !outage.pending.empty()) continue;
    outage.served_ps = now;
    note(std::string(pll_name(outage.pll)) + " unlock of line " + std::to_string(outage.line) + ": service back " +
         us_text(now - outage.relock_ps) + " us after the relock");
    if (now > outage.relock_ps + kServiceUs * kUs && !outage.flagged) {
      outage.flagged = true;
      error(std::string(pll_name(outage.pll)) + " unlock of line " + std::to_string(outage.line) +
            ": service came back more than " + std::to_string(kServiceUs) + " us after the relock");
    }
  }
}

void Bench::check_pll_service(uint64_t now) {
  for (Outage& outage : outages_) {
    if (outage.flagged || outage.served_ps) continue;
    std::string what = std::string(pll_name(outage.pll)) + " unlock of line " + std::to_string(outage.line) + ": ";
    std::string problem;
    if (!outage.dropped_ps && now > outage.asked_ps + 10 * kUs)
      problem = "LOCK did not fall";
    else if (outage.dropped_ps && !outage.locked_ps && now > outage.dropped_ps + outage.length_ps + 10 * kUs)
      problem = "no lock again 10 us after the drop ended";
    else if (outage.locked_ps && !outage.relock_ps && now > outage.locked_ps + 500 * kUs)
      problem = "the link is not up 500 us after the PLL locked again";
    else if (outage.relock_ps && now > outage.relock_ps + kServiceUs * kUs)
      problem = "no service " + std::to_string(kServiceUs) + " us after the relock (" +
                std::to_string(outage.pending.size()) + " of " + std::to_string(outage.outstanding) +
                " requests outstanding at the relock unanswered, " +
                (outage.new_served ? "one" : "none") + " sent after it answered)";
    if (problem.empty()) continue;
    outage.flagged = true;
    error(what + problem);
  }
}

// One line per drop: when the lock fell, how long until it and the link were
// back, and how long service then took
void Bench::report_outages() {
  for (Outage& outage : outages_) {
    auto span = [](uint64_t from, uint64_t to) { return from && to ? us_text(to - from) : std::string("-"); };
    std::string link = outage.pll == 1 ? std::string("no link down")
                                       : "link up " + span(outage.locked_ps, outage.relock_ps) + " us after the lock";
    std::printf("tb: %s unlock of line %u: lock lost at %s us for %s us and back %s us later, %s, service %s us "
                "after the relock with %zu requests outstanding\n",
                pll_name(outage.pll), outage.line, outage.dropped_ps ? us_text(outage.dropped_ps).c_str() : "-",
                us_text(outage.length_ps).c_str(), span(outage.dropped_ps, outage.locked_ps).c_str(), link.c_str(),
                span(outage.relock_ps, outage.served_ps).c_str(), outage.outstanding);
    if (!outage.served_ps && !outage.flagged) {
      outage.flagged = true;
      error(std::string(pll_name(outage.pll)) + " unlock of line " + std::to_string(outage.line) +
            ": the run ended before service came back");
    }
  }
}

// Restarted lookups

void Bench::walk_event(uint64_t now, unsigned tag, bool restart) {
  now_ = std::max(now_, now);
  auto found = outstanding_.find(tag);
  if (found == outstanding_.end() || !sent_[found->second].lookup) return;
  WalkMarks& marks = walks_[found->second];
  if (restart) marks.restarts++;
  else marks.missed = true;
}

// A restarted cache hit is a lookup whose walk was restarted by a change of its
// volume's row and whose probes all hit the walk cache, in both walks. Hits that
// were not restarted are given beside them.
void Bench::report_restarts(uint64_t start, uint64_t end) {
  std::vector<double> latency[2];
  unsigned restarted = 0, missed = 0, twice = 0, untimed[2] = {0, 0};
  for (size_t serial = 0; serial < sent_.size(); serial++) {
    const Sent& sent = sent_[serial];
    if (!sent.lookup || sent.request.op != wcd::Op::LOOKUP || !sent.answered || sent.orphan ||
        sent.answered_ps <= start || sent.answered_ps > end)
      continue;
    auto found = walks_.find(serial);
    WalkMarks marks = found == walks_.end() ? WalkMarks() : found->second;
    restarted += marks.restarts > 0;
    twice += marks.restarts > 1;
    missed += marks.restarts > 0 && marks.missed;
    if (marks.missed) continue;
    int kind = marks.restarts > 0 ? 0 : 1;
    if (sent.last_in_ps && sent.first_out_ps > sent.last_in_ps)
      latency[kind].push_back(double(sent.first_out_ps - sent.last_in_ps) / kUs);
    else
      untimed[kind]++;
  }
  std::printf("tb: restarts over the window: %u lookups restarted, %u of them more than once, %u missed the walk "
              "cache\n", restarted, twice, missed);
  const char* names[2] = {"restarted hits", "walk-cache hits not restarted"};
  for (int kind = 0; kind < 2; kind++) {
    std::vector<double>& values = latency[kind];
    if (values.empty()) {
      std::printf("tb: latency %s: 0 timed, %u untimed\n", names[kind], untimed[kind]);
      continue;
    }
    std::sort(values.begin(), values.end());
    size_t p99 = (values.size() * 99 + 99) / 100 - 1;
    std::printf("tb: latency %s: %zu timed, %u untimed, median %.3f us, p99 %.3f us, max %.3f us\n", names[kind],
                values.size(), untimed[kind], values[values.size() / 2], values[p99], values.back());
  }
}

// Calls from the SystemVerilog side

uint32_t Bench::host_tx_word(uint64_t now, int& stop_ps, double& half_ps) {
  now_ = std::max(now_, now);
  double ppm = drift_ppm_ * std::sin(2 * kPi * double(now) / double(drift_period_ps_) + drift_phase_);
  half_ps = 2000.0 * (1.0 + ppm * 1e-6);
  stop_ps = 0;
  if (pending_stop_ps_) {
    stop_ps = int(pending_stop_ps_);
    pending_stop_ps_ = 0;
    return 0;
  }
  if (!link_) return kWordIdle;
  unsigned data_frames = link_->stats.data_out;
  uint32_t word = link_->tx_word(now);
  track_tx_word(word, link_->stats.data_out != data_frames, now, half_ps);
  return word;
}

double Bench::osc_half(uint64_t now) {
  double ppm = osc_ppm_ * std::sin(2 * kPi * double(now) / double(osc_period_ps_) + osc_phase_);
  return 20000.0 * (1.0 + ppm * 1e-6);
}

// The model partner's transmitter, with its own drifting clock
uint32_t Bench::mirror_tx_word(uint64_t now, int& stop_ps, double& half_ps) {
  now_ = std::max(now_, now);
  double ppm = drift_ppm_ * std::sin(2 * kPi * double(now) / double(drift_period_ps_) + partner_drift_phase_);
  half_ps = 2000.0 * (1.0 + ppm * 1e-6);
  stop_ps = 0;
  if (!partner_) return kWordIdle;

  while (!ack_due_.empty() && ack_due_.front().first <= now) {
    partner_->acknowledge(1);
    last_ack_ps_ = now;
    record_acknowledged(ack_due_.front().second, now);
    ack_due_.pop_front();
  }
  while (!partner_pushed_.empty() && seq_diff(partner_->peer_ack(), partner_pushed_.front().seq) >= 0) {
    partner_pushed_.pop_front();
    partner_records_acked_++;
  }
  feed_partner(now);
  return partner_->tx_word(now);
}

// Records of the partner stream go out as its model makes them, each applied
// to our model when it is handed to the link
void Bench::feed_partner(uint64_t now) {
  if (!partner_model_ || finishing_) return;
  while (partner_queue_.empty() && partner_pc_ < partner_stream_.lines.size()) partner_step();
  if (partner_queue_.empty() || partner_hold_ || !partner_->up() || expect_fresh_ || !partner_->ready_for_data())
    return;
  if (partner_pace_ps_ && now < partner_next_ps_) return;
  if (partner_start_line_ && (pc_ >= stream_.lines.size() || stream_.lines[pc_].number <= partner_start_line_)) {
    if (pc_ < stream_.lines.size()) return;
  }
  partner_start_line_ = 0;
  std::vector<uint32_t> words = partner_queue_.front();
  partner_queue_.pop_front();
  unsigned seq = partner_->next_seq();
  partner_->push(words);
  try {
    model_->apply_record(words);
  } catch (const std::exception& problem) {
    error(std::string("apply_record threw: ") + problem.what());
  }
  LoggedOp op;
  op.words = words;
  log_.push_back(op);
  partner_pushed_.push_back({seq, model_->state_index()});
  partner_records_sent_++;
  if (rate_report_) partner_push_ps_.push_back(now);
  if (partner_pace_ps_) partner_next_ps_ = std::max(partner_next_ps_ + partner_pace_ps_, now);
}

void Bench::partner_step() {
  const StreamLine& line = partner_stream_.lines[partner_pc_++];
  if (line.kind == LineKind::OWNER) {
    partner_model_->set_owner(line.volume, line.owner);
    return;
  }
  if (line.kind != LineKind::REQUEST) return;
  wcd::Request request;
  wcd::Response bad;
  if (!wcd::decode_request(line.words, request, bad, wcd::Variant::D)) return;
  if (request.op == wcd::Op::LOOKUP || request.op == wcd::Op::RANGE) return;
  partner_model_->execute(request);
  std::vector<uint32_t> payload;
  if (!partner_model_->last_record(payload)) return;
  for (size_t offset = 0; offset + kRecordWords <= payload.size(); offset += kRecordWords)
    partner_queue_.emplace_back(payload.begin() + std::ptrdiff_t(offset),
                                payload.begin() + std::ptrdiff_t(offset + kRecordWords));
}

// Pair runs: the records that this controller's core takes are the other
// controller's, checked against its sequence and applied to our model
void Bench::record_taken(uint64_t now, const std::vector<uint32_t>& words) {
  now_ = std::max(now_, now);
  if (!pair_mode() || !model_ || finishing_) return;
  last_taken_ps_ = now;
  last_progress_ps_ = now;
  size_t arrival = peer_->record_arrived(words, now);
  try {
    wcd::Response result = model_->apply_record(words);
    wcd::Op op = wcd::Op(words[0] >> 28);
    uint64_t descriptor = (uint64_t(words[4]) << 32) | words[5];
    if ((op == wcd::Op::SET || op == wcd::Op::CLEAR) &&
        (result.status == wcd::Status::OK ? result.data : 0) != descriptor && divergences_++ < 5)
      note("record " + words_text(words) + " diverges here: " + wcd::status_name(result.status) + " " +
           hex(result.data, 16));
  } catch (const std::exception& problem) {
    error(std::string("apply_record threw: ") + problem.what());
  }
  LoggedOp op;
  op.words = words;
  log_.push_back(op);
  taken_.push_back({model_->state_index(), arrival});
  records_applied_++;
}

void Bench::record_done(uint64_t now) {
  now_ = std::max(now_, now);
  if (!pair_mode() || !model_ || finishing_) return;
  if (taken_.empty()) {
    error("record written through with none taken");
    return;
  }
  Taken taken = taken_.front();
  taken_.pop_front();
  peer_->record_acknowledged(taken.arrival, now);
  records_done_++;
}

int Bench::control(uint64_t now, uint32_t& addr, uint32_t& data) {
  now_ = std::max(now_, now);
  addr = 0;
  data = 0;
  if (finished_) {
    data = uint32_t(exit_code_);
    return kFinish;
  }
  // a controller of a pair that is done idles until the other one is
  if (stream_finished_) return kIdle;
  if (!finishing_ && model_) periodic(now);

  while (!finished_) {
    if (steps_.empty()) {
      if (finishing_ || !model_) {
        finish_run();
        if (!finished_) return kIdle;
        break;
      }
      if (!advance_stream()) return kIdle;
      continue;
    }
    Step& step = steps_.front();
    if (step.kind != Step::WAIT_UNTIL && step.kind != Step::DELAY) last_progress_ps_ = now;
    switch (step.kind) {
      case Step::SPI_WRITE:
      case Step::SPI_READ:
        if (spi_busy_) return kIdle;
        spi_step_ = std::move(step);
        steps_.pop_front();
        spi_busy_ = true;
        addr = spi_step_.addr;
        data = spi_step_.data;
        if (spi_step_.kind == Step::SPI_WRITE && addr == kRegSoftReset) {
          if (data & kResetSramA) tally_reset(0);
          if (data & kResetSramB) tally_reset(1);
        }
        spi_transfers_++;
        if (spi_step_.kind == Step::SPI_READ) return kSpiRead;
        return spi_step_.forked ? kSpiWriteForked : kSpiWrite;
      case Step::RST_N:
      case Step::CTRL_ID:
      case Step::HOLD:
      case Step::PLL_UNLOCK: {
        int action = step.kind == Step::RST_N     ? kRstN
                     : step.kind == Step::CTRL_ID ? kCtrlId
                     : step.kind == Step::HOLD    ? kHold
                                                  : kPllUnlock;
        addr = step.addr;
        data = step.data;
        if (step.kind == Step::HOLD) {
          if (addr & kHoldSramA) tally_reset(0);
          if (addr & kHoldSramB) tally_reset(1);
        }
        if (step.kind == Step::PLL_UNLOCK && addr == 1) {
          tally_reset(0);
          tally_reset(1);
        }
        steps_.pop_front();
        return action;
      }
      case Step::WAIT_UNTIL:
        if (!step.running) {
          step.running = true;
          step.started = now;
        }
        if (step.until()) {
          last_progress_ps_ = now;
          steps_.pop_front();
          continue;
        }
        if (now > step.started + step.duration) {
          if (step.what.empty()) {
            steps_.pop_front();
            continue;
          }
          error("timed out waiting for " + step.what);
          abort_run("time-out");
          continue;
        }
        return kIdle;
      case Step::DELAY:
        if (!step.running) {
          step.running = true;
          step.started = now;
        }
        if (now >= step.started + step.duration) {
          steps_.pop_front();
          continue;
        }
        return kIdle;
      case Step::CALL: {
        std::function<void()> fn = std::move(step.call);
        steps_.pop_front();
        try {
          fn();
        } catch (const std::exception& problem) {
          error(std::string("the model threw: ") + problem.what());
          abort_run("model failure");
        }
        flush_staged();
        continue;
      }
    }
  }
  data = uint32_t(exit_code_);
  return kFinish;
}

void Bench::spi_done(uint64_t now, uint32_t rdata, uint32_t stray) {
  now_ = std::max(now_, now);
  spi_busy_ = false;
  if (spi_step_.kind == Step::SPI_WRITE && stray != 0)
    error("MISO high during a write transfer to " + hex(spi_step_.addr, 4) + ": " + hex(stray, 8));
  if (spi_step_.kind == Step::SPI_READ && stray != 0)
    error("MISO high outside the data bits of a read of " + hex(spi_step_.addr, 4) + ": " + hex(stray, 8));
  if (spi_step_.kind == Step::SPI_READ && spi_step_.on_read && !finishing_) {
    try {
      spi_step_.on_read(rdata, stray);
    } catch (const std::exception& problem) {
      error(std::string("the model threw: ") + problem.what());
      abort_run("model failure");
    }
    flush_staged();
  }
}

}  // namespace
}  // namespace tb

// DPI-C entry points. Unit 0 is the only controller of a single run; a pair
// run has units 0 and 1, and SRAM bank numbers carry the unit in bit 1.

namespace {

tb::Bench* unit_bench(int unit) { return tb::benches[unit & 1] ? tb::benches[unit & 1] : tb::benches[0]; }

}  // namespace

extern "C" {

void tb_init(int unit, int units, const char* variant, int zero_words) {
  static tb::Bench instances[2];
  static tb::Pair pair_instance;
  if (units > 1 && !tb::pair) {
    tb::pair = &pair_instance;
    for (int u = 0; u < 2; u++) {
      tb::benches[u] = &instances[u];
      tb::pair->unit[u] = &instances[u];
      instances[u].join_pair(unsigned(u), &instances[1 - u]);
    }
    std::string path = tb::plusarg("stream", "");
    if (!path.empty()) tb::pair->problem = tb::parse_pair_stream(path, tb::pair->streams);
    else tb::pair->problem = "no stream given (+stream=FILE)";
  }
  if (units <= 1) tb::benches[0] = &instances[0];
  unit_bench(unit)->init(unsigned(unit), unsigned(units), variant, unsigned(zero_words));
}

double tb_osc_half(int unit, long long now) { return unit_bench(unit)->osc_half(uint64_t(now)); }

int tb_host_tx_word(int unit, long long now, int* stop_ps, double* half_ps) {
  return int(unit_bench(unit)->host_tx_word(uint64_t(now), *stop_ps, *half_ps));
}

void tb_host_rx_beat(int unit, long long now, int lanes) {
  unit_bench(unit)->host_rx_beat(uint64_t(now), uint8_t(lanes));
}

int tb_mirror_tx_word(long long now, int* stop_ps, double* half_ps) {
  return int(tb::benches[0]->mirror_tx_word(uint64_t(now), *stop_ps, *half_ps));
}

void tb_mirror_rx_beat(long long now, int lanes) { tb::benches[0]->mirror_rx_beat(uint64_t(now), uint8_t(lanes)); }

int tb_mirror_cut(long long now) { return tb::pair && uint64_t(now) < tb::pair->cut_until_ps ? 1 : 0; }

void tb_record_taken(int unit, long long now, int w0, int w1, int w2, int w3, int w4, int w5) {
  unit_bench(unit)->record_taken(uint64_t(now), {uint32_t(w0), uint32_t(w1), uint32_t(w2), uint32_t(w3),
                                                 uint32_t(w4), uint32_t(w5)});
}

void tb_record_done(int unit, long long now) { unit_bench(unit)->record_done(uint64_t(now)); }

void tb_pll_lock(int unit, long long now, int pll, int locked) {
  unit_bench(unit)->pll_lock(unsigned(pll), locked != 0, uint64_t(now));
}

void tb_walk_event(int unit, long long now, int tag, int restart) {
  unit_bench(unit)->walk_event(uint64_t(now), unsigned(tag) & 0xff, restart != 0);
}

int tb_control(int unit, long long now, int irq_n, short* addr, int* data) {
  uint32_t a, d;
  tb::Bench* bench = unit_bench(unit);
  bench->irq(irq_n != 0);
  int action = bench->control(uint64_t(now), a, d);
  *addr = short(a);
  *data = int(d);
  return action;
}

void tb_spi_done(int unit, long long now, int rdata, int stray) {
  unit_bench(unit)->spi_done(uint64_t(now), uint32_t(rdata), uint32_t(stray));
}

long long tb_sram_read(int bank, int addr) {
  return (long long)unit_bench(bank >> 1)->sram_read(unsigned(bank & 1), uint32_t(addr));
}

void tb_sram_write(int bank, int addr, long long data) {
  unit_bench(bank >> 1)->sram_write(unsigned(bank & 1), uint32_t(addr), uint64_t(data));
}

int tb_sram_command(int bank, int addr, int write) {
  return unit_bench(bank >> 1)->sram_command(unsigned(bank & 1), uint32_t(addr), write != 0);
}

void tb_error(const char* text) { tb::benches[0]->error(text); }

int tb_exit_code() { return tb::benches[0] ? tb::benches[0]->exit_code() : 1; }
}
