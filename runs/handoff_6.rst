=====================================================================
handoff_6  -  Release 1.3's views made again on signoff_10's layout
=====================================================================

1. The miss
===========

``make handoff handoff-check`` on run signoff_10's build (runs/signoff_10.rst)
failed on one group: the late views read ``query_in`` setup 0.27 ps (SS) and
0.58 ps (TT) better than flat, in func and shift mode alike; every other
group, and ``query_in`` at FF, read 0.04 to 0.06 ps worse. The group's worst
path ends at ``u_lut_builder/ready$_SDFF_PP1_/D``, which the repaired
``query_ready`` feeds from ``query_valid`` through an AO21, an OA211 and an
OAI21; every other input group ends at a port flop behind buffers.

2. Cause
========

One probe, in sessions of its own at TT in func mode on signoff_10's final
database and SPEF (outside the checkout, four threads): ``report_checks``
from ``query_valid`` to the ready flop's D pin, once with the mode's
constraints as signed off (the views' flat session) and once as the views'
model session times it (constraints without drivers, loads and derates, the
derated SDF read back). Cell by cell the two agree but at one cell
(excerpt: runs/excerpts/handoff_6_query_valid_path.txt):

.. code-block:: text

   u_lut_builder/_17263_/Y (OA211x2_ASAP7_75t_R), B falling to Y falling
   flat                     36.7168 ps
   model session            36.0957 ps

The SDF of the flat session holds four IOPATH lines from B to Y for that
cell: the unconditional one (fall 34.376890 ps late) and three under a COND
(``~A1 & A2 & C``, ``A1 & ~A2 & C``, ``A1 & A2 & C``; the last 34.968369 ps
late). The flat timer times the path through every one of the cell's arcs
between the two pins and keeps the worst, 34.968369 x 1.05 = 36.7168 ps.
After ``read_sdf`` the model session took 34.376890 x 1.05 = 36.0957 ps for
the path: no arc from B to Y carried the larger value of its COND line, and
the worst of them was the unconditional line's. The 0.62 ps less on the
arc, less the views' guard of 0.05 ps, is the 0.57 to 0.58 ps by which the
TT views read better than flat. Why ``read_sdf`` gives the conditional arcs the unconditional
value (the COND lines not matched to the Liberty's ``sdf_cond``, or matched
and then overwritten) was not traced further; the mend does not depend on
it.

The same can hold for every cell with conditional arcs: in each mode and
corner's SDF, 285,315 groups of lines share their two pins (gates with
conditions on their other inputs, the clock gates' CLK to GCLK arcs, the
flops' conditional setup and hold checks). Only a port whose worst path
passes such an arc can read wrongly; on every earlier build every group
read back within the views' guard.

3. Mend
=======

Commit 14a1b91: ``flow/derate_sdf.py`` gives every IOPATH line of a group
of lines between the same two pins of a cell the group's worst values,
value by value (the lowest early and the highest late delay), before the
derates, and every SETUP or HOLD group of a flop, its conditions left out,
its highest value. An empty value ``()`` stays empty and adds nothing. The
layout is not touched: no input of any stage up to ``make final`` changed.
``make views-unit`` gains an OA211x2 with three conditional arcs from B to
Y, a flop with conditional setup and hold checks and a broken case (a group
whose lines hold different numbers of values); on the script before the
mend it fails 4 items, on the mended one it passes.

The probe's model session on the mended script's SDF reads the OA211x2 at
36.7168 ps, as flat. Of the 12 Liberty views, the func TT late and early
views were compared with signoff_10's first ones: each differs in one value,
the setup arc of ``query_valid`` at the ready flop, -53.45509 against
-52.83404 ps.

4. Runs
=======

In run signoff_10's clone (``/var/cache`` outside the checkout), moved to
each commit with the same empty HOME, on signoff_10's final database:

.. code-block:: text

   at 14a1b91:
   make -j 6 final views THREADS=8              821 s, exit 0   (no stage rebuilt;
                                                                  12 views in 6 chains)
   make handoff handoff-check THREADS=8         163 s, exit 0
   make handoff-check-load THREADS=8            179 s, exit 0
   make handoff-check-fails handoff-sdc-fails   exit 0

   at a49b95c (comments of flow/timing_model.tcl, documents), THREADS=4,
   beside run ci_27:
   make -j 4 final views THREADS=4             1465 s, exit 0   (no stage rebuilt)
   make handoff handoff-check                   219 s, exit 0
   make handoff-check-load                      172 s, exit 0
   make handoff-check-fails handoff-sdc-fails    12 s, exit 0

5. Results
==========

``make handoff-check`` at 14a1b91: PASS, every port group of both modes at
SS, TT and FF 0.04 to 0.06 ps worse than flat. The four lines that failed
on signoff_10's first views (excerpt: runs/excerpts/handoff_6_readback.txt):

.. code-block:: text

   mode   corner   group      setup lib   flat      diff
   func   slow     query_in     181.69    181.74    -0.05    (first views: 182.01, +0.27)
   func   typical  query_in     293.06    293.10    -0.04    (first views: 293.68, +0.58)
   shift  slow     query_in    9296.83   9296.88    -0.05    (first views: 9297.15, +0.27)
   shift  typical  query_in    9402.84   9402.89    -0.05    (first views: 9403.46, +0.57)

Every other line of the table equals the first views' table.

``make handoff-check-load`` (20 fF on every output, in the flat constraints
and the hand-off SDC alike) at 14a1b91: PASS, every group 0.01 to 0.13 ps
worse than flat; the largest differences are ``query_out`` hold at SS
(0.12 ps func, 0.13 ps shift) and the smallest ``query_out`` setup at TT
(0.02 ps func, 0.01 ps shift).

``make handoff-check-fails``: the read-back failed on the views with
``query_valid`` renamed (an unmatched and a missing pin), on release 1.0's
slow view (optimistic by up to 298.30 ps, ``query_out`` hold), on a load of
0 fF and on a load mismatch. ``make handoff-sdc-fails``: each of the four
broken SDCs failed its check.

At a49b95c, whose changes to the views' scripts are comments, the 12
Liberty views came out byte for byte those of 14a1b91, and both read-back
tables (5 fF and 20 fF) equal 14a1b91's line for line; both fault targets
failed their broken inputs again.

6. What was not run
===================

- The layout and its sign-off are signoff_10's; neither was run again. The
  sign-off command does not read the Liberty views.
- Only the func TT views were compared value by value with signoff_10's
  first views; the first views of the other corners and modes had been
  overwritten.
- The cause inside ``read_sdf`` (section 2) was not traced.
- A chip driver other than the hand-off's ``BUFx2_ASAP7_75t_L``, and loads
  other than 5 and 20 fF, were not read back.
