// Trough-CPC coherence protocol checker
//
// The four taps are captured, decoded into event words and sent across the
// crossbar to the bank pipelines, whose fault and capacity records go through
// fault collection to the error unit and out on the safety link. The top also
// holds the reset release: after rst_n is synchronized, the banks clear their
// tables for 256 cycles, and the taps are taken once the internal reset ends
// two cycles later, when every bank is marked.
module trough_cpc
  import cpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tap_req_valid,
  input  logic [REQ_W-1:0]       tap_req_flit,
  input  logic                   tap_snp_valid,
  input  logic [SNP_W-1:0]       tap_snp_flit,
  input  logic                   tap_rsp_valid,
  input  logic [RSP_W-1:0]       tap_rsp_flit,
  input  logic                   tap_dat_valid,
  input  logic [DAT_W-1:0]       tap_dat_hdr,
  output logic                   fault_pulse,
  input  logic                   link_clk,
  input  logic                   link_rst_n,
  input  logic                   link_rx_valid,
  input  logic [31:0]            link_rx_data,
  output logic                   link_rx_ready,
  output logic                   link_tx_valid,
  output logic [31:0]            link_tx_data,
  input  logic                   link_tx_ready,
  input  logic                   scan_en,
  // The chains are stitched in the layout, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // main reset
  logic rst_sync;

  cpc_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst_sync)
  );

  // clear sweep and release
  //
  // clear_count reads n - 1 in cycle n after the release of rst_sync. The
  // tables are cleared in cycles 1 to 256, and rst stays high to cycle 258,
  // so the first flit is captured at edge 260 and mark_all is seen by the
  // banks at the same edge.
  localparam logic [8:0] RELEASE_COUNT = 9'd257;

  logic [8:0]           clear_count;
  logic                 clearing;
  logic [7:0]           clear_index;
  logic                 rst;
  logic [NUM_BANKS-1:0] bank_rst;
  logic                 strip_rst;
  logic                 mark_all;
  logic                 main_ready;

  // The internal reset has copies of equal value, one a bank and one for
  // the west strip, so that no one register drives the synchronous resets
  // of the whole die.
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      clear_count <= '0;
      rst <= 1'b1;
      bank_rst <= '1;
      strip_rst <= 1'b1;
      mark_all <= 1'b0;
    end else begin
      if (rst) begin
        clear_count <= clear_count + 9'd1;
      end
      rst <= rst & (clear_count != RELEASE_COUNT);
      bank_rst <= {NUM_BANKS{rst & (clear_count != RELEASE_COUNT)}};
      strip_rst <= rst & (clear_count != RELEASE_COUNT);
      mark_all <= rst & (clear_count == RELEASE_COUNT);
    end
  end

  assign clearing = ~clear_count[8];
  assign clear_index = clear_count[7:0];
  assign main_ready = ~rst;

  // cycle count, and the issue phase of the banks
  //
  // The cycle count feeds every capacity record's time, so the time base
  // takes its units from a copy of those bits, away from that load.
  logic [31:0]        cycle;
  logic [31:0]        cycle_next;
  logic               phase;
  logic [STAMP_W-1:0] now_coarse;

  assign cycle_next = cycle + 32'd1;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      cycle <= 32'd1;
      now_coarse <= '0;
    end else begin
      cycle <= cycle_next;
      now_coarse <= cycle_next[6 +: STAMP_W];
    end
  end

  assign phase = cycle[0];

  // configuration from the error unit
  logic                 check_en;
  logic                 timeout_en;
  logic                 cap_en;
  logic                 cap_pulse_en;
  logic [TIMEOUT_W-1:0] timeout;

  // time base of the banks
  //
  // Loaded at read edges only, so that a bank checks and stamps an
  // operation with the time of the cycle in which it was issued. A stamp is
  // live while it lies in [low, now], taken modulo the stamp width.
  logic [STAMP_W-1:0] now_stamp;
  logic [STAMP_W-1:0] window_low;
  logic               window_wrap;
  logic [STAMP_W-1:0] mark_low;
  logic               mark_wrap;
  logic [STAMP_W-1:0] low_next;
  logic               low_wraps;
  logic [STAMP_W-1:0] low_ahead;
  logic               take_low;
  logic               time_clk;

  cpc_clock_gate u_time_gate (
    .clk     (clk),
    .enable  (rst || !phase),
    .scan_en (scan_en),
    .gclk    (time_clk)
  );

  // An entry mark that has ended must stay ended when TIMEOUT is raised, so
  // marks are judged against the latest low bound seen so far rather than
  // against the window itself. The two differ by at most the largest
  // TIMEOUT, under half the stamp range, so the sign bit of the difference
  // tells which bound is later.
  assign low_next = now_coarse - STAMP_W'(timeout);
  assign low_wraps = now_coarse < STAMP_W'(timeout);
  assign low_ahead = now_coarse - STAMP_W'(timeout) - mark_low;
  assign take_low = rst || !low_ahead[STAMP_W-1];

  always_ff @(posedge time_clk) begin
    now_stamp <= now_coarse;
    window_low <= low_next;
    window_wrap <= low_wraps;
    mark_low <= take_low ? low_next : mark_low;
    mark_wrap <= take_low ? low_wraps : mark_low > now_coarse;
  end

  // capture
  logic             req_valid;
  logic [REQ_W-1:0] req_flit;
  logic             snp_valid;
  logic [SNP_W-1:0] snp_flit;
  logic             rsp_valid;
  logic [RSP_W-1:0] rsp_flit;
  logic             dat_valid;
  logic [DAT_W-1:0] dat_flit;

  cpc_tap_capture u_tap_capture (
    .clk           (clk),
    .rst           (rst),
    .tap_req_valid (tap_req_valid),
    .tap_req_flit  (tap_req_flit),
    .tap_snp_valid (tap_snp_valid),
    .tap_snp_flit  (tap_snp_flit),
    .tap_rsp_valid (tap_rsp_valid),
    .tap_rsp_flit  (tap_rsp_flit),
    .tap_dat_valid (tap_dat_valid),
    .tap_dat_hdr   (tap_dat_hdr),
    .req_valid     (req_valid),
    .req_flit      (req_flit),
    .snp_valid     (snp_valid),
    .snp_flit      (snp_flit),
    .rsp_valid     (rsp_valid),
    .rsp_flit      (rsp_flit),
    .dat_valid     (dat_valid),
    .dat_flit      (dat_flit)
  );

  // decode
  logic [NUM_LANES-1:0]                lane_valid;
  logic [NUM_LANES-1:0][EVENT_W-1:0]   lane_event;
  logic [NUM_LANES-1:0][BANK_BITS-1:0] lane_bank;

  cpc_decode u_decode (
    .clk        (clk),
    .rst        (rst),
    .req_valid  (req_valid),
    .req_flit   (req_flit),
    .snp_valid  (snp_valid),
    .snp_flit   (snp_flit),
    .rsp_valid  (rsp_valid),
    .rsp_flit   (rsp_flit),
    .dat_valid  (dat_valid),
    .dat_flit   (dat_flit),
    .lane_valid (lane_valid),
    .lane_event (lane_event),
    .lane_bank  (lane_bank)
  );

  // crossbar
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] bank_lane_valid;
  logic [NUM_LANES-1:0][EVENT_W-1:0]   bus_event;

  cpc_dispatch u_dispatch (
    .lane_valid      (lane_valid),
    .lane_bank       (lane_bank),
    .lane_event      (lane_event),
    .bank_lane_valid (bank_lane_valid),
    .bus_event       (bus_event)
  );

  // banks
  localparam int FAULT_TIME_W = 5;
  localparam int FAULT_FIELDS_W = 73;
  localparam int CAP_FIELDS_W = 72;

  logic [FAULT_TIME_W-1:0]                  time_low_n;
  logic [NUM_BANKS-1:0]                     fault_valid;
  logic [NUM_BANKS-1:0][FAULT_FIELDS_W-1:0] fault_fields;
  logic [NUM_BANKS-1:0]                     fault_grant;
  logic [NUM_BANKS-1:0]                     cap_valid;
  logic [NUM_BANKS-1:0][CAP_FIELDS_W-1:0]   cap_fields;
  logic [NUM_BANKS-1:0]                    cap_taken;
  logic [NUM_BANKS-1:0]                    cnt_done;
  logic [NUM_BANKS-1:0]                    cnt_marked;
  logic [NUM_BANKS-1:0]                    cnt_conflict;
  logic [NUM_BANKS-1:0]                    cnt_fault;
  logic [NUM_BANKS-1:0]                    cnt_timeout;
  logic [NUM_BANKS-1:0]                    cnt_records_lost;
  logic [NUM_BANKS-1:0][2:0]               cnt_dropped;
  logic [NUM_BANKS-1:0]                    bank_marked;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    cpc_bank u_bank (
      .clk          (clk),
      .rst          (bank_rst[b]),
      .clearing     (clearing),
      .clear_index  (clear_index),
      .mark_all     (mark_all),
      .scan_en      (scan_en),
      .phase        (phase),
      .now_stamp    (now_stamp),
      .window_low   (window_low),
      .window_wrap  (window_wrap),
      .mark_low     (mark_low),
      .mark_wrap    (mark_wrap),
      .check_en     (check_en),
      .timeout_en   (timeout_en),
      .cap_en       (cap_en),
      .lane_valid   (bank_lane_valid[b]),
      .lane_event   (bus_event),
      .time_low_n   (time_low_n),
      .fault_valid  (fault_valid[b]),
      .fault_fields (fault_fields[b]),
      .fault_grant  (fault_grant[b]),
      .cap_valid    (cap_valid[b]),
      .cap_fields   (cap_fields[b]),
      .cap_taken    (cap_taken[b]),
      .cnt_done     (cnt_done[b]),
      .cnt_marked   (cnt_marked[b]),
      .cnt_conflict (cnt_conflict[b]),
      .cnt_fault    (cnt_fault[b]),
      .cnt_timeout  (cnt_timeout[b]),
      .cnt_records_lost (cnt_records_lost[b]),
      .cnt_dropped  (cnt_dropped[b]),
      .bank_marked  (bank_marked[b])
    );
  end

  // fault collection
  logic                     store_slot;
  logic                     store_slot_next;
  logic                     store_valid;
  logic [RECORD_W-1:0]      store_record;
  logic [INC_W-1:0]         inc_done;
  logic [INC_W-1:0]         inc_marked;
  logic [INC_W-1:0]         inc_conflict;
  logic [INC_W-1:0]         inc_fault;
  logic [INC_W-1:0]         inc_timeout;
  logic [INC_DROPPED_W-1:0] inc_dropped;
  logic [INC_W-1:0]         inc_records_lost;
  logic                     any_bank_marked;

  cpc_fault_collect u_fault_collect (
    .clk              (clk),
    .rst              (strip_rst),
    .scan_en          (scan_en),
    .cap_pulse_en     (cap_pulse_en),
    .fault_valid      (fault_valid),
    .fault_fields     (fault_fields),
    .fault_grant      (fault_grant),
    .time_low_n       (time_low_n),
    .cap_valid        (cap_valid),
    .cap_fields       (cap_fields),
    .cap_taken        (cap_taken),
    .cnt_done         (cnt_done),
    .cnt_marked       (cnt_marked),
    .cnt_conflict     (cnt_conflict),
    .cnt_fault        (cnt_fault),
    .cnt_timeout      (cnt_timeout),
    .cnt_records_lost (cnt_records_lost),
    .cnt_dropped      (cnt_dropped),
    .bank_marked      (bank_marked),
    .cycle            (cycle),
    .store_slot       (store_slot),
    .store_slot_next  (store_slot_next),
    .store_valid      (store_valid),
    .store_record     (store_record),
    .fault_pulse      (fault_pulse),
    .inc_done         (inc_done),
    .inc_marked       (inc_marked),
    .inc_conflict     (inc_conflict),
    .inc_fault        (inc_fault),
    .inc_timeout      (inc_timeout),
    .inc_dropped      (inc_dropped),
    .inc_records_lost (inc_records_lost),
    .any_bank_marked  (any_bank_marked)
  );

  // error unit
  logic         cfg_valid;
  logic [3:0]   cfg_type;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic         tx_push;
  logic [3:0]   tx_type;
  logic [7:0]   tx_addr;
  logic [127:0] tx_payload;
  logic         tx_full;
  logic [2:0]   tx_flushed;

  cpc_error_unit u_error_unit (
    .clk              (clk),
    .rst              (strip_rst),
    .scan_en          (scan_en),
    .store_valid      (store_valid),
    .store_record     (store_record),
    .store_slot       (store_slot),
    .store_slot_next  (store_slot_next),
    .inc_done         (inc_done),
    .inc_marked       (inc_marked),
    .inc_conflict     (inc_conflict),
    .inc_fault        (inc_fault),
    .inc_timeout      (inc_timeout),
    .inc_dropped      (inc_dropped),
    .inc_records_lost (inc_records_lost),
    .any_bank_marked  (any_bank_marked),
    .cycle            (cycle),
    .cfg_valid        (cfg_valid),
    .cfg_type         (cfg_type),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .tx_push          (tx_push),
    .tx_type          (tx_type),
    .tx_addr          (tx_addr),
    .tx_payload       (tx_payload),
    .tx_full          (tx_full),
    .tx_flushed       (tx_flushed),
    .check_en         (check_en),
    .timeout_en       (timeout_en),
    .cap_en           (cap_en),
    .cap_pulse_en     (cap_pulse_en),
    .timeout          (timeout)
  );

  // safety link
  cpc_link u_link (
    .clk           (clk),
    .link_clk      (link_clk),
    .rst_n         (rst_n),
    .link_rst_n    (link_rst_n),
    .main_ready    (main_ready),
    .cfg_valid     (cfg_valid),
    .cfg_type      (cfg_type),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .tx_push       (tx_push),
    .tx_type       (tx_type),
    .tx_addr       (tx_addr),
    .tx_payload    (tx_payload),
    .tx_full       (tx_full),
    .tx_flushed    (tx_flushed),
    .link_rx_valid (link_rx_valid),
    .link_rx_data  (link_rx_data),
    .link_rx_ready (link_rx_ready),
    .link_tx_valid (link_tx_valid),
    .link_tx_data  (link_tx_data),
    .link_tx_ready (link_tx_ready)
  );

endmodule
