// Motion-estimation and transform partition of the MPEG-2 4:2:2 encoder.
module me_transform (
  // EAST
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [31:0] coef_data,
  output logic        coef_last,

  // WEST
  input  logic        fs_clk,
  input  logic        fs_rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [31:0] req_data,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [63:0] fill_data,
  output logic        recon_valid,
  input  logic        recon_ready,
  output logic [63:0] recon_data,
  output logic        recon_first,

  // SOUTH
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // RESETS
  logic core_rst_sync_n;
  logic unit_rst_n;
  logic unit_reset_request_n;
  logic abandon;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // The stage units are also reset when the sequencer abandons a picture
  // after an fs reset, because they have no abort of their own. The sequencer
  // flop is kept out of the reset tree in test mode.
  assign unit_reset_request_n = core_rst_n && (test_mode || !abandon);

  reset_sync u_unit_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (unit_reset_request_n),
    .test_mode (test_mode),
    .rst_out_n (unit_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // PICTURE PARAMETERS
  logic            picture_start;
  logic            picture_done;
  logic [1:0]      picture_type;
  logic [5:0]      width_mb;
  logic [5:0]      height_mb;
  logic [1:0]      intra_dc_precision;
  logic            q_scale_type;
  logic [1:0]      num_refs;
  logic            emit_recon;
  logic            core_flush;
  logic            fs_running;
  logic            picture_started;
  logic            qscale_valid;
  logic            qscale_ready;
  logic [4:0]      quantiser_scale_code;

  // STAGE CONTROL
  logic            fill_start;
  logic            fill_done;
  logic            fill_busy;
  logic            fill_cur_enable;
  logic [5:0]      fill_cur_mb_x;
  logic [5:0]      fill_cur_mb_y;
  logic [1:0]      fill_cur_slot;
  logic            fill_dec_cur_slot;
  logic            fill_dec_enable;
  logic [5:0]      fill_dec_mb_x;
  logic [5:0]      fill_dec_mb_y;
  logic            fill_dec_row_start;
  logic            fill_win_enable;
  logic [5:0]      fill_win_mb_x;
  logic [5:0]      fill_win_mb_y;
  logic            fill_win_row_start;
  logic            coarse_start;
  logic            coarse_done;
  logic            coarse_busy;
  logic [5:0]      coarse_mb_x;
  logic [5:0]      coarse_mb_y;
  logic            coarse_dec_cur_slot;
  logic [1:0][6:0] coarse_vx;
  logic [1:0][4:0] coarse_vy;
  logic            refine_start;
  logic            refine_done;
  logic            refine_busy;
  logic [5:0]      refine_mb_x;
  logic [5:0]      refine_mb_y;
  logic [1:0]      refine_cur_slot;
  logic            refine_pred_slot;
  logic [1:0][6:0] refine_coarse_vx;
  logic [1:0][4:0] refine_coarse_vy;
  logic [1:0]      refine_mb_type;
  logic [7:0]      refine_vector_f_x;
  logic [7:0]      refine_vector_f_y;
  logic [7:0]      refine_vector_b_x;
  logic [7:0]      refine_vector_b_y;
  logic            transform_start;
  logic            transform_done;
  logic [1:0]      transform_cur_slot;
  logic            transform_pred_slot;
  logic            transform_intra;
  logic            transform_first;
  logic [4:0]      transform_quantiser_scale_code;
  logic            dct_busy;
  logic            quantizer_busy;
  logic            inverse_quantizer_busy;
  logic            idct_busy;
  logic            reconstruct_busy;
  logic            output_busy;

  // HEADER
  logic            header_valid;
  logic            header_ready;
  logic [1:0]      header_mb_type;
  logic [5:0]      header_mb_x;
  logic [5:0]      header_mb_y;
  logic [4:0]      header_quantiser_scale_code;
  logic [7:0]      header_vector_f_x;
  logic [7:0]      header_vector_f_y;
  logic [7:0]      header_vector_b_x;
  logic [7:0]      header_vector_b_y;

  // GATED CLOCKS
  logic            fill_clock_enable;
  logic            coarse_clock_enable;
  logic            refine_clock_enable;
  logic            dct_clock_enable;
  logic            quantizer_clock_enable;
  logic            inverse_quantizer_clock_enable;
  logic            idct_clock_enable;
  logic            reconstruct_clock_enable;
  logic            output_clock_enable;
  logic            window_fill_clk;
  logic            coarse_array_clk;
  logic            refine_clk;
  logic            dct_clk;
  logic            quantizer_clk;
  logic            inverse_quantizer_clk;
  logic            idct_clk;
  logic            reconstruct_clk;
  logic            coefficient_output_clk;

  // FRAME-STORE STREAMS
  logic            core_req_valid;
  logic            core_req_ready;
  logic [31:0]     core_req_data;
  logic            core_fill_valid;
  logic            core_fill_ready;
  logic [63:0]     core_fill_data;
  logic            core_recon_valid;
  logic            core_recon_ready;
  logic [63:0]     core_recon_data;
  logic            core_recon_first;
  logic            chroma_req_valid;
  logic            chroma_req_ready;
  logic [31:0]     chroma_req_data;
  logic            chroma_valid;
  logic            chroma_ready;
  logic [63:0]     chroma_data;

  // WIN0 AND WIN1
  logic            refine_win0_request;
  logic [8:0]      refine_win0_address;
  logic            win0_grant;
  logic            refine_win1_request;
  logic [8:0]      refine_win1_address;
  logic            win1_grant;
  logic            win0_enable;
  logic            win0_write;
  logic [8:0]      win0_address;
  logic [63:0]     win0_read_data;
  logic            win1_enable;
  logic            win1_write;
  logic [8:0]      win1_address;
  logic [63:0]     win1_read_data;
  logic [63:0]     win_write_data;

  // DEC
  logic            coarse_dec_a_enable;
  logic [8:0]      coarse_dec_a_address;
  logic            dec_a_grant;
  logic            dec_a_enable;
  logic            dec_a_write;
  logic [8:0]      dec_a_address;
  logic [31:0]     dec_a_write_data;
  logic [31:0]     dec_a_read_data;
  logic            dec_b_enable;
  logic [8:0]      dec_b_address;
  logic [31:0]     dec_b_read_data;

  // CUR
  logic            transform_cur_a_enable;
  logic [8:0]      transform_cur_a_address;
  logic            cur_a_grant;
  logic            cur_a_enable;
  logic            cur_a_write;
  logic [8:0]      cur_a_address;
  logic [31:0]     cur_a_write_data;
  logic [31:0]     cur_a_read_data;
  logic            cur_b_enable;
  logic [8:0]      cur_b_address;
  logic [31:0]     cur_b_read_data;

  // PRED
  logic            pred_a_enable;
  logic            pred_a_write;
  logic [7:0]      pred_a_address;
  logic [31:0]     pred_a_write_data;
  logic [31:0]     pred_a_read_data;
  logic            dct_pred_b_enable;
  logic [7:0]      dct_pred_b_address;
  logic            dct_pred_b_grant;
  logic            reconstruct_pred_b_enable;
  logic [7:0]      reconstruct_pred_b_address;
  logic            pred_b_enable;
  logic [7:0]      pred_b_address;
  logic [31:0]     pred_b_read_data;

  // TRA AND TRB
  logic            tra_a_enable;
  logic            tra_a_write;
  logic [7:0]      tra_a_address;
  logic [15:0]     tra_a_write_data;
  logic [15:0]     tra_a_read_data;
  logic            tra_b_enable;
  logic [7:0]      tra_b_address;
  logic [15:0]     tra_b_read_data;
  logic            trb_a_enable;
  logic            trb_a_write;
  logic [7:0]      trb_a_address;
  logic [15:0]     trb_a_write_data;
  logic [15:0]     trb_a_read_data;
  logic            trb_b_enable;
  logic [7:0]      trb_b_address;
  logic [15:0]     trb_b_read_data;

  // WQM
  logic            wqm_load_active;
  logic            load_wqm_write_enable;
  logic [7:0]      load_wqm_address;
  logic [31:0]     load_wqm_write_data;
  logic            quantizer_wqm_enable;
  logic [7:0]      quantizer_wqm_address;
  logic            wqm_enable;
  logic [7:0]      wqm_address;
  logic [31:0]     wqm_read_data;

  // TRANSFORM CHAIN
  logic            dct_coefficient_valid;
  logic            dct_coefficient_ready;
  logic [11:0]     dct_coefficient;
  logic            level_valid;
  logic            level_ready;
  logic [23:0]     level_data;
  logic [2:0]      level_block;
  logic            level_last;
  logic            inverse_valid;
  logic            inverse_ready;
  logic [11:0]     inverse_level;
  logic [7:0]      inverse_weight;
  logic            idct_coefficient_valid;
  logic            idct_coefficient_ready;
  logic [11:0]     idct_coefficient;
  logic            row_valid;
  logic            row_ready;
  logic [71:0]     row_data;

  // CONTROL
  command_decoder u_command_decoder (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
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
    .wqm_write_enable     (load_wqm_write_enable),
    .wqm_address          (load_wqm_address),
    .wqm_write_data       (load_wqm_write_data)
  );

  mb_sequencer u_mb_sequencer (
    .clk                            (core_clk),
    .rst_n                          (core_rst_sync_n),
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
    .transform_first                (transform_first),
    .transform_quantiser_scale_code (transform_quantiser_scale_code),
    .dct_busy                       (dct_busy),
    .quantizer_busy                 (quantizer_busy),
    .inverse_quantizer_busy         (inverse_quantizer_busy),
    .idct_busy                      (idct_busy),
    .reconstruct_busy               (reconstruct_busy),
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

  // CLOCK GATES
  clock_gate u_gate_window_fill (
    .clk         (core_clk),
    .enable      (fill_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (window_fill_clk)
  );

  clock_gate u_gate_coarse_array (
    .clk         (core_clk),
    .enable      (coarse_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (coarse_array_clk)
  );

  clock_gate u_gate_refine (
    .clk         (core_clk),
    .enable      (refine_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (refine_clk)
  );

  clock_gate u_gate_dct (
    .clk         (core_clk),
    .enable      (dct_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (dct_clk)
  );

  clock_gate u_gate_quantizer (
    .clk         (core_clk),
    .enable      (quantizer_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (quantizer_clk)
  );

  clock_gate u_gate_inverse_quantizer (
    .clk         (core_clk),
    .enable      (inverse_quantizer_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (inverse_quantizer_clk)
  );

  clock_gate u_gate_idct (
    .clk         (core_clk),
    .enable      (idct_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (idct_clk)
  );

  clock_gate u_gate_reconstruct (
    .clk         (core_clk),
    .enable      (reconstruct_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (reconstruct_clk)
  );

  clock_gate u_gate_coefficient_output (
    .clk         (core_clk),
    .enable      (output_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (coefficient_output_clk)
  );

  // FRAME-STORE INTERFACE
  fs_interface u_fs_interface (
    .fs_clk           (fs_clk),
    .fs_rst_n         (fs_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .recon_valid      (recon_valid),
    .recon_ready      (recon_ready),
    .recon_data       (recon_data),
    .recon_first      (recon_first),
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .core_flush       (core_flush),
    .fs_running       (fs_running),
    .core_req_valid   (core_req_valid),
    .core_req_ready   (core_req_ready),
    .core_req_data    (core_req_data),
    .core_fill_valid  (core_fill_valid),
    .core_fill_ready  (core_fill_ready),
    .core_fill_data   (core_fill_data),
    .core_recon_valid (core_recon_valid),
    .core_recon_ready (core_recon_ready),
    .core_recon_data  (core_recon_data),
    .core_recon_first (core_recon_first)
  );

  // WINDOW FILL
  window_fill u_window_fill (
    .clk                     (window_fill_clk),
    .rst_n                   (unit_rst_n),
    .flush                   (core_flush),
    .start                   (fill_start),
    .done                    (fill_done),
    .busy                    (fill_busy),
    .width_mb                (width_mb),
    .height_mb               (height_mb),
    .num_refs                (num_refs),
    .fill_cur_enable         (fill_cur_enable),
    .cur_mb_x                (fill_cur_mb_x),
    .cur_mb_y                (fill_cur_mb_y),
    .cur_slot                (fill_cur_slot),
    .dec_cur_slot            (fill_dec_cur_slot),
    .dec_enable              (fill_dec_enable),
    .dec_mb_x                (fill_dec_mb_x),
    .dec_mb_y                (fill_dec_mb_y),
    .dec_row_start           (fill_dec_row_start),
    .win_enable              (fill_win_enable),
    .win_mb_x                (fill_win_mb_x),
    .win_mb_y                (fill_win_mb_y),
    .win_row_start           (fill_win_row_start),
    .core_req_valid          (core_req_valid),
    .core_req_ready          (core_req_ready),
    .core_req_data           (core_req_data),
    .core_fill_valid         (core_fill_valid),
    .core_fill_ready         (core_fill_ready),
    .core_fill_data          (core_fill_data),
    .chroma_req_valid        (chroma_req_valid),
    .chroma_req_ready        (chroma_req_ready),
    .chroma_req_data         (chroma_req_data),
    .chroma_valid            (chroma_valid),
    .chroma_ready            (chroma_ready),
    .chroma_data             (chroma_data),
    .refine_win0_request     (refine_win0_request),
    .refine_win0_address     (refine_win0_address),
    .win0_grant              (win0_grant),
    .refine_win1_request     (refine_win1_request),
    .refine_win1_address     (refine_win1_address),
    .win1_grant              (win1_grant),
    .win0_enable             (win0_enable),
    .win0_write              (win0_write),
    .win0_address            (win0_address),
    .win1_enable             (win1_enable),
    .win1_write              (win1_write),
    .win1_address            (win1_address),
    .win_write_data          (win_write_data),
    .coarse_dec_a_enable     (coarse_dec_a_enable),
    .coarse_dec_a_address    (coarse_dec_a_address),
    .dec_a_grant             (dec_a_grant),
    .dec_a_enable            (dec_a_enable),
    .dec_a_write             (dec_a_write),
    .dec_a_address           (dec_a_address),
    .dec_a_write_data        (dec_a_write_data),
    .transform_cur_a_enable  (transform_cur_a_enable),
    .transform_cur_a_address (transform_cur_a_address),
    .cur_a_grant             (cur_a_grant),
    .cur_a_enable            (cur_a_enable),
    .cur_a_write             (cur_a_write),
    .cur_a_address           (cur_a_address),
    .cur_a_write_data        (cur_a_write_data)
  );

  // COARSE SEARCH
  coarse_array u_coarse_array (
    .clk             (coarse_array_clk),
    .free_clk        (core_clk),
    .unit_enable     (coarse_clock_enable),
    .rst_n           (unit_rst_n),
    .scan_en         (scan_en),
    .start           (coarse_start),
    .done            (coarse_done),
    .busy            (coarse_busy),
    .width_mb        (width_mb),
    .height_mb       (height_mb),
    .mb_x            (coarse_mb_x),
    .mb_y            (coarse_mb_y),
    .num_refs        (num_refs),
    .dec_cur_slot    (coarse_dec_cur_slot),
    .dec_a_enable    (coarse_dec_a_enable),
    .dec_a_address   (coarse_dec_a_address),
    .dec_a_grant     (dec_a_grant),
    .dec_a_read_data (dec_a_read_data),
    .dec_b_enable    (dec_b_enable),
    .dec_b_address   (dec_b_address),
    .dec_b_read_data (dec_b_read_data),
    .coarse_vx       (coarse_vx),
    .coarse_vy       (coarse_vy)
  );

  // REFINE
  refine u_refine (
    .clk               (refine_clk),
    .rst_n             (unit_rst_n),
    .start             (refine_start),
    .done              (refine_done),
    .busy              (refine_busy),
    .mb_x              (refine_mb_x),
    .mb_y              (refine_mb_y),
    .width_mb          (width_mb),
    .height_mb         (height_mb),
    .num_refs          (num_refs),
    .cur_slot          (refine_cur_slot),
    .pred_slot         (refine_pred_slot),
    .coarse_vx         (refine_coarse_vx),
    .coarse_vy         (refine_coarse_vy),
    .mb_type           (refine_mb_type),
    .vector_f_x        (refine_vector_f_x),
    .vector_f_y        (refine_vector_f_y),
    .vector_b_x        (refine_vector_b_x),
    .vector_b_y        (refine_vector_b_y),
    .win0_request      (refine_win0_request),
    .win0_address      (refine_win0_address),
    .win0_grant        (win0_grant),
    .win0_read_data    (win0_read_data),
    .win1_request      (refine_win1_request),
    .win1_address      (refine_win1_address),
    .win1_grant        (win1_grant),
    .win1_read_data    (win1_read_data),
    .cur_b_enable      (cur_b_enable),
    .cur_b_address     (cur_b_address),
    .cur_b_read_data   (cur_b_read_data),
    .pred_a_enable     (pred_a_enable),
    .pred_a_write      (pred_a_write),
    .pred_a_address    (pred_a_address),
    .pred_a_write_data (pred_a_write_data),
    .pred_a_read_data  (pred_a_read_data),
    .chroma_req_valid  (chroma_req_valid),
    .chroma_req_ready  (chroma_req_ready),
    .chroma_req_data   (chroma_req_data),
    .chroma_valid      (chroma_valid),
    .chroma_ready      (chroma_ready),
    .chroma_data       (chroma_data)
  );

  // TRANSFORM
  dct u_dct (
    .clk                    (dct_clk),
    .rst_n                  (unit_rst_n),
    .start                  (transform_start),
    .done                   (transform_done),
    .busy                   (dct_busy),
    .cur_slot               (transform_cur_slot),
    .pred_slot              (transform_pred_slot),
    .intra                  (transform_intra),
    .quantizer_busy         (quantizer_busy),
    .inverse_quantizer_busy (inverse_quantizer_busy),
    .idct_busy              (idct_busy),
    .reconstruct_busy       (reconstruct_busy),
    .cur_a_enable           (transform_cur_a_enable),
    .cur_a_address          (transform_cur_a_address),
    .cur_a_grant            (cur_a_grant),
    .cur_a_read_data        (cur_a_read_data),
    .pred_b_enable          (dct_pred_b_enable),
    .pred_b_address         (dct_pred_b_address),
    .pred_b_grant           (dct_pred_b_grant),
    .pred_b_read_data       (pred_b_read_data),
    .tra_a_enable           (tra_a_enable),
    .tra_a_write            (tra_a_write),
    .tra_a_address          (tra_a_address),
    .tra_a_write_data       (tra_a_write_data),
    .tra_b_enable           (tra_b_enable),
    .tra_b_address          (tra_b_address),
    .tra_b_read_data        (tra_b_read_data),
    .coefficient_valid      (dct_coefficient_valid),
    .coefficient_ready      (dct_coefficient_ready),
    .coefficient            (dct_coefficient)
  );

  quantizer u_quantizer (
    .clk                  (quantizer_clk),
    .rst_n                (unit_rst_n),
    .start                (transform_start),
    .busy                 (quantizer_busy),
    .intra                (transform_intra),
    .emit_recon           (emit_recon),
    .quantiser_scale_code (transform_quantiser_scale_code),
    .q_scale_type         (q_scale_type),
    .intra_dc_precision   (intra_dc_precision),
    .coefficient_valid    (dct_coefficient_valid),
    .coefficient_ready    (dct_coefficient_ready),
    .coefficient          (dct_coefficient),
    .wqm_enable           (quantizer_wqm_enable),
    .wqm_address          (quantizer_wqm_address),
    .wqm_read_data        (wqm_read_data),
    .level_valid          (level_valid),
    .level_ready          (level_ready),
    .level_data           (level_data),
    .level_block          (level_block),
    .level_last           (level_last),
    .inverse_valid        (inverse_valid),
    .inverse_ready        (inverse_ready),
    .inverse_level        (inverse_level),
    .inverse_weight       (inverse_weight)
  );

  inverse_quantizer u_inverse_quantizer (
    .clk                  (inverse_quantizer_clk),
    .rst_n                (unit_rst_n),
    .start                (transform_start),
    .busy                 (inverse_quantizer_busy),
    .intra                (transform_intra),
    .emit_recon           (emit_recon),
    .quantiser_scale_code (transform_quantiser_scale_code),
    .q_scale_type         (q_scale_type),
    .intra_dc_precision   (intra_dc_precision),
    .level_valid          (inverse_valid),
    .level_ready          (inverse_ready),
    .level                (inverse_level),
    .weight               (inverse_weight),
    .coefficient_valid    (idct_coefficient_valid),
    .coefficient_ready    (idct_coefficient_ready),
    .coefficient          (idct_coefficient)
  );

  idct u_idct (
    .clk               (idct_clk),
    .rst_n             (unit_rst_n),
    .start             (transform_start),
    .busy              (idct_busy),
    .emit_recon        (emit_recon),
    .coefficient_valid (idct_coefficient_valid),
    .coefficient_ready (idct_coefficient_ready),
    .coefficient       (idct_coefficient),
    .trb_a_enable      (trb_a_enable),
    .trb_a_write       (trb_a_write),
    .trb_a_address     (trb_a_address),
    .trb_a_write_data  (trb_a_write_data),
    .trb_b_enable      (trb_b_enable),
    .trb_b_address     (trb_b_address),
    .trb_b_read_data   (trb_b_read_data),
    .row_valid         (row_valid),
    .row_ready         (row_ready),
    .row_data          (row_data)
  );

  reconstruct u_reconstruct (
    .clk              (reconstruct_clk),
    .rst_n            (unit_rst_n),
    .start            (transform_start),
    .busy             (reconstruct_busy),
    .emit_recon       (emit_recon),
    .intra            (transform_intra),
    .pred_slot        (transform_pred_slot),
    .first_macroblock (transform_first),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_data         (row_data),
    .pred_b_enable    (reconstruct_pred_b_enable),
    .pred_b_address   (reconstruct_pred_b_address),
    .pred_b_read_data (pred_b_read_data),
    .recon_valid      (core_recon_valid),
    .recon_ready      (core_recon_ready),
    .recon_data       (core_recon_data),
    .recon_first      (core_recon_first)
  );

  // COEFFICIENT OUTPUT
  coefficient_output u_coefficient_output (
    .clk                         (coefficient_output_clk),
    .rst_n                       (core_rst_sync_n),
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

  // MEMORIES
  sram_sp_512x64 u_win0 (
    .clk        (core_clk),
    .enable     (win0_enable),
    .write      (win0_write),
    .address    (win0_address),
    .write_data (win_write_data),
    .read_data  (win0_read_data)
  );

  sram_sp_512x64 u_win1 (
    .clk        (core_clk),
    .enable     (win1_enable),
    .write      (win1_write),
    .address    (win1_address),
    .write_data (win_write_data),
    .read_data  (win1_read_data)
  );

  sram_dp_512x32 u_dec (
    .clk          (core_clk),
    .a_enable     (dec_a_enable),
    .a_write      (dec_a_write),
    .a_address    (dec_a_address),
    .a_write_data (dec_a_write_data),
    .a_read_data  (dec_a_read_data),
    .b_enable     (dec_b_enable),
    .b_address    (dec_b_address),
    .b_read_data  (dec_b_read_data)
  );

  sram_dp_512x32 u_cur (
    .clk          (core_clk),
    .a_enable     (cur_a_enable),
    .a_write      (cur_a_write),
    .a_address    (cur_a_address),
    .a_write_data (cur_a_write_data),
    .a_read_data  (cur_a_read_data),
    .b_enable     (cur_b_enable),
    .b_address    (cur_b_address),
    .b_read_data  (cur_b_read_data)
  );

  // PRED port B is shared by the residual reads of dct and the prediction
  // reads of reconstruct. Reconstruct always wins, because it has no retry.
  assign pred_b_enable = reconstruct_pred_b_enable || dct_pred_b_enable;
  assign pred_b_address = reconstruct_pred_b_enable ? reconstruct_pred_b_address : dct_pred_b_address;
  assign dct_pred_b_grant = !reconstruct_pred_b_enable;

  sram_dp_256x32 u_pred (
    .clk          (core_clk),
    .a_enable     (pred_a_enable),
    .a_write      (pred_a_write),
    .a_address    (pred_a_address),
    .a_write_data (pred_a_write_data),
    .a_read_data  (pred_a_read_data),
    .b_enable     (pred_b_enable),
    .b_address    (pred_b_address),
    .b_read_data  (pred_b_read_data)
  );

  sram_dp_256x16 u_tra (
    .clk          (core_clk),
    .a_enable     (tra_a_enable),
    .a_write      (tra_a_write),
    .a_address    (tra_a_address),
    .a_write_data (tra_a_write_data),
    .a_read_data  (tra_a_read_data),
    .b_enable     (tra_b_enable),
    .b_address    (tra_b_address),
    .b_read_data  (tra_b_read_data)
  );

  sram_dp_256x16 u_trb (
    .clk          (core_clk),
    .a_enable     (trb_a_enable),
    .a_write      (trb_a_write),
    .a_address    (trb_a_address),
    .a_write_data (trb_a_write_data),
    .a_read_data  (trb_a_read_data),
    .b_enable     (trb_b_enable),
    .b_address    (trb_b_address),
    .b_read_data  (trb_b_read_data)
  );

  // The matrix load has the port to itself, since a MATRIX packet waits
  // until the transform stage is empty.
  assign wqm_enable = wqm_load_active ? load_wqm_write_enable : quantizer_wqm_enable;
  assign wqm_address = wqm_load_active ? load_wqm_address : quantizer_wqm_address;

  sram_sp_256x32 u_wqm (
    .clk        (core_clk),
    .enable     (wqm_enable),
    .write      (wqm_load_active),
    .address    (wqm_address),
    .write_data (load_wqm_write_data),
    .read_data  (wqm_read_data)
  );

endmodule
