# Stavanger-CGRA build: synthesis to GDS of the tile, then of the cluster
#
# Every stage has a stamp that holds the hash of its inputs, its scripts, its
# settings and the tool versions. The stamp is rewritten only when that hash
# changes, so a stage runs again when the content of its inputs changes and
# not when their dates do.

include tools/tools.mk
-include scripts/sim.mk scripts/targets.mk tests/test.mk

RTL_FILES := rtl/cgra_pkg.sv $(filter-out rtl/cgra_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

# The back end's procs are left out of the stamps up to placement, so that
# a change there reruns only the stages behind the tree
BACKEND_FLOW := flow/common/backend.tcl
COMMON_FLOW := $(filter-out $(BACKEND_FLOW),$(sort $(wildcard flow/common/*.tcl)))

TILE := build/cgra_tile
CLUSTER := build/cgra_cluster
TILE_SDC := constraints/cgra_tile.func.sdc
CLUSTER_SDC := constraints/cgra_cluster.func.sdc
TILE_SDCS := $(TILE_SDC) constraints/cgra_tile.shift.sdc
CLUSTER_SDCS := $(CLUSTER_SDC) constraints/cgra_cluster.shift.sdc

RAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
RAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

TILE_LEF := $(TILE)/abstract/cgra_tile.lef

KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)
TILE_LIB := $(TILE)/abstract/cgra_tile_SS.lib
TILE_VIEWS := $(TILE_LIB) $(TILE)/abstract/cgra_tile_TT.lib $(TILE)/abstract/cgra_tile_FF.lib
TILE_NOC_LATENCY := $(foreach corner,SS TT FF,$(TILE)/abstract/noc_clk_latency_$(corner).txt)
TILE_LATENCY := $(TILE_NOC_LATENCY) $(foreach corner,SS TT FF,$(TILE)/abstract/clk_latency_$(corner).txt)

# Level settings, handed to each stage through its environment
TILE_LEVEL := DESIGN=cgra_tile BUILD_DIR=$(TILE) SDC_FILE=$(TILE_SDC) \
  BLACKBOXES= MACRO_LIBS= MACRO_LEFS=
CLUSTER_LEVEL := DESIGN=cgra_cluster BUILD_DIR=$(CLUSTER) SDC_FILE=$(CLUSTER_SDC) TILE_BUILD_DIR=$(TILE) \
  BLACKBOXES=cgra_tile MACRO_LIBS="$(RAM_LIB) $(TILE_LIB)" MACRO_LEFS="$(RAM_LEF) $(TILE_LEF)"

# build must exist before the first stamp is written, since a fresh clone
# has no build folder
$(shell mkdir -p build)

.PHONY: all signoff handoff tile cluster tile-synth tile-floorplan tile-place tile-abstract tile-equiv \
  tile-cts tile-grt tile-route tile-final tile-gds \
  cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-eco cluster-final \
  cluster-gds pictures clean check-equiv-final FORCE
.DELETE_ON_ERROR:

all: tile cluster
tile: tile-gds tile-abstract tile-equiv
cluster: cluster-gds

# $(call stamp,SETTINGS) as the recipe of a stamp whose prerequisites are the
# stage's inputs and FORCE
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1) $(TOOL_VERSIONS)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Tile

tile-synth: $(TILE)/synth/cgra_tile.v
tile-floorplan: $(TILE)/floorplan/cgra_tile.odb
tile-place: $(TILE)/place/cgra_tile.odb
tile-abstract: $(TILE_LEF) $(TILE_VIEWS) $(TILE_LATENCY)
tile-equiv: $(TILE)/equiv/verdict.txt

$(TILE)/synth/inputs.sha: $(RTL_FILES) $(TILE_SDC) tools/synth.tcl flow/common/platform.tcl FORCE
	$(call stamp,$(TILE_LEVEL))

$(TILE)/synth/cgra_tile.v: $(TILE)/synth/inputs.sha
	$(TILE_LEVEL) $(call synthesize,$(TILE)/synth/synth.log)

$(TILE)/floorplan/inputs.sha: $(TILE)/synth/cgra_tile.v $(TILE_SDC) flow/tile/floorplan.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(TILE_LEVEL))

$(TILE)/floorplan/cgra_tile.odb: $(TILE)/floorplan/inputs.sha
	$(TILE_LEVEL) $(call route,flow/tile/floorplan.tcl,$(TILE)/floorplan/floorplan.log)

$(TILE)/place/inputs.sha: $(TILE)/floorplan/cgra_tile.odb $(TILE_SDC) flow/tile/place.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(TILE_LEVEL))

$(TILE)/place/cgra_tile.odb: $(TILE)/place/inputs.sha
	$(TILE_LEVEL) $(call route,flow/tile/place.tcl,$(TILE)/place/place.log)

# Clock trees, global and detailed route and the final stage. Each stage
# starts from the database of the one before.
tile-cts: $(TILE)/cts/cgra_tile.odb
tile-grt: $(TILE)/grt/cgra_tile.odb
tile-route: $(TILE)/route/cgra_tile.odb
tile-final: $(TILE)/final/cgra_tile.odb
tile-gds: $(TILE)/final/cgra_tile.gds

$(TILE)/cts/inputs.sha: $(TILE)/place/cgra_tile.odb $(TILE_SDCS) flow/tile/cts.tcl $(COMMON_FLOW) $(BACKEND_FLOW) FORCE
	$(call stamp,$(TILE_LEVEL))

$(TILE)/cts/cgra_tile.odb: $(TILE)/cts/inputs.sha
	$(TILE_LEVEL) $(call route,flow/tile/cts.tcl,$(TILE)/cts/cts.log)

$(TILE)/grt/inputs.sha: $(TILE)/cts/cgra_tile.odb $(TILE_SDCS) flow/tile/grt.tcl $(COMMON_FLOW) $(BACKEND_FLOW) FORCE
	$(call stamp,$(TILE_LEVEL))

$(TILE)/grt/cgra_tile.odb: $(TILE)/grt/inputs.sha
	$(TILE_LEVEL) $(call route,flow/tile/grt.tcl,$(TILE)/grt/grt.log)

$(TILE)/route/inputs.sha: $(TILE)/grt/cgra_tile.odb $(TILE_SDCS) flow/tile/route.tcl $(COMMON_FLOW) $(BACKEND_FLOW) FORCE
	$(call stamp,$(TILE_LEVEL))

$(TILE)/route/cgra_tile.odb: $(TILE)/route/inputs.sha
	$(TILE_LEVEL) $(call route,flow/tile/route.tcl,$(TILE)/route/route.log)

$(TILE)/final/inputs.sha: $(TILE)/route/cgra_tile.odb $(TILE_SDCS) flow/tile/final.tcl $(COMMON_FLOW) $(BACKEND_FLOW) FORCE
	$(call stamp,$(TILE_LEVEL))

$(TILE)/final/cgra_tile.odb: $(TILE)/final/inputs.sha
	$(TILE_LEVEL) $(call route,flow/tile/final.tcl,$(TILE)/final/final.log)

$(TILE)/final/cgra_tile.def $(TILE)/final/cgra_tile.v: $(TILE)/final/cgra_tile.odb

# The stage writes the DEF with its database, so the GDS follows the database
$(TILE)/final/cgra_tile.gds: $(TILE)/final/cgra_tile.odb
	$(call stream,$(TILE)/final/cgra_tile.def,cgra_tile,$(KIT_LEFS),$(CELL_GDS),$@,)

# Block views for the cluster from the routed tile, one corner a session,
# from constraints without the driving cells, which the timing model would
# count twice
$(TILE)/abstract/inputs.sha: $(TILE)/final/cgra_tile.odb $(TILE_SDC) flow/tile/abstract.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(TILE_LEVEL))

$(TILE)/abstract/views.sdc: $(TILE)/abstract/inputs.sha
	grep -v set_driving_cell $(TILE_SDC) > $@

$(TILE_LEF) $(TILE_LIB) $(TILE)/abstract/noc_clk_latency_SS.txt $(TILE)/abstract/clk_latency_SS.txt &: $(TILE)/abstract/views.sdc
	$(TILE_LEVEL) SDC_FILE=$< CORNER=SS $(call route,flow/tile/abstract.tcl,$(TILE)/abstract/abstract_SS.log)

$(TILE)/abstract/cgra_tile_%.lib $(TILE)/abstract/noc_clk_latency_%.txt $(TILE)/abstract/clk_latency_%.txt: $(TILE)/abstract/views.sdc
	$(TILE_LEVEL) SDC_FILE=$< CORNER=$* $(call route,flow/tile/abstract.tcl,$(TILE)/abstract/abstract_$*.log)

# Placed netlist against the RTL, with the scan enable held low
$(TILE)/equiv/inputs.sha: $(TILE)/place/cgra_tile.v $(TILE)/synth/cgra_tile.v $(RTL_FILES) tools/prove.sh FORCE
	$(call stamp,$(TILE_LEVEL))

$(TILE)/place/cgra_tile.v: $(TILE)/place/cgra_tile.odb

# Final netlist against the RTL in the same way: a whole proof of the routed
# tile, where sign-off's rtl check leaves some compare points to random cycles
$(TILE)/equiv_final/inputs.sha: $(TILE)/final/cgra_tile.v $(TILE)/synth/cgra_tile.v $(RTL_FILES) tools/prove.sh FORCE
	$(call stamp,$(TILE_LEVEL))

$(TILE)/equiv_final/verdict.txt: $(TILE)/equiv_final/inputs.sha
	$(TILE_LEVEL) $(call prove,$(TILE)/final/cgra_tile.v,$(TILE)/synth/hints,$(TILE)/equiv_final/check) > $@

check-equiv-final: $(TILE)/equiv_final/verdict.txt
	@cat $<

$(TILE)/equiv/verdict.txt: $(TILE)/equiv/inputs.sha
	$(TILE_LEVEL) $(call prove,$(TILE)/place/cgra_tile.v,$(TILE)/synth/hints,$(TILE)/equiv/check) > $@

# Cluster, with the tiles as blocks of their placed views

cluster-synth: $(CLUSTER)/synth/cgra_cluster.v
cluster-floorplan: $(CLUSTER)/floorplan/cgra_cluster.odb
cluster-place: $(CLUSTER)/place/cgra_cluster.odb

$(CLUSTER)/synth/inputs.sha: $(RTL_FILES) $(CLUSTER_SDC) $(TILE_LIB) tools/synth.tcl flow/common/platform.tcl FORCE
	$(call stamp,$(CLUSTER_LEVEL))

$(CLUSTER)/synth/cgra_cluster.v: $(CLUSTER)/synth/inputs.sha
	$(CLUSTER_LEVEL) $(call synthesize,$(CLUSTER)/synth/synth.log)

$(CLUSTER)/floorplan/inputs.sha: $(CLUSTER)/synth/cgra_cluster.v $(TILE_LEF) $(TILE_LIB) $(CLUSTER_SDC) \
  flow/cluster/floorplan.tcl flow/cluster/clock_sites.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(CLUSTER_LEVEL))

$(CLUSTER)/floorplan/cgra_cluster.odb: $(CLUSTER)/floorplan/inputs.sha
	$(CLUSTER_LEVEL) $(call route,flow/cluster/floorplan.tcl,$(CLUSTER)/floorplan/floorplan.log)

$(CLUSTER)/place/inputs.sha: $(CLUSTER)/floorplan/cgra_cluster.odb $(CLUSTER_SDC) flow/cluster/place.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(CLUSTER_LEVEL))

$(CLUSTER)/place/cgra_cluster.odb: $(CLUSTER)/place/inputs.sha
	$(CLUSTER_LEVEL) $(call route,flow/cluster/place.tcl,$(CLUSTER)/place/place.log)

# Cluster trees, routes and final stage. The tile tree taps the core clock
# by the tile's latency, which the tile's views give.
cluster-cts: $(CLUSTER)/cts/cgra_cluster.odb
cluster-grt: $(CLUSTER)/grt/cgra_cluster.odb
cluster-route: $(CLUSTER)/route/cgra_cluster.odb
cluster-eco: $(CLUSTER)/eco/cgra_cluster.odb
cluster-final: $(CLUSTER)/final/cgra_cluster.odb
cluster-gds: $(CLUSTER)/final/cgra_cluster.gds

$(TILE)/final/reports/summary.txt: $(TILE)/final/cgra_tile.odb

$(CLUSTER)/cts/inputs.sha: $(CLUSTER)/place/cgra_cluster.odb $(TILE)/final/reports/summary.txt $(CLUSTER_SDCS) \
  $(TILE_VIEWS) $(TILE_LATENCY) flow/cluster/cts.tcl flow/cluster/clock_sites.tcl $(COMMON_FLOW) $(BACKEND_FLOW) FORCE
	$(call stamp,$(CLUSTER_LEVEL))

$(CLUSTER)/cts/cgra_cluster.odb: $(CLUSTER)/cts/inputs.sha
	$(CLUSTER_LEVEL) $(call route,flow/cluster/cts.tcl,$(CLUSTER)/cts/cts.log)

$(CLUSTER)/grt/inputs.sha: $(CLUSTER)/cts/cgra_cluster.odb $(CLUSTER_SDCS) $(TILE_NOC_LATENCY) flow/cluster/grt.tcl $(COMMON_FLOW) $(BACKEND_FLOW) FORCE
	$(call stamp,$(CLUSTER_LEVEL))

$(CLUSTER)/grt/cgra_cluster.odb: $(CLUSTER)/grt/inputs.sha
	$(CLUSTER_LEVEL) $(call route,flow/cluster/grt.tcl,$(CLUSTER)/grt/grt.log)

$(CLUSTER)/route/inputs.sha: $(CLUSTER)/grt/cgra_cluster.odb $(CLUSTER_SDCS) $(TILE_NOC_LATENCY) flow/cluster/route.tcl $(COMMON_FLOW) $(BACKEND_FLOW) FORCE
	$(call stamp,$(CLUSTER_LEVEL))

$(CLUSTER)/route/cgra_cluster.odb: $(CLUSTER)/route/inputs.sha
	$(CLUSTER_LEVEL) $(call route,flow/cluster/route.tcl,$(CLUSTER)/route/route.log)

# Clock balance on the routed cluster, measured on extracted wires
$(CLUSTER)/eco/inputs.sha: $(CLUSTER)/route/cgra_cluster.odb $(TILE)/final/reports/summary.txt $(CLUSTER_SDCS) \
  $(TILE_LATENCY) flow/cluster/eco.tcl flow/cluster/balance.tcl flow/cluster/clock_sites.tcl $(COMMON_FLOW) $(BACKEND_FLOW) FORCE
	$(call stamp,$(CLUSTER_LEVEL))

$(CLUSTER)/eco/cgra_cluster.odb: $(CLUSTER)/eco/inputs.sha
	$(CLUSTER_LEVEL) $(call route,flow/cluster/eco.tcl,$(CLUSTER)/eco/eco.log)

$(CLUSTER)/final/inputs.sha: $(CLUSTER)/eco/cgra_cluster.odb $(CLUSTER_SDCS) $(TILE_NOC_LATENCY) flow/cluster/final.tcl $(COMMON_FLOW) $(BACKEND_FLOW) FORCE
	$(call stamp,$(CLUSTER_LEVEL))

$(CLUSTER)/final/cgra_cluster.odb: $(CLUSTER)/final/inputs.sha
	$(CLUSTER_LEVEL) $(call route,flow/cluster/final.tcl,$(CLUSTER)/final/final.log)

$(CLUSTER)/final/cgra_cluster.def: $(CLUSTER)/final/cgra_cluster.odb

# The tile's GDS is merged in. The SRAMs have no layout and stay empty.
$(CLUSTER)/final/cgra_cluster.gds: $(CLUSTER)/final/cgra_cluster.odb $(TILE)/final/cgra_tile.gds flow/common/stream.py
	$(call stream,$(CLUSTER)/final/cgra_cluster.def,cgra_cluster,$(KIT_LEFS) $(RAM_LEF) $(TILE_LEF),$(CELL_GDS),$@,\
	  $(TILE)/final/cgra_tile.gds)

# Pictures of both levels, placed and final

pictures: $(TILE)/place/cgra_tile.png $(CLUSTER)/place/cgra_cluster.png \
  $(TILE)/final/cgra_tile.png $(CLUSTER)/final/cgra_cluster.png

$(TILE)/final/cgra_tile.png: $(TILE)/final/cgra_tile.odb flow/common/picture.tcl
	$(TILE_LEVEL) $(call picture,$(TILE)/final/cgra_tile.def,$@,0.15)

$(CLUSTER)/final/cgra_cluster.png: $(CLUSTER)/final/cgra_cluster.odb flow/common/picture.tcl
	$(CLUSTER_LEVEL) $(call picture,$(CLUSTER)/final/cgra_cluster.def,$@,0.4)

$(TILE)/place/cgra_tile.png: $(TILE)/place/cgra_tile.odb flow/common/picture.tcl
	$(TILE_LEVEL) $(call picture,$(TILE)/place/cgra_tile.def,$@,0.05)

$(CLUSTER)/place/cgra_cluster.png: $(CLUSTER)/place/cgra_cluster.odb flow/common/picture.tcl
	$(CLUSTER_LEVEL) $(call picture,$(CLUSTER)/place/cgra_cluster.def,$@,0.2)

clean:
	rm -rf $(TILE) $(CLUSTER)

# Hand-off of the cluster: its views, one corner a session from constraints
# without the driving cells, and the final layout, netlists and parasitics of
# both levels
CLUSTER_VIEWS := $(CLUSTER)/abstract/cgra_cluster.lef $(foreach corner,SS TT FF,$(CLUSTER)/abstract/cgra_cluster_$(corner).lib)

$(CLUSTER)/abstract/inputs.sha: $(CLUSTER)/final/cgra_cluster.odb $(CLUSTER_SDC) flow/cluster/abstract.tcl $(COMMON_FLOW) \
  $(TILE_VIEWS) $(TILE_NOC_LATENCY) FORCE
	$(call stamp,$(CLUSTER_LEVEL))

$(CLUSTER)/abstract/views.sdc: $(CLUSTER)/abstract/inputs.sha
	grep -v set_driving_cell $(CLUSTER_SDC) > $@

$(CLUSTER)/abstract/cgra_cluster.lef $(CLUSTER)/abstract/cgra_cluster_SS.lib &: $(CLUSTER)/abstract/views.sdc
	$(CLUSTER_LEVEL) SDC_FILE=$< CORNER=SS $(call route,flow/cluster/abstract.tcl,$(CLUSTER)/abstract/abstract_SS.log)

$(CLUSTER)/abstract/cgra_cluster_%.lib: $(CLUSTER)/abstract/views.sdc
	$(CLUSTER_LEVEL) SDC_FILE=$< CORNER=$* $(call route,flow/cluster/abstract.tcl,$(CLUSTER)/abstract/abstract_$*.log)

-include scripts/handoff.mk

# Whole sign-off: both levels to GDS, the tile's run, which the cluster's
# levels check reads under build/signoff, the cluster's run, then the checks
# that sign-off does not make
SCRIPT_CHECKS := check-scan-shift check-four-state check-mbist-netlist power-runs \
  check-targets check-hold-classes ir-maps targets-faults hold-classes-faults \
  check-equiv-final drc-windows-faults spares-faults test-fma-long test-tile-long test-route-table \
  test-route-whole

# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 2

signoff: tile cluster
	signoff run signoff/cgra_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	signoff run signoff/cgra_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) TARGETS_STAGE=final $(SCRIPT_CHECKS)
