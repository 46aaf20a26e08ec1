Integration notes
=================

The cluster is delivered as a hard macro of 393.93 by 187.11 um, with eight
hardened tiles and two library SRAMs inside. The chip provides two clocks,
two resets, the scan and test pins, a bump array for the supply and the
NoC bus above and below the macro. ``make handoff`` builds everything the
chip receives from the build of a release run (see Hand-off views below).
Release 1.7 is the layouts T19 (tile) and C50 (cluster), with the outline,
pins and spare cells of release 1.5 (see Spare cells below). In its RTL
``rst_n`` gates every core input that the logic acts on, so
``mbist_start`` is ignored while ``rst_n`` is low (see Resets below). Its
hand-off is made from the build of its release run (commit ``1697e2a``,
``runs/release_12.rst``). At the macro's edge it changes the timing views
only. Release 1.6 (T19 and C49) stays buildable from commit ``acc6665``,
release 1.5 (T19 and C48) from commit ``5fbb1c0``, release 1.4 (T17 and C43) from commit ``491d703``,
releases 1.1 to 1.3 (T13 and C22) from commit ``ddfc10d``, and release
1.0 (T9 and C14) from commit ``ab0addc``; it differs at the macro's edge
only in the place of ``noc_clk``, which moved from the north edge to the west edge.

Clocks
------

=============== ============ ====================================================
Port            Edge         Requirement
=============== ============ ====================================================
``clk``         west, M4     800 MHz in mode func, 100 MHz scan clock in shift
``noc_clk``     west, M4     1.0 GHz in mode func, 100 MHz scan clock in shift
=============== ============ ====================================================

The two clocks are asynchronous to each other, and no signal crosses
between them. Both must run while their reset is asserted. The macro holds
its own trees: at SS the core clock reaches the registers 468 ps (earliest
top register) to 532 ps (latest tile register) after the ``clk`` pin, and
the NoC clock reaches the tiles' NoC registers at 317 to 352 ps (layouts
C50 and T19). Release 1.1
moved ``noc_clk`` from the middle of the north edge to the west edge,
beside ``clk``.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers that the
port's paths reach, as the specification states. Each port is timed with a
BUFx4 driver and a 5 fF load.

===================================== ============= =============================
Ports                                 Clock         Budget
===================================== ============= =============================
``s_axis_*``, ``m_axis_tready``,      ``clk``       input valid 450 ps after the
``mbist_start``                                     registers' mean clock
``m_axis_*``, ``s_axis_tready``,      ``clk``       output valid 550 ps before
``mbist_*``, ``status_*``                           the next edge
``noc_in``, ``noc_rst_n``             ``noc_clk``   input valid 500 ps after the
                                                    NoC registers' mean clock
``noc_out``                           ``noc_clk``   output valid 450 ps before
                                                    the next edge
===================================== ============= =============================

The NoC registers sit only in the tiles, behind each tile's own NoC tree.
In the timing models, a NoC port therefore counts from the ``noc_clk`` pin
of the tile that it enters or leaves, moved by the tile's mean NoC latency
of the same corner (61.3 ps at SS, 47.0 ps at TT, 38.7 ps at FF). The
cluster also holds the two bounds that sign-off reads at the tile pin: NoC
inputs may change from the tile pin's clock on, 38.7 ps earlier at FF than
the registers' mean, and NoC outputs are valid 450 ps before the tile pin's
next edge. The hand-off's SDCs hold these budgets as numbers for each
corner (see Constraints below).

Resets
------

=============== =================================================================
Port            Requirement
=============== =================================================================
``rst_n``       Asynchronous assertion, low for at least 6 ``clk`` cycles. It is
                synchronised at the top and forces ``s_axis_tready`` and
                ``m_axis_tvalid`` low from its first cycle, and the logic
                behind both ports acts only on transfers they show.
                ``mbist_start`` is ignored while ``rst_n`` is low, and must
                stay low for 6 cycles after it rises.
``noc_rst_n``   Synchronous to ``noc_clk``, low for at least 2 cycles. It clears
                the slice valids only and never stops the core.
=============== =================================================================

Scan
----

Twelve chains shift at 100 MHz on both clock ports with ``scan_en`` high for
the whole shift. Every chain is transparent from port to port (a chain of
odd length ends in an inverter).

========= ============================== =========== ======== ==========
Chain     Registers                      Clock       In       Out
========= ============================== =========== ======== ==========
0 to 3    PE registers, tile row 0       ``clk``     west     east
4         NoC registers, tile row 0      ``noc_clk`` west     east
5 to 8    PE registers, tile row 1       ``clk``     west     east
9         NoC registers, tile row 1      ``noc_clk`` west     east
10        top registers west of tiles    ``clk``     west     west
11        top registers east of tiles    ``clk``     east     east
========= ============================== =========== ======== ==========

The chains through a tile row pass its four tiles from west to east (966,
966, 966 and 963 registers a tile for chains 0 to 3, 145 for the NoC
chain). Chain 10 holds 557 registers and chain 11 holds 1,322 (C50). Shift ports
have 4 ns of budget at each end.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only fixes after tape-out
(layouts T19 and C48 on). Each group has two INVx1, two NAND2x1, two
NOR2x1, one each of AND2x2, OR2x2, AOI21x1, OAI21x1, XNOR2x2 and BUFx2, a
DFFHQNx1 without scan, and its own TIELOx1 and TIEHIx1, all in regular Vt.
A tile holds 16 groups over its core, and the top 22 in the west and east
strips, 150 over the macro. Every flop lies within 20 um (Manhattan) of a
complete group.

