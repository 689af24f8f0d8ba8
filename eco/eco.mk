# Release 1.1: the ECO on the routed 1.0 database

E          := build/$(DESIGN)_eco
ECO_STAMPS := $(E)/stamps
ECO_LOGS   := $(E)/logs
ECO_START_PARASITICS := $(B)/eco-start/parasitics

# ECO_ROUTING = local (the release) routes the changed nets in rounds with every other wire held, lets each launching
# net keep its 1.0 wire, and gives a net that the router must release its own wire back to repair in place; router
# lets the router work on the whole database (the first build of 1.1), held routes the launching nets anew, and keep
# routes released nets anew (doc/plan.rst)
ECO_ROUTING ?= local

.PHONY: eco eco-views eco-handoff
eco:       $(ECO_STAMPS)/eco.done
eco-views: $(ECO_STAMPS)/views.done

# Run one ECO step, with its log and its time
define eco_step
	@mkdir -p $(ECO_LOGS)
	@echo "eco: $(1) started"
	@start=$$(date +%s); \
	  $(2) > $(ECO_LOGS)/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(ECO_LOGS)/times.txt; \
	  tail -n 3 $(ECO_LOGS)/$(1).log; \
	  if [ $$status -ne 0 ]; then echo "eco: $(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; fi
	@echo "eco: $(1) done, $$(tail -n 1 $(ECO_LOGS)/times.txt)"
endef

# The hold repair reads the parasitics of the sign-off extraction of the start layout
$(STAMPS)/eco-start.done: $(STAMPS)/final.done
	$(SIGNOFF_CMD) run signoff/$(DESIGN).toml --only parasitics -j $(SIGNOFF_THREADS) --out $(B)/eco-start
	@touch $@

eco_inputs := $(B)/6_final.odb $(B)/scan_chains.tsv $(ECO_START_PARASITICS)/FF.spef $(ECO_START_PARASITICS)/SS.spef \
              $(COMMON) eco/eco.tcl eco/settings.tcl eco/sites.tcl eco/held_route.tcl eco/splice.py eco/loads.tcl \
              eco/finish.tcl eco/route_rounds.sh eco/cut_landings.py eco/fix_kept.py eco/eco.mk eco/picture.py $(FLOW)/scripts/merge_gds.py
$(ECO_STAMPS)/eco.inputs: $(STAMPS)/eco-start.done $(ECO_START_PARASITICS)/FF.spef.sha $(ECO_START_PARASITICS)/SS.spef.sha \
                          $(E)/routing.mode FORCE
	@python3 $(FLOW)/scripts/stamp.py $@ $(filter-out %.spef,$(eco_inputs)) \
	  $(ECO_START_PARASITICS)/FF.spef.sha $(ECO_START_PARASITICS)/SS.spef.sha $(E)/routing.mode

# The routing mode, rewritten only when it changes, so that a change redoes the ECO
$(E)/routing.mode: FORCE
	@mkdir -p $(E)
	@echo $(ECO_ROUTING) | cmp -s - $@ || echo $(ECO_ROUTING) > $@

# The extraction's header holds its date, so the parasitics are compared without it
$(ECO_START_PARASITICS)/%.spef.sha: $(STAMPS)/eco-start.done
	@grep -v '^\*DATE' $(ECO_START_PARASITICS)/$*.spef | sha256sum > $@

$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.inputs
	$(call eco_step,eco,STAGE_DIR=$(E) ECO_START=$(B) ECO_DIR=eco ECO_ROUTING=$(ECO_ROUTING) \
	  ECO_SPEF_SLOW=$(ECO_START_PARASITICS)/SS.spef ECO_SPEF_FAST=$(ECO_START_PARASITICS)/FF.spef $(PNR_CMD) eco/eco.tcl)
ifneq ($(ECO_ROUTING),router)
	$(call eco_step,rounds,STAGE_DIR=$(E) ECO_DIR=eco ECO_ROUTING=$(ECO_ROUTING) ECO_ROUNDS_DIR=$(E)/rounds ECO_LOGS=$(ECO_LOGS) \
	  PNR_CMD="$(PNR_CMD)" sh eco/route_rounds.sh)
	$(call eco_step,finish,STAGE_DIR=$(E) ECO_START=$(B) ECO_DIR=eco $(PNR_CMD) eco/finish.tcl)
endif
	$(call eco_step,gds,$(STREAM_CMD) $(FLOW)/scripts/merge_gds.py -rd layout_def=$(E)/6_final.def -rd gds_out=$(E)/6_final.gds)
	$(call eco_step,picture,$(STREAM_CMD) eco/picture.py -rd layout_gds=$(E)/6_final.gds -rd layout_def=$(E)/6_final.def \
	  -rd picture=$(E)/6_final.png)
	@touch $@

# Hand-off views of the ECO layout, made as for 1.0, and committed in a folder of their own
ECO_HANDOFF_DIR ?= handoff/1.1
$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/eco.done $(COMMON) $(FLOW)/views.tcl $(wildcard constraints/*.sdc)
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "eco: views of $$mode at $$corner"; \
	  STAGE_DIR=$(E) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(PNR_CMD) $(FLOW)/views.tcl \
	    > $(ECO_LOGS)/views-$$mode-$$corner.log 2>&1 \
	    || { echo "eco: views failed, see $(ECO_LOGS)/views-$$mode-$$corner.log"; exit 1; }; \
	done; done
	@touch $@

eco-handoff: eco-views
	@mkdir -p $(ECO_HANDOFF_DIR)
	cp $(E)/views/$(DESIGN).lef $(E)/views/$(DESIGN)_*.lib $(E)/views/$(DESIGN)_*.sdc $(ECO_HANDOFF_DIR)/

# Spare group table of the integration notes
.PHONY: eco-docs
eco-docs: $(ECO_STAMPS)/eco.done
	python3 eco/spare_table.py $(E)/reports/spare_groups.tsv doc/spare_groups.rst
