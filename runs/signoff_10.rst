======================================================================
signoff_10  -  Layout of release 1.3's repaired RTL from a clean clone
======================================================================

1. Run
======

The three RTL repairs (run rtl_repairs_1) change the netlist, so the block
was laid out again with the release flow. One clean clone of commit
9db604d (the repaired RTL; flow, constraints and settings as release
1.1's, with the ECO rounds of release 1.3), an empty HOME and an
environment of PATH, HOME, THREADS and PYTHON_EXE only:

.. code-block:: text

   make flow final THREADS=8        02:09 to 05:16
   make -j 6 views THREADS=8        05:16 to 05:36 (12,418 s in all)

The same clone was then moved to commit fa15431, which adds the bench's
tests of the repairs, the restored floorplan check and the bench at 16
lanes in ``make signoff``. None of that touches a stage input: ``make
final views`` in the moved clone rebuilt nothing, and ``make
signoff-checks THREADS=8`` ran there. So the run is not one uninterrupted
``make signoff``, and the sign-off command's bench, coverage and mutant
groups in it ran the bench of fa15431, without the idle-load pairs of
faeb726 (those ran in CI, section 4).

============================ ========== ==========================================
Stage                        Time       Result
============================ ========== ==========================================
Synthesis                    156 s      93,312 cells, 19,377 um2
Floorplan to legal place     257 s      56.175% at the taps
Clock tree                   404 s      after repair: setup +5.1 ps, hold -1.6
                                        ps; port registers within 27.8 ps of the
                                        mean on placement estimates
Global route                 2,658 s    3.4 GB; no overflow; setup -29.0 to
                                        -22.5 ps, hold -9.1 to +10.1 ps on the
                                        estimates; 4,413 hold buffers
Detailed route               6,394 s    35.3 GB peak; 0 violations
Timing ECO                   792 s      one round: 4 added, 1 resized, 1
                                        moved, 13 nets routed clean; round 2
                                        found nothing to repair
Vt recovery                  437 s      SLVT 1.7%, RVT 66.5%
Final, GDS, LEF, SPEF, views 20 min     12 Liberty views
============================ ========== ==========================================

2. Timing ECO
=============

The rounds' record (``reports/eco_rounds.txt``):

.. code-block:: text

   round 1: extracted wires of 11_droute: setup WNS, TNS, hold WNS, TNS (ps), slew, capacitance violations: -13.68 -207.28 1.95 0.00 0 0
   round 1: cells_added 4 cells_resized 1 cells_moved 1 cells_removed 0 nets_routed 13 nets_deleted 0
   round 1: repair and legalization 229 s
   round 1: route attempt 1 clean, 13 nets, 173 s of route; violations after each pass: 0: 55, 1: 4, 2: 0
   round 1: wire compare: nets rerouted: 9
   round 1: wire compare: nets added: 4
   round 1: wire compare: clock nets rerouted: 0
   round 1: wire compare: rerouted or removed nets outside the list: 0
   round 2: extracted wires of 12_eco_1: setup WNS, TNS, hold WNS, TNS (ps), slew, capacitance violations: 2.13 0.00 2.53 0.00 0 0
   round 2: nothing to repair; 12_eco is 12_eco_1

The route was clean in its first attempt, no clock wire changed and no
path was chosen by time. The Vt recovery (``reports/vt_leakage.txt``) took
TT leakage from 1,307.64 to 1,133.17 uW, with 31.8% LVT, 1.7% SLVT and
66.5% RVT of 103,059 cells.

3. Sign-off
===========

``make signoff-checks`` ran the sign-off command and every own script
(05:42 to 06:29). The command gave SIGNOFF PASS with 27 groups, lock,
frozen, antenna, rebuilt, levels, faults and record not applicable (the
lock only in the checkout, runs/excerpts/signoff_10_signoff.txt). Every
own script passed but the floorplan check, which failed on one item:

.. code-block:: text

   FAIL  utilization: 56.175 % (cells and taps 13396 um2, macros 7063 um2, core 36419 um2; target 55 to 56.00)
   CHECK FLOORPLAN FAIL: 1 items

So ``make signoff-checks`` ended with an error, on that miss alone
(runs/excerpts/signoff_10_own_scripts.txt). Release 1.1's RTL,
synthesized on the same machine, starts at 55.835% (13,272 um2 of cells
and taps): its synthesis has 92,085 cells and 19,238 um2, against
93,312 cells and 19,377 um2 here. Most of the difference lies in modules
whose RTL did not change (sorter 0 +122, sorter 1 +64, fetch scheduler
-41 um2), so it comes from synthesis and not from the repairs; no change
of the flow was tried, since the repairs were to change nothing else. The
miss stands in signoff/pending (row floorplan_utilization).

The clock-insertion step passed at every corner, with the port registers
within 20.7 ps of core_clk's mean (the specification's 30 ps), so the
pending row of run dev13_1's 32.2 ps is gone
(runs/excerpts/signoff_10_clock_insertion.txt):

