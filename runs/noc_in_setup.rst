Flat setup on the NoC inputs, C22 against C43
=============================================

Release 1.4 gave the flat setup slack at SS on ``noc_in`` as +111.5 ps,
where releases 1.1 to 1.3 gave +28.9 ps, and no record said why it rose by
82.6 ps. Both figures are the worst path of the ``noc_clk`` group in the
flat timing report of ``make check-flat-timing TARGETS_STAGE=final``. For
this record C22 and T13 were rebuilt from commit ``ddfc10d`` in a clone of
their own, and gave +28.9 ps again. The C43 figure is from the release run
of commit ``491d703``. Both paths are in ``runs/excerpts/noc_in_setup.txt``;
their last lines read::

   C22:   1109.2   data required time     -1080.4   data arrival time     28.9   slack (MET)
   C43:   1138.9   data required time     -1027.4   data arrival time    111.5   slack (MET)

Each path runs from a NoC input port through the tile's input buffer and
the NoC slice's enable gate to the enable pin of the slice's clock gate.

======================================= ========== ========== ==========
Part of the path (ps)                   C22        C43        Gain
======================================= ========== ========== ==========
Reference clock latency (input delay    381.4      368.3      13.1
counts from it)
Port to the tile pin                    82.9       42.0       40.9
Tile input buffer and enable gate       116.0      117.0      -1.0
Clock at the gate's CLK pin             260.3      263.7      3.4
Gate's setup time                       119.1      92.8       26.3
Slack                                   +28.9      +111.5     82.6
======================================= ========== ========== ==========

Three changes of release 1.4 make up the rise.

- The slice's clock gate became the low-Vt ICGx8DC (T17), whose enable
  setup time at SS is 26.3 ps shorter than the regular-Vt gate's.
- The gate now drives the NoC registers itself, without the four leaf
  buffers, so the registers' mean clock, from which the 500 ps input
  budget counts, came 13.1 ps earlier at SS.
- The same lower NoC latency cut the hold padding on the NoC inputs at the
  top (1,853 buffers to 1,519). C22's worst path carried two hold buffers
  between the port and the tile (60.4 ps), and C43's carries none.

The figure reflects the timing of both layouts as built and is not an error
of the script or the report. It says nothing about the NoC's hold, which is
checked at FF.
