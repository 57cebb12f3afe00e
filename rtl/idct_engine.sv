// One-dimensional inverse DCT of a held column or row, two samples every two cycles.
module idct_engine #(
  parameter int INPUT_WIDTH = 16,
  parameter int SUM_WIDTH = 34,
  parameter int COLUMN_SHIFT = 10,
  parameter int ROW_SHIFT = 18,
  parameter int COLUMN_WIDTH = 16,
  parameter int ROW_WIDTH = 9,
  parameter int TAG_WIDTH = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // LOAD
  input  logic                     load,
  input  logic                     load_row,
  input  logic [8*INPUT_WIDTH-1:0] load_coefficients,
  input  logic [TAG_WIDTH-1:0]     load_tag,
  output logic                     hold_free,
  output logic                     hold_row,

  // STEPS
  input  logic                     issue_enable,
  output logic [1:0]               pairs_in_flight,

  // RESULT PAIR
  output logic                     result_valid,
  output logic                     result_row,
  output logic [COLUMN_WIDTH-1:0]  result_low,
  output logic [COLUMN_WIDTH-1:0]  result_high,
  output logic [1:0]               result_index,
  output logic [TAG_WIDTH-1:0]     result_tag
);

  localparam logic [SUM_WIDTH-1:0] COLUMN_ROUNDING = SUM_WIDTH'(1) << (COLUMN_SHIFT - 1);
  localparam logic [SUM_WIDTH-1:0] ROW_ROUNDING = SUM_WIDTH'(1) << (ROW_SHIFT - 1);

  logic                     hold_valid;
  logic [2:0]               step;
  logic [INPUT_WIDTH-1:0]   hold_values [8];
  logic [TAG_WIDTH-1:0]     hold_tag;
  logic                     issue;

  logic [INPUT_WIDTH-1:0]   lane_operands [4];
  logic [3:0]               negate;
  logic [SUM_WIDTH-1:0]     rounding;
  logic                     product_valid;
  logic                     sum_valid;
  logic [2:0]               product_step;
  logic [2:0]               sum_step;
  logic                     product_row;
  logic                     sum_row;
  logic [TAG_WIDTH-1:0]     product_tag;
  logic [TAG_WIDTH-1:0]     sum_tag;
  logic signed [SUM_WIDTH-1:0] sum;
  logic signed [SUM_WIDTH-1:0] even_sum;
  logic signed [SUM_WIDTH-1:0] total_low;
  logic signed [SUM_WIDTH-1:0] total_high;
  logic                     pair_done;

  // HOLD AND STEP COUNTER
  // Credit is asked only on even steps, and the odd step follows unconditionally.
  assign issue = hold_valid && (step[0] || issue_enable);
  assign hold_free = !hold_valid || (issue && step == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_row <= 1'b0;
      step <= 3'd0;
    end else begin
      if (issue) begin
        step <= step + 3'd1;
      end
      if (load) begin
        hold_valid <= 1'b1;
        hold_row <= load_row;
      end else if (issue && step == 3'd7) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int k = 0; k < 8; k++) begin
        hold_values[k] <= load_coefficients[k*INPUT_WIDTH +: INPUT_WIDTH];
      end
      hold_tag <= load_tag;
    end
  end

  // LANE OPERANDS
  // Lanes multiply by (K4, K1), (K4, K3), (K2, K5) and (K6, K7) on even and odd steps.
  // The rounding constant rides on the even sum, so both outputs of the pair get it.
  always_comb begin
    case (step)
      3'd0: begin
        lane_operands = '{hold_values[0], hold_values[4], hold_values[2], hold_values[6]};
        negate = 4'b0000;
      end
      3'd1: begin
        lane_operands = '{hold_values[1], hold_values[3], hold_values[5], hold_values[7]};
        negate = 4'b0000;
      end
      3'd2: begin
        lane_operands = '{hold_values[0], hold_values[4], hold_values[6], hold_values[2]};
        negate = 4'b0110;
      end
      3'd3: begin
        lane_operands = '{hold_values[5], hold_values[1], hold_values[7], hold_values[3]};
        negate = 4'b1101;
      end
      3'd4: begin
        lane_operands = '{hold_values[0], hold_values[4], hold_values[6], hold_values[2]};
        negate = 4'b1010;
      end
      3'd5: begin
        lane_operands = '{hold_values[3], hold_values[7], hold_values[1], hold_values[5]};
        negate = 4'b0001;
      end
      3'd6: begin
        lane_operands = '{hold_values[0], hold_values[4], hold_values[2], hold_values[6]};
        negate = 4'b1100;
      end
      default: begin
        lane_operands = '{hold_values[7], hold_values[5], hold_values[3], hold_values[1]};
        negate = 4'b0101;
      end
    endcase
    if (step[0]) begin
      rounding = '0;
    end else if (hold_row) begin
      rounding = ROW_ROUNDING;
    end else begin
      rounding = COLUMN_ROUNDING;
    end
  end

  always_ff @(posedge clk) begin
    product_step <= step;
    product_row <= hold_row;
    product_tag <= hold_tag;
    sum_step <= product_step;
    sum_row <= product_row;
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
    .SUM_WIDTH      (SUM_WIDTH),
    .EVEN_CONSTANTS ({16'd3135, 16'd7568, 16'd5793, 16'd5793}),
    .ODD_CONSTANTS  ({16'd1598, 16'd4551, 16'd6811, 16'd8035})
  ) u_dot (
    .clk      (clk),
    .odd      (step[0]),
    .operands ({lane_operands[3], lane_operands[2], lane_operands[1], lane_operands[0]}),
    .negate   (negate),
    .rounding (rounding),
    .sum      (sum)
  );

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_step[0]) begin
      even_sum <= sum;
    end
  end

  // BUTTERFLY, ROUND AND CLIP
  assign total_low = even_sum + sum;
  assign total_high = even_sum - sum;

  function automatic logic [COLUMN_WIDTH-1:0] scale(input logic signed [SUM_WIDTH-1:0] total, input logic row);
    logic signed [SUM_WIDTH-1:0] shifted;
    logic signed [SUM_WIDTH-1:0] highest;
    if (row) begin
      shifted = total >>> ROW_SHIFT;
      highest = SUM_WIDTH'((1 << (ROW_WIDTH - 1)) - 1);
    end else begin
      shifted = total >>> COLUMN_SHIFT;
      highest = SUM_WIDTH'((1 << (COLUMN_WIDTH - 1)) - 1);
    end
    if (shifted > highest) begin
      return highest[COLUMN_WIDTH-1:0];
    end
    if (shifted < -highest - 1) begin
      return COLUMN_WIDTH'(-highest - 1);
    end
    return shifted[COLUMN_WIDTH-1:0];
  endfunction

  assign result_low = scale(total_low, sum_row);
  assign result_high = scale(total_high, sum_row);

  assign pair_done = sum_valid && sum_step[0];
  assign result_valid = pair_done;
  assign result_row = sum_row;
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

endmodule
