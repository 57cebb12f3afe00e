// Frame-store interface: west port registers, clock-crossing FIFOs and the owed-beat counter.
module fs_interface (
  // FRAME-STORE DOMAIN
  input  logic        fs_clk,
  input  logic        fs_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [31:0] req_data,

  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [63:0] fill_data,

  output logic        recon_valid,
  input  logic        recon_ready,
  output logic [63:0] recon_data,
  output logic        recon_first,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        rst_n,
  output logic        core_flush,
  output logic        fs_running,

  input  logic        core_req_valid,
  output logic        core_req_ready,
  input  logic [31:0] core_req_data,

  output logic        core_fill_valid,
  input  logic        core_fill_ready,
  output logic [63:0] core_fill_data,

  input  logic        core_recon_valid,
  output logic        core_recon_ready,
  input  logic [63:0] core_recon_data,
  input  logic        core_recon_first
);

  localparam int FILL_DEPTH = 8;

  logic        fs_reset_n;
  logic        core_active;
  logic        fs_active;
  logic        fs_active_previous;
  logic        drop;
  logic        drop_next;
  logic [15:0] owed;
  logic        owed_enough;
  logic        fill_accept;
  logic        fill_taken;
  logic        fill_keep;
  logic        fill_room;
  logic        fill_data_clk;
  logic [63:0] fill_data_held;
  logic [4:0]  fill_used;
  logic        request_accept;
  logic        request_taken;
  logic [6:0]  request_rows;
  logic [8:0]  request_beats;
  logic [8:0]  request_beats_held;
  logic [64:0] recon_word;

  // RESETS AND DOMAIN FLAGS
  reset_sync u_fs_reset_sync (
    .clk       (fs_clk),
    .rst_in_n  (fs_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fs_reset_n)
  );

  sync_2ff u_core_active_sync (
    .clk      (fs_clk),
    .rst_n    (fs_reset_n),
    .async_in (rst_n),
    .sync_out (core_active)
  );

  sync_2ff u_fs_active_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (fs_reset_n),
    .sync_out (fs_active)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_active_previous <= 1'b0;
      core_flush <= 1'b0;
    end else begin
      fs_active_previous <= fs_active;
      core_flush <= fs_active_previous && !fs_active;
    end
  end

  assign fs_running = fs_active;

  // REQUEST FIFO
  async_fifo #(
    .WIDTH      (32),
    .DEPTH      (4),
    .CLEAR_HELD (1'b0)
  ) u_request_fifo (
    .scan_en     (scan_en),
    .write_clk   (core_clk),
    .write_rst_n (rst_n),
    .write_clear (!fs_active),
    .write_valid (core_req_valid),
    .write_ready (core_req_ready),
    .write_data  (core_req_data),
    .write_used  (),
    .read_clk    (fs_clk),
    .read_rst_n  (fs_reset_n),
    .read_clear  (!core_active),
    .read_stall  (drop),
    .read_valid  (req_valid),
    .read_ready  (req_ready),
    .read_data   (req_data)
  );

  // RECONSTRUCTION FIFO
  async_fifo #(
    .WIDTH      (65),
    .DEPTH      (8),
    .CLEAR_HELD (1'b0)
  ) u_recon_fifo (
    .scan_en     (scan_en),
    .write_clk   (core_clk),
    .write_rst_n (rst_n),
    .write_clear (!fs_active),
    .write_valid (core_recon_valid),
    .write_ready (core_recon_ready),
    .write_data  ({core_recon_first, core_recon_data}),
    .write_used  (),
    .read_clk    (fs_clk),
    .read_rst_n  (fs_reset_n),
    .read_clear  (!core_active),
    .read_stall  (1'b0),
    .read_valid  (recon_valid),
    .read_ready  (recon_ready),
    .read_data   (recon_word)
  );

  // Picture mark in bit 64
  assign recon_first = recon_word[64];
  assign recon_data = recon_word[63:0];

  // FILL FIFO
  async_fifo #(
    .WIDTH      (64),
    .DEPTH      (FILL_DEPTH),
    .CLEAR_HELD (1'b1)
  ) u_fill_fifo (
    .scan_en     (scan_en),
    .write_clk   (fs_clk),
    .write_rst_n (fs_reset_n),
    .write_clear (!core_active),
    .write_valid (fill_keep),
    .write_ready (),
    .write_data  (fill_data_held),
    .write_used  (fill_used),
    .read_clk    (core_clk),
    .read_rst_n  (rst_n),
    .read_clear  (!fs_active),
    .read_stall  (1'b0),
    .read_valid  (core_fill_valid),
    .read_ready  (core_fill_ready),
    .read_data   (core_fill_data)
  );

  // FILL PORT REGISTER
  assign fill_accept = fill_valid && fill_ready;

  clock_gate u_fill_data_gate (
    .clk         (fs_clk),
    .enable      (fill_accept),
    .test_enable (scan_en),
    .gated_clk   (fill_data_clk)
  );

  always_ff @(posedge fill_data_clk) begin
    fill_data_held <= fill_data;
  end

  // OWED-BEAT COUNTER
  assign request_accept = req_valid && req_ready;
  assign request_rows = {1'b0, req_data[5:0]} + 7'd1;

  always_comb begin
    case (req_data[7:6])
      2'd0: request_beats = {2'b00, request_rows};
      2'd1: request_beats = {1'b0, request_rows, 1'b0};
      2'd2: request_beats = {1'b0, request_rows, 1'b0} + {2'b00, request_rows};
      default: request_beats = {request_rows, 2'b00};
    endcase
  end

  always_ff @(posedge fs_clk or negedge fs_reset_n) begin
    if (!fs_reset_n) begin
      request_taken <= 1'b0;
      request_beats_held <= '0;
    end else begin
      request_taken <= request_accept;
      if (request_accept) begin
        request_beats_held <= request_beats;
      end
    end
  end

  always_ff @(posedge fs_clk or negedge fs_reset_n) begin
    if (!fs_reset_n) begin
      owed <= '0;
    end else begin
      owed <= owed + (request_taken ? 16'(request_beats_held) : 16'd0) - 16'(fill_taken);
    end
  end

  // DROP MODE
  // Drop mode starts whenever the core side is in reset and ends only once
  // every beat owed for earlier requests has been taken. Requests stay in
  // their FIFO meanwhile, so no new beat can be counted among the old ones.
  always_comb begin
    if (drop) begin
      drop_next = !(core_active && (owed == '0) && !req_valid && !request_taken);
    end else begin
      drop_next = !core_active;
    end
  end

  always_ff @(posedge fs_clk or negedge fs_reset_n) begin
    if (!fs_reset_n) begin
      drop <= 1'b1;
    end else begin
      drop <= drop_next;
    end
  end

  // FILL READY
  // The ready register looks two beats ahead: the beat in the port
  // register and one more that may be taken on this edge.
  assign owed_enough = owed > {14'd0, fill_taken, fill_ready};
  assign fill_room = ({1'b0, fill_used} + 6'(fill_keep) + 6'(fill_ready)) < 6'(FILL_DEPTH);

  always_ff @(posedge fs_clk or negedge fs_reset_n) begin
    if (!fs_reset_n) begin
      fill_ready <= 1'b0;
      fill_taken <= 1'b0;
      fill_keep <= 1'b0;
    end else begin
      fill_ready <= owed_enough && (drop_next || (core_active && fill_room));
      fill_taken <= fill_accept;
      fill_keep <= fill_accept && !drop;
    end
  end

endmodule
