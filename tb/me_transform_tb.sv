// Self-checking top-level testbench of me_transform.
`timescale 1ns/1ps

module me_transform_tb;

  import tb_package::*;

  localparam real FS_PERIOD = 9.259;
  localparam int PICTURE_BASE = 32;
  localparam int PICTURE_FIELDS = 16;
  localparam int MEASURE_CYCLES = 1;
  localparam int MEASURE_LATENCY = 2;
  localparam int MEASURE_IDLE = 3;
  localparam int RESET_CORE = 1;
  localparam int RESET_FS = 2;
  localparam int MAX_ERRORS = 5;
  localparam int RESET_CROSSING = 3;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [31:0] cmd_data;
  logic        coef_valid;
  logic        coef_ready;
  logic [31:0] coef_data;
  logic        coef_last;
  logic        fs_clk;
  logic        fs_rst_n;
  logic        req_valid;
  logic        req_ready;
  logic [31:0] req_data;
  logic        fill_valid;
  logic        fill_ready;
  logic [63:0] fill_data;
  logic        recon_valid;
  logic        recon_ready;
  logic [63:0] recon_data;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        scan_en;
  logic        test_mode;

  // TEST CASE
  logic [31:0] params [160];
  logic        loaded;
  string       test_name;
  real         core_period;
  int          width_mb;
  int          picture_count;
  int          latency;
  int          reset_kind;
  int          measure;
  longint      watchdog_cycles;
  int          idle_cycles;
  int          seed;
  int          picture_width [8];
  int          picture_height [8];
  int          coef_start [8];
  int          coef_count [8];
  int          recon_start [8];
  int          recon_count [8];
  int          picture_word [8];
  logic        abandoned [8];

  // BENCH STATE
  longint      core_cycle;
  logic        start;
  logic        reset_asserted;
  logic        reset_released;
  logic        reset_trigger;
  int          errors;
  int          pictures_accepted;
  logic        commands_finished;
  int          coef_picture;
  int          coef_words;
  logic        coef_complete;
  longint      header_cycle [64];
  longint      worst_latency;
  int          coef_errors;
  int          recon_picture;
  int          recon_beats;
  logic        recon_complete;
  int          recon_errors;
  longint      last_current_beat [32];
  int          requests_taken;
  int          beats_sent;
  int          beats_owed;
  int          store_errors;

  assign scan_in = '0;
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;

  me_transform dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_data   (coef_data),
    .coef_last   (coef_last),
    .fs_clk      (fs_clk),
    .fs_rst_n    (fs_rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .recon_valid (recon_valid),
    .recon_ready (recon_ready),
    .recon_data  (recon_data),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  tb_command_driver u_command_driver (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .loaded            (loaded),
    .start             (start),
    .word_count        (int'(params[11])),
    .gap_percent       (int'(params[12])),
    .reset_kind        (reset_kind),
    .resume_index      (int'(params[19])),
    .picture_count     (picture_count),
    .picture_word      (picture_word),
    .seed              (seed),
    .reset_asserted    (reset_asserted),
    .reset_released    (reset_released),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_data          (cmd_data),
    .pictures_accepted (pictures_accepted),
    .finished          (commands_finished)
  );

  tb_frame_store u_frame_store (
    .fs_clk            (fs_clk),
    .fs_rst_n          (fs_rst_n),
    .loaded            (loaded),
    .pictures_accepted (pictures_accepted),
    .picture_width     (picture_width),
    .picture_height    (picture_height),
    .latency           (latency),
    .fill_stall        (int'(params[4])),
    .request_stall     (int'(params[5])),
    .reset_kind        (reset_kind),
    .reset_beat        (int'(params[9])),
    .reset_after_words (int'(params[21])),
    .words_checked     (coef_words),
    .seed              (seed),
    .core_cycle        (core_cycle),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_data          (req_data),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .reset_trigger     (reset_trigger),
    .last_current_beat (last_current_beat),
    .requests_taken    (requests_taken),
    .beats_sent        (beats_sent),
    .beats_owed        (beats_owed),
    .errors            (store_errors)
  );

  tb_coef_sink u_coef_sink (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .loaded            (loaded),
    .picture_count     (picture_count),
    .picture_width     (picture_width),
    .coef_start        (coef_start),
    .coef_count        (coef_count),
    .abandoned         (abandoned),
    .pictures_accepted (pictures_accepted),
    .ready_mode        (int'(params[7])),
    .hold_cycles       (int'(params[20])),
    .seed              (seed),
    .core_cycle        (core_cycle),
    .last_current_beat (last_current_beat),
    .coef_valid        (coef_valid),
    .coef_ready        (coef_ready),
    .coef_data         (coef_data),
    .coef_last         (coef_last),
    .picture           (coef_picture),
    .words_checked     (coef_words),
    .complete          (coef_complete),
    .header_cycle      (header_cycle),
    .worst_latency     (worst_latency),
    .errors            (coef_errors)
  );

  tb_recon_sink u_recon_sink (
    .fs_clk            (fs_clk),
    .fs_rst_n          (fs_rst_n),
    .core_rst_n        (core_rst_n),
    .crossing          (RESET_CROSSING),
    .loaded            (loaded),
    .picture_count     (picture_count),
    .recon_start       (recon_start),
    .recon_count       (recon_count),
    .abandoned         (abandoned),
    .pictures_accepted (pictures_accepted),
    .stall_percent     (int'(params[6])),
    .seed              (seed),
    .recon_valid       (recon_valid),
    .recon_ready       (recon_ready),
    .recon_data        (recon_data),
    .picture           (recon_picture),
    .beats_checked     (recon_beats),
    .complete          (recon_complete),
    .errors            (recon_errors)
  );

  // LOAD
  initial begin
    $timeformat(-9, 1, " ns", 12);
    loaded = 1'b0;
    foreach (params[i]) begin
      params[i] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.474;
    end
    $readmemh({case_directory(), "/params.hex"}, params);
    width_mb = int'(params[0]);
    picture_count = int'(params[2]);
    latency = int'(params[3]);
    reset_kind = int'(params[8]);
    measure = int'(params[13]);
    watchdog_cycles = longint'(params[14]);
    idle_cycles = int'(params[15]);
    seed = int'(params[16]);
    for (int p = 0; p < 8; p++) begin
      int base;
      base = PICTURE_BASE + PICTURE_FIELDS * p;
      picture_width[p] = int'(params[base + 1]) == 0 ? 1 : int'(params[base + 1]);
      picture_height[p] = int'(params[base + 2]);
      coef_start[p] = int'(params[base + 3]);
      coef_count[p] = int'(params[base + 4]);
      recon_start[p] = int'(params[base + 5]);
      recon_count[p] = int'(params[base + 6]);
      picture_word[p] = p < picture_count ? int'(params[base + 7]) : -1;
      abandoned[p] = params[base + 8][0];
    end
    if (width_mb == 0) begin
      $display("BENCH FAIL no test case in %s", case_directory());
      $finish;
    end
    $display("test %s: %0d pictures, %0d output words, %0d recon beats", test_name, picture_count,
             params[17], params[18]);
    $display("core_clk %0.3f ns, fs_clk %0.3f ns, frame store latency %0d fs_clk cycles", core_period,
             FS_PERIOD, latency);
    loaded = 1'b1;
  end

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    wait (loaded);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // fs_clk starts at an unrelated phase
  initial begin
    fs_clk = 1'b0;
    wait (loaded);
    #3.7;
    forever begin
      #(FS_PERIOD / 2.0);
      fs_clk = ~fs_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
  end

  // RESETS
  initial begin
    core_cycle = 0;
    core_rst_n = 1'b0;
    fs_rst_n = 1'b0;
    start = 1'b0;
    reset_asserted = 1'b0;
    reset_released = 1'b0;
    wait (loaded);
    repeat (10) @(posedge fs_clk);
    #2.1;
    fs_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #1.1;
    core_rst_n = 1'b1;
    start = 1'b1;

    if (reset_kind != 0) begin
      wait (reset_trigger);
      #2.3;
      reset_asserted = 1'b1;
      if (reset_kind == RESET_CORE) begin
        $display("[%0t] core_rst_n asserted", $realtime);
        core_rst_n = 1'b0;
        repeat (int'(params[10])) @(posedge core_clk);
        #1.1;
        core_rst_n = 1'b1;
        reset_released = 1'b1;
        $display("[%0t] core_rst_n released", $realtime);
      end else begin
        $display("[%0t] fs_rst_n asserted", $realtime);
        fs_rst_n = 1'b0;
        repeat (int'(params[10])) @(posedge fs_clk);
        @(posedge core_clk);
        #1.1;
        fs_rst_n = 1'b1;
        reset_released = 1'b1;
        $display("[%0t] fs_rst_n released", $realtime);
      end
    end
  end

  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL [%0t] %s", $realtime, text);
  endtask

  // CORE PORT RULES
  logic        coef_held = 1'b0;
  logic [32:0] coef_held_word;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (cmd_valid && cmd_ready) begin
        fail("command word taken while core_rst_n is low");
      end
      if (coef_valid && coef_ready) begin
        fail("output word transferred while core_rst_n is low");
      end
    end
    if (core_rst_n && coef_held && (!coef_valid || {coef_last, coef_data} != coef_held_word)) begin
      fail($sformatf("coef_valid fell or the word changed before its transfer (held %09h)", coef_held_word));
    end
    coef_held = core_rst_n && coef_valid && !coef_ready;
    coef_held_word = {coef_last, coef_data};
  end

  // FS PORT RULES
  logic        req_held = 1'b0;
  logic [31:0] req_held_word;
  logic        recon_held = 1'b0;
  logic [63:0] recon_held_word;
  int          core_reset_edges = 0;
  int          core_reset_requests = 0;

  always @(posedge fs_clk) begin
    if (!fs_rst_n) begin
      if (req_valid && req_ready) begin
        fail("request transferred while fs_rst_n is low");
      end
      if (fill_valid && fill_ready) begin
        fail("fill beat taken while fs_rst_n is low");
      end
      if (recon_valid && recon_ready) begin
        fail("recon beat transferred while fs_rst_n is low");
      end
    end

    // Under a core reset the fs side still drops owed fill beats and sends the
    // one request it holds, and recon_valid falls once the reset has crossed.
    if (core_rst_n) begin
      core_reset_edges = 0;
      core_reset_requests = 0;
    end else begin
      core_reset_edges = core_reset_edges + 1;
      if (req_valid && req_ready) begin
        core_reset_requests = core_reset_requests + 1;
      end
      if (core_reset_requests > 1) begin
        fail("more than the one held request sent while core_rst_n is low");
      end
      if (core_reset_edges > RESET_CROSSING && recon_valid && recon_ready) begin
        fail("recon beat transferred while core_rst_n is low");
      end
    end

    if (fs_rst_n && req_held && (!req_valid || req_data != req_held_word)) begin
      fail($sformatf("req_valid fell or the request changed before its transfer (held %08h)", req_held_word));
    end
    if (fs_rst_n && core_rst_n && recon_held && (!recon_valid || recon_data != recon_held_word)) begin
      fail($sformatf("recon_valid fell or the beat changed before its transfer (held %016h)", recon_held_word));
    end
    req_held = fs_rst_n && req_valid && !req_ready;
    req_held_word = req_data;
    recon_held = fs_rst_n && core_rst_n && recon_valid && !recon_ready;
    recon_held_word = recon_data;
  end

  // WATCHDOG AND ERROR LIMIT
  always @(posedge core_clk) begin
    if (loaded && core_cycle > watchdog_cycles) begin
      $display("watchdog: commands %0s, pictures accepted %0d, coef picture %0d words %0d of %0d, recon picture %0d beats %0d of %0d",
               commands_finished ? "all sent" : "pending", pictures_accepted, coef_picture, coef_words,
               params[17], recon_picture, recon_beats, params[18]);
      $display("watchdog: frame store took %0d requests, sent %0d beats, owes %0d", requests_taken, beats_sent,
               beats_owed);
      $display("BENCH FAIL watchdog after %0d core_clk cycles", core_cycle);
      $finish;
    end
    if (errors + coef_errors + recon_errors + store_errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors + coef_errors + recon_errors + store_errors);
      $finish;
    end
  end

  // FIGURES
  task automatic report_cycles();
    longint worst;
    longint total;
    int     count;
    int     width;
    worst = 0;
    total = 0;
    count = 0;
    width = picture_width[0];
    // Mid-row slots only: the macroblock two ahead is still in the same row
    for (int k = 1; k < picture_width[0] * picture_height[0]; k++) begin
      if (k % width >= 1 && k % width <= width - 3 && header_cycle[k] > 0 && header_cycle[k - 1] > 0) begin
        longint interval;
        interval = header_cycle[k] - header_cycle[k - 1];
        total = total + interval;
        count = count + 1;
        if (interval > worst) begin
          worst = interval;
        end
      end
    end
    if (count == 0) begin
      fail("no mid-row macroblock interval to measure");
    end else begin
      $display("mb_cycles: %0d mid-row intervals, mean %0d, worst %0d", count, total / longint'(count), worst);
      $display("FIGURE mb_cycles %0d", worst);
    end
  endtask

  // RUN
  function automatic logic [141:0] outputs();
    return {cmd_ready, coef_valid, coef_data, coef_last, req_valid, req_data, fill_ready, recon_valid, recon_data,
            scan_out};
  endfunction

  initial begin
    errors = 0;
    wait (loaded);
    wait (start);

    if (measure == MEASURE_IDLE) begin
      logic [141:0] reference;
      repeat (50) @(posedge core_clk);
      reference = outputs();
      if (coef_valid || req_valid || recon_valid) begin
        fail("a valid is high in idle");
      end
      repeat (idle_cycles) begin
        @(posedge core_clk);
        if (outputs() != reference) begin
          fail("an output moved while the block is idle");
          break;
        end
      end
      $display("idle: %0d core_clk cycles with no output activity checked", idle_cycles);
    end else begin
      wait (commands_finished && coef_complete && recon_complete);
      repeat (idle_cycles) @(posedge core_clk);
      if (beats_owed != 0) begin
        fail($sformatf("the block stopped taking fill beats with %0d still owed", beats_owed));
      end
      $display("checked %0d output words and %0d recon beats; frame store took %0d requests and sent %0d beats",
               coef_words, recon_beats, requests_taken, beats_sent);
      if (measure == MEASURE_CYCLES) begin
        report_cycles();
      end
      if (measure == MEASURE_LATENCY) begin
        if (worst_latency < 0) begin
          fail("no macroblock latency measured");
        end else begin
          $display("FIGURE mb_latency %0d", worst_latency);
        end
      end
    end

    if (errors + coef_errors + recon_errors + store_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors + coef_errors + recon_errors + store_errors);
    end
    $finish;
  end

endmodule
