===============================
TORNE-SAS integration notes
===============================

1 Design
========

TORNE-SAS is the sparse-attention block selector of the long-context
inference accelerator. It is hardened flat as one ASAP7 block named
``torne_sas``, 232.848 x 166.320 um, with eight SRAM macros inside, and runs
``core_clk`` at 1.125 GHz. Each compute die carries four instances, one per
attention cluster. The ports and every rule seen at them are given in the
TORNE-SAS interface, and the design behind them in the TORNE-SAS
specification.

Release 1.2 is signed off by release run patch_4, a functional ECO on
release 1.1's layout, built, signed off and read back from one commit
(section 12). Release 1.1 is signed off by release run signoff_9, whose
clean ``make signoff`` gave release run signoff_7's layout (release 1.0)
again; release 1.1 replaces release 1.0's Liberty views (section 2.2).
Release 1.3, which rounds half up and repairs two port rules, is in work
(section 13). The open items are listed in section 14.

2 Views
=======

``make handoff`` builds every view that chip integration takes into
``build/torne_sas/handoff``, from the final layout of ``make final``. Each
view is copied from the rule of ``make views`` that builds it, except the
constraints, which are written for the hand-off. The views are listed below.

=================================== ========================================== ===================================
File                                Content                                    Made by
=================================== ========================================== ===================================
``torne_sas.gds``                   Layout with the standard cells merged,     KLayout from the final DEF
                                    macro cells empty (the kit has no layout
                                    of the SRAM macros)
``torne_sas.lef``                   Abstract with the pins, supply straps and  ``write_abstract_lef``
                                    obstructions on every layer from M1 to M9  ``-bloat_occupied_layers``
``torne_sas.v``                     Final netlist without fillers and taps     ``write_verilog`` in the finish stage
``torne_sas.spef``                  Parasitics of the final layout             OpenRCX with the kit's rules
``torne_sas_MODE_CORNER_late.lib``  Timing view for setup (max delays) of      ``flow/timing_model.tcl``, one
                                    mode ``func`` or ``shift`` at corner       corner and mode a session
                                    ``slow`` (SS, 0.63 V, 100 C), ``typical``  (section 2.2)
                                    (TT) or ``fast`` (FF): 6 files
``torne_sas_MODE_CORNER_early.lib`` Timing view for hold (min delays), the
                                    same 6 modes and corners
``torne_sas_func.sdc``              Functional mode constraints                ``write_sdc`` on the final database
``torne_sas_shift.sdc``             Scan shift mode constraints                with SPEF, SS and FF
=================================== ========================================== ===================================

2.1 Constraints
---------------

The project's constraints compute each port delay's reference on the
layout, with a procedure from a file of the sign-off tool. The hand-off
constraints are therefore written by the timer after the mode's constraints
have been read on the final database with its SPEF at SS and FF. Every port
delay is a number of picoseconds, counted from the clock pin of the register
nearest the mean clock arrival at both corners (``-reference_pin``), and the
clocks are propagated. ``set_units -time ps -capacitance fF`` is added after
``current_design``, because ``write_sdc`` gives values in the session's units
without naming them.

A file is kept only when ``scripts/handoff/check_sdc.tcl`` passes it. The
check evaluates the file in a Tcl interpreter that holds the SDC commands
and ``list`` alone, with no variable, so a sourced file, a variable of any
tool or a computed value stops it. Every port delay must also be a number
with a clock, and the file must name its units and hold clocks, input
delays and output delays. ``make handoff-sdc-fails`` runs the check on four
files made from the functional constraints: one that sources a file, one
with a variable for a delay, one with a delay computed from the
environment and an empty one. Each of them fails.

2.2 Liberty views
-----------------

Each Liberty view holds one cell, ``torne_sas``, in a library named as its
file. A top times the block at a corner and mode with both views of it:

.. code-block:: tcl

   read_liberty -max torne_sas_func_slow_late.lib
   read_liberty -min torne_sas_func_slow_early.lib
   # the views' arcs carry the block's own derates
   set_timing_derate -early 1.0 -cell_delay [get_lib_cells */torne_sas]
   set_timing_derate -late  1.0 -cell_delay [get_lib_cells */torne_sas]

