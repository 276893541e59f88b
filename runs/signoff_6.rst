=====================================================
signoff_6  -  Release run with margins at global route
=====================================================

1. Run
======

``make signoff THREADS=8`` ran in a clean clone of commit f7e2ea9 with an
empty build folder from 21:55. Against signoff_5 it brings:

- slew repaired at global route with 20% margin and capacitance with 10%
  (cc8f667), for signoff_5's 61 slew pins on its extracted route,
- each ECO route attempt after a DRT-1231 stop in a session of its own,
  on a saved database (f7e2ea9).

==========================  ==========  ================================================
Stage                       Time        Result
==========================  ==========  ================================================
Synthesis to clock tree     16 min      as signoff_5; port registers within 37.1 ps of
                                        the mean on placement estimates
                                        (``u_core_reset/reset``)
Global route                47 min      no overflow, 872,936 um; 215 slew and 5
                                        capacitance violations took 427 buffers in 204
                                        nets; 4,233 hold buffers; setup -8.1 ps, hold
                                        +10.2 ps on the global routes' estimates
Detailed route              76 min      0 violations; 34.2 GB peak
==========================  ==========  ================================================

2. ECO round 1
==============

On the detailed route's own extraction the block stood at setup +2.7 ps at
SS and hold -9.3 ps, with no slew or capacitance violation in the timer's
count, against 61 slew pins in signoff_5. The margin at global route did
what it was set for. Hold repair added two buffers, so two cells and four
nets were to be routed:

.. code-block:: text

   ECO round 1: extracted wires of 11_droute, setup WNS 2.7 ps, TNS 0.0 ps, hold WNS -9.3 ps, TNS -9.3 ps, slew violations 0, capacitance violations 0
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO round 1: 2 new, resized or moved cells; 4 nets to route, 0 of them had wires
   [INFO DRT-0199]   Number of violations = 877.
   [ERROR DRT-1231] Pin g_sorter\[1\].u_sorter/g_entry_group\[3\].index_q\[1\]\[0\]$_DFFE_PN_/SE does not have access point
   12_eco_1: 2714.97 s elapsed, 38329344 kB

The router stopped on DRT-1231 on the SE pin of an untouched flop after 45
minutes, as in signoff_2 and signoff_5, although only two cells had
changed. The first pass over the block already found 877 violations on a
database that the detailed route had left with none. The stops therefore
come from routing again over the old wires, not from the ECO's changes.
The second attempt, in a new session with the stopped flop's five nets
cleared, stopped after 44 minutes on the SI pin of another flop:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 890.
   [INFO DRT-0199]   Number of violations = 876.
   [ERROR DRT-1231] Pin g_sorter\[1\].u_sorter/g_entry_group\[6\].index_q\[1\]\[32\]$_DFFE_PN_/SI does not have access point
   12_eco_1 attempt 2: 2618.35 s elapsed, 34649852 kB

Commit f2078a0 makes the third attempt a route of the whole block along the
kept guides. The release's third attempt had been started by the script of
f7e2ea9, which would have routed over old wires once more, so it was
stopped, the make with it, and the retry database's 102,577 signal wires
were removed by a short script that does what f2078a0's attempt 2 does on a
stop; ``flow/eco_route.tcl`` then ran attempt 3 by hand with the same
environment as the make.

3. Guided route and round 2
===========================

Attempt 3 routed the block along the kept guides in 78 minutes (34.1 GB),
its violation counts close to the detailed route's at every iteration, and
ended with none. The second round then found nothing to repair on the new
extraction, so the database before the Vt recovery closes on the flow's own
timing:

.. code-block:: text

   ECO round 1: detailed route attempt 3 ended
   12_eco_1 attempt 3: 4671.81 s elapsed, 34138112 kB
   ECO round 2: extracted wires of 12_eco_1, setup WNS 4.2 ps, TNS 0.0 ps, hold WNS 1.2 ps, TNS 0.0 ps, slew violations 0, capacitance violations 0
   ECO round 2: nothing to repair, the routed database is kept as it is

Against the detailed route's extraction, the guided route gained 1.5 ps of
setup, and the two hold buffers took hold from -9.3 to +1.2 ps. Unlike
signoff_4's re-route, which lost 86 ps after a new global route, this one
kept the route stage's guides, and its slack stayed within the detailed
route's.

4. State at this record
=======================

At 03:10 the guided route of attempt 3 had passed its third iteration with
2,651 violations, against 2,499 at the same point of the detailed route
(31,176 and 4,049 before it, against 31,246 and 3,999). When it ends, the
make goes on from the ECO's second round, whose stamps are the only ones
that changed. No verdict, no Vt recovery and no own script of this run is
recorded yet. Its figures so far, against signoff_5's:

============================== =================== ===================
Figure                         signoff_5           signoff_6
============================== =================== ===================
Global route, setup / hold     -9.8 / +10.5 ps     -8.1 / +10.2 ps
(estimates)
Slew buffers at global route   not counted         427 in 204 nets
Detailed route, setup / hold   +2.0 / -1.6 ps      +2.7 / -9.3 ps
(own extraction)
Slew pins, timer's count       61                  0
Detailed route time            65 min              76 min
ECO round 1, cells / nets      103 / 157           2 / 4
Route attempts over old wires  3, all stopped      2, both stopped
============================== =================== ===================

Not checked in this run so far: the sign-off command, output setup and the
clock-pin slew on extracted wires, IR drop, DRC, LVS, power, the Vt mix and
leakage, and every own script.
