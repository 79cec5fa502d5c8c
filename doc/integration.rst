Trough-CPC integration notes
============================

Trough-CPC is a hard block placed once in each home-node slice, so the SoC
carries four identical instances. Each one watches its slice's four channels
and has its own link to the safety island. The ID register reads 0x43504301 in
all four, so the island tells the instances apart by the link that a packet
comes on. The ports, registers and packets are given in Trough-CPC interface.

For each instance the island does three things. It collects
``fault_pulse`` and must act on it, typically by taking the home node or the
SoC to a safe state. It works the instance's link: it writes the
configuration, reads registers and takes the fault records that the block
reports. After a reset of either domain it sends again any configuration or
read that was in flight (see Resets).

These notes describe release 1.0, commit bece44b, and the section Release
1.1 below gives what changes with 1.1 for a top that holds 1.0. Unless a figure names
another source, it comes from run REL, the release run of that commit, and
its views, which ``make signoff`` made and checked in the same clone (the
run record "Whole sign-off run REL, release 1.0"); those views are the
released ones. Run REL's layout and views are byte for byte those of run C,
the whole sign-off run of commit 7b38c20 (view run VC; the run record
"Whole sign-off run C"), but for the GDS header's dates and the track
report's first line, and its sign-off figures equal run C's, so a figure
given for run C holds for the release too. View run VN made the first views
with the same rules, from run N's layout of commit 6e7a277 ("Hand-off views
of run N"), and the outline and pins are the same in all three.

Release 1.1
-----------

Release 1.1 is an ECO on 1.0's layout, and a top that holds 1.0 takes it in
place. The outline, the pins, their order, the grid and the macros are
1.0's, and so are the clock tree and every 1.0 cell's place. What changes is
this.

- CTRL bit 4, the capacity pulse enable, resets to 0. With it clear, the
  block behaves at every port as 1.0 does, apart from ID, which reads
  0x43504302. The island should read ID before it sets bit 4: 1.0 discards
  a CTRL write with bit 4 set as malformed and counts it in ``RX_ERRORS``.
  Bits 31 to 5 stay reserved on both.
- With bit 4 set, ``fault_pulse`` is also high for one cycle for each new
  capacity record (a capacity conflict, a dropped event or a held-request
  overflow), so that the island learns of a loss of coverage within the
  same bound as a fault. It reads the records to tell the two apart. Events
  that merge into a waiting capacity record raise no further pulse. The
  exact cycles are in Trough-CPC interface, sections Records and Registers.
- Scan chain 54 holds one more flop, the new CTRL bit 4 register, and has
  1,086 flops. Its polarity from ``scan_in[54]`` to ``scan_out[54]`` flips,
  so test patterns for that chain must be made again from the 1.1 netlist.
  The other 55 chains are 1.0's.
- The LEF abstract's 544 pins equal 1.0's pin for pin, in layer, shape,
  direction and order, and so do its outline and class (view run V11,
  ``eco/compare_abstract.py``). Its obstructions differ on M2 to M7 where
  the ECO's 81 nets were routed again.
- In the Liberty models, the setup slack of the link inputs fell by 40.2 ps
  at SS (773.7 to 733.5 ps), 18.5 ps at TT and 6.8 ps at FF, because data
  bit 4 now passes one more gate on its way to the read's reserved-bit
  check. Every other figure of the models moved by at most 0.9 ps. Each 1.1
  model is within 0.9 ps of the block's own timing at SS, TT and FF (view
  run V11 against view run VREL).
- ``clk`` insertion and skew are 1.0's at each corner to 0.1 ps.

The 1.1 views are built by ``make eco_views`` into ``build/eco/views``, with
their manifest, from the ECO layout in ``build/eco``.

Views
-----

``make views`` builds the hand-off views from the signed-off layout, checks
them, and writes ``manifest.json`` with each file's size and sha256, the
commit, whether the tree was dirty and the name of the run.

=====================  ====================================  =====================================================
view                   file                                  content
=====================  ====================================  =====================================================
GDS                    ``trough_cpc.gds``                    the block on M1 to M7, with no M8 or M9 shape; the
                                                             SRAMs are empty cells (see SRAMs)
LEF                    ``trough_cpc.lef``                    abstract with pins and obstructions on M1 to M7 only,
                                                             and the supply pins as M7 straps
Liberty                ``trough_cpc_SS.lib``, ``_TT``,       timing model of the block, one corner a file
                       ``_FF``
netlist                ``trough_cpc.v``                      signed-off Verilog netlist, without fill and taps
SPEF                   ``trough_cpc_SS.spef``, ``_TT``,      extracted parasitics; the kit has one extraction,
                       ``_FF``                               so the three files are the same
SDC                    ``trough_cpc_func.sdc``,              constraints of each mode with the clock tree built
                       ``trough_cpc_shift.sdc``
track use              ``track_usage.rpt``                   share of each layer's tracks taken by the grid and
                                                             by signal wires
