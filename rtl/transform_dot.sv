// Four products against signed constants and their sum, over two pipeline stages.
module transform_dot #(
  parameter int DATA_WIDTH = 16,
  parameter int CONSTANT_WIDTH = 14,
  parameter int SUM_WIDTH = 34
) (
  input  logic                        clk,
  input  logic [4*DATA_WIDTH-1:0]     operands,
  input  logic [4*CONSTANT_WIDTH-1:0] constants,
  input  logic [SUM_WIDTH-1:0]        bias,
  output logic signed [SUM_WIDTH-1:0] sum
);

  // Radix-4 Booth rows of the four products, one correction row per lane for the
  // negated rows, the bias and a sign constant are reduced to carry-save form in the
  // first stage. The second stage holds the only carry-propagate adder.
  localparam int DIGITS = CONSTANT_WIDTH / 2;
  localparam int ROWS = 4 * DIGITS + 6;
  localparam int LEVELS = levels_for(ROWS);
  localparam logic [SUM_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  function automatic int rows_after(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // Each row keeps its sign bit inverted and no extension; the constant takes back
  // 2^(DATA_WIDTH + 2 digit) for every row.
  function automatic logic [SUM_WIDTH-1:0] sign_constant();
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (SUM_WIDTH'(4) << (DATA_WIDTH + 2 * digit));
    end
    return total;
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

  logic [SUM_WIDTH-1:0] booth_rows [ROWS];
  logic [SUM_WIDTH-1:0] saved_sum;
  logic [SUM_WIDTH-1:0] saved_carry;

  // BOOTH ROWS
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [DATA_WIDTH:0]  operand;
      logic [SUM_WIDTH-1:0] correction;
      logic [2:0]           window;
      logic [DATA_WIDTH:0]  magnitude;
      logic [DATA_WIDTH:0]  selected;

      operand = (DATA_WIDTH+1)'($signed(operands[lane*DATA_WIDTH +: DATA_WIDTH]));
      correction = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (digit == 0) begin
          window = {constants[lane*CONSTANT_WIDTH +: 2], 1'b0};
        end else begin
          window = constants[lane*CONSTANT_WIDTH + 2*digit - 1 +: 3];
        end
        case (window)
          3'b001, 3'b010, 3'b101, 3'b110: magnitude = operand;
          3'b011, 3'b100: magnitude = operand << 1;
          default: magnitude = '0;
        endcase
        if (window[2] && window != 3'b111) begin
          selected = ~magnitude;
          correction[2*digit] = 1'b1;
        end else begin
          selected = magnitude;
        end
        booth_rows[lane*DIGITS + digit] = SUM_WIDTH'({!selected[DATA_WIDTH], selected[DATA_WIDTH-1:0]}) << (2 * digit);
      end
      booth_rows[4*DIGITS + lane] = correction;
    end
    booth_rows[ROWS-2] = bias;
    booth_rows[ROWS-1] = SIGN_CONSTANT;
  end

  // CARRY-SAVE REDUCTION
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_after(level);
    localparam int GROUPS = INPUTS / 3;

    logic [SUM_WIDTH-1:0] inputs [INPUTS];
    logic [SUM_WIDTH-1:0] outputs [rows_after(level + 1)];

    for (genvar row = 0; row < INPUTS; row++) begin : g_input
      if (level == 0) begin : g_booth
        assign inputs[row] = booth_rows[row];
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
    saved_sum <= g_level[LEVELS-1].outputs[0];
    saved_carry <= g_level[LEVELS-1].outputs[1];
  end

  // SUM
  always_ff @(posedge clk) begin
    sum <= saved_sum + saved_carry;
  end

endmodule
