// Frame-store model of the reconstruction port, checking every beat against the expected stream.
`timescale 1ns/1ps

module tb_recon_sink (
  input  logic        fs_clk,
  input  logic        fs_rst_n,
  input  logic        core_rst_n,
  input  int          crossing,
  input  logic        loaded,
  input  int          picture_count,
  input  int          recon_start [8],
  input  int          recon_count [8],
  input  logic        abandoned [8],
  input  int          pictures_accepted,
  input  int          stall_percent,
  input  int          seed,
  input  logic        recon_valid,
  output logic        recon_ready,
  input  logic [63:0] recon_data,
  output int          picture,
  output int          beats_checked,
  output logic        complete,
  output int          errors
);

  import tb_package::*;

  logic [63:0] expected [4096];
  logic [31:0] random_state;
  int          position;
  logic        closed;
  int          switched;

  initial begin
    errors = 0;
    beats_checked = 0;
    picture = 0;
    position = 0;
    closed = 1'b0;
    switched = 0;
    recon_ready = 1'b0;
    wait (loaded);
    $readmemh({case_directory(), "/recon.hex"}, expected);
    random_state = 32'h7f4a7c15 ^ seed;
  end

  always_comb begin
    complete = loaded && picture >= picture_count;
  end

  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL [%0t] recon: %s", $realtime, text);
  endtask

  task automatic skip_empty();
    while (picture < picture_count && recon_count[picture] == 0) begin
      picture = picture + 1;
    end
  endtask

  // Beats of the picture in flight are lost with either reset. A core reset
  // reaches the recon port only after it has crossed into the fs domain.
  task automatic close_abandoned();
    if (loaded) begin
      skip_empty();
      if (picture < picture_count && abandoned[picture]) begin
        closed = 1'b1;
      end
    end
  endtask

  // A pin that powers up high falls at time zero, and only a fall after its
  // own release counts.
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
      close_abandoned();
    end
  end

  always @(negedge core_rst_n) begin
    repeat (crossing) @(posedge fs_clk);
    if (core_released && !core_rst_n) begin
      close_abandoned();
    end
  end

  always @(posedge fs_clk) begin
    random_state = next_random(random_state);
    recon_ready <= (random_state % 100) >= stall_percent;
  end

  // CHECK
  always @(posedge fs_clk) begin
    if (loaded) begin
      skip_empty();

      if (pictures_accepted > switched) begin
        switched = pictures_accepted;
        if (switched >= 2 && abandoned[switched - 2] && picture == switched - 2) begin
          $display("[%0t] recon: picture %0d abandoned after %0d of %0d beats", $realtime, picture, position,
                   recon_count[picture]);
          picture = switched - 1;
          position = 0;
          closed = 1'b0;
          skip_empty();
        end
      end

      if (recon_valid && recon_ready && fs_rst_n) begin
        logic [63:0] want;
        if (picture >= picture_count) begin
          fail($sformatf("extra beat %016h after the end of the stream", recon_data));
        end else if (closed) begin
          fail($sformatf("beat %016h of abandoned picture %0d after a reset", recon_data, picture));
        end else begin
          want = expected[recon_start[picture] + position];
          if (recon_data !== want) begin
            fail($sformatf("picture %0d macroblock %0d beat %0d: got %016h, expected %016h",
                           picture, position / 64, position % 64, recon_data, want));
          end
          beats_checked = beats_checked + 1;
          position = position + 1;
          if (position == recon_count[picture]) begin
            picture = picture + 1;
            position = 0;
            skip_empty();
          end
        end
      end
    end
  end

endmodule
