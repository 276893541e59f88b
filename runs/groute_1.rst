=====================================
groute_1  -  First global route
=====================================

1. Run
======

``flow/global_route.tcl`` routed the database of cts_1 on M2 to M7 (clock
nets on M4 to M7) with a layer adjustment of 0.3, then checked antennas and
timed the design with parasitics from the global routes.

2. Results
==========

The router found room everywhere. Its congestion report follows.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              715063        371534           51.96%             0 /  0 /  0
   M3             1004433        424666           42.28%             0 /  0 /  0
   M4              752786        260640           34.62%             0 /  0 /  0
   M5              795704         85789           10.78%             0 /  0 /  0
   M6              613241        122141           19.92%             0 /  0 /  0
   M7              688910          5512            0.80%             0 /  0 /  0
   Total          4570137       1270282           27.80%             0 /  0 /  0

Routing took 4 minutes 24 seconds and left 930,685 um of wire. No antenna
violation was found (the kit's LEF has no antenna rules).

Timing on the routed wires is far from the placement's estimate, as given
below.

======================  ===========  ===============
Item                    cts_1        Global route
======================  ===========  ===============
Setup WNS, SS (ps)      +4.8         -697.7
Setup TNS, SS (ps)      0.0          -161,866.1
Hold WNS, FF (ps)       -0.5         -292.0
======================  ===========  ===============

3. Diagnosis so far
===================

The worst paths carry a few very slow stages, not many slow ones. On the
worst setup path a NAND3x1 drives 37.8 fF at a slew of 623 ps. On the worst
hold path a clock leaf net of 12 registers, driven by a BUFx12, reaches one
register 160.7 ps late at a slew of 483.6 ps, at the fast corner.

.. code-block:: text

    12   46.9   12.3   49.8  276.5 ^ clkbuf_4_7__f_u_stream_loader/g_slot[1].codebook_slot_clock/Y (BUFx12_ASAP7_75t_L)
                483.6  160.7  437.2 ^ u_stream_loader/g_slot[1].bias[109]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Such delays need a long and resistive route. The database shows why: the
leaf buffer stands at x = 132.2 um, while its twelve registers lie between
x = 81.5 and 88.0 um (y = 147 to 157 um), so its net spans about 50 um. The
buffer was built at its sinks' centre and was then moved by the last
legalization of the clock tree stage, after hold repair had filled the
loader's area beside the code macros with buffers. The slow signal nets are
likely moved cells of the same kind, which is not yet checked. The router
also warns that all 487 signal pins lie partly outside the die (GRT-0036),
because each pin shape is centred on the die edge.

4. Repair on the global routes
==============================

A second run added ``repair_design`` and ``repair_timing`` with incremental
global routing. ``repair_design`` fixed 130 slew and 5 capacitance
violations with 281 buffers and brought the setup WNS to -209.2 ps at 1,900
endpoints. ``repair_timing`` then made no move in 7 minutes and was stopped.
Detailed routing was not started, since timing is far from met.

5. Clock buffers held in place
===============================

The clock tree stage now fixes the tree's buffers before hold repair. Run
again with that change, it gave the same figures after repair (setup +4.8 ps,
hold -0.5 ps, 8,892 hold buffers). A global route of it without repair gave
the line below.

.. code-block:: text

   GRT measure: setup WNS -304.3 ps, TNS -155776.7 ps, hold WNS -129.4 ps, hold TNS -7476.3

That is 393 ps of setup and 163 ps of hold better than groute_1, but still
far from met. Some leaf buffers still lie about 100 um from their farthest
sink (for example ``clkbuf_4_15__f_u_scanner/code_clock`` at 120 um), so the
clustering of the gated trees needs reading too.

6. Next steps
=============

- Fix the clock buffers in place before hold repair, so that legalization
  moves the new buffers instead, and count the cells that legalization moved
  far.
- Move the pins inside the die edge.
- Order the scan chains by clock gate to cut the hold buffers of cts_1.
