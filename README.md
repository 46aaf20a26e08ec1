# Stavanger-CGRA cluster

Stavanger-CGRA is a floating-point CGRA cluster in ASAP7, built for 800 MHz.
It holds 32 processing elements in eight hardened tiles of four, under a top
level with an AXI4-Stream ingress and egress, a sequencer and a context library
of two SRAMs. Each PE multiplies BF16 operands, accumulates in FP32 with round
to nearest even, routes 32-bit words to its neighbours and keeps six
configuration contexts in flops. A 576-bit NoC bus on its own 1.0 GHz clock
crosses the cluster with one register in every tile.

![The routed cluster: eight tiles in two rows, SRAMs at the west edge](runs/pictures/cgra_cluster_final.png)

## Status

Release 1.1. Both levels are signed off on the layouts T13 (tile) and C22
(cluster), built from the frozen RTL (commit `03e00b1`). Release 1.1
recovers area and power from 1.0 by a new clocking of the cluster: the
tile trees of both clocks are built by hand with the same cells and wire
lengths on every branch, the tile gates stand at their leaves in the
margins, and the NoC clock enters on the west edge beside its tree's root
([runs/cluster_matched_tree.rst](runs/cluster_matched_tree.rst)). The
hold buffers of the whole cluster fell from 16,371 to 10,733, the flat
core skew at SS from 91.5 to 53.7 ps and the full-load standard-cell power
from 42.68 to 40.27 mW.

The `--record` run on these layouts gave SIGNOFF PASS at both levels (27
and 29 items) with every own check passing, and wrote
[runs/signoff.csv](runs/signoff.csv). The release run was one
uninterrupted `make signoff SIGNOFF_ARGS=--release` in a clean clone of
commit `3250c5f` beside the project: it rebuilt both levels from the RTL
to GDS with the same final DEF and gave SIGNOFF PASS with `--release` on
the tile (28 items) and the cluster (30 items), `lock` and `record`
included, and every own check passed. `make handoff` and the test of the
hand-off's standalone SDCs (every port path within 0.001 ps of the
project's timing) followed in the same clone. The record is
[runs/release_4.rst](runs/release_4.rst). Release 1.0 (T9 and C14) stays
buildable from commit `ab0addc` ([runs/release_3.rst](runs/release_3.rst)).
The tile is 75.33 um square (5,675 um2) and the cluster 393.93 by 187.11 um
(73,708 um2), inside the die-area goals.

[signoff/pending](signoff/pending) holds no item of sign-off's. It lists
three targets of release 1.1 that the project's own scripts measure and
that were missed: the cluster's hold buffers (10,733 against 9,000), a
tile's hold buffers on neighbour inputs (696 against 400) and the
neighbouring tile pins at FF (22.2 ps against 20 ps). The specification's
port budgets let a tile input change at the tile's mean clock at the
earliest, so each tile pads its inputs for its own clock spread, and tiles
in one column share only the root of the tree, which leaves 17 ps of
on-chip variation between their pins.

Known weaknesses: eight mutants of sign-off's own draw survive (six in the
tile, two in the cluster). One is proved equivalent, one (a NoC payload
bit) is caught only by the tile-pin check of `make test`, and six are
argued unreachable at the ports in [tb/README.rst](tb/README.rst). Two
further draws at each level (seeds 101 and 102) fall under sign-off's bar
in three of four cases: tile 102 and cluster 101 catch 24 of 30 and
cluster 102 catches 23. Of their 35 survivors, twelve are visible at the
cluster's ports, mostly FMA rounding corners and reductions resumed across
a swap. Eleven of these were shown with one-off cases that the locked
testbench does not hold yet, and their tests follow in a later release
([runs/mutant_draws.rst](runs/mutant_draws.rst)). The SRAM figures rest on
the kit's typical-only view. Sign-off's `rtl` check on the tile leaves
part of its 12,559 compare points to 20,000 random cycles, and how many
follows the speed of the host: 17 in the three whole runs of 1.0, 18 in the release run
of 1.1, and 79 in a clean-clone release run of commit `69e4bb1` on a
slower host. The project's own proof of the final tile netlist against the
RTL (`make check-equiv-final`) leaves none open. The north half of the tile trees lies up to 7 ps behind
the south half at SS, because its wires hop between M6 and M7 at the
supply straps of the north margin, and the amount varies from run to run
with the routing around it. The worst hold is +6.6 ps in the tile and the
NoC inputs still carry 1,853 hold buffers at the top, because sign-off
reads their earliest arrival at the tile pins
([runs/cluster_noc_budgets.rst](runs/cluster_noc_budgets.rst)). Sign-off's
`drc` samples windows of each die, and four further draws at each level
were run for this release ([runs/drc_draws.rst](runs/drc_draws.rst)).

Records of every run are in [runs/](runs/README.rst).

## Targets and results

Figures at SS (0.63 V, 100 C) unless stated, from the `--record` run of
release 1.1 (layouts T13 and C22, commit `3250c5f`) and its own checks.
"Sign-off" is the `signoff` command; "own" is one of the project's scripts
under `scripts/`.

