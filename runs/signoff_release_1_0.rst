Whole sign-off run REL, release 1.0
===================================

Run REL is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit bece44b, the release commit of 1.0, with build/ on an empty folder.
It rebuilt the level from the committed files: synthesis, the flow to the
ECO stage at 8 threads, the views and the own checks, then the whole
sign-off run with four jobs and the release bars, in the modes func and
shift. It started at 13:56; the flow was done by 13:59, the views by 14:04
and the own checks by 14:06, and the run ended at 17:45 with SIGNOFF PASS,
release true in its report, and exit 0, after 3 h 48 min 43 s.
signoff/pending listed no row.

The release run could not also write the record. A first start, REL0,
was ``make signoff SIGNOFF_ARGS="--record --release"`` from a clean clone
of the same commit. Its flow, views and own checks passed in 10 min 22 s,
and the sign-off command then stopped before any check with

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the record is written by a run of its own, and a release run compares
its figures with it. runs/signoff.csv holds the figures of run C (commit
7b38c20, ``--record``), which bece44b carries, and run REL's record check
compared its figures with those. Since the sign-off command writes that
file and nothing else may, runs/signoff.csv still holds run C's figures;
the table below gives run REL's.

Flow, views and own checks
--------------------------

.. code-block:: text

   synthesis     129,909 cells (129,875 at the floorplan, with scan), 58,995 registers
   floorplan     die 373.30 x 234.36 um, core 371.14 x 232.20 um;
                 PASS starting utilization: 61.92% of the frozen core, against 62% +- 0.5 points
   flow checks   PASS flow_overflow, flow_drc, flow_setup_SS (WNS 80.0 ps), flow_hold_FF
                 (WNS 11.9 ps), flow_unconstrained
   clock tree    insertion/skew SS 324.1/54.8 ps, TT 249.8/42.1 ps, FF 213.3/39.9 ps
                 over 58675 registers, 34 SRAMs and 1795 gates
   grid tracks   M6 15.4% (budget 20), M7 13.2% (budget 30)
   views         gds: no shape above M7; lef: pins and obstructions on M1 to M7 only
                 abstract: matches the routed DEF
                 sdc: func and shift read back clean
                 liberty: every figure within 5 ps of the block at SS and FF (0.8 ps at most)
   cells         SLVT 7.6% of 162224 logic cells, limit 28%
   floorplan     utilization 66.4% after routing; 544 pins on their edges; 34 macros
   simulations   x_after_reset and scan_shift (56 chains, 58985 flops) pass

The flow's DEF is byte for byte run C's (sha256 59934a4f...). The report after the clock tree stage, made on
placement estimates before routing and not a check, prints 342.5 ps of
insertion and 61.0 ps of skew at SS with the word FAIL against the 60 ps
target; the checked figures are those of the extracted layout above, and
run C's log shows the same line.

View run VREL is ``make -f tools/tools.mk check_liberty
LIBERTY_CHECK_CORNERS="SS TT FF" THREADS=4`` in the same clone after the
sign-off run: it compared the TT model with the block as well, and every
figure at TT lies within 0.9 ps of the block (the run record "Liberty
models against the block"). Its report equals the one that the same rule
gave on run C's views.

Sign-off checks
---------------

Every check's items read as run C's, but for the folder names in two texts
and the record check, which run C did not judge. Its report's 103 figures
equal run C's, but for the RTL simulation's wall time (27.9 s against
20.0 s).

=============  ======  ==============================================================
check          result  figures and notes
=============  ======  ==============================================================
lock           pass    the locked limits with the die-area goal
size           pass
design         pass    14 of 14
structure      pass    6 of 6
equiv          pass    6 of 6
bench          pass    16 of 16
placement      pass    4 of 4
coverage       pass    3 of 3; 100% of lines and branches
rtl            pass    7 of 7; 58,969 of 58,995 registers' next states proved, the
                       other 26 pass random runs
grid           pass    7 of 7
crossings      pass    7 of 7
gatesim        pass    24 of 24
drc            pass    3 of 3; the deck ran on 183 of the die's 912 windows
lvs            pass    7 of 7; the kit has no LVS deck, so the GDS's metal and vias
                       were traced to the cells' pins
mutants        pass    2 of 2: 28 of 30 caught over all modules (one more equivalent
                       and one set aside), 20 of 20 in control logic
power          pass    4 of 4: 278.9 mW on test=workload, func, TT
electrical     pass    13 of 13: worst slew 298.6 ps (limit 320)
parasitics     pass    3 of 3
macros         pass    11 of 11
corners        pass    11 of 11
slack          pass    42 of 42; worst setup +90.4 ps (func, SS), +502.3 ps (shift,
                       SS); worst hold +8.3 ps (FF), +26.3 ps (SS)
ir             pass    2 of 2: 10.1 mV (1.45%) on VDD, 7.85 mV (1.12%) on VSS
exceptions     pass    3 of 3
constrained    pass    19 of 19
clocks         pass    16 of 16
sdc            pass    21 of 21
antenna        n/a     the kit has no antenna rules
frozen         n/a     the configuration freezes nothing
rebuilt        n/a     no committed view is listed
routing        pass    6 of 6: no open, short or violation
goals          pass    4 of 4: 4 events a cycle, 0 lost, detection latency 9 cycles,
                       die 87,487 um2 (at most 87,490)
levels         n/a     no hardened block
faults         n/a     no project fault is listed
record         pass    21 of 21: every figure of runs/signoff.csv measured, and each
                       equal to run C's record
=============  ======  ==============================================================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3612 s
           note: survivor 1 (all): rtl/cpc_bank.sv:146: 'stamp <= now' stuck at 1 in
                 'from_low && to_now', in the logic of gen_bank[3].u_bank.read_fresh
           note: survivor 13 (all): rtl/cpc_sweeper.sv:18:
                 gen_bank[9].u_bank.u_sweeper.slots_since_sweep[2] inverted
   PASS  routing      6 of 6 items passed, 13092 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS trough_cpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two survivors are the same as in run C, and are answered outside the
sign-off bench: the stuck stamp compare fails ``make sim_stamp_wrap``, and
the inverted slot-count bit is proved equal to the RTL under the sweeper's
asserted conditions by ``make proof``. Both run in ``make ci``.

Against run C
-------------

Run REL took 3 h 48 min 43 s against run C's 3 h 11 min. Its checks ran
in a different order in time: drc, lvs, ir and power ended after 3 to
3.4 hours where run C's ended after 1.3 to 1.5, and the routing check took
13,092 s against 10,933 s. Beside it ran only a five-minute Liberty
check of run C's views at 4 threads and a byte comparison of two GDS files,
both in its first half hour; the cause of the longer time was not traced.
The figures are the same.

Not checked
-----------

DRC ran on 183 of the die's 912 windows. Slack, power and IR drop through the SRAMs rest
on their typical-only views and the specification's SRAM power. Sign-off
models no crosstalk.
