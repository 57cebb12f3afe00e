// Unit bench of fs_interface: traffic both ways, a core-only reset and an fs-only reset in mid-strip.
`timescale 1ns/1ps
module fs_interface_tb;

  logic        core_clk = 1'b0;
  logic        fs_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fs_rst_n = 1'b0;
  logic        rst_n;

  logic        req_valid;
  logic        req_ready = 1'b0;
  logic [31:0] req_data;
  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [63:0] fill_data = '0;
  logic        recon_valid;
  logic        recon_ready = 1'b0;
  logic [63:0] recon_data;
  logic        recon_first;

  logic        core_flush;
  logic        core_req_valid = 1'b0;
  logic        core_req_ready;
  logic [31:0] core_req_data = '0;
  logic        core_fill_valid;
  logic        core_fill_ready = 1'b0;
  logic [63:0] core_fill_data;
  logic        core_recon_valid = 1'b0;
  logic        core_recon_ready;
  logic [63:0] core_recon_data = '0;
  logic        core_recon_first = 1'b0;

  int errors = 0;

  // CLOCKS AND CORE RESET
  initial begin
    #1.1;
    forever #4.237 core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #4.6295 fs_clk = ~fs_clk;
  end

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  fs_interface dut (
    .fs_clk           (fs_clk),
    .fs_rst_n         (fs_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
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
    .rst_n            (rst_n),
    .core_flush       (core_flush),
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

  function automatic int beats_of(input logic [31:0] request);
    return (int'(request[7:6]) + 1) * (int'(request[5:0]) + 1);
  endfunction

  // FRAME STORE MODEL
  logic [31:0] accepted [$];
  int          fs_beat = 0;
  int          fs_random = 17;
  int          fs_beats_sent = 0;

  always @(posedge fs_clk or negedge fs_rst_n) begin
    if (!fs_rst_n) begin
      accepted.delete();
      fs_beat = 0;
      fill_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        accepted.push_back(req_data);
      end
      if (fill_valid && fill_ready) begin
        fs_beats_sent = fs_beats_sent + 1;
        fs_beat = fs_beat + 1;
        if (fs_beat == beats_of(accepted[0])) begin
          void'(accepted.pop_front());
          fs_beat = 0;
        end
      end
      req_ready <= ($urandom(fs_random) % 4) != 0;
      fs_random = fs_random + 3;
      if (!fill_valid || fill_ready) begin
        if ((accepted.size() != 0) && (($urandom(fs_random) % 5) != 0)) begin
          fill_valid <= 1'b1;
          fill_data <= {accepted[0], 16'(fs_beat), 16'h5A5A};
        end else begin
          fill_valid <= 1'b0;
        end
        fs_random = fs_random + 5;
      end
    end
  end

  // RECONSTRUCTION SINK
  int recon_epoch = -1;
  int recon_count = 0;
  int recon_received = 0;
  int recon_random = 23;

  always @(posedge fs_clk) begin
    if (recon_valid && recon_ready) begin
      recon_received = recon_received + 1;
      if (recon_first != (recon_data[47:16] == 0)) begin
        errors = errors + 1;
        $display("%t recon_first %0d with beat %h", $realtime, recon_first, recon_data);
      end
      if (recon_data[15:0] != 16'hC0DE) begin
        errors = errors + 1;
        $display("%t recon beat %h is not a written beat", $realtime, recon_data);
      end else if (int'(recon_data[63:48]) == recon_epoch) begin
        if (int'(recon_data[47:16]) != recon_count + 1) begin
          errors = errors + 1;
          $display("%t recon beat %0d of epoch %0d after %0d", $realtime, recon_data[47:16], recon_epoch, recon_count);
        end
        recon_count = int'(recon_data[47:16]);
      end else if ((int'(recon_data[63:48]) > recon_epoch) && (recon_data[47:16] == 0)) begin
        recon_epoch = int'(recon_data[63:48]);
        recon_count = 0;
      end else begin
        errors = errors + 1;
        $display("%t recon beat %h out of order (epoch %0d, count %0d)", $realtime, recon_data, recon_epoch, recon_count);
      end
    end
    recon_ready <= ($urandom(recon_random) % 3) != 0;
    recon_random = recon_random + 7;
  end

  // CORE MODEL
  logic [31:0] to_send [$];
  logic [31:0] expected [$];
  int          core_beat = 0;
  int          core_random = 29;
  int          core_received = 0;
  int          flush_count = 0;
  int          epoch = 0;
  int          recon_sent = 0;
  int          recon_target = 0;
  logic [31:0] first_after_reset = '0;
  logic        hold_first = 1'b0;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      to_send.delete();
      expected.delete();
      core_beat = 0;
      core_fill_ready <= 1'b0;
      core_recon_valid <= 1'b0;
      recon_sent = 0;
      // The first request after the reset is already on the port in the
      // first cycle that the core is out of reset.
      core_req_valid <= hold_first;
      core_req_data <= first_after_reset;
    end else begin
      if (core_req_valid && core_req_ready) begin
        expected.push_back(core_req_data);
      end
      if (core_fill_valid && core_fill_ready) begin
        core_received = core_received + 1;
        if (expected.size() == 0) begin
          errors = errors + 1;
          $display("%t fill beat %h with no request outstanding", $realtime, core_fill_data);
        end else if ((core_fill_data[63:32] != expected[0]) || (int'(core_fill_data[31:16]) != core_beat)) begin
          errors = errors + 1;
          $display("%t fill beat %h, expected request %h beat %0d", $realtime, core_fill_data, expected[0], core_beat);
          core_beat = core_beat + 1;
        end else begin
          core_beat = core_beat + 1;
        end
        if ((expected.size() != 0) && (core_beat == beats_of(expected[0]))) begin
          void'(expected.pop_front());
          core_beat = 0;
        end
      end
      if (core_flush) begin
        flush_count = flush_count + 1;
        to_send.delete();
        expected.delete();
        core_beat = 0;
        epoch = epoch + 1;
        recon_sent = 0;
        recon_target = 0;
        core_req_valid <= 1'b0;
        core_recon_valid <= 1'b0;
      end else begin
        if (!core_req_valid || core_req_ready) begin
          if (to_send.size() != 0) begin
            core_req_valid <= 1'b1;
            core_req_data <= to_send.pop_front();
          end else begin
            core_req_valid <= 1'b0;
          end
        end
        if (!core_recon_valid || core_recon_ready) begin
          if ((recon_sent < recon_target) && (($urandom(core_random) % 3) != 0)) begin
            core_recon_valid <= 1'b1;
            core_recon_data <= {16'(epoch), 32'(recon_sent), 16'hC0DE};
            core_recon_first <= recon_sent == 0;
            recon_sent = recon_sent + 1;
          end else begin
            core_recon_valid <= 1'b0;
          end
        end
      end
      core_fill_ready <= ($urandom(core_random) % 3) != 0;
      core_random = core_random + 13;
    end
  end

  // RESET RULES
  always @(posedge fs_clk) begin
    if (!dut.fs_reset_n && (fill_ready || req_valid || recon_valid)) begin
      errors = errors + 1;
      $display("%t west port open during the fs reset", $realtime);
    end
    if (!dut.core_active && fill_ready && (dut.owed == 0)) begin
      errors = errors + 1;
      $display("%t fill_ready high in a core reset with no beat owed", $realtime);
    end
  end

  // A beat already in the core_fill_valid register when the fs reset is
  // seen is still a written beat, so that check starts a cycle later.
  logic fs_active_delayed = 1'b0;

  always @(posedge core_clk) begin
    if ((!rst_n || !dut.fs_active) && (core_req_ready || core_recon_ready)) begin
      errors = errors + 1;
      $display("%t core request or recon port open during a reset", $realtime);
    end
    if ((!rst_n || !dut.fs_active && !fs_active_delayed) && core_fill_valid) begin
      errors = errors + 1;
      $display("%t core fill port open during a reset", $realtime);
    end
    fs_active_delayed <= dut.fs_active;
  end

  // SCENARIO
  function automatic logic [31:0] request_word(input int serial, input int width, input int height);
    logic [31:0] word;
    word = '0;
    word[31:30] = 2'(serial % 3);
    word[27:8] = 20'(serial);
    word[7:6] = 2'(width - 1);
    word[5:0] = 6'(height - 1);
    return word;
  endfunction

  task automatic wait_drained(input string phase);
    int cycles;
    cycles = 0;
    while (((to_send.size() != 0) || (expected.size() != 0) || core_req_valid || (recon_sent < recon_target)) && (cycles < 200000)) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    if (cycles >= 200000) begin
      errors = errors + 1;
      $display("%s: traffic did not drain", phase);
    end
    repeat (100) @(posedge fs_clk);
  endtask

  int serial = 1;
  int random_scenario = 41;
  int width;
  int height;
  int sent_before;
  int recon_before;

  initial begin
    #100 fs_rst_n = 1'b1;
    #37 core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    // Normal traffic
    for (int i = 0; i < 40; i++) begin
      width = 1 + ($urandom(random_scenario) % 4);
      height = 1 + ($urandom(random_scenario) % 40);
      to_send.push_back(request_word(serial, width, height));
      serial = serial + 1;
    end
    recon_target = 300;
    wait_drained("normal traffic");
    $display("normal traffic: %0d fill beats, %0d recon beats", core_received, recon_received);

    // Core-only reset in mid-strip
    to_send.push_back(request_word(serial, 2, 40));
    to_send.push_back(request_word(serial + 1, 2, 40));
    to_send.push_back(request_word(serial + 2, 2, 40));
    serial = serial + 3;
    recon_target = 1000;
    sent_before = core_received;
    wait (core_received == sent_before + 21);
    #3.3;
    first_after_reset = request_word(serial, 2, 16);
    hold_first = 1'b1;
    serial = serial + 1;
    core_rst_n = 1'b0;
    #250;
    core_rst_n = 1'b1;
    @(posedge rst_n);
    hold_first = 1'b0;
    epoch = epoch + 1;
    to_send.push_back(request_word(serial, 1, 17));
    serial = serial + 1;
    recon_target = 40;
    wait_drained("core reset");
    $display("core reset: %0d beats sent by the frame store, %0d taken by the core", fs_beats_sent, core_received);

    // fs-only reset in mid-strip
    for (int i = 0; i < 6; i++) begin
      to_send.push_back(request_word(serial, 2, 40));
      serial = serial + 1;
    end
    recon_target = 1000;
    sent_before = core_received;
    recon_before = recon_received;
    wait ((core_received == sent_before + 37) && (recon_received > recon_before + 20));
    #2.1;
    fs_rst_n = 1'b0;
    #250;
    fs_rst_n = 1'b1;
    @(posedge dut.fs_reset_n);
    @(posedge core_clk);
    to_send.push_back(request_word(serial, 2, 16));
    to_send.push_back(request_word(serial + 1, 1, 40));
    serial = serial + 2;
    recon_target = 64;
    wait_drained("fs reset");
    if (flush_count != 1) begin
      errors = errors + 1;
      $display("core_flush pulsed %0d times for one fs reset", flush_count);
    end
    $display("fs reset: %0d fill beats and %0d recon beats in all", core_received, recon_received);

    if (errors == 0) begin
      $display("FS_INTERFACE PASS");
    end else begin
      $display("FS_INTERFACE FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FS_INTERFACE FAIL timeout");
    $finish;
  end

endmodule
