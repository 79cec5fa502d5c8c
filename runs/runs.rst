Runs of the layout flow
=======================

Every run was made with ``make -f tools/tools.mk flow`` (or its stages) at
8 threads on commit ``24bcb03`` with a dirty tree: the RTL was being slimmed
in the working copy while these runs were made, and the flow files of this
round were not yet committed. Synthesized cells are the synthesis
report's count. Slack is from the final report on the extracted layout, setup
at SS and hold at FF, unless the stage column says otherwise; area is
``report_design_area`` at the last stage reached (cells, macros and taps).
Overflow counts gcell edges over capacity after global routing, and DRC
the router's violations left after detailed routing.

=====  =====  ========  ==================  ========  =========  =======  ========  ===  ==========  =====================================
run    time   synth.    stage reached       WNS (ps)  TNS (ps)   hold     overflow  DRC  area (um2)  change and record
                                                                 (ps)
=====  =====  ========  ==================  ========  =========  =======  ========  ===  ==========  =====================================
1      23:24  126,412   global route        -1.6      -4.6       -32.6    55        --   57,815      first tree stage; router found no
                        (tree figures)                                                               SRAM pin ("SRAM pin access")
2      23:36  126,412   detailed route      +0.5      0          -57.7    20        73   56,270      macros on M4 tracks, chains by leaf,
                        (ECO stopped)                                                                HB hold cells ("Hold after the clock tree")
3      23:44  126,412   final               -60.3     -1,736.5   +3.1     18        0    56,449      macros 0.48 um apart; fill with SLVT
                                                                                                     fillers too
4      23:53  126,412   final               -37.6     -38.4      +2.6     2         0    56,463      every SRAM clock one level up
                                                                                                     ("Clock tree")
5      00:12  120,792   final               -12.6     -149.0     +0.2     5         0    55,961      slimmed RTL; only late SRAM clocks
                                                                                                     moved up
5b     00:19  120,792   final               -13.6     -48.6      +2.8     0         0    56,049      global route derated 15% and 10%
6      00:49  120,792   final               -229.0    -62,200.3  +0.1     1         0    --          repair rebuilding no logic, taken back
                                                                                                     ("Equivalence of the routed netlist")
7      00:56  120,792   final, views        -21.1     -73.4      +2.7     0         0    56,051      every layer derated 10%
C      02:35  129,499   final, equivalence  -35.2     -1,303.9   +3.0     0         0    --          CI flow from a clean clone of 20c931b,
                                                                                                     queue depth 40; skew 45.7 ps at SS
D1     10:16  129,499   final               -69.0     -2,780.3   +2.9     0         0    --          tree skew bound 20 ps in place of 40
                                                                                                     (commit 90259ad), taken back
D2     10:30  129,499   final               -15.8     -53.1      +3.3     0         0    --          setup repair at high effort (37ede50);
                                                                                                     see flow_setup_effort.rst
D3     11:33  129,297   final               -76.7     -872.0     +0.3     6         0    --          RTL of e91e6fe before the pointer
                                                                                                     copies: queue head select at -76.7
D4     11:49  130,009   final               -20.4     -178.2     +3.4     1         0    --          read pointer copied for each half of
                                                                                                     the queue head (e91e6fe)
D5     12:16  130,009   final               -37.7     -279.3     +3.4     2         0    --          slew repair after hold repair
                                                                                                     (15cf0c7)
F      12:48  130,009   final, views        -7.1      -14.0      +3.4     5         0    58,607      every port buffered (7e03211); clean
                                                                                                     clone, the RTL freeze
G      21:29  130,009   final, views        -4.8      -7.5       +3.4     3         0    58,543      slew repair with a 15% margin
                                                                                                     (d6b100a); clean clone, new machine
G2     22:08  130,009   final, views        -15.1     -17.8      +3.4     3         0    58,543      slew repair with scan_en free (1b6959c),
                                                                                                     tree and ECO stages redone in G's clone
R      22:58  130,009   final, sign-off     -15.1     -17.8      +3.4     3         0    58,543      make signoff from a clean clone of
                                                                                                     db5b4df: SIGNOFF PASS, setup +131.3 ps
GR1    03:28  130,009   global route        -198.0    -7,564.0   --       3         --   --          global route alone on G2's tree, as
                                                                                                     committed ("flow_global_route_overflow")
GR2    03:28  130,009   global route        -190.5    -13,102.5  --       0         --   --          routing without timing weights
GR3    03:28  130,009   global route        -220.8    -9,689.3   --       0         --   --          M6 not derated
GR4    03:31  130,009   global route        -189.8    -8,794.5   --       127       --   --          M6 derated in the channels only, dropped
GR5    03:31  130,009   global route        -217.6    -12,725.1  --       0         --   --          M6 not derated, no timing weights
H1     03:33  130,009   final               +0.6      0          +1.1     0         0    58,547      GR2 to the ECO round, in a copy of
                                                                                                     G2's build: taken
H2     03:33  130,009   final               -3.1      -3.1       -6.7     0         0    58,542      GR3 to the ECO round: hold misses at
                                                                                                     an SRAM input, dropped
