Trial synthesis and the size
============================

The first synthesis of the whole design was made at full size, with every
unit and macro, on the RTL of commit ad49ca5 (16 banks, queue depth 32) and
the synthesis script of commit 1585b57, at SS and 869.5 ps. An earlier draft
of the RTL, before the error unit and link were complete, had given 150,918
cells; it was not committed and is not used below.

Cells by unit
-------------

Cells of one instance of each module, from the synthesis report's cell usage
(the banks' figures are per bank):

==========================  ========  =========================================
unit                        cells     note
==========================  ========  =========================================
``cpc_bank`` (pipeline)     3,734     about 700 flops, check logic
``cpc_bank_queue``          3,196     32 x 64 flops behind clock gates
``cpc_held_table``          165
``cpc_sweeper``             49
SRAM wrappers (two)         130       scan-enable gating of the macro pins
one bank, all of the above  7,339
16 banks                    117,424
``cpc_fault_collect``       10,700    per-bank fault copies with enable muxes
``cpc_error_unit``          3,292
``cpc_link`` and FIFOs      3,303
``cpc_decode``              751
``cpc_tap_capture``         360
top                         908       clear controller, cycle counter
whole design                136,835   54,287 registers, 47,825 um2 with SRAMs
==========================  ========  =========================================

The test of the block implementation specification (section Verification
and sign-off) is that one sign-off run fits about 110,000 synthesized cells.
136,835 fails it, and is 71% over the plan's 80,000.

What sets the size
------------------

The banks hold 86% of the cells. The queue storage is fixed by the loss
target: the queue sizing run (see Queue sizing) needs 40 entries at 16 banks,
or 32 at 18 banks, to lose no event over eight million-cycle runs. At 16 x 40
x 64 bits that is 40,960 flops before any logic, so no pair of bank count and
depth comes near 80,000 cells.

==============  =====  =======================  ==============================
banks x depth   lost   cells (estimate)         note
==============  =====  =======================  ==============================
16 x 32         yes    136,835 (synthesized)    0.19 events lost per million
16 x 40         no     about 149,000            smallest pair with no loss
18 x 32         no     about 151,000            four more macros
==============  =====  =======================  ==============================

The estimates add 8 x 100 cells per bank for each extra eight queue entries,
and 7,339 cells and two macros for each extra bank, to the synthesized
figure.

Decision
--------

We keep 16 banks and set the depth to 40, the pair with no loss and the
fewest macros, and make the rest of the bank and the fault collection
smaller instead: fault records wait in their bank rather than in copies in
fault collection, pipeline registers that hold the same operation are merged,
and registers with enables sit behind clock gates. The figures after that
work are in the README and in the run table.
