// Quantizer with weighting matrix and reciprocal from WQM.
module quantizer (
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

  // COEFFICIENTS IN
  input  logic        coefficient_valid,
  output logic        coefficient_ready,
  input  logic [11:0] coefficient,

  // WQM READ
  output logic        wqm_enable,
  output logic [7:0]  wqm_address,
  input  logic [31:0] wqm_read_data,

  // LEVELS TO COEFFICIENT OUTPUT
  output logic        level_valid,
  input  logic        level_ready,
  output logic [23:0] level_data,
  output logic [2:0]  level_block,
  output logic        level_last,

  // LEVELS TO INVERSE QUANTIZER
  output logic        inverse_valid,
  input  logic        inverse_ready,
  output logic [11:0] inverse_level,
  output logic [7:0]  inverse_weight
);

  localparam int LEVEL_DEPTH = 5;
  localparam int INVERSE_DEPTH = 8;

  // MACROBLOCK PARAMETERS
  logic        active;
  logic        intra_register;
  logic        emit_recon_register;
  logic [1:0]  precision;
  logic [9:0]  offset;
  logic [16:0] divisor;
  logic [6:0]  table_scale;
  logic [16:0] table_divisor;
  logic [9:0]  accepted_count;
  logic [2:0]  in_flight;
  logic        accept;
  logic        finished;

  transform_scale u_scale (
    .quantiser_scale_code (quantiser_scale_code),
    .q_scale_type         (q_scale_type),
    .scale                (table_scale)
  );

  // Reciprocal of the scale, rounded up so that exact multiples of 2 x scale never fall short.
  always_comb begin
    case (table_scale)
      7'd1: table_divisor = 17'd65536;
      7'd2: table_divisor = 17'd32768;
      7'd3: table_divisor = 17'd21846;
      7'd4: table_divisor = 17'd16384;
      7'd5: table_divisor = 17'd13108;
      7'd6: table_divisor = 17'd10923;
      7'd7: table_divisor = 17'd9363;
      7'd8: table_divisor = 17'd8192;
      7'd10: table_divisor = 17'd6554;
      7'd12: table_divisor = 17'd5462;
      7'd14: table_divisor = 17'd4682;
      7'd16: table_divisor = 17'd4096;
      7'd18: table_divisor = 17'd3641;
      7'd20: table_divisor = 17'd3277;
      7'd22: table_divisor = 17'd2979;
      7'd24: table_divisor = 17'd2731;
      7'd26: table_divisor = 17'd2521;
      7'd28: table_divisor = 17'd2341;
      7'd30: table_divisor = 17'd2185;
      7'd32: table_divisor = 17'd2048;
      7'd34: table_divisor = 17'd1928;
      7'd36: table_divisor = 17'd1821;
      7'd38: table_divisor = 17'd1725;
      7'd40: table_divisor = 17'd1639;
      7'd42: table_divisor = 17'd1561;
      7'd44: table_divisor = 17'd1490;
      7'd46: table_divisor = 17'd1425;
      7'd48: table_divisor = 17'd1366;
      7'd50: table_divisor = 17'd1311;
      7'd52: table_divisor = 17'd1261;
      7'd54: table_divisor = 17'd1214;
      7'd56: table_divisor = 17'd1171;
      7'd58: table_divisor = 17'd1130;
      7'd60: table_divisor = 17'd1093;
      7'd62: table_divisor = 17'd1058;
      7'd64: table_divisor = 17'd1024;
      7'd72: table_divisor = 17'd911;
      7'd80: table_divisor = 17'd820;
      7'd88: table_divisor = 17'd745;
      7'd96: table_divisor = 17'd683;
      7'd104: table_divisor = 17'd631;
      7'd112: table_divisor = 17'd586;
      default: table_divisor = 17'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      intra_register <= 1'b0;
      emit_recon_register <= 1'b0;
      precision <= 2'd0;
      offset <= 10'd0;
      divisor <= 17'd0;
    end else if (start && !active) begin
      active <= 1'b1;
      intra_register <= intra;
      emit_recon_register <= emit_recon;
      precision <= intra_dc_precision;
      offset <= intra ? 10'(table_scale) * 10'd6 : 10'd0;
      divisor <= table_divisor;
    end else if (finished) begin
      active <= 1'b0;
    end
  end

  assign busy = active;

  // ACCEPT AND CREDIT
  // A coefficient enters only when both output buffers have room for it and for
  // every coefficient already in the pipeline, so the pipeline itself never stalls.
  logic [2:0]  level_count;
  logic [3:0]  inverse_count;
  logic        half_valid;
  logic [11:0] half_level;
  logic        level_space;
  logic        inverse_space;
  logic        valid_6;

  assign level_space = ({level_count, 1'b0} + 4'(half_valid) + 4'(in_flight)) < 4'(2 * LEVEL_DEPTH);
  assign inverse_space = !emit_recon_register || (inverse_count + 4'(in_flight)) < 4'(INVERSE_DEPTH);
  assign coefficient_ready = active && !accepted_count[9] && level_space && inverse_space;
  assign accept = coefficient_valid && coefficient_ready;

  assign wqm_enable = accept;
  assign wqm_address = {accepted_count[8], !intra_register, accepted_count[5:0]};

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
      if (accept && !valid_6) begin
        in_flight <= in_flight + 3'd1;
      end else if (valid_6 && !accept) begin
        in_flight <= in_flight - 3'd1;
      end
    end
  end

  // PIPELINE VALIDS
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_1 <= accept;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  // STAGE 1: COEFFICIENT, WQM READ IN FLIGHT
  logic signed [11:0] value_1;
  logic [5:0]         index_1;
  logic [2:0]         block_1;

  always_ff @(posedge clk) begin
    value_1 <= coefficient;
    index_1 <= accepted_count[5:0];
    block_1 <= accepted_count[8:6];
  end

  // STAGE 2: MAGNITUDE, INTRA DC, WQM WORD CAPTURED
  logic [31:0]        wqm_capture;
  logic [11:0]        magnitude_2;
  logic               negative_2;
  logic               dc_2;
  logic [10:0]        dc_level_2;
  logic [5:0]         index_2;
  logic [2:0]         block_2;
  logic [1:0]         dc_shift;
  logic signed [12:0] dc_rounded;
  logic signed [12:0] dc_shifted;
  logic [11:0]        dc_maximum;

  assign dc_shift = 2'd3 - precision;
  assign dc_rounded = 13'(value_1) + ((13'sd1 <<< dc_shift) >>> 1);
  assign dc_shifted = dc_rounded >>> dc_shift;
  assign dc_maximum = (12'd256 << precision) - 12'd1;

  always_ff @(posedge clk) begin
    wqm_capture <= wqm_read_data;
  end

  always_ff @(posedge clk) begin
    magnitude_2 <= value_1[11] ? 12'(-value_1) : 12'(value_1);
    negative_2 <= value_1[11];
    dc_2 <= intra_register && index_1 == 6'd0;
    if (dc_shifted < 0) begin
      dc_level_2 <= 11'd0;
    end else if (dc_shifted > $signed({1'b0, dc_maximum})) begin
      dc_level_2 <= dc_maximum[10:0];
    end else begin
      dc_level_2 <= dc_shifted[10:0];
    end
    index_2 <= index_1;
    block_2 <= block_1;
  end

  // CARRY-SAVE REDUCTION
  // Products are summed as rows in trees of full adders, and only the carry out of
  // the bits below the shift is resolved in the same stage. The upper bits are added
  // in the next stage, so no stage holds a multiplier with its full carry chain.
  function automatic int rows_after(input int rows, input int levels);
    int remaining;
    remaining = rows;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int levels_for(input int rows);
    int level;
    int remaining;
    level = 0;
    remaining = rows;
    while (remaining > 2) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
      level++;
    end
    return level;
  endfunction

  // STAGE 3: MAGNITUDE TIMES RECIPROCAL PLUS OFFSET, CARRY OUT OF THE LOW 12 BITS
  // The intra offset enters at bit 12, because ((a R) >> 12) + offset equals
  // (a R + offset 2^12) >> 12.
  localparam int RECIPROCAL_WIDTH = 36;
  localparam int RECIPROCAL_ROWS = 13;
  localparam int RECIPROCAL_LEVELS = levels_for(RECIPROCAL_ROWS);

  logic [RECIPROCAL_WIDTH-1:0] reciprocal_rows [RECIPROCAL_ROWS];
  logic [RECIPROCAL_WIDTH-1:0] reciprocal_sum;
  logic [RECIPROCAL_WIDTH-1:0] reciprocal_carry;
  logic [12:0]                 reciprocal_low;

  for (genvar row = 0; row < 12; row++) begin : g_reciprocal_row
    assign reciprocal_rows[row] = magnitude_2[row] ? (RECIPROCAL_WIDTH'(wqm_capture[31:8]) << row) : '0;
  end

  assign reciprocal_rows[12] = RECIPROCAL_WIDTH'(offset) << 12;

  for (genvar level = 0; level < RECIPROCAL_LEVELS; level++) begin : g_reciprocal_level
    localparam int INPUTS = rows_after(RECIPROCAL_ROWS, level);
    localparam int GROUPS = INPUTS / 3;

    logic [RECIPROCAL_WIDTH-1:0] inputs [INPUTS];
    logic [RECIPROCAL_WIDTH-1:0] outputs [rows_after(RECIPROCAL_ROWS, level + 1)];

    for (genvar row = 0; row < INPUTS; row++) begin : g_input
      if (level == 0) begin : g_term
        assign inputs[row] = reciprocal_rows[row];
      end else begin : g_previous
        assign inputs[row] = g_reciprocal_level[level-1].outputs[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [RECIPROCAL_WIDTH-1:0] first;
      logic [RECIPROCAL_WIDTH-1:0] second;
      logic [RECIPROCAL_WIDTH-1:0] third;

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

  assign reciprocal_sum = g_reciprocal_level[RECIPROCAL_LEVELS-1].outputs[0];
  assign reciprocal_carry = g_reciprocal_level[RECIPROCAL_LEVELS-1].outputs[1];
  assign reciprocal_low = {1'b0, reciprocal_sum[11:0]} + {1'b0, reciprocal_carry[11:0]};

  logic [23:0] reciprocal_sum_3;
  logic [23:0] reciprocal_carry_3;
  logic        reciprocal_low_3;
  logic [7:0]  weight_3;
  logic        negative_3;
  logic        dc_3;
  logic [10:0] dc_level_3;
  logic [5:0]  index_3;
  logic [2:0]  block_3;

  always_ff @(posedge clk) begin
    reciprocal_sum_3 <= reciprocal_sum[35:12];
    reciprocal_carry_3 <= reciprocal_carry[35:12];
    reciprocal_low_3 <= reciprocal_low[12];
    weight_3 <= wqm_capture[7:0];
    negative_3 <= negative_2;
    dc_3 <= dc_2;
    dc_level_3 <= dc_level_2;
    index_3 <= index_2;
    block_3 <= block_2;
  end

  // STAGE 4: SCALED MAGNITUDE
  logic [23:0] scaled_sum;
  logic [21:0] scaled_4;
  logic [7:0]  weight_4;
  logic        negative_4;
  logic        dc_4;
  logic [10:0] dc_level_4;
  logic [5:0]  index_4;
  logic [2:0]  block_4;

  assign scaled_sum = reciprocal_sum_3 + reciprocal_carry_3 + 24'(reciprocal_low_3);

  always_ff @(posedge clk) begin
    scaled_4 <= (scaled_sum[23:22] != 2'd0) ? 22'h3FFFFF : scaled_sum[21:0];
    weight_4 <= weight_3;
    negative_4 <= negative_3;
    dc_4 <= dc_3;
    dc_level_4 <= dc_level_3;
    index_4 <= index_3;
    block_4 <= block_3;
  end

  // STAGE 5: SCALED MAGNITUDE TIMES DIVISOR, CARRY OUT OF THE LOW 12 BITS
  localparam int DIVIDED_WIDTH = 39;
  localparam int DIVIDED_ROWS = 17;
  localparam int DIVIDED_LEVELS = levels_for(DIVIDED_ROWS);

  logic [DIVIDED_WIDTH-1:0] divided_rows [DIVIDED_ROWS];
  logic [DIVIDED_WIDTH-1:0] divided_sum;
  logic [DIVIDED_WIDTH-1:0] divided_carry;
  logic [12:0]              divided_low;

  for (genvar row = 0; row < DIVIDED_ROWS; row++) begin : g_divided_row
    assign divided_rows[row] = divisor[row] ? (DIVIDED_WIDTH'(scaled_4) << row) : '0;
  end

  for (genvar level = 0; level < DIVIDED_LEVELS; level++) begin : g_divided_level
    localparam int INPUTS = rows_after(DIVIDED_ROWS, level);
    localparam int GROUPS = INPUTS / 3;

    logic [DIVIDED_WIDTH-1:0] inputs [INPUTS];
    logic [DIVIDED_WIDTH-1:0] outputs [rows_after(DIVIDED_ROWS, level + 1)];

    for (genvar row = 0; row < INPUTS; row++) begin : g_input
      if (level == 0) begin : g_term
        assign inputs[row] = divided_rows[row];
      end else begin : g_previous
        assign inputs[row] = g_divided_level[level-1].outputs[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [DIVIDED_WIDTH-1:0] first;
      logic [DIVIDED_WIDTH-1:0] second;
      logic [DIVIDED_WIDTH-1:0] third;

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

  assign divided_sum = g_divided_level[DIVIDED_LEVELS-1].outputs[0];
  assign divided_carry = g_divided_level[DIVIDED_LEVELS-1].outputs[1];
  assign divided_low = {1'b0, divided_sum[11:0]} + {1'b0, divided_carry[11:0]};

  logic [26:0] divided_sum_5;
  logic [26:0] divided_carry_5;
  logic        divided_low_5;
  logic [7:0]  weight_5;
  logic        negative_5;
  logic        dc_5;
  logic [10:0] dc_level_5;
  logic [5:0]  index_5;
  logic [2:0]  block_5;

  always_ff @(posedge clk) begin
    divided_sum_5 <= divided_sum[38:12];
    divided_carry_5 <= divided_carry[38:12];
    divided_low_5 <= divided_low[12];
    weight_5 <= weight_4;
    negative_5 <= negative_4;
    dc_5 <= dc_4;
    dc_level_5 <= dc_level_4;
    index_5 <= index_4;
    block_5 <= block_4;
  end

  // STAGE 6: SATURATED MAGNITUDE
  logic [26:0] divided_upper;
  logic [18:0] quotient;
  logic [10:0] magnitude_6;
  logic [7:0]  weight_6;
  logic        negative_6;
  logic        dc_6;
  logic [10:0] dc_level_6;
  logic [5:0]  index_6;
  logic [2:0]  block_6;

  assign divided_upper = divided_sum_5 + divided_carry_5 + 27'(divided_low_5);
  assign quotient = divided_upper[26:8];

  always_ff @(posedge clk) begin
    magnitude_6 <= (quotient[18:11] != 8'd0) ? 11'd2047 : quotient[10:0];
    weight_6 <= weight_5;
    negative_6 <= negative_5;
    dc_6 <= dc_5;
    dc_level_6 <= dc_level_5;
    index_6 <= index_5;
    block_6 <= block_5;
  end

  // LEVEL
  logic [11:0] level;

  always_comb begin
    if (dc_6) begin
      level = {1'b0, dc_level_6};
    end else if (negative_6) begin
      level = -{1'b0, magnitude_6};
    end else begin
      level = {1'b0, magnitude_6};
    end
  end

  // PAIRS TO COEFFICIENT OUTPUT
  logic        level_push;
  logic [27:0] level_head;

  assign level_push = valid_6 && index_6[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else if (valid_6) begin
      half_valid <= !index_6[0];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_6 && !index_6[0]) begin
      half_level <= level;
    end
  end

  transform_fifo #(
    .WIDTH (28),
    .DEPTH (LEVEL_DEPTH)
  ) u_level_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (level_push),
    .push_data ({block_6 == 3'd7 && index_6 == 6'd63, block_6, half_level, level}),
    .pop       (level_valid && level_ready),
    .head      (level_head),
    .count     (level_count)
  );

  assign level_valid = level_count != 3'd0;
  assign level_last = level_head[27];
  assign level_block = level_head[26:24];
  assign level_data = level_head[23:0];

  // LEVELS TO INVERSE QUANTIZER
  logic [19:0] inverse_head;

  transform_fifo #(
    .WIDTH (20),
    .DEPTH (INVERSE_DEPTH)
  ) u_inverse_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (valid_6 && emit_recon_register),
    .push_data ({level, weight_6}),
    .pop       (inverse_valid && inverse_ready),
    .head      (inverse_head),
    .count     (inverse_count)
  );

  assign inverse_valid = inverse_count != 4'd0;
  assign inverse_level = inverse_head[19:8];
  assign inverse_weight = inverse_head[7:0];

  assign finished = accepted_count[9] && in_flight == 3'd0 && level_count == 3'd0 && inverse_count == 4'd0;

endmodule
