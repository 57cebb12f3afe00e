// Reads 10-pixel reference rows from WIN0 or WIN1 into a ring of four aligned rows.
module refine_row_fetch (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic                  window,         // 0 WIN0, 1 WIN1
  input  logic [8:0]            row_address,    // wrow * 12 of the first row, modulo 512
  input  logic [3:0]            column_word,    // ring column of the first word, 0 to 11
  input  logic [2:0]            offset,         // first pixel within that word
  input  logic                  release_row,
  input  logic                  release_half,

  output logic                  win0_request,
  output logic                  win1_request,
  output logic [8:0]            win_address,
  input  logic                  win0_grant,
  input  logic                  win1_grant,
  input  logic [63:0]           win0_read_data,
  input  logic [63:0]           win1_read_data,

  output logic [5:0]            rows_loaded,
  output logic [3:0][9:0][7:0]  ring
);

  // Each half of the block takes 18 rows, so a pass streams 36 rows
  localparam logic [5:0] ROWS = 6'd36;
  localparam logic [4:0] HALF_ROWS = 5'd18;

  // FETCH STATE
  logic       active;
  logic       selected;
  logic [5:0] fetch_count;
  logic [4:0] fetch_row;
  logic [1:0] fetch_word;
  logic [8:0] fetch_row_address;
  logic [3:0] fetch_column;
  logic [3:0] first_column;
  logic [8:0] first_row_address;
  logic [5:0] released;
  logic [2:0] row_offset;
  logic [1:0] last_word;

  logic       request;
  logic       grant;
  logic       issue_allowed;
  logic       take_next;
  logic [3:0] next_column;
  logic [3:0] second_column;

  assign last_word = (row_offset == 3'd7) ? 2'd2 : 2'd1;
  assign grant = selected ? win1_grant : win0_grant;
  assign issue_allowed = active && (fetch_count < ROWS) && (fetch_count < released + 6'd4);
  assign take_next = !request || grant;
  assign next_column = (fetch_column == 4'd11) ? 4'd0 : fetch_column + 4'd1;
  assign second_column = (first_column == 4'd11) ? 4'd0 : first_column + 4'd1;
  assign win0_request = request && !selected;
  assign win1_request = request && selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      selected <= 1'b0;
      fetch_count <= '0;
      fetch_row <= '0;
      fetch_word <= '0;
      fetch_row_address <= '0;
      fetch_column <= '0;
      first_column <= '0;
      first_row_address <= '0;
      released <= '0;
      row_offset <= '0;
      request <= 1'b0;
      win_address <= '0;
    end else if (start) begin
      active <= 1'b1;
      selected <= window;
      fetch_count <= '0;
      fetch_row <= '0;
      fetch_word <= '0;
      fetch_row_address <= row_address;
      fetch_column <= column_word;
      first_column <= column_word;
      first_row_address <= row_address;
      released <= '0;
      row_offset <= offset;
      request <= 1'b0;
    end else begin
      if (release_half) begin
        released <= released + 6'd3;
      end else if (release_row) begin
        released <= released + 6'd1;
      end

      if (take_next) begin
        request <= issue_allowed;
        if (issue_allowed) begin
          win_address <= fetch_row_address + {5'd0, fetch_column};
          if (fetch_word != last_word) begin
            fetch_word <= fetch_word + 2'd1;
            fetch_column <= next_column;
          end else if (fetch_row == HALF_ROWS - 5'd1) begin
            // Second half: same rows, one word to the right
            fetch_count <= fetch_count + 6'd1;
            fetch_word <= '0;
            fetch_row <= '0;
            fetch_row_address <= first_row_address;
            fetch_column <= second_column;
            first_column <= second_column;
          end else begin
            fetch_count <= fetch_count + 6'd1;
            fetch_word <= '0;
            fetch_row <= fetch_row + 5'd1;
            fetch_row_address <= fetch_row_address + 9'd12;
            fetch_column <= first_column;
          end
        end
      end
    end
  end

  // REQUEST TAGS
  logic       request_last;
  logic [1:0] request_word;
  logic [1:0] request_slot;
  logic       read_valid;
  logic       read_last;
  logic [1:0] read_word;
  logic [1:0] read_slot;
  logic       word_valid;
  logic       word_last;
  logic [1:0] word_index;
  logic [1:0] word_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b0;
      request_word <= '0;
      request_slot <= '0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_word <= '0;
      read_slot <= '0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word_index <= '0;
      word_slot <= '0;
    end else begin
      if (take_next && issue_allowed && !start) begin
        request_last <= (fetch_word == last_word);
        request_word <= fetch_word;
        request_slot <= fetch_count[1:0];
      end
      read_valid <= request && grant && !start;
      read_last <= request_last;
      read_word <= request_word;
      read_slot <= request_slot;
      word_valid <= read_valid;
      word_last <= read_last;
      word_index <= read_word;
      word_slot <= read_slot;
    end
  end

  // READ DATA REGISTERS
  logic [63:0] window0_word;
  logic [63:0] window1_word;

  always_ff @(posedge clk) begin
    window0_word <= win0_read_data;
    window1_word <= win1_read_data;
  end

  // ALIGNER
  logic [63:0]     window_word;
  logic [7:0][7:0] rotated;

  assign window_word = selected ? window1_word : window0_word;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      rotated[m] = window_word[8 * ((m + int'(row_offset)) % 8) +: 8];
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar i = 0; i < 10; i++) begin : g_pixel
      logic [1:0] source_word;

      assign source_word = 2'(({2'b00, row_offset} + 5'(i)) >> 3);

      always_ff @(posedge clk) begin
        if (word_valid && (word_slot == 2'(slot)) && (word_index == source_word)) begin
          ring[slot][i] <= rotated[i % 8];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_loaded <= '0;
    end else if (start) begin
      rows_loaded <= '0;
    end else if (word_valid && word_last) begin
      rows_loaded <= rows_loaded + 6'd1;
    end
  end

endmodule
