# Own layout and power checks

OWN_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef TECH_LEF
include $(OWN_DIR)/../flow/config.mk
endif
ifndef SIM_GATE
include $(OWN_DIR)/../tools/sim.mk
endif

include $(OWN_DIR)/layout.mk

# The latest placement, detailed or global (CI stops after global placement)
PLACED_DEF     ?= $(firstword $(shell ls -t $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_1_gpl.def 2>/dev/null) \
                  $(LAYOUT_DIR)/3_1_gpl.def)
# The floorplan and utilization checks judge this DEF
FLOORPLAN_DEF  ?= $(PLACED_DEF)
SYNTH_NETLIST  ?= $(LAYOUT_DIR)/synth/$(DESIGN).v
SCAN_CHAIN_LIST ?= $(LAYOUT_DIR)/scan_chains.tsv
FINAL_DEF      ?= $(LAYOUT_DIR)/6_final.def
FINAL_NETLIST  ?= $(LAYOUT_DIR)/6_final.v
FINAL_SPEF     ?= $(LAYOUT_DIR)/6_final.spef
FLOW_SETTINGS  ?= flow/settings.tcl
LIMITS         ?= signoff/$(DESIGN).limits.toml
KIT_MODELS     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_THREADS    ?= 2

OWN_LEFS   = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
OPENROAD_PY = openroad -no_init -no_splash -threads $(OWN_THREADS) -python -exit
OPENROAD_TCL = openroad -no_init -no_splash -threads $(OWN_THREADS) -exit
EXPECT_MISS = python3 $(OWN_DIR)/expect_miss.py

# Clock and power runs read the layout's own views and the mode's constraints
CLOCK_ENV = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
            SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)"
POWER_ENV = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
            TYP_LIBS="$(TYP_LIBS)" MACRO_LIBS="$(MACRO_LIBS)"

floorplan_args = --def $(1) --netlist $(SYNTH_NETLIST) --chains $(2) --settings $(3) --limits $(LIMITS) \
                 --lef $(OWN_LEFS)
clock_tree_run = $(CLOCK_ENV) CLOCK_MODE=$(1) CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(2) \
                 CLOCK_SDC=constraints/$(1).sdc $(OPENROAD_TCL) $(OWN_DIR)/clock_tree.tcl
idle_power_run = $(POWER_ENV) SIM_COMMAND='$(call SIM_GATE,idle_power_harness,$(2)/files.f,)' \
                 python3 $(OWN_DIR)/idle_power.py --netlist $(1) --layout $(FINAL_DEF) \
                 --spef $(FINAL_SPEF) --sdc constraints/func_A.sdc --kit-models $(KIT_MODELS) --work $(2) \
                 --threads $(OWN_THREADS) --pending $(PENDING_FILE) $(3)

.PHONY: own-checks check-floorplan check-utilization check-clock-tree check-slvt check-idle-power
.PHONY: own-checks-bad check-floorplan-bad check-utilization-bad check-clock-tree-bad check-slvt-bad
.PHONY: check-idle-power-bad

OWN_LAYOUT_CHECKS := check-floorplan check-utilization check-clock-tree check-slvt check-idle-power check-views \
                     check-scan-hold
own-checks: $(OWN_LAYOUT_CHECKS)

# Placed design against the floorplan and scan targets
check-floorplan:
	$(need_layout)
	@echo "$@: reads $(FLOORPLAN_DEF), $(SYNTH_NETLIST), $(SCAN_CHAIN_LIST)"
	$(OPENROAD_PY) $(OWN_DIR)/check_floorplan.py \
	  $(call floorplan_args,$(FLOORPLAN_DEF),$(SCAN_CHAIN_LIST),$(FLOW_SETTINGS))

check-utilization:
	$(need_layout)
	@echo "$@: reads $(FLOORPLAN_DEF), $(SYNTH_NETLIST)"
	$(OPENROAD_PY) $(OWN_DIR)/utilization.py --def $(FLOORPLAN_DEF) --netlist $(SYNTH_NETLIST) \
	  --settings $(FLOW_SETTINGS) --lef $(OWN_LEFS)

# Routed layout at the slow corner, one run a functional mode
check-clock-tree:
	$(need_layout)
	@echo "$@: reads $(FINAL_DEF), $(FINAL_SPEF)"
	status=0; \
	  $(call clock_tree_run,func_A,$(FINAL_SPEF)) || status=1; \
	  $(call clock_tree_run,func_B,$(FINAL_SPEF)) || status=1; \
	  exit $$status

check-slvt:
	$(need_layout)
	@echo "$@: reads $(FINAL_NETLIST)"
	python3 $(OWN_DIR)/slvt_share.py $(FINAL_NETLIST)

