Cluster tile trees matched by construction
==========================================

In release 1.0 (C14) the eight tile gates stood together in the west strip
and each drove its tile's ``clk`` pin over a net of its own, 20 to 330 um
long, balanced afterwards by delay buffers on the routed database. Runs C15
to C22 replace that with a tree of each clock built explicitly, the same cells
and wire lengths on every branch, and tile runs T10 to T15 move the tile's
clock pins to the middle of its west edge and set its hold split. C22 and
T13 are the layouts of release 1.1, signed off in its release run
(commit ``3250c5f``, ``release_4``).

Where the pessimism came from
-----------------------------

The worst inter-tile hold case at FF is an early launch from one tile
against a late capture in its neighbour. ``make check-hold-classes`` now
splits it, at the tile pins, into the mismatch of the two late arrivals and
the on-chip variation on the launching pin's path below the last shared
pin, after crediting the common part. Worst pair at FF, ``clk``, in ps:

================================== ================= ===================
Figure                             C14               C22
================================== ================= ===================
Pair                               r1_c0 to r1_c1    r1_c2 to r0_c2
Last shared pin                    tile_gates_clkbuf clk_tile_root
Early launch to late capture       33.8              26.3
Credit for the shared part         4.7               4.1
Pin mismatch (late against late)   12.0              5.4
Variation below the shared pin     17.1              16.8
Credited figure                    29.1              22.2
================================== ================= ===================

In C14 the gates shared nothing after their common buffer, so neighbours in
a row came to 29.1 ps and neighbours in a column to 19.6 ps. The variation
below the shared pin is about a tenth of the 170 ps from there to the pin,
and the mismatch came from nets of different length scaling apart between
the corners.

The new trees
-------------

Each tree has a root in the west strip at the die's mid-height, three trunk
buffers up the strip and along a margin, a middle buffer, two branches and
a leaf over each column channel (``flow/cluster/clock_sites.tcl``). Tile
row 0 hangs on the north margin and row 1 on the south one, and the tile
pins sit at the middle of the tile's west edge, so the two halves are
mirror images. The core tree's leaves are the tile gates, now ICGx4 in low
Vt. Neighbours in a row share the tree down to their branch or middle
buffer, and neighbours in a column only the root, since the channels hold
no cells.

====== ================================================ ======== ======== =========== ===========
Run    Change                                           Spread   Spread   Row / col.  Top hold
                                                        SS (ps)  FF (ps)  FF (ps)     buffers
====== ================================================ ======== ======== =========== ===========
C14    Release 1.0                                      10.5     19.0     29.1 / 19.6 2,883
C15    Trees built explicitly, default routing rule     14.0     11.6     (1)         5,518
C16    Double width and spacing, explicit tile NoC tree 10.4     9.1      8.2 / 26.0  3,940
C17    Tree nets on M5 to M7 only                       9.0      8.1      10.6 / 25.0 3,952
C19    NoC port beside its root                         13.4     11.0     8.2 / 27.4  3,235
C20    Double spacing only                              9.8      8.4      11.9 / 24.8 3,274
C21    Tree one row further out                         11.2     9.8      (2)         (2)
C22    C20 with tile T13 and the nets renamed           6.9      5.7      11.3 / 22.2 3,021
====== ================================================ ======== ======== =========== ===========

(1) 28.2 ps for the worst pair, before the figure was split by direction.
(2) Pins only; the run was not taken further.

Within a row the pins agree within 5 ps at both corners. The spread left
is row 0 against row 1: the north side came out 5 to 13 ps behind its
mirror image at SS on the same lengths, and how much changed from run to
run with the routing around it. The extraction shows why. The north
margin's horizontal nets hop between M6 and M7 at many of the supply
straps, 33 short M7 pieces on the north middle net against none on the
south one in C20, and carry up to 30% more resistance. The north margin
also holds the NoC inputs' port and hold buffers. Double width made the
hops worse, double spacing alone and the layer range helped a little, and
moving the tree one row out did not. No buffer may go on a single branch,
so this offset stays.

The NoC port at the middle of the north edge fed its root in the strip over
four buffers and 255 um (C15 to C18). That put the NoC pins at 270 ps at
FF, 30 ps of early to late window at the pin that every NoC input paid in
hold at the top, and the flat ``noc_in`` setup fell to -1.6 ps (C18). The
port now enters on the west edge beside the root (C19): the NoC pins come
at 180 ps at FF, and ``noc_in`` setup is +26.0 ps flat.

Tile side
---------

T10 moves both clock pins to the middle of the west edge. T11 builds the
NoC tree explicitly as the slice's clock gate and one leaf buffer for each
quarter of the NoC column (43 ps at FF, 70 ps with the tree builder's five
levels), and takes inputs 10 ps after the receiving tile's mean clock,
which gave 526 hold buffers, 303 of them on neighbour inputs. T12 tried
15 ps for inputs from the west and east and 0 ps for inputs from the north
and south, and took 178 more hold buffers. The record run of T11 then
failed two checks of sign-off's own:

::

   fail input_delay/func: chain_in[0], chain_in[10], chain_in[11] and 395 more:
        [0.01, 0.625] ns against the mean clock arrival at SS (min at most 0, ...)
   error run: ... ERROR: Cannot add cell `\noc_clk_balance0' because a signal
        with the same name was already created

The specification's port budgets let a tile input change at the tile's
mean clock at the earliest, so 10 ps later is outside them, and the
explicitly built nets were named like the cells that drive them, which the
netlist reader refuses. T13 takes inputs from the mean clock on and names
the nets with ``_net``. The sender's 30 ps then cover neighbouring pins up
to 30 ps apart, and they come to 22.2 ps. The tile needs 964 hold buffers,
696 of them on neighbour inputs, whose median slack without them is
6.5 ps. T14 lowered the hold margin of repair at the tree and on global
routes from 10 to 5 ps and took 1,086, since repair on the extracted wires
then added more. T15 asked the tree builder for 15 ps of skew and got the
same tree (23.4 ps). T13 stands.

Results
-------

=========================================== ============ ============
Figure                                      C14 and T9   C22 and T13
=========================================== ============ ============
Hold buffers, tile                          1,686        964
Neighbour-input hold buffers, tile          1,278        696
Hold buffers, top                           2,883        3,021
Hold buffers, cluster (8 tiles and top)     16,371       10,733
Tile ``clk`` pin spread, SS / FF            10.5 / 19.0  6.9 / 5.7
Neighbouring pins at FF, credited           29.1         22.2
Flat core skew, SS / FF                     91.5 / 44.0  53.7 / 24.8
Flat core insertion, SS                     540.0        506.9
Flat ``noc_in`` setup, SS                   +14.7        +28.9
Flat hold, FF                               +9.7         +11.3
=========================================== ============ ============

The figures are from ``make check-hold-classes``, ``check-clock-tree`` and
``check-flat-timing`` on the final databases. Three targets of release 1.1
are missed and stand in ``signoff/pending``: the cluster's hold buffers
(10,733 against 9,000), the neighbour-input hold buffers of a tile (696
against 400) and the neighbouring pins (22.2 ps against 20 ps). All three
are limited by the specification's input budget and by the 17 ps of
on-chip variation on the 170 ps from the root to a pin, which neighbours
in a column do not share.
