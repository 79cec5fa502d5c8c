diff --git a/model/cpc_model.py b/model/cpc_model.py
index 6f03dc6..acf0dcf 100644
--- a/model/cpc_model.py
+++ b/model/cpc_model.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Reference model of Trough-CPC whole transactions: traffic, bank queues, sizing."""
+"""Reference model of Trough-CPC whole transactions: traffic, bank queues, fault collection, sizing."""
 
 import argparse
 import multiprocessing
@@ -317,6 +317,110 @@ def count_conflicts(traffic, num_banks, timeout=DEFAULT_TIMEOUT):
     return conflicts, marked
 
 
+
+# fault collection
+
+READ_SLOT = 3
+CAPACITY_CONFLICT = 1
+CAPACITY_DROPPED = 2
+CAPACITY_HELD = 3
+COUNT_LIMIT = 255
+
+
+def next_in_turn(asking, last, num_banks):
+    """The lowest asking bank above last, else the lowest; last is -1 after a reset."""
+    for step in range(1, num_banks + 1):
+        bank = (last + step) % num_banks
+        if asking[bank]:
+            return bank
+    return -1
+
+
+def collect(capacity, faults=(), num_banks=16, cap_last=-1, fault_last=-1):
+    """Records in the order fault collection writes them, from an idle start.
+
+    capacity holds (bank, time, count, code) for capacity events, with the
+    time that a record of their own would have: the check cycle, or the tap
+    cycle + 4 for drops. faults holds (bank, time) for fault records. Cycles
+    count from the main reset, so a cycle whose count is 3 modulo 8 is the
+    store's read slot. Each result is a dict with kind ("fault" or
+    "capacity"), bank, time, count, code and taken, the cycle in which the
+    record is copied into the record register.
+    """
+    events = {}
+    for bank, at, count, code in capacity:
+        if (at, bank) in events:
+            old_count, old_code = events[(at, bank)]
+            # a checked event of the cycle goes ahead of its drops
+            events[(at, bank)] = (old_count + count, code if code != CAPACITY_DROPPED else old_code)
+        else:
+            events[(at, bank)] = (count, code)
+    fault_at = {(at, bank) for bank, at in faults}
+    times = [at for at, _ in events] + [at for at, _ in fault_at]
+    if not times:
+        return []
+    first, last = min(times), max(times)
+
+    shown = [None] * num_banks      # waiting capacity record: [time, count, code]
+    asking = [False] * num_banks    # the request view, one cycle old
+    taking = [False] * num_banks
+    waiting = [None] * num_banks    # fault record time, asked for from the next cycle
+    held = False                    # the record register holds a record
+    written = []
+    cycle = first - 1
+    while True:
+        read_slot = cycle % 8 == READ_SLOT
+        blocked = held and read_slot
+        any_waiting = any(at is not None for at in waiting)
+
+        # into the record register: a take, else a fault record
+        grant = -1
+        if any(taking):
+            bank = taking.index(True)
+            at, count, code = shown[bank]
+            written.append({"kind": "capacity", "bank": bank, "time": at, "count": count,
+                            "code": code, "taken": cycle})
+        elif any_waiting and not blocked:
+            grant = next_in_turn([at is not None for at in waiting], fault_last, num_banks)
+            fault_last = grant
+            written.append({"kind": "fault", "bank": grant, "time": waiting[grant], "count": 1,
+                            "code": 0, "taken": cycle})
+
+        # a take starts, to be in the next cycle
+        start = -1
+        if any(asking) and not any_waiting and not any(taking) and not blocked:
+            start = next_in_turn(asking, cap_last, num_banks)
+            cap_last = start
+
+        # the next cycle
+        held = any(taking) or grant >= 0 or blocked
+        if grant >= 0:
+            waiting[grant] = None
+        for bank in range(num_banks):
+            count, code = events.get((cycle + 1, bank), (0, None))
+            asking[bank] = shown[bank] is not None and not taking[bank]
+            if asking[bank]:
+                shown[bank][1] = min(COUNT_LIMIT, shown[bank][1] + count)
+            elif count:
+                shown[bank] = [cycle + 1, min(COUNT_LIMIT, count), code]
+            else:
+                shown[bank] = None
+            taking[bank] = bank == start
+            if (cycle, bank) in fault_at:
+                waiting[bank] = cycle
+        cycle += 1
+        busy = held or any(taking) or any(asking) or any(s is not None for s in shown) \
+            or any(at is not None for at in waiting)
+        if cycle > last and not busy:
+            return written
+
+
+def capacity_pulses(written, pulse_enable=lambda cycle: True):
+    """fault_pulse cycles of the records: a fault's, and a new capacity record's
+    when CTRL bit 4 is set in the cycle of its time."""
+    return sorted({record["time"] + 1 for record in written
+                   if record["kind"] == "fault" or pulse_enable(record["time"])})
+
 # sizing sweep
 
 def sizing_job(num_banks, cycles=SIZING_CYCLES, seeds=SIZING_SEEDS, depths=SIZING_DEPTHS):
diff --git a/tb/trough_cpc_tb.sv b/tb/trough_cpc_tb.sv
index dfd6ef5..6bce876 100644
--- a/tb/trough_cpc_tb.sv
+++ b/tb/trough_cpc_tb.sv
@@ -346,6 +346,9 @@ module trough_cpc_tb;
     end
     plan.delete();
     events_taken = 0;
+    held_low = 1;
+    held_high = 0;
+    pulses_held = 0;
     close_old_windows();
   endfunction
 
@@ -459,6 +462,12 @@ module trough_cpc_tb;
   int open_windows[$];
   bit pulse_seen[longint];
   int pulse_cycles;
+
+  // A pulse from held_low to held_high that no fault window explains is
+  // counted here and judged later, once the capacity records are in.
+  int held_low;
+  int held_high;
+  int pulses_held;
   bit capacity_allowed;
 
   typedef struct {
@@ -574,7 +583,9 @@ module trough_cpc_tb;
         if (expects[index].low <= cycle && cycle <= expects[index].high)
           explained = 1;
       end
-      if (!explained)
+      if (!explained && held_low <= cycle && cycle <= held_high)
+        pulses_held++;
+      else if (!explained)
         fail($sformatf("fault_pulse high in cycle %0d, but no fault is expected then", cycle));
     end
     foreach (open_windows[i]) begin
@@ -941,7 +952,7 @@ module trough_cpc_tb;
     wait_rx_taken(rx_pushed, $sformatf("write of %h to %02h", data, addr));
     repeat (13) @(posedge clk);
     if (addr == REG_CTRL)
-      ctrl_shadow = data & 7;
+      ctrl_shadow = data & ~CTRL_SNAPSHOT;
   endtask
 
   function automatic int post_read(bit [7:0] addr);
@@ -2299,16 +2310,31 @@ module trough_cpc_tb;
 
   function automatic int predict_drops(int cycles[$], int arrival, bit bypass, output int first_drop,
                                        output int last_drop, input int force_after = FORCE_AFTER);
-    int waiting;
+    int dropped[int];
     int drops;
+    drop_cycles(cycles, arrival, bypass, force_after, dropped);
+    drops = 0;
+    first_drop = -1;
+    last_drop = -1;
+    foreach (dropped[at]) begin
+      drops += dropped[at];
+      if (first_drop < 0)
+        first_drop = at;
+      last_drop = at;
+    end
+    return drops;
+  endfunction
+
+  // The same replay, giving the drops of each tap cycle
+  function automatic void drop_cycles(int cycles[$], int arrival, bit bypass, int force_after,
+                                      ref int dropped[int]);
+    int waiting;
     int next;
     int run;
     waiting = 0;
-    drops = 0;
     next = 0;
     run = 0;
-    first_drop = -1;
-    last_drop = -1;
+    dropped.delete();
     for (int edge_at = cycles[0] + arrival; next < cycles.size() || waiting > 0; edge_at++) begin
       int arriving[$];
       while (next < cycles.size() && cycles[next] + arrival == edge_at)
@@ -2327,17 +2353,14 @@ module trough_cpc_tb;
         end
       end
       foreach (arriving[i]) begin
-        if (waiting < QUEUE_DEPTH) begin
+        if (waiting < QUEUE_DEPTH)
           waiting++;
-        end else begin
-          drops++;
-          if (first_drop < 0)
-            first_drop = arriving[i];
-          last_drop = arriving[i];
-        end
+        else if (dropped.exists(arriving[i]))
+          dropped[arriving[i]]++;
+        else
+          dropped[arriving[i]] = 1;
       end
     end
-    return drops;
   endfunction
 
   function automatic int cap_first_time(int bank);
@@ -2366,6 +2389,687 @@ module trough_cpc_tb;
     check_value({where, ": conflict record time"}, r.stamp, tap + 7 + (tap & 1));
   endtask
 
+  // ---------------------------------------------------------------------
+  // fault collection and capacity pulses
+
+  // A capacity event, with the time that a record of its own would have and
+  // the number of events it stands for, or a fault record (code 0)
+  typedef struct {
+    int bank;
+    int at;
+    int count;
+    int code;
+  } collect_in_t;
+
+  // A record as written to the store, with the cycle it was taken in
+  typedef struct {
+    int bank;
+    int at;
+    int count;
+    int code;
+    int taken;
+  } collect_out_t;
+
+  function automatic int next_in_turn(bit asking[NUM_BANKS], int last);
+    for (int i = 1; i <= NUM_BANKS; i++)
+      if (asking[(last + i) % NUM_BANKS])
+        return (last + i) % NUM_BANKS;
+    return -1;
+  endfunction
+
+  // Fault collection cycle by cycle, from an idle start, as Trough-CPC
+  // interface gives it in section Records. cap_last and fault_last are the
+  // banks last taken of each kind since the main reset, -1 for none. Returns
+  // the largest number of banks that had a capacity record waiting at once.
+  function automatic int collect(collect_in_t inputs[$], int cap_last, int fault_last,
+                                 ref collect_out_t written[$]);
+    int counts[longint];
+    int codes[longint];
+    bit faults[longint];
+    int first;
+    int last;
+    int most;
+    bit shown[NUM_BANKS];
+    int shown_at[NUM_BANKS];
+    int shown_count[NUM_BANKS];
+    int shown_code[NUM_BANKS];
+    bit asking[NUM_BANKS];
+    bit taking[NUM_BANKS];
+    bit waiting[NUM_BANKS];
+    int waiting_at[NUM_BANKS];
+    bit held;
+
+    written.delete();
+    first = inputs[0].at;
+    last = first;
+    foreach (inputs[i]) begin
+      longint key;
+      key = longint'(inputs[i].at) * NUM_BANKS + inputs[i].bank;
+      if (inputs[i].at < first)
+        first = inputs[i].at;
+      if (inputs[i].at > last)
+        last = inputs[i].at;
+      if (inputs[i].code == 0) begin
+        faults[key] = 1;
+      end else if (!counts.exists(key)) begin
+        counts[key] = inputs[i].count;
+        codes[key] = inputs[i].code;
+      end else begin
+        counts[key] += inputs[i].count;
+        if (inputs[i].code != CAP_DROPPED)
+          codes[key] = inputs[i].code;
+      end
+    end
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      shown[b] = 0;
+      asking[b] = 0;
+      taking[b] = 0;
+      waiting[b] = 0;
+    end
+    held = 0;
+    most = 0;
+
+    for (int n = first - 1; n < first + 100000; n++) begin
+      bit any_taking;
+      bit any_waiting;
+      bit any_asking;
+      bit busy;
+      int grant;
+      int start;
+      int waiting_now;
+      any_taking = 0;
+      any_waiting = 0;
+      any_asking = 0;
+      waiting_now = 0;
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        any_taking |= taking[b];
+        any_waiting |= waiting[b];
+        any_asking |= asking[b];
+        waiting_now += shown[b];
+      end
+      if (waiting_now > most)
+        most = waiting_now;
+
+      // into the record register: a take, else a fault record
+      grant = -1;
+      if (any_taking) begin
+        for (int b = 0; b < NUM_BANKS; b++)
+          if (taking[b])
+            written.push_back('{b, shown_at[b], shown_count[b], shown_code[b], n});
+      end else if (any_waiting && !(held && n % 8 == 3)) begin
+        grant = next_in_turn(waiting, fault_last);
+        fault_last = grant;
+        written.push_back('{grant, waiting_at[grant], 1, 0, n});
+      end
+
+      // a take starts
+      start = -1;
+      if (any_asking && !any_waiting && !any_taking && !(held && n % 8 == 3)) begin
+        start = next_in_turn(asking, cap_last);
+        cap_last = start;
+      end
+
+      // the next cycle
+      held = any_taking || grant >= 0 || (held && n % 8 == 3);
+      if (grant >= 0)
+        waiting[grant] = 0;
+      busy = held;
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        longint key;
+        int count;
+        key = longint'(n + 1) * NUM_BANKS + b;
+        count = counts.exists(key) ? counts[key] : 0;
+        asking[b] = shown[b] && !taking[b];
+        if (shown[b] && !taking[b]) begin
+          shown_count[b] = shown_count[b] + count > 255 ? 255 : shown_count[b] + count;
+        end else if (count > 0) begin
+          shown[b] = 1;
+          shown_at[b] = n + 1;
+          shown_count[b] = count > 255 ? 255 : count;
+          shown_code[b] = codes[key];
+        end else begin
+          shown[b] = 0;
+        end
+        taking[b] = (b == start);
+        key = longint'(n) * NUM_BANKS + b;
+        if (faults.exists(key)) begin
+          waiting[b] = 1;
+          waiting_at[b] = n;
+        end
+        busy |= shown[b] || taking[b] || waiting[b] || asking[b];
+      end
+      if (n > last && !busy)
+        break;
+    end
+    return most;
+  endfunction
+
+  // bank of the last record reported since the main reset
+  function automatic int last_bank(seen_record_t seen[$]);
+    for (int i = seen.size() - 1; i >= 0; i--)
+      if (seen[i].epoch == epoch)
+        return seen[i].r.bank;
+    return -1;
+  endfunction
+
+  function automatic string collected_text(collect_out_t c);
+    return $sformatf("bank %0d time %0d count %0d code %0d", c.bank, c.at, c.count, c.code);
+  endfunction
+
+  // The capacity records from index from on are exactly those of the model.
+  function automatic bit same_capacity_records(int from, collect_out_t written[$]);
+    int index;
+    index = from;
+    foreach (written[i])
+      if (written[i].code != 0) begin
+        record_t r;
+        if (index >= capacity_seen.size())
+          return 0;
+        r = capacity_seen[index].r;
+        if (r.bank != written[i].bank || r.stamp != written[i].at || r.count != written[i].count ||
+            r.code != written[i].code)
+          return 0;
+        index++;
+      end
+    return index == capacity_seen.size();
+  endfunction
+
+  function automatic void show_capacity_difference(string where, int from, collect_out_t written[$]);
+    int index;
+    index = from;
+    foreach (written[i])
+      if (written[i].code != 0) begin
+        record_t r;
+        if (index >= capacity_seen.size()) begin
+          fail($sformatf("%s: capacity record missing, expected %s", where, collected_text(written[i])));
+        end else begin
+          r = capacity_seen[index].r;
+          if (r.bank != written[i].bank || r.stamp != written[i].at || r.count != written[i].count ||
+              r.code != written[i].code)
+            fail($sformatf("%s: capacity record %0d is bank %0d time %0d count %0d code %0d, expected %s",
+                           where, index - from, r.bank, r.stamp, r.count, r.code, collected_text(written[i])));
+        end
+        index++;
+      end
+    for (int i = index; i < capacity_seen.size(); i++)
+      fail($sformatf("%s: capacity record beyond the model's: %s", where, record_text(capacity_seen[i].r)));
+  endfunction
+
+  function automatic void check_capacity_records(string where, int from, collect_out_t written[$]);
+    if (!same_capacity_records(from, written))
+      show_capacity_difference(where, from, written);
+  endfunction
+
+  // Records reported after arrival index first, fault and capacity ones in
+  // one sequence, against the model's order of writing
+  function automatic void check_record_order(string where, int first, collect_out_t written[$]);
+    int banks[$];
+    int kinds[$];
+    for (int index = first + 1; index <= records_received; index++) begin
+      foreach (fault_seen[i])
+        if (fault_seen[i].arrival_index == index) begin
+          banks.push_back(fault_seen[i].r.bank);
+          kinds.push_back(0);
+        end
+      foreach (capacity_seen[i])
+        if (capacity_seen[i].arrival_index == index) begin
+          banks.push_back(capacity_seen[i].r.bank);
+          kinds.push_back(1);
+        end
+    end
+    if (banks.size() != written.size()) begin
+      fail($sformatf("%s: %0d records reported, %0d expected", where, banks.size(), written.size()));
+      return;
+    end
+    foreach (written[i])
+      if (banks[i] != written[i].bank || kinds[i] != (written[i].code != 0)) begin
+        fail($sformatf("%s: record %0d written is a %s record of bank %0d, expected a %s record of bank %0d",
+                       where, i, kinds[i] ? "capacity" : "fault", banks[i],
+                       written[i].code != 0 ? "capacity" : "fault", written[i].bank));
+        return;
+      end
+  endfunction
+
+  // Capacity records that start in the cycle after a take of their bank
+  function automatic int starts_after_take(collect_out_t written[$]);
+    int found;
+    found = 0;
+    foreach (written[i])
+      for (int k = 0; k < i; k++)
+        if (written[i].code != 0 && written[k].code != 0 && written[k].bank == written[i].bank &&
+            written[i].at == written[k].taken + 1)
+          found++;
+    return found;
+  endfunction
+
+  function automatic void hold_pulses(int low, int high);
+    held_low = low;
+    held_high = high;
+    pulses_held = 0;
+  endfunction
+
+  // fault_pulse from low to high is high exactly in the cycles of want.
+  function automatic void check_pulses(string where, bit want[int], int low, int high);
+    for (int at = low; at <= high; at++) begin
+      bit seen;
+      seen = pulse_seen.exists(pulse_key(epoch, at));
+      if (seen && !want.exists(at))
+        fail($sformatf("%s: fault_pulse high in cycle %0d, with no fault or new capacity record in the cycle before",
+                       where, at));
+      else if (!seen && want.exists(at))
+        fail($sformatf("%s: fault_pulse low in cycle %0d, expected high", where, at));
+    end
+    held_low = 1;
+    held_high = 0;
+  endfunction
+
+  // Pulses of the fault records and of the new capacity records of a model
+  // run, with CTRL bit 4 set in cycles pulses_from to pulses_to
+  function automatic void pulses_of(collect_out_t written[$], int pulses_from, int pulses_to, ref bit want[int]);
+    foreach (written[i])
+      if (written[i].code == 0 || (pulses_from <= written[i].at && written[i].at <= pulses_to))
+        want[written[i].at + 1] = 1;
+  endfunction
+
+  // Drops of one bank as model inputs, under reading 0 (a flit reaches the
+  // queue at edge c + 4, or issues from an empty queue) or 1 (edge c + 3)
+  function automatic void drop_inputs(int bank, int cycles[$], int reading, ref collect_in_t inputs[$]);
+    int dropped[int];
+    drop_cycles(cycles, reading == 0 ? 4 : 3, reading == 0, FORCE_AFTER, dropped);
+    foreach (dropped[at])
+      inputs.push_back('{bank, at + 4, dropped[at], CAP_DROPPED});
+  endfunction
+
+  // The drop records of one bank from index from on are those of the model
+  // under one of the two readings. Returns the reading, or -1.
+  function automatic int check_drop_records(string where, int from, int bank, int cycles[$],
+                                            ref collect_out_t written[$]);
+    collect_in_t inputs[$];
+    for (int reading = 0; reading < 2; reading++) begin
+      inputs.delete();
+      drop_inputs(bank, cycles, reading, inputs);
+      void'(collect(inputs, -1, -1, written));
+      if (same_capacity_records(from, written))
+        return reading;
+    end
+    inputs.delete();
+    drop_inputs(bank, cycles, 0, inputs);
+    void'(collect(inputs, -1, -1, written));
+    show_capacity_difference(where, from, written);
+    return -1;
+  endfunction
+
+  // Flits into one idle bank under a bank mark: four a cycle for 12 cycles,
+  // which fill the queue, then two a cycle (SNP and RSP) for tail cycles.
+  // From the 12th cycle on every cycle drops under both readings.
+  localparam int FILL_CYCLES = 12;
+
+  function automatic void drop_burst(int bank, int start, int tail, ref int cycles[$]);
+    txn_t requester_line;
+    requester_line = make_txn(fresh_line(bank), bank % 8);
+    cycles.delete();
+    for (int k = 0; k < FILL_CYCLES + tail; k++)
+      for (int channel = 0; channel < 4; channel++)
+        if (k < FILL_CYCLES || channel == CH_SNP || channel == CH_RSP) begin
+          send_at(start + k, marked_filler(channel, bank, requester_line));
+          cycles.push_back(start + k);
+        end
+  endfunction
+
+  // Drop cycles of a burst, which must not depend on the reading
+  function automatic void burst_drop_cycles(string where, int cycles[$], ref int dropped[int]);
+    int other[int];
+    drop_cycles(cycles, 4, 1, FORCE_AFTER, dropped);
+    drop_cycles(cycles, 3, 0, FORCE_AFTER, other);
+    if (dropped.size() != other.size())
+      fail($sformatf("bench: %s: the two readings drop in %0d and %0d cycles", where, dropped.size(), other.size()));
+    foreach (dropped[at])
+      if (!other.exists(at))
+        fail($sformatf("bench: %s: tap cycle %0d drops under one reading only", where, at));
+  endfunction
+
+  // Writes CTRL, from cycle earliest on, so that the write lands in the
+  // cycle of a record of times when it takes effect at the fourth rising
+  // clk edge after the link_clk edge that takes its last word (on_fourth),
+  // or at the fifth. Returns the cycle of the fourth edge. The packet goes
+  // in just after a falling link_clk edge, so the island offers its words
+  // at the next two falling edges. The link must be idle.
+  task automatic write_ctrl_at(bit [31:0] value, int earliest, bit times[int], bit on_fourth, string what,
+                               output int fourth);
+    forever begin
+      @(negedge link_clk);
+      fourth = floor_of(($realtime + 5.0 * LINK_HALF_NS - edge_e_ns) / period_ns) + 4;
+      if (fourth >= earliest && times.exists(on_fourth ? fourth : fourth + 1))
+        break;
+      if (!main_up || fourth > earliest + 80) begin
+        fail($sformatf("bench: %s: no falling link_clk edge to aim the write from", what));
+        break;
+      end
+    end
+    #0.1;
+    push_packet({PKT_WRITE, 20'h0, REG_CTRL}, value);
+    wait_rx_taken(rx_pushed, what);
+    ctrl_shadow = value & ~CTRL_SNAPSHOT;
+    repeat (8) @(posedge clk);
+  endtask
+
+  // EC-2 with drops: four tap cycles in a row drop at the full queue of an
+  // idle bank. The record of the first cycle's drops is taken two cycles
+  // after its time, so the next two cycles' drops join it, and those of the
+  // fourth cycle, one cycle after the take, start a second record with a
+  // count of its own. With CTRL bit 4 set each record pulses once.
+  task automatic drops_at_take(string where, int bank, bit pulses, inout int last_drop);
+    int cycles[$];
+    int dropped[int];
+    int start;
+    int from;
+    int reading;
+    collect_out_t written[$];
+    bit want[int];
+
+    from = capacity_seen.size();
+    start = cycle + 8;
+    drop_burst(bank, start, 3, cycles);
+    burst_drop_cycles(where, cycles, dropped);
+    if (dropped.size() != 4)
+      fail($sformatf("bench: %s: drops in %0d tap cycles, four intended", where, dropped.size()));
+    hold_pulses(start, start + FILL_CYCLES + 20);
+    at = start + FILL_CYCLES + 3;
+    drain();
+    reading = check_drop_records(where, from, bank, cycles, written);
+    if (written.size() != 2 || starts_after_take(written) != 1)
+      fail($sformatf("bench: %s: the model gives %0d records, not two split at a take", where, written.size()));
+    if (pulses)
+      pulses_of(written, 0, 1 << 30, want);
+    check_pulses(where, want, start, start + FILL_CYCLES + 20);
+    foreach (dropped[tap])
+      if (tap > last_drop)
+        last_drop = tap;
+    if (written.size() == 2)
+      note($sformatf("%s: drop records of times %0d and %0d, counts %0d and %0d (reading %0d)", where,
+                     written[0].at, written[1].at, written[0].count, written[1].count, reading));
+  endtask
+
+  // CTRL bit 2 clear with bit 4 set: a conflict and drops are counted, and
+  // give neither a capacity record nor a pulse.
+  task automatic no_records_no_pulses(string where, int bank, inout int last_drop);
+    int cycles[$];
+    int drops[2];
+    int first_drop;
+    int burst_last;
+    int start;
+    int from;
+    txn_t holder;
+    bit want[int];
+
+    write_reg(REG_CTRL, 32'h13);
+    read_counters();
+    keep_counters();
+    from = capacity_seen.size();
+    start = cycle + 8;
+    holder = scenario_txn(0);
+    send_at(start - 4, req(OP_READ_SHARED, holder));
+    drop_burst(bank, start, 3, cycles);
+    send_at(start + FILL_CYCLES + 8, req(OP_READ_UNIQUE, make_txn(entry_mate(holder.line), 1)));
+    hold_pulses(start, start + FILL_CYCLES + 40);
+    at = start + FILL_CYCLES + 8;
+    drain();
+    check_pulses(where, want, start, start + FILL_CYCLES + 40);
+    check_value({where, ": capacity records"}, capacity_seen.size(), from);
+    read_counters();
+    drops[0] = predict_drops(cycles, 4, 1, first_drop, burst_last);
+    if (burst_last > last_drop)
+      last_drop = burst_last;
+    drops[1] = predict_drops(cycles, 3, 0, first_drop, burst_last);
+    if (burst_last > last_drop)
+      last_drop = burst_last;
+    check_value({where, ": CONFLICTS"}, counter_delta(C_CONFLICTS), 1);
+    if (counter_delta(C_EVENTS_DROPPED) != drops[0] && counter_delta(C_EVENTS_DROPPED) != drops[1])
+      fail($sformatf("%s: EVENTS_DROPPED expected %0d (or %0d), seen %0d", where, drops[0], drops[1],
+                     counter_delta(C_EVENTS_DROPPED)));
+    keep_counters();
+    write_reg(REG_CTRL, CTRL_RESET);
+  endtask
+
+  // EC-2 with conflicts. Three fault records of cycle f go to the store
+  // ahead of a conflict record of bank X of the same cycle, so its take
+  // starts in cycle f + 4 at the earliest, later when the record register
+  // holds a record in a read slot (phase sets f modulo 8). Conflicts of X
+  // every two cycles join the record up to its take cycle, and the next
+  // starts a new record. A conflict of a second bank in cycle f shares the
+  // pulse of cycle f + 1 with the faults.
+  task automatic conflicts_at_take(string where, int phase, ref collect_out_t all_written[$]);
+    txn_t holder;
+    txn_t other;
+    int banks[5];
+    int c;
+    int first_index;
+    int from;
+    collect_in_t inputs[$];
+    collect_out_t written[$];
+    bit want[int];
+
+    for (int i = 0; i < 5; i++) begin
+      scenario_bank = (scenario_bank + 1) % NUM_BANKS;
+      banks[i] = scenario_bank;
+    end
+    holder = make_txn(fresh_line(banks[0]), 0);
+    other = make_txn(fresh_line(banks[1]), 0);
+    at = cycle + 8;
+    step(req(OP_READ_SHARED, holder));
+    step(req(OP_READ_SHARED, other));
+
+    // c is even, and f = c + 7
+    c = at + 16;
+    c += (phase + 1 - c % 8 + 8) % 8;
+    first_index = records_received;
+    from = capacity_seen.size();
+    send_at(c - 1, req(OP_READ_UNIQUE, make_txn(entry_mate(other.line), 1)));
+    inputs.push_back('{banks[1], c + 7, 1, CAP_CONFLICT});
+    for (int k = 0; k < 5; k++) begin
+      send_at(c + 2 * k, req(OP_READ_UNIQUE, make_txn(entry_mate(holder.line), 1 + k % 3)));
+      inputs.push_back('{banks[0], c + 2 * k + 7, 1, CAP_CONFLICT});
+    end
+    for (int channel = CH_SNP; channel <= CH_DAT; channel++) begin
+      flit_t f;
+      f = make_flit(channel, 4'h0, 1, ST_I, make_txn(fresh_line(banks[channel + 1]), 2));
+      expect_at(c, bad_parity(f), CLASS_MALFORMED, 1, $sformatf("%s: fault in the cycle of two conflicts", where));
+      inputs.push_back('{banks[channel + 1], c + 7, 1, 0});
+    end
+    void'(collect(inputs, last_bank(capacity_seen), last_bank(fault_seen), written));
+    hold_pulses(c, c + 30);
+    at = c + 8;
+    drain();
+    check_capacity_records(where, from, written);
+    check_record_order(where, first_index, written);
+    pulses_of(written, 0, 1 << 30, want);
+    check_pulses(where, want, c, c + 30);
+    foreach (written[i]) begin
+      if (written[i].code != 0 && written[i].bank == banks[0])
+        note($sformatf("%s: record of time %0d (f + %0d), count %0d, taken in f + %0d", where, written[i].at,
+                       written[i].at - c - 7, written[i].count, written[i].taken - c - 7));
+      all_written.push_back(written[i]);
+    end
+  endtask
+
+  // Held-request overflows with CTRL bit 4 set: each overflow starts a
+  // record of its own and pulses in the cycle after its check.
+  task automatic overflow_pulses(string where, output int overflowed);
+    localparam int LINES = 8;
+    txn_t owners[LINES];
+    txn_t waiting[LINES];
+    int taps[LINES];
+    int bank;
+    int from;
+    int first;
+    int depth;
+    collect_in_t inputs[$];
+    collect_out_t written[$];
+    bit want[int];
+
+    scenario_bank = (scenario_bank + 1) % NUM_BANKS;
+    bank = scenario_bank;
+    from = capacity_seen.size();
+    at = cycle + 8;
+    first = at;
+    for (int i = 0; i < LINES; i++) begin
+      owners[i] = make_txn(fresh_line(bank), 0);
+      waiting[i] = make_txn(owners[i].line, 1 + i % 3);
+      step(req(OP_READ_SHARED, owners[i]));
+      step(req(OP_READ_SHARED, waiting[i]));
+      taps[i] = at;
+    end
+    hold_pulses(first, at + 20);
+    drain();
+
+    depth = LINES;
+    overflowed = 0;
+    for (int i = from; i < capacity_seen.size(); i++)
+      for (int k = 0; k < LINES; k++)
+        if (line_entry(waiting[k].line) == capacity_seen[i].r.entry && k < depth)
+          depth = k;
+    if (depth == 0 || depth == LINES) begin
+      fail($sformatf("%s: no held-request overflow among %0d held requests in one bank", where, LINES));
+    end else begin
+      overflowed = LINES - depth;
+      for (int k = depth; k < LINES; k++)
+        inputs.push_back('{bank, taps[k] + 7 + (taps[k] & 1), 1, CAP_HELD_OVERFLOW});
+      void'(collect(inputs, last_bank(capacity_seen), -1, written));
+      check_capacity_records(where, from, written);
+      pulses_of(written, 0, 1 << 30, want);
+    end
+    check_pulses(where, want, first, taps[LINES - 1] + 20);
+
+    // every request is served
+    at = cycle + 8;
+    for (int i = 0; i < LINES; i++)
+      step(dat(OP_COMP_DATA, ST_SC, owners[i]));
+    for (int i = 0; i < LINES; i++)
+      step(dat(OP_COMP_DATA, ST_UC, waiting[i]));
+    drain();
+  endtask
+
+  // A capacity storm in every bank at once, with CTRL bit 4 set. Each bank
+  // holds one open line and takes a conflicting request every 16 cycles,
+  // and a fault a cycle keeps the store busy for a while, so that the
+  // records of all banks wait and merge together. The records, their order
+  // among the fault records and every pulse follow the model.
+  task automatic capacity_storm_every_bank();
+    localparam int ROUNDS = 10;
+    localparam int FAULTS_FROM = 40;
+    localparam int FAULT_CYCLES = 32;
+    txn_t holders[NUM_BANKS];
+    int storm_at;
+    int first_index;
+    int from;
+    int most;
+    int high;
+    collect_in_t inputs[$];
+    collect_out_t written[$];
+    bit want[int];
+
+    write_reg(REG_CTRL, CTRL_PULSES);
+    read_counters();
+    keep_counters();
+    storm_at = cycle + 8;
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      holders[b] = make_txn(fresh_line(b), 0);
+      send_at(storm_at + b, req(OP_READ_SHARED, holders[b]));
+    end
+    storm_at += NUM_BANKS + 16;
+    first_index = records_received;
+    from = capacity_seen.size();
+    for (int k = 0; k < ROUNDS * NUM_BANKS; k++) begin
+      int tap;
+      int bank;
+      tap = storm_at + k;
+      bank = k % NUM_BANKS;
+      send_at(tap, req(OP_READ_UNIQUE, make_txn(entry_mate(holders[bank].line), 1 + k % 3)));
+      inputs.push_back('{bank, tap + 7 + (tap & 1), 1, CAP_CONFLICT});
+      if (k >= FAULTS_FROM && k < FAULTS_FROM + FAULT_CYCLES) begin
+        bank = (k + NUM_BANKS / 2) % NUM_BANKS;
+        expect_at(tap, bad_parity(snp(OP_SNP_SHARED, 2, make_txn(fresh_line(bank), 1))), CLASS_MALFORMED, 1,
+                  "fault among the conflicts of every bank");
+        inputs.push_back('{bank, tap + 7 + (tap & 1), 1, 0});
+      end
+    end
+    most = collect(inputs, last_bank(capacity_seen), last_bank(fault_seen), written);
+    if (most != NUM_BANKS)
+      fail($sformatf("bench: capacity storm: at most %0d banks wait with a capacity record at once", most));
+    high = storm_at + ROUNDS * NUM_BANKS + 12;
+    hold_pulses(storm_at, high);
+    at = storm_at + ROUNDS * NUM_BANKS;
+    drain(6000);
+    check_capacity_records("capacity storm", from, written);
+    check_record_order("capacity storm", first_index, written);
+    pulses_of(written, 0, 1 << 30, want);
+    check_pulses("capacity storm", want, storm_at, high);
+    read_counters();
+    check_value("capacity storm: CONFLICTS", counter_delta(C_CONFLICTS), ROUNDS * NUM_BANKS);
+    check_value("capacity storm: FAULTS", counter_delta(C_FAULTS), FAULT_CYCLES);
+    check_value("capacity storm: RECORDS_LOST", counter_delta(C_RECORDS_LOST), 0);
+    check_value("capacity storm: REPORTS_LOST", counter_delta(C_REPORTS_LOST), 0);
+    note($sformatf("capacity storm: %0d conflicts in %0d capacity records, %0d of them started in the cycle after a take",
+                   ROUNDS * NUM_BANKS, capacity_seen.size() - from, starts_after_take(written)));
+    write_reg(REG_CTRL, CTRL_RESET);
+  endtask
+
+  // CTRL writes that take effect in the cycle of a capacity record. A drop
+  // storm in one bank under its mark gives a record every three cycles. Bit
+  // 4 is set by a write that meets a record's time if it lands at the fourth
+  // clk edge, and cleared by one that does so at the fifth, so that one of
+  // the two takes effect in the cycle of a record. SNAP_CYCLE gives the edge
+  // of each, and a record pulses exactly when bit 4 is set in its cycle.
+  task automatic pulse_enable_mid_storm(int bank);
+    localparam int TAIL = 200;
+    int cycles[$];
+    int dropped[int];
+    int start;
+    int from;
+    int reading;
+    int aimed[2];
+    int landed[2];
+    bit [31:0] value;
+    bit times[int];
+    collect_in_t inputs[$];
+    collect_out_t written[$];
+    bit want[int];
+
+    from = capacity_seen.size();
+    start = cycle + 8;
+    drop_burst(bank, start, TAIL, cycles);
+    burst_drop_cycles("CTRL bit 4 in a drop storm", cycles, dropped);
+    foreach (dropped[tap])
+      inputs.push_back('{bank, tap + 4, dropped[tap], CAP_DROPPED});
+    void'(collect(inputs, -1, -1, written));
+    hold_pulses(start, start + FILL_CYCLES + TAIL + 12);
+
+    foreach (written[i])
+      times[written[i].at] = 1;
+    write_ctrl_at(CTRL_PULSES | CTRL_SNAPSHOT, start + 40, times, 1, "CTRL bit 4 set in a drop storm", aimed[0]);
+    read_reg(REG_SNAP_CYCLE, value);
+    landed[0] = value + 1;
+    write_ctrl_at(CTRL_RESET | CTRL_SNAPSHOT, cycle + 24, times, 0, "CTRL bit 4 cleared in a drop storm", aimed[1]);
+    if (aimed[1] > start + FILL_CYCLES + TAIL - 12)
+      fail("bench: CTRL bit 4 in a drop storm: the storm ends before the second write");
+    read_reg(REG_SNAP_CYCLE, value);
+    landed[1] = value + 1;
+    at = start + FILL_CYCLES + TAIL;
+    drain();
+
+    reading = check_drop_records("CTRL bit 4 in a drop storm", from, bank, cycles, written);
+    pulses_of(written, landed[0], landed[1] - 1, want);
+    check_pulses("CTRL bit 4 in a drop storm", want, start, start + FILL_CYCLES + TAIL + 12);
+    for (int i = 0; i < 2; i++) begin
+      string change;
+      string place;
+      check_range("CTRL bit 4 in a drop storm: edge of the write", landed[i], aimed[i], aimed[i] + 1);
+      change = i == 0 ? "set" : "cleared";
+      place = times.exists(landed[i]) ? "the time of a capacity record" : "no capacity record's time";
+      note($sformatf("CTRL bit 4 %s from cycle %0d, %s", change, landed[i], place));
+    end
+  endtask
+
   task automatic test_capacity();
     localparam int T = 2;
     txn_t a;
@@ -2390,6 +3094,10 @@ module trough_cpc_tb;
     int cap_first;
     int cap_sum;
     int mark_set;
+    int overflowed;
+    collect_out_t written[$];
+    collect_out_t all_written[$];
+    bit want[int];
 
     // The burst comes first, under the bank marks of the reset, as drops
     // are handled whatever the marks. One wait then ends both marks.
@@ -2465,6 +3173,16 @@ module trough_cpc_tb;
     check_value("capacity: time of the first drop record (tap cycle + 4)", cap_first, first_drop + 4);
     keep_counters();
 
+    // EC-2 with CTRL bit 4 clear, as in revision 1: the burst's drops join
+    // a record up to its take cycle, and the next starts a new record.
+    void'(check_drop_records("capacity: burst records", 0, burst_bank, burst_cycles, written));
+    drops_at_take("capacity: drops at a take, bit 4 clear", (burst_bank + 1) % NUM_BANKS, 0, last_drop);
+    write_reg(REG_CTRL, CTRL_PULSES);
+    drops_at_take("capacity: drops at a take, bit 4 set", (burst_bank + 2) % NUM_BANKS, 1, last_drop);
+    no_records_no_pulses("capacity: bit 4 with capacity records off", (burst_bank + 3) % NUM_BANKS, last_drop);
+    read_counters();
+    keep_counters();
+
     // the bank mark has ended: the bank faults again, and no entry left
     // open by the drops times out
     wait_until(bank_mark_end(last_drop + 4, T));
@@ -2550,6 +3268,43 @@ module trough_cpc_tb;
     read_counters();
     check_value("capacity: CONFLICTS with records or checking off", counter_delta(C_CONFLICTS), 2);
     check_value("capacity: FAULTS at the end", counter_delta(C_FAULTS), 0);
+    keep_counters();
+
+    // CTRL bit 4 with no marks: a conflict pulses in the cycle after its
+    // check. The lines opened from here on stay open, so TIMEOUT is raised
+    // for the rest of the run.
+    write_reg(REG_TIMEOUT, 300);
+    write_reg(REG_CTRL, CTRL_PULSES);
+    a = scenario_txn(0);
+    b = make_txn(entry_mate(a.line), 1);
+    cap_sum = capacity_seen.size();
+    at = cycle + 8;
+    step(req(OP_READ_SHARED, a));
+    step(req(OP_READ_UNIQUE, b));
+    conflict_at = at;
+    hold_pulses(conflict_at, conflict_at + 20);
+    drain();
+    check_conflict_record("capacity with bit 4", cap_sum, b, OP_READ_UNIQUE, conflict_at);
+    want[conflict_at + 8 + (conflict_at & 1)] = 1;
+    check_pulses("capacity: conflict with bit 4", want, conflict_at, conflict_at + 20);
+
+    // EC-2 with conflicts held behind faults, at each phase of the read slot
+    for (int phase = 1; phase < 8; phase += 2)
+      conflicts_at_take($sformatf("capacity: conflicts at a take, f mod 8 = %0d", phase), phase, all_written);
+    cap_sum = 0;
+    foreach (all_written[i])
+      if (all_written[i].count > 1)
+        cap_sum++;
+    if (starts_after_take(all_written) == 0 || cap_sum == 0)
+      fail($sformatf("bench: conflicts at a take: %0d merged records, %0d started in the cycle after a take",
+                     cap_sum, starts_after_take(all_written)));
+
+    overflow_pulses("capacity: held-request overflows with bit 4", overflowed);
+    write_reg(REG_CTRL, CTRL_RESET);
+    read_counters();
+    check_value("capacity: CONFLICTS with bit 4", counter_delta(C_CONFLICTS), 1 + 4 * 6 + overflowed);
+    check_value("capacity: FAULTS with bit 4", counter_delta(C_FAULTS), 4 * 3);
+    check_value("capacity: RECORDS_LOST", counter_delta(C_RECORDS_LOST), 0);
   endtask
 
   // ---------------------------------------------------------------------
@@ -2698,6 +3453,8 @@ module trough_cpc_tb;
     read_reg(REG_STATUS, status);
     check_value("storm: STATUS after a main reset (banks marked, no record lost)", status, 1);
     drop_storm();
+    capacity_storm_every_bank();
+    pulse_enable_mid_storm(5);
   endtask
 
   // time of the first capacity record of a bank from a given record on
@@ -2844,7 +3601,7 @@ module trough_cpc_tb;
     keep_counters();
     capacity_before = capacity_seen.size();
     for (int bank = 0; bank < NUM_BANKS; bank++)
-      requester_line[bank] = make_txn(line_in_bank(bank), bank % 8);
+      requester_line[bank] = make_txn(fresh_line(bank), bank % 8);
     base = cycle + 8;
     expected_drops = '{0, 0};
     for (int bank = 0; bank < NUM_BANKS; bank++) begin
@@ -3075,8 +3832,10 @@ module trough_cpc_tb;
       string what;
       bad = packets[i];
       what = $sformatf("after malformed packet %h %h", bad.word0, bad.word1);
-      if (bad.word0[31:28] == PKT_WRITE && bad.word0[7:0] == REG_CTRL)
+      if (bad.word0[31:28] == PKT_WRITE && bad.word0[7:0] == REG_CTRL) begin
         bad.word1[2:0] = ~ctrl_value[2:0];
+        bad.word1[4] = ~ctrl_value[4];
+      end
       else if (bad.word0[31:28] == PKT_WRITE)
         bad.word1[13:0] = timeout_value[13:0] ^ 14'h1555;
       push_packet(bad.word0, bad.word1);
@@ -3097,7 +3856,7 @@ module trough_cpc_tb;
             whats.push_back({"SNAP_CYCLE ", what});
           end
           2: begin
-            ctrl_value = (ctrl_value + 3) & 7;
+            ctrl_value = ((ctrl_value + 3) & 7) | (~ctrl_value & 32'h10);
             push_packet({PKT_WRITE, 20'h0, REG_CTRL}, ctrl_value);
           end
           default: begin
@@ -3168,7 +3927,12 @@ module trough_cpc_tb;
     expect_reg(REG_CTRL, 32'h7, "CTRL after a write with snapshot");
     write_reg(REG_CTRL, 32'h0);
     expect_reg(REG_CTRL, 32'h0, "CTRL after writing 0");
+    write_reg(REG_CTRL, CTRL_PULSES | CTRL_SNAPSHOT);
+    expect_reg(REG_CTRL, CTRL_PULSES, "CTRL after a write of bit 4 with snapshot");
+    write_reg(REG_CTRL, 32'h10);
+    expect_reg(REG_CTRL, 32'h10, "CTRL with bit 4 alone");
     write_reg(REG_CTRL, CTRL_RESET);
+    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after bit 4 is cleared");
     write_reg(REG_TIMEOUT, 1);
 
     // discarded packets: undefined types, and writes to any address but
@@ -3296,6 +4060,8 @@ module trough_cpc_tb;
     real assert_at;
     int ticket;
     bit [31:0] value;
+    int start;
+    int cycles[$];
 
     wait_until(FIRST_TAKEN + 4);
     write_reg(REG_TIMEOUT, 5);
@@ -3400,6 +4166,27 @@ module trough_cpc_tb;
     read_counters();
     check_value("reset_main again: EVENTS_DONE", counter_value[C_EVENTS_DONE], events_taken);
     check_value("reset_main again: FAULTS", counter_value[C_FAULTS], 4);
+
+    // A main reset in mid-storm clears CTRL bit 4, and the capacity records
+    // after it raise no pulse.
+    capacity_allowed = 1;
+    write_reg(REG_CTRL, CTRL_PULSES);
+    expect_reg(REG_CTRL, CTRL_PULSES, "reset_main: CTRL with bit 4 set");
+    start = cycle + 8;
+    drop_burst(2, start, 100, cycles);
+    hold_pulses(start, start + FILL_CYCLES + 112);
+    wait_until(start + FILL_CYCLES + 40);
+    if (pulses_held == 0)
+      fail("reset_main: no capacity pulse in a drop storm with CTRL bit 4 set");
+    main_reset();
+    expect_reg(REG_CTRL, CTRL_RESET, "reset_main: CTRL after a main reset in mid-storm");
+    first_record = capacity_seen.size();
+    start = cycle + 8;
+    drop_burst(9, start, 3, cycles);
+    at = start + FILL_CYCLES + 3;
+    drain();
+    if (capacity_seen.size() == first_record)
+      fail("reset_main: no capacity record after the reset");
   endtask
 
   // ---------------------------------------------------------------------
@@ -3413,6 +4200,7 @@ module trough_cpc_tb;
     int done_before;
     int ticket;
     int conflict_at;
+    bit want[int];
 
     wait_until(FIRST_TAKEN + 4);
     capacity_allowed = 1;
@@ -3491,6 +4279,22 @@ module trough_cpc_tb;
                 records_received + counter_value[C_REPORTS_LOST], counter_value[C_RECORDS_WRITTEN]);
     if (counter_value[C_REPORTS_LOST] == lost_before)
       fail("reset_link: REPORTS_LOST did not count the records cut by the link reset");
+
+    // CTRL bit 4 outlives a link reset alone and still acts.
+    write_reg(REG_CTRL, CTRL_PULSES);
+    link_reset();
+    expect_reg(REG_CTRL, CTRL_PULSES, "reset_link: CTRL after a link reset alone");
+    open_line = scenario_txn(0);
+    mate = make_txn(entry_mate(open_line.line), 2);
+    at = cycle + 8;
+    step(req(OP_READ_SHARED, open_line));
+    step(req(OP_READ_UNIQUE, mate));
+    conflict_at = at;
+    hold_pulses(conflict_at, conflict_at + 20);
+    drain();
+    want[conflict_at + 8 + (conflict_at & 1)] = 1;
+    check_pulses("reset_link: conflict with CTRL bit 4 kept", want, conflict_at, conflict_at + 20);
+    check_conflict_record("reset_link with bit 4", 1, mate, OP_READ_UNIQUE, conflict_at);
   endtask
 
   // ---------------------------------------------------------------------
@@ -4153,6 +4957,9 @@ module trough_cpc_tb;
     reset_noise = 0;
     events_taken = 0;
     pulse_cycles = 0;
+    held_low = 1;
+    held_high = 0;
+    pulses_held = 0;
     capacity_allowed = 0;
     records_received = 0;
     rx_pushed = 0;
diff --git a/tb/trough_cpc_tb_pkg.sv b/tb/trough_cpc_tb_pkg.sv
index cfc349d..415a554 100644
--- a/tb/trough_cpc_tb_pkg.sv
+++ b/tb/trough_cpc_tb_pkg.sv
@@ -59,12 +59,14 @@ package trough_cpc_tb_pkg;
   localparam bit [7:0] REG_RX_ERRORS = 8'h1A;
   localparam int NUM_COUNTERS = 11;
 
-  localparam bit [31:0] ID_VALUE = 32'h4350_4301;
+  localparam bit [31:0] ID_VALUE = 32'h4350_4302;
   localparam bit [31:0] CTRL_RESET = 32'h7;
+  localparam bit [31:0] CTRL_SNAPSHOT = 32'h8;
+  localparam bit [31:0] CTRL_PULSES = 32'h17;
   localparam bit [31:0] TIMEOUT_RESET = 32'd320;
 
   // writable fields
-  localparam int CTRL_WIDTH = 4;
+  localparam int CTRL_WIDTH = 5;
   localparam int TIMEOUT_WIDTH = 14;
 
   // link packet types
