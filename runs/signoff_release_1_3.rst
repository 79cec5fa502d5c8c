Release runs of 1.3 that did not end
====================================

Release 1.3's candidate is commit 7412ee2. Two runs of
``make signoff SIGNOFF_ARGS=--release`` from a clean clone of it, each
with build/ on an empty folder and nothing else running on the machine,
were stopped before their end. Neither gave a verdict, so release 1.3 is
not signed off, and nothing in the README rests on either run.

=====  =====  ===========  =======  =============================================
run    start  sign-off     stopped  state when stopped
                from
=====  =====  ===========  =======  =============================================
RL13a  08:54  about 09:17  13:39    21 checks passed (size, design, structure,
                                    placement, equiv, coverage, bench, rtl,
                                    gatesim, mutants, power, crossings, grid,
                                    lvs, electrical, parasitics, corners, slack,
                                    macros, ir, drc); lock, rebuilt, frozen and
                                    antenna N/A; exceptions, constrained, clocks,
                                    sdc, routing, levels, goals, faults and record
                                    not ended
RL13b  15:02  15:23        21:26    20 checks passed (size, design, structure,
                                    equiv, bench, crossings, lvs, coverage, rtl,
                                    gatesim, placement, grid, drc, mutants,
                                    power, electrical, parasitics, corners,
                                    slack, macros); lock, rebuilt, frozen and
                                    antenna N/A; ir (its VDD rail done, its VSS
                                    rail queued), exceptions, constrained,
                                    clocks, sdc, routing, levels, goals, faults
                                    and record not ended
=====  =====  ===========  =======  =============================================

Flow, views and own checks
--------------------------

Both runs' flows rebuilt layout L7: RL13b's flow DEF and routed netlist
are L7's byte for byte (sha256 deadf372... and d5fae456...), and so are
its LEF, Liberty models, SPEF and SDC files, whose hashes equal those of
release 1.2's manifest; its GDS has release 1.2's size. In both runs the
flow checks, the views and the own checks passed, among them the
floorplan check's scan ports item on the placed and the final layout:

.. code-block:: text

   RL13b  PASS flow_setup_SS: WNS 66.1 ps;  PASS flow_hold_FF: WNS 12.0 ps;  PASS flow_hold_SS: WNS 30.0 ps
          PASS scan ports: 56 scan_in and 56 scan_out ports and 56 chains stitched, as the specification's K is 56
          PASS liberty: every figure within 5 ps of the block (largest difference 2.1 ps)
          PASS scan_shift: 56 chains of 59070 flops in all shift 256 or more bits each with the traced
               length and polarity, over 1338 shift clocks

Where the time went
-------------------

In RL13b the sign-off run's static timing analyses ran one at a time,
each in its own single-threaded run of OpenROAD, in this order (end
times): func at SS 16:31, FF 16:49 and TT 17:05, shift at FF 17:41, SS
18:06 and TT 18:45. The slack check ended at 18:45. The timing audit of
shift at SS then ran alone from 18:50 to 20:26, and that of func at SS
from 20:28; it had not ended when the run was stopped at 21:26, and the VSS rail of
the ir check and the last tile of the routing check were queued behind
it. In release 1.2's run RL12 the slack check ended 1 h 48 min after the
sign-off run began, against 3 h 22 min here, and the whole run took
4 h 26 min. By an estimate from RL13b's pace, a whole release run of this design
takes about 8 h on this machine, so it needs a machine that can run it
that long without a stop.

What was not run
----------------

The exceptions, constrained, clocks, sdc, routing, levels, goals, faults
and record checks did not end in either run, nor did the ir check in RL13b. The faults check of
release 1.3's configuration, with its eighth planted fault, did end in run
BF13 (runs/tests_1_3.rst).
