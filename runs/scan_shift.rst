.. =============================================================================
.. scan_shift.rst  -  Scan shift simulation runs
.. =============================================================================

==========================
Scan shift simulation runs
==========================

1. Check
========

``scripts/scan_shift/run.sh`` simulates a stitched netlist of ``torne_sas``
under Icarus Verilog 13 in shift mode. Both clocks run in phase at 10 ns, both
resets are held inactive, and ``scan_mode`` and ``scan_en`` are high. The bench
flushes every chain with zeros, measures each chain's length with one marker
bit, and then shifts a different pseudo-random pattern of the longest length
plus 64 bits into each ``scan_in``. Every bit must leave the matching
``scan_out`` exactly that length later, with one fixed polarity per chain.
The lengths must add up to the number of scan flops in the netlist and must
equal those of the chain description when one is given. A database is first
written out as Verilog with OpenROAD.

A chain description holds one line ``chain N CLOCK LENGTH`` per chain. The
runner also reads the ``Scan chain N: LENGTH flops on CLOCK`` lines of the
stitching log, and fails when chain 15 is not on ``ring_clk`` or another chain
is not on ``core_clk``.

2. Runs
=======

The runs below were made on the generated cases in ``tests/cases`` and on the
legalized database ``build/torne_sas/8_legal.odb`` with the stitching log as
chain description.

==================================  =======  ================================================
Input                               Result   Figures
==================================  =======  ================================================
``scan_chain_good.v``               pass     152 flops in 16 chains of 2 to 17 flops
``scan_chain_broken.v``             fail     chain 9 cut, chain 4 carries chain 5's pattern
``8_legal.odb`` as written          fail     compile error, two drivers on ``scan_out``
``8_legal.odb``, 16 tie buffers     pass     18,610 flops, chains of 1,204, 1,205 and 548,
removed from the written netlist             1,269 bits each, 14 min of simulation
==================================  =======  ================================================

3. Broken case
==============

The broken case cuts chain 9 at its fourth flop and feeds the fourth flop of
chain 4 from the third flop of chain 5. The tool's own lines follow.

.. code-block:: text

   scan_shift: ERROR at 82261.0 ns: chain 9: marker not seen within 8192 shifts
   scan_shift: ERROR at 83431.0 ns: chain 4: 40 pattern bits wrong
   scan_shift: ERROR at 83431.0 ns: chain 9: length -1, chain description says 11
   scan_shift: ERROR at 83431.0 ns: chains hold 140 flops, the netlist has 152 scan flops
   scan_shift: FAIL with 4 errors

Chain 4 keeps its length of six by chance, so only the per-chain patterns
find that it is joined to chain 5.

4. Legalized database
=====================

The Verilog written from the database does not compile. The tool's own line
follows.

.. code-block:: text

   scan_shift_tb.sv:21: vvp.tgt error: uwire "scan_out" must have a single driver, found (2).

Diagnosis. Synthesis drives each ``scan_out`` bit from one tie cell through a
``BUFx2`` buffer. The stitching script moves the port onto the last flop of
its chain, but the sixteen buffers and the tie cell stay, since the tie cell
still has loads. Their output nets keep the names ``scan_out[N]``, so the
written netlist has each of those buffers and an ``assign`` from the chain
drive the same port. The hand-off netlist would carry the same short. The
buffers and the tie cell need to be removed where the port leaves them.

With the sixteen buffers deleted from a copy of the written netlist, every
chain passes. The tool's own lines follow.

.. code-block:: text

   scan_shift: chain  0 length  1204 expected  1204 in phase, 0 of 1269 bits wrong
   scan_shift: chain  5 length  1205 expected  1205 inverted, 0 of 1269 bits wrong
   scan_shift: chain 15 length   548 expected   548 in phase, 0 of 1269 bits wrong
   scan_shift: 18610 flops in 16 chains, 1269 pattern bits per chain
   scan_shift: PASS

The check on the database as written stays a listed miss until the stitching
removes the buffers.
