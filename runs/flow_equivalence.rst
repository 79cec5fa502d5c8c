Equivalence of the routed netlist
=================================

``make equivalence`` writes a reference from the RTL with the synthesis tool
(scan outputs removed), a copy of the flow's netlist without the scan
outputs, and a job for the equivalence checker with both clocks, no guard
against pulses on clocks and resets, ``scan_en`` held at 0 and the
inferred clock gates read as enables (``tools/README.rst`` has the job).

Runs
----

==============================  ===================  ======================  =============================
netlist                         job                  verdict                 time
==============================  ===================  ======================  =============================
synthesized                     no reset, replace    EQUIVALENT              36 s
synthesized                     reset 8, mode reset  EQUIVALENT              46 s
placed (3_place)                no reset, replace    INCONCLUSIVE (exit 2)   12 min
placed (3_place)                reset 8, mode reset  INCONCLUSIVE (exit 2)   22 min, budget
tree and repair (4_cts)         no reset, replace    NOT-EQUIVALENT          12 min
tree and repair (4_cts)         reset 8, mode reset  NOT-EQUIVALENT          10 s
routed (final.v), run 3         no reset, replace    NOT-EQUIVALENT          5 min
routed (final.v), run 5b        reset 4, replace     NOT-EQUIVALENT          1 min
routed, no logic rebuilt        reset 8, mode reset  NOT-EQUIVALENT          1 min
==============================  ===================  ======================  =============================

Without a reset, the first routed run differed at
``u_error_unit.u_store_hi.u_ram.wd_in[12]`` in frame 576, with an
incomplete witness, and the checker asked for the reset to be named.
With both resets held, every netlist from the tree stage on differs at
the record store's chip enable (``ce_in`` of both ``fakeram7_128x64``
macros) in the fourth clock of reset. In the trace the reference's ``u_error_unit.store_enable`` is 0 in every
frame of the reset and the netlist's ``ce_in`` net is 1.

What was checked
----------------

- The cone of ``ce_in`` has the same gates in the synthesized and the
  tree-stage netlist (an OA21 of the slot select, the write enable and
  ``scan_en`` inverted), with repair's buffers and hold cells between them.
- Every SE pin of a scan flop and of a clock gate reaches ``scan_en``
  through an even number of inverters (52,000 through none, 2,465 through
  two or four), so no flop is left in shift.
- The clock tree holds no inverter.
- With repair told to rebuild no logic (a setting of the place-and-route
  tool), the verdict was the same, and setup at SS fell from -13.6 to -229 ps;
  that setting was taken out again.

Open
----

The difference comes between placement and the end of the tree stage:
the tree, the SRAM clocks hung on it, the chains stitched again, and setup
and hold repair. The next runs are the tree-stage netlist with each of
these steps left out in turn, with the job of the synthesized netlist.
Until one proves, the flow's netlist is not shown equal to the RTL.