A group's cells are named ``spare_gNN_KIND_I`` (for example
``spare_g07_nand2_1``, or ``u_tile_r0_c2/spare_g03_dff_0`` inside a tile)
and its tie nets ``spare_gNN_low`` and ``spare_gNN_high``. The inputs sit
on the tie nets and the outputs are open. The flop's clock and data are
tied low, so it is on no clock tree and no scan chain and drives nothing.
The spares are placed fixed, and all but the flops are marked do not touch
in the database. They are part of the netlists, the GDS and the power
figures that the hand-off carries, and ``make check-spares
TARGETS_STAGE=final`` lists them by group.

A fix releases the spares it uses from do not touch, moves their inputs
from the tie nets to its own nets, and reroutes the changed nets on the
released routed database. No cell moves, so the base layers stay as
released, and the router may change M2 to M7 and their vias. The Spare
cells section of the plan gives the steps and the frozen table for the
fix's sign-off.

Memory BIST
-----------

Raise ``mbist_start`` while no library write packet is in progress, and
start none in the two cycles after it. A load that is running or waiting in
the ingress, or whose command is taken in those two cycles, finishes first
with the library as it stood, and the test then starts (Interface document,
Memory BIST). A start clears ``mbist_done`` and ``mbist_fail`` at the next
edge, so a controller can poll ``mbist_done`` right after raising the start.
The test runs March C- on both SRAMs and raises ``mbist_done`` within 6,000
cycles (2,565 cycles on the netlist), plus any cycles in which the array is
frozen before the test begins, with ``mbist_fail[1:0]`` naming the SRAM that
miscompared. The test leaves every library word zero, so each context set
must be written again afterwards.

Supply
------

The macro's supply pins are the bump sites of a 50 um array, 16 of VDD and
16 of VSS on M9. The bump columns stand at x = 25 + 50k um and the rows at
y = 25 + 50j um, with VDD and VSS alternating along each column and from
column to column. Under each column run three VDD and three VSS straps of
1.6 um on M9, and each pin is a 16 um length of its own net's middle strap,
taken as the bump pad. An M8 mesh (a pair every 5 um) and M7 straps
distribute the supply to the tiles' M6 pins and the SRAMs' own straps.

The drop budget at ``peak`` power is 0.4% inside a tile and 2.0% at the top,
which together with the chip's share stays under 3% at 1.25 times ``peak``.
Measured from ideal supplies at the bump sites, see the README for the
release run's figures.

Pins and placement
------------------

Signal pins lie on M4 on the west and east edges and on M5 on the north and
south edges. The NoC slice of tile column c enters on the north edge
straight over the column (``noc_in[144c+143:144c]``) and leaves on the south
edge at the same x, so stacked clusters or the chip's NoC bus must line up
with those pins. ``noc_rst_n`` and ``rst_n`` enter in the middle of the
north edge. The ingress stream, ``clk`` and ``noc_clk`` are on the west edge, the
egress stream on the east edge. The macro owns M1 to M7 over its whole
outline; the chip may route over it on M8 and M9 only where it leaves the
supply straps free.

Hand-off views
--------------

``make handoff`` writes ``build/handoff`` from the build of a release run
and refuses a build without a passing sign-off run, the power runs or the
own checks.

=============================== ==================================================
File                            Use
=============================== ==================================================
``cluster/cgra_cluster.gds``    Layout with the tiles merged; the SRAM cells are
                                empty, since the kit has no SRAM layout
``cluster/cgra_cluster.lef``    Abstract for placement and routing
``cluster/cgra_cluster_*.lib``  Timing models at SS, TT and FF, each written with
                                only its own corner loaded
``cluster/cgra_cluster.v``,     Final netlist and parasitics of the top; read with
``cluster/cgra_cluster.spef``   the tile's netlist and SPEF for each instance
``cluster/*.sdc``               Constraints of modes func and shift, one file
                                for each corner (see Constraints below)
``tile/``                       The tile's GDS, LEF, Liberty at SS, TT and FF,
                                netlist, SPEF and constraints
``power/report.txt``            The three power figures at SS with their bench
                                runs and windows
``ir/``                         Drop maps of both nets at both levels at
                                ``peak`` power
``MANIFEST``, ``SHA256SUMS``    What made each file, and checksums
=============================== ==================================================

The activity of the power runs is made again with ``make power-figures``.

Constraints
-----------

Each level has one SDC for every mode and corner, such as
``cgra_cluster.func.SS.sdc``, to be read with the Liberty of that corner.
They are the project's own constraints with every port budget written as
a delay in ps, measured on the final layouts from the register that the
budget counts from, so they source nothing. The cluster's files are meant
for its netlist with the tile's netlist and SPEF under each of the eight
instances, and the tile's for the tile alone. With those inputs every port
path gets the slack of the project's own timing, within 1 ps at every mode
and corner (``make check-handoff-sdc``). An output's delay also holds the
pessimism that the project's timing credits between its launching register
and the reference register, so outputs of one budget differ at the cluster
(by up to 45.9 ps at SS in the hand-off of release 1.7). Where the cluster
is placed as its timing models, no SDC is needed for it. The numbers fit
only the layouts handed off with them. How they are made and checked is
described in Standalone constraints of the hand-off.

Known limits
------------

- The SRAMs have a typical-only view from the kit. Their timing carries
  twice the derate of the other cells, and their power (2 mW each in
  ``peak``) and drop are estimates.
- Eight mutants of sign-off's draw survive the testbench (six in the tile,
  two in the cluster). One is proved equivalent, one is caught only by the
  tile NoC check of ``make test``, and six are argued unreachable at the
  ports. The testbench README lists them with the reasons.
