=================================
cts_1  -  First clock tree stage
=================================

1. Run
======

``flow/clock_tree.tcl`` was run on the kept placement of place_2
(``ABC_AREA`` = 0) with both corners loaded (SS for setup, FF for hold). The
eight macro clock pins were taken off ``core_clk`` before the tree was built
and each was then joined to the nearest ungated leaf buffer of the register
tree, 5.1 to 7.6 um away. The tree uses ``BUFx12_ASAP7_75t_L`` only, with
clock wires estimated on M5. The constraints were then read again with
``clock_tree_built`` set, and setup and hold were repaired with wires
estimated from the placement.

2. Results
==========

The figures below come from the third run, the first one to finish.

================================  =================  ================
Item                              Before repair      After repair
================================  =================  ================
Setup WNS, SS (ps)                -165.1             +4.8
Setup TNS, SS (ps)                -11,050.6          0.0
Hold WNS, FF (ps)                 -95.6              -0.5
Hold endpoints below 0            4,792              a few
================================  =================  ================

Setup repair resized 122 cells (80 by Vt), added 75 buffers and cloned 16
cells. Hold repair added 8,892 buffers, 2.9% of the area. The latest register
clock arrival at SS is 448.6 ps (``u_scanner/memory_valid``), against 154.1 ps
at the earliest clock gate.

3. Failures
===========

The first two runs stopped in the last legalization. The tool's own lines
follow.

.. code-block:: text

   [INFO RSZ-0032] Inserted 9982 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

Diagnosis. With a hold margin of 10 ps the repair added 9,982 buffers. The
two cells that found no place were ``stream_data`` input registers in the
channel between two code macros, where the stream inputs' hold buffers
gather. A hold margin of 0 gave 8,892 buffers and the same failure. The last
legalization now runs without the one-site padding on each side, and passes.

Most hold endpoints are scan inputs. The worst one left follows.

.. code-block:: text

   227.7  clock network delay  g_sorter[1].u_sorter/stored_index[3][70]  (behind a clock gate)
   273.9  clock network delay  g_sorter[1].u_sorter/read_pointer[45]     (ungated)
    -0.5  slack at read_pointer[45]/SI, fast corner

Chains are stitched by location, so a gated register often feeds the scan
input of an ungated neighbour about 46 ps later on the tree. Ordering each
chain by clock gate, or balancing gated against ungated branches, would
remove most of these buffers. That is not done yet.

4. Not checked
==============

The port registers' spread around the mean arrival (30 ps) and the clock
slew at every tree pin were not measured in this run.
