===================
TORNE-SAS interface
===================

1 Ports
=======

The block ``torne_sas`` takes INT8 queries on the west edge, codebooks and
codes on a stream and configuration on a register ring at the north edge, and
sends fetch requests to eight KV staging banks on the east edge. Every port is
listed below. A budget is the external delay, counted from the mean clock
arrival at the port register.

================== ===== ===== ============ ====== =============================
Port               Dir   Width Clock        Edge   Budget
================== ===== ===== ============ ====== =============================
``core_clk``       in    1                  south
``core_rst_n``     in    1     async        south  889 ps wire
``ring_clk``       in    1                  north
``ring_rst_n``     in    1     async        north  889 ps wire
``query_data``     in    256   ``core_clk`` west   356 ps
``query_valid``    in    1     ``core_clk`` west   356 ps
``query_ready``    out   1     ``core_clk`` west   356 ps
``stream_data``    in    128   ``core_clk`` north  445 ps
``stream_valid``   in    1     ``core_clk`` north  445 ps
``stream_ready``   out   1     ``core_clk`` north  445 ps
``fetch_data``     out   32    ``core_clk`` east   400 ps
``fetch_valid``    out   1     ``core_clk`` east   400 ps
``fetch_credit``   in    8     ``core_clk`` east   400 ps
``ring_in_data``   in    8     ``ring_clk`` north  5 ns
``ring_in_valid``  in    1     ``ring_clk`` north  5 ns
``ring_in_load``   in    1     ``ring_clk`` north  5 ns
``ring_out_data``  out   8     ``ring_clk`` north  5 ns
``ring_out_valid`` out   1     ``ring_clk`` north  5 ns
``ring_out_load``  out   1     ``ring_clk`` north  5 ns
``scan_en``        in    1     static       south  Constant in each mode
``scan_mode``      in    1     static       south  Constant in each mode
``scan_in``        in    16    per chain    south  5 ns in ``shift`` mode
``scan_out``       out   16    per chain    south  5 ns in ``shift`` mode
================== ===== ===== ============ ====== =============================

Every data port enters or leaves through a flop placed near its pin. Inputs are
timed as driven by ``BUFx2_ASAP7_75t_L`` and outputs as loaded with 5 fF. In
``func`` mode ``scan_en`` and ``scan_mode`` are low. ``scan_out`` is tied low
in the RTL and driven by the chains after scan insertion. Chains 0 to 14 run on
``core_clk`` and chain 15 on ``ring_clk``. The scan budgets of both modes are
given in the TORNE-SAS specification, section 8.1. A reset port is
asynchronous, and only its wire to the reset synchronizer is bounded.

2 Transfers and resets
======================

2.1 Valid and ready
-------------------

On the query and stream ports a beat is transferred at a rising edge of
``core_clk`` at which both valid and ready are high. The block places no rule
on valid. A source may raise or lower it in any cycle, and only transferred
beats count. A ready output never depends on valid in the same cycle, because
it is a flop ANDed with the inverted internal reset. A ready output can also
fall for a cycle ahead of a condition that it anticipates, such as a full
query buffer, so a source must not rely on ready staying high.
``query_ready`` is high after every edge after which the buffer and its input
flop together hold at most three beats of the query, and low otherwise. It
therefore falls only for the beat that fills the buffer, and whatever the
rate of valid, each beat of a query is taken at the first edge at which valid
is high once the buffer is free. The fetch port and the ring have no ready. A fetch request is one cycle of ``fetch_valid``,
and a ring beat is one cycle of ``ring_in_valid``.

2.2 Internal resets
-------------------

Each reset port is active low and may be asserted at any time. It passes
through two flops of its own domain's clock. With the port driven between
edges, the internal reset is high after the second rising edge after the port
falls, and low after the second rising edge after the port rises. Each reset
must be held low for at least four cycles of its own clock.
At power-up both resets are low with both clocks running, and ``core_rst_n``
must stay low until ``ring_rst_n`` has been low for at least four ``ring_clk``
cycles, so that the ring's request is cleared before the core can copy.

While a domain's internal reset is high, no port of that domain takes a
transfer. The ready outputs are low, ``fetch_valid`` is low, ring beats and
loads are dropped, and credit pulses are ignored. A transfer taken at an edge
before the internal reset is high is discarded by the reset. After the release
``query_ready`` is high at once, so the third rising edge after the port rises
can take a query beat. ``stream_ready`` stays low until the core holds a
configuration (section 7).

