// Configuration packet deserializer in the link domain
//
// Word 0 is held here until word 1 arrives, and the packet then goes into the
// rx FIFO as one entry. Only one read may wait for its answer: the second
// word of a read is not taken while the previous read's register packet has
// not been sent, so the error unit can always hand its answer on at once.
module cpc_link_rx
  import cpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        open,
  input  logic        fifo_rst,
  input  logic        register_sent,

  input  logic        link_rx_valid,
  input  logic [31:0] link_rx_data,
  output logic        link_rx_ready,

  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [43:0] fifo_data
);

  logic       have_header;
  logic [3:0] header_type;
  logic [7:0] header_addr;
  logic       read_waiting;
  logic       read_blocked;
  logic       word_taken;

  assign read_blocked = (header_type == PKT_READ) & read_waiting;
  assign link_rx_ready = ~rst & open & (~have_header | (~fifo_full & ~read_blocked));
  assign word_taken = link_rx_valid & link_rx_ready;
  assign fifo_write = word_taken & have_header;
  assign fifo_data = {header_type, header_addr, link_rx_data};

  // word 0: type in [31:28], register address in [7:0]
  always_ff @(posedge clk) begin
    if (rst) begin
      have_header <= 1'b0;
      header_type <= '0;
      header_addr <= '0;
    end else if (word_taken) begin
      have_header <= ~have_header;
      if (~have_header) begin
        header_type <= link_rx_data[31:28];
        header_addr <= link_rx_data[7:0];
      end
    end
  end

  // An answer that is lost in a FIFO reset is never sent, so the wait ends
  // with the reset.
  always_ff @(posedge clk) begin
    if (rst | fifo_rst) begin
      read_waiting <= 1'b0;
    end else if (fifo_write & (header_type == PKT_READ)) begin
      read_waiting <= 1'b1;
    end else if (register_sent) begin
      read_waiting <= 1'b0;
    end
  end

endmodule
