Whole sign-off run R
====================

Run R is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit db5b4df, with build/ on an empty folder. It rebuilt the level from
the committed files: synthesis, the flow to the ECO stage at 8 threads, the
views and the own checks, then the whole sign-off run with four jobs, in
the modes func and shift. It started at 22:46; the flow, the views and the
own checks were done by 22:58.

A first start of the same run at commit 41c6f5e (R0) was stopped after 30
minutes, once the bench figure for detection latency was seen to carry
another name than the specification's goal (commit db5b4df renames it; a
run of the bench and goals checks then passed 3 of 3 goals).

Flow, views and own checks
--------------------------

The flow's DEF and netlist are byte for byte those of run G2
(runs/signoff_slew.rst), so the figures below are the same in both.

.. code-block:: text

   synthesis     130,009 cells, 58,994 registers
   floorplan     die 373.30 x 234.36 um, core 371.14 x 232.20 um at 61.9%
   flow checks   PENDING flow_overflow: 3 gcells over capacity (x = 95 um, y = 152 and 190 um)
                 PASS flow_drc: 0 router violations
                 PENDING flow_setup_SS: WNS -15.1 ps, TNS -17.8 ps, 2 failing endpoints
                 PASS flow_hold_FF: WNS 3.4 ps;  PASS flow_hold_SS: WNS 17.5 ps
   clock tree    insertion/skew SS 353.9/54.6 ps, TT 270.4/39.7 ps, FF 224.6/30.6 ps
                 over 58675 registers, 34 SRAMs and 1795 gates
   grid tracks   M6 15.4% (budget 20), M7 13.2% (budget 30)
   views         gds: no shape above M7; lef: pins and obstructions on M1 to M7 only
   cells         SLVT 19.3% of 178483 logic cells, limit 28%
   floorplan     utilization 67.9% after routing; 544 pins on their edges; 34 macros
   simulations   x_after_reset: fault_pulse, link_rx_ready and link_tx_valid known after reset
                 scan_shift: 56 chains of 58984 flops (315 to 1081 each) shift with traced
                 length and polarity

Run E is ``make equivalence`` (4 threads) on run G2's routed netlist, the
same file as run R's: both jobs, RTL against the synthesized netlist and
that against the routed one, were proved with scan_en at 0, in 1 min 22 s.

Sign-off checks
---------------

=============  ======  ==============================================================
check          result  figures and notes
=============  ======  ==============================================================
lock           pass
size           pass
design         pass    14 of 14
structure      pass    7 of 7
equiv          pass    6 of 6
bench          pass    16 of 16
placement      pass    4 of 4
coverage       pass    3 of 3
rtl            pass    7 of 7
grid           pass    7 of 7
crossings      pass    7 of 7
gatesim        pass    24 of 24
drc            pass    3 of 3
lvs            pass    7 of 7
mutants        pass    2 of 2: over all modules 27 caught and 3 survived (one more
                       equivalent and one set aside), 20 of 20 caught in control logic
power          pass    4 of 4
electrical     pass    13 of 13: no slew, load or fanout over its limit, every port
                       buffered
parasitics     pass    3 of 3
macros         pass    11 of 11
corners        pass    11 of 11
slack          pass    42 of 42; worst setup +131.3 ps (func, SS), +457.2 ps (shift,
                       SS); worst hold +8.9 ps (FF), +24.3 ps (SS)
ir             pass    2 of 2: worst static drop 10.1 mV (1.45%) on VDD and 7.85 mV
                       (1.12%) on VSS at 282 mW, over the 102 and 105 M7 pin shapes
exceptions     pass    3 of 3
constrained    pass    19 of 19
clocks         pass    16 of 16
sdc            pass    21 of 21
antenna        n/a     the kit has no antenna rules
frozen         n/a     the configuration freezes nothing
rebuilt        n/a     no committed view is listed
routing        pass    6 of 6
goals          pass    3 of 3: 4 events a cycle, 0 lost, detection latency 9 cycles
levels         n/a     no hardened block
faults         n/a     no project fault is listed
record         n/a     19 figures written to runs/signoff.csv
=============  ======  ==============================================================

The timing audits ran one at a time (func at SS for 56 minutes, then shift
at SS for about an hour), and exceptions, constrained, clocks and sdc
reported at 3 h 33 min into the sign-off command. The routing check works
tile by tile with the router's rule check: the reports of two tiles listed
markers (tile 17: 182, most on M3 and M5; tile 21: 32), which it went over
again in six smaller windows each, and it passed 6 of 6 items. The whole
``make signoff`` took 240 min 41 s and exited 0:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 13822 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... bench_events_per_cycle=4 bench_lost_events=0 ... bench_max_detect_latency_cycles=9
            synth_cells=1.2998e+05 die_area_um2=87487 core_area_um2=86179 cell_area_um2=35067
            wire_length_um=2.1557e+06 power_mw=282.07 period_ns=0.8695 setup_slack_ns=0.13134
            hold_slack_ns=0.008861 ...
   SIGNOFF PASS trough_cpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three surviving mutants are a stamp compare in bank 3's read path
(``stamp <= now`` held at 1), an inverted bit of a sweeper's slot counter,
and the link reset synchronizer's first stage without reset.