The late view serves the max delays (setup and the maximum delays of the
resets), the early view the min delays (hold). Both hold the same setup and
hold arcs at the inputs; they differ in the clock-to-output arcs, which hold
the longest path to each output in the late view and the shortest one in
the early view. Each arc already carries the block's on-chip variation (the
constraints' 5% on cells and wires, 10% on the SRAM macros), so the top's
own cell derate must stay off the block's cell: left on, it multiplies the
clock-to-output arcs once more (run handoff_3: outputs 21 to 41 ps
pessimistic in setup and 17 to 27 ps in hold at SS), while it leaves the
setup and hold arcs, which are checks, as they are.

``flow/timing_model.tcl`` writes each corner and mode in three sessions of
its own (with several corners loaded, a fast view takes slow delays):

- The flat session reads the final layout with the mode's constraints as
  signed off and writes the layout's delays as SDF, the mean clock arrival
  of each clock, and the late and early arrival of each port budget's
  reference register.
- The model session reads the mode's constraints without drivers, loads
  and derates. ``flow/derate_sdf.py`` folds the derates into the flat delays
  (early delays times the early derate, late ones times the late derate),
  takes the top's own driver delay into each pin (``flow/driver_probe.tcl``,
  a plain view in an empty top) off the wires that leave the ports, and
  gives every arc of a cell between the same two pins, with or without a
  condition on the cell's other inputs, the worst value of those arcs
  (the lowest early and the highest late delay; a flop's setup and hold
  checks alike, the highest), since the flat timer keeps the worst arc
  while ``read_sdf`` gives every such arc the unconditional one's value.
  The session reads the result back, so that each path gets the delays
  that the flat session times it with, and stops unless every cell and
  wire arc is annotated. ``write_timing_model`` writes
  the raw view, and the session measures each output's longest and
  shortest path and the resets' paths.
- The loads session reads the mode's constraints as signed off and
  measures each output's longest and shortest flat path at each load of
  its table (the template's points at or above the pin's own capacitance,
  and the hand-off load), reading the parasitics again after each change
  of the loads.
- ``flow/fold_views.tcl`` writes the late and early views from the raw one.
  The setup and hold arcs of the inputs keep the derated delays and take
  the difference between the reference register's arrival, from which the
  flat constraints count each input delay, and the clock's mean arrival,
  from which the hand-off counts it. The resets' setup arcs become the
  port-to-register delay plus setup time, as the flat maximum delay bounds
  them with the clock latency ignored. The clock-to-output tables are
  rebuilt on the loads session's loads: at the hand-off load (5 fF and the
  pin's own capacitance) they hold the model session's path of the view's
  side, and at each other load that path plus the flat path's change from
  the hand-off load. Every value then moves by
  0.05 ps in the pessimistic direction, to cover the roundings on the way.

``write_timing_model`` alone, as release 1.0 used it, sets the
constraints' derates aside while it builds the arcs, counts the driving
cell of the constraints into every arc, takes the capture clock's latency
off the resets' arcs and writes one clock-to-output delay, the longest,
which then serves hold too. Release 1.0's views were therefore up to
58.1 ps optimistic at the inputs and 236.7 ps for hold at the ready
outputs (run handoff_2).

What the views do not cover: the driver delay taken off the input wires
is that of the hand-off's driving cell (``BUFx2_ASAP7_75t_L``) into the
pin's capacitance, so a chip driver of another strength sees the block's
input wires slightly differently; between the loads of a clock-to-output
table the top interpolates linearly; and the views time the ports only,
not the block's inside. Run handoff_3 read the views back at the hand-off
load in both modes at the three corners, and at 20 fF on every output in
func mode at SS, TT and FF and shift mode at SS and FF (0.04 to 0.08 ps
worse than flat); with tables that
followed the driving cell alone away from 5 fF, that probe had found the
late views up to 4.65 ps optimistic for output setup at SS. ``make
handoff-check-load`` now makes that read-back at ``CHECK_LOAD`` fF (20 by
default) on every output; run handoff_5 read release 1.1's and release
1.2's views at 20 fF in both modes at SS, TT and FF: 0.03 to 0.08 ps
worse than flat.

