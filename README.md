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
| 1.2 | three RTL faults of 1.0 and 1.1 mended (lost fault records, a false consistency 3, resets crossing into the running domain without an edge), laid out again | this tree: laid out again (run L7) once the record mend was completed; not signed off until its `--release` run passes |

The 1.1 ECO (eco/, tools/eco.mk and signoff/trough_cpc_1_1.toml) is kept
in the tree but is no longer part of the build or of CI, since 1.2 lays the
design out again. Its make targets run at commit 04a4cec, release 1.1,
where `make signoff` builds 1.0's layout, the ECO and its whole
sign-off. At this commit `make` builds release 1.2.

Targets and results
-------------------

The figures below are those of release 1.2's layout run **L7**, made with
`make -k flow views own_checks` and `make equivalence` from a clean clone of
commit 240af23 with build/ on an empty folder (runs/layout_1_2.rst), and of
the sign-off command's partial runs on that build: **FN4** (function and
planted-fault checks, commit 29309ab, the same RTL and bench),
**EA13** (`make early` on L7's placement), **PC13** (LVS), **R13A** (the
checks with recorded figures except routing, with `--record`) and **P13B**
(clocks, DRC, crossings, equivalence and gate-level simulation). Slack,
skew and power rest on SRAM views that are typical only (derated 10%), so
they are estimates where a path meets an SRAM. A check that none of these
ran on L7 says so.

| target | required | 1.2 | run |
|---|---|---|---|
| main clock at SS, setup | 869.5 ps, WNS >= 0 | +73.8 ps in func, +462.6 ps in shift; slack check 42 of 42 (flow estimate +66.1 ps) | R13A, L7 |
| hold at FF and SS | >= 0 | +11.4 ps (FF), +29.4 ps (SS) (flow estimate +12.0 ps at FF) | R13A, L7 |
| slew, load and fanout limits, port buffers | library and SDC limits | none over (electrical check 13 of 13); worst slew 267.2 ps of 320 | R13A |
| `clk` insertion | <= 380 ps | 348.7 (SS), 270.5 (TT), 229.0 (FF) ps in the flow; sign-off's clock check 16 of 16 (insertion 306.6 ps and skew 42.7 ps at SS, port skew 17.6 ps, clock slew 32.6 ps) | L7, P13B |
| `clk` skew, registers and 34 SRAM clock pins | <= 60 ps | 45.6 (SS), 35.2 (TT), 31.0 (FF) ps in the flow | L7 |
| throughput, events lost, latency | >= 3.99 events a cycle, 0, <= 9 cycles | 4.000, 0, 9 (bench 16 of 16) | R13A, FN4 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% and 100%; 28 of 30 (one equivalent and one set aside besides), 20 of 20 in control; the survivors are 1.0's two | FN4 |
| planted faults (three of the capacity pulse, four of the mends) | each fails a check | 7 of 7 fail the bench (the sign-off command's faults check) | FN4 |
| SLVT share | <= 28% of cells | 6.4% of 162,676 logic cells | L7 |
| power grid share of tracks | M6 <= 20%, M7 <= 30% | M6 15.4%, M7 13.2% | L7 |
| static IR drop, power | <= 3% per rail | power 278.8 mW (power check 4 of 4); IR drop not run on L7 | R13A |
| global-route overflow, router DRC | 0, 0 | 0, 0 | L7 |
| DRC, LVS | clean | 0 violations on 183 of 912 windows (drc 3 of 3); LVS 7 of 7 | P13B, PC13 |
| routing, unconstrained endpoints | routing check passes, 0 | routing check not run on L7; 0 unconstrained, 0 unrouted nets and 0 wiring faults in the flow | L7 |
| clock-domain crossings | each listed and of its scheme | 8 of 8 | P13B |
| constraints | sdc, constrained, exceptions pass | sdc 21 of 21 (placed), constrained 19 of 19 and exceptions 3 of 3 (placed and routed) | EA13, R13A |
| outline | die at most 87,490 um2 | 373.30 x 234.36 um (87,487 um2), as 1.0 | R13A |
| equivalence, routed netlist to the RTL | proved | equiv check 6 of 6; the flow's own check proves it too | P13B, L7 |
| gate-level simulation of the routed netlist | every sign-off run passes | 24 of 24 | P13B |
| Liberty models against the block | within 5 ps at SS, TT and FF | within 2.1 ps | L7 |
| shapes above M7 in GDS and LEF | none | none | L7 |
| scan chains | <= about 1,100 flops | 56 chains of 322 to 1,082 flops, all shifting in the netlist simulation | L7 |
| control outputs after reset | none unknown | none, over 610 `clk` and 213 `link_clk` cycles | L7 |

State
-----

Each figure comes from the runs named beside it, all on the RTL and bench
of commit 29309ab and the flow of commit 240af23. The commits after 240af23
change records, documents, the layout picture and runs/signoff.csv (run
R13A's figures), which only the record check reads.

Closed for 1.2: the three RTL mends, each at its cause (a bank's fault
record staged in fault collection a cycle ahead of its copy, so the bank's
place is free from the cycle after the copy; consistency 3 only while a
snooped cluster has not answered, in the RTL and both models; both resets
reaching the running domain at its own clock edges, with the tx FIFO
ordering that this needs); a bench test for each that fails on the RTL
before its mend, and for the record mend sixteen rounds of a record behind
another bank's copy; the interface, specification and integration notes of
the new reset timing, and the interface's report packets in the first two
link edges of a reset; review findings MF-1 to MF-3; the sign-off
configuration's reset crossings and planted faults (four of the mends); the
flow's last hold repair at FF alone and its routability-driven placement;
the new layout, run L7, with its flow checks, views, own checks and
equivalence; and the sign-off command's checks of runs FN4, EA13, PC13,
R13A and P13B, each of whose checks passed.

Open for 1.2: the `--release` run (`make signoff SIGNOFF_ARGS=--release`,
about six and a half hours) from a clean clone of the commit that holds
R13A's record; release 1.2 is that commit once the run passes. The
routing, IR-drop, antenna, macro, grid, corner, parasitic, structure, rtl
and goal checks have not run on L7, and the record of the routing check's
wire length is still RC12's, from L4's layout (L7's global route is 0.45%
shorter than L4's). Run RC12, the whole `--record` run of commit 6827a37,
judged L4's layout, which the staged fault collection replaced, so its
figures no longer describe this tree (runs/signoff_record_1_2.rst).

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
