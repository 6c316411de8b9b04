# Unit tests below the top's testbench, included at the end of the Makefile
# Each script prints a last line NAME PASS or NAME FAIL and exits nonzero on a failure.

test-slice:
	NUM_THREADS=$(NUM_THREADS) tests/slice/run.sh $(BUILD)/slice_unit

test-solver:
	NUM_THREADS=$(NUM_THREADS) tests/solver/run.sh $(BUILD)/solver_unit

test-top-dev:
	NUM_THREADS=$(NUM_THREADS) tests/top_dev/run.sh $(BUILD)/top_dev

test-units: test-slice test-solver test-top-dev

.PHONY: test-slice test-solver test-top-dev test-units
