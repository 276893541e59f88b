======================================
signoff_2  -  Second release run
======================================

1. Run
======

``make signoff THREADS=8`` was started in a clean clone of commit 4f94495
with an empty build folder. It rebuilt every stage from synthesis through
detailed route without a stop, and stopped at the ECO stage. The run went
on in the same checkout in the steps below, so it is again not an
end-to-end run of ``make signoff`` from a clean checkout.

- Synthesis to global route took 44 minutes. The global route matched run
  groute_7: setup +0.3 ps and hold +7.0 ps on the global routes' estimates,
  99,824 cells, no overflow. Detailed route took 78 minutes, peaked at 34.5
  GB and ended with 0 violations, 716,974 um of wire and 1,174,715 vias.
- ECO, first attempt (4f94495): on the routed wires' parasitics setup was
  +10.3 ps at SS and hold -4.8 ps at FF (21 endpoints). repair_design added
  123 buffers and resized 9 cells for slew, and hold repair added 20
  buffers. Legalization with the unchanged cells locked stopped on one
  buffer of u_ring_config (DPL-0036) after 158 s.
- ECO, second attempt: the checkout was moved to 3843749, which widens the
  ECO's legalization reach (``make flow final views`` found every stage
  through detailed route unchanged by their content stamps). 152 cells were
  new, resized or moved, 3,710 lay beside them, and 6,866 nets were routed
  again. The detailed route reached 14,683 violations after its first pass
  and 1,327 after the second, and stopped in the third on a pin of an
  untouched register, u_merge_unit/g_group[2].drain_entry[0][77] SE (DRT-1231,
  no access point), after 47 minutes and 38.1 GB.
- The ECO database was then set by hand to a copy of the detailed route,
  with its parasitics as the ECO's (``12_eco.odb`` and
  ``12_eco_check.spef``), so the final database carries no ECO.
- The Vt recovery stage (record "Vt recovery record, run signoff_2", section 3) stopped in its last round with
  the script of d28c8bd; ``flow/vt_recovery.tcl`` of 6ca5662 was checked
  out over it and the stage ran in 285 s. Fill, the final database, GDS,
  LEF, SPEF and the Liberty views at SS, TT and FF followed, and then
  ``make signoff-checks THREADS=8``: the command and every own script, in
  25 minutes. The command read the pending list of 4f94495.

2. Sign-off verdict
===================

The command's verdict line follows.

.. code-block:: text

   SIGNOFF FAIL torne_sas (not signed off): 23 passed; failed: ir, drc, clocks;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The groups ir and drc failed only on their pending rows, under which
nothing failed any more: both checks passed, and the rows are removed in
d60f3ca. The real misses are in the table below.

=============  ====================================================  ==============================
Group          Miss                                                  Cause
=============  ====================================================  ==============================
slack          hold -0.42 ps at FF, func and shift, 1 of 37,759      ECO not applied (DRT-1231);
               endpoints (query_data[11] to u_lut_builder/           hold met at SS (+22.4 ps) and
               in_data[11]); setup +2.0 ps at SS                     TT (+11.9 ps)
electrical     slew over 0.32 ns: 26 pins at SS (worst 0.386 ns at   ECO's slew repair not applied
               u_stream_loader/codebook_write_enable D), 9 at TT,
               13 at FF (worst 0.352 ns, g_sorter[2] sorter)
clocks         clock-pin slew 61.6 ps at TT (limit 60) on 8 of       not analysed yet; the worst
               18,507 pins, worst u_lut_builder/in_data[11] CLK      pin is a port register
=============  ====================================================  ==============================

The command's lines for these items, shortened at the end, are these.

