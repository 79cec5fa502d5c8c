Whole sign-off run RC12, release 1.2
====================================

Run RC12 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 6827a37, with build/ on an empty folder. It laid the 1.2 design
out from the committed RTL and scripts, made the views and the own checks
of that layout, and then ran the whole sign-off of signoff/trough_cpc.toml
with four jobs, in the modes func and shift. It started at 03:20 and ended
at 10:00 with **SIGNOFF PASS** and exit 0, after 6 h 40 min; the sign-off
run itself began at 03:35. signoff/pending listed no row. The run wrote the
figures of ``trough_cpc`` to runs/signoff.csv, which the same commit as
this record holds.

Flow, views and own checks
--------------------------

The flow DEF is run L4's byte for byte (ae08dd3e...), and the routed
netlist likewise (361ae202...). The flow checks, the views and the own
checks all passed:

.. code-block:: text

   flow          PASS flow_setup_SS: WNS 98.6 ps;  PASS flow_hold_FF: WNS 11.6 ps;
                 PASS flow_hold_SS: WNS 23.6 ps; 0 overflow, 0 router DRC, 0 unconstrained
   clock tree    insertion/skew SS 324.9/44.1 ps, TT 253.5/34.4 ps, FF 217.3/30.7 ps over
                 58662 registers, 34 SRAMs and 1773 gates
   views         liberty: every figure within 5 ps of the block (largest difference 1.0 ps);
                 abstract matches the routed DEF, outline 373.302 x 234.360 um; no shape above M7
   grid          M6 15.4%, M7 13.2% of the tracks (budgets 20% and 30%)
   cells         SLVT 7.3% of 161632 logic cells, limit 28%
   simulations   x_after_reset: fault_pulse, link_rx_ready and link_tx_valid known over 610 clk
                 and 213 link_clk cycles; scan_shift: 56 chains of 58980 flops (322 to 1077
                 each) shift with traced length and polarity

Sign-off checks
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 70 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 126 s
   PASS  structure    6 of 6 items passed, 128 s
   PASS  placement    4 of 4 items passed, 466 s
   PASS  equiv        6 of 6 items passed, 841 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[...
   PASS  bench        16 of 16 items passed, 1454 s
   PASS  crossings    8 of 8 items passed, 1682 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[cros...
           note: structure only: Gray coding, pulse widths and the data's stability are left to the ...
   PASS  lvs          7 of 7 items passed, 1852 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and...
   PASS  rtl          7 of 7 items passed, 2152 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[...
           note: not a full proof: 26 of 179535 compare points rest on 20000 random cycles (u_decode...
   PASS  coverage     3 of 3 items passed, 2498 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  grid         7 of 7 items passed, 2731 s
   PASS  gatesim      24 of 24 items passed, 6811 s
   PASS  drc          3 of 3 items passed, 8786 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x64
           note: the deck ran on 183 of the die's 912 windows; --seed draws others
           note: 122867 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 9056 s
           note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's i...
           note: survivor 1 (all): rtl/cpc_bank.sv:146: 'stamp <= now' stuck at 1 in 'from_low && to...
           note: survivor 13 (all): rtl/cpc_sweeper.sv:18: gen_bank[9].u_bank.u_sweeper.slots_since_...
   PASS  power        4 of 4 items passed, 9694 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram7_128x64 is only what Liberty and power.macro_m...
   PASS  electrical   13 of 13 items passed, 10460 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 10470 s
   PASS  corners      11 of 11 items passed, 10485 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        42 of 42 items passed, 10488 s
           note: paths that touch fakeram7_128x64, fakeram_256x64 are estimates: the timing views ar...
   PASS  exceptions   3 of 3 items passed, 19243 s
   PASS  constrained  19 of 19 items passed, 19246 s
           note: timed by set_max_delay alone, with no port budget: link_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 19247 s
   PASS  sdc          21 of 21 items passed, 19248 s
   PASS  macros       11 of 11 items passed, 19637 s
   PASS  ir           2 of 2 items passed, 19917 s
           note: static, with ideal supplies: VDD over its 102 pin shapes on M7; VSS over its 105 pi...
   PASS  routing      6 of 6 items passed, 21220 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 1837 s
           note: the project is over 3 GB, so its copies lack 27 built files of over 1 MB; a fault's...
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trough_cpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Figures
-------

=============================================  ==========================================
figure                                         run RC12
=============================================  ==========================================
setup slack, func and shift at SS              +116.6 ps and +473.5 ps
hold slack at FF and SS                        +8.3 ps and +23.6 ps
clock port skew at SS, clock slew at TT        13.7 ps (limit 43.5), 32.0 ps (limit 60)
worst data slew, SS                            267.3 ps (limit 320)
power, workload run                            280.0 mW
static IR drop, VDD and VSS                    1.45% (10.1 mV) and 1.12% (7.85 mV)
synthesized cells (sign-off's count)           131,575
bench                                          4.000 events a cycle, 0 lost, latency 9
coverage, mutants                              100% lines and branches; 28 of 30, 20 of 20
planted faults                                 6 of 6 fail the bench
routing                                        0 of 164,644 signal nets open, 0 shorts
DRC, LVS                                       0 violations on 183 of 912 windows; pass
=============================================  ==========================================

The lock check has nothing to compare outside the project's workplace, the
kit has no antenna rules, no view is listed for the rebuilt check and no
macro is a hardened block. The record check writes the figures of
``trough_cpc`` to runs/signoff.csv in place of release 1.0's rows of that
name (release 1.0's record stays at its commit, bece44b); release 1.1's
rows stand beside them. The run with ``--release`` compares its figures
with them.

Not checked
-----------

DRC ran on 183 of the die's 912 windows. Slack, power and IR drop through
the SRAMs rest on their typical-only views and the specification's SRAM
power. Sign-off models no crosstalk. The two surviving mutants are 1.0's:
the stamp compare stuck at 1, answered by the stamp-wrap run, and a
sweeper slot-count bit, proved equal under the sweeper's conditions by
``make proof``. The rtl check rests 26 of its 179,535 compare points on
20,000 random cycles rather than a proof, and equiv and rtl compare with
scan_en at 0 only. The lock check ran with no lock to compare and passed
nothing (not applicable).
