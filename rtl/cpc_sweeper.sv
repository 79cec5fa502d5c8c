// Sweep pointer over the bank's entries, with the forced-sweep slot count
module cpc_sweeper (
  input  logic       clk,
  input  logic       rst,
  input  logic       slot,
  input  logic       queue_empty,
  output logic       sweep,
  output logic [7:0] entry
);

  // A sweep takes every idle slot, and the slot after 31 event slots in a row.
  localparam logic [4:0] FORCE_AFTER = 5'd31;

  logic [4:0] slots_since_sweep;

  assign sweep = slot && (queue_empty || slots_since_sweep == FORCE_AFTER);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry <= 8'd0;
      slots_since_sweep <= 5'd0;
    end else if (sweep) begin
      entry <= entry + 8'd1;
      slots_since_sweep <= 5'd0;
    end else if (slot) begin
      slots_since_sweep <= slots_since_sweep + 5'd1;
    end
  end

  // The forced-sweep count assumes no slot in reset, a slot every other
  // cycle out of reset, and an empty queue in the first cycle after a reset.
  slot_idle_in_reset: assert property (@(posedge clk) !rst || !slot)
    else $error("sweeper: a slot while in reset");

  slot_alternates: assert property (@(posedge clk) rst || $past(rst) || slot != $past(slot))
    else $error("sweeper: two slots or two idle cycles in a row");

  empty_after_reset: assert property (@(posedge clk) rst || !$past(rst) || queue_empty)
    else $error("sweeper: queue not empty in the cycle after a reset");

endmodule
