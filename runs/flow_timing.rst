Flow timing against sign-off
============================

On run N's layout the flow's own final report read +0.6 ps of setup at SS,
and sign-off read +126.0 ps. A flow that repairs against a figure 125 ps
worse than sign-off's spends area, SLVT cells and power on paths that never
needed them, and an ECO can't trust its figures. We lined up the 20 worst
setup endpoints at SS and the 20 worst hold endpoints at FF of both reports
and timed each of them again under each setting in question.

Method
------

Each endpoint was timed on run N's final database in the flow's own session
(flow/setup.tcl: the same Liberty, the same committed SDC with its 5% and
10% derates, uncertainty and propagated clocks), once a setting, and with
two extractions: the flow's own (final.spef) and sign-off's
(parasitics/SS.spef and FF.spef of run N's report folder). A short Tcl
script read each endpoint's slack by ``get_property slack_max`` or
``slack_min``; it is not part of the flow. The columns are:

- sign-off: run N's own slack (timing/func/SS or FF, sta.tsv);
- flow N: the flow as run N ran it, with the place-and-route tool's default
  sign-off aim;
- -placed: the table-based aim, which has no share on late data, no
  coupling factor and no stack effect;
- on so RC: the same, on sign-off's extraction.

The list column marks the endpoints in sign-off's 20 worst (S) and the
flow's (F).

Causes
------

The setting was the cause. The default aim put a share of 1.04 on late
data, a coupling factor of 2 (neighbouring wires that switch slow late edges
and speed early ones) and a stack factor of 1. Sign-off times the layout by
the Liberty tables on one extraction a corner and models no crosstalk, so
none of these has a counterpart there. With them the flow read setup 79 to
301 ps worse than sign-off, and hold at FF 5 to 30 ps worse. Timing the same
endpoints with the share alone set to 1.0 still left the flow 50 to 272 ps
short, so most of the gap is the coupling factor.

Derates, the SRAM view and its 10% derate, clock propagation and latency,
and uncertainty are the same on both sides: on sign-off's extraction with
the table-based aim the flow's timer gives sign-off's slack within 0.4 ps at
30 of the 38 setup endpoints and within 0.1 ps at every hold endpoint. The
exceptions read worse than sign-off: six ``answer_value`` endpoints of the
error unit and one ``cap_after`` of fault collection by 7.4 to 10.0 ps, a
scan input of bank 1 by 3.9 ps and the clock gate ``clockgate$_2`` by 2.1
ps. They were not traced further.

What remains is the extraction. The flow's extractor reads 14.6% more
capacitance over all nets than sign-off's (375.4 against 327.6 pF over the
181,163 nets they share) from the same rules file, with about the same
resistance (1.7% less). That makes the flow's setup 6 to 22 ps worse than
sign-off's and its hold at FF 0.1 to 2.6 ps better on run N's layout. No
setting of the flow's extractor with a reason that we could write moves it
towards sign-off, so it stays, and the flow errs on the safe side for
setup. For hold it errs on the unsafe side by a few picoseconds, which the
hold margin below covers.

Sign-off is the optimistic side in one respect: it has no crosstalk
analysis, so coupled wires that switch together can be slower, and faster
for hold, than either reading. The clock uncertainty (26 ps setup, 8 ps
hold) is the only allowance for it.

Fix
---

- The place-and-route hook now sets the table-based aim (commit 61a4118).
- Hold repair after the tree and in the ECO round keeps 10 ps in hand
  (``repair_timing -hold -hold_margin 10``), since the flow now reads hold as
  sign-off does, or a few picoseconds better. The 10 ps are the block's hold
  margin at the RTL freeze, for a top that reads hold inside the block a few
  picoseconds worse than the block alone.

No limit, uncertainty or derate was changed.

Before: run N's layout
----------------------

