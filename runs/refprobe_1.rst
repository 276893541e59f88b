=====================================================================
refprobe_1  -  Why release 1.2's port groups moved against release 1.1
=====================================================================

1. Question
===========

Run patch_2's read-back (release 1.2) gave port-group slacks that differ
from release 1.1's (run handoff_4 on signoff_9's layout) in the flat
timing and in the views alike: in func mode at SS every core_clk input
group +1.16 ps in setup and hold and every core_clk output group
-1.16 ps, at FF +-0.22 ps, at TT nothing; in shift mode +-0.72 ps at SS,
+-0.05 ps at FF; ``scan_in_ring`` -0.42 ps in setup and +0.3 ps in hold at
every corner; the other ring_clk groups not at all. runs/patch_2.rst left
the cause open.

2. Runs
=======

All on this machine, on two final layouts: release 1.1 as run signoff_9
wrote it and release 1.2 as run patch_2 wrote it (its DEF is patch_3's
byte for byte), with the constraints of the working checkout, which equal
both releases'.

* ``scripts/reference_register.tcl`` (OpenROAD, one thread, one corner a
  session): each clock's mean arrival, the register that ``at_mean_arrival``
  chose as the port budgets' reference, and the worst setup and hold slack
  of ``query_in``, ``fetch_out`` and (func mode) ``scan_in_ring``. Both
  layouts in both modes at SS, TT and FF (12 sessions), then release 1.2 at
  SS and FF in both modes with ``REFERENCE_CORE`` set to the register that
  release 1.1's session chose (4 sessions).
* ``scripts/spef_clock_caps.py`` on the two final SPEF files: the clock
  nets whose total capacitance differs.
* ``scripts/changed_neighbours.py`` on patch_2's final database: the ECO's
  changed nets (``e1_patch.nets``, ``e3_repair_1.nets``,
  ``e3_repair_2.nets``) with a wire on the same layer within 0.2 um of the
  net from ``wire10633/Y``, the last wire of ``scan_in[15]``.

Each script was seen to fail once on a bad input: the reference probe on
a register pin that does not exist (``STA-0130``, exit 1), the SPEF
comparison on a file cut after its header (``no clock net``), the
neighbour probe on a missing pin (``no net on no_such/Y``).

3. Results
==========

Reference registers (core_clk; mean arrival in ps):

===== ====== ======================================= ========== ========================================== ==========
Mode  Corner Release 1.1 reference                   mean       Release 1.2 reference                      mean
===== ====== ======================================= ========== ========================================== ==========
func  SS     g_sorter[2] ... index_q[0][26]          415.8396   u_lut_builder/operand_query[52]            415.8411
func  TT     g_sorter[1] ... stored_valid[58]        303.6940   the same                                   303.6950
func  FF     g_sorter[3] ... stored_score[7][1]      239.9202   g_sorter[0] ... score_q[1][0]              239.9209
shift SS     u_lut_builder/product[0][28]            416.5962   u_stream_loader ... length_minus_one[3]    416.6177
shift TT     u_lut_builder/in_data[221]              307.2537   the same                                   307.2685
shift FF     u_lut_builder/in_data[188]              244.8353   u_lut_builder/in_data[215]                 244.8465
===== ====== ======================================= ========== ========================================== ==========

ring_clk kept its reference register in every mode and corner.

Worst slack in ps (setup / hold), release 1.1, release 1.2, and release
1.2 with release 1.1's reference register:

===== ====== ========= ================= ================= =================
Mode  Corner Group     Release 1.1       Release 1.2       1.2, 1.1's ref.
===== ====== ========= ================= ================= =================
func  SS     query_in  148.286 / 79.641  149.448 / 80.791  148.293 / 79.634
func  SS     fetch_out  23.011 / 105.332  21.849 / 104.175  23.003 / 105.332
func  TT     query_in  275.713 / 43.313  275.718 / 43.307  (same reference)
func  TT     fetch_out 150.153 / 72.482  150.147 / 72.482  (same reference)
func  FF     query_in  344.228 / 22.310  344.452 / 22.528  344.232 / 22.306
func  FF     fetch_out 216.209 / 51.975  215.986 / 51.753  216.205 / 51.975
shift SS     query_in  9259.580 / 81.459 9260.299 / 82.192 9259.578 / 81.458
shift SS     fetch_out 9133.719 / 103.514 9132.998 / 102.773 9133.719 / 103.507
shift FF     query_in  9450.722 / 27.635 9450.769 / 27.693 9450.722 / 27.635
shift FF     fetch_out 9331.716 / 46.650 9331.670 / 46.588 9331.716 / 46.646
===== ====== ========= ================= ================= =================

Clock nets: 36 of 2,286 clock nets have another total capacitance in
release 1.2's SPEF, from -0.02 to +0.46 fF (``clknet_leaf_36_core_clk_regs``
0.892 to 1.356 fF), none of them rerouted (the frozen group and
``make eco-wire-compare`` found no clock wire changed).

``scan_in[15]``: its path ends on ``wire10633/Y`` -> ``net10633`` ->
``u_ring_config/chain[63]`` SI in both layouts. In release 1.2 that net
carries 17.125 fF at the buffer against 16.960 fF (slew at SI 68.96
against 68.05 ps at SS), and its 49 um M4 segment has ECO nets beside it:
12 changed nets with segments 72 to 198 nm away, for example
``eco1_net_64774`` for 2.04 um at 72 nm and ``eco1_net_65654`` for
2.83 um at 168 nm. ``net10633`` itself is not rerouted.

4. Reading
==========

* The core_clk groups: the new wires add coupling capacitance to 36 clock
  nets, none rerouted, and core_clk's mean arrival moves by 0.7 to 1.5 fs
  in func mode and by 11 to 22 fs in shift mode. Many registers lie within
  a fraction of a picosecond of the mean, so the register nearest it
  changed at SS and FF in both modes and stayed at TT. Every core_clk port
  delay is referenced to that register, and with release 1.1's register as
  the reference release 1.2 gives release 1.1's slacks within 0.01 ps. The
  shift therefore comes from the constraints' choice of reference, not from
  the port paths. That inputs gain and outputs lose in setup and hold alike
  fits a change of the clock reconvergence credit between the reference
  register and the port registers; the probe did not print those paths,
  so this last step was not checked.
* ``scan_in_ring``: the new wires beside ``net10633`` add 0.17 fF, which
  delays the data by 0.3 to 0.4 ps (setup -0.42, hold +0.3 ps).
* The top sees the views, which are written from the same constraints, so
  a top built against release 1.1's views and given release 1.2's views
  sees the same shift of at most 1.16 ps (into the margin at SS in func
  for the core_clk outputs, which have 21.85 ps of setup slack).

5. Not run
==========

* The per-register clock arrivals were not compared one by one; the
  statement that the arrivals move by small amounts rests on the means
  and on the clock nets' capacitance.
* ``scan_in_ring`` in shift mode (the probe's path search found no path
  from ``scan_in[15]`` in shift mode, while the read-back times it); its
  read-back figures moved as in func mode.
* Which individual new wire couples to which clock net was not listed.
