Mutant draws on the testbench of release 1.3
============================================

Release 1.3 adds tests by fault class for the survivors of the held-out
seeds 103 and 104: routing and operand selection, the alignment range of
the FMA, error events one at a time, and lone slice words, partial loads
and swaps at the tile's pins (Testbench document, "Tests for the held-out
survivors"). The RTL is unchanged (``rtl/`` last changed in ``03e00b1``).
Sign-off's bench plays the new cluster cases in its ``cases`` run, at
both levels.

Once the final bench was committed, sign-off's mutant item ran at both
levels with seeds 101 to 104, each in its own folder, two side by side at
two threads each, beside the release run and DRC draws. The default seed
ran inside the release run. Seeds 105 and 106 ran once at each level as new
held-out draws and were not repeated.

.. code-block:: sh

   signoff run signoff/cgra_tile.toml --only mutants --seed 101 -j 2 --out FOLDER
   signoff run signoff/cgra_cluster.toml --only mutants --seed 101 -j 2 --out FOLDER

Which bench each draw ran on
----------------------------

The first release run, on ``ebf2d6d``, failed sign-off's ``design`` check
on the tile: the bench had thirteen runs, and sign-off allows twelve.
Commit ``61d419b`` moved ``drops``, ``pair_errors`` and ``overruns`` into
the ``cases`` run behind the seven reach cases, each still after its own
``rst_n`` pulse, so the final bench plays the same cases in twelve runs.
The draws with seeds 101 to 104 and the default draw ran on ``61d419b``.
The held-out draws had already run on the thirteen-run bench, the
cluster's on ``7bfacfe`` and the tile's on ``ebf2d6d``, and were left as
they were.

The cluster's held-out draws ran in an earlier session whose machine was
shut down before it landed. Their counts, wall times and survivor notes
were read off sign-off's output during that session, but the report
folders were lost with the machine, so the exact text of each mutation is
not kept. The tile's held-out draws and every draw with seeds 101 to 104
ran again on this host. That earlier session had also run the tile's seed
105 once on a tile bench that still lacked the new cluster cases (28 and 18
caught, the same four survivors as below) and started seed 106 there,
which was stopped after three minutes with no result. A tile draw with
seed 103 in that session failed once with a "Text file busy" error from
sign-off's build of the mutated bench and passed when started again.

Results
-------

Caught counts against the bars of 26 of 30 (all modules, 85%) and 14 of
20 (control, 70%). Mutants that sign-off proved equivalent are drawn again
and do not count. Wall time is that of the whole command on a host that
ran a release run and two or three DRC draws beside it.

======== ======= ============ ============ ============ ======= ==========
Level    Seed    1.2 bench    1.3 bench    1.3 bench    Item    Wall time
                 (all, ctrl)  all          control
======== ======= ============ ============ ============ ======= ==========
Tile     default 26, 18       26           18           pass    24 min 1 s
Tile     101     28, 15       28           15           pass    5 min 12 s
Tile     102     27, 18       27           18           pass    5 min 55 s
Tile     103     27, 18       27           18           pass    7 min 18 s
Tile     104     26, 17       28           17           pass    5 min 37 s
Tile     105     not run      28           18           pass    3 min 58 s
Tile     106     not run      28           15           pass    4 min 51 s
Cluster  default 29, 19       29           19           pass    36 min 31 s
Cluster  101     26, 19       26           19           pass    19 min 24 s
Cluster  102     27, 17       27           17           pass    20 min 54 s
Cluster  103     27, 19       27           19           pass    16 min 33 s
Cluster  104     29, 17       30           18           pass    16 min 33 s
Cluster  105     not run      26           18           pass    19 min 19 s
Cluster  106     not run      29           17           pass    17 min 37 s
======== ======= ============ ============ ============ ======= ==========

The default draws' times are those of the item inside the release run,
which ran it beside the other items at four jobs. Every draw meets the
bars. The held-out draws 105 and 106 met them at both levels, the lowest
being cluster 105 with 26 of 30 and tile 106 with 15 of 20.

The draws with seeds 101 to 103 and the default draw gave the same counts
and survivors as on the 1.2 bench. The four port-visible survivors of the
1.2 held-out draws are now caught, all in the ``cases`` run:

======================= =============================================== =================
Mutant                  Change                                          Case class
======================= =============================================== =================
Tile 104 number 0       ``out_n`` top bit of slot 2 in PE (0,1) set by  Routing
                        every update but slice 0
Tile 104 number 25      bit 6 of the product's exponent difference      Alignment
                        stuck at 0 in PE (0,1)
Cluster 104 number 2    PE (0,6) takes operand B from the west instead  Routing
                        of the south
Cluster 104 number 105  a load to slot 6 or 7 taken as legal            Error events
======================= =============================================== =================

The tile draws 101 to 103 and the cluster draw 102 had also run once on
the thirteen-run bench of ``ebf2d6d`` before the bench was regrouped, and
gave the same counts and survivors there.

Survivors
---------

Sign-off's bench drives the cluster, so every tile-pin survivor stays a
survivor in sign-off. The survivors of the default draw and of seeds 101
to 104 are all survivors of earlier draws, with the verdicts that the
Testbench document gives. None of them is visible at the cluster's ports.
Every tile-pin survivor of seeds 103 and 104 with defined behaviour (tile
103 numbers 3, 14 and 102, tile 104 numbers 15, 30 and 90) is caught by
the tile unit bench with every seed of ``make test-tile`` and
``make test-tile-long``.

