=====================================================
groute_8  -  LVT and SLVT netlist to global route
=====================================================

1. Run
======

``make groute THREADS=6`` ran in a clean clone of commit 382bfc8 with an
empty build folder. The commit keeps RVT out of synthesis and of every
repair before the Vt recovery (the specification's Threshold voltages), and
repairs hold at global route with 15 ps of margin.

Synthesis mapped 92,077 cells with no RVT cell, against 92,457 with RVT in
signoff_4. Stages to the clock tree took 12 minutes, the global route stage
46.5 minutes.

.. code-block:: text

   FIGURE stage 1_synth
   FIGURE cells 92077
   FIGURE vt_L_cells 69375 (75.3 %)
   FIGURE vt_SL_cells 22702 (24.7 %)
   FIGURE vt_R_cells 0 (0.0 %)
   Clock tree: after repair, setup WNS 4.8 ps, TNS 0.0 ps, hold WNS -1.0 ps
   Global route: before repair, setup WNS -26.8 ps, TNS -1179.6 ps, hold WNS -12.6 ps
   [INFO RSZ-0046] Found 7611 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7606 hold buffers.
   Global route: setup WNS 0.1 ps, TNS 0.0 ps, hold WNS 7.3 ps

2. Figures
==========

The table compares the route stage with signoff_4 (commit 08d491c, RVT in
synthesis, 10 ps of hold margin). Slacks are on the global routes'
estimates after repair, setup at SS and hold at FF. Cells, utilization and
Vt counts were read from each 10_groute database by flow/report_final.tcl.

=========================== ================ ================
Figure                      signoff_4        groute_8
=========================== ================ ================
Setup WNS                   -7.7 ps          +0.1 ps
Hold WNS                    +8.0 ps          +7.3 ps
Hold endpoints repaired     2,114            7,611
Hold buffers                1,963            7,606
Cells after global route    99,776           104,967
Utilization                 62.27%           63.21%
Vt (L / SL / R)             28.8/22.3/48.9%  83.5/16.5/0%
Overflow                    none             none
Stage time                  24 min           46.5 min
=========================== ================ ================

3. Decision
===========

The LVT and SLVT netlist closes setup at global route, so it is kept. The
15 ps hold margin nearly quadrupled the hold buffers and doubled the stage
time, and the worst hold slack after legalization and the incremental
route was no better than at 10 ps. The margin was set to 12 ps (db9aaf2),
the largest loss measured from the global routes' estimates to the
extracted route in signoff_1, signoff_2 and signoff_4 (7.4 to 11.8 ps).
The same commit's floorplan computed a core one site narrower for this
netlist (225.504 um), so 5b177b4 sets the outline frozen at 3b04280 as it
stands.
