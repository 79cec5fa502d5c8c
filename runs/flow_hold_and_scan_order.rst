Hold after the clock tree, and the scan order
=============================================

The first clock tree stage on the full netlist (126,412 synthesized cells,
queue depth 36) repaired setup at SS and then hold at FF. Hold repair found
24,882 endpoints that missed, stopped at its default cap of 20% new cells
with 33,283 buffers in, and still left -32.6 ps. With the cap raised to 40%
and the HB delay cells allowed, it closed hold with 51,072 cells, which is
40% on top of the synthesized netlist.

.. code-block:: text

   make -f tools/tools.mk pnr_script FLOW_OUT=build/scratch_flow/exp_hb SCRIPT=...cts_hb.tcl
   [INFO RSZ-0046] Found 24882 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 51072 hold buffers.

Where the hold misses are
-------------------------

Hold slack at FF before any hold repair, by the kind of endpoint (the tree
built, the SRAM clock pins hung on it, setup repaired):

================  =========  =============  ============  ==============
endpoint          failing    worst (ps)     median (ps)   under -10 ps
================  =========  =============  ============  ==============
scan input SI     21,602     -72.0          -4.0          3,135
SRAM inputs       2,370      -81.2          -53.9         2,369
other             1,004      -74.5          -9.8          493
================  =========  =============  ============  ==============

The chains were stitched after the first global placement, in bands by
location. Neighbours in a band hang on different clock leaves, many of
them behind clock gates, and an SI path from QN is short, so a few ps of
skew between two leaves breaks hold. The SRAM inputs need their 50 ps at
every corner, which the plan expected.

Fix
---

The chains are stitched again once the tree stands
(``restitch_scan_chains`` in ``flow/scan.tcl``). Whole clock leaves fill the
chains in bands from south to north, and the flops of one leaf follow each
other, so that an SI path crosses to another leaf once per leaf. Repeaters
that served only the old scan nets are removed, and ``repair_design``
buffers the new ones. A first try that only reordered each chain by leaf,
keeping its members, crossed leaves 20,799 times and left long unbuffered
branches on functional QN nets (45,000 setup misses, -972 ps), so the
chains are now built from whole leaves.

Hold repair takes the HB delay cells, which the flow bars elsewhere: an
HB4 gives 29 ps at FF in the area of a BUFx4, which gives 16.

========================================  ============  ===============  ===========
run                                       hold ends     hold cells       hold WNS
========================================  ============  ===============  ===========
chains by location, buffers, 20% cap      24,882        33,283           -32.6 ps
chains by location, HB cells, 40% cap     24,882        51,072           0.8 ps
chains by leaf, buffers                   6,725         21,545           0.0 ps
chains by leaf, HB cells                  6,725         17,899           -13.7 ps
flow run 3 (by leaf, HB), tree stage      6,821         17,952           0.1 ps
flow run 3, ECO round on the routed DEF   13            699              3.1 ps
========================================  ============  ===============  ===========

The 56 chains hold 315 (link_clk) to 998 flops, under the limit of 1,100,
and the 13 synchronizer pairs stay together. About 5,000 of the hold cells
sit in front of the 2,370 SRAM inputs.

Not done
--------

The order of the leaves inside a band follows placement only. Ordering them
by clock arrival as well could spare some of the 3,400 SI fixes that are
left, at the cost of longer scan wires.
