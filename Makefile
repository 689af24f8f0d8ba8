# Copepodin-CAL implementation flow

include flow/config.mk
include tools/tools.mk

B      := $(BUILD_DIR)
STAMPS := $(B)/stamps
LOGS   := $(B)/logs
FLOW   := flow

export DESIGN THREADS FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACROS MACRO_LIBS
export DONT_USE_CELLS CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS CLOCK_GATE_SCOPE SYNTH_EFFORT SDC_HELPER_DIR HOOK_DIR RC_RULES
export RTL_FILES FLOW_SDC SCAN_SDC CELL_GDS LAYER_MAP
export FLOW_DIR  := $(FLOW)
export STAGE_DIR := $(B)
export SYNTH_DIR := $(B)/synth
export SYNTH_SDC := $(FLOW_SDC)
export SYNTH_LIBS := $(SLOW_LIBS)
export SLOW_LIBS FAST_LIBS TYP_LIBS
export NETLIST   := $(B)/synth/$(DESIGN).v

SDC_FILES := $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc))
COMMON := $(FLOW)/common.tcl $(FLOW)/settings.tcl $(SDC_FILES) $(wildcard $(HOOK_DIR)/*.tcl) flow/config.mk tools/tools.mk

synth_inputs     := $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) flow/config.mk tools/tools.mk
floorplan_inputs := $(NETLIST) $(COMMON) $(FLOW)/floorplan.tcl $(FLOW)/macros.tcl $(FLOW)/pins.tcl \
                    $(FLOW)/pdn.tcl $(FLOW)/scan_swap.tcl $(FLOW)/clock_region.tcl
gpl_inputs       := $(B)/2_floorplan.odb $(COMMON) $(FLOW)/global_place.tcl $(FLOW)/scan_stitch.tcl
place_inputs     := $(B)/3_1_gpl.odb $(COMMON) $(FLOW)/place.tcl $(FLOW)/spares.tcl
cts_inputs       := $(B)/3_place.odb $(COMMON) $(FLOW)/cts.tcl $(FLOW)/scan_hold.tcl $(FLOW)/scripts/scan_hops.tcl $(SCAN_SDC)
route_inputs     := $(B)/4_cts.odb $(COMMON) $(FLOW)/route.tcl $(FLOW)/scan_hold_route.tcl $(FLOW)/scripts/scan_hops.tcl
final_inputs     := $(B)/5_route.odb $(COMMON) $(FLOW)/final.tcl $(FLOW)/scripts/merge_gds.py $(FLOW)/picture.tcl
views_inputs     := $(B)/6_final.odb $(B)/6_final.spef $(COMMON) $(FLOW)/views.tcl $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan gpl place cts route final views handoff signoff ci-flow clean FORCE
all: final

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
gpl:       $(STAMPS)/gpl.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
route:     $(STAMPS)/route.done
final:     $(STAMPS)/final.done
views:     $(STAMPS)/views.done

# Input stamps hold content hashes, so a stage is redone only when what it reads has changed.
$(STAMPS)/synth.inputs: FORCE
	@python3 $(FLOW)/scripts/stamp.py $@ $(synth_inputs)
$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done FORCE
	@python3 $(FLOW)/scripts/stamp.py $@ $(floorplan_inputs)
$(STAMPS)/gpl.inputs: $(STAMPS)/floorplan.done FORCE
	@python3 $(FLOW)/scripts/stamp.py $@ $(gpl_inputs)
$(STAMPS)/place.inputs: $(STAMPS)/gpl.done FORCE
	@python3 $(FLOW)/scripts/stamp.py $@ $(place_inputs)
$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	@python3 $(FLOW)/scripts/stamp.py $@ $(cts_inputs)
$(STAMPS)/route.inputs: $(STAMPS)/cts.done FORCE
	@python3 $(FLOW)/scripts/stamp.py $@ $(route_inputs)
$(STAMPS)/final.inputs: $(STAMPS)/route.done FORCE
	@python3 $(FLOW)/scripts/stamp.py $@ $(final_inputs)
$(STAMPS)/views.inputs: $(STAMPS)/final.done FORCE
	@python3 $(FLOW)/scripts/stamp.py $@ $(views_inputs)

# Run one stage, with its log and its time
define run_stage
	@mkdir -p $(LOGS) $(SYNTH_DIR)
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	  $(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(LOGS)/times.txt; \
	  tail -n 3 $(LOGS)/$(1).log; \
	  if [ $$status -ne 0 ]; then echo "flow: $(1) failed, see $(LOGS)/$(1).log"; exit 1; fi
	@echo "flow: $(1) done, $$(tail -n 1 $(LOGS)/times.txt)"
endef

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	$(call run_stage,synth,$(SYNTH_CMD) $(SYNTH_SCRIPT))
	@touch $@
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(call run_stage,floorplan,$(PNR_CMD) $(FLOW)/floorplan.tcl)
	$(call run_stage,floorplan-picture,PICTURE_STAGE=2_floorplan $(VIEW_CMD) $(FLOW)/picture.tcl)
	@touch $@
$(STAMPS)/gpl.done: $(STAMPS)/gpl.inputs
	$(call run_stage,gpl,$(PNR_CMD) $(FLOW)/global_place.tcl)
	@touch $@
$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(call run_stage,place,$(PNR_CMD) $(FLOW)/place.tcl)
	$(call run_stage,spares,$(PNR_CMD) $(FLOW)/spares.tcl)
	@touch $@
$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(call run_stage,cts,$(PNR_CMD) $(FLOW)/cts.tcl)
	$(call run_stage,scan-hold,$(PNR_CMD) $(FLOW)/scan_hold.tcl)
	@touch $@
$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(call run_stage,route,$(PNR_CMD) $(FLOW)/route.tcl)
	$(call run_stage,scan-hold-route-func_A,FLOW_SDC=constraints/func_A.sdc $(PNR_CMD) $(FLOW)/scan_hold_route.tcl)
	$(call run_stage,scan-hold-route-func_B,FLOW_SDC=constraints/func_B.sdc $(PNR_CMD) $(FLOW)/scan_hold_route.tcl)
	@touch $@
$(STAMPS)/final.done: $(STAMPS)/final.inputs
	$(call run_stage,final,$(PNR_CMD) $(FLOW)/final.tcl)
	$(call run_stage,gds,$(STREAM_CMD) $(FLOW)/scripts/merge_gds.py -rd layout_def=$(B)/6_final.def -rd gds_out=$(B)/6_final.gds)
	$(call run_stage,picture,$(VIEW_CMD) $(FLOW)/picture.tcl)
	@touch $@
VIEW_MODES   ?= func_A func_B scan_shift
VIEW_CORNERS ?= slow fast
$(STAMPS)/views.done: $(STAMPS)/views.inputs
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "flow: views of $$mode at $$corner"; \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner $(PNR_CMD) $(FLOW)/views.tcl > $(LOGS)/views-$$mode-$$corner.log 2>&1 \
	    || { echo "flow: views failed, see $(LOGS)/views-$$mode-$$corner.log"; exit 1; }; \
	done; done
	@touch $@

# Committed hand-off views (abstract, timing models and constraints, which sign-off compares with a fresh build) and
# the spare group table of the integration notes
HANDOFF_DIR ?= handoff
handoff: views
	@mkdir -p $(HANDOFF_DIR)
	cp $(B)/views/$(DESIGN).lef $(B)/views/$(DESIGN)_*.lib $(B)/views/$(DESIGN)_*.sdc $(HANDOFF_DIR)/
	python3 $(FLOW)/scripts/spare_table.py $(B)/reports/spares.tsv doc/spare_groups.rst

# Flow check for every landing: through global placement, then the placed design's checks
ci-flow: $(STAMPS)/gpl.done
	$(call run_stage,ci-check,$(PNR_CMD) $(FLOW)/check_placed.tcl)

# Full sign-off of the routed block, then the project's own checks, which scripts/checks.mk adds as targets
-include scripts/checks.mk
-include tests/checks.mk
-include tests/proofs/proofs.mk
OWN_CHECKS ?= $(if $(wildcard scripts/checks.mk),$(OWN_LAYOUT_CHECKS)) \
              $(if $(wildcard tests/checks.mk),checks check-pulse-limit) \
              $(if $(wildcard tests/proofs/proofs.mk),prove-mutants)
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?= --release

# The sign-off run, then every own check on the same layout and its parasitics, each with its log in owncheck/.
# An own check that fails stays open only where signoff/pending has a row of its own name and the check, having run
# to its end, printed that every miss it found lies within the figures of that row; it fails otherwise, and also
# where it passes under a row, which is then out of date.
listed_misses = $(shell awk '!/^\#/ && NF && $$1 !~ /:/ {print $$1}' signoff/pending 2>/dev/null)

signoff: final views
	@mkdir -p $(B)/owncheck; failed=""; open=""; \
	  $(SIGNOFF_CMD) run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(B)/signoff || failed=" sign-off"; \
	  for check in $(OWN_CHECKS); do \
	    echo "signoff: own checks $$check on $(B)"; \
	    log=$(B)/owncheck/$$check.log; \
	    { $(MAKE) --no-print-directory -k $$check LAYOUT_DIR=$(B) SIGNOFF_DIR=$(B)/signoff VIEWS_DIR=$(HANDOFF_DIR); \
	      echo $$? > $$log.status; } 2>&1 | tee $$log; \
	    status=$$(cat $$log.status 2>/dev/null || echo 1); \
	    case " $(listed_misses) " in *" $$check "*) listed=1;; *) listed=0;; esac; \
	    if [ "$$status" = 0 ]; then \
	      if [ $$listed = 1 ]; then \
	        echo "signoff: $$check passed under its row in signoff/pending, which is out of date"; \
	        failed="$$failed $$check"; fi; \
	      continue; fi; \
	    if [ $$listed = 1 ] && grep -q "$(LISTED_OPEN_MARK)" $$log && ! grep -q "$(LISTED_WORSE_MARK)" $$log; then \
	      open="$$open $$check"; else failed="$$failed $$check"; fi; \
	  done; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed$${open:+, open:$$open}"; exit 1; fi; \
	  if [ -n "$$open" ]; then \
	    echo "signoff: OPEN, the sign-off run and every other own check passed; not signed off on:$$open" \
	      "(listed in signoff/pending, each within its listed figures)"; exit 0; fi; \
	  echo "signoff: the sign-off run and every own check passed ($(OWN_CHECKS))"

# Marks that a listed check prints (scripts/listed_figures.py)
LISTED_OPEN_MARK  = WITHIN LISTED FIGURES
LISTED_WORSE_MARK = WORSE THAN LISTED

clean:
	rm -rf $(B)

# The test command for CI
include ci.mk

FORCE:
