// ----------------------------------------------------------------------------
// vcc_model.h: bit-exact model of the voxel collision checker
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <map>
#include <vector>

namespace vcc {

// ----------------------------------------------------------------------------
// Sizes, opcodes and codes
// ----------------------------------------------------------------------------

constexpr int      MAP_VOXELS   = 512;
constexpr int      MAP_BRICKS   = 64;
constexpr int      BRICKS       = 2048;
constexpr int      NODES        = 8192;
constexpr int      NODE_LEVELS  = 6;
constexpr int      SLICES       = 8;
constexpr int      BOX_WORDS    = 10;
constexpr int      POSE_BOXES   = 8;
constexpr int64_t  ERROR_BOUND  = 4;
constexpr int64_t  HALF_CAP     = 3080;
constexpr int      LINK_MARGINS = 8;
constexpr uint32_t MARGIN_RESET = 0xC00;
constexpr uint32_t MARGIN_MASK  = 0xFFF;
constexpr int64_t  MARGIN_CAP   = 3072;
constexpr uint32_t FILLER_WORD  = 0xDEADDEADu;
constexpr uint32_t SYNC_WORD    = 0xFFFFFFFFu;
constexpr int      SYNC_RUN     = 96;

enum Opcode : uint8_t {
  OP_POSE       = 0x10,
  OP_REG_READ   = 0x20,
  OP_REG_WRITE  = 0x21,
  OP_LOAD_BEGIN = 0x30,
  OP_MAP_BRICK  = 0x31,
  OP_MAP_NODES  = 0x32,
  OP_MAP_COMMIT = 0x33,
  OP_TRACE_READ = 0x40,
  OP_ECHO       = 0x50,
  OP_SYNC       = 0x7F,
};

enum Status : uint8_t {
  ST_OK          = 0,
  ST_IN_RESET    = 1,
  ST_BAD_PACKET  = 2,
  ST_BAD_COUNT   = 3,
  ST_NOT_LOADING = 4,
  ST_ABORTED     = 5,
  ST_UNBUILT     = 6,
  ST_BAD_ADDRESS = 7,
};

enum Reason : uint8_t {
  REASON_OVERSIZE = 1u << 0,
  REASON_OUTSIDE  = 1u << 1,
  REASON_DATA     = 1u << 2,
  REASON_INVALID  = 1u << 3,
  REASON_MISMATCH = 1u << 4,
};

enum Register : uint32_t {
  REG_ID                 = 0x000,
  REG_VERSION            = 0x001,
  REG_STATUS             = 0x002,
  REG_CONTROL            = 0x003,
  REG_PACKET_TIMEOUT     = 0x004,
  REG_DRAIN_TIMEOUT      = 0x005,
  REG_MAP_INV_PITCH      = 0x006,
  REG_MAP_ORIGIN_X       = 0x007,
  REG_MAP_ORIGIN_Y       = 0x008,
  REG_MAP_ORIGIN_Z       = 0x009,
  REG_BANK_CORRECTED     = 0x00A,
  REG_BANK_UNCORRECTABLE = 0x00B,
  REG_BANK_LAST_FAIL     = 0x00C,
  REG_NODE_CORRECTED     = 0x00D,
  REG_NODE_UNCORRECTABLE = 0x00E,
  REG_NODE_LAST_FAIL     = 0x00F,
  REG_POSES_DONE         = 0x010,
  REG_RESULTS_WRITTEN    = 0x011,
  REG_LINK_LOSSES        = 0x012,
  REG_RESULTS_DROPPED    = 0x013,
  REG_PACKETS_DROPPED    = 0x014,
  REG_INJECT             = 0x015,
  REG_BRICKS_LOADED      = 0x016,
  REG_NODES_LOADED       = 0x017,
  REG_LINK_MARGIN0       = 0x018,
  REG_COUNT              = 0x020,
  REG_TRACE_CONTROL      = 0x020,
  REG_TRACE_STATUS       = 0x021,
  REG_TRACE_PATTERN      = 0x022,
  REG_TRACE_MASK         = 0x023,
  REG_TRACE_SEQUENCE     = 0x024,
  REG_TRACE_POST_COUNT   = 0x025,
  REG_TRACE_TRIGGER_ADDR = 0x026,
  REG_TRACE_WRITE_ADDR   = 0x027,
  REG_TRACE_DROPPED      = 0x028,
  REG_LAST               = 0x028,
};

// Shell block at 0x100 to 0x11F, answered by the bridge
enum ShellRegister : uint32_t {
  SHELL_VERSION            = 0x100,
  SHELL_LINK_STATE         = 0x101,
  SHELL_HOST_LOCK_LOSSES   = 0x102,
  SHELL_CORE_LOCK_LOSSES   = 0x103,
  SHELL_SDRAM_LOCK_LOSSES  = 0x104,
  SHELL_TEST_CONTROL       = 0x108,
  SHELL_TEST_START         = 0x109,
  SHELL_TEST_COUNT         = 0x10A,
  SHELL_TEST_SEED          = 0x10B,
  SHELL_TEST_STATUS        = 0x10C,
  SHELL_TEST_READ_CYCLES   = 0x113,
  SHELL_SDRAM_PHASE        = 0x118,
  SHELL_SDRAM_PHASE_STEPS  = 0x119,
};

constexpr uint32_t SHELL_VERSION_VALUE = 0x00010003u;
constexpr uint32_t ECHO_LIMIT          = 64;
constexpr uint32_t PHASE_STEPS         = 40;

inline bool shell_address(uint32_t address) { return (address >> 5) == 8; }

// TRACE_CONTROL keeps its enables and pose marks. Arm, stop and fire act
// once and read as zero.
constexpr uint32_t TRACE_CONTROL_KEPT = 0x1F0;
constexpr uint32_t TRACE_POST_MASK    = 0xFFFFFF;

// ----------------------------------------------------------------------------
// SECDED
// ----------------------------------------------------------------------------

enum class Ecc : uint8_t { clean, corrected, uncorrectable };

struct Decoded {
  uint64_t data   = 0;
  Ecc      status = Ecc::clean;
};

// Brick words are 64 data bits and 8 check bits, nodes 29 and 7. A stored
// node is one 36-bit value with the check bits in 35:29.
uint8_t secded72_check(uint64_t data);
uint8_t secded36_check(uint32_t payload);
Decoded secded72_decode(uint64_t data, uint8_t check);
uint64_t node_encode(uint32_t payload);
Decoded node_decode(uint64_t stored);

// ----------------------------------------------------------------------------
// Frame and box record
// ----------------------------------------------------------------------------

struct Frame {
  uint32_t               inv_pitch = 0;   // UQ8.10, bits 17:0
  std::array<int32_t, 3> origin{};        // Q15.16 metres
};

struct BoxRecord {
  std::array<int32_t, 3>                 centre{};     // Q15.16 metres
  std::array<std::array<int16_t, 3>, 3>  rotation{};   // [row][column], Q1.14
  std::array<uint16_t, 3>                half{};       // UQ4.12 metres
  uint8_t                                link     = 0;
  uint8_t                                flags    = 0;
  uint16_t                               reserved = 0;
};

std::array<uint32_t, BOX_WORDS> pack_box(const BoxRecord& box);
BoxRecord unpack_box(const uint32_t* words);

// ----------------------------------------------------------------------------
// Transform and rasterization
// ----------------------------------------------------------------------------

enum class SlabMode : uint8_t { span, gate };

// Every value is the integer of the specification in its own format.
struct Slab {
  SlabMode               mode = SlabMode::span;
  std::array<int64_t, 3> normal{};   // R_0j, R_1j, R_2j
  int64_t                r  = 0;
  int64_t                H  = 0;
  int64_t                ky = 0;
  int64_t                kz = 0;
  int64_t                b  = 0;
  int64_t                w  = 0;
};

// record_h is the record's half extent q_i, d the margin added to it and h
// the inflated half extent that every later step uses.
struct Transform {
  std::array<int64_t, 3> c{};
  std::array<int64_t, 3> record_h{};
  std::array<int64_t, 3> d{};
  std::array<int64_t, 3> h{};
  int64_t                e = ERROR_BOUND;
  std::array<int64_t, 3> W{};
  std::array<int64_t, 3> lo{};
  std::array<int64_t, 3> hi{};
  bool                   oversize = false;
  bool                   outside  = false;
  std::array<Slab, 3>    slab{};