3 Query port
============

A query is 128 INT8 dimensions in four beats. Beat b holds dimensions 32b to
32b+31, and dimension d lies in bits 8(d mod 32)+7 to 8(d mod 32) of its beat.
Query n, counted from 0 since the core reset, is query head h = n mod 8 of KV
head g = n / 8 (integer division).

The query buffer holds one query. After a query's fourth beat is taken, the
buffer takes no beat of the next query until the build of the first has read
the buffer for the last time, and ``query_ready`` is low meanwhile. This is at
least 2,048 / MAC_LANES cycles after the later of the query's fourth beat and
the last codebook beat of its frame. The build
of query n starts once frame g's codebook has been loaded and the build table
is free, so a query can wait in the buffer for a long time.

4 Stream port
=============

Frame g, counted from 0 since the core reset, carries KV head g. It has 128
codebook beats followed by ceil(L/4) code beats, where L is the context length
in force for KV head g (section 7). The beats are laid out as below.

============== ======================= =============================================
Beat           Count                   Content
============== ======================= =============================================
Codebook beat  128, k = 0 to 127       Centroid k (subspace k / 16), dimension d of
                                       the centroid in bits 8d+7 to 8d
Code beat      ceil(L/4), w from 0     Blocks 4w to 4w+3, block 4w+l in bits 32l+31
                                       to 32l, subspace s of a block in bits 4s+3
                                       to 4s
============== ======================= =============================================

In the last code beat the lanes whose block index 4w+l is L or more are
ignored. The first beat of frame g+1 follows the last code beat of frame g
with no gap needed. Frame g is written into codebook half g mod 2 and code
half g mod 2.

``stream_ready`` is low in the cases below, and it can also fall one beat
early before a codebook or code part whose half is not yet free.

* While the core is in reset, and after it until the core holds a
  configuration.
* Before a codebook beat of frame g, until the eighth build of KV head g-2 has
  read its codebook half for the last time.
* Before a code beat of frame g, until the eighth scan of KV head g-2 has
  ended.

Frame g+2 is therefore taken only after the eight queries of KV head g have
been built and scanned. A host must be able to deliver those queries while the
stream waits.

5 Results and the fetch port
============================

5.1 Results
-----------

For query head h of KV head g, with the biases, shifts and L in force for g,
the block computes the items below.

* Table entry 16s+c = sat_u8((dot(q_s, centroid 16s+c) + bias_h + round)
  >>> shift_h), for subspace s = 0 to 7 and centroid c = 0 to 15. Here q_s is
  dimensions 16s to 16s+15 of the query and the dot product is exact,
  ``>>>`` is an arithmetic right shift, and round is 2^(shift_h-1) for
  shift_h > 0 and 0 otherwise, so a value halfway between two integers is
  rounded up. sat_u8 clamps the shifted value to 0 to 255.
* Score of block j = the sum over s of entry 16s + code_j[s], in 11 bits.
* The list of the head is the min(64, L) blocks j < L with the highest scores,
  ties going to the lower block index. Rank 0 is the best.

The table below gives examples of the entry for a sum (dot product plus
bias).

===== ====== =====
Shift Sum    Entry
===== ====== =====
0     5      5
1     5      3
1     7      4
1     -1     0
1     -3     0
1     509    255
1     511    255
4     40     3
4     41     3
4     56     4
===== ====== =====

5.2 Fetch request
-----------------

Each list entry leaves as one 32-bit request on ``fetch_data``, in the fields
below. The request goes to bank (block index mod 8).

======= ================ =======================================================
Bits    Field            Content
======= ================ =======================================================
10:0    Block            Block index in the KV head, 0 to 2,047
13:11   Head             Query head h
19:14   Rank             Position in the head's list, 0 is the best
27:20   Sequence         KV head g mod 256
30:28   Zero             Always 0
31      Last             Set on the last request issued for the head
======= ================ =======================================================

Bit 31 is set on a request when exactly one request of its head remains
pending at its issue, whatever that request's rank. A list of one entry sets it
on its only request.

5.3 Issue and credits
---------------------

