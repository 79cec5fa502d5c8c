SRAM pin access and the first detailed routes
=============================================

The first route of the full flow stopped at once. The router found no way
into any SRAM pin:

.. code-block:: text

   [ERROR DRT-0073] No access point for gen_bank\[0\].u_bank.u_table_a.u_ram/rd_out[0] (fakeram_256x64).
   4580 pins have none (fakeram7_128x64/addr_in[0] FN: 2, ...

Cause and fix
-------------

The SRAM pins are 24 nm squares on M4 at the macro's edge, and their
centres lie on the 48 nm M4 pitch counted from the macro's origin. The
floorplan stacked the macros down from the top of the core, whose rows
are on the 0.27 um grid, so no macro had its pins on an M4 track
(y = 186.690 um, for one, is 7.5 pitches off). Every macro's y is now a
multiple of the M4 pitch (``on_m4_track`` in ``flow/floorplan.tcl``),
which puts all 4,580 pins on tracks.

The second route ran to the end but left 73 violations, all on M4 where
two macros meet:

.. code-block:: text

   violation type: Corner Spacing
       srcs: inst:gen_bank\[2\].u_bank.u_table_b.u_ram inst:gen_bank\[7\].u_bank.u_table_a.u_ram
       bbox = (110.5180, 102.6720) - (110.5380, 102.6720) on Layer M4
   violation type: Metal Spacing
       srcs: net:gen_bank\[6\].u_bank._3164_ inst:gen_bank\[7\].u_bank.u_table_a.u_ram

18 were corner spacing between the obstructions of macros that abut, in
columns that stand back to back or stacked in one column, and 55 were the
wire into a pin at a macro's lower edge against the obstruction of the
macro below. The macros now stand 0.48 um apart (ten M4 pitches) both
ways, and the width and height budgets of the floorplan count the gaps.

=======================================  ==============  ==============
run                                      router result   violations
=======================================  ==============  ==============
run 1: macros on the row grid, abutted   DRT-0073        no route
run 2: macros on M4 tracks, abutted      finished        73
run 3: on M4 tracks, 0.48 um apart       finished        0
=======================================  ==============  ==============

Global route
------------

Global routing with the kit's adjustment of a quarter on every layer left
55 gcell edges over capacity, 52 of them on M6. Wires that cross the SRAM
columns from east to west have M6 alone, since the macros block M1 to M4,
and M6 also carries a strap pair every 5.4 um. Once M6 and M7 were eased,
the overflow moved to M2 and M4: the queue logic in the south band, and
the SRAM pin edges, where every M4 track ends on a pin.

=====================================  =================  ==============
adjustment (M2 to M5, M6 and M7)       overflow (edges)   run
=====================================  =================  ==============
0.25, 0.25 (the kit's)                 55                 1
0.25, 0.15                             18 to 20           2, 3
0.25, 0.15, 100 congestion rounds      18                 trial on 3
0.25, 0.10                             0 to 5             trial, 4, 5
0.20, 0.10                             1                  trial on 5
0.15, 0.10                             0 and 1            trial, 5b, 6
0.10, 0.10                             0                  7
=====================================  =================  ==============

Every layer is now derated by a tenth. The detailed router closed with no
violation in every run after the macro gaps, in 30 to 50 s, and the global
route's own report of gcells over capacity is the flow check
``flow_overflow``.
