Equivalence of the routed netlist
=================================

``make equivalence`` proves the flow's last netlist (``final.v``) equal to
the RTL that synthesis read, in two equivalence jobs that meet at the
synthesized netlist:

==========================  ==============================  ======================================================
job                         designs                         settings
==========================  ==============================  ======================================================
RTL against synthesis       reference from the RTL copy,    ``mode: reset``, both resets held for 8 clocks, both
                            synthesized netlist             clocks, ``control_rule: off``, ``scan_en`` held at 0,
                                                            inferred clock gates read as enables, synthesis hints
synthesis against layout    synthesized netlist, layout's   ``registers: paired`` (strict, register by register),
                            netlist                         both clocks, ``control_rule: off``, ``scan_en`` held
                                                            at 0, clock gates compared as cells
==========================  ==============================  ======================================================

The scan outputs are taken off the reference and off copies of both
netlists, since the RTL ties them low. The first job is the one that
proved the synthesized netlist before. The second needs every register to
keep its name through the layout, which the flow does (the scan swap keeps
the name, and repair clones no register). Only exit 0 of both jobs passes.

Cause
-----

The routed netlist really was different. After the clock tree,
``restitch_scan_chains`` in ``flow/scan.tcl`` moves the repeaters on the
way to each ``scan_out`` port from the old last flop of the chain to the
new one. It walked up from the port through every buffer and inverter,
and so it also took repeaters that repair at placement had shared between
the scan path and functional loads of the old last flop. Those loads were
then fed from another flop. In the placed netlist 28 of the 56 chains
had such a repeater, for example chain 55::

   scan_out[55] <- rebuffer17029 <- rebuffer34731 <- rebuffer34730 (2 loads)
                <- u_error_unit.write_pointer[1]$_DFFE_PP_/QN

``rebuffer34730`` also drives the pointer compare of the record store, so
after the tree stage ``ce_in`` of both ``fakeram7_128x64`` macros read
``gen_bank[0].u_bank.u_queue.gen_entry[33].gen_part[0].word_part[14]``
instead of ``write_pointer[1]``. That is the difference that the equivalence checker
reported in the fourth clock of reset. In all, 943 data pins read
another flop after the tree stage, among them 592 queue words of bank 0
that read ``u_decode.lane_event[3]`` through ``rebuffer1919``.

The stage was found by comparing, for every flop data pin, macro input,
clock gate enable and output port, the set of flops and ports in its
fan-in cone between the netlists of each stage. Synthesis against
placement and tree stage against the routed netlist agree on all 58,697;
placement against the tree stage differs at 943, each one a source
exchanged for another flop. The clock of every register, SRAM and clock
gate reaches the same port or gate with the same polarity at every stage,
so the tree and the SRAM clock hookup were not involved, and neither
were setup and hold repair or the ECO round.

Fix
---

The walk from ``scan_out`` now stops at the first net that feeds anything
but the next repeater or the port, so that only repeaters serving the
scan output alone move to the new last flop (``sink_count`` in
``flow/scan.tcl``). A shared repeater stays on its flop with its
functional loads. The tree stage was run again from the placed database
of run 7, then global route, detailed route and the ECO round. The fan-in
comparison of the new tree-stage and routed netlists against placement
shows no difference, and every chain still runs from ``scan_in[i]`` to
``scan_out[i]`` through all 54,440 scan flops, 997 at most.

The job
-------

With the function mended, the old job still gave no answer on the tree
stage: the equivalence checker has to pair the netlist's registers with the reference's
word-level registers by behaviour, and with the scan flops in place it
found no relation within its budget. Tying ``SE`` or ``SI`` of the scan
flops to 0 gave no answer within 400 s, nor did ``unset_registers: coupled``
within 600 s,
while the same placed netlist with ``DFFHQN`` flops in place of the
``SDFH`` ones proved in 50 s. So the proof is split at the synthesized
netlist. The second job is stricter than the first (register by
register, and the clock gates gate for gate), and the two together show
the layout's netlist equal to the RTL after the reset.

==========================================  ======================================  =============================  ========
netlist                                     job                                     verdict                        time
==========================================  ======================================  =============================  ========
placed, scan flops as placed                RTL, reset 8                            INCONCLUSIVE (exit 2)          22 min
placed, ``SDFH`` back to ``DFFHQN``         RTL, reset 8                            EQUIVALENT                     50 s
placed, every ``SI`` tied to 0              RTL, reset 8, 400 s budget              INCONCLUSIVE (exit 2)          6.5 min
placed, every flop's ``SE`` tied to 0       RTL, reset 8, 400 s budget              INCONCLUSIVE (exit 2)          6.5 min
tree stage, fixed                           RTL, reset 8                            INCONCLUSIVE (exit 2)          22.6 min
tree stage, fixed                           as above, ``unset_registers: coupled``  INCONCLUSIVE (exit 2)          9.7 min
tree stage, fixed                           synthesis, paired, gates as enables     EQUIVALENT                     9 s
tree stage, fixed                           synthesis, paired, gates as cells       EQUIVALENT                     5 s
tree stage of run 7                         synthesis, paired                       NOT-EQUIVALENT                 9 s
==========================================  ======================================  =============================  ========

Before and after
----------------

Both routed netlists were checked with the new target against the
synthesized netlist and RTL copy of run 7:

The command and the verdict lines are kept in tools/log_excerpts/equivalence.txt.

====================  =======================  ==========================================  ===========  ========
routed netlist        RTL against synthesis    synthesis against layout                    setup SS     hold FF
====================  =======================  ==========================================  ===========  ========
run 7                 EQUIVALENT (52 s)        NOT-EQUIVALENT (4 s), first at ``addr_in``  -21.1 ps     +2.7 ps
                                               and ``ce_in`` of the record store
fixed restitch        EQUIVALENT (52 s)        EQUIVALENT (4 s)                            -49.2 ps     +3.0 ps
====================  =======================  ==========================================  ===========  ========

The whole target takes about a minute at 8 threads.

What is open
------------

- Setup at SS after the ECO round came out at -49.2 ps with 168 failing
  ends (TNS -2,737.6 ps), against -21.1 ps and 13 ends in run 7. The worst
  ends are RTL paths already known to miss (``issue_high_n`` of bank 1,
  the store registers of fault collection) and no longer the scan
  outputs. The change moved no functional load, so we take this for the
  spread of setup repair, but it was not looked into further. Area fell
  from 56,051 to 55,882 um2, and the router left no violation.
- The flow was not run from synthesis with the fix: the new tree stage
  started from run 7's placed database, which the fix does not touch.
- The second job relies on register names. A flow step that clones or
  renames registers will make it fail, not pass.
- The job with the reference against the layout's netlist in one step is
  still without an answer on any netlist with scan flops. Glitches on
  clocks and resets remain unchecked (``control_rule: off``), as before.
- The section "Equivalence" of "Tools" still describes the single job.
