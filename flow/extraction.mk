# Flow and sign-off extraction compared

EXTRACTION_DIR ?= $(FLOW_DIR)/extraction
EXTRACTION_CORNERS = slow typical fast
EXTRACTION_FLOW_SPEF ?= $(FLOW_OUT)/8_final.spef
EXTRACTION_SIGNOFF_SPEFS ?= $(SIGNOFF_OUT)/parasitics
EXTRACTION_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
EXTRACTION_SDC ?= $(SIGNOFF_SDC)

# Mode of the sign-off report whose figures are timed again, as the configurations name it
EXTRACTION_MODE ?= func
export EXTRACTION_SIGNOFF_REPORT EXTRACTION_SDC EXTRACTION_MODE

.PHONY: extraction-compare extraction-compare-test

# Time the final layout at each corner on each extraction, the flow's first, each in a session of its own
define extraction_compare
	rm -rf $(1) && mkdir -p $(1) && \
	printf 'clock\tcheck\tcorner\tflow (ps)\tsign-off (ps)\tsign-off - flow (ps)\n' > $(1)/extraction_slack.tsv && \
	printf 'mode\tcheck\tcorner\tsign-off report (ps)\ttimed here (ps)\tdifference (ps)\n' > $(1)/signoff_reproduction.tsv && \
	for corner in $(3); do \
	    corner_name=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	    for source in flow signoff; do \
	        if [ $$source = flow ]; then spef=$(EXTRACTION_FLOW_SPEF); else spef=$(2)/$$corner_name.spef; fi; \
	        EXTRACTION_DIR=$(1) EXTRACTION_TABLE=$(1)/extraction_slack.tsv \
	        EXTRACTION_REPRODUCTION_TABLE=$(1)/signoff_reproduction.tsv \
	        EXTRACTION_CORNER=$$corner EXTRACTION_SOURCE=$$source EXTRACTION_SPEF=$$spef \
	            $(LAYOUT) -log $(1)/$${source}_$$corner.log flow/extraction_compare.tcl || exit 1; \
	    done; \
	done
endef

extraction-compare:
	$(call extraction_compare,$(EXTRACTION_DIR),$(EXTRACTION_SIGNOFF_SPEFS),$(EXTRACTION_CORNERS))
	@echo "extraction-compare: worst slack of each clock on the flow's and on sign-off's parasitics"
	@column -t -s "$$(printf '\t')" $(EXTRACTION_DIR)/extraction_slack.tsv
	@echo "extraction-compare: worst slack of the mode on sign-off's parasitics, against the sign-off report"
	@column -t -s "$$(printf '\t')" $(EXTRACTION_DIR)/signoff_reproduction.tsv

# Feed the comparison a folder without sign-off parasitics, then a sign-off SPEF cut off after
# half its nets, and expect it to fail on each
EXTRACTION_TEST = $(EXTRACTION_DIR)_test

extraction-compare-test:
	test -s $(EXTRACTION_SIGNOFF_SPEFS)/SS.spef
	rm -rf $(EXTRACTION_TEST) && mkdir -p $(EXTRACTION_TEST)/missing $(EXTRACTION_TEST)/truncated
	if ($(call extraction_compare,$(EXTRACTION_TEST)/run_missing,$(EXTRACTION_TEST)/missing,slow)) \
	    > $(EXTRACTION_TEST)/missing.log 2>&1; then \
	    echo "extraction-compare-test: the comparison passed without sign-off parasitics"; exit 1; fi
	grep "extraction: FAIL  missing or empty $(EXTRACTION_TEST)/missing/SS.spef" $(EXTRACTION_TEST)/missing.log
	@echo "extraction-compare-test: the comparison failed on a missing SPEF, as it must"
	lines=$$(grep -n -m 36000 '^\*D_NET ' $(EXTRACTION_SIGNOFF_SPEFS)/SS.spef | tail -1 | cut -d: -f1); \
	    head -n $$((lines - 1)) $(EXTRACTION_SIGNOFF_SPEFS)/SS.spef > $(EXTRACTION_TEST)/truncated/SS.spef
	! cmp -s $(EXTRACTION_SIGNOFF_SPEFS)/SS.spef $(EXTRACTION_TEST)/truncated/SS.spef
	if ($(call extraction_compare,$(EXTRACTION_TEST)/run_truncated,$(EXTRACTION_TEST)/truncated,slow)) \
	    > $(EXTRACTION_TEST)/truncated.log 2>&1; then \
	    echo "extraction-compare-test: the comparison passed a truncated SPEF"; exit 1; fi
	grep "extraction: FAIL  .* drives a loaded net without parasitics in $(EXTRACTION_TEST)/truncated/SS.spef" \
	    $(EXTRACTION_TEST)/truncated.log
	@echo "extraction-compare-test: the comparison failed on a truncated SPEF, as it must"
