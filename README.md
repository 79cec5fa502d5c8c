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

This is **release 1.0**, commit bece44b, and the figures below come from
that commit's release run. Each figure names the run that gave it. **REL**
is `make signoff SIGNOFF_ARGS=--release` from a clean clone of commit
bece44b: the flow at 8 threads, the views, the own checks, then the whole
sign-off run with four jobs and the release bars, in both modes
(runs/signoff_release_1_0.rst). Its layout and views are byte for byte
those of run **C** (commit 7b38c20, runs/signoff_run_c.rst), but for the
GDS header's dates and the track report's first line, and every sign-off figure equals run C's, whose
`--record` wrote runs/signoff.csv. **EP** is `make equivalence` on the same
routed netlist, **T4** the CI trial from a clean clone of commit 649474a,
whose flow equals run C's byte for byte (runs/ci_trial.rst), and **VC**
and **VREL** the checks of run C's and the release's views. Slack, skew and
power rest on SRAM views that are typical only (derated 10%), so they are
estimates where a path meets an SRAM.

| target | required | measured | run |
|---|---|---|---|
| main clock at SS, setup | 869.5 ps, WNS >= 0 | WNS +90.4 ps in func, +502.3 ps in shift; slack check 42 of 42 items | REL |
| hold at FF and SS | >= 0 | +8.3 ps (FF), +26.3 ps (SS) | REL |
| `clk` insertion | <= 380 ps | 324.1 (SS), 249.8 (TT), 213.3 (FF) ps | REL, own check |
| `clk` skew, registers and 34 SRAM clock pins | <= 60 ps | 54.8 (SS), 42.1 (TT), 39.9 (FF) ps | REL, own check |
| throughput | 4 events a cycle (bench_events_per_cycle >= 3.99) | 4.000 | REL, goals |
| events lost in the sustained workload | 0 | 0 | REL, goals |
| detection latency without contention | <= 9 cycles | 9 | REL, goals |
| events lost, million-cycle reference runs | 0 | 0 over 8 seeds at 16 banks x 40 | runs/queue_sizing.rst |
| coverage | 90% of lines and branches | 100% and 100% (coverage check 3 of 3) | REL, T4 |
| mutants | 26 of 30, 14 of 20 in control | 28 caught of 30 (one equivalent and one set aside besides), 20 of 20 in control | REL, T4 |
| slew, load and fanout limits, port buffers | library and SDC limits | none over (electrical check 13 of 13); worst slew 298.6 ps of 320 | REL |
| SLVT share | <= 28% of cells | 7.6% of 162,224 logic cells | REL, own check |
| power grid share of tracks | M6 <= 20%, M7 <= 30% | M6 15.4%, M7 13.2% | REL, own check |
| static IR drop | <= 3% per rail | 1.45% on VDD (10.1 mV), 1.12% on VSS (7.85 mV), at 278.9 mW, fed over the M7 supply pins | REL |
| global-route overflow, router DRC | 0, 0 | 0, 0 | REL (flow), T4 |
| outline and starting utilization | the frozen outline, 62% +- 0.5 at the start | core 371.14 x 232.20 um at 61.92%, die 373.30 x 234.36 um (87,487 um2, goal at most 87,490); 66.4% after routing | REL (flow, goals) |
| flow timing against sign-off | within about 15 ps | flow setup +80.0 ps against +90.4 ps; at sign-off's 20 worst endpoints 6 to 19 ps under sign-off | C, runs/flow_timing.rst |
| equivalence, routed netlist to RTL | proved | proved in two jobs through the synthesized netlist; sign-off's equiv check 6 of 6 | EP, REL, T4 |
| cells | about 130,000 planned (queue sizing) | 129,909 synthesized, 58,995 registers | REL (flow) |
| shapes above M7 in GDS and LEF | none | none; the abstract matches the routed DEF | REL, VC |
| Liberty models against the block | within 5 ps at SS and FF (TT as well since b7b5bf9) | within 0.8 ps at SS and FF, 0.9 ps at TT, at every port group | VC, VREL |
| scan chains | <= about 1,100 flops | 56 chains of 316 to 1,085 flops, all shifting in the netlist simulation | REL, own check |

State
-----

