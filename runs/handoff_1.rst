==============================================
handoff_1  -  Hand-off views and their read-back
==============================================

1. Run
======

``make handoff``, ``make handoff-sdc-fails``, ``make handoff-check``,
``make handoff-check-fails`` and ``make clock-insertion`` were run with
``THREADS=4`` on a build folder of its own, into which signoff_6's
detailed-route database (``11_droute.odb``) and its SPEF were copied as the
Vt stage and the final SPEF, and taken through ``flow/finish.tcl``. The
database is therefore that of signoff_6 before its ECO and Vt recovery, and
the figures are not those of a final layout.

2. Results
==========

The results of each target are listed below.

========================== ======== ==================================================
Target                     Result   Detail
========================== ======== ==================================================
``handoff``                pass     9 views; both SDCs hold 2 clocks, 840 input and
                                    122 output delays
``handoff-sdc-fails``      pass     the check failed on a sourced file, a variable, a
                                    computed delay and an empty file
``handoff-check``          FAIL     every view read and every port matched; fails on
                                    ``scan_in[15]`` in shift mode, timed by the Liberty
                                    view and not by the flat layout
``handoff-check-fails``    pass     a Liberty view with ``query_valid`` renamed is
                                    rejected
``clock-insertion``        pass     ``core_clk`` mean insertion 415.2, 303.3 and
                                    239.6 ps at SS, TT and FF; port registers within
                                    26.7 ps of the mean
========================== ======== ==================================================

The Liberty views came out up to 53.4 ps better than the flat layout for
input setup, 63.2 ps for input hold and 202.6 ps for hold at the ready
outputs (``query_ready`` at SS), and 11 to 30 ps worse for output setup. The
source of OpenSTA's ``write_timing_model`` sets the derates aside while it
builds the arcs, and each clock-to-output arc carries the late delay alone;
a trial without derates on a placement database shrank the input gap. The
integration notes therefore have boundary timing signed off flat.

3. Misses and what was not checked
==================================

- ``handoff-check`` fails in shift mode. Probes at SS found 1,541 of the
  18,507 flops' scan inputs constrained in shift mode, and only
  ``scan_in[0]`` reaching a constrained endpoint. The cause is the one
  that the flow's constraint check already allows for: in shift mode
  ``scan_en`` holds every clock gate open, and OpenSTA passes no edge
  through it, so the registers behind a gate are untimed there. The
  sign-off command times those registers itself. The read-back does not
  yet set them aside as that check does.
- The worst scan input of chains 0 to 14 missed hold in func mode by 0.9 ps
  at SS and 0.4 ps at FF on this database, before the ECO.
- No target was run on a final layout. The fault cases of the SDC check and
  the read-back are made at run time in the build folder.