2.3 Read-back
-------------

``make handoff-check`` reads the views back as the chip will. An empty top
(``torne_sas_readback``), generated from the final netlist's ports, holds
one instance of ``torne_sas`` with every port connected straight to a top
port. At each corner and mode the tech LEF, the kit's cell LEFs, the
block's LEF and its late and early views are read into that top as above,
and the port paths are timed with the mode's hand-off constraints. The flat
layout is timed at the same corner from the final database and SPEF with
the mode's own constraints. Each corner and mode runs in sessions of its
own, three pairs at a time.

In the top the block's clock pin is the reference, while the port budgets
count from the mean clock arrival at the block's registers. The read-back
therefore adds the flat session's mean arrival to each input delay and takes
it from each output delay. The resets keep the hand-off constraints'
maximum delay of 889 ps, which ignores clock latency in the top as it does
flat.

For each port group and each check the table gives the worst slack in the
views and flat, and their difference. The check fails when a view cannot
be read, when a pin of the LEF or Liberty view has no port in the netlist or
the reverse, when a port falls in no group, when a group is timed in one
view only, when a view's slack is better than flat (a difference under the
table's 0.01 ps counts as none) and when it is worse by over 10 ps. ``make
handoff-check-fails`` feeds it two broken cases at SS in func mode: the
views with ``query_valid`` renamed, and release 1.0's slow view (plain
``write_timing_model``, kept in ``tests/cases/handoff``) for both sides. It
fails on each.

In shift mode ``scan_en`` holds every clock gate's test enable at 1, and
OpenSTA then passes no edge through an ICG cell, so every register behind a
gate would be unclocked (run handoff_1). The flat session and the views'
sessions of shift mode hold the 77 gates' ``SE`` pins at 0 instead: the
clock then passes each gate's ``CLK`` to ``GCLK`` arc as it does through a
gate held open, and the registers behind it are timed.

Run handoff_3 wrote the views of signoff_7's final layout and read them
back; run handoff_4 read back the same views, written by release 1.1's own
``make signoff`` (signoff_9), on that build, with the same table. Every port group's setup and hold slack in both modes at SS, TT and
FF came out 0.04 to 0.06 ps worse than flat, the 0.05 ps guard and the
roundings. The worst slacks of the functional mode are listed below,
setup at SS and hold at FF, for release 1.0's view (handoff_2), the views
of release 1.1 and the flat layout.

=============================== ========= ========= ========= ========= ========= =========
Ports                           Setup SS, Setup SS, Setup SS, Hold FF,  Hold FF,  Hold FF,
                                view 1.0  view 1.1  flat      view 1.0  view 1.1  flat
=============================== ========= ========= ========= ========= ========= =========
``query_data``, ``query_valid`` 204.7     148.24    148.29    55.1      22.26     22.31
``query_ready``                 41.8      73.53     73.58     196.2     64.26     64.31
``stream_data``,                96.8      38.67     38.72     52.7      19.75     19.80
``stream_valid``
``stream_ready``                15.5      37.30     37.35     189.1     73.75     73.80
``fetch_credit``                250.0     198.73    198.78    49.9      16.99     17.04
``fetch_data``, ``fetch_valid`` -6.7      22.96     23.01     49.4      51.93     51.98
``ring_in_*``                   4,803.4   4,781.42  4,781.47  38.4      19.11     19.16
``ring_out_*``                  4,726.5   4,741.49  4,741.54  60.7      62.83     62.87
``core_rst_n``, ``ring_rst_n``  1,013.9   815.04    815.09    none      none      none
=============================== ========= ========= ========= ========= ========= =========

Values are in ps. The views of release 1.1 serve the chip's sign-off of the
block's boundary at the hand-off's driver and load; section 2.2 lists what
they do not cover.

3 Pins
======

