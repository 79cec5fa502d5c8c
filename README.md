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

Targets and results
-------------------

Each figure names the run that gave it. **R** is `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit db5b4df: the flow at
8 threads, the views, the own checks, then the whole sign-off run with
four jobs, in both modes (runs/signoff_release.rst). **E** is `make
equivalence` on the routed netlist of run G2, whose DEF and netlist are
byte for byte those of run R (runs/signoff_release.rst). Run R's main
figures are recorded in runs/signoff.csv. Slack and skew rest on SRAM views that are
typical only (derated 10%), so they are estimates where a path meets an
SRAM.

| target | required | measured | run |
|---|---|---|---|
| main clock at SS, setup | 869.5 ps, WNS >= 0 | WNS +131.3 ps in func, +457.2 ps in shift; slack check 42 of 42 items | R |
| hold at FF and SS | >= 0 | +8.9 ps (FF), +24.3 ps (SS) | R |
| `clk` insertion | <= 380 ps | 353.9 (SS), 270.4 (TT), 224.6 (FF) ps | R, own check |
| `clk` skew, registers and 34 SRAM clock pins | <= 60 ps | 54.6 (SS), 39.7 (TT), 30.6 (FF) ps | R, own check |
| throughput | 4 events a cycle (bench_events_per_cycle >= 3.99) | 4.000 | R, goals |
| events lost in the sustained workload | 0 | 0 | R, goals |
| detection latency without contention | <= 9 cycles | 9 | R, goals |
| events lost, million-cycle reference runs | 0 | 0 over 8 seeds at 16 banks x 40 | runs/queue_sizing.rst |
| coverage | 90% of lines and branches | 100% and 100% (coverage check 3 of 3) | R |
| mutants | 26 of 30, 14 of 20 in control | 27 caught of 30 (one equivalent and one set aside besides), 20 of 20 in control | R |
| slew, load and fanout limits, port buffers | library and SDC limits | none over (electrical check 13 of 13) | R |
| SLVT share | <= 28% of cells | 19.3% of 178,483 logic cells | R, own check |
| power grid share of tracks | M6 <= 20%, M7 <= 30% | M6 15.4%, M7 13.2% | R, own check |
| static IR drop | <= 3% per rail | 1.45% on VDD (10.1 mV), 1.12% on VSS (7.85 mV), at 282 mW, fed over the M7 supply pins | R |
| global-route overflow, router DRC | 0, 0 | 3 gcell edges one track over the adjusted capacity, 0 | R (flow) |
| outline and starting utilization | 1.6:1 at 62% | core 371.14 x 232.20 um at 61.9%, die 373.30 x 234.36 um (87,487 um2); 67.9% after routing | R (flow) |
| equivalence, routed netlist to RTL | proved | proved in two jobs through the synthesized netlist; sign-off's equiv check 6 of 6 | E, R |
| cells | about 80,000 planned, 110,000 for one sign-off run | 130,009 synthesized, 58,994 registers | R (flow) |
| shapes above M7 in GDS and LEF | none | none | R, own check |
| scan chains | <= about 1,100 flops | 56 chains of 315 to 1,081 flops, all shifting in the netlist simulation | R, own check |

State
-----

Run R, `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit
db5b4df, ended in **SIGNOFF PASS**: 28 checks passed (lock, size, design,
structure, equiv, bench, placement, coverage, rtl, grid, crossings,
gatesim, drc, lvs, mutants, power, electrical, parasitics, macros,
corners, slack, exceptions, constrained, clocks, sdc, ir, routing and
goals), and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (no frozen part, no antenna rules in the kit, no rebuilt
view, no hardened block, no project fault listed, and record wrote its 19
figures to runs/signoff.csv, which later runs are compared with). The run
took 240 min, the flow, views and own checks 12 min of it
(runs/signoff_release.rst). The project's own flow checks still list the
items below as open.

Closed: the specification and interface, the review table (every finding
has its test or run and result), the protocol models, the reference model
and queue sizing (16 banks, 40 entries), the RTL at full size, a bench that
passes all 12 runs with 100% line and branch coverage and passes both
mutant bars, the constraints for both modes, the seven-metal platform, a
flow that routes the full design with no router violation and proves the
routed netlist equal to the RTL, the views (GDS, LEF abstract with pins on
M1 to M7, Liberty per corner, SPEF, netlist and the track-usage report),
and the own checks that `make signoff` runs (clock insertion and skew,
SLVT share, floorplan, grid tracks, no shape above M7, a four-state
simulation with no unknown control output after reset, and a shift through
every scan chain). The scan-enable slews that failed the electrical check
at the RTL freeze are mended: the flow's timer had read them as constant
nets, and the last slew repair now runs with `scan_en` free
(runs/signoff_slew.rst).

Open, each in signoff/pending with its figure: the size (130,009
synthesized cells against the 110,000 that one sign-off run fits, see
runs/trial_synthesis.rst); 3 gcell edges of global-route overflow beside
the second SRAM column's pin edge, each one track over the capacity that
the flow's 10% derating leaves, which detailed routing clears; the flow's
own setup estimate at SS (-15.1 ps, where sign-off reads +131.3 ps); and
14 link data inputs that drive no logic. A CI trial from a clean clone of commit
973681e passed in 14 min 40 s (runs/ci_trial.rst). Three mutants survive: a
stamp compare seen only for stamps 2 million cycles old, an inverted bit of
a sweeper's slot counter, and the link reset synchronizer's first stage
without reset, whose one-cycle earlier release the interface leaves open.

The RTL is frozen at commit 5686cf4; the RTL is unchanged since, and the
commits after it change the bench, the flow, the configuration and the
records. The die that 62% starting utilization gives at the frozen RTL is
373.30 x 234.36 um (87,487 um2, core 371.14 x 232.20 um), from run R, so
that it can join the limits as a goal. From here on, an RTL change needs a
reason from a report, a review or a failing test.

The block is flat, so there is no timing across a hierarchy to run.

Using it
--------

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs (unit tests, the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size through detailed routing, the early sign-off on the placed design, the floorplan and flow checks, and equivalence of the routed netlist with the RTL) |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |
| `make flow` | synthesis, floorplan, grid, placement, clock tree, routing and the ECO stage |
| `make views` | GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC under build/views |
| `make own_checks` | the project's own checks of the final layout: clock insertion and skew at each corner, SLVT share, floorplan, grid tracks, no shape above M7, a four-state simulation with no unknown control output after reset, and a shift through all 56 scan chains |
| `make signoff` | every stage from a clean checkout, the own checks, then the whole sign-off run (`SIGNOFF_ARGS=--record` records its figures in runs/signoff.csv) |

The project needs the sign-off command `signoff` (its configuration is
`signoff/trough_cpc.toml`, with the locked limits beside it), OpenROAD, Yosys,
Verilator (5.046 here), KLayout, Python 3.11 with numpy and pytest, and the tools that
`tools/README.rst` lists with their versions and the step each runs. `build/`
holds every result and is rebuilt by `make`.

Documents
---------

| document | content |
|---|---|
| doc/specification.rst | the design: units, pipeline, tables, queues, resets, modes, floorplan, grid and clock plan, with the sizes and margins derived |
| doc/interface.rst | ports, flit formats, protocol rules, faults, records, link packets, registers and resets, as the bench checks them |
| doc/design_review.rst | the review findings, each with its fix and the test or run that covers it |
| doc/models.rst | the protocol models and what they found |
| doc/integration.rst | notes for chip integration |
| runs/ | the run table and a record of each run that decided something |
