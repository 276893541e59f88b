=====================================================================
patch_4  -  Release 1.2 from one commit, in one run
=====================================================================

1. Run
======

patch_4 is release 1.2's release run: the whole ECO target, its sign-off,
the release bars and the hand-off read-back from one commit, e7cc24e
(release 1.2), in a clean clone outside the working checkout, with an
empty HOME and the environment PATH, HOME, THREADS and PYTHON_EXE alone.
It ran without a break, one step after the other:

.. code-block:: text

   make eco-signoff THREADS=8
   signoff run signoff/torne_sas_eco1.toml --release -j 8 --out build/signoff/eco1_release
   make eco-handoff-check THREADS=4 READBACK_JOBS=3

The start was release 1.1's final database as run signoff_9 wrote it,
outside the checkout; ``make eco-start`` passed its three hashes
(runs/patch_2.rst, section 2). The method of every stage is that of
runs/patch_2.rst; this record gives what patch_4 gave and how it compares
with patch_2, whose clone had moved from 7763b1e to e7cc24e before its
sign-off step.

2. ECO target
=============

``make eco-signoff THREADS=8`` ran from 10:48 to 12:28 (6,008 s), exit 0.

=============================== ===================== ==========================
Stage (end time)                patch_4               patch_2
=============================== ===================== ==========================
Synthesis of the changed RTL    10:52                 4 min
Register comparison             1,162 s, 5.1 GB;      1,170 s; the same
                                only ``table_write_data[0]``
Cone and patch                  142 cells added,      the same
                                8 removed (11:12)
Route of the changed nets       176 nets, 277 s,      176 nets, 284 s,
                                4.8 GB; violations    violations 154, 20, 7, 0
                                154, 20, 7, 0
Repair round 1                  setup -2.55 ps at SS, the same
                                15 flavour swaps,
                                +0.24 ps; hold +1.92
Repair round 2                  nothing to repair     the same
Final database                  11:25                 -
Twelve Liberty views            11:27 to 11:47        20 min
Sign-off steps                  11:47 to 12:28        39 min
=============================== ===================== ==========================

The final DEF, netlist and database are patch_2's byte for byte (DEF
sha256 68d792c7..., netlist 70f6fbe4..., database 01e927cc...), and so
are the LEF and all twelve Liberty views. The GDS and SPEF differ from
patch_2's only in their date stamps (GDS records compared with the
BGNLIB and BGNSTR times left out; SPEF by ``diff``: one line,
``*DATE``). The LEF is release 1.1's byte for byte.

``make eco-wire-compare``: 102,689 nets in the start and 102,823 in the
final layout; 34 rerouted, 8 removed, 142 added, all 176 listed by the
patch; no clock net rerouted; PASS.

Every step of ``make eco-signoff-checks`` passed:

.. code-block:: text

   SIGNOFF PASS torne_sas_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   floorplan PASS
   four_state_netlist PASS
   four_state_rtl PASS
   leakage_final PASS          (TT leakage 1,128.24 uW)
   scan_shift PASS             (all 16 chains of the final netlist)
   signoff PASS
   utilization_placed PASS     (62.88 %)
   utilization_vt_final PASS   (L 26.0 %, SL 1.8 %, R 72.2 %)

The command's groups, with their times in the run:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 411 s
           note: placement: frozen.except allows 8 changes
   PASS  equiv        6 of 6 items passed, 537 s
   PASS  slack        36 of 36 items passed, 822 s
   PASS  corners      11 of 11 items passed, 831 s
   PASS  bench        16 of 16 items passed, 1088 s
   PASS  mutants      2 of 2 items passed, 2258 s
           note: survivor 0 (all): build/eco1/rtl/fetch_scheduler.sv:278: 'list_state == DRAIN' stuck at 1, in the logic of u_fetch_scheduler.win
   PASS  ir           2 of 2 items passed, 2111 s
   PASS  drc          3 of 3 items passed, 2118 s
   PASS  lvs          7 of 7 items passed, 818 s
   PASS  goals        4 of 4 items passed, 0 s
           note: cells_added = 142, with no bound
           note: cells_removed = 8, with no bound
           note: cells_resized = 15, with no bound

and placement, size, structure, design, coverage, grid, parasitics,
electrical, crossings, macros, power, exceptions, constrained, clocks,
sdc, gatesim, rtl and routing, each PASS. ``--record`` wrote release 1.2's
14 figures to the clone's ``runs/signoff.csv``; they equal the rows that
patch_2 wrote, which the checkout holds. The lock group has nothing to
compare in a clone outside the project's own folder.

The frozen figures: 142 cells added, 8 removed (the cells under
``except``), 15 resized, 0 moved, 184 nets rerouted (176 routed and the 8
that went with the dead gates), no clock net rerouted, and M8, V8 and M9
unchanged. Timing equals patch_2's: setup at SS +0.24 ps and hold at FF
+1.92 ps in both modes (runs/patch_2.rst, section 6, gives every corner).

3. Release bars
===============

