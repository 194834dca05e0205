// ----------------------------------------------------------------------------
// dp16kd_model.sv: DP16KD behaviour for simulating the FPGA wrappers
// ----------------------------------------------------------------------------

// The model is compiled only by Verilator, or where VCC_DP16KD_MODEL is
// defined, so that synthesis takes DP16KD from the cell library. The
// installed library declares DP16KD without behaviour.
`ifdef VERILATOR
`define VCC_DP16KD_MODEL
`endif

`ifdef VCC_DP16KD_MODEL

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTIDRIVEN */
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A    = "NOREG",
  parameter string REGMODE_B    = "NOREG",
  parameter string RESETMODE    = "SYNC",
  parameter string WRITEMODE_A  = "NORMAL",
  parameter string WRITEMODE_B  = "NORMAL",
  parameter string CSDECODE_A   = "0b000",
  parameter string CSDECODE_B   = "0b000",
  parameter string GSR          = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Shape functions rather than localparams, so that synthesis can take this
  // file as the blackbox declaration with the primitive's own parameters.
  function automatic int shift();
    return DATA_WIDTH_A == 18 ? 4 : DATA_WIDTH_A == 9 ? 3 : DATA_WIDTH_A == 4 ? 2 : DATA_WIDTH_A == 2 ? 1 : 0;
  endfunction


  // Only what the wrappers use is modelled, so stop on anything else. The
  // widths are listed without inside, which Icarus Verilog does not take.
  initial
    if (DATA_WIDTH_A != DATA_WIDTH_B
        || !(DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 || DATA_WIDTH_A == 9
             || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)
        || REGMODE_A != "NOREG" || REGMODE_B != "NOREG"
        || WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL"
        || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD model: unsupported configuration");

  logic [17:0] mem [16384];
  logic [13:0] ada, adb;
  logic [17:0] dia, dib;
  logic [13:0] word_a, word_b;

  assign ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign word_a = ada >> shift();
  assign word_b = adb >> shift();

  // Write with x18 byte enables on address bits 1:0
  function automatic logic [17:0] merge(int width, logic [17:0] old, logic [17:0] data, logic [1:0] enables);
    if (width != 18)
      return data;
    return {enables[1] ? data[17:9] : old[17:9], enables[0] ? data[8:0] : old[8:0]};
  endfunction

  if (DATA_WIDTH_A == 36) begin : wide
    // x36, the simple dual-port form that synthesis infers from an array.
    // Port A writes {DIB, DIA} with its address bits 3:0 as byte enables,
    // and port B reads {DOB, DOA}. A read of the word written on the same
    // edge gives X.
    logic [35:0] words [512];
    logic [35:0] data_in, data_out;

    assign data_in = {dib, dia};

    always @(posedge CLKA)
      if ({CSA2, CSA1, CSA0} == 3'b000 && CEA && WEA)
        for (int lane = 0; lane < 4; lane++)
          if (ada[lane]) words[ada[13:5]][9*lane +: 9] <= data_in[9*lane +: 9];

    always @(posedge CLKB)
      if ({CSB2, CSB1, CSB0} != 3'b000)
        ;
      else if (RSTB)
        data_out <= '0;
      else if (CEB)
        data_out <= CEA && WEA && ada[13:5] == adb[13:5] ? 'x : words[adb[13:5]];

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0,
            DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out;
  end else begin : narrow

    // Port A. A read of the word that port B writes on the same edge gives X.
    always @(posedge CLKA)
      if ({CSA2, CSA1, CSA0} != 3'b000)
        ;
      else if (RSTA)
        {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} <= '0;
      else if (CEA) begin
        if (WEA)
          mem[word_a] <= merge(DATA_WIDTH_A, mem[word_a], dia, ada[1:0]);
        else if (CEB && WEB && word_b == word_a)
          {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} <= 'x;
        else
          {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} <= mem[word_a];
      end

    // Port B
    always @(posedge CLKB)
      if ({CSB2, CSB1, CSB0} != 3'b000)
        ;
      else if (RSTB)
        {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} <= '0;
      else if (CEB) begin
        if (WEB)
          mem[word_b] <= merge(DATA_WIDTH_B, mem[word_b], dib, adb[1:0]);
        else if (CEA && WEA && word_a == word_b)
          {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} <= 'x;
        else
          {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} <= mem[word_b];
      end

  end

endmodule
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */

`endif
