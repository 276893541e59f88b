=======================
TORNE-SAS specification
=======================

1 Design
========

TORNE-SAS is the sparse-attention block selector of a long-context inference
accelerator. For each query head it finds the 64 key blocks of the current KV
head that score highest against the query, and sends them as fetch requests to
eight KV staging banks. A KV head holds up to 2,048 key blocks of 64 tokens
(128k tokens). Each block is summarized by eight 4-bit product-quantization
codes, one for each 16-dimension subspace of the 128-dimension key. Four
instances sit on each compute die, one per attention cluster.

For each query head the block builds a table of 128 partial scores from the
INT8 query and the 128 INT8 centroids of the KV head. It then scans the block
codes four blocks per cycle, adds each block's eight table entries into a
score, keeps the best 64 blocks and issues them in rank order as far as the
bank credits allow. Codebooks and codes arrive on a stream one KV head at a
time. The per-head bias and shift and the context length arrive on an 8-bit
register ring with its own clock.

The block is hardened flat as one ASAP7 macro named ``torne_sas``, which is
also the top module. It runs at 1.125 GHz (0.889 ns) and holds eight SRAM
macros and about 100,000 placed cells at 8 MAC lanes, against a first
estimate of 50,000 (section 3). Its parameters are listed below.

================ ============== ===============================================
Parameter        Value          Meaning
================ ============== ===============================================
``MAC_LANES``    8 (16 allowed) INT8 multipliers in the LUT builder
``BLOCKS_MAX``   2,048          Key blocks per KV head
``TOP_K``        64             Entries in each sorter and in each head's list
``HEADS``        8              Query heads per KV group
``BANKS``        8              KV staging banks
``BANK_CREDITS`` 4              Credits held for each bank after reset
================ ============== ===============================================

``MAC_LANES`` must divide the 16 dimensions of a subspace, so 8 and 16 are the
only values in the accepted range. It is set to the value that brings the
placed cell count nearest 50,000. The first synthesis gave 117,244 cells at 16
lanes (run place_1), so the block is built with 8 lanes, and a build of 262
cycles still fits under a scan of 512.

The ports, handshakes and every rule seen at the ports are given in the
TORNE-SAS interface. This document describes how the block meets them.

2 Data formats
==============

The items below are the data that the block handles. Their bit positions at
the ports and the exact arithmetic of a table entry are given in the TORNE-SAS
interface, sections 3 to 6.

============== ========== =========================================================
Item           Width      Content
============== ========== =========================================================
Query          1,024 bits 128 INT8 dimensions in four beats of 256 bits
Centroid       128 bits   16 INT8 values, index 16s+c for centroid c of subspace s
Block code     32 bits    Eight 4-bit centroid numbers, one per subspace
Table entry    8 bits     Unsigned partial score of one centroid against the query
Score          11 bits    Unsigned sum of a block's eight table entries
Sorter entry   21 bits    Valid flag, 11-bit score, 9-bit block index in the lane
Fetch request  32 bits    Block, query head, rank, KV head sequence, last flag
Configuration  171 bits   Eight 16-bit biases, eight 4-bit shifts, L-1 in 11 bits
============== ========== =========================================================

The dot product of a 16-dimension subspace is exact in 20 bits signed. With the
16-bit signed bias and the rounding constant 2^(shift-1) added, the sum fits in
21 bits signed before the arithmetic shift and the saturation to 0 to 255. A
score is at most 8 x 255 = 2,040, so 11 bits hold it without saturation.

The constant makes the shift round a value halfway between two integers up,
and a shift of 0 adds no constant.

3 Units and pipeline
====================

Each unit below is one module. The table gives the plan's first estimates
at 16 MAC lanes, the planned size at 8 lanes and the measured cells. The
planned cells are those of the first 8-lane synthesis (run synth_4) with its
synthesis buffers, plus about 7,000 buffers for the clock tree, the ports
and the repairs, which make the planned size of 100,000 cells. The measured
cells are those of the LVT and SLVT synthesis of run signoff_5 (commit
13173f0) and of its database after global route, read by
``flow/report_final.tcl``. Repair and hold buffers that the tools insert
outside a unit count as buffers.

=================== ============================================================ ====== ====== ======= ======= =======
Module              Function                                                     Flops  Cells  Cells   Cells   Cells
                                                                                 (est.) (est.) planned synth.  routed
