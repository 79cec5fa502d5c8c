CI trials from a clean clone
============================

Each trial runs ``.ci/run`` in a fresh clone under /var/cache, with an empty
HOME and a bare environment (PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE
only), and THREADS=4 so that a layout run could go on beside it; CI itself
runs at the default of 8 threads.

T0, commit d6b100a
------------------

``make -j 2 ci`` started the track report before any layout existed, and it
failed at once on the missing DEF. The track report now depends on the
final database (commit 8f19580). The trial was stopped.

T1, the tree of commit 8f19580
------------------------------

The clone was of a commit that held the tree of 8f19580 and the records of
that hour; it was rewritten into 8f19580 and the later record commits
before landing. ``.ci/run`` took 15 min 9 s (88 min of CPU). The unit
tests, the flow through detailed routing and the ECO stage, the flow's own
checks, the early sign-off run on the placed DEF (sdc, constrained,
exceptions and placement passed) and the equivalence of the routed netlist
with the RTL, in its two jobs, all passed. The sign-off command's function
checks failed:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 46 s
           error run: the bench does not build: ... Use "/* verilator lint_off SIDEEFFECT */" ...
   ERROR coverage     1 of 2 items passed, 46 s
   ERROR bench        0 of 1 items passed, 46 s
   %Warning-SIDEEFFECT: tb/trough_cpc_tb.sv:2165:23: Expression side effect may be mishandled

The machine's Verilator is 5.046, which stops on this warning; the runs of
the bench in the first and freeze sign-off runs had passed. The index now
goes through a variable (commit cb365e3). ``signoff run --only
design,bench,coverage,mutants -j 4`` then passed all four in the working
copy: bench 16 of 16, coverage 3 of 3, mutants 2 of 2, with the figures
bench_events_per_cycle=4, bench_lost_events=0 and
bench_detect_latency_cycles=9.

T2, commit 973681e
------------------

A clean clone of commit 973681e (whose tree differs from the last commit's
only in the README), at CI's default of 8 threads, with the same bare
environment. ``.ci/run`` exited 0 in 14 min 40 s: the unit tests; design,
bench (16 of 16), coverage (3 of 3) and mutants (2 of 2) with lock not
applicable outside the project's workplace; the flow through detailed
routing and the ECO stage with its checks (overflow and the flow's setup
estimate pending as listed); the early sign-off run on the placed DEF
(sdc, constrained, exceptions and placement); and the equivalence of the
routed netlist with the RTL.

T3, commit a3548fa
------------------

