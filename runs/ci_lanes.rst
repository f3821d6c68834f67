..
   ==========================================================================
   ci_lanes.rst: continuous integration in three lanes
   ==========================================================================

=====================================
CI: steps side by side
=====================================

1. Cause
========

``make ci`` ran its 14 steps one after the other and took 26 minutes,
against an aim of 20. The top's RTL sign-off run (bench, coverage and
mutants) alone took 12 minutes, and most other steps left cores idle.

2. Fix
======

``scripts/ci.sh`` runs the steps in three lanes side by side. The checks
lane holds the model test, the case rebuild, the own checks, the tile's RTL
sign-off run and the reset-unknowns check. The flow lane takes the tile
through placement with its checks and early sign-off, then synthesizes the
top. It is the only lane that runs make on a level, because every make of a
level rewrites that level's input stamps. The top lane holds the top's RTL
sign-off run. ``CI_JOBS`` (default ``nproc``) is the core budget of the
whole run. The top lane gets half of it and the other two a quarter each,
as ``-j`` of the sign-off runs and as ``THREADS`` of the flow, so the
thread counts stay pinned. Every step still runs, and each lane prints its
lines when it ends, in a fixed order. A lane that stops before its end
counts as a failed step.

The script was seen to fail. With the model test made to exit 1 in a
scratch copy, the run ended with ``13 passed, 1 failed`` and exit status 1.

3. Result
=========

The following table gives both runs on one machine, held to 8 cores, from
an empty build folder on commit d4f05f2. The machine carried other runs at
the same time, so both times are high.

=====================  ==========  ==========
Figure                 Serial      Lanes
=====================  ==========  ==========
steps passed           14 of 14    14 of 14
checks lane end                    815 s
flow lane end                      885 s
top lane end (wall)    1,580 s     1,023 s
=====================  ==========  ==========

Not checked: a run on a machine of other sizes. With fewer cores the top
lane grows, since part of the mutant check runs on few cores.

4. Revision 2
=============

Release 1.1's top is frozen, and its coverage and mutants were judged at
that release, so its step in the top lane keeps lock, design and bench
(``signoff-top-rtl``). The lane then applies revision 2's patch
(``rev2-source``) and runs revision 2's configuration with lock, design,
bench, coverage and mutants (``signoff-rev2-rtl``). The checks lane gained
the self-tests of the crosstalk bound and of the ECO's cone matching, in
``own-checks``. The following table gives a run of ``.ci/run`` on a clean
clone of commit f326957 with an empty HOME and ``CI_JOBS=3``, so one core a
lane, beside a sign-off run on the same machine.

==========  ===================================  ========
Lane        Steps                                End
==========  ===================================  ========
checks      5, all passed                        1,503 s
flow        8, all passed                        1,181 s
top         3, all passed                        3,855 s
==========  ===================================  ========

All 16 steps passed. With one core the top lane is far over the 20-minute
aim, mostly revision 2's mutants (3,511 s for its step).

The following table gives a run of ``.ci/run`` on a clean clone of commit
3c58753 (release 1.2) with an empty HOME and ``CI_JOBS=4``, so that the top
lane gets two cores and the other lanes one each, beside the release run
of release 1.2 on the same machine.

==========  ===================================  ========
Lane        Steps                                End
==========  ===================================  ========
checks      5, all passed                        975 s
flow        8, all passed                        672 s
top         3, all passed                        1,551 s
==========  ===================================  ========

All 16 steps passed, and the whole run took 1,551 s, 26 minutes. The top
lane is still over the 20-minute aim: revision 2's step took 1,413 s, most
of it the mutants. The frozen top's step took 138 s.
