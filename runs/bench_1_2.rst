Release 1.2 bench: tests of the three mends
===========================================

Each mend of release 1.2 (Trough-CPC design review, section Release 1.2
review) got a bench test that was run on the unmended RTL, where it must
fail, and on the mended RTL, where it must pass. The unmended RTL is
release 1.1's, the RTL of commit 5881072.

Runs
----

=====  ===================================================  ===========================================================
run    what                                                 result
=====  ===================================================  ===========================================================
MB     the twelve runs in the simulator, seed 1, on the      on the unmended RTL faults, sweep and reset_main fail, each
       unmended and on the mended RTL                        on its new test, and the other nine pass; on the mended RTL
                                                             all twelve pass, in 0.7 to 2.6 s each
PF     the planted faults of the three mends, each on a      record_place_late fails faults and sweep (30 failures
       copy of the mended RTL                                each), answers_equal fails faults (4), and
                                                             link_resets_at_once fails reset_main (12)
FN3a   the sign-off command's function checks on commit      design passes; every bench run stops at time 0 with a
       845e59a, in the working copy                          null pointer at reset_main's forked process
FN3    the same checks within CI trial T11 (commit          design, bench 16 of 16, coverage 100% of lines and
       28bb406)                                             branches, mutants 27 of 30 and 20 of 20 in control
FT12   ``signoff run --only faults`` on commit 6bc45df,     6 of 6: each planted fault fails the bench, and the bench
       in the working copy                                  passes without them
=====  ===================================================  ===========================================================

The failing lines on the unmended RTL:

.. code-block:: text

   faults:     no record for expected fault 5.1 second of two fault records two cycles apart in bank 8 ...
               RECORDS_LOST: expected 0, seen 8
   sweep:      no record for expected fault 4.1 stalled transaction on entry 03 of bank 9
   faults:     fault_pulse high in cycle 24768, but no fault is expected then
               record that no injected fault explains: class 1 code 3 ...
   reset_main: link out of step at the rising link_clk edge at 2434.058 ns: the island saw
               link_rx_ready 1 1.0 ns before it, and word 10000001 did not move

Run FN3a failed because the sign-off simulator cannot hand a process that a
task forks the task's automatic variables. The island test's two shared
variables moved into the module (commit 28bb406), and the twelve runs then
passed in both simulators before run FN3 confirmed it.

Mutants
-------

Run FN3 draws another set of mutants than release 1.1's runs, since the RTL
changed. Two survivors are 1.0's (the stamp compare stuck at 1, covered by
the stamp-wrap run, and a sweeper slot-count bit, covered by ``make
proof``). The third is new: the top's reset synchronizer without the
asynchronous set of its output, which makes the main domain's reset one
``clk`` edge late after ``rst_n`` falls. No run looked at the second edge
after a fall, which the interface gives for ``fault_pulse``.

Run MT: every main reset after power-on now checks that ``fault_pulse`` is
low from the second ``clk`` edge after the fall, and ``reset_main`` ends with
a stream of malformed flits, one a cycle across the banks, into a reset that
falls in an even cycle, so that the pulse would be high at that edge without
the reset (commit 73e7b8e). A copy of the RTL whose top synchronizer lacks
the asynchronous set fails ``reset_main`` in both simulators:

.. code-block:: text

   BENCH FAIL [3693.636 ns, cycle 710] fault_pulse 1 after clk edge 2 of the main reset from
   3691.997 ns, expected low from the second edge

The twelve runs pass on the RTL in both simulators (the sign-off
simulator's build at -O0, seed 1). In CI trial T12 (commit ccab66f) the
function checks passed again, and the mutation check caught 28 of 30, with
only 1.0's two survivors left.

Records behind another bank
---------------------------

The record mend above freed a bank's place at the edge that copied its
older record. A bank whose older record is copied one cycle later, behind
another bank's record, still lost the record of that copy cycle's time,
which the interface keeps. Fault collection now decides each copy a cycle
ahead, stages the record's fields and gives the bank its grant in that
cycle (commit 29309ab). Test ``faults`` got sixteen rounds of the case: two
banks' records of one cycle, then a second record of the higher bank two
cycles later, in four phases of the store's round.

=====  ===================================================  ===========================================================
run    what                                                 result
=====  ===================================================  ===========================================================
MB2    the twelve runs in the simulator, seed 1, on the      on the RTL before the staging (commit 64687f7) ``faults``
       RTL before and after the staging, with the new        fails on the new rounds only, with 17 failures, and the
       bench                                                 other eleven pass; after it all twelve pass in 2 to 3 s
                                                             each
PF2    the planted faults of the record mend, each on a      ``record_grant_in_copy_cycle`` (the previous fault
       copy of the new RTL, in the simulator                 collection) fails ``faults`` on the new rounds only;
                                                             ``record_place_late`` fails ``faults``, ``sweep``,
                                                             ``capacity`` and ``storm``
FN4    ``signoff run --only lock,design,bench,coverage,      design 14 of 14, bench 16 of 16 (4.000 events a cycle,
       mutants,faults`` on a clean clone of commit 29309ab   0 lost, latency 9), coverage 100% of lines and branches,
                                                             mutants 28 of 30 and 20 of 20 in control (1.0's two
                                                             survivors), faults 7 of 7
=====  ===================================================  ===========================================================

The failing lines of MB2 on the RTL before the staging:

.. code-block:: text

   records behind another bank: STATUS after the first round (no bank mark, no record lost): expected 0, seen 2
   no record for expected fault 5.1 snoop in bank 7 two cycles behind its first fault (SNP SnpShared ...)
   records behind another bank: 48 fault records reported, 60 expected
   records behind another bank: RECORDS_LOST: expected 4, seen 16

In the four rounds whose copy cycle c + 9 is the store's read slot, the
interface itself loses the second record, and the test expects exactly
those four. ``storm`` keeps two more of its records than before (571
against 573 lost), with the same checks passing.
