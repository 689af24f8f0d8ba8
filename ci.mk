# Continuous integration

# The steps run make again on the Makefile and this file, and the Makefile may include this file too, so it is read once.
ifndef ci_included
ci_included := 1

ifndef DESIGN
include flow/config.mk
endif
ifndef SIGNOFF_CMD
include tools/tools.mk
endif
include tools/equiv.mk

CI_DIR     ?= build/ci
CI_THREADS ?= 8

ci_flow    := $(CI_DIR)/flow
ci_placed  := $(ci_flow)/3_1_gpl.def
ci_results := $(CI_DIR)/results.txt
ci_make     = $(MAKE) --no-print-directory -f Makefile -f ci.mk BUILD_DIR=$(ci_flow) THREADS=$(CI_THREADS)
ci_signoff  = $(SIGNOFF_CMD) run signoff/$(DESIGN).toml -j $(CI_THREADS)
ci_function := lock,design,bench,coverage,mutants

# Run one step with its log and time, and go on after a failure so that every step is counted
define ci_step
	@echo "ci: $(1) started"
	@start=$$(date +%s); \
	  { $(2); echo $$? > $(CI_DIR)/logs/$(1).status; } 2>&1 | tee $(CI_DIR)/logs/$(1).log; \
	  status=$$(cat $(CI_DIR)/logs/$(1).status 2>/dev/null || echo 1); \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ "$$status" = 0 ]; then result=passed; else result=failed; fi; \
	  printf '%-12s %5d s  %s\n' $(1) $$seconds $$result >> $(ci_results); \
	  echo "ci: $(1) $$result in $$seconds s"
endef

.PHONY: ci
ci:
	@rm -rf $(ci_flow) $(CI_DIR)/logs $(ci_results) && mkdir -p $(CI_DIR)/logs

# Testbench, coverage and mutants on the RTL
	$(call ci_step,function,$(ci_signoff) --only $(ci_function) --out $(CI_DIR)/function)

# Synthesis through global placement, and the checks of the placed design
	$(call ci_step,flow,$(ci_make) ci-flow || { grep -hs '^check:' $(ci_flow)/logs/ci-check.log; false; })

# Placed netlist against the RTL
	$(call ci_step,equivalence,$(ci_make) equiv EQUIV_DIR=$(CI_DIR)/equiv)

# Constraints and taps of the placed design in every mode
	$(call ci_step,early,$(ci_signoff) --early $(ci_placed) --out $(CI_DIR)/early)

# Floorplan and scan targets on the placed design
	$(call ci_step,floorplan,$(ci_make) check-floorplan PLACED_DEF=$(ci_placed))

	@cat $(ci_results)
	@passed=$$(grep -c ' passed$$' $(ci_results)); failed=$$(grep -c ' failed$$' $(ci_results)); \
	  echo "ci: $$passed passed, $$failed failed"; \
	  [ "$$failed" -eq 0 ]

endif
