Stavanger-CGRA cluster plan
===========================

The cluster is a floating-point CGRA of 32 processing elements (PEs) in
ASAP7, signed off at 800 MHz. Each PE multiplies BF16 operands, accumulates in
FP32, routes 32-bit words to its four neighbours and keeps six configuration
contexts in flops. Four PEs make a hardened tile (``cgra_tile``), and eight
tiles sit in two rows of four under the top level (``cgra_cluster``), which
holds the ingress, the egress, the sequencer and a context library of two
SRAMs. A 576-bit NoC bus on its own 1.0 GHz clock crosses the cluster from
north to south with one register in every tile.

The accelerator that carries the cluster has 64 of them, and many sit idle at
any moment, so the design is held to idle and partial-load power budgets as
well as to timing. What is seen at the ports is specified in the Interface
document. This page explains how the cluster is built and derives its main
sizes and margins.

Data flow
---------

Operand beats arrive on a 128-bit AXI4-Stream port. Each beat carries four
32-bit lanes, one for each PE row, and enters the west edge of tile column 0
through one injection register. Inside the array a word moves one PE per cycle
through the switches, as the active configuration routes it. Each PE can take
two BF16 halves of its inputs (or one half and an immediate), multiply them and
add the product to its accumulator. When a word marked ``last`` has been
added, the sum goes into the PE's pending result register and then onto the
result path of its row, which runs west to east through one register per PE
to the egress. The egress packs the four result paths into one 128-bit beat
with ``tkeep`` per lane and the producing column in ``tuser``.

Configuration is written into the context library with library-write packets
and copied into the PEs by load commands. A load reads one library word per
cycle from alternating SRAMs and feeds four 16-bit chains, one per PE row,
while the array keeps computing on its active context. A swap command makes a
loaded slot active once the array has drained.

Example: a dot product of length 16 in every PE uses a configuration in which
every PE forwards its west input east, takes the upper half of its west input
as operand A and its own immediate as operand B. Sixteen type-0 beats (the last
with ``tlast``) give 32 sums, one per PE, which leave on the four result lanes
within about 30 cycles of the last beat.

Processing element
------------------

================= ===========================================================
Part              Function
================= ===========================================================
Switch            Four registered outputs, each from one of four inputs or the
                  finished sum; one cycle per hop
Operand select    Halves of two inputs or the immediate, each with a delay of
                  0 to 3 cycles, paired by valid
FMA               Operand register, exact BF16 product, single-cycle FP32
                  accumulate with round to nearest even
Context store     ``NUM_CONTEXTS`` slots of 48 configuration bits, a shadow
                  accumulator and a valid bit; a select register
Chain stage       One 25-bit register per PE on its row's chain
Result path       One 36-bit register per PE on its row's path, and a
                  pending result register
================= ===========================================================

The accumulate loop ``acc = round(acc + product)`` is the longest path in the
design. The product stage already classifies special values and holds the
16-bit significand and exponent of the product, so the loop only aligns, adds,
normalises and rounds. The loop's cells may use SLVT.

The select register drives about 200 configuration mux inputs. It is the only
register that changes at a swap, so its fan-out tree has a whole cycle. At a
swap the working accumulator is written back to the old slot's shadow and
loaded from the new slot's shadow in the same edge, so a context that returns
resumes its partial sums.

Operand pairing
~~~~~~~~~~~~~~~

On this grid two lanes that reach one PE from adjacent rows always differ by
an odd number of hops, so routing alone cannot give both operands of a beat
the same latency. Each operand therefore has a delay of up to three cycles.
The configuration must give both operands equal latency from the injection
register, and a gap in the stream then delays both alike. A PE that sees one
operand valid without the other issues nothing and sets the pair error flag,
which shows a configuration that breaks this rule.

Result identity
~~~~~~~~~~~~~~~

Sums from different PEs of a row share a lane, and their order depends on the
stream's timing. Each result word carries a hop count, cleared where it joins
the path and raised by every later PE, and the egress reports the producing
column in ``m_axis_tuser``.

