Trough-CPC protocol models
==========================

Three models stand behind the checker. Two are Murphi models checked with
rumur: ``model/message.m`` holds the messages on one line, and
``model/pipeline.m`` holds one bank pipeline edge by edge. The third,
``model/cpc_model.py``, is the reference model of whole transactions. It
generates the testbench's sustained workload, models the bank queues and sizes
them, and writes the directed cases that the Murphi counterexamples became.

``make model`` generates each Murphi verifier, compiles it with
``cc -O2 -mcx16`` and runs it under a five-minute limit. It then runs every
design variant listed in ``model/model.mk``, each with one design switch turned
off, and requires each to fail with its expected property. This shows that the
properties can fail. The variants are the plan's first choices, or the rules as
first written, and each one's counterexample is given below.

=================  ============  ==============  ===========
model              states        time (4 thr.)   result
=================  ============  ==============  ===========
message            872,104       34 s            pass
pipeline           3,325,957     10 s            pass
six variants       under 35,000  under 1 s each  each fails
=================  ============  ==============  ===========

Message model
-------------

The message model holds one line and three clusters. Each cluster has a cache
state (I, SC, UC or UD) and a one-bit data value, and it may write its copy when
it holds UC or UD. A cluster with no request outstanding may issue ReadShared
or ReadUnique from I, ReadUnique, CleanUnique or Evict from SC, and Evict or
WriteBack from UC or UD. The home node serializes the line. It opens a request
that finds the line idle and holds any other, and after each completion it
serves one held request of its choice. It snoops from an exact directory: the
owner with SnpShared for ReadShared, and every other holder with SnpUnique for
ReadUnique and CleanUnique. A snooped cluster answers and passes dirty data to
memory. For ReadShared it may keep SC. The home node grants SC, or UC when no
other cluster holds a copy, for ReadShared, and UC or UD for ReadUnique. The
checker observes each message at the home node's taps and judges it against
one entry, with the fields of tables A and B, a held slot per cluster and the
entry's mark.

Symmetry reduction on the clusters keeps the model small. Two further
processes stand around the line. Another line can take the entry while it is
free, complete, or conflict with our line while our line holds it. When a
request is held, the bank's held-request table may be full, so the model
chooses between a slot and an overflow. A timeout interval passes only while
the line is quiet, which ends every mark and lets the sweeper find whatever the
entry still holds. Any timeout found then is raised on legal traffic.

Thirteen kinds of illegal message can each be injected once: a snoop to the
requester, a second snoop, a snoop of the wrong kind, a response state not
allowed, a response from a cluster not snooped, a second response, a wrong
txn_id, a completion before the responses, a completion of the wrong kind, a
grant not allowed, a unique grant beside a kept SC, a second request from one
cluster, and a data header on an idle line. An injected message is observed by
the checker only, so the protocol stays coherent and the invariants keep
applying.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - meaning
   * - at most one unique owner
     - a cluster in UC or UD sees every other cluster in I
   * - every copy holds the last written value
     - data check, also asserted when CompData arrives
   * - memory is current unless a copy is dirty
     - write-back and passed dirty data reach memory
   * - checker follows the home node's order
     - with no mark, the entry's open transaction is the home node's
   * - every request completes
     - liveness, from every state all requests can complete
   * - fault on legal traffic
     - no fault, and no timeout once the line is quiet
   * - injected message flagged
     - with exactly its class and code, or it falls under a mark
   * - one injected message raises one fault
     - including a fault that comes later on the transaction it broke

The model leaves out the SD state, silent evictions, and the network between
the clusters and the home node (a completion reaches its requester when it is
sent). Transaction IDs have one bit. Timeouts of stalled transactions, bank
marks and dropped events are left to the pipeline model, and malformed flits to
the bench.

The model found three faults on legal traffic in the rules as first written.
Each needed a change to the Trough-CPC interface or to the bank rules, and each
stands as a switch in the model. The design took a different form of each fix
in the end, given below and in Trough-CPC design review (MC-2 to MC-4), so the
model's pass covers its own form of these rules.

*A WriteBack that crosses a snoop* (``COPY_BACK_AFTER_SNOOP``). Cluster 1 holds
the line UC. Cluster 0's ReadShared opens the line and cluster 1's WriteBack is
held behind it. The home node snoops cluster 1 with SnpShared, and cluster 1
answers I and passes its data. Cluster 0 gets CompData SC. The home node then
serves the WriteBack, and cluster 1 can only send CopyBackData with state I,
which the rules table rejects (legality 2). In the model a held WriteBack whose
requester was snooped by the open transaction is legal with any state. The
held slot keeps a bit, set at hold time from B.snooped and by each later snoop
to that cluster, and the promotion copies it into the entry. The design keeps
no such bit, so CopyBackData may carry any defined state and legality 2 no
longer applies to WriteBack.

