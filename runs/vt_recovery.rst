.. =============================================================================
.. vt_recovery.rst  -  Vt recovery record of run signoff_2
.. =============================================================================

==================================================
Vt recovery record, runs signoff_2 and signoff_3
==================================================

1. What ran
===========

Stage ``13_vt`` (``flow/vt_recovery.tcl``) ran in the release run signoff_2
(record "signoff_2 - Second release run") on its ECO database. The ECO stage of that run did not
complete, so ``12_eco`` there is a copy of the detailed route, and the
recovery timed the detailed route's extracted wires (``11_droute.spef``) at
SS and FF, with eight threads, in 285 s. The stage ran
``flow/vt_recovery.tcl`` of commit 6ca5662; the first attempt, with the
script of d28c8bd, stopped in its last round (section 3).

The stage then ran again in the same checkout with the script of the
commit that adds this paragraph, which ends with repairs by flavour alone
(section 2), on six threads in 379 s, and fill, views and sign-off followed
as run signoff_3 (record "signoff_3 - Sign-off after repairs by flavour").

The specification's Threshold voltages section asks for the Vt mix of SLVT
at most 28% and RVT at least 32% of cells, with setup at SS and hold at FF
kept, and TT leakage and Vt counts reported before and after. The synthesis
of this project already maps to RVT as well as LVT and SLVT, so the mix was
met before the recovery; the recovery lowers leakage further.

2. Method
=========

Logic cells only: flops, clock gates, latches, tie cells, the clock tree's
buffers and every cell on a clock net stay as they are. Rounds, in order:
SLVT to RVT at 200, 120, 80, 50 and 30 ps of setup slack at the cell's
output; LVT to RVT at the same thresholds; SLVT to LVT at 120, 60, 30 and 15
ps. Each round reads every candidate's slack first (output slew at most 200
ps), swaps the masters footprint for footprint (no wire changes), and then
undoes swaps of the round on the 500 worst failing paths of each kind until
setup at SS is at least min(slack before, 2 ps) and hold at FF at least the
hold slack before. Where no swapped cell lies on those paths, swaps that
load the paths' nets go back, and failing that the whole round.

Repairs by flavour alone (signoff_3 only): the driver of every input pin
whose slew exceeds 290 ps goes from LVT or RVT to SLVT, and cells on paths
with less than 1 ps of hold at FF go to RVT where their setup slack is at
least 30 ps; the same ways back guard both. In signoff_3, 30 drivers went
to SLVT and no cell to RVT: every data cell on the one failing hold path,
from query_data[11], was already RVT (four hold buffers and the input
buffer, BUFx2 RVT).

3. Figures
==========

Leakage at TT and the Vt counts were read by ``flow/leakage.tcl`` in
sessions of their own, on the TT libraries only; timing and the violation
counts by the stage itself on the extracted wires.

==============================  =================  =================  =================
Figure                          Before             After, signoff_2   After, signoff_3
==============================  =================  =================  =================
Leakage at TT                   1,300.76 uW        1,138.37 uW        1,138.63 uW
Cells (no fill, no taps)        99,824             99,824             99,824
LVT cells                       28,699 (28.7%)     24,170 (24.2%)     24,170 (24.2%)
SLVT cells                      22,216 (22.3%)     3,292 (3.3%)       3,322 (3.3%)
RVT cells                       48,909 (49.0%)     72,362 (72.5%)     72,332 (72.5%)
Setup WNS at SS                 +10.3 ps           +2.0 ps            +2.0 ps
Setup TNS at SS                 0.0 ps             0.0 ps             0.0 ps
Hold WNS at FF                  -4.8 ps            -2.9 ps            -2.9 ps
Slew violations at SS           104                30                 21
Capacitance violations          0                  0                  0
==============================  =================  =================  =================

Over all rounds 32,509 swaps were made and 7,332 undone, 25,177 standing.
Of the undone, 1,454 are the whole last round (SLVT to LVT at 15 ps): 739
of its swaps went back on failing paths, and then its failing paths held no
swapped cell and no swapped load, so the other 715 went back too. The first attempt of the stage, with the
script of d28c8bd, stopped with an error in that round for the same reason;
6ca5662 added the two further ways back.

The hold misses at FF before and after are the detailed route's, since the
ECO that repairs them did not run in signoff_2; the recovery only slowed
cells, which lifted the worst hold slack from -4.8 to -2.9 ps. The setup
floor of 2 ps is the recovery's own: it spends the setup slack above it.

4. Not done
===========

- The recovery has not yet run after a completed ECO stage, which is where
  the flow places it.
- Flops stay on LVT and the clock tree on LVT, as the plan sets; their
  leakage share was not measured apart.
