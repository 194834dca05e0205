// ----------------------------------------------------------------------------
// vcc_secded_decode.sv: SECDED syndrome, correction and error class
// ----------------------------------------------------------------------------

module vcc_secded_decode #(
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

  logic [DATA-1:0]  stored;
  (* keep *) logic [CHECK-1:0] syndrome;

  assign stored = word[DATA-1:0];

  // Syndrome
  // Each row is summed as a tree whose first level is kept, four stored bits
  // to a LUT. Left to itself, synthesis shares bits between rows and the
  // tree grows a level deeper.
  function automatic int member(int row, int index);
    int count = 0;
    for (int bit_index = 0; bit_index < DATA; bit_index++)
      if (ROWS[row * DATA + bit_index]) begin
        if (count == index)
          return bit_index;
        count++;
      end
    return DATA + row;
  endfunction

  for (genvar row = 0; row < CHECK; row++) begin : g_row
    localparam int COUNT  = $countones(ROWS[row * DATA +: DATA]) + 1;
    localparam int GROUPS = (COUNT + 3) / 4;

    (* keep *) logic [GROUPS-1:0] partial;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [3:0] bits;
      for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        if (4 * group + slot < COUNT) begin : g_used
          // Bound to a parameter so that simulators fold member() once
          localparam int MEMBER = member(row, 4 * group + slot);
          assign bits[slot] = word[MEMBER];
        end else begin : g_unused
          assign bits[slot] = 1'b0;
        end
      end
      assign partial[group] = ^bits;
    end

    assign syndrome[row] = ^partial;
  end

  // Column match, one-hot for a single data error
  // Each half of the syndrome is decoded once and shared by every column, so
  // a column match is one AND of two decoded lines.
  localparam int LOW  = CHECK / 2;
  localparam int HIGH = CHECK - LOW;

  (* keep *) logic [2**LOW-1:0]  low_match;
  (* keep *) logic [2**HIGH-1:0] high_match;

  for (genvar value = 0; value < 2**LOW; value++) begin : g_low
    assign low_match[value] = syndrome[LOW-1:0] == LOW'(value);
  end

  for (genvar value = 0; value < 2**HIGH; value++) begin : g_high
    assign high_match[value] = syndrome[CHECK-1:LOW] == HIGH'(value);
  end

  for (genvar column = 0; column < DATA; column++) begin : g_flip
    assign flip[column] = low_match[COLUMNS[column * CHECK +: LOW]] &&
                          high_match[COLUMNS[column * CHECK + LOW +: HIGH]];
  end

  assign data = stored ^ flip;

  // Error class
  // A syndrome is correctable when it is zero, a single check bit or a data
  // column. The test reuses the decoded halves: for each value of the high
  // half, the allowed low halves form one four-input function, so the class
  // is ready about as early as the column matches.
  function automatic logic [2**CHECK-1:0] correctable_table();
    logic [2**CHECK-1:0] table_bits = '0;
    table_bits[0] = 1'b1;
    for (int row = 0; row < CHECK; row++)
      table_bits[1 << row] = 1'b1;
    for (int column = 0; column < DATA; column++)
      table_bits[COLUMNS[column * CHECK +: CHECK]] = 1'b1;
    return table_bits;
  endfunction

  localparam logic [2**CHECK-1:0] CORRECTABLE = correctable_table();

  (* keep *) logic [2**HIGH-1:0] low_allowed;
  logic [2**HIGH-1:0] allowed;

  for (genvar value = 0; value < 2**HIGH; value++) begin : g_allowed
    localparam logic [2**LOW-1:0] LOWS = CORRECTABLE[value * 2**LOW +: 2**LOW];
    assign low_allowed[value] = LOWS[syndrome[LOW-1:0]];
    assign allowed[value]     = high_match[value] && low_allowed[value];
  end

  assign uncorrectable = allowed == '0;
  assign corrected     = syndrome != '0 && !uncorrectable;

endmodule
