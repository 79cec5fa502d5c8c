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

===  =====  ========  ==================  ========  =========  =======  ========  ===  ==========  =====================================
run  time   synth.    stage reached       WNS (ps)  TNS (ps)   hold     overflow  DRC  area (um2)  change and record
                                                               (ps)
===  =====  ========  ==================  ========  =========  =======  ========  ===  ==========  =====================================
1    23:24  126,412   global route        -1.6      -4.6       -32.6    55        --   57,815      first tree stage; router found no
                      (tree figures)                                                               SRAM pin ("SRAM pin access")
2    23:36  126,412   detailed route      +0.5      0          -57.7    20        73   56,270      macros on M4 tracks, chains by leaf,
                      (ECO stopped)                                                                HB hold cells ("Hold after the clock tree")
3    23:44  126,412   final               -60.3     -1,736.5   +3.1     18        0    56,449      macros 0.48 um apart; fill with SLVT
                                                                                                   fillers too
4    23:53  126,412   final               -37.6     -38.4      +2.6     2         0    56,463      every SRAM clock one level up
                                                                                                   ("Clock tree")
5    00:12  120,792   final               -12.6     -149.0     +0.2     5         0    55,961      slimmed RTL; only late SRAM clocks
                                                                                                   moved up
5b   00:19  120,792   final               -13.6     -48.6      +2.8     0         0    56,049      global route derated 15% and 10%
6    00:49  120,792   final               -229.0    -62,200.3  +0.1     1         0    --          repair rebuilding no logic, taken back
                                                                                                   ("Equivalence of the routed netlist")
7    00:56  120,792   final, views        -21.1     -73.4      +2.7     0         0    56,051      every layer derated 10%
C    02:35  129,499   final, equivalence  -35.2     -1,303.9   +3.0     0         0    --          CI flow from a clean clone of 20c931b,
                                                                                                   queue depth 40; skew 45.7 ps at SS
===  =====  ========  ==================  ========  =========  =======  ========  ===  ==========  =====================================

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

The layout picture ``doc/layout.png`` is run 7's routed DEF, drawn by

.. code-block:: text

   make -f tools/tools.mk layout_picture      # flow/picture.py on build/flow/final.def

and copied from ``build/flow/layout.png``. Cells are coloured by unit
(banks in two blues, fault collection red, error unit and link green,
capture, decode and dispatch yellow, clock and hold cells dark grey), and
the SRAMs are purple.
