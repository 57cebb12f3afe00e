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

  localparam int WIDTH = INPUT_WIDTH + 1;

  logic                     hold_valid;
  logic [2:0]               step;
  logic [WIDTH-1:0]         hold_values [8];
  logic [TAG_WIDTH-1:0]     hold_tag;
  logic                     issue;

  logic [WIDTH-1:0]         lane_operands [4];
  logic [3:0]               negate;
  logic                     operand_valid;
  logic                     product_valid;
  logic                     sum_valid;
  logic [2:0]               operand_index;
  logic [2:0]               product_index;
  logic [2:0]               sum_index;
  logic [TAG_WIDTH-1:0]     operand_tag;
  logic [TAG_WIDTH-1:0]     product_tag;
  logic [TAG_WIDTH-1:0]     sum_tag;
  logic [SUM_WIDTH-1:0]     partial_sum;
  logic [SUM_WIDTH-1:0]     partial_carry;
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

  // Held as e0, e1, f0, f1 from a second butterfly, then d0 to d3
  always_ff @(posedge clk) begin
    if (load) begin
      hold_values[0] <= WIDTH'(signed'(load_sums[0 +: INPUT_WIDTH])) + WIDTH'(signed'(load_sums[3*INPUT_WIDTH +: INPUT_WIDTH]));
      hold_values[1] <= WIDTH'(signed'(load_sums[INPUT_WIDTH +: INPUT_WIDTH])) + WIDTH'(signed'(load_sums[2*INPUT_WIDTH +: INPUT_WIDTH]));
      hold_values[2] <= WIDTH'(signed'(load_sums[0 +: INPUT_WIDTH])) - WIDTH'(signed'(load_sums[3*INPUT_WIDTH +: INPUT_WIDTH]));
      hold_values[3] <= WIDTH'(signed'(load_sums[INPUT_WIDTH +: INPUT_WIDTH])) - WIDTH'(signed'(load_sums[2*INPUT_WIDTH +: INPUT_WIDTH]));
      for (int k = 0; k < 4; k++) begin
        hold_values[4+k] <= WIDTH'(signed'(load_differences[k*INPUT_WIDTH +: INPUT_WIDTH]));
      end
      hold_tag <= load_tag;
    end
  end

  // LANE OPERANDS
  // Lanes multiply by (K4, K1), (K4, K3), (K2, K5) and (K6, K7) on even and odd steps.
  // The operands of a step leave the hold register in the cycle the step issues,
  // so a new row or column may load in the cycle of the last step.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_operands[lane] = '0;
    end
    negate = 4'b0000;
    case (step)
      3'd0: begin
        lane_operands[0] = hold_values[0];
        lane_operands[1] = hold_values[1];
      end
      3'd1: begin
        lane_operands[0] = hold_values[4];
        lane_operands[1] = hold_values[5];
        lane_operands[2] = hold_values[6];
        lane_operands[3] = hold_values[7];
      end
      3'd2: begin
        lane_operands[2] = hold_values[2];
        lane_operands[3] = hold_values[3];
      end
      3'd3: begin
        lane_operands[0] = hold_values[6];
        lane_operands[1] = hold_values[4];
        lane_operands[2] = hold_values[7];
        lane_operands[3] = hold_values[5];
        negate = 4'b1101;
      end
      3'd4: begin
        lane_operands[0] = hold_values[0];
        lane_operands[1] = hold_values[1];
        negate = 4'b0010;
      end
      3'd5: begin
        lane_operands[0] = hold_values[5];
        lane_operands[1] = hold_values[7];
        lane_operands[2] = hold_values[4];
        lane_operands[3] = hold_values[6];
        negate = 4'b0001;
      end
      3'd6: begin
        lane_operands[2] = hold_values[3];
        lane_operands[3] = hold_values[2];
        negate = 4'b0100;
      end
      default: begin
        lane_operands[0] = hold_values[7];
        lane_operands[1] = hold_values[6];
        lane_operands[2] = hold_values[5];
        lane_operands[3] = hold_values[4];
        negate = 4'b0101;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    operand_index <= step;
    operand_tag <= hold_tag;
    product_index <= operand_index;
    product_tag <= operand_tag;
    sum_index <= product_index;
    sum_tag <= product_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
    end
  end

  // PRODUCTS AND SUM
  transform_dot #(
    .DATA_WIDTH     (WIDTH),
    .SUM_WIDTH      (SUM_WIDTH),
    .EVEN_CONSTANTS ({16'd784, 16'd1892, 16'd1448, 16'd1448}),
    .ODD_CONSTANTS  ({16'd400, 16'd1138, 16'd1703, 16'd2009})
  ) u_dot (
    .clk           (clk),
    .odd           (step[0]),
    .operands      ({lane_operands[3], lane_operands[2], lane_operands[1], lane_operands[0]}),
    .negate        (negate),
    .rounding      (ROUNDING),
    .partial_sum   (partial_sum),
    .partial_carry (partial_carry)
  );

  always_ff @(posedge clk) begin
    sum <= partial_sum + partial_carry;
  end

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
  assign in_flight = 2'(operand_valid) + 2'(product_valid) + 2'(sum_valid);
  assign idle = !hold_valid && !operand_valid && !product_valid && !sum_valid;

endmodule
