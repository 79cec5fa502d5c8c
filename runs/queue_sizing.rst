Queue sizing with whole transactions
====================================

The bank queues were sized by the transaction model: one legal ReadShared or
ReadUnique a cycle at uniform random lines, each with its snoop, response and
CompData 6, 26 and 40 cycles after the request. Each bank queue takes up to four
events a cycle, issues one every two cycles, gives a slot to the sweeper when it
is empty or after 31 pops, and drops what doesn't fit. As in the bank RTL, a
slot freed by an issue takes a write at the same edge. Every pair below ran for
one million cycles with each of eight seeds, with four million events per run.
The traffic doesn't depend on the bank count, so every pair sees the same eight
runs.

The model places lines as the design does, with the bank taken as
``(hash * NUM_BANKS) >> 16`` (Trough-CPC interface, section Line placement).
That spreads lines evenly for any count from 10 to 20, which the model's tests
check for each count, so 10, 12 and 14 banks ran on the model unchanged.

Runs
----

=====  ======================================================================  =======  ========
run    command                                                                 workers  run time
=====  ======================================================================  =======  ========
M1     ``python3 model/cpc_model.py sizing`` (make model-sizing)               3        45 s
M2     ``... sizing --banks 10 12 14 --depths 32 48 64 96 128 192 256 512``    3        41 s
M3     ``... sizing --banks 10 12 14 --depths 48 49 50 64 65 96 114 115 128``  3        40 s
M4     ``... sizing --banks 16 18 20 --depths 30 31 32 33 36 37``              3        42 s
=====  ======================================================================  =======  ========

Run M1 repeats the first sizing run of 16 to 20 banks on the current model and
gave every figure of it again, so the traffic and rules are the same for the
new bank counts. Each run writes its whole table to the file given by
``--out`` (``build/model/sizing.txt`` by default).

Depths were searched in two steps. The queue's contents are the same at every
depth until its first drop, so the largest occupancy in a run without loss is
the smallest depth without loss over these seeds. Run M2 found that occupancy
on a coarse grid reaching well past it, and run M3 ran that depth and the one
below. Run M4 did the same at 16 to 20 banks.

Results
-------

Events lost are totals per run, one figure for each of seeds 1 to 8. The largest
occupancy is the highest of any queue in any run.

=====  =====  ==================  ==================================  =========
banks  depth  lost per M events   lost per run                        max occ.
=====  =====  ==================  ==================================  =========
10     64     89.8                333/246/286/307/353/307/732/310     64
10     96     2.44                18/1/2/3/7/0/47/0                   96
10     114    0.03                0/0/0/0/0/0/1/0                     114
10     115    0                   0/0/0/0/0/0/0/0                     115
10     128    0                   0 in every run                      115
12     48     4.94                10/24/10/6/43/28/22/15              48
12     64     0.03                0/0/0/0/1/0/0/0                     64
12     65     0                   0/0/0/0/0/0/0/0                     65
12     96     0                   0 in every run                      65
14     32     6.13                16/18/35/13/24/25/54/11             32
14     48     0.06                0/0/0/0/0/0/2/0                     48
14     49     0.03                0/0/0/0/0/0/1/0                     49
14     50     0                   0/0/0/0/0/0/0/0                     50
14     64     0                   0 in every run                      50
16     12     437.0               1727/1672/1626/1929/1868/1790/...   12
16     24     6.28                21/17/13/24/21/52/28/25             24
16     32     0.19                0/0/0/1/0/5/0/0                     32
16     36     0.03                0/0/0/0/0/1/0/0                     36
16     40     0                   0/0/0/0/0/0/0/0                     37
16     48     0                   0 in every run                      37
18     24     1.16                0/1/4/4/0/8/9/11                    24
18     32     0                   0 in every run                      31
18     36     0                   0 in every run                      31
20     24     0.69                0/0/16/0/4/0/2/0                    24
20     32     0.03                0/0/1/0/0/0/0/0                     32
20     36     0                   0 in every run                      33
=====  =====  ==================  ==================================  =========

