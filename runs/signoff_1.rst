======================================
signoff_1  -  First release run
======================================

1. Run
======

``make signoff THREADS=8`` was started in a clean clone of commit 2543861
with an empty build folder. It rebuilt synthesis, floorplan, scan, taps,
power grid, placement, stitching, legalization, the clock tree (as run
cts_2) and the global route (as run groute_5), and stopped at the first
detailed route, whose options the router no longer takes (DRT-0509). The
run went on in the same checkout in the steps below. It is therefore not an
end-to-end run of ``make signoff`` from a clean checkout.

- The checkout was moved to 200d56f, which changes only the router's
  options, and ``make final views`` was run. The content stamps found every
  stage through global route unchanged, and the stages from detailed route
  on ran.
- Detailed route took 90 minutes with eight threads, peaked at 34 GB and
  ended with 0 violations, 715,262 um of wire and 1,157,929 vias.
- The ECO stage read the routed wires' parasitics (setup +2.1 ps, hold
  -10.0 ps at FF, 360 endpoints), added 12 hold buffers, and stopped 52
  minutes into its detailed route on a pin of an untouched neighbour
  (DRT-1231, no access point).
- The final database was finished from the detailed route without the ECO,
  by a copy of ``flow/finish.tcl`` that opens ``11_droute``, and the views
  were written by ``make views``.
- The first sign-off on it showed that the nets of 163 clock buffers
  inserted after the tree had the buffers' names, which Yosys and Icarus
  reject in the netlist. A one-off script renamed those nets in the final
  database, the DEF, netlist and views were written again, and
  ``make signoff-checks THREADS=12`` ran the command and the own scripts
  with the pending list of fa5712a. Commit b555abc names such nets apart
  from the start.

2. Sign-off verdict
===================

The command's verdict line follows.

.. code-block:: text

   SIGNOFF FAIL torne_sas (not signed off): 8 passed; failed: gatesim, equiv, rtl,
   structure, crossings, macros, grid, routing, power, lvs, corners, parasitics,
   clocks, sdc, constrained, exceptions, record; open: ir, drc, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every group listed as failed failed on one item only: a pending row under
which nothing failed any more ("nothing fails under the pending row:
remove the row"). All their other items passed, and those rows are removed
in 091b1f3. The four open groups hold the real misses, given in the table
below.

=============  ====================================================  ==============================
Group          Miss                                                  Cause
=============  ====================================================  ==============================
slack          hold -9.2 ps at FF (227 of 37,759 endpoints), -5.0    ECO not applied; hold on
               ps at TT (31); setup met at SS, TT and FF             extracted wires 7 ps worse
                                                                     than on global routes
electrical     38 pins over 0.32 ns of slew at SS, worst 0.342 ns,   no repair on extracted wires
               in the code memory's read select
ir             VDD 2.28% (limit 2%) at the north-west codebook       macro corner far from the
               macro; VSS 1.37%                                      M9 pins
drc            149 markers of M7.W.2 (M7 at most 640 nm wide)        M6 to M9 via stacks as wide
                                                                     as the 1.6 um M9 straps
=============  ====================================================  ==============================

The figures of the run, from ``runs/signoff.csv`` and the command's items,
are given below.

=====================================  =======================================
Figure                                 Value
=====================================  =======================================
Setup slack, func, SS / TT / FF        +6.0 / +195.8 / +296.8 ps
Hold slack, func, SS / TT / FF         +1.4 / -5.0 / -9.2 ps
Port registers from the mean           29.4 / 27.3 / 25.9 ps at SS / TT / FF
Clock-pin slew at TT                   56.2 ps at most (limit 60)
Power, workload at TT                  81.9 mW
Synthesized cells                      92,457
Final cells (no fill, no taps)         98,035; 15,335 um2
Die, core                              38,727 um2, 36,419 um2
Wire                                   715,263 um
Routing                                0 rule violations, 0 opens, 0 shorts
LVS (metal traced to cell pins)        pass
Equivalence, RTL match, gate sim       pass
Crossings, structure                   pass
=====================================  =======================================

3. Own scripts
==============

Each script ran on the same final database or netlist, with the results
below.

===============================  ======  =========================================
Script                           Result  Figure
===============================  ======  =========================================
Four-state reset, RTL            pass
Four-state reset, final netlist  pass    no control output unknown after reset
Scan shift, final netlist        pass    16 chains shifted whole
Floorplan and scan check         pass
Utilization before repair        pass    55.84% (cells and taps 13,275 um2)
Utilization and Vt, final        pass    61.92%; LVT 29.3%, SLVT 22.6%, RVT 48.0%
===============================  ======  =========================================

The constraints set no limit on clock-path transition, so no clock slew
script ran; the command's own clock-pin slew item is the one above.

4. Next
=======

- Hold: repair with 10 ps of margin on the global routes (041c42a), and an
  ECO that routes the changed cells' neighbours again.
- Slew: repair the code memory's read select on extracted wires in the ECO.
- IR and DRC: a power grid with narrower via stacks from M6 to M9 and more
  M9 feed near the codebook macros.
- Run ``make signoff`` again from a clean checkout with all of these.
