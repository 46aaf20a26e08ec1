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

Both levels are signed off. `make signoff`, run from a clean checkout of
commit `ccb82aa`, rebuilt both levels from the RTL to GDS, gave SIGNOFF PASS
on the tile and then on the cluster, and passed every check of the project's
own (record [runs/release_1.rst](runs/release_1.rst), figures in
[runs/signoff.csv](runs/signoff.csv)). The released layouts are runs T6
(tile) and C9 (cluster) on the frozen RTL (commit `03e00b1`). The tile is
71.82 um square (5,158 um2) and the cluster 380.05 by 180.36 um (68,546
um2), with eight tiles and two SRAMs. [signoff/pending](signoff/pending) has
no open item.

The clone stood outside the project's folder, so sign-off's `lock` check had
no lock to read there; it passed in the working tree on the same files.
Later commits change only the testbench, the test scripts, CI and the
documents, and the function checks ran again on them (see the record).

Known weaknesses: five tile mutants and two cluster mutants survive in
sign-off's draw, each argued unreachable at the ports in
[tb/README.rst](tb/README.rst) and none proved; a sixth (a NoC payload bit)
is caught only by the tile-pin check of `make test`, which sign-off's bench
may not hold. The SRAM figures rest on the kit's typical-only view. The
tile's `rtl` check rests on random cycles for 17 of its 12,559 compare
points. The worst hold is +6.6 ps in the tile and +6.8 ps at the top, so
any later change must be judged by a sign-off run.

Records of every run are in [runs/](runs/README.rst).

## Targets and results

Figures at SS (0.63 V, 100 C) unless stated, all from the release run
(record `release_1`, commit `ccb82aa`, layouts T6 and C9). "Sign-off" is the
`signoff` command; "own" is one of the project's scripts under `scripts/`.

| Target | Limit | Tile | Cluster | Source |
|---|---|---|---|---|
| Core clock | 1.25 ns, setup slack >= 0 | +47.4 ps | +45.3 ps | sign-off |
| NoC clock | 1.0 ns | met | met | sign-off |
| Hold at FF | >= 0 | +6.6 ps | +6.8 ps (func and shift) | sign-off |
| Flat timing across both levels | setup and hold >= 0 | | +36.3 ps setup SS, +6.9 ps hold FF | own |
| Port budgets | 450 / 550 ps core, 500 / 450 ps NoC | 50% / 65% split | passes `sdc` | sign-off |
| Core insertion | <= 600 ps | 190 ps mean | 524.3 ps (SS), 300.9 ps (FF) flat | sign-off (tile); own (cluster) |
| Core skew | <= 100 ps | 31.0 ps | 79.3 ps (SS), 63.4 ps (FF) flat | same |
| Throughput | 32 FMA per cycle | | 32.0 | bench `full_load`, sign-off `goals` |
| Idle standard-cell power | <= 15% of full load | | 5.9% (2.49 of 42.2 mW) | own, routed netlists |
| Four tiles without context | <= 58% of full load | | 54.7% | own, routed netlists |
| NoC idle in the power runs | 0 toggles | | 0 | own |
| Flops behind a clock gate | >= 92% | | 99.62% | own, final netlists |
| SLVT cells | <= 35% | | 4.7% | own, final netlists |
| Leakage | <= 5% of full load | | 2.82% | own, final netlists |
| Static drop at `peak` | 0.4% tile, 2.0% top | 0.33% | 0.82% | sign-off; maps in `runs/pictures` |
| Channels between tiles | <= 12 um, no cells | | 10.164 um, empty | own, final DEF |
| Tile utilization at floorplan | 56% | 55.7% | | own |
| Mutants | 26 of 30, 14 of 20 | 26, 18 | 29, 19 | sign-off |
| Coverage | 90% lines and branches | 99.3% / 99.3% | 99.4% / 99.0% | sign-off |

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
the project's own checks. `make handoff` collects the cluster's GDS, abstract,
timing models at three corners, netlists, parasitics and constraints in
`build/handoff` (see [doc/integration.rst](doc/integration.rst)). Results go to `build/`, which should be a link to a
folder of your own outside the checkout. The tools behind each step, their
versions and their notes are in [tools/README.rst](tools/README.rst).

The project needs the installed `signoff` command for sign-off, and the ASAP7
platform with its fakeram views under `$FLOW_HOME` (default
`/opt/orfs/flow`).

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The specification: data flow, PE, tile, top, clocks, resets, test, floorplan, power and sizing |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, configuration word, arithmetic, resets and memory test |
| [doc/design_review.rst](doc/design_review.rst) | Failing cases found in the plan, their fixes and covering tests |
| [doc/integration.rst](doc/integration.rst) | What the chip must provide around the cluster |
| [flow/README.rst](flow/README.rst) | Layout flow, floorplans, grids, scan and clock trees |
| [runs/README.rst](runs/README.rst) | Table of layout runs and their records |
| [tb/README.rst](tb/README.rst) | Testbench runs and what each covers |
| [scripts/sim/README.rst](scripts/sim/README.rst), [scripts/targets/README.rst](scripts/targets/README.rst) | The project's own checks |
