Layout runs
===========

Each run that decided something has a record beside this table. Timing is
from the flow's own reports on extracted wires (estimated before routing),
setup at the slow corner and hold at the fast one, in ps. Overflow is that of
the last global route, and DRC counts the router's markers.

===== ======== ============ ========================= ============== ============== ========== ===== ==================== ====================
Run   Level    Reached      Setup WNS clk / noc_clk   TNS            Hold WNS FF     Overflow   DRC   Area (um2, util.)    Record
===== ======== ============ ========================= ============== ============== ========== ===== ==================== ====================
T1    tile     cts          +30.4 / +130.1            0              +10.0 / +10.3   n/a        n/a   3,561, 71.2%         `tile_tree`_
T2    tile     grt          -18.0 / +109.2            -74            +3.7 / +10.1    0          n/a   3,606, 72.1%         `tile_shift_budgets`_
T3    tile     final        +92.2 / +178.2            0              -7.6 / -14.0    0          0     3,647, 72.9%         `tile_extraction`_
T4    tile     final, GDS   +19.3 / +107.8            0              +8.9 / +12.9    0          0     3,647, 72.9%         `tile_signoff_1`_
C1    cluster  cts          -240.5 / -554.2           -211 ns        -59.8 / -381.2  n/a        n/a   n/a                  `cluster_tree`_
C2    cluster  final, GDS   +108.5 / -98.8            -208           +12.7 / +38.2   0          0     44,556, 66.2%        `cluster_route_1`_
C3    cluster  final, GDS   +60.8 / -89.7             n/a            +12.9 / +37.1   0          0     n/a                  `cluster_gates_by_tiles`_
C4    cluster  eco, GDS     +95.9 / -98.8             -208           +5.3 / +38.2    0          0     44,562, 66.2%        `cluster_clock_eco`_
T5    tile     final, GDS   +30.8 / +88.0             0              +7.0 / +13.7    0          0     3,620, 72.3%         `tile_signoff_2`_
C5    cluster  eco, GDS     +95.9 / -125.7            n/a            +11.9 / +29.7   0          0     44,587, 66.2%        `cluster_clock_eco`_
C7    cluster  eco, GDS     +152.4 / +3.0             0              +8.7 / +81.6    0          0     44,578, 66.2%        `cluster_ports_and_grid`_
C8    cluster  eco, GDS     +130.6 / +4.1             0              +10.6 / +81.1   0          0     44,566, 66.2%        `cluster_signoff_2`_
T6    tile     sign-off     +30.8 / +88.0             0              +7.0 / +13.7    0          0     3,620, 72.3%         `tile_signoff_3`_
C9    cluster  eco, GDS     +194.8 / +44.4            0              +9.9 / +9.7     0          0     44,188, 65.6%        `cluster_shift_noc`_
T7    tile     final, GDS   +25.6 / +82.9             0              +9.1 / +9.4     0          0     3,633, 65.9%         `tile_outline`_
C10   cluster  eco, GDS     +71.6 / +113.7            0              +10.1 / +45.0   0          4     48,269, 66.6%        `cluster_noc_budgets`_
T8    tile     final, GDS   +43.7 / +94.6             0              +10.0 / +8.9    0          0     n/a, 64.4%           `hold_classes`_
C11   cluster  eco, GDS     +100.7 / +52.0            0              +6.0 / +10.0    0          0     n/a, 67.0%           `hold_classes`_
T9    tile     final, GDS   +43.3 / +94.3             0              +9.7 / +7.6     0          0     3,551, 64.4%         `hold_classes`_
C12   cluster  eco, GDS     +97.8 / +24.3             0              +12.0 / +10.1   0          0     48,322, 66.7%        `hold_classes`_
C13   cluster  eco, GDS     +146.4 / +30.9            0              +12.0 / +10.8   0          0     48,309, 66.7%        `release_2`_
C14   cluster  eco, GDS     +146.4 / +30.8            0              +18.6 / +11.0   0          0     48,339, 66.7%        `release_2`_
T10   tile     final, GDS   +44.3 / +89.9             0              +11.1 / +9.7    0          0     n/a                  `cluster_matched_tree`_
C15   cluster  eco, GDS     +90.0 / +7.6              0              +19.9 / -9.5    0          0     n/a                  `cluster_matched_tree`_
T11   tile     final, GDS   +59.3 / +69.0             0              +11.3 / +12.2   0          0     n/a, 62.8%           `cluster_matched_tree`_
C16   cluster  eco, GDS     +84.1 / +15.1             0              +17.2 / +11.0   0          0     48,429, 66.8%        `cluster_matched_tree`_
C17   cluster  eco, GDS     +91.2 / +4.5              0              +13.7 / +10.7   0          0     48,425, 66.8%        `cluster_matched_tree`_
T12   tile     final, GDS   +30.0 / +99.8             0              +11.0 / +7.8    0          0     n/a                  `cluster_matched_tree`_
C19   cluster  eco, GDS     +137.6 / +46.9            0              +13.4 / +12.7   0          0     48,376, 66.8%        `cluster_matched_tree`_
C20   cluster  eco, GDS     +105.7 / +44.9            0              +13.1 / +12.8   0          0     48,387, 66.8%        `cluster_matched_tree`_
T13   tile     final, GDS   +24.1 / +72.1             0              +9.6 / +6.8     0          0     3,495, 63.4%         `cluster_matched_tree`_
T14   tile     final, GDS   +23.2 / +91.1             0              +13.4 / +6.8    0          0     n/a                  `cluster_matched_tree`_
C22   cluster  eco, GDS     +73.3 / +45.6             0              +12.6 / +11.6   0          0     48,352, 66.7%        `cluster_matched_tree`_
T16   tile     final, GDS   +21.0 / +90.4             0              +12.5 / +6.7    0          0     n/a                  `hold_recovery`_
T17   tile     final, GDS   +23.4 / +93.1             0              +9.6 / +9.7     0          0     3,406, 61.8%         `hold_recovery`_
C25   cluster  eco, GDS     +104.8 / +95.7            0              +12.1 / +11.4   0          0     n/a                  `hold_recovery`_
C28   cluster  eco, GDS     +151.1 / +109.0           0              +12.5 / +10.9   0          0     48,319, 66.7%        `hold_recovery`_
C31   cluster  eco, GDS     +145.5 / +107.9           0              +12.1 / +11.3   0          0     48,332, 66.7%        `hold_recovery`_
C43   cluster  eco, GDS     +158.5 / +107.9           0              +14.4 / +11.4   0          0     48,332, 66.7%        `hold_recovery`_
T18   tile     final, GDS   +45.0 / +62.5             0              +10.8 / +8.0    0          0     n/a                  `spare_cells`_
C44   cluster  eco, GDS     n/a                       0              n/a             0          0     n/a                  `spare_cells`_
C45   cluster  eco, GDS     +142.0 / +61.9            0              +12.7 / +11.4   0          0     48,381, 66.8%        `spare_cells`_
T19   tile     final, GDS   +51.7 / +100.6            0              +8.9 / +9.7     0          0     3,402, 61.7%         `spare_cells`_
C46   cluster  eco, GDS     n/a                       0              n/a             0          0     n/a                  `spare_cells`_
C47   cluster  eco, GDS     n/a                       0              n/a             0          0     n/a                  `spare_cells`_
C48   cluster  eco, GDS     +108.9 / +107.7           0              +14.7 / +11.4   0          0     48,425, 66.8%        `spare_cells`_
C49   cluster  eco, GDS     +108.9 / +92.2            0              +12.7 / +11.3   0          0     48,378, 66.8%        `port_fixes`_
C50   cluster  eco, GDS     +83.9 / +69.4             0              +15.3 / +11.3   0          0     48,373, 66.8%        `start_in_reset`_
===== ======== ============ ========================= ============== ============== ========== ===== ==================== ====================

