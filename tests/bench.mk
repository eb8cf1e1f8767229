# Testbench build and runs
#
#   make -f tests/bench.mk bench                      every run of design.json
#   make -f tests/bench.mk bench BENCH_RUNS="+test=directed"
#   make -f tests/bench.mk bench BENCH_DESIGN=design_1g.json    the runs at the 1 GHz core period
#   make -f tests/bench.mk bench-selftest             the decomposition check on its own
#   make -f tests/bench.mk bench-stimulus             rewrite tests/cases/*.stim.json

-include tools/tools.mk

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 3
BENCH_DESIGN ?= design.json
BENCH_PERIOD_NS ?= $(shell python3 -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['clocks'][0]['period_ns'])")

BENCH_SOURCES := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_TOP := $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
BENCH_BINARY := $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_SELFTEST := $(BENCH_DIR)/selftest/mcd_decompose_tb
BENCH_COMPILE = $(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --build-jobs $(BENCH_JOBS)

.PHONY: bench bench-build bench-stimulus bench-selftest bench-clean

# Each run logs to its own file, and the summary counts the runs whose last line is BENCH PASS
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@python3 -c "import json; print('\n'.join(json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))" > $(BENCH_DIR)/runs.txt
	@if [ -n "$(BENCH_RUNS)" ]; then echo "$(BENCH_RUNS)" > $(BENCH_DIR)/runs.txt; fi
	@passed=0; failed=0; \
	while read -r arguments; do \
		name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
		log=$(BENCH_DIR)/logs/$$name.log; \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then result=pass; passed=$$((passed + 1)); \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-28s %-5s %6.2f s  %s\n' "$$name" $$result $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(BENCH_BINARY): $(BENCH_SOURCES) $(wildcard tb/*.svh) design.json
	$(BENCH_COMPILE) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(BENCH_SOURCES)

bench-build: $(BENCH_BINARY)

bench-stimulus:
	python3 tests/stimulus.py

$(BENCH_SELFTEST): tb/mcd_tb_pkg.sv tb/mcd_decompose_tb.sv
	$(BENCH_COMPILE) --top-module mcd_decompose_tb -Mdir $(BENCH_DIR)/selftest -o mcd_decompose_tb $^

bench-selftest: $(BENCH_SELFTEST)
	@$(BENCH_SELFTEST) | grep -v '^- ' | tee $(BENCH_DIR)/selftest.log
	@[ "$$(tail -n 1 $(BENCH_DIR)/selftest.log)" = "BENCH PASS" ]

bench-clean:
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/selftest $(BENCH_DIR)/logs