  bool rasterized() const { return !oversize && !outside; }
};

struct Span {
  int64_t first = 0;
  int64_t last  = -1;
  bool empty() const { return first > last; }
};

// margin is the bound LINK_MARGIN value (UQ4.8 voxels, bits 11:0). W, lo,
// hi and the slabs are filled for an oversize box too, but carry no meaning
// there. outside is false for an oversize box.
Transform rasterize_box(const Frame& frame, const BoxRecord& box, uint32_t margin = 0);

// Row span clipped to lo_x..hi_x, empty outside the y and z range.
Span row_span(const Transform& transform, int64_t y, int64_t z);

// Brick range and slab test at brick level.
bool brick_in_range(const Transform& transform, int bx, int by, int bz);
bool brick_passes(const Transform& transform, int bx, int by, int bz);

uint64_t slice_mask(const Transform& transform, int bx, int by, int bz, int slice);

// The voxel set a lane would test if every brick were allocated.
bool voxel_covered(const Transform& transform, int x, int y, int z);

// ----------------------------------------------------------------------------
// Map memories and map building
// ----------------------------------------------------------------------------

struct StoredWord {
  uint64_t data  = 0;
  uint8_t  check = 0;
};

// Node payload fields
uint32_t node_payload(uint8_t child_mask, uint32_t first_child, bool leaf_parent);
inline uint8_t  node_child_mask(uint32_t payload)  { return payload & 0xFFu; }
inline uint32_t node_first_child(uint32_t payload) { return (payload >> 8) & 0x1FFFu; }
inline bool     node_leaf_parent(uint32_t payload) { return (payload >> 21) & 1u; }

// Contents of the eight banks and the node store. All-zero words are valid
// code words, so a fresh Map reads as an empty tree.
struct Map {
  std::vector<std::array<StoredWord, SLICES>> bricks;
  std::vector<uint64_t>                       nodes;
  int                                         brick_count = 0;
  int                                         node_count  = 0;

