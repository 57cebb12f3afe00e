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
  logic                     final_step;
  logic                     operand_valid;
  logic                     product_valid;
  logic                     split_valid;
  logic [2:0]               operand_step;
  logic [2:0]               product_step;
  logic [2:0]               split_step;
  logic                     operand_row;
  logic                     product_row;
  logic                     split_row;
  logic [TAG_WIDTH-1:0]     operand_tag;
  logic [TAG_WIDTH-1:0]     product_tag;
  logic [TAG_WIDTH-1:0]     split_tag;
  logic [SUM_WIDTH-1:0]     partial_sum;
  logic [SUM_WIDTH-1:0]     partial_carry;
  logic                     pair_done;

  // HOLD AND STEP COUNTER
  // Credit is asked only on even steps, and the odd step follows unconditionally.
  // Step 7 therefore always issues in the cycle after step 6, and final_step marks
  // that cycle from a register, which keeps the counter out of the load decision.
  assign issue = hold_valid && (step[0] || issue_enable);
  assign hold_free = !hold_valid || final_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_row <= 1'b0;
      step <= 3'd0;
      final_step <= 1'b0;
    end else begin
      if (issue) begin
        step <= step + 3'd1;
      end
      final_step <= issue && step == 3'd6;
      if (load) begin
        hold_valid <= 1'b1;
        hold_row <= load_row;
      end else if (final_step) begin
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
    operand_step <= step;
    operand_row <= hold_row;
    operand_tag <= hold_tag;
    product_step <= operand_step;
    product_row <= operand_row;
    product_tag <= operand_tag;
    split_step <= product_step;
    split_row <= product_row;
    split_tag <= product_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      split_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
      split_valid <= product_valid && product_step[0];
    end
  end

  // PRODUCTS IN CARRY-SAVE FORM
  transform_dot #(
    .DATA_WIDTH     (INPUT_WIDTH),
    .SUM_WIDTH      (SUM_WIDTH),
    .EVEN_CONSTANTS ({16'd3135, 16'd7568, 16'd5793, 16'd5793}),
    .ODD_CONSTANTS  ({16'd1598, 16'd4551, 16'd6811, 16'd8035})
  ) u_dot (
    .clk           (clk),
    .odd           (step[0]),
    .operands      ({lane_operands[3], lane_operands[2], lane_operands[1], lane_operands[0]}),
    .negate        (negate),
    .rounding      (rounding),
    .partial_sum   (partial_sum),
    .partial_carry (partial_carry)
  );

  // BUTTERFLY IN CARRY-SAVE FORM
  // The even sum waits in carry-save form for its odd partner. Both outputs of the
  // pair come from four rows, and E - O adds the inverted odd rows plus two, one in
  // the free low bit of each carry row.
  localparam int LOW_WIDTH = SUM_WIDTH / 2;
  localparam int HIGH_WIDTH = SUM_WIDTH - LOW_WIDTH;

  logic [SUM_WIDTH-1:0] even_sum;
  logic [SUM_WIDTH-1:0] even_carry;

  always_ff @(posedge clk) begin
    if (product_valid && !product_step[0]) begin
      even_sum <= partial_sum;
      even_carry <= partial_carry;
    end
  end

  function automatic logic [2*SUM_WIDTH-1:0] compress(input logic [SUM_WIDTH-1:0] first,
                                                      input logic [SUM_WIDTH-1:0] second,
                                                      input logic [SUM_WIDTH-1:0] third,
                                                      input logic [SUM_WIDTH-1:0] fourth,
                                                      input logic                 carry_in);
    logic [SUM_WIDTH-1:0] sum_one;
    logic [SUM_WIDTH-1:0] majority_one;
    logic [SUM_WIDTH-1:0] carry_one;
    logic [SUM_WIDTH-1:0] sum_two;
    logic [SUM_WIDTH-1:0] majority_two;
    logic [SUM_WIDTH-1:0] carry_two;
    sum_one = first ^ second ^ third;
    majority_one = (first & second) | (first & third) | (second & third);
    carry_one = {majority_one[SUM_WIDTH-2:0], carry_in};
    sum_two = sum_one ^ carry_one ^ fourth;
    majority_two = (sum_one & carry_one) | (sum_one & fourth) | (carry_one & fourth);
    carry_two = {majority_two[SUM_WIDTH-2:0], carry_in};
    return {carry_two, sum_two};
  endfunction

  logic [2*SUM_WIDTH-1:0] low_rows;
  logic [2*SUM_WIDTH-1:0] high_rows;
  logic [LOW_WIDTH:0]     low_part;
  logic [LOW_WIDTH:0]     high_part;

  assign low_rows = compress(even_sum, even_carry, partial_sum, partial_carry, 1'b0);
  assign high_rows = compress(even_sum, even_carry, ~partial_sum, ~partial_carry, 1'b1);
  assign low_part = {1'b0, low_rows[LOW_WIDTH-1:0]} + {1'b0, low_rows[SUM_WIDTH +: LOW_WIDTH]};
  assign high_part = {1'b0, high_rows[LOW_WIDTH-1:0]} + {1'b0, high_rows[SUM_WIDTH +: LOW_WIDTH]};

  // SPLIT ADDITION
  // The lower half is added in the odd step's product cycle and its carry goes into
  // the upper half in the next cycle, so no stage holds a full-width carry chain.
  logic [LOW_WIDTH:0]    split_low;
  logic [LOW_WIDTH:0]    split_high;
  logic [HIGH_WIDTH-1:0] low_upper_sum;
  logic [HIGH_WIDTH-1:0] low_upper_carry;
  logic [HIGH_WIDTH-1:0] high_upper_sum;
  logic [HIGH_WIDTH-1:0] high_upper_carry;

  always_ff @(posedge clk) begin
    split_low <= low_part;
    split_high <= high_part;
    low_upper_sum <= low_rows[LOW_WIDTH +: HIGH_WIDTH];
    low_upper_carry <= low_rows[SUM_WIDTH + LOW_WIDTH +: HIGH_WIDTH];
    high_upper_sum <= high_rows[LOW_WIDTH +: HIGH_WIDTH];
    high_upper_carry <= high_rows[SUM_WIDTH + LOW_WIDTH +: HIGH_WIDTH];
  end

  logic [SUM_WIDTH-1:0] total_low;
  logic [SUM_WIDTH-1:0] total_high;

  assign total_low[LOW_WIDTH-1:0] = split_low[LOW_WIDTH-1:0];
  assign total_low[SUM_WIDTH-1:LOW_WIDTH] = low_upper_sum + low_upper_carry + HIGH_WIDTH'(split_low[LOW_WIDTH]);
  assign total_high[LOW_WIDTH-1:0] = split_high[LOW_WIDTH-1:0];
  assign total_high[SUM_WIDTH-1:LOW_WIDTH] = high_upper_sum + high_upper_carry + HIGH_WIDTH'(split_high[LOW_WIDTH]);

  // ROUND AND CLIP
  // A shifted total fits when its bits above the output width all equal its sign.
  function automatic logic [COLUMN_WIDTH-1:0] scale(input logic [SUM_WIDTH-1:0] total, input logic row);
    logic [SUM_WIDTH-COLUMN_SHIFT-1:0] column_value;
    logic [SUM_WIDTH-ROW_SHIFT-1:0]    row_value;
    logic [SUM_WIDTH-COLUMN_SHIFT-COLUMN_WIDTH:0] column_top;
    logic [SUM_WIDTH-ROW_SHIFT-ROW_WIDTH:0]       row_top;
    column_value = total[SUM_WIDTH-1:COLUMN_SHIFT];
    row_value = total[SUM_WIDTH-1:ROW_SHIFT];
    column_top = column_value[SUM_WIDTH-COLUMN_SHIFT-1:COLUMN_WIDTH-1];
    row_top = row_value[SUM_WIDTH-ROW_SHIFT-1:ROW_WIDTH-1];
    if (row) begin
      if (&row_top || !(|row_top)) begin
        return COLUMN_WIDTH'(signed'(row_value[ROW_WIDTH-1:0]));
      end
      return COLUMN_WIDTH'(signed'({row_top[SUM_WIDTH-ROW_SHIFT-ROW_WIDTH], {(ROW_WIDTH-1){!row_top[SUM_WIDTH-ROW_SHIFT-ROW_WIDTH]}}}));
    end
    if (&column_top || !(|column_top)) begin
      return column_value[COLUMN_WIDTH-1:0];
    end
    return {column_top[SUM_WIDTH-COLUMN_SHIFT-COLUMN_WIDTH], {(COLUMN_WIDTH-1){!column_top[SUM_WIDTH-COLUMN_SHIFT-COLUMN_WIDTH]}}};
  endfunction

  assign result_low = scale(total_low, split_row);
  assign result_high = scale(total_high, split_row);

  assign pair_done = split_valid;
  assign result_valid = pair_done;
  assign result_row = split_row;
  assign result_index = split_step[2:1];
  assign result_tag = split_tag;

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
