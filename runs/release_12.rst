Release 1.7, release run
========================

Release 1.7's layouts are T19 and C50 (``start_in_reset``). Their
``--record`` runs gave SIGNOFF PASS at both levels (the tile's with 27
items, the cluster's with 29), and commit ``1697e2a`` recorded their
figures in ``runs/signoff.csv``. The own checks ran on the same build
beside and after them.

The release run was one uninterrupted ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=4`` in a clean clone of ``1697e2a`` beside the project, with an
empty build folder of its own, from 22:48 to 00:07 UTC. Local CI and three
to five DRC draws of the cluster ran beside it. ``signoff/pending`` held
three rows of the project's own and no item of sign-off's.

========================================== ============================ ==============
Step                                       Result                       Time (UTC)
========================================== ============================ ==============
Both levels from the RTL to GDS            T19 and C50                  22:48 to 22:51
``signoff`` on the tile                    SIGNOFF PASS, 28 items       to 23:15
``signoff`` on the cluster                 SIGNOFF PASS, 30 items       to 23:47
Own checks                                 every one passes             to 00:07
Whole run                                  exit status 0                78 min 53 s
``make handoff``                           55 files, 54 checksums       about 1 min
``make check-handoff-sdc``                 12 runs within 0.001 ps      about 1 min
``make handoff-sdc-faults``                fails as it must             (same minute)
========================================== ============================ ==============

::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgra_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``record`` passed at both levels. The mutant draws gave 26 of
30 and 18 of 20 on the tile and 29 of 30 and 19 of 20 on the cluster, as
in release 1.6. The final DEFs of both levels are byte for byte those of
the ``--record`` runs' build (md5 ``0f64ccba`` and ``f35b42b7``). The
project's proof of the final tile netlist (``make check-equiv-final``)
passed.

The own checks gave the figures of the ``--record`` build: +51.7 ps of flat
setup at SS and +13.2 ps of flat hold at FF, a flat skew of 64.1 ps at SS
and 27.7 ps at FF, 587 hold buffers in the tile and 2,757 at the top, 99.11%
of the flops behind a clock gate, 2.93% leakage, and drops of 0.17% in the
tile and 1.20% at the top. The seven ``FAIL`` lines among the own checks
come from the fault cases of the hold classes and of the spare check, and
every fault case failed as it must. The default DRC draw passed at both
levels with no marker outside the stock classes.

The excerpts are ``excerpts/release_12_tile.txt``,
``excerpts/release_12_cluster.txt`` and ``excerpts/release_12_checks.txt``
(sign-off's notes and the own checks' notes, per-seed lines and build
commands left out).

``make handoff`` in the same clone wrote 55 files with 54 checksums, and
``make check-handoff-sdc`` timed the port paths of the twelve standalone
SDCs with the hand-off's files alone and found every endpoint within 0.001
ps of the project's timing (3,366 in the tile, 3,142 in the cluster;
excerpt ``excerpts/release_12_handoff_sdc.txt``). The
cluster's count rose by one from 3,141, with the new path from ``rst_n``
into the memory test's start.

Local CI ran ``.ci/run`` in another clean clone of ``1697e2a`` with an
empty home folder and ``CI=true``: 14 of 14 steps passed in 1,071 s,
beside the release run and the DRC draws. ``make test`` took 114 s.