=================== ============================================================ ====== ====== ======= ======= =======
``lut_builder``     Query buffer, MAC lanes, adder tree, bias, shift, saturation 1,300  9,000  9,805   9,741   9,567
``lut_table``       Build table and active table, 1,024 bits each                2,048  3,000  6,705   6,721   6,538
``scanner``         Code read, code register, 32 gather selects, 4 adder trees   700    5,500  8,997   9,032   8,856
``sorter`` (x4)     64-entry insertion sorter with its shadow list               10,500 24,000 49,245  48,197  49,216
``merge_unit``      Four-way merge of the shadow lists, two list buffers         1,500  3,000  5,380   5,324   5,672
``fetch_scheduler`` Credit counters, pick of the best request with a credit      200    1,500  7,172   7,416   7,024
``stream_loader``   Stream framing, writes into the free memory halves           400    2,000  1,669   1,662   1,790
``ring_config``     Ring chain, hold register, crossing, core copy               900    2,000  2,247   2,261   2,238
``head_sequencer``  Head numbering, ping-pong ownership, start conditions        150    1,000  292     292     284
Memories and top    Read selects and write registers of the two memories         ..     ..     1,529   1,431   1,725
Buffers             Clock tree, port, repair and hold buffers                    ..     ..     6,959   ..      9,615
Total                                                                            17,700 51,000 100,000 92,077  102,525
=================== ============================================================ ====== ====== ======= ======= =======


The synthesized netlist holds 18,491 flops, near the estimate, but about twice
the estimated logic, because the sorters' compare and shift network maps to
small two-input cells in ASAP7. The fetch scheduler also keeps a per-bank
order of the best pending ranks, so that the credit state never drives a
64-entry search in the cycle of the pick.

Every cell that is not plain logic sits behind a wrapper. The wrappers are
``sram_128x64``, ``sram_256x128``, ``clock_gate``, ``synchronizer`` and
``reset_synchronizer``. The memories are grouped in ``codebook_memory`` and
``code_memory``.

3.1 LUT builder
---------------

The builder holds one query in its 1,024-bit buffer. For each of the 128
centroids it forms the 16 products of the centroid with the query's subspace,
adds them in a 16-input tree, adds the head's bias and the rounding constant,
shifts and saturates. With 16 lanes one centroid is finished per cycle, and
with 8 lanes one every two cycles. Each result is written into the build
table, and ``build_done`` rises when the table is complete.

The path from a codebook read request to a table entry has seven registers.
They are the read request, the macro, the operand register, the products, the
partial sums of four lane groups, the dot product with bias and rounding, and
the shifted and saturated entry. Beside them, the head's bias and shift are
taken from the loader's slot at the start and the rounding constant is added
one cycle later, well before the first dot product needs the sum. A build therefore takes 128 x 16 /
``MAC_LANES`` cycles of reads plus about seven cycles of pipeline, which is
about 135 cycles at 16 lanes and 263 cycles at 8 lanes. A build starts when a
query is complete, the codebook half of its KV head is loaded and the build
table is free.

3.2 Head schedule and hand-offs
-------------------------------

Three heads are in flight in steady state. While head h is scanned, the builder
fills the build table for head h+1, and the merge unit and the fetch scheduler
drain head h-1. At full context consecutive heads are scanned back to back, so
a head leaves every 512 cycles.

Two hand-offs take place at a head boundary. Each one waits for its receiver,
as given below.

========================= ================================================= =====================================
Hand-off                  Edge                                              Condition
========================= ================================================= =====================================
Build table to active     The edge at which the first code word of head h+1 Build of head h+1 complete
table                     enters the code register, after the last gather
                          of head h
Sorters to shadow lists   The edge after the last insert of head h          Shadow lists free, so the merge of
                                                                            head h-1 has finished
========================= ================================================= =====================================

At the second hand-off each sorter loads an empty list together with the first
candidate of head h+1 if one arrives on that edge, so no block of the new head
is lost. Until its copy, the sorters hold head h.

Back-pressure acts only at head boundaries, and a scan never stalls once it
has started. The scan of head h+1 starts when its table is built, its codes
are loaded and the sorters can take it. The sorters can take it when head h
has already been copied to the shadow lists, or when the shadow lists are free
now, so that the copy of head h is certain at the boundary. The builder starts
head h+2 only after the build table has been copied. The merge of a head waits
for a free list buffer, and the fetch scheduler drains one list at a time in
head order. The same rules hold for the first head after reset and for every
context length, including scans shorter than a build.

3.3 Scanner pipeline
--------------------

The scanner reads one 128-bit code word per cycle, which holds four blocks. For
each block it selects the eight table entries named by its codes from the
active table and adds them in a tree. The stages below are counted from the
edge at which a code memory samples the read address.

===== =================================================================
Edge  Stage
===== =================================================================
0     Code memory samples the address
1     128-bit code register, after the select among four macros
2     Gather register, 32 table entries of 8 bits
3     Score register, which is the sorter's candidate input
4     Candidate inserted into the sorter
===== =================================================================

