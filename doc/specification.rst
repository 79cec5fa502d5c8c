Trough-CPC design specification
===============================

Trough-CPC checks the coherence protocol of one home node and reports faults
to the safety island. It is one flat block, ``trough_cpc``, closed on ASAP7
with M8 and M9 removed, at 869.5 ps (1.15 GHz) at SS. It has about 130,000
synthesized cells and 34 SRAM macros. Everything seen
at its ports and registers is given in Trough-CPC interface, and the findings
that shaped the design are kept in Trough-CPC design review. Here we describe
how the block is built inside, with the sizes and margins that follow from it.

Four taps feed a capture and decode band along the south edge. Each event is
folded into a bank and an entry index and carried by a crossbar to one of
``NUM_BANKS`` bank pipelines. Each bank keeps a direct-mapped line table of
256 entries in two macros and does one read-modify-write on it every two
cycles. Faults are ORed into ``fault_pulse`` on the west edge, and records go
to the error unit, which stores the last 128 and reports them over the safety
link.

Units
-----

Every module takes its sizes from the package ``cpc_pkg`` (``NUM_BANKS`` = 16,
``QUEUE_DEPTH`` = 40, ``HELD_DEPTH`` = 4, ``SCAN_CHAINS`` = 56). None of them is
a parameter of the top, including ``SCAN_CHAINS``, which sets the width of the
scan ports.
Cell counts by unit come from trial synthesis: see the README and runs/.

===================  =========================  ===========  ===================================================
unit                 module                     placed in    contents
===================  =========================  ===========  ===================================================
tap capture          ``cpc_tap_capture``        south band   one register of valid and flit behind each tap
decode               ``cpc_decode``             south band   parity, opcode and state checks, entry and bank fold
dispatch             ``cpc_dispatch``           south band   one-hot bank select, four lane buses to all banks
bank queue           ``cpc_bank_queue``         channel      ``QUEUE_DEPTH`` events, inside each bank
bank pipeline        ``cpc_bank``               channel      issue, read, check and write on tables A and B
sweeper              ``cpc_sweeper``            channel      timeout sweep, inside each bank
fault collection     ``cpc_fault_collect``      channel 0    ``fault_pulse``, per-bank fault registers, counters
error unit           ``cpc_error_unit``         west strip   record store, registers, report reads
link                 ``cpc_link``               west strip   framers and both asynchronous FIFOs
top                  ``trough_cpc``             centre       reset synchronizer, clear controller, cycle counter, time base
wrappers             ``cpc_sram_256x64``,       with users   macros, clock gate, synchronizers
                     ``cpc_sram_128x64``,
                     ``cpc_clock_gate``,
                     ``cpc_sync``,
                     ``cpc_reset_sync``
===================  =========================  ===========  ===================================================

Pipeline
--------

A flit valid at a tap in cycle 0 is taken at edge 1, and cycle n is the period
after edge n. The table gives the register that each edge loads for an event
whose bank is idle. The global ``phase`` is bit 0 of the cycle count, so issue
edges are the even edges E + 2k after the main reset (Trough-CPC interface,
section Resets), and cycle 0 here is an even cycle. A flit valid in an odd
cycle issues at edge 5 and every later stage moves by one, as shown in
parentheses.

======  =========  ===========================  =======================================================
edge    stage      unit                         register loaded
======  =========  ===========================  =======================================================
1       capture    ``cpc_tap_capture``          valid and whole flit of each tap
2       decode     ``cpc_decode``               64-bit event, bank index and valid of each lane
3       queue      ``cpc_dispatch``, queue      up to four events into each bank queue, in lane order
4 (5)   issue      ``cpc_bank``                 issue register, from the queue head or a sweep
5 (6)   read       ``cpc_bank``                 both macros sample the entry, op fields to the read stage
6 (7)   read data  ``cpc_bank``                 entry words, stamp compares, held-table lookup
7 (8)   check      ``cpc_bank``                 new words A and B, write enable, fault record, counters
8 (9)   report     ``cpc_fault_collect``        ``fault_pulse``, the OR of every bank's fault valid
8 (9)   write      ``cpc_bank``                 both macros write the write register
======  =========  ===========================  =======================================================

The parity, opcode and state checks, the entry fold and the bank product
(``(hash * NUM_BANKS) >> 16``) all fit in cycle 1. The crossbar wires cross the
die in cycle 2. The event written into the queue at edge 3 is the queue head in
cycle 3, so it can issue at edge 4.

Counting from the tap, the pulse is high in cycle 8 when the event issues at
edge 4 and in cycle 9 when it waits for the next issue edge. The block
implementation specification allows 9 cycles without bank contention, so the
pipeline has no spare cycle. The implementation plan kept one in reserve for a
register at the mouth of each channel, but the wait for the issue edge now
uses it. The crossbar must therefore reach the farthest bank queue within
cycle 2, since a mouth register would give 10 cycles. Each operation ahead of
the event in its queue adds two cycles, and so does a forced sweep (see
Sweeper).

Read and write slots
--------------------

Each bank owns two single-port macros, table A and table B, both addressed by
the entry index. Edges alternate between read slots, in which both macros
sample the issue register's entry, and write slots, in which they write the
write register. A bank thus completes one table operation every two cycles,
and a read and a write never meet on one macro port. The macro address comes
from the issue register before a read edge and from the write register before
a write edge.

An operation writes its entry three edges after it reads it, and the next
operation reads one edge before that write. Take op X issued at edge 4. It reads at
5, loads its new words into the write register at 7 and writes them at 8. Op Y
issued at edge 6 reads at 7, one edge before X's write lands. If both are on
the same entry, Y has read stale words. Op Z issued at edge 8 reads at 9,
after X's write, so only the operation just before ever needs forwarding.

Y therefore compares its entry index with the entry in X's write register.
X's check edge 7 is Y's read edge, and the write register holds X's words
from there to the next check edge at 9. The compare and the select are
therefore both made in Y's read cycle, and Y's read-data register takes X's
words in place of the macro outputs when the entries are equal. The tag
compare (hit, free or conflict) is then made on the registered words.

