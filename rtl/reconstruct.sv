// Adds the prediction to the decoded residual and clips to pixels.
module reconstruct (
  input  logic        clk,
  input  logic        rst_n,

  // STAGE CONTROL
  input  logic        start,
  output logic        busy,
  input  logic        emit_recon,
  input  logic        intra,
  input  logic        pred_slot,
  input  logic        first_macroblock,    // macroblock 0 of the picture

  // RESIDUAL ROWS IN
  input  logic        row_valid,
  output logic        row_ready,
  input  logic [71:0] row_data,

  // PRED PORT B
  output logic        pred_b_enable,
  output logic [7:0]  pred_b_address,
  input  logic [31:0] pred_b_read_data,

  // RECONSTRUCTION OUT
  output logic        recon_valid,
  input  logic        recon_ready,
  output logic [63:0] recon_data,
  output logic        recon_first
);

  // STAGE CONTROL
  logic       active;
  logic       intra_register;
  logic       pred_slot_register;
  logic       first_register;
  logic [6:0] beats_taken;
  logic [6:0] beats_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      intra_register <= 1'b0;
      pred_slot_register <= 1'b0;
      first_register <= 1'b0;
    end else if (start && !active && emit_recon) begin
      active <= 1'b1;
      intra_register <= intra;
      pred_slot_register <= pred_slot;
      first_register <= first_macroblock;
    end else if (beats_sent[6]) begin
      active <= 1'b0;
    end
  end

  assign busy = active;

  // PREDICTION WORDS
  // Beat k is luma row k/2, half k mod 2 for k below 32, then Cb rows, then Cr rows.
  logic [5:0]  beat;
  logic [5:0]  pred_row_address;
  logic [1:0]  pred_issued;
  logic [1:0]  pred_have;
  logic        pred_read_delayed;
  logic        pred_read_captured;
  logic        pred_word_delayed;
  logic        pred_word_captured;
  logic [31:0] pred_capture;
  logic [63:0] pred_row;
  logic        pred_complete;
  logic        row_take;

  assign beat = beats_taken[5:0];

  always_comb begin
    if (!beat[5]) begin
      pred_row_address = {1'b0, beat[4:1], beat[0]};
    end else begin
      pred_row_address = {1'b1, beat[4:0]};
    end
  end

  assign pred_b_enable = active && !intra_register && !beats_taken[6] && pred_issued != 2'd2;
  assign pred_b_address = {pred_slot_register, pred_row_address, pred_issued[0]};
  assign pred_complete = intra_register || pred_have == 2'b11;

  always_ff @(posedge clk) begin
    pred_capture <= pred_b_read_data;
    pred_word_delayed <= pred_issued[0];
    pred_word_captured <= pred_word_delayed;
    if (pred_read_captured && pred_word_captured) begin
      pred_row[63:32] <= pred_capture;
    end
    if (pred_read_captured && !pred_word_captured) begin
      pred_row[31:0] <= pred_capture;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_issued <= 2'd0;
      pred_have <= 2'b00;
      pred_read_delayed <= 1'b0;
      pred_read_captured <= 1'b0;
    end else begin
      pred_read_delayed <= pred_b_enable;
      pred_read_captured <= pred_read_delayed;
      if (row_take) begin
        pred_issued <= 2'd0;
        pred_have <= 2'b00;
      end else begin
        if (pred_b_enable) begin
          pred_issued <= pred_issued + 2'd1;
        end
        if (pred_read_captured) begin
          pred_have[pred_word_captured] <= 1'b1;
        end
      end
    end
  end

  // ADD AND CLIP
  assign row_ready = active && !beats_taken[6] && pred_complete && !recon_valid;
  assign row_take = row_valid && row_ready;

  always_ff @(posedge clk) begin
    if (row_take) begin
      for (int column = 0; column < 8; column++) begin
        recon_data[column*8 +: 8] <= clip(row_data[column*9 +: 9], intra_register ? 8'd0 : pred_row[column*8 +: 8]);
      end
    end
  end

  function automatic logic [7:0] clip(input logic [8:0] residual, input logic [7:0] prediction);
    logic signed [10:0] total;
    total = $signed({{2{residual[8]}}, residual}) + $signed({3'b000, prediction});
    if (total < 0) begin
      return 8'd0;
    end
    if (total > 11'sd255) begin
      return 8'd255;
    end
    return total[7:0];
  endfunction

  // RECONSTRUCTION OUT
  // The picture mark comes from the macroblock position sampled at start and
  // the beat count, so no mark can carry over from an abandoned picture.
  always_ff @(posedge clk) begin
    if (row_take) begin
      recon_first <= first_register && beats_taken == 7'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recon_valid <= 1'b0;
      beats_taken <= 7'd0;
      beats_sent <= 7'd0;
    end else begin
      if (row_take) begin
        recon_valid <= 1'b1;
      end else if (recon_ready) begin
        recon_valid <= 1'b0;
      end
      if (start && !active) begin
        beats_taken <= 7'd0;
        beats_sent <= 7'd0;
      end else begin
        if (row_take) begin
          beats_taken <= beats_taken + 7'd1;
        end
        if (recon_valid && recon_ready) begin
          beats_sent <= beats_sent + 7'd1;
        end
      end
    end
  end

endmodule
