// Eight-lane tap selection and bilinear half-pel interpolation.
module refine_lanes (
  input  logic                  clk,

  input  logic [3:0][9:0][7:0]  ring,
  input  logic [1:0]            top_slot,
  input  logic [1:0]            column_select,
  input  logic                  x_half,
  input  logic                  y_half,

  output logic [7:0][7:0]       prediction
);

  // TAP SELECTION
  logic [9:0][7:0] top_row;
  logic [9:0][7:0] bottom_row;
  logic [8:0][7:0] top_window;
  logic [8:0][7:0] bottom_window;

  assign top_row = ring[top_slot];
  assign bottom_row = ring[top_slot + 2'd1];

  // Column 10 is only needed with a half-pel x, which never uses column select 2
  always_comb begin
    for (int n = 0; n < 9; n++) begin
      case (column_select)
        2'd0: begin
          top_window[n] = top_row[n];
          bottom_window[n] = bottom_row[n];
        end
        2'd1: begin
          top_window[n] = top_row[n + 1];
          bottom_window[n] = bottom_row[n + 1];
        end
        default: begin
          top_window[n] = (n < 8) ? top_row[n + 2] : 8'd0;
          bottom_window[n] = (n < 8) ? bottom_row[n + 2] : 8'd0;
        end
      endcase
    end
  end

  logic [8:0][7:0] top_taps;
  logic [8:0][7:0] bottom_taps;
  logic            x_half_taps;
  logic            y_half_taps;

  always_ff @(posedge clk) begin
    top_taps <= top_window;
    bottom_taps <= bottom_window;
    x_half_taps <= x_half;
    y_half_taps <= y_half;
  end

  // INTERPOLATION
  logic [7:0][7:0] tap_a;
  logic [7:0][7:0] tap_b;
  logic [7:0][7:0] tap_c;
  logic [7:0][7:0] tap_d;
  logic [7:0][9:0] sum;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      tap_a[j] = top_taps[j];
      tap_b[j] = x_half_taps ? top_taps[j + 1] : top_taps[j];
      tap_c[j] = y_half_taps ? bottom_taps[j] : top_taps[j];
      if (y_half_taps) begin
        tap_d[j] = x_half_taps ? bottom_taps[j + 1] : bottom_taps[j];
      end else begin
        tap_d[j] = x_half_taps ? top_taps[j + 1] : top_taps[j];
      end
      sum[j] = {2'b00, tap_a[j]} + {2'b00, tap_b[j]} + {2'b00, tap_c[j]} + {2'b00, tap_d[j]} + 10'd2;
    end
  end

  logic [7:0][7:0] rounded;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rounded[j] = 8'(sum[j] >> 2);
    end
  end

  always_ff @(posedge clk) begin
    prediction <= rounded;
  end

endmodule
