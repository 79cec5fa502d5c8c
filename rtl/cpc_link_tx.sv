// Report packet serializer in the link domain
//
// A packet starts by copying the head of the tx FIFO with its header, which
// holds the type, the sequence number, the register address and the XOR of
// the payload's 16-bit halves. The four payload words then follow from a shift
// register. The FIFO entry is released only when the last word is taken, so
// that a record cut by a link reset is still in the FIFO and can be counted as
// lost, and the copy lets a packet finish whole through a main reset.
module cpc_link_tx
  import cpc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         open,
  input  logic         fifo_rst,

  input  logic         fifo_empty,
  input  logic [139:0] fifo_data,
  output logic         fifo_read,
  output logic         register_sent,

  output logic         link_tx_valid,
  output logic [31:0]  link_tx_data,
  input  logic         link_tx_ready
);

  logic [3:0]   entry_type;
  logic [7:0]   entry_addr;
  logic [127:0] entry_payload;
  logic [15:0]  checksum;
  logic         start;
  logic         word_taken;
  logic         last_taken;

  logic         busy;
  logic [2:0]   word_index;
  logic [127:0] payload;
  logic [31:0]  word;
  logic [3:0]   sequence_number;
  logic         from_fifo;
  logic         register_packet;

  assign {entry_type, entry_addr, entry_payload} = fifo_data;

  always_comb begin
    checksum = '0;
    for (int half = 0; half < 8; half++) begin
      checksum = checksum ^ entry_payload[16 * half +: 16];
    end
  end

  assign start = ~busy & open & ~fifo_empty;
  assign word_taken = busy & link_tx_ready;
  assign last_taken = word_taken & (word_index == 3'd4);

  // A packet that was copied before a FIFO reset no longer owns an entry.
  assign fifo_read = last_taken & from_fifo & ~fifo_rst;
  assign register_sent = fifo_read & register_packet;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      word_index <= '0;
      word <= '0;
      sequence_number <= '0;
    end else if (start) begin
      busy <= 1'b1;
      word_index <= '0;
      word <= {entry_type, sequence_number, entry_addr, checksum};
      sequence_number <= sequence_number + 4'd1;
    end else if (word_taken) begin
      busy <= ~last_taken;
      word_index <= word_index + 3'd1;
      word <= payload[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      payload <= entry_payload;
    end else if (word_taken) begin
      payload <= payload >> 32;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | fifo_rst) begin
      from_fifo <= 1'b0;
      register_packet <= 1'b0;
    end else if (start) begin
      from_fifo <= 1'b1;
      register_packet <= entry_type == PKT_REGISTER;
    end
  end

  assign link_tx_valid = busy & ~rst;
  assign link_tx_data = word;

endmodule
