// Held-request table of one bank. The bank looks an operation up in its
// read cycle and registers the matching slots, and the expired ones for the
// sweep's timeout of held requests. The slots change only at check edges, so
// in the check cycle the table still holds what the lookup saw, and the bank
// reads the fields of its registered slots from here.
module cpc_held_table
  import cpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [STAMP_W-1:0]    now_stamp,
  input  logic [STAMP_W-1:0]    window_low,
  input  logic                  window_wrap,

  // lookup in the read cycle
  input  logic [7:0]            look_entry,
  input  logic [2:0]            look_requester,
  input  logic [7:0]            look_txn,
  output logic [HELD_DEPTH-1:0] entry_slots,
  output logic [HELD_DEPTH-1:0] hit_slot,
  output logic                  hit_txn_match,
  output logic [HELD_DEPTH-1:0] expired_slots,

  // fields of the registered lookup, in the check cycle
  input  logic [HELD_DEPTH-1:0] chosen_hit,
  input  logic [HELD_DEPTH-1:0] chosen_expired,
  output logic [2:0]            hit_opcode,
  output logic [STAMP_W-1:0]    hit_stamp,
  output logic [2:0]            first_requester,
  output logic [7:0]            first_txn,
  output logic [2:0]            first_opcode,
  output logic                  full,

  // update at the check edge
  input  logic                  insert,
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

  // lookup
  logic [7:0] hit_txn;

  always_comb begin
    hit_txn = '0;
    for (int s = 0; s < HELD_DEPTH; s++) begin
      entry_slots[s] = slot_valid[s] && slot_entry[s] == look_entry;
      hit_slot[s] = entry_slots[s] && slot_requester[s] == look_requester;
      expired_slots[s] = entry_slots[s] && !slot_live(slot_stamp[s], now_stamp, window_low, window_wrap);
      hit_txn = hit_txn | ({8{hit_slot[s]}} & slot_txn[s]);
    end
  end

  assign hit_txn_match = hit_txn == look_txn;

  // fields of the hit slot, and of the lowest expired slot of the entry
  logic [HELD_DEPTH-1:0] first_slot;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < HELD_DEPTH; s++) begin
      first_slot[s] = chosen_expired[s] && !seen;
      seen = seen || chosen_expired[s];
    end
  end

  always_comb begin
    hit_opcode = '0;
    hit_stamp = '0;
    first_requester = '0;
    first_txn = '0;
    first_opcode = '0;
    for (int s = 0; s < HELD_DEPTH; s++) begin
      hit_opcode = hit_opcode | ({3{chosen_hit[s]}} & slot_opcode[s]);
      hit_stamp = hit_stamp | ({STAMP_W{chosen_hit[s]}} & slot_stamp[s]);
      first_requester = first_requester | ({3{first_slot[s]}} & slot_requester[s]);
      first_txn = first_txn | ({8{first_slot[s]}} & slot_txn[s]);
      first_opcode = first_opcode | ({3{first_slot[s]}} & slot_opcode[s]);
    end
  end

  // insert into the lowest free slot
  logic [HELD_DEPTH-1:0] free_slot;

  always_comb begin
    logic taken;
    taken = 1'b1;
    for (int s = 0; s < HELD_DEPTH; s++) begin
      free_slot[s] = taken && !slot_valid[s];
      taken = taken && slot_valid[s];
    end
  end

  assign full = slot_valid == '1;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~release_slots) | ({HELD_DEPTH{insert}} & free_slot);
    end
  end

  // Each slot's fields sit behind a clock gate of their own. They hold the
  // inserted values inverted, because the kit's flops have only an inverted
  // output and the insert fields come straight from the bank's registers.
  for (genvar s = 0; s < HELD_DEPTH; s++) begin : gen_slot
    logic gated_clk;
    logic [7:0] entry_n;
    logic [2:0] requester_n;
    logic [7:0] txn_n;
    logic [2:0] opcode_n;
    logic [STAMP_W-1:0] stamp_n;

    cpc_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (insert && free_slot[s]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_n <= ~insert_entry;
      requester_n <= ~insert_requester;
      txn_n <= ~insert_txn;
      opcode_n <= ~insert_opcode;
      stamp_n <= ~insert_stamp;
    end

    assign slot_entry[s] = ~entry_n;
    assign slot_requester[s] = ~requester_n;
    assign slot_txn[s] = ~txn_n;
    assign slot_opcode[s] = ~opcode_n;
    assign slot_stamp[s] = ~stamp_n;
  end

endmodule