.. code-block:: text

   setup at SS, ps
   endpoint                                         worst  sign-off    flow N   -placed  on so RC
   gen_bank[1].u_bank.u_table_b.u_ram/addr_in[4]    S-        126.0      41.0     113.3     125.9
   gen_bank[1].u_bank.u_table_a.u_ram/addr_in[7]    S-        128.7      45.0     116.9     128.7
   gen_bank[1].u_bank.u_table_b.u_ram/addr_in[2]    S-        130.0      43.3     115.3     129.9
   u_error_unit.counter[94]$_DFF_P_/D               S-        132.3      21.5     116.8     132.3
   gen_bank[9].u_bank.u_table_a.u_ram/we_in         S-        133.0      37.9     115.4     133.0
   u_error_unit.counter[222]$_DFF_P_/D              S-        136.0      57.1     125.6     135.9
   gen_bank[1].u_bank.u_table_a.u_ram/addr_in[4]    S-        138.9      55.2     127.1     138.9
   u_error_unit.counter[223]$_DFF_P_/D              S-        139.3      60.4     128.5     138.9
   gen_bank[8].u_bank.u_table_b.u_ram/addr_in[0]    S-        142.3      38.4     131.1     142.4
   gen_bank[9].u_bank.u_queue.drop_event[23]$_SDFF_ S-        142.4      27.0     125.3     142.4
   u_error_unit.counter[121]$_DFF_P_/D              SF        143.6      16.2     131.3     143.6
   u_error_unit.counter[156]$_DFF_P_/D              S-        143.8      42.6     132.1     143.5
   gen_bank[2].u_bank.u_queue.drop_event[0]$_SDFF_P S-        143.9      33.9     136.8     144.0
   gen_bank[1].u_bank.u_table_a.u_ram/addr_in[2]    S-        144.1      59.8     130.9     144.1
   gen_bank[1].u_bank.u_table_a.u_ram/addr_in[0]    S-        145.0      44.4     133.1     144.9
   u_error_unit.counter[159]$_DFF_P_/D              S-        145.2      45.7     134.6     145.2
   clockgate$_2/ENA                                 SF        146.2       8.3     136.6     144.1
   u_error_unit.counter[155]$_DFF_P_/D              S-        148.5      44.6     135.4     148.3
   gen_bank[1].u_bank.ram_a_high[7]$_DFF_P_/SI      S-        149.5      60.5     143.4     145.6
   u_error_unit.counter[93]$_DFF_P_/D               S-        150.3      27.1     134.1     150.3
   gen_bank[2].u_bank.u_table_b.u_ram/wd_in[38]     -F        150.4       1.6     138.7     150.3
   u_error_unit.counter[122]$_DFF_P_/D              -F        151.3      17.1     138.2     151.0
   u_fault_collect.cap_after[15]$_DFFE_PP_/D        -F        168.8       1.1     147.2     161.4
   gen_bank[8].u_bank.u_table_a.u_ram/addr_in[2]    -F        173.0      15.8     162.4     173.2
   gen_bank[8].u_bank.u_table_b.u_ram/addr_in[2]    -F        176.7      17.2     164.4     176.8
   gen_bank[10].u_bank.u_table_b.u_ram/ce_in        -F        184.4      15.3     163.6     184.6
   u_fault_collect.store_time_n[21]$_DFF_P_/D       -F        229.0       6.4     218.8     229.1
   u_error_unit.answer_value[0]$_DFFE_PP_/D         -F        240.2      15.3     219.8     231.1
   u_error_unit.answer_value[23]$_DFFE_PP_/D        -F        259.4      13.6     241.1     251.5
   u_error_unit.u_store_lo.u_ram/wd_in[58]          -F        262.1      15.6     255.4     262.2
   u_error_unit.u_store_hi.u_ram/wd_in[21]          -F        263.4      19.4     257.0     263.4
   u_error_unit.answer_value[21]$_DFFE_PP_/D        -F        276.5       0.6     257.3     268.3
   gen_bank[4].u_bank.u_table_a.u_ram/wd_in[20]     -F        284.9      16.9     273.8     284.9
   u_error_unit.answer_value[25]$_DFFE_PP_/D        -F        297.1      11.9     282.9     287.1
   u_error_unit.answer_value[29]$_DFFE_PP_/D        -F        299.3       9.9     279.4     291.4
   gen_bank[4].u_bank.u_table_a.u_ram/wd_in[2]      -F        300.0      18.5     288.3     299.9
   u_error_unit.answer_value[26]$_DFFE_PP_/D        -F        304.4      19.0     284.4     295.4
   u_error_unit.u_store_hi.u_ram/wd_in[30]          -F        306.5       5.2     306.5     306.4


   hold at FF, ps
   endpoint                                         worst  sign-off    flow N   -placed  on so RC
   gen_bank[1].u_bank.fault_tag_n[25]$_DFF_P_/SI    S-          9.0       3.9       9.1       9.0
   gen_bank[0].u_bank.cap_tag_n[18]$_DFF_P_/SI      S-          9.0       3.8       9.2       9.0
   gen_bank[1].u_bank.cap_state_n[0]$_DFF_P_/SI     S-          9.0       4.1       9.2       9.0
   gen_bank[1].u_bank.fault_txn_n[3]$_DFF_P_/SI     S-          9.1       3.9       9.2       9.0
   gen_bank[1].u_bank.cap_tag_n[20]$_DFF_P_/SI      SF          9.1       3.7       9.5       9.1
   gen_bank[0].u_bank.fault_tag_n[14]$_DFF_P_/SI    S-          9.1       3.8       9.5       9.1
   gen_bank[6].u_bank.fault_tag_n[6]$_DFF_P_/SI     S-          9.1       3.9       9.2       9.1
   gen_bank[0].u_bank.cap_tag_n[27]$_DFF_P_/SI      S-          9.1       3.9       9.3       9.1
   gen_bank[12].u_bank.fault_entry_n[6]$_DFF_P_/SI  S-          9.1       3.8       9.3       9.1
   gen_bank[2].u_bank.fault_tag_n[28]$_DFF_P_/SI    S-          9.2       4.2       9.4       9.2
   gen_bank[0].u_bank.fault_txn_n[4]$_DFF_P_/SI     SF          9.2       3.7       9.6       9.2
   gen_bank[1].u_bank.fault_tag_n[23]$_DFF_P_/SI    S-          9.3       3.9       9.5       9.3
   gen_bank[0].u_bank.cap_tag_n[9]$_DFF_P_/SI       S-          9.3       4.0       9.5       9.3
   gen_bank[1].u_bank.cap_tag_n[0]$_DFF_P_/SI       S-          9.4       4.1       9.7       9.4
   gen_bank[14].u_bank.fault_tag_n[13]$_DFF_P_/SI   S-          9.4       4.0       9.6       9.4
   gen_bank[11].u_bank.cap_tag_n[21]$_DFF_P_/SI     SF          9.5       3.7       9.8       9.5
   gen_bank[6].u_bank.fault_txn_n[6]$_DFF_P_/SI     S-          9.5       3.9       9.6       9.5
   gen_bank[10].u_bank.cap_tag_n[15]$_DFF_P_/SI     S-          9.5       4.2       9.7       9.5
   gen_bank[8].u_bank.fault_tag_n[19]$_DFF_P_/SI    SF          9.5       3.6       9.6       9.5
   gen_bank[6].u_bank.cap_state_n[2]$_DFF_P_/SI     S-          9.5       4.4       9.7       9.5
   gen_bank[0].u_bank.fault_tag_n[27]$_DFF_P_/SI    -F          9.8       3.7      10.1       9.8
   gen_bank[12].u_bank.fault_entry_n[5]$_DFF_P_/SI  -F         10.0       3.6      10.4      10.0
   gen_bank[7].u_bank.cap_tag_n[23]$_DFF_P_/SI      -F         10.1       3.7      10.4      10.1
   gen_bank[7].u_bank.cap_requester_n[0]$_DFF_P_/SI -F         10.3       3.7      10.7      10.3
   gen_bank[9].u_bank.cap_tag_n[9]$_DFF_P_/SI       -F         10.3       3.4      10.9      10.3
   gen_bank[10].u_bank.cap_tag_n[29]$_DFF_P_/SI     -F         10.4       3.5      11.1      10.4
   gen_bank[0].u_bank.cap_txn_n[5]$_DFF_P_/SI       -F         10.6       3.7      11.0      10.6
   gen_bank[12].u_bank.fault_tag_n[29]$_DFF_P_/SI   -F         10.6       3.7      11.0      10.6
   gen_bank[2].u_bank.fault_tag_n[6]$_DFF_P_/SI     -F         10.6       3.6      11.3      10.6
   gen_bank[5].u_bank.cap_tag_n[17]$_DFF_P_/SI      -F         10.7       3.7      11.3      10.7
   gen_bank[4].u_bank.fault_entry_n[2]$_DFF_P_/SI   -F         10.7       3.7      11.2      10.7
   gen_bank[2].u_bank.fault_tag_n[26]$_DFF_P_/SI    -F         10.9       3.6      11.3      10.9
   gen_bank[13].u_bank.cap_tag_n[4]$_DFF_P_/SI      -F         11.0       3.8      11.4      10.9
   gen_bank[1].u_bank.cap_channel_n[1]$_DFF_P_/SI   -F         11.1       3.6      11.8      11.1
   gen_bank[14].u_bank.cap_tag_n[22]$_DFF_P_/SI     -F         11.2       3.7      11.9      11.2
   cycle[24]$_DFF_P_/D                              -F         30.8       1.1      33.4      30.9


