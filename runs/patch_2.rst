=====================================================================
patch_2  -  Release 1.2, functional ECO on release 1.1's layout
=====================================================================

1. Runs
=======

Release 1.2 rounds table entries half to even (TORNE-SAS interface,
section 5.1). The change was made by ``make eco-signoff`` on release 1.1's
final database, in three runs on this machine, each at ``THREADS=8`` from
the same verified start.

======== ================================ ============================================
Run      Command, commit                  Purpose
======== ================================ ============================================
patch_1  the ECO's stages one at a time   development run in the working checkout;
         in the working checkout, the     the patch stage at 4 threads, the rest at
         sign-off steps at 4 threads      8; its sign-off found the two faults of
                                          the configuration named in section 6
patch_2  ``make eco-signoff THREADS=8``   release run, in a clean clone with an
         in a clean clone of 7763b1e      empty HOME (environment: PATH, HOME,
                                          THREADS, PYTHON_EXE), uninterrupted
patch_3  ``make eco-rtl eco-synth         second run to the final database, beside
         eco-start build/eco1/final.odb`` patch_2, for the comparison of section 5
         in a clean clone of 7763b1e
======== ================================ ============================================

A first attempt of patch_2 at 2d0d0cf stopped in the route stage, since
the route sessions read the platform's location from FLOW_HOME, which an
empty environment lacks. Commit 7763b1e passes it from make. Before
patch_2's sign-off step began, its clone was moved to e7cc24e, which
changes only the sign-off configuration's bound on rerouted nets
(section 6); no file that a layout stage reads differs between the two
commits.

2. Start
========

The start is release 1.1's final database as run signoff_9 wrote it,
outside the checkout. ``make eco-start`` passed it: its final DEF, netlist
and database match the hashes of ``eco/start.sha256``.

=============== ==================================================================
File            sha256
=============== ==================================================================
``final.def``   b3d823b03633e514fff636fb5cf2314a745687b1904c4b0bfcfe18f2b89798a2
``final.v``     a553f8771c9e070a03270fccda727f1272445d5ca8ab63ebd8f34155ba20937a
``final.odb``   567e2ee6b4b30b9109bac7ea916af1fb48a9cf7d32d37490e8feb8dca7bfe31f
=============== ==================================================================

Run signoff_7's build (release 1.0, the same layout) has the same three
hashes. ``make eco-start-fails`` gives the check a start whose DEF has one
placement moved by one database unit (``FILLER_0_10`` at x = 4,159 in place
of 4,158), and the check stops: ``final.def: FAILED``, "is not release
1.1's final database".

3. Synthesis and the changed registers
======================================

The changed RTL was synthesized with the release's settings. The same
configuration on the released sources, in another folder, gave release
1.1's netlist again in all 104 modules (compared with attributes left out).
On the changed sources six modules differ: ``lut_builder``, whose source
changed, and ``lut_table``, ``merge_unit`` and three of the four sorters,
whose sources did not. The changed netlist has 93,174 cells against
92,077.

``eco/register_diff.tcl`` flattens both netlists into gates with Yosys,
keeps only port and register-state names, cuts the SRAM macros out as
ports, and proves each matched point for one step with the registers as
free inputs (``equiv_simple -seq 1``). In patch_2, 19,420 points, 1,170 s,
5.1 GB:

.. code-block:: text

   Found 19420 $equiv cells in equiv:
     Of those cells 19419 are proven and 1 are unproven.
     Unproven $equiv ...: \u_lut_builder/table_write_data[0]$_SDFF_PP0_/IQN_gold ...

Only ``u_lut_builder/table_write_data[0]`` has another next state. The
clock gates are modelled as an AND of clock and enable, so a changed
enable would not show here; the sign-off command's equiv group compares
the final layout with the resynthesized netlist, enables included.

4. Patch, route and repair
==========================

The cone of the changed register's D input in the changed netlist, back to
registers and ports, is 142 cells (20 of them synthesis buffers) with 25
leaves: ``shift[3:0]`` and ``total[20:0]`` of the LUT builder. The patch
stage removed the 405,395 fillers, created the 142 cells and 142 nets,
moved the register's D pin to the new cone, and removed the 8 gates of the
old cone that then fed nothing. The new cells were legalized with every
start cell locked, one free site beside each, and 7,129 placement
blockages over the sites under 6 or more held M2 and M3 segments within
two sites (the window: 30 um around the cells). Total displacement was
628.5 um, at most 11.9 um.

