// ----------------------------------------------------------------------------
// packets.h: request builders and response checks
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

#include "error.h"
#include "map_file.h"

namespace dunbar::host {

// ----------------------------------------------------------------------------
// Codes
// ----------------------------------------------------------------------------

enum class Opcode : uint8_t {
  pose       = 0x10,
  reg_read   = 0x20,
  reg_write  = 0x21,
  load_begin = 0x30,
  map_brick  = 0x31,
  map_nodes  = 0x32,
  map_commit = 0x33,
  trace_read = 0x40,
  echo       = 0x50,
  sync       = 0x7F,
};

enum class Status : uint8_t {
  ok          = 0,
  in_reset    = 1,
  bad_packet  = 2,
  bad_count   = 3,
  not_loading = 4,
  aborted     = 5,
  unbuilt     = 6,
  bad_address = 7,
};

constexpr uint32_t filler_word      = 0xDEADDEADu;
constexpr uint32_t sync_word        = 0xFFFFFFFFu;
constexpr int      sync_run         = 96;
constexpr int      pose_boxes       = 8;
constexpr int      box_words        = 10;
constexpr int      nodes_per_packet = 64;
constexpr uint32_t trace_read_limit = 256;
constexpr uint32_t echo_limit       = 64;

constexpr uint32_t reg_id                 = 0x000;
constexpr uint32_t reg_version            = 0x001;
constexpr uint32_t reg_status             = 0x002;
constexpr uint32_t reg_control            = 0x003;
constexpr uint32_t reg_packet_timeout     = 0x004;
constexpr uint32_t reg_drain_timeout      = 0x005;
constexpr uint32_t reg_inject             = 0x015;
constexpr uint32_t reg_bricks_loaded      = 0x016;
constexpr uint32_t reg_nodes_loaded       = 0x017;
constexpr uint32_t reg_link_margin0       = 0x018;
constexpr uint32_t reg_trace_control      = 0x020;
constexpr uint32_t reg_trace_status       = 0x021;
constexpr uint32_t reg_trace_pattern      = 0x022;
constexpr uint32_t reg_trace_mask         = 0x023;
constexpr uint32_t reg_trace_sequence     = 0x024;
constexpr uint32_t reg_trace_post_count   = 0x025;
constexpr uint32_t reg_trace_trigger_addr = 0x026;
constexpr uint32_t reg_trace_write_addr   = 0x027;
constexpr uint32_t reg_trace_dropped      = 0x028;

// Shell block, answered by the bridge and never by the core
constexpr uint32_t reg_shell_version        = 0x100;
constexpr uint32_t reg_link_state           = 0x101;
constexpr uint32_t reg_host_lock_losses     = 0x102;
constexpr uint32_t reg_core_lock_losses     = 0x103;
constexpr uint32_t reg_sdram_lock_losses    = 0x104;
constexpr uint32_t reg_sdram_test_control   = 0x108;
constexpr uint32_t reg_sdram_test_start     = 0x109;
constexpr uint32_t reg_sdram_test_count     = 0x10A;
constexpr uint32_t reg_sdram_test_seed      = 0x10B;
constexpr uint32_t reg_sdram_test_status    = 0x10C;
constexpr uint32_t reg_sdram_test_mask      = 0x10D;
constexpr uint32_t reg_sdram_test_errors    = 0x10E;
constexpr uint32_t reg_sdram_test_first     = 0x10F;
constexpr uint32_t reg_sdram_test_expected  = 0x110;
constexpr uint32_t reg_sdram_test_read      = 0x111;
constexpr uint32_t reg_sdram_write_cycles   = 0x112;
constexpr uint32_t reg_sdram_read_cycles    = 0x113;
constexpr uint32_t reg_sdram_phase          = 0x118;
constexpr uint32_t reg_sdram_phase_steps    = 0x119;

constexpr uint32_t shell_version_value = 0x00010003;
constexpr uint32_t sdram_phase_steps   = 40;
constexpr uint32_t sdram_phase_default = 18;

inline bool is_shell_address(uint32_t address) { return (address >> 5) == 8; }

constexpr int      link_margins = 8;
constexpr uint16_t margin_reset = 0xC00;
constexpr uint16_t margin_mask  = 0xFFF;

// Eight box records of ten words (specification section 2.2)
using PoseRecords = std::array<uint32_t, pose_boxes * box_words>;

// ----------------------------------------------------------------------------
// Packet table
// ----------------------------------------------------------------------------

// How the length of an answer follows from its request and status
enum class AnswerLength : uint8_t {
  one,              // header only
  fixed,            // answer_words when OK or a REG_READ BAD_ADDRESS, else one word
  trace_count,      // 1 + record count whatever the status
  payload,          // 1 + request payload when OK, else one word
};

struct PacketFormat {
  Opcode       opcode;
  const char*  name;
  uint16_t     min_payload;
  uint16_t     max_payload;
  AnswerLength answer;
  uint16_t     answer_words;    // OK answer, header included
  uint8_t      statuses;        // bit per Status that the answer may carry
};

const std::vector<PacketFormat>& packet_table();

// Registers of the shell block. kept holds the bits that a read shows of
// the last value written, zero for a read-only register.
struct ShellRegister {
  uint32_t    address;
  const char* name;
  uint32_t    configured;   // value after configuration, where fixed
  uint32_t    kept;
};

const std::vector<ShellRegister>& shell_registers();

// nullptr for an address that the shell block does not list
const ShellRegister* find_shell_register(uint32_t address);

// nullptr for an opcode not in the table
const PacketFormat* find_format(uint8_t opcode);

const char* opcode_name(uint8_t opcode);
const char* status_name(Status status);

inline uint32_t make_header(Opcode opcode, uint8_t tag, uint16_t length) {
  return (uint32_t(opcode) << 24) | (uint32_t(tag) << 16) | length;
}
inline uint8_t  header_opcode(uint32_t header) { return uint8_t(header >> 24); }
inline uint8_t  header_tag(uint32_t header) { return uint8_t(header >> 16); }
inline uint16_t header_length(uint32_t header) { return uint16_t(header); }

// ----------------------------------------------------------------------------
// Requests
// ----------------------------------------------------------------------------

struct Request {
  std::vector<uint32_t> words;   // header first

