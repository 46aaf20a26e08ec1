Cluster clock trees
===================

Left to itself, the tree builder treated the eight tile gates as sinks that
carry the tiles' own latency (about 216 ps at the slow corner) and balanced
the rest of the tree against them. It reached the gates through five levels
at 351 ps, and then padded every top register with up to nine more buffers:

::

   Latency 366.6 - 599.3 ps, skew 232.7 ps      (clk, 1,887 sinks)
   Latency 545.0 - 547.5 ps, skew 2.6 ps        (noc_clk, 8 sinks, 40 buffers)

The top's registers came out at 620 ps, over the 600 ps budget. The NoC clock
got a chain of 14 buffers to its eight pins, whatever options were given
(``-no_tree_balance``, ``-no_timing``, ``-distance_between_buffers 100``),
and the NoC inputs then missed hold by 554 ps.

The cluster's tree step now works in four parts:

#. The SRAM and tile gate clock pins are taken off the net, and the builder
   makes the core tree for the top's registers alone (442 to 486 ps).
#. Each SRAM clock pin goes on the nearest leaf net of the ungated tree.
#. The eight gates hang on a buffer of their own, whose input taps the tree
   net whose arrival lets the tiles' registers arrive with the top's mean
   (top mean less the tile's mean latency from its final report, less the
   delay from the tap to the tile pins). A repeater stands half way between
   each gate and its tile.
#. The NoC tree is built explicitly: a buffer at the port, one for each half of
   the array and one beside each tile pin.

Hold repair needed its buffer limit raised (``-max_buffer_percent 100``),
because the NoC inputs need the whole NoC tree as padding.

======================== ==================== ====================
SS, after the tree       Builder alone        Four parts
======================== ==================== ====================
Top registers            366 to 645 ps        442 to 486 ps
NoC tile pins            509 to 576 ps        159 to 258 ps
Setup WNS clk            -240.5               +1.0
Hold WNS noc_clk (FF)    -381.2               +10.0
======================== ==================== ====================
