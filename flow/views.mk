# Hand-off views of mcd

FLOW_VIEWS ?= $(FLOW_DIR)/views
VIEWS_CORNERS = slow typical fast
VIEWS_MODES ?= func shift func_1g shift_1g
export FLOW_VIEWS

.PHONY: views clock-balance views-check views-check-test

# Timing views and abstract from the layout's own constraints, and hand-off constraints of both
# grades, each corner in sessions of its own, then the layout, netlist, parasitics and clock
# balance figures
# The scripts take copies of the constraints with the bodies in place, because the model drops
# the drivers from the file's text and the hand-off replay follows no source but the port
# budget helper.
views: $(FLOW_OUT)/8_final.odb $(FLOW_OUT)/8_final.gds
	rm -rf $(FLOW_VIEWS) && mkdir -p $(FLOW_VIEWS)/logs
	python3 flow/sdc_inline.py $(FLOW_SDC) $(FLOW_VIEWS)/logs/model_source.sdc
	for mode in $(VIEWS_MODES); do \
	    python3 flow/sdc_inline.py constraints/$$mode.sdc $(FLOW_VIEWS)/logs/$$mode.sdc || exit 1; \
	done
	for corner in $(VIEWS_CORNERS); do \
	    FLOW_SDC=$(FLOW_VIEWS)/logs/model_source.sdc VIEW_CORNER=$$corner \
	        $(LAYOUT) -log $(FLOW_VIEWS)/logs/views_$$corner.log flow/views.tcl || exit 1; \
	    for mode in $(VIEWS_MODES); do \
	        VIEW_CORNER=$$corner VIEW_SDC=$(FLOW_VIEWS)/logs/$$mode.sdc VIEW_SDC_SOURCE=constraints/$$mode.sdc \
	            $(LAYOUT) -log $(FLOW_VIEWS)/logs/handoff_$${mode}_$$corner.log flow/handoff_sdc.tcl || exit 1; \
	    done; \
	done
	cp $(FLOW_OUT)/8_final.gds $(FLOW_VIEWS)/mcd.gds
	cp $(FLOW_OUT)/8_final.v $(FLOW_VIEWS)/mcd.v
	cp $(FLOW_OUT)/8_final.spef $(FLOW_VIEWS)/mcd.spef
	$(clock_balance)
	ls -l $(FLOW_VIEWS)

# Clock insertion delays to the flops and SRAMs at each corner
CLOCK_BALANCE_TABLE = $(FLOW_VIEWS)/mcd_clock_balance.txt

define clock_balance
	mkdir -p $(FLOW_VIEWS)/logs
	rm -f $(CLOCK_BALANCE_TABLE)
	for corner in $(VIEWS_CORNERS); do \
	    VIEW_CORNER=$$corner CLOCK_BALANCE_TABLE=$(CLOCK_BALANCE_TABLE) \
	        $(LAYOUT) -log $(FLOW_VIEWS)/logs/clock_balance_$$corner.log flow/clock_balance.tcl || exit 1; \
	done
	cat $(CLOCK_BALANCE_TABLE)
endef

clock-balance: $(FLOW_OUT)/8_final.odb
	$(clock_balance)

# Read the views back in a bare timer and in OpenROAD, with nothing but the kit's cells
VIEWS_CHECK = $(FLOW_DIR)/views_check

views-check:
	VIEWS_MODES="$(VIEWS_MODES)" bash flow/views_check.sh $(FLOW_VIEWS) $(FLOW_PLATFORM) $(VIEWS_CHECK)

# Damage a copy of the views six ways, and expect the read-back to fail on each: a port name
# changed in a constraint, a clock's line deleted, the source constraints in place of the
# resolved ones, a loaded net dropped from the parasitics, a pin renamed in a timing view, and a
# missing netlist. The copies are independent, so make -j runs them side by side.
VIEWS_TEST = $(FLOW_DIR)/views_check_test
VIEWS_TEST_MODE ?= func
VIEWS_FAULTS = port line source net pin file

.PHONY: $(addprefix views-check-test-,$(VIEWS_FAULTS))

