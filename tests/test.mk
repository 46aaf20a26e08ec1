# Unit tests, the case files and every testbench run: the project's test command

.PHONY: test test-model test-cases test-fma test-fma-long test-tile test-tile-bad test-bench test-bench-bad

test: test-model test-cases test-fma test-tile test-tile-bad test-bench test-bench-bad

test-model:
	python3 -m unittest discover -s model -t .

test-cases:
	python3 -m model.gen_cases --check

test-fma:
	$(MAKE) -C tests/unit/fma run

# A million random operations against the model, run by make signoff
test-fma-long:
	$(MAKE) -C tests/unit/fma long long-bad

# The tile alone at its pins, and its bench on a wrong expected sum
test-tile:
	$(MAKE) -C tests/unit/tile run

test-tile-bad:
	$(MAKE) -C tests/unit/tile bad

# Every run again with the check at every tile's pins, which sign-off's bench
# may not hold
test-bench:
	python3 tests/run_bench.py
	python3 tests/run_bench.py --define TILE_NOC_PINS

# The runner must report a run that fails
test-bench-bad:
	mkdir -p build/test
	! python3 tests/run_bench.py tests/cases/checks/bench/design.json > build/test/bench_bad.log 2>&1
	grep -q '^FAIL test=no_such_run' build/test/bench_bad.log
