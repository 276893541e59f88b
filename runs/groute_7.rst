=====================================================
groute_7  -  Global route with the hold margin
=====================================================

1. Run
======

``make groute`` rebuilt the working database from floorplan to global route
with six threads at commit 61f9cd8 and the ECO changes after it: the power
grid with four-column via stacks from M6 to M9 and the M9 pairs starting
with VDD, the clock tree of cts_3, and hold repaired with 10 ps of margin on
the global routes. No detailed route followed it in this session.

2. Results
==========

The results are given below. The clock tree stage repeated cts_3 exactly
(2,616 hold buffers, port registers within 20.7 ps of the mean), so the new
grid did not change placement.

======================  ==============  ==============
Item                    Before repair   After repair
======================  ==============  ==============
Setup WNS, SS (ps)      -27.7           +0.3
Setup TNS, SS (ps)      -1,661.8        0.0
Hold WNS, FF (ps)       -8.2            +7.0
======================  ==============  ==============

Hold repair found 2,191 endpoints below the 10 ps margin and added 2,001
buffers (groute_5, without margin: 150). The route has no overflow (M2 at
48.0% of its tracks). The database then holds 99,824 cells (LVT 28.7%, SLVT
22.3%, RVT 49.0%) and 15,465 um2 of cells, 62.27% utilization; the cell count
is 176 under the ceiling of 100,000 that the specification's limits give.
The stage took 26 minutes.
