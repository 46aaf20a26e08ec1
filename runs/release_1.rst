First release run from a clean checkout
=======================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``ccb82aa`` with an empty build folder of its own, four threads for the flow
and two jobs for each sign-off run. It rebuilt both levels from the RTL to
GDS (runs T6 and C9 again), signed off the tile and then the cluster, and ran
every check of the project's own. It ended with exit 0 after 100 minutes.
Sign-off's ``lock`` item had nothing to compare in this run, so the locked
limits were not compared in it.

========================== ====================== ======================
Step                       Result                 Time
========================== ====================== ======================
Both levels to GDS         T6 and C9 again        about 5 minutes
``signoff`` on the tile    SIGNOFF PASS, 25 items 33 minutes
``signoff`` on the cluster SIGNOFF PASS, 28 items 52 minutes
Own checks                 every one passes       about 10 minutes
========================== ====================== ======================

The flow's final reports of the clone equal those of T6 and C9 line for line,
so the layouts of the working tree and of the release are the same.

::

   SIGNOFF PASS cgra_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cgra_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   24 passed, 0 failed

The clone stood outside the project's folder, where sign-off finds no lock
to compare with, so ``lock`` read N/A there. It passed on the same files in
the working tree (``signoff run ... --only lock`` on both levels, 2 of 2
items each).

=============================== ============= ==============================
Figure                          Tile          Cluster
=============================== ============= ==============================
Setup slack, func SS            +47.4 ps      +45.3 ps
Hold slack, func and shift FF   +6.6 ps       +6.8 ps
Setup slack, shift SS           +3.13 ns      +5.41 ns
Clock skew at the registers     31.0 ps       31.5 ps
Clock slew at the pins          33.4 ps       39.5 ps
Static drop                     0.33%         0.82%
Power (sign-off's own run)      4.58 mW       48.1 mW
Cells (all levels)              19,280        158,490
=============================== ============= ==============================

The project's checks on the same final databases:

==================================== ====================================
Check                                Result
==================================== ====================================
Scan shift, every chain              5 tile and 12 cluster chains, no
                                     wrong bit
Four-state reset, RTL and netlists   no unknown control output
Memory BIST on the netlists          done after 2,565 cycles, no fail
Idle, standard cells                 5.9% of full load (2.49 of 42.2 mW)
Half array, standard cells           54.7% of full load
Flat timing, func SS / FF            +36.3 ps setup, +6.9 ps hold
Flat timing, shift SS / FF           +5.41 ns setup, +6.9 ps hold
Flat insertion and skew, SS          524.3 ps, 79.3 ps
Flat insertion and skew, FF          300.9 ps, 63.4 ps
Flops behind a clock gate            99.62%
SLVT share, leakage share            4.7%, 2.82%
Channels                             10.164 um, no cell
Tile utilization at the floorplan    55.7%
Drop maps                            tile 0.32/0.33%, cluster 0.67/0.82%
Fault sets of the checks             24 expected failures seen
==================================== ====================================

The excerpts are in ``excerpts/release_1_tile.txt``,
``excerpts/release_1_cluster.txt`` and ``excerpts/release_1_checks.txt``, the
figures in ``signoff.csv``, and the layout and drop-map pictures in
``pictures/``.

Notes from the run. The tile's ``rtl`` check proved all but 17 of 12,559
compare points and passed those 17 (bits of the FMA's stage-2 fraction) on
20,000 random cycles only. Both levels' mutant checks passed with survivors
(tile 26 of 30 and 18 of 20, cluster 29 of 30 and 19 of 20); the testbench
README lists them with the reasons they are argued unreachable. The SRAMs'
power, drop and timing come from a typical-only view and are estimates.

Later commits change the testbench (a check at the tiles' NoC pins that only
``make test`` compiles), the test scripts, CI and the documents, and no
input of the flow. The design, bench, coverage, gate-level and mutant checks
ran again on the testbench of commit ``28eb9a6`` at both levels, with the
same results and the same survivors (runs with ``--only`` and their own
output folders).