*A held request that overflows* (``HELD_OVERFLOW_PROMOTES``). Cluster 1's
ReadShared is open, and cluster 0's is held while the held table is full.
Cluster 0's pending bit is set with no slot. After cluster 1 completes, the
home node serves cluster 0. Its CompData is not judged, as the bank rules say,
but nothing clears the pending bit, so the entry stays awaiting and the sweeper
raises timeout 2 once the line is quiet. The model promotes such a request on
its first event, as a transaction of unknown opcode under a full mark, and its
first completion completes it. The design promotes nothing. The events of a
pending bit with no slot are not judged and restart the mark, and the
completion clears the pending bit.

*A request lost to a conflict* (``MARK_COVERS_MISMATCH``). Line O holds the
entry. Cluster 0's ReadShared on our line is a conflict and is not tracked.
When O completes, cluster 1's ReadShared on our line, which the home node
holds behind cluster 0's, finds the entry free and is allocated. A conflict
mark leaves the holding line judged, so cluster 0's own CompData becomes a race
3. With three clusters the same case gives unexpected 1, for a snoop of the lost
request on an awaiting entry. Under an entry mark the model judges neither race 3
nor unexpected 1, and an event of a held requester on an open entry under a
mark closes the open transaction as lost and promotes the held request. The
design judges an event under a conflict mark only when it is of the holding
line and matches the open transaction or a held request, and closes nothing
as lost.

The other points that the model had to settle are now rules of the Trough-CPC
interface: a completion that is not judged still completes, an event on an
awaiting entry from a requester with no pending bit is unexpected 1, the order
of codes within a class, and the cover of a restarted mark. Two more are the
model's own. Once the home node has completed a CleanUnique whose requester
lost its copy to a snoop, the requester stays in I, and the checker does not
care. A WriteBack from UC is allowed, and Evict is allowed from SC and UC.

Pipeline model
--------------

The pipeline model holds one bank at the smallest size that shows the plan
review's DR-2 and DR-5. That is a queue of two events, two table entries, two
lines that share entry 0, and entry 1, which only the sweeper visits. Each rule
is one clock edge. Issue edges alternate with check edges, and the registers
are those of the Trough-CPC design specification: the issue register, the
read-stage register, the read-data register with its forward-hit bit, and the
write register. The SRAM reads on check edges and writes the write register on
issue edges. The check stage takes the write register in place of the read
words when the entry indices are equal. Tables A and B are one record per entry,
since both are read and written at the same address in the same slots.

Time advances in coarse ticks, one per 64 cycles, with TIMEOUT = 1. A tick comes
only when no event is queued or in flight, because the real interval is far
longer than the queue and pipeline. Each line sends one ReadUnique with its
snoop, response and CompData, and the bank gets at most one event a cycle.
Events every cycle outrun the bank's one operation every two cycles, so the
queue fills and drops, which marks the bank. A line may stall at any point,
and its remaining events then come late. A line that doesn't stall completes
within one interval.

A reference copy of both tables is updated in op order at the check, and the
model asserts:

- every op sees the latest update of its entry, and no update is lost (the
  table equals the reference copy at every edge);
- no line's open transaction is overwritten by another line's;
- a sweep never times out a finished transaction, which is one whose
  completion was checked or dropped;
- a stall raises at most one timeout, and a timeout is raised only on a
  stalled transaction;
- legal traffic raises no fault, and a late event may only be unexpected 1.

The sweeper takes every issue slot of an empty queue and may take any other.
This covers the forced slot after 31 and every shorter count. The 31 bound
itself and the pass of at most 16,384 cycles are checked by the transaction
model. The model leaves out the held-request table, malformed flits, records
and counters, and the SRAM output latch. The read-data register samples the
SRAM output before that edge's write, so the latch adds nothing.

With the forwarding of the design the model passes. The plan's first choices
fail within a second:

- Forwarding keyed on the line (``FORWARD_BY_ENTRY`` off): B's request two cycles
  after A's reads entry 0 before A's allocation is written and allocates over
  A.
- Sweeps outside forwarding (``SWEEP_FORWARDS`` off): a sweep issued right after
  A's request reads the free entry and writes it back over A's allocation.

