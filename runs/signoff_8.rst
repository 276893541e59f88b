=====================================================================
signoff_8  -  Release run of 8fa242d, ended by the out-of-memory killer
=====================================================================

1. Run
======

``make signoff THREADS=8`` ran with an empty HOME in a clean clone of
commit 8fa242d (release 1.0's flow with its records), with an empty build
folder, from 16:41. It was to give a clean build on which the views of
release 1.1 would then be written and read back, after its sign-off checks.

==========================  ==========  ================================================
Stage                       Time        Result
==========================  ==========  ================================================
Synthesis to legal place    5 min       as signoff_7
Clock tree                  10 min      583 s, 2.65 GB
Global route                49 min      2,938 s, 3.33 GB
Detailed route              ended       the kernel's out-of-memory killer ended it at
                                        18:47, 55 minutes in, in the first
                                        optimization iteration (70%, 17,250
                                        violations), at 34.2 GB resident
==========================  ==========  ================================================

The kernel's lines:

.. code-block:: text

   oom-kill:constraint=CONSTRAINT_NONE,nodemask=(null),cpuset=/,mems_allowed=0,global_oom,...,task=openroad.bin,pid=13319,uid=0
   Out of memory: Killed process 13319 (openroad.bin) total-vm:34822900kB, anon-rss:34225772kB, ...
   11_droute: 3324.60 s elapsed, 34452516 kB
   make[1]: *** [Makefile:96: build/torne_sas/11_droute.odb] Error 137

2. Cause
========

At 18:37 the CI test run ci_16 (``.ci/run`` with ``THREADS=4`` in another
clean clone) was started beside the detailed route. At the kill the
kernel's task table held, besides the route's 8,556,446 resident pages
(34.2 GB), two ``yosys.bin`` processes of the CI's sign-off function checks
with 1,709,193 and 1,686,310 pages (6.8 GB each), together more than the
machine's 47 GB. The detailed route of this block needs 34 to 38 GB on
eight threads (signoff_7), so nothing of more than a few GB may run beside
it; ``make ci`` is not such a job.

3. What was not done
====================

- No stage after global route ran: no ECO, Vt recovery, views, sign-off
  command or own script. The run gives no verdict.
- The views of release 1.1 were therefore not written on a build of one
  uninterrupted ``make signoff``; they were written and read back on
  signoff_7's final layout instead (run handoff_3).