**Release 1.0 is commit bece44b.** Run REL, `make signoff
SIGNOFF_ARGS=--release` from a clean clone of that commit with build/ on an
empty folder, ended in **SIGNOFF PASS** with the release bars in 3 h 49 min:
29 checks passed (lock, size, design, structure, equiv, bench, placement,
coverage, rtl, grid, crossings, gatesim, drc, lvs, mutants, power,
electrical, parasitics, macros, corners, slack, exceptions, constrained,
clocks, sdc, ir, routing, goals and record, which found each of the 19
figures of runs/signoff.csv measured and equal to run C's), and frozen, antenna, rebuilt, levels
and faults had nothing to judge (no frozen part, no antenna rules in the
kit, no rebuilt view, no hardened block, no project fault listed). Every
own check passed in the same clone, and signoff/pending lists no row. The
release note is doc/release.rst, and the views of that run, listed in its
manifest, are the released ones.

The sign-off command refuses `--record` together with `--release`
("CI and releases compare figures with the record; write it in a run of
your own"), so the release run compared its figures with runs/signoff.csv,
which run C wrote, and the file still holds run C's figures
(runs/signoff_release_1_0.rst).

The commits after bece44b add the release's records and documents, and
check the TT Liberty model as well in `make views` (b7b5bf9), which the
same rule, run on the release views, passed. CI trial T6, `.ci/run` from a
clean clone of a7f4364 in a bare environment, passed in 10 min 50 s with
the release's flow DEF byte for byte (runs/ci_trial.rst).

What changed from run N (commit 6e7a277) to run C and the release:

- The RTL changed after the freeze for one reason, the flow check's row of
  14 link data inputs that drove no logic: configuration packets with a
  reserved bit set are now discarded and counted in `RX_ERRORS`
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
- `make proof` proves the sweeper's surviving slot-count mutant equal to the
  RTL under its conditions, and those conditions in the RTL.
- The queue sizing covers 10 to 20 banks, and the planned size is about
  130,000 cells (runs/queue_sizing.rst).
- `make views` writes and checks the SDC of both modes, the Liberty models
  against the block, the abstract against the routed DEF, and a manifest.

Closed: the specification and interface, the review table (every finding
has its test or run and result, including RV-1 to RV-9), the protocol
models, the reference model and queue sizing, the RTL at full size, the
bench, the formal proofs, the constraints for both modes, the seven-metal
platform, the flow, the views and their checks, the integration notes,
and the own checks that `make signoff` runs.

Closed as well: release 1.0, signed off by run REL.

Open: nothing in signoff/pending; the weaknesses below stand.

Weaknesses. Two mutants of the sign-off draw survive its bench and are
answered outside it, which its count does not see: the stamp compare that
shows only for stamps about 2 million cycles old fails the separate
stamp-wrap run, and the inverted bit of the sweeper's slot counter is
proved equivalent by `make proof` under conditions that the RTL asserts.
The flow's extraction reads about 15% more capacitance than sign-off's, so
its setup figure stays 6 to 26 ps under sign-off's and its hold figure up
to 4.4 ps over it. The rtl check rests 26 of 58,995 registers on random
cycles. DRC ran on 183 of the die's 912 windows. Slack, power and IR drop
through the SRAMs rest on typical views and the specification's SRAM power.
Sign-off models no crosstalk. The worst slew is 298.6 ps against 320. The
Liberty models hold the func mode only, so a top times shift mode with the
netlist, the SPEF and the shift SDC. The RTL does not check that its queue
depth is a multiple of four, which its pointers need (runs/queue_sizing.rst).

The RTL was frozen at commit 5686cf4 and changed after it only as above.
The die is 373.30 x 234.36 um (87,487 um2, core 371.14 x 232.20 um), the
outline of the freeze, which the locked limits hold as a goal.

The block is flat, so there is no timing across a hierarchy to run.

Using it
--------

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs (unit tests, the formal proofs, the bench's stamp-wrap run, the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size through detailed routing, the early sign-off on the placed design, the floorplan and flow checks, and equivalence of the routed netlist with the RTL) |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |
| `make proof` | formal proofs of the sweeper's slot count and its conditions (SymbiYosys) |
| `make flow` | synthesis, floorplan, grid, placement, clock tree, routing and the ECO stage |
| `make views` | GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC of each mode, track usage and a manifest under build/views, with their checks |
| `make own_checks` | the project's own checks of the final layout: clock insertion and skew at each corner, SLVT share, floorplan, grid tracks, no shape above M7, a four-state simulation with no unknown control output after reset, and a shift through all 56 scan chains |
| `make signoff` | every stage from a clean checkout, the own checks, then the whole sign-off run (`SIGNOFF_ARGS=--record` records its figures in runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars and compares the figures with that record) |

The project needs the sign-off command `signoff` (its configuration is
`signoff/trough_cpc.toml`, with the locked limits beside it), OpenROAD, Yosys, SymbiYosys with Yices,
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
| doc/release.rst | the release note of 1.0: what it contains, the run that signed it off, and its known weaknesses |
| runs/ | the run table and a record of each run that decided something |
