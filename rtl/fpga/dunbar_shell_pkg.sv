// ----------------------------------------------------------------------------
// dunbar_shell_pkg.sv: shell opcodes and register addresses
// ----------------------------------------------------------------------------

package dunbar_shell_pkg;

  // ---------------------------------------------------------------------------
  // Bridge requests
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  OP_ECHO        = 8'h50;
  localparam int          ECHO_MAX       = 64;

  // REG_READ and REG_WRITE at 0x100 to 0x11F stay in the shell
  localparam logic [26:0] SHELL_PAGE     = 27'd8;

  // ---------------------------------------------------------------------------
  // Shell registers, address bits 4:0
  // ---------------------------------------------------------------------------
  localparam logic [4:0]  SH_VERSION              = 5'h00;
  localparam logic [4:0]  SH_LINK_STATE           = 5'h01;
  localparam logic [4:0]  SH_HOST_LOCK_LOSSES     = 5'h02;
  localparam logic [4:0]  SH_CORE_LOCK_LOSSES     = 5'h03;
  localparam logic [4:0]  SH_SDRAM_LOCK_LOSSES    = 5'h04;
  localparam logic [4:0]  SH_TEST_CONTROL         = 5'h08;
  localparam logic [4:0]  SH_TEST_START           = 5'h09;
  localparam logic [4:0]  SH_TEST_COUNT           = 5'h0A;
  localparam logic [4:0]  SH_TEST_SEED            = 5'h0B;
  localparam logic [4:0]  SH_TEST_STATUS          = 5'h0C;
  localparam logic [4:0]  SH_TEST_MASK            = 5'h0D;
  localparam logic [4:0]  SH_TEST_ERRORS          = 5'h0E;
  localparam logic [4:0]  SH_TEST_FIRST_ADDRESS   = 5'h0F;
  localparam logic [4:0]  SH_TEST_EXPECTED        = 5'h10;
  localparam logic [4:0]  SH_TEST_READ            = 5'h11;
  localparam logic [4:0]  SH_TEST_WRITE_CYCLES    = 5'h12;
  localparam logic [4:0]  SH_TEST_READ_CYCLES     = 5'h13;
  localparam logic [4:0]  SH_SDRAM_PHASE          = 5'h18;
  localparam logic [4:0]  SH_SDRAM_PHASE_STEPS    = 5'h19;

  localparam logic [31:0] SHELL_VERSION           = 32'h0001_0003;

  // ---------------------------------------------------------------------------
  // Memory test and phase trim
  // ---------------------------------------------------------------------------
  localparam logic [1:0]  PATTERN_ADDRESS         = 2'd0;
  localparam logic [1:0]  PATTERN_RANDOM          = 2'd1;
  localparam logic [1:0]  PATTERN_WALKING         = 2'd2;
  localparam logic [31:0] PATTERN_TAPS            = 32'h8020_0003;
  localparam logic [24:0] TEST_WORDS              = 25'h100_0000;

  localparam int          PHASE_STEPS             = 40;
  localparam logic [5:0]  PHASE_CONFIGURED        = 6'd18;

endpackage
