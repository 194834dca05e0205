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
  // column.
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

  // Where the class depends only on the weights of the two halves, as for
  // the (72,64) code, each half gives its parity and one flag (weight three
  // when odd, nonzero when even), and the class is one LUT of those four.
  // Other codes take it from a table over the decoded halves.
  function automatic logic half_flag(int value);
    int weight = $countones(value);
    return weight % 2 == 1 ? weight == 3 : weight != 0;
  endfunction

  function automatic logic half_class(logic low_parity, logic low_flag,
                                      logic high_parity, logic high_flag);
    if (low_parity == high_parity)
      return low_parity || low_flag || high_flag;
    return low_flag && high_flag;
  endfunction

  function automatic logic halves_decide();
    for (int value = 0; value < 2**CHECK; value++) begin
      int low  = value % 2**LOW;
      int high = value / 2**LOW;
      if (half_class(1'($countones(low) % 2), half_flag(low),
                     1'($countones(high) % 2), half_flag(high)) == CORRECTABLE[value])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  localparam logic HALVES = halves_decide();

  if (HALVES) begin : g_half_class
    (* keep *) logic low_parity;
    (* keep *) logic low_flag;
    (* keep *) logic high_parity;
    (* keep *) logic high_flag;

    assign low_parity  = ^syndrome[LOW-1:0];
    assign low_flag    = half_flag(int'(syndrome[LOW-1:0]));
    assign high_parity = ^syndrome[CHECK-1:LOW];
    assign high_flag   = half_flag(int'(syndrome[CHECK-1:LOW]));

    assign uncorrectable = half_class(low_parity, low_flag, high_parity, high_flag);
  end else begin : g_table_class
    (* keep *) logic [2**HIGH-1:0] low_allowed;
    logic [2**HIGH-1:0] allowed;

    for (genvar value = 0; value < 2**HIGH; value++) begin : g_allowed
      localparam logic [2**LOW-1:0] LOWS = CORRECTABLE[value * 2**LOW +: 2**LOW];
      assign low_allowed[value] = LOWS[syndrome[LOW-1:0]];
      assign allowed[value]     = high_match[value] && low_allowed[value];
    end

    assign uncorrectable = allowed == '0;
  end

  assign corrected     = syndrome != '0 && !uncorrectable;

endmodule
