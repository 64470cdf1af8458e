// Stream driver, scoreboard and audits of the top-level testbench
#include "link_endpoint.h"
#include "stream.h"
#include "wcd_model.h"

#include "svdpi.h"
#include "verilated.h"

#include <algorithm>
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

// actions for the SystemVerilog control loop
enum Action : int { kIdle = 0, kSpiWrite = 1, kSpiRead = 2, kRstN = 3, kCtrlId = 4, kFinish = 5 };

// register numbers
constexpr uint32_t kRegId = 0x0000;
constexpr uint32_t kRegStatus = 0x0001;
constexpr uint32_t kRegControllerId = 0x0002;
constexpr uint32_t kRegSoftReset = 0x0003;
constexpr uint32_t kRegMirrorTimeout = 0x0004;
constexpr uint32_t kRegIrqMask = 0x0005;
constexpr uint32_t kRegLink = 0x0010;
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
constexpr uint32_t kRegNode = 0x4000;
constexpr uint32_t kCoreBusy = 0xDEAD0000u;

// SOFT_RESET bits. Bits 5 (host transmit) and 7 (register domain) are our
// assignment, because the register map names no bit for those two domains.
constexpr uint32_t kResetCore = 1u << 0;
constexpr uint32_t kResetSramA = 1u << 1;
constexpr uint32_t kResetSramB = 1u << 2;
constexpr uint32_t kResetHostRx = 1u << 3;
constexpr uint32_t kResetHostTx = 1u << 5;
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
  enum Kind { SPI_WRITE, SPI_READ, RST_N, CTRL_ID, WAIT_UNTIL, CALL, DELAY } kind = CALL;
  uint32_t addr = 0;
  uint32_t data = 0;
  std::function<void(uint32_t, uint32_t)> on_read;
  std::function<bool()> until;
  std::function<void()> call;
  uint64_t duration = 0;
  std::string what;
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
  wcd::Response got;
  std::vector<Expectation> expects;
};

class Bench {
 public:
  void init(const std::string& variant, unsigned zero_words);
  uint32_t host_tx_word(uint64_t now, int& stop_ps, double& half_ps);
  void host_rx_beat(uint64_t now, uint8_t lanes) {
    rx_beat_ps_[rx_beats_++ % kBeatRing] = now;
    if (link_) link_->rx_beat(lanes, now);
  }
  int control(uint64_t now, uint32_t& addr, uint32_t& data);
  void spi_done(uint64_t now, uint32_t rdata, uint32_t stray);
  uint64_t sram_read(unsigned bank, uint32_t addr) {
    sram_reads_[bank & 1]++;
    return store_[bank & 1][addr & (kBankWords - 1)];
  }
  void sram_write(unsigned bank, uint32_t addr, uint64_t data) {
    sram_writes_[bank & 1]++;
    store_[bank & 1][addr & (kBankWords - 1)] = data & kWordMask;
  }
  void error(const std::string& text);
  void note(const std::string& text);
  int exit_code() const { return exit_code_; }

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
  void check_expect(const Sent& sent, const Expectation& expect);
  void on_link_up(const LinkEndpoint::InitInfo& info, uint64_t now);
  void periodic(uint64_t now);
  void abort_run(const std::string& why);
  void finish_run();

  void stage_board_reset(bool first);
  void stage_soft_reset(const std::string& domain);
  void core_reset_bookkeeping(bool board);
  void wait_link_up(const std::string& why);
  void stage_audit(const std::string& where);
  void compare_images(const std::string& where);
  void check_zeroed(uint64_t now);
  bool quiescent() const { return outstanding_.empty(); }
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

  // counts for the result line
  unsigned errors_ = 0;
  unsigned requests_sent_ = 0;
  unsigned lookups_checked_ = 0;
  unsigned updates_checked_ = 0;
  unsigned expects_checked_ = 0;
  unsigned audits_ = 0;
  unsigned spi_transfers_ = 0;
  unsigned unchecked_orphans_ = 0;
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
};

Bench* bench = nullptr;

void Bench::error(const std::string& text) {
  errors_++;
  if (errors_ <= 200) std::printf("tb: ERROR at %.3f us: %s\n", double(now_) / kUs, text.c_str());
  if (errors_ == 200) std::printf("tb: further errors are counted, not printed\n");
  std::fflush(stdout);
}

