// Pipelined sum of eight absolute differences.
module refine_sad_tree (
  input  logic            clk,
  input  logic [7:0][7:0] prediction,
  input  logic [7:0][7:0] current,
  input  logic [7:0]      lane_enable,
  output logic [10:0]     total
);

  // ABSOLUTE DIFFERENCES
  logic [7:0][7:0] difference;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (!lane_enable[j]) begin
        difference[j] <= '0;
      end else if (prediction[j] > current[j]) begin
        difference[j] <= prediction[j] - current[j];
      end else begin
        difference[j] <= current[j] - prediction[j];
      end
    end
  end

  // ADDER TREE
  logic [1:0][9:0] partial;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      partial[g] <= {2'b00, difference[4 * g]} + {2'b00, difference[4 * g + 1]}
                  + {2'b00, difference[4 * g + 2]} + {2'b00, difference[4 * g + 3]};
    end
  end

  always_ff @(posedge clk) begin
    total <= {1'b0, partial[0]} + {1'b0, partial[1]};
  end

endmodule
