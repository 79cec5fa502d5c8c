Trough-CPC interface
====================

Trough-CPC watches the four channels of one home node and reports coherence
protocol faults. This document gives everything that can be seen at its ports
and through its registers: the flit formats it reads, the rules it checks, the
records and packets it sends, and its resets. The testbench and the reference
model are written from it. Where two requests can meet on one line, entry,
queue or register, the outcome is stated here, or it is stated that the order
is free.

Ports
-----

All ports are on ``trough_cpc``. Tap inputs are sampled on the rising edge of
``clk``, link ports on the rising edge of ``link_clk``.

===================  =====  =====  ==========  =========================================================================
port                 dir    width  clock       use
===================  =====  =====  ==========  =========================================================================
clk                  in     1                  main clock, 869.5 ps
rst_n                in     1      async       main reset, active low
tap_req_valid        in     1      clk         REQ flit valid
tap_req_flit         in     128    clk         REQ flit
tap_snp_valid        in     1      clk         SNP flit valid
tap_snp_flit         in     96     clk         SNP flit
tap_rsp_valid        in     1      clk         RSP flit valid
tap_rsp_flit         in     64     clk         RSP flit
tap_dat_valid        in     1      clk         DAT header valid
tap_dat_hdr          in     64     clk         DAT header (no payload)
fault_pulse          out    1      clk         high for one cycle for each cycle with a fault or a pulsed capacity record
link_clk             in     1                  safety-link clock, 2.5 ns, asynchronous to clk
link_rst_n           in     1      async       link reset, active low
link_rx_valid        in     1      link_clk    configuration word valid
link_rx_data         in     32     link_clk    configuration word
link_rx_ready        out    1      link_clk    configuration word accepted
link_tx_valid        out    1      link_clk    report word valid
link_tx_data         out    32     link_clk    report word
link_tx_ready        in     1      link_clk    report word accepted
scan_en              in     1      static      scan shift enable
scan_in              in     K      clk, link   scan chain inputs
scan_out             out    K      clk, link   scan chain outputs
===================  =====  =====  ==========  =========================================================================

K is ``SCAN_CHAINS`` = 56, a constant of the design package that CONFIG
reports. Chain 0 is on ``link_clk`` and chains 1 to K-1 on ``clk``. In functional mode ``scan_en`` is 0, and ``scan_out`` is
driven low until the chains are stitched in the layout.

The taps have no backpressure. A flit is taken whenever its valid is high at a
rising edge of ``clk`` and the main domain is out of reset.

Flit formats
------------

Every flit carries even parity: the XOR of all its bits, the parity bit
included, is 0. Fields marked "ignored" may hold any value, and count only in
the parity. A line address is bits [45:6] of the 46-bit physical address, 40
bits in all. Clusters are numbered 0 to 7, and the SoC uses 0 to 3.

The same fields stand at the same places in all four formats:

=========  ==========================  =============================================
bits       field                       note
=========  ==========================  =============================================
[3:0]      opcode                      per channel, below
[6:4]      cluster                     SNP: snooped cluster. RSP: responding cluster (SnpResp), ignored (Comp). REQ, DAT: ignored
[7]        flag                        RSP: PassDirty. Others: ignored
[10:8]     requester                   the cluster that sent the transaction's request
[18:11]    txn_id                      the requester's transaction ID
[21:19]    state                       RSP, DAT: cache state. REQ, SNP: ignored
[61:22]    line address                40 bits
[W-2:62]   ignored                     W is the flit width
[W-1]      parity                      even parity over the whole flit
=========  ==========================  =============================================

Opcodes:

=======  ======  ===============  ===========================================
channel  value   name             meaning
=======  ======  ===============  ===========================================
REQ      0       ReadShared       read, shared copy wanted
REQ      1       ReadUnique       read, unique copy wanted
REQ      2       CleanUnique      upgrade to unique, no data
REQ      3       WriteBack        write back a dirty or clean unique copy
REQ      4       Evict            drop a clean copy, no data
SNP      0       SnpShared        snooped cluster may keep a shared copy
SNP      1       SnpUnique        snooped cluster must invalidate
RSP      0       SnpResp          snoop response, state is the snooped cluster's final state
RSP      1       Comp             completion of CleanUnique or Evict
DAT      0       CompData         read data to the requester, state is the granted state
DAT      1       CopyBackData     write-back data from the requester, state is the state it held
=======  ======  ===============  ===========================================

