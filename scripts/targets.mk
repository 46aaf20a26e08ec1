# Targets of the specification that signoff does not measure, on the layouts
# of one stage (make check-targets TARGETS_STAGE=route)

TARGETS_STAGE ?= place
TARGETS_DIR := build/targets/$(TARGETS_STAGE)
# The timer of the flat view comes with the tool commands
ifndef TOOL_VERSIONS
include tools/tools.mk
endif
TARGETS_THREADS := 2
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TARGETS_ENV := TARGETS_STAGE=$(TARGETS_STAGE) TARGETS_OUT=$(TARGETS_DIR)
TARGETS_OPENROAD := openroad -no_splash -threads $(TARGETS_THREADS) -exit
TARGETS_STA := sta -no_splash -threads $(TARGETS_THREADS) -exit
TARGETS_TIMER := $(call timer,$(TARGETS_THREADS))
TARGETS_COMMON := scripts/targets/common.tcl flow/common/platform.tcl

TARGETS_TILE := build/cgra_tile/$(TARGETS_STAGE)/cgra_tile
TARGETS_CLUSTER := build/cgra_cluster/$(TARGETS_STAGE)/cgra_cluster
TARGETS_VIEWS := build/cgra_tile/abstract/cgra_tile.lef build/cgra_tile/abstract/cgra_tile_SS.lib \
  build/cgra_tile/abstract/cgra_tile_FF.lib

# Wires are estimated only for a level whose stage has no extracted parasitics
TARGETS_SPEF := $(if $(wildcard $(TARGETS_TILE).spef),$(TARGETS_TILE).spef,$(TARGETS_DIR)/cgra_tile.spef) \
  $(if $(wildcard $(TARGETS_CLUSTER).spef),$(TARGETS_CLUSTER).spef,$(TARGETS_DIR)/cgra_cluster.spef)

# $(call target_check,COMMAND,LOG): one script, its verdicts on the console.
# A crash, a script that judged nothing or any failed verdict fails.
target_check = { $(1) > $(2) 2>&1; code=$$?; grep -E '^(PASS|FAIL|note)' $(2); \
  [ $$code -eq 0 ] && grep -q '^PASS' $(2) && ! grep -q '^FAIL' $(2); } || { echo "failed, log in $(2)"; false; }

.PHONY: check-targets check-flat-timing check-clock-tree check-gating check-vt check-channels \
  check-utilization ir-maps targets-faults check-spares spares-faults

check-targets: check-flat-timing check-clock-tree check-gating check-vt check-channels check-utilization \
  check-spares

# Wires estimated from the placed DEFs
$(TARGETS_DIR)/cgra_tile.spef: $(TARGETS_TILE).def scripts/targets/parasitics.tcl $(TARGETS_COMMON)
	@mkdir -p $(@D)
	@$(call target_check,$(TARGETS_ENV) TARGETS_LEVEL=cgra_tile $(TARGETS_OPENROAD) scripts/targets/parasitics.tcl,$(@:.spef=.log))

$(TARGETS_DIR)/cgra_cluster.spef: $(TARGETS_CLUSTER).def $(TARGETS_VIEWS) scripts/targets/parasitics.tcl $(TARGETS_COMMON)
	@mkdir -p $(@D)
	@$(call target_check,$(TARGETS_ENV) TARGETS_LEVEL=cgra_cluster $(TARGETS_OPENROAD) scripts/targets/parasitics.tcl,$(@:.spef=.log))

# Flat timing, one session for each view, mode and corner
TARGETS_TIMING := $(foreach view,flat top,$(foreach mode,func shift,$(foreach corner,SS FF,\
  $(TARGETS_DIR)/timing/$(view)_$(mode)_$(corner).txt)))