.. code-block:: text

   corner   clock     registers   min ps  mean ps   max ps  port regs  port offset
   SS       core_clk      17959    332.9    390.2    414.4        427        +19.9
   TT       core_clk      17959    240.4    283.8    306.0        427        +20.0
   FF       core_clk      17959    188.3    223.6    245.1        427        +20.7

The command's figures against run dev13_1 (release 1.2's function on the
same flow) and release 1.2's patch_4:

============================== ================== ================== ==================
Figure                         signoff_10         dev13_1            patch_4
============================== ================== ================== ==================
Setup, func, SS / TT / FF      +2.06 / +186.7 /   +2.33 / +153.6 /   +0.24 / +131.0 /
                               +273.8 ps          +207.8 ps          +183.9 ps
Setup, shift, SS               +712.3 ps          +604.2 ps          +676.9 ps
Hold, FF / TT / SS             +2.53 / +10.66 /   +2.56 / +14.36 /   +1.92 / +7.43 /
                               +17.61 ps          +27.71 ps          +13.67 ps
Port registers, core_clk, SS   19.9 ps            32.2 ps            27.0 ps
Utilization, taps / final      56.18 / 63.02%     56.26 / 63.05%     55.83 / 62.88%
Vt mix L / SL / R              31.8 / 1.7 /       25.6 / 1.7 /       26.0 / 1.8 /
                               66.5%              72.7%              72.2%
TT leakage                     1,133.17 uW        1,126.65 uW        1,128.24 uW
Placed cells                   103,059            102,577            103,117
Power on the workload          81.9 mW            81.3 mW            80.9 mW
Static drop, worst rail        1.70%, 11.9 mV     1.70%, 11.9 mV     1.69%, 11.9 mV
Clock-pin slew at TT           52.3 ps            not recorded       54.3 ps
Wire                           739,761 um         718,399 um         694,226 um
Routing and DRC violations     0                  0                  0
============================== ================== ================== ==================

The setup margin at SS is the ECO's own (2 ps); the worst path is inside
the LUT builder's multiplier (``operand_query[41]`` to ``product[1][30]``).
The new path from ``query_valid`` to the ready flop is not among the worst.

``make handoff handoff-check THREADS=4 READBACK_JOBS=3`` ran after the
checks, in the same clone, and failed: the Liberty views read back the
setup of ``query_in`` 0.27 ps (SS) and 0.58 ps (TT) better than flat in
both modes, where every other group of both modes at every corner is 0.04
to 0.06 ps worse than flat, as in earlier releases
(runs/excerpts/signoff_10_readback.txt). The worst ``query_in`` setup path
now ends at the query port's ready flop (``u_lut_builder/ready``), which
the repaired ready reads through an AND, an adder and a compare from
``query_valid``; before the repairs ``query_valid`` fed only its port flop.
A ``report_checks`` at TT on the final database with the flat
constraints shows that path (slack 293.10 ps): ``query_valid`` passes two
hold buffers (``hold16237``, ``hold13311``) and the input buffer, then an
AO21, an OA211 and an OAI21 into the ready flop's D pin, with a slew of
34.65 ps there and a setup time of 19.48 ps. The hold buffers came from
the hold repair of that new short path, and they also lie ahead of
``query_valid``'s own port flop. Which step of the view's making (its
derate folding, the driver correction or the slews of the model session)
gives the 0.27 to 0.58 ps was not traced, and ``make handoff-check-load``
did not run. The miss
stands in signoff/pending (row handoff_query_in).

4. Function and CI
==================

The function checks of the final bench (commit faeb726, with the
idle-load pairs that take the mutant ``staged_write = in_load``) ran in CI
from a clean clone with an empty HOME (run ci_25): design 14 of 14, bench
16 of 16, lines 663 of 663 and branches 258 of 258, mutants 29 of 30 and
20 of 20 with the one survivor of runs/mutants.rst (the drain state, taken
by its proof there, not run again). On fa15431's bench, the sign-off run
above also left the survivor ``'!idle' stuck at 1`` in ``ring_config.sv``,
which faeb726's pairs take. ``.ci/run`` passed there in 2,530 s on four
threads, beside this run's sign-off checks. After two repeated loops of the bench were
folded into tasks (commit 8c76526, no check changed), ``.ci/run`` passed
again in 2,653 s with the same coverage and mutant figures (run ci_26), and
``scripts/lanes/run.sh`` passed at 16 lanes.

5. Picture
==========

The final layout is drawn from its GDS in runs/images/signoff_10_route.png
(``scripts/gds_image.py``, M2 to M7).