N      03:56  130,009   final, sign-off     +0.6      0          +1.1     0         0    58,547      make signoff from a clean clone of
                                                                                                     6e7a277: SIGNOFF PASS, setup +126.0 ps
                                                                                                     ("signoff_run_n")
P      08:57  129,909   final               +80.0     0          +11.9    0         0    57,186      reserved link bits in the RTL, frozen
                                                                                                     outline, table-based timing aim, hold
                                                                                                     margin 10 ps ("flow_timing")
PS     09:04  129,909   sign-off slack      +90.4     0          +8.3     --        --   --          signoff run --only slack,electrical on
                                                                                                     P's layout; hold +26.3 ps at SS
C      09:52  129,909   final, sign-off     +80.0     0          +11.9    0         0    57,186      make signoff from a clean clone of
                                                                                                     7b38c20: SIGNOFF PASS, setup +90.4 ps
                                                                                                     ("signoff_run_c"); DEF equals P's
REL    13:59  129,909   final, sign-off     +80.0     0          +11.9    0         0    57,186      release 1.0: make signoff with
                                                                                                     --release from a clean clone of
                                                                                                     bece44b: SIGNOFF PASS, setup +90.4 ps
                                                                                                     ("signoff_release_1_0"); DEF equals C's
EB     23:05  --        ECO start check     --        --         --       --        --   --          1.1 ECO stage on 5_2_route.odb: stops,
                                                                                                     not 1.0's layout ("eco_1_1")
E1     22:55  130,063   ECO, final          +79.6     0          +11.9    --        0    --          1.1 ECO stage on REL's layout (synth.
                                                                                                     is the patched copy's): register on a
                                                                                                     bank queue's leaf of 23 sinks
E3     23:00  130,063   ECO, final          +79.8     0          +11.9    --        0    --          eqcheck NOT-EQUIVALENT at fault_pulse:
                                                                                                     reset input taken for the fault OR
E4     23:02  130,063   ECO, final          +79.8     0          +11.9    --        0    --          equivalent; 10 untouched nets moved
                                                                                                     by the router
E6     23:17  130,063   ECO, final          --        --         --       --        3    --          nearby nets held while routing; one
                                                                                                     held wire over a new cell's pin
E7     23:18  130,063   ECO, final          +12.1     0          +11.9    --        0    --          clear spans; far loads on the CTRL
                                                                                                     gate's enable
E8     23:20  130,063   ECO, final          +70.3     0          +11.8    --        0    --          CTRL logic by the enable's driver;
                                                                                                     sign-off slew 321.1 ps at the ID match
E10    00:17  130,063   ECO, final          +72.4     0          +11.9    --        0    --          ID match by the address registers,
                                                                                                     pulse tree in x2 cells
E11    00:19  130,063   ECO, final          +72.4     0          +11.9    --        0    --          E10 with the slew report: the 1.1 ECO
                                                                                                     ("eco_1_1")
L1     14:44  131,609   final               +99.7     0          +2.9     2         0    --          release 1.2, the mended RTL, a new
                                                                                                     layout; two unconstrained first stages
                                                                                                     ("layout_1_2")
L2     14:54  131,609   final               +100.3    0          +11.5    2         0    --          input delay on the reset ports
                                                                                                     (39d63d0)
GT1    14:53  131,609   global route        +41.2     0          -17.3    0         --   --          global route alone on L2's tree, M2 and
                                                                                                     M4 blocked in the SRAM gaps
L3     14:59  131,609   final               +95.0     0          +11.4    0         25   --          GT1 to the ECO round: spacing at the
                                                                                                     corner pins
L4     15:03  131,609   final, views        +98.6     0          +11.6    0         0    --          blockage 0.5 um clear of the pin edges
                                                                                                     (d432c0e); views, own checks and
                                                                                                     equivalence pass
R11    19:44  130,029   ECO, sign-off       +84.1     0          +8.3     0         0    --          1.1 --record run: make signoff from a
                                                                                                     clean clone of 725476c: SIGNOFF PASS
                                                                                                     ("signoff_record_1_1")
RL11   02:48  130,029   ECO, sign-off       +84.1     0          +8.3     0         0    --          1.1 --release run: make signoff from a
                                                                                                     clean clone of 04a4cec: SIGNOFF PASS,
                                                                                                     release 1.1 ("signoff_release_1_1")
RC12   10:00  131,609   final, sign-off     +116.6    0          +8.3     0         0    --          1.2 --record run: make signoff from a
                                                                                                     clean clone of 6827a37: SIGNOFF PASS
                                                                                                     ("signoff_record_1_2")
L5     11:20  131,575   final               +75.1     0          -0.4     1         0    --          staged fault collection (29309ab):
                                                                                                     hold at FF alone short, one M4 edge
                                                                                                     over ("layout_1_2")
L6     12:07  131,575   final               +75.1     0          +12.0    1         0    --          last hold repair at FF alone
GT2    12:14  131,575   global route        --        --         --       22        --   --          L5's tree, no derating in the top
                                                                                                     gcell row: dropped
