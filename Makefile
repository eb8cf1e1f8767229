# mcd build and sign-off

SHELL := /bin/bash
PYTHON ?= python3

# Sign-off of each grade on the one layout: configuration, functional constraints and the
# folders of the full and the release run
signoff_config_1g = signoff/mcd_1g.toml
signoff_config_850 = signoff/mcd.toml
signoff_sdc_1g = constraints/func_1g.sdc
signoff_sdc_850 = constraints/func.sdc
signoff_full_1g = build/signoff-full-1g
signoff_full_850 = build/signoff-full
signoff_release_1g = build/signoff-release-1g
signoff_release_850 = build/signoff-release

# Grade whose full run the reports, the DRC draws and the extraction comparison read
SIGNOFF_GRADE ?= 1g
SIGNOFF_CONFIG ?= $(signoff_config_$(SIGNOFF_GRADE))
SIGNOFF_SDC ?= $(signoff_sdc_$(SIGNOFF_GRADE))
SIGNOFF_OUT ?= $(signoff_full_$(SIGNOFF_GRADE))

.PHONY: all cases test ci signoff clean

all: test

# Case files from the stimulus and the reference model
cases:
	$(PYTHON) tests/stimulus.py
	$(PYTHON) model/make_cases.py

-include tools/tools.mk
-include tests/bench.mk
-include flow/flow.mk
-include flow/extraction.mk
-include flow/grade.mk
-include tests/scan.mk
-include tests/proofs.mk

# Checks of every landing, in six sequences side by side: the function checks at each grade,
# the flow through placement with its checks, the early sign-off and the ECO stage, which start
# on the flow's build once the target named by after: has passed, and the compact placement
# with its checks and early sign-off, which starts once the shared synthesis is built. The 1 GHz testbench
# waits for check-cases, which writes the case files again.
CHECKS_FUNCTION = check-models check-cases check-function
CHECKS_FUNCTION_1G = after:check-cases check-function-1g
CHECKS_FLOW = macro-set-test synth global-place flow-ci flow-ci-test flow-check-test equivalence-place equivalence-test dft-checks
CHECKS_EARLY = after:global-place flow-early
CHECKS_ECO = after:flow-ci eco-test
CHECKS_COMPACT = after:synth ci-compact early-compact

# Threads pinned in CI: 4 jobs for each testbench run and for each grade's early sign-off, and
# 3 threads in each layout sequence. The layout tools and the proof keep about half their
# threads busy, so the load stays near the 15 cores (about 20 while all six sequences run).
# The early sign-off gets 4 jobs because with fewer it runs its two audit sessions one after
# the other, and each takes 4 to 7 minutes.
CHECK_THREADS = FUNCTION_JOBS=4 FLOW_THREADS=3 EARLY_JOBS=4

.PHONY: check check-models check-cases check-function check-function-1g

check:
	@MAKE="$(MAKE) $(CHECK_THREADS)" bash tests/run_checks.sh "$(CHECKS_FUNCTION)" "$(CHECKS_FUNCTION_1G)" \
	    "$(CHECKS_FLOW)" "$(CHECKS_EARLY)" "$(CHECKS_ECO)" "$(CHECKS_COMPACT)"

# Reference model self-tests
check-models:
	$(PYTHON) model/sweep.py
	$(PYTHON) model/front.py

# Committed stimulus and traces equal the ones the generators write now
check-cases: cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

# Testbench, coverage and mutants at each grade's core period
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_JOBS ?= 8

check-function:
	signoff run signoff/mcd.toml --only $(FUNCTION_CHECKS) --out build/ci/function -j $(FUNCTION_JOBS)

check-function-1g:
	signoff run signoff/mcd_1g.toml --only $(FUNCTION_CHECKS) --out build/ci/function-1g -j $(FUNCTION_JOBS)

# Continuous integration
ci:
	bash .ci/run

# Layout to GDS, hand-off views and the project's own checks of the final layout
SIGNOFF_JOBS ?= 8

.PHONY: layout-checks release

layout-checks:
	$(MAKE) --no-print-directory finish views picture
	$(MAKE) --no-print-directory views-check
	$(MAKE) --no-print-directory abstract-check abstract-check-test
	$(MAKE) --no-print-directory -j 4 views-check-test
	$(MAKE) --no-print-directory target-checks target-checks-test
	$(MAKE) --no-print-directory dft-checks SCAN_STAGE=8_final

# Full sign-off of both grades from a clean checkout, one run after the other because each
# takes about 30 GB of memory, then the worst setup groups and each clock's slack of each run.
# A failed run is noted and the other grade still runs, so that one sign-off shows both
# verdicts.
# SIGNOFF_FLAGS=--record writes each run's figures into runs/signoff.csv under its name.
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED = build/signoff-failed

