=====================================================
eco_1  -  Incremental timing ECO on a routed database
=====================================================

1. Cause of the full re-route
=============================

Until 4d6c3d1 the ECO removed the wires of every signal net and routed the
block again (90 minutes in signoff_4), because the incremental route of
signoff_2's ECO had stopped twice:

.. code-block:: text

   [ERROR DRT-1231] Pin u_merge_unit/g_group\[2\].drain_entry\[0\]\[77\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_ring_config/hold_data\[43\]$_DFF_P_/SE does not have access point

The router raises DRT-1231 in FlexDRWorker::initNet_term_helper when none
of a pin's access points lies inside the route box of the worker that takes
the pin's net. That ECO removed the wires of 6,866 nets: those of the 152
changed cells and of the 3,710 cells within 1 um of them.

signoff_2's repair and legalization were run again on its routed database
(scripts/eco_neighbours.tcl, in a scratch folder), which changed 153
cells. The two flops were unchanged, and no new, resized or moved cell
stood within 2 um of either. A new neighbour is therefore not the cause of
those two stops; the access points of the pins themselves were not read,
since the router has no command that lists them. What the probe did show
is that 110 of the 153 changed cells abutted an unchanged cell, so their
pins and vias were placed against routed pins.

2. Fix
======

flow/eco.tcl (4d6c3d1, 2bd98cd) now removes the wires only of the nets
whose pins changed and of the changed cells' nets, and routes them on the
routed database. New and resized cells are legalized with one free site on
each side while the others are locked: in the same probe, with that
padding, no changed cell abutted an unchanged one. Should the router still
stop on DRT-1231, the stopped cell's nets lose their wires too and the
route starts again, at most twice. make runs two rounds, each on the
previous round's own extraction.

3. Run
======

One round of the new script ran on signoff_4's routed database and its SPEF
(commit 08d491c's route) in a scratch folder on eight threads.

.. code-block:: text

   ECO round 1: extracted wires of 11_droute, setup WNS 0.3 ps, TNS 0.0 ps, hold WNS -3.5 ps, TNS -7.3 ps, slew violations 43, capacitance violations 0
   [INFO RSZ-0038] Inserted 122 buffers in 67 nets.
   [INFO RSZ-0046] Found 41 endpoints with hold violations.
   ECO round 1: 166 new, resized or moved cells; 280 nets to route, 116 of them had wires
   [INFO DRT-0199]   Number of violations = 2447.
   [INFO DRT-0199]   Number of violations = 979.
   [INFO DRT-0199]   Number of violations = 947.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   eco1: 2768.94 s elapsed, 37473840 kB
   ECO round 2: extracted wires of 12_eco_1, setup WNS 3.4 ps, TNS 0.0 ps, hold WNS 0.3 ps, TNS 0.0 ps, slew violations 12, capacitance violations 0

The router did not stop. Its first pass over the whole block found 2,447
violations around the new cells and cleared them in five passes; the
detailed route took 42.5 minutes of the round's 46. The second round
started from the first round's extraction, repaired 2 slew violations and
10 hold endpoints (section 4).

============================== ================ =================== ==================
Figure (extracted wires)       Routed database  signoff_4 ECO       eco_1, round 1
                                                (full re-route)     (incremental)
============================== ================ =================== ==================
Setup WNS at SS                +0.3 ps          -87.6 ps            +3.4 ps
Hold WNS at FF                 -3.5 ps          -0.5 ps             +0.3 ps
Slew violations (timer count)  43               not read            12
Capacitance violations         0                1 at sign-off       0
Nets routed again              ..               99,347              280
Time                           ..               90 min              46 min
============================== ================ =================== ==================

4. Second round and the far loads
=================================

The second round, on the first round's extraction, repaired 2 slew
violations and 10 hold endpoints, routed 23 nets in 36 minutes to 0
violations, and left on its own extraction:

.. code-block:: text

   ECO after round 2: setup WNS 3.5 ps, TNS 0.0 ps, hold WNS 1.8 ps, slew violations 12, capacitance violations 0
   g_sorter[2].u_sorter/_13101_/A        320.00  360.54  -40.54 (VIOLATED)

All 12 pins are loads of one net of the core reset's tree (net17517): a
BUFx24 drives 47 loads spread over 56 um, 27 fF of wire and up to 38 fF of
pins. The edge at the buffer is 20 ps, so repair_design, which found only 2
slew violations in the round, leaves the net alone; the slow edges are at
its far loads. The same pins missed the limit at FF in signoff_3. The round
script now gives the loads over 300 ps of each net a buffer of their own at
their centre (commit 13173f0). A third round on the second round's
database, cut before its detailed route, put 15 loads of net17517 behind one
BUFx4f, after which the timer counted no slew violation on the routed wires
and the new nets' estimates. The detailed route of that change was not run.

5. Left open
============

A round still takes 36 to 46 minutes, most of it in the router's passes
over the whole block, not the minutes that a small ECO should take.
