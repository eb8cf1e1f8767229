# mcd build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_OUT ?= build/signoff-full

.PHONY: all cases test ci signoff clean

all: test

# Case files from the stimulus and the reference model
cases:
	$(PYTHON) tests/stimulus.py
	$(PYTHON) model/make_cases.py

-include tools/tools.mk
-include tests/bench.mk
-include flow/flow.mk

# Continuous integration
ci:
	bash .ci/run

# Full sign-off from a clean checkout
signoff:
	signoff run signoff/mcd.toml --out $(SIGNOFF_OUT)

clean:
	rm -rf build/*
