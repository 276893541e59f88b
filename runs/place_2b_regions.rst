.. =============================================================================
.. place_2b_regions.rst  -  Region density and congestion of the kept placement
.. =============================================================================

==============================================
place_2b  -  Density by region and congestion
==============================================

1. Density by region
====================

The legal placement of run place_2b (commit 61b7cd6) was read with
``scripts/layout_image.tcl`` and ``scripts/region_density.py``, which scale
the plan's three regions from its 206 um outline to the die and count each
standard cell in the region of its centre. The tool's lines follow.

.. code-block:: text

   West    x    0.0 to   50.9 um  free    6768 um2  cells   3014 um2  density  45%  u_lut_builder 1096, u_lut_table 845, u_scanner 738, g_sorter 137
   Centre  x   50.9 to  149.2 um  free   11128 um2  cells   5325 um2  density  48%  g_sorter 3635, u_lut_builder 330, other 273, u_lut_table 238
   East    x  149.2 to  232.8 um  free   12637 um2  cells   6322 um2  density  50%  g_sorter 4105, u_merge_unit 834, u_fetch_scheduler 777, other 259

The plan estimated 46%, 52% and 43%. Every region stays near 50%, well under
the 65% at which earlier blocks lost timing, so the imbalance of the first
floorplan (design review R9) does not recur. The placer did not follow the
plan inside the regions: it put the LUT table and the scanner in the south
west beside the builder, not under the code macros, and spread the sorters
over the centre and the east (picture ``runs/images/place_2b_units.png``).
The code read bus therefore runs from the macros' lower edge to the south
west, which the code-read timing after routing must confirm.

2. Congestion
=============

The global route of run groute_1 (commit b9b2b35) has no overflow on any
layer, with 27.8% of all tracks and at most 52% of M2 used
(``runs/groute_1.rst``). The sorters' regions show no hot spot, so the local
shadow lists keep the copy at the head boundary off the long wires (design
review R10). A congestion map per layer was not drawn.
