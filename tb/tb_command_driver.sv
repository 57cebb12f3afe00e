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
  input  int          picture_count,
  input  int          picture_word [8],
  input  int          seed,
  input  logic        reset_asserted,
  input  logic        reset_released,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [31:0] cmd_data,
  output int          pictures_accepted,
  output logic        finished
);

  import tb_package::*;

  logic [31:0] words [4096];
  logic [31:0] random_state;
  int          index;
  logic        taken;

  // Transfers are sampled on the rising edge and the port is driven on the
  // falling edge, so the block never sees a change at its own sampling edge.
  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready && core_rst_n) begin
      taken = 1'b1;
      for (int p = 0; p < picture_count; p++) begin
        if (picture_word[p] == index) begin
          pictures_accepted <= p + 1;
        end
      end
    end
  end

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    pictures_accepted = 0;
    finished = 1'b0;
    taken = 1'b0;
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
