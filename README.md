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

Release 1.0 is commit bece44b, signed off by run REL
(doc/release.rst). **Release 1.1**, which adds capacity pulses on
`fault_pulse` under CTRL bit 4, is made as an ECO on 1.0's routed database
and is **not released yet**. Its whole `--record` run, **R11**, ended in
SIGNOFF PASS from a clean clone of commit 725476c
(runs/signoff_record_1_1.rst), and this commit adds its record; the
`--release` run from a clean clone of this commit is still to be
made. The figures below are those of the 1.1 ECO layout of commit
9aeb6ac, from these runs (runs/eco_1_1.rst): **E11** the ECO stage,
`make eco_layout`, with its flow checks and own checks; **EQ11**
`make eco_equivalence`; **V11** `make eco_views`; **ST2** and **SL1** the
sign-off command's timing and layout checks of the ECO configuration
(`signoff run --only`); **FN2** the function checks of that configuration
in a clean clone; **T7** and **T10** the CI trials (runs/ci_trial.rst); and **R11** the whole
`--record` run. Where 1.1 has no figure yet, the 1.0 figure of run
REL stands and is marked so. Slack, skew and power rest on SRAM views that
are typical only (derated 10%), so they are estimates where a path meets an
SRAM.

| target | required | 1.1 (ECO) | run |
|---|---|---|---|
| main clock at SS, setup | 869.5 ps, WNS >= 0 | +84.1 ps in func (1.0: +90.4), +502.3 ps in shift; slack check 42 of 42 | ST2 |
| hold at FF and SS | >= 0 | +8.3 ps (FF), +26.3 ps (SS), as 1.0 (within 0.01 ps) | ST2 |
| `clk` insertion | <= 380 ps | 324.1 (SS), 249.8 (TT), 213.3 (FF) ps, as 1.0 | E11, own check |
| `clk` skew, registers and 34 SRAM clock pins | <= 60 ps | 54.8 (SS), 42.1 (TT), 39.9 (FF) ps, as 1.0 | E11, own check |
| slew, load and fanout limits, port buffers | library and SDC limits | none over (electrical check 13 of 13); worst slew 298.6 ps of 320 | ST2 |
| throughput, events lost, latency | >= 3.99 events a cycle, 0, <= 9 cycles | 4.000, 0, 9 | FN2 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% and 100%; 28 of 30 (one equivalent and one set aside besides), 20 of 20 in control | FN2, T7, T10 |
| planted faults of the capacity pulse | each fails a check | 3 of 3 fail the bench | FN2 |
| SLVT share | <= 28% of cells | 7.6% of 162,251 logic cells | E11, own check |
| power grid share of tracks | M6 <= 20%, M7 <= 30% | M6 15.4%, M7 13.2% | E11, own check |
| static IR drop, power | <= 3% per rail | 1.45% at 279.0 mW | R11 |
| ECO cells added, removed, moved; nets routed again | 27, 0, 0; 81 (the ECO's plan) | 27, 0, 0; 81 | ST2 (frozen) |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the new register's clock pin | 7 of 7 | ST2 (frozen) |
| global-route overflow, router DRC | 0, 0 | 0, 0 | E11 |
| outline | die at most 87,490 um2 | 373.30 x 234.36 um (87,487 um2), 1.0's | E11 |
| equivalence, routed netlist to the patched RTL | proved | proved in two jobs through the patched RTL's synthesis | EQ11 |
| abstract pins against 1.0 | equal | 544 of 544 equal; obstructions differ on M2 to M7 | V11 |
| Liberty models against the block | within 5 ps at SS, TT and FF | within 0.9 ps | V11 |
| shapes above M7 in GDS and LEF | none | none | V11, own check |
| scan chains | <= about 1,100 flops | 56 chains of 316 to 1,086 flops, all shifting in the netlist simulation | E11, own check |

State
-----

Closed for 1.1: the RTL patch (eco/rtl.patch), the ECO stage on the 1.0
routed database with its start check, the ECO's sign-off configuration
(signoff/trough_cpc_1_1.toml) with its frozen table, goals and planted
faults, equivalence of the ECO netlist with the patched RTL, the 1.1 views
and their checks, the own checks of the ECO layout, the specification's
1.1 section, review findings EC-3 to EC-5, and the integration notes of
1.1. `make` still rebuilds 1.0's layout byte for byte (DEF sha256
59934a4f...), from which the ECO starts.

