Release 1.3, release run
========================

Release 1.3 keeps the layouts T13 and C22 and the frozen RTL, and adds
tests. The ``--record`` run came first, in a clean clone of commit
``0a89484`` beside the project (``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=4``, 88 min 41 s on a loaded host). It gave SIGNOFF PASS at
both levels (27 and 29 items), every own check passed, and it left
``runs/signoff.csv`` unchanged, so no new record had to be committed. That
run's logs were lost with the machine that ran it, before they landed; the
figures here are those noted during the run.

A first release run, in a clean clone of ``ebf2d6d``, rebuilt both levels
and failed sign-off's ``design`` check on the tile::

   FAIL  design       13 of 14 items passed, 31 s
           fail bench/runs: 13 runs (at most 12)

The error-event cases had been given a bench run of their own. Commit
``61d419b`` plays them in the ``cases`` run behind the reach cases, so
both levels' benches have twelve runs and play the same cases as before.
``--only design,bench`` then passed at both levels.

The release run was one uninterrupted ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=4`` in a clean clone of ``61d419b`` beside the project, with an
empty build folder of its own, from 10:28 to 11:48 UTC. DRC draws of the
cluster and mutant draws ran beside it. ``signoff/pending`` held the four
rows of the project's own and no item of sign-off's.

========================================== ============================ ==============
Step                                       Result                       Time (UTC)
========================================== ============================ ==============
Both levels to GDS, then ``signoff`` on    T13 and C22; SIGNOFF PASS,   to 10:55
the tile                                   28 items
``signoff`` on the cluster                 SIGNOFF PASS, 30 items       10:55 to 11:32
Own checks                                 every one passes             11:32 to 11:48
Whole run                                  exit status 0                80 min 14 s
``make handoff``                           54 files                     47 s
``make check-handoff-sdc``                 12 runs within 0.001 ps      under 1 min
``make handoff-sdc-faults``                fails as it must             under 1 min
========================================== ============================ ==============

::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgra_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed at both levels, and ``record`` passed with 17 items on
the tile and 18 on the cluster. The function items on the final bench:

=============================== ==================== ====================
Item                            Tile                 Cluster
=============================== ==================== ====================
``bench``                       12 runs              12 runs
``coverage``, lines / branches  99.30% / 99.32%      99.38% / 99.05%
``mutants``, default draw       26 of 30, 18 of 20   29 of 30, 19 of 20
=============================== ==================== ====================

Coverage is that of release 1.2 to the second decimal before and after
the new tests: the tile misses ``rtl/cgra_tile.sv`` lines 168 and 169
(the overrun count's saturation branch) and the cluster four lines of the
sequencer and the tile. Sign-off's ``rtl`` check on the tile left 18 of
its 12,559 compare points to random cycles. The FMA's random run checked
1,194,012 operations with no mismatch in 19.8 s, the tile unit bench
passed all forty seeds, the routing table check found no credit that
differs from the table, and every fault case failed as it must. The
layout figures are those of release 1.1 (``release_4``): setup +34.7 and
+46.5 ps at SS, hold +6.6 and +11.1 ps at FF, drop 0.19% and 1.21%, for
the tile and the cluster. The default DRC draw passed at both levels, with
no marker outside the stock classes (17,889 and 270,868 stock markers).

The excerpts are ``excerpts/release_6_tile.txt``,
``excerpts/release_6_cluster.txt`` and ``excerpts/release_6_checks.txt``
(the own checks, without their notes and per-seed lines). The two
``FAIL`` lines among the own checks come from the hold classes' fault
cases, which must fail.

``make handoff`` then ran in the same clone. Its manifest names commit
``61d419b`` and both sign-off runs with ``--release``, and its checksums
cover 54 files. ``make check-handoff-sdc`` timed the port paths of the
twelve standalone SDCs with the hand-off's files alone and found every
endpoint within 0.001 ps of the project's timing (3,366 in the tile,
3,067 in the cluster).

Local CI then ran ``.ci/run`` in another clean clone of ``61d419b`` with an
empty home folder and ``CI=true``: 14 of 14 steps passed in 916 s, with
other simulations running beside it.
