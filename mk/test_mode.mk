TEST_MODE_BUILD := $(BUILD)/tm
TEST_MODE_TOP := pickaxe_mdm_test_mode_tb
TEST_MODE_PERIOD := 0.889
TEST_MODE_RUNS := shift capture_dev capture_bs macro_hold return
TEST_MODE_DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TEST_MODE_SOURCES := $(TEST_MODE_DESIGN_FILES) $(wildcard models/*.sv) sim/kit_cells.sv tests/test_mode_tb.sv
TEST_MODE_BINARY := $(TEST_MODE_BUILD)/obj/V$(TEST_MODE_TOP)

.PHONY: test-mode-bench test-mode-bench-build

test-mode-bench-build: $(TEST_MODE_BINARY)

$(TEST_MODE_BINARY): $(TEST_MODE_SOURCES) design.json
	@mkdir -p $(TEST_MODE_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module $(TEST_MODE_TOP) \
		-Mdir $(TEST_MODE_BUILD)/obj $(TEST_MODE_SOURCES) > $(TEST_MODE_BUILD)/build.log 2>&1 \
		|| { tail -40 $(TEST_MODE_BUILD)/build.log; exit 1; }

# a run passes only when its last line, Verilator's closing lines aside, is BENCH PASS
test-mode-bench: $(TEST_MODE_BINARY)
	@failed=0; \
	for run in $(TEST_MODE_RUNS); do \
		log=$(TEST_MODE_BUILD)/$$run.log; \
		start=$$(date +%s%N); \
		$(TEST_MODE_BINARY) +test=$$run +period_ns=$(TEST_MODE_PERIOD) < /dev/null > $$log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
			printf 'pass  %-16s %6d ms\n' $$run $$milliseconds; \
		else \
			printf 'FAIL  %-16s %6d ms\n' $$run $$milliseconds; \
			grep -m 5 -e 'BENCH FAIL' -e '%Error' $$log; \
			failed=1; \
		fi; \
	done; \
	exit $$failed
