.. =============================================================================
.. check_constraints_fails.rst  -  Constraint check on broken constraints
.. =============================================================================

==================================
Constraint check on a broken input
==================================

``make check-constraints-fails`` copies ``flow/`` and ``constraints/`` into
``build/constraint_fault`` with ``tests/cases/constraint_fault.sh``, which
removes the output delays of ``query_ready`` and adds an input delay on a port
that does not exist. It then runs the CI constraint check (``flow/ci_checks.tcl``
in ``func``) on a copy of the legal placement of commit 6f8a93e. The target
passes only if the check fails. It was run once and the check failed on both
faults. The tool's own lines follow.

.. code-block:: text

   [WARNING STA-0366] port 'query_missing' not found.
   CI-FLOW FAIL: 1 unconstrained endpoints in func, such as query_ready

An input with no input delay is not an endpoint, so this check does not see
it. The early sign-off run in CI judges inputs through its ``constrained``
check.