# Mode A against its bars, and mode B for information
check-idle-power:
	$(need_layout)
	@echo "$@: reads $(FINAL_NETLIST), $(FINAL_DEF), $(FINAL_SPEF)"
	$(call idle_power_run,$(FINAL_NETLIST),$(OWNCHECK_BUILD)/idle_power,--mode-b-sdc constraints/func_B.sdc)

# Each bad run damages a copy in the build folder and passes only when the check fails on the planted fault
own-checks-bad: check-floorplan-bad check-utilization-bad check-clock-tree-bad check-slvt-bad check-idle-power-bad \
                check-views-bad check-scan-hold-bad

check-floorplan-bad:
	$(need_layout)
	@echo "$@: reads $(FLOORPLAN_DEF), $(SYNTH_NETLIST), $(SCAN_CHAIN_LIST)"
	@mkdir -p $(OWNCHECK_BUILD)/bad
	$(OPENROAD_PY) $(OWN_DIR)/damage_layout.py --def $(FLOORPLAN_DEF) --chains $(SCAN_CHAIN_LIST) \
	  --settings $(FLOW_SETTINGS) --lef $(OWN_LEFS) --out $(OWNCHECK_BUILD)/bad/floorplan
	$(EXPECT_MISS) --log $(OWNCHECK_BUILD)/bad/floorplan.log \
	  --expect "is R0, not MY" --expect "inside the halo" --expect "on the east edge, not west" \
	  --expect "reach M8" --expect "on no chain" --expect "spare flop spare_damage_flop" \
	  --expect "not on one of group spare_g99" --expect "on the clock of leaf gate" -- \
	  $(OPENROAD_PY) $(OWN_DIR)/check_floorplan.py $(call floorplan_args,$(OWNCHECK_BUILD)/bad/floorplan/placed.def,$(OWNCHECK_BUILD)/bad/floorplan/scan_chains.tsv,$(OWNCHECK_BUILD)/bad/floorplan/settings.tcl)

check-utilization-bad:
	$(need_layout)
	@echo "$@: reads $(FLOORPLAN_DEF), $(SYNTH_NETLIST)"
	@mkdir -p $(OWNCHECK_BUILD)/bad
	python3 $(OWN_DIR)/damage.py grow $(SYNTH_NETLIST) $(OWNCHECK_BUILD)/bad/grown.v
	$(EXPECT_MISS) --log $(OWNCHECK_BUILD)/bad/utilization.log --expect "starting utilization" -- \
	  $(OPENROAD_PY) $(OWN_DIR)/utilization.py --def $(FLOORPLAN_DEF) --netlist $(OWNCHECK_BUILD)/bad/grown.v \
	  --settings $(FLOW_SETTINGS) --lef $(OWN_LEFS)

check-clock-tree-bad:
	$(need_layout)
	@echo "$@: reads $(FINAL_DEF), $(FINAL_SPEF)"
	@mkdir -p $(OWNCHECK_BUILD)/bad
	python3 $(OWN_DIR)/damage.py slow-clock $(FINAL_SPEF) $(OWNCHECK_BUILD)/bad/slow_clock.spef
	$(EXPECT_MISS) --log $(OWNCHECK_BUILD)/bad/clock_tree.log --expect "skew" -- \
	  env $(call clock_tree_run,func_A,$(OWNCHECK_BUILD)/bad/slow_clock.spef)

check-slvt-bad:
	$(need_layout)
	@echo "$@: reads $(FINAL_NETLIST)"
	@mkdir -p $(OWNCHECK_BUILD)/bad
	python3 $(OWN_DIR)/damage.py slvt $(FINAL_NETLIST) $(OWNCHECK_BUILD)/bad/slvt.v
	$(EXPECT_MISS) --log $(OWNCHECK_BUILD)/bad/slvt.log --expect "SLVT share" -- \
	  python3 $(OWN_DIR)/slvt_share.py $(OWNCHECK_BUILD)/bad/slvt.v

# The check simulates a copy of the netlist with every gate held open (bad/idle_power/netlist.v), and each gate's
# group must be found active while idle
IDLE_POWER_GATES = u_clocks.u_corr_gate.u_icg u_clocks.u_solver_gate.u_icg u_clocks.u_coefmem_gate.u_icg \
                   u_clocks.u_stream_gate.u_icg u_clocks.u_capture_gate.u_icg u_cfg.u_aw_gate.u_icg \
                   u_cfg.u_w_gate.u_icg u_cfg.u_read_gate.u_icg u_cfg.u_ctrl_gate.u_icg \
                   u_cfg.u_settings_gate.u_icg u_sched.u_round_gate.u_icg u_corr.u_state_gate.u_icg