Every other opcode value is undefined. Cache states are I (0), SC (1), UC (2),
UD (3) and SD (4). Values 5 to 7 are undefined.

A flit is malformed when its parity is wrong, when its opcode (all four bits)
is undefined for its channel, or when it has an undefined state and its opcode
reads the state (SnpResp, CompData and CopyBackData). A parity error gives
malformed code 1 even when the opcode or state is undefined too. A malformed
flit still goes to the bank that its line field selects and takes a queue
place there like any other event.

Line placement
--------------

Each line address L (40 bits) selects one bank and one entry of that bank's
line table. With ``rev16`` the reversal of a 16-bit value's bit order, and
``^`` the XOR:

.. code-block:: text

   tag   = L[39:8]
   entry = L[7:0] ^ L[15:8] ^ L[23:16] ^ L[31:24] ^ L[39:32]
   hash  = rev16(L[15:0]) ^ L[31:16] ^ {L[39:32], L[39:32]}
   bank  = (hash * NUM_BANKS) >> 16

The bank is therefore spread evenly for any ``NUM_BANKS`` from 10 to 20, and
neighbouring lines mostly fall in different banks. The line is recovered from
a record as ``L = {tag, entry ^ tag[7:0] ^ tag[15:8] ^ tag[23:16] ^
tag[31:24]}``.

Protocol rules
--------------

The checker follows one transaction on each line at a time, as the home node
serializes transactions on a line. A transaction starts with its request and
ends with its completion:

===============  ====================  ==================  ============================
request          snoops allowed        completion          legal completion state
===============  ====================  ==================  ============================
ReadShared       SnpShared             CompData            SC, or UC if every snooped cluster answered I
ReadUnique       SnpUnique             CompData            UC or UD
CleanUnique      SnpUnique             Comp                (none read)
WriteBack        none                  CopyBackData        any defined state
Evict            none                  Comp                (none read)
===============  ====================  ==================  ============================

Every snoop of the transaction is to a cluster other than the requester, at
most once per cluster, and is answered by exactly one SnpResp from that
cluster. A SnpResp to SnpUnique must give state I. A SnpResp to SnpShared must
give I or SC. An answer is judged against the snoop kind that its request
allows (SnpShared for ReadShared, SnpUnique for ReadUnique and CleanUnique),
whatever snoop was applied under a mark. The completion must come after the
last snoop response. For ReadUnique and CleanUnique every snooped cluster must
have answered I.

CopyBackData is not checked against the state that the writer held. A cluster
whose WriteBack is held can be snooped by the open transaction meanwhile and
then write back with I or SC, and once the WriteBack is promoted the checker
no longer knows that its requester was snooped. Legality 2 therefore doesn't
apply to WriteBack, which is a known limit.

A second request on a line from a cluster other than the requester, while a
transaction is open, is held by the home node, which is legal. It becomes the
line's transaction when the open one completes and the home node sends the
held request's first snoop or its completion. A second request from the same
cluster on a line where it has a request open or held is a race fault.

Events carry the requester and txn_id of their transaction, and an event whose
requester and txn_id don't match the line's open transaction is judged against
that transaction (a race fault), unless it belongs to a held request (above).
An event of a held request while the line's transaction is open is race 3.
While the line waits for a held request to be served, an event from a cluster
with no request held is unexpected.

Faults
------

A fault is a judged event that breaks a rule. Each fault raises
``fault_pulse`` and writes one fault record. When an event breaks several
rules, the record gives the first class in the order malformed, race,
consistency, legality, unexpected, and within a class the first code in this
order:

===========  ==============
class        code order
===========  ==============
race         1, 3, 2
consistency  1, 2, 3, 4
legality     1, 5, 2, 3, 4
===========  ==============

A ReadShared granted UD, for example, is legality 2 and not legality 3. A
ReadShared granted UC after an answer other than I is legality 3.

