================================================
place_1  -  First placement of the full design
================================================

1. Run
======

The full RTL at ``MAC_LANES`` = 16 was synthesized by ORFS at the slow corner
and taken through the project's own stages: floorplan, scan swap, taps, power
grid, timing-driven global placement, scan stitching, electrical repair and
legal placement. Timing was read at SS in ``func`` with 5% OCV, the 10% macro
derate, uncertainty, scan flops and clock gates in, and ideal clocks.

2. Size
=======

Synthesis gave the figures below, far above the 50,000 cells that the plan
estimated. The flop count is near the estimate (18,717 against 17,700), so the
excess is logic and inverters that the delay-mapping ABC script adds.

.. table:: Cell counts after synthesis

   ======================  ===============  ===========================
   Item                    Count            Note
   ======================  ===============  ===========================
   Cells                   117,244          7,164 buffers included
   Flops                   18,717           all swapped to SDFH
   Clock gates             77
   Vt (L, SL, R)           22%, 36%, 42%
   Cell area (SDFH size)   16,128 um2       taps excluded
   ======================  ===============  ===========================

The stock ABC speed script without ``-noabc`` gave 95,758 cells and 9% less
area on the same RTL (synth_2). It was not placed.

3. Floorplan
============

The outline came from the netlist at 56% utilization and a 1.4 ratio: the core
is 241.97 x 172.80 um and the die 246.29 x 177.12 um. The die ratio was 1.391
in this run, since the bottom margin took up the rounding of the core top to
the 2.16 um grid. The floorplan script now widens the die to keep 1.4.
Utilization before repair is 55.85% (16,292 um2 of cells and taps, 7,063 um2
of macros, 41,813 um2 of core).

4. Timing and congestion
========================

Setup is met at placement with ideal clocks: WNS and TNS are 0, and the worst
path has 53.8 ps of slack. The ten worst endpoints are listed below.

.. code-block:: text

     53.8  u_fetch_scheduler/credit_level[0][4]  ->  u_fetch_scheduler/fetch_data[5]
     61.2  u_fetch_scheduler/credit_level[0][4]  ->  u_fetch_scheduler/fetch_data[1]
     64.6  u_merge_unit/list_last_rank[4]        ->  u_fetch_scheduler/second_rank[1][20]
     64.7  u_fetch_scheduler/credit_level[0][4]  ->  u_fetch_scheduler/fetch_data[2]
     71.9  u_fetch_scheduler/credit_level[0][4]  ->  u_fetch_scheduler/fetch_data[3]
     73.8  u_merge_unit/list_last_rank[4]        ->  u_fetch_scheduler/second_rank[1][18]
     76.8  u_fetch_scheduler/credit_level[0][4]  ->  u_fetch_scheduler/fetch_data[7]
     79.2  u_lut_builder/operand_centroid_data[23] ->  u_lut_builder/product[2][15]
     79.4  u_fetch_scheduler/first_valid[3]     ->  u_fetch_scheduler/fetch_data[10]
     80.2  u_fetch_scheduler/credit_level[0][4]  ->  u_fetch_scheduler/fetch_data[4]

The sorter insertion (u_scanner/candidate_score to the sorter entries) follows
at 84 ps. A light global route found no overflow, with 22.3% of the tracks
used (M2 49%, M3 39%, M4 24%). Placement density is 0.46 in the median 4 um
bin, 0.56 at the 95th percentile and 0.70 at most; the macro channels are
filled to the same density as the open rows.

5. Failures and open points
===========================

- Timing-driven global placement took 20 minutes, most of it in the
  rebuffering of every net inside the placer. CI needs it well under that.
- ``scan_en`` (18,795 pins) was not buffered by repair_design, since case
  analysis holds it constant. Its tree must be built before clock tree
  synthesis.
- The first grid tried M8 straps over the M6 straps. M6 and M8 both run east
  to west, and pdngen found no connection between them (PDN-0179, unrepaired
  channels). The grid now joins M6 to the M9 pins by via stacks whose M7 and M8
  pads carry no strap, so it has no M8 mesh.
- The layout picture from KLayout shows rows, macros and pins but no cell
  outlines. OpenROAD's save_image fails without a display (GUI-0078).
- The early sign-off run failed ``sdc`` only because the scan ports and the
  shift-mode data ports had no budget in the configuration; those entries were
  added afterwards. lock, placement, constrained and exceptions passed. Run
  again on the same placement with those entries, it gave SIGNOFF PARTIAL
  with all five checks passed (76,826 timed endpoints, 20 exceptions).
- Hold, clock tree, routing and DRC were not run.
