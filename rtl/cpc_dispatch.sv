// Crossbar from the decode register to the bank queues
module cpc_dispatch
  import cpc_pkg::*;
(
  input  logic [NUM_LANES-1:0]                                lane_valid,
  input  logic [NUM_LANES-1:0][BANK_BITS-1:0]                 lane_bank,
  input  logic [NUM_LANES-1:0][EVENT_W-1:0]                   lane_event,

  output logic [NUM_BANKS-1:0][NUM_LANES-1:0]                 bank_lane_valid,
  output logic [NUM_LANES-1:0][EVENT_W-1:0]                   bus_event
);

  // One gate ahead of the wires, because cycle 2 is spent crossing the die
  // to the farthest bank queue.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        bank_lane_valid[bank][lane] = lane_valid[lane] && lane_bank[lane] == BANK_BITS'(bank);
      end
    end
  end

  assign bus_event = lane_event;

endmodule