signoff: layout-checks
	rm -f $(SIGNOFF_FAILED)
	signoff run $(signoff_config_1g) $(SIGNOFF_FLAGS) --out $(signoff_full_1g) -j $(SIGNOFF_JOBS) || echo $(signoff_config_1g) >> $(SIGNOFF_FAILED)
	signoff run $(signoff_config_850) $(SIGNOFF_FLAGS) --out $(signoff_full_850) -j $(SIGNOFF_JOBS) || echo $(signoff_config_850) >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory path-report clock-slack SIGNOFF_GRADE=1g SIGNOFF_OUT=$(signoff_full_1g) \
	    || echo "reports of $(signoff_full_1g)" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory path-report clock-slack SIGNOFF_GRADE=850 SIGNOFF_OUT=$(signoff_full_850) \
	    || echo "reports of $(signoff_full_850)" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then sed 's/^/signoff: FAIL  /' $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: both grades ran and reported"

# Further draws of the sign-off's DRC windows on the final layout after make signoff, with
# the sign-off command's --seed, one after another; then the windows of the die that these
# draws and the sign-off run of SIGNOFF_GRADE covered together. The checks of the layout are
# the same in both configurations, so the draws use that grade's alone.
DRC_SEEDS ?= 2 3 4 5 6 7 8 9 10 11
DRC_DRAWS = build/drc-draws

.PHONY: drc-draws drc-windows

drc-draws:
	for seed in $(DRC_SEEDS); do \
	    signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed --out $(DRC_DRAWS)/seed$$seed -j $(SIGNOFF_JOBS) || exit 1; \
	done
	$(MAKE) --no-print-directory drc-windows

drc-windows:
	klayout -zz -r flow/drc_windows.py -rd folders="$(SIGNOFF_OUT)/drc $(foreach seed,$(DRC_SEEDS),$(DRC_DRAWS)/seed$(seed)/drc)" \
	    -rd def=$(FLOW_OUT)/8_final.def -rd lef="$(wildcard $(FLOW_PLATFORM)/lef/fakeram_256x64.lef)"

# Worst setup and hold slack of each clock, mode and corner in the sign-off report
CLOCK_SLACK_TABLE = $(FLOW_DIR)/slack/clock_slack_$(SIGNOFF_GRADE).tsv

.PHONY: clock-slack

clock-slack:
	mkdir -p $(dir $(CLOCK_SLACK_TABLE))
	$(PYTHON) flow/clock_slack.py $(SIGNOFF_OUT) > $(CLOCK_SLACK_TABLE).new
	mv $(CLOCK_SLACK_TABLE).new $(CLOCK_SLACK_TABLE)
	column -t -s "$$(printf '\t')" $(CLOCK_SLACK_TABLE)

# Release: the sign-off of both grades with the release bars, one after the other, then the
# views with both reports and their checksums. The release bars compare the figures with the
# record, so the record is written by a run of its own (make signoff with SIGNOFF_FLAGS=--record).
RELEASE_VERSION ?= 2.1

release: layout-checks
	signoff run $(signoff_config_1g) --release --out $(signoff_release_1g) -j $(SIGNOFF_JOBS)
	signoff run $(signoff_config_850) --release --out $(signoff_release_850) -j $(SIGNOFF_JOBS)
	RELEASE_VERSION=$(RELEASE_VERSION) bash flow/release.sh $(signoff_release_1g)/report.json $(signoff_release_850)/report.json

# Sign-off of the compact derivative from a clean checkout: its own layout from the shared
# synthesis, its checks, the run with its figures recorded, and its worst paths and clock slack
COMPACT_RELEASE_VERSION = 3.1
signoff_release_compact = build/signoff-release-compact

.PHONY: signoff-compact release-compact

signoff-compact: layout-checks-compact
	rm -f $(COMPACT_SIGNOFF).failed
	signoff run $(COMPACT_CONFIG) --record --out $(COMPACT_SIGNOFF) -j $(SIGNOFF_JOBS) || touch $(COMPACT_SIGNOFF).failed
	$(MAKE) --no-print-directory compact-path-report compact-clock-slack SIGNOFF_GRADE=compact
	@if [ -e $(COMPACT_SIGNOFF).failed ]; then rm $(COMPACT_SIGNOFF).failed; echo "signoff-compact: FAIL  $(COMPACT_CONFIG)"; exit 1; fi
	@echo "signoff-compact: $(COMPACT_CONFIG) ran and reported"

# Release of the compact derivative: its sign-off with the release bars, then its views and
# report with their checksums
release-compact: layout-checks-compact
	signoff run $(COMPACT_CONFIG) --release --out $(signoff_release_compact) -j $(SIGNOFF_JOBS)
	RELEASE_VERSION=$(COMPACT_RELEASE_VERSION) RELEASE_CONFIGS=mcd_compact RELEASE_MODES="$(COMPACT_MODES)" \
	    FLOW_VIEWS=$(COMPACT_DIR)/views bash flow/release.sh $(signoff_release_compact)/report.json

clean:
	rm -rf build/*
