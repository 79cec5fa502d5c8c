Trough-CPC releases
===================

Release 1.3
-----------

Release 1.3 adds tests of the scan chain count K and changes no RTL,
constraint or layout script, so its layout is release 1.2's, which make
rebuilds from the same files (runs/layout_1_2.rst, run L7). Each test that
K concerns now types in K = 56 from Trough-CPC interface, section Ports,
rather than taking it from the design package:

- The bench's scan nets are K bits wide, and it expects K in CONFIG bits
  [23:16] after the main reset and after a write to CONFIG.
- A unit test (tests/test_ports.py) elaborates the RTL and holds
  ``scan_in`` and ``scan_out`` to K bits. It also patches a copy to 55
  chains and sees that copy fail.
- The floorplan check holds the layout's ``scan_in`` and ``scan_out``
  ports, and the number of chains that the flow stitched, to K.
- The sign-off configuration plants a design package of 55 chains
  (tests/faults/scan_chains_55.patch), which the bench must fail.

The runs in which each of these tests failed on that package are recorded
in "Tests of the scan chain count, release 1.3" (runs/tests_1_3.rst).

Release 1.3 is not signed off: two ``--release`` runs of its candidate,
commit 7412ee2, were stopped before their end with no verdict (the run
record "Release runs of 1.3 that did not end"). Each rebuilt release
1.2's layout, and every check that ended in them passed.

Release 1.2
-----------

Release 1.2 mends three faults of the RTL that 1.0 and 1.1 share
(Trough-CPC design review, section Release 1.2 review):

- A bank lost the fault or timeout record that arrived while its previous
  one waited for a copy in the same or the next cycle, so a bank faulting
  every second cycle lost every second record. Fault collection now decides
  each copy a cycle ahead and stages the record, so the bank's place is free
  from the cycle after the copy.
- A completion judged after a mark had ended was consistency 3 when an
  answer from a cluster that was never snooped had been applied under the
  mark. Consistency 3 now asks only that every snooped cluster answered.
- Each reset reached the logic and outputs of the domain that keeps
  running without a clock edge, so a main reset falling just before a
  ``link_clk`` edge put the link out of step for good. Both resets now enter
  the link domain, and the link reset the main domain, through plain
  synchronizers, and the link outputs change only at ``link_clk`` edges.

The interface (section Resets) also gives the report packet that can still
start right after the first or second ``link_clk`` edge of a reset.

The RTL is 1.1's with these mends, so 1.2 keeps the capacity pulse and
revision 2 of the ID. The mends change every bank, fault collection, the
error unit's slot output and the link's resets, so the layout is a new run
of the flow rather than an ECO. The flow now makes its last hold repair in
a session with the fast corner alone, and places for routability as well as
timing (runs/layout_1_2.rst, run L7).

