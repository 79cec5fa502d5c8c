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

Each figure names the run that gave it. **B** is the sign-off command's
bench check (`signoff run signoff/trough_cpc.toml --only lock,design,bench`)
at commit cb6f7f3. **C** is the flow of `make ci` from a clean clone of
commit 20c931b (synthesis through routing, the ECO round and extraction, 8
threads). **L7** is layout run 7 of runs/runs.rst, on an earlier working
tree. Slack and skew rest on SRAM views that are typical only (derated 10%),
so they are estimates where a path meets an SRAM.

| target | required | measured | run |
|---|---|---|---|
| main clock at SS, setup | 869.5 ps, WNS >= 0 | WNS -35.2 ps, TNS -1,303.9 ps (64 ends) | C |
| hold at FF and SS | >= 0 | +3.0 ps (FF), +17.1 ps (SS) | C |
| `clk` insertion | <= 380 ps | 335.8 (SS), 256.8 (TT), 215.6 (FF) ps | C |
| `clk` skew | <= 60 ps | 45.7 (SS), 29.7 (TT), 26.2 (FF) ps | C |
| throughput | 4 events a cycle (bench_events_per_cycle >= 3.99) | 4.000 | B |
| events lost in the sustained workload | 0 | 0 | B |
| detection latency without contention | <= 9 cycles | 9 | B |
| events lost, million-cycle reference runs | 0 | 0 over 8 seeds at 16 banks x 40 | runs/queue_sizing.rst |
| SLVT share | <= 28% of cells | 21.0% | L7 |
| power grid share of tracks | M6 <= 20%, M7 <= 30% | M6 15.5%, M7 13.2% | C |
| global-route overflow, router DRC | 0, 0 | 0, 0 | C |
| outline and starting utilization | 1.6:1 at 62% | core 370.44 x 231.66 um, 62.0% | C |
| equivalence, routed netlist to RTL | proved | proved in two jobs through the synthesized netlist | C |
| cells | about 80,000 planned, 110,000 for one sign-off run | 129,499 synthesized, 58,739 registers | C |
| shapes above M7 in GDS and LEF | none | none | L7 |
| static IR drop (3% per rail), power, DRC and LVS | sign-off | not run yet | |

State
-----

The block is **not signed off**: no whole sign-off run has been made yet.
Closed: the specification and interface, the review table, the protocol
models, the reference model and queue sizing (16 banks, 40 entries), the RTL
of every unit at full size, the twelve-run bench (all pass), constraints for
both modes, the seven-metal platform, and a flow that routes the full design
with no overflow and no router violation, meets hold and the clock tree
limits at every corner, and proves the routed netlist equal to the RTL.

Open, each listed in signoff/pending with its figure: the size (129,499
synthesized cells against about 110,000 that one sign-off run fits, see
runs/trial_synthesis.rst), setup at SS (-35.2 ps in fault collection and the
banks), and 14 link data inputs that drive no logic. Mutants and coverage are
not yet in CI, and the model cases for three rules (a dropped completion, a
WriteBack after a snoop, a request lost to a conflict) wait in
tests/cases/index.txt. A newer version of the bench, not yet landed, found one RTL miss against
the interface: an entry mark that has ended by age is revived when TIMEOUT
is raised before the sweeper visits the entry, so an unexpected snoop there
is counted as marked instead of raising its fault. The block is flat, so
there is no timing across a hierarchy to run.

Using it
--------

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs (unit tests, the sign-off command's lock, design and bench checks, the flow at full size through detailed routing, the early sign-off on the placed design, the floorplan and flow checks, and equivalence of the routed netlist with the RTL) |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |
| `make flow` | synthesis, floorplan, grid, placement, clock tree, routing and the ECO stage |
| `make views` | GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC under build/views |
| `make signoff` | every stage from a clean checkout, then the whole sign-off run |

The project needs the sign-off command `signoff` (its configuration is
`signoff/trough_cpc.toml`, with the locked limits beside it), OpenROAD, Yosys,
Verilator, KLayout, Python 3.11 with numpy and pytest, and the tools that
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
