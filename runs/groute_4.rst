=====================================================
groute_4  -  Layer assignment of the critical nets
=====================================================

1. Run
======

The database of groute_3 (the tree of cts_1 with its buffers fixed before
hold repair) was routed globally three times with the same layer adjustment
of 0.3 on M2 to M7, each with four threads, and timed on the global routes
with both corners loaded. No repair followed the routes.

2. Cause read first
===================

On the worst setup path of groute_3 (-304.3 ps, from
``u_lut_builder/query_head[0]`` to ``bias_round[3]``) two nets alone cost 261
and 134 ps. Their cells lie far apart: the path runs from x = 84 um to the
loader's slot registers at x = 180 um and back to x = 58 um, and the routes
of such nets on M2 and M3 (46 and 36 ohm/um in the platform's layer table,
against 12 on M6) are slow. Two fixes followed: the select and the rounding
sum were split over two cycles in the RTL, and the router was told to put
the critical nets on the layers of least resistance.

3. Results
==========

=====================================================  =========  ===========  =========
Options                                                Setup WNS  Setup TNS    Hold WNS
=====================================================  =========  ===========  =========
none (groute_3)                                        -304.3     -155,776.7   -129.4
``-resistance_aware``                                  -33.0      -1,113.7     -20.3
``-critical_nets_percentage 20 -resistance_aware``     -22.2      -673.0       -22.8
=====================================================  =========  ===========  =========

Times are in ps, setup at SS and hold at FF. Each route took 4 to 5 minutes
and gave no congestion error. The worst setup path left is a normal logic
path of the MAC lanes (an operand register with a fanout of 20 at a slew of
250 ps), which repair after global route can reach. The last option set is
kept in ``flow/global_route.tcl``.
