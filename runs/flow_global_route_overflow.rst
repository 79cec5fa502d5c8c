Global-route overflow at the second SRAM column
================================================

Runs GR1 to GR6, H1 and H2 of the run table. Commit db5b4df, whose layout
sign-off run R passed, still left global routing with gcell edges over
capacity, which the flow check ``flow_overflow`` lists:

.. code-block:: text

   overflow_item Horizontal congestion at (94.6200, 151.6200) - (95.1900, 152.1900) on Layer -
   overflow_item Horizontal congestion at (95.1900, 151.6200) - (95.7600, 152.1900) on Layer -
   overflow_item Horizontal congestion at (95.1900, 189.8100) - (95.7600, 190.3800) on Layer -
   (congestion report: capacity 8 to 10 tracks, usage one more; M6 Max H 1)

Cause
-----

All three edges are on M6, at x = 95.2 um, the west edge of the second
SRAM column (the ``u_table_b`` macros of banks 0 to 3, placed N, with
their pins on M4 along that edge). There M4 ends on the SRAM pins and
M2 and M4 are blocked over the macros, so every wire that crosses the
column from east to west moves up to M6, which also carries a strap pair
every 5.4 um. The nets on the edges are bank 1 and bank 2 nets, fault
collection nets and repair buffers' nets. The router's congestion rounds
stalled at round 17 with the same edges, and 100 rounds had not helped
(runs/flow_macro_pins_and_routing.rst). By default the router weights
each net by its slack and keeps the weighted nets on their shortest ways.

Trials at global route
----------------------

Each trial is global routing alone on run G2's clock-tree database (the
same placement and tree as run R), at 3 or 4 threads, with the stage's
settings (every layer derated 10%) and one change. Slack is the global
route's estimate, before the ECO round.

=====  =====================================================  ========  ========  ==========
trial  change                                                 overflow  WNS (ps)  TNS (ps)
=====  =====================================================  ========  ========  ==========
GR1    none (the stage as committed at db5b4df)               3         -198.0    -7,564.0
GR2    routing without timing weights                         0         -190.5    -13,102.5
       (``-critical_nets_percentage 0``)
GR3    M6 not derated                                         0         -220.8    -9,689.3
GR4    M6 not derated, only over the SRAM columns and their   127       -189.8    -8,794.5
       keep-outs (region adjustments on the channels)
GR5    M6 not derated and no timing weights                   0         -217.6    -12,725.1
=====  =====================================================  ========  ========  ==========

GR4 cut capacity in the channels rather than restoring it over the
columns, and was dropped. GR2 and GR3 were taken through detailed routing
and the ECO round, each in a copy of run G2's build, at 8 threads (runs
H1 and H2):

=====  ==============================  ========  =========  ==========  ========  ===  ==========
run    change                          setup SS  hold FF    hold SS     overflow  DRC  area (um2)
=====  ==============================  ========  =========  ==========  ========  ===  ==========
H1     as GR2                          +0.6      +1.1       +17.5       0         0    58,547
H2     as GR3                          -3.1      -6.7       +17.5       0         0    58,542
=====  ==============================  ========  =========  ==========  ========  ===  ==========

Run H2 fails hold at FF on an SRAM data input (``gen_bank[1].u_bank.
u_table_b.u_ram/wd_in[23]``) and setup at SS on the error unit's store
(``wd_in[33]``). Run H1 meets the flow's own setup and hold estimates at
both corners, with no overflow and no router violation; its clock tree
gave 354.2 / 54.1 ps of insertion and skew at SS, 270.8 / 39.5 at TT and
225.1 / 30.8 at FF. The global route stage now routes without timing
weights. Its tree database is byte for byte run R's (the same 3_place and
4_cts DEF), so the change is the global route and what follows it.

Sign-off of the new layout is run N (runs/runs.rst).
