// One-dimensional inverse DCT of a held row or column, two samples every two cycles.
module idct_engine #(
  parameter int INPUT_WIDTH = 12,
  parameter int SUM_WIDTH = 30,
  parameter int SHIFT = 10,
  parameter int OUTPUT_WIDTH = 16,
  parameter int TAG_WIDTH = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // LOAD
  input  logic                     load,
  input  logic [8*INPUT_WIDTH-1:0] load_coefficients,
  input  logic [TAG_WIDTH-1:0]     load_tag,
  output logic                     hold_free,

  // STEPS
  input  logic                     issue_enable,
  output logic [1:0]               pairs_in_flight,
  output logic                     idle,

  // RESULT PAIR
  output logic                     result_valid,
  output logic [OUTPUT_WIDTH-1:0]  result_low,
  output logic [OUTPUT_WIDTH-1:0]  result_high,
  output logic [1:0]               result_index,
  output logic [TAG_WIDTH-1:0]     result_tag
);

  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) <<< (SHIFT - 1);
  localparam logic signed [SUM_WIDTH-1:0] HIGHEST = SUM_WIDTH'((1 << (OUTPUT_WIDTH - 1)) - 1);
  localparam logic signed [SUM_WIDTH-1:0] LOWEST = -(SUM_WIDTH'(1) <<< (OUTPUT_WIDTH - 1));

  logic                     hold_valid;
  logic [2:0]               step;
  logic [4*INPUT_WIDTH-1:0] hold_even;
  logic [4*INPUT_WIDTH-1:0] hold_odd;
  logic [TAG_WIDTH-1:0]     hold_tag;
  logic                     issue;

  logic [4*INPUT_WIDTH-1:0] operands;
  logic [4*14-1:0]          step_constants;
  logic [SUM_WIDTH-1:0]     bias;
  logic                     product_valid;
  logic                     sum_valid;
  logic [2:0]               product_step;
  logic [2:0]               sum_step;
  logic [TAG_WIDTH-1:0]     product_tag;
  logic [TAG_WIDTH-1:0]     sum_tag;
  logic signed [SUM_WIDTH-1:0] sum;
  logic signed [SUM_WIDTH-1:0] even_sum;
  logic signed [SUM_WIDTH-1:0] shifted_low;
  logic signed [SUM_WIDTH-1:0] shifted_high;
  logic                     pair_done;

  // HOLD AND STEP COUNTER
  // Credit is asked only on even steps, and the odd step follows unconditionally.
  assign issue = hold_valid && (step[0] || issue_enable);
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
      for (int k = 0; k < 4; k++) begin
        hold_even[k*INPUT_WIDTH +: INPUT_WIDTH] <= load_coefficients[2*k*INPUT_WIDTH +: INPUT_WIDTH];
        hold_odd[k*INPUT_WIDTH +: INPUT_WIDTH] <= load_coefficients[(2*k+1)*INPUT_WIDTH +: INPUT_WIDTH];
      end
      hold_tag <= load_tag;
    end
  end

  // BASIS COLUMNS
  always_comb begin
    case (step)
      3'd0: step_constants = {14'sd3135, 14'sd5793, 14'sd7568, 14'sd5793};
      3'd1: step_constants = {14'sd1598, 14'sd4551, 14'sd6811, 14'sd8035};
      3'd2: step_constants = {-14'sd7568, -14'sd5793, 14'sd3135, 14'sd5793};
      3'd3: step_constants = {-14'sd4551, -14'sd8035, -14'sd1598, 14'sd6811};
      3'd4: step_constants = {14'sd7568, -14'sd5793, -14'sd3135, 14'sd5793};
      3'd5: step_constants = {14'sd6811, 14'sd1598, -14'sd8035, 14'sd4551};
      3'd6: step_constants = {-14'sd3135, 14'sd5793, -14'sd7568, 14'sd5793};
      default: step_constants = {-14'sd8035, 14'sd6811, -14'sd4551, 14'sd1598};
    endcase
  end

  // OPERAND SELECT
  // The products of a step are formed straight from the hold register in the cycle
  // the step issues. The rounding constant rides on the even sum, so both outputs
  // of the pair get it.
  assign operands = step[0] ? hold_odd : hold_even;
  assign bias = step[0] ? '0 : ROUNDING;

  always_ff @(posedge clk) begin
    product_step <= step;
    product_tag <= hold_tag;
    sum_step <= product_step;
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
    .CONSTANT_WIDTH (14),
    .SUM_WIDTH      (SUM_WIDTH)
  ) u_dot (
    .clk       (clk),
    .operands  (operands),
    .constants (step_constants),
    .bias      (bias),
    .sum       (sum)
  );

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_step[0]) begin
      even_sum <= sum;
    end
  end

  // BUTTERFLY, ROUND AND CLIP
  assign shifted_low = (even_sum + sum) >>> SHIFT;
  assign shifted_high = (even_sum - sum) >>> SHIFT;

  always_comb begin
    if (shifted_low > HIGHEST) begin
      result_low = HIGHEST[OUTPUT_WIDTH-1:0];
    end else if (shifted_low < LOWEST) begin
      result_low = LOWEST[OUTPUT_WIDTH-1:0];
    end else begin
      result_low = shifted_low[OUTPUT_WIDTH-1:0];
    end
    if (shifted_high > HIGHEST) begin
      result_high = HIGHEST[OUTPUT_WIDTH-1:0];
    end else if (shifted_high < LOWEST) begin
      result_high = LOWEST[OUTPUT_WIDTH-1:0];
    end else begin
      result_high = shifted_high[OUTPUT_WIDTH-1:0];
    end
  end

  assign pair_done = sum_valid && sum_step[0];
  assign result_valid = pair_done;
  assign result_index = sum_step[2:1];
  assign result_tag = sum_tag;

  // PAIRS IN FLIGHT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_in_flight <= 2'd0;
    end else if (issue && !step[0] && !pair_done) begin
      pairs_in_flight <= pairs_in_flight + 2'd1;
    end else if (pair_done && !(issue && !step[0])) begin
      pairs_in_flight <= pairs_in_flight - 2'd1;
    end
  end

  assign idle = !hold_valid && !product_valid && !sum_valid;

endmodule
