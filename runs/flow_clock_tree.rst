Clock tree: insertion and skew of clk
=====================================

The tree stage (``flow/cts.tcl``) builds clk from the south-centre port
with SLVT buffers, estimates its wires as M6, bounds the builder's skew
with ``-max_skew 40``, and hangs the 34 SRAM clock pins on the register
tree through a buffer of their own. ``flow/clock_report.tcl`` then reads
the late arrival at every register clock pin and SRAM clock pin, one
corner at a time (``make cts_clock`` after the tree, and the final report
on the extracted layout). Insertion is the latest arrival and skew the
spread between the earliest and the latest, registers behind clock gates
included; the gates' own pins lie inside the tree and are listed for the
record only. The limits are 380 ps and 60 ps at every corner.

Runs
----

=========================================  ======  ===========  ===========  ==============
run (stage)                                corner  registers    SRAMs        insertion/skew
=========================================  ======  ===========  ===========  ==============
3: SRAM fed at the leaf's input (tree)     SS      293 to 332   307 to 357   357.4 / 64.2
3: the same, final                         SS      282 to 321   297 to 344   344.2 / 62.5
3: the same, final                         TT      215 to 245   227 to 263   263.4 / 48.9
3: the same, final                         FF      177 to 206   188 to 220   219.5 / 42.2
4: every SRAM one level up (tree)          SS      293 to 341   278 to 350   350.0 / 71.6
4: the same, final                         SS      279 to 333   267 to 338   337.9 / 70.8
trial: late SRAMs one level up (tree)      SS      293 to 341   296 to 350   350.0 / 56.8
=========================================  ======  ===========  ===========  ==============

Fed from the input of the nearest register leaf, the SRAMs came 15 to 25 ps
after the registers at SS, behind the wire to the macro and the pin's 25 fF.
Moving every SRAM one level up the tree spread them over 70 ps, because
some of the higher nets lie far from the macro. The stage now times the
tree once the SRAMs hang on it and moves only the SRAMs that come more
than 10 ps after the median register; in the trial above that put them
inside the register spread.

What is left
------------

The registers alone spread over 40 to 55 ps at SS, while the builder
reports 25.7 ps for its own tree (CTS-0901). Most of the spread is in a
few leaves at either end: in run 4 the 1st to 99th percentile of the
final arrivals was 285 to 313 ps, the latest leaf (332.9 ps) gathers
registers of banks 4 and 15 and of fault collection, and the earliest
registers (279 ps) are the error unit's write pointer behind its clock
gate. ``repair_timing -skip_last_gasp``, which leaves the tree alone,
gave the same figures, so setup repair does not move the tree. The
place-and-route tool's own repair of a standing tree (at a limit of 40 ps)
took its own skew figure from 77.0 to 70.2 ps and ours to 60.8 ps, not
under the limit.

Skew at SS is therefore over the limit by 2.5 to 12 ps in the flow runs,
while TT and FF pass with 9 to 22 ps to spare, and insertion passes at
every corner. The next attempts are a smaller sink cluster for the leaves
that span banks and a tree built at ``-max_skew 30``.