``signoff run signoff/torne_sas_eco1.toml --release -j 8 --out
build/signoff/eco1_release`` ran next on the same build, from 12:28 to
13:07 (2,345 s), exit 0:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 358 s
           note: placement: frozen.except allows 8 changes
   PASS  mutants      2 of 2 items passed, 2301 s
           note: survivor 0 (all): build/eco1/rtl/fetch_scheduler.sv:278: 'list_state == DRAIN' stuck at 1, in the logic of u_fetch_scheduler.win
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_head=512 synth_cells=93174 die_area_um2=38727 core_area_um2=36419 cell_area_um2=15687 wire_length_um=6.9423e+05 power_mw=80.897 period_ns=0.889 setup_slack_ns=0.000237 hold_slack_ns=0.001918 timed_endpoints=75986 exceptions=20 excepted_endpoints=704 max_delays_ns=0.889
   SIGNOFF PASS torne_sas_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with every other group PASS as in section 2. The mutant group's one
survivor is release 1.1's, in a file that the patch does not touch. The
lock group is not applicable in the clone (no lock beside it); it passed
in the working checkout (section 5).

4. Hand-off read-back
=====================

``make eco-handoff-check THREADS=4 READBACK_JOBS=3`` ran last, from 13:07
to 13:17 (568 s), exit 0. It wrote the hand-off (GDS, LEF, netlist, SPEF,
the twelve Liberty views and a stand-alone SDC of each mode), checked both
SDCs (plain commands only) and read the views back in an empty top, each
corner and mode in a session of its own:

.. code-block:: text

   readback: PASS, every view read, every port matched, and every group's slack no better than flat and at most 10.0 ps worse

Every port group of both modes at SS, TT and FF reads 0.04 to 0.06 ps
worse than flat; the table is patch_2's byte for byte. The LEF and both
SDCs of the hand-off are release 1.1's byte for byte (compared with
signoff_9's hand-off), so the die sees the same pins, outline and port
constraints. The port groups' slacks differ from release 1.1's by up to
1.16 ps, for the reason that run refprobe_1 gives.

After the run had ended, the hand-off's own fault checks and the clock
insertion report ran on the same build from the same clone (13:17 to
13:25, exit 0), as release 1.1's make them, with the build folder named:

.. code-block:: text

   make BUILD=build/eco1 ECO_BUILD=build/eco1/unused -o build/eco1/final.odb -o build/eco1/final.spef \
        handoff-check-fails handoff-sdc-fails clock-insertion THREADS=4

* ``handoff-check-fails``: the read-back fails on release 1.2's SS func
  views with ``query_valid`` renamed (``unmatched liberty query_enable``)
  and on release 1.0's slow view (``stream_out`` hold optimistic by
  207.35 ps, setup by 16.83 ps, among others).
* ``handoff-sdc-fails``: the SDC check fails on release 1.2's written func
  SDC with a ``source`` line, a variable, a computed delay, and on an empty
  file.
* ``clock-insertion``: the table equals release 1.1's (signoff_9's build)
  line for line:

.. code-block:: text

   corner   clock     registers   min ps  mean ps   max ps  port regs  port offset
   SS       core_clk      17959    386.3    415.8    442.9        427        +27.0
   SS       ring_clk        548    230.2    238.4    258.7         20        +20.3
   TT       core_clk      17959    286.2    303.7    330.7        427        +27.0
   TT       ring_clk        548    166.3    173.3    186.5         20        +13.2
   FF       core_clk      17959    228.0    239.9    267.4        427        +27.4
   FF       ring_clk        548    129.7    136.2    145.8         20         +9.7

5. Lock
=======

The lock group needs the checkout's own folder. In the working checkout,
at 1767bdf with this record and the README's edits not yet committed,
``signoff run signoff/torne_sas_eco1.toml --only lock,design -j 2`` gave
``PASS lock 1 of 1`` and ``PASS design 14 of 14``, and the same for
``signoff/torne_sas.toml``.

6. Release 1.1's stage inputs
=============================

Release 1.1's flow was not run again. Its stages rerun when the content
stamps of their inputs change (each stamp hashes the stage's scripts,
settings and the previous stage's stamp). In a clean clone of eb3b8d6,
with run signoff_9's 15 stage stamps copied into ``build/torne_sas``,
``make build/torne_sas/final.stamp`` rewrote none of them: every stage
from synthesis to the final database has release 1.1's inputs. With one
comment line added to ``flow/pdn.tcl`` in that clone, the same command
reported ``stamp: 5_pdn.stamp changed`` and every later stamp changed.
Since 62a9391, the only change to a file that the layout stages read is
the Makefile's (the ECO's includes, the sign-off step's configuration and
logs as variables with release 1.1's values as defaults, and ``make ci``
running both designs' function checks); ``flow/``, ``rtl/``,
``constraints/``, ``design.json`` and ``signoff/torne_sas.toml`` are
unchanged. The bench and the model gained the rounding as a choice, half
up by default, and release 1.1's function checks (lock, design, bench,
coverage, mutants) run in ``make ci``: run ci_20, ``.ci/run`` in a clean
clone of eb3b8d6 with an empty HOME and THREADS=4, passed in 1,921 s
(release 1.1's and release 1.2's function checks, each SIGNOFF PARTIAL
with lock, design, bench, coverage and mutants passing and lock not
applicable in the clone, then the flow to legal placement and its checks,
and the four-state reset simulation).

7. Not run
==========

* ``make eco-start-rebuild``: the start existed and matched its hashes,
  so release 1.1 was not built again.
* The 20 fF read-back of release 1.2's views was not part of this run; it
  was made afterwards on this build by ``make eco-handoff-check-load``
  (run handoff_5).
* Release 1.1's own ``make signoff`` was not run again (section 6).
