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

5. Release 1.3
==============

The crosstalk ECO's configuration ``signoff/sd_top_si.toml`` has revision 2's
RTL and testbench, which the top lane already runs with bench, coverage and
mutants, so in CI it runs lock and design only (``signoff-si-rtl``, at the
end of the top lane). The checks lane gained the self-tests of the crosstalk
target check, the class script and the net geometry script, in
``own-checks``. The following table gives two runs of ``.ci/run`` on clean
clones of commit b1e9099 (release 1.3) with an empty HOME, one after the
other on the otherwise idle machine of 15 cores: at the default
``CI_JOBS`` (``nproc``, 15) and at ``CI_JOBS=4``.

==========  ==========================  ==========================
Lane        Default (15 cores)          ``CI_JOBS=4``
==========  ==========================  ==========================
checks      5 steps, 3 cores, 405 s     5 steps, 1 core, 791 s
flow        8 steps, 3 cores, 301 s     8 steps, 1 core, 490 s
top         4 steps, 9 cores, 578 s     4 steps, 2 cores, 1,291 s
whole run   17 of 17 passed, 578 s      17 of 17 passed, 1,291 s
==========  ==========================  ==========================

At the default the run took 578 s, under the 20-minute aim, and revision 2's
bench, coverage and mutants took 500 s of it, so the lanes were not
rebalanced. At four cores it took 1,291 s, 21.5 minutes, over the aim:
revision 2's step took 1,196 s on two cores, while the other two lanes
ended after 791 and 490 s on one core each. The lanes' work there was about
3,900 core-seconds, so a split that gave the top lane more cores once the
flow lane ends might reach the aim; that was not tried. The new
configuration's step took 5 to 6 s.
