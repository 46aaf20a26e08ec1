# Stavanger-CGRA cluster

Stavanger-CGRA is a floating-point CGRA cluster in ASAP7, built for 800 MHz.
It holds 32 processing elements in eight hardened tiles of four, under a top
level with an AXI4-Stream ingress and egress, a sequencer and a context library
of two SRAMs. Each PE multiplies BF16 operands, accumulates in FP32 with round
to nearest even, routes 32-bit words to its neighbours and keeps six
configuration contexts in flops. A 576-bit NoC bus on its own 1.0 GHz clock
crosses the cluster with one register in every tile.

![The routed cluster C50: eight tiles in two rows, SRAMs at the west edge](runs/pictures/cgra_cluster_final.png)

## Status

Release 1.7 mends one fault of the RTL at the memory-test start, with a
bench test that fails without the fix (commit `9d82220`,
[runs/start_in_reset.rst](runs/start_in_reset.rst)). A start on
`mbist_start` sampled while `rst_n` is low now starts nothing, so it can
no longer launch a test that clears library words as the reset arrives.
The fix is in the top level, so the tile keeps its layout T19 and the
cluster was laid out again from the RTL as C50, with C49's scripts and the
outline, pins and spare cells of release 1.5. The `--record` runs on T19
and C50 gave SIGNOFF PASS at both levels, and every own check passed.
The release run, one `make signoff SIGNOFF_ARGS=--release` in a clean clone
of commit `1697e2a`, rebuilt both levels from the RTL to GDS and gave
SIGNOFF PASS with `--release` on the tile (28 items) and the cluster (30
items), with every own check passing, in 79 min
([runs/release_12.rst](runs/release_12.rst)).
The history of the releases, with their targets, runs and CI times, is in
[runs/releases.rst](runs/releases.rst).

Release 1.6 (T19 and C49) stays buildable from commit `acc6665`, and
release 1.5 (T19 and C48) from commit `5fbb1c0`. No earlier ECO script or
metal change is left behind by the new layout: the clock ECO stage is part
of the flow, and the spares are still unused.

## Open items

[signoff/pending](signoff/pending) holds no item of sign-off's. It lists
two targets that the project's own scripts measure and that were missed:

