Releases
========

Releases 1.1 to 1.3 of the cluster are built on the same layouts, T13
(tile) and C22 (cluster), which release 1.1 made with explicit tile trees
(`cluster_matched_tree`_). Releases 1.2 and 1.3 keep those layouts and add
tests. Release 1.4 keeps the RTL and the bench and makes new layouts, T17
and C43, with fewer hold buffers (`hold_recovery`_). Release 1.5 adds spare
cells to both levels on new layouts, T19 and C48 (`spare_cells`_).
Release 1.6 mends two faults of the RTL at the ports and lays the cluster
out again as C49 on the same tile T19 (`port_fixes`_). Release 1.7 gates
the memory-test start with ``rst_n`` and lays the cluster out again as C50
(`start_in_reset`_).

Release 1.1
-----------

Release 1.1's own targets, measured by ``make check-hold-classes``,
``check-clock-tree``, ``check-flat-timing`` and ``power-runs``:

.. list-table::
   :header-rows: 1
   :widths: 34 18 22 26

   * - Figure
     - 1.0
     - 1.1 target
     - 1.1
   * - Hold buffers, cluster total (8 tiles and top)
     - 16,371
     - <= 9,000
     - 10,733 (missed)
   * - Neighbour-input hold buffers per tile
     - 1,278
     - <= 400
     - 696 (missed)
   * - Tile ``clk`` pin spread, SS / FF
     - 10.5 / 19.0 ps
     - <= 10 ps
     - 6.9 / 5.7 ps
   * - Neighbouring tile pins, early launch to late capture at FF
     - 33.8 ps (29.1 credited)
     - <= 20 ps
     - 26.3 ps, 22.2 ps credited (missed)
   * - Flat core skew, SS / FF
     - 91.5 / 44.0 ps
     - <= 70 ps
     - 53.7 / 24.8 ps
   * - Flat core insertion, SS
     - 540.0 ps
     - <= 600 ps
     - 506.9 ps
   * - Full-load standard-cell power
     - 42.68 mW
     - <= 42.68 mW
     - 40.27 mW
   * - Worst hold, tile / top / flat, FF
     - +6.9 / +6.3 / +9.7 ps
     - >= +5 ps, no extra uncertainty
     - +6.6 / +11.1 / +11.3 ps
   * - ``noc_in`` setup, flat SS
     - +14.7 ps
     - >= +14.7 ps
     - +28.9 ps

The release run of 1.1 is recorded in `release_4`_.

Release 1.2
-----------

Release 1.2's targets, from sign-off's mutant, coverage and DRC items run
on their own and the project's own scripts:

.. list-table::
   :header-rows: 1
   :widths: 30 22 20 28

   * - Figure
     - 1.1
     - 1.2 target
     - 1.2
   * - Mutants caught, default seed, tile / cluster (all, control)
     - 26, 18 / 29, 19
     - >= 26 of 30 and 14 of 20 at each level
     - 26, 18 / 29, 19
   * - Mutants caught, seeds 101 and 102
     - three of four draws under the bar
     - every draw at the bar
     - tile 28, 15 and 27, 18; cluster 26, 19 and 27, 17
   * - Mutants caught, seeds 103 and 104, run once on the final bench
     - not run
     - every draw at the bar
     - tile 27, 18 and 26, 17; cluster 27, 19 and 29, 17
   * - Port-visible survivors of seeds 101 and 102 caught
     - 0 of 12
     - 12 of 12
     - 12 of 12
   * - PEs reaching every FMA corner class and a resume across one and two
       swaps
     - not measured
     - 32 of 32
     - 32 of 32 (bench run ``cases``)
   * - Random FMA operations against the model
     - none completed
     - >= 1,000,000, no mismatch
     - 1,146,063, no mismatch
   * - Cluster DRC windows drawn at least once
     - 492 of 760
     - 760 of 760
     - 715 (missed)
   * - Tile DRC windows drawn at least once
     - 61 of 64
     - 64 of 64
     - 64 of 64
   * - Sign-off coverage, lines / branches, tile and cluster
     - passes
     - passes, recorded
     - 99.30% / 99.32% and 99.38% / 99.05%, unchanged
   * - Every 1.0 and 1.1 target
     - met, three 1.1 misses listed
     - unchanged
     - unchanged, the three misses still listed