The rule below is exact to the cycle, in terms of two internal registers.
``credit_in[b]`` is the input flop of ``fetch_credit[b]``, and ``count[b]`` is
the credit counter of bank b, which is 4 after a core reset. X(n) is the value
of a register after rising edge n.

1. The request presented on ``fetch_data`` with ``fetch_valid`` high after
   edge n+1 is the best-ranked pending request of the current list whose bank
   b has count[b](n) > 0. The pick uses the counters after edge n, and the
   output flops load at edge n+1.
2. count[b](n+1) = min(4, count[b](n) - i[b] + credit_in[b](n)), where i[b]
   is 1 if the request issued at edge n+1 goes to bank b.
3. A pulse on ``fetch_credit[b]`` sampled at edge s is therefore usable by
   the pick for edge s+2. Each edge at which ``fetch_credit[b]`` is high
   returns one credit.
4. Lists are drained one at a time in head order, query heads 0 to 7 of KV
   head g and then those of g+1. Once the first request of a list has been
   issued, a request is issued at every edge at which a pending request of that
   list has a bank with count > 0. Idle cycles are allowed between lists, and
   the delay from a scan to its list's first request is not fixed.
5. ``fetch_valid`` is high for one cycle per request. ``fetch_data`` is
   meaningful only while ``fetch_valid`` is high.

A bank that withholds its credits stalls the list, then the merge of later
heads once both list buffers are full, and finally the scans. No request is
lost or repeated.

The staging banks must be reset with ``core_rst_n``, which clears their
request queues and credit returns. A testbench's bank model follows the same
rule. A bank never holds more than four requests of this block.

6 Register ring
===============

6.1 Ring transfers
------------------

The instances of a die are daisy-chained, ``ring_out_*`` of one instance
driving ``ring_in_*`` of the next. Each instance holds a 176-bit chain
CFG[175:0]. A beat is taken at every ``ring_clk`` edge at which
``ring_in_valid`` is high and the ring's internal reset is low. One edge later
the chain shifts, CFG becoming {CFG[167:0], ``ring_in_data``}, and the byte
CFG[175:168] that leaves it is driven on ``ring_out_data`` with
``ring_out_valid``. ``ring_out_load`` is ``ring_in_load`` delayed through the
same two flops, so a load reaches the next instance behind every byte sent
before it. ``ring_out_data`` is meaningful only while ``ring_out_valid`` is
high.

A load is one beat of ``ring_in_load``. It takes the chain as it stands after
the beat's shift, so a byte sent on the same beat as the load is included.

6.2 Register map
----------------

The fields of the chain are given below. Byte k is CFG[8k+7:8k].

================= ========================= ===================== ===================
Field             Bits                      Bytes                 Format
================= ========================= ===================== ===================
Bias of head h    CFG[16h+15:16h]           2h (low), 2h+1 (high) 16-bit signed
Shift of head h   CFG[128+4h+3:128+4h]      16 + h/2              0 to 15
L-1               CFG[170:160]              20, 21 bits 2:0       0 to 2,047
Reserved          CFG[175:171]              21 bits 7:3           Ignored
================= ========================= ===================== ===================

The shift of an even head is the low nibble of its byte. L runs from 1 to
2,048.

To configure a ring of N instances, the host sends 22N bytes, the farthest
instance's bytes first. For each instance it sends byte 21 first and byte 0
last. It then loads, either on the beat of the last byte or later. The load
reaches instance i of the ring 2i ``ring_clk`` cycles after the first instance.

7 Configuration crossing
========================

A load is taken into a hold register in the ring domain and copied into the
core by a four-phase request and acknowledge. The registers are listed below.

================= ======== ===================================================
Register          Domain   Purpose
================= ======== ===================================================
Staged register   ring     A load taken while a handshake is busy, with its
                           valid flag
Hold register     ring     The configuration offered to the core, with
                           ``hold_valid``, data not reset
Request           ring     Raised to offer the hold register
Acknowledge       core     Raised when the core has copied
Need              core     The inverse of ``config_valid``
Core copy         core     The configuration in the core, with ``config_valid``
================= ======== ===================================================

The handshake is idle when the request is low and the synchronized
acknowledge is low. The rules below hold at every ``ring_clk`` or ``core_clk``
edge.

