Trough-CPC design review
========================

The implementation plan was reviewed before any design work by reviewers who
had only the block implementation specification and the plan. They worked
concrete cases through it and recomputed its budgets, and every finding below
comes with the case that fails. A second review then worked five further cases
through the design, and the protocol models found four more in the rules as
first written. The tables give each finding as we understand it, the fix
as built (Trough-CPC design specification and Trough-CPC interface), and the
test or run that covers it. Bench runs are ``test=NAME`` of the top-level
testbench, and the Murphi models run with ``make model``. The result column is
filled in as the runs are made.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
     - result
   * - DR-1
     - The first queue depth assumed independent events. Every event of a
       transaction goes to one bank, so a burst of requests on a bank comes
       back as snoops, responses and data headers 6, 26 and 40 cycles later.
       At 16 banks and depth 12 that loses about 1,400 events in 4 million on
       legal traffic, and ``lost_events`` = 0 fails.
     - high
     - ``NUM_BANKS`` and ``QUEUE_DEPTH`` are set together from million-cycle
       runs of a model of whole transactions, which is also the testbench's
       traffic generator. The runs chose 16 banks with depth 40, which lost
       nothing over eight seeds of a million cycles (largest occupancy 37).
       A queue entry is the 64-bit event, in a clock-gated flop array written
       through a rotator.
     - run record Queue sizing with whole transactions (model/cpc_model.py),
       ``test=workload``, ``test=capacity``, cell count at trial synthesis
       (runs/)
     - pass: no loss over 8 million-cycle seeds at 16 x 40; ``test=workload`` 0 lost, ``test=capacity`` passes (bench check at cb6f7f3)
   * - DR-2
     - Forwarding was keyed on the line, but the stale read belongs to the
       entry. Lines A and B share entry 0x25 of bank 3. A allocates at edge 7
       and writes at edge 8, while B reads the entry at edge 7 and finds it
       free. The tags differ, so nothing is forwarded, and B allocates and
       overwrites A at edge 10.
     - high
     - The check stage takes the previous operation's write register when the
       entry indices are equal, and the tag compare is made on the forwarded
       words.
     - model/pipeline.m (two lines on one entry), ``test=forward``
     - pass: model/pipeline.m and ``test=forward``
   * - DR-3
     - Lost history gave false faults. A request on an entry held by another
       line was dropped as a conflict, and its data header later found a free
       entry and was reported as unexpected. About 1% of requests conflict at
       full load. A dropped event, a main reset alone and a second request on
       one line did the same.
     - high
     - Each entry follows one transaction, with a pending bit per cluster and
       the held-request table. Conflicts and held-request overflows set a
       lost-track mark on the entry for one timeout interval. Drops and the
       end of a main reset mark the bank for T + 258 units, so that the
       sweeper frees what they left open (MC-1). Events under a mark are
       counted in ``EVENTS_MARKED`` and never raise ``fault_pulse``. The
       message model decides the same-line races, and the interface states
       each outcome.
     - model/message.m, ``test=capacity``, ``test=held``,
       ``test=reset_main``, ``test=workload`` (no fault on legal traffic)
     - pass: ``test=capacity``
   * - DR-4
     - Each asynchronous FIFO was reset from one side only. After a main
       reset alone, the report FIFO's write pointer went from 21 to 0 while
       its read pointer stayed at 18, and the link side sent 14 stale words
       out of frame. A link reset alone fed 25 stale words into the
       configuration registers.
     - high
     - Each FIFO side has its own reset synchronizer on both resets, so it is
       in reset while either reset is low and leaves it only after both are
       high. ``link_rx_ready`` and ``link_tx_valid`` stay low for new packets
       until both domains are out of reset. The framers are reset by the link
       reset only (see SR-3).
     - ``test=reset_main``, ``test=reset_link``, ``test=reset_both``,
       ``test=link``
     - pass: ``test=reset_main``, ``test=reset_link``, ``test=reset_both``
   * - DR-5
     - The sweeper bypassed forwarding. A sweep timed out entry 0x40 at edge 7
       and wrote at edge 8, but a late response had read the entry at edge 7,
       saw the transaction open and overwrote the timeout, so one stall gave
       two faults. A sweep just after a completion could also time out a
       finished transaction.
     - medium
     - Sweeps take a read slot and go through the same check and forwarding
       stage as events, and their write-back is an in-flight update like any
       other.
     - model/pipeline.m, ``test=sweep``, ``test=forward``
     - pass: model/pipeline.m and ``test=sweep``
   * - DR-6
     - Nothing bounded how often the sweeper visited an entry. A bank with 0.5
       events a cycle has no idle read slot, so a stall with a 100,000-cycle
       timeout was reported 3.6 times late or never, and a 12-bit stamp could
       alias.
     - medium
     - A sweep is forced after 31 slots without one, so a pass takes at most
       16,384 cycles. The 15-bit stamp in units of 64 cycles reads true ages
       up to 32,767 units, and the largest age a sweep reads is T + 256 =
       16,639. The interface states the timeout bound.
     - ``test=sweep``
     - pass: ``test=sweep``
   * - DR-7
     - Records came faster than the store could take them. A hot line
       dropping 3.5 events a cycle raised 3,500 records in 1,000 cycles. With
       writes always first, no report was read, and a real fault in another
       bank was lost or overwritten.
     - medium
     - Fault and timeout records go ahead of capacity records. Each bank
       merges its drops and conflicts into one counted record per episode,
       lost records are counted by class, and one store cycle in eight is
       kept for report reads.
     - ``test=storm``
     - pass: ``test=storm``
   * - DR-8
     - The throughput goal failed on a correct design. 40,000 events over a
       10,000-cycle run that takes 10,025 cycles leave 25 cycles for fill,
       pipeline and drain, and runs of legal transactions fell below 3.99.
     - medium
     - ``events_per_cycle`` counts completions over a steady window of 10,000
       cycles that starts 1,000 cycles after the first event, in a run of at
       least 12,000 cycles. ``lost_events`` covers the whole run.
     - ``test=workload``
     - pass: 4.000 events a cycle in ``test=workload``
   * - DR-9
     - The floorplan's width budget left 0.24 um. A 40 um strip, eight
       columns of 16.72 um and four 35 um channels filled the 314 um core,
       with no room for keep-outs on the nine macro edges that face cells, and
       the channels were 57% to 65% cells.
     - high
     - The width budget counts a 2 um keep-out on each of the nine edges. The
       strip is 26 um with its two macros stacked, and the channels are 39 um.
       The floorplan script reports each channel's density, and the outline
       comes from trial synthesis.
     - floorplan check (flow/check_floorplan.py), cell count at trial
       synthesis (runs/)
     - pass in layout run 7: 61.9% start, channels at 53 to 58%
   * - DR-10
     - The IR budget counted only the 3.5 mW per SRAM. Sign-off adds that to
       the Liberty power, about 3.1 mW at one access a cycle, so the grid sees
       about 7 mW a macro, 230 mW in all rather than 119 mW.
     - medium
     - The grid is sized for about 7 mW a macro. The locked figure stays
       3.5 mW added, since the placeholder Liberty can't stand in for the
       specification's figure.
     - IR drop of sign-off (``signoff run``, check ir)
     - pass in run R at commit db5b4df (runs/signoff_run_r.rst): worst static drop 10.1 mV (1.45%) on VDD and 7.85 mV (1.12%) on VSS at 282 mW, fed over the M7 supply pins, with 3.5 mW added to each of the 34 macros; the first whole run had read 9.9 mV and 7.7 mV
   * - DR-11
     - Cells added after synthesis had no budget, and the 110,000-cell test
       was applied to the final netlist. About 2,500 SRAM inputs need 50 ps of
       hold at FF, two to five buffers each, so 80,000 synthesized cells end
       at 95,000 to 110,000.
     - medium
     - The 110,000-cell test is made on the synthesized count at trial
       synthesis. Hold and clock buffers are their own lines, with their area
       at the macro pin edges.
     - cell count at trial synthesis (runs/)
     - closed by RV-1: 130,009 synthesized cells at the RTL freeze against 110,000, but run N fitted the whole sign-off run at that size (22.3 GB, 4 h 08 min), so the limit was retired and the planned size corrected to about 130,000
   * - DR-12
     - The 380 ps insertion limit left about 50 ps over an ideal tree. From
       the south-edge root to the far corners of the first outline is 353 um,
       and at SS a BUFx12 trunk, a branch buffer and a clock gate take about
       310 to 330 ps. An LVT tree on M5 and M6 can't be counted on to hold the
       limit.
     - medium
     - The tree is built of SLVT buffers, with its wires at default width
       and spacing on the clock routing layers. ``set_wire_rc -clock``
       estimates them on M6, clock gates sit near their leaves, and the
       macro clock pins hang on the register tree.
     - trial clock tree run (runs/)
     - pass in run REL: skew 54.8 of 60 ps at SS (42.1 at TT, 39.9 at FF) and insertion 324.1 ps at SS, over the registers and the 34 SRAM clock pins; the trial tree of run R (commit db5b4df) had 54.6 ps, and run 7 had failed skew at 71.3 ps

