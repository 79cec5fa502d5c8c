# Mutant 13: every reader of the slot count sees bit 2 inverted
# The elaborated register holds through a mux from its own output net, so the
# hold path reads the inverted bit too and is written out as a default assignment.
s/^module cpc_sweeper (/module cpc_sweeper_q_inverted (/
/^  logic \[4:0\] slots_since_sweep;$/a\  logic [4:0] slots_stored;
/^  logic \[4:0\] slots_since_sweep;$/a\  assign slots_since_sweep = slots_stored ^ 5'b00100;
/^  always_ff @(posedge clk) begin$/a\    slots_stored <= slots_since_sweep;
s/slots_since_sweep <=/slots_stored <=/