Every signal pin is placed by the floorplan script on its edge, on a routing
track, inside the die and touching its edge. West and east pins are
0.240 x 0.024 um on M4, north and south pins 0.024 x 0.240 um on M5. The
pins of each edge are listed below, with their span along the edge from
the die's south-west corner, as read from the LEF abstract of run
handoff_1; the 487 signal pins of run handoff_2's abstract have the same
shapes.

===== ===== ============================================================ ==== ==================
Edge  Layer Ports                                                        Pins Span (um)
===== ===== ============================================================ ==== ==================
West  M4    ``query_data[255:0]``, ``query_valid``, ``query_ready``      258  y 6.92 to 112.43
North M5    ``stream_data[127:0]``, ``stream_valid``, ``stream_ready``   130  x 6.20 to 157.50
North M5    ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``  22   x 169.31 to 219.95
East  M4    ``fetch_data[31:0]``, ``fetch_valid``, ``fetch_credit[7:0]`` 41   y 63.66 to 102.68
South M5    ``scan_in[k]`` and ``scan_out[k]`` under chain k's strip     32   x 9.37 to 225.95
South M5    ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``     4    x 118.28 to 120.54
===== ===== ============================================================ ==== ==================

The stream pins lie over the SRAM macros, which stand against the north
core edge, and the query pins below the codebook macros in the west. The
supply pins are given in section 8.

4 Clocks
========

The clocks are listed below. They are asynchronous to each other in both
modes.

============ ===== ============= ============= ===================================
Clock        Edge  Period, func  Period, shift Tree
============ ===== ============= ============= ===================================
``core_clk`` south 889 ps        10 ns         Balanced tree from the south centre
``ring_clk`` north 10 ns         10 ns         Small tree from the north edge
============ ===== ============= ============= ===================================

The port budgets are counted from the mean clock arrival at the block's
registers, not from its clock pin. The chip must therefore take the mean
insertion delay as the clock pin's latency when it balances its own tree to
the block, as it would for a macro clock pin.

``make clock-insertion`` runs ``scripts/clock_insertion.tcl`` at SS, TT and
FF, one corner a session, on the final layout with its SPEF and the
functional constraints. Each arrival is taken midway between the early and
the late arrival with the constraints' 5% derates, and the SRAM macros'
clock pins are left out. The port registers are those on the paths of the
functional ports, and their offset is the largest distance of one of them
from its clock's mean. The figures of run handoff_2, on signoff_7's final
layout, are given below.

======= ============ ========= ======== ========= ======== ============== ===========
Corner  Clock        Registers Min (ps) Mean (ps) Max (ps) Port registers Port offset
======= ============ ========= ======== ========= ======== ============== ===========
SS      ``core_clk`` 17,959    386.3    415.8     442.9    427            +27.0 ps
SS      ``ring_clk`` 548       230.2    238.4     258.7    20             +20.3 ps
TT      ``core_clk`` 17,959    286.2    303.7     330.7    427            +27.0 ps
TT      ``ring_clk`` 548       166.3    173.3     186.5    20             +13.2 ps
FF      ``core_clk`` 17,959    228.0    239.9     267.4    427            +27.4 ps
FF      ``ring_clk`` 548       129.7    136.2     145.8    20             +9.7 ps
======= ============ ========= ======== ========= ======== ============== ===========

Every port register lies within the specification's 30 ps of its clock's
mean at each corner. The mean insertion delay of ``core_clk`` is about half
of the period at SS. A chip tree balanced to the clock pin alone would add
415 ps to every input path and take them from every output path, which is
more than any output budget leaves.

5 Port budgets
==============

Each budget is the external delay given to the chip, counted from the mean
clock arrival at the port register. The time left inside is derived in the
TORNE-SAS specification, sections 8.1 and 10.1. Every hold budget is zero,
so an input may change from the mean clock arrival on, and an output can
change from that time on.

