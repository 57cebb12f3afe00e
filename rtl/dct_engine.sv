// One-dimensional forward DCT of a held row or column, one coefficient a cycle.
module dct_engine #(
  parameter int INPUT_WIDTH = 10,
  parameter int SUM_WIDTH = 26,
  parameter int SHIFT = 9,
  parameter int OUTPUT_WIDTH = 16,
  parameter int TAG_WIDTH = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // LOAD
  input  logic                     load,
  input  logic [4*INPUT_WIDTH-1:0] load_sums,
  input  logic [4*INPUT_WIDTH-1:0] load_differences,
  input  logic [TAG_WIDTH-1:0]     load_tag,
  output logic                     hold_free,

  // STEPS
  input  logic                     issue_enable,
  output logic [1:0]               in_flight,
  output logic                     idle,

  // RESULT
  output logic                     result_valid,
  output logic [OUTPUT_WIDTH-1:0]  result,
  output logic [2:0]               result_index,
  output logic [TAG_WIDTH-1:0]     result_tag
);

  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) <<< (SHIFT - 1);
  localparam logic signed [SUM_WIDTH-1:0] HIGHEST = SUM_WIDTH'((1 << (OUTPUT_WIDTH - 1)) - 1);
  localparam logic signed [SUM_WIDTH-1:0] LOWEST = -(SUM_WIDTH'(1) <<< (OUTPUT_WIDTH - 1));

  logic                     hold_valid;
  logic [2:0]               step;
  logic [4*INPUT_WIDTH-1:0] hold_sums;
  logic [4*INPUT_WIDTH-1:0] hold_differences;
  logic [TAG_WIDTH-1:0]     hold_tag;
  logic                     issue;

  logic [4*INPUT_WIDTH-1:0] operands;
  logic [4*12-1:0]          step_constants;
  logic                     product_valid;
  logic                     sum_valid;
  logic [2:0]               product_index;
  logic [2:0]               sum_index;
  logic [TAG_WIDTH-1:0]     product_tag;
  logic [TAG_WIDTH-1:0]     sum_tag;
  logic signed [SUM_WIDTH-1:0] sum;
  logic signed [SUM_WIDTH-1:0] shifted;

  // HOLD AND STEP COUNTER
  assign issue = hold_valid && issue_enable;
  assign hold_free = !hold_valid || (issue && step == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      step <= 3'd0;
    end else begin
      if (issue) begin
        step <= step + 3'd1;
      end
      if (load) begin
        hold_valid <= 1'b1;
      end else if (issue && step == 3'd7) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hold_sums <= load_sums;
      hold_differences <= load_differences;
      hold_tag <= load_tag;
    end
  end

  // BASIS ROWS
  always_comb begin
    case (step)
      3'd0: step_constants = {12'sd1448, 12'sd1448, 12'sd1448, 12'sd1448};
      3'd1: step_constants = {12'sd400, 12'sd1138, 12'sd1703, 12'sd2009};
      3'd2: step_constants = {-12'sd1892, -12'sd784, 12'sd784, 12'sd1892};
      3'd3: step_constants = {-12'sd1138, -12'sd2009, -12'sd400, 12'sd1703};
      3'd4: step_constants = {12'sd1448, -12'sd1448, -12'sd1448, 12'sd1448};
      3'd5: step_constants = {12'sd1703, 12'sd400, -12'sd2009, 12'sd1138};
      3'd6: step_constants = {-12'sd784, 12'sd1892, -12'sd1892, 12'sd784};
      default: step_constants = {-12'sd2009, 12'sd1703, -12'sd1138, 12'sd400};
    endcase
  end

  // OPERAND SELECT
  // The products of a step are formed straight from the hold register in the cycle
  // the step issues, so a new row or column may load in the cycle of the last step.
  assign operands = step[0] ? hold_differences : hold_sums;

  always_ff @(posedge clk) begin
    product_index <= step;
    product_tag <= hold_tag;
    sum_index <= product_index;
    sum_tag <= product_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= issue;
      sum_valid <= product_valid;
    end
  end

  // PRODUCTS AND SUM
  transform_dot #(
    .DATA_WIDTH     (INPUT_WIDTH),
    .CONSTANT_WIDTH (12),
    .SUM_WIDTH      (SUM_WIDTH)
  ) u_dot (
    .clk       (clk),
    .operands  (operands),
    .constants (step_constants),
    .bias      (ROUNDING),
    .sum       (sum)
  );

  // ROUND AND CLIP
  assign shifted = sum >>> SHIFT;

  always_comb begin
    if (shifted > HIGHEST) begin
      result = HIGHEST[OUTPUT_WIDTH-1:0];
    end else if (shifted < LOWEST) begin
      result = LOWEST[OUTPUT_WIDTH-1:0];
    end else begin
      result = shifted[OUTPUT_WIDTH-1:0];
    end
  end

  assign result_valid = sum_valid;
  assign result_index = sum_index;
  assign result_tag = sum_tag;
  assign in_flight = 2'(product_valid) + 2'(sum_valid);
  assign idle = !hold_valid && !product_valid && !sum_valid;

endmodule
