// Inverse 8x8 DCT, column pass then row pass through TRB.
module idct (
  input  logic        clk,
  input  logic        rst_n,

  // STAGE CONTROL
  input  logic        start,
  output logic        busy,
  input  logic        emit_recon,

  // COEFFICIENTS IN
  input  logic        coefficient_valid,
  output logic        coefficient_ready,
  input  logic [11:0] coefficient,

  // TRB
  output logic        trb_a_enable,
  output logic        trb_a_write,
  output logic [7:0]  trb_a_address,
  output logic [15:0] trb_a_write_data,
  output logic        trb_b_enable,
  output logic [7:0]  trb_b_address,
  input  logic [15:0] trb_b_read_data,

  // RESIDUAL ROWS OUT
  output logic        row_valid,
  input  logic        row_ready,
  output logic [71:0] row_data
);

  localparam int READ_DEPTH = 4;
  localparam int PAIR_DEPTH = 4;

  // STAGE CONTROL
  logic       active;
  logic [6:0] rows_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start && !active && emit_recon) begin
      active <= 1'b1;
    end else if (rows_sent[6]) begin
      active <= 1'b0;
    end
  end

  assign busy = active;

  // TRB SLOT FLAGS
  // Block b uses slot b mod 4. A slot is full from the last column-pass write of
  // a block to the last row-pass read of it.
  logic [3:0] trb_full;
  logic       block_written;
  logic [1:0] written_slot;
  logic       block_read;
  logic [1:0] read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trb_full <= 4'd0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (block_written && written_slot == 2'(slot)) begin
          trb_full[slot] <= 1'b1;
        end else if (block_read && read_slot == 2'(slot)) begin
          trb_full[slot] <= 1'b0;
        end
      end
    end
  end

  // COLUMN COLLECTOR
  logic [9:0]  accepted_count;
  logic [95:0] column_coefficients;
  logic        column_complete;
  logic        column_load;
  logic [1:0]  column_slot;
  logic [2:0]  column_index;

  assign coefficient_ready = active && !accepted_count[9] && (!column_complete || column_load) && !trb_full[accepted_count[7:6]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count <= 10'd0;
      column_complete <= 1'b0;
    end else begin
      if (start && !active) begin
        accepted_count <= 10'd0;
      end else if (coefficient_valid && coefficient_ready) begin
        accepted_count <= accepted_count + 10'd1;
      end
      if (coefficient_valid && coefficient_ready && accepted_count[2:0] == 3'd7) begin
        column_complete <= 1'b1;
      end else if (column_load) begin
        column_complete <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coefficient_valid && coefficient_ready) begin
      for (int k = 0; k < 8; k++) begin
        if (accepted_count[2:0] == 3'(k)) begin
          column_coefficients[k*12 +: 12] <= coefficient;
        end
      end
      column_slot <= accepted_count[7:6];
      column_index <= accepted_count[5:3];
    end
  end

  // ROW SCHEDULE
  // Rows leave in the order of the reconstruction beats: luma rows alternate
  // between the left and right block of a half, then Cb top and bottom, then Cr.
  logic [5:0] schedule_row;
  logic [1:0] schedule_slot;
  logic [2:0] block_row;
  logic [2:0] read_column;
  logic       rows_active;

  always_comb begin
    if (!schedule_row[5]) begin
      schedule_slot = {schedule_row[4], schedule_row[0]};
      block_row = schedule_row[3:1];
    end else begin
      schedule_slot = {schedule_row[3], schedule_row[4]};
      block_row = schedule_row[2:0];
    end
  end

  // ROW READS FROM TRB
  logic        trb_read;
  logic        trb_read_delayed;
  logic        trb_read_captured;
  logic [15:0] trb_capture;
  logic [2:0]  read_fifo_count;
  logic [1:0]  reads_in_flight;
  logic [15:0] sample;
  logic        sample_pull;

  assign read_slot = schedule_slot;
  assign reads_in_flight = 2'(trb_read_delayed) + 2'(trb_read_captured);
  assign trb_read = rows_active && trb_full[read_slot] && (3'(reads_in_flight) + read_fifo_count) < 3'(READ_DEPTH);
  assign block_read = trb_read && read_column == 3'd7 && block_row == 3'd7;
  assign trb_b_enable = trb_read;
  assign trb_b_address = {read_slot, block_row, read_column};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_active <= 1'b0;
      schedule_row <= 6'd0;
      read_column <= 3'd0;
      trb_read_delayed <= 1'b0;
      trb_read_captured <= 1'b0;
    end else begin
      trb_read_delayed <= trb_read;
      trb_read_captured <= trb_read_delayed;
      if (start && !active && emit_recon) begin
        rows_active <= 1'b1;
        schedule_row <= 6'd0;
        read_column <= 3'd0;
      end else if (trb_read) begin
        read_column <= read_column + 3'd1;
        if (read_column == 3'd7) begin
          schedule_row <= schedule_row + 6'd1;
          if (schedule_row == 6'd63) begin
            rows_active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    trb_capture <= trb_b_read_data;
  end

  transform_fifo #(
    .WIDTH (16),
    .DEPTH (READ_DEPTH)
  ) u_read_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (trb_read_captured),
    .push_data (trb_capture),
    .pop       (sample_pull),
    .head      (sample),
    .count     (read_fifo_count)
  );

  // ROW COLLECTOR
  logic [2:0]   collect_index;
  logic [127:0] row_samples;
  logic         row_complete;
  logic         row_load;

  assign sample_pull = read_fifo_count != 3'd0 && (!row_complete || row_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_index <= 3'd0;
      row_complete <= 1'b0;
    end else begin
      if (sample_pull) begin
        collect_index <= collect_index + 3'd1;
      end
      if (sample_pull && collect_index == 3'd7) begin
        row_complete <= 1'b1;
      end else if (row_load) begin
        row_complete <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_pull) begin
      for (int k = 0; k < 8; k++) begin
        if (collect_index == 3'(k)) begin
          row_samples[k*16 +: 16] <= sample;
        end
      end
    end
  end

  // ENGINE
  // One engine serves both passes. A complete row goes in ahead of a complete
  // column, because rows free the TRB slots that later columns wait for.
  logic        engine_free;
  logic        hold_row;
  logic        load_row;
  logic        load_column;
  logic        result_valid;
  logic        result_row;
  logic [15:0] result_low;
  logic [15:0] result_high;
  logic [1:0]  result_index;
  logic [4:0]  result_tag;
  logic [1:0]  pairs_in_flight;
  logic [2:0]  pair_count;
  logic        column_result_valid;
  logic        row_result_valid;
  logic [127:0] column_samples;

  assign load_row = row_complete && engine_free;
  assign load_column = column_complete && engine_free && !row_complete;
  assign row_load = load_row;
  assign column_load = load_column;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      column_samples[k*16 +: 16] = 16'(signed'(column_coefficients[k*12 +: 12]));
    end
  end

  idct_engine #(
    .INPUT_WIDTH  (16),
    .SUM_WIDTH    (34),
    .COLUMN_SHIFT (10),
    .ROW_SHIFT    (18),
    .COLUMN_WIDTH (16),
    .ROW_WIDTH    (9),
    .TAG_WIDTH    (5)
  ) u_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .load              (load_row || load_column),
    .load_row          (load_row),
    .load_coefficients (load_row ? row_samples : column_samples),
    .load_tag          ({column_slot, column_index}),
    .hold_free         (engine_free),
    .hold_row          (hold_row),
    .issue_enable      (!hold_row || (3'(pairs_in_flight) + pair_count) < 3'(PAIR_DEPTH)),
    .pairs_in_flight   (pairs_in_flight),
    .result_valid      (result_valid),
    .result_row        (result_row),
    .result_low        (result_low),
    .result_high       (result_high),
    .result_index      (result_index),
    .result_tag        (result_tag)
  );

  assign column_result_valid = result_valid && !result_row;
  assign row_result_valid = result_valid && result_row;

  // TRB WRITES
  // Sample x of column v in slot s is kept at 64s + 8x + v, so a row reads in address order.
  // The second sample of a pair is written in the following cycle; pairs come at most every other cycle.
  logic        second_pending;
  logic [7:0]  second_address;
  logic [15:0] second_data;
  logic        second_last;
  logic        write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trb_a_enable <= 1'b0;
      second_pending <= 1'b0;
      write_last <= 1'b0;
      block_written <= 1'b0;
    end else begin
      trb_a_enable <= column_result_valid || second_pending;
      second_pending <= column_result_valid;
      write_last <= second_pending && second_last;
      block_written <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (column_result_valid) begin
      trb_a_address <= {result_tag[4:3], 1'b0, result_index, result_tag[2:0]};
      trb_a_write_data <= result_low;
      second_address <= {result_tag[4:3], 1'b1, ~result_index, result_tag[2:0]};
      second_data <= result_high;
      second_last <= result_index == 2'd3 && result_tag[2:0] == 3'd7;
    end else begin
      trb_a_address <= second_address;
      trb_a_write_data <= second_data;
    end
    written_slot <= trb_a_address[7:6];
  end

  assign trb_a_write = 1'b1;

  // ROW RESULTS
  logic        pair_pull;
  logic [17:0] pair;

  transform_fifo #(
    .WIDTH (18),
    .DEPTH (PAIR_DEPTH)
  ) u_pair_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (row_result_valid),
    .push_data ({result_high[8:0], result_low[8:0]}),
    .pop       (pair_pull),
    .head      (pair),
    .count     (pair_count)
  );

  // ROW ASSEMBLY
  // Pair j carries samples j and 7 - j of the row.
  logic [2:0] assembled;

  assign pair_pull = pair_count != 3'd0 && !assembled[2];
  assign row_valid = assembled[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembled <= 3'd0;
      rows_sent <= 7'd0;
    end else begin
      if (row_valid && row_ready) begin
        assembled <= 3'd0;
      end else if (pair_pull) begin
        assembled <= assembled + 3'd1;
      end
      if (start && !active) begin
        rows_sent <= 7'd0;
      end else if (row_valid && row_ready) begin
        rows_sent <= rows_sent + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_pull) begin
      for (int k = 0; k < 4; k++) begin
        if (assembled[1:0] == 2'(k)) begin
          row_data[k*9 +: 9] <= pair[8:0];
          row_data[(7-k)*9 +: 9] <= pair[17:9];
        end
      end
    end
  end

endmodule