Tile
----

The tile holds PEs in a 2 by 2 block, one NoC slice register and its pin
registers: reset, the swap, slot and mask bit, the drained flag and the two
error flags. Its links face the neighbouring tiles straight across the
channels, so every tile is identical and placed R0.

Up to four PEs can overrun in one cycle, while the top counts one overrun a
cycle from each tile. The tile queues its overruns in a backlog of up to 255
and passes them on one a cycle. The drained flag is the AND of the PEs' flags
and an empty backlog, which keeps the tile clocked until the last overrun has
gone. A swap after a stream with overruns can therefore wait up to about 256
cycles after every PE has drained.

=============== ========= =================================================
Pins            Edge      Content
=============== ========= =================================================
link_w_*        west      Two 34-bit link words each way
link_e_*        east      The same; each output at the y of the west input
                          it feeds in the next tile
link_n_*        north     Two 34-bit link words each way
link_s_*        south     The same; each output at the x of the north input
                          below
chain_in/out    W / E     Two 25-bit chain words
res_in/out      W / E     Two 36-bit result words
noc_in/out      N / S     144 bits each, at the same x, in the middle of
                          the edge
clk, noc_clk    west      Middle of the edge
rst, ctl_*      west      Beside the clocks
noc_rst         north     Beside the NoC pins
scan_*          W / E     Five chains: four on ``clk``, one on ``noc_clk``
=============== ========= =================================================

Top level
---------

The ingress decodes packets, the sequencer runs loads and swaps, and the
egress buffers results. The sequencer keeps a state for each slot (empty,
loading, loaded, active, suspended) with its tile mask. A load reads the set
farthest column first, so that the words for column 7 go into the chains
first and all words arrive at about the same time. A swap waits for three
conditions: its slot's load has delivered its last word, the injection
register is empty, and every tile reports drained in a sample taken after the
last operand beat entered the array. It then sets the swap register, which
reaches the tile pin registers one cycle later and every PE's select register
one cycle after that.

Each tile's drained flag is two cycles old when the sequencer sees it (the
tile's output register and the top's sample register). A sample is counted
only when it was taken at least three array steps after the last beat left the
injection register.

The egress buffer holds 8 beats. When it holds 4 or more, the egress
registers a freeze request beside the buffer, and the sequencer's freeze
register in the west strip takes it one cycle later, so the wire across the
die (about 330 um) has a whole period. All tile gates then close and the
top's array-side registers hold in the same cycle. From the count reaching 4
to the last beat that can still arrive is three steps (the request register,
the freeze register and the gate latch), so the buffer reaches 6 beats at
most and 2 stay spare. Library reads stop one cycle before a freeze
takes effect, and read data is captured in the cycle after every read into a
two-word skid buffer, because the macro drives X on its outputs once its
enable is low.

Context library
~~~~~~~~~~~~~~~

The library is two ``fakeram_256x64`` macros behind ``cgra_sram_256x64``,
addressed as 512 words with even words in SRAM 0 and odd words in SRAM 1. A
full-array set is 32 PEs of 48 bits, which is 24 words of 64 bits, so 21 sets
fill 504 of the 512 words. A load alternates between the SRAMs in every cycle
(word 24s+3k+i has the parity of 3k+i, and the read order 21, 22, 23, 18, 19,
20, ... alternates), so each macro is enabled in every other cycle of a load
and in no cycle outside a load, a library write or the memory test.

=============================== =========================================
Load latency                    Cycles
=============================== =========================================
Command accepted to first read  1
24 reads, one a cycle           24
SRAM read and skid register     2
Chain injection register        1
Hops to column 0 (last word)    1
Total, last word written        about 29 (at most 34 with the 8-hop margin)
=============================== =========================================

Clocks
------

=================== ========= ======== ==================================
Clock               Port      Period   Reaches
=================== ========= ======== ==================================
``clk``             clk       1.25 ns  Every core register, the SRAMs
``noc_clk``         noc_clk   1.0 ns   The NoC slice registers only
``scan_clk``        clk       10 ns    Shift mode
``scan_noc_clk``    noc_clk   10 ns    Shift mode
=================== ========= ======== ==================================

