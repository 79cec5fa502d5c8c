Whole sign-off run N
====================

Run N is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 6e7a277 (global route without timing weights), with build/ on an
empty folder. It rebuilt the level from the committed files: synthesis,
the flow to the ECO stage at 8 threads, the views and the own checks, then
the whole sign-off run with four jobs, in the modes func and shift. It
started at 03:43; the flow, the views and the own checks were done by
03:56, and the run ended at 07:51 with SIGNOFF PASS and exit 0, after
4 h 08 min (the sign-off command's largest process held 22.3 GB).

The bench commit a3548fa that followed changes only test=storm; its
design, bench and coverage checks and the mutant check were run on it
separately, and CI trial T3 ran them again (runs/ci_trial.rst).

Flow, views and own checks
--------------------------

The flow's DEF and netlist are byte for byte those of run H1
(runs/flow_global_route_overflow.rst). Placement and the clock tree are
those of run R; the routing and the ECO round differ.

.. code-block:: text

   synthesis     130,009 cells, 58,994 registers
   floorplan     die 373.30 x 234.36 um, core 371.14 x 232.20 um at 61.9%
   flow checks   PASS flow_overflow: 0 gcells over capacity
                 PASS flow_drc: 0 router violations
                 PASS flow_setup_SS: WNS 0.6 ps, TNS 0.0 ps, 0 failing endpoints
                 PASS flow_hold_FF: WNS 1.1 ps;  PASS flow_hold_SS: WNS 17.5 ps
                 PENDING flow_unconstrained: 14 unconstrained endpoints or ports
   clock tree    insertion/skew SS 354.2/54.1 ps, TT 270.8/39.5 ps, FF 225.1/30.8 ps
                 over 58675 registers, 34 SRAMs and 1795 gates
   grid tracks   M6 15.4% (budget 20), M7 13.2% (budget 30)
   views         gds: no shape above M7; lef: pins and obstructions on M1 to M7 only
   cells         SLVT 19.2% of 178556 logic cells, limit 28%
   floorplan     utilization 67.9% after routing; 544 pins on their edges; 34 macros
   simulations   x_after_reset: fault_pulse, link_rx_ready and link_tx_valid known after reset
                 scan_shift: 56 chains of 58984 flops (315 to 1081 each) shift with traced
                 length and polarity

Run EN is ``make equivalence`` (4 threads) on run N's routed netlist: both
jobs, RTL against the synthesized netlist and that against the routed one,
were proved with scan_en at 0, in 1 min 53 s.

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
rtl            pass    7 of 7; 28 of 179,565 compare points rest on random cycles
grid           pass    7 of 7
crossings      pass    7 of 7
gatesim        pass    24 of 24
drc            pass    3 of 3; the deck ran on 183 of the die's 912 windows
lvs            pass    7 of 7
mutants        pass    2 of 2: over all modules 27 caught and 3 survived (one more
                       equivalent and one set aside), 20 of 20 caught in control logic
power          pass    4 of 4: 282.1 mW on test=workload, func, TT
electrical     pass    13 of 13: worst slew 255.7 ps (limit 320), worst load
                       13.2 fF (limit 23.0)
parasitics     pass    3 of 3
macros         pass    11 of 11
corners        pass    11 of 11
slack          pass    42 of 42; worst setup +126.0 ps (func, SS), +456.4 ps (shift,
                       SS); worst hold +9.0 ps (FF), +24.2 ps (SS)
ir             pass    2 of 2: worst static drop 10.1 mV (1.45%) on VDD and 7.85 mV
                       (1.12%) on VSS, at the record store's upper SRAM
exceptions     pass    3 of 3
constrained    pass    19 of 19
clocks         pass    16 of 16
sdc            pass    21 of 21
antenna        n/a     the kit has no antenna rules
frozen         n/a     the configuration freezes nothing
rebuilt        n/a     no committed view is listed
routing        pass    6 of 6: 0 opens of 181,613 signal nets, 0 shorts, 0 violations
goals          pass    3 of 3: 4 events a cycle, 0 lost, detection latency 9 cycles
levels         n/a     no hardened block
faults         n/a     no project fault is listed
record         n/a     19 figures written to runs/signoff.csv
=============  ======  ==============================================================

.. code-block:: text

   PASS  slack        42 of 42 items passed, 5258 s
   PASS  routing      6 of 6 items passed, 14234 s
   figures: ... bench_events_per_cycle=4 bench_lost_events=0 bench_cycles=29773
            bench_max_detect_latency_cycles=9 synth_cells=1.2998e+05 die_area_um2=87487
            core_area_um2=86179 cell_area_um2=35072 wire_length_um=2.1571e+06
            power_mw=282.06 period_ns=0.8695 setup_slack_ns=0.12603 hold_slack_ns=0.008954 ...
   SIGNOFF PASS trough_cpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against run R
-------------

=========================  ==============  ==============
figure                     R (db5b4df)     N (6e7a277)
=========================  ==============  ==============
global-route overflow      3               0
flow setup estimate, SS    -15.1 ps        +0.6 ps
flow hold estimate, FF     +3.4 ps         +1.1 ps
setup, func SS             +131.3 ps       +126.0 ps
hold, FF / SS              +8.9 / +24.3    +9.0 / +24.2
clk skew, SS               54.6 ps         54.1 ps
wire length                2,155,710 um    2,157,140 um
power                      282.07 mW       282.06 mW
=========================  ==============  ==============

Sign-off's setup slack is 5.3 ps lower than run R's, which is more than the
record check's 2% band; runs/signoff.csv now holds run N's figures, which
later runs are compared with. The worst setup path is still bank 1's write
valid into its SRAM address.

The three surviving mutants are the same as in run R. The sweeper's is
discussed in the README: it is equivalent under two conditions read from
the RTL, which an exhaustive search of the sweeper alone confirmed, but
the sign-off command's proof of it stopped at its time limit.
