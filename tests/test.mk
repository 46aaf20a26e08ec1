# Unit tests, the case files and every testbench run: the project's test command

.PHONY: test test-model test-cases test-fma test-fma-long test-tile test-tile-long test-tile-bad test-bench test-bench-bad \
  test-bench-lines test-reach-bad test-status-lines test-route-bad test-route-table test-route-whole test-route-whole-bad test-bench-runs

test: test-model test-cases test-fma test-tile test-tile-bad test-bench test-bench-bad test-bench-lines \
  test-reach-bad test-status-lines test-route-bad test-route-whole-bad test-bench-runs

test-model:
	python3 -m unittest discover -s model -t .

test-cases:
	python3 -m model.gen_cases --check

test-fma:
	$(MAKE) -C tests/unit/fma run run-bad

# A million random operations against the model, run by make signoff
test-fma-long:
	$(MAKE) -C tests/unit/fma long long-bad

# The tile alone at its pins, and its bench on a wrong expected sum
test-tile:
	$(MAKE) -C tests/unit/tile run

# The tile bench on forty seeds, run by make signoff
test-tile-long:
	$(MAKE) -C tests/unit/tile signoff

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

# Faults in the bench's own lines (T, K and M) and in what they check: every
# run of the fault set must fail
test-bench-lines:
	mkdir -p build/test
	! python3 tests/run_bench.py tests/cases/checks/bench_lines/design.json --out build/test/bench_lines \
	  > build/test/bench_lines.log 2>&1
	grep -q '^bench: 0 passed, 6 failed' build/test/bench_lines.log
	cat build/test/bench_lines/design/*.log | grep -c \
	  -e 'is not a declared class: K 2 6 Cancel_Zero' -e 'is not a memory test start: M 1' \
	  -e 'declared class never credited: PE and class 2 6 cancel_zero' -e 'credits no sum: T 2 6 cancel_zero' \
	  -e 'empty case name in +play=pair_tile,,pair_tile' -e '+test=cases needs +play=' | grep -qx 6

# A declared class that no sum credits must fail the case
test-reach-bad:
	python3 -m model.gen_reach --check
	mkdir -p build/test
	! tools/sim.sh --top cgra_tb --log build/test/reach_bad.log -f tb/bench.f \
	  +test=case +case=reach_uncredited +cases=tests/cases/checks/reach
	grep -q '^REACH reach_uncredited 2 5 nan 0$$' build/test/reach_bad.log
	grep -q '^BENCH FAIL' build/test/reach_bad.log

# A routing class that its set does not prove must be refused by the
# generator and fail the case
test-route-bad:
	python3 -m model.gen_route --check-fault
	mkdir -p build/test
	! tools/sim.sh --top cgra_tb --log build/test/route_bad.log -f tb/bench.f \
	  +test=case +case=route_unproven +cases=tests/cases/checks/route
	grep -q '^REACH route_unproven 0 0 out_e_0_s0 0$$' build/test/route_bad.log
	grep -q '^BENCH FAIL' build/test/route_bad.log

# The routing table under every timing choice and source gaps, run by make
# signoff (about 70 s)
test-route-table:
	python3 -m model.gen_route

# Every credited routing value changed to each other value in the whole
# cluster model, run by make signoff (about 100 s at 8 jobs)
ROUTE_WHOLE_JOBS ?= 4
test-route-whole:
	python3 -m model.route_whole --jobs $(ROUTE_WHOLE_JOBS)

# Values whose change in the first segment no whole run shows must fail
test-route-whole-bad:
	mkdir -p build/test
	! python3 -m model.route_whole --jobs $(ROUTE_WHOLE_JOBS) \
	  --credits tests/cases/checks/route_whole/unshown.txt > build/test/route_whole_bad.log 2>&1
	grep -q '^reach_route_a: 0 of 1 changed runs shown' build/test/route_whole_bad.log
	grep -q '^reach_route_b: 0 of 4 changed runs shown' build/test/route_whole_bad.log
	grep -q '^reach_route_c: 0 of 1 changed runs shown' build/test/route_whole_bad.log
	grep -q '^FAIL route_whole: 3 cases' build/test/route_whole_bad.log

# Faults in the S and R lines and in the status checks they make: every run
# of the fault set must fail
test-status-lines:
	mkdir -p build/test
	! python3 tests/run_bench.py tests/cases/checks/status_lines/design.json --out build/test/status_lines \
	  > build/test/status_lines.log 2>&1
	grep -q '^bench: 0 passed, 5 failed' build/test/status_lines.log
	cat build/test/status_lines/design/*.log | grep -c \
	  -e 'case wrong_block: status pair_error is 1, expected 0' \
	  -e 'case missing_block: an S line without a status block' \
	  -e 'case extra_block: 2 of 3 status blocks checked' \
	  -e 'is not a status block: S 0 0 0 1' -e 'takes no argument: R 1' | grep -qx 5

# Sign-off plays the same bench runs at both levels, and a tile file that
# lacks one must fail
test-bench-runs:
	python3 tests/bench_runs.py design.json designs/cgra_tile.json
	mkdir -p build/test
	! python3 tests/bench_runs.py design.json tests/cases/checks/bench_runs/cgra_tile.json \
	  > build/test/bench_runs_bad.log 2>&1
	grep -q "^FAIL run '+test=cases +play=reach_fma,reach_resume,reach_send,reach_align,reach_route_a,reach_route_b,reach_route_c,drops,pair_errors,overruns' of design.json is missing" \
	  build/test/bench_runs_bad.log