The 1.1 DRC figures counted clips by the centres of their layers, which
could misplace a few. The 1.2 figures place every clip exactly
(``scripts/targets/drc_windows.py``) and count only the draws of 1.2.

Release 1.2's ``--record`` run (commit ``64635c9``) and release run (commit
``5a26649``) gave the same figures as release 1.1 on the same layouts. The
release run is recorded in `release_5`_, the mutant draws in
`mutant_draws_2`_ and the DRC draws in `drc_draws`_. ``.ci/run`` took
827 s on release 1.2.

Release 1.3
-----------

Release 1.3 changes no layout and no RTL. Both levels are signed off on the
layouts of release 1.1, built from the frozen RTL (commit ``03e00b1``). The
release adds tests by fault class for the survivors of 1.2's held-out
mutant draws:

- every routing and operand-select value that a PE can use, in every slot
  of all 32 PEs (all 9,084 declared),
- every exponent-difference bit of the FMA's alignment in both directions
  and signs,
- every error event checked on its own, with status checks and resets
  inside a case,
- a tile unit bench that sends lone slice words, partial loads and swaps to
  every slot and slice (``tb/README.rst``).

No new test failed on the RTL, so no functional ECO was made.

Sign-off's mutant item passes at both levels with the default seed and
seeds 101 to 104 on the final bench, and passed with the new held-out
seeds 105 and 106, run once on an earlier bench of 1.3
(`mutant_draws_3`_). DRC draws of the cluster reached all of its 760
windows, with no marker outside the stock classes, and the windows drawn
are kept in a committed list (`drc_draws`_). The DRC coverage and the
routing values, which ``signoff/pending`` listed in the first release run
of 1.3, are now met.

Release 1.3's targets, from sign-off's mutant and DRC items run on their
own, the release runs and the project's own scripts:

.. list-table::
   :header-rows: 1
   :widths: 26 16 20 38

   * - Figure
     - 1.2
     - 1.3 target
     - 1.3
   * - Mutant bars, default and seeds 101 to 104, both levels
     - pass
     - pass
     - pass on the final bench of ``d5cda0f`` (tile 26, 18; 28, 15; 27, 18;
       26, 18; 28, 17. Cluster 29, 19; 26, 19; 27, 17; 27, 19; 30, 18).
       Tile 103 counts one mutant that sign-off proved equivalent on
       ``61d419b`` and left unproved here (twice); the project's own proof
       shows it equivalent
   * - Port-visible survivors of seeds 103 and 104 caught
     - 0 of 4
     - 4 of 4
     - 4 of 4
   * - Defined tile-pin survivors of 103 and 104 caught by the tile unit
       bench
     - 0 of 6
     - 6 of 6
     - 6 of 6, with every seed of 1 to 40
   * - Held-out seeds 105 and 106, both levels
     - not run
     - bars met, no port-visible survivor
     - bars met (tile 28, 18 and 28, 15; cluster 26, 18 and 29, 17); two
       port-visible survivors, cluster 105 numbers 12 and 93, each shown
       with a one-off case (missed)
   * - Routing and operand-select values reached per PE and slot
     - not counted
     - every usable value in all 32 PEs
     - 9,084 of 9,084
   * - Exponent-difference bits reached, FMA unit bench and per PE
     - bit 6 missed
     - every bit, both directions, both signs
     - every bit, 52 classes in all 32 PEs and in the FMA unit bench
   * - Error events checked one at a time
     - sticky flag only
     - every defined event
     - every defined event (a PE of column 0 cannot overrun)
   * - Cluster DRC windows drawn at least once, C22
     - 715 of 760
     - 760 of 760
     - 760 of 760 over the 49 draws of 1.3
   * - CI time
     - 827 s
     - about 20 minutes at most
     - 1,057 s locally on the final commit ``ddfc10d`` (real CI of the
       landing of ``bdd99ef``: 1,054 s)
   * - Sign-off coverage, lines / branches, tile and cluster
     - 99.30% / 99.32% and 99.38% / 99.05%
     - recorded before and after
     - unchanged to the second decimal
   * - FMA random run against the model
     - 1,146,063 operations
     -
     - 1,194,012, no mismatch
   * - Every 1.0, 1.1 and 1.2 target
     - met, four own misses listed
     - unchanged or better
     - unchanged, the four misses still listed