The score latency is counted from edge 0 to the edge at which the score is in
the sorter's candidate register. The specification allows five edges and the
design uses three, so two edges are spare. They are kept for floorplan needs,
such as a second code register in the macro channel. The insertion at edge 4
is not part of the latency. An assertion in the scanner checks that every
read is in the candidate register three edges after the memory samples its
address.

3.4 Sorter and merge
--------------------

Each sorter serves one scanner lane and holds 64 entries. An entry holds a
valid flag, an 11-bit score and the block's index within the lane. An empty
entry ranks below every score, including 0. Blocks of a lane arrive in
increasing index order, so a candidate is inserted below every valid entry
whose score is equal or higher, which gives ties to the lower block index.
Every entry compares with the broadcast candidate in the same cycle, and the
insertion is never split across cycles, because a split would drop inserts.
The scanner inserts no lane whose block index is L or more.

Each sorter keeps its shadow list beside its entries, so the copy at the head
boundary stays local. Only the four list heads, about 80 bits, reach the merge
unit. The merge compares the four heads by score and then by lower block
index, and writes min(64, L) entries into a list buffer, one per cycle. The
list's length, query head, KV head sequence and L are kept with it.

3.5 Fetch scheduler
-------------------

In each cycle the scheduler issues the best-ranked pending request of the
current list whose bank holds a credit, and takes that credit. Requests to
one bank therefore leave in rank order, and a request can pass a better-ranked
request whose bank has no credit. A returned credit pulse is registered at the
port, counted at the next edge and used by the pick for the edge after that.
Credits saturate at ``BANK_CREDITS``. The last request issued for a head
carries the last flag. The cycle-level rule is given in the TORNE-SAS
interface, section 5.

The credit counters are correct only if the staging banks are reset with the
block. The integration therefore resets the banks' request queues and credit
returns with ``core_rst_n``.

4 Memories and ownership
========================

Both memories are ping-pong pairs split by macro, so no macro is read and
written in the same cycle. Their organization is given below.

========= =================== =============== =============== ======== ============= ================= =================
Memory    Macro               Half A          Half B          Word     Half depth    Reader            Writer
========= =================== =============== =============== ======== ============= ================= =================
Codebook  ``fakeram7_128x64`` Macros 0 and 1  Macros 2 and 3  128 bits 128 centroids ``lut_builder``   ``stream_loader``
Codes     ``fakeram_256x128`` Macros 0 and 1  Macros 2 and 3  128 bits 512 words     ``scanner``       ``stream_loader``
========= =================== =============== =============== ======== ============= ================= =================

In a codebook half the two macros sit side by side, macro 0 holding bits 63:0
and macro 1 bits 127:64, and the address is the centroid index. In a code half
the two macros are stacked, so word w lies in macro w/256 at address w mod 256.
A read is registered in the macro and selected in the next cycle by a
registered half bit (and, for codes, address bit 8).

Frame g of the stream carries KV head g and is written into codebook half g
mod 2 and code half g mod 2. A half changes owner as follows.

1. After reset both halves of each memory are free.
2. The loader takes a free half and writes it. When the half is complete it
   passes to its reader (``codebook_loaded`` or ``code_loaded``).
3. The builder releases a codebook half once the eighth build of its KV head
   has read its last centroid. The sequencer releases a code half after the
   eighth scan of its KV head.
4. The released half is free for frame g+2.

The codebook half is released after the eighth build and the code half after
the eighth scan, so the two halves of a frame change owner at different times.
A stream beat whose half is still owned by its reader waits with
``stream_ready`` low.

The kit's models cannot be used as they are. The ``fakeram7_128x64`` model is
an empty stub and the ``fakeram_256x128`` model ORs its writes, so the project
uses its own models of both. Both macros have a typical Liberty view only.
Timing through them carries a 10% derate, and every figure that rests on them
is an estimate.

5 Configuration in force
========================

The configuration in force for KV head g is the core's copy at the moment the
first beat of frame g is accepted. At that beat the loader takes a snapshot of
the copy. The biases and shifts go with the codebook half and are used by the
eight builds of KV head g.

The context length L is held in a loader register. It frames the stream's code
beats and is written into the code half's slot at the first code beat, which
already waits until that code half is free. L then bounds the eight scans of
the KV head and travels with each head's list. Because the code half of frame
g can still be scanned for KV head g-2 while the codebook beats of frame g
arrive, L must not enter the slot earlier.

A commit therefore never changes a KV head that is already in progress. A host
that wants a new configuration to apply to a frame holds that frame's first
beat until the commit has reached the core copy, as given in the TORNE-SAS
interface, section 7.

6 Clocks and the configuration crossing
=======================================

The clocks are listed below. They are asynchronous to each other in both
modes.

