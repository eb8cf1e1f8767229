# Abstract of mcd against release 1.0's

ABSTRACT_TABLE ?= flow/abstract.tsv
ABSTRACT_LEF ?= $(FLOW_VIEWS)/mcd.lef

.PHONY: abstract-table abstract-check abstract-check-test

# Reference table from a released abstract: make abstract-table ABSTRACT_TABLE_LEF=.../mcd.lef
ABSTRACT_TABLE_LEF ?=
ABSTRACT_TABLE_RELEASE ?= 1.0
ABSTRACT_TABLE_COMMIT ?= 12fb5d7

abstract-table:
	test -s "$(ABSTRACT_TABLE_LEF)"
	python3 flow/abstract.py table --lef $(ABSTRACT_TABLE_LEF) --release $(ABSTRACT_TABLE_RELEASE) --commit $(ABSTRACT_TABLE_COMMIT) --out $(ABSTRACT_TABLE)

# Pins, supply pins and outline of the built abstract against the table
abstract-check:
	python3 flow/abstract.py check --table $(ABSTRACT_TABLE) --lef $(ABSTRACT_LEF)

# Damage copies of the built abstract and expect the check to fail on a moved pin, a wider
# outline, a line without its semicolon, a missing abstract and a missing table, and to pass a
# changed obstruction with a note
ABSTRACT_TEST = $(FLOW_DIR)/abstract_test
ABSTRACT_TEST_PIN ?= vtx_valid

define abstract_expect_failure
	if python3 flow/abstract.py check --table $(2) --lef $(ABSTRACT_TEST)/$(1).lef > $(ABSTRACT_TEST)/$(1).log; then \
	    cat $(ABSTRACT_TEST)/$(1).log; echo "abstract-check-test: the check passed $(3)"; exit 1; fi
	grep "FAIL" $(ABSTRACT_TEST)/$(1).log
	grep -q $(4) $(ABSTRACT_TEST)/$(1).log
	@echo "abstract-check-test: the check failed on $(3), as it must"
endef

abstract-check-test:
	test -s $(ABSTRACT_LEF)
	rm -rf $(ABSTRACT_TEST) && mkdir -p $(ABSTRACT_TEST)

# Move one signal pin 0.864 um along y
	awk -v pin='$(ABSTRACT_TEST_PIN)' '$$1 == "PIN" { inside = ($$2 == pin) } \
	    inside && $$1 == "RECT" && !moved { $$3 += 0.864; $$5 += 0.864; $$0 = "        " $$0; moved = 1 } { print }' \
	    $(ABSTRACT_LEF) > $(ABSTRACT_TEST)/moved.lef
	! cmp -s $(ABSTRACT_LEF) $(ABSTRACT_TEST)/moved.lef
	$(call abstract_expect_failure,moved,$(ABSTRACT_TABLE),a moved pin,"FAIL  pin $(ABSTRACT_TEST_PIN): port 1")

# Widen the outline
	sed 's/^\( *SIZE \)[0-9.]* BY /\1200.16 BY /' $(ABSTRACT_LEF) > $(ABSTRACT_TEST)/outline.lef
	! cmp -s $(ABSTRACT_LEF) $(ABSTRACT_TEST)/outline.lef
	$(call abstract_expect_failure,outline,$(ABSTRACT_TABLE),a wider outline,"FAIL  outline: SIZE")

# Drop the semicolon of one statement
	sed '0,/^\( *USE SIGNAL\) ;$$/s//\1/' $(ABSTRACT_LEF) > $(ABSTRACT_TEST)/garbled.lef
	! cmp -s $(ABSTRACT_LEF) $(ABSTRACT_TEST)/garbled.lef
	$(call abstract_expect_failure,garbled,$(ABSTRACT_TABLE),a line without its semicolon,"FAIL  .* no ';' at the end")

# Name files that do not exist
	$(call abstract_expect_failure,missing,$(ABSTRACT_TABLE),a missing abstract,"FAIL  missing abstract")
	cp $(ABSTRACT_LEF) $(ABSTRACT_TEST)/table.lef
	$(call abstract_expect_failure,table,$(ABSTRACT_TEST)/missing.tsv,a missing table,"FAIL  missing table")

# Shrink one obstruction by 1.08 um
	awk '$$1 == "OBS" { inside = 1 } inside && $$1 == "RECT" && !changed { $$4 -= 1.08; $$0 = "     " $$0; changed = 1 } { print }' \
	    $(ABSTRACT_LEF) > $(ABSTRACT_TEST)/obstruction.lef
	! cmp -s $(ABSTRACT_LEF) $(ABSTRACT_TEST)/obstruction.lef
	if ! python3 flow/abstract.py check --table $(ABSTRACT_TABLE) --lef $(ABSTRACT_TEST)/obstruction.lef > $(ABSTRACT_TEST)/obstruction.log; then \
	    cat $(ABSTRACT_TEST)/obstruction.log; echo "abstract-check-test: the check failed on a changed obstruction"; exit 1; fi
	grep "note\|PASS" $(ABSTRACT_TEST)/obstruction.log
	grep -q "note  obstructions differ" $(ABSTRACT_TEST)/obstruction.log
	@echo "abstract-check-test: the check passed the changed obstruction with a note, as it must"
	@echo "abstract-check-test: the check failed on each damaged copy and named the fault, as it must"

# Compact outline: signal pins in release 1.0's order within their spans, the compact supply
# grid and an outline under the cap
ABSTRACT_SPANS ?= flow/pin_spans_compact.tsv