define views_copy
	test -s $(FLOW_VIEWS)/$(2)
	rm -rf $(VIEWS_TEST)/$(1) && mkdir -p $(VIEWS_TEST)/$(1)/views
	for file in $(abspath $(FLOW_VIEWS))/mcd*; do ln -s $$file $(VIEWS_TEST)/$(1)/views/; done
	rm $(VIEWS_TEST)/$(1)/views/$(2)
endef

define views_expect_failure
	if VIEWS_CORNERS=slow VIEWS_MODES=$(VIEWS_TEST_MODE) bash flow/views_check.sh $(VIEWS_TEST)/$(1)/views $(FLOW_PLATFORM) \
	    $(VIEWS_TEST)/$(1)/check > $(VIEWS_TEST)/$(1)/check.log 2>&1; then \
	    echo "views-check-test: the read-back passed $(2)"; exit 1; fi
	grep -rq $(3) $(VIEWS_TEST)/$(1)/check
	@echo "views-check-test: the read-back failed on $(2), as it must"
endef

views-check-test: $(addprefix views-check-test-,$(VIEWS_FAULTS))
	@echo "views-check-test: the read-back failed on each damaged copy, as it must"

views-check-test-port:
	$(call views_copy,port,mcd_$(VIEWS_TEST_MODE)_slow.sdc)
	sed 's/\[get_ports vtx_ready\]/[get_ports vtx_ready_q]/' $(FLOW_VIEWS)/mcd_$(VIEWS_TEST_MODE)_slow.sdc > $(VIEWS_TEST)/port/views/mcd_$(VIEWS_TEST_MODE)_slow.sdc
	! cmp -s $(FLOW_VIEWS)/mcd_$(VIEWS_TEST_MODE)_slow.sdc $(VIEWS_TEST)/port/views/mcd_$(VIEWS_TEST_MODE)_slow.sdc
	$(call views_expect_failure,port,a renamed port in the constraints,"port 'vtx_ready_q' not found")

views-check-test-line:
	$(call views_copy,line,mcd_$(VIEWS_TEST_MODE)_slow.sdc)
	grep -v '^create_clock -name clk_fabric ' $(FLOW_VIEWS)/mcd_$(VIEWS_TEST_MODE)_slow.sdc > $(VIEWS_TEST)/line/views/mcd_$(VIEWS_TEST_MODE)_slow.sdc
	! cmp -s $(FLOW_VIEWS)/mcd_$(VIEWS_TEST_MODE)_slow.sdc $(VIEWS_TEST)/line/views/mcd_$(VIEWS_TEST_MODE)_slow.sdc
	$(call views_expect_failure,line,a deleted clock in the constraints,"clock 'clk_fabric' not found")

views-check-test-source:
	$(call views_copy,source,mcd_$(VIEWS_TEST_MODE)_slow.sdc)
	python3 flow/sdc_inline.py constraints/$(VIEWS_TEST_MODE).sdc $(VIEWS_TEST)/source/views/mcd_$(VIEWS_TEST_MODE)_slow.sdc
	$(call views_expect_failure,source,the source constraints,"the constraints source")

views-check-test-net:
	$(call views_copy,net,mcd.spef)
	awk '/^\*D_NET / && !dropped { skip = 1; dropped = 1 } !skip { print } /^\*END/ { skip = 0 }' \
	    $(FLOW_VIEWS)/mcd.spef > $(VIEWS_TEST)/net/views/mcd.spef
	! cmp -s $(FLOW_VIEWS)/mcd.spef $(VIEWS_TEST)/net/views/mcd.spef
	$(call views_expect_failure,net,a net dropped from the parasitics,"loaded nets without parasitics")

views-check-test-pin:
	$(call views_copy,pin,mcd_slow.lib)
	sed 's/pin("vtx_valid")/pin("vtx_valid_in")/' $(FLOW_VIEWS)/mcd_slow.lib > $(VIEWS_TEST)/pin/views/mcd_slow.lib
	! cmp -s $(FLOW_VIEWS)/mcd_slow.lib $(VIEWS_TEST)/pin/views/mcd_slow.lib
	$(call views_expect_failure,pin,a renamed pin in the timing view,"pins differ")

views-check-test-file:
	$(call views_copy,file,mcd.v)
	$(call views_expect_failure,file,a missing netlist,"missing or empty")