Capacity conflicts are 1.54 % of requests at 10 banks, 1.29 % at 12, 1.10 % at
14, 0.97 % at 16, 0.86 % at 18 and 0.78 % at 20, since fewer banks hold fewer
line-table entries. With TIMEOUT at its reset value and no drops, 4.0 %,
3.0 %, 2.3 %, 1.9 %, 1.6 % and 1.3 % of events fall under conflict marks.

The loss falls slowly with depth because it comes from rare bursts on one bank.
At 16 banks the largest occupancy reached 37, so 32 entries lose a few events in
every few million, and 36 entries still lost one event in 32 million. With
fewer banks each bank's share of the four events a cycle comes closer to the
0.484 that it serves (0.4 at 10 banks), and the queue runs much fuller.

The same runs count the events whose issue was delayed by a forced sweep
although they arrived into an empty queue, or into one whose last event issued
at that edge. There are about 1,520 per million cycles at 10 banks, 1,320 at
12, 880 at 14, 550 at 16, 320 at 18 and 200 at 20. Such an event's fault is one
slot late, which the Trough-CPC interface allows under Timing of events.

Smallest depths
---------------

Each queue entry k is loaded from column bus k mod 4, while the lanes are
rotated onto the columns by the count of events written, mod 4. The two agree
after the write pointer wraps only if ``QUEUE_DEPTH`` is a multiple of four, so
the depth that can be built is the smallest depth without loss rounded up to
the next multiple of four. The RTL doesn't check this, and a depth of 37 would elaborate and store
events in the wrong entries.

=====  =============  ===================  =========  =======
banks  no loss from   one depth below      buildable  entries
=====  =============  ===================  =========  =======
10     115            1 lost, seed 7       116        1,160
12     65             1 lost, seed 5       68         816
14     50             1 lost, seed 7       52         728
16     37             1 lost, seed 6       40         640
18     31             1 lost, seed 8       32         576
20     33             1 lost, seed 3       36         720
=====  =============  ===================  =========  =======

The minima at 16 to 20 banks are from run M4, and the other rows from run M3.

Cells
-----

Runs Q synthesized the frozen RTL (commit 5686cf4) with only ``NUM_BANKS`` and ``QUEUE_DEPTH`` changed in the package,
by ``make -f tools/tools.mk synth`` at 4 threads, one pair at a time, in 2 to
4 s each. There were 21 pairs: 16 banks at depths 32 to 64, depth 40 at 10 to
20 banks, 10 banks at depths 96 to 128, and every buildable pair of the tables
above. At 16 x 40 synthesis gives 130,009 cells and 58,994 registers, the
count of runs R and N. Cells are counted as the synthesis report counts them,
with the SRAM macros.

=====================================  =======  =======================================
unit at 16 x 40 (run Q)                cells    note
=====================================  =======  =======================================
``cpc_bank_queue``                     3,932    2,756 registers, 2,560 of them storage
bank pipeline and its clock gates      3,336
``cpc_held_table``                     171
``cpc_sweeper``                        44
SRAM wrappers (two)                    12       the two macros included
one bank                               7,495
16 banks                               119,920
``cpc_fault_collect``                  3,426    10,700 at trial synthesis
``cpc_error_unit``                     2,596
``cpc_link`` and FIFOs                 1,959
``cpc_decode``                         754
``cpc_tap_capture``                    360
top                                    994      dispatch, clear controller, cycle counter
whole design                           130,009
=====================================  =======  =======================================

A least-squares fit over the 21 runs Q gives, with B banks and depth D:

.. code-block:: text

   cells = 105 B D + 3,300 B + (190 B + 300) + 6,700

========================  ================================  =========================================
term                      cells                             from runs Q
========================  ================================  =========================================
queue entries             105 an entry                      slope over depth at 10 and at 16 banks
bank logic                3,300 a bank                      the fit's share of a bank not set by D
fault collection          190 a bank, plus 300              ``cpc_fault_collect``, 2,228 to 4,044
                                                            cells at 10 to 20 banks
fixed part                6,700                             error unit, link, decode, taps and top,
                                                            6,529 to 6,868 in every run
