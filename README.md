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

Release 1.3. Both levels are signed off on the layouts of release 1.1, T13
(tile) and C22 (cluster), built from the frozen RTL (commit `03e00b1`).
Release 1.3 changes no layout and no RTL. It adds tests by fault class for
the survivors of 1.2's held-out mutant draws: every routing and
operand-select value that a PE can use, in every slot of all 32 PEs (all
9,084 declared), every exponent-difference bit of the FMA's alignment
in both directions and signs, every error event checked on its own with
status checks and resets inside a case, and a tile unit bench that sends
lone slice words, partial loads and swaps to every slot and slice
([tb/README.rst](tb/README.rst)). No new test failed on the RTL, so no
functional ECO was made.

Sign-off's mutant item passes at both levels with the default seed and
seeds 101 to 104 on the final bench, and passed with the new held-out
seeds 105 and 106, run once on an earlier bench of 1.3
([runs/mutant_draws_3.rst](runs/mutant_draws_3.rst)). DRC draws of the
cluster reached all of its 760 windows, with no marker outside the stock
classes, and the windows drawn are kept in a committed list
([runs/drc_draws.rst](runs/drc_draws.rst)).

The `--record` run at commit `0a89484` gave SIGNOFF PASS at both levels
(27 and 29 items) with the figures of release 1.2 in
[runs/signoff.csv](runs/signoff.csv), and every own check passed. A first
release run, in a clean clone of `ebf2d6d`, failed sign-off's `design`
check on the tile: the bench had thirteen runs, and sign-off allows
twelve. Commit `61d419b` plays the same cases in twelve runs, and its
release run passed ([runs/release_6.rst](runs/release_6.rst)). Commit
`d5cda0f` then completed the routing cases, so the release run was made
again on that final bench: one uninterrupted `make signoff
SIGNOFF_ARGS=--release` in a clean clone of `d5cda0f` beside the project.
It rebuilt both levels from the RTL to GDS and gave SIGNOFF PASS with
`--release` on the tile (28 items) and the cluster (30 items), `lock` and
`record` included, and every own check passed (98 min). `make handoff`
and the test of the hand-off's standalone SDCs followed in the same
clone. The record is [runs/release_7.rst](runs/release_7.rst).

Commit `0deb608` then added the whole-model check of the routing credits to
`make signoff`, and `ddfc10d` recorded the equivalence proof of one tile
mutant; the RTL, bench, layouts and constraints stayed those of `d5cda0f`.
The release run of the final commit is one uninterrupted `make signoff
SIGNOFF_ARGS=--release` in a clean clone of `ddfc10d` beside the project:
SIGNOFF PASS with `--release` on the tile (28 items) and the cluster (30
items), `lock` and `record` included, every own check passing, the final
DEFs byte for byte those of `d5cda0f`, in 85 min; `make handoff` and the
test of the standalone SDCs followed in the same clone
([runs/release_8.rst](runs/release_8.rst)). Release 1.2's release run is
[runs/release_5.rst](runs/release_5.rst). The tile is 75.33 um square
(5,675 um2) and the cluster 393.93 by 187.11 um (73,708 um2), inside the
die-area goals.

[signoff/pending](signoff/pending) holds no item of sign-off's. It lists
four targets that the project's own scripts measure and that were missed.
Three are release 1.1's: the cluster's hold buffers (10,733 against
9,000), a tile's hold buffers on neighbour inputs (696 against 400) and
the neighbouring tile pins at FF (22.2 ps against 20 ps). The
specification's port budgets let a tile input change at the tile's mean
clock at the earliest, so each tile pads its inputs for its own clock
spread, and tiles in one column share only the root of the tree, which
leaves 17 ps of on-chip variation between their pins. The fourth is
release 1.3's: two survivors of the held-out mutant draws are visible at
the cluster's ports (below). The DRC coverage and the routing values,
listed there in the first release run of 1.3, are now met.

Known weaknesses. The mutants that survive the final bench are listed with
their verdicts in [tb/README.rst](tb/README.rst). None of the default draw
or of seeds 101 to 104 is visible at the cluster's ports. Of the 21
survivors of the held-out seeds 105 and 106, two are visible at the
cluster's ports, each shown with a one-off case that passes on the RTL and
fails on the mutant. Cluster 105 number 12 (bit 6 of tile r0_c0's overrun
total stuck at 0) changes the overrun count once 64 or more overruns wait
in one tile, and cluster 105 number 93 (slot 3 of PE (1,4) takes a slice-1
word at every write-back) changes that PE's sums when its slot is swapped
out and back while another slot's load passes the chain at one of four
phases. No bench run reaches either state. Neither has a test, so as not
to tune the bench on a held-out draw. The tile unit bench misses tile 106
number 9, which shows at `ctl_drained` only after a pairing error. The cluster's
held-out survivors were rebuilt from notes, because the reports of those
draws were lost with the machine that ran them. Survivors marked "No" are
argued, not proved. In the tile draw with seed 103 on the final bench,
sign-off left unproved one mutant that it had proved equivalent on the
previous bench, so that draw counts 26 of 30. A second draw with seed 103
on an idle host left it unproved again; the project's equivalence proof
(`tools/prove_mutant.sh`) shows the mutated FMA equal to the original, so
it is an equivalent mutant that sign-off counts as a survivor. The
SRAM figures rest on the kit's typical-only view.
Sign-off's `rtl` check on the tile leaves part of its 12,559 compare
points to 20,000 random cycles, and how many follows the speed of the
host: 18 in the first release run of 1.3, 79 in the second, on a host
with more jobs than cores, and 18 in the third. The
project's own proof of the final tile
netlist against the RTL (`make check-equiv-final`) leaves none open. The
north half of the tile trees lies up to 7 ps behind the south half at SS,
because its wires hop between M6 and M7 at the supply straps of the north
margin. The worst hold is +6.6 ps in the tile, and the NoC inputs still
carry 1,853 hold buffers at the top
([runs/cluster_noc_budgets.rst](runs/cluster_noc_budgets.rst)). Every
window of the cluster has been drawn by sign-off's DRC, but over 49 seeded
draws on one host, not in one run of the whole die.

