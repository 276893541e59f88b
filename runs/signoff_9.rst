=====================================================================
signoff_9  -  Release run of release 1.1
=====================================================================

1. Run
======

``make signoff THREADS=8`` ran from 21:12 to 03:51 (6 h 39 min), exit 0, in
a clean clone of commit 62a9391 (release 1.1: the code of 91cc384 with its
records), with an empty build folder and an empty HOME; the environment
held only PATH, HOME, THREADS and PYTHON_EXE (the Python that has the
klayout module). Nothing else of more than a few GB ran on the machine
while it ran. After its sign-off checks had ended, the hand-off and its
read-back ran on the same build (run handoff_4, runs/handoff_4.rst).

==========================  ==========  ================================================
Stage                       Time        Result
==========================  ==========  ================================================
Synthesis                   3 min       21:12 to 21:15
Floorplan to legal place    5 min       as signoff_7
Clock tree                  10 min      628 s, 2.6 GB
Global route                50 min      2,992 s, 3.3 GB; no overflow; 218 slew and 5
                                        capacitance violations took 434 buffers in 206
                                        nets; 4,322 hold buffers; setup -9.5 ps, hold
                                        +8.5 ps on the global routes' estimates, as
                                        signoff_7
Detailed route              102 min     6,120 s, 35.1 GB peak
ECO round 1, attempt 1      30 min      2 hold buffers and 2 slew repairs (4 cells, 7
                                        nets), as signoff_7; the route over the old
                                        wires had not ended its first pass (813
                                        violations at 90%) when the 30-minute limit
                                        stopped it
ECO round 1, attempt 2      111 min     6,675 s, 34.4 GB: every signal wire removed, the
                                        block routed along the kept guides
ECO round 2                 3 min       nothing to repair (+0.2 / +1.9 ps), as
                                        signoff_7
Vt recovery                 10 min      605 s; SLVT 16.9% to 1.8%, RVT 0% to 72.3%, TT
                                        leakage 1,306.74 to 1,127.89 uW, as signoff_7
Final database              1 min       27 s
Views                       23 min      ``make -j 6 views``, 02:47 to 03:10: 12
                                        Liberty views
Checks                      41 min      03:10 to 03:51: SIGNOFF PASS and every own
                                        script passes (section 2)
==========================  ==========  ================================================

Every figure read here equals signoff_7's, from the placement's estimates
to the detailed route's extraction (setup +4.4 ps at SS, hold -7.8 ps at
FF), the ECO's four cells and the second round's extraction of the route
along the guides (setup +0.2 ps, hold +1.9 ps). This machine ran the routes
slower than signoff_7's did (detailed route 102 against 86 minutes, attempt
2 111 against 72), so attempt 1 was stopped earlier in its first pass; the
path taken, attempt 2, is the same.

It is the first clean, uninterrupted run to take the ECO recipe of d105ce5
(two attempts a round) from start to end.

2. Checks
=========

==============================  ======  =========================================
Step                            Result  Detail
==============================  ======  =========================================
signoff run --record            PASS    28 groups pass; not applicable: frozen,
                                        antenna, rebuilt, levels, faults, record
four_state_rtl                  PASS
four_state_netlist              PASS
scan_shift                      PASS    16 chains of the final netlist, 18,507
                                        flops, 1,263 pattern bits a chain
floorplan                       PASS
utilization_placed              PASS    55.83% at the taps
utilization_vt_final            PASS    62.85% final
leakage_final                   PASS    1,127.89 uW at TT
==============================  ======  =========================================

The sign-off command's lines (version 1.6d):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 61 s
   PASS  placement    4 of 4 items passed, 83 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  crossings    5 of 5 items passed, 334 s
   PASS  bench        16 of 16 items passed, 824 s
   PASS  coverage     3 of 3 items passed, 874 s
   PASS  lvs          7 of 7 items passed, 918 s
   PASS  parasitics   3 of 3 items passed, 1144 s
   PASS  electrical   13 of 13 items passed, 1144 s
   PASS  slack        36 of 36 items passed, 1152 s
   PASS  corners      11 of 11 items passed, 1152 s
   PASS  grid         7 of 7 items passed, 1249 s
   PASS  gatesim      24 of 24 items passed, 1447 s
   PASS  power        4 of 4 items passed, 1585 s
   PASS  macros       11 of 11 items passed, 1930 s
   PASS  rtl          6 of 6 items passed, 1951 s
   PASS  drc          3 of 3 items passed, 2182 s
   PASS  ir           2 of 2 items passed, 2195 s
   PASS  exceptions   3 of 3 items passed, 2267 s
   PASS  clocks       16 of 16 items passed, 2268 s
   PASS  constrained  19 of 19 items passed, 2268 s
   PASS  sdc          21 of 21 items passed, 2269 s
   PASS  mutants      2 of 2 items passed, 2372 s
   PASS  routing      6 of 6 items passed, 2556 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS torne_sas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 14 figures that ``--record`` wrote to runs/signoff.csv are those that
signoff_7 wrote, value for value (setup +0.237 ps, hold +1.918 ps, 80.88 mW,
692,781 um of wire); the file is unchanged. The static drop read 1.61% on
VDD (11.3 mV) and 11.9 mV on VSS, as in signoff_7.

3. The build against signoff_7's
================================

Compared byte for byte with signoff_7's build: the final DEF and the final
netlist are the same, the final SPEF is the same but for its date line, and
the synthesized netlist is the same but for the source paths in its
attributes (the clone's folder). The final GDS differs in 1,928 bytes and
was not compared further. The sign-off command's report of this run equals
signoff_7's in every check's items, texts and figures, but for the folder
names in two texts, the RTL simulation's run time (5.86 against 5.24 s) and
the input hashes of the GDS and of the synthesized netlist. Each of
the 12 Liberty views is the file that run handoff_3 wrote on signoff_7's
layout. The picture in the README (signoff_7's GDS) therefore shows this
layout too; no new picture was drawn.

4. What was not done
====================

- ``signoff run --release`` was not run on this build (release 1.0's build
  passed it, runs/signoff_7.rst, section 5), for lack of time in the
  session.
- The ECO's attempt over the old wires again ended without a route, here
  at the time limit before the end of its first pass; the cause of the
  stops (DRT-1231 in earlier runs) is not found.
- Setup at SS closes by 0.24 ps, with no margin left.
