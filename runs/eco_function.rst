.. =============================================================================
.. eco_function.rst  -  Function checks of release 1.2's rounding change
.. =============================================================================

=========================================
Function checks of the rounding change
=========================================

1. Change and tests
===================

Release 1.2 rounds a table entry half to even, where releases 1.0 and 1.1
round it half up (TORNE-SAS interface, section 5.1). The RTL change is the
patch of ``lut_builder.sv`` in ``eco/``, applied by ``make eco-rtl`` to a copy
of the released RTL in ``build/eco1/rtl``. Ports, registers, latency and
throughput do not change.

The reference model and the bench's scoreboard take the rounding as a choice.
Half up is the default, so release 1.1's design file builds and judges the
bench as before. Release 1.2's design file gives the bench the define
``ROUND_HALF_EVEN``. The sign-off command passes a bench define to the bench,
coverage and mutant builds alike (``-DROUND_HALF_EVEN`` stands in the command
lines of all three in run eco_fn, and in none of run fn_release's).

In the half-to-even build the ``test=cases`` run first runs three KV heads of
rounding ties and then the eleven directed cases, against their lists under
half to even (``directed_lists_even.hex``). The run list keeps its 12 runs.
``model/generate_cases.py`` writes every case file and regenerates the
released directed files byte for byte. The ties are built as follows.

* Each of 19 planned heads reads a few dimensions of its own in every
  centroid, so that any dot product in its range can be placed on any
  centroid. Every centroid but its own gives the head a neutral entry C.
* A probe centroid carries one chosen sum (dot product plus bias), and a
  compensating centroid in another subspace brings the probe's block back to
  8C. Under half to even every block of a head scores 8C, so the list is in
  block order, and one unit more or less on any probe entry moves its block to
  the top or the bottom of the list.
* Shifts 1 to 15 each have a head with ties at -0.5, 0.5, 1.5, 2.5 and 3.5, a
  sum one above the 2.5 tie and an exact 3. Shifts 1, 4 and 7 have a head with
  ties at 253.5, 254.5, 255.5 and 256.5, exact 255 and 256, and a sum one above
  254.5. A head at shift 0 has odd and even exact sums from -1 to 7.

The generator asserts, for every probe, the entry of each rule, and that an
entry one above or below its value changes the head's list. Where the rules
part (the ties at 0.5 and 2.5 of every shift, and 254.5), it asserts that the
half-up entry alone changes the list, and that a head's half-up and
half-to-even lists differ exactly when it has such a tie. For every shift from
1 to 15 it asserts a parting tie with a negative dot product and one with a
positive dot product, a tie above an odd integer and a tie of a negative sum.
The two rules give the same entry on a tie above an odd integer, on a negative
sum and on 255.5, so no list can tell the rules apart there. Those probes hold
the tie logic to the entry that both rules give.

2. Runs
=======

Every run below was made from the repository's root on the working tree with
the changes of this record, at commit 3936ba3 or at its parent abe1323. The
commit adds the ECO's patch, design file and configuration as these runs read
them, so every run read the same inputs. The sign-off runs used
``signoff run CONFIG --out build/signoff/NAME`` with the options shown.

============== ============================================= ============================== ==========================
Run            Configuration and design                      Options                        Verdict
============== ============================================= ============================== ==========================
fn_release     ``signoff/torne_sas.toml``, ``rtl/``, half up ``--only lock,design,bench``   PARTIAL, bench 12 of 12
                                                             ``-j 3``
eco_fn_bench   ``signoff/torne_sas_eco1.toml``,              ``--only lock,design,bench``   PARTIAL, bench 12 of 12
               ``build/eco1/rtl``, half to even              ``-j 3``
fn_probe_r11   Probe: release 1.2's bench on ``rtl/``        ``--only lock,design,bench``   FAIL, bench 0 of 12
                                                             ``-j 3``
eco_fn         ``signoff/torne_sas_eco1.toml``,              ``--only lock,design,bench,``  PARTIAL, 5 groups pass
               ``build/eco1/rtl``, half to even              ``coverage,mutants -j 3``
fn_ci_eco      ``make ci-signoff-eco``                       as in the target (``-j 4``)    PARTIAL, 5 groups pass,
                                                                                            make exits 0
fn_ci_eco_bad  ``make ci-signoff-eco`` on the probe          as in the target (``-j 4``)    FAIL, make exits 2
============== ============================================= ============================== ==========================

The probe is a design file and a configuration made for it under
``build/fn_probe`` and not kept. The design file is ``eco/design.json`` with
its sources taken from ``rtl/``, and the configuration is
``signoff/torne_sas_eco1.toml`` naming that design file. The bench is the one
release 1.2 builds, with ``ROUND_HALF_EVEN``.

The release bench passed on ``rtl/`` in fn_release, and every run printed the
same lines as before this change (run fn_release_base, on the unchanged bench)
except the line that names the test, which now also names the rounding. Its
12 runs simulated in 5.65 s. Release 1.2's bench passed on the changed RTL in
eco_fn_bench, in 5.76 s of simulation for its 12 runs. Its ``test=cases`` run
checked 5,760 requests in 112 lists (release 1.1's 4,648 in 88), and the
bench reported 512 cycles per head on the workload.

3. Release 1.2's bench on release 1.1's RTL
===========================================

Run fn_probe_r11 failed every one of the 12 runs. The bench stops 20 cycles
after its first failure, so each line is the first failing request of its run.
The ``test=cases`` run fails on the first tie case, KV head 0 head 0 (shift
1), whose half-up entries at 0.5 and 2.5 put blocks 2 and 4 ahead of the
others. The command's lines follow, without the log paths.

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 220 s
   fail run/test=workload: BENCH FAIL: 7920.101 ns: KV head 1 head 6: expected request 001930b0 (rank 36 block 176 bank 0), seen 0019348f (rank 36 block 1167 last 0)
   fail run/test=cases: BENCH FAIL: 856.996 ns: KV head 0 head 0: expected request 00000000 (rank 0 block 0 bank 0), seen 00000002 (rank 0 block 2 last 0)
   fail run/test=review_r1: BENCH FAIL: 8019.669 ns: KV head 1 head 6: expected request 001930b0 (rank 36 block 176 bank 0), seen 0019348f (rank 36 block 1167 last 0)
   fail run/test=review_r2: BENCH FAIL: 4492.117 ns: KV head 1 head 7: expected request 001df8cc (rank 55 block 204 bank 4), seen 001df8bb (rank 55 block 187 last 0)
   fail run/test=review_r3: BENCH FAIL: 6412.357 ns: KV head 2 head 3: expected request 002b1b2b (rank 44 block 811 bank 3), seen 002b1802 (rank 44 block 2 last 0)
   fail run/test=review_r4: BENCH FAIL: 22710.394 ns: KV head 0 head 6: expected request 0001f001 (rank 7 block 1 bank 1), seen 0001f000 (rank 7 block 0 last 0)
   fail run/test=review_r5: BENCH FAIL: 11508.105 ns: KV head 5 head 5: expected request 0053e835 (rank 15 block 53 bank 5), seen 0053e82b (rank 15 block 43 last 0)
   fail run/test=resets,seed=1: BENCH FAIL: 8385.048 ns: KV head 1 head 4: expected request 0018e004 (rank 35 block 4 bank 4), seen 0018e03c (rank 35 block 60 last 0)
   fail run/test=resets,seed=2: BENCH FAIL: 6752.844 ns: KV head 0 head 5: expected request 000ca812 (rank 50 block 18 bank 2), seen 000ca813 (rank 50 block 19 last 0)
   fail run/test=stalls,seed=1: BENCH FAIL: 4435.221 ns: KV head 1 head 5: expected request 00192875 (rank 36 block 117 bank 5), seen 00196875 (rank 37 block 117 last 0)
   fail run/test=stalls,seed=2: BENCH FAIL: 7066.661 ns: KV head 3 head 0: expected request 0031810b (rank 6 block 267 bank 3), seen 0031410b (rank 5 block 267 last 0)
   fail run/test=second_review: BENCH FAIL: 6272.784 ns: KV head 1 head 6: expected request 001af149 (rank 43 block 329 bank 1), seen 001af0e7 (rank 43 block 231 last 0)
   SIGNOFF FAIL torne_sas_probe (not signed off): 2 passed; failed: bench

4. Coverage and the command's mutants
=====================================

Run eco_fn gave the figures below on the changed RTL.

================= ==================================== ====================
Check             Result                               Bar
================= ==================================== ====================
Bench             12 of 12 runs, 5.83 s of simulation  40 s of simulation
Lines             668 of 668 (100%)                    90%
Branches          261 of 261 (100%)                    90%
Mutants, all      29 of 30 (1 set aside and redrawn)   26 of 30
Mutants, control  20 of 20                             14 of 20
================= ==================================== ====================

One drawn mutant sits in the rounding lines (``lut_builder.sv`` line 381, bit
0 of a constant inverted in the mask), and ``test=workload`` caught it. The
survivor is the one that the release's draw leaves, on the same line (the
command names ``build/eco1/rtl`` through the folder that ``build`` links to).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1126 s
           note: all: set aside by rule, without proof, and redrawn: 2. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 0 (all): ../../var/cache/torne_sas/build/eco1/rtl/fetch_scheduler.sv:278: 'list_state == DRAIN' stuck at 1, in the logic of u_fetch_scheduler.win

Its proof (Mutant runs of the bench, section 4) was not run again, because
``fetch_scheduler.sv`` of the changed RTL is the released file byte for byte.
The patch changes ``lut_builder.sv`` alone.

5. Targeted mutants of the rounding
===================================

The command's draw reaches the rounding lines only by chance, so
``scripts/rounding_mutants/run.sh`` makes seven mutants of them on copies of
``build/eco1/rtl`` under ``build/fn_mutants``. It builds release 1.2's bench
(files and define from ``eco/design.json``) on each copy with Verilator, runs
``test=cases``, and fails if the unchanged copy does not pass, if a mutant does
not apply exactly once, or if a mutant survives. The clock-gate cell is
``scripts/rounding_mutants/clock_gate_cell.sv``, a behavioural latch model.
The run ``scripts/rounding_mutants/run.sh --jobs 1 --threads 3`` printed the
table below and ``rounding mutants: PASS``. KV heads 0 to 2 are the tie cases,
KV head 2 holding the saturation and shift-0 heads.

======================== ======== ================= ============================================================
Mutant                   Verdict  First failure     Change
======================== ======== ================= ============================================================
tie_zero                 caught   KV head 0 head 0  ``tie = 1'b0`` (release 1.1's rounding)
tie_one                  caught   KV head 0 head 0  ``tie = 1'b1``
shift_term_dropped       caught   KV head 2 head 4  ``(shift != '0) &&`` removed
mask_one_bit_narrower    caught   KV head 0 head 0  mask of shift - 1 bits
mask_one_bit_wider       caught   KV head 0 head 0  mask of shift + 1 bits
clear_inverted           caught   KV head 0 head 0  ``shifted[0] && tie``
clear_after_saturation   caught   KV head 2 head 1  saturated 255 also cleared by a tie
======================== ======== ================= ============================================================

The same script was run with three copies of the bench in ``build/fn_probe``,
each one line or two changed by ``perl``, with ``--bench``.

==================================== ===================== ==========================================
Bench copy                           Result                Note
==================================== ===================== ==========================================
Tie cases alone (directed cases cut) PASS, 7 of 7 caught   Same first failures as above
Directed cases alone (ties cut)      PASS, 7 of 7 caught   First failures in KV heads 1, 3 and 6
Tie cases cut to KV heads 0 and 1,   FAIL, 2 of 7 survive  Bad input: no saturation or shift-0 head
directed cases cut
==================================== ===================== ==========================================

The bad input's lines were these.

.. code-block:: text

   shift_term_dropped       survived                     assign tie     = ((total & ((21'sd1 <<< shift) - 21'sd1)) == '0);
   clear_after_saturation   survived                     table_write_data <= {7'h7f, !tie};
   rounding mutants: FAIL (2 of 7 mutants survived)

With the tie cases removed the directed cases still catch all seven mutants
under their half-to-even lists, so that input does not make the script fail,
and the cut to two KV heads of ties served as the bad input instead.

6. CI target
============

``eco/function.mk`` holds ``ci-signoff-eco``, which runs ``make eco-rtl`` and
then the command on ``signoff/torne_sas_eco1.toml`` with ``--only
lock,design,bench,coverage,mutants -j 4``, and fails unless the verdict is
PASS or PARTIAL and no group failed. Run fn_ci_eco ran the target with its
output in a scratch folder (``SIGNOFF_CI_ECO=build/signoff/fn_ci_eco``). Lock,
design, bench, coverage and mutants passed with the figures of run eco_fn
(100% lines and branches, 29 of 30 and 20 of 20 mutants, the same survivor),
6.10 s of simulation for the 12 runs, and make exited 0. The mutant group took
1,160 s of the run. Run fn_ci_eco_bad ran the target with the probe's
configuration (``SIGNOFF_ECO_CONFIG``). The command gave ``SIGNOFF FAIL`` with
bench, coverage and mutants failed, and make stopped at the verdict line with
exit 2.

7. Not run and open
===================

* Gate-level simulation, equivalence and every layout check of release 1.2
  were not run here. They need the ECO's netlist and database.
* The command's mutants ran on the default draw only, not on ``--seed 2``.
* The tie cases put 254.5 at shifts 1, 4 and 7. A dot product of 16
  dimensions reaches 254.5 up to shift 10, and no further.
* The bench stops soon after its first failure, so each failing run of
  section 3 shows one failing request.
* The targeted mutants are judged by ``test=cases`` alone, on a Verilator
  build at ``-O0`` with the script's own clock-gate model, and not by the
  command's build.
