// Unit testbench of the transform chain against the cases in tests/cases/transform.
module transform_tb;

  // FILE LAYOUT, AS WRITTEN BY make_cases.py
  localparam int PARAMS = 0;
  localparam int CUR = 16;
  localparam int PRED = 144;
  localparam int WQM = 272;
  localparam int LEVELS = 528;
  localparam int RECON = 784;
  localparam int TOTAL = 848;
  localparam int TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // STAGE CONTROL
  logic       start = 1'b0;
  logic       done;
  logic [1:0] cur_slot = 2'd0;
  logic       pred_slot = 1'b0;
  logic       intra = 1'b0;
  logic       emit_recon = 1'b0;
  logic [4:0] quantiser_scale_code = 5'd1;
  logic       q_scale_type = 1'b0;
  logic [1:0] intra_dc_precision = 2'd0;
  logic       first_macroblock = 1'b0;
  logic       dct_busy;
  logic       quantizer_busy;
  logic       inverse_quantizer_busy;
  logic       idct_busy;
  logic       reconstruct_busy;

  // MEMORY PORTS
  logic        dct_cur_enable;
  logic [8:0]  dct_cur_address;
  logic        cur_a_grant;
  logic        cur_a_enable;
  logic        cur_a_write;
  logic [8:0]  cur_a_address;
  logic [31:0] cur_a_write_data;
  logic [31:0] cur_a_read_data;
  logic        bench_cur_write = 1'b0;
  logic [8:0]  bench_cur_address = '0;
  logic [31:0] bench_cur_data = '0;

  logic        dct_pred_enable;
  logic [7:0]  dct_pred_address;
  logic        dct_pred_grant;
  logic        reconstruct_pred_enable;
  logic [7:0]  reconstruct_pred_address;
  logic        pred_b_enable;
  logic [7:0]  pred_b_address;
  logic [31:0] pred_b_read_data;
  logic        bench_pred_write = 1'b0;
  logic [7:0]  bench_pred_address = '0;
  logic [31:0] bench_pred_data = '0;

  logic        quantizer_wqm_enable;
  logic [7:0]  quantizer_wqm_address;
  logic [31:0] wqm_read_data;
  logic        bench_wqm_write = 1'b0;
  logic [7:0]  bench_wqm_address = '0;
  logic [31:0] bench_wqm_data = '0;

  logic        tra_a_enable;
  logic        tra_a_write;
  logic [7:0]  tra_a_address;
  logic [15:0] tra_a_write_data;
  logic        tra_b_enable;
  logic [7:0]  tra_b_address;
  logic [15:0] tra_b_read_data;
  logic        trb_a_enable;
  logic        trb_a_write;
  logic [7:0]  trb_a_address;
  logic [15:0] trb_a_write_data;
  logic        trb_b_enable;
  logic [7:0]  trb_b_address;
  logic [15:0] trb_b_read_data;

  // STREAMS
  logic        coefficient_valid;
  logic        coefficient_ready;
  logic [11:0] coefficient;
  logic        level_valid;
  logic        level_ready = 1'b0;
  logic [23:0] level_data;
  logic [2:0]  level_block;
  logic        level_last;
  logic        inverse_valid;
  logic        inverse_ready;
  logic [11:0] inverse_level;
  logic [7:0]  inverse_weight;
  logic        idct_coefficient_valid;
  logic        idct_coefficient_ready;
  logic [11:0] idct_coefficient;
  logic        row_valid;
  logic        row_ready;
  logic [71:0] row_data;
  logic        recon_valid;
  logic        recon_ready = 1'b0;
  logic [63:0] recon_data;
  logic        recon_first;

  // CHAIN
  dct u_dct (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .start                  (start),
    .done                   (done),
    .busy                   (dct_busy),
    .cur_slot               (cur_slot),
    .pred_slot              (pred_slot),
    .intra                  (intra),
    .quantizer_busy         (quantizer_busy),
    .inverse_quantizer_busy (inverse_quantizer_busy),
    .idct_busy              (idct_busy),
    .reconstruct_busy       (reconstruct_busy),
    .cur_a_enable           (dct_cur_enable),
    .cur_a_address          (dct_cur_address),
    .cur_a_grant            (cur_a_grant),
    .cur_a_read_data        (cur_a_read_data),
    .pred_b_enable          (dct_pred_enable),
    .pred_b_address         (dct_pred_address),
    .pred_b_grant           (dct_pred_grant),
    .pred_b_read_data       (pred_b_read_data),
    .tra_a_enable           (tra_a_enable),
    .tra_a_write            (tra_a_write),
    .tra_a_address          (tra_a_address),
    .tra_a_write_data       (tra_a_write_data),
    .tra_b_enable           (tra_b_enable),
    .tra_b_address          (tra_b_address),
    .tra_b_read_data        (tra_b_read_data),
    .coefficient_valid      (coefficient_valid),
    .coefficient_ready      (coefficient_ready),
    .coefficient            (coefficient)
  );

  quantizer u_quantizer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (start),
    .busy                 (quantizer_busy),
    .intra                (intra),
    .emit_recon           (emit_recon),
    .quantiser_scale_code (quantiser_scale_code),
    .q_scale_type         (q_scale_type),
    .intra_dc_precision   (intra_dc_precision),
    .coefficient_valid    (coefficient_valid),
    .coefficient_ready    (coefficient_ready),
    .coefficient          (coefficient),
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
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (start),
    .busy                 (inverse_quantizer_busy),
    .intra                (intra),
    .emit_recon           (emit_recon),
    .quantiser_scale_code (quantiser_scale_code),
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
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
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
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .busy             (reconstruct_busy),
    .emit_recon       (emit_recon),
    .intra            (intra),
    .pred_slot        (pred_slot),
    .first_macroblock (first_macroblock),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_data         (row_data),
    .pred_b_enable    (reconstruct_pred_enable),
    .pred_b_address   (reconstruct_pred_address),
    .pred_b_read_data (pred_b_read_data),
    .recon_valid      (recon_valid),
    .recon_ready      (recon_ready),
    .recon_data       (recon_data),
    .recon_first      (recon_first)
  );

  // MEMORIES
  // The bench takes the place of window_fill on CUR port A and of refine and the
  // command decoder on the write ports, with the same priorities as the top.
  assign cur_a_grant = !bench_cur_write;
  assign cur_a_enable = bench_cur_write || dct_cur_enable;
  assign cur_a_write = bench_cur_write;
  assign cur_a_address = bench_cur_write ? bench_cur_address : dct_cur_address;
  assign cur_a_write_data = bench_cur_data;

  assign pred_b_enable = reconstruct_pred_enable || dct_pred_enable;
  assign pred_b_address = reconstruct_pred_enable ? reconstruct_pred_address : dct_pred_address;
  assign dct_pred_grant = !reconstruct_pred_enable;

  sram_dp_512x32 u_cur (
    .clk          (clk),
    .a_enable     (cur_a_enable),
    .a_write      (cur_a_write),
    .a_address    (cur_a_address),
    .a_write_data (cur_a_write_data),
    .a_read_data  (cur_a_read_data),
    .b_enable     (1'b0),
    .b_address    (9'd0),
    .b_read_data  ()
  );

  sram_dp_256x32 u_pred (
    .clk          (clk),
    .a_enable     (bench_pred_write),
    .a_write      (bench_pred_write),
    .a_address    (bench_pred_address),
    .a_write_data (bench_pred_data),
    .a_read_data  (),
    .b_enable     (pred_b_enable),
    .b_address    (pred_b_address),
    .b_read_data  (pred_b_read_data)
  );

  sram_sp_256x32 u_wqm (
    .clk        (clk),
    .enable     (bench_wqm_write || quantizer_wqm_enable),
    .write      (bench_wqm_write),
    .address    (bench_wqm_write ? bench_wqm_address : quantizer_wqm_address),
    .write_data (bench_wqm_data),
    .read_data  (wqm_read_data)
  );

  sram_dp_256x16 u_tra (
    .clk          (clk),
    .a_enable     (tra_a_enable),
    .a_write      (tra_a_write),
    .a_address    (tra_a_address),
    .a_write_data (tra_a_write_data),
    .a_read_data  (),
    .b_enable     (tra_b_enable),
    .b_address    (tra_b_address),
    .b_read_data  (tra_b_read_data)
  );

  sram_dp_256x16 u_trb (
    .clk          (clk),
    .a_enable     (trb_a_enable),
    .a_write      (trb_a_write),
    .a_address    (trb_a_address),
    .a_write_data (trb_a_write_data),
    .a_read_data  (),
    .b_enable     (trb_b_enable),
    .b_address    (trb_b_address),
    .b_read_data  (trb_b_read_data)
  );

  // CASE DATA
  logic [63:0] words [TOTAL];
  int          level_stall;
  int          recon_stall;
  int          cur_busy;
  int          levels_seen;
  int          recons_seen;
  int          errors = 0;
  int          running = 0;
  int          seed;

  // SINKS AND CHECKS
  always @(posedge clk) begin
    if (running != 0) begin
      if (level_valid && level_ready) begin
        if ({level_last, level_block, level_data} !== words[LEVELS + levels_seen][27:0]) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("level word %0d: got %07h expected %07h", levels_seen, {level_last, level_block, level_data},
                     words[LEVELS + levels_seen][27:0]);
          end
        end
        levels_seen = levels_seen + 1;
      end
      if (recon_valid && recon_ready) begin
        if (emit_recon == 1'b0 || recons_seen >= 64) begin
          errors = errors + 1;
          $display("unexpected reconstruction beat %0d", recons_seen);
        end else if (recon_data !== words[RECON + recons_seen]) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("recon beat %0d: got %016h expected %016h", recons_seen, recon_data, words[RECON + recons_seen]);
          end
        end
        if (recon_first !== (first_macroblock && recons_seen == 0)) begin
          errors = errors + 1;
          $display("recon beat %0d: recon_first %b with first_macroblock %b", recons_seen, recon_first, first_macroblock);
        end
        recons_seen = recons_seen + 1;
      end
      level_ready <= ($urandom(seed) % 100) >= level_stall;
      recon_ready <= ($urandom(seed) % 100) >= recon_stall;
      bench_cur_write <= ($urandom(seed) % 100) < cur_busy;
      bench_cur_address <= {cur_slot + 2'd1, 7'($urandom(seed))};
      bench_cur_data <= $urandom(seed);
    end else begin
      level_ready <= 1'b0;
      recon_ready <= 1'b0;
    end
  end

  // LOADING
  task automatic load_case(input string path);
    $readmemh(path, words);
    intra = words[PARAMS + 0][0];
    emit_recon = words[PARAMS + 1][0];
    quantiser_scale_code = words[PARAMS + 2][4:0];
    q_scale_type = words[PARAMS + 3][0];
    intra_dc_precision = words[PARAMS + 4][1:0];
    cur_slot = words[PARAMS + 5][1:0];
    pred_slot = words[PARAMS + 6][0];
    level_stall = int'(words[PARAMS + 7]);
    recon_stall = int'(words[PARAMS + 8]);
    cur_busy = int'(words[PARAMS + 9]);
    seed = int'(words[PARAMS + 10]);

    for (int address = 0; address < 512; address++) begin
      @(negedge clk);
      bench_cur_write = 1'b1;
      bench_cur_address = 9'(address);
      bench_cur_data = (address[8:7] == cur_slot) ? words[CUR + address[6:0]][31:0] : 32'hDEAD0000 | address;
    end
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      bench_pred_write = 1'b1;
      bench_pred_address = 8'(address);
      bench_pred_data = (address[7] == pred_slot) ? words[PRED + address[6:0]][31:0] : 32'hBEEF0000 | address;
      bench_wqm_write = 1'b1;
      bench_wqm_address = 8'(address);
      bench_wqm_data = words[WQM + address][31:0];
    end
    @(negedge clk);
    bench_cur_write = 1'b0;
    bench_pred_write = 1'b0;
    bench_wqm_write = 1'b0;
  endtask

  // ONE MACROBLOCK
  task automatic run_case(input string path, output int cycles);
    load_case(path);
    levels_seen = 0;
    recons_seen = 0;
    @(negedge clk);
    start = 1'b1;
    running = 1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    running = 0;
    @(negedge clk);
    bench_cur_write = 1'b0;
    if (!done && cycles >= TIMEOUT) begin
      errors = errors + 1;
      $display("timeout after %0d cycles: %0d level words, %0d reconstruction beats", cycles, levels_seen, recons_seen);
    end
    if (levels_seen != 256) begin
      errors = errors + 1;
      $display("%0d level words instead of 256", levels_seen);
    end
    if (emit_recon && recons_seen != 64) begin
      errors = errors + 1;
      $display("%0d reconstruction beats instead of 64", recons_seen);
    end
    if (dct_busy || quantizer_busy || inverse_quantizer_busy || idct_busy || reconstruct_busy) begin
      errors = errors + 1;
      $display("a unit is still busy after done");
    end
  endtask

  // SEQUENCE
  string prefix;
  int    case_count;
  int    cycles;
  int    errors_before;

  initial begin
    if (!$value$plusargs("prefix=%s", prefix)) begin
      prefix = "tests/cases/transform/case_";
    end
    if (!$value$plusargs("count=%d", case_count)) begin
      case_count = 1;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < case_count; index++) begin
      errors_before = errors;
      first_macroblock = index % 2 == 0;
      run_case($sformatf("%s%02d.hex", prefix, index), cycles);
      $display("case %02d: intra %0d emit %0d code %0d type %0d precision %0d, %0d cycles, %0d errors",
               index, intra, emit_recon, quantiser_scale_code, q_scale_type, intra_dc_precision, cycles,
               errors - errors_before);
    end

    if (errors == 0) begin
      $display("TRANSFORM PASS");
    end else begin
      $display("TRANSFORM FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