$(TARGETS_DIR)/timing/%.txt: $(TARGETS_SPEF) $(TARGETS_TILE).v $(TARGETS_CLUSTER).v $(TARGETS_VIEWS) \
  constraints/cgra_cluster.func.sdc constraints/cgra_cluster.shift.sdc scripts/targets/timing.tcl $(TARGETS_COMMON)
	@mkdir -p $(@D)
	@rm -f $@
	@$(TARGETS_ENV) TARGETS_VIEW=$(word 1,$(subst _, ,$*)) TARGETS_MODE=$(word 2,$(subst _, ,$*)) \
	  TARGETS_CORNER=$(word 3,$(subst _, ,$*)) $(TARGETS_TIMER) scripts/targets/timing.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -5 $(@:.txt=.log); rm -f $@; false; }

# The flat view takes its port references from the top view of its mode and
# corner
$(foreach mode,func shift,$(foreach corner,SS FF,\
  $(eval $(TARGETS_DIR)/timing/flat_$(mode)_$(corner).txt: $(TARGETS_DIR)/timing/top_$(mode)_$(corner).txt)))

check-flat-timing: $(TARGETS_TIMING) scripts/targets/timing_summary.tcl
	@mkdir -p $(TARGETS_DIR)
	@$(call target_check,$(TARGETS_ENV) tclsh scripts/targets/timing_summary.tcl,$(TARGETS_DIR)/timing.log)

# Clock tree at both corners, over the whole cluster
check-clock-tree: $(TARGETS_SPEF) $(TARGETS_TILE).v $(TARGETS_CLUSTER).v
	@mkdir -p $(TARGETS_DIR)
	@status=0; for corner in SS FF; do \
	  $(call target_check,$(TARGETS_ENV) TARGETS_CORNER=$$corner $(TARGETS_TIMER) scripts/targets/clock_tree.tcl,$(TARGETS_DIR)/clock_tree_$$corner.log) \
	    || status=1; \
	done; exit $$status

check-gating: $(TARGETS_TILE).v $(TARGETS_CLUSTER).v
	@mkdir -p $(TARGETS_DIR)
	@$(call target_check,$(TARGETS_ENV) $(TARGETS_OPENROAD) scripts/targets/gating.tcl,$(TARGETS_DIR)/gating.log)

# FULL_LOAD_MW, the full-load power at SS from the power runs, adds the
# leakage share
check-vt: $(TARGETS_TILE).v $(TARGETS_CLUSTER).v
	@mkdir -p $(TARGETS_DIR)
	@$(call target_check,$(TARGETS_ENV) TARGETS_FULL_LOAD_MW=$(FULL_LOAD_MW) $(TARGETS_STA) scripts/targets/threshold.tcl,$(TARGETS_DIR)/threshold.log)

check-channels: $(TARGETS_CLUSTER).def
	@mkdir -p $(TARGETS_DIR)
	@$(call target_check,$(TARGETS_ENV) $(TARGETS_OPENROAD) scripts/targets/channels.tcl,$(TARGETS_DIR)/channels.log)

check-utilization: build/cgra_tile/floorplan/cgra_tile.def build/cgra_tile/synth/cgra_tile.v
	@mkdir -p $(TARGETS_DIR)
	@$(call target_check,$(TARGETS_ENV) $(TARGETS_OPENROAD) scripts/targets/utilization.tcl,$(TARGETS_DIR)/utilization.log)

# Spare groups of both levels: counts, ties, keep-outs, reach and leakage
check-spares: $(TARGETS_TILE).def $(TARGETS_CLUSTER).def
	@mkdir -p $(TARGETS_DIR)
	@status=0; for level in cgra_tile cgra_cluster; do \
	  $(call target_check,$(TARGETS_ENV) TARGETS_LEVEL=$$level $(TARGETS_OPENROAD) scripts/targets/spares.tcl,$(TARGETS_DIR)/spares_$$level.log) \
	    || status=1; \
	done; exit $$status

# The same check on the tile's final layout with its corner group removed and with
# one spare input off its tie net. Both runs must fail.
SPARES_FAULTS_DIR ?= build/targets/spares_faults

