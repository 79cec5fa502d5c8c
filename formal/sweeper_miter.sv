// Miter of two sweepers on the same inputs, from a reset in the first cycle
module sweeper_miter (
  input logic clk,
  input logic rst,
  input logic slot,
  input logic queue_empty
);

  logic       reference_sweep;
  logic [7:0] reference_entry;
  logic       candidate_sweep;
  logic [7:0] candidate_entry;

  sweeper_reference u_reference (
    .clk         (clk),
    .rst         (rst),
    .slot        (slot),
    .queue_empty (queue_empty),
    .sweep       (reference_sweep),
    .entry       (reference_entry)
  );

  sweeper_candidate u_candidate (
    .clk         (clk),
    .rst         (rst),
    .slot        (slot),
    .queue_empty (queue_empty),
    .sweep       (candidate_sweep),
    .entry       (candidate_entry)
  );

  // The script turns these checks into assumptions on the inputs.
  sweeper_conditions u_conditions (
    .clk         (clk),
    .rst         (rst),
    .slot        (slot),
    .queue_empty (queue_empty)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Both count registers are unknown before the first edge, so the outputs
  // are compared from the second cycle on.
  always_comb begin
    if (!started) begin
      reset_first: assume (rst);
    end else begin
      sweep_equal: assert (candidate_sweep == reference_sweep);
      entry_equal: assert (candidate_entry == reference_entry);
    end
  end

  // a sweep forced by the count, to show that the assumptions allow one
  always_comb begin
    if (started) begin
      forced_sweep: cover (reference_sweep && !queue_empty);
    end
  end

endmodule