The review also recomputed the port and internal budgets and found them to
close. Trough-CPC design specification, section Port timing budgets, gives
them again. One no longer holds as the review stated it. The review counted 8
cycles of latency, or 9 with a register at each channel's mouth, but the wait
for the read slot now takes the ninth cycle, so the crossbar must close in one
cycle without a mouth register.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
     - result
   * - SR-1
     - A capacity conflict hid the faults and stalls of the line that holds
       the entry. Line X holds an entry and stalls. At one request a cycle
       over 16 x 256 entries, other lines' requests meet that entry about
       every 4,096 cycles. If each conflict marked the entry for every event,
       X's illegal response would be ignored and its stall hidden far beyond
       the stated bound, and one shared stamp would be restarted by every
       conflict.
     - high
     - A conflict mark covers only events of other lines (mark_full = 0). The
       holding line is still judged and timed with its own stamp in table A,
       and the mark has its own stamp in table B. A would-be fault of another
       line under a conflict mark restarts the mark without widening it.
       Since MC-4, only events of the holding line that match its open
       transaction or a held request are judged under a conflict mark.
     - ``test=capacity``, ``test=cases``, model/pipeline.m
     - pass: ``test=capacity``
   * - SR-2
     - Transactions that started under a mark gave false faults when it
       ended. After a main reset every bank is marked for one interval. If
       events under a mark left the table alone, the transactions open when
       the mark ends would meet a table without them. If they update it,
       responses left over from before the reset could be credited to a new
       transaction.
     - high
     - Tables keep allocating and updating under a mark, with judgement off.
       An event that would be a fault under a mark restarts the entry's mark
       for a full interval with mark_full = 1, so a leftover response
       restarts the mark rather than being credited.
     - ``test=reset_main``, ``test=cases``
     - pass: ``test=capacity``, ``test=reset_main``
   * - SR-3
     - A main reset alone in mid-packet put the link out of step. The island
       has taken two words of a report when ``rst_n`` alone falls. If the
       framers and the output word were reset with the main domain, the
       island would misframe every later report, and a restarted receive
       framer would read the next configuration word as a header.
     - high
     - The serializer and deserializer are in the link domain and are reset
       only by ``link_rst_n``. A report that has started is sent whole, and a
       configuration packet whose first word was taken is completed after
       the main reset and applied. Only the FIFOs between the domains are
       flushed.
     - ``test=reset_main``, ``test=reset_both``, ``test=link``
     - pass: ``test=reset_main``
   * - SR-4
     - One pending bit per cluster lost the request that must be checked
       next. Cluster 0's read is open on line L, and ReadUnique from cluster 1
       and ReadShared from cluster 2 are held. Table A has room for one
       transaction, so when the home node serves cluster 1 with a sharing
       snoop, the checker no longer knows that cluster 1 asked for a unique
       copy.
     - high
     - Each bank has a held-request table of 4 slots (entry, cluster, txn_id,
       opcode, arrival stamp). A held request is loaded into its entry at its
       first snoop or completion. A full table is a held-request overflow
       (capacity code 3), which marks the entry. A held request older than
       the timeout interval, counted from its own arrival, times out with
       code 2, and the served overflow is handled as in MC-3.
     - ``test=held``, model/message.m
     - pass: ``test=held``
   * - SR-5
     - The queue depth was accepted on a run too short to show its losses. A
       12,000-cycle run at 16 banks and depth 24 loses 0.6 events on average,
       so ``lost_events`` = 0 passes while the block loses about 57,000 events
       a second at 1.15 GHz.
     - medium
     - The bank count and depth are chosen by million-cycle runs of the
       reference model over several seeds, at 16 to 20 banks and depths up
       to 64, and the loss rate at the chosen pair is stated. The runs
       measured 6.3 events lost in a million at 16 banks and depth 24, about
       29,000 a second, and none at depth 40. The short bench run stays as a
       regression.
     - run record Queue sizing with whole transactions (model/cpc_model.py),
       ``test=workload``
     - pass: queue sizing run

