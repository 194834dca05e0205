// ----------------------------------------------------------------------------
// vcc_pkg.sv: checker sizes, opcodes and status codes
// ----------------------------------------------------------------------------

package vcc_pkg;

  // Sizes
  localparam int LANES        = 4;
  localparam int BANKS        = 8;
  localparam int BRICKS       = 2048;
  localparam int NODES        = 8192;
  localparam int BRICK_BITS   = 11;
  localparam int NODE_BITS    = 13;
  localparam int BOX_WORDS    = 10;
  localparam int POSE_BOXES   = 8;
  localparam int POSE_SLOTS   = 16;
  localparam int POSE_BITS    = 4;
  localparam int BOX_TAG_BITS = POSE_BITS + 3;

  // Fixed-point constants
  localparam int ERROR_BOUND  = 4;
  localparam int HALF_CAP     = 3080;
  localparam int MARGIN_CAP   = 3072;

  // Request opcodes
  localparam logic [7:0] OP_POSE       = 8'h10;
  localparam logic [7:0] OP_REG_READ   = 8'h20;
  localparam logic [7:0] OP_REG_WRITE  = 8'h21;
  localparam logic [7:0] OP_LOAD_BEGIN = 8'h30;
  localparam logic [7:0] OP_MAP_BRICK  = 8'h31;
  localparam logic [7:0] OP_MAP_NODES  = 8'h32;
  localparam logic [7:0] OP_MAP_COMMIT = 8'h33;
  localparam logic [7:0] OP_TRACE_READ = 8'h40;
  localparam logic [7:0] OP_SYNC       = 8'h7F;

  // Response status
  localparam logic [7:0] ST_OK          = 8'd0;
  localparam logic [7:0] ST_IN_RESET    = 8'd1;
  localparam logic [7:0] ST_BAD_PACKET  = 8'd2;
  localparam logic [7:0] ST_BAD_COUNT   = 8'd3;
  localparam logic [7:0] ST_NOT_LOADING = 8'd4;
  localparam logic [7:0] ST_ABORTED     = 8'd5;
  localparam logic [7:0] ST_UNBUILT     = 8'd6;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'd7;

  localparam logic [31:0] FILLER_WORD   = 32'hDEADDEAD;
  localparam logic [31:0] SYNC_WORD     = 32'hFFFFFFFF;
  localparam int          SYNC_RUN      = 96;

  // Result reason bits
  localparam int REASON_OVERSIZE = 0;
  localparam int REASON_OUTSIDE  = 1;
  localparam int REASON_DATA     = 2;
  localparam int REASON_INVALID  = 3;
  localparam int REASON_MISMATCH = 4;

endpackage