The model also found one fault on legal traffic in the lost-tracking rules
(``DROP_COVERS_OPEN``). Line B opens entry 0. Its response and CompData find
the queue full and are dropped, which marks the bank. The home node has
completed B, but the entry stays open. With the rules as first written the
bank mark ends one interval after the drop, and the sweeper reaches B's entry later, anything up to one pass of
16,384 cycles, and raises timeout 1 for a finished transaction. By the same
rules a new request of B's requester on B's line after the mark would be race 1,
and another cluster's would be held and then judged against the dead
transaction. The model now treats every transaction open in the bank at a
drop, including one whose request was queued or in flight, as under the bank
mark until it completes or the sweeper frees it, with no fault. The design
takes the simpler form. Its bank mark lasts T + 258 coarse units, one
interval, one pass and two units for queue and pipeline wait, which covers the
same transactions at the cost of judging nothing in the bank for one more
pass.

Transaction model
-----------------

The generator starts one transaction a cycle at a uniform random 40-bit line,
never reusing a line, with a random requester among clusters 0 to 3. Half are
ReadShared and half ReadUnique. SNP goes to another cluster 6 cycles after the
REQ, its SnpResp comes at 26 cycles and the CompData at 40. A ReadShared
snoop keeps SC or I with equal chance, and the grant is SC, or UC when the snoop
left I. A ReadUnique snoop gives I, and the grant is UC or UD. Transaction IDs
count per requester, modulo 256.

The bank model places lines with the entry and hash of the Trough-CPC
interface (Line placement). Each bank takes up to four events a cycle in lane
order and issues one every two cycles. A sweep takes the slot when the queue
is empty, or after 31 pops. Events that don't fit are dropped, and a slot
freed by an issue takes a write at the same edge, as in the bank RTL. The model is written
twice. A vectorized version runs every depth and seed of a bank count at once,
and an event-by-event version checks it in the tests. Capacity conflicts are
counted in arrival order, so a request in the same cycle as the holder's
CompData still conflicts. Mark ages leave out queue waits, which are a few
cycles against an interval of T units of 64 cycles.

The sizing runs (``make model-sizing``, run record Queue sizing with whole
transactions) lose no event over eight seeds of a million cycles at 16 banks
with 40 entries, at 18 banks with 32, and at 20 banks with 36. At 16 banks, 32
entries lost 6 events in 8 runs, and 36 entries lost 1. The design takes 16
banks with 40 entries. About 0.97 % of requests are capacity conflicts at 16
banks.

The workload vectors (``make model-workload``) hold 12,100 transactions with
seed 2024. At the package's sizes they drop nothing, and the largest queue
occupancy is 19. The bench must count 120 capacity conflicts and no held
overflow. With marks that outlast the run (T of at least 190) it must count 527
events under conflict marks, by the rule that a restarted mark keeps its cover.

The model also checks the interface's claims on placement. The bank is spread
evenly for every count from 10 to 20 (over any 2^16 consecutive lines the
counts differ by at most one). A plain bit slice fails that test at 10 banks.
Neighbouring lines mostly fall in different banks, but not always. At 11
banks, lines 0x645e0007 and 0x645e0008 both fall in bank 5.

Directed cases
--------------

``make model-cases`` writes ``tests/cases/*.case`` and ``index.txt`` from the
transaction model, with lines chosen for the package's ``NUM_BANKS``.

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - case
     - shows
     - listed
   * - two_lines_one_entry
     - DR-2: B's request two cycles after A's on bank 3 entry 0x25 conflicts,
       and A is still judged (legality 2 on its completion)
     - yes
   * - entry_reused_after_completion
     - DR-2: a request two cycles after another line's completion is
       allocated (legality 4 on its bad snoop)
     - yes
   * - late_response_after_timeout
     - DR-5: a stall gives one timeout 1, and its late response and
       completion raise nothing
     - yes
   * - sweep_after_completion
     - DR-5: 264 transactions arranged so that a sweep follows a request
       and a completion on their own entry at nearly every pointer offset, with
       no fault
     - yes
   * - held_overflow_served
     - MC-3: a served overflowed held request leaves nothing to time out
     - yes
   * - dropped_completion
     - MC-1: a transaction whose completion was dropped is freed with no fault
     - after the RTL
   * - write_back_after_snoop
     - MC-2: CopyBackData I after the writer was snooped is legal
     - after the RTL
   * - conflict_lost_request
     - MC-4: the completion of a request lost to a conflict is not judged
     - after the RTL

The last three encode rules that the Trough-CPC interface now states. They
stay commented out in ``index.txt`` until the bank RTL follows them.
