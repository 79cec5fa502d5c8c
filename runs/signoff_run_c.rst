Whole sign-off run C
====================

Run C is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 7b38c20 (the closure changes: reserved link bits, frozen outline,
table-based timing aim with a 10 ps hold margin, and the new bench runs),
with build/ on an empty folder. It rebuilt the level from the committed
files: synthesis, the flow to the ECO stage at 8 threads, the views and the
own checks, then the whole sign-off run with four jobs, in the modes func
and shift. It started at 09:48; the flow was done by 09:52 and the views
and own checks by 09:59, and the run ended at 13:00 with SIGNOFF PASS and
exit 0, after 3 h 11 min. signoff/pending listed no row.

The commits after 7b38c20 change records, documents and the tools' README
only; CI trial T4 ran on commit 649474a (runs/ci_trial.rst).

Flow, views and own checks
--------------------------

The flow's DEF is byte for byte that of flow run P (runs/flow_timing.rst)
and of CI trial T4.

.. code-block:: text

   synthesis     129,909 cells (129,875 at the floorplan, with scan), 58,995 registers
   floorplan     die 373.30 x 234.36 um, core 371.14 x 232.20 um;
                 PASS starting utilization: 61.92% of the frozen core, against 62% +- 0.5 points
   flow checks   PASS flow_overflow: 0 gcells over capacity
                 PASS flow_drc: 0 router violations
                 PASS flow_setup_SS: WNS 80.0 ps;  PASS flow_hold_FF: WNS 11.9 ps
                 PASS flow_unconstrained: 0 unconstrained endpoints or ports
   clock tree    insertion/skew SS 324.1/54.8 ps, TT 249.8/42.1 ps, FF 213.3/39.9 ps
                 over 58675 registers, 34 SRAMs and 1795 gates
   grid tracks   M6 15.4% (budget 20), M7 13.2% (budget 30)
   views         gds: no shape above M7; lef: pins and obstructions on M1 to M7 only
                 abstract: matches the routed DEF; VDD 34 and VSS 35 M7 straps
                 sdc: func and shift, 2148 port delays on 537 ports each, read back clean
                 liberty: every figure within 5 ps of the block (0.8 ps at most)
   cells         SLVT 7.6% of 162224 logic cells, limit 28%
   floorplan     utilization 66.4% after routing; 544 pins on their edges; 34 macros
   simulations   x_after_reset: fault_pulse, link_rx_ready and link_tx_valid known after reset
                 scan_shift: 56 chains of 58985 flops (316 to 1085 each) shift with traced
                 length and polarity

Run EP, ``make equivalence`` (4 threads) on the same routed netlist in the
working tree, proved both jobs with scan_en at 0 in 1 min 18 s.

Sign-off checks
---------------

=============  ======  ==============================================================
check          result  figures and notes
=============  ======  ==============================================================
lock           pass    the locked limits with the die-area goal
size           pass
design         pass    14 of 14
structure      pass    6 of 6; no unread input
equiv          pass    6 of 6
bench          pass    16 of 16; the twelve runs took 20.0 s
placement      pass    4 of 4
coverage       pass    3 of 3; 100% of lines and branches
rtl            pass    7 of 7; 58,969 of 58,995 registers' next states proved, the
                       other 26 pass 64 random runs of 20,000 cycles
grid           pass    7 of 7
crossings      pass    7 of 7
gatesim        pass    24 of 24
drc            pass    3 of 3; the deck ran on 183 of the die's 912 windows
lvs            pass    7 of 7
mutants        pass    2 of 2: over all modules 28 caught and 2 survived (one more
                       equivalent and one set aside), 20 of 20 caught in control logic
power          pass    4 of 4: 278.9 mW on test=workload, func, TT
electrical     pass    13 of 13: worst slew 298.6 ps (limit 320), worst load
                       13.1 fF (limit 23.0)
parasitics     pass    3 of 3
macros         pass    11 of 11
corners        pass    11 of 11
slack          pass    42 of 42; worst setup +90.4 ps (func, SS), +502.3 ps (shift,
                       SS); worst hold +8.3 ps (FF), +26.3 ps (SS)