No signal crosses between ``clk`` and ``noc_clk``. The core clock enters on
the west edge, and the tree builder makes the tree of the top's own
registers, with the SRAMs on its leaf nets. Inside each tile the PE and
register-group gates follow the tile's own tree.

The tiles get one tree for each clock, built explicitly with the same shape
for ``clk`` and ``noc_clk``:

=========== ============================= ====================================
Level       Cells                         Place
=========== ============================= ====================================
Root        BUFx12, low Vt                West strip, at the die's mid-height
Trunk       3 BUFx12 on each side         Evenly along the way up the strip and
                                          east along the north margin, and the
                                          mirror image to the south margin
Middle      BUFx12 in each margin         Half way between columns 1 and 2
Branch      2 BUFx12 in each margin       Half way between columns 0 and 1,
                                          and between columns 2 and 3
Leaf        ICGx4 (``clk``, the tile      Over the channel west of each tile
            gate), BUFx12 (``noc_clk``)   column, in the margin
=========== ============================= ====================================

Tile row 0 is fed from the north margin and row 1 from the south margin.
Both clock pins sit at the middle of the tile's west edge, so every branch
has the same cells, threshold and wire lengths and the two rows are mirror
images about the root. Neighbours in a row share the tree down to their
branch or middle buffer. Neighbours in a column share only the root, since
the channels between the rows hold no cells. The NoC port sits on the west
edge beside the NoC root. Each branch stands at the midpoint of its two
leaves and the middle at the midpoint of the branches, and every leaf
stands the same distance west of its tile's edge (4 um for ``clk``, 2 um
for ``noc_clk``). The tree nets route with double spacing on M5 to M7.
For the two halves to route alike, the M6 tracks lie symmetric about the
trees' axis (26 nm offset on the 64 nm pitch), and the five rows of each
margin that hold the trees take no other cells, so the NoC inputs' hold
buffers in the north margin stay clear of them.

The core tree's root taps the register tree where the tiles' registers
come out level with the top's, on the mean of SS and FF, because the tile
tree and the top's tree are both made of low-Vt buffers and scale alike.
On the routed cluster, shared buffers ahead of one root or the other bring
the two within 10 ps. No buffer is added to a single branch of the tile
trees. In the top's own tree, the register groups and SRAM clock pins
that lie more than 14 ps ahead of the top's mean at SS get shared delay
buffers on their clock net, up to three a net. Inside the tile, the NoC
slice's gate (ICGx8DC in low Vt) drives the NoC registers directly, which
gives 38.5 ps from the ``noc_clk`` pin at FF.
The figures below are those of layouts C43 and T17.

=============================== =========== =================================
Budget                          Value       Share
=============================== =========== =================================
Insertion, port to any flop     600 ps max  about 318 ps to the tile pin
                                            and 185 ps on average in the
                                            tile, 512 ps at the latest
                                            register (run C43)
Skew across the cluster         100 ps max  tile pins within 3 ps, the
                                            tiles' registers among the
                                            top's, 68 ps in all (C43)
=============================== =========== =================================

Tile-to-tile paths (links, chains, results) get one cycle: at most 35% of the
period inside the sending tile (437 ps, a register and its output wire), 50%
inside the receiving tile (625 ps, the operand and switch muxes ahead of a
register) and the remaining 15% (188 ps) for the channel, skew and setup
uncertainty (40 ps). The tile constraints therefore set an output delay of
65% and an input delay of 50% of the period on every tile port.

For hold, a tile-to-tile data link (links, chains, results) is split
between the sending tile, the receiving tile and the spread of their clock
pins, counted from the mean clock arrival at each tile's registers:

==================== ======= ===============================================
Share                Value   Pins
==================== ======= ===============================================
Sender's hold        30 ps   every output that feeds a neighbour
Receiver, same row   15 ps   ``link_w_in``, ``link_e_in``, ``chain_in``,
                             ``res_in``