========================  ================================  =========================================

An entry is 64 storage flops (the event word), 3 pointer flops (the write
pointer and both copies of the read pointer), 2 clock gates and about 36 cells
of write enable and head select. A quarter to a third of the per-entry cells
are counted in the bank's own cells rather than the queue's, since synthesis
optimizes across the queue's border. The bank logic is the pipeline, the
held-request table, the sweeper, the macro wrappers with their two macros and
the queue's lane rotation and drop register. The fixed part holds the
crossbar, because the lane buses are plain wires to every bank and only the
bank-select compares in dispatch are cells.

At 16 x 40 the terms are 67,200, 52,800, 3,340 and 6,700, or 130,040 against
the 130,009 synthesized. Over the 21 runs Q the formula is within 1.2 % above
(16 x 48) and 3.0 % below (16 x 64) the synthesized count, and within 0.7 %
at the smallest buildable pair of each bank count.

========  ========  ==================  =====================
banks     depth     cells (formula)     cells (run Q)
========  ========  ==================  =====================
10        115       about 162,700       not built
10        116       about 163,700       164,899
10        128       about 176,300       176,558
12        65        about 130,800       not built
12        68        about 134,600       133,845
12        96        about 169,800       169,043
14        50        about 129,400       not built
14        52        about 132,300       132,345
14        64        about 149,900       149,450
16        37        about 125,000       not built
16        40        about 130,000       130,009
16        48        about 143,500       141,722
18        31        about 128,400       not built
18        32        about 130,300       130,146
18        36        about 137,900       137,841
20        33        about 146,100       not built
20        36        about 152,400       152,267
========  ========  ==================  =====================

Choice
------

No pair without loss comes near the 110,000 synthesized cells that the plan
took as the most that one sign-off run fits (Trial synthesis and the size,
and finding DR-11 of Trough-CPC design review), and the first plan's 80,000
is further still. That limit did not hold: run N signed off the whole block
at 130,009 cells. The
nearest buildable pair is 16 banks with 40 entries at 130,009 cells. 18 x 32
is 137 cells larger, and 14 x 52 and 12 x 68 are larger by about 2,300 and
3,800. The count is flat near 16 banks because a bank costs about as much as
the entries it saves. Two more banks add about 6,980 cells of bank logic and
fault collection and save 64 entries, about 6,720 cells. With fewer banks the
deeper queues cost more than the banks save, a little at 12 and 14 banks and a
great deal at 10, where the queue needs 116 entries. Depth 37 at 16 banks,
about 125,000 cells, would be the smallest of all, but the queue's columns
need a multiple of four.

We keep 16 x 40. It has the fewest cells of the buildable pairs, and three
entries above the largest occupancy seen. It keeps the 32 table macros in eight columns of
four (Trough-CPC design specification, section Floorplan), and its layout has
passed sign-off in run N. 18 x 32 would have one entry to spare and four more
macros, which the eight columns don't hold. Since the bank count and depth
can't bring the design down to 110,000, that has to come from the cost of an
entry beyond its flops (41 cells, 26,240 at 16 x 40) or from the bank logic
(52,800).

The bench's sustained workload (12,100 transactions, seed 2024) drops nothing
at 16 banks with 36 entries, and its largest occupancy is 19. It therefore
doesn't show the difference between these depths. The figures above are the
evidence for the depth.

Not checked
-----------

Queue waits are left out of mark ages, and the model has no held-request table
(no request is held in this traffic). Eight seeds can't bound the loss at the
chosen depth below about one event in 32 million. At every bank count the
depth just below the minimum lost exactly one event in one seed, so another
seed could raise any minimum by an entry or more, and the rounding to a
multiple of four is all the margin at 10 banks (one entry). The rule of four is
read from the queue RTL and was not run in simulation, and no run Q was made
at a depth that isn't a multiple of four. Runs Q stop at synthesis, so their
counts hold no scan, hold or clock buffers, and no floorplan was drawn for
another bank count. The formula is a fit to runs Q and its largest miss,
3.0 % at 16 x 64, is not explained.
