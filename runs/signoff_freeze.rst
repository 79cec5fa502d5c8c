Sign-off at the RTL freeze
==========================

Run S is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 1625135, the RTL freeze. The flow, the views and the own checks
were built in that clone first (run F, ``make -k flow views own_checks``),
so ``make signoff`` found them up to date, ran the own checks again and
started the sign-off command at 12:54 with four jobs. The run had not
ended when this record was written (14:57): the constraint audits of the
timing group were running, and routing, macros, IR drop, clocks, sdc,
constrained, exceptions, goals, faults and record had not been reached, so
runs/signoff.csv was not yet written. The early run on the same clone's
placed DEF passed sdc, constrained, exceptions and placement.

=============  ======  ==============================================================
check          result  figures and notes
=============  ======  ==============================================================
lock           pass
size           pass    130,009 synthesized cells
design         pass    14 of 14
structure      pass    the 14 unread link data inputs listed
equiv          pass    compared with scan_en at 0
bench          pass    16 of 16, all 12 runs
rtl            pass    29 of 179,565 compare points rest on 20,000 random cycles
coverage       pass    lines 100%, branches 100%
placement      pass
lvs            pass    metal traced to the cells' pins (the kit has no LVS deck)
power          pass    activity of the workload run, no glitches
gatesim        pass    24 of 24: every run on both netlists, from three random starts
                       and from all ones
crossings      pass    7 of 7
drc            pass    183 of 912 windows
mutants        pass    26 of 30 over all modules, 20 of 20 in control logic
electrical     fail    28 pins over the 320 ps slew limit at SS in both modes, worst
                       348.4 ps (scan-enable repeaters and SE pins); port buffers pass
parasitics     pass
slack          pass    42 of 42; worst setup +131.5 ps (func, SS), worst hold
                       +9.0 ps (FF)
corners        pass
grid           pass
=============  ======  ==============================================================

The slew misses are the scan-enable tree's: the slew repair that now
follows hold repair took the worst from 524 to 348 ps, but the last
branches still grow after detailed routing. The next step is an ECO round
on the routed database that repairs slew with a margin on those nets and
routes them again.

The own checks of ``make signoff`` passed in the same clone: clk insertion
356.0, 272.3 and 226.4 ps and skew 56.9, 42.1 and 33.2 ps at SS, TT and FF
over 58,675 registers, 34 SRAMs and 1,795 clock gates; SLVT 19.1% of
178,499 logic cells; floorplan, pin sides and macro orientation; the grid
at 15.4% of M6 and 13.2% of M7 tracks; no shape above M7 in the GDS or the
LEF; no unknown control output after reset in the four-state simulation;
and a shift through all 56 chains (315 to 1,081 flops). The flow's own
check failed on 5 gcells of global-route overflow, which detailed routing
cleared (0 violations).