Receiver, other row  7 ps    ``link_n_in``, ``link_s_in``
Allowance, same row  15 ps   the sender's hold less the receiver's start
Allowance, other row 23 ps   the same, for tiles in one column
==================== ======= ===============================================

The allowance is the largest spread of the two tiles' clock pins, early
launch against late capture with the shared part of the tree credited, that
the budgets alone cover at FF, where hold is tightest. At SS the outputs are
far slower than 30 ps, which covers the larger spread there (33.7 ps in a
column in C22). Neighbours in a row share the tree down to a branch or the
middle buffer and came to 8.2 to 11.9 ps over C16 to C22 (11.3 ps in C22),
so 15 ps leaves at least 3 ps. Neighbours in a column share only the root.
In C22 they came to 22.2 ps: 16.8 ps of on-chip variation on the 170 ps
below the root and 5.4 ps by which the north half of the tree trailed the
south half. The earlier tree variants came to 24.8 to 27.4 ps (C16 to C20).
The top times the real assembly from the tiles' timing views, so a spread
beyond the allowance shows as hold buffers on tile-to-tile paths at the top,
and those count in the cluster's total. The split counts none of the margins
that each tile keeps on top of it: 10 ps of hold in hand before routing and
5 ps on the routed tile, and the 8 ps hold uncertainty on each side of the
link.

The sender keeps 30 ps because its outputs are the dearer share. With 34 ps
and the inputs from 10 ps on (tile run T16), the tile padded 340 outputs
where T13 padded 140, and the 10 ps saved 270 input buffers. Inputs from the
other row get the smaller start because the column spread is the larger.

In column 0, ``link_w_in`` and ``chain_in`` are fed by the top's ingress
and sequencer registers, and the top pays for any hold that the later start
moves onto those paths. The scan
chains keep the old split (30 ps held by the sender, inputs from the
receiver's mean clock on), since they carry few hold buffers (13 a tile in
T13) and start at the cluster's scan ports in column 0. The NoC ports keep
it as well, because the NoC slice of row 0 is fed from the cluster's ports,
whose hold the top pays for, and a later input at the tile would add a
buffer to every one of those 577 paths. Control inputs come from the top's
registers and keep 30 ps of early arrival.

The cluster's ports have 450 ps (core inputs), 550 ps (core outputs),
500 ps (NoC inputs) and 450 ps (NoC outputs), each counted from the mean
clock arrival at the registers that the port reaches. For the NoC ports
those are the NoC registers inside the tiles, behind each tile's own NoC
tree.

Resets
------

``rst_n`` goes through a two-register synchroniser (``cgra_sync``), one top
register per tile and one tile pin register. All other registers use
synchronous reset, because no ASAP7 scan flop has an asynchronous one. Every
clock gate in the reset's path is open while the reset is asserted, because a
gated tile would never see the edge that resets it. The minimum length of
``rst_n`` is 6 cycles: 2 for the synchroniser, 1 for the top register, 1 for
the pin register, 1 edge with everything in reset, and 1 for sampling an
asynchronous edge. The ICG latch adds no cycle, because the enable that holds
the gate open comes from the top register itself.

``noc_rst_n`` arrives synchronous to ``noc_clk`` and is registered in each
tile. It clears only the slice valid registers, so a core reset never stops NoC
traffic and a NoC reset never touches the core.

Test
----

Scan is full and muxed-D. Flops are mapped to DFFHQN cells by synthesis,
swapped to SDFH cells after the floorplan and stitched by location after
global placement, with each chain inside one clock domain. Clock gates take
``scan_en`` on their test enable. Each tile has four core chains and one NoC
chain, entering on the west edge and leaving on the east. At the top the
chains of a tile row are joined across the channels, and the top's own
registers form two more chains.

Both SRAMs have a March C- controller (``cgra_mbist``), muxed in front of
the macro. It runs 10 operations a word, 2,560 per SRAM, and both SRAMs run
in parallel.

Floorplan
---------

============================ ==================================================
Item                         Plan
============================ ==================================================
Tile outline                 Square, 56% utilization of the cells that
                             placement starts from, scan flops included
