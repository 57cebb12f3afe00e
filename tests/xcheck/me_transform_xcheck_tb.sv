// Four-state check that no control output of me_transform is unknown after reset.
`timescale 1ns/1ps
module me_transform_xcheck_tb;

  logic        core_clk = 1'b0;
  logic        fs_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fs_rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic        coef_ready = 1'b1;
  logic        req_ready = 1'b1;
  logic        fill_valid = 1'b0;
  logic [63:0] fill_data = '0;
  logic        recon_ready = 1'b1;
  logic [7:0]  scan_in = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  wire         cmd_ready;
  wire         coef_valid;
  wire  [31:0] coef_data;
  wire         coef_last;
  wire         req_valid;
  wire  [31:0] req_data;
  wire         fill_ready;
  wire         recon_valid;
  wire  [63:0] recon_data;
  wire         recon_first;
  wire  [7:0]  scan_out;

  me_transform dut (.*);

  always #4.237 core_clk = ~core_clk;
  always #4.6295 fs_clk = ~fs_clk;

  // CONTROL OUTPUTS
  wire [6:0] controls = {cmd_ready, coef_valid, coef_last, req_valid, fill_ready, recon_valid, ^scan_out};

  integer cycle;
  integer unknown;
  initial begin
    unknown = 0;
    // With +no_reset the resets never assert, which must fail this check.
    if (!$test$plusargs("no_reset")) begin
      core_rst_n = 1'b0;
      fs_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b1;
      fs_rst_n = 1'b1;
    end
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    fs_rst_n = 1'b1;
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(posedge core_clk);
      #1;
      if (^controls === 1'bx) begin
        if (unknown < 5) $display("unknown control output at cycle %0d: %b", cycle, controls);
        unknown = unknown + 1;
      end
    end
    if (unknown == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