Release 1.2 is commit ae4c2c5, signed off by run RL12:
``make signoff SIGNOFF_ARGS=--release`` from a clean clone of that commit,
with build/ on an empty folder, which laid the design out again from the
committed RTL and scripts and ended in **SIGNOFF PASS** with ``release``
true and nothing pending (the run record "Whole sign-off run RL12, release
1.2"). Its flow DEF and routed netlist are run L7's byte for byte, and its
record check found its figures equal to those of run R13A in
runs/signoff.csv, which ae4c2c5 holds, and its wire length 0.48% under the
record's, which is still run RC12's from layout L4. The views that run RL12 made are the
released ones. Their manifest, ``manifest.json`` (written by
flow/manifest.py), names commit ae4c2c5 and a clean tree:

==================  ===================================  =============  ==================
view                file                                 bytes          sha256, first 16
==================  ===================================  =============  ==================
gds                 ``trough_cpc.gds``                     359,470,484  726cbf46dd992730
lef                 ``trough_cpc.lef``                       1,465,232  f0fc00ad6caf56ce
netlist             ``trough_cpc.v``                        39,914,537  d5fae456c734cbdf
liberty_SS          ``trough_cpc_SS.lib``                    1,532,220  6e55c0b3a0ba8ae0
liberty_TT          ``trough_cpc_TT.lib``                    1,537,193  c34e9fbe134880f0
liberty_FF          ``trough_cpc_FF.lib``                    1,506,054  4277dd3799902e26
spef_SS             ``trough_cpc_SS.spef``                 324,001,581  482297a72f21923a
spef_TT             ``trough_cpc_TT.spef``                 324,001,581  482297a72f21923a
spef_FF             ``trough_cpc_FF.spef``                 324,001,581  482297a72f21923a
sdc_func            ``trough_cpc_func.sdc``                    289,589  dea024511883d7e5
sdc_shift           ``trough_cpc_shift.sdc``                   289,702  543e27828885fa7d
track_usage         ``track_usage.rpt``                            605  5314e10efe0e80e0
==================  ===================================  =============  ==================

The README gives the release's figures.

Release 1.1
-----------

Release 1.1 adds capacity pulses on ``fault_pulse`` under CTRL bit 4, made as
an ECO on 1.0's routed database (Trough-CPC design specification, section
Release 1.1). Release 1.1 is commit 04a4cec, signed off by run RL11:
``make signoff SIGNOFF_ARGS=--release`` from a clean clone of that commit,
with build/ on an empty folder, which ended in **SIGNOFF PASS** with
``release`` true and nothing pending (the run record "Whole sign-off run
RL11, release 1.1"). Its figures equal those of its ``--record`` run R11
(the run record "Whole sign-off run R11, release 1.1"), from a clean clone
of commit 725476c, which 04a4cec adds to. The views that run RL11 made are
the released ones. Its sources, ECO script and sign-off configuration stay
in the tree, outside the build, and run at that commit.

Release 1.0
-----------

Release 1.0 of ``trough_cpc`` is commit bece44b. Run REL signed it off:
``make signoff SIGNOFF_ARGS=--release`` from a clean clone of that
commit, with build/ on an empty folder, which ended in **SIGNOFF PASS**
with nothing pending (the run record "Whole sign-off run REL, release
1.0"). The views that run made are the released ones.

What 1.0 contains
~~~~~~~~~~~~~~~~~

- The block ``trough_cpc``: four taps on the home node's REQ, SNP, RSP and
  DAT-header channels, a 4x16 crossbar, 16 bank pipelines with two
  ``fakeram_256x64`` line tables each and a sweeper, and the error unit with
  two ``fakeram7_128x64`` for the record store and the 32-bit link to the
  safety island. The clock ``clk`` runs at 1.15 GHz (869.5 ps) at SS, and
  ``link_clk`` is the link's own clock. Modes func and shift, with 56 scan
  chains.
- The design documents: Trough-CPC specification, Trough-CPC interface,
  the design review, the protocol models and the integration notes.
- The RTL, the bench with its twelve sign-off runs and the long stamp-wrap
  run, the formal proofs of the sweeper, and the Murphi protocol models.
- The constraints of both modes, the seven-metal platform (M8 and M9
  removed), the layout flow to the ECO stage, and the project's own checks
  of the layout.
- The views, which ``make views`` builds from the signed-off layout and
  checks:

==================  ===================================  =============  ==================
view                file                                 bytes          sha256, first 16
==================  ===================================  =============  ==================
gds                 ``trough_cpc.gds``                     356,114,574  9f07df2e38823e3b
lef                 ``trough_cpc.lef``                       1,479,322  7e3a99e0643a45a7
netlist             ``trough_cpc.v``                        39,886,776  d2508db2a3dca8bc
liberty_SS          ``trough_cpc_SS.lib``                    1,511,563  bb92521f0bf92b36
liberty_TT          ``trough_cpc_TT.lib``                    1,505,460  b1f9967b6f16bf37
liberty_FF          ``trough_cpc_FF.lib``                    1,494,209  c045bce1442cf027
spef_SS             ``trough_cpc_SS.spef``                 320,643,223  2ccc020d18a16a44
spef_TT             ``trough_cpc_TT.spef``                 320,643,223  2ccc020d18a16a44
spef_FF             ``trough_cpc_FF.spef``                 320,643,223  2ccc020d18a16a44
sdc_func            ``trough_cpc_func.sdc``                    288,434  5ac7a81b8246517a
sdc_shift           ``trough_cpc_shift.sdc``                   288,547  1aa763bf950e4dbb
track_usage         ``track_usage.rpt``                            592  9bce4bd4691069f5
==================  ===================================  =============  ==================

Run REL's ``manifest.json`` (written by flow/manifest.py) names commit
bece44b, a clean tree and the run ``bece44b``. The layout and every view
are byte for byte those of run C (commit 7b38c20), but for two: the GDS
differs only in the dates of its 170 library and structure headers (1,020
bytes), and the track report only in its first line, which names the DEF's
folder.

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

Run REL is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit bece44b, with build/ on an empty folder. It ran synthesis, the flow
to the ECO stage at 8 threads, ``make views`` and the own checks, and then
the sign-off command with four jobs and the release bars, in modes func and
shift. It ended in SIGNOFF PASS after 3 h 48 min 43 s, with signoff/pending
empty: 29 checks passed, and frozen, antenna, rebuilt, levels and faults
had nothing to judge.

The sign-off command does not take ``--record`` in a release run, so the
record, runs/signoff.csv, is that of run C (commit 7b38c20), and run REL's
record check found all 19 of its figures measured and equal. Run REL's
layout is byte for byte run C's.

=======================================  ===================================  ==========================
target                                   run REL                              bar
=======================================  ===================================  ==========================
setup at SS, func / shift                +90.4 / +502.3 ps                    >= 0 at 869.5 ps
hold at FF / SS                          +8.3 / +26.3 ps                      >= 0
``clk`` insertion / skew at SS           324.1 / 54.8 ps (own check)          <= 380 / <= 60 ps
events a cycle, lost, latency            4, 0, 9 cycles                       >= 3.99, 0, <= 9
coverage, lines and branches             100%, 100%                           >= 90%
mutants caught                           28 of 30; 20 of 20 in control        26 of 30; 14 of 20
worst slew                               298.6 ps                             320 ps
SLVT share                               7.6% of 162,224 cells (own check)    <= 28%
power, sustained workload, TT            278.9 mW
static IR drop, VDD / VSS                1.45% / 1.12%                        <= 3%
die                                      87,487 um2, 373.30 x 234.36 um       <= 87,490 um2
grid tracks, M6 / M7                     15.4% / 13.2% (own check)            <= 20% / <= 30%
Liberty models against the block         within 0.9 ps at SS, TT and FF       5 ps
=======================================  ===================================  ==========================

The record of the run is "Whole sign-off run REL, release 1.0", and the
README's table gives each figure with its run. ``make equivalence`` proved
the same routed netlist equal to the RTL (run EP, on run C's identical
netlist), and ``make ci`` runs it too. View run VREL compared the TT
model with the block in the release's clone (the run record "Liberty
models against the block").

Known weaknesses
~~~~~~~~~~~~~~~~

Each of these is also in the README:

- Two mutants of the sign-off draw survive its bench. The stamp compare
  that shows only for stamps about 2 million cycles old fails the separate
  stamp-wrap run, and the inverted bit of a sweeper's slot counter is
  proved equal to the RTL by ``make proof`` under conditions that the RTL
  asserts. Sign-off's count sees neither answer.
- The flow's extraction reads about 15% more capacitance than sign-off's:
  its setup figure is 6 to 26 ps under sign-off's, and its hold figure up
  to 4.4 ps over it.
- The rtl check rests 26 of 58,995 registers on random cycles, and DRC ran
  on 183 of the die's 912 windows, not on the whole die.
- The SRAMs have typical timing views only, derated 10% at every corner,
  and an assumed power; the slack of paths through them, the power and the
  IR drop rest on these. The GDS holds them as empty cells, which the
  integrator fills (Trough-CPC integration notes, section SRAMs).
- Sign-off models no crosstalk. The worst slew, 298.6 ps, is 21.4 ps under
  its limit.
- The Liberty models hold the func mode only. A top times shift mode with
  the netlist, the SPEF and the shift SDC. Each model is compared with the
  block only at the worst path of each of four port groups.
- The RTL does not check that its queue depth is a multiple of four, which
  its pointers need; the released depth, 40, is one.

How 1.0 came about
~~~~~~~~~~~~~~~~~~

These changed from run N (commit 6e7a277), the first whole sign-off run
that passed, to run C and the release:

- The RTL changed after the freeze for one reason, the flow check's row of
  14 link data inputs that drove no logic: configuration packets with a
  reserved bit set are now discarded and counted in ``RX_ERRORS``
  (commit 334a492). The sweeper also asserts the three conditions that its
  slot count rests on; synthesis drops them.
- The floorplan takes the frozen outline as fixed figures and reports the
  starting utilization that the netlist gives on it (61.92%).
- The place-and-route tool's timing aim is now the table-based one, and hold
  repair keeps 10 ps in hand. The flow's setup figure now tracks sign-off's
  within 6 to 19 ps at sign-off's 20 worst endpoints, where it was 79 to
  301 ps worse (runs/flow_timing.rst). Setup at sign-off fell from +126.0
  to +90.4 ps, and the block lost 16,332 cells, 1,362 um2 and 11.6 points
  of SLVT share.
- The bench checks the reserved bits, the exact first word after each
  reset, and, in a long run of its own, the stamp wrap.
- ``make proof`` proves the sweeper's surviving slot-count mutant equal to the
  RTL under its conditions, and those conditions in the RTL.
- The queue sizing covers 10 to 20 banks, and the planned size is about
  130,000 cells (runs/queue_sizing.rst).
- ``make views`` writes and checks the SDC of both modes, the Liberty models
  against the block, the abstract against the routed DEF, and a manifest.

The RTL was frozen at commit 5686cf4 and changed after it only as above.
The die is 373.30 x 234.36 um (87,487 um2, core 371.14 x 232.20 um), the
outline of the freeze, which the locked limits hold as a goal.

The commits after bece44b add the release's records and documents, and
check the TT Liberty model as well in ``make views`` (b7b5bf9), which the
same rule, run on the release views, passed. CI trial T6, ``.ci/run`` from a
clean clone of a7f4364 in a bare environment, passed in 10 min 50 s with
the release's flow DEF byte for byte (runs/ci_trial.rst).
