Cluster: shift mode's NoC port references
=========================================

The flat timing of run C8 (``make check-flat-timing TARGETS_STAGE=final``,
both levels' final netlists with each tile copy's parasitics) missed setup
by 1.2 ps at SS in mode ``func``, on 16 paths from ``noc_in`` into the NoC
registers of tile r0_c2. The top view with the tile's timing model read
+4.1 ps on the same paths. Of the 5.3 ps between the two, 4.2 ps is the
flat view's reference: it counts the NoC ports from the input of the
tile's NoC root buffer, which sees the clock after the tile's ``noc_clk``
pin (see the flat timing notes in ``scripts/targets/README.rst``).

The path itself showed the cause. Each ``noc_in`` path carried eight
BUFx4 hold buffers at the top (about 320 ps at SS) and three more in the
tile, yet its hold slack at FF in mode ``func`` was 115 ps in the top view.
The hold came from mode ``shift``: there the NoC ports counted from
``at_mean_arrival scan_noc_clk``, which finds no NoC register at the top
(they are all inside the tiles) and so gives the clock edge at the port,
while the tiles' NoC registers see that edge 90 to 200 ps later. Mode
``func`` already counted the same ports from each tile's ``noc_clk`` pin.
Mode ``shift`` now does the same (commit ``0824ec7``), and the cluster was
rebuilt from the clock tree on (run C9, in a worktree of that commit with
the tile's build of run T6).

============================================= ============== ==============
Flow's final reports, extracted (ps)          C8             C9
============================================= ============== ==============
Setup WNS ``clk`` / ``noc_clk`` at SS         +130.6 / +4.1  +194.8 / +44.4
Hold WNS ``clk`` / ``noc_clk`` at FF          +10.6 / +81.1  +9.9 / +9.7
Shift hold WNS at FF                          +4.2           +9.7
Buffers at the top                            10,236         6,680
Cell area with tiles and SRAMs (um2)          44,566         44,188
Router markers                                0              0
============================================= ============== ==============

Sign-off's timing group on C9 (``signoff run signoff/cgra_cluster.toml
--only timing -j 4`` with its own output folder, 2.4 minutes):

::

   PASS  electrical   13 of 13 items passed, 70 s
   PASS  slack        36 of 36 items passed, 71 s
   PASS  corners      11 of 11 items passed, 71 s
   PASS  clocks       10 of 10 items passed, 142 s
   PASS  constrained  19 of 19 items passed, 142 s
   PASS  exceptions   3 of 3 items passed, 142 s
   PASS  sdc          21 of 21 items passed, 143 s
   figures: period_ns=1.25 setup_slack_ns=0.045271 hold_slack_ns=0.006772 ...
   SIGNOFF PARTIAL cgra_cluster (not signed off): 8 passed; not run: ...

The project's flat timing on C9 (``timing.txt``), in ps:

====== ====== ====== ======== ======== ======== ==========
Mode   Corner Check  Flat     Top      Diff     Failing
====== ====== ====== ======== ======== ======== ==========
func   SS     setup  +36.3    +44.4    -8.1     0
func   SS     hold   +33.0    +36.5    -3.5     0
func   FF     setup  +216.0   +213.0   +3.0     0
func   FF     hold   +6.9     +8.8     -1.9     0
shift  SS     setup  +5409.7  +5409.7  0.0      0
shift  SS     hold   +33.0    +36.5    -3.5     0
shift  FF     setup  +5682.0  +5682.0  0.0      0
shift  FF     hold   +6.9     +8.8     -1.9     0
====== ====== ====== ======== ======== ======== ==========

The worst flat setup is now inside a tile (an accumulator path of
u_tile_r0_c0, 36.3 ps), and the worst flat hold too (a shadow register
of u_tile_r0_c3 at FF, 6.9 ps). The flat clock tree on C9 reads 524.3 ps
of insertion and 79.3 ps of skew at SS, 300.9 ps and 63.4 ps at FF (C8:
515.4 / 60.3 and 315.5 / 72.9, all in the router's timer).

The whole sign-off of this layout is the release run, recorded in
``release_1.rst``.