Tile inside                  PEs in the four quadrants, NoC slice registers in a
                             narrow column at the centre under the bus (M5 and
                             M6, north edge to south edge)
Tile array                   Two rows of four, all R0, channels at most 12 um
                             and free of cells
West strip                   Ingress along the die edge, clock roots at
                             mid-height, SRAMs at the north and south ends with
                             their pins facing the middle of the die, sequencer
                             and status next to tile column 0
East strip                   Egress next to tile column 3
North and south margins      NoC ports over each column's slice pins, the tile
                             clock trees and gates, rows for the repeaters of
                             nets to the east strip
Routing                      Tile M1 to M6, top M1 to M7
Tile grid                    M1 and M2 rails, M5 and M6 straps, supply pins on M6
Cluster grid                 M7 straps onto tile M6, M8 and M9 mesh, one bump
                             array at 50 um pitch with VDD and VSS alternating,
                             the bump sites as the supply pins
============================ ==================================================

M7 is vertical in ASAP7, so no top net can run east over the tiles on it.
East-west top nets run in the channel between the tile rows on M4 and M6 and
reach each tile's west pins up the column channels on M5 and M7.

Spare cells
-----------

Both levels carry groups of spare cells, so that a later fix can be made
as a metal-only ECO on the released base layers. The fix is not known
yet, so the groups are spread over all the rows where each level's own
logic sits rather than placed for any one unit.

A group holds the gates that small fixes in a design like this most often
need: a changed decode or compare, an enable or a clear added to a
register, a gated or inverted select, and one more pipeline bit.

================ ============== ===== ==========================================
Kind             Cell           Count Typical use
================ ============== ===== ==========================================
Inverter         INVx1          2     Inverted select or enable
NAND2            NAND2x1        2     Decode term, gated select
NOR2             NOR2x1         2     Decode term, clear
AND2             AND2x2         1     Enable added to a register's load
OR2              OR2x2          1     Extra condition, set
AOI21            AOI21x1        1     Select with a clear, two-level decode
OAI21            OAI21x1        1     Select with a set, two-level decode
XNOR2            XNOR2x2        1     Compare bit
Buffer           BUFx2          1     Repowered or rerouted net
Flip-flop        DFFHQNx1       1     Extra pipeline or hold bit, without scan
Tie low          TIELOx1        1     Inputs of the inverters, NAND2, AND2,
                                      XNOR2, buffer and flip-flop
Tie high         TIEHIx1        1     Inputs of the NOR2, OR2, AOI21 and OAI21
================ ============== ===== ==========================================