  Opcode   opcode() const { return Opcode(header_opcode(words.at(0))); }
  uint8_t  tag() const { return header_tag(words.at(0)); }
  // Answer length in words for a given status, header included
  size_t   answer_words(Status status) const;
};

// Throws Error on a payload that the table does not allow
Request make_request(Opcode opcode, uint8_t tag, const std::vector<uint32_t>& payload);

Request pose_request(uint8_t map_number, uint32_t sequence, const PoseRecords& records);
Request reg_read_request(uint32_t address);
Request reg_write_request(uint32_t address, uint32_t value);
Request load_begin_request(uint8_t map_number, const MapImage& map);
Request map_brick_request(uint32_t index, const std::array<uint64_t, 8>& slices);
Request map_nodes_request(uint32_t first, const std::vector<uint32_t>& payloads);
Request map_commit_request(uint32_t bricks, uint32_t nodes);
Request trace_read_request(uint32_t first, uint32_t count);
Request echo_request(const std::vector<uint32_t>& payload);
Request sync_request();

// The sync run of sync_run all-ones words followed by the SYNC header
std::vector<uint32_t> sync_sequence();

// Every request of a load, LOAD_BEGIN to MAP_COMMIT, with the nodes sent in
// runs of consecutive indices of at most 64
std::vector<Request> map_load_requests(uint8_t map_number, const MapImage& map);

// ----------------------------------------------------------------------------
// Responses
// ----------------------------------------------------------------------------

struct Response {
  Opcode                opcode = Opcode::sync;
  Status                status = Status::ok;
  std::vector<uint32_t> words;   // header first

  uint32_t payload(size_t index) const { return words.at(1 + index); }
};

// Words in the answer that starts with header, header included. Throws Error
// when the header cannot answer the request.
size_t answer_length(const Request& request, uint32_t header);

// Checks opcode, status and length against the table and the request, and
// throws Error with the reason when the words cannot be its answer
Response parse_response(const Request& request, const std::vector<uint32_t>& words);

// Pose result word fields (specification section 7.1)
inline uint8_t result_hits(uint32_t word) { return uint8_t(word); }
inline uint8_t result_errors(uint32_t word) { return uint8_t(word >> 8); }
inline uint8_t result_map(uint32_t word) { return uint8_t(word >> 16); }
inline uint8_t result_reason(uint32_t word) { return uint8_t(word >> 24); }

constexpr uint8_t reason_oversize = 1u << 0;
constexpr uint8_t reason_outside  = 1u << 1;
constexpr uint8_t reason_data     = 1u << 2;
constexpr uint8_t reason_invalid  = 1u << 3;
constexpr uint8_t reason_mismatch = 1u << 4;

}  // namespace dunbar::host
