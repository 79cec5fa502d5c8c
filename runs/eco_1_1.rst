ECO of release 1.1 on the 1.0 routed database
=============================================

The ECO adds CTRL bit 4 and the capacity pulse (Trough-CPC design
specification, section Release 1.1) by hand edits on 1.0's final database,
``make eco_layout`` (``eco/capacity_pulse.tcl``). Every run below started from
``build/flow/final.odb`` as ``make flow`` rebuilt it at 8 threads in this
checkout, whose DEF is run REL's byte for byte (sha256 59934a4f...), and ran
at 8 threads. Each run took 20 s to 3 min. Runs E1 to E11 were made on
commits 6270c5d to 9ae83aa and their working trees; E11 is the ECO as
committed in ca88825, and ``make eco_layout`` repeats each
run byte for byte (E8's DEF had sha256 ed021e58... in two runs).

Start check
-----------

The stage writes the DEF of the database it read and stops unless its
sha256 is run REL's. Run EB pointed it at ``build/flow/5_2_route.odb``
instead, and it stopped before any edit:

.. code-block:: text

   Error: capacity_pulse.tcl, 33 eco: the start database is not release 1.0's: its DEF has sha256
   5564a256d3afef979c1f556d2f25b72e79ab5171a15b89cd1eea5c4b888e97dc, not 59934a4f6c87...

Runs
----

===  ====================================  ===========================================================
run  result                                what it showed, and the fix that followed
===  ====================================  ===========================================================
E1   routed, 0 router violations           The register went between two queue flops of bank 1, on a
                                           leaf of 23 sinks. The neighbours are now taken from the
                                           error unit or fault collection, on a leaf of at most 20.
E2   routed, 0 router violations           Its neighbours were a link FIFO flop and a synchronizer's
                                           first stage. The link's flops were dropped from the choice.
E3   routed; eqcheck NOT-EQUIVALENT at     The query took the AND2 input that carries ~reset for the
     ``fault_pulse``                       fault OR (the reset reaches it through two inverters, not
                                           one), so the capacity term replaced the reset. The query
                                           now takes the input whose source is not the reset register
                                           with an even count of inverters.
E4   routed, eqcheck EQUIVALENT;           Sign-off's frozen check counted 91 nets routed again, 10
     frozen: 91 nets routed again          more than the 81 whose pins changed. A DEF comparison found
                                           local detours in the wires of 10 untouched nets near the new
                                           ones: the router moves sound wires to make way.
E5   10 untouched nets moved again         Every untouched net set dont_touch for the route: no
                                           change. Taken back.
E6   0 untouched nets moved; 3 router      Nets whose wires come within 2 um of a changed net's cells
     violations after the check            (41,613 nets, 1,161,981 shapes) held as special nets with a
                                           copy of their shapes while the changed nets routed. The
                                           router's own report then counts every copy against its
                                           net's wires (565,917 markers), so the layout is checked again
                                           after the holds are released: 3 end-of-line markers on M2
                                           between a new AO22's pin and a held wire over it, which the
                                           router had left in every iteration. New cells now take
                                           only spans that no other net's M1 or M2 wire crosses.
E7   0 violations, 0 untouched nets        Flow setup at SS fell to +12.1 ps, on the clock gate of the
     moved; setup +12.1 ps                 error unit's counters: the enable of the CTRL gate, an
                                           INVx1 and an AO21 on that path, now also fed new gates
                                           placed 42 um away, next to the register's scan neighbours.
                                           The gates of CTRL bit 4 now stand next to the enable's
                                           driver, and the register's neighbours are sought there.
E8   0 violations, 0 untouched nets        Flow setup +70.3 ps at SS, on the new pulse path; hold
     moved; setup +70.3 ps                 +11.8 ps at FF. Sign-off's timing checks on this layout
                                           (run ST1, below) read 321.1 ps of slew at the ID match's
                                           input on address bit 5, over the 320 ps limit: that
                                           register's output already ran a long wire near the limit,
                                           and the match stood 70 um away, next to the answer
                                           register.
E9   as E8; setup +52.3 ps                 The ID match now stands next to the address registers and
                                           only its result runs to the answer register. The held nets
                                           changed with it, the pulse tree was routed another way,
                                           and its path fell to +52.3 ps.
E10  as E9; setup +72.4 ps                 The pulse tree's AO22, OR4 and AO221, which drive wires of
                                           40 to 90 um, take the x2 size: the pulse path has +108.0 ps,
                                           and the worst path is a 1.0 path of fault collection's
                                           round robin (+72.4 ps), through a gate enable that now
                                           also feeds an AO22.
E11  as E10, with the slew report          Taken: E10 with a report of the slew and load limits, none
                                           over in the flow's own timing. 1 min.
===  ====================================  ===========================================================

The ECO report of run E11 (``build/eco/reports/eco.rpt``), with the 113
removed fillers and the 81 nets routed again left out:

.. code-block:: text

   note scan: chain 54 of 1085 flops, between u_error_unit.counter[199]$_DFF_P_ and u_error_unit.counter[200]$_DFF_P_
   note clock: leaf clkbuf_leaf_502_clk (BUFx6f_ASAP7_75t_SL) on clknet_leaf_502_clk, 20 sinks before the ECO
   note fault_pulse: faults on u_fault_collect._5708_/A (u_fault_collect._3323_)
   note reserved bits: data bit 4 off u_link._0976_/E, onto u_link._0978_ by u_link.eco_read_reserved
   note routing: 41107 nearby nets held, with 1154153 shapes, while 81 are routed again
   added u_error_unit.cap_pulse_en$_DFFE_PP_ SDFHx1_ASAP7_75t_L at 68.040 221.670 MX
   added u_error_unit.eco_ctrl4_next AO31x2_ASAP7_75t_L at 63.990 202.500 R0
   added u_error_unit.eco_id_match AND4x2_ASAP7_75t_L at 18.630 140.130 MX
   added u_fault_collect.eco_new_record_0 AO22x2_ASAP7_75t_L at 91.314 205.470 MX
   added u_fault_collect.eco_pulse AO221x2_ASAP7_75t_L at 88.884 143.100 R0
   added u_link.eco_read_reserved OR2x2_ASAP7_75t_L at 3.780 133.920 R0
   removed FILLER_614_1133 FILLER_ASAP7_75t_L at 62.262 166.860 (displaced by u_error_unit.cap_pulse_en$_DFFE_PP_)
   rerouted clknet_leaf_502_clk
   rerouted u_fault_collect._0880_

(27 cells are added in all; six are shown.) The picture shows the part of
the die that holds the new cells, which are red: cells of fault collection,
the error unit and the link are blue, other cells grey and the SRAMs purple.
It is drawn by ``make eco_picture`` from run E11's DEF.

.. image:: eco_1_1_west.png

Before and after
----------------

The 1.0 figures are run REL's; the flow's are those of ``make flow`` in this
checkout, which equal REL's flow. The 1.1 figures are run E11's flow and own
checks, and sign-off's are run ST2 (below).

=========================================  ==================  ==================
figure                                     1.0                 1.1 (ECO)
=========================================  ==================  ==================
logic cells (own SLVT check)               162,224             162,251
cells added / removed / moved (frozen)     --                  27 / 0 / 0
nets routed again (frozen)                 --                  81
router violations                          0                   0
flow setup WNS at SS / FF                  +80.0 / +338.7 ps   +70.3 / +338.4 ps
flow hold WNS at SS / FF                   +28.4 / +11.9 ps    +28.5 / +11.8 ps
``clk`` insertion / skew at SS             324.1 / 54.8 ps     324.1 / 54.8 ps
``clk`` insertion / skew at TT             249.8 / 42.1 ps     249.8 / 42.1 ps
``clk`` insertion / skew at FF             213.3 / 39.9 ps     213.3 / 39.9 ps
longest scan chain                         1,085 (chain 54)    1,086 (chain 54)
SLVT share                                 7.6%                7.6%
=========================================  ==================  ==================

Equivalence and own checks
--------------------------

Run EQ11, ``make eco_equivalence`` on run E11's netlist (and before it on
run E8's), proved it equal to
the patched RTL in two jobs: the patched RTL against its synthesis (130,063
cells, 58,996 registers), and that synthesis against the routed netlist
register by register, with the new register paired by its name
``u_error_unit.cap_pulse_en$_DFFE_PP_``. An earlier job, on run E3's
netlist, found the fault described above:

.. code-block:: text

   Found difference for PO: u_fault_collect.fault_pulse$_DFF_P_:data (index 0)
   diagnosis: suspect: u_fault_collect._5708_ (AND2x2_ASAP7_75t_L) net u_fault_collect._3324_, ...
   Verdict: NOT-EQUIVALENT (exit 1)

The flow checks (``make eco_reports``) and every own check
(``make eco_own_checks``) passed on run E11's layout, as on run E8's:

.. code-block:: text

   PASS flow_drc: 0 router violations
   PASS flow_setup_SS: WNS 72.4 ps, TNS 0.0 ps, 0 failing endpoints
   PASS flow_hold_FF: WNS 11.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS flow_clock_tree: insertion/skew SS 324.1/54.8 ps, TT 249.8/42.1 ps, FF 213.3/39.9 ps over 58676 registers, 34 SRAMs and 1795 gates
   PASS cells_slvt: SLVT 7.6% of 162251 logic cells, limit 28%
   PASS scan chains: 56 chains of 316 to 1086 flops, 58986 flops
   PASS x_after_reset: fault_pulse, link_rx_ready and link_tx_valid known over 610 clk and 213 link_clk cycles after reset
   PASS scan_shift: 56 chains of 58986 flops in all shift 256 or more bits each with the traced length and polarity
   PASS gds: no shape above M7

View run V11, ``make eco_views`` on run E11's layout (a working tree of
the commit after 9ae83aa, dirty with documents), passed its checks, and the abstract comparison with 1.0's
found the pins equal:

