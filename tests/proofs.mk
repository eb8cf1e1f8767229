# Invariant proofs of the surviving mutants 16, 103 and 106

INVARIANT_DIR ?= build/mutant-invariants
INVARIANT_SOURCE = tests/mutants/proofs
INVARIANT_MUTANTS = tests/mutants/merge_sorter_16.patch tests/mutants/merge_sorter_103.patch
# Seconds allowed to each tool run
INVARIANT_LIMIT ?= 900

# Phase masks of the sweep: bit 2 Advance3, bit 5 Insert2, bit 6 Insert3, bit 7 Insert4
PHASES_ALL = 16'hffff
PHASES_READ = 16'h00c4
PHASES_NO_INSERT4 = 16'h0044
SWEEP_FILES = proofs/clock_gate_pass.sv rtl/mcd_event_queue.sv rtl/mcd_active_table.sv \
              rtl/mcd_emitter.sv rtl/mcd_cross_compare.sv rtl/mcd_sweep.sv

.PHONY: mutant-invariant-proofs mutant-invariant-proofs-test mutant-invariant-rtl \
        mutant-invariant-real mutant-invariant-bounds mutant-invariant-pending mutant-invariant-miter \
        mutant-invariant-false-claim mutant-invariant-insert2 mutant-invariant-wide-cut

# Run one task of an SBY file and expect its verdict: $(1) file, $(2) task, $(3) PASS or FAIL,
# $(4) the assertion that must fail
define invariant_sby
cd $(INVARIANT_DIR) && echo "mutant-invariants: sby $(1) $(2), expecting $(3)" \
    && start=$$SECONDS && status=0 \
    && { timeout $(INVARIANT_LIMIT) sby -f -d $(basename $(1))_$(2) proofs/$(1) $(2) > $(basename $(1))_$(2).log 2>&1 || status=$$?; } \
    && verdict=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $(basename $(1))_$(2).log | tail -n 1) \
    && echo "mutant-invariants: $(basename $(1))_$(2) gave $${verdict:-no verdict} (exit $$status) in $$((SECONDS - start)) s" \
    && test "$$verdict" = $(3) \
    && { test -z "$(4)" || grep -q 'summary: *failed assertion $(4) ' $(basename $(1))_$(2).log \
         || { echo "mutant-invariants: $(4) is not the failed assertion"; exit 1; }; }
endef

# Build the sweep as a combinational model: $(1) name, $(2) phase mask, $(3) module name
define sweep_model
cd $(INVARIANT_DIR) && mkdir -p sweep && echo "mutant-invariants: sweep model $(1), read data kept in phases $(2)" \
    && timeout $(INVARIANT_LIMIT) yosys -q -l sweep/$(1).log \
        -p "read_slang --top mcd_sweep -G KEPT_PHASES=$(2) $(SWEEP_FILES); script proofs/prep_sweep.ys; rename mcd_sweep $(3); write_rtlil sweep/$(1).il" \
        > /dev/null 2>&1 \
    || { echo "mutant-invariants: yosys failed on sweep model $(1), see $(INVARIANT_DIR)/sweep/$(1).log"; exit 1; }
endef

# Miter the whole sweep with a cut one and expect the verdict of ABC: $(1) cut model, $(2) verdict
define sweep_miter
cd $(INVARIANT_DIR) && echo "mutant-invariants: miter of real and $(1)" \
    && { timeout $(INVARIANT_LIMIT) yosys -q -l sweep/$(1)_miter.log \
             -p "read_rtlil sweep/real.il; read_rtlil sweep/$(1).il; script proofs/miter.ys; write_aiger -zinit sweep/$(1).aig" \
             > /dev/null 2>&1 \
         || { echo "mutant-invariants: yosys failed on the miter, see $(INVARIANT_DIR)/sweep/$(1)_miter.log"; exit 1; }; } \
    && echo "mutant-invariants: abc iprove on $(1), expecting $(2)" \
    && start=$$SECONDS && status=0 \
    && { timeout $(INVARIANT_LIMIT) yosys-abc -c "read_aiger sweep/$(1).aig; strash; iprove -v" > sweep/$(1)_abc.log 2>&1 || status=$$?; } \
    && verdict=$$(grep -oE '^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)' sweep/$(1)_abc.log | tail -n 1) \
    && echo "mutant-invariants: $(1) gave $${verdict:-no verdict} (exit $$status) in $$((SECONDS - start)) s" \
    && test $$status -eq 0 && test "$$verdict" = $(2)
endef

# Copy the RTL and apply the proof patches
# Check first that mutants 16 and 103 still apply, so that the shadow bounds follow the same lines.
mutant-invariant-rtl:
	@echo "mutant-invariants: copying rtl/ to $(INVARIANT_DIR)"
	@rm -rf $(INVARIANT_DIR)/rtl $(INVARIANT_DIR)/proofs
	@mkdir -p $(INVARIANT_DIR)
	@cp -r rtl $(INVARIANT_DIR)/rtl
	@cp -r $(INVARIANT_SOURCE) $(INVARIANT_DIR)/proofs
	@for patch in $(INVARIANT_MUTANTS); do \
	    patch -d $(INVARIANT_DIR) -p1 -F0 --batch --dry-run < $$patch > /dev/null \
	        || { echo "mutant-invariants: $$patch no longer applies to rtl/"; exit 1; }; \
	done
	@for patch in $(INVARIANT_DIR)/proofs/*.patch; do \
	    patch -d $(INVARIANT_DIR) -p1 -F0 --batch --no-backup-if-mismatch < $$patch > /dev/null \
	        || { echo "mutant-invariants: $(INVARIANT_SOURCE)/$$(basename $$patch) does not apply to rtl/"; exit 1; }; \
	    echo "mutant-invariants: applied $$(basename $$patch)"; \
	done

mutant-invariant-bounds: mutant-invariant-rtl
	@$(call invariant_sby,bounds.sby,proof,PASS)

mutant-invariant-pending: mutant-invariant-rtl
	@$(call invariant_sby,pending.sby,proof,PASS)

mutant-invariant-real: mutant-invariant-rtl
	@$(call sweep_model,real,$(PHASES_ALL),sweep_real)

mutant-invariant-miter: mutant-invariant-real
	@$(call sweep_model,cut,$(PHASES_READ),sweep_cut)
	@$(call sweep_miter,cut,UNSATISFIABLE)

mutant-invariant-proofs: mutant-invariant-bounds mutant-invariant-pending mutant-invariant-miter
	@echo "mutant-invariant-proofs: PASS, bounds and pending proved, miter UNSATISFIABLE"

# Each false variant must give its failing verdict
mutant-invariant-false-claim: mutant-invariant-rtl
	@$(call invariant_sby,bounds.sby,false_claim,FAIL,mcd_merge_sorter.always_first_equal)

mutant-invariant-insert2: mutant-invariant-rtl
	@$(call invariant_sby,pending.sby,insert2,FAIL,pending_proof.read_equal)

mutant-invariant-wide-cut: mutant-invariant-real
	@$(call sweep_model,wide_cut,$(PHASES_NO_INSERT4),sweep_cut)
	@$(call sweep_miter,wide_cut,SATISFIABLE)

mutant-invariant-proofs-test: mutant-invariant-false-claim mutant-invariant-insert2 mutant-invariant-wide-cut
	@echo "mutant-invariant-proofs-test: PASS, the false claim and the Insert2 check fail, the wide cut is SATISFIABLE"
