Release 1.2, release run
========================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` ran once, without a
stop, in a clean clone of commit ``5a26649`` in a folder beside the
project, with an empty build folder of its own. Release 1.2 keeps the
layouts of 1.1 (T13 and C22) and changes the testbench, its cases and the
project's own checks, so the ``--record`` run came first, in the project's
own build at commit ``64635c9``. It gave SIGNOFF PASS at both levels (27
and 29 items), every own check passed (65 min), and it rewrote
``runs/signoff.csv`` with exactly the figures of release 1.1, so no new
record had to be committed. The commits between ``64635c9`` and
``5a26649`` change documents and records only.

A first release run started in a clone under the build cache. Sign-off
found no lock beside that clone and marked ``lock`` not applicable, so the
run was stopped during the cluster's sign-off and started again from a new
clone beside the project, where ``lock`` compares the limits.

The run rebuilt both levels from the RTL to GDS, ran ``signoff run ...
--release`` on the tile and then on the cluster, and then every check of
the project's own, now with the FMA's random run of a million operations
and the fault case of the DRC window count. ``signoff/pending`` held three
rows of the project's own (the missed targets of release 1.1) and no item
of sign-off's.

=============================== =========================== ==========
Step                            Result                      Time
=============================== =========================== ==========
Both levels to GDS              T13 and C22                 about 4 min
``signoff`` on the tile         SIGNOFF PASS, 28 items      about 18 min
``signoff`` on the cluster      SIGNOFF PASS, 30 items      about 30 min
Own checks                      every one passes            about 13 min
Whole run                       exit status 0               65 min
``make handoff``                55 files                    1 min
``make check-handoff-sdc``      12 runs within 0.001 ps     1 min
``make handoff-sdc-faults``     fails as it must            under 1 min
=============================== =========================== ==========

::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgra_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   24 passed, 0 failed

``lock`` passed at both levels, and ``record`` passed with 17 items on the
tile and 18 on the cluster. The final DEFs of both levels are byte for
byte those of the ``--record`` run, and so those of release 1.1. DRC draws
of the cluster ran beside the first half of the run.

The function items on the new bench:

=============================== ==================== ====================
Item                            Tile                 Cluster
=============================== ==================== ====================
``bench``                       16 items, 12 runs    16 items, 12 runs
``coverage``, lines / branches  99.30% / 99.32%      99.38% / 99.05%
``mutants``, default draw       26 of 30, 18 of 20   29 of 30, 19 of 20
``gatesim``                     24 items             24 items
=============================== ==================== ====================

Coverage is that of release 1.1 to the second decimal, because the new
cases reach no line or branch that the old runs missed. Sign-off's ``rtl``
check on the tile left 18 of its 12,559 compare points to random cycles,
as in the ``--record`` run. The FMA's random run checked 1,146,063
operations with no mismatch in 18.3 s, and its fault case failed as it
must. The layout figures are those of release 1.1 (``release_4``): setup
+34.7 and +46.5 ps at SS, hold +6.6 and +11.1 ps at FF, drop 0.19% and
1.21%, for the tile and the cluster.

The two ``FAIL`` lines among the own checks' excerpt come from the hold
classes' fault cases, which must fail. The excerpts are
``excerpts/release_5_tile.txt``, ``excerpts/release_5_cluster.txt`` and
``excerpts/release_5_checks.txt``.

``make handoff`` then ran in the same clone. Its manifest names commit
``5a26649`` and both sign-off runs with ``--release``, and its checksums
cover the 55 files. ``make check-handoff-sdc`` timed the port paths of
the twelve standalone SDCs with the hand-off's files alone and found every
endpoint within 0.001 ps of the project's timing (3,366 in the tile,
3,067 in the cluster).

Local CI then ran ``.ci/run`` in another clean clone of ``5a26649`` with an
empty home folder and ``CI=true``, on the same host with nothing else
running: 14 of 14 steps passed in 827 s, against 815 s for the CI run of
release 1.1's last landing.