=====  ===========  ====  ===================================================
class  name         code  case
=====  ===========  ====  ===================================================
1      consistency  1     SnpResp from a cluster that was not snooped
1      consistency  2     second SnpResp from one cluster
1      consistency  3     completion before every snoop was answered
1      consistency  4     second snoop to one cluster
2      legality     1     SnpResp state not allowed for the snoop kind
2      legality     2     completion state not allowed for the request
2      legality     3     unique completion while a snooped cluster answered other than I
2      legality     4     snoop kind not allowed for the request
2      legality     5     completion kind not allowed for the request
3      race         1     second request from one cluster on one line
3      race         2     snoop to the requester of the open transaction
3      race         3     event whose requester or txn_id is not the open transaction's
4      timeout      1     open transaction older than the timeout interval
4      timeout      2     held request older than the timeout interval
5      unexpected   1     snoop, response or data header on a line with no transaction, or from a cluster with no request held on a line that waits for a held request
6      malformed    1     parity error
6      malformed    2     undefined opcode or state
=====  ===========  ====  ===================================================

Legality 3 applies to a ReadShared granted UC or UD and to every completion of
ReadUnique and CleanUnique. After a judged fault of classes 1 to 5 on an
entry, the entry is freed with its held requests and given a lost-track mark
that covers its line (below), so that one broken transaction raises one fault.
A malformed flit changes no table.

Lost tracking
-------------

The checker never reports a fault that it can't prove. Where it may have lost
an event, the entry or the bank carries a lost-track mark for a while, and
events it would judge there are counted in ``EVENTS_MARKED`` instead, with no
record and no fault. The marks are set as follows.

- Capacity conflict: a request whose entry holds another line. It is counted
  in ``CONFLICTS`` and in a capacity record, and marks the entry with a
  conflict mark, which leaves part of the holding line judged (below). A
  conflict on an entry whose mark covers every event leaves that cover.
- Held-request overflow: a legal held request that finds the bank's
  held-request table full. It is counted in ``CONFLICTS`` and in a capacity
  record, and marks the entry for every event.
- Dropped event: an event that finds its bank queue full. It is counted in
  ``EVENTS_DROPPED`` and in a capacity record, and marks the whole bank. Its
  bank mark covers the checks of time t + 2 and later, where t is the drop's
  time.
- Main reset: the end of every main reset marks every bank.
- A judged fault of classes 1 to 3 or 5, and every timeout free, marks its
  entry for every event.

Capacity events are handled whatever the marks and the check enable. They
are counted, recorded if capacity records are enabled, and set their mark. A
conflict or held-request overflow under a mark also counts in
``EVENTS_MARKED`` while the check enable is set, and a dropped event counts
only in ``EVENTS_DROPPED``. Malformed flits are judged whatever the marks,
since they need no history.

Under an entry mark, an event is judged only when the mark is a conflict mark,
the event is of the line that holds the entry, and its requester and txn_id
match the open transaction or one of the line's held requests. Every other
event under the mark may belong to a request lost to the conflict, so it is
not judged. An event that would be a fault under a mark restarts the entry's
mark for a full interval. The restarted mark covers the holding line too when
the event is of that line or the entry holds no line, and otherwise keeps its
cover.

The tables are updated under a mark as usual. Requests allocate and are held,
held requests are promoted, and an event whose requester and txn_id match
applies its update (snoop, answer and state, completion) even when it breaks a
rule, so a completion that is not judged still completes its transaction.

A held request that overflowed has a pending bit but no place in the table.
Its events are not judged and restart the entry's mark, and its completion
clears the pending bit, which frees the entry or leaves it waiting for the
next held request. While another transaction of the line is open, its events
are race 3.

An entry mark is in force while its age in units of 64 cycles is at most the
TIMEOUT value ``T``. A bank mark lasts ``T`` + 258 units, which is one
interval, one sweeper pass of 256 units and two units of queue and pipeline
wait. That is long enough for the sweeper to free, silently, every entry that
was open when the mark was set, because a dropped completion would otherwise
leave a stale open entry that times out falsely.

