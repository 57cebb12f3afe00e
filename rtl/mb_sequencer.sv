// Macroblock slot scheduler for fill, coarse search, refine and transform.
module mb_sequencer (
  input  logic            clk,
  input  logic            rst_n,

  // PICTURE
  input  logic            picture_start,
  input  logic [1:0]      picture_type,
  input  logic [5:0]      width_mb,
  input  logic [5:0]      height_mb,
  output logic            picture_done,
  input  logic            core_flush,
  input  logic            fs_running,
  output logic            picture_started,
  output logic            abandon,
  output logic [1:0]      num_refs,
  output logic            emit_recon,

  // QUANTISER SCALE QUEUE
  input  logic            qscale_valid,
  output logic            qscale_ready,
  input  logic [4:0]      quantiser_scale_code,

  // WINDOW FILL
  output logic            fill_start,
  input  logic            fill_done,
  input  logic            fill_busy,
  output logic            fill_clock_enable,
  output logic            fill_cur_enable,
  output logic [5:0]      fill_cur_mb_x,
  output logic [5:0]      fill_cur_mb_y,
  output logic [1:0]      fill_cur_slot,
  output logic            fill_dec_cur_slot,
  output logic            fill_dec_enable,
  output logic [5:0]      fill_dec_mb_x,
  output logic [5:0]      fill_dec_mb_y,
  output logic            fill_dec_row_start,
  output logic            fill_win_enable,
  output logic [5:0]      fill_win_mb_x,
  output logic [5:0]      fill_win_mb_y,
  output logic            fill_win_row_start,

  // COARSE SEARCH
  output logic            coarse_start,
  input  logic            coarse_done,
  input  logic            coarse_busy,
  output logic            coarse_clock_enable,
  output logic [5:0]      coarse_mb_x,
  output logic [5:0]      coarse_mb_y,
  output logic            coarse_dec_cur_slot,
  input  logic [1:0][6:0] coarse_vx,
  input  logic [1:0][4:0] coarse_vy,

  // REFINE
  output logic            refine_start,
  input  logic            refine_done,
  input  logic            refine_busy,
  output logic            refine_clock_enable,
  output logic [5:0]      refine_mb_x,
  output logic [5:0]      refine_mb_y,
  output logic [1:0]      refine_cur_slot,
  output logic            refine_pred_slot,
  output logic [1:0][6:0] refine_coarse_vx,
  output logic [1:0][4:0] refine_coarse_vy,
  input  logic [1:0]      refine_mb_type,
  input  logic [7:0]      refine_vector_f_x,
  input  logic [7:0]      refine_vector_f_y,
  input  logic [7:0]      refine_vector_b_x,
  input  logic [7:0]      refine_vector_b_y,

  // TRANSFORM
  output logic            transform_start,
  input  logic            transform_done,
  output logic [1:0]      transform_cur_slot,
  output logic            transform_pred_slot,
  output logic            transform_intra,
  output logic            transform_first,
  output logic [4:0]      transform_quantiser_scale_code,
  input  logic            dct_busy,
  input  logic            quantizer_busy,
  input  logic            inverse_quantizer_busy,
  input  logic            idct_busy,
  input  logic            reconstruct_busy,
  output logic            dct_clock_enable,
  output logic            quantizer_clock_enable,
  output logic            inverse_quantizer_clock_enable,
  output logic            idct_clock_enable,
  output logic            reconstruct_clock_enable,

  // HEADER TO OUTPUT
  output logic            header_valid,
  input  logic            header_ready,
  output logic [1:0]      header_mb_type,
  output logic [5:0]      header_mb_x,
  output logic [5:0]      header_mb_y,
  output logic [4:0]      header_quantiser_scale_code,
  output logic [7:0]      header_vector_f_x,
  output logic [7:0]      header_vector_f_y,
  output logic [7:0]      header_vector_b_x,
  output logic [7:0]      header_vector_b_y,
  input  logic            output_busy,
  output logic            output_clock_enable
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PLAN,
    STATE_LAUNCH,
    STATE_WAIT
  } state_t;

  state_t     state;
  logic       in_deferred_fill;
  logic       deferred_dec;
  logic       deferred_win;

  // FILL COUNTERS
  logic [5:0] next_x;
  logic [5:0] next_y;
  logic [1:0] next_index;
  logic       fill_finished;

  // STAGE F: CURRENT MACROBLOCK FILL
  logic       f_valid;
  logic [5:0] f_x;
  logic [5:0] f_y;
  logic [1:0] f_index;
  logic [4:0] f_quantiser_scale_code;

  // STAGE C: COARSE SEARCH
  logic       c_valid;
  logic [5:0] c_x;
  logic [5:0] c_y;
  logic [1:0] c_index;
  logic [4:0] c_quantiser_scale_code;
  logic [1:0][6:0] c_vx;
  logic [1:0][4:0] c_vy;

  // STAGE R: REFINE
  logic       r_valid;
  logic [5:0] r_x;
  logic [5:0] r_y;
  logic [1:0] r_index;
  logic [4:0] r_quantiser_scale_code;
  logic [1:0] r_mb_type;
  logic [7:0] r_vector_f_x;
  logic [7:0] r_vector_f_y;
  logic [7:0] r_vector_b_x;
  logic [7:0] r_vector_b_y;

  // STAGE T: TRANSFORM
  logic       t_valid;
  logic [5:0] t_x;
  logic [5:0] t_y;
  logic [1:0] t_index;
  logic [4:0] t_quantiser_scale_code;
  logic [1:0] t_mb_type;
  logic [7:0] t_vector_f_x;
  logic [7:0] t_vector_f_y;
  logic [7:0] t_vector_b_x;
  logic [7:0] t_vector_b_y;

  // UNITS IN THE SLOT
  logic       fill_active;
  logic       coarse_active;
  logic       refine_active;
  logic       transform_active;

  logic       searching;
  logic       load_next;
  logic       stage_work;
  logic       launch;
  logic       drop_picture;
  logic       slot_finished;
  logic       conflict_dec;
  logic       conflict_win;
  logic       picture_empty;

  assign searching = num_refs != 2'd0;
  assign load_next = state == STATE_PLAN && !f_valid && !fill_finished;
  assign qscale_ready = load_next;

  // A slot goes ahead with F empty when no MACROBLOCK packet is waiting, so
  // the macroblocks already inside never wait for a later packet. No slot
  // starts while the fs side is in reset.
  assign stage_work = c_valid || r_valid || t_valid;
  assign launch = state == STATE_PLAN && !picture_empty && fs_running && (!load_next || (!qscale_valid && stage_work));

  // A flush abandons a picture only once its first slot has started. One
  // that has not started, such as a PICTURE taken after the fall of
  // fs_rst_n but before the flush, is kept and starts after the reset.
  assign drop_picture = core_flush && picture_started;

  // At a row change the new window overwrites ring rows that the search of
  // the previous row still reads, so its fill moves to the end of the slot.
  assign conflict_dec = f_valid && f_x == 6'd0 && c_valid;
  assign conflict_win = c_valid && c_x == 6'd0 && r_valid;

  assign slot_finished = !fill_active && !coarse_active && !refine_active && !transform_active && !header_valid;
  assign picture_empty = fill_finished && !f_valid && !c_valid && !r_valid && !t_valid;

  // SLOT STATE
  // A flush drops a started picture straight to idle, and abandon pulses on
  // every flush. The unit reset that follows abandon releases after three
  // cycles, well before the fs side leaves its reset and a slot can start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      abandon <= 1'b0;
      picture_done <= 1'b0;
      num_refs <= 2'd0;
      emit_recon <= 1'b0;
      in_deferred_fill <= 1'b0;
      deferred_dec <= 1'b0;
      deferred_win <= 1'b0;
      fill_cur_enable <= 1'b0;
      fill_dec_enable <= 1'b0;
      fill_win_enable <= 1'b0;
    end else if (drop_picture) begin
      state <= STATE_IDLE;
      abandon <= 1'b1;
      picture_done <= 1'b0;
      in_deferred_fill <= 1'b0;
      deferred_dec <= 1'b0;
      deferred_win <= 1'b0;
      fill_cur_enable <= 1'b0;
      fill_dec_enable <= 1'b0;
      fill_win_enable <= 1'b0;
    end else begin
      abandon <= core_flush;
      picture_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (picture_start) begin
            state <= STATE_PLAN;
            num_refs <= picture_type == 2'd3 ? 2'd2 : picture_type == 2'd2 ? 2'd1 : 2'd0;
            emit_recon <= picture_type != 2'd3;
          end
        end

        STATE_PLAN: begin
          if (picture_empty) begin
            state <= STATE_IDLE;
            picture_done <= 1'b1;
          end else if (launch) begin
            state <= STATE_LAUNCH;
            fill_cur_enable <= f_valid;
            fill_dec_enable <= f_valid && searching && !conflict_dec;
            fill_win_enable <= c_valid && searching && !conflict_win;
            deferred_dec <= f_valid && searching && conflict_dec;
            deferred_win <= c_valid && searching && conflict_win;
          end
        end

        STATE_LAUNCH: begin
          state <= STATE_WAIT;
        end

        STATE_WAIT: begin
          if (slot_finished) begin
            if (!in_deferred_fill && (deferred_dec || deferred_win)) begin
              state <= STATE_LAUNCH;
              in_deferred_fill <= 1'b1;
              fill_cur_enable <= 1'b0;
              fill_dec_enable <= deferred_dec;
              fill_win_enable <= deferred_win;
            end else begin
              state <= STATE_PLAN;
              in_deferred_fill <= 1'b0;
              deferred_dec <= 1'b0;
              deferred_win <= 1'b0;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_started <= 1'b0;
    end else if (drop_picture || (state == STATE_PLAN && picture_empty)) begin
      picture_started <= 1'b0;
    end else if (launch) begin
      picture_started <= 1'b1;
    end
  end

  // UNIT ACTIVITY
  // An active flag rises one cycle ahead of its start pulse, which opens the
  // unit's clock gate in time, and falls with the unit's done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      coarse_active <= 1'b0;
      refine_active <= 1'b0;
      transform_active <= 1'b0;
    end else if (drop_picture) begin
      fill_active <= 1'b0;
      coarse_active <= 1'b0;
      refine_active <= 1'b0;
      transform_active <= 1'b0;
    end else if (launch) begin
      fill_active <= f_valid || (c_valid && searching && !conflict_win);
      coarse_active <= c_valid && searching;
      refine_active <= r_valid && searching;
      transform_active <= t_valid;
    end else if (state == STATE_WAIT && slot_finished && !in_deferred_fill && (deferred_dec || deferred_win)) begin
      fill_active <= 1'b1;
    end else begin
      if (fill_done) begin
        fill_active <= 1'b0;
      end
      if (coarse_done) begin
        coarse_active <= 1'b0;
      end
      if (refine_done) begin
        refine_active <= 1'b0;
      end
      if (transform_done) begin
        transform_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_start <= 1'b0;
      coarse_start <= 1'b0;
      refine_start <= 1'b0;
      transform_start <= 1'b0;
    end else if (drop_picture) begin
      fill_start <= 1'b0;
      coarse_start <= 1'b0;
      refine_start <= 1'b0;
      transform_start <= 1'b0;
    end else begin
      fill_start <= state == STATE_LAUNCH && fill_active;
      coarse_start <= state == STATE_LAUNCH && coarse_active;
      refine_start <= state == STATE_LAUNCH && refine_active;
      transform_start <= state == STATE_LAUNCH && transform_active;
    end
  end

  // HEADER HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else if (drop_picture) begin
      header_valid <= 1'b0;
    end else if (state == STATE_LAUNCH && transform_active) begin
      header_valid <= 1'b1;
    end else if (header_ready) begin
      header_valid <= 1'b0;
    end
  end

  // MACROBLOCK ORDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_x <= 6'd0;
      next_y <= 6'd0;
      next_index <= 2'd0;
      fill_finished <= 1'b1;
    end else if (drop_picture) begin
      fill_finished <= 1'b1;
    end else if (state == STATE_IDLE && picture_start) begin
      next_x <= 6'd0;
      next_y <= 6'd0;
      next_index <= 2'd0;
      fill_finished <= width_mb == 6'd0 || height_mb == 6'd0;
    end else if (load_next && qscale_valid) begin
      next_index <= next_index + 2'd1;
      if (next_x == width_mb - 6'd1) begin
        next_x <= 6'd0;
        next_y <= next_y + 6'd1;
        if (next_y == height_mb - 6'd1) begin
          fill_finished <= 1'b1;
        end
      end else begin
        next_x <= next_x + 6'd1;
      end
    end
  end

  // STAGE REGISTERS
  // All four stages move on together at the end of a slot. Results land in
  // the stage of their unit when it reports done.
  logic advance;

  assign advance = state == STATE_WAIT && slot_finished && (in_deferred_fill || !(deferred_dec || deferred_win));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      c_valid <= 1'b0;
      r_valid <= 1'b0;
      t_valid <= 1'b0;
    end else if (drop_picture) begin
      f_valid <= 1'b0;
      c_valid <= 1'b0;
      r_valid <= 1'b0;
      t_valid <= 1'b0;
    end else if (load_next && qscale_valid) begin
      f_valid <= 1'b1;
    end else if (advance) begin
      f_valid <= 1'b0;
      c_valid <= f_valid;
      r_valid <= c_valid;
      t_valid <= r_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_x <= 6'd0;
      f_y <= 6'd0;
      f_index <= 2'd0;
      f_quantiser_scale_code <= 5'd0;
    end else if (load_next && qscale_valid) begin
      f_x <= next_x;
      f_y <= next_y;
      f_index <= next_index;
      f_quantiser_scale_code <= quantiser_scale_code;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_x <= 6'd0;
      c_y <= 6'd0;
      c_index <= 2'd0;
      c_quantiser_scale_code <= 5'd0;
      c_vx <= '0;
      c_vy <= '0;
    end else if (advance) begin
      c_x <= f_x;
      c_y <= f_y;
      c_index <= f_index;
      c_quantiser_scale_code <= f_quantiser_scale_code;
      c_vx <= '0;
      c_vy <= '0;
    end else if (coarse_done) begin
      c_vx <= coarse_vx;
      c_vy <= coarse_vy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_x <= 6'd0;
      r_y <= 6'd0;
      r_index <= 2'd0;
      r_quantiser_scale_code <= 5'd0;
      refine_coarse_vx <= '0;
      refine_coarse_vy <= '0;
      r_mb_type <= 2'd0;
      r_vector_f_x <= 8'd0;
      r_vector_f_y <= 8'd0;
      r_vector_b_x <= 8'd0;
      r_vector_b_y <= 8'd0;
    end else if (advance) begin
      r_x <= c_x;
      r_y <= c_y;
      r_index <= c_index;
      r_quantiser_scale_code <= c_quantiser_scale_code;
      refine_coarse_vx <= c_vx;
      refine_coarse_vy <= c_vy;
      r_mb_type <= 2'd0;
      r_vector_f_x <= 8'd0;
      r_vector_f_y <= 8'd0;
      r_vector_b_x <= 8'd0;
      r_vector_b_y <= 8'd0;
    end else if (refine_done) begin
      r_mb_type <= refine_mb_type;
      r_vector_f_x <= refine_vector_f_x;
      r_vector_f_y <= refine_vector_f_y;
      r_vector_b_x <= refine_vector_b_x;
      r_vector_b_y <= refine_vector_b_y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_x <= 6'd0;
      t_y <= 6'd0;
      t_index <= 2'd0;
      t_quantiser_scale_code <= 5'd0;
      t_mb_type <= 2'd0;
      t_vector_f_x <= 8'd0;
      t_vector_f_y <= 8'd0;
      t_vector_b_x <= 8'd0;
      t_vector_b_y <= 8'd0;
    end else if (advance) begin
      t_x <= r_x;
      t_y <= r_y;
      t_index <= r_index;
      t_quantiser_scale_code <= r_quantiser_scale_code;
      t_mb_type <= r_mb_type;
      t_vector_f_x <= r_vector_f_x;
      t_vector_f_y <= r_vector_f_y;
      t_vector_b_x <= r_vector_b_x;
      t_vector_b_y <= r_vector_b_y;
    end
  end

  // UNIT PARAMETERS
  assign fill_cur_mb_x = f_x;
  assign fill_cur_mb_y = f_y;
  assign fill_cur_slot = f_index;
  assign fill_dec_cur_slot = f_index[0];
  assign fill_dec_mb_x = f_x;
  assign fill_dec_mb_y = f_y;
  assign fill_dec_row_start = f_x == 6'd0;
  assign fill_win_mb_x = c_x;
  assign fill_win_mb_y = c_y;
  assign fill_win_row_start = c_x == 6'd0;

  assign coarse_mb_x = c_x;
  assign coarse_mb_y = c_y;
  assign coarse_dec_cur_slot = c_index[0];

  assign refine_mb_x = r_x;
  assign refine_mb_y = r_y;
  assign refine_cur_slot = r_index;
  assign refine_pred_slot = r_index[0];

  assign transform_cur_slot = t_index;
  assign transform_pred_slot = t_index[0];
  assign transform_intra = t_mb_type == 2'd0;
  assign transform_first = t_x == 6'd0 && t_y == 6'd0;
  assign transform_quantiser_scale_code = t_quantiser_scale_code;

  assign header_mb_type = t_mb_type;
  assign header_mb_x = t_x;
  assign header_mb_y = t_y;
  assign header_quantiser_scale_code = t_quantiser_scale_code;
  assign header_vector_f_x = t_vector_f_x;
  assign header_vector_f_y = t_vector_f_y;
  assign header_vector_b_x = t_vector_b_x;
  assign header_vector_b_y = t_vector_b_y;

  // CLOCK GATE ENABLES
  // Window fill also owns the WIN, DEC and CUR arbiters and carries refine's
  // chroma fetches, so its gate stays open while any stage runs.
  assign fill_clock_enable = fill_active || fill_busy || coarse_clock_enable || refine_clock_enable || dct_clock_enable;
  assign coarse_clock_enable = coarse_active || coarse_busy;
  assign refine_clock_enable = refine_active || refine_busy;
  assign dct_clock_enable = transform_active || dct_busy;
  assign quantizer_clock_enable = transform_active || quantizer_busy;
  assign inverse_quantizer_clock_enable = transform_active || inverse_quantizer_busy;
  assign idct_clock_enable = transform_active || idct_busy;
  assign reconstruct_clock_enable = transform_active || reconstruct_busy;
  assign output_clock_enable = transform_active || header_valid || output_busy || abandon;

endmodule