In patch_1, the cells were first legalized without those blockages, into
the holes of the old cone among the registers the cone reads. The route
of the changed nets then left 11 to 55 shorts on M2 against held wires at
the new cells' pins after 28 passes, and was stopped. With the blockages
it ended clean in four passes.

The route held all 102,646 other nets as special wiring in a scratch
session (each one's shapes checked against its wire), routed the 176
changed nets and copied their wires into the patched database, then
compared every net of the result with its input shape for shape.

================================== ============================================
Item                               patch_2
================================== ============================================
Nets routed                        176 (142 new, 34 that had wires)
Violations after each pass         154, 20, 7, 0
Route stage                        284 s, 4.8 GB
Held nets compared                 102,647 nets, 2,311,806 shapes, and VDD, VSS
Repair round 1                     setup -2.55 ps at SS on
                                   ``shift[1]`` to ``bias_round[15]``, whose
                                   path the new loads on ``shift[1]`` slowed;
                                   15 cells to a faster flavour, +0.24 ps;
                                   no buffer, no net to route
Repair round 2                     nothing to repair (setup +0.24 ps, hold
                                   +1.92 ps, no slew or capacitance miss)
================================== ============================================

``make eco-wire-compare`` compares every net of the start with the final
layout: 34 nets rerouted, 8 removed and 142 added, all of them listed by
the patch, and no clock net rerouted. ``make eco-wire-compare-fails``
removes the wire of one clock leaf (``clknet_leaf_42_g_sorter[2]...``) and
the comparison fails.

5. Repeatability and the view of the die
========================================

patch_2 and patch_3 ran side by side from the same start at the same
thread count. Their final DEF (sha256 68d792c7...), netlist and database
are byte for byte the same, and so is patch_1's final DEF. patch_3 took
2,198 s to the final database: synthesis 4 min, register comparison
19 min, patch 1 min, route 5 min, extraction 2 min, repair rounds 5 min.

The LEF abstract of the ECO's layout is byte for byte release 1.1's, so
pins, pin order and outline are unchanged. The Liberty views differ from
release 1.1's (for example, the cell area grows by 11.7 um2 and some
clock-to-output arcs by 1.2 ps at SS).

6. Sign-off
===========

patch_2 ran from 07:56 to 09:33 (5,795 s), exit 0: synthesis 4 min,
register comparison 19 min, cone and patch 2 min, route 4 min,
extraction 2 min, repair rounds 5 min, fill, final extraction, GDS and LEF
2 min, the 12 Liberty views 20 min, and the sign-off steps 39 min. Every
step of ``make eco-signoff-checks`` passed:

.. code-block:: text

   SIGNOFF PASS torne_sas_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   floorplan PASS
   four_state_netlist PASS
   four_state_rtl PASS
   leakage_final PASS
   scan_shift PASS
   signoff PASS
   utilization_placed PASS
   utilization_vt_final PASS

The command's lines of the groups that touch the change:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 278 s
   PASS  frozen       10 of 10 items passed, 366 s
   PASS  lvs          7 of 7 items passed, 810 s
   PASS  bench        16 of 16 items passed, 1153 s
   PASS  slack        36 of 36 items passed, 1179 s
   PASS  gatesim      24 of 24 items passed, 1649 s
   PASS  rtl          6 of 6 items passed, 2004 s
   PASS  drc          3 of 3 items passed, 2004 s
   PASS  mutants      2 of 2 items passed, 2211 s
   PASS  goals        4 of 4 items passed, 0 s

The lock group has nothing to compare in a clone outside the project's
own folder; in patch_1, in the working checkout, it passed. ``--record``
wrote release 1.2's 14 figures to ``runs/signoff.csv`` under the name
``torne_sas_eco1``; release 1.1's rows are unchanged. Timing is the whole
block's in both modes at SS, TT and FF, and the own scripts are those of
release 1.1 on the ECO's build: the scan shift through all 16 chains of
the final netlist, the four-state reset on the changed RTL and on the final
netlist, the floorplan and scan check, utilization, Vt counts and TT
leakage.

