# Hand-off to chip integration, from the build of a release run

HANDOFF_DIR := build/handoff
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
HANDOFF_LAYOUTS := build/cgra_tile/final/cgra_tile.odb build/cgra_cluster/final/cgra_cluster.odb
HANDOFF_KEPT := $(HANDOFF_LAYOUTS) build/cgra_tile/abstract/cgra_tile.lef \
  $(foreach corner,SS TT FF,build/cgra_tile/abstract/cgra_tile_$(corner).lib build/cgra_tile/abstract/noc_clk_latency_$(corner).txt build/cgra_tile/abstract/clk_latency_$(corner).txt)
HANDOFF_VIEWS := build/cgra_cluster/abstract/cgra_cluster.lef \
  $(foreach corner,SS TT FF,build/cgra_cluster/abstract/cgra_cluster_$(corner).lib)
HANDOFF_BLOCKS := u_library.u_sram0.u_macro u_library.u_sram1.u_macro \
  $(foreach row,0 1,$(foreach column,0 1 2 3,u_tile_r$(row)_c$(column)))

HANDOFF_JOBS ?= 2

.PHONY: handoff handoff-sdc check-handoff-sdc handoff-sdc-faults pictures-units

# The cluster's views are the only stage the hand-off may run. The final
# layouts and the tile's views are taken as they are (make -o), so that a
# checkout whose flow differs from the build's never starts a layout stage
# here or changes a file that sign-off judged.
handoff:
	@for layout in $(HANDOFF_LAYOUTS); do \
	  test -f $$layout || { echo "handoff: $$layout is missing, so both levels must be built and signed off first"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_KEPT)) $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-sdc
	$(HANDOFF_PYTHON) scripts/handoff/collect.py --build build --out $(HANDOFF_DIR) --sdcs $(HANDOFF_SDC_DIR) \
	  --power-label "$(SIM_POWER_LABEL)" $(addprefix --block ,$(HANDOFF_BLOCKS))

# Standalone SDCs
# One for each level, mode and corner, with every port delay as a number
# taken from the final layouts. The files depend on the build, which make
# can't see here without starting layout stages, so they are always written
# anew.
HANDOFF_SDC_DIR := build/handoff_sdc
HANDOFF_SDC_RUNS := $(foreach level,cgra_tile cgra_cluster,$(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(level).$(mode).$(corner))))
HANDOFF_SDC_ENV := TARGETS_STAGE=final TARGETS_OUT=$(HANDOFF_SDC_DIR)

handoff-sdc:
	@rm -rf $(HANDOFF_SDC_DIR)
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(HANDOFF_SDC_RUNS:%=$(HANDOFF_SDC_DIR)/%.sdc)

$(HANDOFF_SDC_DIR)/%.sdc: scripts/handoff/standalone_sdc.tcl $(TARGETS_COMMON) $(TILE_SDCS) $(CLUSTER_SDCS)
	@mkdir -p $(@D)
	@$(HANDOFF_SDC_ENV) HANDOFF_LEVEL=$(word 1,$(subst ., ,$*)) HANDOFF_MODE=$(word 2,$(subst ., ,$*)) \
	  HANDOFF_CORNER=$(word 3,$(subst ., ,$*)) HANDOFF_SDC=$@ $(TARGETS_TIMER) scripts/handoff/standalone_sdc.tcl \
	  > $(@:.sdc=.log) 2>&1 || { tail -5 $(@:.sdc=.log); rm -f $@; false; }
	@tail -1 $(@:.sdc=.log)

# $(call handoff_top,FOLDER): the cluster's top view of each mode and corner,
# whose reference register the flat view's core ports count from
define handoff_top
$(1)/timing/top_%.txt: scripts/targets/timing.tcl $$(TARGETS_COMMON) $$(CLUSTER_SDCS)
	@mkdir -p $$(@D)
	@TARGETS_STAGE=final TARGETS_OUT=$(1) TARGETS_VIEW=top TARGETS_MODE=$$(word 1,$$(subst _, ,$$*)) \
	  TARGETS_CORNER=$$(word 2,$$(subst _, ,$$*)) $$(TARGETS_TIMER) scripts/targets/timing.tcl > $$(@:.txt=.log) 2>&1 \
	  || { tail -5 $$(@:.txt=.log); rm -f $$@; false; }
endef

$(eval $(call handoff_top,$(HANDOFF_SDC_DIR)))
$(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(eval $(HANDOFF_SDC_DIR)/cgra_cluster.$(mode).$(corner).sdc: $(HANDOFF_SDC_DIR)/timing/top_$(mode)_$(corner).txt)))

