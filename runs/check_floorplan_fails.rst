================================================================
check_floorplan_fails  -  The floorplan check on a broken design
================================================================

1. Run
======

``make check-floorplan-fails`` breaks a copy of the legal placement with
``tests/cases/floorplan_mutation.tcl`` (code macro 3 turned to R180,
``query_valid`` moved to the east edge, chain 7 opened at its tenth flop) and
runs ``scripts/check_floorplan.tcl`` on it. The check must exit with an error.

2. Result
=========

The check failed as it should, with exit status 1 and these lines.

.. code-block:: text

   FAIL  orientation: u_code_memory/u_macro_3/u_macro is R180 (R0 or MY)
   FAIL  north: u_code_memory/u_macro_3/u_macro stands under
   FAIL  halo: u_code_memory/u_macro_3/u_macro has 6597 cells within 2 um
   FAIL  channel: u_code_memory/u_macro_2/u_macro has no upright partner east of it
   FAIL  pins: 486 of 487 signal ports on their edge and layer: {query_valid (east, M4)}
   FAIL  chain 7: open after g_sorter\[3\].u_sorter/stored_index\[2\]\[35\]$_DFF_P_
   FAIL  chains_cover: 1203 flops on no chain
   CHECK FLOORPLAN FAIL: 7 items

The unbroken placement of place_1 passed every item. The message of the
``north`` item has since been made to say that the macro is neither flush nor
under another.
