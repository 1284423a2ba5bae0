BENCH_BUILD := $(BUILD)/bench
BENCH_TOP := pickaxe_mdm_tb
BENCH_PERIOD := 0.889
BENCH_DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_SOURCES := $(BENCH_DESIGN_FILES) $(wildcard models/*.sv) sim/kit_cells.sv $(BENCH_FILES)
BENCH_BINARY := $(BENCH_BUILD)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) design.json
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_TOP) \
		-Mdir $(BENCH_BUILD)/obj $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
		|| { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

# every run goes ahead so that one report lists all failures, and Verilator's closing lines are skipped
bench: $(BENCH_BINARY)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' \
		> $(BENCH_BUILD)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
		name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
		log=$(BENCH_BUILD)/$$name.log; \
		start=$$(date +%s%N); \
		$(BENCH_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
			printf 'pass  %-24s %6d ms\n' $$name $$milliseconds; \
		else \
			printf 'FAIL  %-24s %6d ms\n' $$name $$milliseconds; \
			grep -m 5 -e 'BENCH FAIL' -e '%Error' $$log; \
			failed=1; \
		fi; \
	done < $(BENCH_BUILD)/runs.txt; \
	exit $$failed
