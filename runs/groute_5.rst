=====================================================
groute_5  -  Global route of cts_2 with repair
=====================================================

1. Run
======

``flow/global_route.tcl`` of commit d444bc2 (critical nets on the layers of
least resistance) routed the database of cts_2 with eight threads, then
repaired design rules, setup and hold on the global routes with incremental
routing, and checked antennas.

2. Results
==========

The first pass overflowed and the router's extra iterations removed it. The
congestion report after repair follows.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              715930        343183           47.94%             0 /  0 /  0
   M3             1004864        407407           40.54%             0 /  0 /  0
   M4              752822        235865           31.33%             0 /  0 /  0
   M5              796849         80636           10.12%             0 /  0 /  0
   M6              613241        134016           21.85%             0 /  0 /  0
   M7              688970         31058            4.51%             0 /  0 /  0

======================  ==============  ==============
Item                    Before repair   After repair
======================  ==============  ==============
Setup WNS, SS (ps)      -29.0           0.0
Setup TNS, SS (ps)      -1,287.0        0.0
Hold WNS, FF (ps)       -9.1            -2.6
======================  ==============  ==============

Repair fixed 103 slew and 2 capacitance violations (196 buffers), 148 setup
endpoints (149 buffers, 20 cells resized) and 150 hold endpoints (150
buffers). No antenna violation was found. The stage took 9 minutes and 3.2
GB.

The hold misses left are query input registers: with the input's least
delay at 0 ns from the mean arrival, a port register clocked 26 ps after the
mean (cts_2) needs that much delay on its input path. The worst is
``query_data[34]`` at -2.6 ps.

The same database read by ``flow/report_final.tcl``: 98,035 cells (LVT
29.3%, SLVT 22.6%, RVT 48.0%), 15,335 um2 of cells, utilization 61.9% with
taps and macros over the core of 36,419 um2.