After: run P's layout
---------------------

Run P is the flow with both fixes on the current RTL (``make flow`` at 8
threads, build from commit 61a4118 with the flow's hold margin in the
working tree). Sign-off's figures come from run PS, ``signoff run --only
slack,electrical`` on run P's layout. The flow column is the flow's own
reading, as its final report takes it.

.. code-block:: text

   setup at SS, ps
   endpoint                                                       worst  sign-off      flow    gap
   clockgate$_2/ENA                                               SF         90.4      80.0   10.4
   gen_bank[8].u_bank.u_queue.gen_entry[37].gen_part[1].u_clock_g SF        105.9      95.4   10.4
   gen_bank[4].u_bank.write_b_high_n[16]$_DFF_P_/D                SF        107.5     101.1    6.4
   gen_bank[4].u_bank.u_queue.gen_entry[36].gen_part[0].u_clock_g SF        107.5     100.9    6.6
   gen_bank[8].u_bank.u_queue.gen_entry[7].gen_part[1].u_clock_ga SF        108.1      99.0    9.1
   gen_bank[4].u_bank.u_queue.gen_entry[6].gen_part[0].u_clock_ga SF        109.5     102.2    7.3
   gen_bank[15].u_bank.cap_state_n[0]$_DFF_P_/D                   SF        109.5     102.7    6.9
   gen_bank[2].u_bank.write_a_high_n[24]$_DFF_P_/D                SF        110.3      95.9   14.3
   gen_bank[15].u_bank.cap_entry_n[5]$_DFF_P_/D                   SF        110.7     103.6    7.1
   gen_bank[8].u_bank.u_queue.drop_event[50]$_SDFF_PP0_/D         SF        111.0      98.5   12.6
   gen_bank[15].u_bank.cap_requester_n[2]$_DFF_P_/D               S-        111.5     105.0    6.5
   gen_bank[8].u_bank.u_queue.gen_entry[12].gen_part[1].u_clock_g SF        112.5     103.0    9.5
   u_fault_collect.fault_pick[15]$_SDFF_PP0_/D                    SF        112.9     103.9    9.0
   gen_bank[9].u_bank.cap_tag_n[0]$_DFF_P_/D                      SF        113.0      94.4   18.6
   gen_bank[0].u_bank.write_b_low_n[20]$_DFF_P_/D                 SF        113.4      98.5   14.9
   u_fault_collect.fault_pick[12]$_DFF_P_/D                       S-        113.6     105.1    8.5
   gen_bank[10].u_bank.write_a_high_n[27]$_DFF_P_/D               SF        113.9      99.2   14.7
   gen_bank[8].u_bank.u_queue.gen_entry[31].gen_part[1].u_clock_g S-        114.1     105.2    8.9
   gen_bank[4].u_bank.u_queue.gen_entry[24].gen_part[1].u_clock_g S-        114.5     108.0    6.5
   mark_wrap$_DFF_P_/D                                            S-        114.7     104.6   10.1
   gen_bank[4].u_bank.u_queue.gen_entry[4].gen_part[1].u_clock_ga -F        114.8     100.9   13.9
   gen_bank[11].u_bank.data_fresh$_DFF_P_/D                       -F        117.9     101.6   16.3
   gen_bank[10].u_bank.u_held_table.slot_valid[1]$_SDFF_PP0_/D    -F        128.2     102.7   25.4
   gen_bank[10].u_bank.u_held_table.slot_valid[0]$_SDFF_PP0_/D    -F        129.7     104.0   25.7
   gen_bank[10].u_bank.u_held_table.slot_valid[2]$_SDFF_PP0_/D    -F        130.3     104.5   25.9
   gap 6.4 to 25.9

   hold at FF, ps
   endpoint                                                       worst  sign-off      flow    gap
   gen_bank[3].u_bank.u_table_a.u_ram/addr_in[3]                  SF          8.3      11.9   -3.6
   gen_bank[6].u_bank.u_table_a.u_ram/addr_in[3]                  S-          8.7      12.4   -3.7
   gen_bank[2].u_bank.u_table_a.u_ram/addr_in[6]                  S-          9.5      13.2   -3.7
   gen_bank[2].u_bank.u_table_a.u_ram/addr_in[1]                  S-          9.8      14.1   -4.2
   gen_bank[6].u_bank.u_table_a.u_ram/addr_in[6]                  S-         10.0      14.0   -4.0
   gen_bank[6].u_bank.u_table_a.u_ram/addr_in[4]                  S-         10.9      14.6   -3.7
   gen_bank[6].u_bank.u_table_a.u_ram/addr_in[7]                  S-         11.1      15.5   -4.4
   gen_bank[10].u_bank.u_table_b.u_ram/addr_in[3]                 SF         11.1      12.2   -1.0
   gen_bank[12].u_bank.u_table_a.u_ram/addr_in[7]                 S-         11.4      13.9   -2.5
   gen_bank[14].u_bank.fault_tag_n[11]$_DFF_P_/SI                 SF         11.5      12.3   -0.8
   u_tap_capture.req_flit[57]$_DFF_P_/D                           S-         11.5      14.6   -3.1
   u_tap_capture.req_flit[40]$_DFF_P_/D                           S-         11.5      14.4   -2.9
   u_tap_capture.req_flit[51]$_DFF_P_/D                           S-         11.5      14.4   -2.9
   u_tap_capture.req_flit[52]$_DFF_P_/D                           S-         11.5      14.5   -3.0
   u_tap_capture.req_flit[26]$_DFF_P_/D                           S-         11.6      14.6   -3.0
   gen_bank[9].u_bank.cap_tag_n[6]$_DFF_P_/SI                     SF         11.6      12.2   -0.6
   u_tap_capture.req_flit[29]$_DFF_P_/D                           S-         11.6      14.6   -3.0
   gen_bank[14].u_bank.cap_state_n[0]$_DFF_P_/SI                  SF         11.6      12.3   -0.6
   u_tap_capture.req_flit[54]$_DFF_P_/D                           S-         11.7      14.7   -3.0
   gen_bank[11].u_bank.cap_tag_n[4]$_DFF_P_/SI                    SF         11.7      12.3   -0.6
   gen_bank[0].u_bank.cap_state_n[0]$_DFF_P_/SI                   -F         11.7      12.3   -0.6
   gen_bank[6].u_bank.cap_tag_n[5]$_DFF_P_/SI                     -F         11.7      12.3   -0.5
   gen_bank[8].u_bank.cap_tag_n[8]$_DFF_P_/SI                     -F         11.8      12.2   -0.5
   gen_bank[13].u_bank.cap_entry_n[4]$_DFF_P_/SI                  -F         11.8      12.2   -0.4
   gen_bank[0].u_bank.cap_entry_n[2]$_DFF_P_/SI                   -F         11.8      12.2   -0.4
   gen_bank[4].u_bank.fault_txn_n[0]$_DFF_P_/SI                   -F         11.8      12.2   -0.4
   gen_bank[2].u_bank.cap_tag_n[20]$_DFF_P_/SI                    -F         11.9      12.3   -0.4
   gen_bank[1].u_bank.cap_txn_n[7]$_DFF_P_/SI                     -F         11.9      12.3   -0.4
   gen_bank[8].u_bank.u_queue.read_pointer[12]$_SDFFE_PP0P_/SI    -F         11.9      12.2   -0.3
   u_fault_collect.fault_taken[11]$_DFF_P_/SI                     -F         12.0      12.2   -0.3
   gen_bank[2].u_bank.fault_entry_n[7]$_DFF_P_/SI                 -F         12.0      12.2   -0.3
   gen_bank[15].u_bank.u_table_b.u_ram/addr_in[5]                 -F         12.0      12.3   -0.3
   gen_bank[0].u_bank.fault_tag_n[1]$_DFF_P_/SI                   -F         12.0      12.3   -0.2
   gen_bank[13].u_bank.cap_cluster_n[0]$_DFF_P_/SI                -F         12.0      12.3   -0.2
   gap -4.4 to -0.2