spares-faults: build/cgra_tile/final/cgra_tile.def
	@rm -rf $(SPARES_FAULTS_DIR) && mkdir -p $(SPARES_FAULTS_DIR)
	@SPARES_FAULTS_BUILD=$(SPARES_FAULTS_DIR) $(TARGETS_OPENROAD) tests/cases/checks/targets/spares/layouts.tcl \
	  > $(SPARES_FAULTS_DIR)/layouts.log 2>&1 || { tail -5 $(SPARES_FAULTS_DIR)/layouts.log; false; }
	@for fault in missing loose; do \
	  if TARGETS_STAGE=final TARGETS_BUILD=$(SPARES_FAULTS_DIR)/$$fault TARGETS_OUT=$(SPARES_FAULTS_DIR)/$$fault \
	    TARGETS_LEVEL=cgra_tile $(TARGETS_OPENROAD) scripts/targets/spares.tcl > $(SPARES_FAULTS_DIR)/$$fault.log 2>&1; then \
	    echo "FAIL spares: the layout with the $$fault fault passed"; exit 1; \
	  fi; \
	done
	@grep -h '^FAIL' $(SPARES_FAULTS_DIR)/missing.log $(SPARES_FAULTS_DIR)/loose.log
	@grep -q '^FAIL spares/cgra_tile/count: 15 complete groups, 16 planned' $(SPARES_FAULTS_DIR)/missing.log \
	  && grep -q '^FAIL spares/cgra_tile/reach: .* [1-9][0-9]* beyond' $(SPARES_FAULTS_DIR)/missing.log \
	  && grep -q '^FAIL spares/cgra_tile/groups: 15 of 16 ' $(SPARES_FAULTS_DIR)/loose.log \
	  || { echo "FAIL spares: the faults were not reported as expected"; false; }

# Drop maps of both levels from signoff's last ir run
ir-maps:
	@mkdir -p build/targets/ir
	@$(call target_check,TARGETS_OUT=build/targets/ir tclsh scripts/targets/ir_maps.tcl,build/targets/ir/ir_maps.log)

# Every script on the layouts with faults, and the maps on voltages made by hand
targets-faults:
	TARGETS_TIMER="$(TARGETS_TIMER)" scripts/targets/faults.sh

# Hold buffers of the final layouts by path class, at both levels
.PHONY: check-hold-classes hold-classes-faults
HOLD_CLASSES_DIR ?= build/targets/final

check-hold-classes:
	@mkdir -p $(HOLD_CLASSES_DIR)
	@status=0; for level in cgra_tile cgra_cluster; do \
	  $(call target_check,TARGETS_STAGE=final TARGETS_OUT=$(HOLD_CLASSES_DIR) TARGETS_LEVEL=$$level $(TARGETS_TIMER) \
	    scripts/targets/hold_classes.tcl,$(HOLD_CLASSES_DIR)/hold_classes_$$level.log) || status=1; \
	done; exit $$status

# The same script on a hand-written tile whose hold buffers can't all be
# classed, and on a cluster without its database. Both runs must fail.
HOLD_FAULTS_DIR ?= build/targets/hold_faults

hold-classes-faults:
	@rm -rf $(HOLD_FAULTS_DIR) && mkdir -p $(HOLD_FAULTS_DIR)
	@HOLD_FAULTS_BUILD=$(HOLD_FAULTS_DIR) $(TARGETS_TIMER) tests/cases/checks/targets/hold/database.tcl \
	  > $(HOLD_FAULTS_DIR)/database.log 2>&1 || { tail -5 $(HOLD_FAULTS_DIR)/database.log; false; }
	@for level in cgra_tile cgra_cluster; do \
	  if TARGETS_STAGE=final TARGETS_BUILD=$(HOLD_FAULTS_DIR) TARGETS_OUT=$(HOLD_FAULTS_DIR) TARGETS_LEVEL=$$level \
	    $(TARGETS_TIMER) scripts/targets/hold_classes.tcl > $(HOLD_FAULTS_DIR)/$$level.log 2>&1; then \
	    echo "FAIL hold classes: $$level passed the input with faults"; exit 1; \
	  fi; \
	done
	@grep -h '^FAIL' $(HOLD_FAULTS_DIR)/cgra_tile.log $(HOLD_FAULTS_DIR)/cgra_cluster.log
	@grep -q '^FAIL hold/cgra_tile/total: 1 of 3 ' $(HOLD_FAULTS_DIR)/cgra_tile.log \
	  && grep -q '^FAIL hold/inputs: no file .*cgra_cluster.odb' $(HOLD_FAULTS_DIR)/cgra_cluster.log \
	  || { echo "FAIL hold classes: the faults were not reported as expected"; false; }