  Map();
  void write_brick(int brick, const std::array<uint64_t, SLICES>& slices);
  void write_node(int node, uint32_t payload);
  void flip_brick_bit(int brick, int slice, int bit);   // bit 0-71
  void flip_node_bit(int node, int bit);                // bit 0-35
  std::array<uint64_t, SLICES> brick_data(int brick) const;
  uint32_t node_data(int node) const;
};

// Builds the tree breadth first. Nodes are numbered level by level, every
// level in order of its parents and then of k, so the root is node 0 and the
// children of a node are contiguous. Bricks are numbered in the order of
// their level-5 parents and then of k.
class MapBuilder {
 public:
  void allocate_brick(int bx, int by, int bz);
  void set_voxel(int x, int y, int z);
  bool occupied(int x, int y, int z) const;
  bool allocated(int bx, int by, int bz) const;
  size_t brick_count() const { return bricks_.size(); }

  // Throws std::length_error past 2,048 bricks.
  Map build() const;

  // Brick index of brick (bx, by, bz) in the last built map, or -1.
  int brick_index(int bx, int by, int bz) const;

 private:
  static uint32_t key(int bx, int by, int bz) { return (bz << 12) | (by << 6) | bx; }
  std::map<uint32_t, std::array<uint64_t, SLICES>> bricks_;
  mutable std::map<uint32_t, int>                   index_;
};

// ----------------------------------------------------------------------------
// Packets
// ----------------------------------------------------------------------------

inline uint32_t header(uint8_t opcode, uint8_t tag, uint16_t length) {
  return (uint32_t(opcode) << 24) | (uint32_t(tag) << 16) | length;
}

std::vector<uint32_t> load_begin_packet(uint8_t map_number, const Frame& frame);

// LOAD_BEGIN, every brick, the nodes 64 to a packet and MAP_COMMIT.
std::vector<uint32_t> map_load_packets(const Map& map, uint8_t map_number, const Frame& frame);

std::vector<uint32_t> pose_packet(uint8_t map_number, uint32_t sequence,
                                  const std::array<BoxRecord, POSE_BOXES>& boxes);
std::vector<uint32_t> reg_read_packet(uint32_t address);
std::vector<uint32_t> reg_write_packet(uint32_t address, uint32_t data);
std::vector<uint32_t> trace_read_packet(uint32_t first, uint32_t count);
std::vector<uint32_t> echo_packet(const std::vector<uint32_t>& payload);

// SYNC_RUN sync words and the SYNC header.
std::vector<uint32_t> sync_packet();

// INJECT register value. second_bit < 0 gives a single flip.
uint32_t inject_value(bool node, int first_bit, int second_bit, int slice);

// ----------------------------------------------------------------------------
// Box check
// ----------------------------------------------------------------------------

struct Word {
  uint16_t brick = 0;
  uint8_t  slice = 0;
  uint64_t mask  = 0;
};

// A walk in walker order with no early stop. A node that is uncorrectable or
// malformed is recorded and not descended. Every node below is then unknown.
struct Walk {
  Transform             transform;
  std::vector<uint16_t> nodes;            // node reads in order
  std::vector<uint16_t> bad_nodes;        // uncorrectable or malformed
  std::vector<Word>     words;            // issued words in order
  int                   bricks_found    = 0;   // allocated bricks in range
  int                   bricks_examined = 0;   // of those, passing the slabs
  int                   slices_examined = 0;   // their slices within lo_z..hi_z
};

Walk walk_box(const Map& map, const Frame& frame, const BoxRecord& box, uint32_t margin = 0);

std::vector<Word> words_for_box(const Map& map, const Frame& frame, const BoxRecord& box,
                                uint32_t margin = 0);

// The error flag is exact unless the box has both an error and a clean hit.
// The lane then stops at whichever it meets first, so the flag and reason
// bit 2 may be either value.
struct BoxResult {
  bool    hit            = false;
  bool    error_required = false;
  bool    error_allowed  = false;
  uint8_t reason         = 0;   // required reason bits