The ``--record`` run at commit ``0a89484`` gave SIGNOFF PASS at both levels
(27 and 29 items) with the figures of release 1.2 in ``signoff.csv``, and
every own check passed. A first release run, in a clean clone of
``ebf2d6d``, failed sign-off's ``design`` check on the tile, because the
bench had thirteen runs and sign-off allows twelve. Commit ``61d419b``
plays the same cases in twelve runs, and its release run passed
(`release_6`_).

Commit ``d5cda0f`` then completed the routing cases, so the release run was
made again on that final bench, as one uninterrupted ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of ``d5cda0f``. It rebuilt both
levels from the RTL to GDS and gave SIGNOFF PASS with ``--release`` on the
tile (28 items) and the cluster (30 items), ``lock`` and ``record``
included, and every own check passed (98 min). ``make handoff`` and the
test of the hand-off's standalone SDCs followed in the same clone. The
record is `release_7`_.

Commit ``0deb608`` then added the whole-model check of the routing credits
to ``make signoff``, and ``ddfc10d`` recorded the equivalence proof of one
tile mutant. The RTL, bench, layouts and constraints stayed those of
``d5cda0f``. The release run of the final commit is one uninterrupted
``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``ddfc10d``.
It gave SIGNOFF PASS with ``--release`` on the tile (28 items) and the
cluster (30 items), ``lock`` and ``record`` included, with every own check
passing and the final DEFs byte for byte those of ``d5cda0f``, in 85 min.
``make handoff`` and the test of the standalone SDCs followed in the same
clone (`release_8`_). The tile is 75.33 um square (5,675 um2) and the
cluster 393.93 by 187.11 um (73,708 um2), inside the die-area goals.

On the final commit of release 1.3, ``.ci/run`` passed all 14 steps in
1,057 s on this project's 15-core host (clean clone of ``ddfc10d``,
``CI=true``, beside a release run). Of that time, ``make test`` took 129 s
and the function checks with mutants 465 s at the cluster and 235 s at the
tile. On ``d5cda0f`` it took 1,044 s beside a release run and DRC draws,
and on ``61d419b`` 916 s.

Release 1.4
-----------

Release 1.4 changes no RTL and no test. The testbench and its cases are
those of release 1.3, and every final netlist is proven equal to the
frozen RTL by sign-off's ``equiv`` and ``rtl`` checks and by ``make
check-equiv-final``. The layouts change to remove the reasons for hold
buffers (`hold_recovery`_). The plan of the changes was read against the
specification before the first run that used it, and the design review
holds the faults found (cases 47 to 57).

