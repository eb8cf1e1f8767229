# Testbench build and runs in Verilator
#
#   make -f tests/bench.mk            stimulus, build, every run of design.json
#   make -f tests/bench.mk run RUNS="+test=directed"
#   make -f tests/bench.mk selftest   the decomposition check on its own

BENCH_DIR ?= build/bench
JOBS ?= 3
PERIOD_NS ?= $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

DESIGN_FILES := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_TOP := $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
BENCH_BINARY := $(BENCH_DIR)/obj/$(BENCH_TOP)
SELFTEST_BINARY := $(BENCH_DIR)/selftest/mcd_decompose_tb

.PHONY: all stimulus cases build run selftest clean

all: run

stimulus:
	python3 tests/stimulus.py

cases: stimulus
	python3 model/make_cases.py

$(BENCH_BINARY): $(DESIGN_FILES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(JOBS) \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(DESIGN_FILES)

build: $(BENCH_BINARY)

# Each run logs to its own file, and the summary counts the runs whose last line is BENCH PASS
run: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(BENCH_DIR)/runs.txt
	@if [ -n "$(RUNS)" ]; then echo "$(RUNS)" > $(BENCH_DIR)/runs.txt; fi
	@passed=0; failed=0; \
	while read -r arguments; do \
		name=$$(echo "$$arguments" | tr -d '+' | tr ' =' ',='); \
		log=$(BENCH_DIR)/logs/$$name.log; \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) $$arguments +period_ns=$(PERIOD_NS) > $$log 2>&1 < /dev/null; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then result=pass; passed=$$((passed + 1)); \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-32s %-5s %6.2f s  %s\n' "$$name" $$result $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(SELFTEST_BINARY): tb/mcd_tb_pkg.sv tb/mcd_decompose_tb.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(JOBS) \
		--top-module mcd_decompose_tb -Mdir $(BENCH_DIR)/selftest -o mcd_decompose_tb $^

selftest: $(SELFTEST_BINARY)
	$(SELFTEST_BINARY) | grep -v '^- '

clean:
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/selftest $(BENCH_DIR)/logs