Timing of events
----------------

Events from the four taps in one cycle enter their banks in the fixed order
REQ, SNP, RSP, DAT, so same-line events of one cycle are judged in that order.
Events on one line from different cycles are judged in arrival order. Each
bank issues one table operation every two cycles, at the edges E + 2k
(cycles as in Resets). A flit valid at a tap in an even cycle c raises
``fault_pulse`` in cycle c + 8 when its bank is idle, and one valid in an odd
cycle in c + 9. This bound of 9 cycles holds whenever the event finds its
bank queue empty and no forced sweep is due. An update is always seen by the
next operation on the same entry, including a sweep.

Each bank has a queue of ``QUEUE_DEPTH`` events. A place freed by an issue
takes a new event at the same edge. A queue that is full drops the events
that don't fit, the later taps' events first in the order above.

Each bank has a sweeper that visits its 256 entries in turn. Each sweeper
starts at entry 0, with its slot count at 0, when the internal reset ends. It
takes an issue slot when the queue is empty, and after 31 slots without a
sweep it takes the next slot anyway, so a whole pass takes at most 16,384
cycles. A forced sweep
comes only after 31 slots in a row went to events, which is bank contention.
It can delay an event that found the queue empty by one slot, so that its
pulse comes up to cycle c + 11. The reference model sees about 550 such events
per million cycles at 16 banks.

A sweep acts on an entry as follows when the timeout enable is set. Timeouts
depend on that enable only, not on the check enable, and entry marks don't
suppress them.

- An open transaction whose age is above ``T`` is timed out with code 1.
- Otherwise a held request of the entry whose age is above ``T`` is timed out
  with code 2, the one in the lowest-numbered place of the held-request table
  if several are. This can happen on an open entry, when an older held request
  waits behind a younger one that the home node served first.
- A waiting entry whose only held requests overflowed is freed silently once
  its age, counted from the completion that left it waiting, is above ``T``.
- Under a bank mark a timeout frees the entry with no fault.

Ages are in units of 64 cycles and count from the check of the request, also for a
held request and for a held request that became the open transaction. A
timeout fault is therefore raised at least 64·T + 1 cycles and at most
64·(T + 1) + 16,384 + 1 cycles after that check. Ages are counted modulo 2^15
units (2,097,152 cycles). A transaction or held request left open that long,
which is possible only while the timeout enable is cleared, is judged by its
age modulo that range.

Records
-------

Every record is 128 bits.

==========  ============  =====================================================
bits        field         content
==========  ============  =====================================================
[31:0]      time          ``clk`` cycle count, below
[63:32]     tag           line address bits [39:8]
[71:64]     entry         entry index
[76:72]     bank          bank index
[79:77]     requester     the event's requester field
[82:80]     cluster       the event's cluster field
[90:83]     txn_id        the event's txn_id
[93:91]     opcode        the event's opcode, low 3 bits
[95:94]     channel       0 REQ, 1 SNP, 2 RSP, 3 DAT
[98:96]     state         the event's state field
[103:99]    reserved      0
[111:104]   count         capacity records: events merged, saturating at 255. Others 1
[117:112]   code          from the fault table, or the capacity code
[121:118]   class         1 to 6 for faults, 8 for capacity
[127:122]   reserved      0
==========  ============  =====================================================

A timeout record takes its requester, txn_id and opcode from the open
transaction (timeout 1) or from the held request that timed out (timeout 2),
and its cluster, channel and state are 0.

Capacity records have class 8 and code 1 (conflict), 2 (dropped event) or 3
(held-request overflow). A capacity record holds the fields of the event that
started it. A conflict or overflow goes before drops of the same time, and the
drops of one cycle go in lane order. Each bank keeps at most one capacity
record waiting. Further capacity events of that bank add to its count until
fault collection takes the record (below), and an event after the take starts
a new record.

The time of a fault or timeout record is the cycle of its check, which is the
cycle before its ``fault_pulse``. A capacity record has the cycle in which its
bank first shows it. For a conflict or a held-request overflow that is the
cycle of the check, and for a dropped event the tap cycle + 4. The time of a
capacity event, below, is the time that a record of its own would have.