  bool error_dontcare() const { return error_allowed && !error_required; }
};

BoxResult check_box(const Map& map, const Frame& frame, const BoxRecord& box, uint32_t margin = 0);

// ----------------------------------------------------------------------------
// Exact box-voxel overlap
// ----------------------------------------------------------------------------

// A box with an exact rational rotation axis / denominator (column i is box
// axis i). Centre and half extents are exact in the record's units, and
// inflation (Q.8 voxels) is added to each half extent, so that with d_i there
// the box is the exact inflated box.
struct ExactBox {
  std::array<int64_t, 3>                 centre{};
  std::array<int64_t, 3>                 half{};
  std::array<int64_t, 3>                 inflation{};
  std::array<std::array<int64_t, 3>, 3>  axis{};
  int64_t                                denominator = 1;

  // Rotation of the quaternion (a, b, c, d), exact with denominator
  // a^2 + b^2 + c^2 + d^2. Components up to 2^15 keep the test in 128 bits.
  static ExactBox from_quaternion(const std::array<int64_t, 3>& centre,
                                  const std::array<int64_t, 3>& half,
                                  const std::array<int64_t, 4>& quaternion);

  // The record's own rotation taken as exact (a parallelepiped).
  static ExactBox from_record(const BoxRecord& box);

  // Centre and half extents copied, rotation rounded to the nearest 2^-14.
  // The inflation is not part of the record.
  BoxRecord record() const;
};

// Closed box against closed voxel, 15-axis separating test, no rounding.
bool exact_overlap(const Frame& frame, const ExactBox& box, int x, int y, int z);

// The same test with the axes prepared once for many voxels.
class ExactTester {
 public:
  ExactTester(const Frame& frame, const ExactBox& box);
  bool overlaps(int x, int y, int z) const;