Forwarding must be by entry index and not by line, because the stale read
belongs to the entry and two lines can share one. Take lines A and B in bank
3, both on entry 0x25. A's request is checked at edge 7, finds the entry free,
allocates and writes at edge 8. B's request read the entry at edge 7 and saw
it free. With a compare on the tag nothing is forwarded, so B also allocates
and overwrites A's transaction at edge 10, and A's later snoops and data
header are reported as unexpected. Forwarded by index, B sees A's word, the tag
compare finds another line, and B's request is a capacity conflict, counted
and marked, with A's transaction kept.

The held-request table and the bank mark need no forwarding. X updates them at
its check edge 7, which is Y's read edge, so Y's lookup in its read cycle
already sees the update. Sweeps take a read slot and pass through the same
stages, and their write-back is an in-flight update like any other.

The check stage holds the 32-bit tag compare, the rule update and the fault
priority. All its inputs are registered, the entry words included, and it
must close at 869.5 ps at SS with 5% OCV. The select of the forwarded words
and the compares of the entry's two stamps with the time base sit in the
read cycle, which has about 550 ps to spare behind the macro read (see
Memories). The time base holds from the read edge through the check cycle,
so only the results of those compares are registered.

Line table
----------

Each entry follows one transaction on its line, and the bits of the requests
that the home node holds behind it. Table A holds the open transaction and
table B its snoops, held requests and lost-track mark.

Table A:

=========  ===========  =========================================================
bits       field        content
=========  ===========  =========================================================
[0]        valid        a transaction is open
[32:1]     tag          line address bits [39:8]
[35:33]    requester    cluster of the open request
[43:36]    txn_id       transaction ID of the open request
[46:44]    opcode       request opcode, low 3 bits
[61:47]    stamp        check time of the request, or of the last completion
                        while awaiting, in units of 64 cycles
[63:62]    0
=========  ===========  =========================================================

Table B:

=========  ===========  =========================================================
bits       field        content
=========  ===========  =========================================================
[7:0]      snooped      one bit per cluster snooped
[15:8]     answered     one bit per cluster that answered
[31:16]    states       2 bits per cluster: 0 none, 1 I, 2 SC, 3 other
[39:32]    pending      one bit per cluster with a held request
[40]       mark         lost-track mark
[55:41]    mark stamp   time the mark was last set, in units of 64 cycles
[56]       mark_full    the mark covers the holding line too
[63:57]    0
=========  ===========  =========================================================

Time stamps are ``now_coarse`` = cycle count bits [20:6]. An entry is free when
A.valid = 0 and B.pending = 0, awaiting when A.valid = 0 and B.pending is not
0 (the tag is kept), and open when A.valid = 1. An event is of the holding line
when the entry is open or awaiting and its tag matches.

An event is judged when the check enable is set, the bank mark is not in force
and no entry mark covers it. An entry mark is in force while its age is at
most T, the age being (``now_coarse`` minus stamp) mod 2\ :sup:`15`, and while
it has never been older than T since it was set (see Time base). An entry
mark with mark_full = 1 covers every event of the entry. One with mark_full = 0
is a conflict mark, and it leaves judged only the events of the holding line
whose requester and txn_id match the open transaction or one of the line's
held requests. A malformed flit is judged whenever the check enable is set,
because its fault doesn't depend on any history.

The check stage acts as follows. The fault codes and the rules of each
request are those of Trough-CPC interface, sections Protocol rules and
Faults.

===============  ==============================  ==========================================================
event            entry                           action
===============  ==============================  ==========================================================
REQ              free                            allocate: A gets the request with stamp now, B is cleared
                                                 except its mark fields
