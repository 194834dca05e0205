// ----------------------------------------------------------------------------
// checker.cpp: packet-level model of the checker
// ----------------------------------------------------------------------------
#include <algorithm>

#include "vcc_model.h"

namespace vcc {

namespace {

constexpr uint32_t ID_VALUE      = 0x564F5843u;
constexpr uint32_t VERSION_VALUE = 0x00010001u;
constexpr uint32_t INJECT_ARMED  = 1u << 31;
constexpr uint32_t INJECT_NODE   = 1u << 30;
constexpr uint32_t INJECT_SECOND = 1u << 15;

// Payload lengths that each opcode allows
bool length_allowed(uint8_t opcode, uint32_t length) {
  switch (opcode) {
    case OP_POSE:       return length == 1 + POSE_BOXES * BOX_WORDS;
    case OP_REG_READ:   return length == 1;
    case OP_REG_WRITE:  return length == 2;
    case OP_LOAD_BEGIN: return length == 4;
    case OP_MAP_BRICK:  return length == 17;
    case OP_MAP_NODES:  return length >= 2 && length <= 65;
    case OP_MAP_COMMIT: return length == 2;
    case OP_TRACE_READ: return length == 2;
    case OP_ECHO:       return length >= 1 && length <= ECHO_LIMIT;
    case OP_SYNC:       return length == 0;
    default:            return false;
  }
}

}  // namespace

bool Response::matches(const std::vector<uint32_t>& actual) const {
  if (actual.size() != words.size()) return false;
  for (size_t i = 0; i < words.size(); ++i)
    if ((actual[i] ^ words[i]) & ~dontcare[i]) return false;
  return true;
}

Checker::Checker() = default;

void Checker::reset() {
  const Shell shell = shell_;
  *this = Checker();
  shell_ = shell;
}

// ----------------------------------------------------------------------------
// Parser
// ----------------------------------------------------------------------------

std::vector<Response> Checker::push(uint32_t word) {
  std::vector<Response> out;

  // Resynchronization after a link loss
  if (syncing_) {
    if (word == SYNC_WORD) {
      sync_count_++;
    } else if (word == header(OP_SYNC, 0, 0) && sync_count_ >= SYNC_RUN) {
      syncing_ = false;
      sync_count_ = 0;
      out.push_back(simple(OP_SYNC, ST_OK));
    } else {
      sync_count_ = 0;
    }
    return out;
  }

  if (discard_ > 0) {
    discard_--;
    return out;
  }

  // All-ones header words are idle fill
  if (packet_.empty() && word == SYNC_WORD) return out;

  packet_.push_back(word);
  if (packet_.size() == 1) {
    const uint8_t opcode = uint8_t(word >> 24);
    const uint32_t length = word & 0xFFFF;
    if (!length_allowed(opcode, length)) {
      packet_.clear();
      discard_ = length;
      out.push_back(simple(opcode, ST_BAD_PACKET));
      return out;
    }
    expected_ = 1 + length;
  }

  if (packet_.size() == expected_) {
    out.push_back(handle(packet_));
    packet_.clear();
  }
  return out;
}

std::vector<Response> Checker::run(const std::vector<uint32_t>& words) {
  std::vector<Response> out;
  for (uint32_t word : words)
    for (Response& response : push(word)) out.push_back(std::move(response));
  return out;
}

uint32_t Checker::margin_for_link(uint8_t link) const {
  if (link < LINK_MARGINS) return margins_[link];
  return *std::max_element(margins_.begin(), margins_.end());
}

void Checker::link_lost() {
  packet_.clear();
  discard_ = 0;
  syncing_ = true;
  sync_count_ = 0;

  // The load counts stay as the loader left them
  if (loading_) {
    loading_ = false;
    map_valid_ = false;
  }
}

Response Checker::simple(uint8_t opcode, uint8_t status) const {
  Response response;
  response.words = {header(opcode, status, 0)};
  response.dontcare = {0};
  return response;
}

// ----------------------------------------------------------------------------
// Requests
// ----------------------------------------------------------------------------

Response Checker::handle(const std::vector<uint32_t>& packet) {
  const uint8_t opcode = uint8_t(packet[0] >> 24);
  const uint8_t tag = uint8_t(packet[0] >> 16);

  switch (opcode) {
    case OP_POSE:
      return pose(packet);

    case OP_REG_READ: {
      Response response;
      uint32_t dontcare = 0;
      bool known = false;
      uint32_t value = read_register(packet[1], &dontcare, &known);
      response.words = {header(opcode, known ? ST_OK : ST_BAD_ADDRESS, 1), value};
      response.dontcare = {0, dontcare};
      return response;
    }

    case OP_REG_WRITE:
      return simple(opcode, write_register(packet[1], packet[2]) ? ST_OK : ST_BAD_ADDRESS);

    case OP_LOAD_BEGIN:
      frame_.inv_pitch = packet[1] & 0x3FFFFu;
      for (int k = 0; k < 3; ++k) frame_.origin[k] = int32_t(packet[2 + k]);
      map_number_ = tag;
      map_valid_ = false;
      loading_ = true;
      bricks_loaded_ = 0;
      nodes_loaded_ = 0;
      return simple(opcode, ST_OK);

    case OP_MAP_BRICK:
      if (!loading_) return simple(opcode, ST_NOT_LOADING);
      load_brick(packet);
      return simple(opcode, ST_OK);

    case OP_MAP_NODES:
      if (!loading_) return simple(opcode, ST_NOT_LOADING);
      load_nodes(packet);
      return simple(opcode, ST_OK);

    case OP_MAP_COMMIT: {
      if (!loading_) return simple(opcode, ST_NOT_LOADING);
      loading_ = false;
      map_valid_ = packet[1] == bricks_loaded_ && packet[2] == nodes_loaded_;
      return simple(opcode, map_valid_ ? ST_OK : ST_BAD_COUNT);
    }

    // Status and records follow the trace unit, which the model leaves out
    case OP_TRACE_READ: {
      const uint32_t count = packet[2];
      if (count < 1 || count > 256) return simple(opcode, ST_BAD_PACKET);
      Response response;
      response.words.assign(1 + count, 0);
      response.words[0] = header(opcode, 0, uint16_t(count));
      response.dontcare.assign(1 + count, ~0u);
      response.dontcare[0] = 0x00FF0000u;
      response.contents_known = false;
      return response;
    }

    case OP_ECHO: {
      Response response;
      response.words = packet;
      response.words[0] = header(opcode, ST_OK, uint16_t(packet.size() - 1));
      response.dontcare.assign(packet.size(), 0);
      return response;
    }

    case OP_SYNC:
    default:
      return simple(OP_SYNC, ST_OK);
  }
}

Response Checker::pose(const std::vector<uint32_t>& packet) {
  const uint8_t tag = uint8_t(packet[0] >> 16);
  uint8_t hit = 0, error = 0, reason = 0, error_dontcare = 0, reason_allowed = 0;

  for (int n = 0; n < POSE_BOXES; ++n) {
    BoxResult box;
    if (!map_valid_ || tag != map_number_) {
      box.hit = box.error_required = box.error_allowed = true;
      box.reason = map_valid_ ? REASON_MISMATCH : REASON_INVALID;
    } else {
      const BoxRecord record = unpack_box(&packet[2 + n * BOX_WORDS]);
      box = check_box(map_, frame_, record, margin_for_link(record.link));
    }

    hit |= uint8_t(box.hit) << n;
    error |= uint8_t(box.error_required) << n;
    error_dontcare |= uint8_t(box.error_dontcare()) << n;
    reason |= box.reason;
    if (box.error_dontcare()) reason_allowed |= REASON_DATA;
  }

  Response response;
  response.words = {header(OP_POSE, ST_OK, 2), packet[1],
                    hit | (uint32_t(error) << 8) | (uint32_t(tag) << 16) | (uint32_t(reason) << 24)};
  const uint32_t reason_free = uint32_t(reason_allowed & ~reason) << 24;
  response.dontcare = {0, 0, (uint32_t(error_dontcare) << 8) | reason_free};
  response.error_dontcare = error_dontcare;
  return response;
}

// ----------------------------------------------------------------------------
// Map loader
// ----------------------------------------------------------------------------

void Checker::load_brick(const std::vector<uint32_t>& packet) {
  const int brick = int(packet[1] & (BRICKS - 1));
  std::array<uint64_t, SLICES> slices;
  for (int slice = 0; slice < SLICES; ++slice)
    slices[slice] = packet[2 + 2 * slice] | (uint64_t(packet[3 + 2 * slice]) << 32);
  map_.write_brick(brick, slices);
  bricks_loaded_++;

  // Injection after the check bits
  if ((inject_ & INJECT_ARMED) && !(inject_ & INJECT_NODE)) {
    const int slice = (inject_ >> 16) & 7;
    map_.flip_brick_bit(brick, slice, inject_ & 0x7F);
    if (inject_ & INJECT_SECOND) map_.flip_brick_bit(brick, slice, (inject_ >> 8) & 0x7F);
    inject_ &= ~INJECT_ARMED;
  }
}

void Checker::load_nodes(const std::vector<uint32_t>& packet) {
  const uint32_t first = packet[1];
  for (size_t i = 2; i < packet.size(); ++i) {
    const int node = int((first + i - 2) & (NODES - 1));
    map_.write_node(node, packet[i]);
    nodes_loaded_++;

    if ((inject_ & INJECT_ARMED) && (inject_ & INJECT_NODE)) {
      map_.flip_node_bit(node, inject_ & 0x7F);
      if (inject_ & INJECT_SECOND) map_.flip_node_bit(node, (inject_ >> 8) & 0x7F);
      inject_ &= ~INJECT_ARMED;
    }
  }
}

// ----------------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------------

uint32_t Checker::read_register(uint32_t address, uint32_t* dontcare, bool* known) const {
  if (shell_address(address)) return read_shell(address, dontcare, known);
  uint32_t value = 0, free = 0;
  bool found = true;

  switch (address) {
    case REG_ID:               value = ID_VALUE; break;
    case REG_VERSION:          value = VERSION_VALUE; break;
    case REG_STATUS:
      value = uint32_t(map_valid_) | (uint32_t(loading_) << 1) | (uint32_t(map_number_) << 8) |
              (1u << 16);
      free = 0xFF000000u;
      break;
    case REG_CONTROL:          value = 0; break;
    case REG_PACKET_TIMEOUT:   value = packet_timeout_; break;
    case REG_DRAIN_TIMEOUT:    value = drain_timeout_; break;
    case REG_MAP_INV_PITCH:    value = frame_.inv_pitch; break;
    case REG_MAP_ORIGIN_X:     value = uint32_t(frame_.origin[0]); break;
    case REG_MAP_ORIGIN_Y:     value = uint32_t(frame_.origin[1]); break;
    case REG_MAP_ORIGIN_Z:     value = uint32_t(frame_.origin[2]); break;
    case REG_INJECT:           value = inject_; break;
    case REG_BRICKS_LOADED:    value = bricks_loaded_; break;
    case REG_NODES_LOADED:     value = nodes_loaded_; break;
    case REG_TRACE_CONTROL:    value = trace_control_; break;
    case REG_TRACE_PATTERN:    value = trace_pattern_; break;
    case REG_TRACE_MASK:       value = trace_mask_; break;
    case REG_TRACE_SEQUENCE:   value = trace_sequence_; break;
    case REG_TRACE_POST_COUNT: value = trace_post_count_; break;

    // Capture state and counters
    case REG_TRACE_STATUS:
    case REG_TRACE_TRIGGER_ADDR:
    case REG_TRACE_WRITE_ADDR:
    case REG_TRACE_DROPPED:
      free = 0xFFFFFFFFu;
      break;

    default:
      // Error and link counters depend on timing and on where a box stops.
      if (address >= REG_BANK_CORRECTED && address <= REG_PACKETS_DROPPED)
        free = 0xFFFFFFFFu;
      else if (address >= REG_LINK_MARGIN0 && address < REG_LINK_MARGIN0 + LINK_MARGINS)
        value = margins_[address - REG_LINK_MARGIN0];
      else
        found = false;
  }

  if (dontcare) *dontcare = free;
  if (known) *known = found;
  return value;
}

// A write to a read-only register is answered OK and has no effect.
bool Checker::write_register(uint32_t address, uint32_t data) {
  if (shell_address(address)) return write_shell(address, data);
  switch (address) {
    case REG_PACKET_TIMEOUT:   packet_timeout_ = data; return true;
    case REG_DRAIN_TIMEOUT:    drain_timeout_ = data; return true;
    case REG_INJECT:           inject_ = data; return true;
    case REG_TRACE_CONTROL:    trace_control_ = data & TRACE_CONTROL_KEPT; return true;
    case REG_TRACE_PATTERN:    trace_pattern_ = data; return true;
    case REG_TRACE_MASK:       trace_mask_ = data; return true;
    case REG_TRACE_SEQUENCE:   trace_sequence_ = data; return true;
    case REG_TRACE_POST_COUNT: trace_post_count_ = data & TRACE_POST_MASK; return true;
    default:
      if (address >= REG_LINK_MARGIN0 && address < REG_LINK_MARGIN0 + LINK_MARGINS)
        margins_[address - REG_LINK_MARGIN0] = data & MARGIN_MASK;
      return address <= REG_LAST;
  }
}

}  // namespace vcc

