Release 1.4, release run
========================

Release 1.4's layouts are T17 and C43 (``hold_recovery``). Their
``--record`` run gave SIGNOFF PASS at both levels: the tile's in the
working tree of commit ``4199f69`` (27 items; the cluster's run beside it
failed ``lvs`` on C42 and was stopped), and the cluster's on C43 with
commit ``d271197`` (29 items), followed by every own check of ``make
signoff``, which passed. Commit ``491d703`` then recorded their figures in
``runs/signoff.csv``.

The release run was one uninterrupted ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=4`` in a clean clone of ``491d703`` beside the project, with an
empty build folder of its own, from 01:22 to 02:44 UTC. Local CI ran beside
it from 01:27 to 01:46, and further DRC draws of the cluster ran beside it
throughout, two at a time at two threads each.
``signoff/pending`` held three rows of the project's own and no item of
sign-off's.

========================================== ============================ ==============
Step                                       Result                       Time (UTC)
========================================== ============================ ==============
Both levels from the RTL to GDS            T17 and C43                  01:22 to 01:26
``signoff`` on the tile                    SIGNOFF PASS, 28 items       01:26 to 01:50
``signoff`` on the cluster                 SIGNOFF PASS, 30 items       01:50 to 02:26
Own checks                                 every one passes             02:26 to 02:44
Whole run                                  exit status 0                82 min 15 s
``make handoff``                           55 files, 54 checksums       65 s
``make check-handoff-sdc``                 12 runs within 0.001 ps      about 1 min
``make handoff-sdc-faults``                fails as it must             (same minute)
========================================== ============================ ==============

::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgra_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed at both levels, and ``record`` passed with 17 items on the
tile and 18 on the cluster. The final DEFs of both levels are byte for byte
those of the ``--record`` run's build. The mutant item's default draw gave
26 of 30 and 18 of 20 on the tile and 29 of 30 and 19 of 20 on the
cluster, as in release 1.3. Sign-off's ``rtl`` check on the tile left 18 of
its 12,559 compare points to random cycles, and the project's proof of the
final tile netlist (``make check-equiv-final``) passed.

Among the own checks, the flat timing gave +23.3 ps of setup at SS and
+11.7 ps of hold at FF, the flat skew at SS 68.2 ps, the full-load
standard-cell power 38.86 mW, and the hold classes 532 buffers in the tile
and 2,555 at the top. The FMA's random run checked 1,194,012 operations
with no mismatch, the tile unit bench passed all forty seeds, the routing
table check found 3,028 of 3,028 values credited in each of the three
cases, and the whole-model check of the routing credits showed all 40,800
changed runs at the egress. Every fault case failed as it must; the two
``FAIL`` lines among the own checks come from the hold classes' fault
cases. The default DRC draw passed at both levels with no marker outside
the stock classes.

The excerpts are ``excerpts/release_9_tile.txt``,
``excerpts/release_9_cluster.txt`` and ``excerpts/release_9_checks.txt``
(the own checks, without their notes, per-seed lines and build commands).

``make handoff`` ran in the same clone. Its manifest names commit
``491d703`` and both sign-off runs with ``--release``, and its checksums
cover 54 files. ``make check-handoff-sdc`` timed the port paths of the
twelve standalone SDCs with the hand-off's files alone and found every
endpoint within 0.001 ps of the project's timing (3,366 in the tile, 3,067
in the cluster).

Local CI ran ``.ci/run`` in another clean clone of ``491d703`` with an
empty home folder and ``CI=true``: 14 of 14 steps passed in 1,121 s, beside
the release run and two DRC draws. ``make test`` took 154 s.
