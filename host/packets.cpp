// ----------------------------------------------------------------------------
// packets.cpp: request builders and response checks
// ----------------------------------------------------------------------------
#include "packets.h"

#include <cstdio>

namespace dunbar::host {

namespace {

constexpr uint8_t bit(Status status) { return uint8_t(1u << unsigned(status)); }

constexpr uint8_t in_reset    = bit(Status::in_reset);
constexpr uint8_t bad_packet  = bit(Status::bad_packet);
constexpr uint8_t not_loading = bit(Status::not_loading);

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08X", value);
  return text;
}

}  // namespace

// ----------------------------------------------------------------------------
// Packet table
// ----------------------------------------------------------------------------

// BAD_PACKET is allowed on every row because the bridge answers a malformed
// header with it, and a MAP_BRICK cut by a reset also gets it.
const std::vector<PacketFormat>& packet_table() {
  static const std::vector<PacketFormat> table = {
      {Opcode::pose,       "POSE",       81, 81, AnswerLength::fixed,       3,
       uint8_t(bit(Status::ok) | in_reset | bad_packet)},
      {Opcode::reg_read,   "REG_READ",   1,  1,  AnswerLength::fixed,       2,
       uint8_t(bit(Status::ok) | bit(Status::bad_address) | in_reset | bad_packet)},
      {Opcode::reg_write,  "REG_WRITE",  2,  2,  AnswerLength::one,         1,
       uint8_t(bit(Status::ok) | bit(Status::bad_address) | in_reset | bad_packet)},
      {Opcode::load_begin, "LOAD_BEGIN", 4,  4,  AnswerLength::one,         1,
       uint8_t(bit(Status::ok) | in_reset | bad_packet)},
      {Opcode::map_brick,  "MAP_BRICK",  17, 17, AnswerLength::one,         1,
       uint8_t(bit(Status::ok) | not_loading | in_reset | bad_packet)},
      {Opcode::map_nodes,  "MAP_NODES",  2,  65, AnswerLength::one,         1,
       uint8_t(bit(Status::ok) | not_loading | in_reset | bad_packet)},
      {Opcode::map_commit, "MAP_COMMIT", 2,  2,  AnswerLength::one,         1,
       uint8_t(bit(Status::ok) | bit(Status::bad_count) | not_loading | in_reset | bad_packet)},
      {Opcode::trace_read, "TRACE_READ", 2,  2,  AnswerLength::trace_count, 0,
       uint8_t(bit(Status::ok) | bit(Status::aborted) | bit(Status::unbuilt) | in_reset | bad_packet)},
      {Opcode::echo,       "ECHO",       1,  64, AnswerLength::payload,     0,
       uint8_t(bit(Status::ok) | bad_packet)},
      {Opcode::sync,       "SYNC",       0,  0,  AnswerLength::one,         1,
       uint8_t(bit(Status::ok))},
  };
  return table;
}

const std::vector<ShellRegister>& shell_registers() {
  static const std::vector<ShellRegister> table = {
      {reg_shell_version,       "SHELL_VERSION",            shell_version_value, 0},
      {reg_link_state,          "LINK_STATE",               0,                   0},
      {reg_host_lock_losses,    "HOST_LOCK_LOSSES",         0,                   0},
      {reg_core_lock_losses,    "CORE_LOCK_LOSSES",         0,                   0},
      {reg_sdram_lock_losses,   "SDRAM_LOCK_LOSSES",        0,                   0},
      {reg_sdram_test_control,  "SDRAM_TEST_CONTROL",       0,                   0xFFFFFFFF},
      {reg_sdram_test_start,    "SDRAM_TEST_START",         0,                   0x00FFFFFF},
      {reg_sdram_test_count,    "SDRAM_TEST_COUNT",         0x01000000,          0x01FFFFFF},
      {reg_sdram_test_seed,     "SDRAM_TEST_SEED",          1,                   0xFFFFFFFF},
      {reg_sdram_test_status,   "SDRAM_TEST_STATUS",        0,                   0},
      {reg_sdram_test_mask,     "SDRAM_TEST_MASK",          0,                   0},
      {reg_sdram_test_errors,   "SDRAM_TEST_ERRORS",        0,                   0},
      {reg_sdram_test_first,    "SDRAM_TEST_FIRST_ADDRESS", 0,                   0},
      {reg_sdram_test_expected, "SDRAM_TEST_EXPECTED",      0,                   0},
      {reg_sdram_test_read,     "SDRAM_TEST_READ",          0,                   0},
      {reg_sdram_write_cycles,  "SDRAM_TEST_WRITE_CYCLES",  0,                   0},
      {reg_sdram_read_cycles,   "SDRAM_TEST_READ_CYCLES",   0,                   0},
      {reg_sdram_phase,         "SDRAM_PHASE",              sdram_phase_default, 0x3F},
      {reg_sdram_phase_steps,   "SDRAM_PHASE_STEPS",        0,                   0},
  };
  return table;
}

