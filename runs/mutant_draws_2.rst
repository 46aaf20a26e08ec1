Mutant draws on the testbench of release 1.2
============================================

Release 1.1's bench passed sign-off's mutant bars at its default draw, but
three of the four further draws (seeds 101 and 102) fell under them, and
twelve of their survivors were visible at the cluster's ports (run record
"Mutant draws with seeds 101 and 102"). Release 1.2 added cases for those
twelve, cases that take every PE through each arithmetic and routing class,
and a twelfth run that plays them (Testbench document, Runs). The RTL is
unchanged (``rtl/`` last changed in ``03e00b1``).

Once the bench was committed (``64635c9``), sign-off's mutant item ran at
both levels with the default seed and seeds 101 and 102, each in its own
folder, three side by side at two threads each, beside the ``--record``
run. Seeds 103 and 104 then ran once at both levels, as draws that the
bench was never tuned on. They started at 01:15 UTC, when the tile's draw
101 was still running; nothing in the bench or its cases changed after its
commit, and the held-out draws were not repeated.

.. code-block:: sh

   signoff run signoff/cgra_tile.toml --only mutants --seed 101 -j 2 --out FOLDER
   signoff run signoff/cgra_cluster.toml --only mutants --seed 101 -j 2 --out FOLDER

Sign-off reported for cluster 102, for example::

   PASS  mutants      2 of 2 items passed, 1257 s
           note: survivor 0 (all): rtl/cgra_switch.sv:71: u_tile_r1_c0.g_row[0].g_col[1].u_pe.u_opa.link_in[100] stuck at 0 ...

Results
-------

Caught counts against the bars of 26 of 30 (all modules) and 14 of 20
(control). Mutants that sign-off proved equivalent are drawn again and do
not count. Wall time is that of the whole command on a loaded host (a
``--record`` run and DRC draws ran beside them).

======== ======= ============ ============ ============ ======= ==========
Level    Seed    1.1 bench    1.2 bench    1.2 bench    Item    Wall time
                 (all, ctrl)  all          control
======== ======= ============ ============ ============ ======= ==========
Tile     default 26, 18       26           18           pass    4 min 12 s
Tile     101     26, 15       28           15           pass    4 min 47 s
Tile     102     24, 18       27           18           pass    4 min 19 s
Tile     103     not run      27           18           pass    5 min 29 s
Tile     104     not run      26           17           pass    5 min 25 s
Cluster  default 29, 19       29           19           pass    16 min 12 s
Cluster  101     24, 19       26           19           pass    19 min 51 s
Cluster  102     23, 16       27           17           pass    20 min 59 s
Cluster  103     not run      27           19           pass    15 min 57 s
Cluster  104     not run      29           17           pass    16 min 40 s
======== ======= ============ ============ ============ ======= ==========

Every draw now meets the bars. The twelve survivors of seeds 101 and 102
that the cluster ports can see are all caught, each by the run that
``mutants.csv`` names:

================= ================================ ==========================
Mutant            Run that caught it               Case
================= ================================ ==========================
Tile 101, 14      ``context``                      ``swap_in_load``
Tile 101, 25      ``context``                      ``resume``
Tile 102, 16, 20  ``cases``                        ``reach_fma``
Tile 102, 21      ``random``                       ``fma_corners``
Cluster 101, 11   ``errors``                       ``pair_tile``
Cluster 101, 26   ``cases``                        ``reach_fma``
Cluster 102, 1    ``cases``                        ``reach_fma``
Cluster 102, 6    ``context``                      ``delay_lines``
Cluster 102, 28   ``random``                       ``north_sum``
Cluster 102, 30   ``cases``                        ``reach_resume``
Cluster 102, 101  ``bist`` with ``+sram_fault``    ``bist_load``
================= ================================ ==========================

Sign-off names one failing run for each caught mutant, and which one
varied between draws of the same mutants. Where it named ``cases``, the
case written for the survivor also fails: replayed on sign-off's mutated
netlist with the mutant selected, ``random`` failed for cluster 101 number
26 and cluster 102 number 1, and ``context`` for cluster 102 numbers 1 and
30. For tile 102 numbers 16 and 20, a draw on the bench shortly before its
commit named ``random``.

The survivors of the default seed and of seeds 101 and 102 are all
survivors of release 1.1's draws, with the verdicts that the Testbench
document gives: none is visible at the cluster's ports.

Cluster 102 number 6 in the waves
---------------------------------

Release 1.1 found that this mutant (PE (2,3)'s operand A busy left out of
the PE's drained flag) loses the sum with A delayed 3 steps but passes with
a delay of 2, one cycle late. We applied the mutation to PE (2,3)
in a copy of the RTL and traced both cases in Verilator, with B the
immediate and PE (2,3) forwarding east. Cycles are the bench's counter.

In both, the beat's word is in PE (2,3)'s switch register in cycle 69, so
that tile is busy, and in cycle 70 it sits in the delay line, which the
mutant hides: ``pe_drained`` is all ones and only the switch register's
history keeps the tile enabled. With a delay of 3 the product issues in
cycle 71, while ``ctl_drained`` (one pin register behind the PEs) has just
gone high from cycle 70. In cycle 72 the FMA is busy, but the sequencer
sees every tile drained, closes the tile's gate, and the gated
``ctl_drained`` never samples the busy FMA again, so the sum never
arrives. With a delay of 2 the product issues one edge earlier (cycle 70),
the FMA is busy from cycle 71, and edge 72 is still enabled by the chain
that the switch register started, so ``ctl_drained`` falls and only edge
73 is lost: the case took 133 cycles against 132 on the RTL.

The Interface document's section on the tile's pins defines
``ctl_drained`` as no valid word in any PE's delay lines, FMA stages,
switch outputs, pending or result register, and its Clock gating section
keeps a tile's gate open while the array is not drained, so both behaviours
are faults. ``delay_lines`` plays a 3-step delay with the east output off in
every PE in turn, once with the source waiting for the sum and once with a
swap right behind the beat. With the east output off, the mutant also fails
a delay of 2.

Held-out draws
--------------

The four held-out draws passed the bars and left 20 survivors. Four are
visible at the cluster's ports and were shown with one-off cases on
sign-off's mutated netlists: tile 104 number 0 (the top bit of ``out_n``
in slot 2 of PE (0,1) set by every update but slice 0, so that a PE with
its north output off sends its west input north), tile 104 number 25 (an
out-of-range test of the FMA that ignores bit 6 of the exponent difference
and gave 0x60000000 for 0x5F800000), cluster 104 number 2 (slot 1 of PE
(0,6) takes operand B from the west instead of the south) and cluster 104
number 105 (a load
to slot 6 no longer dropped, which the ``errors`` case hides because other
drops have already set the sticky flag). Their tests follow in a later
release, since these draws are held out.

======== ====== =========== ===== ========== =========== ====
Level    Seed   Survivors   Yes   Tile pins  Tile pins,  No
                                             undefined
======== ====== =========== ===== ========== =========== ====
Tile     103    5                 3          2
Tile     104    7           2     3          2
Cluster  103    4                                        4
Cluster  104    4           2                            2
======== ====== =========== ===== ========== =========== ====

None was proved equivalent and none needs an illegal input. The six
tile-pin survivors with defined behaviour escape the tile unit bench too;
a one-off pin script caught each of them with at least one of six seeds.
The Testbench document lists every survivor with its verdict and sequence
(section "Held-out draws").

Not done
--------

No test was added for a survivor of seeds 103 and 104, because those draws
stay held out in this release. The survivors marked No are argued, not
proved.