============ ============ ============== =============== ========================
Clock        Port         Period, func   Period, shift   Uncertainty, hold/setup
============ ============ ============== =============== ========================
``core_clk`` ``core_clk`` 0.889 ns       10 ns           8 ps / 27 ps
``ring_clk`` ``ring_clk`` 10 ns          10 ns           8 ps / 27 ps
============ ============ ============== =============== ========================

Only the configuration crosses between the domains. The ring domain holds the
ring chain, a staged register, the hold register with its ``hold_valid`` flag
and the request. The core domain holds the acknowledge, the
``need`` flag and the core copy with ``config_valid``. The request, the
acknowledge and ``need`` each pass through a two-flop ``synchronizer``. The
hold register is a qualified crossing, because the core copies it only while
its synchronized request is high and its acknowledge is low, and the hold
register cannot change during a handshake. The paths into the first
synchronizer stages and from the hold register to the core copy are bounded to
889 ps, one ``core_clk`` period, and carry no hold check.

The handshake has four phases. The ring raises the request. The core copies
the hold register, sets ``config_valid`` and raises the acknowledge. The ring
sees the acknowledge and lowers the request. The core sees the request low and
lowers the acknowledge, and the handshake is idle once the ring sees the
acknowledge low. The rules for the ring's registers are given in the TORNE-SAS
interface, section 7.

6.1 Commit latency
------------------

The commit latency runs from the ``ring_clk`` edge that samples
``ring_in_load`` at the instance's port to the core copy. In ``func`` mode it
is at most 10 ``ring_clk`` cycles while the core is out of reset. The core
answers each synchronized change within four ``core_clk`` cycles (3.6 ns),
which is one edge to sample, a possible lost edge, one edge in the second
stage and the edge that acts. That is less than one ``ring_clk`` cycle, so each
core step ends before the next ring edge. A ring synchronizer stage can miss
the edge nearest to a change, which costs one ring edge at each of the two
ring-side crossings.

The worst case is a load that finds a handshake just started, as below. Ring
edges are counted from the edge that samples the load.

=========== ===================================================================
Ring edge   Event
=========== ===================================================================
0           The port flop samples ``ring_in_load``, while the request of an
            earlier handshake has just risen
1           The load finds the handshake busy and writes the staged register
1 to 3      The core copies the earlier hold value and raises the acknowledge,
            which passes the ring's two synchronizer stages, one edge late at worst
4           The request falls
5 to 7      The core lowers the acknowledge, which passes the two stages, one
            edge late at worst, and the handshake is idle
8           The staged register moves to the hold register, and the request
            rises at the same edge
8 + 3.6 ns  The core copies the new configuration
=========== ===================================================================

The copy therefore lands before edge 9, within the bound of 10. A load that
finds the handshake idle writes the hold register and raises the request at
edge 1, so it is copied before edge 2. The request never waits for an edge
without a load, so a run of loads on following edges cannot hold it off. In a
run, each load while busy overwrites the staged register, and the handshake
that follows the busy one copies the newest of them, or a load taken at that
edge, which overtakes it. Each load of the run is therefore copied, or
overtaken by a later load that is copied, before 9 edges have passed since it
was sampled. The hold register and the request are written at the same edge,
and the core copies at least two ``core_clk`` edges after it first samples
the request, so the hold register has settled for more than one period, the
bound on that path. A load travels to the next instance of the ring through
two flops, so instance i of a ring sees it 2i cycles after the first instance.

7 Resets
========

Each domain has its own active-low reset, ``core_rst_n`` and ``ring_rst_n``,
which may be asserted at any time. Each port is sampled by its domain's
``reset_synchronizer``, two plain flops, so the internal reset asserts and
releases on that domain's clock. The wire from each reset port to its
synchronizer is bounded to 889 ps and carries no hold check. Every other flop
that needs a reset uses a synchronous active-high reset, because no ASAP7 scan
flop has an asynchronous one. The flops of the synchronizers have no reset, and data flops that are
qualified by a valid flag need none. A register group behind a clock gate
opens its gate while the internal reset is high, so that the reset edge
reaches it.

Every ready output is its flop ANDed with the inverted internal reset, so it is
low in every cycle in which the logic behind it is in reset. A transfer that
was accepted before the internal reset asserted is discarded by the reset.

7.1 Core reset alone
--------------------

A core reset returns the core to idle. Both halves of both memories are free,
the numbering of KV heads and query heads restarts at 0, the sorters, lists and
fetch scheduler are cleared and every credit counter returns to 4. The core
copy becomes invalid, so ``need`` is raised. The ring keeps its configuration
and sends it again if ``hold_valid`` is set. ``stream_ready`` stays low until
the core has a copy again, while ``query_ready`` is high in the first cycle
after the internal reset releases. Credits returned during a core reset are
ignored.

