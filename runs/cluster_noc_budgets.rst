Cluster NoC budgets counted from the NoC registers
==================================================

Every cluster port counts its budget from the mean clock arrival at the
registers, but the NoC ports, chains 4 and 9 and ``noc_rst_n`` counted from
the ``noc_clk`` pin of the tile that they enter or leave. The NoC registers
sit behind the tile's own NoC tree, and the tile's timing model credited
that tree to the top's input setup checks and charged it to their hold
checks.

The tile's view stage now writes the mean latency from each clock pin to
its registers, one file a corner, measured on the final tile with the
constraints that the views are written from (no driving cells). For the
resized tile of run T7 the NoC latency is 105.7 ps at SS, 76.6 ps at TT and
60.6 ps at FF.

In the flat view the constraints leave the reference to the sign-off
helper, which finds the NoC registers themselves. Where the tiles are
timing models (sign-off's top view, the flow's repair, the cluster's views)
a port counts from its tile's ``noc_clk`` pin, and an input's latest
arrival and an output's earliest change move later by the NoC latency of
the same corner. The input's earliest arrival and the output's latest
change stay at the tile pin. There they are tighter than at the registers,
and sign-off's ``sdc`` check reads them there, because it takes the tile
pins for the registers. With all four bounds moved, that check failed
``input_delay`` and ``output_delay`` in both modes::

   fail input_delay/func: noc_in[0], noc_in[100], noc_in[101] and 574 more: [0.1196, 0.6196] ns against
        the mean clock arrival at SS (min at most 0, max at least 0.5)
   fail output_delay/func: noc_out[0], noc_out[100], noc_out[101] and 573 more: [-0.1196, 0.3304] ns ...

So the design meets the budgets as counted from the registers, and holds
the two other bounds with the NoC latency to spare. The price is the hold
buffers on ``noc_in`` at the top, which pad each input by the NoC latency.

Results
-------

Worst slack of the paths from ``noc_in`` and to ``noc_out`` in mode func,
in ps. C9 is the last release layout with its constraints (tile pin
reference), C9 again with the new constraints, and C14, the released layout
with this change and those of ``hold_classes`` and ``cluster_supply_bumps``. The top view
times the tiles by their models, the flat view both netlists.

============================== ======== ======== ========
Check                          C9       C9, new  C14
============================== ======== ======== ========
noc_in setup, top SS           193.1    74.9     30.8
noc_in setup, flat SS          188.0    40.0     14.7
noc_in hold, top FF            9.7      9.7      11.0
noc_in hold, flat FF           13.9     91.3     73.1
noc_out setup, top SS          109.2    109.2    135.6
noc_out setup, flat SS         111.2    189.3    212.1
noc_out hold, top FF           141.7    70.7     68.9
noc_out hold, flat FF          136.5    57.9     43.3
Hold buffers on NoC ports      950      950      1,700
============================== ======== ======== ========

Counted from the registers, C9's ``noc_in`` setup at SS would have been
+40.0 ps flat, not the -100 ps estimated from the NoC tree's latency alone.
The worst ``noc_in`` path in C14 ends at the enable of the NoC slice's
clock gate in ``u_tile_r0_c0``, which is clocked ahead of the slice's
registers. Its setup is the thinnest figure of the cluster, 14.7 ps flat at
SS. The ``noc_in`` hold buffers grew from 950 to 1,700, because the tile now
allows 15 ps of early arrival on its NoC inputs where it allowed 30
(``hold_classes``), so the top pads what the tile no longer does.

The figures come from ``scripts/targets/timing.tcl`` with a query for the
NoC ports added, run on the final databases and SPEFs of both levels. The
shift mode was not queried for this table. The whole flat check of both
modes passes on C14 (``release_2``).
