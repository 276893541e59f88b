==========================================================
cts_4 to cts_6  -  Late port registers lifted up the tree
==========================================================

1. Runs
=======

The clock trees of signoff_5 and signoff_6 placed one port register 37.1 ps
after the mean arrival of ``core_clk`` at SS (32.7 ps at FF), against the
specification's limit of 30 ps (Floorplan and clocking, Clock tree). It is
the core reset's synchronizer flop ``u_core_reset/reset``, a port register
because it drives the gates of ``stream_ready``, ``query_ready`` and
``fetch_valid``. The balancing of ``balance_port_registers`` moves a late
register only to an earlier leaf within 30 um, and this flop has none:

.. code-block:: text

   37.1 core_clk   u_core_reset/reset$_DFF_P_    stream_ready     slow +37.1 fast +32.7
   30.0 core_clk   u_lut_builder/in_data[49]$_DFF_P_  query_data[49]  slow +29.8 fast +30.0

Three changes to the balancing were run through ``make cts THREADS=3`` on
f7e2ea9's flow (the same netlist and placement as signoff_6), each taking a
late register with no earlier leaf in reach one level up the tree:

========= ============================================================ ==================
Run       Change                                                       Worst offset
========= ============================================================ ==================
signoff_6 none (the tree of the release run)                           37.1 ps (SS)
cts_4     every register over 20 ps hung on its leaf buffer's input    58.9 ps (FF)
          net
cts_5     only registers over 30 ps hung on that net                   59.0 ps (FF)
cts_6     registers over 30 ps behind a BUFx4 of their own from that   105.6 ps (SS)
          net, one per net, at their centre
========= ============================================================ ==================

2. Cause
========

The late registers sit on the west edge under one level-4 net,
``clknet_4_2__leaf_core_clk_regs``. In cts_4 and cts_5 the ten to 21 clock
pins and their wire loaded that net, so every leaf below it came later and
the query input registers moved to +36 ps at SS and +59 ps at FF. In cts_6
the first round put 17 registers behind one buffer, and the next round 32
more, since the moves to earlier leaves in the same round had pushed other
query registers over 30 ps. The buffer then drove clock pins spread over
the edge, and the reset flop came 105.6 ps late. None of the three was
kept, and the flow stays as in signoff_6.

3. Open
=======

The spread of 37.1 ps stays over the specification's 30 ps and under the
sign-off command's limit for port registers. What the three runs show is
that the query registers' leaves are themselves near +30 ps, so a fix has to
come earlier, in the tree builder's balance of the west edge (for example a
sink cluster of the port registers with its own root branch), and not by
moving single registers after the tree is built. That was not tried.
