// One coarse search candidate: absolute difference, 14-bit accumulator and a drain stage.
module coarse_pe (
  input  logic        clk,

  // REFERENCE CHAIN
  input  logic        load,
  input  logic [7:0]  load_pixel,
  input  logic [7:0]  next_pixel,
  input  logic [7:0]  split_pixel,
  input  logic        split_select,
  output logic [7:0]  ref_pixel,

  // ACCUMULATION
  input  logic [7:0]  cur_pixel,
  input  logic        boundary,

  // DRAIN
  input  logic [13:0] drain_in,
  output logic [13:0] drain_out
);

  logic [8:0]  difference;
  logic [7:0]  magnitude_q;
  logic        carry_q;
  logic [13:0] accumulator;
  logic [13:0] sum;

  // REFERENCE CHAIN
  always_ff @(posedge clk) begin
    if (load)
      ref_pixel <= load_pixel;
    else if (split_select)
      ref_pixel <= split_pixel;
    else
      ref_pixel <= next_pixel;
  end

  // ABSOLUTE DIFFERENCE
  // cur + ~ref carries when cur > ref, and the absolute difference is then the sum plus one, else
  // the inverted sum. The register keeps both parts and the accumulator adds the carry, so the PE
  // needs no incrementer.
  assign difference = {1'b0, cur_pixel} + {1'b0, ~ref_pixel};

  always_ff @(posedge clk) begin
    magnitude_q <= difference[8] ? difference[7:0] : ~difference[7:0];
    carry_q <= difference[8];
  end

  // ACCUMULATOR AND DRAIN
  // The boundary cycle still adds the last difference of the finished pass, so its sum is the SAD.
  assign sum = accumulator + {6'd0, magnitude_q} + {13'd0, carry_q};

  always_ff @(posedge clk) begin
    accumulator <= boundary ? 14'd0 : sum;
    drain_out <= boundary ? sum : drain_in;
  end

endmodule
