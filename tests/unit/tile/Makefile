# Tile unit bench in Verilator, with a pin script and expected words from the model
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/tile
RTL ?= $(ROOT)/rtl
SEED ?= 1
SCRIPT := $(BUILD)/script_$(SEED).txt
FAULT := $(ROOT)/tests/cases/checks/tile/wrong_sum.txt
SOURCES := $(addprefix $(RTL)/,cgra_pkg.sv cgra_clock_gate.sv cgra_switch.sv cgra_operand.sv \
	cgra_fma.sv cgra_context_slot.sv cgra_context_store.sv cgra_pe.sv cgra_noc_slice.sv \
	cgra_tile.sv) $(ROOT)/tb/models/icg_cell.v $(ROOT)/tests/unit/tile/tb_cgra_tile.sv

.PHONY: run bad clean

run: $(BUILD)/obj/Vtb_cgra_tile $(SCRIPT)
	$(BUILD)/obj/Vtb_cgra_tile +script=$(SCRIPT) +seed=$(SEED)

# The bench must reject a script with one wrong sum
bad: $(BUILD)/obj/Vtb_cgra_tile
	! $(BUILD)/obj/Vtb_cgra_tile +script=$(FAULT) > $(BUILD)/bad.log 2>&1
	grep -q 'res_out row 0 is 940400000, expected 940800000' $(BUILD)/bad.log

$(SCRIPT): gen_script.py $(ROOT)/model/cgra_fp.py $(ROOT)/model/cgra_model.py
	mkdir -p $(BUILD)
	python3 gen_script.py --seed $(SEED) $@

$(BUILD)/obj/Vtb_cgra_tile: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Mdir $(BUILD)/obj --top-module tb_cgra_tile $(SOURCES)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/script_*.txt $(BUILD)/bad.log
