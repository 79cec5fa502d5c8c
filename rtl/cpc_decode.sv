// Flit decode and line placement
//
// The four captured flits are parsed into one event word per lane in cycle 1.
// Every flit is checked for even parity and for an undefined opcode or a
// state field out of range where its opcode reads it. The line address is
// folded into the entry index and the 16-bit hash, and the hash is scaled to
// a bank index, all before the decode register.
module cpc_decode
  import cpc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  req_valid,
  input  logic [REQ_W-1:0]                      req_flit,
  input  logic                                  snp_valid,
  input  logic [SNP_W-1:0]                      snp_flit,
  input  logic                                  rsp_valid,
  input  logic [RSP_W-1:0]                      rsp_flit,
  input  logic                                  dat_valid,
  input  logic [DAT_W-1:0]                      dat_flit,

  output logic [NUM_LANES-1:0]                  lane_valid,
  output logic [NUM_LANES-1:0][EVENT_W-1:0]     lane_event,
  output logic [NUM_LANES-1:0][BANK_BITS-1:0]   lane_bank
);

  // the common fields end with the line address
  localparam int HEAD_W = FLIT_LINE_LSB + LINE_W;
  localparam int PRODUCT_W = 16 + BANK_BITS;

  function automatic logic [7:0] line_entry(input logic [LINE_W-1:0] line);
    return line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32];
  endfunction

  function automatic logic [15:0] line_hash(input logic [LINE_W-1:0] line);
    logic [15:0] reversed;
    for (int i = 0; i < 16; i++) begin
      reversed[i] = line[15 - i];
    end
    return reversed ^ line[31:16] ^ {line[39:32], line[39:32]};
  endfunction

  // bank = (hash * NUM_BANKS) >> 16
  function automatic logic [BANK_BITS-1:0] hash_bank(input logic [15:0] hash);
    return BANK_BITS'((PRODUCT_W'(hash) * PRODUCT_W'(NUM_BANKS)) >> 16);
  endfunction

  logic [NUM_LANES-1:0]                flit_valid;
  // The RSP PassDirty flag (bit 7) is carried by no rule, so it is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_LANES-1:0][HEAD_W-1:0]    head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_LANES-1:0]                parity_error;
  logic [NUM_LANES-1:0]                code_error;
  logic [NUM_LANES-1:0][LINE_W-1:0]    line;
  logic [NUM_LANES-1:0][EVENT_W-1:0]   next_event;
  logic [NUM_LANES-1:0][BANK_BITS-1:0] next_bank;

  // lanes in bank order
  always_comb begin
    flit_valid[LANE_REQ] = req_valid;
    flit_valid[LANE_SNP] = snp_valid;
    flit_valid[LANE_RSP] = rsp_valid;
    flit_valid[LANE_DAT] = dat_valid;
    head[LANE_REQ] = req_flit[HEAD_W-1:0];
    head[LANE_SNP] = snp_flit[HEAD_W-1:0];
    head[LANE_RSP] = rsp_flit[HEAD_W-1:0];
    head[LANE_DAT] = dat_flit[HEAD_W-1:0];
  end

  // even parity over the whole flit
  always_comb begin
    parity_error[LANE_REQ] = ^req_flit;
    parity_error[LANE_SNP] = ^snp_flit;
    parity_error[LANE_RSP] = ^rsp_flit;
    parity_error[LANE_DAT] = ^dat_flit;
  end

  // undefined opcodes and states
  always_comb begin
    code_error[LANE_REQ] = head[LANE_REQ][FLIT_OPCODE_LSB +: 4] > REQ_EVICT;
    code_error[LANE_SNP] = head[LANE_SNP][FLIT_OPCODE_LSB +: 4] > SNP_UNIQUE;
    code_error[LANE_RSP] = head[LANE_RSP][FLIT_OPCODE_LSB +: 4] > RSP_COMP
                           || (head[LANE_RSP][FLIT_OPCODE_LSB +: 4] == RSP_SNP_RESP
                               && head[LANE_RSP][FLIT_STATE_LSB +: 3] > STATE_SD);
    code_error[LANE_DAT] = head[LANE_DAT][FLIT_OPCODE_LSB +: 4] > DAT_COPY_BACK
                           || head[LANE_DAT][FLIT_STATE_LSB +: 3] > STATE_SD;
  end

  // event words and bank indices
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      line[lane] = head[lane][FLIT_LINE_LSB +: LINE_W];
      next_event[lane][EV_CHANNEL_LSB +: 2] = 2'(lane);
      next_event[lane][EV_OPCODE_LSB +: 3] = head[lane][FLIT_OPCODE_LSB +: 3];
      next_event[lane][EV_MALFORMED_BIT] = parity_error[lane] | code_error[lane];
      next_event[lane][EV_MALFORMED_CODE_BIT] = ~parity_error[lane] & code_error[lane];
      next_event[lane][EV_CLUSTER_LSB +: 3] = head[lane][FLIT_CLUSTER_LSB +: 3];
      next_event[lane][EV_REQUESTER_LSB +: 3] = head[lane][FLIT_REQUESTER_LSB +: 3];
      next_event[lane][EV_TXN_LSB +: 8] = head[lane][FLIT_TXN_LSB +: 8];
      next_event[lane][EV_STATE_LSB +: 3] = head[lane][FLIT_STATE_LSB +: 3];
      next_event[lane][EV_ENTRY_LSB +: 8] = line_entry(line[lane]);
      next_event[lane][EV_TAG_LSB +: 32] = line[lane][LINE_W-1:8];
      next_bank[lane] = hash_bank(line_hash(line[lane]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_event <= next_event;
    lane_bank <= next_bank;
  end

endmodule