Fault collection moves at most one record a cycle into the record register,
from which the store writes it. Cycles whose count is 3 modulo 8 are read
slots, in which the store reads a record for the link and writes none, so a
record held in the register in a read slot stays there for the next cycle. In
every other cycle the register is written and can take a new record at the
same edge. Fault and timeout records go ahead of capacity records:

- A fault or timeout record of time f waits from cycle f + 1. In a cycle with
  no take, where the register doesn't hold a record in a read slot, one
  waiting fault record is copied into the register.
- A capacity record of time r asks to be taken from cycle r + 1. A take
  starts in cycle s when no fault record waits in s (one copied in s
  included), no take is in s, and the register doesn't hold a record in a
  read slot. The round robin picks among the records that ask in cycle s.
  The take is in cycle s + 1, at whose end the record is copied into the
  register.
- Each kind has its own round robin. It picks the lowest waiting bank above
  the one it picked last, else the lowest, and starts at bank 0 after a main
  reset.

The take cycle t is the boundary of the record. A capacity event of the bank
with a time of at most t joins the record, and one with a time of t + 1 or
later starts a new record. With nothing else waiting, a record of time r is
taken in cycle r + 2, so a bank whose queue stays full gives a record every
three cycles, each with the drops of three tap cycles. Take three fault
records and a conflict record, all of time 1001. The fault records are copied
in cycles 1002, 1004 and 1005, since 1003 is a read slot with a record held.
The take starts in cycle 1006 and is in 1007, so a conflict of time 1007
joins the record and one of time 1009 starts a new record.

While CTRL bit 4 is set, each new capacity record raises ``fault_pulse`` in
the cycle after its time. For a conflict or an overflow that is the cycle in
which a fault of the same check would pulse, and for a dropped event the tap
cycle + 5. Events that join a waiting record raise no pulse, and a record that
starts in the cycle after a take pulses like any other. ``fault_pulse`` is
high in cycle n + 1 when cycle n has a fault, a timeout or a pulsed capacity
record, so a fault and a capacity record of one cycle, or the records of
several banks, give one high cycle. A record pulses when bit 4 is set in the
cycle of its time. A CTRL write that takes effect at edge E + m therefore
applies bit 4 to the records of time m and later, and SNAP_CYCLE reads m - 1
when the write takes a snapshot. With CTRL bit 2 clear there is no capacity
record, so there is no capacity pulse either.

Each bank holds one fault record waiting. A fault record that finds it taken
is lost (the older is kept) and counted in ``RECORDS_LOST``. The store keeps
the last 128 records. Every record written is also reported on the link in
the order written, and it counts as reported when the last word of its packet
is taken. A record overwritten before it was reported is counted in
``REPORTS_LOST``. One store cycle in eight is kept for report reads, so
reports keep flowing during a record storm.

Link packets
------------

A word moves on the link at a rising edge of ``link_clk`` where valid and
ready are both high. Once ``link_tx_valid`` is high it stays high with the
same word until it is taken or a link reset comes. The safety island may hold ``link_tx_ready`` low
for any time.

Configuration packets (island to block) have two words:

=====  =====================================================
word   content
=====  =====================================================
0      [31:28] type: 1 write, 2 read. [27:8] reserved, 0. [7:0] register address
1      write data: CTRL in [4:0] and TIMEOUT in [13:0], every bit above
       the register's field reserved, 0. For a read, reserved, 0
=====  =====================================================

A packet is malformed when it has another type, when it writes any address but
0x00 and 0x01, or when one of its reserved bits is set. A malformed packet is
discarded whole and counted in ``RX_ERRORS``: no register is written, no
snapshot is taken and a read is not answered. The reserved bits guard the link
against a corrupted word, which would otherwise change a register or go
unnoticed. Every other read is answered by a register packet. Packets are
applied and answered in the order in which their last words are taken, so a
read sees every write taken before it. Only one read can wait for its
answer. The second word of a read, malformed or not, is not taken until the
register packet of the last answered read has been sent whole, so with
``link_tx_ready`` held low ``link_rx_ready`` can stay low for as long.

Report packets (block to island) have five words:

