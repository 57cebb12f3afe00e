// Dual-clock FIFO with Gray pointers and a registered read port.
module async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16,
  parameter bit CLEAR_HELD = 1'b0
) (
  input  logic                     scan_en,

  // WRITE DOMAIN
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write_clear,
  input  logic                     write_valid,
  output logic                     write_ready,
  input  logic [WIDTH-1:0]         write_data,
  output logic [$clog2(DEPTH):0]   write_used,

  // READ DOMAIN
  input  logic                     read_clk,
  input  logic                     read_rst_n,
  input  logic                     read_clear,
  input  logic                     read_stall,
  output logic                     read_valid,
  input  logic                     read_ready,
  output logic [WIDTH-1:0]         read_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer_synced;
  logic                    write_fire;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic                    read_load;
  logic                    read_data_clk;
  logic [WIDTH-1:0]        storage [DEPTH];

  // WRITE POINTER
  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  assign read_pointer_synced = gray_to_binary(read_gray_synced);
  assign write_used = write_pointer - read_pointer_synced;
  assign write_ready = !write_clear && (write_used != POINTER_BITS'(DEPTH));
  assign write_fire = write_valid && write_ready;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_fire) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = write_fire && (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry));

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // READ POINTER
  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  // A third stage on the write pointer. When the write domain resets, its
  // pointer drops to zero in several bits at once, and the read domain must
  // see read_clear from its own reset flag before it can see that jump.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  assign read_load = !read_clear && !read_stall && (read_gray != write_gray_seen) && (!read_valid || read_ready);
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_load) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else if (read_clear && CLEAR_HELD) begin
      read_valid <= 1'b0;
    end else if (read_load) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  // READ REGISTER
  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= storage[read_pointer[ADDRESS_BITS-1:0]];
  end

endmodule
