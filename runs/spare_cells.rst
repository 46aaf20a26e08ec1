Spare cells at both levels
==========================

Release 1.5 adds groups of spare cells to both levels for later metal-only
ECOs, on the RTL frozen at ``03e00b1`` and the locked testbench. The plan
(the Spare cells section of the plan) derives the group, the 20 um reach,
the grids and the keep-outs. The groups go in at the floorplan, before
global placement, and the final layouts are T19 (tile) and C48
(cluster). This record gives the spares as built, the three changes that
the new layouts needed, and the figures against T17 and C43.

The spares as built
-------------------

``make check-spares TARGETS_STAGE=final`` on T19 and C48::

   PASS spares/cgra_tile/groups: 16 of 16 groups complete, fixed, tied and clear of the keep-outs
   PASS spares/cgra_tile/count: 16 complete groups, 16 planned
   PASS spares/cgra_tile/reach: 4006 flops, worst 18.39 um to a complete group (...), 0 beyond the 20 um reach
   PASS spares/cgra_tile/leakage: 0.288 uW over 240 spare cells at SS, from build/cgra_tile/final/cgra_tile.def
   PASS spares/cgra_cluster/groups: 22 of 22 groups complete, fixed, tied and clear of the keep-outs
   PASS spares/cgra_cluster/count: 22 complete groups, 22 planned
   PASS spares/cgra_cluster/reach: 1879 flops, worst 17.25 um to a complete group (...), 0 beyond the 20 um reach
   PASS spares/cgra_cluster/leakage: 0.395 uW over 330 spare cells at SS, from build/cgra_cluster/final/cgra_cluster.def

========== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ====== ====== ======
Level      INV   NAND2 NOR2  AND2  OR2   AOI21 OAI21 XNOR2 BUF   DFF   TIELO  TIEHI  Cells
========== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ====== ====== ======
Tile       32    32    32    16    16    16    16    16    16    16    16     16     240
Top        44    44    44    22    22    22    22    22    22    22    22     22     330
Cluster    300   300   300   150   150   150   150   150   150   150   150    150    2,250
========== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ====== ====== ======

The cluster row counts eight tiles and the top. The spares leak 2.70 uW at
SS over the cluster (eight times 0.288 uW and 0.395 uW), with the tie
levels on their inputs. Every group sits within 0.3 um of its grid point
(floorplan logs), so the worst reach is 18.39 um in the tile and 17.25 um
at the top, against the plan's 18.56 and 19.24 um at the grid points.

Sign-off took every kind. Ahead of the runs, T17's final DEF with one
group added by hand passed sign-off's ``structure``, ``equiv``, ``rtl``,
``crossings``, ``constrained`` and ``clocks`` with nothing listed. The
first whole tile run on the spares (T18) then passed all checks but
``record``, whose figures were those of 1.4.

New layouts, step by step
-------------------------

========== ======================================= ============ ============== ============
Layouts    Change                                  Flat skew,   Full-load      Top-port
                                                   SS (ps)      power (mW)     hold buffers
========== ======================================= ============ ============== ============
T17, C43   Release 1.4                             68.2         38.86          895
T18, C44   Spare groups at both levels             87.6         not run        not kept
T18, C45   SRAM clock pins lifted with registers   67.1         40.15          909
T19, C46   Tile slot gates from the plain family   77.1         38.07          1,033
T19, C47   Lift floor 10 ps                        60.6         not run        1,109
T19, C48   Lift floor 14 ps                        65.3         38.08          1,061
========== ======================================= ============ ============== ============

Skew and power are from ``make check-clock-tree`` and ``make power-runs``
on the final layouts, the hold buffers from ``make check-hold-classes``
(C44's class figures were overwritten before they were copied; its total
was 2,658 at the top).
C46 and C47 were first built in a scratch clone beside the project, and
their layouts equal those of the project's own build (same DEF checksums).

**South SRAM early (C44).** The south SRAM's clock pin hangs on the
nearest leaf of the top's register tree. In C44 that leaf held one
register and reached the SRAM 35 ps before the top's registers, so the
flat skew at SS came to 87.6 ps. The ECO's lift skipped macros, and the
timer does not list the SRAMs among the registers, so the SRAM stayed
early. The SRAM clock pins now join the lifted groups, and a group gets up
to three buffers until it lies within the floor (C45: 67.1 ps).

**Clock power (C45).** The full-load standard-cell power rose to
40.15 mW, 1.29 mW over 1.4. The clock share rose by 1.5 mW and leakage by
0.12 mW. Per-instance power of tile r0_c0 showed the rise in the
switching of the free-running tree's buffers (0.27 to 0.42 mW), though
its wire capacitance fell. The tree builder had sized 302 of the 310 slot
gates into the DC family (137 in T17), whose clock pin is 5.56 fF against
2.06 fF for the plain gates at every drive, and that pin toggles every
cycle. With the DC gates kept out of the tile's tree, the gates come from
the plain family with buffers behind them, and the full-load power fell
to 38.07 mW (T19).

