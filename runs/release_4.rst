Release 1.1, release run
========================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` ran once, without a
stop, in a clean clone of commit ``3250c5f`` that stood beside the project,
with an empty build folder of its own. ``3250c5f`` holds the record that
the ``--record`` run of the same layouts wrote to ``runs/signoff.csv``
(commit ``f46a8d0``), and the commits between the two change documents and
records only.

The run rebuilt both levels from the RTL to GDS, ran ``signoff run ...
--release`` on the tile and then on the cluster, and then every check of
the project's own. With ``--release`` sign-off applies its release bars,
in which nothing may be open, and judges ``record`` against the committed
``runs/signoff.csv``. ``signoff/pending`` held three rows of the project's
own (the missed targets of release 1.1) and no item of sign-off's.

=============================== =========================== ==========
Step                            Result                      Time
=============================== =========================== ==========
Both levels to GDS              T13 and C22                 about 4 min
``signoff`` on the tile         SIGNOFF PASS, 28 items      about 16 min
``signoff`` on the cluster      SIGNOFF PASS, 30 items      about 29 min
Own checks                      every one passes            about 15 min
Whole run                       exit status 0               64 min
``make handoff``                55 files, 200 MB            1 min
``make check-handoff-sdc``      12 runs within 0.001 ps     about 1 min
``make handoff-sdc-faults``     fails as it must            under 1 min
=============================== =========================== ==========

::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgra_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   24 passed, 0 failed

``lock`` passed at both levels, and ``record`` passed with 17 items on the
tile and 18 on the cluster. The run took longer than release 1.0's 52
minutes because further DRC draws of the cluster ran beside it
(``drc_draws``). The final DEF of both levels are byte for byte those of
the ``--record`` run in the project's own build.

=============================== ============= ==============================
Figure                          Tile (T13)    Cluster (C22)
=============================== ============= ==============================
Setup slack, SS                 +34.7 ps      +46.5 ps
Hold slack, func and shift FF   +6.6 ps       +11.1 ps
Clock skew at the registers     24.3 ps       22.4 ps
Static drop at ``peak``         0.19%         1.21% (bumps as sources)
Power (sign-off's own run)      4.35 mW       46.7 mW
Die area                        5,675 um2     73,708 um2
Mutants caught                  26 of 30,     29 of 30, 19 of 20
                                18 of 20
=============================== ============= ==============================

The project's checks on the same final databases: flat timing +23.8 ps
setup at SS (+28.9 ps on ``noc_in``) and +11.3 ps hold at FF, flat
insertion 506.9 ps and skew 53.7 ps at SS (301.1 ps and 24.8 ps at FF),
idle 5.1% and half array 54.3% of full-load standard-cell power
(40.27 mW), 99.62% of flops behind a clock gate, SLVT 2.4%, leakage 2.33%,
channels 10.11 um, tile utilization 55.9% at the start of placement, hold
buffers 964 in the tile and 3,021 at the top (all classified), drop 0.19%
in the tile and 1.21% at the top, and the final tile netlist proved equal
to the RTL with ``scan_en`` held low. Every fault case of the checks failed
as it must (24 of 24, and both hold-class fault cases).

``make handoff`` then ran in the same clone. Its manifest names commit
``3250c5f`` and both sign-off runs with ``--release``, and its checksums
cover the 55 files, among them twelve standalone SDCs (each level, mode
and corner). ``make check-handoff-sdc`` timed the port paths of every one
with the hand-off's files alone, the sign-off installation hidden, and
found every endpoint within 0.001 ps of the project's timing (3,366 in the
tile, 3,067 in the cluster). The fault case with the helper's ``source``
line left in failed as it must.

The release clone's fault case of the SDC test sat in ``tests/cases/``,
where ``make test`` holds every folder to the model's generated cases, so
a local CI run on the following commit failed its test step; the case
moved under ``tests/cases/checks/`` (commit ``43b8510``), and CI then
passed 14 of 14 steps with an empty home folder.

The excerpts are in ``excerpts/release_4_tile.txt``,
``excerpts/release_4_cluster.txt`` and ``excerpts/release_4_checks.txt``.
