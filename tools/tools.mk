# Tool commands behind the Makefile's stages: gatesyn for synthesis, laypnr
# for floorplan, placement and block views, eqcheck for equivalence

THREADS := 4

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SDC_HELPER_DIR ?= /opt/signoff
export THREADS

# Slow-corner Liberty, as flow/common/platform.tcl lists it
SS_LIBS := $(shell echo 'source flow/common/platform.tcl; puts [liberty_files SS]' | tclsh)

TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# $(call synthesize,LOG): tools/synth.tcl for the level in the environment
synthesize = gatesyn --run-record $(1:.log=.json) tools/synth.tcl > $(1) 2>&1 || { tail -30 $(1); false; }

# $(call route,SCRIPT,LOG): one stage script in a session of its own
route = laypnr -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

# $(call prove,NETLIST,HINTS,FOLDER): netlist against the RTL of the level
prove = tools/prove.sh $(1) $(2) $(3) "$(SS_LIBS)"

# $(call picture,DEF,PNG,UM_PER_PIXEL): OpenROAD's viewer without a display
picture = PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_RESOLUTION=$(3) QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit flow/common/picture.tcl > $(dir $(2))picture.log 2>&1

# $(call stream,DEF,TOP,LEFS,CELL_GDS,GDS,BLOCK_GDS): KLayout reads the DEF
# with the platform's layer map and places each cell as an instance of its
# own GDS, and each hardened block as its own GDS (flow/common/stream.py).
# The technology file is written beside the GDS, with its LEF paths counted
# from the DEF's folder, as KLayout reads them.
stream = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(5:.gds=.lyt) --lef-files $(3) --reference-dir $(dir $(1)) && \
  klayout -zz -rd tech_file=$(5:.gds=.lyt) -rd in_def=$(1) -rd design_name=$(2) -rd cell_gds="$(4)" \
    -rd block_gds="$(6)" -rd allow_empty='fakeram.*' -rd out_file=$(5) \
    -r flow/common/stream.py > $(5:.gds=_stream.log) 2>&1 || { tail -20 $(5:.gds=_stream.log); rm -f $(5); false; }

# $(call timer,THREADS): the router's session as the timer of the flat
# cluster (both levels' netlists, the tiles' parasitics by read_spef -path),
# where sta crashed on the final databases in mode func
timer = laypnr -no_splash -threads $(1) -exit
