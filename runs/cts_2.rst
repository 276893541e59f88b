=======================================================
cts_2  -  Clock tree with gated branches balanced
=======================================================

1. Run
======

``flow/clock_tree.tcl`` of commit 943f6c4 was run with six threads on the
legal placement of place_3 (the RTL of 3b04280, in which the LUT builder
takes the head's bias a cycle before it adds the rounding constant, and scan
chains stitched by clock gate within each strip). The tree is built as in
cts_1. Three steps follow it before timing repair.

- The registers of each clock gate form a group. On the built tree the
  gated groups' mean arrivals at SS lay from 57.1 ps before to 57.4 ps after
  the free registers' mean of 404.0 ps. Two buffers ahead of the free tree's
  root moved that mean to 434.5 ps, and six rounds of one buffer ahead of
  each clock gate more than 10 ps early took 161 buffers and left the groups
  from -9.9 to +24.8 ps of it.
- Port registers more than 20 ps from the mean of all registers at SS or
  FF were moved: an early one behind a buffer, a late one to the earliest
  free leaf net within 60 um. Three rounds made 67, 29 and 24 changes; the
  last round still changed registers, so the rounds do not settle yet.
- The macros' clock pins joined the nearest free leaf, 4.9 to 8.9 um away,
  as in cts_1.

2. Results
==========

================================  ===============  ===============
Item                              cts_1            cts_2
================================  ===============  ===============
Setup WNS, SS, before repair      -165.1 ps        -135.0 ps
Hold WNS, FF, before repair       -95.6 ps         -85.8 ps
Hold endpoints before repair      4,792            1,405
Hold buffers inserted             8,892            2,625
Setup WNS after repair            +4.8 ps          +1.7 ps
Hold WNS after repair             -0.5 ps          -0.0 ps
Port registers from the mean      not measured     26.4 ps at most
================================  ===============  ===============

The port register figure is read with the same latencies as the
constraints' port budgets, on placement wire estimates
(``reports/cts_port_registers_repaired.rpt``); the worst are query input
registers at +22.3 ps (SS) and +26.4 ps (FF). The run on the same 16-chain
stitch of place_2b with only the gate balancing (no free-tree delay, no
port moves) gave 6,469 hold buffers, so most of the saving comes from the
balancing, the rest from the stitch order.

3. Not checked
==============

The tree's clock-pin slew was not read in this run. The port registers are
measured on placement estimates only; sign-off reads them on extracted
wires.

4. Clock-pin slew and cts_3
===========================

The global routes of cts_2 (groute_5) were read at TT with the routes'
parasitics. Sixteen register clock pins were over 60 ps of slew, the worst
62.3 ps, all of them query input registers that the port step had moved
onto one leaf net (49 moves onto ``clknet_leaf_54``, many of them the same
registers moved again in later rounds). Run cts_3 caps the moves at eight
registers a leaf within 80 um. It gave port registers within 20.7 ps of the
mean, setup +1.7 ps, hold 0.0 ps and 2,616 hold buffers after repair, and on
its global routes (groute_6, repaired: setup +0.2 ps, hold -1.9 ps) no clock
pin over 46.4 ps at TT. A variant that fed the late registers from a new
buffer ahead of their leaf put them 52 ps after the mean and was dropped.
