==========================================================
rtl_repairs_1  -  Tests of release 1.3's three RTL repairs
==========================================================

1. Defects
==========

Three rules of the TORNE-SAS interface were broken by the RTL of releases
1.0 to 1.2 and of release 1.3's development build (run dev13_1).

================= ============================== =================================
Rule              Defect                         Cause
================= ============================== =================================
Rounding          Entries rounded half to even   ``lut_builder.sv`` cleared bit 0
(section 5.1)     (releases 1.2, dev13_1), where of an entry whose low shift bits
                  the requirements ask half up   were zero after the constant
Query ready       A source raising valid at      The next ready counted a beat
(section 2.1)     every second edge never had    at every cycle with ready high,
                  its fourth beat taken          so with three beats held ready
                                                 alternated
Commit latency    A load line high for 9 ring    The request waited for an edge
(section 7)       cycles delayed the copy to     with no load and no staged value
                  about 10.3 cycles              (``!in_load && !staged_valid``)
================= ============================== =================================

The repairs (commit 9db604d): the entry is the shifted and saturated value
alone; ready counts ``query_valid && query_ready``, the beat transferred at
the present edge; the ring raises the request at the edge that writes the
hold register, which makes the pending flag redundant, so it is gone. The
hold register still changes only while the handshake is idle, and the core
copies it at least two ``core_clk`` edges after it first samples the
request, inside the 889 ps bound of the crossing.

2. Tests
========

The bench gained three tests at the ports (commit fa15431), run one after
another after ``second_review`` in the last run, since the sign-off
command takes at most 12 runs (``fail bench/runs: 15 runs (at most 12)``
with three runs of their own):

* ``rounding_half_up``: every head's bias 0 and shift 1, L = 2; centroid k
  holds 1 in dimension k mod 16; block 1 differs from block 0 in subspace
  0 only; every query has 5 in dimension 0 and 6 in dimension 1. Entries 3
  and 3 tie, and every list must be block 0 at rank 0 and block 1 at rank 1,
  checked word for word.
* ``query_half_rate``: query valid at every second edge, at every fourth,
  only where ready was high two edges before, and with the fourth beat held
  back 20 cycles. Every run of the bench also fails when ``query_ready`` is
  low between a query's first and fourth beat or high right after the
  fourth.
* ``load_run``: 9 loads in a row with the next frame's first beat 10 ring
  cycles after the first load, then 9 with another L (97 against 82), then
  40; the frame must take the new configuration, and the bench checks that
  both configurations give different lists.

Results from Verilator builds with the sign-off build options, one run per
test ("old" is the RTL before 9db604d):

================== ============ ============= ======== =========
Test               Repaired, 8  Repaired, 16  Old, 8   Old, 16
================== ============ ============= ======== =========
rounding_half_up   pass         pass          fail     fail
query_half_rate    pass         pass          fail     fail
load_run           pass         pass          fail     fail
================== ============ ============= ======== =========

The first failing lines on the old RTL at 8 lanes:

.. code-block:: text

   BENCH FAIL: 864.997 ns: KV head 0 head 0: expected request 00000000 (rank 0 block 0 bank 0), seen 00000001 (rank 0 block 1 last 0)
   BENCH FAIL: 725.424 ns: query_ready low 2 cycles after beat 2 of query 0 was taken
   BENCH FAIL: 5298.440 ns: KV head 1 took the configuration in force before the run of 9 loads

With one old file at a time, the old ``lut_builder.sv`` fails
``rounding_half_up`` and ``query_half_rate`` and the old ``ring_config.sv``
fails ``load_run`` alone. Without the ready check, the half-rate and
quarter-rate sources hang on the old RTL and end in the watchdog's BENCH
FAIL; the source that waits for ready and the held-back fourth beat pass
there, and only the ready check catches them.

The whole bench (``signoff run --only design,bench``, and
``scripts/lanes/run.sh`` at 16 lanes) passes 16 of 16 items at both lane
counts on the repaired RTL. On the old RTL all 12 runs fail at both, most on
the rounding, the two ``stalls`` runs on the ready check.

The seven mutants of ``scripts/rounding_mutants/run.sh`` were rewritten for
the half-up lines (half to even, half down, no half, a half at shift 0, the
half one bit low and one bit high, a logical shift) and all are caught by
``test=cases``:

.. code-block:: text

   half_to_even             caught    KV head 0 head 0
   half_down                caught    KV head 0 head 0
   no_half                  caught    KV head 0 head 0
   half_at_shift_zero       caught    KV head 2 head 4
   half_one_bit_low         caught    KV head 0 head 0
   half_one_bit_high        caught    KV head 0 head 0
   logical_shift            caught    KV head 4 head 0
   rounding mutants: PASS

3. Limits
=========

``load_run`` sends the same value with every load of a run, so it checks
the bound through one frame started 10 ring cycles after the first load and
cannot see the copy itself. The bench's latency for a load that finds the
crossing idle is still 3 ring cycles, looser than the TORNE-SAS
specification, section 6.1, now gives (before edge 2). The lower bound on
how long ``query_ready`` stays low after a fourth beat (2,048 / MAC_LANES
cycles, interface section 3) is not checked, because the bench does not
know MAC_LANES. ``query_valid`` now feeds the ready flop through an AND, an
adder and a compare as well as its port flop, so that path has about 500 ps
after the port's 356 ps budget; the layout's timing covers it (run
signoff_10).

4. Restored checks
==================

``scripts/check_floorplan.tcl`` passed any starting utilization within one
point of 56%. It now fails above 56.00% (and below 55%). On the sized
design of release 1.1's RTL, synthesized on this machine at 62a9391, the
item passed (55.835%). ``make check-floorplan-fails`` adds DECAPx10 cells
to a copy of the sized design until it starts above 56% and runs the check
on it: on release 1.1's start (245 cells, 56.051%) the item failed, and on
the repaired RTL's start (56.175% before any cell is added) it failed with
every other broken item of the case. The case also had to follow chain 7
through the port and hold buffers that the flow now places on
``scan_in``, where it had stopped with an error.

The bench at 16 MAC lanes (``scripts/lanes/run.sh``) joined ``make
signoff`` as an own script. It failed on the old RTL (0 of 12 runs, above)
and passed in run signoff_10.