void Bench::note(const std::string& text) {
  std::printf("tb: %.3f us: %s\n", double(now_) / kUs, text.c_str());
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

void Bench::init(const std::string& variant, unsigned zero_words) {
  variant_ = variant == "D" ? wcd::Variant::D : wcd::Variant::S;
  volumes_ = variant_ == wcd::Variant::D ? 128 : 256;
  zero_words_ = std::min<unsigned>(zero_words, kBankWords);
  stream_path_ = plusarg("stream", "");
  seed_ = plusarg_number("seed", 1);
  rng_.seed(seed_);
  drift_ppm_ = double(plusarg_number("drift_ppm", 100));
  drift_phase_ = std::uniform_real_distribution<double>(0, 2 * kPi)(rng_);
  timeout_ps_ = plusarg_number("timeout_us", 20000) * kUs + uint64_t(zero_words_) * 8 * kNs;

  for (auto& bank : store_) bank.assign(kBankWords, 0);

  std::printf("tb: variant %s, stream %s, seed %" PRIu64 ", host clock drift up to %.0f ppm\n", variant.c_str(),
              stream_path_.c_str(), seed_, drift_ppm_);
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
  std::string problem = parse_stream(stream_path_, stream_);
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
  if (stream_.requests == 0) {
    error(stream_path_ + " holds no request");
    abort_run("empty stream");
    return;
  }

  model_.reset(new wcd::Model(variant_, stream_.controller));
  answered_max_ = model_->state_index();

  link_.reset(new LinkEndpoint("host link", 32, seed_ * 7919 + 1));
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

  // induced link losses and board resets at random points of the stream
  auto schedule = [&](const char* name, const char* event) {
    unsigned count = unsigned(plusarg_number(name, 0));
    for (unsigned i = 0; i < count; i++)
      events_.emplace(std::uniform_int_distribution<unsigned>(1, std::max(1u, stream_.requests - 1))(rng_), event);
  };
  schedule("clock_stops", "clock_stop");
  schedule("ts1_bursts", "ts1");
  schedule("board_resets", "board");
  std::printf("tb: faults: crc %u, drop %u, nak %u, lose %u, pause %u, freeze %u (per mille), %zu induced events\n",
              faults.crc_permille, faults.drop_permille, faults.nak_permille, faults.lose_permille,
              faults.pause_permille, faults.freeze_permille, events_.size());

  Step strap;
  strap.kind = Step::CTRL_ID;
  strap.addr = stream_.controller;
  stage(strap);
  stage_board_reset(true);
  flush_staged();
}

// Board reset through rst_n, with the register port checked while in reset

void Bench::stage_board_reset(bool first) {
  call([this, first] {
    link_->hold_disturbance();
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

void Bench::core_reset_bookkeeping(bool board) {
  model_->core_reset();
  answered_max_ = model_->state_index();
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
    call([this] { link_->hold_disturbance(); });
    spi_write(kRegSoftReset, kResetCore);
    call([this] {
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
    });
  }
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
  wcd::Response bad;
  try {
    sent.decoded = wcd::decode_request(line.words, sent.request, bad, variant_);
    if (!sent.decoded) {
      sent.expected = bad;
    } else if (sent.request.op == wcd::Op::LOOKUP || sent.request.op == wcd::Op::RANGE) {
      sent.lookup = true;
      sent.first = answered_max_;
    } else {
      sent.expected = model_->execute(sent.request);
      sent.index = model_->state_index();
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
    } else if (event->second == "board") {
      stage_board_reset(false);
      flush_staged();
    }
  }
}

bool Bench::advance_stream() {
  if (stream_done_) {
    if (end_started_) return false;
    end_started_ = true;
    wait_until([this] { return quiescent(); }, "every response at the end", response_timeout_ps_ * 2);
    stage_audit("end");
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
      Sent& sent = sent_[last_by_tag_.at(line.tag)];
      Expectation expect{line.number, line.status, line.has_data, line.data};
      if (sent.answered) check_expect(sent, expect);
      else sent.expects.push_back(expect);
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
      call([this, volume, owner] { model_->set_owner(volume, owner); });
      break;
    }
    case LineKind::INJECT: {
      unsigned bank = line.bank;
      uint32_t word = line.word_address;
      uint64_t mask = line.mask;
      uint32_t address = (uint32_t(bank) << 27) | word;
      wait_until([this] { return quiescent() && orphans_.empty(); }, "quiescence before INJECT",
                 response_timeout_ps_ + zeroing_ps());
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
      call([this, bank, word, mask] { model_->inject(bank, word, mask); });
      break;
    }
    case LineKind::RESET:
      note("line " + std::to_string(line.number) + ": reset of " + line.domain);
      stage_soft_reset(line.domain);
      break;
    case LineKind::AUDIT:
      stage_audit("line " + std::to_string(line.number));
      break;
  }
  pc_++;
  flush_staged();
  return true;
}

// Responses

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
  std::string where = "line " + std::to_string(sent.line) + " tag " + std::to_string(tag);

  if (sent.lookup && sent.orphan) {
    // the states it could see were wiped by the core reset
    unchecked_orphans_++;
    note(where + ": lookup answered across a core reset, not checked");
  } else if (sent.lookup) {
    std::vector<wcd::Response> allowed;
    uint64_t last = model_->state_index();
    try {
      allowed = model_->lookup_window(sent.request, sent.first, last);
    } catch (const std::exception& problem) {
      error(where + ": lookup_window(" + std::to_string(sent.first) + ", " + std::to_string(last) +
            ") threw: " + problem.what());
    }
    bool match = false;
    for (const wcd::Response& response : allowed) match = match || wcd::encode_response(response) == words;
    lookups_checked_++;
    if (!match) {
      std::string options;
      for (const wcd::Response& response : allowed) options += " [" + words_text(wcd::encode_response(response)) + "]";
      error(where + ": lookup answered " + words_text(words) + ", allowed in states " + std::to_string(sent.first) +
            ".." + std::to_string(last) + ":" + options);
    }
  } else {
    std::vector<uint32_t> expected = wcd::encode_response(sent.expected);
    updates_checked_++;
    if (expected != words)
      error(where + ": response " + words_text(words) + ", model " + words_text(expected) +
            (sent.orphan ? " (answered across a core reset)" : ""));
    if (sent.decoded && !sent.orphan) answered_max_ = std::max(answered_max_, sent.index);
  }

  if (latency_trace_)
    std::printf("tb: %.3f us: line %u tag %u answered %.3f us after it was sent\n", double(now) / kUs, sent.line, tag,
                double(now - sent.sent_ps) / kUs);
  sent.answered = true;
  if (rate_report_) note_answer(serial, words.size(), now);
  sent.got = decode_response(words);
  for (const Expectation& expect : sent.expects) check_expect(sent, expect);
  sent.expects.clear();
}

void Bench::check_expect(const Sent& sent, const Expectation& expect) {
  expects_checked_++;
  bool match = sent.got.status == expect.status && (!expect.has_data || sent.got.data == expect.data);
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
    spi_read(kRegQuarantine, [this, where, quarantined](uint32_t value, uint32_t) {
      if (value != quarantined)
        error(where + ": QUARANTINE reads " + std::to_string(value) + ", model " + std::to_string(quarantined));
    });

    // volume table
    auto rows = std::make_shared<std::vector<uint32_t>>(volumes_, 0);
    for (unsigned vol = 0; vol < volumes_; vol++) {
      wcd::VolumeRow want = model_->volume(vol);
      spi_read(kRegVolume + vol, [this, where, vol, want, rows](uint32_t value, uint32_t) {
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
        if (((value >> 13) & 1) != want.out_of_sync) problem += " out_of_sync";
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

    spi_read(kRegStatus, [this, where](uint32_t value, uint32_t) {
      uint32_t want = 0x6f;   // bit 4, the mirror link, is not built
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
  if (now > last_progress_ps_ + zeroing_ps() + 500 * kUs) {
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
  if (now >= orphan_deadline_ && !orphans_.empty()) {
    note(std::to_string(orphans_.size()) + " requests in flight at the core reset were lost, as allowed");
    for (auto& entry : orphans_)
      if (!sent_[entry.second].expects.empty())
        error("line " + std::to_string(sent_[entry.second].line) + ": EXPECT cannot be checked, the request was " +
              "lost in a core reset");
    orphans_.clear();
  }

  // history that no outstanding lookup can reach
  uint64_t oldest = answered_max_;
  for (const auto& entry : outstanding_)
    if (sent_[entry.second].lookup) oldest = std::min(oldest, sent_[entry.second].first);
  model_->forget_before(oldest);
}

void Bench::abort_run(const std::string& why) {
  if (finishing_) return;
  finishing_ = true;
  steps_.clear();
  staged_.clear();
  note("run stopped: " + why);
  finish_run();
}

void Bench::finish_run() {
  finishing_ = true;
  const char* verdict = errors_ == 0 && requests_sent_ > 0 ? "PASS" : "FAIL";
  if (rate_report_) report_rates();
  if (link_) {
    const LinkEndpoint::Stats& s = link_->stats;
    std::printf("tb: link: %u frames out (%u DATA), %u in (%u DATA), %u link-ups, %u losses, CRC/drop injected %u/%u, "
                "received frames discarded %u, NAKs sent %u received %u, timer rewinds %u, duplicates %u, pauses %u, "
                "credit freezes %u, bad words/frames seen %u/%u, acknowledged frames resent %u\n",
                s.frames_out, s.data_out, s.frames_in, s.data_in, s.link_ups, s.link_losses, s.crc_injected,
                s.drops_injected, s.naks_injected, s.naks_sent, s.naks_received, s.rewinds_timer, s.duplicates,
                s.pauses, s.freezes, s.bad_words, s.bad_frames, s.stale_resends);
  }
  std::printf("RESULT %s %s: %u of %u requests sent, %u updates and %u lookups checked, %u EXPECT, %u audits, "
              "%u SPI transfers, %u errors, %.1f us simulated\n",
              verdict, stream_path_.c_str(), requests_sent_, stream_.requests, updates_checked_, lookups_checked_,
              expects_checked_, audits_, spi_transfers_, errors_, double(now_) / kUs);
  if (requests_sent_ == 0) std::printf("tb: no request was sent\n");
  std::fflush(stdout);
  exit_code_ = std::string(verdict) == "PASS" ? 0 : 1;
  finished_ = true;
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
  // the response's CRC word ends with this beat, so its header began a frame earlier
  uint64_t beats = (words + 2) * 4;
  if (beats <= kBeatRing && rx_beats_ >= beats) sent.first_out_ps = rx_beat_ps_[(rx_beats_ - beats) % kBeatRing];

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
    for (const auto& answer : answers) {
      if (answer.first <= start || answer.first > end) continue;
      const Sent& sent = sent_[answer.second];
      int kind = sent.lookup ? (sent.hit ? 0 : 1) : 2;
      counts[kind]++;
      words_in += sent.words.size() + 2;
      words_out += sent.response_words + 2;
      if (sent.last_in_ps && sent.first_out_ps > sent.last_in_ps)
        latency[kind].push_back(double(sent.first_out_ps - sent.last_in_ps) / kUs);
      else
        untimed[kind]++;
    }
    std::printf("tb: rate lookups %.3f M/s (%u), updates %.3f M/s (%u)\n", (counts[0] + counts[1]) / window_us,
                counts[0] + counts[1], counts[2] / window_us, counts[2]);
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
  if (rate_report_) track_tx_word(word, link_->stats.data_out != data_frames, now, half_ps);
  return word;
}

int Bench::control(uint64_t now, uint32_t& addr, uint32_t& data) {
  now_ = std::max(now_, now);
  addr = 0;
  data = 0;
  if (finished_) {
    data = uint32_t(exit_code_);
    return kFinish;
  }
  if (!finishing_ && model_) periodic(now);

  while (!finished_) {
    if (steps_.empty()) {
      if (finishing_ || !model_) {
        finish_run();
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
        spi_step_ = std::move(step);
        steps_.pop_front();
        spi_busy_ = true;
        addr = spi_step_.addr;
        data = spi_step_.data;
        spi_transfers_++;
        return spi_step_.kind == Step::SPI_WRITE ? kSpiWrite : kSpiRead;
      case Step::RST_N:
      case Step::CTRL_ID: {
        int action = step.kind == Step::RST_N ? kRstN : kCtrlId;
        addr = step.addr;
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
  if (spi_step_.kind == Step::SPI_READ && spi_step_.on_read) {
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

// DPI-C entry points

extern "C" {

void tb_init(const char* variant, int zero_words) {
  static tb::Bench instance;
  tb::bench = &instance;
  tb::bench->init(variant, unsigned(zero_words));
}

int tb_host_tx_word(long long now, int* stop_ps, double* half_ps) {
  return int(tb::bench->host_tx_word(uint64_t(now), *stop_ps, *half_ps));
}

void tb_host_rx_beat(long long now, int lanes) { tb::bench->host_rx_beat(uint64_t(now), uint8_t(lanes)); }

int tb_control(long long now, int irq_n, short* addr, int* data) {
  uint32_t a, d;
  tb::bench->irq(irq_n != 0);
  int action = tb::bench->control(uint64_t(now), a, d);
  *addr = short(a);
  *data = int(d);
  return action;
}

void tb_spi_done(long long now, int rdata, int stray) { tb::bench->spi_done(uint64_t(now), uint32_t(rdata), uint32_t(stray)); }

long long tb_sram_read(int bank, int addr) { return (long long)tb::bench->sram_read(unsigned(bank), uint32_t(addr)); }

void tb_sram_write(int bank, int addr, long long data) {
  tb::bench->sram_write(unsigned(bank), uint32_t(addr), uint64_t(data));
}

void tb_error(const char* text) { tb::bench->error(text); }

int tb_exit_code() { return tb::bench ? tb::bench->exit_code() : 1; }
}