L7     12:26  131,575   final, views        +66.1     0          +12.0    0         0    --          routability-driven placement
                                                                                                     (240af23); views, own checks and
                                                                                                     equivalence pass
EA13   12:50  131,575   placed, sign-off    --        --         --       --        --   --          make early on L7: sdc, constrained and
                                                                                                     exceptions pass
R13A   16:16  131,541   final, sign-off     +73.8     0          +11.4    0         0    --          L7: --only bench,size,placement,slack,
                                                                                                     electrical,power,constrained,
                                                                                                     exceptions --record: all pass
P13B   16:21  131,541   final, sign-off     --        --         --       --        0    --          L7: --only clocks,drc,crossings,equiv,
                                                                                                     gatesim: all pass ("layout_1_2")
RL12   21:17  131,541   final, sign-off     +73.8     0          +11.4    0         0    --          1.2 --release run: make signoff from a
                                                                                                     clean clone of ae4c2c5: SIGNOFF PASS,
                                                                                                     release 1.2 ("signoff_release_1_2")
FP13   08:31  131,583   placed              --        --         --       --        --   55,580      6a2494f patched to 55 scan chains: the
                                                                                                     floorplan check fails its scan ports
                                                                                                     ("tests_1_3")
BF13   08:49  --        sign-off            --        --         --       --        --   --          --only design,bench,faults with the
                                                                                                     1.3 tests: all pass, faults 8 of 8
                                                                                                     ("tests_1_3")
RL13a  13:39  131,575   final, sign-off     +66.1     0          +12.0    0         0    --          1.3 --release run from a clean clone
                                                                                                     of 7412ee2, stopped before its end:
                                                                                                     no verdict ("signoff_release_1_3")
RL13b  21:26  131,575   final, sign-off     +66.1     0          +12.0    0         0    --          the same, stopped before its end: no
                                                                                                     verdict ("signoff_release_1_3")
=====  =====  ========  ==================  ========  =========  =======  ========  ===  ==========  =====================================

The commits 90259ad, 37ede50, e91e6fe, 15cf0c7, 7e03211 and 1625135 named
in rows D1 to F, and in the sign-off records of runs S1 and S, were made in
a working history that did not reach main. Their changes reached main
as commit 8c10e5f (setup repair at high effort and the own
checks' make include), 5686cf4 (the RTL of e91e6fe), 183bf81 (the bench of
90259ad and 1625135), 21fd6a8 (the flow of 15cf0c7 and 7e03211) and
6bcf654 (the sign-off configuration and make targets).

Runs D1 to D5 were made in a separate working copy at 4 to 8 threads,
each from the commit named in its row with the next change applied, and run
F from a clean clone of commit 7e03211 at 8 threads (``make -k flow views
own_checks``, then ``make equivalence``); the bench commit 1625135 that
followed changes no input of the flow. Run F is the RTL freeze. Its die is
373.30 x 234.36 um (87,487 um2), with a core of 371.14 x 232.20 um at 61.9%
starting utilization, 68.0% after routing (fill left out). It has 178,499
logic cells after routing (fill, taps and SRAMs left out), 19.1% of them
SLVT. Its clock tree gave 356.0 ps of insertion and 56.8 ps of skew at SS,
272.3 and 42.0 ps at TT, and 226.4 and 33.2 ps at FF, over 58,675
registers, 34 SRAMs and 1,795 clock gates. The grid takes 15.5% of the M6
tracks and 13.2% of M7, the GDS and LEF hold nothing above M7, the 56 scan
chains (315 to 1,081 flops) shift in the four-state simulation, no control
output is unknown after reset, and the routed netlist was proved equal to
the RTL. The layout picture ``doc/layout.png`` is run N's, drawn from its
final DEF by flow/picture.py; run F's placement, which runs R and N keep,
looked the same.

Run 7 has 170,825 cells after routing (34 SRAMs, fill and taps left
out), of which 17,784 are HB hold cells and 8,572 clock buffers, and 21.0%
of the cells are SLVT (limit 28%). Its clock tree gave 345.1 ps of
insertion and 71.3 ps of skew at SS, 261.6 and 50.0 ps at TT, and 216.8 and
38.1 ps at FF. Its worst setup ends are scan outputs (scan_out[28] at
-21.1 ps against the 40% budget) and RTL paths of the banks and fault
collection. ``make -f tools/tools.mk flow equivalence`` took 6 min 40 s: about
5 s synthesis, 35 s floorplan to placement, 2 min 20 s clock tree and
repair, 18 s global route, 57 s detailed route, 40 s ECO round, 80 s of
reports and checks, and 15 s equivalence.

Each picture is drawn by

.. code-block:: text

   make -f tools/tools.mk layout_picture      # flow/picture.py on build/flow/final.def

and copied from ``build/flow/layout.png``. Cells are coloured by unit
(banks in two blues, fault collection red, error unit and link green,
capture, decode and dispatch yellow, clock and hold cells dark grey), and
the SRAMs are purple.