**Flat skew (C46).** The plain gates put the gated registers 17 ps later
in the tile (mean latency 238.6 against 221.7 ps at SS), so the tile
registers reach 51 ps after the top's mean, and egress and sequencer
groups 18 to 26 ps ahead of the mean took the flat skew to 77.1 ps. A
lift floor of 10 ps gave 60.6 ps but also lifted sequencer groups, and
the top ports needed 48 more hold buffers. The final floor is 14 ps
(C48, 65.3 ps).

Before and after
----------------

Sign-off figures are from the ``--record`` runs (T17 and C43 from release
1.4, T19 and C48 from release 1.5), the others from the project's own checks
on the final layouts.

============================================= ================= =================
Figure                                        T17 and C43       T19 and C48
============================================= ================= =================
Setup at SS, tile / top (sign-off)            +39.1 / +108.7 ps +59.3 / +108.6 ps
Hold at FF, tile / top (sign-off)             +8.6 / +10.6 ps   +8.2 / +10.5 ps
Flat setup at SS, all paths / ``noc_in``      +23.3 / +111.5 ps +51.7 / +103.0 ps
Flat hold at FF                               +11.7 ps          +13.2 ps
Flat skew, SS / FF                            68.2 / 30.2 ps    65.3 / 23.7 ps
Flat insertion, SS / FF                       511.5 / 298.3 ps  533.8 / 307.8 ps
Tile clock latency at SS, mean (sign-off)     222 ps            220 ps
Neighbouring tile pins at FF, credited        19.2 ps           20.6 ps (missed)
Hold buffers, cluster (8 tiles and top)       6,811             7,529
Hold buffers, tile / on neighbour inputs      532 / 172         587 / 138
Hold buffers, top / NoC ports / top ports     2,555 / 1,519 /   2,833 / 1,522 /
                                              895               1,061
Full-load standard-cell power                 38.86 mW          38.08 mW
Idle / half-idle share of full load           5.5% / 54.5%      6.2% / 54.9%
Leakage at SS (share of full load)            1.081 mW (2.49%)  1.255 mW (2.94%)
Spares' leakage at SS                         none              2.70 uW
SLVT share                                    2.8%              3.5%
Flops behind a clock gate                     99.62% of 33,927  99.18% of 34,077
Tile utilization at the start of placement    55.9%             56.3% (55.9%
                                                                without spares)
Tile cells, fill and taps aside               22,077            22,434
Top cells, fill, taps and macros aside        11,677            12,721
Tile cell area (flow)                         3,406.4 um2       3,402.0 um2
Static drop, tile / top (sign-off)            0.19% / 1.21%     0.17% / 1.21%
Die area, tile / cluster                      5,675 / 73,708    5,675 / 73,708
                                              um2               um2
Mutants, tile / cluster (of 30, of 20)        26, 18 / 29, 19   26, 18 / 29, 19
============================================= ================= =================

The outlines, pins and pin order are those of T17 and C43: the floorplans
place every pin before the spares go in, and the channels stay at
10.11 um and empty (``make check-channels``). The tile's cell area is 4.4 um2
lower although it holds 23.3 um2 of spares. The difference comes from the
repair and the tree on the new placement, and was not broken down
further. Leakage rose by 0.17 mW, because
the tile's repair took more low-Vt cells (SLVT 3.5% against 2.8%) on the
new placement. The spares themselves add 2.70 uW.

What was not met or not run
---------------------------

- The credited spread of neighbouring tile pins at FF is 20.6 ps, over the
  20 ps target (C43: 19.2 ps, C45: 18.3 ps). The north-west branch of the
  tile tree reaches its pins 2 to 4 ps after the others. It moved with the
  cluster's placement and routing when the tile's views changed (T19), and
  both lift floors left it at 20.6 ps. No change aimed at it was run. The
  row ``targets:hold-classes:neighbour-pins`` is in ``signoff/pending``.
- The top ports need 1,061 hold buffers, against 895 in C43 and the 1.4
  target of fewer than 835. The plain slot gates put the tile registers
  17 ps later, the top's mean follows them in the balance, and port hold
  counts from that mean. The row stays in ``signoff/pending`` with the new
  figure.
- The cluster's DRC windows on C48 are not all drawn (``runs/drc_draws.rst``).
- T18, C44 and C47 had no power run, and the runs table has no flow figures
  for C44, C46 and C47, since the next run rebuilt those stages.
- No metal-only change was made on the spares, so the plan's ECO steps
  have not run.
