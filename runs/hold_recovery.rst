Hold buffers at their causes
============================

Release 1.4 keeps the frozen RTL and recovers area and power by removing
the reasons for hold buffers. The three targets of release 1.1 that T13
and C22 missed were the cluster's total (10,733 against 9,000), the
neighbour-input buffers of a tile (696 against 400) and the credited
spread of neighbouring tile pins at FF (22.2 ps against 20 ps). Each cause
below was judged from ``make check-hold-classes`` on the final databases
of runs that take both levels from the placement to GDS in about six
minutes, and the final layouts are T17 and C43. The plan of the changes
was read against the specification before T16, the first run that used
it, and the faults found are cases 47 to 57 of the design review.

Hold split on the tile links
----------------------------

T13 took every neighbour input from its own mean clock on, and the sender
held its outputs 30 ps, so the pins of two neighbours could lie 30 ps
apart. Neighbours in a row came to 11.3 ps and neighbours in a column to
22.2 ps (C22). The padded input paths had a median slack of 6.5 ps without
their buffers, under the 10 ps that repair keeps in hand.

T16 tried a 34 ps sender with every data input taken from 10 ps after the
mean clock. The inputs fell from 696 to 426 buffers, but the outputs rose
from 140 to 340, because most outputs leave between 34 and 50 ps after the
mean clock and repair pads them to the budget plus its margin and the hold
uncertainty. T17 keeps the sender at 30 ps and splits the inputs by where
they come from: 15 ps for inputs from the same row, 7 ps for inputs from
the other row (``link_n_in``, ``link_s_in``), which leaves 15 and 23 ps for
the pins. Sign-off's ``sdc`` check takes the new bars of the tile's own
configuration (21 of 21 items on T17).

========================== ========= ========= ========= ==============
Tile class                 T13       T16       T17       Paths in T17
========================== ========= ========= ========= ==============
Inputs from neighbours     696       426       172       201
Control inputs             30        31        26        7
NoC inputs                 44        45        67        67
Scan inputs                9         10        7         4
Shift paths                45        86        67        67
Register to register       0         1         5         5
Outputs                    140       340       188       167
Total                      964       939       532       518
========================== ========= ========= ========= ==============

The cluster's top needs no buffer on tile-to-tile paths in any run of
1.4, so the real assembly keeps its hold with the new split.

NoC latency of the tile
-----------------------

Every NoC input at the top counts from the tile's ``noc_clk`` pin, and the
NoC registers sat 42.5 ps behind it at FF (T13): the slice's clock gate in
regular Vt and one leaf buffer for each quarter of the column. In T17 the
gate is ICGx8DC in low Vt, placed amid the registers, and drives all 143
NoC registers behind it itself. Its clock-pin slew is 24 ps. The two
registers ahead of the gate get one balance buffer.

================== ========= =========
NoC latency        T13       T17
================== ========= =========
SS                 72.2 ps   61.1 ps
TT                 53.0 ps   46.7 ps
FF                 42.5 ps   38.5 ps
================== ========= =========

The low-Vt gate alone, with its leaves kept, gave 41.2 ps at FF. The top's
NoC-port buffers fell from 1,853 to 1,519 (C43), 2.66 a path where C22
needed 3.21.

The north half of the tile trees
--------------------------------

In C22 the north margin's tree nets jogged between two M6 tracks at every
M7 supply strap (26 short M7 pieces on ``clk_tile_north_east_net``), while
``clk_tile_south_east_net`` ran on one track. The straps' via stacks from
M2 to M7 land on the rails, and with the trees' double spacing only some of
the gaps between rails keep an M6 track clear of them. The M6 tracks
(16 nm offset, 64 nm pitch) are not symmetric about the trees' axis, so the
two margins see different gaps. The north margin also held 1,507 of the
NoC inputs' hold buffers, against 7 in the south, whose wires took the
clear tracks there.

============= ================================== ===============
Run           Change                             Column at FF
============= ================================== ===============
C22           release 1.3                        22.2 ps
C24 (T13)     M6 tracks mirrored                 20.9 ps
C25 (T17)     T17, beat gate moved               22.5 ps
C27           C25, 1.5 times M6 spacing          22.5 ps
C29           C25, tree rows kept free           23.1 ps
C26           C25, mirrored, 1.5 times           20.2 ps
C33           C31, rows not kept free            22.8 ps
C32           C31, rows free over the tiles only 20.5 ps
C28, C31, C43 mirrored, rows kept free           18.9 to 19.2 ps
============= ================================== ===============

