Whole sign-off run R11, release 1.1
===================================

Run R11 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 725476c, with build/ on an empty folder. It rebuilt 1.0's layout
from the committed files, ran the ECO stage on it, made the 1.1 views and
the own checks of the ECO layout, and then ran the whole sign-off of
signoff/trough_cpc_1_1.toml with four jobs, in the modes func and shift. It
started at 14:25 and ended at 19:44 with **SIGNOFF PASS** and exit 0,
after 5 h 19 min. signoff/pending listed no row. The run wrote the figures
of ``trough_cpc_1_1`` to runs/signoff.csv, which the next commit holds.

Flow, ECO, views and own checks
-------------------------------

1.0's flow DEF is run REL's byte for byte (59934a4f...), and the ECO
stage's DEF equals run E11's. The flow checks, the ECO stage's checks,
equivalence, the views and the own checks all passed:

.. code-block:: text

   1.0 flow      PASS flow_setup_SS: WNS 80.0 ps;  PASS flow_hold_FF: WNS 11.9 ps; 0 overflow, 0 DRC
   ECO stage     PASS flow_setup_SS: WNS 72.4 ps;  PASS flow_hold_FF: WNS 11.9 ps; 0 overflow, 0 DRC
   equivalence   PASS eqcheck: the netlist equals the RTL with scan_en at 0
   clock tree    insertion/skew SS 324.1/54.8 ps, TT 249.8/42.1 ps, FF 213.3/39.9 ps
   views         liberty: every figure within 5 ps of the block; abstract comparison: 0 pin or
                 outline differences, 6 layers of obstructions changed; no shape above M7
   cells         SLVT 7.6% of 162251 logic cells, limit 28%
   simulations   x_after_reset: control outputs known after reset; scan_shift: 56 chains of
                 58986 flops (316 to 1086 each) shift with traced length and polarity

Sign-off checks
---------------

.. code-block:: text

   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    6 of 6 items passed, 180 s
   PASS  design       14 of 14 items passed, 296 s
   PASS  frozen       7 of 7 items passed, 775 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 790 s
   PASS  placement    4 of 4 items passed, 972 s
   PASS  rtl          7 of 7 items passed, 1765 s
   PASS  bench        16 of 16 items passed, 2090 s
   PASS  crossings    7 of 7 items passed, 2415 s
   PASS  coverage     3 of 3 items passed, 2670 s
   PASS  lvs          7 of 7 items passed, 4325 s
   PASS  power        4 of 4 items passed, 5075 s
   PASS  grid         7 of 7 items passed, 5308 s
   PASS  gatesim      24 of 24 items passed, 5480 s
   PASS  drc          3 of 3 items passed, 7171 s
   PASS  mutants      2 of 2 items passed, 7401 s
   PASS  electrical   13 of 13 items passed, 8126 s
   PASS  parasitics   3 of 3 items passed, 8136 s
   PASS  macros       11 of 11 items passed, 8141 s
   PASS  slack        42 of 42 items passed, 8155 s
   PASS  corners      11 of 11 items passed, 8155 s
   PASS  ir           2 of 2 items passed, 12002 s
   PASS  exceptions   3 of 3 items passed, 16136 s
   PASS  clocks       16 of 16 items passed, 16140 s
   PASS  constrained  19 of 19 items passed, 16140 s
   PASS  sdc          21 of 21 items passed, 16140 s
   PASS  routing      6 of 6 items passed, 17184 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 864 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trough_cpc_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Figures
-------

=============================================  ==========================================
figure                                         run R11
=============================================  ==========================================
setup slack, func and shift at SS              +84.1 ps and +502.3 ps
hold slack at FF and SS                        +8.3 ps and +26.3 ps
clock skew, latency (sign-off)                 50.9 ps, 268.0 ps at SS
power, workload run                            279.0 mW (229.2 mW of it the SRAMs)
static IR drop                                 1.45% (10.1 mV)
cells added, removed, resized, moved           27, 0, 0, 0, with 81 nets routed again
synthesized cells of the patched RTL           130,029 (58,996 registers)
bench                                          4.000 events a cycle, 0 lost, latency 9
coverage, mutants                              100% lines and branches; 28 of 30, 20 of 20
planted faults                                 3 of 3 fail the bench
DRC, LVS                                       0 violations on 183 of 912 windows; pass
=============================================  ==========================================

The lock check has nothing to compare outside the project's workplace, the
kit has no antenna rules, no view is listed for the rebuilt check and no
macro is a hardened block. The record check writes the 19 figures of
``trough_cpc_1_1`` to runs/signoff.csv; the run with ``--release`` compares
its figures with them. They stand beside release 1.0's rows, which the
record keeps.

Not checked
-----------

DRC ran on 183 of the die's 912 windows. Slack, power and IR drop through
the SRAMs rest on their typical-only views and the specification's SRAM
power. Sign-off models no crosstalk. The two surviving mutants are 1.0's:
the stamp compare stuck at 1, answered by the stamp-wrap run, and a
sweeper slot-count bit, proved equal under the sweeper's conditions by
``make proof``.
