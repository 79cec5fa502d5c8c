Hand-off views of run N
=======================

Run VN is ``make -f tools/tools.mk views`` on run N's final database at 4
threads, with ``RUN_NAME=VN``. It read copies of run N's ``final.odb``,
``final.def``, ``final.spef`` and ``final.v`` in a folder of its own and wrote
the views, their checks and the manifest there. The checkout was commit
``9e9a665``, whose place and route settings aim timing at a table-based
sign-off (commit ``61a4118``), with a dirty tree: the view scripts of this
round were not yet committed, and other work had changed the clock tree and
ECO stage scripts, which the views do not run. The views took 2 min 29 s
(149 s wall, 2.2 GB at most), one tool session at a time. Every check passed.

.. code-block:: text

   gds: wrote .../trough_cpc.gds, 206 cells, 2 empty macro cells
   abstract: OBS dropped on LVTN (26048 shapes), LVTP (26033 shapes), SLVTN (22881 shapes), SLVTP (22887 shapes)
   PASS gds: no shape above M7 (M1 6230, M2 843036, M3 842086, M4 412293, M5 273847, M6 101192, M7 42867)
   PASS lef: pins and obstructions on M1 M2 M3 M4 M5 M6 M7 only
   PASS sdc func: trough_cpc_func.sdc: clocks clk link_clk (propagated clk link_clk), 2148 port delays
        on 537 ports as the func constraints set them; read back clean
   PASS sdc shift: trough_cpc_shift.sdc: (the same counts)
   PASS abstract: matches the routed DEF; outline 373.302 x 234.360 um; layers M1 M2 M3 M4 M5 M6 M7;
        VDD 34 straps at most 10.80 um apart; VSS 35 straps at most 10.80 um apart;
        signal pins S M5 358, W M4 184
   PASS liberty: every figure within 5 ps of the block
   manifest: 12 views of run VN at 9e9a665fa559 (dirty)

The views of a finished run must be made with ``-o FLOW_OUT/final.odb`` on
make's command line and with ``BUILD_DIR`` on a folder of one's own. Without
``-o``, make finds the run's stages out of date against the working tree and
starts the whole flow in that run's folder. Even ``make -n`` rebuilds the
included ``platform.mk``, so a ``BUILD_DIR`` that points into a finished run
has its platform files written again. This happened once in this round: run
N's platform folder was rewritten with the same content (its technology LEF
still has the sha256 that run N's sign-off recorded), and only the dates
changed.

LEF abstract
------------

The abstract that the tool writes carries, in its OBS, the threshold-voltage
marker layers of every cell (LVTN, LVTP, SLVTN, SLVTP). No router reads them,
but they broke the rule of pins and obstructions on M1 to M7 only, which the
old check missed because it looked only for layers above M7. The views rule
now trims every OBS layer that the technology LEF does not give as a routing
or cut layer, and the check allows M1 to M7 alone.

The new check compares the abstract with the routed DEF: the outline against
the die, the set of layers against those of the DEF's wires and pins, each
pin's layer, edge and centre (within 1 nm, the database grid), and the supply
pins shape for shape. VDD and VSS must be M7 straps over the full height that
reach within one strap pitch of the west and east edges.

==========================  ===========================  ===========================
                            run N's views                run VN
==========================  ===========================  ===========================
size                        5,432,574 bytes              1,330,619 bytes
OBS shapes                  127,112                      29,263
OBS layers                  M1 to M7, LVTN, LVTP,        M1 to M7
                            SLVTN, SLVTP
layer check                 passed (upper layers only)   passed (M1 to M7 only)
check against the DEF       fails on the marker layers   passes
==========================  ===========================  ===========================

Seen to fail: a copy of VN's LEF with ``fault_pulse`` moved 1 um north, and
one with ``link_clk`` on M8.

.. code-block:: text

   FAIL abstract: pins: fault_pulse at (0.042, 116.788) in the abstract, (0.042, 115.788) in the DEF
   FAIL abstract: layers: shapes on M8, outside M1 to M7
   FAIL abstract: pins: link_clk on M8 in the abstract, M4 in the DEF
   FAIL lef: shapes on M8, outside M1 to M7

SDC of both modes
-----------------

Each mode's SDC is written in a session of its own, with the tree built
(propagated clocks) and the extracted parasitics read before the
constraints, since the port budgets take their reference register from the
clock arrivals. While the mode's constraints are read, every
``create_clock``, ``set_propagated_clock`` and port delay that they issue is
recorded with its objects by name. The check then requires that the view
names the same clocks, periods, sources and propagated clocks, and the same
delay on every port, edge and side with the same clock and reference pin.
A second session reads the view back. It must print no warning or error, and
the constraints that it writes again must be the view's own, line for line.