Model findings
--------------

The Murphi models found four faults on legal traffic in the rules as first
written (Trough-CPC protocol models). Each is a design switch in its model,
whose variant fails, and a directed case written by the transaction model.
The case index calls them P-1 and M-1 to M-3. The models check the fix in the
form they gave it, and the column of the fix gives the rule as built where
the two differ.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
     - result
   * - MC-1
     - A dropped completion left its entry open. Line B opens entry 0, and its
       response and CompData are dropped at a full queue, which marks the
       bank. The bank mark ended one interval after the drop, and the sweeper
       reached B's entry later, up to one pass of 16,384 cycles, and raised
       timeout 1 for a finished transaction.
     - high
     - Bank marks from a drop and from the end of a main reset last T + 258
       units (one interval, one sweeper pass and two units of queue and
       pipeline wait), so the sweeper frees every entry that was open at the
       drop with no fault. The model marks each transaction open at the drop
       instead of holding the whole bank mark.
     - model/pipeline.m (``DROP_COVERS_OPEN``), case dropped_completion
     - pass: dropped_completion in ``test=cases`` (bench check of run R, commit db5b4df)
   * - MC-2
     - A WriteBack crossed a snoop. Cluster 1 holds the line UC, cluster 0's
       ReadShared opens it and cluster 1's WriteBack is held. Cluster 1 is
       snooped, answers I and passes its data. When the WriteBack is served,
       its CopyBackData can only carry I, which legality 2 rejected.
     - high
     - CopyBackData may carry any defined state, and legality 2 no longer
       applies to WriteBack. Once a WriteBack is promoted the entry no longer
       knows that its requester was snooped, so this is a known limit. The
       model keeps a snooped bit in the held slot and allows any state only
       then.
     - model/message.m (``COPY_BACK_AFTER_SNOOP``), case
       write_back_after_snoop
     - pass: write_back_after_snoop in ``test=cases`` (bench check of run R, commit db5b4df)
   * - MC-3
     - A served overflowed request was never cleared. Cluster 1's ReadShared
       is open and cluster 0's is held while the held-request table is full,
       so cluster 0 has a pending bit and no slot. The home node serves it
       after cluster 1 completes, its CompData is not judged, and the pending
       bit stays, so the sweeper raised timeout 2 once the line was quiet.
     - high
     - The events of a pending bit with no slot are not judged and restart
       the entry's mark, and its completion clears the pending bit, freeing
       the entry or leaving it awaiting. An awaiting entry with no slot that
       passes the timeout is freed silently. The model instead promotes the
       request on its first event as a transaction of unknown opcode.
     - model/message.m (``HELD_OVERFLOW_PROMOTES``), case
       held_overflow_served
     - pass: held_overflow_served in ``test=cases``
   * - MC-4
     - A request lost to a conflict was judged later. Line O holds the entry
       and cluster 0's ReadShared on line L conflicts. O completes, and
       cluster 1's ReadShared on L, which the home node holds behind cluster
       0's, finds the entry free and is allocated. Cluster 0's CompData was
       then a race 3, and with three clusters a snoop of the lost request on
       an awaiting entry was unexpected 1.
     - high
     - Under an entry mark, an event is judged only if the mark is a conflict
       mark and the event is of the holding line and matches its open
       transaction or a held request. A would-be fault under a mark restarts
       it, and widens it to the holding line only for an event of that line
       or an entry with no line. The model also closes the open transaction
       as lost when a held requester's event comes under a mark, which the
       design doesn't do.
     - model/message.m (``MARK_COVERS_MISMATCH``), case conflict_lost_request
     - pass: conflict_lost_request in ``test=cases`` (bench check of run R, commit db5b4df)

