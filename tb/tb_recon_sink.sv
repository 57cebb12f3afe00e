// Frame-store model of the reconstruction port, placing beats by their count from recon_first.
`timescale 1ns/1ps

module tb_recon_sink #(
  parameter int RECON_LIMIT = 4096
) (
  input  logic        fs_clk,
  input  logic        fs_rst_n,
  input  logic        core_rst_n,
  input  int          crossing,
  input  logic        loaded,
  input  int          picture_count,
  input  int          recon_start [8],
  input  int          recon_count [8],
  input  logic        abandoned [8],
  input  int          stall_percent,
  input  int          hold_at,
  input  logic        hold_release,
  input  int          seed,
  input  logic        recon_valid,
  output logic        recon_ready,
  input  logic [63:0] recon_data,
  input  logic        recon_first,
  output int          picture,
  output int          position,
  output int          beats_checked,
  output logic        complete,
  output int          errors
);

  import tb_package::*;

  logic [63:0] expected [RECON_LIMIT];
  logic [31:0] random_state;
  int          last_picture;
  int          resets;
  int          held_beats;
  int          core_countdown;
  logic        holding;

  initial begin
    errors = 0;
    beats_checked = 0;
    picture = -1;
    position = 0;
    last_picture = -1;
    resets = 0;
    held_beats = 0;
    core_countdown = 0;
    holding = 1'b0;
    recon_ready = 1'b0;
    wait (loaded);
    $readmemh({case_directory(), "/recon.hex"}, expected);
    random_state = 32'h7f4a7c15 ^ seed;
    for (int p = 0; p < picture_count; p++) begin
      if (recon_count[p] > 0) begin
        last_picture = p;
      end
    end
  end

  always_comb begin
    complete = loaded && (last_picture < 0 || (picture == last_picture && position == recon_count[picture]));
  end

  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL [%0t] recon: %s", $realtime, text);
  endtask

  // RESETS
  // A pin that powers up high falls at time zero, and only a fall after its
  // own release counts. An fs reset clears the port at once. A core reset
  // reaches the port only after crossing into the fs domain, and the beat
  // offered then is the one beat that may still follow it.
  logic fs_released = 1'b0;
  logic core_released = 1'b0;

  always @(posedge fs_rst_n) begin
    fs_released = 1'b1;
  end

  always @(posedge core_rst_n) begin
    core_released = 1'b1;
  end

  always @(negedge fs_rst_n) begin
    if (fs_released) begin
      resets = resets + 1;
      held_beats = 0;
      core_countdown = 0;
    end
  end

  always @(negedge core_rst_n) begin
    if (core_released) begin
      core_countdown = crossing;
    end
  end

  // The picture that a recon_first opens: the next one with beats, passing
  // over an abandoned picture that a reset cut before its first beat
  function automatic int next_picture(input int after, input logic cut);
    int p;
    p = after + 1;
    while (p < picture_count && (recon_count[p] == 0 || (cut && abandoned[p]))) begin
      p = p + 1;
    end
    return p;
  endfunction

  task automatic open_picture(input logic cut);
    if (picture >= 0 && !abandoned[picture] && position != recon_count[picture]) begin
      fail($sformatf("recon_first after %0d of the %0d beats of picture %0d", position, recon_count[picture],
                     picture));
    end
    picture = next_picture(picture, cut);
    position = 0;
    if (picture >= picture_count) begin
      fail($sformatf("recon_first on beat %016h with no picture left", recon_data));
    end
  endtask

  // PLACE, CHECK AND READY
  // With hold_at set, ready falls with the beat that brings an abandoned
  // picture to that count and stays low until hold_release.
  always @(posedge fs_clk) begin
    if (loaded && fs_rst_n && recon_valid && recon_ready) begin
      logic stale;
      stale = 1'b0;
      if (held_beats > 0) begin
        held_beats = held_beats - 1;
        if (recon_first) begin
          open_picture(1'b0);
        end
      end else if (recon_first) begin
        open_picture(resets > 0);
        resets = 0;
      end else if (resets > 0) begin
        stale = 1'b1;
        fail($sformatf("beat %016h written before a reset offered after it", recon_data));
      end else if (picture < 0) begin
        stale = 1'b1;
        fail($sformatf("first beat %016h without recon_first", recon_data));
      end

      if (!stale && picture >= 0 && picture < picture_count) begin
        if (position >= recon_count[picture]) begin
          fail($sformatf("beat %016h without recon_first beyond the %0d beats of picture %0d", recon_data,
                         recon_count[picture], picture));
        end else if (recon_data !== expected[recon_start[picture] + position]) begin
          fail($sformatf("picture %0d macroblock %0d beat %0d: got %016h, expected %016h", picture, position / 64,
                         position % 64, recon_data, expected[recon_start[picture] + position]));
        end
        beats_checked = beats_checked + 1;
        position = position + 1;
      end
    end

    if (core_countdown > 0) begin
      core_countdown = core_countdown - 1;
      if (core_countdown == 0 && !core_rst_n) begin
        resets = resets + 1;
        held_beats = recon_valid && !recon_ready ? 1 : 0;
        $display("[%0t] recon: core reset reached the port after beat %0d of picture %0d%s", $realtime, position,
                 picture, held_beats > 0 ? $sformatf(", beat %016h held", recon_data) : "");
      end
    end

    if (hold_release) begin
      holding = 1'b0;
    end else if (hold_at > 0 && picture >= 0 && picture < picture_count && abandoned[picture]
                 && position == hold_at && !holding) begin
      holding = 1'b1;
      $display("[%0t] recon: ready held low after beat %0d of picture %0d", $realtime, position, picture);
    end
    random_state = next_random(random_state);
    recon_ready <= !holding && (random_state % 100) >= stall_percent;
  end

endmodule
