Slew limit on the scan-enable tree
==================================

Run S, the whole sign-off run at the RTL freeze (runs/signoff_freeze.rst),
failed the electrical check on 28 pins over the library's 320 ps slew
limit at SS, worst 348.4 ps, all on the scan-enable tree. The flow had read
every one of them within the limit.

Run G: a slew margin
--------------------

The last slew repair of the tree and ECO stages was given
``-slew_margin 15`` (commit d6b100a), and the flow was run from a clean
clone of that commit at 8 threads (``make -k flow views own_checks``, 6
minutes to the final database). Sign-off's slack and electrical checks
were then run on its layout (``signoff run --only slack,electrical``, run
P). Its static timing at SS had read the slews before the run was stopped:

.. code-block:: text

   func, SS: 39 pins over 320 ps (shift, SS: 39)
   gen_bank[4].u_bank.gen_write_gate[0].u_clock_gate.u_icg/SE   0.320000  0.326323  -0.006323 (VIOLATED)
   max_length108182/A                                           0.320000  0.325950  -0.005950 (VIOLATED)
   now_stamp[14]$_DFF_P_/SE                                     0.320000  0.325923  -0.005923 (VIOLATED)

The margin took the worst from 348.4 to 326.3 ps, but not under the limit.

Cause
-----

A script on G's final database and SPEF, in the router's timer, read
60.8 ps at ``max_length108182/A`` with the constraints of the flow, which
hold ``scan_en`` at 0 by case analysis, and 335.8 ps once
``unset_case_analysis`` had freed the port. The timer gives a net that case
analysis holds constant no slew of its own, so the repair never saw these
nets. Most of the 39 pins hang on one net: a BUFx4 (``rebuffer57``)
drives 59 loads, scan-enable pins and three buffers, about 100 fF over
some 60 x 90 um next to the time-base registers and bank 4. Sign-off reads slews with the constant in
place, in both modes.

Run G2: repair with scan_en free
--------------------------------

The last slew repair of the tree and ECO stages now runs with ``scan_en``
free and sets the constant of the functional constraints again after it,
and the ECO stage's log lists the slew and load violations with
``scan_en`` free (commit 1b6959c). In the same clone, the flow redid the
tree stage, which came out unchanged (no slew violation by the placement
estimate there), and the ECO stage, whose repair found 2 nets over the
limit less the margin and put 6 buffers on 3 nets. The same script then
read no slew violation with ``scan_en`` either held or free, and the
ECO's own list was empty. The flow's setup estimate at SS moved from
-4.8 ps (3 ends) to -15.1 ps (2 ends, the record store's data input
``wd_in[30]``), hold at FF stayed at +3.4 ps, and overflow (3 gcells) and
the router's violations (0) were unchanged.

Sign-off's electrical check on this layout is part of run R, the whole
run at commit 41c6f5e (runs/signoff_run_r.rst).