REQ              holding line, same cluster      race 1 (the cluster's request is open or pending)
                 open or pending
REQ              holding line, other cluster     hold: set the pending bit and insert the request in the
                                                 held-request table. A full table is a held-request
                                                 overflow (capacity code 3), which marks the entry with
                                                 mark_full = 1
REQ              another line                    capacity conflict (code 1): mark the entry and leave
                                                 mark_full as it was. The holding line is not touched
SNP, RSP, DAT    awaiting, requester pending     promote the held request (its txn_id must match, else
                                                 race 3): A gets its fields and arrival stamp, the pending
                                                 bit and the held slot are cleared, then the event is
                                                 judged as on an open entry
SNP, RSP, DAT    awaiting, pending bit set but   not judged, counted as marked, and the mark restarted
                 no held-table hit (after an     with mark_full = 1. A completion clears the pending bit,
                 overflow)                       and frees the entry or leaves it awaiting with stamp now
SNP, RSP, DAT    awaiting, requester not         unexpected 1
                 pending
SNP, RSP, DAT    open, holding line              the rules of the open request. A completion frees the
                                                 entry if pending is 0, else makes it awaiting with stamp
                                                 now
SNP, RSP, DAT    free, or another line           unexpected 1
any              after a judged fault of         free the entry with its pending bits and held slots, and
                 classes 1 to 5                  mark it with mark_full = 1
malformed        any                             class 6 fault, no table change
===============  ==============================  ==========================================================

An event that is not judged still makes the update that a legal event would
make, where one is defined (snoop bit, answer and state, completion), even
when it breaks a rule. It changes nothing on a free entry, on another line's
entry or with mismatched IDs. Held requests are promoted under a mark as well.
The event is counted in ``EVENTS_MARKED`` when the check enable is set. If it
would have been a fault, it restarts the entry's mark (mark = 1, stamp now).
The restart sets mark_full when the event is of the holding line or the entry
holds no line, and otherwise leaves mark_full as it was, so that a conflict
mark stays a conflict mark.

Capacity events don't depend on judgement. A conflict or held-request overflow
is counted, recorded when capacity records are enabled and sets its mark
whatever the marks and the check enable, and under a mark it also counts in
``EVENTS_MARKED``. ``EVENTS_DONE`` counts every event that reaches the check
stage.

Only one record comes from one event: a fault record or a contribution to the
bank's capacity record.

Held-request table
------------------

Table A has room for one transaction a line, but the kind of each held request
is needed to judge its snoops when the home node serves it. Each bank keeps
``HELD_DEPTH`` = 4 held requests in flops:

=========  ===========  ==============================================
width      field        content
=========  ===========  ==============================================
1          valid        slot in use
8          entry        entry index
3          cluster      requester of the held request
8          txn_id       its transaction ID
3          opcode       its request opcode
15         stamp        arrival time, in units of 64 cycles
=========  ===========  ==============================================

That is 38 bits a slot and 152 flops a bank. The lookup on {entry, requester}
is made in the read cycle and registered with the read data. Inserts, frees
and clears are made at the check edge. A fault or timeout on an entry clears
every slot of that entry.

The SoC uses clusters 0 to 3, so one line has at most three requests held, but
the four slots are shared by all 256 entries of the bank. Held requests need
two clusters on one line at once, which is rare at uniform addresses. A full
table costs coverage (the entry is marked), never a false fault.

A held request is timed out from its own arrival stamp. The lookup of a sweep
returns every slot of its entry, and the check stage compares each slot's
stamp with T, so a held request that the home node keeps passing over is
timed out too. When the open transaction has not expired but a slot has, the
lowest-numbered expired slot gives timeout 2, also on an open entry. A
promoted request keeps its arrival stamp in table A. An awaiting entry whose
pending bits have no slot (after an overflow) has only the table A stamp of
its last completion, and a sweep that finds it older than T frees it
silently. Any timeout free clears every slot of the entry.

Lost tracking
-------------

A fault from this block goes to the safety island, which must act on it,
typically by taking the home node or the SoC to a safe state. A checker that
reports a fault it can't prove costs availability and teaches the system to
discount it. So wherever the checker may have lost part of a line's history, it
counts the events there instead of judging them. The observable rules are in
Trough-CPC interface, section Lost tracking. Inside, the marks are:

=============================  ========================================  ==========================
cause                          mark set                                  covers
=============================  ========================================  ==========================
capacity conflict              entry mark, mark_full left as it was      all but the holding line's
                                                                         matching events
held-request overflow          entry mark, mark_full = 1                 every event of the entry
judged fault except timeout    entry mark, mark_full = 1                 every event of the entry
any timeout free               entry mark, mark_full = 1                 every event of the entry
would-be fault under a mark    entry mark restarted, mark_full = 1 for   as set
                               an event of the holding line or an
                               entry with no line, else left as it was
pending bit with no held slot  entry mark restarted, mark_full = 1       every event of the entry
dropped event                  bank mark, for T + 258 units              every event of the bank
end of a main reset            bank mark in every bank (``mark_all``),   every event of the bank
                               for T + 258 units
=============================  ========================================  ==========================

An entry mark lasts one timeout interval. Every legal transaction completes
within T, or it is a timeout itself, so T after the moment the history was
lost every transaction that was open then has ended or been timed out. A bank
mark must also outlast the sweeper's cleanup. A dropped completion leaves its
entry open, and that entry is freed only by a sweep that finds it older than
T, up to one pass of 256 units later. The bank mark therefore lasts T + 258
units, two more for the events that were queued or in the pipeline at the
drop, so that every such entry is freed silently rather than timed out.

A would-be fault under a mark shows that the history is still incomplete, for
example a response left over from before a reset, so it restarts the mark
rather than being credited to a new transaction. Tables keep allocating and
updating under a mark, so that transactions that started during it are known
when it ends.

A capacity conflict leaves the holding line judged. At one request a cycle
over 16 x 256 entries, an entry meets another line's request about every
4,096 cycles. If each conflict covered the holding line, a stalled or broken
transaction would never be judged, and a shared stamp would be restarted by
every conflict. The holding line keeps its own stamp in table A, and the mark
has its own in table B. The request that conflicted is lost, though, and the
home node may serve it on the holding line once the holder completes. Its
events then carry IDs that the entry doesn't know, so under a conflict mark
only events that match the open transaction or a held request are judged.

A dropped event marks the whole bank because it never reaches the table and
the full queue has no slot in which to write an entry mark. The bank mark is
one register a bank. A drop or ``mark_all`` sets it with a stamp 258 units
ahead of ``now_coarse``, and a grace bit holds it in force until the time base
reaches that stamp. From then on it ends as an entry mark does, when its age
exceeds T, so a TIMEOUT change applies to it from the edge at which the
banks' time base takes it (Trough-CPC interface, section Registers). The register clears
itself in that cycle, so its 15-bit stamp can never wrap back into force.

Time base
---------

Every bank reads time from one set of registers in the top, loaded at the
read edges from ``now_coarse`` and TIMEOUT, so that an operation is checked
and stamped with the time of its issue cycle:

================  =====  ==========================================================
register          bits   content
================  =====  ==========================================================
``now_stamp``     15     ``now_coarse``
``window_low``    15     ``now_coarse`` minus T, for transactions, held requests and
                         the bank mark
``window_wrap``   1      the window [``window_low``, ``now_stamp``] wraps past 0
``mark_low``      15     the latest ``window_low`` held so far, for entry marks
``mark_wrap``     1      the same for [``mark_low``, ``now_stamp``]
================  =====  ==========================================================

A stamp is live while it lies in its window, taken modulo 2\ :sup:`15`. The
bank mark is compared every cycle and clears itself when it ends, but an
entry mark is only rewritten when an operation visits its entry, and a sweep
may come up to one pass after the mark's age passed T. If the mark window
followed TIMEOUT, a larger T written in between would put the ended mark back
in force. ``mark_low`` therefore only moves forward. It follows ``window_low``
while that moves forward (time passing, or T lowered) and holds where it is
when T is raised, until ``window_low`` has caught up again. Both bounds lie
within 16,383 units behind ``now_coarse``, so the sign bit of their 15-bit
difference tells which is the later. A mark is therefore in force only while
it has never been older than T, and the sweeper clears the ended ones with the
same window. For example, with T = 2 a mark set at unit 100 ends at unit 103.
T raised to 300 at unit 104 leaves ``mark_low`` at 102 until ``window_low``
reaches it at unit 402, and the mark stays ended throughout.

Sweeper
-------

Each bank's sweeper holds a pointer over the 256 entries and a count of issue
slots since its last sweep. At each issue edge the bank issues a sweep when
the queue is empty, or when 31 slots have passed without one. The pointer
advances on each sweep. When the timeout enable is set, a sweep times out an
open entry older than T (code 1), or else an entry with a held slot older than
T (code 2), as in the Held-request table above. Under a bank mark the same
sweep frees the entry with no fault. Timeouts depend on the timeout enable
alone, and entry marks don't suppress them. A sweep also clears an entry mark
that is no longer in force, and it writes its words back like any operation.

A sweep is taken at least once in 32 slots, or 64 cycles, so a pass over 256
entries takes at most 256 x 64 = 16,384 cycles. Events get at least 31 slots in
32, a service rate of 0.5 x 31/32 = 0.484 events a cycle for each bank.

The stamp has 15 bits in units of 64 cycles, so it wraps every 2\ :sup:`21` =
2,097,152 cycles (1.82 ms). The age (``now_coarse`` minus stamp) mod 2\ :sup:`15`
is the true age as long as that is below 32,768 units. TIMEOUT has 14 bits, so T
is at most 16,383 units (1,048,512 cycles, 0.91 ms). Every entry is visited at
least every 256 units and is acted on at the first visit that finds its age
above T, so the largest age that a sweep ever reads from table A, a held slot
or an entry mark is T + 256 = 16,639 units. That is half the stamp's range,
with a margin of 16,129 units (1.03 million cycles). The bank mark is compared
every cycle and reaches at most T + 258 units.

The timeout bounds are given in Trough-CPC interface, section Timing of
events. They follow from the stamp, taken at the request's check: the age
first exceeds T between 64T + 1 and 64(T + 1) cycles after the check, the
next visit comes within 16,384 cycles, and the sweep's pulse follows its check
by one edge.

A forced sweep can delay an event that finds its queue empty. When the last 31
slots all went to events and the last of these emptied the queue, an event
arriving at edge 3 meets a forced sweep at edge 4. It issues at edge 6 and the
pulse comes in cycle 10, or 11 for a flit of an odd cycle. This needs 62
cycles of continuous traffic on the bank just before. In a steady stream of
one event every two cycles, every event finds the queue empty, so no rule
that sweeps at least once in 32 slots can avoid delaying one of them. The
reference model counts about 550 such events per million cycles at 16 banks.

Bank queue
----------

Each bank has a queue of ``QUEUE_DEPTH`` events. Up to four events are
written a cycle, compacted in lane order (REQ, SNP, RSP, DAT) and rotated by
the write pointer onto four buses, so each entry is loaded from one bus with
no input mux, through its own clock gates of at most 32 flops. One event is
popped a slot, and the place it frees takes a write at the same edge. When the
queue is full, the events that don't fit are dropped,
later lanes first, and the count (0 to 4) goes to the bank as capacity
events. The taps can't be stalled, so a drop is counted, recorded and marks
the bank.

A queue entry holds the event word:

=========  ===============  ==========================================
bits       field            content
=========  ===============  ==========================================
[1:0]      channel          0 REQ, 1 SNP, 2 RSP, 3 DAT
[4:2]      opcode           low 3 bits
[5]        malformed        the flit is malformed
[6]        malformed code   0 parity, 1 opcode or state
[9:7]      cluster          cluster field
[12:10]    requester        requester field
[20:13]    txn_id           transaction ID
[23:21]    state            state field
[31:24]    entry            entry index
[63:32]    tag              line address bits [39:8]
=========  ===============  ==========================================

Four events a cycle at uniform addresses give each bank 4 / ``NUM_BANKS``
events a cycle: 0.25 at 16 banks, 0.2 at 20 and 0.4 at 10, against the 0.484
that it serves. Every event of a transaction goes to its line's bank, so a bank
that receives a burst of requests receives it again as snoops, responses and
data headers. The losses come from these rare repeated bursts and fall slowly
with depth. The depth is therefore set by a model of whole transactions, which
is also the testbench's traffic generator: one request a cycle, with its
snoop, response and data header 6, 26 and 40 cycles later, run for a million
cycles over eight seeds at 10 to 20 banks and depths up to 512. The figures
below come from the run record Queue sizing with whole transactions, at 4
events a cycle, or 4.6 G events a second at 1.15 GHz.

=====  =====  ===================  ==================  ==============
banks  depth  lost per M events    lost per second     largest occ.
=====  =====  ===================  ==================  ==============
10     116    none in 32 M         none seen           115
12     68     none in 32 M         none seen           65
14     52     none in 32 M         none seen           50
16     24     6.28                 about 29,000        24
16     32     0.19                 about 870           32
16     36     0.03                 about 140           36
16     40     none in 32 M         none seen           37
18     32     none in 32 M         none seen           31
20     36     none in 32 M         none seen           33
=====  =====  ===================  ==================  ==============

The depth must be a multiple of four, the number of lanes, because entry k
loads from lane k mod 4 and the lanes turn with the count of events written.
Since a queue holds the same events at every depth until its first drop,
the largest occupancy of a run without loss is the smallest depth without
loss, and the table gives the next multiple of four. We take 16 banks with
depth 40, the smallest depth at 16 banks that lost nothing, with three
places to spare. 18 banks with depth 32 holds fewer queue
places (576 against 640) but has one place to spare and adds two banks of
macros and logic. Eight seeds can't bound the loss at depth 40 below about one event in
32 million.

A short bench run can't show these rates. At 16 banks and depth 24 a
12,000-cycle run loses 0.3 events on average, so it mostly passes with zero
losses while the block loses about 29,000 events a second. Each drop also
marks its bank for T + 258 units (36,992 cycles, 32.2 us at the reset value
of T). Drops come in bursts and a burst marks once, so the fraction of time a
bank is blind is at most its drops per second times 32.2 us.

The design synthesizes to about 130,000 cells at 16 banks and depth 40
(130,009 with the SRAM macros, runs Q in Queue sizing with whole
transactions), and the queue entries are the largest part. An entry holds
the 64-bit event in 64 flops (about 23.3 um\ :sup:`2` of SDFHx1 after scan)
behind two clock gates, with three pointer flops and about 36 cells of write
enable and head select, so it costs about 105 cells. The 640 entries of 16
banks hold 40,960 storage flops and take about 67,200 cells. The rest of a
bank (pipeline, held-request table, sweeper, macro wrappers and the queue's
lane rotation) adds about 3,300 cells, 52,800 for 16 banks. Fault collection
takes about 190 cells a bank plus 300, which gives 3,340, since fault
records wait in their banks. The error unit, link, decode, tap capture and
the top's dispatch and clear controller are a fixed 6,700. The sum is about
130,000, and that is the planned size.

=====  =====  ==================  ==============
banks  depth  cells (estimate)    cells (run Q)
=====  =====  ==================  ==============
10     116    163,700             164,899
12     68     134,600             133,845
14     52     132,300             132,345
16     40     130,000             130,009
18     32     130,300             130,146
20     36     152,400             152,267
=====  =====  ==================  ==============

The bank count hardly moves the size near 16 banks, because two more banks
cost about as many cells as the 64 entries that they save, and no pair
without loss synthesizes to fewer cells than 16 x 40. The count can come
down only through the cost of an entry beyond its flops (41 cells, about
26,000 in all) or through the bank logic. The 110,000 cells that the plan
took for one sign-off run were not a limit in practice: run N signed off the
whole block at 130,009 cells, in 4 h 08 min and 22.3 GB.

The one-hot read pointer is kept in two equal copies, one for each 32-bit
half of the head, so that no pointer bit drives all 64 bits of the select.
With a single copy, 470 ps of buffering stood on the head path at SS.

Memories
--------

===================  ==================  =====  ====================  ===================================
macro                size (um)           count  wrapper               contents
===================  ==================  =====  ====================  ===================================
``fakeram_256x64``   16.72 x 42.0        32     ``cpc_sram_256x64``   table A or table B of one bank
``fakeram7_128x64``  16.72 x 21.6        2      ``cpc_sram_128x64``   record bits [63:0] (``u_store_lo``)
                                                                      and [127:64] (``u_store_hi``)
===================  ==================  =====  ====================  ===================================

Both are single-port, with signal pins on the left edge in M4 and supply
stripes on M4 across the macro. The kit gives them only a typical timing view,
so sign-off derates them by 10%, and every figure below that rests on that
view is an estimate. Read data are valid 218 ps after the clock, 240 ps with
the derate. Inputs need 50 ps of setup and 50 ps of hold. The read data are
registered at the next edge beside the macro, which leaves about 550 ps of the
cycle unused.

Each ``fakeram_256x64`` has 74 inputs (ce, we, 8 address and 64 data bits) and
each ``fakeram7_128x64`` 73, which makes 2,514 inputs. At FF their 50 ps of
hold takes two to five buffers each, so 5,000 to 12,600 hold buffers
(estimate). They are placed along the macro pin edges in the channels and are
counted as their own line beside the synthesized cells. The Liberty power is
about 3.1 mW a macro at one access a cycle (1.345 pJ on each clock
transition), and every bank macro is accessed every cycle.

The kit's simulation model of ``fakeram_256x64`` ORs the write data into the
old word, and it has only a black box for ``fakeram7_128x64``. We write both
models in models/: read before write, a plain write, and ``rd_out`` held when
``ce_in`` is low, with ports as in the kit's LEF. The wrappers drive
``ce_in = ce & ~scan_en``, so the macros are disabled in shift mode.

The macros power up with random contents. A random valid, pending or mark bit
would give false faults or hide a line, so the main reset clears both tables
of every bank by a write sweep. The synchronizer releases at edge E + 1, and
the clear controller in the top (a 9-bit counter) then raises ``clearing`` in
cycles 1 to 256 and steps ``clear_index`` through every entry. Each bank
writes zero words into both tables every cycle and issues nothing. The
internal reset stays high to cycle 258, and in cycle 259 ``mark_all`` is high
and ``main_ready`` rises, so the first flit taken is one valid in cycle 259,
captured at edge E + 260 (Trough-CPC interface, section Resets). The sweep runs after the reset, so the reset's
minimum length need not cover it. Keeping each entry's valid, pending and
mark bits in flops instead would take 10 flops an entry, 2,560 a bank, to save
223 ns after a reset.

Records and the link
--------------------

The records and packets are given in Trough-CPC interface, sections Records
and Link packets. Each bank holds one fault record waiting, registered at the
check edge with the low 5 bits of the check's cycle count, and one capacity
record, which later capacity events add to until fault collection takes it.
A fault that finds the bank's fault record still waiting is lost, and the
bank counts it for ``RECORDS_LOST``. Fault collection ORs the banks' fault
valids into ``fault_pulse`` and takes waiting fault records round-robin, and
capacity records round-robin only when no fault record waits, both starting
at bank 0 after a reset. It rebuilds a fault record's full time from the low
bits and the current count, which is exact while the record waits fewer than
32 cycles. Each copy is decided a cycle ahead, from the banks' fault valids,
the store's next slot and the capacity take's start, and the bank gets its
grant in that cycle. At the end of it the record's fields are staged in fault
collection and the bank frees its place, so a record of the copy cycle's
time is kept, as the interface asks. The output register takes the staged
record in the copy cycle. The pick is registered beside the stage, and so
is, for every bank, the compare of the low bits that chooses between the
current and the previous high bits. A waiting bank sees at most one grant
to each other bank, one capacity take in flight and one busy store cycle in
eight, so at 20 banks it is taken within 24 cycles. A capacity record's time
follows the cycle count in fault collection until its bank shows the record,
and then holds.

A bank gives its counter pulses in the cycle of the event's record time, and
its drop count one cycle before the drop's time. Fault collection registers
the pulses and then their sums, and the counters add the sums at the next
edge, so an event of record time t is counted from cycle t + 3 and a drop of
time t from cycle t + 2. The snapshot copies the counters at the edge where a
configuration write lands, so it holds the events whose record time is at
most SNAP_CYCLE - 3 and the drops of time at most SNAP_CYCLE - 2.

The store is a ring of 128 records in the two ``fakeram7_128x64`` macros. It
takes writes in seven cycles of eight and keeps the eighth for a report read,
so the store can read one record every 8 cycles. A report packet of five
words and one idle cycle takes 15 ns on the link, 17.25 ``clk`` cycles, so the
reserved cycle is more than the link can use, and reports keep flowing in a record storm while
the store writes up to 0.875 records a cycle.

Both asynchronous FIFOs have depth 4, Gray pointers and ``cpc_sync``
synchronizers. The report FIFO holds whole packets ({type, address, payload},
140 bits), and the configuration FIFO holds {type, address, data} of 44 bits.
The serializer and the deserializer are in the link domain. The serializer
copies a whole packet before it sends the first word, so a packet that has
started doesn't depend on the FIFO, but it releases the FIFO entry only when
the last word is taken. Records may fill three of the report FIFO's four
places, and the fourth is kept for a register answer, which goes ahead of the
records still in the store. The deserializer holds one read at a time. It
doesn't take the second word of a read until the previous read's register
packet has been sent, so the error unit can always hand an answer on in the
next cycle. A configuration packet crosses the FIFO and its synchronizers and
takes effect at the fourth or fifth ``clk`` edge after the ``link_clk`` edge
that took its last word.

Resets
------

Both resets are asynchronous inputs. The logic uses synchronous resets only,
since the kit has no scan flop with an asynchronous reset. Only the main
domain is wholly reset by its own reset, so only there is a reset asserted at
once, through ``cpc_reset_sync`` (asynchronous assertion, release on the
second edge). The link domain keeps running through a main reset, and the tx
FIFO's read pointer through a link reset, so both resets reach the link domain
through ``cpc_sync``, whose two plain flops assert and release at
``link_clk`` edges. The main domain takes a link reset the same way at
``clk`` edges, from the link domain's own copy:

======================  ============================  ============  ==========  =============================================
synchronizer            input                         clock         asserts     resets
======================  ============================  ============  ==========  =============================================
main                    ``rst_n``                     ``clk``       at once     the main domain, then the clear sweep
link                    ``link_rst_n``                ``link_clk``  at an edge  framers, sequence number, link outputs
main reset, link side   ``rst_n``                     ``link_clk``  at an edge  link side of both asynchronous FIFOs
link reset, main side   the link synchronizer         ``clk``       at an edge  main side of both asynchronous FIFOs
======================  ============================  ============  ==========  =============================================

Each FIFO side is thus reset while either reset is seen in its own domain, and
releases two edges of its own clock after both are high, the main side after
a link reset two ``clk`` edges after the link side. ``main_ready`` (out of
reset and past the clear sweep) crosses to the link domain through
``cpc_sync``. Until it is high, the link takes no new configuration packet
and starts no new report packet.

Two orderings keep a FIFO from being read on a pointer that a reset has
cleared before the reading side sees that reset. The tx write pointer is
reset one ``clk`` edge after the main reset rises, so the link side's copy of
``rst_n`` is never behind it. The rx write pointer is reset one ``link_clk``
edge after the link reset that the main side copies, so the main side sees
that reset first. The same holds for the tx read pointer, which moves for the
last time at the edge where the link reset rises, so the main side flushes
the FIFO one ``clk`` edge after the pointer's copy has settled.

The internal reset of the main domain, which is high through the clear
sweep, is one register for the top, tap capture and decode, and has copies
of equal value for each bank and for the west strip, so that no one register
drives synchronous resets across the whole die.

Each reset's minimum length is 4 ``link_clk`` periods (10 ns), which is 11.5
``clk`` periods. A reset that falls just before an edge may miss it, so 10 ns
gives the link domain at least three clean edges while the input is low, and
the main domain at least ten, and each synchronizer adds two more as it
releases. That covers every synchronous reset, including a registered stage in
the reset fan-out, the link outputs and the FIFO pointers on both sides. The
synchronizers alone would catch a much shorter pulse. The margin makes sure
that a pulse on one input reaches every synchronizer it feeds as one event, so
that a FIFO can't be reset on one side only. Both clocks must run while either
reset is low, because the synchronous resets and the release need their
edges.

What each domain sees when the other is reset alone is given in Trough-CPC
interface, section Resets. Inside, a main reset alone resets the main domain
and both FIFOs, and the link domain goes on. A report packet in the serializer
is sent whole, and a configuration packet whose first word was taken waits in
the deserializer with ``link_rx_ready`` low until ``main_ready``, and is then
completed and applied. A link reset alone resets the framers and both FIFOs.
The tx FIFO's read pointer is kept through the reset, and the main side
flushes the FIFO once it has seen that pointer settle, counting the record
packets left in it (``tx_flushed``) into ``REPORTS_LOST``. Since the
serializer releases an entry only at the packet's last word, the packet cut
by the reset is among them and the count is exact. The serializer starts no
packet after the reset until it sees the main side out of its FIFO reset,
which comes after the flush, so a cut record is never sent. The record in
the error unit's report register was never in the FIFO, so it is the first
sent after the reset.

The link outputs change only at ``link_clk`` edges. ``link_rx_ready`` is gated
by the link domain's copies of both resets and ``link_tx_valid`` by its copy
of the link reset, so each falls right after the second ``link_clk`` edge
that samples its reset low. The island's flop sees them as they stood up to
1.25 ns before its edge, and a word moves at an edge exactly where both sides
see valid and ready high, a falling reset included.

Modes and scan
--------------

The SDC modes are ``func`` and ``shift``, and the clock names are the port
names in both.

==========  ==============  ==============  ==============================================
mode        ``clk``         ``link_clk``    settings
==========  ==============  ==============  ==============================================
func        869.5 ps        2.5 ns, async   ``scan_en`` = 0
shift       10 ns           10 ns           ``scan_en`` = 1 by case analysis, macros off
==========  ==============  ==============  ==============================================

Every logic flop is a scan flop. Each chain stays in one clock domain. Chain 0
is on ``link_clk`` and chains 1 to K-1 on ``clk``, with K = ``SCAN_CHAINS``.
Every clock gate is ``cpc_clock_gate`` on ICGx1 with its test enable on
``scan_en``, so every gated flop shifts. The flops of the main reset's synchronizers
have an asynchronous reset and stay off the chains. ``scan_out`` is tied low
in the RTL and the chains are stitched in the layout.

We expect about 58,000 flops at 16 banks and depth 40 (estimate), about 500
of them on ``link_clk``. With K = 56, the 55 ``clk`` chains hold about 1,050
flops each, under the limit of about 1,100, and a shift of the longest chain
takes about 10.5 us at 100 MHz. K follows the flop count of trial synthesis.

Floorplan
---------

The outline is a rectangle of 1.6:1 at a starting utilization of 62%, macros
included. The 34 macros take 23,194 um\ :sup:`2`. The implementation plan
estimated 20,000 um\ :sup:`2` of cells after scan, hold and clock buffers, but
the queue flops alone take about 14,900 um\ :sup:`2` at depth 40. The outline was
therefore derived once, at the RTL freeze, from the netlist of that freeze
with its scan flops (run R): 30,175 um\ :sup:`2` of cells and the macros, over
0.62, give 86,078 um\ :sup:`2` of core, or 371.12 x 231.95 um at 1.6:1. Rounded
up to whole sites (0.054 um) and rows (0.27 um), the core is 371.14 x 232.20 um
(86,179 um\ :sup:`2`, 61.9% at the start). With a margin of 1.08 um on each
side the die is 373.30 x 234.36 um (87,487 um\ :sup:`2`).

These figures are fixed. The floorplan script takes them as given and reports
the starting utilization that the current netlist gives on them, and the
floorplan check holds it at 62% within half a point. A change of the netlist
that moves it further is a finding to be dealt with, not a reason for a new
outline. The channel densities and placed figures are in the README and
runs/.

- The south band, about 25 um tall, holds the tap capture and decode
  registers right behind the 358 south pins (356 tap pins, ``clk`` and
  ``rst_n``), about 0.88 um apart. Dispatch sits at its centre.
- The 32 table macros stand in eight columns of four. Columns face each other
  in pairs, and the west column of each pair is mirrored (MY), so both
  columns' pins face the channel between them. Each channel holds the logic of
  the four banks whose macros line it, each bank beside its own two macros.
  Columns of neighbouring pairs stand back to back.
- The west strip holds the error unit with its two macros stacked, the link
  and both FIFOs. Fault collection, with the ``fault_pulse`` register, is
  placed at the top of channel 0, the westmost, east of the record store, where
  part of the error unit's logic lies too. Link, fault and scan pins are on
  the west edge, 72 + 2K pins, 184 at K = 56, about 1.1 um apart.
- Four macros make a column 168 um tall, which leaves 16 um of the 184 um above
  the band for keep-outs and spacing.

The width budget counts the keep-outs. A keep-out of about 2 um is needed on
each macro edge that faces cells: the eight pin edges on the channels and the
west edge of the first column against the strip. Back-to-back edges and the
east edge of the last column face no cells.

==============================  ==============
item                            width (um)
==============================  ==============
west strip                      26
eight columns of 16.72          133.8
nine keep-outs of 2             18
four channels of 39             156
total                           333.8
==============================  ==============

The floorplan script reports each channel's cell density, and the floorplan
check holds the placed design to the utilization, keep-outs, pin sides and
macro orientation.

Each lane bus (64 bits) goes to every bank, so about 290 wires (four buses and
the bank valids of one half) run east and west from the centre along the south
band on the horizontal layers M4 and M6, and about 270 (four buses and four
banks' valids) turn north into each channel on M5 and M7. At the estimated
outline, the band has about 310 M6 tracks after the grid and 520 M4 tracks, and
a channel about 810 M5 tracks and 430 M7 tracks after the grid, so the
crossbar uses about a third of the band's tracks and a fifth of a channel's.
The fault OR and the other long wires also take M5 to M7 between the straps.

Power grid
----------

Signals and the grid share M1 to M7, and the block's supply pins are its M7
straps over the whole outline.

=====  ==============  =============================================  ===================================
layer  direction       use                                            share of tracks
=====  ==============  =============================================  ===================================
M1/M2  rails           standard cell rails                            as the rows need
M5     vertical        straps over the logic, and over every macro    as the IR budget needs
                       across its M4 supply stripes
M6     horizontal      straps                                         at most 20% (653 of 3,265 tracks)
M7     vertical        straps, the block's supply pins                at most 30% (1,565 of 5,218 tracks)
=====  ==============  =============================================  ===================================

The track counts are those of the estimated 334 x 209 um core and scale with
the outline. The rest of M6 and M7 is kept for the crossbar.

The static IR limit is 3% a rail, 18.9 mV at 0.63 V. The block is flat, so
the whole budget is its own, measured from its M7 pins. If the bank were
hardened as a partition, the limit would be shared out between the levels,
since their drops add. Sign-off adds 3.5 mW to each macro's Liberty power,
which is already about 3.1 mW at one access a cycle. The grid is therefore
sized for about 7 mW a macro, about 230 mW for the 34 macros, or 365 mA at
0.63 V (estimate). The locked figure stays 3.5 mW added. A column of four
macros draws about 44 mA over 2,800 um\ :sup:`2`, the densest load in the block,
so every macro has M5 straps across all its supply stripes. The power of the
logic comes from the sustained workload's activity, and the IR drop is that of
sign-off (see runs/).

Clock tree
----------

The ``clk`` root is at the centre of the south edge. On the estimated 334 x
209 um core the far corners are 167 + 209 = 376 um away. (The implementation
plan's 353 um is the distance on its first 314 um core, 157 + 196.) An ideal
repeated trunk of BUFx12 at SS costs about 0.47 ps/um on M6 and 0.57 ps/um on
M5, which is 177 to 214 ps over 376 um. The plan's own figures leave about 130
to 145 ps for the branch buffer, the clock gate and the leaf net. Insertion is
then 320 to 345 ps against the 380 ps limit (estimate), which leaves 35 to 60
ps for detours around the macro columns and for balancing. An LVT tree on M5
and M6 can't be counted on to hold the limit.

The tree is therefore built of SLVT buffers (BUFx4 to BUFx12f), with its
wires at default width and spacing on the clock routing layers M4 to M7, and
``set_wire_rc -clock`` gives placement and the tree builder a wire estimate
on M6. Clock gates sit near their leaves with at most about 32 flops each, and
there are about 1,300 in the queues alone at depth 40.

Skew must stay within 60 ps across every flop, the 34 macro clock pins and the
clock gates. Skew is 54.8 ps of the 60 ps at SS, and insertion 324.1 ps
against the 380 ps limit, in the signed-off layout of run REL and in the
1.1 ECO layout of run E11. The macro clock pins are given
to the tree builder as sinks of the register tree, since it otherwise builds a
separate macro tree whose skew to the registers is not balanced. The ``link_clk`` tree is small and rooted at
the west edge. Insertion and skew are measured on the trial placement: see the
README and runs/.

Port timing budgets
-------------------

Port budgets are measured from the mean clock arrival at the port registers,
and the minimum input and output delays are 0. A scan flop at SS has a clock
to output of about 60 to 90 ps and a setup of about 25 ps. The table
recomputes the closing budgets of the plan review, in ps.

==============================  =======================================  =========  =====================================
path                            budget                                   available  needed (estimate)
==============================  =======================================  =========  =====================================
tap pin to capture register     869.5 less 350 input delay, 26           about 450  a short wire behind the pin
                                uncertainty, setup and OCV
``fault_pulse`` register to     869.5 less 390 output delay and 26       453        clock to output and a short wire
pin                             uncertainty
link pin to register, or        2,500 less 1,250 delay and 75            1,175      a short wire behind the pin
register to link pin            uncertainty
crossbar, decode register to    869.5 less 26, clock to output and       about 675  330 um of repeated wire (about 165),
farthest bank queue             setup, up to 60 skew and OCV                        the 16-way fan-out and the queue
                                                                                    compaction and rotator
fault OR, farthest bank to      as the crossbar                          about 675  about 450 for 330 um and four levels
``fault_pulse`` register                                                            of OR
macro read to read-data         869.5 less 26, 240 derated read and      about 550  a wire of a few um
register                        setup
==============================  =======================================  =========  =====================================

The port registers sit right behind their pins, so the port paths are short
wires with a large margin. The internal paths that set the floorplan are the
crossbar and the fault OR, whose registers are across the die from each other.
The latency is 8 of 9 cycles, or 9 with a wait for the read slot, as above.

Vt mix
------

SLVT cells may be at most 28% of the cells, and LVT and RVT are free. The
synthesized netlist is LVT, and SLVT goes where timing needs it: the clock
trunk, the check stage, the crossbar repeaters and the fault OR. Hold buffers
are LVT or RVT, so they add to the count without using the SLVT share. The Vt
mix is measured at every stage of the flow (see runs/).

Protocol models
---------------

The protocol rules and the bank pipeline are model-checked in Murphi, and
``make model`` runs the models outside CI. Trough-CPC protocol models gives
their results, and each counterexample became a directed testbench case
(``test=cases``).

==================  ===============================================================
model               contents
==================  ===============================================================
model/message.m     the messages of one line, with the fields of tables A and B, a
                    held slot per cluster and the entry mark
model/pipeline.m    one bank edge by edge with both tables, forwarding, the sweeper,
                    the bank mark and two lines on one entry, without the
                    held-request table
==================  ===============================================================

The four rules that the models changed are checked there in the form the
models gave them, which differs in detail from the rules as built (Trough-CPC
design review, section Model findings).

Release 1.1: capacity pulse
---------------------------

Release 1.1 raises ``fault_pulse`` for capacity records too, when CTRL bit 4
is set (Trough-CPC interface, sections Timing of events, Records and
Registers). Release 1.0 had been signed off and handed over, so 1.1 made the
change as an ECO on 1.0's routed database. Its RTL and bench changes are
patches in ``eco/``, applied to a copy, and its layout change is the script
``eco/capacity_pulse.tcl`` on 1.0's final database, all of which run at
commit 04a4cec. Release 1.2 carries the change in its RTL and lays it out
with the rest of the design.

The logic
~~~~~~~~~

A bank's capacity record gets its time in fault collection from a clock gate
that loads the cycle count while the bank shows no record or just had one
taken. A record is therefore new in the cycle in which the bank shows it and
that gate is enabled, which is also the cycle after a take when a new record
follows at once. That strobe, ORed over the banks and ANDed with CTRL bit 4,
joins the fault OR in front of the ``fault_pulse`` register. Merged events
don't raise it, since the gate is then closed. The per-event counter strobes
can't serve, because they pulse on merged events and with capacity records
disabled, and neither can the rising edge of record valid, which misses a
record that starts in the cycle of a take (Trough-CPC design review, EC-1).

CTRL bit 4 is a register of its own in the error unit, with a multiplexer
and no clock gate, so that it loads on any CTRL write. The link receiver's
CTRL field grows from 4 to 5 bits, so a write with bit 4 set is no longer
discarded. ID reads revision 2.

The ECO
~~~~~~~

The netlist is changed by hand. Each object is found by query from a named
register, port or clock gate, and the script checks the structure that it
expects and stops otherwise. The start must be 1.0's layout as run REL made
it: the script writes the database's DEF back and compares its sha256 with
run REL's.

======================================  =====  =============================================================
change                                  cells  made from
======================================  =====  =============================================================
CTRL bit 4 register and its next state  4      the enable of the clock gate of CTRL bits 0 to 2, which is
                                               (address 0 and write) or reset, the reset and data bit 4
CTRL bit 4 on a read of CTRL            3      the gate's address match, ORed in front of answer bit 4
ID revision 2                           6      the address register, in front of answer bits 0 and 1
capacity pulse                          13     each bank's record valid and record-time gate enable, in
                                               eight AO22, two OR4 and one AO221 before the reset gate of
                                               ``fault_pulse``, and two inverters for banks whose record
                                               valid has no true-polarity net
CTRL reserved bits                      1      data bit 4 leaves the CTRL write's reserved OR and joins the
                                               read's OR through a new OR2
======================================  =====  =============================================================

That is 27 new cells, 27 new nets and 54 nets whose pins change, 81 nets in
all, with no 1.0 cell removed, moved or resized. These are the ECO's goals in
its sign-off configuration.

Each new cell takes the nearest free span next to the logic it joins that
fillers cover exactly and that no other net's M1 or M2 wire crosses, and only
those fillers go (114 of them). Where a new gate loads an existing net that
is close to a limit, it stands next to that net's driver and its own output
runs the distance. So the gates of CTRL bit 4 stand next to the driver of
the CTRL gate's enable, which closes within about 20 ps, and the ID match
stands next to the address registers, whose outputs already run long wires
near the 320 ps slew limit. The gates of the pulse tree drive wires of 40 to
90 um and take the x2 size. The new register is a scan flop on ``clk``. Its clock pin goes on an
ungated ``clk`` leaf buffer with at most 20 sinks, never a clock gate's
output, since the register would then load only when that gate is enabled
(EC-3). It is stitched between two flops of the error unit or fault
collection on that leaf that follow each other in a ``clk`` chain (1 to 55),
never chain 0, which holds the ``link_clk`` flops (EC-4). In the 1.1 layout
that is chain 54, between two counter flops of the error unit, on a leaf
buffer of 20 sinks, and the chain grows from 1,085 to 1,086 flops.

Only the 81 changed nets lose their wires. The router would move the wires
of other nets to make way, so every net whose wires come within 2 um of a
changed net's cells is held while they are routed, as a special net with a
copy of its shapes, and released afterwards. The layout is then checked
again with the router's rules. The new logic meets setup at SS with at least
70 ps to spare in the flow's own timing, so no repair runs.
