// Forward 8x8 DCT of the macroblock residual, with the control of the transform stage.
module dct (
  input  logic        clk,
  input  logic        rst_n,

  // STAGE CONTROL
  input  logic        start,
  output logic        done,
  output logic        busy,
  input  logic [1:0]  cur_slot,
  input  logic        pred_slot,
  input  logic        intra,
  input  logic        quantizer_busy,
  input  logic        inverse_quantizer_busy,
  input  logic        idct_busy,
  input  logic        reconstruct_busy,

  // CUR PORT A
  output logic        cur_a_enable,
  output logic [8:0]  cur_a_address,
  input  logic        cur_a_grant,
  input  logic [31:0] cur_a_read_data,

  // PRED PORT B
  output logic        pred_b_enable,
  output logic [7:0]  pred_b_address,
  input  logic        pred_b_grant,
  input  logic [31:0] pred_b_read_data,

  // TRA
  output logic        tra_a_enable,
  output logic        tra_a_write,
  output logic [7:0]  tra_a_address,
  output logic [15:0] tra_a_write_data,
  output logic        tra_b_enable,
  output logic [7:0]  tra_b_address,
  input  logic [15:0] tra_b_read_data,

  // COEFFICIENTS OUT
  output logic        coefficient_valid,
  input  logic        coefficient_ready,
  output logic [11:0] coefficient
);

  localparam int OUTPUT_DEPTH = 5;
  localparam int READ_DEPTH = 4;

  // STAGE CONTROL
  logic        active;
  logic [1:0]  cur_slot_register;
  logic        pred_slot_register;
  logic        intra_register;
  logic [9:0]  sent_count;
  logic        sent_all;

  assign sent_all = sent_count[9];
  assign busy = active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      cur_slot_register <= 2'd0;
      pred_slot_register <= 1'b0;
      intra_register <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !active) begin
        active <= 1'b1;
        cur_slot_register <= cur_slot;
        pred_slot_register <= pred_slot;
        intra_register <= intra;
      end else if (active && sent_all && !quantizer_busy && !inverse_quantizer_busy && !idct_busy && !reconstruct_busy) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // TRA SLOT FLAGS
  // A slot is full from the last row-pass write of a block to the last column-pass read of it.
  logic [3:0] tra_full;
  logic       tra_last_write;
  logic [1:0] tra_last_slot;
  logic       column_block_read;
  logic [1:0] column_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tra_full <= 4'd0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (tra_last_write && tra_last_slot == 2'(slot)) begin
          tra_full[slot] <= 1'b1;
        end else if (column_block_read && column_slot == 2'(slot)) begin
          tra_full[slot] <= 1'b0;
        end
      end
    end
  end

  // ROW READS FROM CUR AND PRED
  logic        front_active;
  logic [2:0]  front_block;
  logic [2:0]  front_row;
  logic        front_open;
  logic [1:0]  cur_issued;
  logic [1:0]  pred_issued;
  logic [1:0]  cur_have;
  logic [1:0]  pred_have;
  logic        cur_read_delayed;
  logic        cur_read_captured;
  logic        cur_word_delayed;
  logic        cur_word_captured;
  logic        pred_read_delayed;
  logic        pred_read_captured;
  logic        pred_word_delayed;
  logic        pred_word_captured;
  logic [31:0] cur_capture;
  logic [31:0] pred_capture;
  logic [63:0] cur_row;
  logic [63:0] pred_row;
  logic [5:0]  row_address;
  logic        cur_read;
  logic        pred_read;
  logic        row_complete;
  logic        row_load;
  logic        row_hold_free;
  logic        staged_valid;
  logic        staged_load;

  assign front_open = front_active && !tra_full[front_block[1:0]];

  // Luma rows are four words wide and chroma rows two, so the block bits land in different places.
  always_comb begin
    if (front_block[2]) begin
      row_address = {1'b1, front_block[0], front_block[1], front_row};
    end else begin
      row_address = {1'b0, front_block[1], front_row, front_block[0]};
    end
  end

  assign cur_a_enable = front_open && cur_issued != 2'd2;
  assign cur_a_address = {cur_slot_register, row_address, cur_issued[0]};
  assign cur_read = cur_a_enable && cur_a_grant;

  assign pred_b_enable = front_open && !intra_register && pred_issued != 2'd2;
  assign pred_b_address = {pred_slot_register, row_address, pred_issued[0]};
  assign pred_read = pred_b_enable && pred_b_grant;

  assign row_complete = front_active && cur_have == 2'b11 && (intra_register || pred_have == 2'b11);
  assign row_load = row_complete && (!staged_valid || staged_load);

  always_ff @(posedge clk) begin
    cur_capture <= cur_a_read_data;
    pred_capture <= pred_b_read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      front_block <= 3'd0;
      front_row <= 3'd0;
      cur_issued <= 2'd0;
      pred_issued <= 2'd0;
      cur_have <= 2'b00;
      pred_have <= 2'b00;
      cur_read_delayed <= 1'b0;
      cur_read_captured <= 1'b0;
      pred_read_delayed <= 1'b0;
      pred_read_captured <= 1'b0;
    end else begin
      cur_read_delayed <= cur_read;
      cur_read_captured <= cur_read_delayed;
      pred_read_delayed <= pred_read;
      pred_read_captured <= pred_read_delayed;

      if (start && !active) begin
        front_active <= 1'b1;
        front_block <= 3'd0;
        front_row <= 3'd0;
      end else if (row_load) begin
        front_row <= front_row + 3'd1;
        if (front_row == 3'd7) begin
          front_block <= front_block + 3'd1;
          if (front_block == 3'd7) begin
            front_active <= 1'b0;
          end
        end
      end

      if (row_load) begin
        cur_issued <= 2'd0;
        pred_issued <= 2'd0;
        cur_have <= 2'b00;
        pred_have <= 2'b00;
      end else begin
        if (cur_read) begin
          cur_issued <= cur_issued + 2'd1;
        end
        if (pred_read) begin
          pred_issued <= pred_issued + 2'd1;
        end
        if (cur_read_captured) begin
          cur_have[cur_word_captured] <= 1'b1;
        end
        if (pred_read_captured) begin
          pred_have[pred_word_captured] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cur_word_delayed <= cur_issued[0];
    cur_word_captured <= cur_word_delayed;
    pred_word_delayed <= pred_issued[0];
    pred_word_captured <= pred_word_delayed;
    if (cur_read_captured && cur_word_captured) begin
      cur_row[63:32] <= cur_capture;
    end
    if (cur_read_captured && !cur_word_captured) begin
      cur_row[31:0] <= cur_capture;
    end
    if (pred_read_captured && pred_word_captured) begin
      pred_row[63:32] <= pred_capture;
    end
    if (pred_read_captured && !pred_word_captured) begin
      pred_row[31:0] <= pred_capture;
    end
  end

  // RESIDUAL AND BUTTERFLY
  logic [8:0]  residual [8];
  logic [39:0] row_sums;
  logic [39:0] row_differences;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      if (intra_register) begin
        residual[column] = {1'b0, cur_row[column*8 +: 8]};
      end else begin
        residual[column] = {1'b0, cur_row[column*8 +: 8]} - {1'b0, pred_row[column*8 +: 8]};
      end
    end
    for (int k = 0; k < 4; k++) begin
      row_sums[k*10 +: 10] = {residual[k][8], residual[k]} + {residual[7-k][8], residual[7-k]};
      row_differences[k*10 +: 10] = {residual[k][8], residual[k]} - {residual[7-k][8], residual[7-k]};
    end
  end

  // STAGED ROW
  // The butterfly of a row is registered before the engine takes it, which keeps
  // the residual subtraction and the sums out of the engine's load path.
  logic [39:0] staged_sums;
  logic [39:0] staged_differences;
  logic [4:0]  staged_tag;

  assign staged_load = staged_valid && row_hold_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (row_load) begin
      staged_valid <= 1'b1;
    end else if (staged_load) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      staged_sums <= row_sums;
      staged_differences <= row_differences;
      staged_tag <= {front_block[1:0], front_row};
    end
  end

  // ROW PASS
  logic        row_result_valid;
  logic [13:0] row_result;
  logic [2:0]  row_result_index;
  logic [4:0]  row_result_tag;

  dct_engine #(
    .INPUT_WIDTH  (10),
    .SUM_WIDTH    (24),
    .SHIFT        (9),
    .OUTPUT_WIDTH (14),
    .TAG_WIDTH    (5)
  ) u_row_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .load             (staged_load),
    .load_sums        (staged_sums),
    .load_differences (staged_differences),
    .load_tag         (staged_tag),
    .hold_free        (row_hold_free),
    .issue_enable     (1'b1),
    .in_flight        (),
    .idle             (),
    .result_valid     (row_result_valid),
    .result           (row_result),
    .result_index     (row_result_index),
    .result_tag       (row_result_tag)
  );

  // TRA WRITES
  // Row r, frequency u of slot s is kept at 64s + 8u + r, so a column reads in address order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tra_a_enable <= 1'b0;
      tra_last_write <= 1'b0;
    end else begin
      tra_a_enable <= row_result_valid;
      tra_last_write <= tra_a_enable && tra_a_address[5:0] == 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    tra_a_address <= {row_result_tag[4:3], row_result_index, row_result_tag[2:0]};
    tra_a_write_data <= {{2{row_result[13]}}, row_result};
    tra_last_slot <= tra_a_address[7:6];
  end

  assign tra_a_write = 1'b1;

  // COLUMN READS FROM TRA
  logic        column_active;
  logic [2:0]  column_block;
  logic [2:0]  column_index;
  logic [2:0]  column_row;
  logic        tra_read;
  logic        tra_read_delayed;
  logic        tra_read_captured;
  logic [13:0] tra_capture;
  logic [2:0]  read_fifo_count;
  logic [13:0] sample;
  logic        sample_pull;
  logic [1:0]  reads_in_flight;

  assign column_slot = column_block[1:0];
  assign reads_in_flight = 2'(tra_read_delayed) + 2'(tra_read_captured);
  assign tra_read = column_active && tra_full[column_slot] && (3'(reads_in_flight) + read_fifo_count) < 3'(READ_DEPTH);
  assign column_block_read = tra_read && column_index == 3'd7 && column_row == 3'd7;
  assign tra_b_enable = tra_read;
  assign tra_b_address = {column_slot, column_index, column_row};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_active <= 1'b0;
      column_block <= 3'd0;
      column_index <= 3'd0;
      column_row <= 3'd0;
      tra_read_delayed <= 1'b0;
      tra_read_captured <= 1'b0;
    end else begin
      tra_read_delayed <= tra_read;
      tra_read_captured <= tra_read_delayed;
      if (start && !active) begin
        column_active <= 1'b1;
        column_block <= 3'd0;
        column_index <= 3'd0;
        column_row <= 3'd0;
      end else if (tra_read) begin
        column_row <= column_row + 3'd1;
        if (column_row == 3'd7) begin
          column_index <= column_index + 3'd1;
          if (column_index == 3'd7) begin
            column_block <= column_block + 3'd1;
            if (column_block == 3'd7) begin
              column_active <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tra_capture <= tra_b_read_data[13:0];
  end

  transform_fifo #(
    .WIDTH (14),
    .DEPTH (READ_DEPTH)
  ) u_read_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (tra_read_captured),
    .push_data (tra_capture),
    .pop       (sample_pull),
    .head      (sample),
    .count     (read_fifo_count)
  );

  // COLUMN COLLECTOR
  // The first four samples wait for their partners, and the butterfly forms as the last
  // four arrive. A pulled sample is registered before it is used, one cycle behind the pull.
  logic [2:0]  collect_index;
  logic        sample_taken;
  logic [2:0]  taken_index;
  logic [13:0] taken_sample;
  logic [13:0] first_half [4];
  logic [59:0] next_sums;
  logic [59:0] next_differences;
  logic        next_complete;
  logic        column_load;
  logic        column_hold_free;
  logic [1:0]  partner;

  assign partner = ~taken_index[1:0];
  assign sample_pull = read_fifo_count != 3'd0 && (!collect_index[2] || !next_complete);
  assign column_load = next_complete && column_hold_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_index <= 3'd0;
      sample_taken <= 1'b0;
      next_complete <= 1'b0;
    end else begin
      sample_taken <= sample_pull;
      if (sample_pull) begin
        collect_index <= collect_index + 3'd1;
      end
      if (sample_taken && taken_index == 3'd7) begin
        next_complete <= 1'b1;
      end else if (column_load) begin
        next_complete <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_pull) begin
      taken_index <= collect_index;
      taken_sample <= sample;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_taken) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (!taken_index[2] && taken_index[1:0] == 2'(slot)) begin
          first_half[slot] <= taken_sample;
        end
      end
      if (taken_index[2]) begin
        for (int pair = 0; pair < 4; pair++) begin
          if (partner == 2'(pair)) begin
            next_sums[pair*15 +: 15] <= {first_half[pair][13], first_half[pair]} + {taken_sample[13], taken_sample};
            next_differences[pair*15 +: 15] <= {first_half[pair][13], first_half[pair]} - {taken_sample[13], taken_sample};
          end
        end
      end
    end
  end

  // COLUMN PASS
  logic        column_result_valid;
  logic [11:0] column_result;
  logic [1:0]  column_in_flight;
  logic        column_issue_enable;
  logic [2:0]  output_count;
  logic        output_pop;

  assign column_issue_enable = (3'(column_in_flight) + output_count) < 3'(OUTPUT_DEPTH);

  dct_engine #(
    .INPUT_WIDTH  (15),
    .SUM_WIDTH    (29),
    .SHIFT        (15),
    .OUTPUT_WIDTH (12),
    .TAG_WIDTH    (1)
  ) u_column_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .load             (column_load),
    .load_sums        (next_sums),
    .load_differences (next_differences),
    .load_tag         (1'b0),
    .hold_free        (column_hold_free),
    .issue_enable     (column_issue_enable),
    .in_flight        (column_in_flight),
    .idle             (),
    .result_valid     (column_result_valid),
    .result           (column_result),
    .result_index     (),
    .result_tag       ()
  );

  // COEFFICIENT OUTPUT
  transform_fifo #(
    .WIDTH (12),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (column_result_valid),
    .push_data (column_result),
    .pop       (output_pop),
    .head      (coefficient),
    .count     (output_count)
  );

  assign coefficient_valid = output_count != 3'd0;
  assign output_pop = coefficient_valid && coefficient_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_count <= 10'd0;
    end else if (start && !active) begin
      sent_count <= 10'd0;
    end else if (output_pop) begin
      sent_count <= sent_count + 10'd1;
    end
  end

endmodule