The views' reference registers are those nearest the mean arrival at SS by
this tool's figures. Sign-off's timer chose other registers, also near the
mean, and a different one at each corner. The old single SDC view of run N
was written before the parasitics were read and took a synchronizer's first
stage for ``link_clk``.

==============  ===============================================================  ==========================================
clock           VN, both modes                                                   sign-off of run N, SS
==============  ===============================================================  ==========================================
``clk``         ``gen_bank[13].u_bank.u_queue.gen_entry[37].gen_part[0]``        ``gen_bank[7].u_bank.u_queue.gen_entry[24]
                ``.word_part[22]$_SDFF_PP0_/CLK``                                .gen_part[1].word_part[30]$_SDFF_PP0_/CLK``
``link_clk``    ``u_link.u_tx.payload[81]$_DFFE_PP_/CLK``                        ``u_link.u_tx.payload[65]$_DFFE_PP_/CLK``
==============  ===============================================================  ==========================================

Seen to fail: a copy of the func view with one ``tap_dat_hdr[0]`` delay at
362 ps in place of 350 and a load on a port that does not exist, read back in
its own session.

.. code-block:: text

   FAIL sdc func: trough_cpc_func.sdc against the func constraints: 2 port delays differ, such as input
        tap_dat_hdr[0] max fall: (362.0, 'gen_bank[13]...$_SDFF_PP0_/CLK') against (350.0, ...)
   FAIL sdc func: trough_cpc_func.sdc read back: written again it differs from line 1651 of its body
   FAIL sdc func: trough_cpc_func.sdc read back with 1 warnings or errors, the first:
        [WARNING STA-0366] port 'no_such_port' not found.

Track use
---------

``make views`` writes the per-layer track report beside the views. Run VN's,
on run N's routed DEF:

.. code-block:: text

   layer dir         pitch um  tracks  signal %  grid %  budget %
   M1    vertical       0.036   10370       0.0    18.0
   M2    horizontal     0.045    6075       9.7     9.6
   M3    vertical       0.036   10370      22.1     0.7
   M4    horizontal     0.048    4883      22.9     0.0
   M5    vertical       0.048    7777      18.2     8.4
   M6    horizontal     0.064    3662      28.6    15.4        20
   M7    vertical       0.064    5833      18.9    13.2        30
   PASS: grid within its M6 and M7 budgets

Run C's views (view run VC), on the layout of commit 7b38c20, which the
closure changes made lighter on signal wires:

.. code-block:: text

   layer dir         pitch um  tracks  signal %  grid %  budget %
   M1    vertical       0.036   10370       0.0    18.0
   M2    horizontal     0.045    6075       7.9     9.6
   M3    vertical       0.036   10370      20.6     0.7
   M4    horizontal     0.048    4883      23.0     0.0
   M5    vertical       0.048    7777      19.8     8.4
   M6    horizontal     0.064    3662      24.8    15.4        20
   M7    vertical       0.064    5833      14.0    13.2        30
   PASS: grid within its M6 and M7 budgets

Manifest
--------

``manifest.json`` names the design, the run (``RUN_NAME``, by default the
short commit), the full commit, whether the tree was dirty (tracked or
untracked changes, ignored files aside) and which files made it so, and one
entry for each of the twelve views with its view name, file name, size in
bytes and sha256. It fails if a view is missing or empty, if a file matches
no view or two files one view, or if git can't be read.

.. code-block:: text

   "run": "VN", "commit": "9e9a665fa559229ecd64eaabeb4b67d276ebd1c3", "dirty": true,
   {"view": "lef", "file": "trough_cpc.lef", "bytes": 1330619, "sha256": "3baf92a3c6b8eb12..."}
   {"view": "sdc_shift", "file": "trough_cpc_shift.sdc", "bytes": 289481, "sha256": "acd482f66f88b40f..."}

Run C's manifest names run ``7b38c20`` (the default, the short commit), the
commit 7b38c2037e07, a clean tree and all twelve views.

The netlist of run VN has the same sha256 as run N's. The GDS differs from run N's
only in the dates of its library and cell headers (1,230 bytes), so the
manifest's GDS sum changes with every stream of an unchanged layout.

Not checked
-----------

The TT Liberty model is written but not compared with the block. The
SPEF views are three copies of one extraction. No check reads the GDS
against the LEF. The failure cases above were run by hand on edited copies,
and the tests of the views' scripts repeat them on small files in CI.
