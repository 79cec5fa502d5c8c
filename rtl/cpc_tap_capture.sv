// Tap registers along the south edge
module cpc_tap_capture
  import cpc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             tap_req_valid,
  input  logic [REQ_W-1:0] tap_req_flit,
  input  logic             tap_snp_valid,
  input  logic [SNP_W-1:0] tap_snp_flit,
  input  logic             tap_rsp_valid,
  input  logic [RSP_W-1:0] tap_rsp_flit,
  input  logic             tap_dat_valid,
  input  logic [DAT_W-1:0] tap_dat_hdr,

  output logic             req_valid,
  output logic [REQ_W-1:0] req_flit,
  output logic             snp_valid,
  output logic [SNP_W-1:0] snp_flit,
  output logic             rsp_valid,
  output logic [RSP_W-1:0] rsp_flit,
  output logic             dat_valid,
  output logic [DAT_W-1:0] dat_flit
);

  // valids, dropped while in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      snp_valid <= 1'b0;
      rsp_valid <= 1'b0;
      dat_valid <= 1'b0;
    end else begin
      req_valid <= tap_req_valid;
      snp_valid <= tap_snp_valid;
      rsp_valid <= tap_rsp_valid;
      dat_valid <= tap_dat_valid;
    end
  end

  // flits
  always_ff @(posedge clk) begin
    req_flit <= tap_req_flit;
    snp_flit <= tap_snp_flit;
    rsp_flit <= tap_rsp_flit;
    dat_flit <= tap_dat_hdr;
  end

endmodule
