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

Each figure names the run that gave it. **N** is `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit 6e7a277: the flow at
8 threads, the views, the own checks, then the whole sign-off run with
four jobs, in both modes (runs/signoff_run_n.rst). Its main figures are
recorded in runs/signoff.csv. **EN** is `make equivalence` on run N's
routed netlist. **T3** is the CI trial from a clean clone of commit
a3548fa, whose flow equals run N's byte for byte (runs/ci_trial.rst).
**R**, at commit db5b4df, was the first whole run to pass, before the
global route change (runs/signoff_release.rst). Slack and skew rest on
SRAM views that are typical only (derated 10%), so they are estimates
where a path meets an SRAM.

| target | required | measured | run |
|---|---|---|---|
| main clock at SS, setup | 869.5 ps, WNS >= 0 | WNS +126.0 ps in func, +456.4 ps in shift; slack check 42 of 42 items | N |
| hold at FF and SS | >= 0 | +9.0 ps (FF), +24.2 ps (SS) | N |
| `clk` insertion | <= 380 ps | 354.2 (SS), 270.8 (TT), 225.1 (FF) ps | N, own check |
| `clk` skew, registers and 34 SRAM clock pins | <= 60 ps | 54.1 (SS), 39.5 (TT), 30.8 (FF) ps | N, own check |
| throughput | 4 events a cycle (bench_events_per_cycle >= 3.99) | 4.000 | N, goals |
| events lost in the sustained workload | 0 | 0 | N, goals |
| detection latency without contention | <= 9 cycles | 9 | N, goals |
| events lost, million-cycle reference runs | 0 | 0 over 8 seeds at 16 banks x 40 | runs/queue_sizing.rst |
| coverage | 90% of lines and branches | 100% and 100% (coverage check 3 of 3) | N, T3 |
| mutants | 26 of 30, 14 of 20 in control | 27 caught of 30 (one equivalent and one set aside besides), 20 of 20 in control | N, T3 |
| slew, load and fanout limits, port buffers | library and SDC limits | none over (electrical check 13 of 13) | N |
| SLVT share | <= 28% of cells | 19.2% of 178,556 logic cells | N, own check |
| power grid share of tracks | M6 <= 20%, M7 <= 30% | M6 15.4%, M7 13.2% | N, own check |
| static IR drop | <= 3% per rail | 1.45% on VDD (10.1 mV), 1.12% on VSS (7.85 mV), at 282 mW, fed over the M7 supply pins | N |
| global-route overflow, router DRC | 0, 0 | 0, 0 | N (flow), T3 |
| outline and starting utilization | 1.6:1 at 62% | core 371.14 x 232.20 um at 61.9%, die 373.30 x 234.36 um (87,487 um2); 67.9% after routing | N (flow) |
| equivalence, routed netlist to RTL | proved | proved in two jobs through the synthesized netlist; sign-off's equiv check 6 of 6 | EN, N, T3 |
| cells | about 80,000 planned, 110,000 for one sign-off run | 130,009 synthesized, 58,994 registers | N (flow) |
| shapes above M7 in GDS and LEF | none | none | N, own check |
| scan chains | <= about 1,100 flops | 56 chains of 315 to 1,081 flops, all shifting in the netlist simulation | N, own check |

State
-----

Run N, `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit
6e7a277, ended in **SIGNOFF PASS**: 28 checks passed (lock, size, design,
structure, equiv, bench, placement, coverage, rtl, grid, crossings,
gatesim, drc, lvs, mutants, power, electrical, parasitics, macros,
corners, slack, exceptions, constrained, clocks, sdc, ir, routing and
goals), and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (no frozen part, no antenna rules in the kit, no rebuilt
view, no hardened block, no project fault listed, and record wrote its 19
figures to runs/signoff.csv, which later runs are compared with). The run
took 4 h 08 min, the flow, views and own checks 13 min of it
(runs/signoff_run_n.rst). Every own check of the flow passes but the two
rows below. The later commits change the bench's storm run and the
records only: on commit a3548fa the design, bench, coverage and mutant
checks passed, and CI trial T3 passed from a clean clone in 17 min 39 s
(runs/ci_trial.rst).

Closed: the specification and interface, the review table (every finding
has its test or run and result), the protocol models, the reference model
and queue sizing (16 banks, 40 entries), the RTL at full size, a bench that
passes all 12 runs with 100% line and branch coverage and passes both
mutant bars, the constraints for both modes, the seven-metal platform, a
flow that routes the full design with no global-route overflow and no
router violation and proves the routed netlist equal to the RTL, the views
(GDS, LEF abstract with pins on M1 to M7, Liberty per corner, SPEF,
netlist and the track-usage report), and the own checks that `make
signoff` runs (clock insertion and skew, SLVT share, floorplan, grid
tracks, no shape above M7, a four-state simulation with no unknown control
output after reset, and a shift through every scan chain). Global routing
now runs without timing weights. With them, the router had kept its
slack-weighted nets on their shortest ways across the second SRAM column
and left 3 gcell edges one track over capacity on M6; without them it
ends with none, and the flow's own setup estimate at SS went from -15.1 ps
to +0.6 ps (runs/flow_global_route_overflow.rst).

Open, each in signoff/pending with its figure: the size (130,009
synthesized cells against the 110,000 that one sign-off run fits, see
runs/trial_synthesis.rst), and 14 link data inputs that drive no logic.
Both are rows of the project's own checks; the sign-off command ignores
them.

Weaknesses. Three mutants survive. The first is a stamp compare in bank
3's read path that shows only for stamps about 2 million cycles old, which
no short run reaches. The second, an inverted bit of bank 9's sweeper slot
counter, is read inverted on the hold path too, so the stored bit flips in
every cycle without an issue slot and the count at each slot is the true
one. An exhaustive search of the sweeper and this mutant as one product
machine found no difference in the forced sweeps over its 66 reachable
states, given that issue slots come every other cycle and that the queue
is empty in the cycle after a reset; those two conditions were read from
the RTL and were not proved, and the sign-off command's own proof of the
mutant stopped at its time limit. The bench's storm run now floods every
bank past several forced sweeps and checks the drops exactly. A forced
sweep after 27 to 30 issues, put into banks 0, 6, 9 or 15 of a copy of the
RTL, fails it, where the bench before passed a sweep after 30. The third is
the link reset synchronizer's first stage without reset, whose one-cycle
earlier release the interface leaves open. The rtl check rests 28 of
179,565 compare points on random cycles. DRC ran on 183 of the
die's 912 windows. Slack and power through the SRAMs rest on typical views
and the locked SRAM power.

The RTL is frozen at commit 5686cf4; the RTL is unchanged since, and the
commits after it change the bench, the flow, the configuration and the
records. The die that 62% starting utilization gives at the frozen RTL is
373.30 x 234.36 um (87,487 um2, core 371.14 x 232.20 um), from runs R and
N, so that it can join the limits as a goal. From here on, an RTL change
needs a reason from a report, a review or a failing test.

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