check-idle-power-bad:
	$(need_layout)
	@echo "$@: reads $(FINAL_NETLIST), $(FINAL_DEF), $(FINAL_SPEF)"
	@mkdir -p $(OWNCHECK_BUILD)/bad
	$(EXPECT_MISS) --log $(OWNCHECK_BUILD)/bad/idle_power.log --expect "over 0.50 mW" \
	  $(foreach gate,$(IDLE_POWER_GATES),--expect "($(gate)) is active while idle") -- \
	  env $(call idle_power_run,$(FINAL_NETLIST),$(OWNCHECK_BUILD)/bad/idle_power,--gates-open)

# The idle figure of the layout's last check-idle-power run against rows that list less, which must count against
# the layout: with release 1.3's rows, the layout of release 1.4 (run 14) must fail. Give that layout's folder.
.PHONY: check-idle-power-listed-bad
check-idle-power-listed-bad:
	$(need_layout)
	@echo "$@: reads $(OWNCHECK_BUILD)/idle_power/figures.txt against $(LISTED_BAD_PENDING)"
	@mkdir -p $(OWNCHECK_BUILD)/bad
	$(EXPECT_MISS) --log $(OWNCHECK_BUILD)/bad/idle_power_listed.log --expect "WORSE THAN LISTED: idle" -- \
	  python3 $(OWN_DIR)/listed_figures.py --pending $(LISTED_BAD_PENDING) \
	  --idle-figures $(OWNCHECK_BUILD)/idle_power/figures.txt

# Hand-off views read back at a chip top, against the port budgets
.PHONY: check-views check-views-bad
VIEWS_DIR    ?= handoff
VIEWS_BUILD  ?= $(OWNCHECK_BUILD)/views
LAYOUT_VIEWS ?= $(LAYOUT_DIR)/views
views_env = VIEWS_DIR=$(1) VIEWS_WORK=$(2) LAYOUT_VIEWS=$(LAYOUT_VIEWS) TECH_LEF="$(TECH_LEF)" \
            CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
            MACRO_LIBS="$(MACRO_LIBS)" VIEWS_OPENROAD="$(call PNR_SESSION,$(OWN_THREADS))"

check-views:
	$(need_layout)
	@echo "$@: reads $(VIEWS_DIR), $(LAYOUT_VIEWS)"
	@mkdir -p $(VIEWS_BUILD)/read
	@$(call views_env,$(VIEWS_DIR),$(VIEWS_BUILD)/read) tclsh $(OWN_DIR)/read_views.tcl

check-views-bad:
	$(need_layout)
	@echo "$@: reads $(VIEWS_DIR), $(LAYOUT_VIEWS)"
	@mkdir -p $(VIEWS_BUILD)/bad
	@VIEW_SESSION=damage VIEWS_DIR=$(VIEWS_DIR) VIEWS_DAMAGED=$(VIEWS_BUILD)/bad/views tclsh $(OWN_DIR)/read_views.tcl
	@$(EXPECT_MISS) --log $(VIEWS_BUILD)/bad/read.log --expect "coef_data[0]" --expect "fe_valid[3]" -- \
	  env $(call views_env,$(VIEWS_BUILD)/bad/views,$(VIEWS_BUILD)/bad) tclsh $(OWN_DIR)/read_views.tcl

# Hold slack of every endpoint in every mode at FF and SS, timed once a layout in the layout tool's timer on the
# parasitics of its sign-off run, because openroad's timer drops the rising scan clock edge at the kit's clock gates
HOLD_ENV = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
           FAST_LIBS="$(FAST_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" HOLD_SESSION="$(call PNR_SESSION,$(OWN_THREADS))"
scan_hold_run = $(HOLD_ENV) python3 $(OWN_DIR)/scan_hold.py --def $(1)/6_final.def --signoff $(2) --work $(1)/owncheck/hold

.PHONY: check-scan-hold check-scan-hold-bad

check-scan-hold:
	$(need_layout)
	@$(call scan_hold_run,$(LAYOUT_DIR),$(SIGNOFF_DIR))

# A layout with scan connections under the margin, which must fail the check, such as release 1.0's (commit 2134f7e)
# with its sign-off run
SCAN_HOLD_BAD_SIGNOFF ?= $(SCAN_HOLD_BAD_LAYOUT)/signoff

check-scan-hold-bad:
	@if [ -z "$(SCAN_HOLD_BAD_LAYOUT)" ]; then echo "$@: FAIL, no layout given (SCAN_HOLD_BAD_LAYOUT=...)"; exit 2; fi
	@echo "$@: runs the check on the layout $(SCAN_HOLD_BAD_LAYOUT), which must fail it"
	@$(EXPECT_MISS) --log $(SCAN_HOLD_BAD_LAYOUT)/owncheck/scan_hold_bad.log --expect "under +20 ps" -- \
	  env $(call scan_hold_run,$(SCAN_HOLD_BAD_LAYOUT),$(SCAN_HOLD_BAD_SIGNOFF))