.. _tile_tree: tile_tree.rst
.. _tile_shift_budgets: tile_shift_budgets.rst
.. _tile_extraction: tile_extraction.rst
.. _tile_signoff_1: tile_signoff_1.rst
.. _tile_signoff_2: tile_signoff_2.rst
.. _tile_signoff_3: tile_signoff_3.rst
.. _cluster_tree: cluster_tree.rst
.. _cluster_route_1: cluster_route_1.rst
.. _cluster_gates_by_tiles: cluster_gates_by_tiles.rst
.. _cluster_clock_eco: cluster_clock_eco.rst
.. _cluster_ports_and_grid: cluster_ports_and_grid.rst
.. _cluster_signoff_1: cluster_signoff_1.rst
.. _cluster_signoff_2: cluster_signoff_2.rst
.. _cluster_shift_noc: cluster_shift_noc.rst
.. _release_1: release_1.rst
.. _release_2: release_2.rst
.. _release_3: release_3.rst
.. _tile_outline: tile_outline.rst
.. _cluster_noc_budgets: cluster_noc_budgets.rst
.. _cluster_supply_bumps: cluster_supply_bumps.rst
.. _hold_classes: hold_classes.rst
.. _cluster_matched_tree: cluster_matched_tree.rst
.. _release_4: release_4.rst
.. _release_5: release_5.rst
.. _drc_draws: drc_draws.rst
.. _mutant_draws_2: mutant_draws_2.rst
.. _mutant_draws_3: mutant_draws_3.rst
.. _release_6: release_6.rst
.. _release_7: release_7.rst
.. _route_whole: route_whole.rst
.. _release_8: release_8.rst
.. _releases: releases.rst
.. _hold_recovery: hold_recovery.rst
.. _spare_cells: spare_cells.rst
.. _noc_in_setup: noc_in_setup.rst
.. _port_fixes: port_fixes.rst
.. _start_in_reset: start_in_reset.rst
.. _release_12: release_12.rst
.. _release_9: release_9.rst