# Windows that sign-off's drc draws covered together, with the windows that
# earlier draws left in the committed list: make drc-windows
# DRC_LEVEL=cgra_cluster DRC_FOLDERS="OUT1/drc OUT2/drc ..."
.PHONY: drc-windows drc-windows-faults
PYTHON_EXE ?= python3
DRC_LEVEL ?= cgra_cluster
DRC_FOLDERS ?= build/signoff/$(DRC_LEVEL)/drc
DRC_DRAWN ?= runs/drc_windows_$(DRC_LEVEL).txt
DRC_WINDOWS_CASES := tests/cases/checks/targets/drc_windows

drc-windows:
	$(PYTHON_EXE) scripts/targets/drc_windows.py --all --drawn $(DRC_DRAWN) $(DRC_LEVEL) $(DRC_FOLDERS)

# Clips that place on one window each must pass, and a clip that fits
# several windows or none must fail
drc-windows-faults:
	@mkdir -p build/targets
	@$(PYTHON_EXE) scripts/targets/drc_windows.py fault $(DRC_WINDOWS_CASES)/good > build/targets/drc_windows_good.log \
	  || { cat build/targets/drc_windows_good.log; false; }
	@! $(PYTHON_EXE) scripts/targets/drc_windows.py fault $(DRC_WINDOWS_CASES)/bad > build/targets/drc_windows_bad.log
	@! $(PYTHON_EXE) scripts/targets/drc_windows.py --all fault $(DRC_WINDOWS_CASES)/good > build/targets/drc_windows_all.log
	@$(PYTHON_EXE) scripts/targets/drc_windows.py --all --drawn $(DRC_WINDOWS_CASES)/lists/rest.txt fault \
	  $(DRC_WINDOWS_CASES)/good > build/targets/drc_windows_list.log || { cat build/targets/drc_windows_list.log; false; }
	@! $(PYTHON_EXE) scripts/targets/drc_windows.py --drawn $(DRC_WINDOWS_CASES)/lists/bad_line.txt fault \
	  $(DRC_WINDOWS_CASES)/good > build/targets/drc_windows_bad_line.log
	@! $(PYTHON_EXE) scripts/targets/drc_windows.py --drawn $(DRC_WINDOWS_CASES)/lists/bad_grid.txt fault \
	  $(DRC_WINDOWS_CASES)/good > build/targets/drc_windows_bad_grid.log
	@grep -q 'window0.gds: 1 shapes fit columns \[0, 1\] and rows \[0, 1\], not one window' build/targets/drc_windows_bad.log \
	  && grep -q 'window2.gds: no shapes on the routing layers' build/targets/drc_windows_bad.log \
	  && grep -q '^FAIL fault: 4 windows never drawn' build/targets/drc_windows_all.log \
	  && grep -q 'bad_line.txt:4: not a window line' build/targets/drc_windows_bad_line.log \
	  && grep -q "bad_grid.txt: grid (4, 2) differs from the clips' (3, 2)" build/targets/drc_windows_bad_grid.log \
	  || { echo "drc_windows.py did not fail as it must"; cat build/targets/drc_windows_*.log; false; }
	@echo "PASS drc windows: the bad clips failed"