.. code-block:: text

   pins compared: 544
   change OBS M5: 9177 rectangles in 1.0, 9181 now (88 gone, 92 new)
   PASS abstract comparison: 0 pin or outline differences, 6 layers of obstructions changed
   PASS liberty: every figure within 5 ps of the block

Each Liberty model is within 0.9 ps of the block's own timing at SS, TT and
FF. Against run REL's models the setup slack of the link inputs fell by
40.2 ps at SS, 18.5 ps at TT and 6.8 ps at FF, and no other figure moved by
more than 0.9 ps.

Sign-off checks of the ECO configuration
----------------------------------------

Two runs of the sign-off command on run E11's layout in this checkout,
``signoff run signoff/trough_cpc_1_1.toml --only ...``, made what can be
judged without the 1.1 bench. A first timing run, ST1 on run E8's layout,
failed its electrical check on the ID match's input (321.1 ps of slew), and
was stopped once E11 replaced E8.

Run ST2, ``--only frozen,slack,clocks,electrical,corners,parasitics,sdc,
constrained,exceptions -j 4``: all nine passed, in 2 h 46 min (frozen,
electrical, parasitics, corners and slack within the first 56 min).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 275 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  electrical   13 of 13 items passed, 3348 s
   PASS  slack        42 of 42 items passed, 3372 s
   PASS  exceptions   3 of 3 items passed, 9934 s
   PASS  constrained  19 of 19 items passed, 9936 s
   PASS  clocks       16 of 16 items passed, 9936 s
   PASS  sdc          21 of 21 items passed, 9937 s
   figures: cells_added=27 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=81 ...
            setup_slack_func_SS_ns=0.084052 hold_slack_func_SS_ns=0.026264 hold_slack_func_FF_ns=0.008271

