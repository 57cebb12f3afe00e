// VLC model that takes the output words under back-pressure and checks them against the expected stream.
`timescale 1ns/1ps

module tb_coef_sink #(
  parameter int MACROBLOCK_LIMIT = 32,
  parameter int WIDTH_LIMIT = 8,
  parameter int COEF_LIMIT = 8192
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fs_rst_n,
  input  logic        loaded,
  input  int          picture_count,
  input  int          picture_width [8],
  input  int          coef_start [8],
  input  int          coef_count [8],
  input  logic        abandoned [8],
  input  int          pictures_accepted,
  input  int          ready_mode,
  input  int          hold_cycles,
  input  logic        hold,
  input  int          seed,
  input  longint      core_cycle,
  input  longint      last_current_beat [MACROBLOCK_LIMIT],
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [31:0] coef_data,
  input  logic        coef_last,
  output int          picture,
  output int          words_checked,
  output logic        packet_open,
  output int          packet_words,
  output logic        open_at_cut,
  output int          aborts,
  output logic        complete,
  output longint      header_cycle [MACROBLOCK_LIMIT],
  output longint      last_cycle [MACROBLOCK_LIMIT],
  output longint      worst_latency,
  output int          errors
);

  import tb_package::*;

  logic [32:0] expected [COEF_LIMIT];
  logic [31:0] random_state;
  int          position;
  int          macroblock;
  int          stretch;
  int          stall;
  logic        closed;
  int          switched;
  logic        fs_cut;

  initial begin
    errors = 0;
    words_checked = 0;
    picture = 0;
    position = 0;
    macroblock = 0;
    stretch = 0;
    stall = 0;
    closed = 1'b0;
    switched = 0;
    packet_open = 1'b0;
    packet_words = 0;
    open_at_cut = 1'b0;
    aborts = 0;
    fs_cut = 1'b0;
    worst_latency = -1;
    coef_ready = 1'b0;
    foreach (header_cycle[i]) begin
      header_cycle[i] = -1;
      last_cycle[i] = -1;
    end
    wait (loaded);
    $readmemh({case_directory(), "/coef.hex"}, expected);
    random_state = 32'h68e31da4 ^ seed;
  end

  assign complete = loaded && picture >= picture_count;

  // Words of the picture in flight are lost with a core reset, which also
  // resets the VLC and with it the open packet. A pin that powers up high
  // falls at time zero, and only a fall after a release counts.
  logic released = 1'b0;
  logic fs_released = 1'b0;

  always @(posedge core_rst_n) begin
    released = 1'b1;
  end

  always @(posedge fs_rst_n) begin
    fs_released = 1'b1;
  end

  always @(negedge core_rst_n) begin
    if (released && loaded) begin
      if (picture < picture_count && abandoned[picture]) begin
        closed = 1'b1;
      end
      packet_open = 1'b0;
      packet_words = 0;
    end
  end

  // After an fs reset one abort word may close the packet left open
  always @(negedge fs_rst_n) begin
    if (fs_released && loaded) begin
      fs_cut = 1'b1;
      open_at_cut = packet_open;
      $display("[%0t] coef: fs reset with %s", $realtime,
               packet_open ? $sformatf("a packet open after %0d words", packet_words) : "no packet open");
    end
  end

  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL [%0t] coef: %s", $realtime, text);
  endtask

  // CHECK AND READY
  always @(posedge core_clk) begin
    if (loaded) begin

      // A new picture after an abandoned one starts its stream afresh, once
      // the cut packet has been closed
      if (pictures_accepted > switched && !packet_open) begin
        switched = pictures_accepted;
        if (switched >= 2 && abandoned[switched - 2] && picture == switched - 2) begin
          $display("[%0t] coef: picture %0d abandoned after %0d of %0d words", $realtime, picture, position,
                   coef_count[picture]);
          picture = switched - 1;
          position = 0;
          macroblock = 0;
          closed = 1'b0;
        end
      end

      if (coef_valid && coef_ready && core_rst_n && coef_data[31:30] == 2'd3) begin
        if (coef_data != 32'hc0000000 || !coef_last) begin
          fail($sformatf("abort word %08h last %0b, expected c0000000 last 1", coef_data, coef_last));
        end
        if (!fs_cut) begin
          fail("abort word with no fs reset since the last one");
        end else if (!packet_open) begin
          fail("abort word with no packet open");
        end else begin
          $display("[%0t] coef: abort word closes the packet after %0d words", $realtime, packet_words);
        end
        if (picture < picture_count && abandoned[picture]) begin
          closed = 1'b1;
        end
        aborts = aborts + 1;
        fs_cut = 1'b0;
        packet_open = 1'b0;
        packet_words = 0;
      end else if (coef_valid && coef_ready && core_rst_n) begin
        logic [32:0] want;
        longint      filled;
        if (coef_data[31:30] == 2'd0 && packet_open) begin
          fail($sformatf("header %08h joins the packet left open after %0d words", coef_data, packet_words));
        end
        packet_open = !coef_last;
        packet_words = coef_last ? 0 : packet_words + 1;
        if (picture >= picture_count) begin
          fail($sformatf("extra word %08h last %0b after the end of the stream", coef_data, coef_last));
        end else if (closed) begin
          fail($sformatf("word %08h of abandoned picture %0d after the reset", coef_data, picture));
        end else begin
          want = expected[coef_start[picture] + position];
          if ({coef_last, coef_data} !== want) begin
            fail($sformatf("picture %0d macroblock %0d (%0d,%0d) word %0d: got %08h last %0b, expected %08h last %0b",
                           picture, macroblock, macroblock % picture_width[picture],
                           macroblock / picture_width[picture], position, coef_data, coef_last,
                           want[31:0], want[32]));
          end
          if (want[31:30] == 2'd0) begin
            if (picture == 0 && macroblock < MACROBLOCK_LIMIT) begin
              header_cycle[macroblock] = core_cycle;
            end
            // Hold ready low from the header of the last macroblock of a picture
            if (position + 259 >= coef_count[picture] && hold_cycles > 0) begin
              stall = hold_cycles;
              $display("[%0t] coef: ready low for %0d cycles from the last header of picture %0d", $realtime,
                       hold_cycles, picture);
            end
          end
          if (want[32]) begin
            if (picture == 0 && macroblock < MACROBLOCK_LIMIT) begin
              last_cycle[macroblock] = core_cycle;
            end
            filled = last_current_beat[(macroblock / picture_width[picture]) * WIDTH_LIMIT
                                       + macroblock % picture_width[picture]];
            if (filled >= 0 && core_cycle - filled > worst_latency) begin
              worst_latency = core_cycle - filled;
            end
            macroblock = macroblock + 1;
          end
          words_checked = words_checked + 1;
          position = position + 1;

          // Hold it low again with only the last word of the picture left
          if (position + 1 == coef_count[picture] && hold_cycles > 0) begin
            stall = hold_cycles;
            $display("[%0t] coef: ready low for %0d cycles before the last word of picture %0d", $realtime,
                     hold_cycles, picture);
          end
          if (position == coef_count[picture]) begin
            picture = picture + 1;
            position = 0;
            macroblock = 0;
          end
        end
      end

      // READY PATTERN
      if (hold) begin
        coef_ready <= 1'b0;
      end else if (stall > 0) begin
        stall = stall - 1;
        coef_ready <= 1'b0;
      end else if (ready_mode == 0) begin
        coef_ready <= 1'b1;
      end else if (stretch == 0) begin
        random_state = next_random(random_state);
        stretch = coef_ready ? 1 + int'(random_state % 600) : 1 + int'(random_state % 300);
        coef_ready <= !coef_ready;
      end else begin
        stretch = stretch - 1;
      end
    end
  end

endmodule
