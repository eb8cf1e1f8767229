# Speed grades of mcd

GRADE_DIR ?= build/sdc
GRADE_LAYOUT ?= $(FLOW_OUT)
GRADE_PLACED ?= $(FLOW_OUT)/4_place.odb
GRADE_GROUPS ?= 20

# Constraint files of each grade, the 850 MHz grade first
GRADE_BASE_SDC = func shift
GRADE_1G_SDC = func_1g shift_1g

.PHONY: grade-sdc grade-sdc-test grade-timing

# Resolve the functional and shift constraints of both grades at the slow corner on one final
# layout, and print the commands that differ. The layout's files are checked, not made, so that
# another checkout's layout can be named and is never rebuilt.
GRADE_RESOLVED = $(GRADE_DIR)/resolved

grade-sdc:
	test -s $(GRADE_LAYOUT)/8_final.odb
	test -s $(GRADE_LAYOUT)/8_final.spef
	rm -rf $(GRADE_RESOLVED) && mkdir -p $(GRADE_RESOLVED)/logs
	for name in $(GRADE_BASE_SDC) $(GRADE_1G_SDC); do \
	    python3 flow/sdc_inline.py constraints/$$name.sdc $(GRADE_RESOLVED)/logs/$$name.sdc || exit 1; \
	    FLOW_OUT=$(GRADE_LAYOUT) FLOW_VIEWS=$(GRADE_RESOLVED) VIEW_CORNER=slow VIEW_SDC=$(GRADE_RESOLVED)/logs/$$name.sdc \
	        $(LAYOUT) -log $(GRADE_RESOLVED)/logs/handoff_$$name.log flow/handoff_sdc.tcl > /dev/null || exit 1; \
	    grep "^handoff: wrote" $(GRADE_RESOLVED)/logs/handoff_$$name.log || exit 1; \
	done
	python3 flow/grade_sdc_diff.py $(GRADE_RESOLVED)/mcd_func_slow.sdc $(GRADE_RESOLVED)/mcd_func_1g_slow.sdc
	python3 flow/grade_sdc_diff.py $(GRADE_RESOLVED)/mcd_shift_slow.sdc $(GRADE_RESOLVED)/mcd_shift_1g_slow.sdc \
	    $(GRADE_RESOLVED)/mcd_func_slow.sdc $(GRADE_RESOLVED)/mcd_func_1g_slow.sdc

# Move the vertex stream's input budget in a copy of the resolved 1 GHz set, and expect the
# comparison to fail, because that budget does not follow from the core period
grade-sdc-test:
	test -s $(GRADE_RESOLVED)/mcd_func_1g_slow.sdc
	mkdir -p $(GRADE_RESOLVED)/test
	sed '/vtx_valid/s/-max \([0-9.]*\)/-max 1\1/' $(GRADE_RESOLVED)/mcd_func_1g_slow.sdc > $(GRADE_RESOLVED)/test/mcd_func_1g_slow.sdc
	! cmp -s $(GRADE_RESOLVED)/mcd_func_1g_slow.sdc $(GRADE_RESOLVED)/test/mcd_func_1g_slow.sdc
	if python3 flow/grade_sdc_diff.py $(GRADE_RESOLVED)/mcd_func_slow.sdc $(GRADE_RESOLVED)/test/mcd_func_1g_slow.sdc \
	    > $(GRADE_RESOLVED)/test/diff.log 2>&1; then \
	    echo "grade-sdc-test: the comparison passed a moved port budget"; exit 1; fi
	grep "FAIL  a figure that does not follow from the core period" $(GRADE_RESOLVED)/test/diff.log
	@echo "grade-sdc-test: the comparison failed on the moved budget, as it must"

# Time a placed database with each grade's constraints at the slow corner, ideal clocks and
# wires estimated from the placement: each clock's worst slack in both modes, and the worst
# endpoint groups of the core clock in the functional mode
GRADE_TIMING = $(GRADE_DIR)/timing

grade-timing:
	test -s $(GRADE_PLACED)
	rm -rf $(GRADE_TIMING) && mkdir -p $(GRADE_TIMING)/logs
	for grade in 850 1g; do \
	    for mode in func shift; do \
	        sdc=constraints/$$mode.sdc; \
	        if [ $$grade = 1g ]; then sdc=constraints/$${mode}_1g.sdc; fi; \
	        groups=; \
	        if [ $$mode = func ]; then groups="GRADE_TIMING_GROUPS=$(GRADE_GROUPS)"; fi; \
	        env $$groups GRADE_TIMING_DB=$(GRADE_PLACED) GRADE_TIMING_SDC=$$sdc GRADE_TIMING_OUT=$(GRADE_TIMING) \
	            GRADE_TIMING_LABEL=$${mode}_$$grade $(LAYOUT) \
	            -log $(GRADE_TIMING)/logs/$${mode}_$$grade.log flow/grade_timing.tcl > /dev/null || exit 1; \
	        grep "^grade: " $(GRADE_TIMING)/logs/$${mode}_$$grade.log; \
	        grep -q "^grade: $${mode}_$$grade done" $(GRADE_TIMING)/logs/$${mode}_$$grade.log || exit 1; \
	    done; \
	done
	python3 flow/grade_slack.py $(GRADE_TIMING) 850 1g > $(GRADE_TIMING)/slack.tsv
	column -t -s "$$(printf '\t')" $(GRADE_TIMING)/slack.tsv
	for grade in 850 1g; do \
	    echo "Worst endpoint groups of clk_core, functional mode, $$grade:"; \
	    cut -f 1-17 $(GRADE_TIMING)/groups_func_$$grade.tsv | column -t -s "$$(printf '\t')"; \
	done