Records of every run are in [runs/](runs/README.rst).

## Targets and results

Figures at SS (0.63 V, 100 C) unless stated, from the `--record` run of
release 1.1 (layouts T13 and C22, commit `3250c5f`) and its own checks.
Release 1.2's `--record` run (commit `64635c9`) and release run (commit
`5a26649`) gave the same figures on the same layouts, and so did
release 1.3's (commits `0a89484`, `61d419b`, `d5cda0f` and `ddfc10d`).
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

Release 1.2's targets, from sign-off's mutant, coverage and DRC items run
on their own and the project's own scripts:

| Figure | 1.1 | 1.2 target | 1.2 |
|---|---|---|---|
| Mutants caught, default seed, tile / cluster (all, control) | 26, 18 / 29, 19 | >= 26 of 30 and 14 of 20 at each level | 26, 18 / 29, 19 |
| Mutants caught, seeds 101 and 102 | three of four draws under the bar | every draw at the bar | tile 28, 15 and 27, 18; cluster 26, 19 and 27, 17 |
| Mutants caught, seeds 103 and 104, run once on the final bench | not run | every draw at the bar | tile 27, 18 and 26, 17; cluster 27, 19 and 29, 17 |
| Port-visible survivors of seeds 101 and 102 caught | 0 of 12 | 12 of 12 | 12 of 12 |
| PEs reaching every FMA corner class and a resume across one and two swaps | not measured | 32 of 32 | 32 of 32 (bench run `cases`) |
| Random FMA operations against the model | none completed | >= 1,000,000, no mismatch | 1,146,063, no mismatch |
| Cluster DRC windows drawn at least once | 492 of 760 | 760 of 760 | 715 (missed) |
| Tile DRC windows drawn at least once | 61 of 64 | 64 of 64 | 64 of 64 |
| Sign-off coverage, lines / branches, tile and cluster | passes | passes, recorded | 99.30% / 99.32% and 99.38% / 99.05%, unchanged |
| Every 1.0 and 1.1 target | met, three 1.1 misses listed | unchanged | unchanged, the three misses still listed |

Release 1.3's targets, from sign-off's mutant and DRC items run on their
own, the release runs and the project's own scripts:

| Figure | 1.2 | 1.3 target | 1.3 |
|---|---|---|---|
| Mutant bars, default and seeds 101 to 104, both levels | pass | pass | pass on the final bench of `d5cda0f` (tile 26, 18; 28, 15; 27, 18; 26, 18; 28, 17. Cluster 29, 19; 26, 19; 27, 17; 27, 19; 30, 18). Tile 103 counts one mutant that sign-off proved equivalent on `61d419b` and left unproved here (twice); the project's own proof shows it equivalent |
| Port-visible survivors of seeds 103 and 104 caught | 0 of 4 | 4 of 4 | 4 of 4 |
| Defined tile-pin survivors of 103 and 104 caught by the tile unit bench | 0 of 6 | 6 of 6 | 6 of 6, with every seed of 1 to 40 |
| Held-out seeds 105 and 106, both levels | not run | bars met, no port-visible survivor | bars met (tile 28, 18 and 28, 15; cluster 26, 18 and 29, 17); two port-visible survivors, cluster 105 numbers 12 and 93, each shown with a one-off case (missed) |
| Routing and operand-select values reached per PE and slot | not counted | every usable value in all 32 PEs | 9,084 of 9,084 |
| Exponent-difference bits reached, FMA unit bench and per PE | bit 6 missed | every bit, both directions, both signs | every bit, 52 classes in all 32 PEs and in the FMA unit bench |
| Error events checked one at a time | sticky flag only | every defined event | every defined event (a PE of column 0 cannot overrun) |
| Cluster DRC windows drawn at least once, C22 | 715 of 760 | 760 of 760 | 760 of 760 over the 49 draws of 1.3 |
| CI time | 827 s | about 20 minutes at most | 1,057 s locally on the final commit `ddfc10d` (real CI of the landing of `bdd99ef`: 1,054 s) |
| Sign-off coverage, lines / branches, tile and cluster | 99.30% / 99.32% and 99.38% / 99.05% | recorded before and after | unchanged to the second decimal |
| FMA random run against the model | 1,146,063 operations | | 1,194,012, no mismatch |
| Every 1.0, 1.1 and 1.2 target | met, four own misses listed | unchanged or better | unchanged, the four misses still listed |

The 1.1 DRC figures counted clips by the centres of their layers, which
could misplace a few; the 1.2 figures place every clip exactly
(`scripts/targets/drc_windows.py`) and count only the draws of 1.2.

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
test`. On the final commit of release 1.3, `.ci/run` passed all 14
steps with an empty home folder in 1,057 s on this project's 15-core host
(clean clone of `ddfc10d`, `CI=true`, beside a release run), of which
`make test` took 129 s and the function checks with mutants 465 s at the
cluster and 235 s at the tile. On `d5cda0f` it took 1,044 s beside a
release run and DRC draws, on `61d419b` 916 s, and release 1.2's took
827 s.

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
