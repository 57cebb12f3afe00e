// Self-checking top-level testbench of me_transform.
`timescale 1ns/1ps

module me_transform_tb #(
  parameter int WIDTH_LIMIT = 8,       // macroblocks, 45 in the full-picture run
  parameter int HEIGHT_LIMIT = 4,      // macroblocks, 36 in the full-picture run
  parameter int COEF_LIMIT = 8192,
  parameter int RECON_LIMIT = 4096
);

  import tb_package::*;

  localparam int MACROBLOCK_LIMIT = WIDTH_LIMIT * HEIGHT_LIMIT;
  localparam int COMMAND_LIMIT = 4096;

  localparam real FS_PERIOD = 9.259;
  localparam int PICTURE_BASE = 32;
  localparam int PICTURE_FIELDS = 16;
  localparam int MEASURE_CYCLES = 1;
  localparam int MEASURE_LATENCY = 2;
  localparam int MEASURE_IDLE = 3;
  localparam int MEASURE_PICTURE = 4;
  localparam int PICTURE_P = 2;
  localparam int PERIOD_DESIGN = 2800;
  localparam int PERIOD_FRAME_RATE = 2913;
  localparam int LATENCY_LIMIT = 11200;
  localparam int RESET_CORE = 1;
  localparam int RESET_FS = 2;
  localparam int MAX_ERRORS = 5;
  localparam int RESET_CROSSING = 3;
  localparam int CUT_MACROBLOCK = 1;
  localparam int CUT_BEAT = 20;
  localparam int HOLD_LEAD = 10;
  localparam int HOLD_AFTER = 16;
  localparam int WAIT_LIMIT = 200;
  localparam int IDLE_SETTLE = 300;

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
  logic        recon_first;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        scan_en;
  logic        test_mode;

  // TEST CASE
  logic [31:0] params [160];
  logic        loaded;
  string       test_name;
  string       reset_name;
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
  int          idle_reset_kind;
  int          idle_picture;
  int          pause_index;
  int          cut_beats;
  int          hold_at;

  // BENCH STATE
  longint      core_cycle;
  logic        start;
  logic        reset_asserted;
  logic        reset_released;
  logic        reset_trigger;
  logic        request_hold;
  logic        recon_release;
  logic        coef_hold;
  logic        command_paused;
  logic        command_resume;
  logic        quiet;
  int          errors;
  int          pictures_accepted;
  logic        commands_finished;
  int          coef_picture;
  int          coef_words;
  logic        coef_packet_open;
  int          coef_packet_words;
  logic        coef_open_at_cut;
  int          coef_aborts;
  logic        coef_complete;
  longint      header_cycle [MACROBLOCK_LIMIT];
  longint      last_cycle [MACROBLOCK_LIMIT];
  longint      first_request_cycle;
  longint      worst_latency;
  int          coef_errors;
  int          recon_picture;
  int          recon_beats;
  int          recon_position;
  logic        recon_complete;
  int          recon_errors;
  longint      last_current_beat [MACROBLOCK_LIMIT];
  int          requests_taken;
  int          beats_sent;
  int          beats_owed;
  int          store_errors;
  int          macroblocks_done;
  int          resume_delay;                 // +resume_delay: next packet offered that many cycles into an fs reset
  logic        resume_armed;
  int          resume_count;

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
    .recon_first (recon_first),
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
    .pause_index       (pause_index),
    .resume            (command_resume),
    .replay_matrices   (idle_reset_kind == RESET_CORE),
    .picture_count     (picture_count),
    .picture_word      (picture_word),
    .seed              (seed),
    .reset_asserted    (reset_asserted),
    .reset_released    (reset_released),
    .core_cycle        (core_cycle),
    .picture_width     (picture_width),
    .picture_height    (picture_height),
    .macroblocks_done  (macroblocks_done),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_data          (cmd_data),
    .pictures_accepted (pictures_accepted),
    .paused            (command_paused),
    .finished          (commands_finished)
  );

  tb_frame_store #(
    .WIDTH_LIMIT  (WIDTH_LIMIT),
    .HEIGHT_LIMIT (HEIGHT_LIMIT)
  ) u_frame_store (
    .fs_clk            (fs_clk),
    .fs_rst_n          (fs_rst_n),
    .core_rst_n        (core_rst_n),
    .crossing          (RESET_CROSSING),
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
    .cut_beats         (cut_beats),
    .words_checked     (coef_words),
    .packet_open       (coef_packet_open),
    .hold_requests     (request_hold),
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

  tb_coef_sink #(
    .MACROBLOCK_LIMIT (MACROBLOCK_LIMIT),
    .WIDTH_LIMIT      (WIDTH_LIMIT),
    .COEF_LIMIT       (COEF_LIMIT)
  ) u_coef_sink (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fs_rst_n          (fs_rst_n),
    .loaded            (loaded),
    .picture_count     (picture_count),
    .picture_width     (picture_width),
    .coef_start        (coef_start),
    .coef_count        (coef_count),
    .abandoned         (abandoned),
    .pictures_accepted (pictures_accepted),
    .ready_mode        (int'(params[7])),
    .hold_cycles       (int'(params[20])),
    .hold              (coef_hold),
    .seed              (seed),
    .core_cycle        (core_cycle),
    .last_current_beat (last_current_beat),
    .coef_valid        (coef_valid),
    .coef_ready        (coef_ready),
    .coef_data         (coef_data),
    .coef_last         (coef_last),
    .picture           (coef_picture),
    .words_checked     (coef_words),
    .packet_open       (coef_packet_open),
    .packet_words      (coef_packet_words),
    .open_at_cut       (coef_open_at_cut),
    .aborts            (coef_aborts),
    .complete          (coef_complete),
    .header_cycle      (header_cycle),
    .last_cycle        (last_cycle),
    .worst_latency     (worst_latency),
    .errors            (coef_errors)
  );

  tb_recon_sink #(
    .RECON_LIMIT (RECON_LIMIT)
  ) u_recon_sink (
    .fs_clk            (fs_clk),
    .fs_rst_n          (fs_rst_n),
    .core_rst_n        (core_rst_n),
    .crossing          (RESET_CROSSING),
    .loaded            (loaded),
    .picture_count     (picture_count),
    .recon_start       (recon_start),
    .recon_count       (recon_count),
    .abandoned         (abandoned),
    .stall_percent     (int'(params[6])),
    .hold_at           (hold_at),
    .hold_release      (recon_release),
    .seed              (seed),
    .recon_valid       (recon_valid),
    .recon_ready       (recon_ready),
    .recon_data        (recon_data),
    .recon_first       (recon_first),
    .picture           (recon_picture),
    .position          (recon_position),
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

    // SIZE LIMITS
    if ((params[22] == 0 ? 8 : int'(params[22])) != WIDTH_LIMIT
        || (params[23] == 0 ? 4 : int'(params[23])) != HEIGHT_LIMIT) begin
      $display("BENCH FAIL test %s needs a bench built for %0d x %0d macroblocks, this one is for %0d x %0d",
               test_name, params[22] == 0 ? 8 : params[22], params[23] == 0 ? 4 : params[23], WIDTH_LIMIT,
               HEIGHT_LIMIT);
      $finish;
    end
    if (params[11] > COMMAND_LIMIT || params[17] > COEF_LIMIT || params[18] > RECON_LIMIT) begin
      $display("BENCH FAIL test %s has %0d command words, %0d output words and %0d recon beats, over %0d, %0d, %0d",
               test_name, params[11], params[17], params[18], COMMAND_LIMIT, COEF_LIMIT, RECON_LIMIT);
      $finish;
    end

    // RUN OPTIONS
    void'($value$plusargs("latency=%d", latency));
    if (!$value$plusargs("resume_delay=%d", resume_delay)) begin
      resume_delay = -1;
    end
    idle_reset_kind = 0;
    pause_index = -1;
    if ($value$plusargs("idle_reset=%s", reset_name)) begin
      idle_reset_kind = reset_name == "core" ? RESET_CORE : reset_name == "fs" ? RESET_FS : -1;
    end
    if (!$value$plusargs("idle_picture=%d", idle_picture)) begin
      idle_picture = 1;
    end
    if (idle_reset_kind != 0) begin
      if (idle_reset_kind < 0 || reset_kind != 0 || idle_picture < 1 || idle_picture >= picture_count) begin
        $display("BENCH FAIL +idle_reset=%s before picture %0d does not fit test %s", reset_name, idle_picture,
                 test_name);
        $finish;
      end
      pause_index = picture_word[idle_picture - 1] + 1
                    + picture_width[idle_picture - 1] * picture_height[idle_picture - 1];
    end

    // A full decimation strip is 2 words by 40 rows
    if (!$value$plusargs("cut_beats=%d", cut_beats)) begin
      cut_beats = 80;
    end
    hold_at = 0;
    if (reset_kind == RESET_CORE) begin
      hold_at = 64 * CUT_MACROBLOCK + CUT_BEAT;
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

  // Packets closed by their last word, for the pacing of MACROBLOCK packets
  initial begin
    macroblocks_done = 0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && coef_valid && coef_ready && coef_last && coef_data[31:30] != 2'd3) begin
      macroblocks_done <= macroblocks_done + 1;
    end
  end

  // +resume_delay=D resumes the commands at the D-th falling core_clk edge
  // after the assertion of the idle fs reset
  initial begin
    resume_armed = 1'b0;
    resume_count = 0;
  end

  always @(negedge core_clk) begin
    if (resume_armed && !command_resume) begin
      resume_count = resume_count + 1;
      if (resume_count >= resume_delay) begin
        command_resume = 1'b1;
      end
    end
  end

  // RESETS
  task automatic pulse_reset(input int kind);
    if (kind == RESET_CORE) begin
      $display("[%0t] core_rst_n asserted", $realtime);
      core_rst_n = 1'b0;
      repeat (int'(params[10])) @(posedge core_clk);
      #1.1;
      core_rst_n = 1'b1;
      $display("[%0t] core_rst_n released", $realtime);
    end else begin
      $display("[%0t] fs_rst_n asserted", $realtime);
      fs_rst_n = 1'b0;
      repeat (int'(params[10])) @(posedge fs_clk);
      @(posedge core_clk);
      #1.1;
      fs_rst_n = 1'b1;
      $display("[%0t] fs_rst_n released", $realtime);
    end
  endtask

  function automatic int recon_total(input int pictures);
    int total;
    total = 0;
    for (int p = 0; p < pictures; p++) begin
      total = total + recon_count[p];
    end
    return total;
  endfunction

  initial begin
    core_cycle = 0;
    core_rst_n = 1'b0;
    fs_rst_n = 1'b0;
    start = 1'b0;
    reset_asserted = 1'b0;
    reset_released = 1'b0;
    request_hold = 1'b0;
    recon_release = 1'b0;
    coef_hold = 1'b0;
    command_resume = 1'b0;
    quiet = 1'b0;
    wait (loaded);
    repeat (10) @(posedge fs_clk);
    #2.1;
    fs_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #1.1;
    core_rst_n = 1'b1;
    start = 1'b1;

    // Core reset with about 20 of a macroblock's reconstruction beats out.
    // The frame store holds req_ready low from a few beats earlier and the
    // recon sink stops at the cut, so that a request and a beat are waiting
    // across the reset.
    if (reset_kind == RESET_CORE) begin
      wait (recon_picture >= 0 && recon_picture < picture_count && abandoned[recon_picture]
            && recon_position >= hold_at - HOLD_LEAD);
      request_hold = 1'b1;
      wait (recon_position >= hold_at);
      for (int i = 0; i < WAIT_LIMIT && !(req_valid && recon_valid); i++) begin
        @(posedge fs_clk);
      end
      $display("[%0t] core reset after beat %0d of macroblock %0d of picture %0d, %0d beats owed, %s, %s",
               $realtime, recon_position % 64, recon_position / 64, recon_picture, beats_owed,
               req_valid ? $sformatf("request %08h waiting", req_data) : "no request waiting",
               recon_valid ? $sformatf("beat %016h waiting", recon_data) : "no beat waiting");
    end

    // fs reset in mid-delivery of a fetch with a packet open, and coef_ready
    // low across the reset
    if (reset_kind == RESET_FS) begin
      wait (reset_trigger);
      coef_hold = 1'b1;
    end

    if (reset_kind != 0) begin
      #2.3;
      reset_asserted = 1'b1;
      pulse_reset(reset_kind);
      reset_released = 1'b1;
      repeat (HOLD_AFTER) @(posedge fs_clk);
      request_hold = 1'b0;
      recon_release = 1'b1;
      coef_hold = 1'b0;
    end

    // Reset while the block is idle between two pictures, with the unit
    // clocks gated, then the next picture at once
    if (idle_reset_kind != 0) begin
      wait (command_paused);
      wait (coef_picture >= idle_picture && recon_beats >= recon_total(idle_picture));
      repeat (IDLE_SETTLE) @(posedge core_clk);
      if (req_valid || recon_valid || coef_valid || beats_owed != 0) begin
        fail("the block is not idle before the idle reset");
      end
      $display("[%0t] idle reset before picture %0d after %0d requests, %0d fill beats, %0d recon beats", $realtime,
               idle_picture, requests_taken, beats_sent, recon_beats);
      quiet = 1'b1;
      #2.3;
      if (idle_reset_kind == RESET_FS && resume_delay == 0) begin
        command_resume = 1'b1;
      end
      resume_armed = idle_reset_kind == RESET_FS && resume_delay > 0;
      pulse_reset(idle_reset_kind);
      resume_armed = 1'b0;
      command_resume = 1'b1;
    end
  end

  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL [%0t] %s", $realtime, text);
  endtask

  // HANDSHAKE ASSERTIONS
  // An offered word holds, with its data, until it is taken. Only a reset of
  // the port's own domain may withdraw it.
  assert property (@(posedge fs_clk) disable iff (!fs_rst_n || !loaded)
                   req_valid && !req_ready |=> req_valid && $stable(req_data))
    else fail($sformatf("req_valid fell or req_data changed before its transfer, now %0b %08h", req_valid,
                        req_data));

  assert property (@(posedge fs_clk) disable iff (!fs_rst_n || !loaded)
                   recon_valid && !recon_ready |=> recon_valid && $stable({recon_first, recon_data}))
    else fail($sformatf("recon_valid fell or the beat changed before its transfer, now %0b %0b %016h", recon_valid,
                        recon_first, recon_data));

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !loaded)
                   coef_valid && !coef_ready |=> coef_valid && $stable({coef_last, coef_data}))
    else fail($sformatf("coef_valid fell or the word changed before its transfer, now %0b %0b %08h", coef_valid,
                        coef_last, coef_data));

  // CORE PORT RULES
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (cmd_valid && cmd_ready) begin
        fail("command word taken while core_rst_n is low");
      end
      if (coef_valid && coef_ready) begin
        fail("output word transferred while core_rst_n is low");
      end
    end
    if (quiet && coef_valid) begin
      fail($sformatf("word %08h offered after the idle reset before the next picture", coef_data));
      quiet = 1'b0;
    end
    if (quiet && pictures_accepted > idle_picture) begin
      quiet = 1'b0;
    end
  end

  // FS PORT RULES
  // Under a core reset the fs side still drops owed fill beats, and may only
  // hand over the one request and the one beat that it offered before.
  int core_reset_requests = 0;
  int core_reset_beats = 0;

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

    if (core_rst_n) begin
      core_reset_requests = 0;
      core_reset_beats = 0;
    end else begin
      if (req_valid && req_ready) begin
        core_reset_requests = core_reset_requests + 1;
      end
      if (recon_valid && recon_ready) begin
        core_reset_beats = core_reset_beats + 1;
      end
      if (core_reset_requests > 1 && req_valid && req_ready) begin
        fail("more than the one held request sent while core_rst_n is low");
      end
      if (core_reset_beats > 1 && recon_valid && recon_ready) begin
        fail("more than the one held recon beat sent while core_rst_n is low");
      end
    end

    if (quiet && (req_valid || recon_valid)) begin
      fail(req_valid ? $sformatf("request %08h offered after the idle reset before the next picture", req_data)
                     : $sformatf("recon beat %016h offered after the idle reset before the next picture", recon_data));
      quiet = 1'b0;
    end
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
  initial begin
    first_request_cycle = -1;
  end

  always @(posedge fs_clk) begin
    if (fs_rst_n && req_valid && req_ready && first_request_cycle < 0) begin
      first_request_cycle = core_cycle;
    end
  end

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

  // Whole-picture period, from the core_clk cycle in which the frame store
  // takes the first request to the one in which the VLC takes the last word
  // of the last macroblock, divided by the macroblock count. Pipeline fill,
  // row changes and drain are all inside it.
  task automatic report_picture();
    int     width;
    int     count;
    longint span;
    longint mid_total;
    longint mid_worst;
    int     mid_count;
    longint row_total;
    longint row_worst;
    int     row_count;
    real    period;
    width = picture_width[0];
    count = width * picture_height[0];
    if (picture_count != 1 || first_request_cycle < 0) begin
      fail("the picture figures need a run of one picture");
      return;
    end
    for (int k = 0; k < count; k++) begin
      if (header_cycle[k] < 0 || last_cycle[k] < 0) begin
        fail($sformatf("no header or last word seen for macroblock %0d", k));
        return;
      end
    end

    // Header intervals mid-row, and the three around each row change that
    // the mid-row figure leaves out
    mid_total = 0;
    mid_worst = 0;
    mid_count = 0;
    row_total = 0;
    row_worst = 0;
    row_count = 0;
    for (int k = 1; k < count; k++) begin
      longint interval;
      interval = header_cycle[k] - header_cycle[k - 1];
      if (k % width >= 1 && k % width <= width - 3) begin
        mid_total = mid_total + interval;
        mid_count = mid_count + 1;
        mid_worst = interval > mid_worst ? interval : mid_worst;
      end else begin
        row_total = row_total + interval;
        row_count = row_count + 1;
        row_worst = interval > row_worst ? interval : row_worst;
      end
    end
    span = last_cycle[count - 1] - first_request_cycle;
    period = real'(span) / real'(count);
    $display("picture: %0d x %0d macroblocks, first request at core_clk cycle %0d, first header %0d, last header %0d, last word %0d",
             width, picture_height[0], first_request_cycle, header_cycle[0], header_cycle[count - 1],
             last_cycle[count - 1]);
    if (mid_count > 0) begin
      $display("picture: %0d mid-row header intervals, mean %0.1f, worst %0d", mid_count,
               real'(mid_total) / real'(mid_count), mid_worst);
    end
    if (row_count > 0) begin
      $display("picture: %0d header intervals at row changes, mean %0.1f, worst %0d", row_count,
               real'(row_total) / real'(row_count), row_worst);
    end
    $display("picture: %0d cycles for %0d macroblocks, %0.1f cycles a macroblock (design %0d, 25 frames/s %0d)", span,
             count, period, PERIOD_DESIGN, PERIOD_FRAME_RATE);
    $display("FIGURE picture_mb_cycles %0.1f", period);
    if (mid_worst > PERIOD_DESIGN) begin
      fail($sformatf("worst mid-row interval of %0d cycles is over the %0d of the design", mid_worst, PERIOD_DESIGN));
    end
    if (period > real'(PERIOD_FRAME_RATE)) begin
      fail($sformatf("%0.1f cycles a macroblock is over the %0d of 25 frames/s", period, PERIOD_FRAME_RATE));
    end

    // Latency of every macroblock of a P picture
    if (int'(params[PICTURE_BASE]) == PICTURE_P) begin
      longint latency_total;
      longint latency_worst;
      int     worst_macroblock;
      latency_total = 0;
      latency_worst = -1;
      worst_macroblock = -1;
      for (int k = 0; k < count; k++) begin
        longint filled;
        longint delay;
        filled = last_current_beat[(k / width) * WIDTH_LIMIT + k % width];
        if (filled < 0) begin
          fail($sformatf("no current-picture beat seen for macroblock %0d", k));
          return;
        end
        delay = last_cycle[k] - filled;
        latency_total = latency_total + delay;
        if (delay > latency_worst) begin
          latency_worst = delay;
          worst_macroblock = k;
        end
      end
      $display("latency: %0d macroblocks, mean %0.1f, worst %0d at macroblock (%0d,%0d), limit %0d", count,
               real'(latency_total) / real'(count), latency_worst, worst_macroblock % width,
               worst_macroblock / width, LATENCY_LIMIT);
      $display("FIGURE mb_latency %0d", latency_worst);
      if (latency_worst > LATENCY_LIMIT) begin
        fail($sformatf("latency of %0d cycles is over the limit of %0d", latency_worst, LATENCY_LIMIT));
      end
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
      if (coef_packet_open) begin
        fail($sformatf("a packet is still open after %0d words", coef_packet_words));
      end
      if (reset_kind == RESET_FS && coef_open_at_cut && coef_aborts != 1) begin
        fail($sformatf("the packet open at the fs reset ended with %0d abort words", coef_aborts));
      end
      $display("checked %0d output words and %0d recon beats; frame store took %0d requests and sent %0d beats",
               coef_words, recon_beats, requests_taken, beats_sent);
      if (measure == MEASURE_CYCLES) begin
        report_cycles();
      end
      if (measure == MEASURE_PICTURE) begin
        report_picture();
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
