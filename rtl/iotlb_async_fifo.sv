// Eight-entry queue between two asynchronous clocks with Gray-coded pointers.
module iotlb_async_fifo #(
  parameter int WIDTH = 8
) (
  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_reset,    // synchronous to write_clk
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_reset,     // synchronous to read_clk
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic [3:0]       read_level      // entries visible to the reader
);

  localparam int DEPTH   = 8;
  localparam int INDEX_W = 3;
  localparam int PTR_W   = INDEX_W + 1;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [PTR_W-1:0] write_binary;
  logic [PTR_W-1:0] write_binary_next;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_gray_at_read;
  logic [PTR_W-1:0] write_binary_at_read;
  logic [PTR_W-1:0] read_binary;
  logic [PTR_W-1:0] read_binary_next;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_gray_at_write;
  logic             push;
  logic             pop;

  // WRITE SIDE
  assign write_ready       = !write_reset && (write_gray != {~read_gray_at_write[PTR_W-1:PTR_W-2], read_gray_at_write[PTR_W-3:0]});
  assign push              = write_valid && write_ready;
  assign write_binary_next = write_binary + PTR_W'(1);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      memory[write_binary[INDEX_W-1:0]] <= write_data;
    end
  end

  // READ SIDE
  assign read_valid       = !read_reset && (read_gray != write_gray_at_read);
  assign pop              = read_valid && read_ready;
  assign read_binary_next = read_binary + PTR_W'(1);
  assign read_data        = memory[read_binary[INDEX_W-1:0]];

  always_comb begin
    write_binary_at_read[PTR_W-1] = write_gray_at_read[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      write_binary_at_read[i] = write_binary_at_read[i+1] ^ write_gray_at_read[i];
    end
  end

  assign read_level = read_reset ? '0 : write_binary_at_read - read_binary;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // POINTER SYNCHRONIZERS
  for (genvar i = 0; i < PTR_W; i++) begin : g_sync
    iotlb_sync u_sync_write (
      .clk   (read_clk),
      .clear (read_reset),
      .d     (write_gray[i]),
      .q     (write_gray_at_read[i])
    );

    iotlb_sync u_sync_read (
      .clk   (write_clk),
      .clear (write_reset),
      .d     (read_gray[i]),
      .q     (read_gray_at_write[i])
    );
  end

endmodule
