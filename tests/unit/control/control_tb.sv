// Unit testbench of command_decoder, mb_sequencer and coefficient_output around behavioural stage units.
`timescale 1ns/1ps
module control_tb;

  localparam int MAX_PICTURES = 64;
  localparam int MAX_MACROBLOCKS = 64;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_flush = 1'b0;
  logic fs_running = 1'b0;
  logic unit_rst_n;

  always #5 clk = ~clk;

  // PORTS
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = 32'd0;
  wire         cmd_ready;
  logic        coef_ready = 1'b1;
  wire         coef_valid;
  wire  [31:0] coef_data;
  wire         coef_last;

  // DECODER TO SEQUENCER
  wire        picture_start;
  wire [1:0]  picture_type;
  wire [5:0]  width_mb;
  wire [5:0]  height_mb;
  wire [1:0]  intra_dc_precision;
  wire        q_scale_type;
  wire        picture_done;
  wire        picture_started;
  wire        qscale_valid;
  wire        qscale_ready;
  wire [4:0]  quantiser_scale_code;
  wire        wqm_load_active;
  wire        wqm_write_enable;
  wire [7:0]  wqm_address;
  wire [31:0] wqm_write_data;

  // SEQUENCER OUTPUTS
  wire            abandon;
  wire [1:0]      num_refs;
  wire            emit_recon;
  wire            fill_start;
  wire            fill_clock_enable;
  wire            fill_cur_enable;
  wire [5:0]      fill_cur_mb_x;
  wire [5:0]      fill_cur_mb_y;
  wire [1:0]      fill_cur_slot;
  wire            fill_dec_cur_slot;
  wire            fill_dec_enable;
  wire [5:0]      fill_dec_mb_x;
  wire [5:0]      fill_dec_mb_y;
  wire            fill_dec_row_start;
  wire            fill_win_enable;
  wire [5:0]      fill_win_mb_x;
  wire [5:0]      fill_win_mb_y;
  wire            fill_win_row_start;
  wire            coarse_start;
  wire            coarse_clock_enable;
  wire [5:0]      coarse_mb_x;
  wire [5:0]      coarse_mb_y;
  wire            coarse_dec_cur_slot;
  wire            refine_start;
  wire            refine_clock_enable;
  wire [5:0]      refine_mb_x;
  wire [5:0]      refine_mb_y;
  wire [1:0]      refine_cur_slot;
  wire            refine_pred_slot;
  wire [1:0][6:0] refine_coarse_vx;
  wire [1:0][4:0] refine_coarse_vy;
  wire            transform_start;
  wire [1:0]      transform_cur_slot;
  wire            transform_pred_slot;
  wire            transform_intra;
  wire [4:0]      transform_quantiser_scale_code;
  wire            dct_clock_enable;
  wire            quantizer_clock_enable;
  wire            inverse_quantizer_clock_enable;
  wire            idct_clock_enable;
  wire            reconstruct_clock_enable;
  wire            header_valid;
  wire            header_ready;
  wire [1:0]      header_mb_type;
  wire [5:0]      header_mb_x;
  wire [5:0]      header_mb_y;
  wire [4:0]      header_quantiser_scale_code;
  wire [7:0]      header_vector_f_x;
  wire [7:0]      header_vector_f_y;
  wire [7:0]      header_vector_b_x;
  wire [7:0]      header_vector_b_y;
  wire            output_clock_enable;
  wire            output_busy;

  // MODEL OUTPUTS
  logic            fill_done = 1'b0;
  logic            fill_busy = 1'b0;
  logic            coarse_done = 1'b0;
  logic            coarse_busy = 1'b0;
  logic [1:0][6:0] coarse_vx = '0;
  logic [1:0][4:0] coarse_vy = '0;
  logic            refine_done = 1'b0;
  logic            refine_busy = 1'b0;
  logic [1:0]      refine_mb_type = 2'd0;
  logic [7:0]      refine_vector_f_x = 8'd0;
  logic [7:0]      refine_vector_f_y = 8'd0;
  logic [7:0]      refine_vector_b_x = 8'd0;
  logic [7:0]      refine_vector_b_y = 8'd0;
  logic            transform_done = 1'b0;
  logic            transform_busy = 1'b0;
  logic            level_valid = 1'b0;
  wire             level_ready;
  logic [23:0]     level_data = 24'd0;
  logic [2:0]      level_block = 3'd0;
  logic            level_last = 1'b0;

  // GATED CLOCKS
  wire fill_clk;
  wire coarse_clk;
  wire refine_clk;
  wire transform_clk;
  wire output_clk;

  // Unit reset as the top builds it
  reset_sync u_unit_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n && !abandon),
    .test_mode (1'b0),
    .rst_out_n (unit_rst_n)
  );

  clock_gate u_gate_fill (.clk(clk), .enable(fill_clock_enable), .test_enable(1'b0), .gated_clk(fill_clk));
  clock_gate u_gate_coarse (.clk(clk), .enable(coarse_clock_enable), .test_enable(1'b0), .gated_clk(coarse_clk));
  clock_gate u_gate_refine (.clk(clk), .enable(refine_clock_enable), .test_enable(1'b0), .gated_clk(refine_clk));
  clock_gate u_gate_transform (.clk(clk), .enable(dct_clock_enable), .test_enable(1'b0), .gated_clk(transform_clk));
  clock_gate u_gate_output (.clk(clk), .enable(output_clock_enable), .test_enable(1'b0), .gated_clk(output_clk));

  // UNITS UNDER TEST
  command_decoder u_command_decoder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_data             (cmd_data),
    .picture_start        (picture_start),
    .picture_type         (picture_type),
    .width_mb             (width_mb),
    .height_mb            (height_mb),
    .intra_dc_precision   (intra_dc_precision),
    .q_scale_type         (q_scale_type),
    .picture_done         (picture_done),
    .core_flush           (core_flush),
    .picture_started      (picture_started),
    .qscale_valid         (qscale_valid),
    .qscale_ready         (qscale_ready),
    .quantiser_scale_code (quantiser_scale_code),
    .wqm_load_active      (wqm_load_active),
    .wqm_write_enable     (wqm_write_enable),
    .wqm_address          (wqm_address),
    .wqm_write_data       (wqm_write_data)
  );

  mb_sequencer u_mb_sequencer (
    .clk                            (clk),
    .rst_n                          (rst_n),
    .picture_start                  (picture_start),
    .picture_type                   (picture_type),
    .width_mb                       (width_mb),
    .height_mb                      (height_mb),
    .picture_done                   (picture_done),
    .core_flush                     (core_flush),
    .fs_running                     (fs_running),
    .picture_started                (picture_started),
    .abandon                        (abandon),
    .num_refs                       (num_refs),
    .emit_recon                     (emit_recon),
    .qscale_valid                   (qscale_valid),
    .qscale_ready                   (qscale_ready),
    .quantiser_scale_code           (quantiser_scale_code),
    .fill_start                     (fill_start),
    .fill_done                      (fill_done),
    .fill_busy                      (fill_busy),
    .fill_clock_enable              (fill_clock_enable),
    .fill_cur_enable                (fill_cur_enable),
    .fill_cur_mb_x                  (fill_cur_mb_x),
    .fill_cur_mb_y                  (fill_cur_mb_y),
    .fill_cur_slot                  (fill_cur_slot),
    .fill_dec_cur_slot              (fill_dec_cur_slot),
    .fill_dec_enable                (fill_dec_enable),
    .fill_dec_mb_x                  (fill_dec_mb_x),
    .fill_dec_mb_y                  (fill_dec_mb_y),
    .fill_dec_row_start             (fill_dec_row_start),
    .fill_win_enable                (fill_win_enable),
    .fill_win_mb_x                  (fill_win_mb_x),
    .fill_win_mb_y                  (fill_win_mb_y),
    .fill_win_row_start             (fill_win_row_start),
    .coarse_start                   (coarse_start),
    .coarse_done                    (coarse_done),
    .coarse_busy                    (coarse_busy),
    .coarse_clock_enable            (coarse_clock_enable),
    .coarse_mb_x                    (coarse_mb_x),
    .coarse_mb_y                    (coarse_mb_y),
    .coarse_dec_cur_slot            (coarse_dec_cur_slot),
    .coarse_vx                      (coarse_vx),
    .coarse_vy                      (coarse_vy),
    .refine_start                   (refine_start),
    .refine_done                    (refine_done),
    .refine_busy                    (refine_busy),
    .refine_clock_enable            (refine_clock_enable),
    .refine_mb_x                    (refine_mb_x),
    .refine_mb_y                    (refine_mb_y),
    .refine_cur_slot                (refine_cur_slot),
    .refine_pred_slot               (refine_pred_slot),
    .refine_coarse_vx               (refine_coarse_vx),
    .refine_coarse_vy               (refine_coarse_vy),
    .refine_mb_type                 (refine_mb_type),
    .refine_vector_f_x              (refine_vector_f_x),
    .refine_vector_f_y              (refine_vector_f_y),
    .refine_vector_b_x              (refine_vector_b_x),
    .refine_vector_b_y              (refine_vector_b_y),
    .transform_start                (transform_start),
    .transform_done                 (transform_done),
    .transform_cur_slot             (transform_cur_slot),
    .transform_pred_slot            (transform_pred_slot),
    .transform_intra                (transform_intra),
    .transform_quantiser_scale_code (transform_quantiser_scale_code),
    .dct_busy                       (transform_busy),
    .quantizer_busy                 (1'b0),
    .inverse_quantizer_busy         (1'b0),
    .idct_busy                      (1'b0),
    .reconstruct_busy               (1'b0),
    .dct_clock_enable               (dct_clock_enable),
    .quantizer_clock_enable         (quantizer_clock_enable),
    .inverse_quantizer_clock_enable (inverse_quantizer_clock_enable),
    .idct_clock_enable              (idct_clock_enable),
    .reconstruct_clock_enable       (reconstruct_clock_enable),
    .header_valid                   (header_valid),
    .header_ready                   (header_ready),
    .header_mb_type                 (header_mb_type),
    .header_mb_x                    (header_mb_x),
    .header_mb_y                    (header_mb_y),
    .header_quantiser_scale_code    (header_quantiser_scale_code),
    .header_vector_f_x              (header_vector_f_x),
    .header_vector_f_y              (header_vector_f_y),
    .header_vector_b_x              (header_vector_b_x),
    .header_vector_b_y              (header_vector_b_y),
    .output_busy                    (output_busy),
    .output_clock_enable            (output_clock_enable)
  );

  coefficient_output u_coefficient_output (
    .clk                         (output_clk),
    .rst_n                       (rst_n),
    .abandon                     (abandon),
    .busy                        (output_busy),
    .header_valid                (header_valid),
    .header_ready                (header_ready),
    .header_mb_type              (header_mb_type),
    .header_mb_x                 (header_mb_x),
    .header_mb_y                 (header_mb_y),
    .header_quantiser_scale_code (header_quantiser_scale_code),
    .header_vector_f_x           (header_vector_f_x),
    .header_vector_f_y           (header_vector_f_y),
    .header_vector_b_x           (header_vector_b_x),
    .header_vector_b_y           (header_vector_b_y),
    .level_valid                 (level_valid),
    .level_ready                 (level_ready),
    .level_data                  (level_data),
    .level_block                 (level_block),
    .level_last                  (level_last),
    .coef_valid                  (coef_valid),
    .coef_ready                  (coef_ready),
    .coef_data                   (coef_data),
    .coef_last                   (coef_last)
  );

  // ERRORS
  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $display("CONTROL FAIL");
      $finish;
    end
  endtask

  // PICTURE BOOK-KEEPING
  // Picture numbers count accepted PICTURE packets. The per-macroblock
  // arrays belong to the picture the sequencer works on.
  integer     accepted_pictures = 0;
  integer     picture_kind [MAX_PICTURES];
  integer     picture_width [MAX_PICTURES];
  integer     picture_height [MAX_PICTURES];
  logic [4:0] picture_qscale [MAX_PICTURES][MAX_MACROBLOCKS];
  logic       picture_abandoned [MAX_PICTURES];
  integer     received_macroblocks = 0;
  integer     transforms_left = 0;
  integer     current = -1;

  logic cur_filled [MAX_MACROBLOCKS];
  logic dec_filled [MAX_MACROBLOCKS];
  logic win_filled [MAX_MACROBLOCKS];
  logic coarse_finished [MAX_MACROBLOCKS];
  logic refine_finished [MAX_MACROBLOCKS];
  logic transform_finished [MAX_MACROBLOCKS];

  function automatic integer refs_of(input integer picture);
    refs_of = picture_kind[picture] == 3 ? 2 : picture_kind[picture] == 2 ? 1 : 0;
  endfunction

  function automatic [1:0] type_of(input integer picture, input integer index);
    if (picture_kind[picture] == 3) begin
      type_of = 2'(1 + (index + picture) % 3);
    end else if (picture_kind[picture] == 2) begin
      type_of = 2'd1;
    end else begin
      type_of = 2'd0;
    end
  endfunction

  function automatic [31:0] vectors_of(input integer picture, input integer index);
    vectors_of = {8'(index * 5 - 20 + picture), 8'(index - 7), 8'(30 - index * 3), 8'(picture * 2 - index)};
  endfunction

  function automatic [6:0] coarse_x_of(input integer index, input integer reference);
    coarse_x_of = 7'(2 * ((index * 3 + reference * 5) % 32) - 32);
  endfunction

  function automatic [4:0] coarse_y_of(input integer index, input integer reference);
    coarse_y_of = 5'(2 * ((index + reference * 2) % 13) - 12);
  endfunction

  function automatic [23:0] level_of(input integer picture, input integer index, input integer word);
    level_of = 24'(picture * 1000003 + index * 7919 + word * 131 + word * word);
  endfunction

  function automatic integer index_of(input logic [5:0] x, input logic [5:0] y);
    index_of = y * picture_width[current] + x;
  endfunction

  // COMMAND MONITOR
  logic [1:0]  expected_matrix;
  integer      matrix_words = 0;
  logic [31:0] expected_wqm [256];
  logic [31:0] wqm_contents [256];

  // PICTURE START MODEL
  // A picture starts in the first cycle with fs_running high after its first
  // macroblock reached stage F, and stops with picture_done. A flush drops a
  // picture only once it has started.
  integer cycle = 0;
  integer picture_cycle = 0;
  integer flush_cycle = 0;
  integer flush_target = 0;
  logic   current_finished = 1'b1;
  logic   first_loaded = 1'b0;
  logic   expected_started = 1'b0;
  logic   started_now;
  logic   drop;
  integer started_mismatches = 0;

  always @(posedge clk) begin
    started_now = expected_started && !picture_done;
    drop = core_flush && started_now;
    if (rst_n && picture_started !== started_now) begin
      if (started_mismatches == 0) begin
        fail($sformatf("picture_started is %b, expected %b for picture %0d", picture_started, started_now, current));
      end
      started_mismatches = started_mismatches + 1;
    end
    if (drop) begin
      picture_abandoned[current] = 1'b1;
    end

    if (cmd_valid && cmd_ready) begin
      if (matrix_words > 0) begin
        expected_wqm[{expected_matrix, 6'(64 - matrix_words)}] = cmd_data;
        matrix_words = matrix_words - 1;
      end else begin
        case (cmd_data[31:28])
          4'd1: begin
            if (transforms_left != 0 && !picture_abandoned[current]) begin
              fail($sformatf("PICTURE accepted while the transform stage holds picture %0d (%0d left)", current, transforms_left));
            end
            current = accepted_pictures;
            accepted_pictures = accepted_pictures + 1;
            picture_kind[current] = cmd_data[27:26];
            picture_width[current] = cmd_data[25:20];
            picture_height[current] = cmd_data[19:14];
            picture_abandoned[current] = 1'b0;
            picture_cycle = cycle;
            current_finished = 1'b0;
            received_macroblocks = 0;
            transforms_left = cmd_data[25:20] * cmd_data[19:14];
            for (int i = 0; i < MAX_MACROBLOCKS; i++) begin
              cur_filled[i] = 1'b0;
              dec_filled[i] = 1'b0;
              win_filled[i] = 1'b0;
              coarse_finished[i] = 1'b0;
              refine_finished[i] = 1'b0;
              transform_finished[i] = 1'b0;
            end
          end
          4'd2: begin
            if (transforms_left != 0 && !picture_abandoned[current]) begin
              fail("MATRIX accepted while the transform stage holds a picture");
            end
            expected_matrix = cmd_data[27:26];
            matrix_words = 64;
          end
          4'd3: begin
            if (current >= 0 && !picture_abandoned[current] && !drop
                && received_macroblocks < picture_width[current] * picture_height[current]) begin
              picture_qscale[current][received_macroblocks] = cmd_data[4:0];
              received_macroblocks = received_macroblocks + 1;
            end
          end
          default: begin
          end
        endcase
      end
    end

    // Every flush cuts the output of the pictures before the one it keeps
    if (core_flush) begin
      flush_cycle = cycle;
      flush_target = drop || current_finished ? current + 1 : current;
    end

    if (drop) begin
      expected_started = 1'b0;
      first_loaded = 1'b0;
      current_finished = 1'b1;
    end else if (picture_done) begin
      expected_started = 1'b0;
      first_loaded = 1'b0;
      current_finished = 1'b1;
    end else begin
      if (first_loaded && fs_running) expected_started = 1'b1;
      if (qscale_valid && qscale_ready) first_loaded = 1'b1;
    end
    cycle = cycle + 1;
  end

  // WQM MODEL
  always @(posedge clk) begin
    if (wqm_write_enable) begin
      if (!wqm_load_active) begin
        fail("WQM written without wqm_load_active");
      end
      if (transform_busy) begin
        fail("WQM written while the transform stage runs");
      end
      wqm_contents[wqm_address] = wqm_write_data;
    end
  end

  // MODEL STATE
  logic coarse_running = 1'b0;
  logic refine_running = 1'b0;
  logic transform_running = 1'b0;

  // GATE ENABLES AHEAD OF START
  logic fill_enable_before;
  logic coarse_enable_before;
  logic refine_enable_before;
  logic transform_enable_before;

  always @(posedge clk) begin
    if (fill_start && !fill_enable_before) fail("fill started without its gate open a cycle ahead");
    if (coarse_start && !coarse_enable_before) fail("coarse started without its gate open a cycle ahead");
    if (refine_start && !refine_enable_before) fail("refine started without its gate open a cycle ahead");
    if (transform_start && !transform_enable_before) fail("transform started without its gate open a cycle ahead");
    if (transform_start && !(quantizer_clock_enable && inverse_quantizer_clock_enable && idct_clock_enable && reconstruct_clock_enable)) begin
      fail("transform started with a transform gate closed");
    end
    fill_enable_before <= fill_clock_enable;
    coarse_enable_before <= coarse_clock_enable;
    refine_enable_before <= refine_clock_enable;
    transform_enable_before <= dct_clock_enable;
  end

  // GATES OPEN WHILE BUSY
  always @(posedge clk) begin
    if (fill_busy && !fill_clock_enable) fail("fill gate closed while busy");
    if (coarse_busy && !coarse_clock_enable) fail("coarse gate closed while busy");
    if (refine_busy && !refine_clock_enable) fail("refine gate closed while busy");
    if (transform_busy && !dct_clock_enable) fail("transform gate closed while busy");
    if (output_busy && !output_clock_enable) fail("output gate closed while busy");
    if ((coarse_running || refine_running || transform_running) && !fill_clock_enable) begin
      fail("window fill gate closed while a stage uses its arbiters");
    end
  end

  // NO SLOT DURING FS RESET
  // Starts follow their launch by two cycles, so a slot launched just before
  // the fall of fs_running still pulses them, and the flush then drops it.
  logic fs_running_before = 1'b0;
  logic fs_running_at_launch = 1'b0;

  always @(posedge clk) begin
    if ((fill_start || coarse_start || refine_start || transform_start) && !fs_running_at_launch) begin
      fail($sformatf("start pulse (fill %b coarse %b refine %b transform %b) from a slot launched with fs_running low",
                     fill_start, coarse_start, refine_start, transform_start));
    end
    fs_running_at_launch <= fs_running_before;
    fs_running_before <= fs_running;
  end

  // FILL MODEL
  integer fill_timer = 0;
  integer fill_tail = 0;
  logic   fill_running = 1'b0;
  logic [31:0] fill_parameters;

  wire [31:0] fill_now = {fill_cur_enable, fill_cur_mb_x, fill_cur_mb_y, fill_cur_slot, fill_dec_cur_slot,
                          fill_dec_enable, fill_dec_row_start, fill_win_enable, fill_win_row_start,
                          fill_win_mb_x, fill_win_mb_y};

  always @(posedge fill_clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      fill_running <= 1'b0;
      fill_done <= 1'b0;
      fill_busy <= 1'b0;
      fill_tail = 0;
    end else begin
      fill_done <= 1'b0;
      if (fill_start) begin
        if (fill_running) fail("fill started while running");
        fill_running <= 1'b1;
        fill_busy <= 1'b1;
        fill_timer = $urandom_range(2, 90);
        fill_parameters = fill_now;
        if (fill_cur_enable) begin
          if (fill_cur_slot != 2'(index_of(fill_cur_mb_x, fill_cur_mb_y))) fail("CUR slot is not the macroblock index mod 4");
          if (fill_dec_cur_slot != 1'(index_of(fill_cur_mb_x, fill_cur_mb_y))) fail("DEC current slot is not the index mod 2");
          if (index_of(fill_cur_mb_x, fill_cur_mb_y) >= 4 && !transform_finished[index_of(fill_cur_mb_x, fill_cur_mb_y) - 4]) begin
            fail("CUR slot refilled before its transform finished");
          end
          if (refs_of(current) > 0 && index_of(fill_cur_mb_x, fill_cur_mb_y) >= 2 && !coarse_finished[index_of(fill_cur_mb_x, fill_cur_mb_y) - 2]) begin
            fail("DEC current slot refilled before its coarse search finished");
          end
        end
        if (fill_dec_enable) begin
          if (fill_dec_row_start != (fill_dec_mb_x == 6'd0)) fail("dec_row_start wrong");
          if (coarse_running && !fill_dec_row_start && index_of(fill_dec_mb_x, fill_dec_mb_y) != index_of(coarse_mb_x, coarse_mb_y) + 1) begin
            fail("DEC strip fill is not for the macroblock after coarse");
          end
        end
        if (fill_win_enable) begin
          if (fill_win_row_start != (fill_win_mb_x == 6'd0)) fail("win_row_start wrong");
          if (refine_running && !fill_win_row_start && index_of(fill_win_mb_x, fill_win_mb_y) != index_of(refine_mb_x, refine_mb_y) + 1) begin
            fail("WIN strip fill is not for the macroblock after refine");
          end
        end
        if (refs_of(current) == 0 && (fill_dec_enable || fill_win_enable)) fail("window strips fetched for an I picture");
      end else if (fill_running) begin
        if (fill_now != fill_parameters) fail("fill parameters changed before done");
        if (fill_timer == 0) begin
          fill_running <= 1'b0;
          fill_done <= 1'b1;
          fill_tail = $urandom_range(0, 3);
          if (fill_parameters[31]) cur_filled[index_of(fill_parameters[30:25], fill_parameters[24:19])] = 1'b1;
          if (fill_parameters[15]) dec_filled[index_of(fill_parameters[30:25], fill_parameters[24:19])] = 1'b1;
          if (fill_parameters[13]) win_filled[index_of(fill_parameters[11:6], fill_parameters[5:0])] = 1'b1;
        end else begin
          fill_timer = fill_timer - 1;
        end
      end else if (fill_tail > 0) begin
        fill_tail = fill_tail - 1;
      end else begin
        fill_busy <= 1'b0;
      end
    end
  end

  // RING CONFLICTS
  // A row-start fill rewrites the whole ring, so it must never overlap the
  // search of the previous row.
  always @(posedge clk) begin
    if (fill_running && fill_parameters[15] && fill_parameters[14] && coarse_running && fill_parameters[24:19] != coarse_mb_y) begin
      fail("DEC row-start fill overlaps coarse of the previous row");
    end
    if (fill_running && fill_parameters[13] && fill_parameters[12] && refine_running && fill_parameters[5:0] != refine_mb_y) begin
      fail("WIN row-start fill overlaps refine of the previous row");
    end
  end

  // COARSE MODEL
  integer coarse_timer = 0;
  integer coarse_tail = 0;
  integer coarse_index = 0;

  always @(posedge coarse_clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      coarse_running <= 1'b0;
      coarse_done <= 1'b0;
      coarse_busy <= 1'b0;
    end else begin
      coarse_done <= 1'b0;
      if (coarse_start) begin
        coarse_index = index_of(coarse_mb_x, coarse_mb_y);
        if (coarse_running) fail("coarse started while running");
        if (!cur_filled[coarse_index] || !dec_filled[coarse_index]) fail("coarse started before its fill");
        if (coarse_dec_cur_slot != 1'(coarse_index)) fail("coarse DEC current slot wrong");
        if (num_refs != 2'(refs_of(current))) fail("num_refs wrong");
        coarse_running <= 1'b1;
        coarse_busy <= 1'b1;
        coarse_timer = $urandom_range(5, 120);
        coarse_vx <= 'x;
        coarse_vy <= 'x;
      end else if (coarse_running) begin
        if (index_of(coarse_mb_x, coarse_mb_y) != coarse_index) fail("coarse parameters changed before done");
        if (coarse_timer == 0) begin
          coarse_running <= 1'b0;
          coarse_done <= 1'b1;
          coarse_tail = $urandom_range(0, 3);
          coarse_finished[coarse_index] = 1'b1;
          coarse_vx <= {coarse_x_of(coarse_index, 1), coarse_x_of(coarse_index, 0)};
          coarse_vy <= {coarse_y_of(coarse_index, 1), coarse_y_of(coarse_index, 0)};
        end else begin
          coarse_timer = coarse_timer - 1;
        end
      end else if (coarse_tail > 0) begin
        coarse_tail = coarse_tail - 1;
      end else begin
        coarse_busy <= 1'b0;
      end
    end
  end

  // REFINE MODEL
  integer refine_timer = 0;
  integer refine_index = 0;

  always @(posedge refine_clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      refine_running <= 1'b0;
      refine_done <= 1'b0;
      refine_busy <= 1'b0;
    end else begin
      refine_done <= 1'b0;
      if (refine_start) begin
        refine_index = index_of(refine_mb_x, refine_mb_y);
        if (refine_running) fail("refine started while running");
        if (!coarse_finished[refine_index] || !win_filled[refine_index]) fail("refine started before its coarse search or WIN fill");
        if (refine_index >= 2 && !transform_finished[refine_index - 2]) fail("refine writes a PRED slot that transform still reads");
        if (refine_cur_slot != 2'(refine_index) || refine_pred_slot != 1'(refine_index)) fail("refine slots wrong");
        if (refine_coarse_vx[0] != coarse_x_of(refine_index, 0) || refine_coarse_vy[0] != coarse_y_of(refine_index, 0)) fail("coarse vector of reference 0 lost");
        if (refs_of(current) == 2 && (refine_coarse_vx[1] != coarse_x_of(refine_index, 1) || refine_coarse_vy[1] != coarse_y_of(refine_index, 1))) begin
          fail("coarse vector of reference 1 lost");
        end
        refine_running <= 1'b1;
        refine_busy <= 1'b1;
        refine_timer = $urandom_range(5, 120);
      end else if (refine_running) begin
        if (index_of(refine_mb_x, refine_mb_y) != refine_index) fail("refine parameters changed before done");
        if (refine_timer == 0) begin
          refine_running <= 1'b0;
          refine_done <= 1'b1;
          refine_busy <= 1'b0;
          refine_finished[refine_index] = 1'b1;
          refine_mb_type <= type_of(current, refine_index);
          {refine_vector_f_x, refine_vector_f_y, refine_vector_b_x, refine_vector_b_y} <= vectors_of(current, refine_index);
        end else begin
          refine_timer = refine_timer - 1;
        end
      end
    end
  end

  // TRANSFORM MODEL
  integer transform_index = 0;
  integer level_word = 0;
  integer transform_tail = 0;
  logic   levels_sent = 1'b0;

  always @(posedge transform_clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      transform_running <= 1'b0;
      transform_done <= 1'b0;
      transform_busy <= 1'b0;
      level_valid <= 1'b0;
    end else begin
      transform_done <= 1'b0;
      if (transform_start) begin
        transform_index = u_mb_sequencer.t_y * picture_width[current] + u_mb_sequencer.t_x;
        if (transform_running) fail("transform started while running");
        if (refs_of(current) > 0 ? !refine_finished[transform_index] : !cur_filled[transform_index]) fail("transform started too early");
        if (transform_cur_slot != 2'(transform_index) || transform_pred_slot != 1'(transform_index)) fail("transform slots wrong");
        if (transform_intra != (type_of(current, transform_index) == 2'd0)) fail("transform intra flag wrong");
        if (transform_quantiser_scale_code != picture_qscale[current][transform_index]) fail("transform quantiser_scale_code wrong");
        if (emit_recon != (picture_kind[current] != 3)) fail("emit_recon wrong");
        transform_running <= 1'b1;
        transform_busy <= 1'b1;
        levels_sent <= 1'b0;
        level_word = 0;
        transform_tail = $urandom_range(0, 4);
      end else if (transform_running) begin
        if (level_valid && level_ready) begin
          level_word = level_word + 1;
          if (level_last) levels_sent <= 1'b1;
        end
        if (levels_sent || (level_valid && level_ready && level_last)) begin
          level_valid <= 1'b0;
          if (transform_tail == 0) begin
            transform_running <= 1'b0;
            transform_done <= 1'b1;
            transform_finished[transform_index] = 1'b1;
            transforms_left = transforms_left - 1;
          end else begin
            transform_tail = transform_tail - 1;
          end
        end else if (!level_valid || level_ready) begin
          level_valid <= $urandom_range(0, 7) != 0;
          level_data <= level_of(current, transform_index, level_word);
          level_block <= 3'(level_word / 32);
          level_last <= level_word == 255;
        end
      end else begin
        transform_busy <= 1'b0;
      end
    end
  end

  // OUTPUT CHECKER
  integer     out_picture = 0;
  integer     out_index = 0;
  integer     out_word = 0;
  integer     total_words = 0;
  logic       held_valid = 1'b0;
  logic [31:0] held_data;
  logic       leftover = 1'b0;
  logic       abort_due = 1'b0;
  integer     aborts = 0;
  logic       flush_before = 1'b0;

  function automatic [32:0] expected_word(input integer picture, input integer index, input integer word);
    logic [1:0]  kind;
    logic [31:0] vectors;
    integer      vector_words;
    integer      level_position;
    kind = type_of(picture, index);
    vectors = vectors_of(picture, index);
    vector_words = kind == 2'd3 ? 2 : kind == 2'd0 ? 0 : 1;
    if (word == 0) begin
      expected_word = {1'b0, 2'd0, kind, 6'(index % picture_width[picture]), 6'(index / picture_width[picture]),
                       picture_qscale[picture][index], 11'd0};
    end else if (word <= vector_words) begin
      if (kind == 2'd2 || word == 2) begin
        expected_word = {1'b0, 2'd1, 1'b1, 13'd0, vectors[15:0]};
      end else begin
        expected_word = {1'b0, 2'd1, 1'b0, 13'd0, vectors[31:16]};
      end
    end else begin
      level_position = word - 1 - vector_words;
      expected_word = {level_position == 255, 2'd2, 3'(level_position / 32), 3'd0, level_of(picture, index, level_position)};
    end
  endfunction

  function automatic integer packet_words(input integer picture, input integer index);
    logic [1:0] kind;
    kind = type_of(picture, index);
    packet_words = 257 + (kind == 2'd3 ? 2 : kind == 2'd0 ? 0 : 1);
  endfunction

  task automatic cut_output();
    if (out_picture < flush_target) begin
      out_picture = flush_target;
      out_index = 0;
      out_word = 0;
    end
  endtask

  task automatic next_output_picture();
    out_picture = out_picture + 1;
    out_index = 0;
    out_word = 0;
    while (out_picture < accepted_pictures && picture_abandoned[out_picture] && picture_width[out_picture] * picture_height[out_picture] == 0) begin
      out_picture = out_picture + 1;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && abandon !== flush_before) fail("abandon does not follow core_flush by one cycle");
    flush_before <= core_flush;
    if (held_valid && !coef_valid) fail("coef_valid fell without a transfer");
    if (held_valid && coef_data != held_data) fail("coef_data changed while waiting");
    if (abort_due && !output_clock_enable) fail("output gate closed with an abort word due");
    if (coef_valid && coef_ready && abort_due && !leftover) begin
      if ({coef_last, coef_data} != {1'b1, 2'd3, 30'd0}) begin
        fail($sformatf("got %0d %h where the abort word was due", coef_last, coef_data));
      end
      abort_due = 1'b0;
      aborts = aborts + 1;
      total_words = total_words + 1;
    end else if (coef_valid && coef_ready) begin
      if (out_picture >= accepted_pictures) begin
        fail("output word with no picture");
      end else if ({coef_last, coef_data} != expected_word(out_picture, out_index, out_word)) begin
        fail($sformatf("picture %0d macroblock %0d word %0d: got %0d %h expected %h", out_picture, out_index, out_word,
                       coef_last, coef_data, expected_word(out_picture, out_index, out_word)));
      end
      total_words = total_words + 1;
      out_word = out_word + 1;
      if (leftover) begin
        leftover = 1'b0;
        cut_output();
      end else if (out_word == packet_words(out_picture, out_index)) begin
        out_word = 0;
        out_index = out_index + 1;
        if (out_index == picture_width[out_picture] * picture_height[out_picture]) begin
          next_output_picture();
        end
      end
    end
    // A packet whose header was taken or waits on the port, and whose last
    // word was not, is closed by one abort word after the waiting word.
    if (abandon) begin
      $display("abandon: output at picture %0d macroblock %0d word %0d, word waiting %0d", out_picture, out_index, out_word,
               coef_valid && !coef_ready);
      if (coef_valid && !coef_ready) begin
        leftover = 1'b1;
        abort_due = !coef_last;
      end else begin
        abort_due = out_word != 0;
        cut_output();
      end
    end
    held_valid <= coef_valid && !coef_ready;
    held_data <= coef_data;
  end

  // FS RESET
  // fs_running falls one cycle ahead of core_flush, as the synchronizer and
  // edge register of fs_interface give them, and stays low for at least the
  // 8 fs_clk cycles of the shortest reset.
  integer fs_low_left = 0;

  always @(negedge clk) begin
    if (fs_low_left > 0) begin
      fs_low_left = fs_low_left - 1;
      if (fs_low_left == 0) fs_running = 1'b1;
    end
  end

  task automatic fs_reset();
    while (!fs_running) @(negedge clk);
    fs_running = 1'b0;
    fs_low_left = $urandom_range(10, 60);
    @(negedge clk);
    core_flush = 1'b1;
    @(negedge clk);
    core_flush = 1'b0;
  endtask

  // COMMAND DRIVER
  integer gap_max = 3;

  task automatic send(input logic [31:0] word);
    integer gap;
    gap = $urandom_range(0, gap_max);
    if (gap > 0) begin
      cmd_valid = 1'b0;
      repeat (gap) @(negedge clk);
    end
    cmd_valid = 1'b1;
    cmd_data = word;
    @(posedge clk);
    while (!cmd_ready) @(posedge clk);
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic send_picture(input integer kind, input integer width, input integer height);
    send({4'd1, 2'(kind), 6'(width), 6'(height), 2'd1, 1'b1, 11'd0});
    for (int i = 0; i < width * height; i++) begin
      if ($urandom_range(0, 9) == 0) send({4'd9, 28'h5a5a5a5});
      send({4'd3, 23'd0, 5'($urandom_range(1, 31))});
    end
  endtask

  // The packet of macroblock i waits for the last word of macroblock i - lag,
  // as a rate control that sets each code from the bits already sent
  task automatic send_picture_lagged(input integer kind, input integer width, input integer height, input integer lag);
    integer number;
    integer guard;
    send({4'd1, 2'(kind), 6'(width), 6'(height), 2'd1, 1'b1, 11'd0});
    number = accepted_pictures - 1;
    for (int i = 0; i < width * height; i++) begin
      guard = 0;
      while (i >= lag && (out_picture < number || (out_picture == number && out_index <= i - lag)) && guard < 50000) begin
        @(negedge clk);
        guard = guard + 1;
      end
      if (guard == 50000) begin
        fail($sformatf("picture %0d macroblock %0d never left ahead of the MACROBLOCK packet of macroblock %0d", number, i - lag, i));
        // Drop the stuck picture so that the later cases still run
        fs_reset();
        break;
      end
      send({4'd3, 23'd0, 5'($urandom_range(1, 31))});
    end
  endtask

  // The PICTURE packet of a 2x2 picture is taken offset cycles after the flush
  // (ahead of it when negative), and its MACROBLOCK packets follow at once.
  task automatic picture_near_flush(input integer offset, input integer kind);
    fork
      begin
        repeat (offset > 0 ? offset : 0) @(negedge clk);
        cmd_valid = 1'b1;
        cmd_data = {4'd1, 2'(kind), 6'd2, 6'd2, 2'd1, 1'b1, 11'd0};
        @(posedge clk);
        while (!cmd_ready) @(posedge clk);
        @(negedge clk);
        cmd_valid = 1'b0;
        for (int i = 0; i < 4; i++) begin
          send({4'd3, 23'd0, 5'($urandom_range(1, 31))});
        end
      end
      begin
        repeat (offset < 0 ? -offset : 0) @(negedge clk);
        fs_reset();
      end
    join
    if (picture_cycle - flush_cycle != offset) begin
      fail($sformatf("PICTURE taken %0d cycles after the flush, planned %0d", picture_cycle - flush_cycle, offset));
    end
  endtask

  task automatic send_matrix(input integer matrix);
    send({4'd2, 2'(matrix), 26'd0});
    for (int n = 0; n < 64; n++) begin
      send({24'($urandom), 8'($urandom_range(1, 255))});
    end
  endtask

  task automatic wait_drained();
    integer guard;
    guard = 0;
    while ((out_picture < accepted_pictures || coef_valid || abort_due) && guard < 200000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    if (guard == 200000) fail("output did not drain");
    @(negedge clk);
  endtask

  task automatic check_wqm();
    repeat (4) @(posedge clk);
    for (int a = 0; a < 256; a++) begin
      if (expected_wqm[a] !== 32'bx && wqm_contents[a] !== expected_wqm[a]) begin
        fail($sformatf("WQM word %0d holds %h, expected %h", a, wqm_contents[a], expected_wqm[a]));
      end
    end
    @(negedge clk);
  endtask

  // BACK-PRESSURE
  // Mode 3 holds a header, or a last word, on the port once it appears. Mode 4
  // stops the port from the cycle in which the packer takes a last level.
  integer ready_mode = 0;
  logic   stop_at_last = 1'b0;
  logic   last_level_seen = 1'b0;
  wire    stop_word = coef_valid && (stop_at_last ? coef_last : coef_data[31:30] == 2'd0);

  always @(negedge clk) begin
    case (ready_mode)
      0: coef_ready = 1'b1;
      1: coef_ready = $urandom_range(0, 3) != 0;
      3: coef_ready = !stop_word;
      4: begin
        if (level_valid && level_ready && level_last) last_level_seen = 1'b1;
        coef_ready = !last_level_seen;
      end
      default: coef_ready = 1'b0;
    endcase
  end

  // WATCHDOG
  initial begin
    #20_000_000;
    $display("ERROR watchdog: output at picture %0d of %0d, command port valid %b ready %b", out_picture, accepted_pictures,
             cmd_valid, cmd_ready);
    $display("CONTROL FAIL");
    $finish;
  end

  // SEQUENCE
  integer seed = 1;
  integer kept_near_flush = 0;
  integer abandoned_near_flush = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    for (int a = 0; a < 256; a++) begin
      expected_wqm[a] = 32'bx;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    fs_running = 1'b1;

    // Matrix and pictures back to back
    send_matrix(1);
    check_wqm();
    ready_mode = 1;
    send_picture(1, 3, 2);
    send_picture(2, 4, 3);
    send({4'd0, 28'd0});
    send_picture(3, 3, 3);
    send_matrix(2);
    check_wqm();
    send_picture(3, 1, 3);
    send_picture(1, 2, 2);
    send_picture(2, 2, 1);
    wait_drained();
    if (errors == 0) $display("pictures back to back: done");

    // Flush in mid-picture, stray MACROBLOCK packets, then a new picture
    fork
      send_picture(3, 5, 3);
      begin
        repeat ($urandom_range(1500, 2500)) @(negedge clk);
        ready_mode = 2;
        repeat (40) @(negedge clk);
        fs_reset();
        repeat (10) @(negedge clk);
        ready_mode = 1;
      end
    join
    send({4'd3, 28'd7});
    send_picture(2, 3, 2);
    wait_drained();
    if (errors == 0) $display("flush in mid-picture: done");

    // Flush with the next PICTURE waiting at the port, which is then taken
    // during the fs reset and starts after it
    send_picture(3, 3, 2);
    fork
      send_picture(2, 2, 2);
      begin
        repeat (200) @(negedge clk);
        if (!cmd_valid || cmd_ready || cmd_data[31:28] != 4'd1) fail("next PICTURE is not held at the port");
        fs_reset();
      end
    join
    wait_drained();
    if (errors == 0) $display("flush with a PICTURE waiting: done");

    // Flush with a header waiting, which needs an abort word, then with a
    // last word waiting, which closes the packet itself. The port stays
    // stalled until the next picture's first header has reached the packer.
    for (int stop = 0; stop < 2; stop++) begin
      stop_at_last = 1'(stop);
      ready_mode = 3;
      fork
        send_picture(2, 3, 2);
        begin
          while (!stop_word) @(negedge clk);
          repeat ($urandom_range(1, 30)) @(negedge clk);
          ready_mode = 2;
          fs_reset();
        end
      join
      send_picture(1, 2, 1);
      while (!(header_valid && header_ready)) @(negedge clk);
      repeat (20) @(negedge clk);
      ready_mode = 1;
      wait_drained();
    end
    if (errors == 0) $display("flush with a header or a last word waiting: done");

    // Output held across the end of a picture and into idle
    ready_mode = 2;
    send_picture(3, 2, 2);
    repeat (6000) @(negedge clk);
    if (!coef_valid) fail("no word waiting under back-pressure");
    if (!output_clock_enable) fail("output gate closed with a word waiting");
    ready_mode = 0;
    wait_drained();
    if (errors == 0) $display("back-pressure into idle: done");

    // MACROBLOCK packets paced by the output
    ready_mode = 1;
    send_picture_lagged(3, 3, 2, 1);
    send_picture_lagged(1, 4, 2, 2);
    send_picture_lagged(2, 2, 3, 3);
    wait_drained();
    if (errors == 0) $display("MACROBLOCK packets behind the output: done");

    // PICTURE taken from eight cycles before the flush to three after it, first
    // in rising order with back-to-back MACROBLOCK packets, so that a kept
    // picture follows an abandoned one, then falling with gaps
    for (int pass = 0; pass < 2; pass++) begin
      gap_max = 2 * pass;
      for (int step = 0; step < 12; step++) begin
        int offset;
        offset = pass == 0 ? step - 8 : 3 - step;
        while (!fs_running || !current_finished) @(negedge clk);
        repeat (4) @(negedge clk);
        picture_near_flush(offset, 1 + (offset + 8) % 3);
        wait_drained();
        if (picture_abandoned[accepted_pictures - 1]) begin
          abandoned_near_flush = abandoned_near_flush + 1;
          $display("PICTURE %0d cycles after the flush: abandoned", offset);
        end else begin
          kept_near_flush = kept_near_flush + 1;
          $display("PICTURE %0d cycles after the flush: kept", offset);
        end
      end
    end
    gap_max = 3;
    if (kept_near_flush == 0 || abandoned_near_flush == 0) begin
      fail($sformatf("around the flush %0d pictures were processed and %0d abandoned, both are needed", kept_near_flush, abandoned_near_flush));
    end
    if (errors == 0) $display("PICTURE around an fs reset: done");

    // Flush between pictures with the last words of the earlier one still at
    // the port. They are cut, and the next picture, not yet started, is kept.
    for (int round = 0; round < 3; round++) begin
      last_level_seen = 1'b0;
      ready_mode = 4;
      send_picture(1 + round, 1, 1);
      while (!current_finished) @(negedge clk);
      if (!coef_valid) fail("no word of the finished picture waits at the port");
      picture_near_flush(-2, 3 - round);
      if (picture_abandoned[accepted_pictures - 1]) fail("picture after a finished one abandoned by the flush");
      repeat (10) @(negedge clk);
      ready_mode = 1;
      wait_drained();
    end
    if (errors == 0) $display("flush with a finished picture at the port: done");

    // Idle
    repeat (20) @(posedge clk);
    if (fill_clock_enable || coarse_clock_enable || refine_clock_enable || dct_clock_enable || quantizer_clock_enable
        || inverse_quantizer_clock_enable || idct_clock_enable || reconstruct_clock_enable || output_clock_enable) begin
      fail("a clock gate is open in idle");
    end
    if (coef_valid) fail("coef_valid high in idle");
    if (abort_due) fail("abort word missing");
    if (total_words == 0) fail("no output words");

    $display("output words %0d, pictures %0d, abort words %0d", total_words, accepted_pictures, aborts);
    if (errors == 0) begin
      $display("CONTROL PASS");
    end else begin
      $display("CONTROL FAIL");
    end
    $finish;
  end

endmodule
