=====================================================================
handoff_3  -  Liberty views that bound the layout, read back
=====================================================================

1. Run
======

In a clone whose build folder is that of the release run signoff_7
(release 1.0's final layout), long after signoff_7's sign-off checks had
ended, the views were written and read back twice:

.. code-block:: text

   at 7cb6b9e, beside the detailed route of run signoff_8:
   make -j 3 views VIEW_THREADS=2 THREADS=2               17:57 to 18:12
   make handoff handoff-check handoff-check-fails handoff-sdc-fails \
        clock-insertion THREADS=2 READBACK_JOBS=3          266 s, exit 0

   at aa361ed (clock-to-output tables on flat paths at each load), alone:
   make -j 6 views VIEW_THREADS=2 THREADS=2               1,231 s, exit 0
   make handoff handoff-check handoff-check-fails handoff-sdc-fails \
        clock-insertion THREADS=2 READBACK_JOBS=6          157 s, exit 0

The results below are those of the second run, at aa361ed; the first gave
the same read-back table at the hand-off load. The flow's stage stamps were
recomputed first and none changed, so no stage of the layout ran again.
The hand-off SDCs and the clock-insertion report were up to date against
their inputs and were not written again: they are handoff_2's, from the
same layout and the same scripts. Before the first run the clone's files
were given one old date, since a fresh checkout is newer than the build's
GDS, LEF and SPEF, whose rules go by date.

2. Method
=========

The read-back of release 1.0's views (run handoff_2) marked four kinds of
difference against flat timing. Their causes were read from the timer.

``write_timing_model`` (OpenSTA's ``MakeTimingModel``) moves the port
delays, the output loads, the derates and the clock insertions of the
constraints aside while it builds a view, and restores them after. Each
setup arc is the data delay less the capture clock's latency plus the setup
time, each hold arc the clock latency less the data delay plus the hold
time, both on plain delays; each clock-to-output arc holds the longest
arrival at the output only (``min_max_`` is fixed at max), and is a table
on the load made from the output's driving cell. A driving cell of the
constraints stays in, so its delay enters every arc (the help of the
sign-off command says so too). A maximum delay that ignores clock latency
is not seen: the capture clock's latency is taken off the resets' arcs as
off any other.

In the top, the constraints' cell derate applies to every delay arc of a
Liberty cell, the block's clock-to-output arcs among them, and not to its
setup and hold arcs, which are checks. A probe with the new views and the
top's derate left on the block's cell (func mode, SS) gave:

.. code-block:: text

   group           setup view   flat    diff    hold view   flat    diff
   fetch_out          -18.28   23.01  -41.29       80.18  105.33  -25.15
   query_out           32.62   73.58  -40.96      105.30  131.77  -26.47
   stream_out          -0.98   37.35  -38.33      116.64  143.71  -27.07
   stream_in           38.67   38.72   -0.05       79.48   79.53   -0.05

so the views carry the block's derates and the top sets the derate of the
``torne_sas`` cell to 1.0 (integration notes, section 2.2).

The steps of ``flow/timing_model.tcl``, ``flow/derate_sdf.py``,
``flow/driver_probe.tcl`` and ``flow/fold_views.tcl`` (integration notes,
section 2.2, and each file's head) were found one at a time on signoff_7's
final layout, func mode at SS, each against the read-back:

=================================================== =============================
Step                                                Worst difference, view - flat
=================================================== =============================
Release 1.0's view (handoff_2)                      +234.8 ps (query_out hold)
Derated SDF read back, late and early views, the    +10.6 ps; the SDF reader found
reference arrivals folded in                        no instance inside a module
                                                    (2,042 cell and 20,330 wire
                                                    arcs not annotated)
Dividers after a module's path written plain        +7.8 ps (ring_in setup)
The top's driver delay taken off the port wires     +1.7 ps (fetch_out setup)
(was: the wire without any driver)
Hold checks written with their early value in both  inputs 0.00 ps; outputs
places (the SDF reader gave a hold check its late   +15.6 ps (fetch_out setup),
value); the output load's effect measured in the    since ``set_load`` after the
flat session with and without ``set_load``          parasitics' first use drops
                                                    the port nets' wires
Output tables rebuilt at the hand-off load from     +0.01 ps, 16 of 156 checks
the flat session's delays with the load in          (roundings)
A guard of 0.05 ps in the pessimistic direction     -0.04 to -0.06 ps, all checks
(7cb6b9e)
The same, read back at 20 fF on every output        +4.65 ps (fetch_out setup):
                                                    away from 5 fF the tables
                                                    followed the driving cell
                                                    alone
Output tables on flat paths measured at each load   -0.04 to -0.06 ps at 5 fF;
of the table, in a third session (aa361ed)          -0.04 to -0.08 ps at 20 fF
=================================================== =============================

3. Results
==========

========================== ======== ==================================================
Target                     Result   Detail
========================== ======== ==================================================
``views``                  pass     12 Liberty views (late and early, func and shift,
                                    SS, TT and FF), 18 sessions; in every model
                                    session all 401,399 cell and 267,513 wire delays
                                    were annotated from the derated delays
``handoff``                pass     18 views in ``build/torne_sas/handoff``
``handoff-check``          pass     every view read, every pin matched, and every
                                    port group's setup and hold slack in both modes
                                    at SS, TT and FF 0.04 to 0.06 ps worse than flat
                                    (156 checks: 17 at -0.04, 120 at -0.05, 13 at
                                    -0.06; the resets have no hold check)
``handoff-check-fails``    pass     the read-back failed on the views with
                                    ``query_valid`` renamed, and on release 1.0's
                                    slow view (signoff_7's file, committed in
                                    ``tests/cases/handoff``), optimistic in 24 of 25
                                    checks at SS, by up to 275.0 ps (``query_out``
                                    hold); this case ran at 91cc384
``handoff-sdc-fails``      pass     each of the four broken SDCs failed the check
``clock-insertion``        not run  up to date (handoff_2's report)
========================== ======== ==================================================

Worst port slack in ps at SS in func mode, before (release 1.0's view, run
handoff_2) and after (this run), view against flat:

.. code-block:: text

                   setup                                hold
   group           1.0 view  flat     new view  diff    1.0 view  flat    new view  diff
   credit_in         250.0   198.78     198.73  -0.05     133.2    68.00     67.95  -0.05
   fetch_out          -6.7    23.01      22.96  -0.05      97.7   105.33    105.28  -0.05
   query_in          204.7   148.29     148.24  -0.05     143.5    79.64     79.59  -0.05
   query_out          41.8    73.58      73.53  -0.05     366.6   131.77    131.72  -0.05
   reset_in         1013.9   815.09     815.04  -0.05      none     none      none
   ring_in          4803.4  4781.47    4781.42  -0.05      98.9    53.84     53.79  -0.05
   ring_out         4726.5  4741.54    4741.49  -0.05     122.8   134.93    134.88  -0.05
   scan_in_core      173.9   120.70     120.65  -0.05     107.5    41.11     41.06  -0.05
   scan_in_ring     4703.9  4675.22    4675.17  -0.05     210.0   160.63    160.58  -0.05
   scan_out_core     155.2   189.28     189.23  -0.05      84.2    93.90     93.85  -0.05
   scan_out_ring    4619.6  4635.67    4635.62  -0.05     287.0   294.91    294.85  -0.06
   stream_in          96.8    38.72      38.67  -0.05     143.9    79.53     79.48  -0.05
   stream_out         15.5    37.35      37.30  -0.05     312.6   143.71    143.66  -0.05

The full table of both modes at the three corners is
``build/torne_sas/reports/readback/table.txt``; at TT and FF and in shift
mode every difference lies between -0.04 and -0.06 ps as well. In the
failing case, release 1.0's view is read as the new views are, with the
derate of the block's cell at 1.0, so its clock-to-output arcs are
optimistic for setup too.

4. What was not run
===================

- The views were not written from a build of one uninterrupted ``make
  signoff``; signoff_7's build was continued by hand (runs/signoff_7.rst).
- The hand-off SDCs and the clock-insertion report were not written again
  (section 1).
- The views time the ports only. A chip driver other than the hand-off's
  ``BUFx2_ASAP7_75t_L`` was not read back.
- One probe read the views back at another load: 20 fF on every output in
  the flat constraints and in the hand-off constraints, func mode at SS, TT
  and FF and shift mode at SS and FF (the rest as in section 1). With the tables of 7cb6b9e, which followed
  the driving cell's slope away from 5 fF, the late views were optimistic
  for output setup at SS:

  .. code-block:: text

     group           setup view   flat    diff    hold view   flat    diff
     fetch_out          -16.53  -21.18   +4.65      140.47  141.68   -1.21
     stream_out          23.30   20.52   +2.78      159.56  161.91   -2.35
     query_out           31.93   30.91   +1.02      169.28  170.24   -0.96

  With the tables of aa361ed every group at 20 fF read 0.04 to 0.08 ps
  worse than flat in each of the five (``fetch_out`` in func at SS: -21.25
  against -21.18 ps in setup, 141.61 against 141.68 ps in hold). Between
  the tables' loads the top interpolates linearly; loads other than 5 and
  20 fF, and shift mode at TT, were not read back at another load.
