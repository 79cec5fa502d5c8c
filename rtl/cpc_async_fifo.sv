// Asynchronous FIFO between the main and link domains
//
// The storage is a flop array in the write domain, read through a mux in the
// read domain. Each side keeps a binary pointer and a registered Gray copy,
// and the Gray copy crosses to the other side through a cpc_sync. Besides a
// reset, the write side can flush, which moves its pointer onto the read
// pointer that it sees and so empties the FIFO without touching the read side.
module cpc_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,
  localparam int INDEX_W = $clog2(DEPTH)
) (
  input  logic               write_clk,
  input  logic               write_rst,
  input  logic               write_flush,
  input  logic               write_en,
  input  logic [WIDTH-1:0]   write_data,
  output logic [INDEX_W:0]   write_count,
  output logic [INDEX_W-1:0] write_index,
  output logic [DEPTH-1:0]   write_occupied,

  input  logic               read_clk,
  input  logic               read_rst,
  input  logic               read_en,
  output logic               read_empty,
  output logic [WIDTH-1:0]   read_data
);

  function automatic logic [INDEX_W:0] binary_to_gray(input logic [INDEX_W:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [INDEX_W:0] gray_to_binary(input logic [INDEX_W:0] gray);
    logic [INDEX_W:0] binary;
    binary[INDEX_W] = gray[INDEX_W];
    for (int i = INDEX_W - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [INDEX_W:0]            write_binary;
  logic [INDEX_W:0]            write_gray;
  logic [INDEX_W:0]            write_next;
  logic [INDEX_W:0]            write_gray_seen;
  logic [INDEX_W:0]            read_binary;
  logic [INDEX_W:0]            read_gray;
  logic [INDEX_W:0]            read_next;
  logic                        read_advance;
  logic [INDEX_W:0]            read_gray_seen;
  logic [INDEX_W:0]            read_binary_seen;
  logic [INDEX_W-1:0]          offset;

  // write side

  cpc_sync #(
    .WIDTH (INDEX_W + 1)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  assign read_binary_seen = gray_to_binary(read_gray_seen);
  assign write_count = write_binary - read_binary_seen;
  assign write_index = write_binary[INDEX_W-1:0];

  // entries between the read pointer seen here and the write pointer
  always_comb begin
    offset = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      offset = INDEX_W'(entry) - read_binary_seen[INDEX_W-1:0];
      write_occupied[entry] = {1'b0, offset} < write_count;
    end
  end

  always_comb begin
    if (write_flush) begin
      write_next = read_binary_seen;
    end else begin
      write_next = write_binary + (INDEX_W + 1)'(write_en);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_next;
      write_gray <= binary_to_gray(write_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_en & ~write_rst & ~write_flush) begin
      storage[write_index] <= write_data;
    end
  end

  // read side
  cpc_sync #(
    .WIDTH (INDEX_W + 1)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign read_empty = read_gray == write_gray_seen;
  assign read_data = storage[read_binary[INDEX_W-1:0]];
  assign read_advance = read_en & ~read_empty;
  assign read_next = read_binary + (INDEX_W + 1)'(read_advance);

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_next;
      read_gray <= binary_to_gray(read_next);
    end
  end

  // The caller keeps write_en low when the FIFO is full.
  always_ff @(posedge write_clk) begin
    if (~write_rst & ~write_flush) begin
      assert (~write_en | (write_count != (INDEX_W + 1)'(DEPTH)));
    end
  end

endmodule
