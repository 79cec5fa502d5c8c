Release 1.2 layout: the mended RTL laid out again
=================================================

Release 1.2 mends three faults of the RTL that 1.0 and 1.1 share: a bank
lost a fault record that arrived at the edge which copied its previous one,
a completion after an answer applied under a mark was judged consistency 3,
and each reset reached the other clock domain's logic and outputs without a
clock edge. The mends change the banks, fault collection and the link's
reset paths, far more than an ECO on the routed database could take, so the
layout is a new run of the flow on the mended RTL. Runs L1 to L4 were made
with ``make flow`` at 8 threads in a separate working copy, each on the
sources named below, beside the whole sign-off run of release 1.1.

Runs
----

===  =====================================  ========  =======  ========  =========  ===  =======
run  sources                                setup SS  hold FF  overflow  unconstr.  DRC  skew SS
===  =====================================  ========  =======  ========  =========  ===  =======
L1   commit 39d63d0 without its change to   +99.7     +2.9     2         2          0    43.7
     constraints/async.sdc
L2   commit 39d63d0                         +100.3    +11.5    2         0          0    45.6
L3   L2 with M2 and M4 blocked in the SRAM  +95.0     +11.4    0         0          25   43.9
     gaps up to the columns' edges
L4   commit d432c0e                         +98.6     +11.6    0         0          0    44.1
===  =====================================  ========  =======  ========  =========  ===  =======

Slack and skew are in ps. Slack is the flow's final report on the extracted layout, overflow
counts gcells over capacity after global routing, "unconstr." endpoints
without a timing check, and DRC the router's violations after the ECO
round. Synthesis gave 131,609 cells, 58,984 of them registers, in every
run.

The new first stages
--------------------

Both resets now enter the link domain through plain two-flop
synchronizers, whose first stages take ``rst_n`` and ``link_rst_n`` on
their D inputs. Run L1's constraint check found those two inputs
unconstrained: the ports had a maximum-delay bound but no arrival, so the
bound never reached a D input. The ports now have an input delay of 0 on
``link_clk``, which the bound replaces, and run L2 had no unconstrained
endpoint.

Overflow at the second SRAM column
----------------------------------

Runs L1 and L2 left two gcells one track over capacity, on M2 and on M4:

.. code-block:: text

   overflow_item Horizontal congestion at (128.8200, 105.4500) - (129.3900, 106.0200) on Layer -
   overflow_item Horizontal congestion at (128.8200, 106.0200) - (129.3900, 106.5900) on Layer -

Both sit at the east edge of the second SRAM column (the ``u_table_a``
macros of banks 4 to 7, placed FN with their pins on the east edge), where
the 0.48 um gap between the tables of banks 7 and 6 meets bank 6's first
pins. Of the 33 nets there, four are bank 6's read data leaving its corner
pins and most of the rest are nets of fault collection that cross the
double column of banks 0 to 3 and 4 to 7 through the gap, from cells in the
logic channel at x = 85 to 92 um to cells at x = 131 um. Fault collection
is spread over the die in 1.0 as well; the new netlist only moved which
nets take the gap. Trial GT1, global routing alone on run L2's clock-tree
database with M2 and M4 blocked in every gap between stacked SRAMs, gave
no overflow and +41.2 ps of setup at global route against +37.2 ps.

Run L3 took the blockage through detailed routing. It reached the columns'
edges, where each upper table's first pin lies 0.048 um above the gap, and
the router left 25 spacing violations on M4, one at each such corner. Run
L4 stops the blockage 0.5 um short of each edge and is clean.

Checks of run L4
----------------

Each was made in the same working copy on L4's layout:

=====  ==============================================  ==========================================================
run    what                                            result
=====  ==============================================  ==========================================================
EQ12   ``make equivalence``                            routed netlist equal to the RTL, scan_en at 0
V12    ``make views own_checks`` (commit 558a371 for   every view check and own check passes: Liberty models
       the Liberty check)                              within 1.0 ps of the block, SLVT 7.3% of 161,632 logic
                                                       cells, M6 15.4% and M7 13.2% of tracks for the grid, no
                                                       shape above M7, 56 chains of 322 to 1,077 flops shifting,
                                                       no unknown control output after reset
CR12   ``signoff run --only crossings``                8 of 8 (after the main side's copy of the link reset got
                                                       its own reset entry; the first try listed it as
                                                       unlisted)
EA12   ``make early`` (sign-off on the placed DEF)     lock, placement, sdc 21 of 21, constrained 19 of 19,
                                                       exceptions 3 of 3
ST12   ``signoff run --only slack,electrical``         slack 42 of 42: setup +116.6 ps in func and +473.5 ps in
       (8 jobs, commit 41d2738, 1 h 12 min)            shift at SS, hold +8.3 ps at FF and +23.6 ps at SS;
                                                       electrical 13 of 13, worst slew 267.3 ps of 320
