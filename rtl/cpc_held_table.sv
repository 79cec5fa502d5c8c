// Held-request table of one bank. The bank looks an operation up in its
// read cycle and writes the check's outcome at the check edge, so the next
// operation's lookup already sees it. Lookups match on entry and requester
// for events, and on entry alone for the sweep's timeout of held requests.
module cpc_held_table
  import cpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [STAMP_W-1:0]    now_stamp,
  input  logic [STAMP_W-1:0]    window_low,
  input  logic                  window_wrap,

  input  logic [7:0]            look_entry,
  input  logic [2:0]            look_requester,
  input  logic [7:0]            look_txn,
  output logic [HELD_DEPTH-1:0] entry_slots,
  output logic [HELD_DEPTH-1:0] hit_slot,
  output logic                  hit,
  output logic                  hit_txn_match,
  output logic [2:0]            hit_opcode,
  output logic [STAMP_W-1:0]    hit_stamp,
  output logic                  expired,
  output logic [2:0]            expired_requester,
  output logic [7:0]            expired_txn,
  output logic [2:0]            expired_opcode,
  output logic                  full,
  output logic [HELD_DEPTH-1:0] free_slot,

  input  logic                  insert,
  input  logic [HELD_DEPTH-1:0] insert_slot,
  input  logic [7:0]            insert_entry,
  input  logic [2:0]            insert_requester,
  input  logic [7:0]            insert_txn,
  input  logic [2:0]            insert_opcode,
  input  logic [STAMP_W-1:0]    insert_stamp,
  input  logic [HELD_DEPTH-1:0] release_slots
);

  function automatic logic slot_live(
    input logic [STAMP_W-1:0] stamp,
    input logic [STAMP_W-1:0] now,
    input logic [STAMP_W-1:0] low,
    input logic               wrap
  );
    logic from_low;
    logic to_now;
    from_low = stamp >= low;
    to_now = stamp <= now;
    return wrap ? (from_low || to_now) : (from_low && to_now);
  endfunction

  logic [HELD_DEPTH-1:0] slot_valid;
  logic [7:0] slot_entry [HELD_DEPTH];
  logic [2:0] slot_requester [HELD_DEPTH];
  logic [7:0] slot_txn [HELD_DEPTH];
  logic [2:0] slot_opcode [HELD_DEPTH];
  logic [STAMP_W-1:0] slot_stamp [HELD_DEPTH];

  logic [HELD_DEPTH-1:0] slot_expired;
  logic [HELD_DEPTH-1:0] expired_first;

  // lookup
  always_comb begin
    for (int s = 0; s < HELD_DEPTH; s++) begin
      entry_slots[s] = slot_valid[s] && slot_entry[s] == look_entry;
      hit_slot[s] = entry_slots[s] && slot_requester[s] == look_requester;
      slot_expired[s] = entry_slots[s] && !slot_live(slot_stamp[s], now_stamp, window_low, window_wrap);
    end
  end

  assign hit = hit_slot != '0;
  assign expired = slot_expired != '0;
  assign full = slot_valid == '1;

  // hit fields, at most one slot matches
  always_comb begin
    hit_txn_match = 1'b0;
    hit_opcode = '0;
    hit_stamp = '0;
    for (int s = 0; s < HELD_DEPTH; s++) begin
      hit_txn_match = hit_txn_match || (hit_slot[s] && slot_txn[s] == look_txn);
      hit_opcode = hit_opcode | ({3{hit_slot[s]}} & slot_opcode[s]);
      hit_stamp = hit_stamp | ({STAMP_W{hit_slot[s]}} & slot_stamp[s]);
    end
  end

  // lowest free slot and lowest expired slot
  always_comb begin
    logic all_taken;
    logic expired_seen;
    all_taken = 1'b1;
    expired_seen = 1'b0;
    for (int s = 0; s < HELD_DEPTH; s++) begin
      free_slot[s] = all_taken && !slot_valid[s];
      expired_first[s] = slot_expired[s] && !expired_seen;
      all_taken = all_taken && slot_valid[s];
      expired_seen = expired_seen || slot_expired[s];
    end
  end

  always_comb begin
    expired_requester = '0;
    expired_txn = '0;
    expired_opcode = '0;
    for (int s = 0; s < HELD_DEPTH; s++) begin
      expired_requester = expired_requester | ({3{expired_first[s]}} & slot_requester[s]);
      expired_txn = expired_txn | ({8{expired_first[s]}} & slot_txn[s]);
      expired_opcode = expired_opcode | ({3{expired_first[s]}} & slot_opcode[s]);
    end
  end

  // update at the check edge
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~release_slots) | ({HELD_DEPTH{insert}} & insert_slot);
    end
  end

  // each slot's fields behind a clock gate of their own
  for (genvar s = 0; s < HELD_DEPTH; s++) begin : gen_slot
    logic gated_clk;
    logic [7:0] entry;
    logic [2:0] requester;
    logic [7:0] txn;
    logic [2:0] opcode;
    logic [STAMP_W-1:0] stamp;

    cpc_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (insert && insert_slot[s]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= insert_entry;
      requester <= insert_requester;
      txn <= insert_txn;
      opcode <= insert_opcode;
      stamp <= insert_stamp;
    end

    assign slot_entry[s] = entry;
    assign slot_requester[s] = requester;
    assign slot_txn[s] = txn;
    assign slot_opcode[s] = opcode;
    assign slot_stamp[s] = stamp;
  end

endmodule
