First whole sign-off run
========================

The first whole run of the sign-off command (``signoff run
signoff/trough_cpc.toml -j 3 --record``) was made on the layout of commit
63ee70b (the CI flow's RTL, normal repair effort), with the bench of
commit 90259ad. It was stopped after 2 h 50 min, during the constraint
audits of the timing group, so that the run at the RTL freeze could start;
its record was therefore not written. Memory peaked at 32.8 GB of the
machine's 48 GB, during the equivalence and RTL checks.

=============  ======  ==============================================================
check          result  what it found
=============  ======  ==============================================================
lock, design   pass
size           pass    129,499 synthesized cells, within 1.5 times the plan
structure      fail    link_rx_data[27:14] unread and not listed
equiv, rtl     pass    30 of 178,800 compare points rest on random cycles
bench          open    test=capacity, the revived mark (listed then)
coverage       error   stopped on the failing capacity run
mutants        error   stopped on the failing capacity run
gatesim        fail    test=capacity on both netlists, all four starts; every other
                       run passed
crossings      fail    1,215 crossings with no entry: the link's Gray pointers,
                       resets and FIFO words
lvs, drc       pass    DRC on 183 of 912 windows
grid           pass
placement      pass
power          pass
macros         pass
electrical     fail    slew up to 524 ps against 320 ps on scan enables and hold
                       cells; 13 ports with no buffer
parasitics     pass
slack          pass    all 42 items; worst setup +71.3 ps, hold +23.6 ps (func, SS)
corners        pass
ir             pass    static, fed over the M7 supply pins
=============  ======  ==============================================================

Each miss was mended before the freeze. The structure and crossings
entries went into the configuration with their reasons, the capacity run
was fixed in the bank RTL (commit e91e6fe), the tree stage and the ECO
round now repair slew after hold repair (commit 15cf0c7), and placement
buffers every port and keeps the buffers (commit 7e03211). Routing,
clocks, sdc, constrained, exceptions, goals, faults and record were not
reached in this run.

Sign-off's slack differs from the flow's own estimate. On this layout the
flow reported -35.2 ps at SS and sign-off +71.3 ps, since the flow's timer
is set to aim beyond sign-off (a 4% share for the SRAM views' slew marks,
and coupling). The flow's figure is kept as a margin, and sign-off's slack
check is the judge.
