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

Release 1.0. Both levels are signed off on the layouts T9 (tile) and C14
(cluster), built from the frozen RTL (commit `03e00b1`). The release run
was one uninterrupted `make signoff SIGNOFF_ARGS=--release` in a clean
clone of commit `ab0addc` beside the project: it rebuilt both levels from
the RTL to GDS and gave SIGNOFF PASS with `--release` on the tile (28
items) and on the cluster (30 items), `lock` and `record` included, and
every check of the project's own passed. `make handoff` then built the
hand-off from that build. The record is
[runs/release_3.rst](runs/release_3.rst). The figures in
[runs/signoff.csv](runs/signoff.csv) were written by the `--record` run
that first signed off these layouts
([runs/release_2.rst](runs/release_2.rst)); the release run's `record`
check compared its own figures with them, and they are equal.
[signoff/pending](signoff/pending) has no open item. The tile is 75.33 um
square (5,675 um2) and the cluster 393.93 by 187.11 um (73,708 um2),
inside the die-area goals.

Known weaknesses: eight mutants of sign-off's draw survive (six in the tile,
two in the cluster). One is proved equivalent, one (a NoC payload bit) is
caught only by the tile-pin check of `make test`, and six are argued
unreachable at the ports in [tb/README.rst](tb/README.rst); directed port
sequences for each found no difference. The SRAM figures rest on the kit's
typical-only view. Sign-off's `rtl` check on the tile rests on random cycles for
17 of its 12,559 compare points; the project's own proof of the final tile
netlist against the RTL (`make check-equiv-final`, run on the release
build after the release run) leaves none open. The worst hold is +6.9 ps in the tile and
+6.3 ps at the top, and the NoC inputs' setup is +14.7 ps flat at SS,
so any later change must be judged by a sign-off run. The NoC inputs still
carry 1,700 hold buffers at the top, because sign-off reads their earliest
arrival at the tile pins ([runs/cluster_noc_budgets.rst](runs/cluster_noc_budgets.rst)).

Records of every run are in [runs/](runs/README.rst).

## Targets and results

Figures at SS (0.63 V, 100 C) unless stated, all from the release run
(record `release_3`, commit `ab0addc`, layouts T9 and C14). "Sign-off" is
the `signoff` command; "own" is one of the project's scripts under
`scripts/`.

| Target | Limit | Tile | Cluster | Source |
|---|---|---|---|---|
| Core clock | 1.25 ns, setup slack >= 0 | +56.7 ps | +31.5 ps | sign-off |
| NoC clock | 1.0 ns | met | met, +14.7 ps flat on `noc_in` | sign-off, own |
| Hold at FF | >= 0 | +6.9 ps | +6.3 ps (func and shift) | sign-off |
| Flat timing across both levels | setup and hold >= 0 | | +14.7 ps setup SS, +9.7 ps hold FF | own |
| Port budgets | 450 / 550 ps core, 500 / 450 ps NoC, from the registers | 50% / 65% split | passes `sdc` | sign-off, own |
| Core insertion | <= 600 ps | 207 ps mean | 540.0 ps (SS), 307.6 ps (FF) flat | sign-off (tile); own (cluster) |
| Core skew | <= 100 ps | 15.5 ps | 91.5 ps (SS), 44.0 ps (FF) flat | same |
| Throughput | 32 FMA per cycle | | 32.0 | bench `full_load`, sign-off `goals` |
| Idle standard-cell power | <= 15% of full load | | 5.9% (2.52 of 42.68 mW) | own, routed netlists |
| Four tiles without context | <= 58% of full load | | 54.6% | own, routed netlists |
| NoC idle in the power runs | 0 toggles | | 0 | own |
| Flops behind a clock gate | >= 92% | | 99.62% | own, final netlists |
| SLVT cells | <= 35% | | 4.9% | own, final netlists |
| Leakage | <= 5% of full load | | 2.81% | own, final netlists |
| Static drop at `peak`, bumps as sources | 0.4% tile, 2.0% top | 0.22% | 1.21% (VSS), 1.06% (VDD) | sign-off; maps in `runs/pictures` |
| Channels between tiles | <= 12 um, no cells | | 10.11 um, empty | own, final DEF |
| Tile utilization at the start of placement | 56% | 55.9% | | own |
| Die area | tile 5,560 to 5,800 um2, cluster <= 76,000 um2 | 5,675 um2 | 73,708 um2 | sign-off `goals` |
| Hold buffers | | 1,686 | 2,883 (16,371 in all) | own |
| Mutants | 26 of 30, 14 of 20 | 26, 18 | 29, 19 | sign-off |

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
netlists, SPEF and constraints of both levels, the three power figures, the
drop maps, a manifest and checksums (see
[doc/integration.rst](doc/integration.rst)). Results go to `build/`, which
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