Closure review
--------------

After run N signed the block off, a review of what stayed open found the
cases below. The bench runs named here are those of the sign-off bench,
checked with ``signoff run --only design,bench,coverage`` on commit 7b38c20
(run CB, 12 of 12 runs in 19.3 s, coverage passed). The whole sign-off run
C of the same commit then passed with every fix below in place
(runs/signoff_run_c.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
     - result
   * - RV-1
     - The choice of 16 banks with 40 entries as the pair nearest the
       planned size rested on a sizing table of 16 to 20 banks only, and the
       planned 110,000 cells could not be met: the design synthesized to
       130,009.
     - medium
     - The sizing now covers 10 to 20 banks. The smallest depths without
       loss at 10, 12 and 14 banks are 115, 65 and 50 (116, 68 and 52 as
       multiples of four), and every buildable pair synthesizes to more
       cells than 16 x 40. The planned size is about 130,000 cells, which
       the specification derives from queue entries (105 cells each), bank
       logic, fault collection and a fixed part. The cells_fit row is
       retired, since run N fitted the whole sign-off run at 130,009 cells.
       The RTL does not itself check that the depth is a multiple of four.
     - runs M1 to M4 and Q (Queue sizing with whole transactions)
     - pass: no pair without loss under 130,009 cells
   * - RV-2
     - Bits 27 to 14 of the link's configuration words drove no logic, so a
       configuration word corrupted there on the safety link went
       unnoticed, and the flow listed 14 input ports as unconstrained.
     - high
     - Every bit without a field is reserved and zero. A packet with one
       set is malformed: discarded whole, counted in ``RX_ERRORS``, no
       register written, no snapshot, no answer. This is an RTL change
       after the freeze (commit 334a492), made for the flow check's row.
     - ``test=link`` (118 packets with one reserved bit each, every
       position, each followed at once by a good packet); flow check
       flow_unconstrained
     - pass in run CB and in flow run P (0 unconstrained ports); an RTL
       copy that misses bit 27 of word 0, or bit 31 of a read's word 1,
       fails ``test=link``
   * - RV-3
     - The interface left open, by one cycle, when the link first takes a
       word after ``link_rst_n`` ends, so a link reset synchronizer whose
       first stage lacks its reset, and releases one cycle early, survived
       the mutants.
     - medium
     - The interface states the exact edge: L + 3 after a link reset, and
       the third ``link_clk`` edge after E + 259 after a main reset or both
       (Trough-CPC interface, section Resets). The first tap flit after a
       main reset stays exactly the one valid in cycle 259.
     - ``test=reset_link``, ``test=reset_main``, ``test=reset_both``: a
       read offered from before each release, at the minimum reset length
     - pass in run CB; the early synchronizer (in ``u_link_rst_sync``
       alone) fails ``test=reset_link`` one link cycle early, and an
       unsynchronized ready fails ``test=reset_main``
   * - RV-4
     - The stamp compare ``stamp <= now`` stuck at 1 shows only for stamps
       about 2 million cycles old, which no sign-off run reaches.
     - low
     - None needed in the design. A bench run holds two transactions open
       across the stamp's wrap at cycle 2^21 with the timeout enable
       cleared, then checks their timeouts. It takes 2.1 million cycles,
       too long for the sign-off bench's 40 s, so it runs on its own in
       ``make ci``. The sign-off mutant count does not see it.
     - ``make sim_stamp_wrap`` (``test=stamp_wrap``, about 6 s)
     - pass; the stuck compare fails it (no timeout fault, TIMEOUTS 0
       against 2)
   * - RV-5
     - An inverted bit of the sweeper's slot counter survived as
       equivalent, but only under conditions read from the RTL and not
       proved, and sign-off's own proof of it timed out.
     - low
     - The sweeper asserts the conditions in every RTL simulation: no slot
       in reset, a slot every other cycle out of reset, and an empty queue
       in the cycle after a reset (the proof showed that the first is
       needed too). Formal proofs show the mutant equal to the RTL under
       them (abc pdr, converged at frame 64; k-induction at length 62),
       and the conditions hold in the real bank and top. The bench cannot
       see inside the block, so the assertions are in the RTL module.
     - ``make proof`` (18 runs, 12.5 s); the assertions in every bench run
     - pass; each assertion fires on an RTL copy that breaks it, and the
       proofs fail on a non-equivalent copy or a dropped condition
   * - RV-6
     - The flow's setup at SS read +0.6 ps on run N's layout and sign-off
       +126.0 ps, so the flow repaired against a figure 125 ps worse than
       sign-off's.
     - medium
     - The place-and-route tool's timing aim added a share, a coupling
       factor and stack effects that a table-based sign-off without
       crosstalk does not have. It is now the table-based aim, and hold
       repair keeps 10 ps in hand. The rest of the gap is the flow's
       extraction, which reads 14.6% more capacitance than sign-off's.
     - runs P and PS (Flow timing against sign-off)
     - pass: the flow reads setup 6 to 19 ps under sign-off at sign-off's
       20 worst endpoints (79 to 301 ps before), and hold 0.2 to 4.4 ps
       over it
   * - RV-8
     - The floorplan derived the outline from the cell area at every run,
       so any change of the netlist moved the die.
     - medium
     - The outline is the one of the RTL freeze, as fixed figures (core
       371.14 x 232.20 um, die 373.30 x 234.36 um), derived once in the
       specification. The floorplan reports the starting utilization, and
       its check holds it at 62% within half a point.
     - floorplan check (``check_floorplan``), its tests
     - pass in run P: 61.92% at the start with the RV-2 RTL

Hand-off review
---------------

Two further findings concern the views that chip integration receives.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
     - result
   * - RV-7
     - Only the functional mode's SDC was written with the views, while the
       integration notes list both modes, so a top could not time the scan
       shift against the block.
     - medium
     - ``make views`` writes the SDC of the func and shift modes, each in a
       session of its own with the clock tree built, and reads each back.
       The check holds each view to the clocks and the 2,148 port delays
       that its mode's own SDC sets, and to an unchanged rewrite.
     - ``make views`` (check_views), Hand-off views of run N
     - pass in view run VN; a copy with one budget changed and a load on a
       port that doesn't exist fails
   * - RV-9
     - The Liberty models at SS, TT and FF were never compared with the
       block, so a top could read the block's port timing wrongly without
       any check failing. Run N's own models, written under the earlier
       timing aim, differ from the block's timing by 8 to 181 ps.
     - high
     - Each model is timed at SS and FF in a wrapper with one instance of
       it, under the block's port budgets, and its setup and hold at the
       taps and link inputs and its clock-to-output at ``fault_pulse`` and
       the link outputs are compared with the block's own timing of the
       layout, within 5 ps. The TT model is not compared.
     - ``make views`` (check_liberty), Liberty models against the block
     - pass in view run VN: every figure within 1.4 ps; a model with one
       arc 20 ps late fails

Release 1.1 review
------------------

The plan's section on capacity events on the fault pulse was reviewed
against the requirements, the plan and the 1.0 interface, specification and
RTL, by reading only. Five findings came from it. The pulse cycles, one high
cycle for a fault and a capacity record together, bit 4's resets and the
place of the reserved-bit check were found sound by the same reading.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
     - result
   * - EC-1
     - The plan named new-capacity strobes that 1.0 does not have. The
       per-event counter strobes pulse on an event that merges into a
       waiting record (CTRL 0x17, a second conflict in bank 3) and with
       capacity records disabled (CTRL 0x13), and the rising edge of record
       valid misses a record that starts in the cycle of a take, the usual
       case in a storm.
     - high
     - The pulse comes from the strobe that gives a new record its time:
       record valid with the enable of the gate that loads the record's
       time (Trough-CPC design specification, section Release 1.1).
       Planted faults pulse one cycle early, ignore bit 4, or pulse from the
       per-event strobes so that a merged event pulses.
     - ``test=capacity``: each capacity kind at its exact pulse cycle,
       merges with no pulse, drops and conflicts in the cycle of a take with
       their pulses, bit 4 with capacity records off; ``test=storm``: a
       storm in all 16 banks, one pulse per record; sign-off's faults check
     - pass on the patched RTL (bench 16 of 16, run FN2); the three planted
       faults each fail the bench (faults 3 of 3, run FN2)
   * - EC-2
     - The interface said that capacity events merge until the record is
       written to the store, while the specification and RTL merge until
       fault collection takes it, two or three cycles earlier, and it gave
       no take cycle. A drop in the take cycle starts a new record, which a
       bench written from the interface would take as a merge. The
       misstatement was already in 1.0's interface.
     - high
     - Trough-CPC interface, section Records, now gives the take as the
       boundary and the take cycle exactly: the register's read slots,
       fault priority, the request lag and the two round robins, with a
       worked example. The reference model's fault collection follows it.
     - ``test=capacity``: drops at a take with bit 4 clear (1.0's
       behaviour, records only) and set, and conflicts at a take in each
       phase of the read slots, each record checked against the bench's
       model of the take; the reference model's own tests
     - pass on the patched RTL (bench 16 of 16, run FN2)
   * - EC-3
     - The new register could hang on any existing leaf buffer or gate, such
       as the epoch gate in fault collection, which is enabled one cycle in
       32, so a CTRL write landing in another cycle would leave bit 4 at 0.
     - high
     - The ECO script takes only an ungated ``clk`` leaf buffer: one whose
       input reaches the ``clk`` port through buffers alone, with at most
       20 sinks, and the leaf of the register's scan neighbours
       (Trough-CPC design specification, section Release 1.1). The new
       register has its own multiplexer and loads on any CTRL write.
     - ECO stage report; sign-off's frozen check; the bench's CTRL tests on
       the ECO netlist (gatesim); equivalence of the ECO netlist
     - pass in ECO run E11: leaf ``clkbuf_leaf_502_clk`` (BUFx6f, 20 sinks
       before), clock tree insertion and skew unchanged at each corner
   * - EC-4
     - The chain that passes nearest could be chain 0 on ``link_clk``,
       which holds the link flops of the west strip. A ``clk`` register in it
       would mix the domains on a hop with no hold check.
     - high
     - The register is stitched between two flops of the error unit or
       fault collection that follow each other in a ``clk`` chain (1 to 55)
       and share its leaf.
     - ECO stage report; the own shift check through all 56 chains on the
       ECO netlist
     - pass in ECO run E11: chain 54, between ``u_error_unit.counter[199]``
       and ``counter[200]``, which grows from 1,085 to 1,086 flops; the shift
       passes with the traced length and polarity
   * - EC-5
     - A frozen clock tree with exceptions for fillers and removed cells only
       fails on the new register's clock pin, which is a new sink.
     - low
     - The ECO's sign-off configuration lists the new register under the
       frozen table's except, with its reason. The fillers that new cells
       displace are not counted as removed cells, and no 1.0 cell is
       removed, so nothing else is listed.
     - sign-off's frozen check of the ECO configuration
     - pass in run ST1: every kept item unchanged, one change allowed on the
       clock tree

Release 1.2 review
------------------

Three faults of the 1.0 RTL, which the 1.1 ECO kept, were found by working
cases through the interface and the integration notes. Each is mended at
its cause in the RTL that release 1.2 lays out again, and a bench test
fails on the unmended RTL. Each mend's fault is also planted again in a
copy by the sign-off configuration, which the bench must catch.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
     - result
   * - MF-1
     - A bank lost a fault record that arrived while its older record still
       waited for a copy in the same or the next cycle. Two SnpShared to
       free entries of one bank in cycles c and c + 2 (CTRL 0x7) lost the
       second record, counted in ``RECORDS_LOST``, whenever the first was
       copied in cycle c + 8 or, behind another bank's record, in cycle
       c + 9. The bank learned of the copy of its waiting record only in or
       after the copy cycle, while the interface frees the place from the
       cycle after the copy. Sweeps that time out entries on consecutive
       slots lost timeout records the same way.
     - high
     - Fault collection decides each copy a cycle ahead and gives the bank
       its grant in that cycle. At its end the record's fields are staged
       in fault collection and the bank frees its place, so a record that
       loads at that edge is kept. The store's next slot and the capacity
       take's start are known a cycle ahead for this.
     - ``test=faults`` (eight pairs two cycles apart, in every phase of the
       store's round, and sixteen rounds of a second record two cycles
       behind two banks' records, in four phases of the round, four of
       which lose it at a read slot as the interface says), ``test=sweep``
       (two pairs of neighbouring entries timing out); planted faults
       ``record_place_late`` and ``record_grant_in_copy_cycle``
     - pass in run FN4, where both planted faults fail the bench; the
       sixteen rounds fail on the RTL before the staging (run MB2), and the
       pairs' tests on release 1.1's RTL (run MB)
   * - MF-2
     - A completion judged after a mark ended is consistency 3 when an
       answer from a cluster that was never snooped was applied under the
       mark, although every snooped cluster answered. The RTL asked that
       the snooped and answered sets be equal.
     - medium
     - A completion is consistency 3 only while a snooped cluster has not
       answered. The protocol model and the reference model's entry
       checker use the same rule.
     - ``test=faults`` (the case of the finding, TIMEOUT 2), the reference
       model's tests; planted fault ``answers_equal``
     - pass in run FN3; the test fails on the unmended RTL (run MB), and
       so does the planted fault (run PF)
   * - MF-3
     - With the island's flop sampling ``link_rx_ready`` 1.0 ns before its
       edge, a fall of ``rst_n`` 173 ps before the edge that took a header
       dropped ready after the island saw it high. The two sides disagreed
       on the word, and every later packet was made of halves of two. A link
       reset reached the main side's FIFO controls, configuration register
       and the kept tx read pointer without a clock edge in the same way.
     - high
     - Only the main domain takes its own reset at once. Both resets enter
       the link domain, and the link reset the main domain, through plain
       two-flop synchronizers, so the link outputs change only at
       ``link_clk`` edges. The tx write pointer is reset one ``clk`` edge
       late, and after a link reset the serializer waits for the main side
       to leave its FIFO reset (Trough-CPC design specification, section
       Resets).
     - ``test=reset_main`` (an island that samples ready 1.0 ns early, a
       main reset falling inside that time, two rounds); planted fault
       ``link_resets_at_once``
     - pass in run FN3; the test fails on the unmended RTL (run MB), and
       so does the planted fault (run PF)
