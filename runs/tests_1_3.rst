Tests of the scan chain count, release 1.3
==========================================

Trough-CPC interface, section Ports, gives K = 56 scan chains, and CONFIG
bits [23:16] report K. Release 1.3 adds a test of K at each place where it
can be seen from outside the design: the ports, CONFIG and the layout's
scan ports and chains (Trough-CPC releases, section Release 1.3). Each
test types in K = 56 and was run on the RTL, where it must pass, and on a
copy patched with tests/faults/scan_chains_55.patch, whose design package
gives 55 chains, where it must fail. The RTL is release 1.2's, unchanged.

Runs
----

The runs were made on commit 6a2494f with the new tests in the working
copy, and the tests are those of release 1.3's commit.

=====  ===================================================  ===========================================================
run    what                                                 result
=====  ===================================================  ===========================================================
PT13   ``python3 -m pytest -q tests``                       147 passed in 14 s, among them tests/test_ports.py (the
                                                            ports of the elaborated RTL; the 55-chain copy fails with
                                                            ``scan_in is ('INPUT', 55), the interface gives ('INPUT',
                                                            56)`` and the same of ``scan_out``) and the floorplan
                                                            check's two new cases (a layout of two chains against K =
                                                            3 and against the default K = 56, both FAIL scan ports)
LK13   the bench's ``link`` run in the simulator, seed 1,   on the RTL BENCH PASS in 4.9 s; on the copy BENCH FAIL
       on the RTL and on the 55-chain copy                  with 2 failures, both CONFIG (below)
FP13   ``make place`` at 8 threads from a clone of          synthesis 131,583 cells; the flow stitched 55 chains,
       6a2494f patched to 55 chains, then the floorplan     longest 1,088 flops; floorplan check FAIL scan ports (below)
       check of release 1.3 on its placed DEF               and 1 failed, every other item passed
BF13   ``signoff run --only design,bench,faults -j 4`` in   design 14 of 14, bench 16 of 16 (291 s), faults 8 of 8
       the working copy, with the eighth planted fault      (854 s): the 55-chain package fails the bench's ``link``
                                                            run, 15 of 16 items passed, and each of the seven
                                                            earlier faults still fails the bench
=====  ===================================================  ===========================================================

The failing lines on the 55-chain copy:

.. code-block:: text

   LK13  BENCH FAIL [412.808 ns, cycle 438] CONFIG (register 04): expected 00382810, seen 00372810
         BENCH FAIL [1475.308 ns, cycle 1660] CONFIG after a write (register 04): expected 00382810, seen 00372810
   FP13  FAIL scan ports: 55 scan_in and 55 scan_out ports and 55 chains stitched, where the specification's K is 56
         PASS scan chains: 55 chains of 322 to 1088 flops, 59070 flops
   BF13  fail run/test=link: BENCH FAIL [412.808 ns, cycle 438] CONFIG (register 04): expected 00382810, seen 00372810

With 55 chains every chain still holds at most 1,100 flops, so the chain
check alone passes that layout, as FP13's last line shows. The new scan
ports item fails it.

What was not run
----------------

- The flow was not run past placement on the 55-chain copy, and the own
  checks of a final layout (the shift through every chain among them),
  which stand outside CI, were not run on it.
- The simulator and Verilator both connect the bench's 56-bit scan nets to
  the copy's 55-bit ports without an error, so the bench sees the fault
  through CONFIG and not through the port width; the port width is held by
  tests/test_ports.py and by the floorplan check.
