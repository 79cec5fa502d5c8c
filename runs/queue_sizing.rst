Queue sizing with whole transactions
====================================

The bank queues were sized by the transaction model: one legal ReadShared or
ReadUnique a cycle at uniform random lines, each with its snoop, response and
CompData 6, 26 and 40 cycles after the request. Each bank queue takes up to four
events a cycle, issues one every two cycles, gives a slot to the sweeper when it
is empty or after 31 pops, and drops what doesn't fit. As in the bank RTL, a
slot freed by an issue takes a write at the same edge. Every pair below ran for
one million cycles with each of eight seeds, with four million events per run.

.. code-block:: text

   python3 model/cpc_model.py sizing        # make model-sizing, 3 workers, 48 s

Results
-------

Events lost are totals per run, one figure for each of seeds 1 to 8. The largest
occupancy is the highest of any queue in any run.

=====  =====  ==================  ==================================  =========
banks  depth  lost per M events   lost per run                        max occ.
=====  =====  ==================  ==================================  =========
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

The full table, with depths 16 and 64 as well, is written to
``build/model/sizing.txt``. Capacity conflicts are 0.97 % of requests at 16
banks, 0.86 % at 18 and 0.78 % at 20. With TIMEOUT at its reset value, 1.9 %,
1.6 % and 1.3 % of events fall under conflict marks.

The loss falls slowly with depth because it comes from rare bursts on one bank.
At 16 banks the largest occupancy reached 37, so 32 entries lose a few events in
every few million, and 36 entries still lost one event in 32 million.

Choice
------

The smallest pair that loses nothing over these runs is 16 banks with 40
entries, with three entries to spare. Among pairs that lose nothing, 18 banks
with 32 entries holds the fewest queue entries (576 against 640), but it has only
one entry to spare and adds two banks of SRAMs and logic. The package now has 16
banks with 36 entries, which lost one event in 32 million here. The bank count
and depth are settled together at trial synthesis, and the cell counts come
from synthesis, not from this model.

The bench's sustained workload (12,100 transactions, seed 2024) drops nothing
at 16 banks with 36 entries, and its largest occupancy is 19. It therefore
doesn't show the difference between these depths. The figures above are the
evidence for the depth.

The same runs count the events whose issue was delayed by a forced sweep
although they arrived into an empty queue, or into one whose last event issued
at that edge. There are about 550 per million cycles at 16 banks, 320 at 18 and
200 at 20. Such an event's fault is one slot late, which the Trough-CPC interface
now allows under Timing of events.

Not checked here: queue waits are left out of mark ages, the model has no
held-request table (no request is held in this traffic), and eight seeds can't
bound the loss at 40 entries below about one event in 32 million.