const ShellRegister* find_shell_register(uint32_t address) {
  for (const ShellRegister& entry : shell_registers())
    if (entry.address == address) return &entry;
  return nullptr;
}

const PacketFormat* find_format(uint8_t opcode) {
  for (const PacketFormat& format : packet_table())
    if (uint8_t(format.opcode) == opcode) return &format;
  return nullptr;
}

const char* opcode_name(uint8_t opcode) {
  const PacketFormat* format = find_format(opcode);
  return format ? format->name : "unknown";
}

const char* status_name(Status status) {
  static const char* const names[] = {"OK",          "IN_RESET", "BAD_PACKET", "BAD_COUNT",
                                      "NOT_LOADING", "ABORTED",  "UNBUILT",    "BAD_ADDRESS"};
  return unsigned(status) < 8 ? names[unsigned(status)] : "unknown";
}

// ----------------------------------------------------------------------------
// Requests
// ----------------------------------------------------------------------------

size_t Request::answer_words(Status status) const {
  const PacketFormat* format = find_format(uint8_t(opcode()));
  if (!format) throw Error("request with unknown opcode " + hex(words.at(0)));

  // A TRACE_READ with a legal count is answered with 1 + count words
  // whatever its status, and the bridge refuses an illegal count in one word.
  if (format->answer == AnswerLength::trace_count) {
    const uint32_t count = words.at(2);
    if (status == Status::bad_packet || count == 0 || count > trace_read_limit) return 1;
    return 1 + count;
  }
  if (format->answer == AnswerLength::payload) return status == Status::ok ? words.size() : 1;
  if (format->answer == AnswerLength::fixed &&
      (status == Status::ok || (status == Status::bad_address && opcode() == Opcode::reg_read)))
    return format->answer_words;
  return 1;
}

Request make_request(Opcode opcode, uint8_t tag, const std::vector<uint32_t>& payload) {
  const PacketFormat* format = find_format(uint8_t(opcode));
  if (!format) throw Error("no packet format for opcode " + hex(uint8_t(opcode)));
  if (payload.size() < format->min_payload || payload.size() > format->max_payload)
    throw Error(std::string(format->name) + " with " + std::to_string(payload.size()) +
                " payload words");

  Request request;
  request.words.reserve(1 + payload.size());
  request.words.push_back(make_header(opcode, tag, uint16_t(payload.size())));
  request.words.insert(request.words.end(), payload.begin(), payload.end());
  return request;
}

Request pose_request(uint8_t map_number, uint32_t sequence, const PoseRecords& records) {
  std::vector<uint32_t> payload;
  payload.reserve(1 + records.size());
  payload.push_back(sequence);
  payload.insert(payload.end(), records.begin(), records.end());
  return make_request(Opcode::pose, map_number, payload);
}

Request reg_read_request(uint32_t address) { return make_request(Opcode::reg_read, 0, {address}); }

Request reg_write_request(uint32_t address, uint32_t value) {
  return make_request(Opcode::reg_write, 0, {address, value});
}

Request load_begin_request(uint8_t map_number, const MapImage& map) {
  return make_request(Opcode::load_begin, map_number,
                      {map.inverse_pitch, map.origin[0], map.origin[1], map.origin[2]});
}

Request map_brick_request(uint32_t index, const std::array<uint64_t, 8>& slices) {
  std::vector<uint32_t> payload = {index};
  for (uint64_t slice : slices) {
    payload.push_back(uint32_t(slice));
    payload.push_back(uint32_t(slice >> 32));
  }
  return make_request(Opcode::map_brick, 0, payload);
}

