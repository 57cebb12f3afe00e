// Encoder controller model that sends the command stream of a test case.
`timescale 1ns/1ps

module tb_command_driver (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        loaded,
  input  logic        start,
  input  int          word_count,
  input  int          gap_percent,
  input  int          reset_kind,
  input  int          resume_index,
  input  int          pause_index,
  input  logic        resume,
  input  logic        replay_matrices,
  input  int          picture_count,
  input  int          picture_word [8],
  input  int          seed,
  input  logic        reset_asserted,
  input  logic        reset_released,
  input  longint      core_cycle,
  input  int          picture_width [8],
  input  int          picture_height [8],
  input  int          macroblocks_done,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [31:0] cmd_data,
  output int          pictures_accepted,
  output logic        paused,
  output logic        finished
);

  import tb_package::*;

  localparam int OPCODE_PICTURE = 1;
  localparam int OPCODE_MATRIX = 2;
  localparam int OPCODE_MACROBLOCK = 3;
  localparam int MATRIX_WORDS = 65;

  logic [31:0] words [4096];
  logic [31:0] random_state;
  int          index;
  logic        taken;
  logic        replaying;

  // MACROBLOCK PACING
  // +mb_lag=L offers the packet of macroblock m of the run only once the last
  // words of m - L macroblocks have been taken, as a rate control that sets each
  // code from the bits of the macroblocks before it. +row_cycles=N offers the
  // packets of macroblock row r only N x (r + 1) cycles after the PICTURE packet
  // was taken, as a live source whose rows reach the frame store in real time.
  // +resume_delay=D offers the next packet D cycles after the assertion of an
  // fs reset, in place of at the release.
  int          mb_lag;
  int          row_cycles;
  int          resume_delay;
  int          current_picture;
  longint      picture_taken_cycle;
  int          macroblock_number;
  int          macroblock_in_picture;

  // Transfers are sampled on the rising edge and the port is driven on the
  // falling edge, so the block never sees a change at its own sampling edge.
  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready && core_rst_n) begin
      taken = 1'b1;
      for (int p = 0; p < picture_count; p++) begin
        if (picture_word[p] == index && !replaying) begin
          pictures_accepted <= p + 1;
          current_picture = p;
          picture_taken_cycle = core_cycle;
        end
      end
    end
  end

  task automatic offer(input logic [31:0] word);
    cmd_data = word;
    cmd_valid = 1'b1;
    taken = 1'b0;
    do begin
      @(negedge core_clk);
    end while (!taken);
    cmd_valid = 1'b0;
  endtask

  // WQM keeps its matrices through a core reset, but they must be reloaded
  // before they are relied on, so every MATRIX packet sent so far goes again.
  task automatic replay();
    int first;
    first = 0;
    replaying = 1'b1;
    while (first < index) begin
      if (int'(words[first][31:28]) == OPCODE_MATRIX) begin
        for (int k = 0; k < MATRIX_WORDS; k++) begin
          offer(words[first + k]);
        end
        first = first + MATRIX_WORDS;
      end else begin
        first = first + 1;
      end
    end
    replaying = 1'b0;
    $display("[%0t] command driver: matrices sent again after the core reset", $realtime);
  endtask

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    pictures_accepted = 0;
    finished = 1'b0;
    paused = 1'b0;
    taken = 1'b0;
    replaying = 1'b0;
    index = 0;
    current_picture = -1;
    picture_taken_cycle = 0;
    macroblock_number = 0;
    macroblock_in_picture = 0;
    if (!$value$plusargs("mb_lag=%d", mb_lag)) begin
      mb_lag = 0;
    end
    if (!$value$plusargs("row_cycles=%d", row_cycles)) begin
      row_cycles = 0;
    end
    if (!$value$plusargs("resume_delay=%d", resume_delay)) begin
      resume_delay = -1;
    end
    wait (loaded);
    $readmemh({case_directory(), "/commands.hex"}, words);
    random_state = 32'h2545f491 ^ seed;

    // The first word after a reset is offered as the pin is released
    wait (start);
    while (index < word_count) begin
      if (index > 0 && !(reset_kind != 0 && index == resume_index)) begin
        random_state = next_random(random_state);
        while ((random_state % 100) < gap_percent) begin
          @(negedge core_clk);
          random_state = next_random(random_state);
        end
      end

      // Words of the abandoned picture not taken before the reset are dropped
      if (reset_kind != 0 && reset_asserted && index < resume_index) begin
        $display("[%0t] command driver: words %0d to %0d dropped at the reset", $realtime, index, resume_index - 1);
        index = resume_index;
      end
      if (reset_kind != 0 && index == resume_index) begin
        if (resume_delay >= 0) begin
          wait (reset_asserted);
          repeat (resume_delay) begin
            @(negedge core_clk);
          end
        end else begin
          wait (reset_released);
        end
      end
      if (index == pause_index && !resume) begin
        paused = 1'b1;
        wait (resume);
        paused = 1'b0;
        if (replay_matrices) begin
          replay();
        end
      end

      if (int'(words[index][31:28]) == OPCODE_PICTURE) begin
        macroblock_in_picture = 0;
      end
      if (int'(words[index][31:28]) == OPCODE_MACROBLOCK && current_picture >= 0
          && macroblock_in_picture < picture_width[current_picture] * picture_height[current_picture]) begin
        while ((mb_lag > 0 && macroblock_number >= mb_lag && macroblocks_done <= macroblock_number - mb_lag)
               || (row_cycles > 0 && core_cycle < picture_taken_cycle
                   + longint'(row_cycles) * longint'(macroblock_in_picture / picture_width[current_picture] + 1))) begin
          @(negedge core_clk);
        end
      end

      cmd_data = words[index];
      cmd_valid = 1'b1;
      taken = 1'b0;

      forever begin
        @(negedge core_clk);
        if (taken) begin
          break;
        end
        if (reset_kind != 0 && reset_asserted && index < resume_index) begin
          break;
        end
      end
      cmd_valid = 1'b0;
      if (taken) begin
        if (int'(words[index][31:28]) == OPCODE_MACROBLOCK && current_picture >= 0
            && macroblock_in_picture < picture_width[current_picture] * picture_height[current_picture]) begin
          macroblock_number = macroblock_number + 1;
          macroblock_in_picture = macroblock_in_picture + 1;
        end
        index = index + 1;
      end
    end
    finished = 1'b1;
  end

endmodule
