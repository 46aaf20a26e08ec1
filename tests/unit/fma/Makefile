# FMA unit bench in Verilator, with vectors from the arithmetic model
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/fma
SEED ?= 1
SCALE ?= 1
VECTORS := $(BUILD)/vectors_$(SEED)_$(SCALE).txt
SOURCES := $(ROOT)/rtl/cgra_fma.sv $(ROOT)/tests/unit/fma/tb_cgra_fma.sv

.PHONY: run run-bad long long-bad lint clean

run: $(BUILD)/obj/Vtb_cgra_fma $(VECTORS)
	$(BUILD)/obj/Vtb_cgra_fma +vectors=$(VECTORS)
	python3 alignment.py $(VECTORS)

# One alignment class left out, which the count must report
run-bad:
	mkdir -p $(BUILD)
	! python3 alignment.py $(ROOT)/tests/cases/checks/fma/align_no_bit6.txt > $(BUILD)/run_bad.log 2>&1
	grep -q '^FAIL: no hits in class align_product_larger_bit6_add$$' $(BUILD)/run_bad.log
	test "$$(grep -c '^FAIL' $(BUILD)/run_bad.log)" = 1
	@echo "run-bad: the count failed on the fault case as expected"

# Random run at volume, with the corner classes counted from the model
LONG_SEED ?= 1
LONG_FLOOR := 1000000
BENCH := $(BUILD)/obj/Vtb_cgra_fma

long: $(BENCH)
	python3 run_long.py --bench $(BENCH) --seed $(LONG_SEED) --floor $(LONG_FLOOR) \
		--out $(BUILD)/long_$(LONG_SEED).txt

# One changed sum and far too few operations, which the long run must report
long-bad: $(BENCH)
	! python3 run_long.py --bench $(BENCH) --floor $(LONG_FLOOR) \
		--vectors $(ROOT)/tests/cases/checks/fma/one_bad_sum.txt > $(BUILD)/long_bad.log 2>&1
	grep -q '^FAIL: mismatches between the RTL and the model: 1$$' $(BUILD)/long_bad.log
	grep -q '^FAIL: vector lines that disagree with the model: 1 (first at line 4,' $(BUILD)/long_bad.log
	grep -q '^FAIL: operations checked: 8, below the floor of $(LONG_FLOOR)$$' $(BUILD)/long_bad.log
	grep -q '^FAIL: no hits in class sum_underflow$$' $(BUILD)/long_bad.log
	grep -q '^FAIL: no hits in class align_acc_larger_bit6_subtract$$' $(BUILD)/long_bad.log
	@echo "long-bad: the long run failed on the fault case as expected"

lint:
	verilator --lint-only -Wall $(ROOT)/rtl/cgra_fma.sv
	verilator --lint-only -Wall --timing --top-module tb_cgra_fma $(SOURCES)

$(VECTORS): gen_vectors.py alignment.py $(ROOT)/model/cgra_fp.py
	mkdir -p $(BUILD)
	python3 gen_vectors.py --seed $(SEED) --scale $(SCALE) $@

$(BUILD)/obj/Vtb_cgra_fma: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Mdir $(BUILD)/obj --top-module tb_cgra_fma $(SOURCES)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/vectors_*.txt $(BUILD)/long_*.txt $(BUILD)/long_bad.log \
		$(BUILD)/run_bad.log