1. The hold register changes only while the handshake is idle. A load while
   idle writes it and sets ``hold_valid``. A load while busy writes the staged
   register, and a later load while busy overwrites it.
2. When the handshake is idle and the staged register is valid, it moves to
   the hold register. A load at the same edge takes priority, and the staged
   value is dropped.
3. The ring raises the request at every edge at which it writes the hold
   register, and at an edge at which the handshake is idle and both
   ``hold_valid`` and the synchronized need are set. The ring lowers the
   request after it sees the synchronized acknowledge high.
4. The core copies the hold register at an edge at which its synchronized
   request is high and its acknowledge is low. It then sets ``config_valid``
   and the acknowledge. It lowers the acknowledge once its synchronized request
   is low.

The request, the acknowledge and need pass through two-flop synchronizers.
After a core reset the ring therefore offers its hold register again, but
only while ``hold_valid`` is set. The core then holds it at most 10
``ring_clk`` cycles after its internal reset falls.

``ring_clk`` may stop once the core holds a configuration and no load is under
way. The core keeps working on its copy, and after a core reset
``stream_ready`` stays low until ``ring_clk`` runs again and the copy is made.

The commit latency, from the ``ring_clk`` edge that samples ``ring_in_load``
at an instance's port to that instance's core copy, is at most 10 ``ring_clk``
cycles in ``func`` mode while the core is out of reset. A load line held high
for k cycles is k loads, and each of them is copied, or overtaken by a later
load that is copied, within that latency. The derivation is given in the
TORNE-SAS specification, section 6.1.

The configuration in force for KV head g is the core copy as it stands in the
cycle in which the first beat of frame g is taken. A copy made at that same
edge applies from frame g+1. A host that wants a new configuration to apply to
frame g holds that frame's first beat until 10 ``ring_clk`` cycles after the
load was sampled at the instance's port. The biases and shifts of the snapshot
serve the eight builds of KV head g, and L frames the code beats of frame g,
bounds its eight scans and sets the length of its eight lists.

8 Where requests meet
=====================

The outcome of every case in which two requests meet on one address or
resource, or a reset meets a transfer, is given below.

============================== =================================================
Case                           Outcome
============================== =================================================
Credit return and issue to     Both count, so the counter is unchanged
one bank at one edge
Credit returned to a full      Dropped by the saturation at 4
counter
Two requests to one bank       At most one request leaves per edge. They leave
                               in rank order on separate edges, each taking a
                               credit, and requests to other banks may go
                               between them
Rank and issue order           Issue order can differ from rank across banks.
                               Bit 31 marks the last request issued, and the
                               rank field keeps the list position
Stream beat for a half still   The beat waits with ``stream_ready`` low until
owned by its reader            the reader releases the half
Query beat while a build       The buffer takes the next query only after the
reads the buffer               build has read it for the last time
Commit and a frame's first     The copy in the core in the cycle in which the
beat                           first beat is taken decides (section 7)
Load during a handshake        The load is staged and a second handshake
                               follows within the commit latency. The newest
                               load wins
Load and a ring byte on one    The load includes the byte
beat
Ring beat or load during a     Dropped
ring reset
Core reset during a query      Taken beats are discarded. The next beat taken
                               is beat 0 of query 0 of KV head 0
Core reset during a frame      The partial frame is discarded and both halves
                               are free. The next beat taken, after the core
                               holds a configuration, is beat 0 of frame 0
Core reset during fetch        Pending requests are discarded, counters return
                               to 4 and credits during the reset are ignored.
                               The banks are reset with the block
Core reset during the          A request still high is copied again after the
crossing                       release. Otherwise the ring offers its hold
                               register on the core's need, if ``hold_valid``
Ring reset during a ring       The chain and the ring's port flops are cleared.
transfer                       The next instance sees no further bytes, and the
                               host sends the whole configuration again
Ring reset during the          The core keeps its copy, or completes a copy
crossing                       already under way, which can only take the hold
                               value loaded before the reset. The ring becomes
                               idle once the core has lowered its acknowledge
Core reset after a ring reset  The ring does not answer the core's need, so
                               ``stream_ready`` stays low until a new load
                               has been copied
Both resets together           Both domains return to their reset state. A
                               copy already under way can complete with the
                               hold value loaded before the resets. Otherwise
                               ``stream_ready`` stays low until a new load has
                               been copied
============================== =================================================
