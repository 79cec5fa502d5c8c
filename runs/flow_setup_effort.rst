Setup at SS: skew bound and repair effort
=========================================

The CI flow at commit 20c931b (run C) missed the 869.5 ps clock at SS by
35.2 ps, with 64 failing ends. The timer's breakdown of each failing
register (``report_failing_paths``) showed two causes on every path: 480 to
650 ps of logic, and 16 to 49 ps of clock skew against the path, where the
launching flop sits one leaf buffer deeper behind its clock gate than the
capturing one.

.. code-block:: text

   register                           slack   skew   launch  logic  buffer  wire
   u_fault_collect.store_time_n       -35.2  -44.9   116.6   480.5   95.9  117.6
   gen_bank[12].u_bank.fault_txn_n    -27.8  -23.1    75.4   572.9  105.3   73.2
   u_fault_collect.cap_seen_n         -24.6  -40.5    75.3    24.9  600.6  102.1
   gen_bank[6].u_bank.write_b_low_n   -20.7  -31.9    57.0   646.1   30.9   78.8

Run D1 bounded the tree's skew at 20 ps in place of 40. The tree then
reported 22.7 ps, but the gates' subtrees grew, insertion rose by 20 ps and
repair left more skew than before (43.0 ps at SS). Slack fell to -69.0 ps,
so the bound went back to 40 ps.

Run D2 kept the tree and ran setup repair at high effort, which also places
again around the logic that repair rebuilds. Slack rose to -15.8 ps (TNS
-53.1 ps, 18 ends), and hold, the clock tree, overflow and the router's
violations stayed as they were. The flow took 13 minutes at 4 threads in
place of 5.

====  ===========  =========  =======  ==========  ================
run   WNS SS (ps)  TNS (ps)   ends     hold FF     clk SS ins/skew
====  ===========  =========  =======  ==========  ================
C     -35.2        -1,303.9   64       +3.0        335.8 / 45.7
D1    -69.0        -2,780.3   94       +2.9        349.8 / 43.0
D2    -15.8        -53.1      18       +3.3        334.3 / 42.1
====  ===========  =========  =======  ==========  ================

The ends left in D2 are the RTL's: the record store's write data from fault
collection, 264 um away at the west edge (-15.8 ps), the clear
controller's address to every table SRAM (-10.9 ps, 547 ps of buffers
across the die), fault collection's store fields, and a scan input into a
bank queue, which sign-off does not time in the func mode, where
``scan_en`` is held low.
