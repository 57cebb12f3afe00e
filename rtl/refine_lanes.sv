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

  // STAGE 0: SELECT REGISTERS
  // Each group of three taps has its own one-hot copy of the slot and column
  // selects, and each lane its own half-pel flags, to keep their fanout low.
  (* keep *) logic [2:0][3:0] slot_select;
  (* keep *) logic [2:0][2:0] column_onehot;
  logic                       x_half_select;
  logic                       y_half_select;

  for (genvar g = 0; g < 3; g++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      slot_select[g] <= 4'b0001 << top_slot;
      column_onehot[g] <= 3'b001 << column_select;
    end
  end

  always_ff @(posedge clk) begin
    x_half_select <= x_half;
    y_half_select <= y_half;
  end

  // STAGE 1: TAP SELECTION
  logic [10:0][7:0] top_row;
  logic [10:0][7:0] bottom_row;
  logic [8:0][7:0]  top_window;
  logic [8:0][7:0]  bottom_window;

  // The bottom row is the ring slot after the top one
  for (genvar i = 0; i < 10; i++) begin : g_row
    logic [3:0] slot;

    assign slot = slot_select[(i < 8) ? i / 4 : 2];
    assign top_row[i] = (ring[0][i] & {8{slot[0]}}) | (ring[1][i] & {8{slot[1]}}) | (ring[2][i] & {8{slot[2]}}) | (ring[3][i] & {8{slot[3]}});
    assign bottom_row[i] = (ring[0][i] & {8{slot[3]}}) | (ring[1][i] & {8{slot[0]}}) | (ring[2][i] & {8{slot[1]}}) | (ring[3][i] & {8{slot[2]}});
  end

  // Column 10 is only needed with a half-pel x, which never uses column select 2
  assign top_row[10] = '0;
  assign bottom_row[10] = '0;

  for (genvar n = 0; n < 9; n++) begin : g_tap
    logic [2:0] column;

    assign column = column_onehot[n / 3];
    assign top_window[n] = (top_row[n] & {8{column[0]}}) | (top_row[n + 1] & {8{column[1]}}) | (top_row[n + 2] & {8{column[2]}});
    assign bottom_window[n] = (bottom_row[n] & {8{column[0]}}) | (bottom_row[n + 1] & {8{column[1]}}) | (bottom_row[n + 2] & {8{column[2]}});
  end

  logic [8:0][7:0]       top_taps;
  logic [8:0][7:0]       bottom_taps;
  (* keep *) logic [7:0] x_half_taps;
  (* keep *) logic [7:0] y_half_taps;

  always_ff @(posedge clk) begin
    top_taps <= top_window;
    bottom_taps <= bottom_window;
  end

  for (genvar j = 0; j < 8; j++) begin : g_half
    (* keep *) always_ff @(posedge clk) begin
      x_half_taps[j] <= x_half_select;
      y_half_taps[j] <= y_half_select;
    end
  end

  // STAGE 2: INTERPOLATION
  logic [7:0][7:0] tap_a;
  logic [7:0][7:0] tap_b;
  logic [7:0][7:0] tap_c;
  logic [7:0][7:0] tap_d;
  logic [7:0][9:0] sum;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      tap_a[j] = top_taps[j];
      tap_b[j] = x_half_taps[j] ? top_taps[j + 1] : top_taps[j];
      tap_c[j] = y_half_taps[j] ? bottom_taps[j] : top_taps[j];
      if (y_half_taps[j]) begin
        tap_d[j] = x_half_taps[j] ? bottom_taps[j + 1] : bottom_taps[j];
      end else begin
        tap_d[j] = x_half_taps[j] ? top_taps[j + 1] : top_taps[j];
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
