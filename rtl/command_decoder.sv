// Command packet decoder with picture parameters, quantiser scale queue and matrix loading.
module command_decoder (
  input  logic        clk,
  input  logic        rst_n,

  // COMMAND PORT
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,

  // PICTURE PARAMETERS
  output logic        picture_start,       // one cycle after a PICTURE packet
  output logic [1:0]  picture_type,
  output logic [5:0]  width_mb,
  output logic [5:0]  height_mb,
  output logic [1:0]  intra_dc_precision,
  output logic        q_scale_type,

  // SEQUENCER
  input  logic        picture_done,
  input  logic        core_flush,
  input  logic        picture_started,
  output logic        qscale_valid,
  input  logic        qscale_ready,
  output logic [4:0]  quantiser_scale_code,

  // WQM LOADING
  output logic        wqm_load_active,
  output logic        wqm_write_enable,
  output logic [7:0]  wqm_address,
  output logic [31:0] wqm_write_data
);

  localparam logic [3:0] OPCODE_PICTURE = 4'd1;
  localparam logic [3:0] OPCODE_MATRIX = 4'd2;
  localparam logic [3:0] OPCODE_MACROBLOCK = 4'd3;

  logic       picture_active;
  logic       macroblocks_expected;
  logic [5:0] received_column;
  logic [5:0] received_row;
  logic       matrix_body;
  logic [1:0] matrix_select;
  logic [5:0] matrix_index;
  logic [1:0] queue_count;
  logic [4:0] queue_head;
  logic [4:0] queue_tail;

  logic [3:0] opcode;
  logic       transfer;
  logic       acceptable;
  logic       last_matrix_word;
  logic       last_macroblock;
  logic       push;
  logic       pop;
  logic       drop_picture;

  assign opcode = cmd_data[31:28];
  assign transfer = cmd_valid & cmd_ready;
  assign last_matrix_word = matrix_index == 6'd63;
  assign last_macroblock = (received_column == width_mb - 6'd1) & (received_row == height_mb - 6'd1);

  // The flush drops only a picture whose first slot has started. A picture
  // still waiting for its first slot keeps its parameters and queue.
  assign drop_picture = core_flush && picture_started;

  // ACCEPTANCE
  // cmd_ready is registered, so it is decided one cycle ahead from the word
  // waiting at the port. Only this unit's own transfers make a word less
  // acceptable, and ready always drops after a transfer outside a matrix body.
  always_comb begin
    if (matrix_body) begin
      acceptable = 1'b1;
    end else begin
      case (opcode)
        OPCODE_PICTURE:    acceptable = !picture_active;
        OPCODE_MATRIX:     acceptable = !picture_active;
        OPCODE_MACROBLOCK: acceptable = !macroblocks_expected || queue_count != 2'd2;
        default:           acceptable = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else if (transfer) begin
      cmd_ready <= matrix_body ? !last_matrix_word : opcode == OPCODE_MATRIX;
    end else begin
      cmd_ready <= matrix_body || (cmd_valid && acceptable);
    end
  end

  // PICTURE PACKET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_type <= 2'd0;
      width_mb <= 6'd0;
      height_mb <= 6'd0;
      intra_dc_precision <= 2'd0;
      q_scale_type <= 1'b0;
    end else if (transfer && !matrix_body && opcode == OPCODE_PICTURE) begin
      picture_type <= cmd_data[27:26];
      width_mb <= cmd_data[25:20];
      height_mb <= cmd_data[19:14];
      intra_dc_precision <= cmd_data[13:12];
      q_scale_type <= cmd_data[11];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_active <= 1'b0;
      picture_start <= 1'b0;
    end else if (drop_picture) begin
      picture_active <= 1'b0;
      picture_start <= 1'b0;
    end else if (transfer && !matrix_body && opcode == OPCODE_PICTURE) begin
      picture_active <= 1'b1;
      picture_start <= 1'b1;
    end else begin
      picture_start <= 1'b0;
      if (picture_done) begin
        picture_active <= 1'b0;
      end
    end
  end

  // MACROBLOCK COUNT
  // Only the width x height packets of the picture are queued. Others are
  // dropped, so a stray packet after a flush can never block the port.
  assign push = transfer && !matrix_body && opcode == OPCODE_MACROBLOCK && macroblocks_expected && !drop_picture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macroblocks_expected <= 1'b0;
      received_column <= 6'd0;
      received_row <= 6'd0;
    end else if (drop_picture) begin
      macroblocks_expected <= 1'b0;
    end else if (transfer && !matrix_body && opcode == OPCODE_PICTURE) begin
      macroblocks_expected <= cmd_data[25:20] != 6'd0 && cmd_data[19:14] != 6'd0;
      received_column <= 6'd0;
      received_row <= 6'd0;
    end else if (push) begin
      if (last_macroblock) begin
        macroblocks_expected <= 1'b0;
      end
      if (received_column == width_mb - 6'd1) begin
        received_column <= 6'd0;
        received_row <= received_row + 6'd1;
      end else begin
        received_column <= received_column + 6'd1;
      end
    end
  end

  // QUANTISER SCALE QUEUE
  assign pop = qscale_valid && qscale_ready;
  assign qscale_valid = queue_count != 2'd0;
  assign quantiser_scale_code = queue_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_head <= 5'd0;
      queue_tail <= 5'd0;
    end else if (drop_picture) begin
      queue_count <= 2'd0;
    end else begin
      case ({push, pop})
        2'b10: begin
          queue_count <= queue_count + 2'd1;
          if (queue_count == 2'd0) begin
            queue_head <= cmd_data[4:0];
          end else begin
            queue_tail <= cmd_data[4:0];
          end
        end
        2'b01: begin
          queue_count <= queue_count - 2'd1;
          queue_head <= queue_tail;
        end
        2'b11: begin
          if (queue_count == 2'd1) begin
            queue_head <= cmd_data[4:0];
          end else begin
            queue_head <= queue_tail;
            queue_tail <= cmd_data[4:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // MATRIX LOAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_body <= 1'b0;
      matrix_select <= 2'd0;
      matrix_index <= 6'd0;
    end else if (transfer) begin
      if (matrix_body) begin
        matrix_index <= matrix_index + 6'd1;
        if (last_matrix_word) begin
          matrix_body <= 1'b0;
        end
      end else if (opcode == OPCODE_MATRIX) begin
        matrix_body <= 1'b1;
        matrix_select <= cmd_data[27:26];
        matrix_index <= 6'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wqm_write_enable <= 1'b0;
      wqm_address <= 8'd0;
      wqm_write_data <= 32'd0;
    end else begin
      wqm_write_enable <= transfer && matrix_body;
      if (transfer && matrix_body) begin
        wqm_address <= {matrix_select, matrix_index};
        wqm_write_data <= cmd_data;
      end
    end
  end

  assign wqm_load_active = matrix_body || wqm_write_enable;

endmodule
