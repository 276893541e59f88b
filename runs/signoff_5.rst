=====================================================
signoff_5  -  Release run with the LVT and SLVT netlist
=====================================================

1. Run
======

``make signoff THREADS=8`` ran in a clean clone of commit 5b177b4 with an
empty build folder, from 17:08 to 20:50, when it stopped in the ECO's first
round. The clone was advanced to 13173f0 at 17:51,
while the global route ran and before the ECO began. 13173f0 changes only
the ECO round script (the far-load split) and documents, so every stage up
to the detailed route is that of 13173f0 too. Against signoff_4 the run
brings:

- synthesis and every repair before the Vt recovery on LVT and SLVT alone
  (382bfc8),
- 12 ps of hold margin at global route (db9aaf2, run groute_8),
- the output gates on the core reset fed from the reset tree's root
  (4d6c3d1, run place_4),
- the outline frozen at 3b04280 set as it stands (5b177b4),
- the incremental ECO in two rounds (4d6c3d1, 2bd98cd, 13173f0; run eco_1).

==========================  ==========  ================================================
Stage                       Time        Result
==========================  ==========  ================================================
Synthesis to clock tree     14 min      92,077 cells, no RVT; port registers within
                                        37.1 ps of the mean on placement estimates
                                        (u_core_reset/reset, no earlier leaf in reach)
Global route                29 min      no overflow, 872,936 um; 4,225 hold buffers;
                                        setup -9.8 ps, hold +10.5 ps on the global
                                        routes' estimates; 102,525 cells
Detailed route              65 min      0 violations; 34.2 GB peak
ECO round 1                 110 min     stopped on DRT-1231 in its third route
                                        attempt; 38.6 GB peak
ECO round 2, Vt recovery,   not run
fill, views, checks
==========================  ==========  ================================================

2. ECO
======

On the detailed route's own extraction the block stood at setup +2.0 ps at
SS, hold -1.6 ps at FF and 61 slew violations in the timer's count:

.. code-block:: text

   ECO round 1: extracted wires of 11_droute, setup WNS 2.0 ps, TNS 0.0 ps, hold WNS -1.6 ps, TNS -1.6 ps, slew violations 61, capacitance violations 0
   [INFO RSZ-0034] Found 51 slew violations.
   [INFO RSZ-0038] Inserted 100 buffers in 51 nets.
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   ECO round 1: 103 new, resized or moved cells; 157 nets to route, 54 of them had wires
   [INFO DRT-0199]   Number of violations = 2222.
   [INFO DRT-0199]   Number of violations = 952.
   [ERROR DRT-1231] Pin u_lut_table/g_subspace\[6\].build_entry\[1\]\[42\]$_DFFE_PP_/SE does not have access point
   ECO round 1: detailed route attempt 1 stopped on u_lut_table/g_subspace\[6\].build_entry\[1\]\[42\]$_DFFE_PP_/SE; the wires of 5 nets of u_lut_table/g_subspace\[6\].build_entry\[1\]\[42\]$_DFFE_PP_ removed

No load was over 300 ps after repair_design, so the far-load split did
nothing. The router stopped on DRT-1231 in its third pass, on the scan
enable pin of an untouched flop, as in signoff_2, although every changed
cell had a free site on each side. All four stops seen so far were on SE
pins of SDFH flops, and each came in a pass after the first, where the
router finds a worker's pins through the nets' existing wires. The retry
removed the flop's five nets' wires and started the route again in the same
session. The second attempt stopped on the SI pins of two more flops, and
the script of 13173f0 cleared only the last one named, so the third attempt
stopped on the other:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3191.
   [INFO DRT-0199]   Number of violations = 1903.
   [ERROR DRT-1231] Pin g_sorter\[1\].u_sorter/g_entry_group\[6\].index_q\[0\]\[32\]$_DFFE_PN_/SI does not have access point
   [ERROR DRT-1231] Pin u_merge_unit/g_group\[0\].drain_entry\[0\]\[51\]$_DFF_P_/SI does not have access point
   [INFO DRT-0199]   Number of violations = 4142.
   [INFO DRT-0199]   Number of violations = 2848.
   [ERROR DRT-1231] Pin g_sorter\[1\].u_sorter/g_entry_group\[6\].index_q\[0\]\[32\]$_DFFE_PN_/SI does not have access point
   Error: eco.tcl, 233 ECO round 1: detailed route attempt 3 failed (DRT-1231)
   12_eco_1: 6581.78 s elapsed, 38582216 kB

Each attempt started with more violations than the first (2,222, then
3,191 and 4,142 in the first pass), so the retries in one session do not
converge quickly either. Commit 99a4676 clears every cell that the log
names, and after a third stop removes every signal wire and routes the block
along the guides that the route stage and the ECO left (no pass then starts
from old wires); it has not been run to its end. The run was resumed in its
clone at 3369aac from the ECO stage (the earlier stages' stamps held), and
had not finished when this record was written. Its first attempt stopped
on the same SE pin at the same pass, at 21:27, so the stops repeat exactly
at a fixed thread count.

3. Verdict and misses
=====================

No verdict: the flow stopped before fill, so neither the sign-off command
nor the own scripts ran. The last verdict stays that of signoff_4. The
figures that signoff_5 did give, against signoff_4's:

============================== =================== ===================
Figure                         signoff_4           signoff_5
============================== =================== ===================
Synthesized cells              92,457 (RVT 48.9%   92,077 (no RVT)
                               at global route)
Global route, setup / hold     -7.7 / +8.0 ps      -9.8 / +10.5 ps
(estimates)
Detailed route, setup / hold   +0.3 / -3.5 ps      +2.0 / -1.6 ps
(own extraction)
Slew pins, timer's count       43                  61
Detailed route time            84 min              65 min
============================== =================== ===================

Not checked in this run: output setup, port-register spread and clock-pin
slew on extracted wires, IR drop, DRC, LVS, power, the Vt mix and leakage,
and every own script.