The held-out draws left 21 survivors. Their verdicts are in the Testbench
document (section "Held-out draws of release 1.3"). In short:

======== ====== =========== ========== ========================= ===============
Level    Seed   Survivors   Tile pins  Visible at the ports      Other
======== ====== =========== ========== ========================= ===============
Tile     105    4           3          none found                1 tile pins,
                                                                 undefined
Tile     106    7           4          none found                3 tile pins,
                                                                 undefined
Cluster  105    6                      2 shown (12, 93)          4 No
Cluster  106    4                      none found                4 No or
                                                                 equivalent
======== ====== =========== ========== ========================= ===============

The six tile-pin survivors (tile 105 numbers 29, 98 and 112, tile 106
numbers 21, 92 and 95) fail the tile unit bench with each of its forty
seeds, played on sign-off's mutated netlist with the mutant selected, so
the tile unit bench already catches them. The five others passed it with
all forty seeds and were played on the same netlists with one-off pin
sequences. Four change only invalid words at the tile's pins, which the
rules leave undefined. Tile 106 number 9 (operand A's stage load of PE
(0,0) taken as delayed for every delay) holds ``ctl_drained`` low for one
step after a lone A word with no B, a pairing error, which the tile unit
bench never makes. Two cluster survivors of seed 105 are
visible at the ports, each shown with a one-off case that passes on the
RTL and fails on the mutant. Number 12 (bit 6 of tile r0_c0's overrun
total stuck at 0) changes the overrun count once 64 or more overruns wait
in that tile: with 100 back-to-back packets into tile r0_c0 and 400 idle
cycles to drain the backlog, the RTL gives the expected 198 and the
readings of the mutant 134, 135, 196 and 226. Number 93 (slot 3 of PE
(1,4) takes a slice-1 word at every write-back) changes PE (1,4)'s sums
when slot 3 is swapped out and back while another slot's load passes the
chain: of 48 one-off cases with 0 to 47 idle cycles between the load and
the swaps, the mutant fails at exactly 12, 15, 18 and 21 (``c41bca60`` for
``441bca60`` at 12). No bench run holds 64 overruns in one tile or swaps at
that phase. Both get no test in this release and are listed in the
README's known weaknesses. Cluster 106 number 96 (an element condition of
the memory test) was played in all 48 readings: 42 fail the memory test
runs, and the six that pass change only the test's length, inside the
6,000 cycles that the Interface document allows.

Draws on the final bench
------------------------

Commit ``d5cda0f`` then added 20 segments to the ``reach_route`` cases,
which declare the last 43 routing values, so the bench changed again. The
draws with seeds 101 to 104 ran once more at both levels on that commit,
two side by side at two threads each, beside the release run and DRC
draws, with the same commands. The default draws are those of the release
run of ``d5cda0f`` (run record "Release 1.3, release run"). Seeds 105 and
106 were not run again.

======== ======= ============== ============== ======= ==========
Level    Seed    ``61d419b``    ``d5cda0f``    Item    Wall time
                 (all, ctrl)    (all, ctrl)
======== ======= ============== ============== ======= ==========
Tile     default 26, 18         26, 18         pass    38 min 30 s
Tile     101     28, 15         28, 15         pass    5 min 17 s
Tile     102     27, 18         27, 18         pass    5 min 8 s
Tile     103     27, 18         26, 18         pass    6 min 39 s
Tile     104     28, 17         28, 17         pass    5 min 46 s
Cluster  default 29, 19         29, 19         pass    36 min 42 s
Cluster  101     26, 19         26, 19         pass    19 min 56 s
Cluster  102     27, 17         27, 17         pass    21 min 4 s
Cluster  103     27, 19         27, 19         pass    17 min 3 s
Cluster  104     30, 18         30, 18         pass    16 min 47 s
======== ======= ============== ============== ======= ==========

Every draw but one gave the same counts and the same survivors as on
``61d419b``. Tile 103 gave 26 of 30 where it gave 27: its number 9
(bit 7 of ``big_exp`` inverted in ``big_exp + 2`` of PE (1,0)'s FMA), which
sign-off proved equivalent in the earlier draw in 12 s, now counts as a
survivor. Its proof log in this draw ends before a result, on a host that
ran 17 to 20 jobs on 15 cores at the time, while the earlier log ends with
the networks equivalent. The bar of 26 is still met.

After the release run the tile draw with seed 103 ran once more on commit
``adf9b77`` (same RTL and bench as ``d5cda0f``), alone on the host with 2
jobs (``signoff run signoff/cgra_tile.toml --only mutants --seed 103 -j 2``,
394 s). It gave the same six survivors, number 9 among them: sign-off's
proof of it stopped at its conflict limit (500) without a verdict, so the
load was not the cause. The project's equivalence proof of the mutated
``cgra_fma`` against the original (``tools/prove_mutant.sh cgra_fma
cgra_fma.sv 277``, both legs) passed in 3 s, so number 9 is an equivalent
mutant; the log lines are kept with the tools' excerpts. Sign-off still
counts it, so the draw stays at 26 of 30.

Not done
--------

No test was added for a survivor of seeds 105 and 106, because those
draws are held out, so the held-out target of no port-visible survivor is
missed with two (cluster 105 numbers 12 and 93). The survivors marked No
are argued, not proved, and the cluster's were argued from notes, not from
sign-off's report. The cluster's readings and one-off cases ran on the
bench built with Verilator from a start of zeros, not in sign-off.