# Test of the standalone SDCs
# Each run times the port paths twice: in the project's own session on the
# build (the cluster flat, as check-flat-timing does), and in a session that
# reads only the hand-off's netlists, SPEF and standalone SDC with the kit's
# Liberty. The second runs in a mount namespace of its own, where an empty
# tmpfs hides the sign-off installation. HANDOFF_SDC_CASE names a folder of
# SDCs that stand in for the hand-off's of the same name.
HANDOFF_CHECK_DIR ?= build/handoff_check
HANDOFF_CHECK_RUNS ?= $(HANDOFF_SDC_RUNS)
HANDOFF_SDC_CASE ?=
HANDOFF_CHECK_TIMEOUT := 900
HANDOFF_CHECK_ENV = TARGETS_STAGE=final TARGETS_OUT=$(HANDOFF_CHECK_DIR) HANDOFF_LEVEL=$(word 1,$(subst ., ,$*)) \
  HANDOFF_MODE=$(word 2,$(subst ., ,$*)) HANDOFF_CORNER=$(word 3,$(subst ., ,$*)) HANDOFF_REPORT=$@
HANDOFF_PRIVATE := unshare --mount sh -c 'mount -t tmpfs none /opt/signoff && exec env -u SDC_HELPER_DIR "$$@"' private

check-handoff-sdc:
	@rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	@$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) \
	  $(foreach run,$(HANDOFF_CHECK_RUNS),$(HANDOFF_CHECK_DIR)/project/$(run).txt $(HANDOFF_CHECK_DIR)/standalone/$(run).txt) \
	  || echo "check-handoff-sdc: a session failed, logs in $(HANDOFF_CHECK_DIR)"
	@$(HANDOFF_PYTHON) scripts/handoff/compare_slack.py --folder $(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_RUNS)

$(eval $(call handoff_top,$(HANDOFF_CHECK_DIR)))
$(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(eval $(HANDOFF_CHECK_DIR)/project/cgra_cluster.$(mode).$(corner).txt: $(HANDOFF_CHECK_DIR)/timing/top_$(mode)_$(corner).txt)))

$(HANDOFF_CHECK_DIR)/project/%.txt:
	@mkdir -p $(@D)
	@$(HANDOFF_CHECK_ENV) HANDOFF_SESSION=project timeout $(HANDOFF_CHECK_TIMEOUT) $(TARGETS_TIMER) \
	  scripts/handoff/port_slack.tcl > $(@:.txt=.log) 2>&1 || { tail -3 $(@:.txt=.log); rm -f $@; false; }

$(HANDOFF_CHECK_DIR)/standalone/%.txt:
	@mkdir -p $(@D)
	@$(HANDOFF_PRIVATE) env $(HANDOFF_CHECK_ENV) HANDOFF_SESSION=standalone HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(addprefix HANDOFF_SDC=,$(wildcard $(HANDOFF_SDC_CASE)/$*.sdc)) timeout $(HANDOFF_CHECK_TIMEOUT) $(TARGETS_TIMER) \
	  scripts/handoff/port_slack.tcl > $(@:.txt=.log) 2>&1 || { tail -3 $(@:.txt=.log); rm -f $@; false; }

# The tile's standalone SDC with the helper's source line left in must fail,
# for that line
HANDOFF_FAULTS_DIR ?= build/handoff_faults

handoff-sdc-faults:
	@if $(MAKE) --no-print-directory check-handoff-sdc HANDOFF_CHECK_DIR=$(HANDOFF_FAULTS_DIR) \
	  HANDOFF_SDC_CASE=tests/cases/checks/handoff_sdc_source HANDOFF_CHECK_RUNS=cgra_tile.func.SS; then \
	  echo "FAIL handoff SDC faults: the SDC with its source line passed"; exit 1; \
	fi
	@grep -q 'couldn.t read file "/opt/signoff/sdc.tcl"' $(HANDOFF_FAULTS_DIR)/standalone/cgra_tile.func.SS.log \
	  && grep -q '^FAIL cgra_tile.func.SS: .*standalone/cgra_tile.func.SS.txt is missing' $(HANDOFF_FAULTS_DIR)/compare.txt \
	  && echo "PASS handoff SDC faults: the SDC that sources the helper failed" \
	  || { echo "FAIL handoff SDC faults: the run failed for another reason"; false; }

# Routed tile with its cells coloured by unit, from the final DEF as it is
pictures-units:
	@test -f build/cgra_tile/final/cgra_tile.def || { echo "pictures-units: the tile has no final DEF"; exit 1; }
	$(MAKE) --no-print-directory -o build/cgra_tile/final/cgra_tile.odb build/pictures/cgra_tile_units.png

build/pictures/cgra_tile_units.png: build/cgra_tile/final/cgra_tile.def scripts/pictures/units.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/pictures/units.py --def $< $(addprefix --lef ,$(KIT_LEFS)) --out $@ \
	  > $(@:.png=.log) 2>&1 || { tail -5 $(@:.png=.log); rm -f $@; false; }