The frozen check counts the ECO's plan exactly: 27 cells added, none
removed, resized or moved, and 81 nets routed again. A comparison of the
two DEFs' nets agrees: the 27 new nets and 54 nets whose pins changed, and
no other net whose wires changed.

Setup at SS is +84.1 ps in func (1.0: +90.4 ps), on a round-robin path of
fault collection from ``cap_seen_n[7]`` to ``cap_after[15]``, whose gate
enable now also feeds the pulse tree, and +502.3 ps in shift. Hold is
+8.3 ps at FF and +26.3 ps at SS, as in 1.0, and the worst slew is 298.6 ps,
1.0's, on a ``scan_en`` pin. The thin margins of 1.0 that the ECO must keep
within 2 ps therefore hold: hold at FF +8.3 ps, ``clk`` skew at SS 54.8 ps
and insertion at SS 324.1 ps (own check, run E11).

Run SL1, ``--only size,equiv,rtl,structure,crossings,placement,macros,grid,
routing,antenna,drc,lvs -j 3`` on run E11's layout and run V11's GDS:
eleven checks passed and antenna had nothing to judge, in 75 min. The first
start of SL1 read a GDS of run E8 against E11's database and failed its lvs
check (165 cells and 2,247 wires apart); the ECO stage now removes the views
of the layout it replaces.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 190 s
   PASS  rtl          7 of 7 items passed, 932 s
           note: not a full proof: 26 of 179571 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 2935 s
   PASS  drc          3 of 3 items passed, 4528 s
           note: the deck ran on 183 of the die's 912 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 606 s

Function checks of the ECO configuration
----------------------------------------

Run FN2 is ``signoff run signoff/trough_cpc_1_1.toml --only bench,faults,coverage
-j 4`` in a clean clone of commit 3d78cdf with the bench patch of the
commit after it, which that commit holds unchanged. A run FN1 in the same
clone, ``--only lock,design,bench``, had passed design (14 of 14) and bench
(16 of 16) before it; lock had nothing to compare there, outside the
workplace.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 316 s
   PASS  coverage     3 of 3 items passed, 329 s
   PASS  faults       3 of 3 items passed, 190 s
   figures: bench_events_per_cycle=4 bench_lost_events=0 bench_cycles=29773 bench_max_detect_latency_cycles=9
            rtl_simulation_s=20.429 lines_percent=100 branches_percent=100

Each planted fault fails the bench. Sign-off's faults check names the
first run that caught each one:

.. code-block:: text

   merged          caught by bench:run/test=capacity: BENCH FAIL ... capacity: drops at a take, bit 4 set:
                   fault_pulse high in cycle 1433, with no fault or new capacity record in the cycle before
   early           caught by bench:run/test=capacity: BENCH FAIL ... (the same line)
   ignores_enable  caught by bench:run/test=workload: BENCH FAIL ... fault_pulse high in cycle 17276,
                   but no fault is expected then

CI trial T7 (runs/ci_trial.rst) ran the mutants check of the ECO
configuration: 28 of 30 caught over all modules, with one proved
equivalent and one set aside, and 20 of 20 in control logic. The two
survivors are 1.0's, in modules that the ECO does not change: the stamp
compare that the stamp-wrap run answers, and the sweeper's slot-count bit
that ``make proof`` answers.

Not yet run
-----------

The gatesim, power and ir checks and the goals of the ECO configuration,
which need a whole run, and both whole sign-off runs of release 1.1.