Request map_nodes_request(uint32_t first, const std::vector<uint32_t>& payloads) {
  std::vector<uint32_t> payload = {first};
  payload.insert(payload.end(), payloads.begin(), payloads.end());
  return make_request(Opcode::map_nodes, 0, payload);
}

Request map_commit_request(uint32_t bricks, uint32_t nodes) {
  return make_request(Opcode::map_commit, 0, {bricks, nodes});
}

Request trace_read_request(uint32_t first, uint32_t count) {
  return make_request(Opcode::trace_read, 0, {first, count});
}

Request echo_request(const std::vector<uint32_t>& payload) { return make_request(Opcode::echo, 0, payload); }

Request sync_request() { return make_request(Opcode::sync, 0, {}); }

std::vector<uint32_t> sync_sequence() {
  std::vector<uint32_t> words(sync_run, sync_word);
  words.push_back(sync_request().words[0]);
  return words;
}

std::vector<Request> map_load_requests(uint8_t map_number, const MapImage& map) {
  std::vector<Request> requests = {load_begin_request(map_number, map)};
  for (const auto& [index, slices] : map.bricks) requests.push_back(map_brick_request(index, slices));

  // Runs of consecutive node indices
  size_t start = 0;
  while (start < map.nodes.size()) {
    std::vector<uint32_t> payloads = {map.nodes[start].second};
    size_t end = start + 1;
    while (end < map.nodes.size() && payloads.size() < size_t(nodes_per_packet) &&
           map.nodes[end].first == map.nodes[end - 1].first + 1)
      payloads.push_back(map.nodes[end++].second);
    requests.push_back(map_nodes_request(map.nodes[start].first, payloads));
    start = end;
  }

  requests.push_back(map_commit_request(uint32_t(map.bricks.size()), uint32_t(map.nodes.size())));
  return requests;
}

// ----------------------------------------------------------------------------
// Responses
// ----------------------------------------------------------------------------

size_t answer_length(const Request& request, uint32_t header) {
  const uint8_t opcode = header_opcode(header);
  const std::string what = std::string(opcode_name(uint8_t(request.opcode()))) + " answered by " + hex(header);
  if (opcode != uint8_t(request.opcode())) throw Error(what + ": opcode differs");

  const Status status = Status(header_tag(header));
  const PacketFormat* format = find_format(opcode);
  if (unsigned(status) >= 8 || !(format->statuses & bit(status))) throw Error(what + ": status not allowed");

  const size_t words = request.answer_words(status);
  if (header_length(header) != words - 1) throw Error(what + ": length not allowed");
  return words;
}

Response parse_response(const Request& request, const std::vector<uint32_t>& words) {
  if (words.empty()) throw Error(std::string(opcode_name(uint8_t(request.opcode()))) + " answered by no word");
  const size_t length = answer_length(request, words[0]);
  if (words.size() != length)
    throw Error(std::string(opcode_name(uint8_t(request.opcode()))) + " answered by " +
                std::to_string(words.size()) + " words, " + std::to_string(length) + " expected");

  Response response;
  response.opcode = request.opcode();
  response.status = Status(header_tag(words[0]));
  response.words = words;

  // A pose answer carries its own sequence number and map number
  if (response.opcode == Opcode::pose && response.status == Status::ok) {
    if (words[1] != request.words[1])
      throw Error("POSE " + hex(request.words[1]) + " answered for sequence " + hex(words[1]));
    if (result_map(words[2]) != request.tag())
      throw Error("POSE " + hex(request.words[1]) + " answered with map " + hex(result_map(words[2])));
    if ((result_errors(words[2]) & ~result_hits(words[2])) != 0)
      throw Error("POSE " + hex(request.words[1]) + " result " + hex(words[2]) + " has an error without a hit");
  }
  if (response.opcode == Opcode::reg_read && response.status == Status::bad_address && words[1] != 0)
    throw Error("REG_READ BAD_ADDRESS answer with data " + hex(words[1]));

  // The bridge answers the shell block and ECHO while the core is in reset
  const bool register_access = response.opcode == Opcode::reg_read || response.opcode == Opcode::reg_write;
  if (register_access && is_shell_address(request.words[1]) && response.status == Status::in_reset)
    throw Error(std::string(opcode_name(uint8_t(request.opcode()))) + " " + hex(request.words[1]) +
                " of the shell block answered IN_RESET");
  return response;
}

}  // namespace dunbar::host