Closed as well: the bench and reference-model patch (eco/bench.patch)
with the interface's 1.1 text and review findings EC-1 and EC-2; the
function checks of the ECO configuration (design, bench, coverage,
mutants, faults).

Closed for 1.1 by run R11 as well: gatesim (24 of 24), power, IR drop, the
goals of the ECO configuration (8 of 8) and every other check of the whole
sign-off. Open for 1.1: the `--release` run from a clean clone of this
commit, about four hours.

CI trial T10, `.ci/run` from a clean clone of c6df289 in a bare
environment, passed in 24 min 58 s, with 1.0's flow DEF byte for byte and
the ECO's DEF equal to run E11's.

Weaknesses of 1.0 (doc/release.rst) stand for 1.1. The ECO adds these. The
flow's setup slack at SS fell from +80.0 to +72.4 ps and sign-off's from
+90.4 to +84.1 ps, on a round-robin path of fault collection whose gate
enable now also feeds the pulse tree. The link inputs' setup slack in the
Liberty models fell by 40.2 ps at SS, to 733.5 ps. Chain 54 is one flop
longer, and its test patterns change.

Using it
--------

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs (unit tests, the formal proofs, the bench's stamp-wrap run, the sign-off command's lock, design, bench, coverage and mutant checks of 1.0 and of 1.1, the flow at full size through detailed routing, the early sign-off on the placed design, the floorplan and flow checks, equivalence of the routed netlist with the RTL, and the 1.1 ECO stage with its flow checks, its equivalence with the patched RTL and the reference model's 1.1 tests) |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |
| `make proof` | formal proofs of the sweeper's slot count and its conditions (SymbiYosys) |
| `make flow` | synthesis, floorplan, grid, placement, clock tree, routing and the ECO stage |
| `make views` | GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC of each mode, track usage and a manifest under build/views, with their checks |
| `make own_checks` | the project's own checks of the final layout: clock insertion and skew at each corner, SLVT share, floorplan, grid tracks, no shape above M7, a four-state simulation with no unknown control output after reset, and a shift through all 56 scan chains |
| `make eco_flow`, `make eco_equivalence` | the 1.1 ECO: the patched copy under build/eco/src and its synthesis, the ECO stage on 1.0's final database, its flow checks, and its equivalence with the patched RTL |
| `make eco_views`, `make eco_own_checks` | the 1.1 views under build/eco/views, with their checks and the abstract compared with 1.0's, and the own checks of the ECO layout |
| `make signoff` | release 1.1 from a clean checkout: 1.0's flow, the ECO, the 1.1 views and own checks, then the whole sign-off run of signoff/trough_cpc_1_1.toml (`SIGNOFF_ARGS=--record` records its figures in runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars and compares the figures with that record) |
| `make signoff_1_0` | release 1.0 alone, as run REL signed it off |

The project needs the sign-off command `signoff` (its configurations are
`signoff/trough_cpc_1_1.toml` for 1.1 and `signoff/trough_cpc.toml` for 1.0,
with the locked limits beside them), `patch`, OpenROAD, Yosys, SymbiYosys with Yices,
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
| doc/release.rst | the release notes: what each release contains, the run that signed it off, its known weaknesses and how it came about |
| eco/ | the 1.1 ECO: the RTL patch, the bench and reference-model patch, the ECO script, the planted faults and the ECO's design file |
| runs/ | the run table and a record of each run that decided something |
