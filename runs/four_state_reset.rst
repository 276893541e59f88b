.. =============================================================================
.. four_state_reset.rst  -  Four-state reset simulation runs
.. =============================================================================

================================
Four-state reset simulation runs
================================

1. Check
========

``scripts/four_state/run.sh`` simulates the top ``torne_sas`` under Icarus
Verilog 13 from the all-X start state. Both reset ports are low from time zero
for four cycles of their own clock and rise between rising edges. From each
port's release the bench reads the control outputs of that domain at every
falling edge. It idles 300 core cycles, then sends one configuration on the
ring, one frame of 132 beats with L = 16, eight queries and a credit for every
request, and idles 300 cycles more. A control output that is X or Z, or
``fetch_data`` and ``ring_out_data`` unknown while their valid is high, is an
error. So is a run in which no fetch request appears.

Icarus parses no concurrent assertion and assigns no whole unpacked array.
The runner therefore simulates a copy of the RTL in which
``scripts/four_state/icarus_copy.py`` drops the one concurrent assertion (in
the scanner) and writes the three whole-array copies as element loops. The
clock-gate cell is the kit's RVT model renamed to ``_L`` at run time.

2. Runs
=======

The runs below were made on the RTL of the working tree and on the synthesized
netlist ``build/torne_sas/1_synth.v``.

=============================  =======  ==================================================
Input                          Result   Figures
=============================  =======  ==================================================
RTL                            pass     2,189 core and 192 ring cycles, 128 requests
RTL, query ready flop without  fail     17,700 errors, first ``query_ready = x`` at 5.34 ns
reset (bad input)
Synthesized netlist            fail     52,375 errors, ``stream_ready = x`` from 7.12 ns,
                                        stopped by the time limit after 48 min
=============================  =======  ==================================================

3. Bad input
============

The bad input is a copy of the RTL in ``build/own_checks/four_state_bad/rtl``
whose ``lut_builder`` ready flop lost its reset branch. The tool's own lines
follow.

.. code-block:: text

   four_state: ERROR at 5.340 ns (idle): query_ready = x
   four_state: ERROR at 6.230 ns (idle): query_ready = x
   four_state: FAIL with 17700 errors
   four-state reset simulation (rtl build/own_checks/four_state_bad/rtl): FAIL

4. Synthesized netlist
======================

The netlist compiles with the kit's cell models and renamed ``_L`` and ``_SL``
copies. Icarus notes nine specify paths it does not model, which carry timing
only. The tool's own lines follow.

.. code-block:: text

   four_state: ERROR at 7.120 ns (idle): stream_ready = x
   four_state: ERROR at 8.010 ns (idle): stream_ready = x
   four_state: FAIL with 52375 errors

Diagnosis. The D input of the core's ``config_valid`` flop is
``(config_valid AND NOT reset) OR copy``, with ``copy`` taken from the
synchronized ring request. The core port is released at 3.6 ns, but the ring
reset asserts inside only after the second ring edge at 15 ns and clears the
request at 25 ns. Until the two synchronizer stages have taken that value, the
synchronized request is unknown, ``copy`` is unknown and ``config_valid``
becomes unknown and holds itself. In silicon the same window lets a random
request from the power-up state copy the uninitialized hold register into the
core and raise ``config_valid``. The RTL run passes only because an
``if`` on an unknown condition takes its ``else`` branch.

The run needs a design decision on how the core ignores the ring request
until the ring domain has been reset. It stays in as a listed miss until then.

5. After the power-up order
===========================

The specification now requires ``core_rst_n`` to stay low until
``ring_rst_n`` has been low for four ``ring_clk`` cycles, so that the ring's
request is cleared before the core can copy. The bench follows that order,
and ``scan_out``, a test output that carries the last flop of each chain once
the chains are stitched, is no longer counted among the control outputs. The
run on the synthesized netlist of commit 2cc43ab (16 lanes) then passed. The
tool's own lines follow.

.. code-block:: text

   four_state: 2146 core cycles and 192 ring cycles checked, 128 fetch requests, 22 ring bytes out
   four_state: PASS
   four-state reset simulation (netlist build/torne_sas/1_synth.v): PASS

The 8-lane netlist and the final netlist have not been run.
