# Abstract of mcd against release 1.0's

ABSTRACT_TABLE ?= flow/abstract.tsv

.PHONY: abstract-table

# Reference table from a released abstract: make abstract-table ABSTRACT_TABLE_LEF=.../mcd.lef
ABSTRACT_TABLE_LEF ?=
ABSTRACT_TABLE_RELEASE ?= 1.0
ABSTRACT_TABLE_COMMIT ?= 12fb5d7

abstract-table:
	test -s "$(ABSTRACT_TABLE_LEF)"
	python3 flow/abstract.py table --lef $(ABSTRACT_TABLE_LEF) --release $(ABSTRACT_TABLE_RELEASE) --commit $(ABSTRACT_TABLE_COMMIT) --out $(ABSTRACT_TABLE)
