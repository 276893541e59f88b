=====================================================================
handoff_4  -  Release 1.1's views read back on its own release build
=====================================================================

1. Run
======

In the clone of the release run signoff_9 (commit 62a9391, release 1.1),
on its build, after its sign-off checks had ended, with the same empty
HOME and nothing else running:

.. code-block:: text

   make handoff handoff-check handoff-check-fails handoff-sdc-fails \
        clock-insertion THREADS=8 READBACK_JOBS=6          833 s, exit 0

The 12 Liberty views were written by ``make signoff`` itself (its step
``make -j 6 views``, 02:47 to 03:10). The method is that of run handoff_3
(runs/handoff_3.rst, section 2); no script of the views changed since.

2. The build against signoff_7's
================================

signoff_9's final layout is signoff_7's: compared byte for byte, the final
DEF and the final netlist are the same, and the final SPEF is the same but
for its date line. The final GDS differs in 1,928 bytes; it was not compared
further. Each of the 12 Liberty views that ``make signoff`` wrote is byte
for byte the view that run handoff_3 wrote on signoff_7's layout.

3. Results
==========

========================== ======== ==================================================
Target                     Result   Detail
========================== ======== ==================================================
``handoff``                pass     18 views in ``build/torne_sas/handoff``; both
                                    hand-off SDCs written again and passed by their
                                    check (func: 2 clocks, 840 input and 122 output
                                    delays, 4 maximum delays, 4 false paths); both
                                    files byte for byte handoff_2's
``handoff-check``          pass     every view read, every pin matched, and every
                                    port group's setup and hold slack in both modes
                                    at SS, TT and FF 0.04 to 0.06 ps worse than flat;
                                    the table is handoff_3's, line for line
``handoff-check-fails``    pass     the read-back failed on the views with
                                    ``query_valid`` renamed, and on release 1.0's
                                    slow view, optimistic in 25 lines at SS, by up
                                    to 275.02 ps (``query_out`` hold)
``handoff-sdc-fails``      pass     each of the four broken SDCs failed the check
``clock-insertion``        pass     core_clk insertion 415.8 / 303.7 / 239.9 ps at
                                    SS / TT / FF; port registers within 27.0 to
                                    27.4 ps of the mean; the report is handoff_2's,
                                    line for line
========================== ======== ==================================================

The read-back's last line:

.. code-block:: text

   readback: PASS, every view read, every port matched, and every group's slack no better than flat and at most 10.0 ps worse

Worst port slack in ps at SS in func mode, view against flat (the same
figures as handoff_3's):

.. code-block:: text

   group           setup view   flat      diff    hold view   flat     diff
   credit_in          198.73    198.78    -0.05       67.95    68.00    -0.05
   fetch_out           22.96     23.01    -0.05      105.28   105.33    -0.05
   query_in           148.24    148.29    -0.05       79.59    79.64    -0.05
   query_out           73.53     73.58    -0.05      131.72   131.77    -0.05
   reset_in           815.04    815.09    -0.05        none     none
   ring_in           4781.42   4781.47    -0.05       53.79    53.84    -0.05
   ring_out          4741.49   4741.54    -0.05      134.88   134.93    -0.05
   scan_in_core       120.65    120.70    -0.05       41.06    41.11    -0.05
   scan_in_ring      4675.17   4675.22    -0.05      160.58   160.63    -0.05
   scan_out_core      189.23    189.28    -0.05       93.85    93.90    -0.05
   scan_out_ring     4635.62   4635.67    -0.05      294.85   294.91    -0.06
   stream_in           38.67     38.72    -0.05       79.48    79.53    -0.05
   stream_out          37.30     37.35    -0.05      143.66   143.71    -0.05

The full table of both modes at the three corners is
``build/torne_sas/reports/readback/table.txt``.

4. What was not run
===================

- The read-back at 20 fF (runs/handoff_3.rst, section 4) was not repeated
  on this build; its views are byte for byte those it read.
- A chip driver other than the hand-off's ``BUFx2_ASAP7_75t_L`` was not
  read back.
