// Scan shift through every chain of the final netlist
//
// Each chain gets its own random pattern at scan_in, and its scan_out must
// show that pattern again after exactly the chain's length in shift clocks,
// inverted where the chain inverts. Lengths and polarities come from
// +chains=FILE, one word a chain (length * 2 + inverted).
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = 56;
  localparam real SHIFT_HALF_NS = 5.0;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_REPORTS = 10;

  logic clk;
  logic rst_n;
  logic fault_pulse;
  logic link_rx_ready;
  logic link_tx_valid;
  logic [31:0] link_tx_data;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The tester drives both clock ports with the one shift clock, with both
  // resets and every functional input held inactive.
  trough_cpc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tap_req_valid (1'b0),
    .tap_req_flit  ('0),
    .tap_snp_valid (1'b0),
    .tap_snp_flit  ('0),
    .tap_rsp_valid (1'b0),
    .tap_rsp_flit  ('0),
    .tap_dat_valid (1'b0),
    .tap_dat_hdr   ('0),
    .fault_pulse   (fault_pulse),
    .link_clk      (clk),
    .link_rst_n    (rst_n),
    .link_rx_valid (1'b0),
    .link_rx_data  ('0),
    .link_rx_ready (link_rx_ready),
    .link_tx_valid (link_tx_valid),
    .link_tx_data  (link_tx_data),
    .link_tx_ready (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic [31:0] chain_words [SCAN_CHAINS];
  int length [SCAN_CHAINS];
  bit inverted [SCAN_CHAINS];
  bit pattern [SCAN_CHAINS][];
  int mismatches [SCAN_CHAINS];
  int checked [SCAN_CHAINS];
  int failures;

  initial begin
    string chain_file;
    int longest;
    int cycles;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "FAIL scan_shift: no +chains=FILE");
    end
    chain_words = '{default: 'x};
    $readmemh(chain_file, chain_words);
    longest = 0;
    foreach (chain_words[chain]) begin
      if ($isunknown(chain_words[chain]) || chain_words[chain][31:1] == 0 || chain_words[chain][31:1] > MAX_LENGTH) begin
        $fatal(1, "FAIL scan_shift: no usable length for chain %0d in %s", chain, chain_file);
      end
      length[chain] = chain_words[chain][31:1];
      inverted[chain] = chain_words[chain][0];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + PATTERN_BITS;
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      foreach (pattern[chain, bit_index]) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
    end

    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #(SHIFT_HALF_NS);

    // With the clock low: compare what the last edge shifted out, then
    // present the next bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] == 1 && failures < MAX_REPORTS) begin
              failures++;
              $error("chain %0d: scan_out is %b after %0d shifts, %b expected for a chain of %0d",
                     chain, scan_out[chain], cycle, expected, length[chain]);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SHIFT_HALF_NS) clk = 1'b1;
      #(SHIFT_HALF_NS) clk = 1'b0;
    end

    begin
      int bad_chains;
      int flops;
      bad_chains = 0;
      flops = 0;
      foreach (mismatches[chain]) begin
        bad_chains += (mismatches[chain] != 0 || checked[chain] < PATTERN_BITS);
        flops += length[chain];
      end
      if (bad_chains) begin
        $error("FAIL scan_shift: %0d of %0d chains do not shift their pattern through", bad_chains, SCAN_CHAINS);
      end else begin
        $display("PASS scan_shift: %0d chains of %0d flops in all shift %0d or more bits each with the traced length and polarity, over %0d shift clocks",
                 SCAN_CHAINS, flops, PATTERN_BITS, cycles);
      end
    end
    $finish;
  end

endmodule
