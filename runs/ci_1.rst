====================================
ci_1  -  First whole CI run, clean
====================================

1. Run
======

``.ci/run`` (which runs ``make ci``) was started on a clean build folder, with
``THREADS=4`` for the flow, because an 8-thread run shared the machine. It
ran the sign-off command's lock, design, bench, coverage and mutants groups
with ``-j 4``, then synthesis through legal placement, the constraint, macro
and supply checks in both modes, the early sign-off run on the legal
placement, the floorplan check and the four-state simulation on RTL.

2. Result
=========

Every step passed, in 1,574 s (26 min 14 s). The times are given below.

===================================================  ==========
Step                                                 Time
===================================================  ==========
Sign-off groups (mutants 661 s, bench 281 s,         about 16 min
coverage 280 s, run side by side)
Synthesis                                            about 2.5 min
Floorplan, scan swap, taps, grid                     38 s
Global placement                                     140 s
Stitching and legal placement with repair            173 s
Constraint checks, both modes                        about 2 min
Early sign-off (lock, placement, sdc, constrained,   about 2 min
exceptions)
Floorplan check and four-state simulation            about 1 min
===================================================  ==========

The verdicts were these lines.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 661 s
   SIGNOFF PARTIAL torne_sas (not signed off): 5 passed; not run: gatesim, ...
   CI-FLOW PASS: func constraints, macros and supplies
   CI-FLOW: 29413 endpoints behind clock gates held open in shift
   CI-FLOW PASS: shift constraints, macros and supplies
   PASS  constrained  19 of 19 items passed, 114 s
   CHECK FLOORPLAN PASS
   four-state reset simulation (rtl): PASS

3. Notes
========

The flow part took about 10 minutes, within the 20-minute aim, but the whole
run took 26 minutes because the mutants group alone takes 11. In shift mode
OpenSTA passes no clock edge through a clock gate held open by ``scan_en``,
so the constraint check counts the registers behind a gate, and the scan
inputs they feed, apart from unconstrained endpoints. The sign-off command
times them. The constraint check has not yet been seen to fail on a broken
constraint file.