C23 had left two M6 grids in the database and is not counted. In C43 the
M6 grid starts at 26 nm, which mirrors it about the axis, and placement
blockages keep the five tree rows of each margin free of other cells, with
the trees' own fixed cells left out. The tile pins at SS now lie within
2.8 ps (6.9 ps in C22) and neighbouring pins at FF come to 19.2 ps in a
column and 8.2 ps in a row, credited. With the north half no longer
behind, the 23 ps that the split leaves a column keeps 3.8 ps.

Port registers at the top
-------------------------

The ``s_axis_tdata`` bits carry about five hold buffers each, because their
earliest change is the registers' mean clock and the ingress beat
registers sit at that mean on a leaf of their own, with most of their
clock path unshared with the reference register. Moving the beat gate one
level up the register tree (C25, C28) cut the top-port buffers from 889 to
401, raised the SRAM-pin and tiles-to-top classes by 68 and 140 and left
setup on those paths at +460.6 ps (+420.1 ps without the move). It kept
sign-off's bound for registers on port paths, but took the beat registers
22 ps ahead of the mean and the flat skew at SS to 74.2 ps, over its 70 ps
target. The levels of the top's tree lie 25 to 30 ps apart, so no net sits
between: a choice made on the tree step's estimates (C30) landed late
(1,055 buffers), the nearest net within the skew target on the routed
database was 2 ps earlier (C40), and a small delay buffer behind the
earlier net landed later than the leaf (C41, 1,000 buffers). The final
layouts keep the beat registers on their leaf, and the top-port target is
missed (895 against C22's 835).

Flat skew of the top's tree
---------------------------

With T17 the top's register tree came out with its east branch early once
routed: the egress control registers at 437 ps at SS against the tiles'
latest at 511 ps, 72.5 ps of flat skew (C31), and 79.4 ps with release
1.3's cluster flow (C36). Dropping ``-no_tree_balance`` (C34) and
estimating the clock wires on M7 (C37, C38) gave the same layouts. The
ECO now measures the top's registers on extracted wires after the balance
and gives every group that lies more than 18 ps ahead of the top's mean at
SS one shared delay buffer on its clock net. In C43 it lifted the twelve
egress registers on two leaf nets, and the flat skew at SS is 68.2 ps
(C39, C42 and C43).

Filling the tree rows
---------------------

C42 rebuilt that configuration from the committed scripts for the
``--record`` run, and sign-off's ``lvs`` check failed on it::

   fail wells: 56 n-wells reach no tap (fill every row): 38.637,179.55 um,
        296.784,7.83 um, 166.644,7.83 um, 254.07,7.83 um, 112.509,7.83 um and 51 more

The tree rows' blockages had kept the fillers out as well. The final stage
of C43 removes them before the fill, and the check passes (7 of 7). The
ECO database, and with it every count below, is that of C42.

Counts
------

========================== ======== ======== ======== ======== =============
Top class                  C22      C25      C28      C43      Paths in C43
========================== ======== ======== ======== ======== =============
NoC ports                  1,853    1,500    1,603    1,519    572
Tile to tile               0        0        0        0        0
Shift paths                23       15       18       16       16
Top ports                  835      632      401      895      168
SRAM pins                  28       79       85       17       15
Top registers to tiles     0        0        13       10       10
Tiles to top registers     256      202      153      13       13
Top register to register   26       107      93       85       122
Total                      3,021    2,535    2,366    2,555    916
========================== ======== ======== ======== ======== =============

=========================================== ============ ============
Figure                                      C22 and T13  C43 and T17
=========================================== ============ ============
Hold buffers, tile                          964          532
Neighbour-input hold buffers, tile          696          172
Hold buffers, top                           3,021        2,555
Hold buffers, cluster (8 tiles and top)     10,733       6,811
Tile ``clk`` pin spread, SS / FF            6.9 / 5.7    2.8 / 2.5
Neighbouring pins at FF, credited           22.2         19.2
Flat core skew, SS / FF                     53.7 / 24.8  68.2 / 30.2
Flat core insertion, SS                     506.9        511.5
=========================================== ============ ============

The figures are from ``make check-hold-classes`` and ``check-clock-tree``
on the final databases. Sign-off's figures and the own checks of the
release are in the release records.
