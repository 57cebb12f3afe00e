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
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [31:0] cmd_data,
  output int          pictures_accepted,
  output logic        paused,
  output logic        finished
);

  import tb_package::*;

  localparam int OPCODE_MATRIX = 2;
  localparam int MATRIX_WORDS = 65;

  logic [31:0] words [4096];
  logic [31:0] random_state;
  int          index;
  logic        taken;
  logic        replaying;

  // Transfers are sampled on the rising edge and the port is driven on the
  // falling edge, so the block never sees a change at its own sampling edge.
  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready && core_rst_n) begin
      taken = 1'b1;
      for (int p = 0; p < picture_count; p++) begin
        if (picture_word[p] == index && !replaying) begin
          pictures_accepted <= p + 1;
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
        wait (reset_released);
      end
      if (index == pause_index && !resume) begin
        paused = 1'b1;
        wait (resume);
        paused = 1'b0;
        if (replay_matrices) begin
          replay();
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
        index = index + 1;
      end
    end
    finished = 1'b1;
  end

endmodule
