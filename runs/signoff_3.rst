==================================================
signoff_3  -  Sign-off after repairs by flavour
==================================================

1. Run
======

Run signoff_3 continues run signoff_2 (record "signoff_2 - Second release
run") in the same checkout. ``flow/vt_recovery.tcl`` of the commit that
adds this record was checked out over 3843749, which ends the Vt recovery
with repairs by flavour alone: drivers of input pins slower than 290 ps to
SLVT, and cells on paths short of 1 ps of hold to RVT (record "Vt recovery
record, runs signoff_2 and signoff_3", section 2). ``make flow final views
THREADS=6`` found every stage through the ECO unchanged by its content
stamps (the ECO database is still the detailed route's copy), and ran the
Vt recovery (379 s), the leakage reads, fill, the final database and every
view. ``make signoff-checks THREADS=8`` then ran the command and every own
script in 26 minutes, beside a CI run, with the pending list of 4f94495.

2. Verdict and misses
=====================

.. code-block:: text

   SIGNOFF FAIL torne_sas (not signed off): 23 passed; failed: ir, drc, clocks;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

As in signoff_2, ir and drc failed only on their stale pending rows (VDD
1.84%, VSS 1.69%; deck clean on the drawn windows); those rows are removed
in d60f3ca. The other groups and figures are those of signoff_2 but for
slew.

=============  ====================================================  ==============================
Group          Miss                                                  Change from signoff_2
=============  ====================================================  ==============================
slack          hold -0.42 ps at FF, func and shift, 1 endpoint       none: every data cell on the
               (query_data[11] to u_lut_builder/in_data[11])         path was already RVT
electrical     slew over 0.32 ns: 18 pins at SS (worst 0.332 ns,     from 26, 9 and 13 pins; worst
               u_ring_config/staged_data[5] SI), 8 at TT, 11 at FF   at SS 0.386 -> 0.332 ns
               (worst 0.349 ns, g_sorter[2].u_sorter/_13101_/A)
clocks         clock-pin slew 61.6 ps at TT on 8 of 18,507 pins,     none
               worst u_lut_builder/in_data[11] CLK
=============  ====================================================  ==============================

The one hold miss and the worst clock-pin slew are at the same register:
its clock pin hangs on leaf clkbuf_leaf_53_core_clk_regs (13 sinks) with
18 ps of wire delay and 58 ps of slew at FF in the command's report, so the
capture edge comes late. Setup +2.0 ps at SS, power 80.7 mW at TT, leakage
1,138.63 uW at TT; Vt LVT 24.2%, SLVT 3.3%, RVT 72.5%.

3. Own scripts
==============

Four-state reset on RTL and on the final netlist, scan shift through all 16
chains of the final netlist, the floorplan and scan check, utilization
(55.84% before repair, 62.27% final), the Vt counts and TT leakage: all
passed.