On sign-off's extraction the flow's timer again gives sign-off's slack
within 0.3 ps at these endpoints, except three ``slot_valid`` endpoints of
bank 10's held-request table (4.7 ps). The flow's setup figure now sits 6
to 19 ps under sign-off's at sign-off's 20 worst endpoints and up to 26 ps
under it at the flow's own worst, all from the extraction; its hold figure
sits 0.2 to 4.4 ps over sign-off's.

==========================  ==========  ==========
figure                      run N       run P / PS
==========================  ==========  ==========
flow setup, SS              +0.6 ps     +80.0 ps
sign-off setup, SS          +126.0 ps   +90.4 ps
flow hold, FF               +1.1 ps     +11.9 ps
sign-off hold, FF           +9.0 ps     +8.3 ps
sign-off hold, SS           +24.2 ps    +26.3 ps
cell area, final            58,547 um2  57,186 um2
placed cells                178,556     158,460
clk insertion, SS (flow)    354.2 ps    324.1 ps
clk skew, SS (flow)         54.1 ps     54.8 ps
clk skew, FF (flow)         30.8 ps     39.9 ps
==========================  ==========  ==========

Sign-off's setup margin fell by 35.6 ps, since the repair no longer works
against 125 ps of pessimism, and it stays 90 ps over the 26 ps uncertainty.
Hold at FF moved by 0.7 ps. The clock tree moved by more than 5 ps: the tree
builder works under the same aim, and after the tree it gave 342.5 ps of
insertion and 61.0 ps of skew at SS against run N's 367.0 and 49.5. After
routing and the ECO round that is 324.1 ps and 54.8 ps, so the insertion
margin to 380 ps grew by 30 ps and the skew margin to 60 ps shrank by 0.7 ps.
Skew at FF rose by 9.1 ps, to 39.9 ps against the 60 ps limit. We did not
trace which branches changed.
