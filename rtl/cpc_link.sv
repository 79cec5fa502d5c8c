// Safety link: packet framing and the two FIFOs between the clock domains
//
// Configuration packets are assembled in the link domain and cross in the rx
// FIFO, report packets cross in the tx FIFO and are framed in the link domain.
// Each FIFO is held in reset while either reset is asserted, and the framers
// are reset by the link reset alone. A link reset alone must also count the
// records it cuts, so the tx FIFO's read pointer is kept through it and the
// main side flushes the FIFO once it sees that pointer settled.
//
// Only the main reset resets a whole domain, so only it is asserted at once,
// and only in the main domain. The link domain keeps running through a main
// reset, and its tx read pointer through a link reset, so both resets enter
// it through plain synchronizers and act at link_clk edges. The main domain
// sees a link reset the same way, at clk edges.
module cpc_link
  import cpc_pkg::*;
(
  input  logic         clk,
  input  logic         link_clk,
  input  logic         rst_n,
  input  logic         link_rst_n,
  input  logic         main_ready,

  output logic         cfg_valid,
  output logic [3:0]   cfg_type,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_data,

  input  logic         tx_push,
  input  logic [3:0]   tx_type,
  input  logic [7:0]   tx_addr,
  input  logic [127:0] tx_payload,
  output logic         tx_full,
  output logic [2:0]   tx_flushed,

  input  logic         link_rx_valid,
  input  logic [31:0]  link_rx_data,
  output logic         link_rx_ready,
  output logic         link_tx_valid,
  output logic [31:0]  link_tx_data,
  input  logic         link_tx_ready
);

  localparam int FIFO_DEPTH = 4;
  localparam int INDEX_W = $clog2(FIFO_DEPTH);
  localparam int RX_W = 44;
  localparam int TX_W = 140;

  // resets
  logic main_rst;
  logic link_rst;
  logic main_rst_link;
  logic link_rst_main;
  logic fifo_rst_main;
  logic fifo_rst_link;
  logic tx_write_rst;

  cpc_reset_sync u_main_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (main_rst)
  );

  cpc_sync #(
    .WIDTH (2)
  ) u_link_resets_sync (
    .clk (link_clk),
    .d   ({~link_rst_n, ~rst_n}),
    .q   ({link_rst, main_rst_link})
  );

  // The main side takes the link domain's own reset rather than the pin, so
  // that it sees the tx read pointer stopped by the time it flushes.
  cpc_sync #(
    .WIDTH (1)
  ) u_link_rst_main_sync (
    .clk (clk),
    .d   (link_rst),
    .q   (link_rst_main)
  );

  assign fifo_rst_main = main_rst | link_rst_main;
  assign fifo_rst_link = link_rst | main_rst_link;

  // The tx write pointer is reset one clk edge after the main reset falls, so
  // that the link side never sees it cleared before it sees the reset.
  always_ff @(posedge clk) begin
    tx_write_rst <= main_rst;
  end

  // link side open for new packets
  logic main_ready_link;
  logic fifo_settled;
  logic link_open;
  logic main_fifo_ready;
  logic main_fifo_ready_link;
  logic tx_open;

  cpc_sync #(
    .WIDTH (1)
  ) u_main_ready_sync (
    .clk (link_clk),
    .d   (main_ready),
    .q   (main_ready_link)
  );

  // One link cycle more after the FIFO reset ends, so that the main side,
  // which leaves its FIFO reset up to three clk edges after the link side,
  // is out of reset before the first packet can complete.
  always_ff @(posedge link_clk) begin
    if (fifo_rst_link) begin
      fifo_settled <= 1'b0;
    end else begin
      fifo_settled <= 1'b1;
    end
  end

  assign link_open = fifo_settled & ~fifo_rst_link & main_ready_link;

  // After a link reset, a report packet starts only once the main side has
  // flushed the tx FIFO and left its reset, so that no cut record is sent.
  always_ff @(posedge clk) begin
    main_fifo_ready <= ~fifo_rst_main;
  end

  cpc_sync #(
    .WIDTH (1)
  ) u_main_fifo_ready_sync (
    .clk (link_clk),
    .d   (main_fifo_ready),
    .q   (main_fifo_ready_link)
  );

  assign tx_open = link_open & main_fifo_ready_link;

  // rx: configuration packets
  logic              rx_write;
  logic [RX_W-1:0]   rx_write_data;
  logic [INDEX_W:0]  rx_count;
  logic              rx_full;
  logic              rx_empty;
  logic [RX_W-1:0]   rx_read_data;
  logic              rx_pop;
  logic              register_sent;

  cpc_link_rx u_rx (
    .clk           (link_clk),
    .rst           (link_rst),
    .open          (link_open),
    .fifo_rst      (fifo_rst_link),
    .register_sent (register_sent),
    .link_rx_valid (link_rx_valid),
    .link_rx_data  (link_rx_data),
    .link_rx_ready (link_rx_ready),
    .fifo_full     (rx_full),
    .fifo_write    (rx_write),
    .fifo_data     (rx_write_data)
  );

  assign rx_full = rx_count == (INDEX_W + 1)'(FIFO_DEPTH);

  // the entry view is only needed for the tx flush count
  /* verilator lint_off PINCONNECTEMPTY */
  cpc_async_fifo #(
    .WIDTH (RX_W),
    .DEPTH (FIFO_DEPTH)
  ) u_rx_fifo (
    .write_clk      (link_clk),
    .write_rst      (fifo_rst_link),
    .write_flush    (1'b0),
    .write_en       (rx_write),
    .write_data     (rx_write_data),
    .write_count    (rx_count),
    .write_index    (),
    .write_occupied (),
    .read_clk       (clk),
    .read_rst       (fifo_rst_main),
    .read_en        (rx_pop),
    .read_empty     (rx_empty),
    .read_data      (rx_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign rx_pop = ~rx_empty & ~fifo_rst_main;

  always_ff @(posedge clk) begin
    if (fifo_rst_main) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= rx_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_pop) begin
      {cfg_type, cfg_addr, cfg_data} <= rx_read_data;
    end
  end

  // tx: report packets
  //
  // Records may fill all but one entry, which is kept for a register answer.
  // The rx side lets only one read wait for its answer, so the error unit
  // pushes an answer without looking at tx_full.
  logic                 tx_write;
  logic [INDEX_W:0]     tx_count;
  logic [INDEX_W-1:0]   tx_index;
  logic [FIFO_DEPTH-1:0] tx_occupied;
  logic [FIFO_DEPTH-1:0] tx_record;
  logic                 tx_empty;
  logic [TX_W-1:0]      tx_read_data;
  logic                 tx_pop;
  logic                 tx_flush;
  logic [1:0]           flush_wait;
  logic [2:0]           cut_records;

  assign tx_full = fifo_rst_main | (tx_count >= (INDEX_W + 1)'(FIFO_DEPTH - 1));
  assign tx_write = tx_push & ~fifo_rst_main & (tx_count != (INDEX_W + 1)'(FIFO_DEPTH));

  cpc_async_fifo #(
    .WIDTH (TX_W),
    .DEPTH (FIFO_DEPTH)
  ) u_tx_fifo (
    .write_clk      (clk),
    .write_rst      (tx_write_rst),
    .write_flush    (tx_flush),
    .write_en       (tx_write),
    .write_data     ({tx_type, tx_addr, tx_payload}),
    .write_count    (tx_count),
    .write_index    (tx_index),
    .write_occupied (tx_occupied),
    .read_clk       (link_clk),
    .read_rst       (main_rst_link),
    .read_en        (tx_pop),
    .read_empty     (tx_empty),
    .read_data      (tx_read_data)
  );

  always_ff @(posedge clk) begin
    if (tx_write) begin
      tx_record[tx_index] <= tx_type == PKT_RECORD;
    end
  end

  // Flush in a FIFO reset. The link side's read pointer moves for the last
  // time at the edge where its link reset rises, and link_rst_main follows
  // that edge, so the pointer's copy here has settled one clk edge after it
  // and the fourth edge counts what a link reset cut. In a main reset the
  // write pointer and tx_flushed are reset instead.
  assign tx_flush = fifo_rst_main & (flush_wait == 2'd3);

  always_ff @(posedge clk) begin
    if (main_rst | ~fifo_rst_main) begin
      flush_wait <= '0;
    end else if (flush_wait != 2'd3) begin
      flush_wait <= flush_wait + 2'd1;
    end
  end

  always_comb begin
    cut_records = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      cut_records = cut_records + {2'b00, tx_occupied[entry] & tx_record[entry]};
    end
  end

  always_ff @(posedge clk) begin
    if (main_rst) begin
      tx_flushed <= '0;
    end else if (tx_flush) begin
      tx_flushed <= cut_records;
    end else begin
      tx_flushed <= '0;
    end
  end

  cpc_link_tx u_tx (
    .clk           (link_clk),
    .rst           (link_rst),
    .open          (tx_open),
    .fifo_rst      (fifo_rst_link),
    .fifo_empty    (tx_empty),
    .fifo_data     (tx_read_data),
    .fifo_read     (tx_pop),
    .register_sent (register_sent),
    .link_tx_valid (link_tx_valid),
    .link_tx_data  (link_tx_data),
    .link_tx_ready (link_tx_ready)
  );

  // An answer finds its kept entry free, unless the FIFO is in reset.
  always_ff @(posedge clk) begin
    if (~fifo_rst_main) begin
      assert (~tx_push | (tx_count != (INDEX_W + 1)'(FIFO_DEPTH)));
    end
  end

endmodule
