=====================================================================
signoff_9  -  Release run of release 1.1
=====================================================================

1. Run
======

``make signoff THREADS=8`` ran from 21:12 in a clean clone of commit
62a9391 (release 1.1: the code of 91cc384 with its records), with an empty
build folder and an empty HOME; the environment held only PATH, HOME,
THREADS and PYTHON_EXE (the Python that has the klayout module). Nothing
else of more than a few GB ran on the machine while it ran. After its
sign-off checks had ended, the hand-off and its read-back ran on the same
build (run handoff_4, runs/handoff_4.rst).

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
==========================  ==========  ================================================

Every figure read so far equals signoff_7's, from the
placement's estimates to the detailed route's extraction (setup +4.4 ps at
SS, hold -7.8 ps at FF), the ECO's four cells and the second round's
extraction of the route along the guides (setup +0.2 ps, hold +1.9 ps).
This machine ran the routes slower than signoff_7's did (detailed route
102 against 86 minutes, attempt 2 111 against 72), so attempt 1 was
stopped earlier in its first pass; the path taken, attempt 2, is the same.

2. Still running
================

At 02:45 the Vt recovery had started; the views, the sign-off command and
the project's own scripts were still to run. This record is written again
with the verdict when they end.
