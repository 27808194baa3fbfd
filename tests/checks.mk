# own checks on the netlists
CHECKS_DIR = $(BUILD)/checks
SCAN_NETLIST ?= $(BUILD)/place/$(TOP).v

.PHONY: check-scan check-scan-selftest check-xprop check-xprop-selftest

# scan shift through every chain of the stitched netlist
check-scan:
	python3 tests/scan/shift.py $(SCAN_NETLIST) --out $(CHECKS_DIR)/scan/shift

# the same on a copy with one chain cut and on a copy with one BIST pin past its gate, each of which must fail
check-scan-selftest:
	python3 tests/scan/selftest.py $(SCAN_NETLIST) --out $(CHECKS_DIR)/scan/selftest

# four-state reset of the RTL
check-xprop:
	python3 tests/xprop/xprop.py --out $(CHECKS_DIR)/xprop/rtl

# the same on a copy whose slot counter has lost its reset, which must fail
check-xprop-selftest:
	python3 tests/xprop/selftest.py --out $(CHECKS_DIR)/xprop/selftest

.PHONY: check-bench-runs

# the bench's twelve runs as release 1.3 named them, then copies with a run dropped, a seed changed, a run added,
# two runs swapped and a period added, each of which must fail
check-bench-runs:
	python3 tests/bench/runs.py check design.json tests/bench/runs.txt
	python3 tests/bench/selftest.py design.json tests/bench/runs.txt --out $(CHECKS_DIR)/bench