All spares are regular Vt, like most of the design's logic and every
flop. A fix near a register has a short local path, and regular Vt leaks
a fraction of low Vt. The drives are the smallest that the flow itself
uses, x1 for the gates and x2 for AND2, OR2 and the buffer, because the
fractional drives are kept out of the design for their crowded M1 pins, and
a spare must be as easy to reach on the routed layout. XNOR2x2 is narrower
than XNOR2x1 in this library (0.594 against 0.648 um). The buffer can
drive a new net across the reach below. A group is 15 cells, 5.40 um wide
in one row (1.458 um2), and leaks about 22 nW at SS (the mean of the
library's states, 32 nW at most).

Inputs go to the group's own tie cells and outputs stay open. The
flip-flop's clock and data are tied low, so it is on no clock tree and no
scan chain: the tree builder sees no clock at its pin, and the chains are
stitched from the flops of each clock. Each cell is named
``spare_gNN_KIND_I`` (for example ``spare_g07_nand2_1``), and the tie
nets ``spare_gNN_low`` and ``spare_gNN_high``, so that scripts and
sign-off find them by query. The groups are placed at the floorplan and
fixed before global placement, so placement, the trees, repair and
legalisation work around them. The gates, the tie cells and the tie nets
are marked do not touch, so repair never resizes, buffers or removes them.
The flop is left free, because the tree builder stops on a do-not-touch
flop. It cannot be removed either, since its inputs are connected.

Reach and count
~~~~~~~~~~~~~~~

Every flip-flop of a level (clock gates and spares aside) must have a
complete group within 20 um, measured Manhattan from the flop's centre to
the group's centre as placed. That is two to three gate delays of M2 and M3 wire at
SS, small beside a fix's own logic. A rectangle is covered by an nx by ny
grid of group centres, each in the middle of its cell of the grid, when
half the x pitch plus half the y pitch is at most 20 um. A group may
then stand off its grid point by no more than the rest of the 20 um
(1.44 um in the tile, 0.76 um in the west, 1.41 um in the east).

================ ===================== =========== ======= ===============
Region           Size (um)             Grid        Groups  Worst (um)
================ ===================== =========== ======= ===============
Tile core        74.25 by 74.25        4 by 4      16      18.56
Top, west        35.87 by 184.95       2 by 9      14      19.24
Top, east        14.05 by 184.95       1 by 8      8       18.59
================ ===================== =========== ======= ===============

The west region is the strip from the core's west edge to half a channel
short of tile column 0. Four points of its grid fall on the SRAMs, where
no register can sit, and are dropped. The east region runs from half a
channel east of tile column 3 to the core's east edge. Both regions span
the core's full height.

================================= ========== ========== ==========
Cost                              Tile       Top        Cluster
================================= ========== ========== ==========
Groups                            16         22         150
Cells                             240        330        2,250
Share of the level's cells (1.4)  1.1%       2.8%       
Area (um2)                        23.3       32.1       218.7
Leakage at SS (estimate)          0.36 uW    0.49 uW    3.4 uW
================================= ========== ========== ==========

The shares are against T17's 22,077 cells and C43's 11,677 top cells,
fill and taps aside. The top needs a larger share because its two regions
are long and narrow. The tile's starting utilization grows from 55.9% to
about 56.3%, inside the 56% and its one-point tolerance, with an
unchanged outline. The leakage is about 0.3% of C43's 1.08 mW at SS.

Placement
~~~~~~~~~

Each group is laid out west to east in one row, on whole sites, at the
free position nearest its grid point, within the stand-off above. A group
that finds no place stops the floorplan. The keep-outs are:

- in the tile, the NoC column and a 2 um band along the core's edges,
  where the edge pins' buffers go;
- at the top, everything outside the two regions (the tile array, the
  channels and the margins between them), the SRAMs with their halos, a
  2 um band along the core's edges, the five rows of the tile trees in
  each margin over the whole width (which the east grid's end points
  would otherwise reach), and the sites of the tile trees' root and trunk
  repeaters in the west strip with 1 um either side, taken from the same
  path as the tree script.

The groups go in after the taps and the guides, and after the scan swap,
so the outline and the scan chains are those the flow had without them.

A later metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~

A fix runs as a scripted stage on the released routed database, with its
extracted parasitics:

1. ``global_route -start_incremental``.
2. For each new gate, the nearest group with the kind free. The spares
   used, their tie cells and tie nets are released from do not touch
   (``setDoNotTouch 0``), because the database refuses to connect or
   disconnect a do-not-touch cell or net.
3. Disconnect the spare's inputs from the tie net (``dbITerm
   disconnect``), connect them and its output to the fix's nets
   (``dbITerm connect``), and disconnect the loads from the old driver
   where the fix takes them over. The flags are set again afterwards.
4. ``odb::dbWire_destroy`` on the wire of every net whose pins changed,
   the tie nets included.
5. ``global_route -end_incremental`` and ``detailed_route``, then the
   timing and hold checks.

