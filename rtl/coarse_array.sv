// Coarse search over the decimated windows with a systolic row of PE_COUNT processing elements.
module coarse_array #(
  parameter int PE_COUNT = 24
) (
  input  logic            clk,
  input  logic            free_clk,       // core_clk ahead of the unit gate
  input  logic            unit_enable,    // enable of the unit gate
  input  logic            rst_n,
  input  logic            scan_en,

  // STAGE CONTROL
  input  logic            start,
  output logic            done,
  output logic            busy,

  // PARAMETERS
  input  logic [5:0]      width_mb,
  input  logic [5:0]      height_mb,
  input  logic [5:0]      mb_x,
  input  logic [5:0]      mb_y,
  input  logic [1:0]      num_refs,
  input  logic            dec_cur_slot,

  // DEC PORT A
  output logic            dec_a_enable,
  output logic [8:0]      dec_a_address,
  input  logic            dec_a_grant,
  input  logic [31:0]     dec_a_read_data,

  // DEC PORT B
  output logic            dec_b_enable,
  output logic [8:0]      dec_b_address,
  input  logic [31:0]     dec_b_read_data,

  // RESULTS
  output logic [1:0][6:0] coarse_vx,
  output logic [1:0][4:0] coarse_vy
);

  // Columns at which the pass sequence of this array size starts a pass
  function automatic logic [31:0] pass_starts();
    logic [31:0] starts;
    int          row;
    int          column;
    int          count;

    starts = '0;
    row = 0;
    column = 0;
    while (row < 26) begin
      starts[column] = 1'b1;
      count = (26 - row) * 32 - column;
      if (count > 64 - column)
        count = 64 - column;
      if (count > PE_COUNT)
        count = PE_COUNT;
      column = column + count;
      row = row + column / 32;
      column = column % 32;
    end
    return starts;
  endfunction

  // PE k can end the first part of a split pass when a pass starts at column 31 - k
  function automatic logic [PE_COUNT-1:0] split_points();
    logic [31:0]         starts;
    logic [PE_COUNT-1:0] points;

    starts = pass_starts();
    points = '0;
    for (int column = 0; column < 32; column++) begin
      if (starts[column] && PE_COUNT > 32 - column)
        points[31 - column] = 1'b1;
    end
    return points;
  endfunction

  function automatic bit word_aligned();
    logic [31:0] starts;

    starts = pass_starts();
    for (int column = 0; column < 32; column++) begin
      if (starts[column] && column % 4 != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  localparam logic [PE_COUNT-1:0] SPLIT_POINTS = split_points();
  localparam bit ALIGNED = word_aligned();
  localparam int CHAIN = PE_COUNT + 7;
  localparam int SLOTS = ALIGNED ? (PE_COUNT + 10) / 4 : (PE_COUNT + 13) / 4;
  localparam int GROUPS = (PE_COUNT + 7) / 8;
  localparam logic [5:0] PES = 6'(PE_COUNT);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_RUN,
    PHASE_FLUSH
  } phase_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_INIT,
    FETCH_WAIT,
    FETCH_PLACE
  } fetch_t;

  function automatic logic [3:0] ring_wrap(input logic [4:0] value);
    return (value >= 5'd12) ? 4'(value - 5'd12) : value[3:0];
  endfunction

  function automatic logic [8:0] row_base(input logic [4:0] row);
    return 9'(12 * row) + ((row >= 5'd13) ? 9'd84 : 9'd0);
  endfunction

  phase_t      phase;
  fetch_t      fetch_state;

  // MACROBLOCK CONSTANTS
  logic [4:0]  total_rows;
  logic [5:0]  ring_partial;
  logic [3:0]  ring_base;
  logic [3:0]  ring_column_7;
  logic [3:0]  ring_column_8;
  logic [3:0]  ring_column_9;
  logic [4:0]  column_min;
  logic [4:0]  column_max;
  logic [3:0]  row_min;
  logic [3:0]  row_max;
  logic        cur_slot;
  logic [6:0]  ring_start;

  // PASS BEING FETCHED
  logic [4:0]  pass_row;
  logic [4:0]  pass_c0;
  logic [5:0]  pass_count;
  logic        pass_last;
  logic        pass_ref;
  logic [3:0]  pass_vyi;
  logic [5:0]  pass_n1;
  logic        pass_split;
  logic [3:0]  pass_words;
  logic [3:0]  pass_b_column;
  logic [3:0]  pass_a_word;
  logic [3:0]  pass_a_column;

  // NEXT PASS
  logic        initializing;
  logic [6:0]  pass_end;
  logic [4:0]  succ_row;
  logic [4:0]  succ_c0;
  logic [5:0]  succ_room;
  logic [4:0]  succ_rows_left;
  logic        next_more;
  logic [4:0]  next_row;
  logic [4:0]  next_c0;
  logic [5:0]  next_count;
  logic        next_last;
  logic        next_ref;
  logic [3:0]  next_vyi;
  logic [5:0]  next_n1;
  logic        next_split;
  logic [8:0]  next_base1;
  logic [8:0]  next_base2;
  logic [5:0]  next_n2;
  logic [3:0]  next_end1;
  logic [3:0]  next_b_column;
  logic [3:0]  next_words;
  logic [3:0]  next_a_word;
  logic [3:0]  next_a_column;
  logic [3:0]  next_end2;
  logic [2:0]  init_count;

  // LOAD BEING PLACED
  logic [2:0]  load_row;
  logic [8:0]  row_address1;
  logic [8:0]  row_address2;
  logic [3:0]  b_index;
  logic        b_segment;
  logic [3:0]  b_word;
  logic [3:0]  b_column;
  logic [3:0]  a_index;
  logic        a_segment;
  logic [3:0]  a_word;
  logic [3:0]  a_column;
  logic [2:0]  b_fixed;
  logic [2:0]  fixed_total;
  logic        fixed_pending;
  logic        a_free;
  logic        permitted;
  logic        placing;
  logic        b_take_fixed;
  logic        b_take_stream;
  logic        a_take;
  logic        steal;
  logic [4:0]  b_index_next;
  logic        finish;
  logic        advance;
  logic        new_pass;
  logic [1:0]  lead;

  // READ PIPELINE
  logic [3:0]  a_tag;
  logic [4:0]  b_tag;
  logic        a_land_data;
  logic        b_land_data;
  logic [3:0]  a_tag_data;
  logic [4:0]  b_tag_data;
  logic        a_land_write;
  logic        b_land_write;
  logic [3:0]  a_tag_write;
  logic [4:0]  b_tag_write;
  logic [31:0] a_data;
  logic [31:0] b_data;
  logic        finish_data;
  logic        finish_write;
  logic        ready;

  // ROW BUFFERS
  logic [SLOTS-1:0][31:0] stream_slot;
  logic [63:0] cur_pixels;
  logic [63:0] tail_pixels;
  logic [4*SLOTS-1:0][7:0] raw_byte;
  logic [CHAIN-1:0][7:0] load_pixel;
  logic [1:0]  chain_offset;

  // ARRAY CONTROL
  logic        array_clk;
  logic        array_enable;
  logic        flush_entry;
  logic        transfer;
  logic [2:0]  array_row;
  logic [2:0]  array_step;
  logic        chain_load;
  logic        boundary;
  logic        array_valid;
  logic        array_last;
  logic [1:0]  array_offset;
  logic [5:0]  array_count;
  logic [4:0]  array_c0;
  logic        array_ref;
  logic [3:0]  array_vyi;
  logic [PE_COUNT-1:0] split_select;

  // ARRAY DATAPATH
  logic [7:0]  chain_tail [7];
  logic [7:0]  split_tail [7];
  logic [7:0]  cur_row [7];
  logic [PE_COUNT-1:0][7:0] pe_cur;
  logic [PE_COUNT-1:0][7:0] pe_ref;
  logic [PE_COUNT-1:0][13:0] pe_drain;

  // MINIMUM SELECT
  logic [5:0]  compare_left;
  logic [4:0]  compare_column;
  logic        compare_ref;
  logic [3:0]  compare_vyi;
  logic [13:0] best_sad;
  logic        best_any;
  logic        best_ref;
  logic        candidate_valid;
  logic        take;
  logic        compare_active;
  logic        finished;

  // STAGE CONTROL
  assign busy = phase != PHASE_IDLE;
  assign finished = phase == PHASE_FLUSH && !boundary && compare_left == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      done <= 1'b0;
    end else begin
      done <= finished && !start;
      if (start)
        phase <= PHASE_RUN;
      else if (phase == PHASE_RUN && flush_entry)
        phase <= PHASE_FLUSH;
      else if (finished)
        phase <= PHASE_IDLE;
    end
  end

  // MACROBLOCK CONSTANTS
  // The ring base (2 mb_x + 8) mod 12 is reduced over two cycles, both inside the fetch start-up.
  assign ring_start = {mb_x, 1'b0} + 7'd8;

  always_ff @(posedge clk) begin
    if (start) begin
      total_rows <= (num_refs == 2'd2) ? 5'd26 : 5'd13;
      column_min <= (mb_x == 6'd0) ? 5'd16 : (mb_x == 6'd1) ? 5'd8 : 5'd0;
      column_max <= (width_mb - mb_x == 6'd1) ? 5'd16 : (width_mb - mb_x == 6'd2) ? 5'd24 : 5'd31;
      row_min <= (mb_y == 6'd0) ? 4'd6 : 4'd0;
      row_max <= (height_mb - mb_y == 6'd1) ? 4'd6 : 4'd12;
      cur_slot <= dec_cur_slot;
      ring_partial <= (ring_start >= 7'd96) ? 6'(ring_start - 7'd96) : (ring_start >= 7'd48) ? 6'(ring_start - 7'd48) : ring_start[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (ring_partial >= 6'd36)
      ring_base <= 4'(ring_partial - 6'd36);
    else if (ring_partial >= 6'd24)
      ring_base <= 4'(ring_partial - 6'd24);
    else if (ring_partial >= 6'd12)
      ring_base <= 4'(ring_partial - 6'd12);
    else
      ring_base <= ring_partial[3:0];
    ring_column_7 <= ring_wrap({1'b0, ring_base} + 5'd7);
    ring_column_8 <= ring_wrap({1'b0, ring_base} + 5'd8);
    ring_column_9 <= ring_wrap({1'b0, ring_base} + 5'd9);
  end

  // NEXT PASS
  // These stages recompute the successor of the fetched pass continuously. It settles in five
  // cycles, well before the fetch needs it, because a pass lasts eight loads.
  assign initializing = start || fetch_state == FETCH_INIT;
  assign pass_end = {2'd0, pass_c0} + {1'b0, pass_count};
  assign succ_room = 6'd32 - {1'b0, succ_c0};
  assign succ_rows_left = total_rows - succ_row;

  always_ff @(posedge clk) begin
    succ_row <= initializing ? 5'd0 : pass_row + {3'd0, pass_end[6:5]};
    succ_c0 <= initializing ? 5'd0 : pass_end[4:0];

    next_more <= succ_row < total_rows;
    next_row <= succ_row;
    next_c0 <= succ_c0;
    next_ref <= succ_row >= 5'd13;
    next_vyi <= (succ_row >= 5'd13) ? 4'(succ_row - 5'd13) : succ_row[3:0];
    next_n1 <= (PES < succ_room) ? PES : succ_room;
    next_split <= succ_rows_left >= 5'd2 && PES > succ_room;
    if (succ_rows_left >= 5'd2 && PES > succ_room)
      next_count <= ({1'b0, PES} < {1'b0, succ_room} + 7'd32) ? PES : 6'(succ_room + 6'd32);
    else
      next_count <= (PES < succ_room) ? PES : succ_room;
    next_last <= (succ_rows_left == 5'd1 && PES >= succ_room) || (succ_rows_left == 5'd2 && {1'b0, PES} >= {1'b0, succ_room} + 7'd32);
    next_base1 <= row_base(succ_row);
    next_base2 <= row_base(succ_row + 5'd1);

    next_n2 <= next_count - next_n1;
    next_end1 <= 4'(({1'b0, next_c0} + next_n1 + 6'd6) >> 2);
    next_b_column <= ring_wrap({1'b0, ring_base} + {2'd0, next_c0[4:2]});

    if (next_split)
      next_words <= 4'd9 - {1'b0, next_c0[4:2]} + next_end2;
    else
      next_words <= next_end1 - {1'b0, next_c0[4:2]} + 4'd1;
    next_a_word <= next_split ? next_end2 : next_end1;

    next_a_column <= ring_wrap({1'b0, ring_base} + {1'b0, next_a_word});
  end

  assign next_end2 = 4'((next_n2 + 6'd6) >> 2);

  // FETCH CONTROL
  // Port B reads the current pixels and the split tail, then stream words from the front. Port A
  // takes stream words from the back and holds a refused request. When nothing else is left, port B
  // takes over the held word, so refusals never hold a load for more than one cycle at its end.
  assign a_free = !dec_a_enable || dec_a_grant;
  assign permitted = fetch_state == FETCH_WAIT && (lead <= 2'd1 || (lead == 2'd2 && array_step >= 3'd4));
  assign placing = fetch_state == FETCH_PLACE || permitted;
  assign fixed_total = pass_split ? 3'd4 : 3'd2;
  assign fixed_pending = b_fixed != fixed_total;
  assign b_take_fixed = placing && fixed_pending;
  assign b_take_stream = placing && !fixed_pending && b_index <= a_index;
  assign b_index_next = {1'b0, b_index} + {4'd0, b_take_stream};
  assign a_take = placing && a_free && b_index_next <= {1'b0, a_index};
  assign steal = placing && !fixed_pending && b_index > a_index && !a_free;
  assign finish = fetch_state == FETCH_PLACE && !fixed_pending && b_index > a_index && a_free;
  assign advance = finish || (fetch_state == FETCH_INIT && init_count == 3'd4);
  assign new_pass = load_row == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      init_count <= 3'd0;
      lead <= 2'd0;
    end else if (start) begin
      fetch_state <= FETCH_INIT;
      init_count <= 3'd0;
      lead <= 2'd1;
    end else begin
      if (fetch_state == FETCH_INIT)
        init_count <= init_count + 3'd1;
      lead <= lead + {1'b0, finish} - {1'b0, transfer};
      if (advance && new_pass && !next_more)
        fetch_state <= FETCH_IDLE;
      else if (advance)
        fetch_state <= FETCH_WAIT;
      else if (permitted)
        fetch_state <= FETCH_PLACE;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      load_row <= 3'd7;
    end else if (advance) begin
      load_row <= load_row + 3'd1;
      if (new_pass) begin
        pass_row <= next_row;
        pass_c0 <= next_c0;
        pass_count <= next_count;
        pass_last <= next_last;
        pass_ref <= next_ref;
        pass_vyi <= next_vyi;
        pass_n1 <= next_n1;
        pass_split <= next_split;
        pass_words <= next_words;
        pass_b_column <= next_b_column;
        pass_a_word <= next_a_word;
        pass_a_column <= next_a_column;
        row_address1 <= next_base1;
        row_address2 <= next_base2;
      end else begin
        row_address1 <= row_address1 + 9'd12;
        row_address2 <= row_address2 + 9'd12;
      end
    end
  end

  // PLACEMENT POINTERS
  always_ff @(posedge clk) begin
    if (advance) begin
      b_index <= 4'd0;
      b_segment <= 1'b0;
      b_fixed <= 3'd0;
      if (new_pass) begin
        a_index <= next_words - 4'd1;
        b_word <= {1'b0, next_c0[4:2]};
        b_column <= next_b_column;
        a_segment <= next_split;
        a_word <= next_a_word;
        a_column <= next_a_column;
      end else begin
        a_index <= pass_words - 4'd1;
        b_word <= {1'b0, pass_c0[4:2]};
        b_column <= pass_b_column;
        a_segment <= pass_split;
        a_word <= pass_a_word;
        a_column <= pass_a_column;
      end
    end else begin
      if (b_take_stream) begin
        b_index <= b_index + 4'd1;
        if (!b_segment && pass_split && b_word == 4'd7) begin
          b_segment <= 1'b1;
          b_word <= 4'd0;
          b_column <= ring_base;
        end else begin
          b_word <= b_word + 4'd1;
          b_column <= ring_wrap({1'b0, b_column} + 5'd1);
        end
      end
      if (a_take) begin
        a_index <= a_index - 4'd1;
        if (a_segment && a_word == 4'd0) begin
          a_segment <= 1'b0;
          a_word <= 4'd7;
          a_column <= ring_column_7;
        end else begin
          a_word <= a_word - 4'd1;
          a_column <= (a_column == 4'd0) ? 4'd11 : a_column - 4'd1;
        end
      end
      if (b_take_fixed)
        b_fixed <= b_fixed + 3'd1;
    end
  end

  // READ REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_a_enable <= 1'b0;
      dec_b_enable <= 1'b0;
    end else if (start) begin
      dec_a_enable <= 1'b0;
      dec_b_enable <= 1'b0;
    end else begin
      dec_b_enable <= b_take_fixed || b_take_stream || steal;
      if (steal)
        dec_a_enable <= 1'b0;
      else if (a_free)
        dec_a_enable <= a_take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_a_address <= 9'd0;
      dec_b_address <= 9'd0;
    end else begin
      if (b_take_fixed && b_fixed[1])
        dec_b_address <= row_address1 + {5'd0, b_fixed[0] ? ring_column_9 : ring_column_8};
      else if (b_take_fixed)
        dec_b_address <= {4'b1111, cur_slot, load_row, b_fixed[0]};
      else if (b_take_stream)
        dec_b_address <= (b_segment ? row_address2 : row_address1) + {5'd0, b_column};
      else if (steal)
        dec_b_address <= dec_a_address;
      if (a_take)
        dec_a_address <= (a_segment ? row_address2 : row_address1) + {5'd0, a_column};
    end
  end

  always_ff @(posedge clk) begin
    if (b_take_fixed)
      b_tag <= {3'b100, b_fixed[1:0]};
    else if (b_take_stream)
      b_tag <= {1'b0, b_index};
    else if (steal)
      b_tag <= {1'b0, a_tag};
    if (a_take)
      a_tag <= a_index;
  end

  // READ PIPELINE
  // A load is complete two cycles after its last grant, when its last word sits in a buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_land_data <= 1'b0;
      b_land_data <= 1'b0;
      a_land_write <= 1'b0;
      b_land_write <= 1'b0;
      finish_data <= 1'b0;
      finish_write <= 1'b0;
      ready <= 1'b0;
    end else if (start) begin
      a_land_data <= 1'b0;
      b_land_data <= 1'b0;
      a_land_write <= 1'b0;
      b_land_write <= 1'b0;
      finish_data <= 1'b0;
      finish_write <= 1'b0;
      ready <= 1'b0;
    end else begin
      a_land_data <= dec_a_enable && dec_a_grant;
      b_land_data <= dec_b_enable;
      a_land_write <= a_land_data;
      b_land_write <= b_land_data;
      finish_data <= finish;
      finish_write <= finish_data;
      ready <= (ready && !transfer) || finish_write;
    end
  end

  always_ff @(posedge clk) begin
    a_tag_data <= a_tag;
    b_tag_data <= b_tag;
    a_tag_write <= a_tag_data;
    b_tag_write <= b_tag_data;
    a_data <= dec_a_read_data;
    b_data <= dec_b_read_data;
  end

  // ROW BUFFERS
  for (genvar s = 0; s < SLOTS; s++) begin : g_stream
    logic        slot_clk;
    logic        write_a;
    logic        write_b;
    logic [31:0] word;

    assign write_a = a_land_write && a_tag_write == 4'(s);
    assign write_b = b_land_write && b_tag_write == 5'(s);

    clock_gate u_gate_slot (
      .clk         (free_clk),
      .enable      (unit_enable && (write_a || write_b)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= write_a ? a_data : b_data;
    end

    assign stream_slot[s] = word;

    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign raw_byte[4 * s + b] = stream_slot[s][8 * b +: 8];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_fixed
    logic        cur_clk;
    logic        tail_clk;
    logic [31:0] cur_word;
    logic [31:0] tail_word;

    clock_gate u_gate_cur (
      .clk         (free_clk),
      .enable      (unit_enable && b_land_write && b_tag_write == 5'(16 + half)),
      .test_enable (scan_en),
      .gated_clk   (cur_clk)
    );

    clock_gate u_gate_tail (
      .clk         (free_clk),
      .enable      (unit_enable && b_land_write && b_tag_write == 5'(18 + half)),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge cur_clk) begin
      cur_word <= b_data;
    end

    always_ff @(posedge tail_clk) begin
      tail_word <= b_data;
    end

    assign cur_pixels[32 * half +: 32] = cur_word;
    assign tail_pixels[32 * half +: 32] = tail_word;
  end

  // CHAIN LOAD ALIGNMENT
  // The first row of a pass takes its offset from the fetch side, which still describes that pass.
  // Array sizes whose passes all start on a word boundary need no alignment at all.
  assign chain_offset = (array_row == 3'd7) ? pass_c0[1:0] : array_offset;

  for (genvar q = 0; q < CHAIN; q++) begin : g_align
    if (ALIGNED) begin : g_direct
      assign load_pixel[q] = raw_byte[q];
    end else begin : g_shift
      logic [31:0] window;

      assign window = raw_byte[q +: 4];
      assign load_pixel[q] = window[8 * chain_offset +: 8];
    end
  end

  // ARRAY CONTROL
  // The array stops at the end of a row until the next row is buffered. Every array register sits
  // behind one gate, so a stop freezes the whole pipeline and costs no enable logic in the PEs.
  assign flush_entry = array_step == 3'd7 && array_row == 3'd7 && array_valid && array_last;
  assign transfer = phase == PHASE_RUN && array_step == 3'd7 && ready && !flush_entry;
  assign array_enable = start || (phase == PHASE_RUN && (array_step != 3'd7 || ready || flush_entry)) || phase == PHASE_FLUSH;

  // The gates inside the array take the clock ahead of the unit gate, with
  // the unit's enable folded into their own. That gives the same edges as a
  // gate behind the unit gate, and keeps the array's clock branches one gate
  // shallower, which the insertion-delay limit needs.
  clock_gate u_gate_array (
    .clk         (free_clk),
    .enable      (unit_enable && array_enable),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      array_row <= 3'd7;
      array_step <= 3'd7;
      chain_load <= 1'b1;
      boundary <= 1'b0;
      array_valid <= 1'b0;
    end else if (start) begin
      array_row <= 3'd7;
      array_step <= 3'd7;
      chain_load <= 1'b1;
      boundary <= 1'b0;
      array_valid <= 1'b0;
    end else begin
      array_step <= array_step + 3'd1;
      chain_load <= array_step == 3'd6;
      boundary <= array_step == 3'd7 && array_row == 3'd7;
      if (array_step == 3'd7)
        array_row <= array_row + 3'd1;
      if (array_step == 3'd7 && array_row == 3'd7)
        array_valid <= 1'b1;
    end
  end

  always_ff @(posedge array_clk) begin
    if (array_step == 3'd7 && array_row == 3'd7) begin
      array_last <= pass_last;
      array_offset <= pass_c0[1:0];
      array_count <= pass_count;
      array_c0 <= pass_c0;
      array_ref <= pass_ref;
      array_vyi <= pass_vyi;
      for (int k = 0; k < PE_COUNT; k++)
        split_select[k] <= SPLIT_POINTS[k] && pass_split && pass_n1 == 6'(k + 1);
    end
  end

  // CURRENT PIXEL BROADCAST
  always_ff @(posedge array_clk) begin
    for (int m = 0; m < 7; m++) begin
      if (chain_load)
        cur_row[m] <= cur_pixels[8 * m + 8 +: 8];
      else if (m < 6)
        cur_row[m] <= cur_row[m + 1];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *) logic [7:0] cur_group;

    (* keep *) always_ff @(posedge array_clk) begin
      cur_group <= chain_load ? cur_pixels[7:0] : cur_row[0];
    end

    for (genvar member = 8 * g; member < 8 * g + 8 && member < PE_COUNT; member++) begin : g_member
      assign pe_cur[member] = cur_group;
    end
  end

  // REFERENCE TAILS
  always_ff @(posedge array_clk) begin
    for (int m = 0; m < 7; m++) begin
      if (chain_load) begin
        chain_tail[m] <= load_pixel[PE_COUNT + m];
        split_tail[m] <= tail_pixels[8 * m +: 8];
      end else if (m < 6) begin
        chain_tail[m] <= chain_tail[m + 1];
        split_tail[m] <= split_tail[m + 1];
      end
    end
  end

  // PROCESSING ELEMENTS
  for (genvar pe = 0; pe < PE_COUNT; pe++) begin : g_pe
    logic [7:0]  next_pixel;
    logic [7:0]  ref_pixel;
    logic [13:0] drain_in;
    logic [13:0] drain_out;

    if (pe == PE_COUNT - 1) begin : g_last
      assign next_pixel = chain_tail[0];
      assign drain_in = 14'd0;
    end else begin : g_inner
      assign next_pixel = pe_ref[pe + 1];
      assign drain_in = pe_drain[pe + 1];
    end

    coarse_pe u_pe (
      .clk          (array_clk),
      .load         (chain_load),
      .load_pixel   (load_pixel[pe]),
      .next_pixel   (next_pixel),
      .split_pixel  (split_tail[0]),
      .split_select (split_select[pe]),
      .ref_pixel    (ref_pixel),
      .cur_pixel    (pe_cur[pe]),
      .boundary     (boundary),
      .drain_in     (drain_in),
      .drain_out    (drain_out)
    );

    assign pe_ref[pe] = ref_pixel;
    assign pe_drain[pe] = drain_out;
  end

  // MINIMUM SELECT
  // The descriptor of a pass is taken when its last row ends, and its SADs leave PE 0 from the
  // cycle after the boundary, one a cycle in raster order.
  assign compare_active = !boundary && compare_left != 6'd0;
  assign candidate_valid = compare_column >= column_min && compare_column <= column_max && compare_vyi >= row_min && compare_vyi <= row_max;
  assign take = compare_active && candidate_valid && (!best_any || best_ref != compare_ref || pe_drain[0] < best_sad);

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_left <= 6'd0;
      best_any <= 1'b0;
    end else if (start) begin
      compare_left <= 6'd0;
      best_any <= 1'b0;
    end else begin
      if (array_step == 3'd7 && array_row == 3'd7)
        compare_left <= array_valid ? array_count : 6'd0;
      else if (compare_active)
        compare_left <= compare_left - 6'd1;
      if (take)
        best_any <= 1'b1;
    end
  end

  always_ff @(posedge array_clk) begin
    if (array_step == 3'd7 && array_row == 3'd7) begin
      compare_column <= array_c0;
      compare_ref <= array_ref;
      compare_vyi <= array_vyi;
    end else if (compare_active) begin
      compare_column <= compare_column + 5'd1;
      if (compare_column == 5'd31 && compare_vyi == 4'd12) begin
        compare_vyi <= 4'd0;
        compare_ref <= 1'b1;
      end else if (compare_column == 5'd31) begin
        compare_vyi <= compare_vyi + 4'd1;
      end
    end
    if (take) begin
      best_sad <= pe_drain[0];
      best_ref <= compare_ref;
    end
  end

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_vx <= '0;
      coarse_vy <= '0;
    end else if (take) begin
      coarse_vx[compare_ref] <= {compare_column, 1'b0} - 7'd32;
      coarse_vy[compare_ref] <= {compare_vyi, 1'b0} - 5'd12;
    end
  end

endmodule