T5 and C5 are the first runs with the tile's M6 straps centred (see the
tile's sign-off record). Overflow is 0 where global routing ends with free
tracks on every edge that the adjusted capacity exceeds. The cluster's area
counts the tiles and SRAMs. T3 was timed on pin loads alone (see its
record), so its slack is not that of the layout.

T7 is the tile resized for 56% at the start of placement. C10 is the first
cluster with supply pins at the bumps (its four markers were pin shapes past
the end of a strap, fixed before C11) and with the NoC budgets counted from
the registers in all four bounds, which sign-off's sdc check refused
(`cluster_noc_budgets`_). T8 and C11 carry the new hold budgets and chain
order, the dense M8 and M9 mesh (`cluster_supply_bumps`_) and the NoC
bounds as they stand now. C12 repairs hold only after the clock balance,
and T9 adds the slew repair of the scan enable tree. C13 differs from C12
only by the north SRAM, stepped 48 nm down into the core, which the
floorplan check asked for. Sign-off read C13's hold at -0.03 ps on one port
path, and C14 repairs the core clock's hold with 6 ps more in hand. T9 and
C14 are the layouts of release 1.0 (`release_2`_). The release run rebuilt
them unchanged from a clean clone and signed them off with ``--release``
(`release_3`_).

T10 to T14 and C15 to C22 build the tile trees of release 1.1 explicitly
(`cluster_matched_tree`_). C15's NoC hold at FF is that of the flow's final
report before the budgets were read again on the SPEF. C18 (T11 under C17's
trees) failed the flat ``noc_in`` setup by 1.6 ps and C21 (the trees one
row further out) widened the pin spread; neither went further. T15 asked
for a tighter tree in T13 and got the same layout. T13 and C22 are the
layouts of release 1.1 (`release_4`_).

Release 1.2 keeps T13 and C22 and adds tests. Its records are
`mutant_draws_2`_ (sign-off's mutant item on the new bench, seeds default
and 101 to 104), `drc_draws`_ (further DRC draws of both levels, section
for release 1.2) and `release_5`_ (the release run).

Release 1.3 keeps T13 and C22 and adds tests by fault class. Its records
are `mutant_draws_3`_ (seeds default and 101 to 106), `drc_draws`_
(section for release 1.3, with the further draws that reached every
window), `release_6`_ (the release run of ``61d419b``) and `release_7`_ (the
release run of ``d5cda0f``, on the final bench). ``drc_windows_cgra_cluster.txt``
lists the cluster's windows drawn, written by ``scripts/targets/drc_windows.py``.
`route_whole`_ runs the whole cluster model with every other value of each
credited routing value (after the release run of ``d5cda0f``). `release_8`_ is the release run of
the final commit ``ddfc10d``, with that check among the own checks.

`releases`_ gathers the targets, release runs and CI times of releases 1.1
to 1.6.

T16 to C43 are the runs of release 1.4 (`hold_recovery`_), which remove the
causes of hold buffers with the RTL frozen: the tile's hold split by
direction and its NoC tree (T17), mirrored M6 tracks and free tree rows at
the cluster, and the ECO's delay buffers for early registers of the top's
own tree (C43). Runs of that series not in the table are described in the
record. T17 and C43 are the layouts of release 1.4, and `release_9`_ is
their release run (commit ``491d703``).

T18 to C48 are the runs of release 1.5 (`spare_cells`_), which add spare
groups to both floorplans (T18, C44), lift early SRAM clock pins (C45),
take the tile's slot gates from the plain family (T19, C46) and set the
lift floor of the top's registers (C47, C48). T19 and C48 are the layouts
of release 1.5. The figures marked n/a were not kept when the next run
rebuilt the stage; the record gives the skew, power and hold-buffer
figures that decided each step. `noc_in_setup`_ explains the rise of the
flat ``noc_in`` setup from C22 to C43.

C49 is the cluster of release 1.6 (`port_fixes`_), laid out again from the
RTL with the fixes at the ports and the scripts of C48. Its tile is T19,
whose DEF the RTL change left byte for byte as it was. C50 is the cluster
of release 1.7 (`start_in_reset`_), laid out again in the same way for the
gated memory-test start, on the same T19. Its release run is `release_12`_,
and its DRC draws are in `drc_draws`_ (section for release 1.7).

T6 and C9 were signed off by ``make signoff`` from a clean checkout
(`release_1`_); earlier whole runs of the cluster are in
`cluster_signoff_1`_ (C7) and `cluster_signoff_2`_ (C8). The pictures of
both final levels and the drop maps are in ``pictures/``.
