// Configuration packet deserializer in the link domain
//
// Word 0 is held here until word 1 arrives, and the packet then goes into the
// rx FIFO as one entry. Only one read may wait for its answer: the second
// word of a read is not taken while the previous read's register packet has
// not been sent, so the error unit can always hand its answer on at once.
//
// A packet with a reserved bit set crosses with the discard type, so that
// the error unit counts it in RX_ERRORS and writes or answers nothing.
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
  logic       header_reserved;
  logic       data_reserved;
  logic [3:0] packet_type;
  logic       read_waiting;
  logic       read_blocked;
  logic       word_taken;

  assign read_blocked = (header_type == PKT_READ) & read_waiting;
  assign link_rx_ready = ~rst & open & (~have_header | (~fifo_full & ~read_blocked));
  assign word_taken = link_rx_valid & link_rx_ready;
  assign fifo_write = word_taken & have_header;
  assign fifo_data = {packet_type, header_addr, link_rx_data};

  // Reserved bits of word 1: above the written register's field, or all of
  // them for a read. Other packets are discarded whatever they hold.
  always_comb begin
    data_reserved = 1'b0;
    if (header_type == PKT_READ) begin
      data_reserved = |link_rx_data;
    end else if (header_type == PKT_WRITE) begin
      if (header_addr == CFG_ADDR_CTRL) begin
        data_reserved = |link_rx_data[31:CTRL_W];
      end else if (header_addr == CFG_ADDR_TIMEOUT) begin
        data_reserved = |link_rx_data[31:TIMEOUT_W];
      end
    end
  end

  assign packet_type = (header_reserved | data_reserved) ? PKT_DISCARD : header_type;

  // word 0: type in [31:28], reserved [27:8], register address in [7:0]
  always_ff @(posedge clk) begin
    if (rst) begin
      have_header <= 1'b0;
      header_type <= '0;
      header_addr <= '0;
      header_reserved <= 1'b0;
    end else if (word_taken) begin
      have_header <= ~have_header;
      if (~have_header) begin
        header_type <= link_rx_data[31:28];
        header_addr <= link_rx_data[7:0];
        header_reserved <= |link_rx_data[27:8];
      end
    end
  end

  // An answer that is lost in a FIFO reset is never sent, so the wait ends
  // with the reset.
  always_ff @(posedge clk) begin
    if (rst | fifo_rst) begin
      read_waiting <= 1'b0;
    end else if (fifo_write & (packet_type == PKT_READ)) begin
      read_waiting <= 1'b1;
    end else if (register_sent) begin
      read_waiting <= 1'b0;
    end
  end

endmodule
