=====================================================
signoff_6  -  Release run with margins at global route
=====================================================

1. Run
======

``make signoff THREADS=8`` ran in a clean clone of commit f7e2ea9 with an
empty build folder from 21:55 to 03:44. Against signoff_5 it brings:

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
ECO round 1                 45 + 44 +   two attempts over old wires stopped on
                            78 min      DRT-1231; the third, along the guides, ended
                                        with 0 violations (section 2 and 3)
ECO round 2                 2 min       nothing to repair
Vt recovery                 8 min       mix met; TT leakage -13.7%
Fill, views, checks         33 min      verdict below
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

4. Vt recovery, fill, views and checks
======================================

The make went on from the ECO's second round at 03:11 and ended at 03:44.
The Vt recovery took 470 s (runs/vt_recovery.rst: SLVT 16.9% to 1.7%, RVT
0% to 72.2%, TT leakage 1,306.65 to 1,127.84 uW), and the checks ran side by
side in 26 minutes.

==============================  ======  =========================================
Step                            Result  Detail
==============================  ======  =========================================
signoff run --record            FAIL    27 groups pass; ir fails on VDD alone
four_state_rtl                  PASS
four_state_netlist              PASS
scan_shift                      FAIL    chains 10 and 12 one flop short (below)
floorplan                       PASS
utilization_placed              PASS
utilization_vt_final            PASS
leakage_final                   PASS
==============================  ======  =========================================

The sign-off command's lines for the failing group and the verdict:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1319 s
           fail drop/VDD: 2.0094 % (at most 2), 14.1 mV at hold19608 (90.207, 162.81)
   SIGNOFF FAIL torne_sas (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing, electrical, clock, DRC, LVS, equivalence, gate-level and
function check passed. The figures of the final database, from the
command's report:

==============================  ==================  ==================
Figure                          signoff_4           signoff_6
==============================  ==================  ==================
Setup at SS (func)              -86.3 ps            +2.09 ps
Hold at FF                      -0.49 ps            +1.16 ps
Setup at SS (shift)             not read            +679.2 ps
Port registers from the mean    25.7 ps             27.0 ps
Clock-pin slew                  43.9 ps             50.8 ps
Slew and capacitance pins       16 and 1            0 and 0
Static drop, VDD / VSS          1.86% / 1.69%       2.009% / 1.693%
Placed cells                    99,934              102,886
Utilization                     62.31%              62.83%
Wire length                     718,349 um          692,148 um
Power on the workload (TT)      81.0 mW             80.9 mW
==============================  ==================  ==================

4.1 Static drop
---------------

The drop on VDD rose from 1.86% in signoff_4 to 2.009%, 0.009 points over
the limit, at a hold buffer at the north edge (x = 90.2 um, y = 162.8 um),
in the strip of cells between two of the code macros
(``runs/images/signoff_6_route.png``). The grid is that of the frozen
floorplan. The block carries 2,952 more cells than in signoff_4, and the
drop had 0.14 points of margin there. No change to the grid was tried in
this run, since one means a run from the floorplan. The miss stands in the
pending list, and the command's ir group, run again on the same build with
its own output folder, reads it as open:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 844 s
   SIGNOFF PARTIAL torne_sas (not signed off): 0 passed; open: ir; not run: ...

4.2 Scan shift
--------------

The project's scan shift simulation of the final netlist found chains 10
and 12 one flop short, with the polarity of one flop fewer, while every
other chain and every bit of the pattern were right:

.. code-block:: text

   scan_shift: chain 10 length  1196 expected  1197 inverted, 0 of 1263 bits wrong
   scan_shift: ERROR at 60781.0 ns: chain 10: length 1196, chain description says 1197
   scan_shift: note, chain 10 polarity differs from its count of inverting stages

The kit's cell models switch in zero time, and Icarus drops their specify
delays. A flop whose clock passes more buffers of the tree than its
predecessor's therefore samples the predecessor's new value on the same
edge, and the chain looks one flop shorter. The sign-off command's own
timing of this netlist gives shift hold +1.16 ps at FF, and its gate-level
simulation passed. The simulation now gives the flops' outputs 10 ps of
clock-to-output, less than any real one. Run again on the same final
netlist, every chain passed (18,507 flops in 16 chains), and the broken case
of tests/cases still fails:

.. code-block:: text

   scan_shift: chain 10 length  1197 expected  1197 inverted, 0 of 1263 bits wrong
   scan_shift: chain 12 length  1197 expected  1197 inverted, 0 of 1263 bits wrong
   scan_shift: 18507 flops in 16 chains, 1263 pattern bits per chain
   scan_shift: PASS
   scan shift simulation (tests/cases/scan_chain_broken.v): FAIL

The pass is of the new simulation on signoff_6's netlist, run after the
release; the release's own step failed and is recorded as such.

5. Not done
===========

- ``signoff run --release`` was not run, since the verdict is not a pass.
- The hand-off views were built and read back on the detailed route
  (handoff_1), not on this final layout.
- The ECO's route along the guides was run by hand for its third attempt
  (section 2); a release from a clean checkout takes that path on its own
  since f2078a0, but has not yet done so.
