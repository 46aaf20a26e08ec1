Mutant draws with seeds 101 and 102
===================================

Sign-off's ``mutants`` item draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The release run's
default draw caught 26 and 18 at the tile and 29 and 19 at the cluster. To
see how much of that margin comes from the seed, we ran the item again at
both levels with the seeds 101 and 102. The RTL and the testbench were those
of the release (``rtl/`` last changed in ``03e00b1``), and the four runs were
not repeated.

.. code-block:: sh

   signoff run signoff/cgra_tile.toml --only mutants --seed 101 -j 4 --out FOLDER
   signoff run signoff/cgra_cluster.toml --only mutants --seed 101 -j 4 --out FOLDER
   signoff run signoff/cgra_tile.toml --only mutants --seed 102 -j 4 --out FOLDER
   signoff run signoff/cgra_cluster.toml --only mutants --seed 102 -j 4 --out FOLDER

Each run had its own folder, and the tile and cluster runs of one seed ran
side by side. Sign-off reported for tile 102::

   FAIL  mutants      1 of 2 items passed, 162 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent); see .../mutants/mutants.csv

Results
-------

Caught counts against the bars of 26 of 30 (all modules) and 14 of 20
(control). Mutants that sign-off proved equivalent are drawn again and do
not count. Cluster 101 also set one aside, an SRAM address bit inverted at
every access. Wall time is that of the whole command.

======== ======= ======== ========= ============ ======= ==========
Level    Seed    All      Control   Equivalent   Item    Wall time
                                    (all, ctrl)
======== ======= ======== ========= ============ ======= ==========
Tile     default 26       18        2, 3         pass
Tile     101     26       15        0, 3         pass    3 min 37 s
Tile     102     24       18        1, 3         fail    2 min 43 s
Cluster  default 29       19        0, 3         pass
Cluster  101     24       19        2, 1         fail    11 min 16 s
Cluster  102     23       16        2, 2         fail    12 min 2 s
======== ======= ======== ========= ============ ======= ==========

The four draws left 35 survivors, 23 in the draws over all modules and 12 in
control logic. We sorted each by whether the ports of its level can see it
(the verdicts are defined in the Testbench document, section "Mutants that
survive"):

======== ====== =========== ===== ========== ==== ========== =============
Level    Seed   Survivors   Yes   Tile pins  No   Equivalent Illegal input
======== ====== =========== ===== ========== ==== ========== =============
Tile     101    9           2     6          1
Tile     102    8           3     3               2
Cluster  101    7           2                4    1
Cluster  102    11          5                5               1
======== ====== =========== ===== ========== ==== ========== =============

The survivors that the cluster ports can see are mostly arithmetic corner
cases of the FMA (an exact cancellation, a subtraction that rounds back up
to the larger exponent, a product just below 2^-126), a reduction resumed
across a swap, and one delay-line stall. The bench's cases do not hit these
in the PE where each mutant sits. The survivors that only the tile pins can
see need an input that the sequencer never gives, such as a reset of one
cycle or a swap to a slot that was never loaded. The rest change only the
data or last bit of invalid words, or a slot's bits while the slot is being
loaded.

Checks of the verdicts
----------------------

``tools/prove_mutant.sh`` compared the mutated module with the original in
eight proofs, two at a time with four threads each:

================== =============== ========================= ========= =================
Mutant             Module          Line of the change        Time      Result
================== =============== ========================= ========= =================
Tile 102, 25       ``cgra_fma``    264 (``case_high``)       3.4 s     equivalent
Tile 102, 30       ``cgra_fma``    324 (``take_up``)         3.8 s     equivalent
Cluster 101, 31    ``cgra_fma``    277 (``big_exp_up2``)     4.0 s     equivalent
Tile 102, 16       ``cgra_fma``    323 (``take_big``)        9.8 s     not equivalent
Tile 102, 20       ``cgra_fma``    358 (``near_exact_zero``) 8.2 s     not equivalent
Tile 102, 21       ``cgra_fma``    265 (``case_low``)        12.8 s    not equivalent
Cluster 101, 26    ``cgra_fma``    94 (``mul_under``)        7.3 s     not equivalent
Tile 101, 2        ``cgra_pe``     68 of the slot            334 s     undecided (exit 2)
================== =============== ========================= ========= =================

The script changes the text of the file, so the ``cgra_pe`` proof mutated
all six slots of the PE, not slot 5 alone. For the not-equivalent four, the
mutant leg passed and the original leg failed (exit 1).

A module simulation of ``cgra_fma`` against copies with each of the seven
FMA mutations played four directed reductions. It gave the values that the
Testbench document lists for tile 102 numbers 16, 20 and 21 and cluster 101
number 26, and no difference for the three proved equivalent. A random part
of 200,000 reductions did not finish within its 900 s limit and was dropped,
so it gave no result.

Sequences for eleven survivors were then played as one-off cases in the
simulator. The cases were built with the model's case builder in a folder
outside the repository, and the bench played them with ``+test=case
+case=NAME +cases=FOLDER``. Every case passed on the RTL and on sign-off's
mutated netlist with no mutant selected, and each of the eleven failed at
least one case with its mutant selected. The bench reported, for example::

   case values: PE (1,5) sum 02000000, expected 00000000 (expect.txt line 3)
   case delay_3: 1 sums missing at the end

============================== ===================================== =========================
Mutant                         Case                                  Bench
============================== ===================================== =========================
Tile 101, 14                   swap during a load, 0 to 11 beats     fail with 1, 2, 3, 5, 6
                               between load and swap                 and 9, pass with the rest
Tile 101, 25                   reduction resumed across two swaps    fail
Tile 102, 16, 20 and 21        subtractions in PE (0,0) and (1,1)    fail
Cluster 101, 11                pair error in PE (2,6)                fail
Cluster 101, 26                one product of 0x1FC0 squared         fail
Cluster 102, 1                 a product of zero after a swap        fail
Cluster 102, 6                 operand A delayed 3 steps             fail (sum missing)
Cluster 102, 28                sum of PE (2,7) sent north            fail
Cluster 102, 30                reduction resumed across two swaps    fail
============================== ===================================== =========================

Operand A delayed 2 steps passed with cluster 102 number 6, one cycle later
than on the RTL. We think that PE (2,3)'s switch register, which forwards
the same word east, keeps the tile busy for the missing step, but we did not
look at the waves.

Not done
--------

No test was added. The bench, its runs and the case files are locked in
this release, so the one-off cases stayed out of ``tests/cases`` and the new
tests follow in a later release. With the twelve survivors marked Yes caught,
tile 102 would reach 27 of 30, cluster 101 26 and cluster 102 27.

Cluster 102 number 101 (the memory test started beside a load command) is
argued only, because a case file cannot drive ``mbist_start``. The ten
survivors marked No are argued, not proved, and the proof of tile 101
number 2 stopped undecided. The nine survivors that only the tile pins show
were not simulated, because no bench drives the tile alone. Sign-off was
not run again after this study.
