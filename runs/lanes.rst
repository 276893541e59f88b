.. =============================================================================
.. lanes.rst  -  Bench runs at the other MAC_LANES value
.. =============================================================================

=======================================
Bench runs at the other MAC_LANES value
=======================================

1. Check
========

The top ``torne_sas`` sets ``MAC_LANES`` to 8, and the specification also
allows 16. ``scripts/lanes/run.sh`` copies ``rtl/``, ``models/``, the bench,
the reference model, ``tests/cases/``, ``doc/``, the constraints, the flow
configuration, ``design.json`` and the sign-off configuration into
``build/lanes/mac_lanes_N/project``, sets the default of ``MAC_LANES`` in the
copy's top to N (16 unless ``--lanes`` says otherwise) and runs
``signoff run signoff/torne_sas.toml --only design,bench`` from the copy's
root with its own ``--out``. The project's ``rtl/`` is never changed. The lock
check is left out, because the copy has no shared lock beside it. The script
prints one verdict line and exits with status 1 unless both checks pass. All
twelve runs of the bench take part, so the cases of the design review's R2
(L = 5 and L = 256, late queries, the first head after each reset) run at
both ``MAC_LANES`` values.

2. Runs
=======

Both runs below were made with ``--work build/tb2/lanes -j 4`` on the RTL of
commit 4b45b5f.

=============== ======== =============================================================
``--lanes``     Result   Figures
=============== ======== =============================================================
16              pass     design 14 of 14, bench 16 of 16 items, 12 runs, 5.1 s of
                         simulation, ``cycles_per_head`` 512
4 (bad input)   fail     design 14 of 14, bench 0 of 12 runs
=============== ======== =============================================================

The run at 16 lanes ended with these lines.

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 163 s
   MAC_LANES 16 bench: PASS

3. Bad input
============

Four lanes do not meet the specification, which allows 8 and 16 only. The
copy still elaborates, and every run fails on the first list, whose requests
no longer follow the model. The tool's own lines follow.

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   FAIL  bench        0 of 12 items passed, 168 s
           fail run/test=workload: BENCH FAIL: 1515.745 ns: KV head 0 head 0: expected request 000003a4 (rank 0 block 932 bank 4), seen 00000544 (rank 0 block 1348 last 0)
   MAC_LANES 4 bench: FAIL (signoff exit status 1, see .../mac_lanes_4/signoff.log)

The check does not judge coverage or mutants at 16 lanes, and it does not
look at why four lanes give wrong tables. It shows only that the bench
rejects that copy.
