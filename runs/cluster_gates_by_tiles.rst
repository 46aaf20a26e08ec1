Cluster tree: tile gates beside their tiles (not kept)
======================================================

To bring the tile pins together, the eight gates were moved beside their
tiles' clock pins and fed by a tree built explicitly: a root at the core tree's
root, one buffer for each row of tiles and one for each pair of gates. Buffers
ahead of whichever root was early then balanced the tiles' registers (pin plus
the tile's own 216 ps) against the top's mean. On placement estimates the
pins lay within 38 ps and both sides at 654 ps.

Routed and extracted, at the slow corner:

============================== =============== ====================
Late arrival (ps)              Gates in strip  Gates beside tiles
============================== =============== ====================
Top registers, mean            403.6           556.6
Tile pins, row 0               122 to 315      410 to 419
Tile pins, row 1               132 to 308      491 to 498
Tile registers, last           531             711
Setup WNS ``clk``              +108.5          +60.8
============================== =============== ====================

The rows drifted 80 ps apart in routing, and the balance buffers put every
register past the 600 ps budget, since the placement estimate of the long
clock wires was about 20% slow. The run was not kept. The cluster keeps the
gates in the west strip (run C2) until the tree is balanced on extracted
wires, as an ECO on the routed cluster.
