// Scan flush of the stitched me_transform netlist through all eight chains at once.
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MARKER_BITS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 8192;
  localparam real SHIFT_PERIOD = 40.0;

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

  me_transform dut (.*);

  int length [CHAINS];
  bit observed [CHAINS][MAX_CYCLES];
  int cycles;
  int longest;
  int failures;

  // Each chain gets a marker with its own index, then 0011 repeated, so a
  // chain that reaches the wrong scan output or shifts by a whole period of
  // the pattern still shows.
  function automatic bit pattern(int scan_input, int position);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1110, 3'(scan_input), 1'b1};
    if (position < MARKER_BITS) begin
      return marker[MARKER_BITS-1-position];
    end
    return 1'(((position - MARKER_BITS) >> 1) & 1);
  endfunction

  function automatic bit carries(int output_index, int scan_input, int delay);
    for (int shift = delay; shift <= cycles; shift++) begin
      if (observed[output_index][shift] != pattern(scan_input, shift - delay)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // CLOCKS IN PHASE
  initial begin
    core_clk = 1'b0;
    fs_clk = 1'b0;
  end

  always #(SHIFT_PERIOD / 2.0) begin
    core_clk = ~core_clk;
    fs_clk = ~fs_clk;
  end

  // SHIFT MODE
  // Test mode takes the reset synchronizers out of the path, so the reset
  // ports held high keep every flop out of reset.
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    fs_rst_n = 1'b1;
    cmd_valid = 1'b0;
    cmd_data = '0;
    coef_ready = 1'b0;
    req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    recon_ready = 1'b0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL no length given for scan_out[%0d]", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 2 * longest + MARKER_BITS + MARGIN;
    if (cycles >= MAX_CYCLES) begin
      $display("FAIL chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // SHIFT
    // Scan inputs change and scan outputs are sampled on the falling edge,
    // half a period away from every capturing edge.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int shift = 1; shift <= cycles; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        scan_in[chain] = pattern(chain, shift);
      end
    end

    // CHECK
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      first = -1;
      for (int shift = length[chain]; shift <= cycles && first < 0; shift++) begin
        if (observed[chain][shift] != pattern(chain, shift - length[chain])) begin
          first = shift;
        end
      end
      if (first < 0) begin
        $display("scan_out[%0d]: pattern of scan_in[%0d] after %0d shifts, %0d bits compared",
                 chain, chain, length[chain], cycles - length[chain] + 1);
        continue;
      end
      failures++;
      $display("FAIL scan_out[%0d] at shift %0d: expected %0d, got %0d, for a chain of %0d flops",
               chain, first, pattern(chain, first - length[chain]), observed[chain][first], length[chain]);

      // Search every scan input and delay, to tell a wrong length from a wrong chain
      begin
        bit found;
        found = 0;
        for (int scan_input = 0; scan_input < CHAINS && !found; scan_input++) begin
          for (int delay = 1; delay <= cycles - MARKER_BITS - MARGIN && !found; delay++) begin
            if (carries(chain, scan_input, delay)) begin
              $display("  scan_out[%0d] shows the pattern of scan_in[%0d] after %0d shifts", chain, scan_input, delay);
              found = 1;
            end
          end
        end
        if (!found) begin
          $display("  scan_out[%0d] shows no scan_in pattern", chain);
        end
      end
    end

    if (failures == 0) begin
      $display("FLUSH MATCH on %0d chains over %0d shifts", CHAINS, cycles);
    end else begin
      $display("FLUSH MISMATCH on %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
