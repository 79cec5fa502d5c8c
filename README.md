Trough-CPC
==========

Trough-CPC is the coherence protocol checker for one home node of a safety
SoC's coherent interconnect. It watches the home node's four channels (REQ,
SNP, RSP and the DAT header) with no backpressure, follows every line's
transaction in 16 bank pipelines with two 256x64 SRAM tables each, times out
stalled transactions, and reports protocol faults on `fault_pulse` and as
records over a 32-bit link to the safety island. It is one flat block,
`trough_cpc`, closed on ASAP7 with M8 and M9 removed, at 1.15 GHz (869.5 ps)
at the SS corner, with 34 SRAM macros.

![layout](doc/layout.png)

Releases
--------

| release | content | state |
|---|---|---|
| 1.0 | the block | signed off: commit bece44b, run REL (doc/release.rst) |
| 1.1 | capacity pulses on `fault_pulse` under CTRL bit 4, as an ECO on 1.0's routed database | signed off: commit 04a4cec, run RL11 (doc/release.rst) |
| 1.2 | three RTL faults of 1.0 and 1.1 mended (lost fault records, a false consistency 3, resets crossing into the running domain without an edge), laid out again | signed off: commit ae4c2c5, run RL12 (doc/release.rst) |
| 1.3 | tests that hold the scan chain count K to the specification's 56 (the bench's CONFIG value, the ports of the elaborated RTL, the floorplan check, a planted fault); RTL and layout as 1.2 | open: its release run (runs RL13a and RL13b were stopped before their end) |

The 1.1 ECO (eco/, tools/eco.mk and signoff/trough_cpc_1_1.toml) is kept
in the tree but is no longer part of the build or of CI, since 1.2 lays the
design out again. Its make targets run at commit 04a4cec, release 1.1,
where `make signoff` builds 1.0's layout, the ECO and its whole
sign-off. At this commit `make` builds release 1.3, whose RTL, scripts and
layout are release 1.2's.

Targets and results
-------------------

The figures below are those of release 1.2's `--release` run **RL12**:
`make signoff SIGNOFF_ARGS=--release` from a clean clone of commit
ae4c2c5 with build/ on an empty folder, which laid the design out again
from the committed RTL and scripts, made the views and the own checks, and
ran the whole sign-off of signoff/trough_cpc.toml with the release bars
(runs/signoff_release_1_2.rst). Its flow DEF and routed netlist are layout
run L7's byte for byte (runs/layout_1_2.rst), so the flow figures are L7's
too. Slack, skew and power rest on SRAM views that are typical only
(derated 10%), so they are estimates where a path meets an SRAM.