=====  =====================================================
word   content
=====  =====================================================
0      [31:28] type: 5 record, 6 register. [27:24] sequence number.
       [23:16] register address (register packets), else 0.
       [15:0] XOR of the 16-bit halves of words 1 to 4
1      record [31:0], or the register value
2      record [63:32], or 0
3      record [95:64], or 0
4      record [127:96], or 0
=====  =====================================================

The sequence number counts packets from 0 after a link reset, modulo 16. A
register packet goes ahead of the records still in the store, but behind up to
three record packets already queued for the link. Packets are assembled and
sent in the link domain, so a packet that has started is always sent whole.
One idle link cycle follows each packet, so a packet takes 6 link cycles
(15 ns), about 17 ``clk`` cycles.

Registers
---------

=======  ===============  ======  ==========  ========================================================================================================================================
address  name             access  reset       content
=======  ===============  ======  ==========  ========================================================================================================================================
0x00     CTRL             rw      0x7         [0] check enable. [1] timeout enable. [2] capacity records enable. [3] snapshot (write 1, reads 0). [4] capacity pulse enable
0x01     TIMEOUT          rw      320         [13:0] timeout interval T in units of 64 cycles
0x02     STATUS           ro      0           [0] a bank mark is in force (live). [1] a record was lost (sticky)
0x03     ID               ro      0x43504302  design identifier, the low byte the revision
0x04     CONFIG           ro                  [4:0] NUM_BANKS. [15:8] QUEUE_DEPTH. [23:16] SCAN_CHAINS
0x10     SNAP_CYCLE       ro      0           the ``clk`` cycle whose counter values the last snapshot copied
0x11     EVENTS_DONE      ro      0           events checked by the banks, malformed ones and those with checking disabled included (sweeps not counted)
0x12     EVENTS_DROPPED   ro      0           events dropped at a full queue
0x13     EVENTS_MARKED    ro      0           events not judged because of a mark, while the check enable is set
0x14     CONFLICTS        ro      0           capacity conflicts and held-request overflows
0x15     FAULTS           ro      0           judged faults of classes 1 to 3, 5 and 6
0x16     TIMEOUTS         ro      0           timeout faults
0x17     RECORDS_LOST     ro      0           fault records lost before the store
0x18     REPORTS_LOST     ro      0           records overwritten, or lost on the link, before they were reported
0x19     RECORDS_WRITTEN  ro      0           records written to the store
0x1A     RX_ERRORS        ro      0           configuration packets discarded
=======  ===============  ======  ==========  ========================================================================================================================================

Revision 1 (ID 0x43504301) has no CTRL bit 4. It discards a CTRL write with
bit 4 set as malformed and counts it in ``RX_ERRORS``, and no capacity record
raises its ``fault_pulse``. The island therefore reads ID before it sets the
bit. With bit 4 clear, revision 2 behaves as revision 1 at every port but ID.

Registers 0x10 to 0x1A are 32 bits. The counters 0x11 to 0x1A wrap, and they
count from 0 after a main reset. A read of 0x10 to 0x1A returns the value
copied by the last snapshot, which copies every counter in the same ``clk``
cycle. The copy holds exactly the bank events whose record time is at most
SNAP_CYCLE - 3, but ``EVENTS_DROPPED`` holds the drops of time at most
SNAP_CYCLE - 2, because a drop's count reaches fault collection one cycle
before its time. Any other address reads 0. A read of STATUS that takes
effect at edge E + m shows in bit 0 whether a bank mark covered the checks of
time m - 2. STATUS bit 1 is set by any increment of ``RECORDS_LOST`` or
``REPORTS_LOST`` and cleared only by a main reset.

A configuration write takes effect at the fourth or fifth rising edge of
``clk`` after the ``link_clk`` edge that took its last word, and a snapshot is
taken at that edge. For a write that takes effect at edge E + m, CTRL bits 0
to 2 apply to the checks and capacity records of time m + 1 and later, and bit
4 as given in section Records. A TIMEOUT change reaches the checks, sweeps and bank
marks of time m + 3 and later, because the banks' time base loads at read
edges, and from then on applies to every open transaction, held request and
mark. A mark that already ended because its age passed the limit is not
revived by a later increase.

