// Unit bench of async_fifo between two unrelated clocks with random stalls on both sides.
`timescale 1ns/1ps
module async_fifo_tb;

  real write_half = 4.237;
  real read_half = 4.6295;
  int  words = 20000;
  int  seed = 1;

  logic        write_clk = 1'b0;
  logic        read_clk = 1'b0;
  logic        write_rst_n = 1'b0;
  logic        read_rst_n = 1'b0;
  logic        write_valid = 1'b0;
  logic        write_ready;
  logic [63:0] write_data = '0;
  logic [4:0]  write_used;
  logic        read_valid;
  logic        read_ready = 1'b0;
  logic [63:0] read_data;

  async_fifo #(
    .WIDTH      (64),
    .DEPTH      (16),
    .CLEAR_HELD (1'b0)
  ) dut (
    .scan_en     (1'b0),
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .write_clear (1'b0),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_data  (write_data),
    .write_used  (write_used),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .read_clear  (1'b0),
    .read_stall  (1'b0),
    .read_valid  (read_valid),
    .read_ready  (read_ready),
    .read_data   (read_data)
  );

  function automatic logic [63:0] pattern(input int index);
    return {index[15:0], ~index[15:0], 16'hA5C3 ^ index[15:0], index[7:0], 8'h3C};
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("write_half=%f", write_half));
    void'($value$plusargs("read_half=%f", read_half));
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("seed=%d", seed));
    #1.3;
    forever #(write_half) write_clk = ~write_clk;
  end

  initial begin
    #2.9;
    forever #(read_half) read_clk = ~read_clk;
  end

  // WRITER
  int sent = 0;
  int write_random;

  initial begin
    write_random = seed;
    #40 write_rst_n = 1'b1;
  end

  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      sent = sent + 1;
    end
    if (write_rst_n && (sent < words) && (!write_valid || write_ready)) begin
      write_valid <= ($urandom(write_random) % 4) != 0;
      write_random = write_random + 7;
      write_data <= pattern(sent);
    end else if (write_ready) begin
      write_valid <= 1'b0;
    end
  end

  // READER
  int received = 0;
  int errors = 0;
  int read_random;
  int used_max = 0;
  int read_cycle = 0;

  initial begin
    read_random = seed * 13 + 5;
    #35 read_rst_n = 1'b1;
  end

  always @(posedge read_clk) begin
    if (read_valid && read_ready) begin
      if (read_data !== pattern(received)) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("mismatch at word %0d: got %h expected %h", received, read_data, pattern(received));
        end
      end
      received = received + 1;
    end
    read_cycle = read_cycle + 1;
    read_ready <= (($urandom(read_random) % 3) != 0) && ((read_cycle % 2000) > 100);
    read_random = read_random + 11;
  end

  // GRAY POINTER STEPS
  // The functional simulation has no metastability, so the coding is
  // checked directly: a pointer that crosses may change one bit per edge.
  function automatic bit one_step(input logic [4:0] current, input logic [4:0] earlier);
    int changed;
    changed = 0;
    for (int i = 0; i < 5; i++) begin
      changed = changed + ((current[i] != earlier[i]) ? 1 : 0);
    end
    return changed <= 1;
  endfunction

  logic [4:0] write_gray_previous = '0;
  logic [4:0] read_gray_previous = '0;

  always @(negedge write_clk) begin
    if (!one_step(dut.write_gray, write_gray_previous)) begin
      errors = errors + 1;
      $display("write pointer stepped from %b to %b", write_gray_previous, dut.write_gray);
    end
    write_gray_previous <= dut.write_gray;
  end

  always @(negedge read_clk) begin
    if (!one_step(dut.read_gray, read_gray_previous)) begin
      errors = errors + 1;
      $display("read pointer stepped from %b to %b", read_gray_previous, dut.read_gray);
    end
    read_gray_previous <= dut.read_gray;
  end

  always @(posedge write_clk) begin
    if (write_used > used_max) begin
      used_max = write_used;
    end
    if (write_used > 16) begin
      errors = errors + 1;
      $display("write_used %0d above depth", write_used);
    end
  end

  // END
  initial begin
    wait (received == words);
    #200;
    if (received != words) begin
      $display("received %0d words after the last, expected %0d", received, words);
      errors = errors + 1;
    end
    if (used_max != 16) begin
      $display("the FIFO never filled (largest fill %0d)", used_max);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("FIFO PASS %0d words, write half period %0.3f ns, read half period %0.3f ns", words, write_half, read_half);
    end else begin
      $display("FIFO FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(words * 40.0 + 10000.0);
    $display("FIFO FAIL timeout after %0d of %0d words", received, words);
    $finish;
  end

endmodule
