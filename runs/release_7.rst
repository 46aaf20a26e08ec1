Release 1.3, release run on the final bench
===========================================

The first release run of 1.3 (``release_6``) signed off commit ``61d419b``.
Commit ``d5cda0f`` then added 20 segments to the ``reach_route`` cases, so
that they declare all 9,084 routing and operand-select values, and the
bench changed. The RTL, the layouts T13 and C22 and the constraints did not
change, so the ``--record`` run of ``0a89484`` still holds, and one more
release run was made on the final bench.

It was one uninterrupted ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=4`` in a clean clone of ``d5cda0f`` beside the project, with an
empty build folder of its own, from 16:44 to 18:22 UTC. Mutant draws and
DRC draws of the cluster ran beside it, 17 to 20 jobs on 15 cores for most
of the run. ``signoff/pending`` held five rows of the project's own and no
item of sign-off's.

========================================== ============================ ==============
Step                                       Result                       Time (UTC)
========================================== ============================ ==============
Both levels from the RTL to GDS            T13 and C22                  16:44 to 16:50
``signoff`` on the tile                    SIGNOFF PASS, 28 items       16:50 to 17:28
``signoff`` on the cluster                 SIGNOFF PASS, 30 items       17:28 to 18:05
Own checks                                 every one passes             18:05 to 18:22
Whole run                                  exit status 0                97 min 33 s
``make handoff``                           54 files and their checksums 56 s
``make check-handoff-sdc``                 12 runs within 0.001 ps      under 1 min
``make handoff-sdc-faults``                fails as it must             under 1 min
========================================== ============================ ==============

::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgra_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed at both levels, and ``record`` passed with 17 items on
the tile and 18 on the cluster. The function items:

=============================== ==================== ====================
Item                            Tile                 Cluster
=============================== ==================== ====================
``bench``                       12 runs              12 runs
``coverage``, lines / branches  99.30% / 99.32%      99.38% / 99.05%
``mutants``, default draw       26 of 30, 18 of 20   29 of 30, 19 of 20
=============================== ==================== ====================

Coverage and the default draws are those of ``61d419b``, with the same
survivors. Sign-off's ``rtl`` check on the tile left 79 of its 12,559
compare points to random cycles, against 18 in the release run of
``61d419b``, on a host with more jobs than cores. The project's own proof
of the final tile netlist (``make check-equiv-final``) passed. The FMA's
random run checked 1,194,012 operations with no mismatch, the tile unit
bench passed all forty seeds, and the routing table check found 3,028 of
3,028 values credited in each of the three cases and none that differs
from the table. Every fault case failed as it must. The layout, timing,
power and drop figures equal those of ``61d419b``. The default DRC draw
passed at both levels with no marker outside the stock classes (17,889 and
270,868 stock markers).

The excerpts are ``excerpts/release_7_tile.txt``,
``excerpts/release_7_cluster.txt`` and ``excerpts/release_7_checks.txt``
(the own checks, without their notes, per-seed lines and build commands).
The two ``FAIL`` lines among the own checks come from the hold classes'
fault cases, which must fail.

``make handoff`` ran in the same clone. Its manifest names commit
``d5cda0f`` and both sign-off runs with ``--release``, and its checksums
cover 54 files. ``make check-handoff-sdc`` timed the port paths of the
twelve standalone SDCs with the hand-off's files alone and found every
endpoint within 0.001 ps of the project's timing (3,366 in the tile,
3,067 in the cluster).

Local CI ran ``.ci/run`` in another clean clone of ``d5cda0f`` with an
empty home folder and ``CI=true``: 14 of 14 steps passed in 1,044 s, beside
the release run and DRC draws. ``make test`` took 127 s, and the function
checks with mutants 463 s at the cluster and 234 s at the tile.
