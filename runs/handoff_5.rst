=====================================================================
handoff_5  -  Views read back at 20 fF on every output, by make target
=====================================================================

1. Runs
=======

Release 1.1's views had been read back at 20 fF once, by a probe made by
hand (runs/handoff_3.rst), and release 1.2's not at all. Commit ed043cc
adds the load to the read-back itself: ``READBACK_LOAD`` replaces the
load on every output in a copy of the mode's constraints (flat session)
and in the hand-off SDC as read (views session), ``READBACK_DIR`` keeps
the results apart, and ``make handoff-check-load`` (``CHECK_LOAD``, 20 fF
by default) and ``make eco-handoff-check-load`` run it with the bounds of
``make handoff-check``: never better than flat, at most 10 ps worse. The
table fails when the two sessions of a corner and mode state different
loads. ``make handoff-check`` passes both variables empty. The new
``readback_table.tcl``, run on patch_4's read-back results, writes
patch_4's table byte for byte; ``make handoff-check`` itself was not run
again.

Two runs at 20 fF, each of both modes at SS, TT and FF, three corner and
mode pairs at once at four threads:

* Release 1.2: ``make eco-handoff-check-load THREADS=4 READBACK_JOBS=3``
  in run patch_4's clone, moved to ed043cc after patch_4 had ended. The
  views, layout and hand-off were patch_4's and were not rebuilt (make
  found nothing to do for ``views`` and ``handoff``). About 9 minutes.
* Release 1.1: ``scripts/handoff/readback.sh`` at ed043cc with
  ``READBACK_LOAD=20`` and ``READBACK_DIR`` outside the build, on run
  signoff_9's build and hand-off, as ``make handoff-check-load`` runs it.
  About 9 minutes.

Then, in patch_4's clone, ``make handoff-check-fails`` with the build
folder named, which now also gives the flat session a load of 0 fF and
gives the table views whose session states 20 fF against a layout read at
the hand-off load.

2. Results
==========

Both runs: ``readback: PASS, every view read, every port matched, and
every group's slack no better than flat and at most 10.0 ps worse``.

=============== ================================== ==============================
Release         Every port group, setup and hold   ``fetch_out`` setup at SS, func
=============== ================================== ==============================
1.1 (signoff_9) 0.04 to 0.08 ps worse than flat    -21.25 against -21.18 ps
1.2 (patch_4)   0.03 to 0.08 ps worse than flat    -22.41 against -22.34 ps
=============== ================================== ==============================

Release 1.1's figures are those of run handoff_3's probe where that probe
ran (``fetch_out`` in func at SS: -21.25 against -21.18 ps in setup, 141.61
against 141.68 ps in hold); shift mode at TT, which the probe left out,
reads 0.04 ps worse. The whole tables are in
``runs/excerpts/handoff_5_release_1_1_20fF.txt`` and
``runs/excerpts/handoff_5_release_1_2_20fF.txt``.

``make handoff-check-fails`` passed: the lost-port and release 1.0 cases
fail as before, the flat session stops at once on ``READBACK_LOAD=0``
("READBACK_LOAD must be a load in fF above 0"), and the table fails on the
load mismatch ("func slow: output load 20 in the views, hand-off in the
layout").

3. Not run
==========

* Loads other than 5 and 20 fF. Between the loads of a clock-to-output
  table the top interpolates linearly; the views' tables hold the flat
  paths measured at each of their loads.
* A chip driver other than the hand-off's ``BUFx2_ASAP7_75t_L``.