.PHONY: abstract-check-compact abstract-check-compact-test

abstract-check-compact:
	python3 flow/abstract.py compact --table $(ABSTRACT_TABLE) --spans $(ABSTRACT_SPANS) --lef $(ABSTRACT_LEF)

# Damage copies of the built abstract and expect the compact check to fail on a missing strap,
# two swapped pins, a pin below its span, a die over the cap and a missing abstract
ABSTRACT_COMPACT_TEST = $(FLOW_DIR)/abstract_compact_test
ABSTRACT_COMPACT_SWAP ?= vtx_data[22] vtx_data[23]
ABSTRACT_COMPACT_PIN ?= vtx_valid

define abstract_compact_expect_failure
	if python3 flow/abstract.py compact --table $(ABSTRACT_TABLE) --spans $(ABSTRACT_SPANS) \
	    --lef $(ABSTRACT_COMPACT_TEST)/$(1).lef > $(ABSTRACT_COMPACT_TEST)/$(1).log; then \
	    cat $(ABSTRACT_COMPACT_TEST)/$(1).log; echo "abstract-check-compact-test: the check passed $(2)"; exit 1; fi
	grep "FAIL" $(ABSTRACT_COMPACT_TEST)/$(1).log
	grep -q $(3) $(ABSTRACT_COMPACT_TEST)/$(1).log
	@echo "abstract-check-compact-test: the check failed on $(2), as it must"
endef

abstract-check-compact-test:
	test -s $(ABSTRACT_LEF)
	rm -rf $(ABSTRACT_COMPACT_TEST) && mkdir -p $(ABSTRACT_COMPACT_TEST)

# Pass the abstract as built
	python3 flow/abstract.py compact --table $(ABSTRACT_TABLE) --spans $(ABSTRACT_SPANS) --lef $(ABSTRACT_LEF) \
	    > $(ABSTRACT_COMPACT_TEST)/built.log || { cat $(ABSTRACT_COMPACT_TEST)/built.log; \
	    echo "abstract-check-compact-test: the check failed on the abstract as built"; exit 1; }
	grep "PASS" $(ABSTRACT_COMPACT_TEST)/built.log
	@echo "abstract-check-compact-test: the check passed the abstract as built, as it must"

# Drop the first M9 strap of VDD
	awk '$$1 == "PIN" { inside = ($$2 == "VDD") } \
	    inside && $$1 == "RECT" && !dropped { dropped = 1; next } { print }' \
	    $(ABSTRACT_LEF) > $(ABSTRACT_COMPACT_TEST)/strap.lef
	! cmp -s $(ABSTRACT_LEF) $(ABSTRACT_COMPACT_TEST)/strap.lef
	$(call abstract_compact_expect_failure,strap,a missing strap,"FAIL  supply strap grid: .*VDD")

# Swap the rectangles of two neighbouring pins on the west edge
	awk -v first='$(word 1,$(ABSTRACT_COMPACT_SWAP))' -v second='$(word 2,$(ABSTRACT_COMPACT_SWAP))' \
	    'NR == FNR { if ($$1 == "PIN") pin = $$2; if ($$1 == "RECT") shape[pin] = $$0; next } \
	    $$1 == "PIN" { pin = $$2 } \
	    $$1 == "RECT" && pin == first { $$0 = shape[second] } \
	    $$1 == "RECT" && pin == second { $$0 = shape[first] } { print }' \
	    $(ABSTRACT_LEF) $(ABSTRACT_LEF) > $(ABSTRACT_COMPACT_TEST)/swapped.lef
	! cmp -s $(ABSTRACT_LEF) $(ABSTRACT_COMPACT_TEST)/swapped.lef
	$(call abstract_compact_expect_failure,swapped,two swapped pins,"FAIL  signal pin order: west edge .*$(subst [,\[,$(word 2,$(ABSTRACT_COMPACT_SWAP)))")

# Move one vtx pin to y 40, beside the sort buffer cluster and below its span
	awk -v pin='$(ABSTRACT_COMPACT_PIN)' '$$1 == "PIN" { inside = ($$2 == pin) } \
	    inside && $$1 == "RECT" && !moved { $$5 = 40 + $$5 - $$3; $$3 = 40; $$0 = "        " $$0; moved = 1 } { print }' \
	    $(ABSTRACT_LEF) > $(ABSTRACT_COMPACT_TEST)/span.lef
	! cmp -s $(ABSTRACT_LEF) $(ABSTRACT_COMPACT_TEST)/span.lef
	$(call abstract_compact_expect_failure,span,a pin below its span,"FAIL  signal pin spans: outside the span $(ABSTRACT_COMPACT_PIN) at 40 ")

# Widen the die over the cap
	sed 's/^\( *SIZE \)[0-9.]* BY [0-9.]* ;/\1180.00 BY 151.20 ;/' $(ABSTRACT_LEF) > $(ABSTRACT_COMPACT_TEST)/outline.lef
	! cmp -s $(ABSTRACT_LEF) $(ABSTRACT_COMPACT_TEST)/outline.lef
	$(call abstract_compact_expect_failure,outline,a die over the cap,"FAIL  outline SIZE: die area")

# Name an abstract that does not exist
	$(call abstract_compact_expect_failure,missing,a missing abstract,"FAIL  missing abstract")
	@echo "abstract-check-compact-test: the check failed on each damaged copy and named the fault, as it must"
