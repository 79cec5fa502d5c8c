// Checkers for the sweeper's conditions and the bank phase, bound into the RTL

// The frontend rejects the implications in the sweeper's own assertions, so
// the RTL is read without them and they are restated here under their names.
module sweeper_conditions (
  input logic clk,
  input logic rst,
  input logic slot,
  input logic queue_empty
);

  logic started = 1'b0;
  logic past_rst;
  logic past_slot;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    past_rst <= rst;
    past_slot <= slot;
  end

  // The RTL's own slot_alternates says nothing about slots during reset, and
  // the mutant's count differs there, so the idle slot in reset is checked too.
  always_comb begin
    slot_idle_in_reset: assert (!(rst && slot));
    if (started) begin
      slot_alternates: assert (rst || past_rst || slot != past_slot);
      empty_after_reset: assert (rst || !past_rst || queue_empty);
    end
  end

endmodule

module queue_reset_check (
  input logic clk,
  input logic rst,
  input logic empty
);

  logic started = 1'b0;
  logic past_rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    past_rst <= rst;
  end

  always_comb begin
    if (started) begin
      empty_after_reset: assert (rst || !past_rst || empty);
    end
  end

endmodule

// phase must change at every edge across which the bank stays out of reset
module bank_phase_rule (
  input logic clk,
  input logic rst,
  input logic phase
);

  logic started = 1'b0;
  logic past_rst;
  logic past_phase;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    past_rst <= rst;
    past_phase <= phase;
  end

  always_comb begin
    if (started && !rst && !past_rst) begin
      phase_alternates: assert (phase != past_phase);
    end
  end

endmodule
