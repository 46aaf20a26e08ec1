# Tile unit bench in Verilator, with a pin script and expected words from the model
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/tile
RTL ?= $(ROOT)/rtl
FAULT := $(ROOT)/tests/cases/checks/tile/wrong_sum.txt
SOURCES := $(addprefix $(RTL)/,cgra_pkg.sv cgra_clock_gate.sv cgra_switch.sv cgra_operand.sv \
	cgra_fma.sv cgra_context_slot.sv cgra_context_store.sv cgra_pe.sv cgra_noc_slice.sv \
	cgra_tile.sv) $(ROOT)/tb/models/icg_cell.v $(ROOT)/tests/unit/tile/tb_cgra_tile.sv
BENCH := $(BUILD)/obj/Vtb_cgra_tile

# Seeds of make test, and the longer list of make signoff
SEEDS ?= 1 2 3 4
SIGNOFF_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 \
	31 32 33 34 35 36 37 38 39 40
SEED_RUNS := $(addprefix seed-,$(sort $(SEEDS) $(SIGNOFF_SEEDS)))

.PHONY: run signoff bad clean $(SEED_RUNS)
.PRECIOUS: $(BUILD)/script_%.txt

run: $(addprefix seed-,$(SEEDS))

signoff: $(addprefix seed-,$(SIGNOFF_SEEDS))

$(SEED_RUNS): seed-%: $(BENCH) $(BUILD)/script_%.txt
	$(BENCH) +script=$(BUILD)/script_$*.txt +seed=$*

# The bench must reject a script with one wrong sum
bad: $(BENCH)
	! $(BENCH) +script=$(FAULT) > $(BUILD)/bad.log 2>&1
	grep -q 'res_out row 0 is 940400000, expected 940800000' $(BUILD)/bad.log

$(BUILD)/script_%.txt: gen_script.py $(ROOT)/model/cgra_fp.py $(ROOT)/model/cgra_model.py
	mkdir -p $(BUILD)
	python3 gen_script.py --seed $* $@

$(BENCH): $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Mdir $(BUILD)/obj --top-module tb_cgra_tile $(SOURCES)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/script_*.txt $(BUILD)/bad.log