| target | required | 1.2 | run |
|---|---|---|---|
| main clock at SS, setup | 869.5 ps, WNS >= 0 | +73.8 ps in func, +462.6 ps in shift; slack check 42 of 42 (flow +66.1 ps) | RL12 |
| hold at FF and SS | >= 0 | +11.4 ps (FF), +29.4 ps (SS) (flow +12.0 ps at FF) | RL12 |
| slew, load and fanout limits, port buffers | library and SDC limits | none over (electrical check 13 of 13); worst slew 267.2 ps of 320 | RL12 |
| `clk` insertion | <= 380 ps | 348.7 (SS), 270.5 (TT), 229.0 (FF) ps in the flow; sign-off's clock check 16 of 16 (insertion 306.6 ps and skew 42.7 ps at SS, port skew 17.6 ps, clock slew 32.6 ps) | RL12 |
| `clk` skew, registers and 34 SRAM clock pins | <= 60 ps | 45.6 (SS), 35.2 (TT), 31.0 (FF) ps in the flow | RL12 |
| throughput, events lost, latency | >= 3.99 events a cycle, 0, <= 9 cycles | 4.000, 0, 9 (bench 16 of 16) | RL12 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% and 100%; 28 of 30 (one equivalent and one set aside besides), 20 of 20 in control; the survivors are 1.0's two | RL12 |
| planted faults (three of the capacity pulse, four of the mends) | each fails a check | 7 of 7 fail the bench (faults check) | RL12 |
| planted faults with 1.3's tests (those seven and a design package of 55 scan chains) | each fails a check | 8 of 8 fail the bench (faults check) | BF13 |
| SLVT share | <= 28% of cells | 6.4% of 162,676 logic cells | RL12 |
| power grid share of tracks | M6 <= 20%, M7 <= 30% | M6 15.4%, M7 13.2%; grid check 7 of 7 | RL12 |
| static IR drop, power | <= 3% per rail | IR drop 1.45% on VDD (10.1 mV) and 1.12% on VSS (7.9 mV) (ir check 2 of 2); power 278.8 mW (power check 4 of 4) | RL12 |
| global-route overflow, router DRC | 0, 0 | 0, 0 | RL12 |
| DRC, LVS | clean | 0 violations on 183 of 912 windows (drc 3 of 3); LVS 7 of 7 | RL12 |
| routing, unconstrained endpoints | routing check passes, 0 | routing check 6 of 6 (0 opens, shorts or rule violations, nothing above M7; 2,036,071 um of wire); 0 unconstrained endpoints (constrained 19 of 19) | RL12 |
| clock-domain crossings | each listed and of its scheme | 8 of 8 | RL12 |
| constraints | sdc, constrained, exceptions pass | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | RL12 |
| outline | die at most 87,490 um2 | 373.30 x 234.36 um (87,487 um2), as 1.0 | RL12 |
| equivalence, routed netlist to the RTL | proved | equiv check 6 of 6, rtl check 7 of 7 (27 of 179,805 compare points rest on random cycles); the project's own proof on the same netlist too | RL12, L7 |
| gate-level simulation of the routed netlist | every sign-off run passes | 24 of 24 | RL12 |
| Liberty models against the block | within 5 ps at SS, TT and FF | within 2.1 ps | RL12 |
| shapes above M7 in GDS and LEF | none | none | RL12 |
| scan chains | <= about 1,100 flops | 56 chains of 322 to 1,082 flops, all shifting in the netlist simulation | RL12 |
| control outputs after reset | none unknown | none, over 610 `clk` and 213 `link_clk` cycles | RL12 |

State
-----

Each figure but BF13's comes from run RL12, of commit ae4c2c5, whose RTL
and bench are those of commit 29309ab and whose flow is that of commit
240af23. The commits after ae4c2c5 change tests, records and documents
only: no RTL, constraint or layout script. BF13 ran the design, bench and
faults checks with release 1.3's tests (runs/tests_1_3.rst).

Closed for 1.3: tests of the scan chain count K = 56 (Trough-CPC
interface, section Ports), each of which fails on a design package of 55
chains (runs/tests_1_3.rst): the bench's scan nets are K bits wide and it
expects K in CONFIG bits [23:16]; tests/test_ports.py holds the elaborated
RTL's `scan_in` and `scan_out` to K bits; the floorplan check holds the
layout's scan ports and stitched chains to K; and the sign-off
configuration plants the 55-chain package as an eighth fault, which the
bench fails (BF13).

Open for 1.3: its `--release` run, so release 1.3 is not signed off. Two
runs of `make signoff SIGNOFF_ARGS=--release` from a clean clone of
release 1.3's candidate, commit 7412ee2, RL13a and RL13b, were stopped
before their end with no verdict (runs/signoff_release_1_3.rst). Each rebuilt layout
L7 and passed the flow, view and own checks, the floorplan check's new
scan ports item among them, and every sign-off check that ended in them
passed; the exceptions, constrained, clocks, sdc, routing, faults and
record checks ended in neither. On this machine the sign-off run's
timing analyses and constraint audits run one at a time, and a whole
release run takes about 8 h by an estimate from RL13b's pace, against
RL12's 4 h 26 min. A weakness of the new tests stands: the simulator and
Verilator connect the bench's 56-bit scan nets to 55-bit ports without
an error, so the bench sees a wrong K through CONFIG and not through the
port width, which the unit test and the floorplan check hold instead.

Closed for 1.2: release 1.2 is commit ae4c2c5, signed off by the
`--release` run RL12 from a clean clone of it
(runs/signoff_release_1_2.rst): SIGNOFF PASS, 29 checks passed,
nothing pending, and its figures within the record of run R13A. It holds
the three RTL mends, each at its cause (a bank's fault record staged in
fault collection a cycle ahead of its copy, so the bank's place is free
from the cycle after the copy; consistency 3 only while a snooped cluster
has not answered, in the RTL and both models; both resets reaching the
running domain at its own clock edges, with the tx FIFO ordering that this
needs); a bench test for each that fails on the RTL before its mend, and
for the record mend sixteen rounds of a record behind another bank's copy;
the interface, specification and integration notes of the new reset
timing, and the interface's report packets in the first two link edges of
a reset; review findings MF-1 to MF-3; the sign-off configuration's reset
crossings and planted faults (four of the mends); the flow's last hold
repair at FF alone and its routability-driven placement; and the new
layout, run L7, which RL12 rebuilt byte for byte.

