=====================================================
place_2  -  Eight MAC lanes, both ABC scripts placed
=====================================================

1. Runs
=======

The RTL with ``MAC_LANES`` = 8 and the carry-save score adders was
synthesized twice, with ``ABC_AREA`` = 1 (the area script, which maps for
delay) and ``ABC_AREA`` = 0 (ABC's own script), both with ``-noabc`` and an
empty adder map. Each netlist was placed in its own build folder by the same
stages, at 8 and 4 threads. Timing was read at SS in ``func`` with 5% OCV,
the 10% macro derate and ideal clocks.

The stages differ from place_1 in five ways. The floorplan removes the
synthesis buffers before it sizes the outline. Global placement buffers the
ports and reweights nets once, at an overflow of 0.5, without keeping the
placer's repairs. Legalization releases ``scan_en`` from case analysis for
``repair_design``, so it gets a buffer tree, and repairs setup before the
detailed placement. Stitching gives each scan port a buffer, removes the tie
cell that drove ``scan_out`` and writes ``scan_chains.txt``. The grid gains
M8 straps joined to the M9 pins.

2. Results
==========

The figures below compare the two scripts. Cells count everything placed but
taps, after repair.

=========================  ================  ================
Item                       ``ABC_AREA`` = 1  ``ABC_AREA`` = 0
=========================  ================  ================
Cells after synthesis      107,026           93,041
Synthesis buffers removed  7,063             7,833
Core (um)                  232.58 x 166.32   226.69 x 161.46
Die (um)                   238.90 x 170.64   232.85 x 166.32
Cells after repair         106,493           91,292
Setup endpoints repaired   671               2,940
WNS (ps)                   -11.2             -4.7
TNS (ps)                   -40.4             -5.5
Hold WNS, ideal (ps)       +7.5              +8.4
Utilization after repair   59.3%             59.4%
Global placement           143 s             149 s
Legalization with repair   122 s             158 s
=========================  ================  ================

``ABC_AREA`` = 0 is kept. It has 15% fewer cells, stays under the 100,000-cell
ceiling after repair, and is nearer to meeting the period at placement. Both
die outlines keep the ratio of 1.400.

The worst paths of the kept run all start at the query head counter of the
LUT builder and select the head's bias and rounding constant.

.. code-block:: text

     -4.7  u_lut_builder/query_head[0]$_SDFFE_PP0P_/QN  ->  u_lut_builder/bias_round[15]$_DFFE_PP_/D
     -0.7  u_lut_builder/query_head[0]$_SDFFE_PP0P_/QN  ->  u_lut_builder/bias_round[12]$_DFFE_PP_/D
      1.5  u_lut_builder/query_head[0]$_SDFFE_PP0P_/QN  ->  u_lut_builder/bias_round[10]$_DFFE_PP_/D
      3.9  u_scanner/candidate_score[19]$_DFF_P_/QN  ->  g_sorter[1].u_sorter/g_entry_group[6].index_q[0][17]$_DFFE_PN_/D

The counter fans out to 40 loads through three buffers, and the 17-bit sum of
bias and rounding follows in the same cycle. In place_1 (16 lanes, synthesis
buffers kept) the worst paths ended at the fetch outputs with +53.8 ps.

3. Buffers removed without timing repair
========================================

The first placement of both netlists removed the synthesis buffers but had
only ``repair_design`` after global placement. Both missed by about 400 ps.
The tool's worst paths follow.

.. code-block:: text

   -399.8  u_lut_builder/query_half$_SDFFE_PP0P_/QN  ->  u_lut_builder/codebook_release[0]$_SDFF_PP0_/D   (ABC_AREA = 1)
   -404.7  u_head_sequencer/handoff$_SDFF_PP0_/QN     ->  g_sorter[1].u_sorter/g_entry_group[4].valid_q[1][0]$_SDFFE_PP0N_/D   (ABC_AREA = 0)

Diagnosis. The failing paths are control nets with high fanout, such as an
AND2x2 in RVT driving 40 loads at a slew of 296 ps. ABC's buffers had sized
those nets, and ``repair_design`` fixes only slew and capacitance. A trial
``repair_timing -setup`` on the first database took 75 s and reached +0.1 ps
with 219 resized cells (143 by Vt) and 41 buffers. Legalization now runs it.

4. Global placement time
========================

Global placement took 20 minutes in place_1 and 2.5 minutes here, with 8
threads. The placer now keeps none of its own repairs and reweights once, and
the netlist has 7,833 fewer buffers. The whole CI flow from synthesis to the
legal placement takes about 9 minutes.

5. Not measured
===============

The light global route of the placement report wrote no report and no
figures in these runs, so overflow at placement is not recorded here. The
global route after the clock tree gives it.