Release 1.4's targets, from the ``--record`` run of commit ``491d703`` and
its own checks:

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 36

   * - Figure
     - 1.3 (T13, C22)
     - 1.4 target
     - 1.4 (T17, C43)
   * - Hold buffers, cluster total (8 tiles and top)
     - 10,733
     - at most 9,000
     - 6,811
   * - Neighbour-input hold buffers, per tile
     - 696
     - at most 400
     - 172
   * - Neighbouring tile pins at FF, credited
     - 22.2 ps
     - at most 20 ps
     - 19.2 ps
   * - Top NoC-port and top-port hold buffers
     - 1,853 and 835
     - lower, each with its cause stated
     - 1,519 (the tile's NoC latency at FF fell from 42.5 to 38.5 ps) and
       895 (missed; the ingress beat registers sit at the registers' mean,
       and one tree level earlier breaks the flat skew target)
   * - Setup slack at SS, tile and top (sign-off)
     - +34.7 and +46.5 ps
     - at least +25 ps each
     - +39.1 and +108.7 ps
   * - Flat setup at SS and ``noc_in`` setup flat
     - +23.8 and +28.9 ps
     - at least +20 ps each
     - +23.3 and +111.5 ps
   * - Worst hold at FF, tile, top and flat, no extra uncertainty
     - +6.6, +11.1, +11.3 ps
     - at least +5 ps each
     - +8.6, +10.6, +11.7 ps
   * - Flat core skew SS / insertion SS
     - 53.7 / 506.9 ps
     - at most 70 / 600 ps
     - 68.2 / 511.5 ps
   * - Full-load standard-cell power
     - 40.27 mW
     - at most 40.27 mW
     - 38.86 mW
   * - Outlines
     - 75.33 um square tile, 393.93 by 187.11 um cluster
     - unchanged
     - unchanged
   * - DRC windows drawn on the new layouts
     - (T13 64 of 64, C22 760 of 760)
     - tile 64 of 64, cluster 760 of 760
     - tile 64 of 64; cluster 528 of 760 (missed; the draws ran out of time)
   * - Every 1.0 to 1.3 target
     - met, four own misses listed
     - unchanged or better
     - unchanged or better; the three hold-class misses of 1.1 are met, and
       the held-out survivors of 1.3 stay listed

The ``--record`` runs on T17 and C43 (commits ``4199f69`` and ``d271197``)
gave SIGNOFF PASS at both levels, and commit ``491d703`` recorded their
figures. Its release run, in a clean clone, gave SIGNOFF PASS with
``--release`` on the tile (28 items) and the cluster (30 items), with
every own check passing, in 82 min (`release_9`_). Local CI passed 14 of 14
steps in 1,121 s on ``491d703``, beside the release run.

.. _cluster_matched_tree: cluster_matched_tree.rst
.. _release_4: release_4.rst
.. _release_5: release_5.rst
.. _release_6: release_6.rst
.. _release_7: release_7.rst
.. _release_8: release_8.rst
.. _mutant_draws_2: mutant_draws_2.rst
.. _mutant_draws_3: mutant_draws_3.rst
.. _drc_draws: drc_draws.rst
.. _hold_recovery: hold_recovery.rst
.. _spare_cells: spare_cells.rst
.. _release_9: release_9.rst
.. _release_10: release_10.rst
.. _port_fixes: port_fixes.rst
.. _release_11: release_11.rst

Release 1.5
-----------

Release 1.5 changes no RTL and no test. It adds 16 groups of spare cells
to every tile and 22 to the top for later metal-only ECOs, as the plan's
Spare cells section derives them, and the layouts that carry them needed
the tile's slot gates from the plain family and a wider lift of the top's
early clock sinks (`spare_cells`_). Its targets, from the ``--record`` runs
recorded in commit ``5fbb1c0`` and their own checks:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.4 (T17, C43)
     - 1.5 target
     - 1.5 (T19, C48)
   * - Spare groups and reach
     - none
     - every flop within the stated reach of a complete group
     - 16 a tile and 22 at the top, every flop within 20 um (worst
       18.39 um)
   * - Tile utilization at the start of placement
     - 55.9%
     - 56% within one point, spares counted
     - 56.3% (55.9% without the spares)
   * - Setup at SS, tile and top (sign-off)
     - +39.1 and +108.7 ps
     - at least +25 ps each
     - +59.3 and +108.6 ps
   * - Flat setup at SS and ``noc_in`` setup flat
     - +23.3 and +111.5 ps
     - at least +20 ps each
     - +51.7 and +103.0 ps
   * - Worst hold at FF, tile, top and flat
     - +8.6, +10.6, +11.7 ps
     - at least +5 ps each
     - +8.2, +10.5, +13.2 ps
   * - Flat skew and insertion at SS
     - 68.2 and 511.5 ps
     - at most 70 and 600 ps
     - 65.3 and 533.8 ps
   * - Neighbouring tile pins at FF, credited
     - 19.2 ps
     - at most 20 ps
     - 20.6 ps (missed)
   * - Hold buffers, cluster and neighbour inputs a tile
     - 6,811 and 172
     - at most 9,000 and 400
     - 7,529 and 138
   * - Full-load standard-cell power
     - 38.86 mW
     - at most 38.86 mW and the spares' leakage (0.003 mW)
     - 38.08 mW
   * - Outlines, pins and pin order
     - 75.33 um square tile, 393.93 by 187.11 um cluster
     - unchanged
     - unchanged; channels 10.11 um and empty
   * - DRC windows drawn on the new layouts
     - (T17 64 of 64, C43 528 of 760)
     - tile 64 of 64, cluster 760 of 760
     - tile 64 of 64; cluster 679 of 760 (missed; the draws go on)
   * - Every 1.0 to 1.4 target
     - met, three own misses listed
     - unchanged or better
     - met but the neighbouring pins (above); the top-port hold buffers
       stay listed, now 1,061

The ``--record`` runs on T19 and C48 (commits ``2c41ef0`` and ``315de4e``)
gave SIGNOFF PASS at both levels, and commit ``5fbb1c0`` recorded their
figures. Its release run, in a clean clone, gave SIGNOFF PASS with
``--release`` on the tile (28 items) and the cluster (30 items), with
every own check passing, in 71 min (`release_10`_). Local CI passed 14 of 14
steps in 971 s on ``5fbb1c0``, beside the release run.

Release 1.6
-----------

Release 1.6 changes the RTL for two faults seen at the ports, each with a
bench test that fails on the RTL before the fix: the ingress and egress act
only on transfers their ports show, and a memory-test start clears the
previous result (commit ``d67a850``). The tile kept T19, and the cluster is
C49, laid out again with C48's scripts (`port_fixes`_). Its targets are
those of release 1.5, from the ``--record`` runs recorded in commit
``acc6665`` and their own checks:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.5 (T19, C48)
     - 1.6 target
     - 1.6 (T19, C49)
   * - Bench tests of the two faults
     - none
     - fail before the fix, pass after
     - ``resets`` and ``bist`` fail on the RTL before ``d67a850`` and pass
   * - Setup at SS, tile and top (sign-off)
     - +59.3 and +108.6 ps
     - at least +25 ps each
     - +59.3 and +93.0 ps
   * - Flat setup at SS
     - +51.7 ps
     - at least +20 ps
     - +51.7 ps
   * - Worst hold at FF, tile, top and flat
     - +8.2, +10.5, +13.2 ps
     - at least +5 ps each
     - +8.2, +10.5, +12.7 ps
   * - Flat skew and insertion at SS
     - 65.3 and 533.8 ps
     - at most 70 and 600 ps
     - 56.7 and 535.7 ps
   * - Top-port hold buffers
     - 1,061 (missed)
     - below C22's 835
     - 833
   * - Neighbouring tile pins at FF, credited
     - 20.6 ps (missed)
     - at most 20 ps
     - 20.7 ps (missed)
   * - Hold buffers, cluster and neighbour inputs a tile
     - 7,529 and 138
     - at most 9,000 and 400
     - 7,429 and 138
   * - Full-load standard-cell power
     - 38.08 mW
     - at most 38.86 mW and the spares' leakage
     - 38.06 mW
   * - Spare groups and reach
     - 16 a tile, 22 at the top, within 20 um
     - unchanged
     - unchanged; worst 18.39 um (tile), 18.17 um (top)
   * - DRC windows drawn on the layouts
     - tile 64 of 64, cluster 679 of 760 on C48
     - tile 64 of 64, cluster 760 of 760
     - tile 64 of 64 (T19); cluster 660 of 760 on C49 (missed; the draws go on)
   * - Outlines, pins and pin order
     - unchanged from 1.4
     - unchanged
     - unchanged; channels 10.11 um and empty

The ``--record`` runs on T19 and C49 gave SIGNOFF PASS at both levels, and
commit ``acc6665`` recorded their figures. Its release run, in a clean
clone, gave SIGNOFF PASS with ``--release`` on the tile (28 items) and the
cluster (30 items), with every own check passing, in 92 min
(`release_11`_). Local CI passed 14 of 14 steps in 1,315 s on ``acc6665``,
beside the release run and the DRC draws.

Release 1.7
-----------

Release 1.7 changes the RTL for one fault at the memory-test start, with a
bench test that fails on the RTL before the fix: a start sampled while
``rst_n`` is low now starts nothing (commit ``9d82220``). The tile kept
T19, and the cluster is C50, laid out again with C49's scripts
(`start_in_reset`_). Its targets are those of release 1.6, from the
``--record`` runs recorded in commit ``1697e2a`` and their own checks:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.6 (T19, C49)
     - 1.7 target
     - 1.7 (T19, C50)
   * - Bench test of the fault
     - none
     - fails before the fix, passes after
     - ``resets`` fails on the RTL before ``9d82220`` and passes
   * - Setup at SS, tile and top (sign-off)
     - +59.3 and +93.0 ps
     - at least +25 ps each
     - +59.3 and +60.0 ps (top worse)
   * - Flat setup at SS
     - +51.7 ps
     - at least +20 ps
     - +51.7 ps
   * - Worst hold at FF, tile, top and flat
     - +8.2, +10.5, +12.7 ps
     - at least +5 ps each
     - +8.2, +10.4, +13.2 ps (top 0.1 ps worse)
   * - Flat skew and insertion at SS
     - 56.7 and 535.7 ps
     - at most 70 and 600 ps
     - 64.1 (worse) and 532.2 ps
   * - Top-port hold buffers
     - 833
     - below C22's 835
     - 852 (missed)
   * - Neighbouring tile pins at FF, credited
     - 20.7 ps (missed)
     - at most 20 ps
     - 18.6 ps
   * - Hold buffers, cluster and neighbour inputs a tile
     - 7,429 and 138
     - at most 9,000 and 400
     - 7,453 (worse) and 138
   * - Full-load standard-cell power
     - 38.06 mW
     - at most 38.86 mW and the spares' leakage
     - 38.07 mW
   * - Spare groups and reach
     - 16 a tile, 22 at the top, within 20 um
     - unchanged
     - unchanged; worst 18.39 um (tile), 18.44 um (top, worse)
   * - DRC windows drawn on the layouts
     - tile 64 of 64, cluster 660 of 760 on C49
     - tile 64 of 64, cluster 760 of 760
     - tile 64 of 64 (T19); cluster 760 of 760 on C50 (721 on the night of the release run, the other 39 in 25 later draws)
   * - Outlines, pins and pin order
     - unchanged from 1.4
     - unchanged
     - unchanged; channels 10.11 um and empty

The ``--record`` runs on T19 and C50 gave SIGNOFF PASS at both levels, and
commit ``1697e2a`` recorded their figures. Its release run, in a clean
clone, gave SIGNOFF PASS with ``--release`` on the tile (28 items) and the
cluster (30 items), with every own check passing, in 79 min
(`release_12`_). Local CI passed 14 of 14 steps in 1,071 s on ``1697e2a``,
beside the release run and the DRC draws. The figures marked worse moved
with C50's new placement and stay inside their targets. The top-port hold
buffers miss theirs again, as C43 and C48 did. The cluster's DRC draws on
C50 stood at 721 of 760 windows when release 1.7 landed; 25 further seeded
draws on the same layout, every one with no marker outside the stock
classes, drew the other 39, so that target is met on C50 too
(``drc_draws.rst``, section Release 1.7).

.. _start_in_reset: start_in_reset.rst
.. _release_12: release_12.rst
