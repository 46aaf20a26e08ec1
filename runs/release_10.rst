Release 1.5, release run
========================

Release 1.5's layouts are T19 and C48 (``spare_cells``). Their
``--record`` runs gave SIGNOFF PASS at both levels: the tile's on T19 at
commit ``2c41ef0`` (27 items), and the cluster's on C48 at commit
``315de4e`` (29 items), whose flow differs from ``2c41ef0`` only in the
lift floor of the cluster's ECO. Commit ``5fbb1c0`` recorded their figures
in ``runs/signoff.csv``. Of the own checks, the flat timing, clock tree,
gating, threshold, channel, utilization, spare, hold-class, power and drop
map checks ran on the same build beside them; the others ran first in the
release run.

The release run was one uninterrupted ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=4`` in a clean clone of ``5fbb1c0`` beside the project, with an
empty build folder of its own, from 06:42 to 07:53 UTC. Local CI ran
beside it from 06:47 to 07:03, and further DRC draws of the cluster ran
beside it throughout, two to three at a time at two threads each.
``signoff/pending`` held three rows of the project's own and no item of
sign-off's.

========================================== ============================ ==============
Step                                       Result                       Time (UTC)
========================================== ============================ ==============
Both levels from the RTL to GDS            T19 and C48                  06:42 to 06:45
``signoff`` on the tile                    SIGNOFF PASS, 28 items       06:45 to 07:05
``signoff`` on the cluster                 SIGNOFF PASS, 30 items       07:05 to 07:35
Own checks                                 every one passes             07:35 to 07:53
Whole run                                  exit status 0                70 min 57 s
``make handoff``                           55 files, 54 checksums       43 s
``make check-handoff-sdc``                 12 runs within 0.001 ps      about 1 min
``make handoff-sdc-faults``                fails as it must             (same minute)
========================================== ============================ ==============

::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgra_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed at both levels, and ``record`` passed with 17 items on the
tile and 18 on the cluster. The mutant item's default draw gave 26 of 30
and 18 of 20 on the tile and 29 of 30 and 19 of 20 on the cluster, as in
release 1.4.

The final DEFs of both levels are byte for byte those of the ``--record``
runs' build. The GDS files differ only in the dates that each library and
structure header carries: compared record by record with those dates left
out, both levels' GDS are the same (254 headers in the cluster's, 220 in
the tile's). Sign-off's ``rtl`` check on the tile left 18 of its 12,559
compare points to random cycles, and the project's proof of the final tile
netlist (``make check-equiv-final``) passed.

Among the own checks, the flat timing gave +51.7 ps of setup at SS and
+13.2 ps of hold at FF, the flat skew at SS 65.3 ps, the full-load
standard-cell power 38.08 mW, the hold classes 587 buffers in the tile and
2,833 at the top, and the spare check 16 complete groups a tile and 22 at
the top with every flop within 20 um. The FMA's random run checked
1,194,012 operations with no mismatch, the tile unit bench passed all forty
seeds, the routing table check found 3,028 of 3,028 values credited in each
of the three cases, and the whole-model check of the routing credits showed
all 40,800 changed runs at the egress. Every fault case failed as it must;
the seven ``FAIL`` lines among the own checks come from the fault cases of
the hold classes and of the spare check. The default DRC draw passed at
both levels with no marker outside the stock classes.

The excerpts are ``excerpts/release_10_tile.txt``,
``excerpts/release_10_cluster.txt`` and ``excerpts/release_10_checks.txt``
(the own checks, without their notes, per-seed lines and build commands).

``make handoff`` ran in the same clone. Its manifest names commit
``5fbb1c0`` and both sign-off runs with ``--release``, and its checksums
cover 54 files. ``make check-handoff-sdc`` timed the port paths of the
twelve standalone SDCs with the hand-off's files alone and found every
endpoint within 0.001 ps of the project's timing (3,366 in the
tile, 3,067 in the cluster).

Local CI ran ``.ci/run`` in another clean clone of ``5fbb1c0`` with an
empty home folder and ``CI=true``: 14 of 14 steps passed in 971 s, beside
the release run and three DRC draws. ``make test`` took 116 s.
