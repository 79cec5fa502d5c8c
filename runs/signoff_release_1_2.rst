Whole sign-off run RL12, release 1.2
====================================

Run RL12 is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit ae4c2c5, release 1.2's candidate, with build/ on an empty folder.
It laid the 1.2 design out from the committed RTL and scripts at 8
threads, made the views and the own checks of that layout, and then ran
the whole sign-off of signoff/trough_cpc.toml with four jobs and the
release bars, in the modes func and shift. It started at 16:50 and ended
at 21:17 with **SIGNOFF PASS**, ``release`` true in its report, and exit 0,
after 4 h 26 min; the sign-off run itself began at 17:00. signoff/pending
listed no row. Nothing else ran on the machine beside it.

Flow, views and own checks
--------------------------

The flow DEF and the routed netlist are run L7's byte for byte (deadf372...
and d5fae456...), and so are the LEF, the Liberty models, the SPEF and the
SDC files. The GDS differs from L7's in its header dates only (same size),
and the track report in its first line, which names the DEF's folder. The
views' manifest names commit ae4c2c5, clean. The flow checks, the views and
the own checks all passed:

.. code-block:: text

   flow          PASS flow_setup_SS: WNS 66.1 ps;  PASS flow_hold_FF: WNS 12.0 ps;
                 PASS flow_hold_SS: WNS 30.0 ps; 0 overflow, 0 router DRC, 0 unconstrained
   clock tree    insertion/skew SS 348.7/45.6 ps, TT 270.5/35.2 ps, FF 229.0/31.0 ps over
                 58752 registers, 34 SRAMs and 1775 gates
   views         liberty: every figure within 5 ps of the block (largest difference 2.1 ps);
                 abstract matches the routed DEF, outline 373.302 x 234.360 um; no shape above M7
   grid          M6 15.4%, M7 13.2% of the tracks (budgets 20% and 30%)
   cells         SLVT 6.4% of 162676 logic cells, limit 28%
   simulations   x_after_reset: fault_pulse, link_rx_ready and link_tx_valid known over 610 clk
                 and 213 link_clk cycles; scan_shift: 56 chains of 59070 flops (322 to 1082
                 each) shift with traced length and polarity

Sign-off checks
---------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 53 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 105 s
   PASS  structure    6 of 6 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 378 s
   PASS  crossings    8 of 8 items passed, 710 s
   PASS  rtl          7 of 7 items passed, 1013 s
   PASS  coverage     3 of 3 items passed, 1496 s
   PASS  placement    4 of 4 items passed, 1585 s
   PASS  bench        16 of 16 items passed, 1678 s
   PASS  lvs          7 of 7 items passed, 1681 s
   PASS  grid         7 of 7 items passed, 1848 s
   PASS  macros       11 of 11 items passed, 4141 s
   PASS  gatesim      24 of 24 items passed, 4265 s
   PASS  drc          3 of 3 items passed, 5360 s
           note: the deck ran on 183 of the die's 912 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5544 s
   PASS  parasitics   3 of 3 items passed, 6477 s
   PASS  electrical   13 of 13 items passed, 6477 s
   PASS  slack        42 of 42 items passed, 6485 s
   PASS  corners      11 of 11 items passed, 6485 s
   PASS  power        4 of 4 items passed, 6962 s
   PASS  exceptions   3 of 3 items passed, 13135 s
   PASS  constrained  19 of 19 items passed, 13138 s
   PASS  clocks       16 of 16 items passed, 13139 s
   PASS  sdc          21 of 21 items passed, 13139 s
   PASS  ir           2 of 2 items passed, 13667 s
   PASS  routing      6 of 6 items passed, 14450 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 891 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS trough_cpc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

lock had nothing to compare in the clone, and frozen, antenna, rebuilt and
levels nothing to judge. The record check compared the run's figures with
the rows of ``trough_cpc`` in runs/signoff.csv, which ae4c2c5 carries: run
R13A's, and the wire length of run RC12. Each of R13A's figures was
measured and equal: setup +73.8 ps (func, SS), hold +11.4 ps (FF),
278.8 mW, 131,541 synthesized cells, die 87,487 um2, cell area 33,748 um2,
244,440 timed endpoints, 10 exceptions over 832 endpoints. The wire length,
2,036,071 um on this layout, is 0.48% under RC12's 2,045,896 um from layout
L4, within the check's 2%. runs/signoff.csv is not changed by a release
run.

Other figures of the run: setup +462.6 ps in shift at SS, hold +29.4 ps at
SS; worst slew 267.2 ps of 320 (the SE pin of a decode register); static
IR drop 1.45% on VDD (10.1 mV) and 1.12% on VSS (7.9 mV), both at the
error unit's upper store SRAM; 0 of 165,686 signal nets open, 0 shorts, 0
router rule violations, 2,169,049 vias; clock insertion 306.6 ps and skew
42.7 ps at SS, port skew 17.6 ps, clock slew 32.6 ps; coverage 100% of
lines and branches; mutants 28 of 30 and 20 of 20 in control, the two
survivors being 1.0's (the bank's stamp compare and bit 2 of the sweeper's
slot count); 1,213 crossings, each under its [[crossing]] entry, none
unlisted; each of the seven planted faults failed a bench test (capacity,
workload, faults or reset_main); the goals of the locked limits
(events a cycle, lost events, detection latency and die) passed.

Not checked
-----------

DRC ran on 183 of the die's 912 windows. The rtl check rests 27 of 179,805
compare points on 20,000 random cycles rather than a proof. Slack, power
and IR drop through the SRAMs rest on their typical-only views and the
specification's SRAM power. Sign-off models no crosstalk.
