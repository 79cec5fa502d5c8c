Liberty models against the block
================================

The block's timing models at SS and FF were checked against the block's own
timing of run N's layout in view run VN (Hand-off views of run N), and those
of run C and of the release run REL as well; the TT model of the release
was checked in view run VREL (Release views, and the TT model).

For each corner, one session times the block (``final.odb`` with
``final.spef``) under the func constraints, as the flow's final reports do.
A second session reads the model and the abstract into a wrapper netlist
that holds one instance of the model's cell, and times it under the same
SDC, with its drivers, loads, uncertainties and derates. Both report the
worst path of four port groups, each way: the taps (``tap_*``), the link
inputs (``link_rx_valid``, ``link_rx_data``, ``link_tx_ready``),
``fault_pulse`` and the link outputs (``link_rx_ready``, ``link_tx_valid``,
``link_tx_data``). ``make check_liberty`` compares them and fails where a
figure differs by more than 5 ps. That bound keeps a model's error well
inside the 8 ps hold uncertainty that the top puts on every ``clk`` and
``link_clk`` path, and it is more than three times the largest difference
seen here (1.4 ps).

Two things have to be evened out before the figures compare:

- The block's budgets count from a reference register near the mean clock
  arrival (323.5 ps late at SS for ``clk``), but the wrapper has no
  registers, so its budgets count from the clock pin. We move the model's
  input slack by the block's launch clock delay and its output slack by the
  block's capture clock delay. A top does the same when it adds the block's
  insertion delay to the budgets.
- The block's output slack takes a reconvergence credit between the
  launching register and the reference register (7.6 ps on ``fault_pulse``
  and 10.8 ps on the link outputs at SS, 4.7 and 6.3 ps at FF). No top
  shares that clock path, so the credit is taken out of the block's figure.
  A top therefore reads the output slack lower than the block's own report
  by that much.

The clock-to-output figures are the data arrival at the port from the clock
edge at ``clk`` or ``link_clk``, late for setup and early for hold.

Results
-------

The block column is the place and route tool's timing of the layout. The
sign-off column is the slack of run N's sign-off at the same corner, from its
per-endpoint table: exact for the outputs, and for the inputs the worst of
the endpoints whose worst path starts at the group. All figures are in ps.

SS:

=============  ======================  =======  =======  ==========  ========
ports          figure                  model    block    difference  sign-off
=============  ======================  =======  =======  ==========  ========
taps           setup slack             179.0    179.0    +0.1        177.2
taps           hold slack              50.8     51.0     -0.1        50.4
link inputs    setup slack             709.7    709.4    +0.3        717.6
link inputs    hold slack              81.7     82.3     -0.6        81.3
fault_pulse    setup slack             214.2    214.5    -0.3        261.4
fault_pulse    hold slack              109.4    109.7    -0.3        158.9
fault_pulse    clock to output, late   514.3    513.9    +0.3
fault_pulse    clock to output, early  440.9    441.1    -0.3
link outputs   setup slack             647.0    648.2    -1.2        678.6
link outputs   hold slack              85.7     85.3     +0.4        105.9
link outputs   clock to output, late   651.8    650.6    +1.2
link outputs   clock to output, early  241.6    241.2    +0.4
=============  ======================  =======  =======  ==========  ========

FF:

=============  ======================  =======  =======  ==========  ========
ports          figure                  model    block    difference  sign-off
=============  ======================  =======  =======  ==========  ========
taps           setup slack             329.4    329.4    0.0         326.7
taps           hold slack              19.9     19.9     -0.1        19.6
link inputs    setup slack             927.2    926.8    +0.5        930.4
link inputs    hold slack              38.5     39.3     -0.9        39.4
fault_pulse    setup slack             319.5    319.6    -0.1        345.8
fault_pulse    hold slack              55.9     56.2     -0.3        84.7
fault_pulse    clock to output, late   313.0    312.9    +0.1
fault_pulse    clock to output, early  270.5    270.8    -0.3
link outputs   setup slack             888.8    890.2    -1.4        906.6
link outputs   hold slack              42.0     41.4     +0.6        53.5
link outputs   clock to output, late   365.1    363.7    +1.4
link outputs   clock to output, early  142.9    142.2    +0.6
=============  ======================  =======  =======  ==========  ========

.. code-block:: text

   PASS liberty: every figure within 5 ps of the block

The input figures of the model and the block agree with sign-off to within
8.2 ps. At the outputs, sign-off reads 12 to 49 ps more slack than either.
On the one output path that sign-off's report shows (``link_rx_ready`` at
SS), the capture arrival at the reference register is 148.3 ps, with no
early derate and no reconvergence credit, where the place and route tool
takes the derated early arrival (123.8 ps) and adds the credit. We have not
settled which of the two a top will see; the model is on the side of the
lower figure.

Run C's views
-------------

