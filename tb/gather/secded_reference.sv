// ----------------------------------------------------------------------------
// secded_reference.sv: plain SECDED decoder for the equivalence proof
// ----------------------------------------------------------------------------

module vcc_secded_reference #(
  parameter  int                     DATA    = secded_pkg::SECDED72_DATA,
  parameter  int                     CHECK   = secded_pkg::SECDED72_CHECK,
  parameter  logic [DATA*CHECK-1:0]  COLUMNS = secded_pkg::SECDED72_COL,
  parameter  logic [CHECK*DATA-1:0]  ROWS    = secded_pkg::SECDED72_ROW
) (
  input  logic [DATA+CHECK-1:0] word,
  output logic [DATA-1:0]       data,
  output logic [DATA-1:0]       flip,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic [CHECK-1:0] syndrome;
  logic             single_check;
  logic             data_column;

  // Syndrome
  always_comb
    for (int row = 0; row < CHECK; row++)
      syndrome[row] = ^(word[DATA-1:0] & ROWS[row * DATA +: DATA]) ^ word[DATA + row];

  // Correction
  always_comb
    for (int column = 0; column < DATA; column++)
      flip[column] = syndrome == COLUMNS[column * CHECK +: CHECK];

  assign data = word[DATA-1:0] ^ flip;

  // Zero, one check bit or a data column is correctable
  assign single_check  = syndrome != '0 && (syndrome & (syndrome - 1'b1)) == '0;
  assign data_column   = flip != '0;
  assign uncorrectable = !(syndrome == '0 || single_check || data_column);
  assign corrected     = syndrome != '0 && !uncorrectable;

endmodule

// Miter of the decoder and the reference on one code
module vcc_secded_compare #(
  parameter  int  CODE = 72
) (
  input  logic [CODE-1:0] word,
  output logic            differ
);
  import secded_pkg::*;

  localparam int                    DATA    = CODE == 72 ? SECDED72_DATA : SECDED36_DATA;
  localparam int                    CHECK   = CODE - DATA;
  localparam logic [DATA*CHECK-1:0] COLUMNS = CODE == 72 ? SECDED72_COL : SECDED36_COL;
  localparam logic [CHECK*DATA-1:0] ROWS    = CODE == 72 ? SECDED72_ROW : SECDED36_ROW;

  logic [2*DATA+1:0] decoder_out;
  logic [2*DATA+1:0] reference_out;

  vcc_secded_decode #(
    .DATA (DATA), .CHECK (CHECK), .COLUMNS (COLUMNS), .ROWS (ROWS)
  ) decoder (
    .word          (word),
    .data          (decoder_out[DATA-1:0]),
    .flip          (decoder_out[2*DATA-1:DATA]),
    .corrected     (decoder_out[2*DATA]),
    .uncorrectable (decoder_out[2*DATA+1])
  );

  vcc_secded_reference #(
    .DATA (DATA), .CHECK (CHECK), .COLUMNS (COLUMNS), .ROWS (ROWS)
  ) reference (
    .word          (word),
    .data          (reference_out[DATA-1:0]),
    .flip          (reference_out[2*DATA-1:DATA]),
    .corrected     (reference_out[2*DATA]),
    .uncorrectable (reference_out[2*DATA+1])
  );

  assign differ = decoder_out != reference_out;

endmodule
