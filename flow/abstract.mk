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
