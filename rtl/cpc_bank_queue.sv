// Event queue of one bank, taking up to one event per lane each cycle.
// The valid lanes are packed in lane order and rotated by the write pointer
// onto four column buses, so entry k always loads from column k mod 4 and
// needs no input mux: a clock gate per 32 flops does the selection. Lanes
// that find no room are dropped, the later lanes first, and the number
// dropped and the first dropped event are registered for the bank.
module cpc_bank_queue
  import cpc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic [NUM_LANES-1:0]              lane_valid,
  input  logic [NUM_LANES-1:0][EVENT_W-1:0] lane_event,
  input  logic                              pop,
  output logic                              empty,
  output logic [EVENT_W-1:0]                head,
  output logic [2:0]                        drop_count,
  output logic [EVENT_W-1:0]                drop_event
);

  function automatic int index_bits(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int COUNT_W = index_bits(DEPTH + 1);
  localparam int LANE_BITS = index_bits(NUM_LANES);
  localparam int LANE_COUNT_W = index_bits(NUM_LANES + 1);
  localparam int GATE_W = 32;
  localparam int GATES = EVENT_W / GATE_W;

  logic [NUM_LANES-1:0] lane_in;

  // Count and pointers stand as they were before the last edge's writes,
  // which are added from added_count early in the cycle, so that the late
  // lane valids only reach the enables, the column selects and the drops.
  logic [COUNT_W-1:0] base_count;
  logic [LANE_COUNT_W-1:0] added_count;
  logic [DEPTH-1:0] base_pointer;
  logic [LANE_BITS-1:0] base_column;
  // One copy of the read pointer for each 32-bit part of the head, so that
  // no pointer bit drives all 64 bits of the head mux.
  logic [GATES-1:0][DEPTH-1:0] read_pointer;

  logic [COUNT_W-1:0] occupancy;
  logic [COUNT_W-1:0] after_pop;
  logic [DEPTH-1:0] write_pointer;
  logic [LANE_BITS-1:0] write_column;
  logic [NUM_LANES-1:0] column_start;
  logic [NUM_LANES-1:0] room;
  logic [NUM_LANES-1:0] space_exactly;

  logic [NUM_LANES-1:0][NUM_LANES-1:0] rank_is;
  logic [NUM_LANES-1:0] valid_more;
  logic [NUM_LANES-1:0] accept_more;
  logic [LANE_COUNT_W-1:0] accepted;
  logic [LANE_COUNT_W-1:0] dropped;
  logic [NUM_LANES-1:0] first_dropped;
  logic [EVENT_W-1:0] dropped_word;
  logic [NUM_LANES-1:0][EVENT_W-1:0] column;
  logic [DEPTH-1:0] write_enable;

  logic [EVENT_W-1:0] stored [DEPTH];

  assign lane_in = rst ? '0 : lane_valid;

  // occupancy, and room for the lane of each rank; the head leaves at the same edge
  assign occupancy = base_count + COUNT_W'(added_count);
  assign after_pop = occupancy - COUNT_W'(pop);
  assign empty = base_count == '0 && added_count == '0;

  // both cases of pop are formed first, since pop comes from the sweeper late
  always_comb begin
    for (int m = 0; m < NUM_LANES; m++) begin
      room[m] = pop ? occupancy <= COUNT_W'(DEPTH - m) : occupancy <= COUNT_W'(DEPTH - 1 - m);
    end
    space_exactly[0] = !room[0];
    for (int m = 1; m < NUM_LANES; m++) begin
      space_exactly[m] = room[m - 1] && !room[m];
    end
  end

  // pointers after the last edge's writes
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      write_pointer[k] = 1'b0;
      for (int m = 0; m <= NUM_LANES; m++) begin
        write_pointer[k] = write_pointer[k] || (base_pointer[(k - m + DEPTH) % DEPTH] && added_count == LANE_COUNT_W'(m));
      end
    end
  end

  assign write_column = base_column + LANE_BITS'(added_count);

  always_comb begin
    for (int c = 0; c < NUM_LANES; c++) begin
      column_start[c] = write_column == LANE_BITS'(c);
    end
  end

  // rank of each lane among the valid lanes, one-hot
  always_comb begin
    rank_is = '0;
    rank_is[0][0] = 1'b1;
    for (int j = 1; j < NUM_LANES; j++) begin
      for (int r = 0; r < NUM_LANES; r++) begin
        rank_is[j][r] = lane_in[j - 1] ? (r > 0 && rank_is[j - 1][r - 1]) : rank_is[j - 1][r];
      end
    end
  end

  // valid_more[m] and accept_more[m]: more than m lanes are valid, and accepted
  always_comb begin
    accepted = '0;
    dropped = '0;
    for (int m = 0; m < NUM_LANES; m++) begin
      valid_more[m] = 1'b0;
      for (int j = m; j < NUM_LANES; j++) begin
        valid_more[m] = valid_more[m] || (lane_in[j] && rank_is[j][m]);
      end
      accept_more[m] = valid_more[m] && room[m];
      accepted = accepted + LANE_COUNT_W'(accept_more[m]);
      dropped = dropped + LANE_COUNT_W'(valid_more[m] && !room[m]);
    end
  end

  // first lane that finds no room, taken every cycle
  always_comb begin
    dropped_word = '0;
    for (int j = 0; j < NUM_LANES; j++) begin
      first_dropped[j] = lane_in[j] && (rank_is[j] & space_exactly) != '0;
      dropped_word = dropped_word | ({EVENT_W{first_dropped[j]}} & lane_event[j]);
    end
  end

  // rotator onto the column buses: the lane of rank r goes to column write_column + r
  always_comb begin
    for (int c = 0; c < NUM_LANES; c++) begin
      column[c] = '0;
      for (int j = 0; j < NUM_LANES; j++) begin
        logic take;
        take = 1'b0;
        for (int r = 0; r <= j; r++) begin
          take = take || (rank_is[j][r] && column_start[(c - r + NUM_LANES) % NUM_LANES]);
        end
        column[c] = column[c] | ({EVENT_W{lane_in[j] && take}} & lane_event[j]);
      end
    end
  end

  // entry k takes the lane of rank m when the write pointer is m entries behind it
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      write_enable[k] = 1'b0;
      for (int m = 0; m < NUM_LANES; m++) begin
        write_enable[k] = write_enable[k] || (write_pointer[(k - m + DEPTH) % DEPTH] && accept_more[m]);
      end
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      base_count <= '0;
      added_count <= '0;
      base_pointer <= DEPTH'(1);
      base_column <= '0;
      read_pointer <= {GATES{DEPTH'(1)}};
    end else begin
      base_count <= after_pop;
      added_count <= accepted;
      base_pointer <= write_pointer;
      base_column <= write_column;
      if (pop) begin
        for (int g = 0; g < GATES; g++) begin
          read_pointer[g] <= {read_pointer[g][DEPTH-2:0], read_pointer[g][DEPTH-1]};
        end
      end
    end
  end

  // drops
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 3'd0;
    end else begin
      drop_count <= 3'(dropped);
    end
  end

  always_ff @(posedge clk) begin
    drop_event <= dropped_word;
  end

  // storage, one clock gate per 32 flops
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    for (genvar g = 0; g < GATES; g++) begin : gen_part
      logic gated_clk;
      logic [GATE_W-1:0] word_part;

      cpc_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (write_enable[k]),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word_part <= column[k % NUM_LANES][g * GATE_W +: GATE_W];
      end

      assign stored[k][g * GATE_W +: GATE_W] = word_part;
    end
  end

  // head
  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      for (int g = 0; g < GATES; g++) begin
        head[g * GATE_W +: GATE_W] = head[g * GATE_W +: GATE_W] | ({GATE_W{read_pointer[g][k]}} & stored[k][g * GATE_W +: GATE_W]);
      end
    end
  end

endmodule
