.. =============================================================================
.. mutants.rst  -  Mutant runs and the tests added for survivors
.. =============================================================================

========================
Mutant runs of the bench
========================

1. Runs
=======

The mutant check of the sign-off command was run on ``torne_sas`` with
``MAC_LANES`` = 8, first on the default draw and then on ``--seed 2``, with
``-j 4``. The bars are 26 of 30 mutants over all modules and 14 of 20 in
control logic. The scores before and after the tests of section 2 are given
below.

============ ==================== ==================== =====================
Draw         Before, all          Before, control      After, all / control
============ ==================== ==================== =====================
Default      27 of 30             20 of 20             29 of 30, 20 of 20
Seed 2       27 of 30             18 of 20             30 of 30, 18 of 20
============ ==================== ==================== =====================

The command's lines for the survivors before the new tests were these.

.. code-block:: text

   survivor 0 (all): rtl/fetch_scheduler.sv:278: 'list_state == DRAIN' stuck at 1, in the logic of u_fetch_scheduler.win
   survivor 5 (all): rtl/ring_config.sv:100: '!idle' stuck at 1 in 'in_load && !idle', in the logic of u_ring_config.staged_write
   survivor 29 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of g_sorter[3].u_sorter.g_entry_group[7].valid_q

   survivor 3 (all): rtl/ring_config.sv:198: u_ring_config.need stuck at 1 in 'end else if (copy) begin', in the logic of u_ring_config.need
   survivor 18 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of g_sorter[1].u_sorter.g_entry_group[6].valid_q
   survivor 27 (all): rtl/sorter.sv:196: bit 0 of a constant inverted in 'stored_score[slot]', in the logic of g_sorter[3].u_sorter.g_read_score[1].column (Yosys's $memrd_v2, pin ADDR, bit 0 of 6)
   survivor 93 (control): rtl/fetch_scheduler.sv:347: u_core_reset.second_stage stuck at 0 as the condition of 'credit_level[bank] <= '1;', in the logic of u_fetch_scheduler.credit_level
   survivor 100 (control): rtl/merge_unit.sv:211: u_merge_unit.write_valid stuck at 1 in 'write_valid && (write_rank[5:4] == group[1:0])', in the logic of u_merge_unit.g_group[3].fill_enable

2. Tests added
==============

Each test below was written from the TORNE-SAS interface and specification,
from the behaviour that the mutant's place names, and was first run against
the command's own mutated build of the design to see that it fails there and
passes on the design as written.

Idle ring load (``test=review_r3``)
   The specification, section 6.1, gives a load that finds the crossing idle
   a commit before the third ring edge after it is sampled. The bench sends a
   whole configuration and loads it, then shifts 12 to 15 more bytes and loads
   again, so the second load comes after the first handshake has ended. The
   first stream beat of the next frame is offered three ring cycles after the
   second load, and its lists must follow the second configuration. A load
   while idle that also writes the staged register (survivor 5) starts a
   second handshake of the same value, and a ``need`` that stays high after a
   copy (survivor 3) keeps the crossing busy. Either way the second load is
   staged, the core still holds the first configuration when the frame
   starts, and the lists differ.

Sorter left full by a core reset (``test=review_r5``)
   Four KV heads give every query head its whole list from one sorter, one
   head per sorter, with each head's biases 500 below the previous head's, so
   the new head's candidates rank below the previous head's deepest entries.
   A core reset then comes while that sorter holds a head of high scores, and
   the first KV head after it scores the same sorter lower still. A valid flag
   of entries 48 to 63 that the reset leaves set (survivors 29 and 18) keeps
   an old entry among the first list after the reset, where it is fetched at
   ranks 48 to 63.

Deep merge (``test=review_r5``)
   Four KV heads, one per sorter, whose other lanes draw their codes from all
   16 centroids, give about 60 blocks of each list from one sorter with the
   other lanes' best blocks among its deepest entries. The merge then compares
   that sorter's entries 30 to 63 with the other lists' heads. A score read
   from the wrong entry (survivor 27) changes the order of the list there.

Credits across a core reset (``test=resets``)
   The bank that held four requests at the core reset keeps withholding its
   credits after the release, until the first list after the reset has used
   the four credits of the reset. It did not catch survivor 93 (section 3).

3. Survivors left
=================

Three mutants survive the new tests. None was shown to be equivalent, so they
stay listed here as misses.

Survivor 0 (fetch scheduler, state term of the issue)
   The issue may then be decided outside the drain state. Between lists the
   specification allows idle cycles and leaves the delay from a scan to its
   list's first request open, so an earlier first request is not a fault that
   the bench may flag. A wrong request would be, and none appeared in the
   twelve runs or in ``test=stalls`` and ``test=resets`` with seeds 3 to 8.
   No port behaviour that the specification fixes was found to differ.

Survivor 93 (fetch scheduler, reset of the credit level)
   The specification gives four credits per bank after a core reset, which
   the new credit test checks with the bank still withholding, and the mutant
   passes it. The internal reset is high for at least three edges, so a
   credit level that the other reset registers restore within that time shows
   no difference. This remains an argument from the port behaviour and not a
   proof.

Survivor 100 (merge unit, fill enable of list entries 48 to 63)
   The enable opens the group while no entry is written. The merge writes a
   list's entries one per cycle without a gap, so the rank it points at
   between writes is either written next or lies past the list's length
   (lists of 49 to 63 entries). It would show at the ports only if an entry
   that belongs to a list were rewritten before the list is issued. The runs
   that hold a full list in the fill buffer while the next head reaches the
   shadow lists (``test=review_r1``, a bank withholding for 1,200 cycles at
   full context) and the lists of 57 to 63 entries in ``test=review_r5`` did
   not show it.

4. Runtime
==========

The twelve runs take 5.9 s of simulation together (3.4 s before), against
the 40 s allowed.