namespace vcc {

// ----------------------------------------------------------------------------
// Shell block
// ----------------------------------------------------------------------------

// The link state, the lock-loss counts and the memory test's results depend
// on the clocks and the SDRAM, so they are read under a full mask.
uint32_t Checker::read_shell(uint32_t address, uint32_t* dontcare, bool* known) const {
  uint32_t value = 0, free = 0;
  bool found = true;

  switch (address) {
    case SHELL_VERSION:           value = SHELL_VERSION_VALUE; break;
    case SHELL_TEST_CONTROL:      value = shell_.test_control; break;
    case SHELL_TEST_START:        value = shell_.test_start; break;
    case SHELL_TEST_COUNT:        value = shell_.test_count; break;
    case SHELL_TEST_SEED:         value = shell_.test_seed; break;
    case SHELL_SDRAM_PHASE:       value = shell_.phase; break;
    case SHELL_SDRAM_PHASE_STEPS: value = shell_.phase_steps; break;
    default:
      if ((address >= SHELL_LINK_STATE && address <= SHELL_SDRAM_LOCK_LOSSES) ||
          (address >= SHELL_TEST_STATUS && address <= SHELL_TEST_READ_CYCLES))
        free = 0xFFFFFFFFu;
      else
        found = false;
  }

  if (dontcare) *dontcare = free;
  if (known) *known = found;
  return value;
}

// A phase write steps the PLL forward from the present phase, and a value
// above the last step is ignored.
bool Checker::write_shell(uint32_t address, uint32_t data) {
  switch (address) {
    case SHELL_TEST_CONTROL: shell_.test_control = data; return true;
    case SHELL_TEST_START:   shell_.test_start = data & 0xFFFFFFu; return true;
    case SHELL_TEST_COUNT:   shell_.test_count = data & 0x1FFFFFFu; return true;
    case SHELL_TEST_SEED:    shell_.test_seed = data; return true;
    case SHELL_SDRAM_PHASE: {
      const uint32_t phase = data & 0x3F;
      if (phase < PHASE_STEPS) {
        shell_.phase_steps += (phase + PHASE_STEPS - shell_.phase) % PHASE_STEPS;
        shell_.phase = phase;
      }
      return true;
    }
    default: {
      bool known = false;
      read_shell(address, nullptr, &known);
      return known;
    }
  }
}

}  // namespace vcc