The release bars ran next on the same build, from 09:34 to 10:13
(2,338 s), with the configuration of e7cc24e:

.. code-block:: text

   signoff run signoff/torne_sas_eco1.toml --release -j 8 --out build/signoff/eco1_release
   PASS  frozen       10 of 10 items passed, 362 s
           note: placement: frozen.except allows 8 changes
   PASS  mutants      2 of 2 items passed, 2248 s
   PASS  goals        4 of 4 items passed, 0 s
           note: cells_added = 142, with no bound
           note: cells_removed = 8, with no bound
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS torne_sas_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The mutant group's one survivor is release 1.1's (``fetch_scheduler.sv``
line 278, ``list_state == DRAIN`` stuck at 1), whose file the patch does
not touch.

Beside the sign-off, ``make eco-handoff-check THREADS=4 READBACK_JOBS=3``
ran on the same build (555 s, exit 0): both hand-off SDCs were written and
checked and are byte for byte release 1.1's, and the read-back passed, every
port group of both modes at SS, TT and FF 0.04 to 0.06 ps worse than flat.

Release 1.1's figures are those of run signoff_9's sign-off report; the
ECO's are those of patch_2's.

=============================== ============ ============ ============ ============
Figure                          Release 1.1  Release 1.2  Release 1.1  Release 1.2
                                func         func         shift        shift
=============================== ============ ============ ============ ============
Setup slack at SS, ps           +0.24        +0.24        +676.86      +676.86
Setup slack at TT, ps           +131.0       +131.0       +749.76      +749.76
Setup slack at FF, ps           +184.17      +183.95      +789.17      +789.17
Hold slack at SS, ps            +13.67       +13.67       +13.67       +13.67
Hold slack at TT, ps            +7.43        +7.43        +7.43        +7.43
Hold slack at FF, ps            +1.92        +1.92        +1.92        +1.92
=============================== ============ ============ ============ ============

=============================== ============== ==============
Figure                          Release 1.1    Release 1.2
=============================== ============== ==============
Placed cells                    102,983        103,117
Cell area, um2                  15,675.8       15,687.5
Utilization, final              62.85%         62.88%
Vt mix (L, SL, R)               26.0, 1.8,     26.0, 1.8,
                                72.3%          72.2%
Leakage at TT, uW               1,127.89       1,128.24
Wire length, um                 692,781        694,226
Power on the workload at TT     80.9 mW        80.9 mW
Static drop, worst rail         1.69%          1.69%
=============================== ============== ==============

The frozen group compares the final layout with the start: ports, pins,
pin order, outline, clock tree and placement are kept, and M8, V8 and M9
are unchanged. Its figures are 142 cells added, 8 removed (the cells under
``except``), 15 resized (the flavour swaps), 0 moved and 184 nets
rerouted: the 176 routed and the 8 that went with the dead gates, as the
wire comparison counts them too.

patch_1's sign-off ran on the same layout with the configuration as it
stood then, and found two faults of that configuration, both corrected
before patch_2. Its frozen group failed the placement item on the 8
removed gates, which the configuration did not yet list under ``except``.
Its figures gave 184 rerouted nets, where the bound added to the
configuration after that run had started said 176, the nets that the route
handled.

7. Not run
==========

* No run of the whole target from one commit: patch_2's clone was moved
  from 7763b1e to e7cc24e before its sign-off step (section 1).
* ``make eco-start-rebuild``: the start existed and matched its hashes, so
  release 1.1 was not built again.
* For release 1.2's build: ``handoff-check-fails``, ``handoff-sdc-fails``,
  the clock-insertion report and the 20 fF read-back.
* patch_3 stopped at the final database; its GDS, views and sign-off were
  not made, and only its DEF, netlist and database were compared.
* Release 1.1's own ``make signoff`` was not run again. Its function checks
  ran in CI run ci_19 at 7763b1e and passed, and no file that its stages
  hash was changed (``flow/``, ``rtl/``, ``constraints/`` are as at
  62a9391).
