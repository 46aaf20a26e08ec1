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

.PHONY: handoff pictures-units

# The cluster's views are the only stage the hand-off may run. The final
# layouts and the tile's views are taken as they are (make -o), so that a
# checkout whose flow differs from the build's never starts a layout stage
# here or changes a file that sign-off judged.
handoff:
	@for layout in $(HANDOFF_LAYOUTS); do \
	  test -f $$layout || { echo "handoff: $$layout is missing, so both levels must be built and signed off first"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_KEPT)) $(HANDOFF_VIEWS)
	$(HANDOFF_PYTHON) scripts/handoff/collect.py --build build --out $(HANDOFF_DIR) \
	  --power-label "$(SIM_POWER_LABEL)" $(addprefix --block ,$(HANDOFF_BLOCKS))

# Routed tile with its cells coloured by unit, from the final DEF as it is
pictures-units:
	@test -f build/cgra_tile/final/cgra_tile.def || { echo "pictures-units: the tile has no final DEF"; exit 1; }
	$(MAKE) --no-print-directory -o build/cgra_tile/final/cgra_tile.odb build/pictures/cgra_tile_units.png

build/pictures/cgra_tile_units.png: build/cgra_tile/final/cgra_tile.def scripts/pictures/units.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/pictures/units.py --def $< $(addprefix --lef ,$(KIT_LEFS)) --out $@ \
	  > $(@:.png=.log) 2>&1 || { tail -5 $(@:.png=.log); rm -f $@; false; }
