// Output packer for macroblock header, vector and coefficient words.
module coefficient_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abandon,
  output logic        busy,

  // HEADER FROM SEQUENCER
  input  logic        header_valid,
  output logic        header_ready,
  input  logic [1:0]  header_mb_type,
  input  logic [5:0]  header_mb_x,
  input  logic [5:0]  header_mb_y,
  input  logic [4:0]  header_quantiser_scale_code,
  input  logic [7:0]  header_vector_f_x,
  input  logic [7:0]  header_vector_f_y,
  input  logic [7:0]  header_vector_b_x,
  input  logic [7:0]  header_vector_b_y,

  // LEVELS FROM QUANTIZER
  input  logic        level_valid,
  output logic        level_ready,
  input  logic [23:0] level_data,          // lower n in 23:12
  input  logic [2:0]  level_block,
  input  logic        level_last,          // last word of the macroblock

  // OUTPUT PORT
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [31:0] coef_data,
  output logic        coef_last
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_HEADER,
    PHASE_FORWARD,
    PHASE_BACKWARD,
    PHASE_LEVELS
  } phase_t;

  localparam logic [31:0] ABORT_WORD = {2'd3, 30'd0};

  // NEXT HEADER
  logic       next_valid;
  logic [1:0] next_mb_type;
  logic [5:0] next_mb_x;
  logic [5:0] next_mb_y;
  logic [4:0] next_quantiser_scale_code;
  logic [7:0] next_vector_f_x;
  logic [7:0] next_vector_f_y;
  logic [7:0] next_vector_b_x;
  logic [7:0] next_vector_b_y;

  // CURRENT PACKET
  phase_t     phase;
  logic [1:0] mb_type;
  logic [5:0] mb_x;
  logic [5:0] mb_y;
  logic [4:0] quantiser_scale_code;
  logic [7:0] vector_f_x;
  logic [7:0] vector_f_y;
  logic [7:0] vector_b_x;
  logic [7:0] vector_b_y;

  // SKID REGISTER
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_taken;
  logic        output_open;

  // ABORT
  logic        packet_open;
  logic        port_header;
  logic        abort_pending;

  assign header_ready = !next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_mb_type <= 2'd0;
      next_mb_x <= 6'd0;
      next_mb_y <= 6'd0;
      next_quantiser_scale_code <= 5'd0;
      next_vector_f_x <= 8'd0;
      next_vector_f_y <= 8'd0;
      next_vector_b_x <= 8'd0;
      next_vector_b_y <= 8'd0;
    end else if (abandon) begin
      next_valid <= 1'b0;
    end else if (header_valid && header_ready) begin
      next_valid <= 1'b1;
      next_mb_type <= header_mb_type;
      next_mb_x <= header_mb_x;
      next_mb_y <= header_mb_y;
      next_quantiser_scale_code <= header_quantiser_scale_code;
      next_vector_f_x <= header_vector_f_x;
      next_vector_f_y <= header_vector_f_y;
      next_vector_b_x <= header_vector_b_x;
      next_vector_b_y <= header_vector_b_y;
    end else if (phase == PHASE_IDLE) begin
      next_valid <= 1'b0;
    end
  end

  // WORD SOURCE
  always_comb begin
    word_valid = 1'b0;
    word_data = 32'd0;
    word_last = 1'b0;
    case (phase)
      PHASE_HEADER: begin
        word_valid = 1'b1;
        word_data = {2'd0, mb_type, mb_x, mb_y, quantiser_scale_code, 11'd0};
      end
      PHASE_FORWARD: begin
        word_valid = 1'b1;
        word_data = {2'd1, 1'b0, 13'd0, vector_f_x, vector_f_y};
      end
      PHASE_BACKWARD: begin
        word_valid = 1'b1;
        word_data = {2'd1, 1'b1, 13'd0, vector_b_x, vector_b_y};
      end
      PHASE_LEVELS: begin
        word_valid = level_valid;
        word_data = {2'd2, level_block, 3'd0, level_data};
        word_last = level_last;
      end
      default: begin
      end
    endcase
  end

  assign word_taken = word_valid && !skid_valid && !abort_pending;
  assign level_ready = phase == PHASE_LEVELS && !skid_valid && !abort_pending;

  // PACKET PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      mb_type <= 2'd0;
      mb_x <= 6'd0;
      mb_y <= 6'd0;
      quantiser_scale_code <= 5'd0;
      vector_f_x <= 8'd0;
      vector_f_y <= 8'd0;
      vector_b_x <= 8'd0;
      vector_b_y <= 8'd0;
    end else if (abandon) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (next_valid) begin
            phase <= PHASE_HEADER;
            mb_type <= next_mb_type;
            mb_x <= next_mb_x;
            mb_y <= next_mb_y;
            quantiser_scale_code <= next_quantiser_scale_code;
            vector_f_x <= next_vector_f_x;
            vector_f_y <= next_vector_f_y;
            vector_b_x <= next_vector_b_x;
            vector_b_y <= next_vector_b_y;
          end
        end
        PHASE_HEADER: begin
          if (word_taken) begin
            case (mb_type)
              2'd0: phase <= PHASE_LEVELS;
              2'd2: phase <= PHASE_BACKWARD;
              default: phase <= PHASE_FORWARD;
            endcase
          end
        end
        PHASE_FORWARD: begin
          if (word_taken) begin
            if (mb_type == 2'd3) begin
              phase <= PHASE_BACKWARD;
            end else begin
              phase <= PHASE_LEVELS;
            end
          end
        end
        PHASE_BACKWARD: begin
          if (word_taken) begin
            phase <= PHASE_LEVELS;
          end
        end
        PHASE_LEVELS: begin
          if (word_taken && word_last) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // OUTPUT REGISTER AND SKID
  // coef_ready only steers these registers, so the port sees a flip-flop on
  // both sides. A word already on the port survives an abandon, because
  // valid must stay high until the transfer.
  assign output_open = !coef_valid || coef_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_data <= 32'd0;
      coef_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= 32'd0;
      skid_last <= 1'b0;
    end else if (abandon) begin
      skid_valid <= 1'b0;
      if (coef_ready) begin
        coef_valid <= 1'b0;
      end
    end else if (output_open) begin
      if (abort_pending) begin
        coef_valid <= 1'b1;
        coef_data <= ABORT_WORD;
        coef_last <= 1'b1;
      end else if (skid_valid) begin
        coef_valid <= 1'b1;
        coef_data <= skid_data;
        coef_last <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        coef_valid <= word_taken;
        if (word_taken) begin
          coef_data <= word_data;
          coef_last <= word_last;
        end
      end
    end else if (word_taken) begin
      skid_valid <= 1'b1;
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

  // ABORT WORD
  // An abandon that finds a packet open, its header taken or on the port,
  // queues one abort word behind the word on the port, unless that word is
  // the last one. The word source waits meanwhile, so the next header cannot
  // overtake the abort word.
  assign port_header = coef_valid && coef_data[31:30] == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (coef_valid && coef_ready) begin
      if (coef_last) begin
        packet_open <= 1'b0;
      end else if (port_header) begin
        packet_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
    end else if (abandon) begin
      abort_pending <= (packet_open || port_header) && !(coef_valid && coef_last);
    end else if (output_open) begin
      abort_pending <= 1'b0;
    end
  end

  // A pending abort holds the unit's clock gate open
  assign busy = next_valid || phase != PHASE_IDLE || coef_valid || skid_valid || abort_pending;

endmodule