============================================= ============ ========== ===================================
Ports                                         Clock        Outside    Inside
============================================= ============ ========== ===================================
``query_data``, ``query_valid``,              ``core_clk`` 356 ps     533 ps
``query_ready``
``stream_data``, ``stream_valid``,            ``core_clk`` 445 ps     444 ps
``stream_ready``
``fetch_data``, ``fetch_valid``,              ``core_clk`` 400 ps     489 ps
``fetch_credit``
``ring_in_*``, ``ring_out_*``                 ``ring_clk`` 5 ns       5 ns
``scan_in[14:0]``, ``scan_out[14:0]``, func   ``core_clk`` 444 ps     445 ps
``scan_in[14:0]``, ``scan_out[14:0]``, shift  ``core_clk`` 5 ns       5 ns
``scan_in[15]``, ``scan_out[15]``             ``ring_clk`` 5 ns       5 ns
``core_rst_n``, ``ring_rst_n``                none                    889 ps wire to the synchronizer
============================================= ============ ========== ===================================

Inputs are timed as driven by ``BUFx2_ASAP7_75t_L`` and outputs with a load of
5 fF. A stronger driver or a lighter load leaves more time, and a longer wire
on the chip must come out of the outside share. The slack that the block
keeps inside each budget is given by the flat columns of the read-back
table in section 2.3. On signoff_7's final layout (run handoff_2) the least
flat slack at a port was +23.0 ps of setup at SS (``fetch_data``) and
+17.0 ps of hold at FF (``fetch_credit``) in func mode.

6 Resets
========

Each domain has its own active-low reset, which may be asserted at any time
and released without regard to its clock, since it is sampled by two flops
of its own domain inside the block. The figures below are those of the
TORNE-SAS specification, section 7.

============== ============ ========================= ==================================
Reset          Clock        Minimum low time          Wire from the pin
============== ============ ========================= ==================================
``core_rst_n`` ``core_clk`` 4 cycles (3.6 ns in func, At most 889 ps to the synchronizer
                            40 ns in shift)
``ring_rst_n`` ``ring_clk`` 4 cycles (40 ns)          At most 889 ps to the synchronizer
============== ============ ========================= ==================================

At power-up both resets must be low with both clocks running, and
``core_rst_n`` must stay low until ``ring_rst_n`` has been low for at least
four ``ring_clk`` cycles. Later resets of either domain need no order. The
KV staging banks must be reset with ``core_rst_n`` on ``core_clk``, because
the block's credit counters return to four on a core reset. After a core
reset ``query_ready`` is high at once, and ``stream_ready`` stays low until
the core holds a configuration again.

7 Configuration ring
====================

The four instances of a die are daisy-chained on the register ring, with
``ring_out_data``, ``ring_out_valid`` and ``ring_out_load`` of one instance
driving ``ring_in_data``, ``ring_in_valid`` and ``ring_in_load`` of the next.
Instance 0 takes the host's ring, and the last instance's ring outputs are
not needed by any instance. Each instance holds 22 bytes, so the host sends
88 bytes, those of instance 3 first and byte 21 of each instance first,
followed by a load on the last byte's beat or later. Each instance passes
every byte and the load on through two flops.

A load reaches instance i two ``ring_clk`` cycles after instance i-1, and
each instance's core holds the new configuration at most 10 ``ring_clk``
cycles after its own port samples the load (TORNE-SAS specification,
section 6.1). A host that wants a configuration to apply to a frame of
every instance holds that frame's first beat until 16 ``ring_clk`` cycles
(160 ns) after instance 0 has sampled the load.

Between two instances the ring output's and the ring input's budgets are
each half of the 10 ns period, so a direct connection on the die needs no
retiming. Both hold budgets are zero, so the next instance's mean
``ring_clk`` arrival may be later than the previous one's by at most the
two hold slacks plus the wire's minimum delay. In run handoff_2 the flat
hold slacks at FF were 62.9 ps at ``ring_out_*`` and 19.2 ps at
``ring_in_*``, which allows 82.1 ps of ``ring_clk`` skew between neighbours
before the wire is counted.

8 Power
=======

