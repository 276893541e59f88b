.. =============================================================================
.. vt_recovery.rst  -  Vt recovery record of run signoff_6
.. =============================================================================

==================================
Vt recovery record, run signoff_6
==================================

1. What ran
===========

Stage ``13_vt`` (``flow/vt_recovery.tcl``) ran in the release run signoff_6
(record "signoff_6 - Release run with margins at global route") on the ECO's
database ``12_eco``, with eight threads, in 470 s. Synthesis and every repair
before it used LVT and SLVT cells only, and the ECO's second round found
nothing to repair on its extracted wires, so the recovery started from a
database that closes on LVT and SLVT. The specification's Threshold voltages
section asks for SLVT at most 28% and RVT at least 32% of cells, with setup
at SS and hold at FF kept, and TT leakage and Vt counts reported before and
after.

The sign-off command's timing groups were run on the database before the
recovery, with its own output folder:

.. code-block:: text

   signoff run signoff/torne_sas.toml --only timing -D stage=12_eco -j 4 --out build/signoff/pre_vt

Every timing item passed there. The run's only failures were the five
pending rows of setup, output setup, hold, slew and capacitance, under which
nothing failed any more, and which were then removed from the pending list.
Run again with the list as it now stands (``--out build/signoff/pre_vt_2``),
every timing group passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 381 s
   PASS  parasitics   3 of 3 items passed, 382 s
   PASS  slack        36 of 36 items passed, 385 s
   PASS  corners      11 of 11 items passed, 385 s
   PASS  exceptions   3 of 3 items passed, 1036 s
   PASS  clocks       16 of 16 items passed, 1036 s
   PASS  constrained  19 of 19 items passed, 1036 s
   PASS  sdc          21 of 21 items passed, 1037 s
   SIGNOFF PARTIAL torne_sas (not signed off): 8 passed; not run: lock, design, ...

2. Method
=========

Logic cells only: flops, clock gates, latches, tie cells, the clock tree's
buffers and every cell on a clock net stay as they are. Rounds, in order:
SLVT to RVT at 200, 120, 80, 50 and 30 ps of setup slack at the cell's
output, LVT to RVT at the same thresholds, and SLVT to LVT at 120, 60, 30 and
15 ps. Each round reads every candidate's slack first (output slew at most
200 ps), swaps the masters footprint for footprint, so no wire changes, and
then undoes swaps of the round on the 500 worst failing paths of each kind
until setup at SS is at least min(slack before, 2 ps) and hold at FF at
least the hold slack before. A last step moves the drivers of slow edges to
SLVT. The stage times the ECO's extracted wires at SS and FF.

3. Figures
==========

Leakage at TT and the Vt counts were read by ``flow/leakage.tcl`` in
sessions of their own, on the TT libraries only; the stage's timing on the
extracted wires; the command's figures by ``make signoff`` on the final
database and by the run of section 1 on ``12_eco``.

==================================  ==================  ==================
Figure                              Before (12_eco)     After (13_vt, final)
==================================  ==================  ==================
Leakage at TT                       1,306.65 uW         1,127.84 uW
Cells (no fill, no taps)            102,886             102,886
LVT cells                           85,522 (83.1%)      26,816 (26.1%)
SLVT cells                          17,364 (16.9%)      1,784 (1.7%)
RVT cells                           0 (0.0%)            74,286 (72.2%)
Setup WNS at SS, flow               +4.2 ps             +2.1 ps
Setup TNS at SS, flow               0.0 ps              0.0 ps
Hold WNS at FF, flow                +1.2 ps             +1.2 ps
Slew violations, flow               0                   0
Setup at SS, func, command          +4.24 ps            +2.09 ps
Setup at SS, shift, command         +693.6 ps           +679.2 ps
Hold at FF, func, command           +1.16 ps            +1.16 ps
Hold at FF, shift, command          +1.16 ps            +1.16 ps
==================================  ==================  ==================

The rounds and the last step swapped 83,086 cells and undid 7,233. The setup floor of 2 ps is
the recovery's own: it spends the setup slack above it. The command's power
check read 1.13 mW of leakage on the workload at TT, against the 1.128 mW of
the flow's own reading.

4. Not done
===========

- Flops and the clock tree stay on LVT, as the plan sets. Their leakage share
  was not measured apart.
- The flow's own timing of the stage is for func mode only. Shift mode was
  read by the sign-off command alone.
