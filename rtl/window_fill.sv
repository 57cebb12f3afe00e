// Window fill: fetch requests for a slot, beat routing, decimation and the memory write arbiters.
module window_fill (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,

  // STAGE CONTROL
  input  logic            start,
  output logic            done,
  output logic            busy,

  // SLOT PARAMETERS
  input  logic [5:0]      width_mb,
  input  logic [5:0]      height_mb,
  input  logic [1:0]      num_refs,
  input  logic            fill_cur_enable,
  input  logic [5:0]      cur_mb_x,
  input  logic [5:0]      cur_mb_y,
  input  logic [1:0]      cur_slot,
  input  logic            dec_cur_slot,
  input  logic            dec_enable,
  input  logic [5:0]      dec_mb_x,
  input  logic [5:0]      dec_mb_y,
  input  logic            dec_row_start,
  input  logic            win_enable,
  input  logic [5:0]      win_mb_x,
  input  logic [5:0]      win_mb_y,
  input  logic            win_row_start,

  // REQUESTS TO FS_INTERFACE
  output logic            core_req_valid,
  input  logic            core_req_ready,
  output logic [31:0]     core_req_data,

  // FILL BEATS FROM FS_INTERFACE
  input  logic            core_fill_valid,
  output logic            core_fill_ready,
  input  logic [63:0]     core_fill_data,

  // CHROMA REQUESTS FROM REFINE
  input  logic            chroma_req_valid,
  output logic            chroma_req_ready,
  input  logic [31:0]     chroma_req_data,

  // CHROMA BEATS TO REFINE
  output logic            chroma_valid,
  input  logic            chroma_ready,
  output logic [63:0]     chroma_data,

  // WIN0 AND WIN1 ARBITERS
  input  logic            refine_win0_request,
  input  logic [8:0]      refine_win0_address,
  output logic            win0_grant,
  input  logic            refine_win1_request,
  input  logic [8:0]      refine_win1_address,
  output logic            win1_grant,
  output logic            win0_enable,
  output logic            win0_write,
  output logic [8:0]      win0_address,
  output logic            win1_enable,
  output logic            win1_write,
  output logic [8:0]      win1_address,
  output logic [63:0]     win_write_data,

  // DEC PORT A ARBITER
  input  logic            coarse_dec_a_enable,
  input  logic [8:0]      coarse_dec_a_address,
  output logic            dec_a_grant,
  output logic            dec_a_enable,
  output logic            dec_a_write,
  output logic [8:0]      dec_a_address,
  output logic [31:0]     dec_a_write_data,

  // CUR PORT A ARBITER
  input  logic            transform_cur_a_enable,
  input  logic [8:0]      transform_cur_a_address,
  output logic            cur_a_grant,
  output logic            cur_a_enable,
  output logic            cur_a_write,
  output logic [8:0]      cur_a_address,
  output logic [31:0]     cur_a_write_data
);

  localparam int TAG_DEPTH = 8;

  localparam logic [2:0] KIND_LUMA = 3'd0;
  localparam logic [2:0] KIND_CB = 3'd1;
  localparam logic [2:0] KIND_CR = 3'd2;
  localparam logic [2:0] KIND_DEC = 3'd3;
  localparam logic [2:0] KIND_WIN = 3'd4;
  localparam logic [2:0] KIND_CHROMA = 3'd5;

  localparam logic [1:0] GROUP_CUR = 2'd0;
  localparam logic [1:0] GROUP_DEC = 2'd1;
  localparam logic [1:0] GROUP_WIN = 2'd2;
  localparam logic [1:0] GROUP_END = 2'd3;

  function automatic logic [2:0] modulo_six(input logic [5:0] value);
    logic [5:0] rest;
    rest = value;
    if (rest >= 6'd36) begin
      rest = rest - 6'd36;
    end
    if (rest >= 6'd18) begin
      rest = rest - 6'd18;
    end
    if (rest >= 6'd12) begin
      rest = rest - 6'd12;
    end
    if (rest >= 6'd6) begin
      rest = rest - 6'd6;
    end
    return rest[2:0];
  endfunction

  typedef struct packed {
    logic [2:0] kind;
    logic       backward;
    logic [8:0] start;
    logic [1:0] width;     // words minus one
    logic [5:0] height;    // rows minus one
  } tag_t;

  // REQUEST LIST STATE
  logic       running;
  logic [1:0] group;
  logic       group_backward;
  logic [1:0] group_index;
  logic [4:0] own_pending;

  // ISSUE REGISTER
  tag_t        issue_tag;

  // TAG FIFO
  tag_t       tag_storage [TAG_DEPTH];
  logic [2:0] tag_write;
  logic [2:0] tag_read;
  logic [3:0] tag_count;
  tag_t       head;

  // BEAT POSITION
  logic [1:0] beat_word;
  logic [5:0] beat_row;
  logic [8:0] row_offset;

  // ROUTING STAGE
  logic        stage_valid;
  logic [2:0]  stage_kind;
  logic        stage_backward;
  logic        stage_phase;
  logic        stage_last;
  logic        stage_word;
  logic [3:0]  stage_row;
  logic [8:0]  stage_address;
  logic [63:0] stage_data;
  logic [8:0]  top_sum [8];

  // MEMORY PORT REGISTERS
  logic        win_write_q [2];
  logic [8:0]  win_address_q;
  logic [63:0] win_data_q;
  logic        dec_write_q;
  logic [8:0]  dec_address_q;
  logic [31:0] dec_data_q;
  logic        cur_write_q;
  logic [8:0]  cur_address_q;
  logic [31:0] cur_data_q;

  // NEXT OWN REQUEST
  logic        item_valid;
  logic [31:0] item_request;
  tag_t        item_tag;
  logic [5:0]  strip_mb_x;
  logic [5:0]  strip_mb_y;
  logic        strip_row_start;
  logic        strip_enable;
  logic [5:0]  strip_column;
  logic        strip_top;
  logic        strip_bottom;
  logic [9:0]  strip_y;
  logic [5:0]  strip_height;
  logic [3:0]  strip_ring_column;

  always_comb begin
    if (group == GROUP_DEC) begin
      strip_mb_x = dec_mb_x;
      strip_mb_y = dec_mb_y;
      strip_row_start = dec_row_start;
      strip_enable = dec_enable;
    end else begin
      strip_mb_x = win_mb_x;
      strip_mb_y = win_mb_y;
      strip_row_start = win_row_start;
      strip_enable = win_enable;
    end
  end

  assign strip_column = strip_row_start ? {4'd0, group_index} : strip_mb_x + 6'd2;
  assign strip_top = (strip_mb_y == 6'd0);
  assign strip_bottom = (strip_mb_y == height_mb - 6'd1);
  assign strip_y = strip_top ? 10'd0 : {strip_mb_y, 4'd0} - 10'd12;
  assign strip_ring_column = {modulo_six(strip_column), 1'b0};

  always_comb begin
    case ({strip_top, strip_bottom})
      2'b11: strip_height = 6'd15;
      2'b10: strip_height = 6'd27;
      2'b01: strip_height = 6'd27;
      default: strip_height = 6'd39;
    endcase
  end

  always_comb begin
    item_valid = 1'b0;
    item_request = '0;
    item_tag = '0;
    case (group)
      GROUP_CUR: begin
        item_valid = fill_cur_enable;
        item_request[27:18] = (group_index == 2'd0) ? {cur_mb_x, 4'd0} : {1'b0, cur_mb_x, 3'd0};
        item_request[17:8] = {cur_mb_y, 4'd0};
        item_request[5:0] = 6'd15;
        item_tag.height = 6'd15;
        case (group_index)
          2'd0: begin
            item_request[7:6] = 2'd1;
            item_tag.kind = KIND_LUMA;
            item_tag.width = 2'd1;
          end
          2'd1: begin
            item_request[29:28] = 2'd1;
            item_tag.kind = KIND_CB;
          end
          default: begin
            item_request[29:28] = 2'd2;
            item_tag.kind = KIND_CR;
          end
        endcase
      end
      GROUP_DEC, GROUP_WIN: begin
        if (strip_row_start) begin
          item_valid = strip_enable && ({4'd0, group_index} < width_mb);
        end else begin
          item_valid = strip_enable && (group_index == 2'd0) && (strip_column < width_mb);
        end
        if ({1'b0, group_backward} >= num_refs) begin
          item_valid = 1'b0;
        end
        item_request[31:30] = {group_backward, !group_backward};
        item_request[27:18] = {strip_column, 4'd0};
        item_request[17:8] = strip_y;
        item_request[7:6] = 2'd1;
        item_request[5:0] = strip_height;
        item_tag.backward = group_backward;
        item_tag.width = 2'd1;
        item_tag.height = strip_height;
        if (group == GROUP_DEC) begin
          item_tag.kind = KIND_DEC;
          item_tag.start = (group_backward ? 9'd240 : 9'd0) + (strip_top ? 9'd72 : 9'd0) + {5'd0, strip_ring_column};
        end else begin
          item_tag.kind = KIND_WIN;
          item_tag.start = (strip_top ? 9'd144 : 9'd0) + {5'd0, strip_ring_column};
        end
      end
      default: begin
      end
    endcase
  end

  // REQUEST ISSUE
  logic issue_free;
  logic issue_room;
  logic take_chroma;
  logic take_own;
  logic skip_item;
  logic request_push;

  assign issue_free = !core_req_valid || core_req_ready;
  assign issue_room = ({1'b0, tag_count} + {4'd0, core_req_valid}) < 5'(TAG_DEPTH);
  assign chroma_req_ready = issue_free && issue_room && !flush;
  assign take_chroma = chroma_req_valid && chroma_req_ready;
  assign take_own = running && (group != GROUP_END) && item_valid && issue_free && issue_room && !chroma_req_valid && !flush;
  assign skip_item = running && (group != GROUP_END) && !item_valid;
  assign request_push = core_req_valid && core_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_req_valid <= 1'b0;
      core_req_data <= '0;
      issue_tag <= '0;
    end else if (flush) begin
      core_req_valid <= 1'b0;
    end else if (take_chroma) begin
      core_req_valid <= 1'b1;
      core_req_data <= chroma_req_data;
      issue_tag.kind <= KIND_CHROMA;
      issue_tag.backward <= 1'b0;
      issue_tag.start <= 9'd0;
      issue_tag.width <= chroma_req_data[7:6];
      issue_tag.height <= chroma_req_data[5:0];
    end else if (take_own) begin
      core_req_valid <= 1'b1;
      core_req_data <= item_request;
      issue_tag <= item_tag;
    end else if (core_req_ready) begin
      core_req_valid <= 1'b0;
    end
  end

  // REQUEST LIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      group <= GROUP_END;
      group_backward <= 1'b0;
      group_index <= 2'd0;
    end else if (flush) begin
      running <= 1'b0;
      group <= GROUP_END;
    end else if (start) begin
      running <= 1'b1;
      group <= GROUP_CUR;
      group_backward <= 1'b0;
      group_index <= 2'd0;
    end else begin
      if (done) begin
        running <= 1'b0;
      end
      if (take_own || skip_item) begin
        if (group_index != 2'd2) begin
          group_index <= group_index + 2'd1;
        end else begin
          group_index <= 2'd0;
          if ((group != GROUP_CUR) && !group_backward) begin
            group_backward <= 1'b1;
          end else begin
            group_backward <= 1'b0;
            group <= group + 2'd1;
          end
        end
      end
    end
  end

  // TAG FIFO
  assign head = tag_storage[tag_read];

  always_ff @(posedge clk) begin
    if (request_push) begin
      tag_storage[tag_write] <= issue_tag;
    end
  end

  // BEAT ROUTING
  logic head_valid;
  logic head_chroma;
  logic last_word;
  logic last_row;
  logic stage_finishing;
  logic stage_free;
  logic beat_accept;
  logic tag_pop;

  assign head_valid = (tag_count != 4'd0);
  assign head_chroma = (head.kind == KIND_CHROMA);
  assign last_word = (beat_word == head.width);
  assign last_row = (beat_row == head.height);
  assign stage_finishing = stage_valid && (stage_phase || (stage_kind == KIND_DEC) || (stage_kind == KIND_WIN));
  assign stage_free = !stage_valid || stage_finishing;
  assign core_fill_ready = head_valid && !flush && (head_chroma ? (!chroma_valid || chroma_ready) : stage_free);
  assign beat_accept = core_fill_valid && core_fill_ready;
  assign tag_pop = beat_accept && last_word && last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
    end else if (flush) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
    end else begin
      if (request_push) begin
        tag_write <= tag_write + 3'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 3'd1;
      end
      tag_count <= tag_count + {3'd0, request_push} - {3'd0, tag_pop};
    end
  end

  // Strip rows advance the ring address by one row of 12 words, every row
  // for WIN and every second row for DEC, because DEC holds decimated rows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_word <= '0;
      beat_row <= '0;
      row_offset <= '0;
    end else if (flush) begin
      beat_word <= '0;
      beat_row <= '0;
      row_offset <= '0;
    end else if (beat_accept) begin
      if (!last_word) begin
        beat_word <= beat_word + 2'd1;
      end else if (!last_row) begin
        beat_word <= 2'd0;
        beat_row <= beat_row + 6'd1;
        if ((head.kind == KIND_WIN) || ((head.kind == KIND_DEC) && beat_row[0])) begin
          row_offset <= row_offset + 9'd12;
        end
      end else begin
        beat_word <= 2'd0;
        beat_row <= 6'd0;
        row_offset <= 9'd0;
      end
    end
  end

  // CHROMA BEATS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_valid <= 1'b0;
    end else if (flush) begin
      chroma_valid <= 1'b0;
    end else if (beat_accept && head_chroma) begin
      chroma_valid <= 1'b1;
    end else if (chroma_ready) begin
      chroma_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept && head_chroma) begin
      chroma_data <= core_fill_data;
    end
  end

  // ROUTING STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_phase <= 1'b0;
    end else if (flush) begin
      stage_valid <= 1'b0;
      stage_phase <= 1'b0;
    end else if (beat_accept && !head_chroma) begin
      stage_valid <= 1'b1;
      stage_phase <= 1'b0;
    end else if (stage_finishing) begin
      stage_valid <= 1'b0;
      stage_phase <= 1'b0;
    end else if (stage_valid) begin
      stage_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept && !head_chroma) begin
      stage_kind <= head.kind;
      stage_backward <= head.backward;
      stage_last <= last_word && last_row;
      stage_word <= beat_word[0];
      stage_row <= beat_row[3:0];
      stage_address <= head.start + row_offset + {7'd0, beat_word};
      stage_data <= core_fill_data;
    end
  end

  // DECIMATION
  logic [8:0] pair_sum [4];
  logic [7:0] decimated [4];
  logic       decimate_row;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [9:0] total;    // low two bits dropped by the rounding shift

    assign pair_sum[pair] = {1'b0, stage_data[16*pair+7 -: 8]} + {1'b0, stage_data[16*pair+15 -: 8]};
    assign total = {1'b0, top_sum[{stage_word, 2'(pair)}]} + {1'b0, pair_sum[pair]} + 10'd2;
    assign decimated[pair] = total[9:2];
  end

  assign decimate_row = stage_valid && !stage_phase && ((stage_kind == KIND_LUMA) || (stage_kind == KIND_DEC));

  always_ff @(posedge clk) begin
    if (decimate_row && !stage_row[0]) begin
      for (int pair = 0; pair < 4; pair++) begin
        top_sum[{stage_word, 2'(pair)}] <= pair_sum[pair];
      end
    end
  end

  // MEMORY WRITES
  logic       cur_write_next;
  logic [8:0] cur_address_next;
  logic       dec_write_next;
  logic [8:0] dec_address_next;

  always_comb begin
    cur_write_next = stage_valid && ((stage_kind == KIND_LUMA) || (stage_kind == KIND_CB) || (stage_kind == KIND_CR));
    case (stage_kind)
      KIND_LUMA: cur_address_next = {cur_slot, 1'b0, stage_row[3:0], stage_word, stage_phase};
      KIND_CB: cur_address_next = {cur_slot, 2'b10, stage_row[3:0], stage_phase};
      default: cur_address_next = {cur_slot, 2'b11, stage_row[3:0], stage_phase};
    endcase
    dec_write_next = decimate_row && stage_row[0];
    if (stage_kind == KIND_LUMA) begin
      dec_address_next = {4'b1111, dec_cur_slot, stage_row[3:1], stage_word};
    end else begin
      dec_address_next = stage_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_write_q <= 1'b0;
      dec_write_q <= 1'b0;
      win_write_q[0] <= 1'b0;
      win_write_q[1] <= 1'b0;
    end else if (flush) begin
      cur_write_q <= 1'b0;
      dec_write_q <= 1'b0;
      win_write_q[0] <= 1'b0;
      win_write_q[1] <= 1'b0;
    end else begin
      cur_write_q <= cur_write_next;
      dec_write_q <= dec_write_next;
      win_write_q[0] <= stage_valid && (stage_kind == KIND_WIN) && !stage_backward;
      win_write_q[1] <= stage_valid && (stage_kind == KIND_WIN) && stage_backward;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_write_next) begin
      cur_address_q <= cur_address_next;
      cur_data_q <= stage_phase ? stage_data[63:32] : stage_data[31:0];
    end
    if (dec_write_next) begin
      dec_address_q <= dec_address_next;
      dec_data_q <= {decimated[3], decimated[2], decimated[1], decimated[0]};
    end
    if (stage_valid && (stage_kind == KIND_WIN)) begin
      win_address_q <= stage_address;
      win_data_q <= stage_data;
    end
  end

  // ARBITERS
  // A fill write always wins. The reader sees its grant low and repeats the
  // read, so the write registers drive the macros with no extra stage.
  assign win0_grant = !win_write_q[0];
  assign win0_enable = win_write_q[0] || refine_win0_request;
  assign win0_write = win_write_q[0];
  assign win0_address = win_write_q[0] ? win_address_q : refine_win0_address;

  assign win1_grant = !win_write_q[1];
  assign win1_enable = win_write_q[1] || refine_win1_request;
  assign win1_write = win_write_q[1];
  assign win1_address = win_write_q[1] ? win_address_q : refine_win1_address;

  assign win_write_data = win_data_q;

  assign dec_a_grant = !dec_write_q;
  assign dec_a_enable = dec_write_q || coarse_dec_a_enable;
  assign dec_a_write = dec_write_q;
  assign dec_a_address = dec_write_q ? dec_address_q : coarse_dec_a_address;
  assign dec_a_write_data = dec_data_q;

  assign cur_a_grant = !cur_write_q;
  assign cur_a_enable = cur_write_q || transform_cur_a_enable;
  assign cur_a_write = cur_write_q;
  assign cur_a_address = cur_write_q ? cur_address_q : transform_cur_a_address;
  assign cur_a_write_data = cur_data_q;

  // COMPLETION
  logic own_finished;
  logic writes_pending;

  assign own_finished = stage_finishing && stage_last && (stage_kind != KIND_CHROMA);
  assign writes_pending = cur_write_q || dec_write_q || win_write_q[0] || win_write_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_pending <= '0;
      done <= 1'b0;
    end else if (flush) begin
      own_pending <= '0;
      done <= 1'b0;
    end else begin
      own_pending <= own_pending + {4'd0, take_own} - {4'd0, own_finished};
      done <= running && !done && !start && (group == GROUP_END) && (own_pending == 5'd0) && !stage_valid && !writes_pending;
    end
  end

  assign busy = running || core_req_valid || head_valid || stage_valid || writes_pending || chroma_valid;

endmodule