7.2 Ring reset alone
--------------------

A ring reset clears the ring chain, the ring's port flops, the staged and hold
valid flags and the request. It does not clear the data of
the hold register, which needs no reset because only ``hold_valid`` qualifies
it. A ring reset never appears to the core as a commit. The core keeps the
configuration it holds, and a copy that was already under way can only take
the hold value loaded before the reset. After a ring reset the ring answers
the core's ``need`` only after a new load.

7.3 Minimum reset length
------------------------

Each reset must be low for at least four cycles of its own domain's clock,
which is 3.6 ns for ``core_rst_n`` in ``func`` mode and 40 ns for
``ring_rst_n``. The count below starts at the fall of the port and takes its
worst phase.

====== ===================================================================
Edge   Event
====== ===================================================================
1      May miss the fall, because the port is asynchronous to the clock
2      The first synchronizer stage holds the asserted level
3      The second stage holds it, the internal reset is high and every ready
       output is low
4      Every flop with a reset is cleared, gated groups included
====== ===================================================================

A low time of four cycles keeps the port low through edge 4, so the domain is
cleared before the synchronizer begins to release, whatever the phase of the
port. The internal reset is then high at three consecutive edges at least,
where one clears every pipeline stage, because each stage's valid flag has a
synchronous reset.

Nothing in one domain needs the other clock to clear it, for the reasons
below.

* The request, ``hold_valid`` and the staged flag are ring flops,
  and the acknowledge, ``need`` and ``config_valid`` are core flops. Each is
  cleared by its own reset.
* The synchronizers have no reset. Each follows its source within two edges of
  its own clock, so it never holds a stale value that a reset must clear.
* After a core reset the handshake finishes from the ring's side. A request
  that is still high finds the acknowledge low and is copied again, which is
  safe because the hold register does not change during a handshake. A request
  that is already low finds the acknowledge low and the ring becomes idle.
* After a ring reset the handshake finishes from the core's side. The core
  sees the request low and lowers its acknowledge, and the ring waits for the
  synchronized acknowledge to fall before it is idle.
* The staging banks are reset with ``core_rst_n`` on ``core_clk``.

7.4 Power-up
------------

At power-up the ring flops hold random values until the ring reset has acted,
and a random request could make the core copy an uninitialized hold register.
Both resets must therefore be low at power-up, with both clocks running, and
``core_rst_n`` must stay low until ``ring_rst_n`` has been low for at least
four ``ring_clk`` cycles. The ring reset then clears the request before the
core leaves its reset, and the core's synchronizer has followed it. Later
resets of either domain need no order.

8 Modes and scan
================

The modes are listed below.

========= ============= =========== ======================================
Mode      ``scan_mode`` ``scan_en`` Clocks
========= ============= =========== ======================================
``func``  0             0           ``core_clk`` 0.889 ns, ``ring_clk`` 10 ns
``shift`` 1             1           Both 10 ns
========= ============= =========== ======================================

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``clock_gate``. Their test
enable is driven by ``scan_en``, so every gate is open during shift. The RTL
places gates on large register groups with a common enable, such as the query
buffer, the table halves, the sorter and shadow banks, the list buffers, the
slots and the ring chain.

Scan uses 16 chains. Chains 0 to 14 run on ``core_clk`` and chain 15 on
``ring_clk``, so no chain crosses clocks. Flops are swapped to ``SDFH`` cells
after floorplan and stitched by location after global placement, by the
project's own scripts. No chain ends on the first stage of a synchronizer. The
scan ports stand in the RTL with ``scan_out`` tied low.

8.1 Scan port budgets
---------------------

The figures below are those of the shift-mode and functional constraints. Each
chain's ports give half of their clock's period to the outside, for the tester
or the next block, and ``scan_en`` and ``scan_mode`` are constants in each
mode.

========================================== ============ ================= ================
Ports                                      Clock        ``shift``         ``func``
========================================== ============ ================= ================
``scan_in[14:0]``, ``scan_out[14:0]``      ``core_clk`` 5 ns outside      444 ps outside
``scan_in[15]``, ``scan_out[15]``          ``ring_clk`` 5 ns outside      5 ns outside
``scan_en``, ``scan_mode``                 None         Both 1            Both 0
========================================== ============ ================= ================

The time left inside is 5 ns in ``shift`` mode for every chain, and 445 ps for
chains 0 to 14 in ``func`` mode.

9 Floorplan and clocking
========================

9.1 Outline
-----------