Open for 1.2: nothing. Run RC12, the whole `--record` run of commit
6827a37, judged an earlier layout of 1.2 (L4), which the staged fault
collection replaced, so its figures do not describe this release
(runs/signoff_record_1_2.rst). The wire length in runs/signoff.csv is
still RC12's, from L4; RL12's routing check measured 2,036,071 um on L7 and
its record check held it within its tolerance.

Closed for 1.1: release 1.1 is commit 04a4cec, signed off by the
`--release` run RL11 from a clean clone of it (runs/signoff_release_1_1.rst):
SIGNOFF PASS, 30 checks passed, figures equal to its `--record` run R11's:
setup +84.1 ps, hold +8.3 ps at FF, IR drop 1.45% at 279.0 mW, gatesim 24
of 24, the ECO's goals 8 of 8 and its three planted faults.

Weaknesses found and not mended (no change was made for them):
- The bench's and the reference model's fault collection keep the newer
  of two fault records where the interface keeps the older, so neither
  predicts `RECORDS_LOST`; the tests of the record mend check the counter
  directly.
- The reference model's entry checker skips a rule-breaking update under a
  mark, which the interface applies. Its marks never end, so no result of
  it shows this.
- With `+seed=2`, runs `faults` and `reset_link` fail on 1.1's bench and
  RTL as on 1.2's, from the bench's own choice of lines (an unplanned
  timeout, a conflict from background lines). Sign-off runs seed 1; seeds 3
  to 7 pass in the runs that the new tests touched.
- After a link reset, a report packet starts at edge L + 4 at the earliest,
  a link cycle or two later than before, since the serializer waits for the
  main side's FIFO reset to end.

Weaknesses of 1.0 and 1.1 (doc/release.rst) stand where they concern the
design; those of the ECO itself do not apply to the new layout.

Using it
--------

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs (unit tests, the formal proofs, the bench's stamp-wrap run, the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size through detailed routing, the early sign-off on the placed design, the floorplan and flow checks, and equivalence of the routed netlist with the RTL) |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |
| `make proof` | formal proofs of the sweeper's slot count and its conditions (SymbiYosys) |
| `make flow` | synthesis, floorplan, grid, placement, clock tree, routing, the ECO stage and the last hold repair at FF alone |
| `make views` | GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC of each mode, track usage and a manifest under build/views, with their checks |
| `make own_checks` | the project's own checks of the final layout: clock insertion and skew at each corner, SLVT share, floorplan, grid tracks, no shape above M7, a four-state simulation with no unknown control output after reset, and a shift through all 56 scan chains |
| `make signoff` | the flow, the views and own checks, then the whole sign-off run of signoff/trough_cpc.toml (`SIGNOFF_ARGS=--record` records its figures in runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars and compares the figures with that record) |

The project needs the sign-off command `signoff` (its configuration is
`signoff/trough_cpc.toml`, with the locked limits beside it), `patch`,
OpenROAD, Yosys, SymbiYosys with Yices, Verilator (5.046 here), KLayout,
Python 3.11 with numpy and pytest, and the tools that `tools/README.rst`
lists with their versions and the step each runs. `build/` holds every
result and is rebuilt by `make`.

Documents
---------

| document | content |
|---|---|
| doc/specification.rst | the design: units, pipeline, tables, queues, resets, modes, floorplan, grid and clock plan, with the sizes and margins derived |
| doc/interface.rst | ports, flit formats, protocol rules, faults, records, link packets, registers and resets, as the bench checks them |
| doc/design_review.rst | the review findings, each with its fix and the test or run that covers it |
| doc/models.rst | the protocol models and what they found |
| doc/integration.rst | notes for chip integration |
| doc/release.rst | the release notes: what each release contains, the run that signed it off, its known weaknesses and how it came about |
| eco/ | the 1.1 ECO, outside the build: the RTL patch, the bench and reference-model patch, the ECO script, the planted faults and the ECO's design file |
| tests/faults/ | the planted test bugs of the sign-off configuration |
| runs/ | the run table and a record of each run that decided something |