PC12   ``signoff run --only size,structure,equiv,      size 2 of 2, structure 6 of 6, equiv 6 of 6, rtl 7 of 7,
       rtl,placement,macros,grid,routing,power,ir,     placement 4 of 4, grid 7 of 7, gatesim 24 of 24,
       corners,parasitics,clocks,gatesim,goals``       parasitics 3 of 3, corners 11 of 11, power 4 of 4,
       (3 jobs, commit d4201ba, L4's layout rebuilt    macros 11 of 11; ir, routing, clocks and goals did not
       byte for byte, beside run RL11)                 finish: the run was stopped after 3 h 50 min
PC12B  ``signoff run --only routing,clocks,drc,lvs``   lvs 7 of 7; stopped after 43 min by the memory guard
       (2 jobs, commit 6827a37, the same build,        (free memory under 8 GB), before routing, clocks or drc
       beside run RC12)                                ended
=====  ==============================================  ==========================================================

Run PC12 ran on a new build of L4's layout from a clean build folder
(``make flow`` at 4 threads, whose DEF is L4's byte for byte, ae08dd3e...,
then ``make views``). It ran beside the release run RL11 of 1.1 under a
guard that stops it when the machine's free memory falls below 5 GB, and
the guard stopped it at 3 h 50 min, during the IR-drop analysis. Its
report file was therefore not written: the power check's figure was not
read, and the IR-drop, routing, clock and goal checks of the 1.2 layout
have not run.

V12's first Liberty check failed by 1.6 ps: the block's earliest link
output at SS read 190.2 ps against the model's 183.6 ps. The block's report
had chosen its worst path with the reconvergence credit, which the check
then takes out, and so named ``link_tx_data[18]`` while the model, which has
no credit, named ``link_tx_data[15]``. Chosen without the credit, the block
names the same port and the two agree within 0.3 ps.

What was not run
----------------

Runs PC12 and PC12B did not finish the clock, routing, DRC and IR-drop
checks of L4's layout, and PC12 passed the power check without its figure
being read. The whole sign-off run RC12 ran every check on the same layout
(the run record "Whole sign-off run RC12, release 1.2").

Sign-off read setup 18.0 ps higher than the flow and hold at FF 3.3 ps lower (run ST12), as in 1.0 (10.4 ps and 3.6 ps, runs P
and PS); the worst hold at FF is an SRAM address input of bank 0.

The staged fault collection laid out again
-------------------------------------------

Release 1.2's record mend was completed by staging each fault record in
fault collection a cycle ahead of its copy (commit 29309ab), which adds 90
registers there (73 staged field bits, 16 bits of the registered pick's
mask and the copy flag) and an output of the error unit. The layout was
made again with the flow. Runs L5 and L6 were made with ``make flow`` at 8
threads in the working copy, and L7 from a clean clone of commit 240af23
(``make -k flow views own_checks``, then ``make equivalence``).

===  =====================================  ========  =======  ========  =========  ===  =======
run  sources                                setup SS  hold FF  overflow  unconstr.  DRC  skew SS
===  =====================================  ========  =======  ========  =========  ===  =======
L5   commit 29309ab, the flow of L4         +75.1     -0.4     1         0          0    42.5
L6   L5 with the last hold repair made at   +75.1     +12.0    1         0          0    42.5
     FF alone
L7   commit 240af23: L6 with                +66.1     +12.0    0         0          0    45.6
     routability-driven placement
===  =====================================  ========  =======  ========  =========  ===  =======

Synthesis gave 131,575 cells, 59,074 of them registers, in each run. Its
estimate of the fault collection path from the banks' ``fault_valid``
through the round robin to the grants stood at the module's budget while
the round robin and the mask of banks after a grant were linear chains;
both are prefix ORs in log steps in commit 29309ab, and the latest path of
the estimate lies in the banks' sweep logic. In L7 the worst setup ends are
bank table writes and a capacity round-robin register, none on the new
paths.

Hold at FF read alone
~~~~~~~~~~~~~~~~~~~~~

L5's flow report, which reads FF alone, gave hold -0.4 ps at
``u_error_unit.snapshot[274]/SI``, the first flop of chain 53, where the
ECO round's session, with SS and FF loaded, had read +9.7 ps on the same
extraction:

.. code-block:: text

   FF alone:      0.0  171.7 v input external delay    12.9  hold62356/Y (HB1xp67)   -0.4  slack (VIOLATED)
   SS and FF:     0.0  181.8 v input external delay    15.5  hold62356/Y (HB1xp67)   +9.7  slack (MET)

