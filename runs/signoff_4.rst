=====================================================
signoff_4  -  First end-to-end release run
=====================================================

1. Run
======

``make signoff THREADS=8`` ran in a clean clone of commit 08d491c with an
empty build folder, from 11:01 to 15:18, and went through every stage
and every check without a stop: the first run of issue "First full pass" to
do so. 08d491c routes the whole design again in the ECO (after DRT-1231
stopped the incremental ECO route twice in signoff_2) and lets the
port-register balance move a late register only to a leaf within 30 um (in
signoff_3 one register moved 79.7 um and carried the clock-pin slew and the
hold miss).

==========================  ==========  ==========================================
Stage                       Time        Result
==========================  ==========  ==========================================
Synthesis to clock tree     17 min      port registers within 23.9 ps of the mean
                                        (placement estimates)
Global route                24 min      no overflow; setup -7.7 ps, hold +8.0 ps
                                        on the global routes' estimates
Detailed route              84 min      0 violations, 718,348 um; 34.7 GB peak
ECO (repair and re-route)   90 min      see below; 37.7 GB peak
Vt recovery                 4 min       SLVT 22.3% -> 6.3%, RVT 48.9% -> 69.1%;
                                        TT leakage 1,301.26 -> 1,162.28 uW
Fill, final, views          about 7 min
Checks                      30 min      every check and own script; verdict below
==========================  ==========  ==========================================

ECO: on the detailed route's own extraction setup was +0.3 ps at SS and
hold -3.5 ps at FF. repair_design found 69 slew violations and added 118
buffers in 66 nets with 5 resizes; setup repair changed one cell's Vt; hold
repair added 40 buffers. 164 cells were new, resized or moved. The wires of
99,347 nets were removed and every net routed again in the same session:
global route 910,411 um without overflow, detailed route 0 violations. On
the ECO's extraction setup then fell to -87.6 ps at SS (TNS -35,979.5 ps),
hold -0.5 ps at FF.

Cause, read from the route reports: the ECO's global route put 121,625 of
demand on M6 and 23,108 on M7, against 134,273 and 30,969 in the route
stage (detailed route: M6 65,153 um and M7 10,575 um against 75,566 and
17,855). The worst path (u_scanner/candidate_score into g_sorter[2]) has
two stages of about 120 ps each on long wires. The ECO's session had read
the first route's SPEF for its repair before it routed again. The same
repaired database routed globally in a fresh session (as the route stage
is) put 130,760 on M6 and 28,639 on M7, with setup -17.7 ps and hold +2.5
ps on the global routes' estimates; 11f1efc makes the ECO route such a
session. Its detailed route has not been run.

2. Verdict and misses
=====================

.. code-block:: text

   SIGNOFF FAIL torne_sas (not signed off): 25 passed; failed: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

clocks failed only on its stale pending row (clock-pin slew now 43.9 ps at
TT, limit 60); the row is removed. The misses follow.

=============  =====================================================  ===============================
Group          Miss                                                   Change from signoff_3
=============  =====================================================  ===============================
slack          setup -86.3 ps at SS, func, 2,231 of 37,935            was +2.0 ps: ECO re-route
               endpoints; output setup -7.3 ps at SS on query_ready   in the SPEF session
slack          hold -0.49 ps at FF, func and shift, 2 endpoints       was -0.42 ps on
               (u_stream_loader/code_write_data[109] to the code      query_data[11]; that path
               memory's wd_in[109])                                   now meets
electrical     slew over 0.32 ns: 16 pins at SS (worst 0.504 ns,      was 18 / 8 / 11 pins,
               u_ring_config/_1926_/A), 2 at TT, 2 at FF              worst 0.332 ns at SS
electrical     capacitance: 1 pin, u_head_sequencer/_316_/Y, 24.97    new
               fF at FF (limit 23.04)
=============  =====================================================  ===============================

The ECO's hold and slew repairs were made on the first route's wires; the
second route changed the wires, which left these few misses.

=====================================  =======================================
Figure                                 Value
=====================================  =======================================
Setup slack, func, SS / TT / FF        -86.3 / +119.1 / +203.4 ps
Hold slack, func, SS / TT / FF         +23.0 / +9.8 / -0.49 ps
Port registers from the mean, core     25.7 / 22.7 / 20.9 ps at SS / TT / FF
Clock-pin slew at TT                   43.9 ps at most (limit 60), 0 pins over
Static IR drop                         VDD 1.86%, VSS 1.69% (limit 2%)
DRC                                    deck clean on 82 sampled windows
Power, workload at TT                  81.0 mW
Final cells (no fill)                  99,934; 15,479 um2; utilization 62.31%
Wire                                   718,350 um
Routing                                0 violations, 0 opens, 0 shorts
LVS, equivalence, RTL, gate sim        pass
=====================================  =======================================

3. Own scripts
==============

Four-state reset on RTL and on the final netlist, scan shift through all 16
chains of the final netlist, the floorplan and scan check, utilization
(55.84% before repair, 62.31% final), the Vt counts (LVT 24.6%, SLVT 6.3%,
RVT 69.1%) and TT leakage (1,162.28 uW): all passed.
