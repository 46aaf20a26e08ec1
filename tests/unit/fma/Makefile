# FMA unit bench in Verilator, with vectors from the arithmetic model
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/fma
SEED ?= 1
SCALE ?= 1
VECTORS := $(BUILD)/vectors_$(SEED)_$(SCALE).txt
SOURCES := $(ROOT)/rtl/cgra_fma.sv $(ROOT)/tests/unit/fma/tb_cgra_fma.sv

.PHONY: run lint clean

run: $(BUILD)/obj/Vtb_cgra_fma $(VECTORS)
	$(BUILD)/obj/Vtb_cgra_fma +vectors=$(VECTORS)

lint:
	verilator --lint-only -Wall $(ROOT)/rtl/cgra_fma.sv
	verilator --lint-only -Wall --timing --top-module tb_cgra_fma $(SOURCES)

$(VECTORS): gen_vectors.py $(ROOT)/model/cgra_fp.py
	mkdir -p $(BUILD)
	python3 gen_vectors.py --seed $(SEED) --scale $(SCALE) $@

$(BUILD)/obj/Vtb_cgra_fma: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Mdir $(BUILD)/obj --top-module tb_cgra_fma $(SOURCES)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/vectors_*.txt
