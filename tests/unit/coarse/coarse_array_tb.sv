`timescale 1ns / 1ps

module coarse_array_tb;

  parameter int PE_COUNT = 32;

  localparam int HEADER = 12;
  localparam int CASE_WORDS = HEADER + 512;
  localparam int WATCHDOG = 20000;
  localparam int BUDGET = 2500;
  localparam int FILL_WRITES = 96;       // DEC writes of fill during one search: two strips of 40 words and a current macroblock

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            start = 1'b0;
  logic            done;
  logic            busy;
  logic [5:0]      width_mb;
  logic [5:0]      height_mb;
  logic [5:0]      mb_x;
  logic [5:0]      mb_y;
  logic [1:0]      num_refs;
  logic            dec_cur_slot;
  logic            dec_a_enable;
  logic [8:0]      dec_a_address;
  logic            dec_a_grant = 1'b1;
  logic [31:0]     dec_a_read_data;
  logic            dec_b_enable;
  logic [8:0]      dec_b_address;
  logic [31:0]     dec_b_read_data;
  logic [1:0][6:0] coarse_vx;
  logic [1:0][4:0] coarse_vy;

  logic [31:0]     words [CASE_WORDS];
  logic [31:0]     memory [512];
  logic [31:0]     noise = 32'h1234_5678;
  integer          refusal = 0;
  integer          errors = 0;
  integer          reads_a = 0;
  integer          refused_a = 0;
  integer          reads_b = 0;
  integer          case_refused = 0;
  integer          case_cycles [64];
  integer          case_refusals [64];
  integer          case_refs [64];

  always #4.237 clk = ~clk;

  coarse_array #(.PE_COUNT(PE_COUNT)) dut (
    .clk             (clk),
    .free_clk        (clk),
    .unit_enable     (1'b1),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (start),
    .done            (done),
    .busy            (busy),
    .width_mb        (width_mb),
    .height_mb       (height_mb),
    .mb_x            (mb_x),
    .mb_y            (mb_y),
    .num_refs        (num_refs),
    .dec_cur_slot    (dec_cur_slot),
    .dec_a_enable    (dec_a_enable),
    .dec_a_address   (dec_a_address),
    .dec_a_grant     (dec_a_grant),
    .dec_a_read_data (dec_a_read_data),
    .dec_b_enable    (dec_b_enable),
    .dec_b_address   (dec_b_address),
    .dec_b_read_data (dec_b_read_data),
    .coarse_vx       (coarse_vx),
    .coarse_vy       (coarse_vy)
  );

  // DEC MODEL
  // Read data is only defined in the cycle after a granted read; every other cycle shows noise.
  always @(posedge clk) begin
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    if (dec_a_enable && dec_a_grant)
      dec_a_read_data <= memory[dec_a_address];
    else
      dec_a_read_data <= noise;
    if (dec_b_enable)
      dec_b_read_data <= memory[dec_b_address];
    else
      dec_b_read_data <= ~noise;
    if (dec_a_enable) begin
      reads_a = reads_a + 1;
      if (!dec_a_grant) begin
        refused_a = refused_a + 1;
        case_refused = case_refused + 1;
      end
    end
    if (dec_b_enable)
      reads_b = reads_b + 1;
    if (num_refs == 2'd1 && ((dec_a_enable && dec_a_grant && dec_a_address >= 240 && dec_a_address < 480) || (dec_b_enable && dec_b_address >= 240 && dec_b_address < 480))) begin
      $display("ERROR read of reference 1 in a P search");
      errors = errors + 1;
    end
  end

  // Port A is refused at the case's rate, decided away from the clock edge
  always @(negedge clk) begin
    dec_a_grant <= ($urandom % 100) >= refusal;
  end

  function automatic integer signed_value(input logic [31:0] value, input integer bits);
    if (value[bits - 1])
      return integer'(value) - (1 << bits);
    return integer'(value);
  endfunction

  task automatic load_case(input string name);
    $readmemh(name, words);
    width_mb = words[0][5:0];
    height_mb = words[1][5:0];
    mb_x = words[2][5:0];
    mb_y = words[3][5:0];
    num_refs = words[4][1:0];
    dec_cur_slot = words[5][0];
    refusal = words[6];
    for (int i = 0; i < 512; i++)
      memory[i] = words[HEADER + i];
  endtask

  task automatic run_case(input integer number, output integer cycles);
    integer vx0;
    integer vy0;
    integer vx1;
    integer vy1;
    logic [1:0][6:0] held_vx;
    logic [1:0][4:0] held_vy;

    @(negedge clk);
    start = 1'b1;
    case_refused = 0;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < WATCHDOG) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    if (!done) begin
      $display("ERROR case %0d: no done after %0d cycles", number, WATCHDOG);
      errors = errors + 1;
      return;
    end

    vx0 = signed_value(coarse_vx[0], 7);
    vy0 = signed_value(coarse_vy[0], 5);
    vx1 = signed_value(coarse_vx[1], 7);
    vy1 = signed_value(coarse_vy[1], 5);
    if (coarse_vx[0] != words[8][6:0] || coarse_vy[0] != words[9][4:0] || (num_refs == 2'd2 && (coarse_vx[1] != words[10][6:0] || coarse_vy[1] != words[11][4:0]))) begin
      $display("ERROR case %0d: got (%0d, %0d) (%0d, %0d), expected (%0d, %0d) (%0d, %0d)", number,
               vx0, vy0, vx1, vy1, signed_value(words[8], 7), signed_value(words[9], 5),
               signed_value(words[10], 7), signed_value(words[11], 5));
      errors = errors + 1;
    end

    held_vx = coarse_vx;
    held_vy = coarse_vy;
    @(negedge clk);
    if (done || busy) begin
      $display("ERROR case %0d: done or busy after the done pulse", number);
      errors = errors + 1;
    end
    repeat (4) @(negedge clk);
    if (coarse_vx != held_vx || coarse_vy != held_vy) begin
      $display("ERROR case %0d: vectors not held", number);
      errors = errors + 1;
    end
    $display("case %0d refs %0d refusal %0d cycles %0d refused %0d vectors (%0d, %0d) (%0d, %0d)", number, num_refs, refusal, cycles, case_refused, vx0, vy0, vx1, vy1);
  endtask

  initial begin
    string  directory;
    integer file;
    integer count;
    integer cycles;
    integer free_cycles [1:2];
    integer scanned;

    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases/coarse";
    file = $fopen({directory, "/count.txt"}, "r");
    if (file == 0) begin
      $display("COARSE FAIL no case list in %s", directory);
      $finish;
    end
    scanned = $fscanf(file, "%d", count);
    $fclose(file);
    if (scanned != 1 || count < 1) begin
      $display("COARSE FAIL empty case list");
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int n = 0; n < count; n++) begin
      load_case($sformatf("%s/case_%03d.hex", directory, n));
      run_case(n, cycles);
      case_cycles[n] = cycles;
      case_refusals[n] = case_refused;
      case_refs[n] = num_refs;
    end

    // Each refused cycle may cost one cycle, never more
    free_cycles[1] = 0;
    free_cycles[2] = 0;
    for (int n = 0; n < count; n++) begin
      if (case_refusals[n] == 0 && case_cycles[n] > free_cycles[case_refs[n]])
        free_cycles[case_refs[n]] = case_cycles[n];
    end
    for (int n = 0; n < count; n++) begin
      if (free_cycles[case_refs[n]] == 0) begin
        $display("ERROR case %0d: no case with %0d references runs without refusals", n, case_refs[n]);
        errors = errors + 1;
      end else if (case_cycles[n] - case_refusals[n] > free_cycles[case_refs[n]]) begin
        $display("ERROR case %0d: %0d cycles with %0d refusals, %0d without", n, case_cycles[n], case_refusals[n], free_cycles[case_refs[n]]);
        errors = errors + 1;
      end
    end
    if (free_cycles[2] + FILL_WRITES > BUDGET) begin
      $display("ERROR B search takes %0d cycles, %0d with fill writes, over %0d", free_cycles[2], free_cycles[2] + FILL_WRITES, BUDGET);
      errors = errors + 1;
    end

    // Reset in mid-search, then a full search
    load_case($sformatf("%s/case_%03d.hex", directory, 1));
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (700) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (busy || done || dec_a_enable || dec_b_enable) begin
      $display("ERROR outputs active in reset");
      errors = errors + 1;
    end
    rst_n = 1'b1;
    run_case(1, cycles);

    $display("PE_COUNT %0d: %0d cases, search cycles %0d (P) and %0d (B) without refusals; port A %0d reads, %0d refused; port B %0d reads",
             PE_COUNT, count, free_cycles[1], free_cycles[2], reads_a, refused_a, reads_b);
    if (errors == 0)
      $display("COARSE PASS");
    else
      $display("COARSE FAIL %0d errors", errors);
    $finish;
  end

endmodule
