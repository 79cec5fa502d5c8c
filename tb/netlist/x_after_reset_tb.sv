// Four-state check of the final netlist: no control output unknown after reset
module x_after_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = 56;
  localparam real CLK_HALF_NS = 0.43475;
  localparam real LINK_HALF_NS = 1.25;
  localparam real LINK_OFFSET_NS = 0.3;
  localparam real RESET_NS = 10.0;
  localparam int CLEAR_CYCLES = 260;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int IDLE_CYCLES = 150;
  localparam int MAX_REPORTS = 10;

  logic clk;
  logic rst_n;
  logic tap_req_valid;
  logic [127:0] tap_req_flit;
  logic tap_snp_valid;
  logic [95:0] tap_snp_flit;
  logic tap_rsp_valid;
  logic [63:0] tap_rsp_flit;
  logic tap_dat_valid;
  logic [63:0] tap_dat_hdr;
  logic fault_pulse;
  logic link_clk;
  logic link_rst_n;
  logic link_rx_valid;
  logic [31:0] link_rx_data;
  logic link_rx_ready;
  logic link_tx_valid;
  logic [31:0] link_tx_data;
  logic link_tx_ready;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  trough_cpc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tap_req_valid (tap_req_valid),
    .tap_req_flit  (tap_req_flit),
    .tap_snp_valid (tap_snp_valid),
    .tap_snp_flit  (tap_snp_flit),
    .tap_rsp_valid (tap_rsp_valid),
    .tap_rsp_flit  (tap_rsp_flit),
    .tap_dat_valid (tap_dat_valid),
    .tap_dat_hdr   (tap_dat_hdr),
    .fault_pulse   (fault_pulse),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .link_rx_valid (link_rx_valid),
    .link_rx_data  (link_rx_data),
    .link_rx_ready (link_rx_ready),
    .link_tx_valid (link_tx_valid),
    .link_tx_data  (link_tx_data),
    .link_tx_ready (link_tx_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    link_clk = 1'b0;
    #(LINK_OFFSET_NS);
    forever #(LINK_HALF_NS) link_clk = ~link_clk;
  end

  // checks, from the end of reset on
  bit checking;
  int failures;
  int main_cycles;
  int link_cycles;
  int pulses;
  int words;

  task automatic unknown(string name, string value);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $error("%s is %s at %.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      main_cycles++;
      if ($isunknown(fault_pulse)) unknown("fault_pulse", $sformatf("%b", fault_pulse));
      pulses += (fault_pulse === 1'b1);
    end
  end

  always @(negedge link_clk) begin
    if (checking) begin
      link_cycles++;
      if ($isunknown(link_rx_ready)) unknown("link_rx_ready", $sformatf("%b", link_rx_ready));
      if ($isunknown(link_tx_valid)) unknown("link_tx_valid", $sformatf("%b", link_tx_valid));
      if (link_tx_valid === 1'b1) begin
        words++;
        if ($isunknown(link_tx_data)) unknown("link_tx_data while link_tx_valid", $sformatf("%h", link_tx_data));
      end
    end
  end

  // Random flits, parity and all, raise faults and records, so that
  // fault_pulse and the report link move while they are watched.
  task automatic drive_taps(bit active);
    tap_req_valid = active && $urandom_range(1);
    tap_snp_valid = active && $urandom_range(1);
    tap_rsp_valid = active && $urandom_range(1);
    tap_dat_valid = active && $urandom_range(1);
    tap_req_flit = active ? {$urandom, $urandom, $urandom, $urandom} : '0;
    tap_snp_flit = active ? {$urandom, $urandom, $urandom} : '0;
    tap_rsp_flit = active ? {$urandom, $urandom} : '0;
    tap_dat_hdr = active ? {$urandom, $urandom} : '0;
  endtask

  initial begin
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    link_rx_valid = 1'b0;
    link_rx_data = '0;
    link_tx_ready = 1'b1;
    drive_taps(1'b0);

    #(RESET_NS);
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    checking = 1'b1;

    repeat (CLEAR_CYCLES) @(posedge clk);
    repeat (TRAFFIC_CYCLES) begin
      @(posedge clk);
      #(CLK_HALF_NS / 2.0);
      drive_taps(1'b1);
    end
    @(posedge clk);
    #(CLK_HALF_NS / 2.0);
    drive_taps(1'b0);
    repeat (IDLE_CYCLES) @(posedge clk);

    begin
      int unknown_outputs;
      unknown_outputs = $countbits(scan_out, 'x, 'z) + $countbits(link_tx_data, 'x, 'z);
      $display("NOTE data and scan outputs unknown at the end: %0d of %0d", unknown_outputs,
               SCAN_CHAINS + $bits(link_tx_data));
    end
    if (failures || main_cycles == 0 || link_cycles == 0) begin
      $error("FAIL x_after_reset: a control output unknown in %0d samples over %0d clk and %0d link_clk cycles",
             failures, main_cycles, link_cycles);
    end else begin
      $display("PASS x_after_reset: fault_pulse, link_rx_ready and link_tx_valid known over %0d clk and %0d link_clk cycles after reset (fault_pulse high in %0d, %0d report words)",
               main_cycles, link_cycles, pulses, words);
    end
    $finish;
  end

endmodule