Utilization is the area of the standard cells, scan flops and taps included,
before timing repair, plus the macros, over the core area. The macros take
7,062 um2, which is four code macros of 16.72 x 84.0 um (1,404.5 um2 each) and
four codebook macros of 16.72 x 21.6 um (361.2 um2 each). With about 10,000
um2 of cells the core at 56% is 17,062 / 0.56 = 30,470 um2. At an aspect ratio
of 1.4 to 1 that is about 206 um wide and 147 um tall. The outline is
recomputed from the synthesized netlist, set at RTL freeze and never grown.

The RTL is frozen at commit 3b04280. Its netlist (run place_3) has 13,123 um2
of cells, with flops at their scan size, and 152 um2 of taps, after the
synthesis buffers are removed. The core at 56% is then (13,275 + 7,062) /
0.56 = 36,316 um2, which on the row and site grid is 225.56 x 161.46 um
(36,419 um2, 55.84%), inside a die of 232.85 x 166.32 um (38,727 um2) at a
ratio of 1.400. This outline is the frozen one, and the floorplan script
sets it as it stands. A later netlist is placed in it and never resizes it.
The LVT and SLVT netlist of run signoff_5, for example, would have taken a
core one site narrower at 56%.

9.2 Regions
-----------

Data flows from west to east, with the memories under the north edge where
the stream enters. The sorters with their shadow lists hold about half of the
cell area, so they are spread between the centre and the east, and the code
macros stand west of centre to leave the east half free of macros. The sketch
below shows the arrangement.

::

                 north: stream_* (over the macros)            ring_* (east)
    +-----------------------------------------------------------------------+
    | B0|ch|B1 | loader | C0 |ch| C1  C2 |ch| C3 |  ring config             |
    | B2|ch|B3 |        | codes 256x128, upright  |  sorter 1     sorter 2   |
  w |          |        | (84 um tall)            |                          | e
  e | query    |  LUT   | code reg, gather, adders|  sorter 3     merge unit | a
  s | buffer,  | (build,|                         |               list bufs  | s
  t | builder  | active)| sorter 0                |               fetch      | t
    +-----------------------------------------------------------------------+
                 south: core_clk (centre), core_rst_n, scan_*

The plan drew the regions on a 206 x 147 um outline with 10,000 um2 of
cells. On the frozen core (x from 3.6 to 229.2 um) they are scaled to the
spans below. The cells and densities were read from the legal placement of
run signoff_5 (commit 5b177b4, before timing repair at the clock tree and the
routes) by ``scripts/layout_image.tcl`` and ``scripts/region_density.py``,
which count each standard cell in the region of its centre. Each region stays
under the 65% at which earlier ASAP7 blocks lost timing in legalization.

======== ============== ================= ================================================ =========== ========
Region   Span (x, um)   Area left (um2)   Largest units by cell area                       Cells (um2) Density
======== ============== ================= ================================================ =========== ========
West     3.6 to 50.9    6,190             Builder, sorters, LUT tables                     2,989       48%
Centre   50.9 to 149.2  11,168            Sorters, scanner, LUT tables, ring configuration 5,245       47%
East     149.2 to 229.2 11,999            Sorters, fetch scheduler, merge unit             6,257       52%
======== ============== ================= ================================================ =========== ========

The active table sits beside the gather logic, and each sorter occupies a
compact region fed by its lane's narrow score bus. Exact positions, halos and
channel widths are set from the first placement's density and congestion maps
and its global route.

9.3 Macro orientation
---------------------

Every pin of both macros lies on one long edge in M4, the west edge in R0, so
the macros stay upright (R0 or MY) and their wires leave sideways. Each pair
faces a shared channel, with the left macro in MY and the right one in R0, and
the channel holds the write registers and the read select. The read data pins
of a code macro lie in its lower 37 um, nearest the scanner. The macros sit
flush with the north core edge, so that no short rows form above them. The
macros' inputs need about 50 ps of hold at every corner, and the channels
leave room for hold buffers.

9.4 Power grid
--------------

Signals use M1 to M7, and power uses M8 and M9, which carry no signal. The grid
has M1 and M2 followpins, M5 and M6 straps over the cells and over the macros'
M4 rails, and an M8 and M9 mesh whose M9 straps are the block's supply pins.
M7 carries only the via stacks from M6 to M8. Static drop is held within 2% on
each rail, with 3.0 mW on each 256x128 macro and 1.5 mW on each 128x64 macro.

The M9 straps alternate VDD and VSS on a pitch of 21.6 um for each net. Over a
macro the M6 straps carry no cell current, so each channel between two macros
that this pattern leaves without a VDD strap gets one more VDD strap on M9,
and each end of a channel's rows that lies more than 2.7 um (half the M5
pitch) from an M5 VDD strap gets an M5 pair 1.35 um in from that end, since
the rows stop 2.16 um short of each macro and the M5 strap at their end can
miss them. On the frozen outline this gives one extra M9 strap, over the
channel between code macros 0 and 1, and four M5 pairs.

