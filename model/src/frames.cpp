// Names, request and response frames
#include "state.h"

#include <cctype>

namespace wcd {

namespace {

const char* const kStatusNames[] = {"OK",      "INVALID",  "MALFORMED", "REFCOUNT",    "ECC",  "RANGE",
                                    "NO_SPACE", "NOT_OWNER", "MIRROR_DOWN", "BUSY", "BAD_REQUEST", "CONFLICT"};

const char* const kOpNames[] = {"NONE", "LOOKUP", "RANGE", "CREATE", "SET",    "CLEAR",
                                "CLONE", "DROP",  "DRAIN", "RESYNC", "RESTART"};

// Payload words of each host opcode, 0 for an opcode the host may not send
const unsigned kRequestWords[16] = {0, 2, 2, 1, 4, 3, 2, 1, 1, 2, 0, 0, 0, 0, 0, 0};

// RESYNC is a known opcode in S too, and is refused there by its field check
bool host_opcode(unsigned opcode) { return opcode >= unsigned(Op::LOOKUP) && opcode <= unsigned(Op::RESYNC); }

}  // namespace

const char* status_name(Status status) {
  unsigned code = unsigned(status);
  return code < sizeof(kStatusNames) / sizeof(kStatusNames[0]) ? kStatusNames[code] : "UNKNOWN";
}

const char* op_name(Op op) {
  unsigned code = unsigned(op);
  return code < sizeof(kOpNames) / sizeof(kOpNames[0]) ? kOpNames[code] : "UNKNOWN";
}

bool parse_status(const std::string& text, Status& status) {
  std::string upper;
  for (char c : text) upper += char(std::toupper(static_cast<unsigned char>(c)));
  for (unsigned code = 0; code < sizeof(kStatusNames) / sizeof(kStatusNames[0]); code++) {
    if (upper == kStatusNames[code]) {
      status = Status(code);
      return true;
    }
  }
  return false;
}

bool Response::operator==(const Response& other) const {
  return op == other.op && tag == other.tag && status == other.status && map == other.map && data == other.data;
}

namespace detail {

unsigned volume_count_of(Variant variant) { return variant == Variant::D ? 128 : 256; }

Response make_response(const Request& request, Status status, uint64_t data) {
  Response response;
  response.op = request.op;
  response.tag = request.tag;
  response.status = status;
  response.data = status == Status::OK ? data : 0;
  return response;
}

// Field ranges of a request, as the frame decoder checks them. Fields that the
// opcode does not use are ignored here.
bool request_fields_ok(const Request& request, Variant variant) {
  unsigned volumes = volume_count_of(variant);
  bool segment_ok = request.seg < kSegmentLimit;
  bool count_ok = request.count >= 1 && request.count <= 16;

  switch (request.op) {
    case Op::LOOKUP:
      return request.vol < volumes && segment_ok;
    case Op::RANGE:
      return request.vol < volumes && segment_ok && count_ok;
    case Op::CREATE:
      return request.vol < volumes && request.depth >= 1 && request.depth <= 4;
    case Op::SET:
      return request.vol < volumes && segment_ok && request.mask != 0 && request.slot < (1u << 24) &&
             request.flags < 16;
    case Op::CLEAR:
      return request.vol < volumes && segment_ok;
    case Op::CLONE:
      return request.vol < volumes && request.vol2 < volumes;
    case Op::DROP:
      return request.vol < volumes;
    case Op::DRAIN:
      return request.vol == 0;
    case Op::RESYNC:
      if (variant != Variant::D) return false;
      if (request.vol >= volumes || !segment_ok || !count_ok || request.mode > 2) return false;
      return request.mode == 2 ? request.vol2 < volumes : request.vol2 == 0;
    default:
      return false;
  }
}

}  // namespace detail

bool decode_request(const std::vector<uint32_t>& words, Request& request, Response& bad, Variant variant) {
  request = Request();
  bad = Response();
  bad.status = Status::BAD_REQUEST;
  if (words.empty()) return false;

  uint32_t w0 = words[0];
  unsigned opcode = w0 >> 28;
  bad.tag = uint8_t(w0 >> 20);
  if (!host_opcode(opcode)) return false;
  bad.op = Op(opcode);
  if (words.size() != kRequestWords[opcode]) return false;

  request.op = Op(opcode);
  request.tag = uint8_t(w0 >> 20);
  request.vol = uint16_t((w0 >> 12) & 0xff);
  uint32_t low = w0 & 0xfff;
  uint32_t w1 = words.size() > 1 ? words[1] : 0;

  // opcode fields, and reserved bits that must be zero
  bool reserved_clear = true;
  switch (request.op) {
    case Op::LOOKUP:
    case Op::CLEAR:
      reserved_clear = low == 0 && (w1 >> 28) == 0;
      request.seg = w1 & 0xfffffff;
      if (request.op == Op::CLEAR) request.mask = words[2];
      break;
    case Op::RANGE:
      reserved_clear = low == 0;
      request.seg = w1 & 0xfffffff;
      request.count = uint8_t((w1 >> 28) + 1);
      break;
    case Op::CREATE:
      reserved_clear = (low & ~0x3u) == 0;
      request.depth = uint8_t((low & 3) + 1);
      break;
    case Op::SET:
      reserved_clear = low == 0 && (words[3] >> 24) == 0;
      request.flags = uint8_t(w1 >> 28);
      request.seg = w1 & 0xfffffff;
      request.mask = words[2];
      request.slot = words[3] & 0xffffff;
      break;
    case Op::CLONE:
      reserved_clear = low == 0 && (w1 >> 8) == 0;
      request.vol2 = uint16_t(w1 & 0xff);
      break;
    case Op::DROP:
    case Op::DRAIN:
      reserved_clear = low == 0;
      break;
    case Op::RESYNC:
      reserved_clear = (low & 0xc) == 0;
      request.mode = uint8_t(low & 3);
      request.vol2 = uint16_t(low >> 4);
      request.seg = w1 & 0xfffffff;
      request.count = uint8_t((w1 >> 28) + 1);
      break;
    default:
      return false;
  }
  if (!reserved_clear) return false;
  return detail::request_fields_ok(request, variant);
}

std::vector<uint32_t> encode_request(const Request& request) {
  uint32_t w0 = (uint32_t(request.op) & 0xf) << 28 | uint32_t(request.tag) << 20 | (uint32_t(request.vol) & 0xff) << 12;
  uint32_t segment = request.seg & 0xfffffff;
  uint32_t count = uint32_t((request.count - 1) & 0xf) << 28;

  switch (request.op) {
    case Op::LOOKUP:
      return {w0, segment};
    case Op::RANGE:
      return {w0, count | segment};
    case Op::CREATE:
      return {w0 | ((request.depth - 1) & 3u)};
    case Op::SET:
      return {w0, uint32_t(request.flags & 0xf) << 28 | segment, request.mask, request.slot & 0xffffff};
    case Op::CLEAR:
      return {w0, segment, request.mask};
    case Op::CLONE:
      return {w0, uint32_t(request.vol2) & 0xff};
    case Op::RESYNC:
      return {w0 | (uint32_t(request.vol2) & 0xff) << 4 | (request.mode & 3u), count | segment};
    default:
      return {w0};
  }
}

std::vector<uint32_t> encode_response(const Response& response) {
  uint32_t w0 = (uint32_t(response.op) & 0xf) << 28 | uint32_t(response.tag) << 20 |
                (uint32_t(response.status) & 0xf) << 16;
  switch (response.op) {
    case Op::LOOKUP:
    case Op::SET:
    case Op::CLEAR:
      return {w0, uint32_t(response.data >> 32), uint32_t(response.data)};
    case Op::RANGE:
      return {w0 | response.map, uint32_t(response.data)};
    default:
      return {w0};
  }
}

}  // namespace wcd