With both corners loaded, the input's virtual clock, which follows the
clock tree, and the port's driving cell took slow-corner delays at FF, so
the round repaired paths from inputs against a figure 10 ps too kind. The
slew repair that follows the hold repair had also put a BUFx2 behind the
hold cell there. The last hold repair is now a stage of its own
(flow/hold.tcl), in a session with FF alone, after the ECO round and before
the fill. In L6 it found 70 endpoints short of the 10 ps margin and brought
hold at FF to +12.0 ps. In L7 the worst FF hold read the same alone as
with both corners (+11.4 ps), and the stage only padded endpoints that
the hold repair keeps above its own margin for coupling.

Overflow at the core's top edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

L5 and L6 left one gcell edge one track over the derated capacity on M4:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:23 usage:24 congestion:1
     bbox = (215.4600, 233.1300) - (216.0300, 233.7000) on Layer -

The gcell row at y = 233.13 um lies mostly above the core's top edge
(233.28 um), and x = 215.5 um is the east edge of bank 8's table A, whose
pins face the channel. Of the 24 nets there, three are fault collection's,
which in L5 sat at the top of the first channel rather than in the west
strip, one is a clock leaf, and most of the others join the rebuffer and
remapped cells that repair put in the channel's top corner to bank 8's
flops and table pins. A trial of global routing with no derating in that row
(run GT2) gave 22 edges over, since the region setting takes tracks away
rather than giving them back, and was dropped. Run L7 places with
routability as well as timing, which spreads the cells of such corners. It
routed with no overflow; the tightest area, at the same corner, is 120% of
what detailed routing can fill, and 2.0% of the die is above 100% (2.7% in
L4). Setup at SS came out 9 ps lower than L6's, and the clock tree's
insertion at SS 13.9 ps higher.

Checks of run L7
----------------

Each was made on L7's build in its clean clone, commit 240af23 (the
commits after it change documents and records only), and FN4 on commit
29309ab, whose RTL and bench are the same:

=======  ==============================================  ==========================================================
run      what                                            result
=======  ==============================================  ==========================================================
L7       ``make -k flow views own_checks``, then         every flow, view and own check passes: Liberty models
         ``make equivalence``                            within 2.1 ps of the block, SLVT 6.4% of 162,676 logic
                                                         cells, M6 15.4% and M7 13.2% of tracks for the grid, no
                                                         shape above M7, 56 chains of 322 to 1,082 flops
                                                         shifting, no unknown control output after reset; the
                                                         routed netlist equals the RTL with scan_en at 0
EA13     ``make early`` (sign-off on the placed DEF)     placement 2 of 2, sdc 21 of 21, constrained 19 of 19,
                                                         exceptions 3 of 3
PC13     ``signoff run --only clocks,drc,lvs,routing``   lvs 7 of 7; stopped after 16 min, before the other
         (3 jobs)                                        checks ended, to start R13A and P13B
R13A     ``signoff run --only bench,size,placement,      bench 16 of 16, size 2 of 2, placement 4 of 4, power
         slack,electrical,power,constrained,             4 of 4 (278.8 mW), electrical 13 of 13 (worst slew
         exceptions --record`` (4 jobs, 3 h 24 min)      267.2 ps of 320), slack 42 of 42 (setup +73.8 ps in
                                                         func and +462.6 ps in shift at SS, hold +11.4 ps at FF
                                                         and +29.4 ps at SS), constrained 19 of 19, exceptions 3
                                                         of 3; 18 figures written to runs/signoff.csv
P13B     ``signoff run --only clocks,drc,crossings,      equiv 6 of 6, crossings 8 of 8, gatesim 24 of 24, drc
         equiv,gatesim`` (4 jobs, beside R13A,           3 of 3 (0 violations on 183 of 912 windows), clocks 16
         3 h 17 min)                                     of 16 (insertion 306.6 ps and skew 42.7 ps at SS, port
                                                         skew 17.6 ps, clock slew 32.6 ps)
=======  ==============================================  ==========================================================

R13A's record renews every recorded figure but the routing check's wire
length, which stays RC12's from L4's layout (2,045,896 um); routing was left
out because its check took 5.9 h in RC12. L7's global route is 0.45%
shorter than L4's (2,453,786 against 2,464,939 um, GRT-0018). Sign-off read
setup 7.7 ps higher than the flow and hold at FF 0.6 ps lower. The routing,
IR-drop, antenna, macro, grid, corner, parasitic, structure, rtl and goal
checks did not run in these runs; the release run RL12, whose flow rebuilt
L7's DEF and netlist byte for byte, ran them with every other check (the
run record "Whole sign-off run RL12, release 1.2").

The picture ``doc/layout.png`` is run L7's final DEF, drawn by
flow/picture.py (``make layout_picture``).