No cell is added, moved, resized or removed, so the filler cells stay as
they are and only the routing layers change: M2 to M6 and the vias V1 to
V5 in the tile, M2 to M7 and V1 to V6 at the top. A tie cell that loses
all its loads stays in place with its output open. The router also moves
neighbouring wires, and the tile trees' matched nets among them, so
either the trees' skew and the matching of the tile pins are measured
again after the change, or the nets to hold are made special wiring in a
scratch copy of the DEF and the changed nets' wiring is spliced back. The
ECO's sign-off configuration carries a frozen table against the released
database::

   [frozen]
   start = "RELEASED_FINAL.odb"
   keep = ["base_layers", "pins", "pin_order", "outline"]
   layers = ["M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
   reason = "metal-only change on the spare cells"

``netlist`` and ``logic`` are not kept, since the fix changes them.

The checks
~~~~~~~~~~

======================== ======================================================
Check                    How it sees the spares
======================== ======================================================
structure                Tie nets are driven and read, and the spares' outputs
                         have no net, so nothing is listed
equiv, rtl               The spares reach no output and no register input, so
                         they add no compare point
crossings                The spare flop has no clock and drives nothing
constrained, clocks      The spare flop's clock pin is tied low, so it is an
                         unclocked register with a constant data pin, and
                         the timer sees no path through it
lvs, placement, routing  Ordinary cells and nets
power, ir                Leakage only, as the inputs are constant
gatesim                  The spare flop starts at a random value and drives
                         nothing
Scan shift (own)         Not on a chain, and the chains are unchanged
Gating share (own)       Spare flops are reached by no clock port and count as
                         ungated: about 150 of 34,077 flops, 99.18% against
                         92%
SLVT share (own)         Spares are regular Vt, so the share falls slightly
Channels (own)           No spare may stand in a channel, which the check
                         finds as for any cell
Utilization (own)        Given with and without the spares
Hold classes (own)       Hold buffers are found by their names, so the spare
                         buffers do not count
Spares (own)             Counts per level and kind, each group complete and
                         tied, every flop within reach, leakage
======================== ======================================================

Sign-off's size check reads the synthesized netlist, which has no spares.
A trial ahead of the runs took T17's final DEF with one complete group
added by hand, its tie nets unrouted, and ran sign-off's ``structure``,
``equiv``, ``rtl``, ``crossings``, ``constrained`` and ``clocks`` checks
on it. All six passed with nothing listed, so every kind, the flop
included, stays in the group. Where a check cannot take a kind of spare,
that kind is left out and the reason is written here, rather than a check
weakened.

Power
-----

The power budgets are measured at SS on the routed netlists with their
parasitics, with the NoC idle in all three runs.

=============================== ==============================================
Run                             Limit
=============================== ==============================================
``full_load``                   Reference
``idle``                        At most 15% of full load (contexts loaded, no
                                operands)
``half_idle``                   At most 58% of full load (row 0 without
                                context, row 1 at full load)
=============================== ==============================================

Static IR drop must stay within 3% at 1.25 times the ``peak`` power. The drop
is linear in current, so that is 2.4% at ``peak`` power, shared as 0.4% in
the tile and 2.0% at the top, because the two levels' drops add.

Sizing
------

``NUM_CONTEXTS`` may be set between 2 and 6 in ``cgra_pkg``, and every slot
field is 3 bits whatever its value. A context costs 81 flops in every PE
(48 configuration bits, a 32-bit shadow accumulator and a valid bit) and a
wider read mux. The first synthesis of the tile, with the same script and
constraints, gave these counts.

=============== ======== ======= ==========
NUM_CONTEXTS    Cells    Flops   Area (um2)
=============== ======== ======= ==========
2               16,014   2,694   2,187
4               17,560   3,350   2,478
6               19,286   4,006   2,788
=============== ======== ======= ==========

Six comes nearest the planned 27,000 cells, so the build uses six. The tile
is still about 29% below the plan, because the configuration muxes and the
FMA came out smaller than estimated. Nothing was added to make up the
difference. The top synthesized to about 4,200 cells against a plan of
13,000, for the same reason.

RTL freeze
----------

The RTL is frozen at commit ``9d82220``. In it ``rst_n`` gates the
handshakes that the ingress and egress act on and the start that the
memory test sees, as it gates the ports, so nothing behind the core ports
acts on an input while ``rst_n`` is low. A memory-test start clears the
previous result at the next edge. From here on an RTL change needs a reason
from a report, a review or a failing test.