Resets
------

Both resets are asynchronous and active low, and each is synchronized into
both clock domains. Both clocks must run while either reset is low. Each
reset's minimum length is 4 ``link_clk`` cycles (10 ns).

Main reset (``rst_n``). Let E be the first rising edge of ``clk`` at which
``rst_n`` is sampled high. Cycle n is the clock period that starts at edge
E + n, and the cycle count reads n in cycle n. The reset synchronizer releases
at edge E + 1. Both line tables of every bank are cleared in cycles 1 to 256,
the internal reset is low from cycle 259, and every bank is marked in cycle
259. The first flit taken is one valid in cycle 259, at edge E + 260. Flits
before it are ignored and not counted. The configuration registers take their
reset values, the counters restart from 0 and the record store is emptied.
``fault_pulse`` can still rise at the first ``clk`` edge after ``rst_n``
falls, for a fault or a pulsed capacity record of the cycle in which
``rst_n`` fell, and is low from the second edge. A fall within a flop's
setup time of the first edge may be seen one edge later, as in any
synchronizer.

Link reset (``link_rst_n``). The link domain's framers, the sequence number
and both link outputs are reset. Let L be the first rising edge of
``link_clk`` at which ``link_rst_n`` is sampled high.

First configuration word after a reset. ``link_rx_ready`` rises right after
the later of two ``link_clk`` edges, and the first word can be taken at the
next rising edge:

- after a link reset, edge L + 2, so the first word is taken at edge L + 3;
- after a main reset, the second rising edge of ``link_clk`` after edge
  E + 259, which starts the first ``clk`` cycle out of the internal reset (the main
  domain's ready crosses a two-stage synchronizer), so the first word is
  taken at the third ``link_clk`` edge after edge E + 259.

The main reset's term applies after a main reset alone and after both
together, and it is the later one at the minimum reset length, since the line
tables take 256 ``clk`` cycles to clear. A ``link_clk`` edge that falls within
a flop's setup and hold window of edge E + 259 may count or not, as in any
synchronizer; everywhere else the cycle is exact.

Each asynchronous FIFO between the domains is held in reset while either reset
is low, and each of its sides leaves reset only after both resets are high.
Let F be the first rising edge of ``link_clk`` at which ``rst_n`` or
``link_rst_n`` is sampled low. ``link_rx_ready`` is low right after edge
F + 1, and so is ``link_tx_valid`` when the reset is ``link_rst_n``. Both
outputs change only right after rising edges of ``link_clk``, so a word
offered at edge F or F + 1 moves if valid and ready are high, and both sides
count it. At power-up they are unknown until edge F + 1. A report packet
can still start right after edge F or F + 1, and after edge F + 1 neither
goes high for a new packet until both domains are out of reset. Either
reset loses a register answer that waits or is queued for the link, and the
complete configuration packets that wait to be applied (up to four, not
counted). A link reset reaches the main domain at the second or third
rising edge of ``clk`` after edge F + 1, and a write that takes effect
before that edge is applied. A reset of one domain alone has these effects on the other:

- Main reset alone: the link domain keeps its state. A report packet that has
  started is sent whole. A configuration packet whose first word was taken
  and whose last word is taken after edge F + 1 is completed after the main
  domain leaves reset, and then applied. One whose last word is taken at edge
  F + 1 or earlier is complete in the reset and is lost with the others.
  Records queued for the link are lost, except one whose report packet
  starts right after edge F or F + 1, which is sent whole. The island needs
  no resynchronization.
- Link reset alone: the main domain keeps its tables, configuration and
  counters. Every record queued for the link or being sent counts in
  ``REPORTS_LOST``, exactly. A record already read from the store for
  reporting is not lost and is the first sent after the reset. Report
  packets start again at edge L + 4 at the earliest, once the main domain
  has flushed the tx FIFO and left its side of the FIFO reset. A
  configuration packet cut by the reset is discarded and not counted in
  ``RX_ERRORS``.

In shift mode (``scan_en`` high) the SRAMs are disabled.