``VDD`` and ``VSS`` are pins on M9 straps that run north to south over the
block, 1.6 um wide with a pitch of 21.6 um for each net, VDD and VSS
alternating from a VDD strap centred 5.4 um inside the core's west edge,
and one more VDD strap from x = 89.038 to 90.638 um over the channel between
code macros 0 and 1, which the pattern leaves without one. The LEF abstract
of run handoff_2 holds 12 VDD and 10 VSS straps, each from y = 2.69 um to
164.17 um. The grid from M1 to M9 is described in the TORNE-SAS
specification, section 9.4, and the chip's grid connects to the M9 straps
only; a chip grid on a fixed pitch reaches the extra strap only if it
crosses it.

The block's static IR drop is held within 2% on each rail, measured from its
M9 pins with 3.0 mW on each 256x128 macro and 1.5 mW on each 128x64 macro.
In run signoff_7 the drop was 1.61% (11.3 mV) on VDD, at the pins of
codebook macro 1, and 1.69% (11.9 mV) on VSS, at the pins of codebook
macro 0. Run signoff_6, without the channel's extra straps, read 2.009% on
VDD in the channel between code macros 0 and 1; signoff_7 read 3.6 mV
there. The drop of the chip's grid up to
those pins adds to the block's own, so the limit of each rail is shared
between the chip and the block.

The power of one instance on the bench's workload at TT, with the activity of
three KV groups at full context, was 80.9 mW in run signoff_7, with 1,127.89 uW
of leakage after its Vt recovery. A die with four instances at full load
therefore draws about 324 mW from the blocks.

9 Scan
======

The block holds 16 scan chains of ``SDFH`` flops, stitched by location. Chains
0 to 14 shift on ``core_clk`` and chain 15 on ``ring_clk``, so no chain
crosses clocks, and every clock gate is open while ``scan_en`` is high. In
shift mode ``scan_mode`` and ``scan_en`` are high and both clocks run at 10
ns, and in func mode both are tied low. Each chain enters and leaves through
a buffer of its own next to its pins on the south edge. The chain lengths of
run signoff_7's stitching are listed below.

========= ============ ========== ==================================
Chains    Clock        Flops      Pins (south edge, west to east)
========= ============ ========== ==================================
0 to 14   ``core_clk`` 1,197 to   ``scan_in[k]``, ``scan_out[k]`` under
                       1,199 each chain k's fifteenth of the core
15        ``ring_clk`` 548        At the east end of the south edge
========= ============ ========== ==================================

The 16 chains hold 18,507 flops, so a full load takes 1,199 shifts, which is
12.0 us at 10 ns. The scan shift simulation of the stitched netlist is
described in Scan shift simulation runs, section 1.

10 Routing layers
=================

The block owns every routing layer over its outline. Its signals and clocks
are routed on M2 to M7, with clocks on M4 to M7, and its supply grid takes
M1, M2 and M5 to M9. The LEF abstract therefore carries an obstruction over
the whole block on each layer from M1 to M9, and the chip routes around the
block and reaches its pins from outside the outline, on M4 at the west and
east edges and on M5 at the north and south edges.

11 SRAM macros and typical-only timing
======================================

Both SRAM macros, ``fakeram7_128x64`` and ``fakeram_256x128``, have a
typical Liberty view only, which the block uses at every corner with a 10%
derate in its own constraints. Every timing figure that rests on a path
through a macro is therefore an estimate. No port path passes through a
macro, since every data port enters or leaves through a flop of its own, but
the slow and fast Liberty views of the block were made from the same
typical macro model. The kit also holds no layout of either macro, so their
cells are empty in the GDS, and the chip's DRC and LVS cannot cover them
until the memories' own layouts are merged.

12 Release 1.2
==============

Release 1.2 changes the block's function only: a table entry is rounded
half to even, where releases 1.0 and 1.1 round it half up. The requirements
ask for half up, so release 1.2's rounding does not meet them, and release
1.3 rounds half up again (section 13). Ports, register map, configuration,
latency, throughput, modes and constraints are those of release 1.1. The
change is made by a functional ECO on release 1.1's final layout, the one
that the die integrates. Outline, pins, clock tree, power grid and every
start cell stay where they are, and only the nets whose pins the patch
changed are routed again.