Run C (the whole sign-off run of commit 7b38c20) made its views with the
same rules, and ``make views`` ran this check on them, on the layout that
flow run P also gave. Every figure is within 0.8 ps.

.. code-block:: text

   == SS (ps; tolerance 5)
   ports         figure                       model     block    diff
   tap_inputs    setup slack                  238.0     238.4    -0.4
   tap_inputs    hold slack                    43.3      43.4    -0.1
   link_inputs   setup slack                  773.7     773.4     0.4
   link_inputs   hold slack                    48.9      49.3    -0.4
   fault_pulse   setup slack                  305.3     305.8    -0.5
   fault_pulse   hold slack                    39.9      39.9    -0.1
   fault_pulse   clock to output, late        394.0     393.5     0.5
   fault_pulse   clock to output, early       337.6     337.6    -0.1
   link_outputs  setup slack                  741.1     741.8    -0.8
   link_outputs  hold slack                    62.8      62.4     0.4
   link_outputs  clock to output, late        529.6     528.9     0.8
   link_outputs  clock to output, early       185.6     185.2     0.4
   == FF (ps; tolerance 5)
   ports         figure                       model     block    diff
   tap_inputs    setup slack                  353.1     353.4    -0.3
   tap_inputs    hold slack                    13.2      13.2    -0.1
   link_inputs   setup slack                  960.8     960.4     0.4
   link_inputs   hold slack                    22.0      22.4    -0.4
   fault_pulse   setup slack                  369.5     369.8    -0.3
   fault_pulse   hold slack                    16.3      16.3     0.0
   fault_pulse   clock to output, late        247.9     247.6     0.3
   fault_pulse   clock to output, early       214.9     214.9     0.0
   link_outputs  setup slack                  939.6     940.2    -0.6
   link_outputs  hold slack                    29.8      29.3     0.4
   link_outputs  clock to output, late        293.5     292.9     0.6
   link_outputs  clock to output, early       106.4     106.0     0.4
   PASS liberty: every figure within 5 ps of the block

Release views, and the TT model
-------------------------------

Run REL (the release run of 1.0, commit bece44b) made its views with the
same rules; each but the GDS and the track report is byte for byte run
C's. ``make views`` checked the SS and FF models there, with the same
figures as above. View run VREL then ran the rule once more in that clone,
as ``make -f tools/tools.mk check_liberty LIBERTY_CHECK_CORNERS="SS TT FF"
THREADS=4``, so that the TT model was timed in the wrapper against the block
at TT too. Every TT figure is within 0.9 ps; the SS and FF figures are those
above. The same command on run C's views gave the same report. Since then
the rule checks all three corners by default (tools/tools.mk).

.. code-block:: text

   == TT (ps; tolerance 5)
   ports         figure                       model     block    diff
   tap_inputs    setup slack                  312.7     313.1    -0.3
   tap_inputs    hold slack                    25.6      25.7    -0.1
   link_inputs   setup slack                  894.8     894.5     0.3
   link_inputs   hold slack                    33.4      33.8    -0.4
   fault_pulse   setup slack                  347.2     347.5    -0.3
   fault_pulse   hold slack                    26.1      26.0     0.0
   fault_pulse   clock to output, late        299.0     298.7     0.3
   fault_pulse   clock to output, early       258.8     258.8     0.0
   link_outputs  setup slack                  867.9     868.8    -0.9
   link_outputs  hold slack                    42.2      41.8     0.4
   link_outputs  clock to output, late        378.4     377.5     0.9
   link_outputs  clock to output, early       135.6     135.2     0.4
   PASS liberty: every figure within 5 ps of the block

Findings
--------

The model's clock-to-output arcs carry no derate, while its setup and hold
checks already hold the block's. A first wrapper that set the model's own
derates to 1.0 read the clock-to-output 24 ps short at SS. With the SDC's
5% derates acting on the model, as they do at a top, it matches the block
within 1.4 ps. A top must therefore time the model with the views' derates
in force.

The models in run N's own views were written under the place and route
tool's earlier timing aim, which commit ``61a4118`` replaced. In the
same wrapper they read 8 to 181 ps more pessimistic than the block does now
(the link inputs' setup slack at SS is 528.0 against 709.4), so the check
fails on them with 24 of 24 figures over. The models of run VN replace them.

Seen to fail: a copy of VN's SS model with the late ``fault_pulse`` rise arc
raised by 20 ps at every table point.

.. code-block:: text

   fault_pulse   setup slack                  193.2     214.5   -21.3  over
   fault_pulse   clock to output, late        535.3     513.9    21.3  over
   FAIL liberty: 2 figures differ from the block by more than 5 ps

Not checked
-----------

Only the worst path of each group and side is compared, so an arc of one port
that is wrong but not the worst in its group goes unseen. The models hold the
func mode only, so shift-mode port timing is not in them; a top times shift
with the netlist, the SPEF and the shift SDC. Paths through the SRAMs rest on their
typical-only view at every corner, but none of the four groups passes
through one.
