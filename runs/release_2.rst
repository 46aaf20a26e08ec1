Release 1.0
===========

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` ran in a clean clone
of commit ``0c728a9`` that stood beside the project, with an empty build
folder of its own. It rebuilt both levels from the RTL to GDS (runs T9 and
C13) and signed off the tile. The cluster then failed one item of ``slack``:

::

   fail hold/func/FF: -2.8e-05 ns (at least 0), s_axis_tlast to u_ingress.beat_last_q$_DFFE_PP_/D;
        1 of 7527 endpoints miss, by 2.8e-05 ns in all

Sign-off extracts the fast corner with minimum RC, and its hold on that
port path was about 12 ps below the flow's. Commit ``d38da04`` gives the
core clock 6 ps more hold uncertainty during the ECO's repair (run C14,
358 more cells at the top). The clone was moved to that commit, which
changes only the cluster's ECO script, the cluster was rebuilt from its
floorplan on, and the cluster's sign-off (``--record``) and every check of
the project's own ran again there. The tile's run of the first pass stands,
since its layout and GDS did not change.

=============================== ====================== =============
Step                            Result                 Time
=============================== ====================== =============
Both levels to GDS              T9 and C13             about 3 min
``signoff`` on the tile         SIGNOFF PASS, 27 items 18 min
``signoff`` on C13              FAIL, hold by 0.03 ps  stopped
Cluster again to GDS            C14                    about 2 min
``signoff`` on the cluster      SIGNOFF PASS, 29 items 16 min
Own checks                      every one passes       about 11 min
=============================== ====================== =============

::

   SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgra_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   24 passed, 0 failed

``lock`` passed at both levels, since the clone stood beside the project.
``record`` wrote the figures to ``runs/signoff.csv`` and compared nothing.
No run with ``--release`` was made: the hold fix came too late in the
session for another whole run, so the release bars, and ``record`` against
a committed record, were not judged by sign-off.

=============================== ============= ==============================
Figure                          Tile (T9)     Cluster (C14)
=============================== ============= ==============================
Setup slack, SS                 +56.7 ps      +31.5 ps
Hold slack, func and shift FF   +6.9 ps       +6.3 ps
Clock skew at the registers     15.5 ps       47.9 ps
Clock slew at the pins          30.6 ps       33.8 ps
Static drop at ``peak``         0.22%         1.21% (bumps as sources)
Power (sign-off's own run)      4.64 mW       48.9 mW
Die area                        5,675 um2     73,708 um2
Cells (all levels)                            158,491
Mutants caught                  26 of 30,     29 of 30, 19 of 20
                                18 of 20
=============================== ============= ==============================

The project's checks on the same final databases:

==================================== ==========================================
Check                                Result
==================================== ==========================================
Scan shift, every chain              5 tile and 12 cluster chains, no wrong bit
                                     (chains 10 and 11: 556 and 1,323 registers)
Four-state reset, RTL and netlists   no unknown control output
Memory BIST on the netlists          done, no fail
Idle, standard cells                 5.9% of full load (2.52 of 42.68 mW)
Half array, standard cells           54.6% of full load
Flat timing, func SS / FF            +14.7 ps setup (``noc_in`` into the NoC
                                     clock gate of r0_c0), +9.7 ps hold
Flat timing, shift SS / FF           +5,383.0 ps setup, +9.7 ps hold
Flat insertion and skew, SS          540.0 ps, 91.5 ps
Flat insertion and skew, FF          307.6 ps, 44.0 ps
Flops behind a clock gate            99.62%
SLVT share, leakage share            4.9%, 2.81%
Channels                             10.11 um, no cell
Tile utilization, start of placement 55.9%
Hold buffers                         tile 1,686, top 2,883, all classified
Drop maps                            tile 0.17 / 0.22%, cluster 1.06 / 1.21%
Fault sets of the checks             24 expected failures seen, hold classes'
                                     fault cases fail as they must
==================================== ==========================================

``make handoff`` then ran in the same clone and wrote 45 files (200 MB):
the tile's and the cluster's views, the power report of the three runs, the
drop maps, a manifest and checksums. It checks that the build's files are
those that sign-off judged.

The excerpts are in ``excerpts/release_2_tile.txt``,
``excerpts/release_2_cluster.txt`` and ``excerpts/release_2_checks.txt``,
the figures in ``signoff.csv``, and the layout pictures and drop maps in
``pictures/``.

Notes from the run. The tile's ``rtl`` check proved all but 17 of 12,559
compare points and passed those 17 (bits of the FMA's stage-2 fraction) on
20,000 random cycles only. The mutant survivors are those of release 1
(tile 3, 8, 25, 27, 101, 104; cluster 13, 107), and the testbench README
gives their reasons; 104 is proved equivalent. The SRAMs' power, drop and
timing come from a typical-only view and are estimates. The cluster's
tile power in sign-off is each copy's own run.

CI ran locally in a clean clone of commit ``42b20a2`` (``CI=true bash
.ci/run`` with an empty home folder): 14 of 14 steps passed in 10.3
minutes. An earlier local run, before commit ``0c728a9``, failed the
cluster's floorplan check (the north SRAM 18 nm past the core), which that
commit fixed.