A clean clone of commit a3548fa (global route without timing weights, and
the bench's forced-sweep check), at CI's default of 8 threads, with the
same bare environment, while the whole sign-off run N went on beside it.
``.ci/run`` exited 0 in 17 min 39 s. The flow checks now pass
``flow_overflow`` (0 gcells over capacity) and ``flow_setup_SS`` (WNS
+0.6 ps), with only ``flow_unconstrained`` pending; the flow's figures
equal those of run N's flow. Design, bench (16 of 16), coverage (3 of 3)
and mutants (2 of 2) passed, as did the early sign-off run on the placed
DEF and the equivalence of the routed netlist with the RTL.

T4, commit 649474a
------------------

A clean clone of commit 649474a (the closure changes: reserved link bits,
frozen outline, table-based timing aim, the new bench runs and the
proofs), at CI's default of 8 threads, with the same bare environment,
while the whole sign-off run C went on beside it. ``.ci/run`` exited 0 in
12 min 45 s. The unit tests (124), the formal proofs (18 of 18 as expected,
14.4 s) and the stamp-wrap run (5 s) passed first. Design, bench (16 of
16), coverage (3 of 3) and mutants (2 of 2) passed: 28 of 30 caught over
all modules, with one equivalent and one set aside, and 20 of 20 in control
logic. The link reset synchronizer's first stage without reset is now
caught by ``test=reset_link``; the two that survive are the stamp compare
and the sweeper's slot-count bit, which the stamp-wrap run and the proofs
answer. Every flow check passed with nothing pending (setup +80.0 ps at
SS, hold +11.9 ps at FF), as did the early sign-off run on the placed DEF
and the equivalence of the routed netlist with the RTL. The flow's DEF
equals run P's and run C's byte for byte.

T5, commit 85e1e8f
------------------

A clean clone of commit 85e1e8f (run C's record), at CI's default of 8
threads, with the same bare environment. ``.ci/run`` exited 0 in 13 min
38 s, with the same results as T4 and the same flow DEF as run C.

T6, commit a7f4364
------------------

A clean clone of commit a7f4364 (the release records, after release 1.0),
at CI's default of 8 threads, with the same bare environment and nothing
else running. ``.ci/run`` exited 0 in 10 min 50 s. The unit tests (124),
the formal proofs (18 as expected) and the stamp-wrap run (4 s) passed;
design, bench (16 of 16), coverage (3 of 3) and mutants (2 of 2) passed;
every flow check passed with nothing pending (setup +80.0 ps at SS, hold
+11.9 ps at FF), as did the early sign-off run on the placed DEF and both
equivalence jobs of the routed netlist with the RTL. The flow's DEF equals
run C's and run REL's byte for byte.

T7, commit 3d78cdf with the bench patch
---------------------------------------

A clean clone of commit 3d78cdf, with the bench patch that the next commit
(22dbd1f) holds, at CI's default of 8 threads, with the same bare
environment, while other work ran beside it. The unit tests (131), the
formal proofs (18 as expected) and the stamp-wrap run passed. The function
checks of 1.0 and of 1.1 each passed design, bench (16 of 16), coverage
(3 of 3) and mutants (2 of 2), the 1.1 mutants with 28 of 30 caught and 20
of 20 in control. The 1.0 flow, its checks and both jobs of its equivalence
passed, and so did the ECO stage and its flow checks (setup +72.4 ps at
SS, hold +11.9 ps at FF, 0 router violations), with the same figures as run
E11. The first job of the ECO's equivalence, the patched RTL against its
synthesis, had not ended after 17 minutes, and the trial was stopped at
38 min. It was first put down to the thread count, and the job set to 4
threads (commit 660c5e8).

T8, commit 660c5e8
------------------

A clean clone of commit 660c5e8, as T7 otherwise. Everything passed as in
T7 up to the ECO's equivalence, whose first job again had not ended after
6 minutes at 4 threads, so the trial was stopped at 30 min. Its input
netlist was not the patched RTL's synthesis: tools.mk exports 1.0's
``NETLIST`` to every sub-make, so the ECO's rules, run from the top
Makefile, handed eqcheck 1.0's synthesis, which can't equal the patched
RTL. The earlier proofs of the ECO had been run on tools.mk directly. The
ECO's rules now name its netlist, the thread count is the flow's again,
and ``make eco_equivalence`` proves the ECO's netlist in 1 min 41 s
(commit after 660c5e8).

T9, commit fadd585
------------------

A clean clone of commit fadd585, as T7. The formal proofs passed 17 of 18:
for the store-flip mutant of the sweeper, which must fail the miter, abc
pdr named the assertion ``entry_equal`` where every earlier run had named
``sweep_equal``. The flip breaks both, so either shows the mutant caught;
the two store-flip tasks now take either name (commit c6df289), and
``make proof`` then passed 18 of 18 three times in a row, while a task
given two wrong names is still missed. The trial was stopped after 12 min,
since make starts no new target after a failure.

T10, commit c6df289
-------------------

A clean clone of commit c6df289, as T7, with the flow started beside the
first function checks. ``.ci/run`` exited 0 in 24 min 58 s. The unit tests
(131), the formal proofs (18 of 18), the stamp-wrap run and the reference
model's 1.1 tests (17) passed. The function checks of 1.0 and 1.1 each
passed design, bench (16 of 16), coverage (3 of 3) and mutants (2 of 2).
The 1.0 flow and its checks, the early sign-off run and both equivalence
jobs passed, and the flow's DEF is run REL's byte for byte (59934a4f...).
The ECO stage, its flow checks (setup +72.4 ps at SS, hold +11.9 ps at FF,
0 router violations) and both jobs of its equivalence with the patched RTL
passed, and its DEF equals run E11's byte for byte (9e9d5218...).

T11, commit 28bb406
-------------------

A clean clone of commit 28bb406, the first of release 1.2's layout to
reach CI, as T7. ``.ci/run`` exited 0 in 24 min 14 s. The unit tests (143),
the formal proofs (18 of 18) and the stamp-wrap run passed. The function
checks passed design, bench (16 of 16), coverage (3 of 3) and mutants (27
of 30 and 20 of 20), and they are run FN3 of runs/bench_1_2.rst. The flow
and its checks, the early sign-off run and equivalence passed, and the
flow's DEF equals layout run L4's byte for byte (ae08dd3e...), although L4
ran at 8 threads and the trial at 4. An earlier try on commit 845e59a was
stopped once its function checks had failed (run FN3a).

T12, commit ccab66f
-------------------

A clean clone of commit ccab66f, as T11, after the bench's check of
``fault_pulse`` in a main reset. ``.ci/run`` exited 0 in 22 min 54 s: unit
tests (143), formal proofs (18 of 18), the stamp-wrap run, design, bench (16
of 16), coverage (3 of 3) and mutants (28 of 30, 20 of 20; the survivors are
1.0's two), the flow and its checks, the early sign-off run and equivalence.
The flow's DEF is L4's byte for byte (ae08dd3e...).

CI of commit acd8218
--------------------

Not a trial: the project's CI on commit acd8218 failed after 1241 s. Its
formal proofs passed 17 of 18. The task that removes the empty-after-reset
condition from the sweeper's miter failed as it must, but abc pdr named
``entry_equal`` where the task expected ``sweep_equal``; the same had
happened to the store-flip tasks in T9. With a condition removed the
mutant differs from the reference in both outputs, so either name shows
the condition to be needed. Fifteen local runs of that task named
``sweep_equal`` 14 times and ``entry_equal`` once, and twelve runs of each
of the other two condition tasks named ``sweep_equal``. The three condition
tasks now take either name, as the store-flip tasks do, and ``make proof``
passed 18 of 18 after the change. The bench (16 of 16), coverage (3 of 3)
and mutants (2 of 2) passed in that CI run.
