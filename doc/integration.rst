Trough-CPC integration notes
============================

Trough-CPC is a hard block placed once in each home-node slice, so the SoC
carries four identical instances. Each one watches its slice's four channels
and has its own link to the safety island. The ID register reads 0x43504301 in
all four, so the island tells the instances apart by the link that a packet
comes on. The ports, registers and packets are given in Trough-CPC interface.

Views
-----

The Makefile builds the hand-off views from the signed-off layout.

=========  ==================================================================
view       content
=========  ==================================================================
GDS        the block on M1 to M7, with no M8 or M9 shape
LEF        abstract with pins and obstructions on M1 to M7 only, and the
           supply pins as M7 straps
Liberty    timing model of the block at SS, TT and FF
netlist    signed-off Verilog netlist
SPEF       extracted parasitics
SDC        constraints of the ``func`` and ``shift`` modes
=========  ==================================================================

Paths through the SRAM macros rest on their typical timing view with a 10%
derate, so the Liberty figures for those paths are estimates.

Clocks and modes
----------------

============  ===============================  =====================
clock         func                             shift
============  ===============================  =====================
``clk``       869.5 ps (1.15 GHz)              10 ns from the tester
``link_clk``  2.5 ns, asynchronous to ``clk``  10 ns from the tester
============  ===============================  =====================

The setup uncertainty is 26 ps on ``clk`` and 75 ps on ``link_clk``, and the
hold uncertainty 8 ps on both. The block's ``clk`` insertion delay is at most
380 ps with a skew within 60 ps, to match the home node and the interconnect
that drive the taps. In functional mode ``scan_en`` must be held at 0. In
shift mode it is 1, the SRAMs are disabled, and the K = 56 chains
(``SCAN_CHAINS``, which CONFIG reports) shift from ``scan_in`` to
``scan_out``. Chain 0 is on ``link_clk`` and the
others on ``clk``.

Port budgets
------------

Budgets are measured from the mean clock arrival at the block's port
registers, and the minimum input and output delays are 0.

=========================================  ============  =============  ==========
ports                                      clock         direction      delay
=========================================  ============  =============  ==========
``tap_*`` (south edge, home node abuts)    ``clk``       input          350 ps
``fault_pulse`` (west edge)                ``clk``       output         390 ps
``link_rx_*``, ``link_tx_*`` (west edge)   ``link_clk``  input, output  1.25 ns
=========================================  ============  =============  ==========

``clk`` and ``rst_n`` are at the centre of the south edge. ``link_clk``,
``link_rst_n``, ``scan_en`` and the scan ports are on the west edge.

Resets
------

``rst_n`` and ``link_rst_n`` are asynchronous and active low. Each must be low
for at least 10 ns (4 ``link_clk`` periods), and both clocks must run while
either is low. After the main reset ends, tap flits are ignored while the
line tables are cleared, and the first flit is taken at the 260th ``clk``
edge after ``rst_n`` is sampled high. Every bank is then marked for T + 258
units of 64 cycles (about 37,000 cycles at the reset value of TIMEOUT), so
that no fault is raised from history lost in the reset.

A main reset alone leaves the link in step. A report that has started is sent
whole, and the island needs no resynchronization. A link reset alone restarts
the packet sequence number, and a configuration packet cut by it is
discarded. Either reset also loses configuration packets that were taken but
not yet applied, and register answers not yet sent, none of which is counted.
The island must therefore send again any configuration or read that was in
flight at a reset. The details are in Trough-CPC interface, section Resets.

Power and metal stack
---------------------

The block uses ASAP7 with M8 and M9 removed. The stack-reduction script
(flow/platform.py) works from the installed kit at build time and removes M8
and M9 from the technology LEF, the RC data and the routing grid, writing its
copies under build/. The chip must be built on the same seven-metal stack.

VDD and VSS are the block's M7 straps, which cover the whole outline and take
at most 30% of the M7 tracks. The chip grid connects to them on M7. Every
layer of the stack is used inside the block, so no chip wiring can cross it.
The static IR limit of 3% a rail is the block's own, measured from its M7
pins, and the chip grid's drop to those pins adds to it. A per-layer
track-usage report of the routed block comes with the views.
