// Error unit: configuration, counters, record store and reports
//
// Records from fault collection are written into a circular store of 128
// records, split over two 128x64 macros. One store cycle in eight is kept for
// reading the oldest unreported record into the report register, from which
// it goes into the link's tx FIFO. Configuration packets write the control
// registers or read a register, and a read is answered in the next cycle,
// ahead of any record. Counter reads return the copy that the last snapshot
// took of every counter in one cycle.
module cpc_error_unit
  import cpc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     store_valid,
  input  logic [RECORD_W-1:0]      store_record,
  output logic                     store_slot,
  output logic                     store_slot_next,

  input  logic [INC_W-1:0]         inc_done,
  input  logic [INC_W-1:0]         inc_marked,
  input  logic [INC_W-1:0]         inc_conflict,
  input  logic [INC_W-1:0]         inc_fault,
  input  logic [INC_W-1:0]         inc_timeout,
  input  logic [INC_DROPPED_W-1:0] inc_dropped,
  input  logic [INC_W-1:0]         inc_records_lost,
  input  logic                     any_bank_marked,
  input  logic [31:0]              cycle,

  input  logic                     cfg_valid,
  input  logic [3:0]               cfg_type,
  input  logic [7:0]               cfg_addr,
  input  logic [31:0]              cfg_data,

  output logic                     tx_push,
  output logic [3:0]               tx_type,
  output logic [7:0]               tx_addr,
  output logic [RECORD_W-1:0]      tx_payload,
  input  logic                     tx_full,
  input  logic [2:0]               tx_flushed,

  output logic                     check_en,
  output logic                     timeout_en,
  output logic                     cap_en,
  output logic                     cap_pulse_en,
  output logic [TIMEOUT_W-1:0]     timeout
);

  localparam int STORE_DEPTH = 128;
  localparam int STORE_INDEX_W = $clog2(STORE_DEPTH);

  // registers
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_TIMEOUT = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ID = 8'h03;
  localparam logic [7:0] ADDR_CONFIG = 8'h04;
  localparam logic [3:0] SNAPSHOT_PAGE = 4'h1;
  localparam int CTRL_SNAPSHOT_BIT = 3;
  localparam int CTRL_PULSE_BIT = 4;
  localparam logic [TIMEOUT_W-1:0] TIMEOUT_RESET = TIMEOUT_W'(320);
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(SCAN_CHAINS), 8'(QUEUE_DEPTH), 3'd0, 5'(NUM_BANKS)};

  // Counters are numbered by the low nibble of their address, and snapshot
  // word 0 is SNAP_CYCLE.
  localparam int COUNTERS = 10;
  localparam int EVENTS_DONE = 1;
  localparam int EVENTS_DROPPED = 2;
  localparam int EVENTS_MARKED = 3;
  localparam int CONFLICTS = 4;
  localparam int FAULTS = 5;
  localparam int TIMEOUTS = 6;
  localparam int RECORDS_LOST = 7;
  localparam int REPORTS_LOST = 8;
  localparam int RECORDS_WRITTEN = 9;
  localparam int RX_ERRORS = 10;

  // store slots: slot 7 is the read slot
  logic [2:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 3'd7;
      store_slot <= 1'b0;
    end else begin
      slot <= slot + 3'd1;
      store_slot <= store_slot_next;
    end
  end

  assign store_slot_next = slot != 3'd6;

  // record store
  logic [STORE_INDEX_W:0]   write_pointer;
  logic [STORE_INDEX_W:0]   report_pointer;
  logic                     store_write;
  logic                     store_read;
  logic                     store_empty;
  logic                     store_full;
  logic                     overwrite;
  logic                     store_enable;
  logic [STORE_INDEX_W-1:0] store_index;
  logic [RECORD_W-1:0]      read_record;
  logic                     read_returned;
  logic                     report_valid;
  logic [RECORD_W-1:0]      report_record;
  logic                     report_sent;

  assign store_write = store_valid & store_slot;
  assign store_empty = write_pointer == report_pointer;
  assign store_full = (write_pointer ^ report_pointer) == {1'b1, STORE_INDEX_W'(0)};
  assign overwrite = store_write & store_full;
  assign store_read = ~store_slot & ~store_empty & ~report_valid;
  assign store_enable = store_write | store_read;
  assign store_index = store_slot ? write_pointer[STORE_INDEX_W-1:0] : report_pointer[STORE_INDEX_W-1:0];

  cpc_sram_128x64 u_store_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (store_enable),
    .we      (store_write),
    .addr    (store_index),
    .wdata   (store_record[63:0]),
    .rdata   (read_record[63:0])
  );

  cpc_sram_128x64 u_store_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (store_enable),
    .we      (store_write),
    .addr    (store_index),
    .wdata   (store_record[127:64]),
    .rdata   (read_record[127:64])
  );

  // A full store overwrites its oldest unreported record, which is then
  // skipped by the report pointer and counted as lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      report_pointer <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (store_read | overwrite) begin
        report_pointer <= report_pointer + 1'b1;
      end
    end
  end

  // report register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_returned <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      read_returned <= store_read;
      if (read_returned) begin
        report_valid <= 1'b1;
      end else if (report_sent) begin
        report_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_returned) begin
      report_record <= read_record;
    end
  end

  // configuration packets
  logic        cfg_write;
  logic        cfg_read;
  logic        writable;
  logic        rx_error;
  logic        take_snapshot;
  logic [31:0] read_value;
  logic        record_lost;

  logic [COUNTERS:1][31:0] counter;
  logic [COUNTERS:1][31:0] increment;
  logic [COUNTERS:0][31:0] snapshot;
  logic [15:0][31:0]       snapshot_page;

  assign cfg_write = cfg_valid & (cfg_type == PKT_WRITE);
  assign cfg_read = cfg_valid & (cfg_type == PKT_READ);
  assign writable = (cfg_addr == ADDR_CTRL) | (cfg_addr == ADDR_TIMEOUT);
  assign rx_error = cfg_valid & ~cfg_read & ~(cfg_write & writable);
  assign take_snapshot = cfg_write & (cfg_addr == ADDR_CTRL) & cfg_data[CTRL_SNAPSHOT_BIT];

  always_ff @(posedge clk) begin
    if (rst) begin
      check_en <= 1'b1;
      timeout_en <= 1'b1;
      cap_en <= 1'b1;
      timeout <= TIMEOUT_RESET;
    end else if (cfg_write) begin
      if (cfg_addr == ADDR_CTRL) begin
        {cap_en, timeout_en, check_en} <= cfg_data[2:0];
      end
      if (cfg_addr == ADDR_TIMEOUT) begin
        timeout <= cfg_data[TIMEOUT_W-1:0];
      end
    end
  end

  // CTRL bit 4, added in revision 2 without a clock gate
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_pulse_en <= 1'b0;
    end else if (cfg_write & (cfg_addr == ADDR_CTRL)) begin
      cap_pulse_en <= cfg_data[CTRL_PULSE_BIT];
    end
  end

  // register read
  assign snapshot_page = {{(15 - COUNTERS){32'd0}}, snapshot};

  always_comb begin
    read_value = '0;
    case (cfg_addr)
      ADDR_CTRL: read_value = {27'd0, cap_pulse_en, 1'b0, cap_en, timeout_en, check_en};
      ADDR_TIMEOUT: read_value = 32'(timeout);
      ADDR_STATUS: read_value = {30'd0, record_lost, any_bank_marked};
      ADDR_ID: read_value = DESIGN_ID;
      ADDR_CONFIG: read_value = CONFIG_VALUE;
      default: begin
        if (cfg_addr[7:4] == SNAPSHOT_PAGE) begin
          read_value = snapshot_page[cfg_addr[3:0]];
        end
      end
    endcase
  end

  // register answer
  logic        answer_valid;
  logic [7:0]  answer_addr;
  logic [31:0] answer_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= cfg_read;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_read) begin
      answer_addr <= cfg_addr;
      answer_value <= read_value;
    end
  end

  // packets to the tx FIFO, answers first
  assign report_sent = report_valid & ~answer_valid & ~tx_full;
  assign tx_push = answer_valid | report_sent;
  assign tx_type = answer_valid ? PKT_REGISTER : PKT_RECORD;
  assign tx_addr = answer_valid ? answer_addr : 8'd0;
  assign tx_payload = answer_valid ? {96'd0, answer_value} : report_record;

  // counters
  logic [3:0] reports_lost_now;

  assign reports_lost_now = {3'd0, overwrite} + {1'b0, tx_flushed};

  always_comb begin
    increment = '0;
    increment[EVENTS_DONE] = 32'(inc_done);
    increment[EVENTS_DROPPED] = 32'(inc_dropped);
    increment[EVENTS_MARKED] = 32'(inc_marked);
    increment[CONFLICTS] = 32'(inc_conflict);
    increment[FAULTS] = 32'(inc_fault);
    increment[TIMEOUTS] = 32'(inc_timeout);
    increment[RECORDS_LOST] = 32'(inc_records_lost);
    increment[REPORTS_LOST] = 32'(reports_lost_now);
    increment[RECORDS_WRITTEN] = 32'(store_write);
    increment[RX_ERRORS] = 32'(rx_error);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
    end else begin
      for (int number = 1; number <= COUNTERS; number++) begin
        counter[number] <= counter[number] + increment[number];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot <= '0;
    end else if (take_snapshot) begin
      snapshot <= {counter, cycle};
    end
  end

  // STATUS bit 1 stays set until the next main reset
  always_ff @(posedge clk) begin
    if (rst) begin
      record_lost <= 1'b0;
    end else if ((inc_records_lost != '0) | (reports_lost_now != '0)) begin
      record_lost <= 1'b1;
    end
  end

endmodule
