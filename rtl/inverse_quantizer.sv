// Inverse quantizer with saturation and mismatch control.
module inverse_quantizer (
  input  logic        clk,
  input  logic        rst_n,

  // STAGE CONTROL
  input  logic        start,
  output logic        busy,
  input  logic        intra,
  input  logic        emit_recon,
  input  logic [4:0]  quantiser_scale_code,
  input  logic        q_scale_type,
  input  logic [1:0]  intra_dc_precision,

  // LEVELS IN
  input  logic        level_valid,
  output logic        level_ready,
  input  logic [11:0] level,
  input  logic [7:0]  weight,

  // COEFFICIENTS OUT
  output logic        coefficient_valid,
  input  logic        coefficient_ready,
  output logic [11:0] coefficient
);

  localparam int OUTPUT_DEPTH = 6;

  // MACROBLOCK PARAMETERS
  logic       active;
  logic       intra_register;
  logic [1:0] precision;
  logic [6:0] scale;
  logic [6:0] table_scale;
  logic [9:0] accepted_count;
  logic [2:0] in_flight;
  logic [2:0] output_count;
  logic       accept;
  logic       finished;
  logic       valid_4;

  transform_scale u_scale (
    .quantiser_scale_code (quantiser_scale_code),
    .q_scale_type         (q_scale_type),
    .scale                (table_scale)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      intra_register <= 1'b0;
      precision <= 2'd0;
      scale <= 7'd0;
    end else if (start && !active && emit_recon) begin
      active <= 1'b1;
      intra_register <= intra;
      precision <= intra_dc_precision;
      scale <= table_scale;
    end else if (finished) begin
      active <= 1'b0;
    end
  end

  assign busy = active;

  // ACCEPT AND CREDIT
  assign level_ready = active && !accepted_count[9] && (output_count + in_flight) < 3'(OUTPUT_DEPTH);
  assign accept = level_valid && level_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count <= 10'd0;
      in_flight <= 3'd0;
    end else begin
      if (start && !active) begin
        accepted_count <= 10'd0;
      end else if (accept) begin
        accepted_count <= accepted_count + 10'd1;
      end
      if (accept && !valid_4) begin
        in_flight <= in_flight + 3'd1;
      end else if (valid_4 && !accept) begin
        in_flight <= in_flight - 3'd1;
      end
    end
  end

  // PIPELINE VALIDS
  logic valid_1;
  logic valid_2;
  logic valid_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= accept;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // STAGE 1: LEVEL AND WEIGHT
  logic signed [11:0] level_1;
  logic [7:0]         weight_1;
  logic [5:0]         index_1;

  always_ff @(posedge clk) begin
    level_1 <= level;
    weight_1 <= weight;
    index_1 <= accepted_count[5:0];
  end

  // STAGE 2: TWICE THE LEVEL PLUS ITS SIGN, WEIGHT TIMES SCALE, INTRA DC
  logic [12:0]        term_2;
  logic               negative_2;
  logic [14:0]        weight_scale_2;
  logic               dc_2;
  logic signed [11:0] dc_value_2;
  logic [5:0]         index_2;
  logic [11:0]        level_magnitude;
  logic signed [14:0] dc_product;

  assign level_magnitude = level_1[11] ? 12'(-level_1) : 12'(level_1);
  assign dc_product = 15'(level_1) <<< (2'd3 - precision);

  always_ff @(posedge clk) begin
    term_2 <= {level_magnitude, 1'b0} + 13'(!intra_register && level_1 != 12'sd0);
    negative_2 <= level_1[11];
    weight_scale_2 <= weight_1 * scale;
    dc_2 <= intra_register && index_1 == 6'd0;
    if (dc_product > 15'sd2047) begin
      dc_value_2 <= 12'sd2047;
    end else if (dc_product < -15'sd2048) begin
      dc_value_2 <= -12'sd2048;
    end else begin
      dc_value_2 <= 12'(dc_product);
    end
    index_2 <= index_1;
  end

  // STAGE 3: PRODUCT IN CARRY-SAVE FORM, CARRY OUT OF THE LOW 5 BITS
  // The rows are summed in a tree of full adders, and the bits above the division
  // by 32 are added in the next stage, so no stage holds a full multiplier.
  function automatic int rows_after(input int rows, input int tiers);
    int remaining;
    remaining = rows;
    for (int tier = 0; tier < tiers; tier++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int tiers_for(input int rows);
    int tier;
    int remaining;
    tier = 0;
    remaining = rows;
    while (remaining > 2) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
      tier++;
    end
    return tier;
  endfunction

  localparam int PRODUCT_WIDTH = 28;
  localparam int PRODUCT_ROWS = 13;
  localparam int PRODUCT_TIERS = tiers_for(PRODUCT_ROWS);

  logic [PRODUCT_WIDTH-1:0] product_rows [PRODUCT_ROWS];
  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;
  logic [5:0]               product_low;

  for (genvar row = 0; row < PRODUCT_ROWS; row++) begin : g_product_row
    assign product_rows[row] = term_2[row] ? (PRODUCT_WIDTH'(weight_scale_2) << row) : '0;
  end

  for (genvar tier = 0; tier < PRODUCT_TIERS; tier++) begin : g_product_tier
    localparam int INPUTS = rows_after(PRODUCT_ROWS, tier);
    localparam int GROUPS = INPUTS / 3;

    logic [PRODUCT_WIDTH-1:0] inputs [INPUTS];
    logic [PRODUCT_WIDTH-1:0] outputs [rows_after(PRODUCT_ROWS, tier + 1)];

    for (genvar row = 0; row < INPUTS; row++) begin : g_input
      if (tier == 0) begin : g_term
        assign inputs[row] = product_rows[row];
      end else begin : g_previous
        assign inputs[row] = g_product_tier[tier-1].outputs[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [PRODUCT_WIDTH-1:0] first;
      logic [PRODUCT_WIDTH-1:0] second;
      logic [PRODUCT_WIDTH-1:0] third;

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

  assign product_sum = g_product_tier[PRODUCT_TIERS-1].outputs[0];
  assign product_carry = g_product_tier[PRODUCT_TIERS-1].outputs[1];
  assign product_low = {1'b0, product_sum[4:0]} + {1'b0, product_carry[4:0]};

  logic [22:0]        product_sum_3;
  logic [22:0]        product_carry_3;
  logic               product_low_3;
  logic               negative_3;
  logic               dc_3;
  logic signed [11:0] dc_value_3;
  logic [5:0]         index_3;

  always_ff @(posedge clk) begin
    product_sum_3 <= product_sum[27:5];
    product_carry_3 <= product_carry[27:5];
    product_low_3 <= product_low[5];
    negative_3 <= negative_2;
    dc_3 <= dc_2;
    dc_value_3 <= dc_value_2;
    index_3 <= index_2;
  end

  // STAGE 4: DIVISION BY 32 TOWARD ZERO AND SATURATION
  logic [22:0]        magnitude;
  logic signed [11:0] value_4;
  logic [5:0]         index_4;

  assign magnitude = product_sum_3 + product_carry_3 + 23'(product_low_3);

  always_ff @(posedge clk) begin
    if (dc_3) begin
      value_4 <= dc_value_3;
    end else if (negative_3) begin
      value_4 <= (magnitude > 23'd2048) ? -12'sd2048 : -12'(magnitude);
    end else begin
      value_4 <= (magnitude > 23'd2047) ? 12'sd2047 : 12'(magnitude);
    end
    index_4 <= index_3;
  end

  // MISMATCH CONTROL
  // The parity of the block sum is the running XOR of the saturated values.
  logic        parity;
  logic [11:0] value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (valid_4) begin
      parity <= (index_4 == 6'd63) ? 1'b0 : parity ^ value_4[0];
    end
  end

  always_comb begin
    value = value_4;
    if (index_4 == 6'd63 && !(parity ^ value_4[0])) begin
      value = value_4[0] ? value_4 - 12'd1 : value_4 + 12'd1;
    end
  end

  // COEFFICIENTS OUT
  transform_fifo #(
    .WIDTH (12),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (valid_4),
    .push_data (value),
    .pop       (coefficient_valid && coefficient_ready),
    .head      (coefficient),
    .count     (output_count)
  );

  assign coefficient_valid = output_count != 3'd0;
  assign finished = accepted_count[9] && in_flight == 3'd0 && output_count == 3'd0;

endmodule
