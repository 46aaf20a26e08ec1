Tile outline after the scan swap
================================

The tile's square was sized at 56% of the synthesized cell area
(2,787.5 um2), and the same floorplan stage then rebuilt all 4,006 DFFHQN as
SDFH, 0.27 um wider each. Placement therefore started at 61.5% and the
routed tile ended at 72.3%. The specification's 56% is the utilization that
placement starts from, scan flops included, so the floorplan now swaps the
flops first and sizes the square from 3,079.6 um2 of cells (taps left out).

The floorplan check (``scripts/check_floorplan.tcl``) counts each
synthesized flop as its scan twin, and the utilization script measures the
floorplan's own cells. Its fault case now holds two scan flops on a core of
2.33 um2 and still fails (31.3%).

Utilization of the core, cells without taps and fillers, before (run T6),
after (run T7) and in the final tile (run T9, which also has the hold
budgets of ``hold_classes``):

============================= ================ ================ ================
Stage                         T6               T7               T9
============================= ================ ================ ================
Die                           71.82 um square  75.33 um square  75.33 um square
Core                          5,004.1 um2      5,513.1 um2      5,513.1 um2
Start of placement            61.5%            55.9%            55.9%
Placed                        65.1%            59.1%            59.1%
After the clock tree          70.9%            64.9%            63.9%
Routed                        72.3%            65.9%            64.4%
Routed cells                  25,065           24,961           23,235
============================= ================ ================ ================

The die is 5,674.6 um2, inside the die-area goal of 5,560 to 5,800 um2. The
cluster's pitch, strips and margins follow from the tile's abstract in its
own floorplan script: the tile pitch is 85.44 um and the cluster die
393.93 by 187.11 um (73,708 um2, goal at most 76,000 um2; it was 380.05 by
180.36 um).
The cluster's strips are still sized at half density from the top's
synthesized cells, before its own scan swap, since no utilization is
specified for them.

The figures come from the floorplan, placement, tree and final DEFs of both
runs, read with the kit's LEFs.