=====================  ====================================  =====================================================

Outline and pins
----------------

In view runs VN and VC the abstract is 373.302 by 234.360 um (87,487 um\ :sup:`2`),
with its origin at the lower left corner. Every signal pin lies on the south or the west edge:
the taps come from the abutting home node on the south edge, and everything
that goes to the safety island or the tester leaves on the west edge. Pins
are 24 nm wide and about 1 um apart. The north and east edges have no signal
pins.

=====  =====  =====  =======================================================  ==================
edge   layer  pins   groups, in order along the edge                          span (um)
=====  =====  =====  =======================================================  ==================
south  M5     358    ``tap_req_flit``, ``tap_req_valid``, ``tap_snp_flit``    x 5.1 to 367.2
                     (with ``clk`` and ``rst_n`` among its bits, at x 185.7
                     and 186.6), ``tap_snp_valid``, ``tap_rsp_flit``,
                     ``tap_rsp_valid``, ``tap_dat_hdr``, ``tap_dat_valid``
west   M4     184    ``scan_in`` and ``scan_out`` interleaved, ``scan_en``,   y 3.1 to 185.6
                     ``fault_pulse``, ``link_clk``, ``link_rst_n``,
                     ``link_rx_valid``, ``link_rx_data``, ``link_rx_ready``,
                     ``link_tx_ready``, ``link_tx_valid``, ``link_tx_data``
=====  =====  =====  =======================================================  ==================

The LEF check of the views compares every pin's layer, edge and position with
the routed DEF to within 1 nm.

Clocks and modes
----------------

============  ===============================  =====================
clock         func                             shift
============  ===============================  =====================
``clk``       869.5 ps (1.15 GHz)              10 ns from the tester
``link_clk``  2.5 ns, asynchronous to ``clk``  10 ns from the tester
============  ===============================  =====================

The setup uncertainty is 26 ps on ``clk`` and 75 ps on ``link_clk``, and the
hold uncertainty 8 ps on both. In functional mode ``scan_en`` must be held at
0. In shift mode it is 1, the SRAMs are disabled, and the K = 56 chains
(``SCAN_CHAINS``, which CONFIG reports) shift from ``scan_in`` to
``scan_out``. Chain 0 is on ``link_clk`` and the others on ``clk``.

The block holds its ``clk`` insertion delay to at most 380 ps and its skew to
within 60 ps, to match the home node and the interconnect that drive the
taps. Run C's figures, from the project's own clock check over 58,675
registers and 34 SRAMs, are:

======  ===============  ==========
corner  clk insertion    clk skew
======  ===============  ==========
SS      324.1 ps         54.8 ps
TT      249.8 ps         42.1 ps
FF      213.3 ps         39.9 ps
======  ===============  ==========

Resets
------

``rst_n`` and ``link_rst_n`` are asynchronous and active low, and both clocks
must run while either is low.

==============  ==================  ==========================================
reset           synchronized into   minimum length
==============  ==================  ==========================================
``rst_n``       both clocks         10 ns (4 ``link_clk`` periods)
``link_rst_n``  both clocks         10 ns (4 ``link_clk`` periods)
==============  ==================  ==========================================

After the main reset ends, tap flits are ignored while the line tables are
cleared, and the first flit is taken at the 260th ``clk`` edge after ``rst_n``
is sampled high. Every bank is then marked for T + 258 units of 64 cycles
(about 37,000 cycles at the reset value of TIMEOUT), so that no fault is
raised from history lost in the reset.

A main reset alone leaves the link in step. A report that has started is sent
whole, and the island needs no resynchronization. Both link outputs change
only at ``link_clk`` edges, a falling reset included, so the island may
sample them anywhere within their output budget. A link reset alone restarts
the packet sequence number, and a configuration packet cut by it is
discarded. Either reset also loses configuration packets that were taken but
not yet applied, and register answers not yet sent, none of which is counted.
The island must therefore send again any configuration or read that was in
flight at a reset. The details are in Trough-CPC interface, section Resets.

Port budgets
------------

Budgets are measured from the mean clock arrival at the block's registers,
so a top adds the block's insertion delay to them. The minimum input and
output delays are 0. Every input, the clocks included, is driven as by a
``BUFx4_ASAP7_75t_L``, and every output sees 5 fF.

================================================  ============  =========  ============================
ports                                             clock         direction  delay
================================================  ============  =========  ============================
``tap_*``                                         ``clk``       input      350 ps
``fault_pulse``                                   ``clk``       output     390 ps
``link_rx_valid``, ``link_rx_data``,              ``link_clk``  input      1.25 ns
``link_tx_ready``
``link_rx_ready``, ``link_tx_valid``,             ``link_clk``  output     1.25 ns
``link_tx_data``
``scan_in[0]``, ``scan_out[0]``                   ``link_clk``  both       40% of the period
``scan_in[1..55]``, ``scan_out[1..55]``           ``clk``       both       40% of the period
``rst_n``, ``link_rst_n``                         none          input      at most 869.5 ps to their
                                                                           synchronizers, no hold check