For the die, the pins and the LEF are unchanged: the ECO's abstract is byte
for byte release 1.1's, and so are both hand-off SDCs. The netlist, GDS,
SPEF and Liberty views are new, and release 1.2's commit copies them into
its hand-off folder in the form of section 2. Runs patch_2 and patch_4
read its views back with the method of section 2.3: every port group of
both modes at SS, TT and FF is 0.04 to 0.06 ps worse than flat, as for
release 1.1. Against release 1.1, the core_clk port groups move by up to
1.16 ps (inputs better, outputs worse) at SS and FF, in the flat timing and
in the views alike, and ``scan_in[15]`` loses 0.42 ps of setup. Run
refprobe_1 traced both: the new wires couple to 36 clock nets, which moves
core_clk's mean arrival by 1 to 22 fs, so that the constraints' reference
register, the one nearest the mean, is another; with release 1.1's
reference the slacks agree within 0.01 ps. The ``scan_in[15]`` change is
coupling from new wires beside its last net. The clock-insertion table is
release 1.1's. The top must take release 1.2's views with release 1.2's
layout.

13 Release 1.3
==============

Release 1.3 rounds a table entry half up, as releases 1.0 and 1.1 do and
the requirements ask, and repairs two rules of the ports (TORNE-SAS
interface, sections 2.1 and 7). ``query_ready`` stays high while the buffer
can take a beat, so a source that raises valid at any rate has its fourth
beat taken, where release 1.1's ready could alternate against a source of
half rate and hang. The ring raises its request at the edge that writes the
hold register, so a load line held high for several cycles no longer holds
off the core copy past the commit latency of 10 ``ring_clk`` cycles. A top
that waits 10 ``ring_clk`` cycles after a load before the next frame's
first beat, as the interface asks, needs no other change. Ports, register
map, configuration, latency, throughput, modes and constraints are release
1.1's, and so are the floorplan, pins, macros, power grid, clock tree and
flow settings. Every cell is placed and routed anew, so the netlist, GDS,
SPEF and Liberty views are new, and the top must take release 1.3's views
with release 1.3's layout.

14 Open items
=============

The items below stand open for integration.

* Release 1.3 is not signed off. Its layout (run signoff_10) passes the
  sign-off command (SIGNOFF PASS, setup +2.06 ps at SS, hold +2.53 ps at
  FF, port registers within 20.7 ps of the mean) and every own check but
  one: it starts at 56.175% utilization in the frozen outline, over the
  56.00% that the requirements set. Its LEF and hand-off SDCs were not
  compared with release 1.2's. Its Liberty views read back 0.04 to
  0.06 ps worse than flat on every port group in both modes at SS, TT and
  FF, and 0.01 to 0.13 ps worse at 20 fF on every output (run
  handoff_6).
* Releases 1.0 to 1.2 keep the two port defects that release 1.3
  repairs. A query source that raises valid at every second edge can
  hang them, and a load line held high for several ring cycles delays
  the core copy past 10 ``ring_clk`` cycles. A top that uses them keeps
  ``query_valid`` high until a beat is taken and loads on one beat only.
* Releases 1.0 and 1.1 are signed off by runs signoff_7 and signoff_9 on
  one layout, and release 1.2 by run patch_4 on its patch of that layout
  (SIGNOFF PASS each), all with no margin left on setup at SS (+0.24 ps)
  and 1.92 ps of hold at FF. Every timing
  figure that touches an SRAM macro rests on its typical-only view.
* The shares of the 2% drop limit between the chip and the block are still
  to be set; the block alone takes 1.61% on VDD and 1.69% on VSS.
* The Liberty views of release 1.1 were read back with the hand-off's
  driver (``BUFx2_ASAP7_75t_L``) only, at 5 fF and 20 fF (runs handoff_3
  and handoff_5; release 1.2's in handoff_5 as well, release 1.3's in
  handoff_6); a
  chip driver of another strength sees the block's input wires slightly
  differently (section 2.2). The top must set the derate of the block's
  cell to 1.0.
* The GDS holds empty cells for the SRAM macros.