- Top-port hold buffers (release 1.4 target: below C22's 835). C50 has 852,
  793 of them on the `s_axis_tdata` bits. C49 had 833 and met the target.
  C50 differs from C49 only by the top's placement and routing that the
  RTL change set off, and no change aimed at these buffers was run.
- Port-visible survivors of the held-out mutant draws of release 1.3: two
  survivors of seed 105 are visible at the cluster's ports, and neither
  has a test, so as not to tune the bench on a held-out draw.

The neighbouring tile pins at FF, missed in releases 1.5 and 1.6, come to
18.6 ps credited in C50 against the 20 ps target, so that target is met.
Sign-off's DRC draws on C50 reached all 760 of the cluster's windows
(default draws of the `--record` and release runs and 49 seeded draws),
each with no marker outside the stock classes, so the DRC window target is
met on C50 as it is on the tile T19 (64 of 64;
[runs/drc_draws.rst](runs/drc_draws.rst)).
The new placement made several other figures worse, each still inside
its limit: top setup at SS (+60.0 ps, C49 +93.0), top hold at FF (+10.4
ps, C49 +10.5), the flat `noc_clk` group (+57.3 ps, C49 +80.2) and
`noc_in` (+96.3 ps, C49 +99.9), flat skew at SS (64.1 ps, C49 56.7), hold
buffers at the top (2,757, C49 2,733) and over the cluster (7,453, C49
7,429),
the idle share (6.3%, C49 6.1%), full-load power (38.07 mW, C49 38.06),
the VDD drop at the top (1.06%, C49 1.05%) and the worst spare reach at
the top (18.44 um, C49 18.17). The record gives every figure of both
layouts.

Known weaknesses:

- The mutants that survive the final bench are listed with their verdicts
  in [tb/README.rst](tb/README.rst). None of the default draw or of seeds
  101 to 104 is visible at the cluster's ports. Survivors marked "No" are
  argued, not proved.
- Of the 21 survivors of the held-out seeds 105 and 106, two are visible at
  the cluster's ports, each shown with a one-off case that passes on the
  RTL and fails on the mutant. Cluster 105 number 12 (bit 6 of tile
  r0_c0's overrun total stuck at 0) shows once 64 or more overruns wait in
  one tile. Cluster 105 number 93 (slot 3 of PE (1,4) takes a slice-1 word
  at every write-back) shows when that slot is swapped out and back while
  another slot's load passes the chain at one of four phases. No bench run
  reaches either state. These draws were made on the RTL before release
  1.6 and were not drawn again.
- The tile unit bench misses tile 106 number 9, which shows at
  `ctl_drained` only after a pairing error.
- The cluster's held-out survivors were rebuilt from notes, because the
  reports of those draws were lost with the machine that ran them.
- In the tile draw with seed 103 on the final bench, sign-off leaves
  unproved one mutant that the project's equivalence proof
  (`tools/prove_mutant.sh`) shows equal to the original, so that draw
  counts 26 of 30.
- Sign-off's `rtl` check on the tile leaves part of its 12,559 compare
  points to 20,000 random cycles, and how many follows the speed of the
  host. The project's own proof of the final tile netlist against the RTL
  (`make check-equiv-final`) leaves none open.
- `rst_n` reaches the ingress and egress registers and the memory test's
  start register directly, as it reaches the ports' handshakes. Sign-off's
  `crossings` check takes these paths on their written reason and does
  not verify them. A fall of `rst_n` close to a `clk` edge can leave one
  beat of the packet it cuts taken at the port and not by the ingress, or
  the reverse, and can take or drop a start sampled at that edge, which
  the reset then cuts. The bench's `resets` run drops `rst_n` between
  edges only, so that window is argued, not tested. It samples a start in
  a reset only at the first edge, at one phase of `rst_n` a seed.
- The flat skew at SS is 64.1 ps against the 70 ps target. The top's
  register tree comes out faster on its long branches once routed than
  the tree builder estimates, and the ECO lifts the register groups and
  SRAM clock pins that lie more than 14 ps ahead of the top's mean. The
  credited spread of tile pins in a column (18.6 ps) is inside the 23 ps
  that the hold split leaves it, and C50 has no tile-to-tile hold buffer
  at the top.
- The NoC inputs still carry 1,527 hold buffers at the top, because their
  earliest change counts from the tile's `noc_clk` pin, 38.7 ps ahead of
  the NoC registers at FF.
- The spares have been placed, tied and checked, but no metal-only change
  has yet been made on them, so the ECO steps of the plan have not run.
- The SRAM figures rest on the kit's typical-only view (see the note under
  the targets).

## Targets and results

Figures at SS (0.63 V, 100 C) unless stated, from the `--record` runs of
release 1.7 (layouts T19 and C50, recorded in commit `1697e2a`) and their
own checks. "Sign-off" is the `signoff` command; "own" is one of the
project's scripts under `scripts/`.

| Target | Limit | Tile | Cluster | Source |
|---|---|---|---|---|
| Core clock | 1.25 ns, setup slack >= 0 | +59.3 ps | +60.0 ps (worst of both clocks, from `noc_rst_n`) | sign-off |
| NoC clock | 1.0 ns | met | met, +57.3 ps flat, worst path from `noc_rst_n` (`noc_in`: [see the record](runs/start_in_reset.rst)) | sign-off, own |
| Hold at FF | >= 0 | +8.2 ps | +10.4 ps (func and shift) | sign-off |
| Flat timing across both levels | setup and hold >= 0 | | +51.7 ps setup SS, +13.2 ps hold FF | own |
| Port budgets | 450 / 550 ps core, 500 / 450 ps NoC, from the registers | 50% / 65% split, hold split by direction | passes `sdc` | sign-off, own |
| Core insertion | <= 600 ps | 220 ps mean | 532.2 ps (SS), 311.1 ps (FF) flat | sign-off (tile); own (cluster) |
| Core skew | <= 100 ps | 32.3 ps | 64.1 ps (SS), 27.7 ps (FF) flat | same |
| Throughput | 32 FMA per cycle | | 32.0 | bench `full_load`, sign-off `goals` |
| Idle standard-cell power | <= 15% of full load | | 6.3% (2.38 of 38.07 mW) | own, routed netlists |
| Four tiles without context | <= 58% of full load | | 54.9% | own, routed netlists |
| NoC idle in the power runs | 0 toggles | | 0 | own |
| Flops behind a clock gate | >= 92% | | 99.11% (the 150 spare flops count as ungated) | own, final netlists |
| SLVT cells | <= 35% | | 3.5% | own, final netlists |
| Leakage | <= 5% of full load | | 2.93% | own, final netlists |
| Static drop at `peak`, bumps as sources | 0.4% tile, 2.0% top | 0.17% | 1.20% (VSS), 1.06% (VDD) | sign-off; maps in `runs/pictures` |
| Channels between tiles | <= 12 um, no cells | | 10.11 um, empty | own, final DEF |
| Tile utilization at the start of placement | 56% | 56.3% with the spares, 55.9% without | | own |
| Die area | tile 5,560 to 5,800 um2, cluster <= 76,000 um2 | 5,675 um2 | 73,708 um2 | sign-off `goals` |
| Mutants | 26 of 30, 14 of 20 | 26, 18 | 29, 19 | sign-off |
| Hold buffers (release targets) | cluster <= 9,000, neighbour inputs <= 400 a tile | 587, 138 on neighbour inputs | 7,453 with eight tiles, 2,757 at the top, 852 on the top's ports (release 1.4 target: below 835, missed) | own |
| Neighbouring tile pins at FF, credited | <= 20 ps | | 18.6 ps | own |
| Spare cells (release 1.5) | every flop within 20 um of a complete group | 16 groups, worst 18.39 um | 22 groups at the top, worst 18.44 um; 150 in all | own, final DEFs |
| Full-load standard-cell power (release 1.5) | at most 38.86 mW and the spares' 0.003 mW | | 38.07 mW | own, routed netlists |

The neighbouring-pin figure is judged with the shared part of the tree
credited, as a hold check between the two tiles sees it. The figure as
1.0 gave it, without that credit, is 23.2 ps in C50 (25.3 ps in C49).

The SRAM figures rest on the kit's typical-only fakeram view, so the power,
drop and SRAM timing figures are estimates. The power ratios leave the SRAMs'
own power out, as the budgets are on standard-cell power.

## Test

The test command, which CI runs on every landing:

```sh
make test
```

It runs the model's unit tests, regenerates and compares the test cases,
runs the FMA and tile unit benches in Verilator, plays every testbench run in
the simulator, and shows the bench and its new lines failing on their fault
cases. The FMA's random run of a million operations (`make test-fma-long`,
about 20 s) runs among the project's own checks in `make signoff`, as does
the fault case of the DRC window count. `.ci/run` adds the sign-off
command's function checks at both levels, the tile's flow to placement with its
equivalence check, the early sign-off of both levels and the floorplan and scan
checks. The tile unit bench's forty seeds (`make test-tile-long`) and the
check of the routing table (`make test-route-table`) also run in `make
signoff`, and so does the whole-model check of the routing credits (`make
test-route-whole`, about 100 s at 8 jobs), whose fault case runs in `make
test`.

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
failing on an SDC that still sources the sign-off helper. Results go to
`build/`, which git ignores and which may be a link. The tools behind each
step, their versions and their notes are in
[tools/README.rst](tools/README.rst).

The project needs the installed `signoff` command for sign-off, and the ASAP7
platform with its fakeram views under `$FLOW_HOME`.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The specification: data flow, PE, tile, top, clocks, resets, test, floorplan, power and sizing |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, configuration word, arithmetic, resets and memory test |
| [doc/design_review.rst](doc/design_review.rst) | Failing cases found in the plan and the layouts, their fixes and covering tests |
| [doc/integration.rst](doc/integration.rst) | What the chip provides around the cluster and what it receives |
| [flow/README.rst](flow/README.rst) | Layout flow, floorplans, grids, scan and clock trees |
| [runs/README.rst](runs/README.rst) | Table of layout runs and their records |
| [runs/releases.rst](runs/releases.rst) | Releases 1.1 to 1.7: targets, release runs and CI times |
| [tb/README.rst](tb/README.rst) | Testbench runs and what each covers |
| [scripts/sim/README.rst](scripts/sim/README.rst), [scripts/targets/README.rst](scripts/targets/README.rst) | The project's own checks |
| [scripts/handoff/README.rst](scripts/handoff/README.rst) | The hand-off's standalone constraints and their test |
