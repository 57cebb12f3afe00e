// Integer and half-pel refine search, mode decision and prediction into PRED.
module refine (
  input  logic            clk,
  input  logic            rst_n,

  // STAGE CONTROL
  input  logic            start,
  output logic            done,
  output logic            busy,

  // MACROBLOCK PARAMETERS
  input  logic [5:0]      mb_x,
  input  logic [5:0]      mb_y,
  input  logic [5:0]      width_mb,
  input  logic [5:0]      height_mb,
  input  logic [1:0]      num_refs,
  input  logic [1:0]      cur_slot,
  input  logic            pred_slot,
  input  logic [1:0][6:0] coarse_vx,      // full-pel, even
  input  logic [1:0][4:0] coarse_vy,      // full-pel, even

  // RESULTS
  output logic [1:0]      mb_type,
  output logic [7:0]      vector_f_x,     // half-pel
  output logic [7:0]      vector_f_y,
  output logic [7:0]      vector_b_x,
  output logic [7:0]      vector_b_y,

  // WIN0 READ
  output logic            win0_request,
  output logic [8:0]      win0_address,
  input  logic            win0_grant,
  input  logic [63:0]     win0_read_data,

  // WIN1 READ
  output logic            win1_request,
  output logic [8:0]      win1_address,
  input  logic            win1_grant,
  input  logic [63:0]     win1_read_data,

  // CUR PORT B
  output logic            cur_b_enable,
  output logic [8:0]      cur_b_address,
  input  logic [31:0]     cur_b_read_data,

  // PRED PORT A
  output logic            pred_a_enable,
  output logic            pred_a_write,
  output logic [7:0]      pred_a_address,
  output logic [31:0]     pred_a_write_data,
  input  logic [31:0]     pred_a_read_data,

  // CHROMA REQUESTS
  output logic            chroma_req_valid,
  input  logic            chroma_req_ready,
  output logic [31:0]     chroma_req_data,

  // CHROMA BEATS
  input  logic            chroma_valid,
  output logic            chroma_ready,
  input  logic [63:0]     chroma_data
);

  localparam logic [2:0] KIND_INTEGER = 3'd0;
  localparam logic [2:0] KIND_HALF = 3'd1;
  localparam logic [2:0] KIND_PREDICT = 3'd2;
  localparam logic [2:0] KIND_INTERPOLATE = 3'd3;
  localparam logic [2:0] KIND_AVERAGE = 3'd4;

  localparam logic [1:0] MODE_INTRA = 2'd0;
  localparam logic [1:0] MODE_FORWARD = 2'd1;
  localparam logic [1:0] MODE_BACKWARD = 2'd2;
  localparam logic [1:0] MODE_INTERPOLATED = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    CLAIM,
    PASS_LOAD,
    PASS_START,
    PASS_RUN,
    PASS_DRAIN,
    SCAN,
    SCAN_STORE,
    DECIDE,
    FINISH
  } state_t;

  state_t state;

  // MACROBLOCK PARAMETERS
  logic [5:0]             param_mb_x;
  logic [5:0]             param_mb_y;
  logic [5:0]             param_width_mb;
  logic [5:0]             param_height_mb;
  logic [1:0]             param_num_refs;
  logic [1:0]             param_cur_slot;
  logic                   param_pred_slot;
  logic [1:0][7:0]        param_coarse_x;
  logic [1:0][7:0]        param_coarse_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_mb_x <= '0;
      param_mb_y <= '0;
      param_width_mb <= '0;
      param_height_mb <= '0;
      param_num_refs <= '0;
      param_cur_slot <= '0;
      param_pred_slot <= 1'b0;
      param_coarse_x <= '0;
      param_coarse_y <= '0;
    end else if (start) begin
      param_mb_x <= mb_x;
      param_mb_y <= mb_y;
      param_width_mb <= width_mb;
      param_height_mb <= height_mb;
      param_num_refs <= num_refs;
      param_cur_slot <= cur_slot;
      param_pred_slot <= pred_slot;
      param_coarse_x[0] <= {coarse_vx[0][6], coarse_vx[0]};
      param_coarse_x[1] <= {coarse_vx[1][6], coarse_vx[1]};
      param_coarse_y[0] <= {{3{coarse_vy[0][4]}}, coarse_vy[0]};
      param_coarse_y[1] <= {{3{coarse_vy[1][4]}}, coarse_vy[1]};
    end
  end

  // SEARCH LIMITS
  // Full-pel offsets that keep a 16x16 block inside both the picture and the window.
  logic signed [7:0]      limit_left;
  logic signed [7:0]      limit_right;
  logic signed [7:0]      limit_top;
  logic signed [7:0]      limit_bottom;
  logic [5:0]             columns_right;
  logic [5:0]             rows_below;

  assign columns_right = param_width_mb - param_mb_x - 6'd1;
  assign rows_below = param_height_mb - param_mb_y - 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_left <= '0;
      limit_right <= '0;
      limit_top <= '0;
      limit_bottom <= '0;
    end else if (state == SETUP) begin
      limit_left <= (param_mb_x >= 6'd2) ? -8'sd32 : ((param_mb_x == 6'd1) ? -8'sd16 : 8'sd0);
      limit_right <= (columns_right >= 6'd2) ? 8'sd32 : ((columns_right == 6'd1) ? 8'sd16 : 8'sd0);
      limit_top <= (param_mb_y != 6'd0) ? -8'sd12 : 8'sd0;
      limit_bottom <= (rows_below != 6'd0) ? 8'sd12 : 8'sd0;
    end
  end

  // PASS ATTRIBUTES
  logic [2:0]             pass_kind;
  logic                   pass_ref;
  logic                   searching;
  logic                   current_used;
  logic                   pred_reading;
  logic                   pred_writing;

  assign searching = (pass_kind == KIND_INTEGER) || (pass_kind == KIND_HALF);
  assign current_used = searching || (pass_kind == KIND_INTERPOLATE);
  assign pred_reading = (pass_kind == KIND_INTERPOLATE) || (pass_kind == KIND_AVERAGE);
  assign pred_writing = (pass_kind == KIND_PREDICT) || (pass_kind == KIND_AVERAGE);

  // PER-REFERENCE RESULTS
  logic [1:0][7:0]        center_x;       // full-pel center of the next pass
  logic [1:0][7:0]        center_y;
  logic [15:0]            integer_sad;
  logic [1:0][3:0]        half_index;
  logic [1:0][15:0]       final_sad;
  logic [1:0][7:0]        final_x;        // half-pel
  logic [1:0][7:0]        final_y;
  logic [7:0]             active_center_x;
  logic [7:0]             active_center_y;
  logic [3:0]             active_half_index;

  assign active_center_x = pass_ref ? center_x[1] : center_x[0];
  assign active_center_y = pass_ref ? center_y[1] : center_y[0];
  assign active_half_index = pass_ref ? half_index[1] : half_index[0];

  // FETCH SET-UP
  logic [10:0]            start_column;
  logic [7:0]             start_row;
  logic [6:0]             word_biased;
  logic [3:0]             fetch_column_word;
  logic [8:0]             fetch_row_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_column <= '0;
      start_row <= '0;
    end else if (state == PASS_LOAD) begin
      start_column <= {1'b0, param_mb_x, 4'b0000} + {{3{active_center_x[7]}}, active_center_x} - 11'd1;
      start_row <= active_center_y + 8'd11;
    end
  end

  function automatic logic [1:0] modulo_three(input logic [4:0] value);
    modulo_three = 2'(value % 5'd3);
  endfunction

  // The word column is biased by one ring turn so that columns left of the picture stay positive
  assign word_biased = 7'(start_column[10:3]) + 7'd12;
  assign fetch_column_word = {modulo_three(word_biased[6:2]), word_biased[1:0]};
  assign fetch_row_address = 9'({start_row, 3'b000}) + 9'({start_row, 2'b00});

  // PASS START
  // PASS_START always follows PASS_LOAD, so the pulse is registered from it. The
  // row fetch and the accumulators take their own copies because of their fanout.
  (* keep *) logic        pass_start;
  (* keep *) logic        fetch_start;
  (* keep *) logic        accumulator_clear;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= (state == PASS_LOAD);
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_start <= 1'b0;
    end else begin
      fetch_start <= (state == PASS_LOAD);
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_clear <= 1'b0;
    end else begin
      accumulator_clear <= (state == PASS_LOAD);
    end
  end

  // WINDOW ROW FETCH
  logic                   row_release;
  logic                   half_release;
  logic [5:0]             rows_loaded;
  logic [3:0][9:0][7:0]   ring;
  logic [8:0]             win_address;

  assign win0_address = win_address;
  assign win1_address = win_address;

  refine_row_fetch u_row_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (fetch_start),
    .window         (pass_ref),
    .row_address    (fetch_row_address),
    .column_word    (fetch_column_word),
    .offset         (start_column[2:0]),
    .release_row    (row_release),
    .release_half   (half_release),
    .win0_request   (win0_request),
    .win1_request   (win1_request),
    .win_address    (win_address),
    .win0_grant     (win0_grant),
    .win1_grant     (win1_grant),
    .win0_read_data (win0_read_data),
    .win1_read_data (win1_read_data),
    .rows_loaded    (rows_loaded),
    .ring           (ring)
  );

  // CURRENT ROW FETCH
  logic [5:0]             current_fetch_count;
  logic                   current_fetch_word;
  logic [5:0]             current_released;
  logic [5:0]             current_loaded;
  logic                   current_active;
  logic                   current_issue;
  logic                   current_read_valid;
  logic [1:0]             current_read_tag;
  logic                   current_word_valid;
  logic [1:0]             current_word_tag;
  logic [31:0]            current_word;
  logic [1:0][7:0][7:0]   current_ring;

  assign current_issue = current_active && (current_fetch_count < 6'd32) && (current_fetch_count < current_released + 6'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_active <= 1'b0;
      current_fetch_count <= '0;
      current_fetch_word <= 1'b0;
      current_released <= '0;
      cur_b_enable <= 1'b0;
      cur_b_address <= '0;
      current_read_valid <= 1'b0;
      current_read_tag <= '0;
      current_word_valid <= 1'b0;
      current_word_tag <= '0;
    end else begin
      if (pass_start) begin
        current_active <= current_used;
        current_fetch_count <= '0;
        current_fetch_word <= 1'b0;
        current_released <= '0;
      end else begin
        if (row_release) begin
          current_released <= current_released + 6'd1;
        end
        if (current_issue) begin
          current_fetch_word <= !current_fetch_word;
          if (current_fetch_word) begin
            current_fetch_count <= current_fetch_count + 6'd1;
          end
        end
      end
      cur_b_enable <= current_issue && !pass_start;
      cur_b_address <= {param_cur_slot, 1'b0, current_fetch_count[3:0], current_fetch_count[4], current_fetch_word};
      current_read_valid <= cur_b_enable;
      current_read_tag <= {cur_b_address[2], cur_b_address[0]};
      current_word_valid <= current_read_valid;
      current_word_tag <= current_read_tag;
    end
  end

  always_ff @(posedge clk) begin
    current_word <= cur_b_read_data;
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_current_row
    for (genvar word = 0; word < 2; word++) begin : g_current_word
      always_ff @(posedge clk) begin
        if (current_word_valid && (current_word_tag == 2'(2 * parity + word))) begin
          current_ring[parity][4 * word +: 4] <= current_word;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_loaded <= '0;
    end else if (pass_start) begin
      current_loaded <= '0;
    end else if (current_word_valid && current_word_tag[0]) begin
      current_loaded <= current_loaded + 6'd1;
    end
  end

  // ISSUE
  logic                   issue_half;
  logic [3:0]             issue_row;
  logic [3:0]             issue_index;
  logic [3:0]             issue_last_index;
  logic [3:0]             issue_position;
  logic                   issue_phase;
  logic                   issue_ready;
  logic                   issue;
  logic                   issue_row_end;
  logic                   issue_final;
  logic                   issue_done;
  logic [5:0]             ring_row_needed;

  always_comb begin
    case (pass_kind)
      KIND_INTEGER: issue_last_index = 4'd8;
      KIND_HALF: issue_last_index = 4'd7;
      default: issue_last_index = 4'd1;
    endcase
  end

  // Ring rows of the second half follow the 18 rows of the first
  assign ring_row_needed = (issue_half ? 6'd18 : 6'd0) + {2'b00, issue_row} + 6'd3;
  assign issue_position = ((pass_kind == KIND_HALF) && (issue_index >= 4'd4)) ? issue_index + 4'd1 : issue_index;
  assign issue_ready = (rows_loaded >= ring_row_needed)
                     && (!current_used || (current_loaded > {1'b0, issue_half, issue_row}))
                     && ((pass_kind != KIND_AVERAGE) || !issue_phase);
  assign issue = (state == PASS_RUN) && !issue_done && issue_ready;
  assign issue_row_end = issue && (issue_index == issue_last_index);
  assign issue_final = issue_row_end && issue_half && (issue_row == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_half <= 1'b0;
      issue_row <= '0;
      issue_index <= '0;
      issue_phase <= 1'b0;
      issue_done <= 1'b0;
      row_release <= 1'b0;
      half_release <= 1'b0;
    end else begin
      issue_phase <= !issue_phase;
      row_release <= issue_row_end;
      half_release <= issue_row_end && (issue_row == 4'd15);
      if (pass_start) begin
        issue_half <= 1'b0;
        issue_row <= '0;
        issue_index <= '0;
        issue_done <= 1'b0;
      end else if (issue) begin
        if (issue_index == issue_last_index) begin
          issue_index <= '0;
          issue_row <= issue_row + 4'd1;
          if (issue_row == 4'd15) begin
            issue_half <= 1'b1;
          end
        end else begin
          issue_index <= issue_index + 4'd1;
        end
        if (issue_final) begin
          issue_done <= 1'b1;
        end
      end
    end
  end

  // POSITION DECODE
  function automatic logic [1:0] position_column(input logic [3:0] position);
    case (position)
      4'd0, 4'd3, 4'd6: position_column = 2'd0;
      4'd1, 4'd4, 4'd7: position_column = 2'd1;
      default: position_column = 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] position_row(input logic [3:0] position);
    if (position < 4'd3) begin
      position_row = 2'd0;
    end else if (position < 4'd6) begin
      position_row = 2'd1;
    end else begin
      position_row = 2'd2;
    end
  endfunction

  // STAGE 0: TAP SELECTION
  logic [3:0]             select_position;
  logic [1:0]             select_column;
  logic [1:0]             select_row;
  logic [1:0]             select_slot;

  assign select_position = searching ? issue_position : active_half_index;
  assign select_column = position_column(select_position);
  assign select_row = position_row(select_position);
  assign select_slot = issue_row[1:0] + {issue_half, 1'b0};

  logic                   issue_x_half;
  logic                   issue_y_half;
  logic [1:0]             issue_top_slot;
  logic [1:0]             issue_column;

  always_comb begin
    if (pass_kind == KIND_INTEGER) begin
      issue_column = select_column;
      issue_x_half = 1'b0;
      issue_top_slot = select_slot + select_row;
      issue_y_half = 1'b0;
    end else begin
      issue_column = (select_column == 2'd0) ? 2'd0 : 2'd1;
      issue_x_half = (select_column != 2'd1);
      issue_top_slot = select_slot + ((select_row == 2'd0) ? 2'd0 : 2'd1);
      issue_y_half = (select_row != 2'd1);
    end
  end

  logic                   stage0_valid;
  logic [3:0]             stage0_position;
  logic [5:0]             stage0_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    stage0_position <= (pass_kind == KIND_INTERPOLATE) ? 4'd0 : issue_position;
    stage0_word <= {issue_row, issue_half, issue_index[0]};
  end

  // STAGES 1 AND 2: INTERPOLATION
  // The lanes hold their own stage 0 copies of the selects.
  logic [7:0][7:0]        prediction;

  refine_lanes u_lanes (
    .clk           (clk),
    .ring          (ring),
    .top_slot      (issue_top_slot),
    .column_select (issue_column),
    .x_half        (issue_x_half),
    .y_half        (issue_y_half),
    .prediction    (prediction)
  );

  logic                   stage1_valid;
  logic                   stage2_valid;
  logic [3:0]             stage1_position;
  logic [3:0]             stage2_position;
  logic [5:0]             stage1_word;
  logic [5:0]             stage2_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_position <= stage0_position;
    stage1_word <= stage0_word;
    stage2_position <= stage1_position;
    stage2_word <= stage1_word;
  end

  // PREDICTION CHOICE
  // The PRED word read at issue holds the forward prediction for the same four pixels.
  logic [31:0]            pred_word;
  logic                   second_word;
  logic [3:0][7:0]        prediction_word;
  logic [3:0][7:0]        averaged_word;
  logic [7:0][7:0]        chosen;
  logic [7:0]             lane_enable;
  logic [7:0][7:0]        current_segment;

  always_ff @(posedge clk) begin
    pred_word <= pred_a_read_data;
  end

  // The current row is read here, two cycles after its slot is released and
  // at least two cycles before the slot can be refilled.
  assign second_word = stage2_word[0];
  assign prediction_word = second_word ? prediction[7:4] : prediction[3:0];
  assign current_segment = stage2_word[2] ? current_ring[1] : current_ring[0];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      averaged_word[l] = 8'(({1'b0, prediction_word[l]} + {1'b0, pred_word[8 * l +: 8]} + 9'd1) >> 1);
    end
    if (pass_kind == KIND_INTERPOLATE) begin
      chosen = {averaged_word, averaged_word};
      lane_enable = second_word ? 8'hF0 : 8'h0F;
    end else begin
      chosen = prediction;
      lane_enable = 8'hFF;
    end
  end

  // STAGES 3 TO 5: SAD TREE
  logic [10:0]            segment_sad;
  logic                   stage3_valid;
  logic                   stage4_valid;
  logic                   stage5_valid;
  logic [3:0]             stage3_position;
  logic [3:0]             stage4_position;
  logic [8:0]             stage5_select;

  refine_sad_tree u_sad_tree (
    .clk         (clk),
    .prediction  (chosen),
    .current     (current_segment),
    .lane_enable (lane_enable),
    .total       (segment_sad)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage5_select <= '0;
    end else begin
      stage3_valid <= stage2_valid && current_used;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      for (int p = 0; p < 9; p++) begin
        stage5_select[p] <= stage4_valid && (stage4_position == 4'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    stage3_position <= stage2_position;
    stage4_position <= stage3_position;
  end

  // ACCUMULATORS
  // Every position has its own adder, so no position multiplexer sits in front of the sum.
  logic [8:0][15:0]       accumulator;

  for (genvar p = 0; p < 9; p++) begin : g_accumulator
    always_ff @(posedge clk) begin
      if (accumulator_clear) begin
        accumulator[p] <= '0;
      end else if (stage5_select[p]) begin
        accumulator[p] <= accumulator[p] + {5'd0, segment_sad};
      end
    end
  end

  // CANDIDATE VALIDITY
  logic [3:0]             check_index;
  logic                   check_valid;
  logic [3:0]             check_position;
  logic signed [7:0]      check_x;
  logic signed [7:0]      check_y;
  logic signed [7:0]      check_left;
  logic signed [7:0]      check_top;
  logic signed [7:0]      check_right;
  logic signed [7:0]      check_bottom;
  logic [8:0]             candidate_valid;
  logic signed [7:0]      offset_x;
  logic signed [7:0]      offset_y;

  always_comb begin
    offset_x = 8'(position_column(check_index)) - 8'd1;
    offset_y = 8'(position_row(check_index)) - 8'd1;
    if (pass_kind == KIND_INTEGER) begin
      offset_x = offset_x <<< 1;
      offset_y = offset_y <<< 1;
    end
  end

  assign check_left = check_x >>> 1;
  assign check_top = check_y >>> 1;
  assign check_right = check_left + {7'd0, check_x[0]};
  assign check_bottom = check_top + {7'd0, check_y[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_index <= '0;
      check_valid <= 1'b0;
      check_position <= '0;
      check_x <= '0;
      check_y <= '0;
      candidate_valid <= '0;
    end else if (pass_start) begin
      check_index <= '0;
      check_valid <= 1'b0;
      candidate_valid <= '0;
    end else begin
      check_valid <= (check_index < 4'd9) && (state == PASS_RUN);
      if ((check_index < 4'd9) && (state == PASS_RUN)) begin
        check_index <= check_index + 4'd1;
        check_position <= check_index;
        check_x <= $signed({active_center_x[6:0], 1'b0}) + offset_x;
        check_y <= $signed({active_center_y[6:0], 1'b0}) + offset_y;
      end
      if (check_valid) begin
        candidate_valid[check_position] <= (check_left >= limit_left) && (check_right <= limit_right)
                                         && (check_top >= limit_top) && (check_bottom <= limit_bottom);
      end
    end
  end

  // WINNER SCAN
  // The half-pel scan starts with the integer winner, whose SAD came from the integer pass.
  logic [3:0]             scan_index;
  logic [3:0]             scan_position;
  logic                   scan_integer;
  logic [15:0]            scan_sad;
  logic                   scan_candidate;
  logic                   best_valid;
  logic [3:0]             best_position;
  logic [15:0]            best_sad;

  function automatic logic [3:0] scan_order(input logic half, input logic [3:0] index);
    if (half && (index == 4'd0)) begin
      scan_order = 4'd4;
    end else if (half && (index <= 4'd4)) begin
      scan_order = index - 4'd1;
    end else begin
      scan_order = index;
    end
  endfunction

  // The position of each scan step is registered with its index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_position <= '0;
      scan_integer <= 1'b0;
    end else if (state == PASS_DRAIN) begin
      scan_position <= scan_order(pass_kind == KIND_HALF, 4'd0);
      scan_integer <= (pass_kind == KIND_HALF);
    end else if (state == SCAN) begin
      scan_position <= scan_order(pass_kind == KIND_HALF, scan_index + 4'd1);
      scan_integer <= 1'b0;
    end
  end

  always_comb begin
    if (scan_integer) begin
      scan_sad = integer_sad;
      scan_candidate = 1'b1;
    end else begin
      scan_sad = accumulator[scan_position];
      scan_candidate = candidate_valid[scan_position];
    end
  end

  logic                   compare_valid;
  logic                   compare_candidate;
  logic [3:0]             compare_position;
  logic [15:0]            compare_sad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= '0;
      compare_valid <= 1'b0;
      compare_candidate <= 1'b0;
      compare_position <= '0;
      compare_sad <= '0;
      best_valid <= 1'b0;
      best_position <= '0;
      best_sad <= '0;
    end else if (state == PASS_DRAIN) begin
      scan_index <= '0;
      compare_valid <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      compare_valid <= (state == SCAN) && (scan_index < 4'd9);
      compare_candidate <= scan_candidate;
      compare_position <= scan_position;
      compare_sad <= scan_sad;
      if (state == SCAN) begin
        scan_index <= scan_index + 4'd1;
      end
      if (compare_valid && compare_candidate && (!best_valid || (compare_sad < best_sad))) begin
        best_valid <= 1'b1;
        best_position <= compare_position;
        best_sad <= compare_sad;
      end
    end
  end

  // CONTROL
  logic                   pipeline_busy;
  logic                   chroma_writer_busy;
  logic                   chroma_finished;
  logic                   luma_claim;
  logic [1:0]             mode;
  logic                   mode_valid;
  logic                   vector_final;
  logic                   vector_final_direction;
  logic                   mode_forward_wins;
  logic                   mode_backward_wins;
  logic signed [7:0]      best_offset_x;
  logic signed [7:0]      best_offset_y;

  assign pipeline_busy = stage0_valid || stage1_valid || stage2_valid || stage3_valid || stage4_valid || stage5_valid;
  assign mode_forward_wins = (final_sad[0] <= final_sad[1]) && (final_sad[0] <= accumulator[0]);
  assign mode_backward_wins = (final_sad[1] <= accumulator[0]);
  assign best_offset_x = 8'(position_column(best_position)) - 8'd1;
  assign best_offset_y = 8'(position_row(best_position)) - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_kind <= KIND_INTEGER;
      pass_ref <= 1'b0;
      mode <= MODE_INTRA;
      mode_valid <= 1'b0;
      luma_claim <= 1'b0;
      vector_final <= 1'b0;
      vector_final_direction <= 1'b0;
      center_x <= '0;
      center_y <= '0;
      integer_sad <= '0;
      half_index <= '0;
      final_sad <= '0;
      final_x <= '0;
      final_y <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      vector_final <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
          end
        end

        SETUP: begin
          pass_kind <= KIND_INTEGER;
          pass_ref <= 1'b0;
          mode <= MODE_INTRA;
          mode_valid <= 1'b0;
          luma_claim <= 1'b0;
          center_x <= param_coarse_x;
          center_y <= param_coarse_y;
          final_x <= '0;
          final_y <= '0;
          if (param_num_refs == 2'd0) begin
            state <= FINISH;
          end else begin
            state <= PASS_LOAD;
          end
        end

        CLAIM: begin
          if (!chroma_writer_busy) begin
            state <= PASS_LOAD;
          end
        end

        PASS_LOAD: begin
          state <= PASS_START;
        end

        PASS_START: begin
          state <= PASS_RUN;
        end

        PASS_RUN: begin
          if (issue_final) begin
            state <= PASS_DRAIN;
          end
        end

        PASS_DRAIN: begin
          if (!pipeline_busy) begin
            luma_claim <= 1'b0;
            if (searching) begin
              state <= SCAN;
            end else if (pass_kind == KIND_INTERPOLATE) begin
              state <= DECIDE;
            end else if ((pass_kind == KIND_PREDICT) && !pass_ref && (param_num_refs == 2'd2)) begin
              pass_kind <= KIND_INTEGER;
              pass_ref <= 1'b1;
              state <= PASS_LOAD;
            end else begin
              state <= FINISH;
            end
          end
        end

        SCAN: begin
          if (scan_index == 4'd9) begin
            state <= SCAN_STORE;
          end
        end

        SCAN_STORE: begin
          if (pass_kind == KIND_INTEGER) begin
            center_x[pass_ref] <= active_center_x + best_offset_x;
            center_y[pass_ref] <= active_center_y + best_offset_y;
            integer_sad <= best_sad;
            pass_kind <= KIND_HALF;
            state <= PASS_LOAD;
          end else begin
            half_index[pass_ref] <= best_position;
            final_sad[pass_ref] <= best_sad;
            final_x[pass_ref] <= {active_center_x[6:0], 1'b0} + best_offset_x;
            final_y[pass_ref] <= {active_center_y[6:0], 1'b0} + best_offset_y;
            vector_final <= 1'b1;
            vector_final_direction <= pass_ref;
            luma_claim <= 1'b1;
            state <= CLAIM;
            if (pass_ref) begin
              pass_kind <= KIND_INTERPOLATE;
            end else begin
              mode <= MODE_FORWARD;
              pass_kind <= KIND_PREDICT;
            end
          end
        end

        DECIDE: begin
          mode_valid <= 1'b1;
          if (mode_forward_wins) begin
            mode <= MODE_FORWARD;
            state <= FINISH;
          end else if (mode_backward_wins) begin
            mode <= MODE_BACKWARD;
            pass_kind <= KIND_PREDICT;
            luma_claim <= 1'b1;
            state <= CLAIM;
          end else begin
            mode <= MODE_INTERPOLATED;
            pass_kind <= KIND_AVERAGE;
            luma_claim <= 1'b1;
            state <= CLAIM;
          end
        end

        default: begin
          if (chroma_finished) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Results change only after a start, so they are held for mb_sequencer without copies
  assign busy = (state != IDLE);
  assign mb_type = mode;
  assign vector_f_x = final_x[0];
  assign vector_f_y = final_y[0];
  assign vector_b_x = final_x[1];
  assign vector_b_y = final_y[1];

  // CHROMA
  logic                   chroma_command_valid;
  logic                   chroma_command_write;
  logic [7:0]             chroma_command_address;
  logic [31:0]            chroma_command_data;
  logic [7:0]             final_vector_x;
  logic [7:0]             final_vector_y;

  assign final_vector_x = vector_final_direction ? final_x[1] : final_x[0];
  assign final_vector_y = vector_final_direction ? final_y[1] : final_y[0];

  refine_chroma u_chroma (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (state == SETUP),
    .mb_x             (param_mb_x),
    .mb_y             (param_mb_y),
    .pred_slot        (param_pred_slot),
    .num_refs         (param_num_refs),
    .vector_final     (vector_final),
    .vector_direction (vector_final_direction),
    .vector_x         (final_vector_x),
    .vector_y         (final_vector_y),
    .mode_valid       (mode_valid),
    .mode             (mode),
    .chroma_req_valid (chroma_req_valid),
    .chroma_req_ready (chroma_req_ready),
    .chroma_req_data  (chroma_req_data),
    .chroma_valid     (chroma_valid),
    .chroma_ready     (chroma_ready),
    .chroma_data      (chroma_data),
    .port_blocked     (luma_claim),
    .writer_busy      (chroma_writer_busy),
    .command_valid    (chroma_command_valid),
    .command_write    (chroma_command_write),
    .command_address  (chroma_command_address),
    .command_data     (chroma_command_data),
    .pred_word        (pred_word),
    .finished         (chroma_finished)
  );

  // PRED PORT A
  // Average passes issue on alternate cycles, so a read at issue never meets a write three cycles later.
  logic                   luma_write;
  logic                   luma_read;

  assign luma_write = stage2_valid && pred_writing;
  assign luma_read = issue && pred_reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_a_enable <= 1'b0;
      pred_a_write <= 1'b0;
      pred_a_address <= '0;
      pred_a_write_data <= '0;
    end else if (luma_write) begin
      pred_a_enable <= 1'b1;
      pred_a_write <= 1'b1;
      pred_a_address <= {param_pred_slot, 1'b0, stage2_word};
      pred_a_write_data <= (pass_kind == KIND_AVERAGE) ? averaged_word : prediction_word;
    end else if (luma_read) begin
      pred_a_enable <= 1'b1;
      pred_a_write <= 1'b0;
      pred_a_address <= {param_pred_slot, 1'b0, issue_row, issue_half, issue_index[0]};
    end else begin
      pred_a_enable <= chroma_command_valid;
      pred_a_write <= chroma_command_write;
      pred_a_address <= chroma_command_address;
      pred_a_write_data <= chroma_command_data;
    end
  end

endmodule
