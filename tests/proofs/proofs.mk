# Equivalence proofs of the surviving mutants

PROOFS_DIR    := $(dir $(lastword $(MAKEFILE_LIST)))
PROOFS_BUILD  ?= $(CURDIR)/build/proofs
PROOF_TIMEOUT ?= 900

start_seen_rtl = cal_sync cal_reset_sync cal_leaf_gate cal_clock_divider cal_cfg_regs cal_twiddle_ram cal_corr_ctrl

# Walk of the solver estimates against its mutant: $(1) mutant, $(2) expected outcome
define estimate_walk_proof
	@rm -rf $(PROOFS_BUILD)/$(1) && mkdir -p $(PROOFS_BUILD)/$(1)
	@python3 $(PROOFS_DIR)mutate.py $(1) --out $(PROOFS_BUILD)/$(1)/mutant.sv
	@python3 $(PROOFS_DIR)estimate_walk.py rtl/cal_solver.sv --module estimate_walk --out $(PROOFS_BUILD)/$(1)/walk.sv
	@python3 $(PROOFS_DIR)estimate_walk.py $(PROOFS_BUILD)/$(1)/mutant.sv --module estimate_walk_mutant \
	  --out $(PROOFS_BUILD)/$(1)/walk_mutant.sv
	@cp $(PROOFS_DIR)estimate_walk.sby $(PROOFS_DIR)estimate_walk_miter.sv $(PROOFS_BUILD)/$(1)/
	@python3 $(PROOFS_DIR)run_proof.py estimate_walk.sby --folder $(PROOFS_BUILD)/$(1) --expect $(2) \
	  --timeout $(PROOF_TIMEOUT)
endef

# Correlator control with its reset and configuration logic against its mutant: $(1) mutant, $(2) expected outcome
# of the start history, $(3) of the outputs under that history
define start_seen_proof
	@rm -rf $(PROOFS_BUILD)/$(1) && mkdir -p $(PROOFS_BUILD)/$(1)
	@python3 $(PROOFS_DIR)mutate.py $(1) --out $(PROOFS_BUILD)/$(1)/mutant.sv
	@cp $(addprefix rtl/,$(addsuffix .sv,$(start_seen_rtl))) $(PROOFS_BUILD)/$(1)/
	@cp $(PROOFS_DIR)start_seen.sby $(PROOFS_DIR)start_seen_miter.sv $(PROOFS_DIR)divider_cells.sv $(PROOFS_BUILD)/$(1)/
	@python3 $(PROOFS_DIR)run_proof.py start_seen.sby --task history --folder $(PROOFS_BUILD)/$(1) --expect $(2) \
	  --timeout $(PROOF_TIMEOUT)
	$(if $(3),@python3 $(PROOFS_DIR)run_proof.py start_seen.sby --task outputs --folder $(PROOFS_BUILD)/$(1) \
	  --expect $(3) --correspondence 3 --timeout $(PROOF_TIMEOUT))
endef

# Pair difference pipeline of the solver against its mutant: $(1) mutant, $(2) expected outcome
define diff_valid_proof
	@rm -rf $(PROOFS_BUILD)/$(1) && mkdir -p $(PROOFS_BUILD)/$(1)
	@python3 $(PROOFS_DIR)mutate.py $(1) --out $(PROOFS_BUILD)/$(1)/mutant_full.sv
	@python3 $(PROOFS_DIR)solver_cuts.py rtl/cal_solver.sv --out $(PROOFS_BUILD)/$(1)/cal_solver.sv
	@python3 $(PROOFS_DIR)solver_cuts.py $(PROOFS_BUILD)/$(1)/mutant_full.sv --out $(PROOFS_BUILD)/$(1)/mutant.sv
	@cp rtl/cal_cordic.sv rtl/cal_response_ram.sv $(PROOFS_BUILD)/$(1)/
	@cp $(PROOFS_DIR)diff_valid.sby $(PROOFS_DIR)diff_valid_miter.sv $(PROOFS_DIR)response_macro_box.sv $(PROOFS_BUILD)/$(1)/
	@python3 $(PROOFS_DIR)run_proof.py diff_valid.sby --folder $(PROOFS_BUILD)/$(1) --expect $(2) --timeout $(PROOF_TIMEOUT)
endef

.PHONY: prove-mutants prove-mutants-bad prove-estimate-walk prove-estimate-walk-bad prove-start-seen prove-start-seen-bad
.PHONY: prove-diff-valid prove-diff-valid-bad

prove-mutants: prove-estimate-walk prove-start-seen prove-diff-valid

prove-mutants-bad: prove-estimate-walk-bad prove-start-seen-bad prove-diff-valid-bad

prove-estimate-walk:
	$(call estimate_walk_proof,estimate_low_other,equivalent)

prove-estimate-walk-bad:
	$(call estimate_walk_proof,estimate_low_other_bad,different)

prove-start-seen:
	$(call start_seen_proof,start_seen,equivalent,equivalent)

prove-start-seen-bad:
	$(call start_seen_proof,start_seen_bad,different)
	$(call start_seen_proof,wake_cycles_bad,equivalent,different)

prove-diff-valid:
	$(call diff_valid_proof,diff_valid,equivalent)

prove-diff-valid-bad:
	$(call diff_valid_proof,diff_valid_bad,different)
	$(call diff_valid_proof,diff_valid_early,different)
