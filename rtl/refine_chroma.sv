// Chroma fetch requests, interpolation of the returned rows and chroma writes into PRED.
module refine_chroma (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [5:0]  mb_x,
  input  logic [5:0]  mb_y,
  input  logic        pred_slot,
  input  logic [1:0]  num_refs,

  input  logic        vector_final,       // one pulse per direction, forward first
  input  logic        vector_direction,
  input  logic [7:0]  vector_x,
  input  logic [7:0]  vector_y,
  input  logic        mode_valid,
  input  logic [1:0]  mode,

  output logic        chroma_req_valid,
  input  logic        chroma_req_ready,
  output logic [31:0] chroma_req_data,

  input  logic        chroma_valid,
  output logic        chroma_ready,
  input  logic [63:0] chroma_data,

  input  logic        port_blocked,
  output logic        writer_busy,
  output logic        command_valid,
  output logic        command_write,
  output logic [7:0]  command_address,
  output logic [31:0] command_data,
  input  logic [31:0] pred_word,

  output logic        finished
);

  localparam logic [1:0] MODE_FORWARD = 2'd1;
  localparam logic [1:0] MODE_INTERPOLATED = 2'd3;

  // CHROMA VECTOR AND ORIGIN
  logic             origin_valid;
  logic             origin_direction;
  logic [9:0]       origin_x;
  logic [9:0]       origin_y;
  logic             origin_x_half;
  logic             origin_y_half;
  logic signed [7:0] chroma_x;
  logic signed [7:0] luma_y;

  // Halve toward zero by adding the sign bit before the arithmetic shift
  assign chroma_x = ($signed(vector_x) + $signed({7'd0, vector_x[7]})) >>> 1;
  assign luma_y = $signed(vector_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_valid <= 1'b0;
      origin_direction <= 1'b0;
      origin_x <= '0;
      origin_y <= '0;
      origin_x_half <= 1'b0;
      origin_y_half <= 1'b0;
    end else begin
      origin_valid <= vector_final && !start;
      if (vector_final) begin
        origin_direction <= vector_direction;
        origin_x <= {1'b0, mb_x, 3'b000} + 10'($signed(chroma_x >>> 1));
        origin_y <= {mb_y, 4'b0000} + 10'($signed(luma_y >>> 1));
        origin_x_half <= chroma_x[0];
        origin_y_half <= luma_y[0];
      end
    end
  end

  // REQUEST FIELDS PER DIRECTION
  logic [1:0]       direction_ready;
  logic [1:0][2:0]  direction_offset;
  logic [1:0]       direction_x_half;
  logic [1:0]       direction_y_half;
  logic [1:0][9:0]  direction_x;
  logic [1:0][9:0]  direction_y;
  logic [1:0]       direction_two_words;
  logic [1:0][4:0]  direction_last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direction_ready <= '0;
      direction_offset <= '0;
      direction_x_half <= '0;
      direction_y_half <= '0;
      direction_x <= '0;
      direction_y <= '0;
      direction_two_words <= '0;
      direction_last_row <= '0;
    end else if (start) begin
      direction_ready <= '0;
    end else if (origin_valid) begin
      direction_ready[origin_direction] <= 1'b1;
      direction_offset[origin_direction] <= origin_x[2:0];
      direction_x_half[origin_direction] <= origin_x_half;
      direction_y_half[origin_direction] <= origin_y_half;
      direction_x[origin_direction] <= {origin_x[9:3], 3'b000};
      direction_y[origin_direction] <= origin_y;
      direction_two_words[origin_direction] <= (origin_x[2:0] != 3'd0) || origin_x_half;
      direction_last_row[origin_direction] <= origin_y_half ? 5'd16 : 5'd15;
    end
  end

  // REQUEST ISSUE
  logic [2:0] job_count;
  logic [2:0] request_job;
  logic       request_available;
  logic       request_direction;
  logic       request_plane;

  assign job_count = {num_refs, 1'b0};
  assign request_direction = request_job[1];
  assign request_plane = request_job[0];
  assign request_available = (request_job < job_count) && direction_ready[request_direction];

  // The request word is formed from the direction registers, which hold still while it waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_job <= '0;
      chroma_req_valid <= 1'b0;
    end else if (start) begin
      request_job <= '0;
      chroma_req_valid <= 1'b0;
    end else if (chroma_req_valid && chroma_req_ready) begin
      request_job <= request_job + 3'd1;
      chroma_req_valid <= 1'b0;
    end else begin
      chroma_req_valid <= request_available;
    end
  end

  assign chroma_req_data = {
    request_direction ? 2'd2 : 2'd1,
    request_plane ? 2'd2 : 2'd1,
    direction_x[request_direction],
    direction_y[request_direction],
    1'b0,
    direction_two_words[request_direction],
    1'b0,
    direction_last_row[request_direction]
  };

  // ROW ASSEMBLY
  typedef enum logic [2:0] {
    ACCEPT,
    ROW_DONE,
    FORM_FIRST,
    READ_FIRST,
    READ_SECOND,
    WAIT_DATA,
    WRITE_FIRST,
    WRITE_SECOND
  } state_t;

  state_t          state;
  logic [2:0]      beat_job;
  logic [4:0]      beat_row;
  logic            beat_word;
  logic [8:0][7:0] current_taps;
  logic [8:0][7:0] previous_taps;

  logic            beat_direction;
  logic            beat_plane;
  logic [2:0]      offset;
  logic            x_half;
  logic            y_half;
  logic            job_active;
  logic            job_allowed;
  logic            job_drop;
  logic            job_average;
  logic            row_has_output;
  logic [3:0]      output_row;
  logic            row_last;
  logic            row_advance;
  logic            beat_accepted;
  logic            direction_turned;

  assign beat_direction = beat_job[1];
  assign beat_plane = beat_job[0];
  assign x_half = direction_x_half[beat_direction];
  assign y_half = direction_y_half[beat_direction];
  assign job_active = (beat_job < job_count);
  assign job_allowed = job_active && (!beat_direction || mode_valid);
  assign job_drop = beat_direction && (mode == MODE_FORWARD);
  assign job_average = beat_direction && (mode == MODE_INTERPOLATED);
  assign row_has_output = y_half ? (beat_row != 5'd0) : (beat_row != 5'd16);
  assign output_row = y_half ? 4'(beat_row - 5'd1) : beat_row[3:0];
  assign row_last = (beat_row == direction_last_row[beat_direction]);
  assign chroma_ready = (state == ACCEPT) && job_allowed && !direction_turned;
  assign beat_accepted = chroma_valid && chroma_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACCEPT;
      beat_job <= '0;
      beat_row <= '0;
      beat_word <= 1'b0;
    end else if (start) begin
      state <= ACCEPT;
      beat_job <= '0;
      beat_row <= '0;
      beat_word <= 1'b0;
    end else begin
      case (state)
        ACCEPT: begin
          if (beat_accepted && (beat_word || !direction_two_words[beat_direction])) begin
            beat_word <= 1'b0;
            if (!row_has_output || job_drop || port_blocked) begin
              state <= ROW_DONE;
            end else if (job_average) begin
              state <= READ_FIRST;
            end else begin
              state <= FORM_FIRST;
            end
          end else if (beat_accepted) begin
            beat_word <= 1'b1;
          end
        end

        ROW_DONE: begin
          if (!row_has_output || job_drop) begin
            state <= ACCEPT;
          end else if (!port_blocked && job_average) begin
            state <= READ_FIRST;
          end else if (!port_blocked) begin
            state <= FORM_FIRST;
          end
        end

        FORM_FIRST: state <= WRITE_FIRST;
        READ_FIRST: state <= READ_SECOND;
        READ_SECOND: state <= WAIT_DATA;
        WAIT_DATA: state <= WRITE_FIRST;
        WRITE_FIRST: state <= WRITE_SECOND;
        default: state <= ACCEPT;
      endcase

      if (row_advance && row_last) begin
        beat_row <= '0;
        beat_job <= beat_job + 3'd1;
      end else if (row_advance) begin
        beat_row <= beat_row + 5'd1;
      end
    end
  end

  // ALIGNED TAPS
  // The aligner offset is a registered copy, so that its wide select starts at a
  // flop. It lags by a cycle, so no beat is taken in the cycle after the jobs
  // turn from forward to backward. A direction register is written at least two
  // cycles before its first request, so that write needs no such gap.
  logic [7:0][7:0] rotated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      direction_turned <= 1'b0;
    end else begin
      offset <= direction_offset[beat_direction];
      direction_turned <= !start && row_advance && row_last && (beat_job[1:0] == 2'd1);
    end
  end

  assign row_advance = ((state == ROW_DONE) && (!row_has_output || job_drop)) || (state == WRITE_SECOND);

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      rotated[m] = chroma_data[8 * ((m + int'(offset)) % 8) +: 8];
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_tap
    logic source_word;

    assign source_word = 1'(({1'b0, offset} + 4'(i)) >> 3);

    always_ff @(posedge clk) begin
      if (beat_accepted && (beat_word == source_word)) begin
        current_taps[i] <= rotated[i % 8];
      end
      if (row_advance) begin
        previous_taps[i] <= current_taps[i];
      end
    end
  end

  // WORD FORMING
  // The forming flags are registered copies of the job's flags. A job changes at
  // least two cycles before its first word is formed, so the copies are never stale.
  logic            form_second;
  logic            form_x_half;
  logic            form_y_half;
  logic [3:0][7:0] top_left;
  logic [3:0][7:0] top_right;
  logic [3:0][7:0] bottom_left;
  logic [3:0][7:0] bottom_right;
  logic [3:0][9:0] form_sum;
  logic [3:0][7:0] form_word;
  logic [3:0][7:0] formed;
  logic [3:0][7:0] averaged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_second <= 1'b0;
      form_x_half <= 1'b0;
      form_y_half <= 1'b0;
    end else begin
      form_second <= !start && ((state == FORM_FIRST) || (state == WAIT_DATA));
      form_x_half <= x_half;
      form_y_half <= y_half;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      top_left[l] = form_y_half ? previous_taps[4 * int'(form_second) + l] : current_taps[4 * int'(form_second) + l];
      top_right[l] = form_y_half ? previous_taps[4 * int'(form_second) + l + 1] : current_taps[4 * int'(form_second) + l + 1];
      bottom_left[l] = current_taps[4 * int'(form_second) + l];
      bottom_right[l] = current_taps[4 * int'(form_second) + l + 1];
      if (!form_x_half) begin
        top_right[l] = top_left[l];
        bottom_right[l] = bottom_left[l];
      end
      if (!form_y_half) begin
        bottom_left[l] = top_left[l];
        bottom_right[l] = top_right[l];
      end
      form_sum[l] = {2'b00, top_left[l]} + {2'b00, top_right[l]} + {2'b00, bottom_left[l]} + {2'b00, bottom_right[l]} + 10'd2;
      form_word[l] = 8'(form_sum[l] >> 2);
      averaged[l] = 8'(({1'b0, formed[l]} + {1'b0, pred_word[8 * l +: 8]} + 9'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == FORM_FIRST) || (state == READ_SECOND) || (state == WRITE_FIRST)) begin
      formed <= form_word;
    end
  end

  // PRED COMMANDS
  logic [7:0] row_address;

  assign row_address = {pred_slot, 1'b1, beat_plane, output_row, 1'b0};
  assign writer_busy = (state != ACCEPT) && (state != ROW_DONE);
  assign command_valid = (state == READ_FIRST) || (state == READ_SECOND) || (state == WRITE_FIRST) || (state == WRITE_SECOND);
  assign command_write = (state == WRITE_FIRST) || (state == WRITE_SECOND);
  assign command_address = row_address | {7'd0, (state == READ_SECOND) || (state == WRITE_SECOND)};
  assign command_data = job_average ? averaged : formed;

  assign finished = !job_active && (state == ACCEPT) && (request_job == job_count) && !chroma_req_valid;

endmodule
