Release 1.3, release run on the final commit
============================================

After the release run of ``d5cda0f`` (``release_7``), commit ``0deb608``
added a project check to ``make signoff``: the whole-model check of the
routing credits (``make test-route-whole``), with its fault case in ``make
test``. Commit ``ddfc10d`` then recorded the equivalence proof of the tile's
seed-103 mutant number 9. The RTL, the bench, the layouts T13 and C22 and
the constraints did not change, so the ``--record`` run of ``0a89484``
still holds. One more release run was made so that the final commit, with
every own check that ``make signoff`` now runs, is signed off as it stands.

It was one uninterrupted ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=4`` in a clean clone of ``ddfc10d``
beside the project, with an empty build folder of its own, from 20:34 to
21:59 UTC. Local CI ran beside it for its first 18 minutes and nothing
else ran after that. ``signoff/pending`` held four rows of the project's
own and no item of sign-off's.

========================================== ============================ ==============
Step                                       Result                       Time (UTC)
========================================== ============================ ==============
Both levels from the RTL to GDS            T13 and C22                  20:34 to 20:37
``signoff`` on the tile                    SIGNOFF PASS, 28 items       20:37 to 21:02
``signoff`` on the cluster                 SIGNOFF PASS, 30 items       21:02 to 21:39
Own checks                                 every one passes             21:39 to 21:59
Whole run                                  exit status 0                85 min 18 s
``make handoff``                           54 files and their checksums 56 s
``make check-handoff-sdc``                 12 runs within 0.001 ps      1 min
``make handoff-sdc-faults``                fails as it must             (same minute)
========================================== ============================ ==============

::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgra_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed at both levels, and ``record`` passed with 17 items on the
tile and 18 on the cluster. Every figure in sign-off's two reports equals
that of the release run of ``d5cda0f`` except the simulation's own run
time, and the final DEFs of both levels are byte for byte those of that
run. The mutant item's default draw gave 26 of 30 and 18 of 20 on the tile
and 29 of 30 and 19 of 20 on the cluster, with the same survivors.
Sign-off's ``rtl`` check on the tile left 18 of its 12,559 compare points
to random cycles (79 in the release run of ``d5cda0f``, on a busier host).
The project's proof of the final tile netlist (``make check-equiv-final``)
passed.

Among the own checks, the FMA's random run checked 1,194,012 operations
with no mismatch, the tile unit bench passed all forty seeds, the routing
table check found 3,028 of 3,028 values credited in each of the three
cases, and the new whole-model check of the routing credits showed all
40,800 changed runs at the egress (153 s at 4 jobs). Every fault case
failed as it must; the two ``FAIL`` lines among the own checks come from
the hold classes' fault cases. The default DRC draw passed at both levels
with no marker outside the stock classes (17,889 and 270,868 stock
markers).

The excerpts are ``excerpts/release_8_tile.txt``,
``excerpts/release_8_cluster.txt`` and ``excerpts/release_8_checks.txt``
(the own checks, without their notes, per-seed lines and build commands).

``make handoff`` ran in the same clone. Its manifest names commit
``ddfc10d`` and both sign-off runs with ``--release``, and its checksums
cover 54 files. ``make check-handoff-sdc`` timed the
port paths of the twelve standalone SDCs with the hand-off's files alone
and found every endpoint within 0.001 ps of the project's timing (3,366 in
the tile, 3,067 in the cluster).

Local CI ran ``.ci/run`` in another clean clone of ``ddfc10d`` with an
empty home folder and ``CI=true``: 14 of 14 steps passed in 1,057 s, beside
the release run. ``make test`` took 129 s, and the function checks with
mutants 465 s at the cluster and 235 s at the tile.