================================================  ============  =========  ============================

In the SDC views each budget names a reference register, the one nearest the
mean arrival at SS in view run VC (``clk``: a queue word register of bank 1;
``link_clk``: ``u_link.u_tx.payload[34]``). Sign-off chooses its own at each
corner, again one near the mean, so the two readings differ by the spread of
these registers' arrivals.

Timing models
-------------

Each Liberty file holds one corner and was written in a session of its own,
without the input drivers, since a top brings its own. The models' setup and
hold checks hold the block's 5% derates, but their clock-to-output arcs do not,
so a top must time them with the derates of the SDC views in force. View run
VC and the views step of run REL checked the SS and FF models against the
block in a wrapper under the func budgets, and view run VREL the TT model as
well. Every figure was
within 0.8 ps at SS and FF and 0.9 ps at TT, against a tolerance of 5 ps.

=============  ===============================  ==============  ==============  ==============
ports          figure (model, ps)               SS              TT              FF
=============  ===============================  ==============  ==============  ==============
taps           setup / hold slack               238.0 / 43.3    312.7 / 25.6    353.1 / 13.2
link inputs    setup / hold slack               773.7 / 48.9    894.8 / 33.4    960.8 / 22.0
fault_pulse    clock to output, late / early    394.0 / 337.6   299.0 / 258.8   247.9 / 214.9
link outputs   clock to output, late / early    529.6 / 185.6   378.4 / 135.6   293.5 / 106.4
=============  ===============================  ==============  ==============  ==============

The models hold the func mode only. A top times shift mode with the
netlist, the SPEF and the shift SDC.

A top reads the block's output slack lower than the block's own report, by
the reconvergence credit that the block takes between the launching and the
reference register (7.6 ps on ``fault_pulse`` and 10.8 ps on the link outputs
at SS in view run VN). The figures and the method are in the run record "Liberty models
against the block".

Power and metal stack
---------------------

The block uses ASAP7 with M8 and M9 removed. The stack-reduction script
(flow/platform.py) works from the installed kit at build time and removes M8
and M9 from the technology LEF, the RC data and the routing grid, writing its
copies under build/. The chip must be built on the same seven-metal stack.

VDD and VSS are the block's supply pins. In the abstract of view runs VN and VC they are M7
straps 0.544 um wide that run the whole height of the outline. VSS has 35 straps from x = 3.208 um and VDD 34
from x = 8.608 um, each at a pitch of 10.8 um, so the two alternate 5.4 um
apart over the whole width, and the last VSS strap ends 2.35 um from the east
edge. The chip grid connects to them on M7. In runs N and C the grid takes 13.2% of the
M7 tracks (budget 30%) and 15.4% of M6 (budget 20%). Every layer of the stack is
used inside the block, so no chip wiring can cross it. ``track_usage.rpt``
comes with the views.

==================================  ==================  =========================
figure                              value               source
==================================  ==================  =========================
power, sustained workload, TT       278.9 mW            runs C and REL
of it, the 34 SRAMs                 229.2 mW            runs C and REL
static IR drop, VDD                 1.45% (10.1 mV)     runs C and REL
static IR drop, VSS                 1.12% (7.85 mV)     runs C and REL
IR limit, each rail                 3% (18.9 mV)        the block's own budget
==================================  ==================  =========================

The power and the drop rest on an assumed SRAM power: sign-off adds 3.5 mW a
macro at full activity to the macros' Liberty power, for both SRAM types (the
sign-off configuration, section power). The worst drop of both
rails is at the record store's upper SRAM. The drop is the block's own,
measured from its M7 pins, and the chip grid's drop to those pins adds to it.

SRAMs
-----

The block holds 34 SRAM macros: 32 ``fakeram_256x64`` (the banks' line
tables, two a bank) and 2 ``fakeram7_128x64`` (the record store), as the DEF
of run C counts them. The kit ships no layout for either, so both are empty
cells in the GDS, placed with their names and outlines. The integrator must
fill these two cells with the real memories' layouts before the chip's DRC
and LVS.

The SRAMs also have a typical timing view only. Every corner times them from
it, with a 10% derate each way, so these figures rest on it: the block's
internal setup and hold slack where a path starts or ends at an SRAM (run C's
worst hold path, +8.3 ps at FF, ends at an SRAM address pin), and the SRAM
power above. None of the port groups in the
timing models passes through an SRAM.

What was run
------------

Run REL, the release run, passed the whole sign-off with the release bars,
as run C had before it. Its DRC deck ran on 183 of the die's 912 windows,
not on the whole die. ``make views`` in run REL made and checked every
view, and view run VREL checked the TT model against the block. The shift
mode's port timing is in no model and was not compared, and no check
compares the GDS with the LEF. The SRAM figures above rest on typical views
and an assumed power.