| Target | Limit | Tile | Cluster | Source |
|---|---|---|---|---|
| Core clock | 1.25 ns, setup slack >= 0 | +34.7 ps | +46.5 ps | sign-off |
| NoC clock | 1.0 ns | met | met, +28.9 ps flat on `noc_in` | sign-off, own |
| Hold at FF | >= 0 | +6.6 ps | +11.1 ps (func and shift) | sign-off |
| Flat timing across both levels | setup and hold >= 0 | | +23.8 ps setup SS, +11.3 ps hold FF | own |
| Port budgets | 450 / 550 ps core, 500 / 450 ps NoC, from the registers | 50% / 65% split | passes `sdc` | sign-off, own |
| Core insertion | <= 600 ps | 208 ps mean | 506.9 ps (SS), 301.1 ps (FF) flat | sign-off (tile); own (cluster) |
| Core skew | <= 100 ps | 24.3 ps | 53.7 ps (SS), 24.8 ps (FF) flat | same |
| Throughput | 32 FMA per cycle | | 32.0 | bench `full_load`, sign-off `goals` |
| Idle standard-cell power | <= 15% of full load | | 5.1% (2.06 of 40.27 mW) | own, routed netlists |
| Four tiles without context | <= 58% of full load | | 54.3% | own, routed netlists |
| NoC idle in the power runs | 0 toggles | | 0 | own |
| Flops behind a clock gate | >= 92% | | 99.62% | own, final netlists |
| SLVT cells | <= 35% | | 2.4% | own, final netlists |
| Leakage | <= 5% of full load | | 2.33% | own, final netlists |
| Static drop at `peak`, bumps as sources | 0.4% tile, 2.0% top | 0.19% | 1.21% (VSS), 1.06% (VDD) | sign-off; maps in `runs/pictures` |
| Channels between tiles | <= 12 um, no cells | | 10.11 um, empty | own, final DEF |
| Tile utilization at the start of placement | 56% | 55.9% | | own |
| Die area | tile 5,560 to 5,800 um2, cluster <= 76,000 um2 | 5,675 um2 | 73,708 um2 | sign-off `goals` |
| Mutants | 26 of 30, 14 of 20 | 26, 18 | 29, 19 | sign-off |

Release 1.1's own targets, measured by `make check-hold-classes`,
`check-clock-tree`, `check-flat-timing` and `power-runs`:

| Figure | 1.0 | 1.1 target | 1.1 |
|---|---|---|---|
| Hold buffers, cluster total (8 tiles and top) | 16,371 | <= 9,000 | 10,733 (missed) |
| Neighbour-input hold buffers per tile | 1,278 | <= 400 | 696 (missed) |
| Tile `clk` pin spread, SS / FF | 10.5 / 19.0 ps | <= 10 ps | 6.9 / 5.7 ps |
| Neighbouring tile pins, early launch to late capture at FF | 33.8 ps (29.1 credited) | <= 20 ps | 26.3 ps, 22.2 ps credited (missed) |
| Flat core skew, SS / FF | 91.5 / 44.0 ps | <= 70 ps | 53.7 / 24.8 ps |
| Flat core insertion, SS | 540.0 ps | <= 600 ps | 506.9 ps |
| Full-load standard-cell power | 42.68 mW | <= 42.68 mW | 40.27 mW |
| Worst hold, tile / top / flat, FF | +6.9 / +6.3 / +9.7 ps | >= +5 ps, no extra uncertainty | +6.6 / +11.1 / +11.3 ps |
| `noc_in` setup, flat SS | +14.7 ps | >= +14.7 ps | +28.9 ps |

The neighbouring-pin figure is judged with the shared part of the tree
credited, as a hold check between the two tiles sees it; the figure as
1.0 gave it, without that credit, is 26.3 ps.

The SRAM figures rest on the kit's typical-only fakeram view, so the power,
drop and SRAM timing figures are estimates. The power ratios leave the SRAMs'
own power out, as the budgets are on standard-cell power.

## Test

The test command, which CI runs on every landing:

```sh
make test
```

It runs the model's unit tests, regenerates and compares the test cases, and
plays every testbench run in the simulator. `.ci/run` adds the sign-off
command's function checks at both levels, the tile's flow to placement with its
equivalence check, the early sign-off of both levels and the floorplan and scan
checks.

## Building

`make all` builds both levels to GDS, and `make signoff` rebuilds everything
from a clean checkout and runs the sign-off of the tile, then the cluster, then
the project's own checks (`SIGNOFF_ARGS=--record` writes the record,
`SIGNOFF_JOBS` sets the jobs). After a release run, `make handoff` writes
`build/handoff`: the GDS, abstract LEF, timing models at SS, TT and FF,
netlists, SPEF and standalone constraints of both levels (one SDC for
each mode and corner, with every port delay as a number), the three power
figures, the drop maps, a manifest and checksums (see
[doc/integration.rst](doc/integration.rst)). `make check-handoff-sdc` then
times the port paths with the hand-off's files alone and compares them
with the project's own timing, and `make handoff-sdc-faults` shows it
failing on an SDC that still sources the sign-off helper. Results go to `build/`, which
should be a link to a folder of your own outside the checkout. The tools
behind each step, their versions and their notes are in
[tools/README.rst](tools/README.rst).

The project needs the installed `signoff` command for sign-off, and the ASAP7
platform with its fakeram views under `$FLOW_HOME` (default
`/opt/orfs/flow`).

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The specification: data flow, PE, tile, top, clocks, resets, test, floorplan, power and sizing |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, configuration word, arithmetic, resets and memory test |
| [doc/design_review.rst](doc/design_review.rst) | Failing cases found in the plan and the layouts, their fixes and covering tests |
| [doc/integration.rst](doc/integration.rst) | What the chip provides around the cluster and what it receives |
| [flow/README.rst](flow/README.rst) | Layout flow, floorplans, grids, scan and clock trees |
| [runs/README.rst](runs/README.rst) | Table of layout runs and their records |
| [tb/README.rst](tb/README.rst) | Testbench runs and what each covers |
| [scripts/sim/README.rst](scripts/sim/README.rst), [scripts/targets/README.rst](scripts/targets/README.rst) | The project's own checks |
| [scripts/handoff/README.rst](scripts/handoff/README.rst) | The hand-off's standalone constraints and their test |