9.5 Clock tree
--------------

``core_clk`` enters at the south centre and is built as a balanced tree with
wires estimated on M5. The macros' clock pins are hung on the register tree
after it is built. Port registers must arrive within 30 ps of the mean clock
arrival, so the tree is balanced to the die edges and not only to the centre
of mass. ``ring_clk`` has its own small tree from the north edge.

9.6 Threshold voltages
----------------------

Closure uses LVT and SLVT cells, with LVT for flops and clock buffers. The RVT
libraries are loaded from the first run, so every stage can time a swap, but
RVT cells stay on the dont-use list of synthesis and of every repair until
the Vt recovery. The
Vt recovery is a scripted ECO on the routed database that swaps cells to RVT
by slack and keeps their footprints, until SLVT is at most 28% and RVT at
least 32% of cells. It keeps setup at SS and hold at FF, and reports the TT
leakage and the Vt counts before and after.

10 Main sizes and margins
=========================

10.1 Port budgets
-----------------

A port's external delay is counted from the mean clock arrival at its port
register, so the time left inside the block is the period minus that budget.
The figures are given below.

===================================== ============ =========== ==============
Interface                             Period       Outside     Inside
===================================== ============ =========== ==============
Query (``query_*``)                   889 ps       356 ps      533 ps
Stream (``stream_*``)                 889 ps       445 ps      444 ps
Fetch and credits (``fetch_*``)       889 ps       400 ps      489 ps
Ring (``ring_in_*``, ``ring_out_*``)  10 ns        5 ns        5 ns
===================================== ============ =========== ==============

The inside time covers the port flop's setup or clock-to-output, the 27 ps of
setup uncertainty, up to 30 ps of skew from the mean and the wire to the pin.
Every data port therefore enters or leaves through a flop placed near its pin,
and a ready output adds only its AND gate. That gate also takes the core
reset, so the flow feeds it from its own buffer at the root of the reset's
buffer tree rather than from a leaf.

10.2 Logic per cycle
--------------------

At SS with 5% OCV about 700 ps of the 889 ps period remain for logic after
uncertainty, derated skew, clock-to-output and setup. The paths of concern are
estimated below.

=================================================================== ========== ================================
Path                                                                Estimate   Plan
=================================================================== ========== ================================
Code read (macro output 218 ps plus 10%, route, select of four)     450 ps     One cycle, spare stage held
Gather (active table, 16 to 1 select by code)                       350 ps     One cycle
Adder tree (eight 8-bit entries to 11 bits)                         250 ps     One cycle
Sorter insert (broadcast to 64 comparators, select, entry)          450 ps     One cycle, never split
MAC (8 x 8 multiply, 16-input tree, bias, shift, saturation)        1.1 ns     Four stages
Fetch pick (find-first over 64 entries under the credit mask)       500 ps     One cycle to the output flop
=================================================================== ========== ================================

The code read figure rests on the typical-only macro view and is an estimate.

10.3 Throughput
---------------

At full context a KV head has 2,048 blocks in 512 code words, and the scanner
reads one word per cycle, so a scan takes 512 cycles. Scans of consecutive
heads run back to back, so the period is 512 cycles per head, and every other
unit must finish its share of a head within one scan.

* A build of about 135 cycles (16 lanes) or 263 cycles (8 lanes) runs under
  the scan of the previous head and leaves about 377 or 249 cycles spare.
* The merge writes at most 64 entries, one per cycle, after the copy to the
  shadow lists, so the shadow lists are free long before the next head ends.
* The fetch scheduler issues at most 64 requests, one per cycle, so it needs
  64 of the 512 cycles while credits last. If all 64 blocks fall into one bank,
  16 rounds of 4 credits fit in 512 cycles as long as the bank's credit round
  trip, from an issue to the pick that can reuse the credit, is at most 32
  cycles.
* A query takes four beats in 512 cycles. A KV group of eight heads takes
  4,096 cycles and needs 128 codebook beats plus 512 code beats, so the stream
  is busy for 640 of 4,096 cycles.

The workload run measures the period as the mean number of cycles between the
last fetch requests of consecutive heads after the first KV group, and prints
it as ``FIGURE cycles_per_head``. The specification's limit is 512.

10.4 Summary
------------

The main margins are collected below.

