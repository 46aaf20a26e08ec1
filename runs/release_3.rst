Release 1.0, release run
========================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` ran once, without a
stop, in a clean clone of commit ``ab0addc`` that stood beside the project,
with an empty build folder of its own. The flow inputs of ``ab0addc`` are
those of ``d38da04``, the commit of the record ``release_2``: the commits
between them change only records, documents, pictures and
``runs/signoff.csv``.

The run rebuilt both levels from the RTL to GDS, ran ``signoff run ...
--release`` on the tile and then on the cluster, and then every check of
the project's own. With ``--release`` sign-off applies its release bars,
in which nothing may be open, and judges ``record`` against the committed
``runs/signoff.csv``. ``signoff/pending`` was empty.

=============================== =========================== ==========
Step                            Result                      Time
=============================== =========================== ==========
Both levels to GDS              T9 and C14                  3 min
``signoff`` on the tile         SIGNOFF PASS, 28 items      15 min
``signoff`` on the cluster      SIGNOFF PASS, 30 items      23 min
Own checks                      every one passes            11 min
Whole run                       exit status 0               52 min
``make handoff``                45 files, 200 MB            14 s
=============================== =========================== ==========

::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgra_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   24 passed, 0 failed

``lock`` passed at both levels, and ``record`` passed with 17 items on the
tile and 18 on the cluster. ``frozen``, ``rebuilt`` and ``faults`` are not
applicable because the configurations list nothing for them, ``antenna``
because the kit has no antenna rules; the tile holds no macro and no
hardened block, so ``macros`` and ``levels`` do not apply to it.

The layouts are those of ``release_2``: the tile's and the cluster's final
DEF are byte for byte those of that run, and the GDS of both levels have
the same geometry (compared with KLayout's layout diff; the files differ
only in their time stamps). Sign-off's figures equal those of
``runs/signoff.csv``, which this run did not write:

=============================== ============= ==============================
Figure                          Tile (T9)     Cluster (C14)
=============================== ============= ==============================
Setup slack, SS                 +56.7 ps      +31.5 ps
Hold slack, func and shift FF   +6.9 ps       +6.3 ps
Power (sign-off's own run)      4.64 mW       48.9 mW
Die area                        5,675 um2     73,708 um2
Timed endpoints                 17,736        16,578
=============================== ============= ==============================

The project's checks on the same final databases gave the figures of
``release_2`` to the last printed digit: flat timing +14.7 ps setup at SS
(``noc_in`` into the NoC clock gate of r0_c0) and +9.7 ps hold at FF,
flat insertion 540.0 ps and skew 91.5 ps at SS (307.6 ps and 44.0 ps at
FF), idle 5.9% and half array 54.6% of full-load standard-cell power,
99.62% of flops behind a clock gate, SLVT 4.9%, leakage 2.81%, channels
10.11 um, tile utilization 55.9% at the start of placement, hold buffers
1,686 in the tile and 2,883 at the top (all classified), drop 0.22% in the
tile and 1.21% at the top. Every fault case of the checks failed as it
must (24 of 24, and both hold-class fault cases). The drop maps made by
this run are the files in ``pictures/``.

``make handoff`` then ran in the same clone. Its manifest names commit
``ab0addc`` and both sign-off runs with ``--release``, and its checksums
cover the 45 files.

The excerpts are in ``excerpts/release_3_tile.txt``,
``excerpts/release_3_cluster.txt`` and ``excerpts/release_3_checks.txt``.

After the run, ``make check-equiv-final`` (added to the own checks after
this run, so not part of it) ran on the same build: the equivalence
checker proved the final tile netlist equal to the RTL with ``scan_en``
held low, in 7 s, with no compare point left open. The instances it set
aside are the 69,448 filler cells and 827 tap cells, which have no logic.
Sign-off's ``rtl`` check on the tile proved all but 17 of its 12,559
compare points and passed those 17 (bits of the FMA's stage-2 fraction)
on 20,000 random cycles; the proof above covers them.

What this run leaves as it was. The mutant survivors are tile 3, 8,
25, 27, 101 and 104 and cluster 13 and 107, as in ``release_2``; 104 is
proved equivalent by the equivalence checker, and the testbench README
gives the reasons for the rest, which are argued, not proved. The SRAMs'
power, drop and timing come from a typical-only view and are estimates.
The cluster's tile power in sign-off is each copy's own run. Margins are
thin: skew 91.5 of 100 ps at SS, hold 6 to 7 ps, ``noc_in`` setup
+14.7 ps flat.

CI ran locally in a clean clone of commit ``6736b20``, the commit with this
record (``CI=true bash .ci/run`` with an empty home folder): 14 of 14 steps
passed in 10.5 minutes. The later commit that adds ``check-equiv-final``
changes no step of CI.
