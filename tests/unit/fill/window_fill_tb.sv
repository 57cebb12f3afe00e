// Unit bench of window_fill: slots from a case file, a frame store on the core side, chroma traffic and the arbiters.
`timescale 1ns/1ps
module window_fill_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;

  logic        start = 1'b0;
  logic        done;
  logic        busy;
  logic [5:0]  width_mb = '0;
  logic [5:0]  height_mb = '0;
  logic [1:0]  num_refs = '0;
  logic        fill_cur_enable = 1'b0;
  logic [5:0]  cur_mb_x = '0;
  logic [5:0]  cur_mb_y = '0;
  logic [1:0]  cur_slot = '0;
  logic        dec_cur_slot = 1'b0;
  logic        dec_enable = 1'b0;
  logic [5:0]  dec_mb_x = '0;
  logic [5:0]  dec_mb_y = '0;
  logic        dec_row_start = 1'b0;
  logic        win_enable = 1'b0;
  logic [5:0]  win_mb_x = '0;
  logic [5:0]  win_mb_y = '0;
  logic        win_row_start = 1'b0;

  logic        core_req_valid;
  logic        core_req_ready = 1'b0;
  logic [31:0] core_req_data;
  logic        core_fill_valid = 1'b0;
  logic        core_fill_ready;
  logic [63:0] core_fill_data = '0;
  logic        chroma_req_valid = 1'b0;
  logic        chroma_req_ready;
  logic [31:0] chroma_req_data = '0;
  logic        chroma_valid;
  logic        chroma_ready = 1'b0;
  logic [63:0] chroma_data;

  logic        refine_win0_request = 1'b0;
  logic [8:0]  refine_win0_address = '0;
  logic        win0_grant;
  logic        refine_win1_request = 1'b0;
  logic [8:0]  refine_win1_address = '0;
  logic        win1_grant;
  logic        win0_enable;
  logic        win0_write;
  logic [8:0]  win0_address;
  logic        win1_enable;
  logic        win1_write;
  logic [8:0]  win1_address;
  logic [63:0] win_write_data;
  logic        coarse_dec_a_enable = 1'b0;
  logic [8:0]  coarse_dec_a_address = '0;
  logic        dec_a_grant;
  logic        dec_a_enable;
  logic        dec_a_write;
  logic [8:0]  dec_a_address;
  logic [31:0] dec_a_write_data;
  logic        transform_cur_a_enable = 1'b0;
  logic [8:0]  transform_cur_a_address = '0;
  logic        cur_a_grant;
  logic        cur_a_enable;
  logic        cur_a_write;
  logic [8:0]  cur_a_address;
  logic [31:0] cur_a_write_data;

  int errors = 0;
  int slot_number = 0;
  int log_file;

  always #4.237 clk = ~clk;

  window_fill dut (.*);

  function automatic logic [7:0] pixel(input int picture, input int plane, input int x, input int y);
    int value;
    value = (x * 32'h9E37 + y * 32'h85EB + picture * 32'hC2B2 + plane * 32'h27D4) & 32'hFFFF;
    value = value ^ (value >> 7);
    value = (value * 32'h2F) & 32'hFFFF;
    value = value ^ (value >> 5);
    return value[7:0];
  endfunction

  function automatic logic [63:0] beat_of(input logic [31:0] request, input int index);
    logic [63:0] beat;
    int x;
    int y;
    x = int'(request[27:18]) + 8 * (index % (int'(request[7:6]) + 1));
    y = int'(request[17:8]) + index / (int'(request[7:6]) + 1);
    for (int k = 0; k < 8; k++) begin
      beat[8*k +: 8] = pixel(int'(request[31:30]), int'(request[29:28]), x + k, y);
    end
    return beat;
  endfunction

  function automatic int beats_of(input logic [31:0] request);
    return (int'(request[7:6]) + 1) * (int'(request[5:0]) + 1);
  endfunction

  function automatic bit is_chroma_request(input logic [31:0] request);
    return (request[31:30] != 2'd0) && (request[29:28] != 2'd0);
  endfunction

  // FRAME STORE ON THE CORE SIDE
  logic [31:0] accepted [$];
  int          store_beat = 0;
  int          store_random = 5;
  int          beats_delivered = 0;
  logic        store_flush = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || store_flush) begin
      accepted.delete();
      store_beat = 0;
      core_fill_valid <= 1'b0;
      core_req_ready <= 1'b0;
    end else begin
      if (core_req_valid && core_req_ready) begin
        accepted.push_back(core_req_data);
        $fdisplay(log_file, "R %0d %08h", slot_number, core_req_data);
        if ((int'(core_req_data[27:18]) + 8 * (int'(core_req_data[7:6]) + 1) > ((core_req_data[29:28] == 2'd0) ? 16 : 8) * int'(width_mb))
            || (int'(core_req_data[17:8]) + int'(core_req_data[5:0]) + 1 > 16 * int'(height_mb))) begin
          errors = errors + 1;
          $display("%t request %h leaves the picture", $realtime, core_req_data);
        end
      end
      if (core_fill_valid && core_fill_ready) begin
        beats_delivered = beats_delivered + 1;
        store_beat = store_beat + 1;
        if (store_beat == beats_of(accepted[0])) begin
          void'(accepted.pop_front());
          store_beat = 0;
        end
      end
      core_req_ready <= ($urandom(store_random) % 4) != 0;
      if (!core_fill_valid || core_fill_ready) begin
        if ((accepted.size() != 0) && (($urandom(store_random) % 6) != 0)) begin
          core_fill_valid <= 1'b1;
          core_fill_data <= beat_of(accepted[0], store_beat);
        end else begin
          core_fill_valid <= 1'b0;
        end
      end
    end
  end

  // MEMORY WRITE LOG
  always @(posedge clk) begin
    if (win0_enable && win0_write) begin
      $fdisplay(log_file, "W %0d WIN0 %0d %016h", slot_number, win0_address, win_write_data);
    end
    if (win1_enable && win1_write) begin
      $fdisplay(log_file, "W %0d WIN1 %0d %016h", slot_number, win1_address, win_write_data);
    end
    if (dec_a_enable && dec_a_write) begin
      $fdisplay(log_file, "W %0d DEC %0d %08h", slot_number, dec_a_address, dec_a_write_data);
    end
    if (cur_a_enable && cur_a_write) begin
      $fdisplay(log_file, "W %0d CUR %0d %08h", slot_number, cur_a_address, cur_a_write_data);
    end
  end

  // READERS AND ARBITERS
  int reader_random = 77;
  int reads_refused = 0;

  always @(posedge clk) begin
    if (win0_grant == win0_write || win1_grant == win1_write || dec_a_grant == dec_a_write || cur_a_grant == cur_a_write) begin
      errors = errors + 1;
      $display("%t a grant is not the inverse of its write", $realtime);
    end
    if ((refine_win0_request && win0_grant && (!win0_enable || win0_address != refine_win0_address))
        || (refine_win1_request && win1_grant && (!win1_enable || win1_address != refine_win1_address))
        || (coarse_dec_a_enable && dec_a_grant && (!dec_a_enable || dec_a_address != coarse_dec_a_address))
        || (transform_cur_a_enable && cur_a_grant && (!cur_a_enable || cur_a_address != transform_cur_a_address))) begin
      errors = errors + 1;
      $display("%t a granted read did not reach its memory", $realtime);
    end
    if ((refine_win0_request && !win0_grant) || (coarse_dec_a_enable && !dec_a_grant) || (transform_cur_a_enable && !cur_a_grant)) begin
      reads_refused = reads_refused + 1;
    end
    refine_win0_request <= ($urandom(reader_random) % 2) != 0;
    refine_win0_address <= 9'($urandom(reader_random));
    refine_win1_request <= ($urandom(reader_random) % 2) != 0;
    refine_win1_address <= 9'($urandom(reader_random));
    coarse_dec_a_enable <= ($urandom(reader_random) % 2) != 0;
    coarse_dec_a_address <= 9'($urandom(reader_random));
    transform_cur_a_enable <= ($urandom(reader_random) % 2) != 0;
    transform_cur_a_address <= 9'($urandom(reader_random));
  end

  // CHROMA REQUESTS AND BEATS
  logic [31:0] chroma_pending [$];
  int          chroma_to_issue = 0;
  int          chroma_beat = 0;
  int          chroma_random = 31;
  int          chroma_beats = 0;
  logic [31:0] chroma_word;
  int          chroma_words;
  int          chroma_rows;

  always @(posedge clk) begin
    if (!rst_n || store_flush) begin
      chroma_pending.delete();
      chroma_beat = 0;
      chroma_req_valid <= 1'b0;
      chroma_ready <= 1'b0;
    end else begin
      if (chroma_req_valid && chroma_req_ready) begin
        chroma_pending.push_back(chroma_req_data);
      end
      if (chroma_valid && chroma_ready) begin
        chroma_beats = chroma_beats + 1;
        if (chroma_pending.size() == 0) begin
          errors = errors + 1;
          $display("%t chroma beat with no chroma request", $realtime);
        end else begin
          if (chroma_data !== beat_of(chroma_pending[0], chroma_beat)) begin
            errors = errors + 1;
            $display("%t chroma beat %0d of %h is %h", $realtime, chroma_beat, chroma_pending[0], chroma_data);
          end
          chroma_beat = chroma_beat + 1;
          if (chroma_beat == beats_of(chroma_pending[0])) begin
            void'(chroma_pending.pop_front());
            chroma_beat = 0;
          end
        end
      end
      if (!chroma_req_valid || chroma_req_ready) begin
        if ((chroma_to_issue > 0) && (($urandom(chroma_random) % 40) == 0)) begin
          chroma_words = (width_mb >= 2) ? 2 : 1;
          chroma_rows = 1 + ($urandom(chroma_random) % 16);
          chroma_word = '0;
          chroma_word[31:30] = 2'(1 + ($urandom(chroma_random) % 2));
          chroma_word[29:28] = 2'(1 + ($urandom(chroma_random) % 2));
          chroma_word[27:18] = 10'(8 * ($urandom(chroma_random) % (int'(width_mb) + 1 - chroma_words)));
          chroma_word[17:8] = 10'($urandom(chroma_random) % (16 * int'(height_mb) + 1 - chroma_rows));
          chroma_word[7:6] = 2'(chroma_words - 1);
          chroma_word[5:0] = 6'(chroma_rows - 1);
          chroma_req_valid <= 1'b1;
          chroma_req_data <= chroma_word;
          chroma_to_issue = chroma_to_issue - 1;
        end else begin
          chroma_req_valid <= 1'b0;
        end
      end
      chroma_ready <= ($urandom(chroma_random) % 3) != 0;
    end
  end

  // SLOTS
  int case_file;
  int fields;
  int slot_values [17];
  int done_count = 0;
  int cycles;
  int idle_cycles;
  int flush_after;
  int flush_count = 0;

  always @(posedge clk) begin
    if (done) begin
      done_count = done_count + 1;
    end
  end

  initial begin
    string case_name;
    string log_name;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tests/cases/fill/slots.txt";
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "build/unit/fill/window_fill.log";
    end
    case_file = $fopen(case_name, "r");
    log_file = $fopen(log_name, "w");
    if ((case_file == 0) || (log_file == 0)) begin
      $display("WINDOW_FILL FAIL cannot open %s or %s", case_name, log_name);
      $finish;
    end
    #30 rst_n = 1'b1;
    repeat (3) @(posedge clk);

    while (!$feof(case_file)) begin
      fields = $fscanf(case_file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                       slot_values[0], slot_values[1], slot_values[2], slot_values[3], slot_values[4],
                       slot_values[5], slot_values[6], slot_values[7], slot_values[8], slot_values[9],
                       slot_values[10], slot_values[11], slot_values[12], slot_values[13], slot_values[14],
                       slot_values[15], slot_values[16]);
      if (fields != 17) begin
        break;
      end
      @(posedge clk);
      width_mb <= 6'(slot_values[0]);
      height_mb <= 6'(slot_values[1]);
      num_refs <= 2'(slot_values[2]);
      fill_cur_enable <= slot_values[3] != 0;
      cur_mb_x <= 6'(slot_values[4]);
      cur_mb_y <= 6'(slot_values[5]);
      cur_slot <= 2'(slot_values[6]);
      dec_cur_slot <= slot_values[7] != 0;
      dec_enable <= slot_values[8] != 0;
      dec_mb_x <= 6'(slot_values[9]);
      dec_mb_y <= 6'(slot_values[10]);
      dec_row_start <= slot_values[11] != 0;
      win_enable <= slot_values[12] != 0;
      win_mb_x <= 6'(slot_values[13]);
      win_mb_y <= 6'(slot_values[14]);
      win_row_start <= slot_values[15] != 0;
      flush_after = slot_values[16];
      @(posedge clk);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      chroma_to_issue = 3;

      cycles = 0;
      if (flush_after != 0) begin
        $fdisplay(log_file, "F %0d", slot_number);
        flush_count = flush_count + 1;
        wait (beats_delivered >= flush_after);
        @(posedge clk);
        flush <= 1'b1;
        store_flush <= 1'b1;
        @(posedge clk);
        flush <= 1'b0;
        store_flush <= 1'b0;
        repeat (2) @(posedge clk);
        if (busy) begin
          errors = errors + 1;
          $display("%t busy after a flush", $realtime);
        end
        chroma_to_issue = 0;
      end else begin
        while (!done && (cycles < 20000)) begin
          @(posedge clk);
          cycles = cycles + 1;
        end
        if (cycles >= 20000) begin
          errors = errors + 1;
          $display("%t slot %0d gave no done", $realtime, slot_number);
        end
      end
      @(posedge clk);
      slot_number = slot_number + 1;
      // Idle must hold for a few cycles, because a chroma request can be on
      // its way from the bench to the port when the counters reach zero.
      cycles = 0;
      idle_cycles = 0;
      while ((idle_cycles < 3) && (cycles < 20000)) begin
        @(posedge clk);
        cycles = cycles + 1;
        if (busy || (chroma_to_issue > 0) || chroma_req_valid || (chroma_pending.size() != 0)) begin
          idle_cycles = 0;
        end else begin
          idle_cycles = idle_cycles + 1;
        end
      end
      if (cycles >= 20000) begin
        errors = errors + 1;
        $display("%t chroma traffic after slot %0d did not drain", $realtime, slot_number - 1);
      end
    end

    repeat (10) @(posedge clk);
    if (done_count + flush_count != slot_number) begin
      errors = errors + 1;
      $display("%0d done pulses for %0d slots and %0d flushes", done_count, slot_number, flush_count);
    end
    $fclose(log_file);
    if (errors == 0) begin
      $display("WINDOW_FILL PASS %0d slots, %0d beats, %0d chroma beats, %0d reads refused", slot_number, beats_delivered, chroma_beats, reads_refused);
    end else begin
      $display("WINDOW_FILL FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("WINDOW_FILL FAIL timeout");
    $finish;
  end

endmodule