======================== ============================== ========================== =========
Quantity                 Bound                          Design                     Section
======================== ============================== ========================== =========
Utilization              56% at 1.4 to 1                225.56 x 161.46 um core    9.1
Score latency            5 edges                        3 edges                    3.3
Cycles per head          512                            512 at full context        10.3
Build under a scan       512 cycles                     135 or 263 cycles          3.1
Merge under a scan       512 cycles                     64 cycles                  10.3
Fetch under a scan       512 cycles                     64 cycles with credits     10.3
Core reset length        Cleared before release         4 ``core_clk`` cycles      7.3
Ring reset length        Cleared before release         4 ``ring_clk`` cycles      7.3
Commit latency           10 ``ring_clk`` cycles         8.4 cycles at worst        6.1
Region density           65% before repair              47% to 52%                 9.2
Static IR drop           2% per rail                    To be measured             9.4
======================== ============================== ========================== =========

10.5 Repair margins
-------------------

Each repair in the flow works to a margin over the limit, set from what the
next stage was seen to lose. The margins are listed below, setup at SS and
hold at FF.

==================== ============ =========== ======================================================
Stage                Setup        Hold        Reason
==================== ============ =========== ======================================================
Legal placement      10 ps        none        Ideal clocks; the tree and the routes still to come
Clock tree           5 ps         0 ps        Placement estimates
Global route         0 ps         12 ps       Extracted routes came out 2.1 to 10.0 ps better in setup
                                              and 7.4 to 11.8 ps worse in hold (signoff_1, 2 and 4);
                                              slew repaired with 20% and capacitance with 10% of
                                              margin, after 61 slew pins on signoff_5's extraction
                                              (none on signoff_6's)
ECO round            2 ps         2 ps        Extracted wires; slew repaired with 10% of margin
==================== ============ =========== ======================================================

The timing ECO runs in rounds on the routed database, each on the previous
stage's extracted wires. A round repairs slew, capacitance, setup and hold,
legalizes only the new and resized cells with every other cell locked and
new cells kept off sites under dense held wiring, and routes again only the
nets with a pin on a new, resized or moved cell and the nets whose pins
changed, with every other net held. Every other wire is kept, so the
sign-off sees the wires that the repair was made on. Rounds go on until one
finds nothing to repair, so the ECO ends with setup and hold met on the
extracted wires, at a margin between zero and the repair's own.

11 Verification
===============

A Python reference model computes, from the stream, the queries and the ring
beats, every table, score and list and the fetch requests of each head. The
self-checking top-level testbench is written from the TORNE-SAS interface
alone. It drives the ports, models the staging banks
with their credits and their reset with ``core_rst_n``, and compares every
fetch request with the model.

The runs below are named as the sign-off command names them, after their
plusargs.

========================== ============================================================
Run                        Content
========================== ============================================================
``test=workload``          Three KV groups at full context with prompt credits, prints
                           ``FIGURE cycles_per_head`` and gives the power activity
``test=cases``             Cases generated by the Python model, checked against its
                           lists, equal scores at full rate among them. Three KV
                           heads of rounding ties at every shift run first
``test=review_r1``         Banks that withhold credits, and L = 64 after L = 2,048
``test=review_r2``         Short contexts, late queries and the first head after each
                           reset
``test=review_r3``         Commits before a frame, inside it, between its parts, in
                           mid-build and in mid-scan, and two loads into an idle
                           crossing close together
``test=review_r4``         Single-domain resets after one and after two commits, and
                           each reset in every ring cycle of a configuration transfer
``test=review_r5``         Zero query, saturating biases, ties, L of 1, 5, 63, 64 and
                           65, one sorter giving a whole list or most of it, and a
                           core reset while a sorter holds high scores
``test=resets,seed=1``     Resets at every phase of a query, a frame and a ring
                           transfer, with requests in the banks, with an access in the
                           first cycle after, and at minimum length from random states
``test=stalls,seed=1``     Random gaps, withheld credits, mixed contexts and credit
                           saturation
``test=second_review,...`` The five cases of the second review, then three cases run
                           one after another in the same run: ``rounding_half_up``
                           (entries of 5 and 6 at shift 1 tie at 3, and the lower
                           block wins), ``query_half_rate`` (query valid at every
                           second and every fourth edge, only two edges after ready,
                           and a fourth beat held back) and ``load_run`` (runs of 9
                           and 40 loads with the next frame 10 ring cycles after the
                           first, one with another L)
========================== ============================================================

Every run also holds ``query_ready`` high from a query's first beat taken to its
fourth, and low after the fourth. The sign-off command takes at most 12 runs,
so the last run names several tests, separated by commas.

The block is signed off by the installed command with
``signoff run signoff/torne_sas.toml``, which checks the testbench on RTL and
netlists, coverage, mutants, equivalence, clock-domain crossings, timing in
both modes and at both corners, the layout and the power grid. The project's
own scripts cover a scan shift through every chain, a four-state reset
simulation with Icarus, the bench at the other ``MAC_LANES`` value, and the
floorplan, pin, macro, chain and Vt targets.
``make signoff`` rebuilds the block from a clean checkout and runs both.