.. code-block:: text

   fail hold/func/FF: -0.00042 ns (at least 0), query_data[11] to u_lut_builder/in_data[11]$_DFF_P_/D; 1 of 37759 endpoints miss, by 0.00042 ns in all
   fail slew/func/SS: 26 pins over; worst u_stream_loader/codebook_write_enable$_SDFF_PP0_/D 0.3863 ns (at most 0.32), g_sorter[2].u_sorter/_13101_/A 0.3418 ns (at most 0.32)
   fail slew/func/TT: 9 pins over; worst g_sorter[2].u_sorter/_13101_/A 0.3414 ns (at most 0.32), g_sorter[2].u_sorter/_13099_/B 0.3406 ns (at most 0.32)
   fail slew/func/FF: 13 pins over; worst g_sorter[2].u_sorter/_13101_/A 0.3517 ns (at most 0.32), g_sorter[2].u_sorter/_13099_/B 0.3509 ns (at most 0.32)
   fail slew/func/TT (clocks): 61.575 ps (at most 60), u_lut_builder/in_data[11]$_DFF_P_/CLK; 8 of 18507 pins over
   pass drop/VDD: 1.8409 % (at most 2), 12.9 mV at clkbuf_leaf_94_core_clk_regs (89.802, 161.19)
   pass drop/VSS: 1.691 % (at most 2), 11.8 mV at u_codebook_memory/u_macro_0/u_macro (11.978, 152.976)
   pass deck: ran 258 rules

The figures of the run, from ``runs/signoff.csv`` and the command's items,
are given below.

=====================================  =======================================
Figure                                 Value
=====================================  =======================================
Setup slack, func, SS / TT / FF        +2.0 / +178.1 / +268.0 ps
Hold slack, func, SS / TT / FF         +22.4 / +11.9 / -0.42 ps
Port registers from the mean, core     26.3 / 24.6 / 23.5 ps at SS / TT / FF
Clock-pin slew at TT                   61.6 ps at most (limit 60), 8 pins over
Static IR drop                         VDD 1.84%, VSS 1.69% (limit 2%)
DRC                                    deck clean on 82 sampled windows; 0
                                       wires, vias or cells missing from the GDS
Power, workload at TT                  80.7 mW
Synthesized cells                      92,457
Final cells (no fill, no taps)         99,824; 15,464 um2
Die, core                              38,727 um2, 36,419 um2
Wire                                   716,975 um
Routing                                0 rule violations, 0 opens, 0 shorts
LVS (metal traced to cell pins)        pass
Equivalence, RTL match, gate sim       pass
Crossings, structure, corners, sdc     pass
=====================================  =======================================

The power grid of 61f9cd8 (via stacks from M6 to M9 of four columns, M9
pairs starting with VDD) closed both the drop (VDD 2.28% in signoff_1) and
the M7.W.2 markers (149 in signoff_1). The command drew 82 of the die's 408
windows for its deck; other windows were not run.

3. Own scripts
==============

Each script ran on the same final database or netlist, with the results
below.

===============================  ======  =========================================
Script                           Result  Figure
===============================  ======  =========================================
Four-state reset, RTL            pass    3,170 core and 283 ring cycles
Four-state reset, final netlist  pass    no control output unknown after reset
Scan shift, final netlist        pass    18,507 flops in 16 chains shifted whole
Floorplan and scan check         pass
Utilization before repair        pass    55.84% (cells and taps 13,275 um2)
Utilization and Vt, final        pass    62.27%; LVT 24.2%, SLVT 3.3%, RVT 72.5%
Leakage at TT, final             pass    1,138.37 uW
===============================  ======  =========================================

The Vt recovery took TT leakage from 1,300.76 to 1,138.37 uW
(record "Vt recovery record, run signoff_2"). The constraints set no limit on clock-path
transition, so no own clock slew script ran; the command's clock-pin slew
item is the one above.

4. Next
=======

- ECO: make the detailed route of the ECO survive DRT-1231, for instance by
  destroying the wires of the pin's nets named by the router and routing
  again, as the ECO would otherwise close hold (-4.8 ps on our extraction,
  -0.42 ps at sign-off) and slew.
- Clock-pin slew: read the eight pins over 60 ps at TT; the worst is a port
  register, which the tree's port balancing may have moved onto a loaded
  leaf.
- Run ``make signoff`` again from a clean checkout once the ECO completes.
