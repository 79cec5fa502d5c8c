Whole sign-off run RL11, release 1.1
====================================

Run RL11 is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit 04a4cec, release 1.1's candidate, with build/ on an empty folder.
It rebuilt 1.0's layout from the committed files, ran the ECO stage on it,
made the 1.1 views and the own checks of the ECO layout, and then ran the
whole sign-off of signoff/trough_cpc_1_1.toml with four jobs and the
release bars, in the modes func and shift. It started at 21:22 and ended
at 02:48 (the next day) with **SIGNOFF PASS**, ``release`` true in its
report, and exit 0, after 5 h 26 min. signoff/pending listed no row.
Beside it ran the 1.2 layout's rebuild, views and the partial sign-off run
PC12 (runs/layout_1_2.rst), under a guard that stopped PC12 when free
memory fell below 5 GB.

Flow, ECO, views and own checks
-------------------------------

1.0's flow DEF is run REL's byte for byte (59934a4f...), and the ECO
stage's DEF equals runs E11's and R11's (9e9d5218...). The views'
manifest names commit 04a4cec, clean.

.. code-block:: text

   1.0 flow      PASS flow_setup_SS: WNS 80.0 ps;  PASS flow_hold_FF: WNS 11.9 ps; 0 overflow, 0 DRC
   ECO stage     PASS flow_setup_SS: WNS 72.4 ps;  PASS flow_hold_FF: WNS 11.9 ps; 0 overflow, 0 DRC
   equivalence   PASS eqcheck: the netlist equals the RTL with scan_en at 0
   clock tree    insertion/skew SS 324.1/54.8 ps, TT 249.8/42.1 ps, FF 213.3/39.9 ps
   views         liberty: every figure within 5 ps of the block; abstract comparison: 0 pin or
                 outline differences, 6 layers of obstructions changed; no shape above M7
   cells         SLVT 7.6% of 162251 logic cells, limit 28%
   simulations   x_after_reset; scan_shift: 56 chains of 58986 flops (316 to 1086 each)

Sign-off checks
---------------

.. code-block:: text

   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    6 of 6 items passed, 156 s
   PASS  design       14 of 14 items passed, 274 s
   PASS  placement    4 of 4 items passed, 314 s
   PASS  frozen       7 of 7 items passed, 701 s
   PASS  bench        16 of 16 items passed, 960 s
   PASS  equiv        6 of 6 items passed, 988 s
   PASS  rtl          7 of 7 items passed, 1402 s
   PASS  coverage     3 of 3 items passed, 2184 s
   PASS  crossings    7 of 7 items passed, 4191 s
   PASS  gatesim      24 of 24 items passed, 4213 s
   PASS  grid         7 of 7 items passed, 4275 s
   PASS  mutants      2 of 2 items passed, 4656 s
   PASS  power        4 of 4 items passed, 5658 s
   PASS  electrical   13 of 13 items passed, 6383 s
   PASS  parasitics   3 of 3 items passed, 6392 s
   PASS  corners      11 of 11 items passed, 6409 s
   PASS  slack        42 of 42 items passed, 6410 s
   PASS  macros       11 of 11 items passed, 10705 s
   PASS  drc          3 of 3 items passed, 13959 s
           note: the deck ran on 183 of the die's 912 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 14988 s
   PASS  clocks       16 of 16 items passed, 14992 s
   PASS  constrained  19 of 19 items passed, 14993 s
   PASS  sdc          21 of 21 items passed, 14993 s
   PASS  lvs          7 of 7 items passed, 15454 s
   PASS  ir           2 of 2 items passed, 15730 s
   PASS  routing      6 of 6 items passed, 17260 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 1217 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS trough_cpc_1_1: 30 passed; not applicable: lock, antenna, rebuilt, levels

lock had nothing to compare in the clone, and antenna and rebuilt nothing
to judge. The record check compared the run's figures with run R11's rows
of ``trough_cpc_1_1`` in runs/signoff.csv, which 04a4cec carries, and each
equals them: setup +84.1 ps (func, SS), hold +8.3 ps (FF) and +26.3 ps
(SS), 279.0 mW, IR drop 1.45% (10.1 mV), 130,029 synthesized cells, die
87,487 um2, 27 cells added, 0 removed or moved, 81 nets routed again, 0
router violations. The two surviving mutants are 1.0's (the bank's stamp
compare and bit 2 of the sweeper's slot count). runs/signoff.csv is not
changed by a release run.

Not checked
-----------

DRC ran on 183 of the die's 912 windows. Slack, power and IR drop through
the SRAMs rest on their typical-only views and the specification's SRAM
power. Sign-off models no crosstalk.