 private:
  struct Axis {
    __int128 centre = 0;
    __int128 reach  = 0;
    __int128 step[3] = {0, 0, 0};
  };
  std::vector<Axis> axes_;
};

// ----------------------------------------------------------------------------
// Packet-level checker
// ----------------------------------------------------------------------------

// A response with the bits whose value the model cannot fix. dontcare has one
// mask per word. For a POSE response error_dontcare marks the boxes whose
// error bit is free. contents_known is false for a TRACE_READ answer, whose
// status and records depend on the trace unit. Only its opcode and length
// are given, and every other bit is don't-care and zero.
struct Response {
  std::vector<uint32_t> words;
  std::vector<uint32_t> dontcare;
  uint8_t               error_dontcare = 0;
  bool                  contents_known = true;

  bool matches(const std::vector<uint32_t>& actual) const;
};

class Checker {
 public:
  Checker();

  // Power-on state: empty memories, map 0 not valid, registers at reset.
  // A core reset is the same, except that the shell block keeps its values.
  void reset();

  // Takes one request word and returns the responses it completes.
  std::vector<Response> push(uint32_t word);
  std::vector<Response> run(const std::vector<uint32_t>& words);

  // The parser drops a partial packet and discards input until a run of at
  // least SYNC_RUN sync words followed by a SYNC header. An open load is
  // closed with the map not valid. Registers, the margins and the trace
  // registers among them, are kept.
  void link_lost();

  // Margin a box of this link number takes from the registers now in force
  uint32_t margin_for_link(uint8_t link) const;

  // Register value as a REG_READ would return it. known is false for an
  // address not in the map, dontcare marks bits that depend on timing.
  uint32_t read_register(uint32_t address, uint32_t* dontcare = nullptr,
                         bool* known = nullptr) const;

  const Map&   map() const { return map_; }
  const Frame& frame() const { return frame_; }
  uint8_t      map_number() const { return map_number_; }
  bool         map_valid() const { return map_valid_; }
  bool         loading() const { return loading_; }

 private:
  Response handle(const std::vector<uint32_t>& packet);
  Response pose(const std::vector<uint32_t>& packet);
  Response simple(uint8_t opcode, uint8_t status) const;
  bool     write_register(uint32_t address, uint32_t data);
  void     load_brick(const std::vector<uint32_t>& packet);
  void     load_nodes(const std::vector<uint32_t>& packet);
  uint32_t read_shell(uint32_t address, uint32_t* dontcare, bool* known) const;
  bool     write_shell(uint32_t address, uint32_t data);

  // Read-write shell registers at their configuration values
  struct Shell {
    uint32_t test_control = 0;
    uint32_t test_start   = 0;
    uint32_t test_count   = 0x01000000;
    uint32_t test_seed    = 1;
    uint32_t phase        = 18;
    uint32_t phase_steps  = 0;
  };

  Shell                 shell_;
  Map                   map_;
  Frame                 frame_;
  uint8_t               map_number_ = 0;
  bool                  map_valid_  = false;
  bool                  loading_    = false;
  uint32_t              bricks_loaded_  = 0;
  uint32_t              nodes_loaded_   = 0;
  uint32_t              packet_timeout_ = 50000;
  uint32_t              drain_timeout_  = 500000;
  uint32_t              inject_         = 0;
  std::array<uint32_t, LINK_MARGINS> margins_ = {MARGIN_RESET, MARGIN_RESET, MARGIN_RESET,
                                                 MARGIN_RESET, MARGIN_RESET, MARGIN_RESET,
                                                 MARGIN_RESET, MARGIN_RESET};
  uint32_t              trace_control_    = 0;
  uint32_t              trace_pattern_    = 0;
  uint32_t              trace_mask_       = 0;
  uint32_t              trace_sequence_   = 0;
  uint32_t              trace_post_count_ = 0;
  std::vector<uint32_t> packet_;
  uint32_t              expected_   = 0;
  uint32_t              discard_    = 0;
  bool                  syncing_    = false;
  int                   sync_count_ = 0;
};

}  // namespace vcc
