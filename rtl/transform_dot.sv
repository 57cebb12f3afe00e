// Four lanes of fixed-constant products summed to carry-save form, over two pipeline stages.
module transform_dot #(
  parameter int              DATA_WIDTH = 16,
  parameter int              SUM_WIDTH = 34,
  parameter logic [63:0]     EVEN_CONSTANTS = '0,
  parameter logic [63:0]     ODD_CONSTANTS = '0
) (
  input  logic                        clk,
  input  logic                        odd,
  input  logic [4*DATA_WIDTH-1:0]     operands,
  input  logic [3:0]                  negate,
  input  logic [SUM_WIDTH-1:0]        rounding,
  output logic [SUM_WIDTH-1:0]        partial_sum,
  output logic [SUM_WIDTH-1:0]        partial_carry
);

  // Row r of a lane adds the r-th non-adjacent-form term of the even or odd constant,
  // and a negative term enters inverted with a one in the correction row of its lane.
  // Rows keep their sign bit inverted and no extension, and the offset row takes
  // back 2^(DATA_WIDTH - 1 + shift) for each of them.

  // NON-ADJACENT FORM
  function automatic int term_count(input longint value);
    int count;
    longint rest;
    count = 0;
    rest = value;
    while (rest != 0) begin
      if (rest[0]) begin
        count++;
        rest = rest - (2 - (rest & 3));
      end
      rest = rest >>> 1;
    end
    return count;
  endfunction

  // Terms are numbered from the most significant one down.
  function automatic int term_shift(input longint value, input int index);
    int seen;
    int position;
    int result;
    longint rest;
    seen = 0;
    position = 0;
    result = 0;
    rest = value;
    while (rest != 0) begin
      if (rest[0]) begin
        if (term_count(value) - 1 - seen == index) begin
          result = position;
        end
        seen++;
        rest = rest - (2 - (rest & 3));
      end
      rest = rest >>> 1;
      position++;
    end
    return result;
  endfunction

  function automatic bit term_negative(input longint value, input int index);
    int seen;
    bit result;
    longint rest;
    seen = 0;
    result = 1'b0;
    rest = value;
    while (rest != 0) begin
      if (rest[0]) begin
        if (term_count(value) - 1 - seen == index) begin
          result = (rest & 3) == 3;
        end
        seen++;
        rest = rest - (2 - (rest & 3));
      end
      rest = rest >>> 1;
    end
    return result;
  endfunction

  function automatic longint lane_constant(input logic [63:0] constants, input int lane);
    return longint'(constants[lane*16 +: 16]);
  endfunction

  function automatic int lane_rows(input int lane);
    int even_terms;
    int odd_terms;
    even_terms = term_count(lane_constant(EVEN_CONSTANTS, lane));
    odd_terms = term_count(lane_constant(ODD_CONSTANTS, lane));
    return (even_terms > odd_terms) ? even_terms : odd_terms;
  endfunction

  function automatic int lane_base(input int lane);
    int base;
    base = 0;
    for (int previous = 0; previous < lane; previous++) begin
      base += lane_rows(previous);
    end
    return base;
  endfunction

  // A missing term keeps the shift of its partner, so the offset of its row is fixed.
  function automatic int row_shift(input logic [63:0] constants, input logic [63:0] partners, input int lane, input int row);
    if (row < term_count(lane_constant(constants, lane))) begin
      return term_shift(lane_constant(constants, lane), row);
    end
    return term_shift(lane_constant(partners, lane), row);
  endfunction

  function automatic logic [SUM_WIDTH-1:0] offset(input logic [63:0] constants, input logic [63:0] partners);
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int row = 0; row < lane_rows(lane); row++) begin
        total = total - (SUM_WIDTH'(1) << (DATA_WIDTH - 1 + row_shift(constants, partners, lane, row)));
      end
    end
    return total;
  endfunction

  localparam int ROWS = lane_base(4) + 6;
  localparam int LEVELS = levels_for(ROWS);
  localparam logic [SUM_WIDTH-1:0] EVEN_OFFSET = offset(EVEN_CONSTANTS, ODD_CONSTANTS);
  localparam logic [SUM_WIDTH-1:0] ODD_OFFSET = offset(ODD_CONSTANTS, EVEN_CONSTANTS);

  function automatic int rows_after(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int levels_for(input int rows);
    int level;
    level = 0;
    while (rows > 2) begin
      rows = 2 * (rows / 3) + rows % 3;
      level++;
    end
    return level;
  endfunction

  logic [SUM_WIDTH-1:0] term_rows [ROWS];

  // OPERAND REGISTERS
  // The caller selects operands from a step counter, so they are registered here
  // before the term rows. The odd flag is kept once per lane to split its fanout.
  logic [4*DATA_WIDTH-1:0] held_operands;
  logic [3:0]              held_negate;
  (* keep *) logic [3:0]   held_odd;
  logic [SUM_WIDTH-1:0]    held_rounding;

  always_ff @(posedge clk) begin
    held_operands <= operands;
    held_negate <= negate;
    held_rounding <= rounding;
    for (int lane = 0; lane < 4; lane++) begin
      held_odd[lane] <= odd;
    end
  end

  // TERM ROWS
  function automatic logic [SUM_WIDTH-1:0] term_row(input logic [DATA_WIDTH-1:0] operand, input logic present,
                                                    input logic inverted, input int shift);
    logic [DATA_WIDTH-1:0] selected;
    if (!present) begin
      selected = '0;
    end else if (inverted) begin
      selected = ~operand;
    end else begin
      selected = operand;
    end
    return SUM_WIDTH'({!selected[DATA_WIDTH-1], selected[DATA_WIDTH-2:0]}) << shift;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam longint EVEN_CONSTANT = lane_constant(EVEN_CONSTANTS, lane);
    localparam longint ODD_CONSTANT = lane_constant(ODD_CONSTANTS, lane);
    localparam int LANE_ROWS = lane_rows(lane);
    localparam int BASE = lane_base(lane);

    logic [DATA_WIDTH-1:0] operand;
    logic                  odd_lane;

    assign operand = held_operands[lane*DATA_WIDTH +: DATA_WIDTH];
    assign odd_lane = held_odd[lane];

    for (genvar row = 0; row < LANE_ROWS; row++) begin : g_row
      localparam bit EVEN_PRESENT = row < term_count(EVEN_CONSTANT);
      localparam bit ODD_PRESENT = row < term_count(ODD_CONSTANT);
      localparam bit EVEN_NEGATIVE = term_negative(EVEN_CONSTANT, row);
      localparam bit ODD_NEGATIVE = term_negative(ODD_CONSTANT, row);
      localparam int EVEN_SHIFT = row_shift(EVEN_CONSTANTS, ODD_CONSTANTS, lane, row);
      localparam int ODD_SHIFT = row_shift(ODD_CONSTANTS, EVEN_CONSTANTS, lane, row);

      logic                 inverted;
      logic [SUM_WIDTH-1:0] correction;

      assign inverted = held_negate[lane] ^ (odd_lane ? ODD_NEGATIVE : EVEN_NEGATIVE);
      assign term_rows[BASE + row] = odd_lane ? term_row(operand, ODD_PRESENT, inverted, ODD_SHIFT)
                                              : term_row(operand, EVEN_PRESENT, inverted, EVEN_SHIFT);

      if (row == 0) begin : g_first
        assign correction = odd_lane ? (SUM_WIDTH'(ODD_PRESENT && inverted) << ODD_SHIFT)
                                     : (SUM_WIDTH'(EVEN_PRESENT && inverted) << EVEN_SHIFT);
      end else begin : g_next
        assign correction = g_row[row-1].correction
                          | (odd_lane ? (SUM_WIDTH'(ODD_PRESENT && inverted) << ODD_SHIFT)
                                      : (SUM_WIDTH'(EVEN_PRESENT && inverted) << EVEN_SHIFT));
      end
    end

    assign term_rows[lane_base(4) + lane] = g_row[LANE_ROWS-1].correction;
  end

  assign term_rows[ROWS-2] = held_rounding;
  assign term_rows[ROWS-1] = held_odd[0] ? ODD_OFFSET : EVEN_OFFSET;

  // CARRY-SAVE REDUCTION
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_after(level);
    localparam int GROUPS = INPUTS / 3;

    logic [SUM_WIDTH-1:0] inputs [INPUTS];
    logic [SUM_WIDTH-1:0] outputs [rows_after(level + 1)];

    for (genvar row = 0; row < INPUTS; row++) begin : g_input
      if (level == 0) begin : g_term
        assign inputs[row] = term_rows[row];
      end else begin : g_previous
        assign inputs[row] = g_level[level-1].outputs[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [SUM_WIDTH-1:0] first;
      logic [SUM_WIDTH-1:0] second;
      logic [SUM_WIDTH-1:0] third;

      assign first = inputs[3*group];
      assign second = inputs[3*group+1];
      assign third = inputs[3*group+2];
      assign outputs[2*group] = first ^ second ^ third;
      assign outputs[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_rest
      assign outputs[2*GROUPS+rest] = inputs[3*GROUPS+rest];
    end
  end

  always_ff @(posedge clk) begin
    partial_sum <= g_level[LEVELS-1].outputs[0];
    partial_carry <= g_level[LEVELS-1].outputs[1];
  end

endmodule