ir             pass    2 of 2: worst static drop 10.1 mV (1.45%) on VDD and 7.85 mV
                       (1.12%) on VSS, at the record store's upper SRAM
exceptions     pass    3 of 3
constrained    pass    19 of 19
clocks         pass    16 of 16
sdc            pass    21 of 21
antenna        n/a     the kit has no antenna rules
frozen         n/a     the configuration freezes nothing
rebuilt        n/a     no committed view is listed
routing        pass    6 of 6: 0 opens of 165,246 signal nets, 0 shorts, 0 violations
goals          pass    4 of 4: 4 events a cycle, 0 lost, detection latency 9 cycles,
                       die 87,487 um2 (at most 87,490)
levels         n/a     no hardened block
faults         n/a     no project fault is listed
record         n/a     19 figures written to runs/signoff.csv
=============  ======  ==============================================================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2838 s
           note: survivor 1 (all): rtl/cpc_bank.sv:146: 'stamp <= now' stuck at 1 in
                 'from_low && to_now', in the logic of gen_bank[3].u_bank.read_fresh
           note: survivor 13 (all): rtl/cpc_sweeper.sv:18:
                 gen_bank[9].u_bank.u_sweeper.slots_since_sweep[2] inverted
   PASS  slack        42 of 42 items passed, 5057 s
   PASS  routing      6 of 6 items passed, 10933 s
   figures: ... synth_cells=1.2988e+05 die_area_um2=87487 core_area_um2=86179
            cell_area_um2=33710 wire_length_um=1.9896e+06 power_mw=278.94 period_ns=0.8695
            setup_slack_ns=0.090422 hold_slack_ns=0.008269 ...
   SIGNOFF PASS trough_cpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two survivors are answered outside the sign-off bench, which its count
does not see: the stuck stamp compare fails the stamp-wrap run
(``make sim_stamp_wrap``), and the inverted slot-count bit is proved equal to
the RTL under the three conditions that the sweeper asserts (``make
proof``). The link reset synchronizer's first stage without reset, which
survived in run N, is now caught by ``test=reset_link``.

Against run N
-------------

==========================  ==============  ==============
figure                      N (6e7a277)     C (7b38c20)
==========================  ==============  ==============
synthesized cells           130,009         129,909
placed logic cells          178,556         162,224
SLVT share                  19.2%           7.6%
cell area                   35,072 um2      33,710 um2
utilization after routing   67.9%           66.4%
wire length                 2,157,136 um    1,989,640 um
setup, func SS              +126.0 ps       +90.4 ps
hold, FF / SS               +9.0 / +24.2    +8.3 / +26.3
worst slew                  255.7 ps        298.6 ps
clk insertion, SS (flow)    354.2 ps        324.1 ps
clk skew, SS (flow)         54.1 ps         54.8 ps
power                       282.1 mW        278.9 mW
static IR drop, VDD         1.45%           1.45%
mutants caught, all         27 of 30        28 of 30
run time                    4 h 08 min      3 h 11 min
==========================  ==============  ==============

Setup fell by 35.6 ps, because the flow no longer repairs against 125 ps of
pessimism; that is the point of the change, and it took 16,332 cells, 1,362
um2 of cell area and 11.6 points of SLVT share with it (Flow timing against
sign-off). Hold at FF moved by 0.7 ps and clk skew at SS by 0.7 ps, and the
insertion at SS fell by 30.1 ps. The worst slew rose by 42.9 ps, to 298.6
ps at a scan-enable pin (``now_stamp[6]``), 21.4 ps under the limit; the
flow's slew repair keeps 15% of the limit in hand, and sign-off reads the
scan-enable branches higher than the flow does. runs/signoff.csv now holds
run C's figures.

Not checked
-----------

DRC ran on 183 of the die's 912 windows. Slack, power and IR drop through
the SRAMs rest on their typical-only views and the specification's SRAM
power. Sign-off models no crosstalk.
