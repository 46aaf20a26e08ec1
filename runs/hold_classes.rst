Hold buffers by path class
==========================

The routed tile held 2,567 hold buffers (20,536 in the eight copies) and the
top 2,616, about a tenth of all routed cells. ``make check-hold-classes``
(``scripts/targets/hold_classes.tcl``) now traces every buffer named
``hold*`` through the buffers around it to its start and end points and
sorts it into a class. Each class below was fixed at its cause where one
was found, before repair pads it.

Causes and fixes
----------------

Inputs from neighbouring tiles took 1,776 buffers a tile. The tile allowed
its inputs to arrive 30 ps before its registers' mean clock, while every
output already left at least 34 ps after it at FF (an inverter and the
output buffer behind the register). The clock pins of neighbouring tiles
lie up to 45 ps apart at FF, early launch against late capture (40.2 ps for
``clk`` and 43.8 ps for ``noc_clk`` in C9). The sending tile now holds its
outputs 30 ps past its mean clock (``set_output_delay -min -30``) and the
receiving tile takes 15 ps of early arrival. The NoC ports follow the same
split. Control inputs, which come from the top's registers, keep 30 ps.

Shift paths inside the tile took 381 buffers, one each, on short links
between flops of different clock gates: 92% of the 4,001 chain links
crossed a gate, and every padded link did. The chains are still stitched by
location in bands, but within a band the flops of one clock gate now follow
each other. 3,565 links stay on one gate, and 30 buffers remain.

At the top, 705 buffers appeared on tile-to-tile links once the tiles' input
margin was smaller (run C11). They had over 100 ps of hold in the final
layout. The ECO balances the tile pins with delay buffers on the routed
database, but hold was repaired at the tree and at global route, when the
far tile columns still arrived up to 170 ps after the near ones. Balancing
on the estimates of placement or global routes first was tried and missed
the extracted arrivals by 50 to 90 ps, so hold is now repaired only in the
ECO, after the balance, with 10 ps in hand.

The tiles' outputs into the top's registers then took 675 buffers. The ECO
balanced the top's registers against the tiles' at SS, and its regular-Vt
delay cells and long tile nets scale differently from the top's low-Vt
tree, so at FF the tiles' registers ran 70 ps ahead of the top's.
Balancing at FF alone brought that to 0 but left 108.7 ps of flat skew at
SS, over the 100 ps limit. The ECO now balances on the mean of both
corners: 86.3 ps of skew at SS, 45.5 ps at FF.

Left as they are, with their cause:

- NoC ports at the top (1,700). The input's earliest arrival counts from
  the tile's ``noc_clk`` pin, which sign-off's ``sdc`` check requires, and
  the NoC registers sit 60.6 ps behind it at FF (``cluster_noc_budgets``).
- Top ports (660, ``s_axis_tdata`` above all). Their earliest arrival is
  the registers' mean clock, and the ingress registers are clocked up to
  30 ps after it.
- Tile outputs into the top's registers (262) and SRAM pins (78), from the
  remaining spread between the tiles' and the top's registers and the
  SRAMs' 50 ps hold.

Counts
------

Tile, runs T6 and T9:

========================== ======== ======== ======================
Class                      T6       T9       Paths in T9
========================== ======== ======== ======================
Inputs from neighbours     1,776    1,278    935
Control inputs             20       27       7
NoC inputs                 342      220      145
Scan inputs                19       14       5
Shift paths                381      30       30
Register to register       29       0        0
Outputs                    0        117      117
Total                      2,567    1,686    1,239
========================== ======== ======== ======================

Cluster top, runs C9, C11 and C14:

========================== ======== ======== ======== ====================
Class                      C9       C11      C14      Paths in C14
========================== ======== ======== ======== ====================
NoC ports                  950      1,411    1,700    581
Tile to tile               6        705      0        0
Shift paths                592      19       47       39
Top ports                  740      553      660      209
SRAM pins                  75       156      78       52
Tiles to top registers     243      219      262      139
Top register to register   10       3        136      548
Total                      2,616    3,066    2,883    1,567
========================== ======== ======== ======== ====================

Over the cluster, with eight tile copies, the hold buffers fell from 23,152
to 16,371. Hold slack stays positive at FF in both modes: +7.6 ps in the
tile and +11.0 ps at the top in the flow's reports. C14 repairs the top's
core-clock paths with 6 ps more hold uncertainty than the constraints,
because sign-off's fast-corner extraction read C13's worst port path at
-0.03 ps. That cost 358 cells, most of them on the top's own register
paths.

A buffer counts in the class of the path that it was inserted for, traced
through buffers only. A path is an endpoint, and the counts come from the
final databases. The tile pins' arrivals are from the top's SPEF at SS and
FF. The skew figures are from ``make check-targets`` on C12, and the flat
figures of C14 are in ``release_2``.

Release 1.1
-----------

With the matched tile trees (``cluster_matched_tree``) the classes of T13
and C22, from ``make check-hold-classes`` in the release run:

========================== ======== ====================
Tile class                 T13      Paths
========================== ======== ====================
Inputs from neighbours     696      809
Control inputs             30       7
NoC inputs                 44       44
Scan inputs                9        4
Shift paths                45       45
Register to register       0        0
Outputs                    140      140
Total                      964      1,049
========================== ======== ====================

========================== ======== ====================
Cluster top class          C22      Paths
========================== ======== ====================
NoC ports                  1,853    577
Tile to tile               0        0
Shift paths                23       21
Top ports                  835      165
SRAM pins                  28       24
Tiles to top registers     256      140
Top register to register   26       26
Total                      3,021    953
========================== ======== ====================

The tile's inputs from neighbours still carry most of its buffers, since
the port budgets let them change at the tile's mean clock and the median
padded path would have 6.5 ps of hold without its buffer, under the 10 ps
that repair keeps in hand. The NoC ports at the top rose from 1,700 to
1,853. The hand-built NoC tree in the tile took 18 ps off the NoC latency
at FF that each of them pays, but the tile now takes its NoC inputs from
its mean clock on and pads 44 of them where T9 padded 220, and the top
pads the rest. Over the cluster the hold
buffers fell from 16,371 to 10,733. The ECO repairs hold with the
constraints' own uncertainty, with no extra 6 ps (``flow_signoff_correlation``).
