# Own simulation checks

CHECKS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(CHECKS_DIR)../tools/sim.mk
include $(CHECKS_DIR)../scripts/layout.mk

# Work files stay with the layout under judgement; the checks of the RTL alone use a folder of their own without one
CHECKS_BUILD ?= $(if $(LAYOUT_DIR),$(abspath $(OWNCHECK_BUILD))/checks,$(CURDIR)/build/checks)
KIT_MODELS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# BAD=1 runs a check on its bad input, which must make it fail
CHECK_PLUSARGS = $(if $(BAD),+bad)

# Keep the including Makefile's default goal
checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: checks check-fourstate check-rate-switch check-rate-sweep check-latency check-held-data check-scan-shift
.PHONY: check-rate-sweep-bad rate-switch-timing check-rounds check-rounds-bad check-scan-shift-bad
.PHONY: check-gate-transparency check-gate-transparency-bad check-gate-cases check-gate-cases-bad
.PHONY: check-settings-copy check-settings-copy-bad

checks: check-fourstate check-rate-switch check-rate-sweep check-latency check-held-data check-scan-shift check-rounds \
        check-drain-reset check-gate-transparency check-gate-cases check-settings-copy

check-fourstate:
	@echo "$@: reads no layout, only the RTL"
	FILE_LIST=$(CHECKS_BUILD)/fourstate/files.f KIT_MODELS=$(KIT_MODELS) \
	SIM_COMMAND='$(call SIM_4STATE,tb_fourstate,$(CHECKS_BUILD)/fourstate/files.f,$(CHECK_PLUSARGS))' \
	python3 tests/fourstate/run.py

check-rate-switch:
	@echo "$@: reads no layout, only the RTL"
	FILE_LIST=$(CHECKS_BUILD)/rate_switch/files.f KIT_MODELS=$(KIT_MODELS) \
	SIM_COMMAND='$(call SIM_4STATE,tb_rate_switch,$(CHECKS_BUILD)/rate_switch/files.f,$(CHECK_PLUSARGS))' \
	python3 tests/rate_switch/run.py

# Rate switch over a sweep of the request's phase, on the RTL and on the routed netlist without delays and with the
# layout's delays at the slow and fast corner
RATE_SWEEP_BUILD  ?= $(CHECKS_BUILD)/rate_sweep
RATE_SWEEP_LAYOUT ?= $(abspath $(LAYOUT_DIR))
RATE_SWEEP_VIEWS  ?= rtl netlist slow fast
RATE_SWEEP_STEPS  ?= 24

rate_sweep_args  = $(CHECK_PLUSARGS) +steps=$(RATE_SWEEP_STEPS)
rate_sweep_timed = $(call SIM_GATE_TIMED,tb_rate_sweep,$(RATE_SWEEP_BUILD)/$(1)/files.f,$(2):tb_rate_sweep.dut=$(RATE_SWEEP_BUILD)/$(1)/layout.sdf,$(RATE_SWEEP_BUILD)/$(1)/timing_checks.txt,$(rate_sweep_args))

check-rate-sweep:
	$(need_layout)
	@echo "$@: reads $(RATE_SWEEP_LAYOUT) (6_final.v, 6_final.def, 6_final.spef)"
	@SWEEP_BUILD=$(RATE_SWEEP_BUILD) SWEEP_LAYOUT=$(RATE_SWEEP_LAYOUT) SWEEP_VIEWS='$(RATE_SWEEP_VIEWS)' \
	KIT_MODELS=$(KIT_MODELS) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' SDF_COMMAND='$(VIEW_CMD)' \
	SDF_CHECK='$(SIM_SDF_CHECK)' \
	SIM_RTL='$(call SIM_4STATE,tb_rate_sweep,$(RATE_SWEEP_BUILD)/rtl/files.f,$(rate_sweep_args))' \
	SIM_NETLIST='$(call SIM_GATE,tb_rate_sweep,$(RATE_SWEEP_BUILD)/netlist/files.f,$(rate_sweep_args))' \
	SIM_SLOW='$(call rate_sweep_timed,slow,max)' \
	SIM_FAST='$(call rate_sweep_timed,fast,min)' \
	python3 tests/rate_switch/sweep.py

# Replace the core mux by a plain mux in each view, which must fail on the short pulse at the request
check-rate-sweep-bad:
	@for view in rtl netlist slow fast; do \
	  echo "rate-sweep-bad: $$view with a plain core mux"; \
	  log=$(CHECKS_BUILD)/rate_sweep_bad/$$view.log; mkdir -p $(CHECKS_BUILD)/rate_sweep_bad; \
	  if $(MAKE) --no-print-directory check-rate-sweep BAD=1 RATE_SWEEP_VIEWS=$$view \
	       RATE_SWEEP_BUILD=$(CHECKS_BUILD)/rate_sweep_bad > $$log 2>&1; then \
	    echo "rate-sweep-bad: FAIL, $$view passed with the plain mux (log $$log)"; exit 1; fi; \
	  grep -q "core root high pulse of" $(CHECKS_BUILD)/rate_sweep_bad/$$view/rate_sweep.log \
	    || { echo "rate-sweep-bad: FAIL, $$view failed without the short pulse (log $$log)"; exit 1; }; \
	  echo "rate-sweep-bad: $$view failed on the short pulse as it must"; \
	done

# Root mux and gate timing as a sign-off run reports it, in every mode and corner
RATE_TIMING_FROM ?= $(abspath $(SIGNOFF_DIR))

rate-switch-timing:
	$(need_layout)
	@echo "$@: reads $(RATE_TIMING_FROM)"
	python3 tests/rate_switch/mux_timing.py $(RATE_TIMING_FROM)

check-latency:
	@echo "$@: reads no layout, only the RTL"
	FILE_LIST=$(CHECKS_BUILD)/latency/files.f KIT_MODELS=$(KIT_MODELS) \
	SIM_COMMAND='$(call SIM_4STATE,tb_latency,$(CHECKS_BUILD)/latency/files.f,$(CHECK_PLUSARGS))' \
	python3 tests/latency/run.py

# Held data and synchronizer inputs behind the crossing exceptions
HELD_DATA_BUILD ?= $(CHECKS_BUILD)/held_data

check-held-data:
	@echo "$@: reads no layout, only the RTL"
	FILE_LIST=$(HELD_DATA_BUILD)/files.f KIT_MODELS=$(KIT_MODELS) \
	SIM_COMMAND='$(call SIM_4STATE,tb_held_data,$(HELD_DATA_BUILD)/files.f,$(CHECK_PLUSARGS))' \
	python3 tests/held_data/run.py

# Scan shift on the final netlist, with the chain list that stitching writes
SCAN_NETLIST ?= $(abspath $(LAYOUT_DIR))/6_final.v
SCAN_CHAINS  ?= $(abspath $(LAYOUT_DIR))/scan_chains.tsv

scan_shift_run = FILE_LIST=$(1)/files.f KIT_MODELS=$(KIT_MODELS) BAD=$(2) \
                 SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) \
                 SIM_COMMAND='$(call SIM_GATE,tb_scan_shift,$(1)/files.f)' python3 tests/scan_shift/run.py

check-scan-shift:
	$(need_layout)
	@echo "$@: reads $(SCAN_NETLIST), $(SCAN_CHAINS)"
	$(call scan_shift_run,$(CHECKS_BUILD)/scan_shift,$(BAD))

# A chain cut in the middle must fail the simulation, and a spare_* flop on a working net or on another group's tie
# cell the count of flops
check-scan-shift-bad:
	$(need_layout)
	@echo "$@: reads $(SCAN_NETLIST), $(SCAN_CHAINS)"
	@mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	@if $(call scan_shift_run,$(CHECKS_BUILD)/scan_shift_bad/cut,1) > $(CHECKS_BUILD)/scan_shift_bad/cut.log 2>&1; then \
	  echo "$@: FAIL, the cut chain passed (log $(CHECKS_BUILD)/scan_shift_bad/cut.log)"; exit 1; fi
	@grep -q "^scan_shift: FAIL" $(CHECKS_BUILD)/scan_shift_bad/cut.log \
	  || { echo "$@: FAIL, the cut chain failed without a verdict (log $(CHECKS_BUILD)/scan_shift_bad/cut.log)"; exit 1; }
	@echo "$@: the cut chain failed as it must: $$(grep '^scan_shift: FAIL' $(CHECKS_BUILD)/scan_shift_bad/cut.log)"
	@$(EXPECT_MISS) --log $(CHECKS_BUILD)/scan_shift_bad/spare.log --expect "spare_damage_flop" \
	  --expect "not on one of group spare_g99" -- \
	  env $(call scan_shift_run,$(CHECKS_BUILD)/scan_shift_bad/spare,spare)

# Main bench past 128 rounds and through the wrap of ROUNDS, too long for the sign-off list; the bad input holds bit 7
# of the round count at 0, the mutant that the sign-off list leaves alive
ROUNDS_BUILD ?= $(CHECKS_BUILD)/rounds
ROUNDS_COUNT ?= 258
rounds_run = FILE_LIST=$(ROUNDS_BUILD)/$(1)/files.f KIT_MODELS=$(KIT_MODELS) BAD=$(2) \
             SIM_COMMAND='$(call SIM_4STATE,copepodin_cal_tb,$(ROUNDS_BUILD)/$(1)/files.f,+test=rounds +rounds=$(3) +period_ns=0.904224)' \
             python3 tests/rounds/run.py

check-rounds:
	@echo "$@: reads no layout, only the RTL"
	$(call rounds_run,good,$(BAD),$(ROUNDS_COUNT))

check-rounds-bad:
	@echo "$@: reads no layout, only the RTL"
	@mkdir -p $(ROUNDS_BUILD)
	$(EXPECT_MISS) --log $(ROUNDS_BUILD)/bad.log --expect "ROUNDS" -- env $(call rounds_run,bad,1,130)

# Core reset and abort in a response drain, with the response macro pins watched; the bad input is the mutant of the
# control draw whose u_corr.draining keeps running through both
DRAIN_BUILD ?= $(CHECKS_BUILD)/drain_reset
drain_run = FILE_LIST=$(DRAIN_BUILD)/$(1)/files.f KIT_MODELS=$(KIT_MODELS) BAD=$(2) \
            SIM_COMMAND='$(call SIM_4STATE,tb_drain_reset,$(DRAIN_BUILD)/$(1)/files.f)' \
            python3 tests/drain_reset/run.py

check-drain-reset:
	@echo "$@: reads no layout, only the RTL"
	$(call drain_run,good,$(BAD))

check-drain-reset-bad:
	@echo "$@: reads no layout, only the RTL"
	@mkdir -p $(DRAIN_BUILD)
	$(EXPECT_MISS) --log $(DRAIN_BUILD)/bad.log --expect "response macro writes" -- env $(call drain_run,bad,1)

# Clock gates against a copy of the RTL with every gate held open, on the locked bench's workload and resets runs
# and on directed cases. GATE_FAULT plants one of the faults listed in tests/gates/gate_check.py.
GATES_BUILD ?= $(CHECKS_BUILD)/gates
gate_transparency_run = FILE_LIST=$(GATES_BUILD)/$(1)/files.f KIT_MODELS=$(KIT_MODELS) GATE_FAULT=$(2) \
    SIM_WORKLOAD='$(call SIM_4STATE,copepodin_cal_tb,$(GATES_BUILD)/$(1)/files.f,+test=workload)' \
    SIM_RESETS='$(call SIM_4STATE,copepodin_cal_tb,$(GATES_BUILD)/$(1)/files.f,+test=resets +seed=1)' \
    python3 tests/gates/transparency.py
gate_cases_run = FILE_LIST=$(GATES_BUILD)/$(1)/files.f KIT_MODELS=$(KIT_MODELS) GATE_FAULT=$(2) \
    SIM_COMMAND='$(call SIM_4STATE,tb_gate_cases,$(GATES_BUILD)/$(1)/files.f)' \
    python3 tests/gates/cases.py

check-gate-transparency:
	@echo "$@: reads no layout, only the RTL"
	$(call gate_transparency_run,transparency,)

# Without settling in the control gate's enable, the start countdown freezes; with the root gates opened on their reset
# only through the retiming flop, the coefficient stream keeps its last word into the reset
check-gate-transparency-bad:
	@echo "$@: reads no layout, only the RTL"
	@mkdir -p $(GATES_BUILD)
	$(EXPECT_MISS) --log $(GATES_BUILD)/transparency_bad.log --expect "u_cfg.start_settle" -- \
	  env $(call gate_transparency_run,transparency_bad,settling)
	$(EXPECT_MISS) --log $(GATES_BUILD)/transparency_bad_reset.log --expect "u_coef.coef_data" -- \
	  env $(call gate_transparency_run,transparency_bad_reset,root_reset)

check-gate-cases:
	@echo "$@: reads no layout, only the RTL"
	$(call gate_cases_run,cases,)

# One fault for each group of cases: the control gate, the stream gate on the last word, the scheduler gate in reset
check-gate-cases-bad:
	@echo "$@: reads no layout, only the RTL"
	@mkdir -p $(GATES_BUILD)
	$(EXPECT_MISS) --log $(GATES_BUILD)/cases_bad_settling.log --expect "u_cfg.start_settle" -- \
	  env $(call gate_cases_run,cases_bad_settling,settling)
	$(EXPECT_MISS) --log $(GATES_BUILD)/cases_bad_last_word.log --expect "output coef_valid" -- \
	  env $(call gate_cases_run,cases_bad_last_word,last_word)
	$(EXPECT_MISS) --log $(GATES_BUILD)/cases_bad_round_reset.log --expect "u_sched.guard_set" -- \
	  env $(call gate_cases_run,cases_bad_round_reset,round_reset)

# Settings' copy held from the accepted start through the settle window, refused starts and control writes without
# START; the bad input is the guard mutant of the control draw, whose copy follows GUARD at every control gate edge
SETTINGS_COPY_BUILD ?= $(CHECKS_BUILD)/settings_copy
settings_copy_run = FILE_LIST=$(SETTINGS_COPY_BUILD)/$(1)/files.f KIT_MODELS=$(KIT_MODELS) BAD=$(2) \
                    SIM_COMMAND='$(call SIM_4STATE,tb_settings_copy,$(SETTINGS_COPY_BUILD)/$(1)/files.f)' \
                    python3 tests/settings_copy/run.py

check-settings-copy:
	@echo "$@: reads no layout, only the RTL"
	$(call settings_copy_run,good,$(BAD))

check-settings-copy-bad:
	@echo "$@: reads no layout, only the RTL"
	@mkdir -p $(SETTINGS_COPY_BUILD)
	$(EXPECT_MISS) --log $(SETTINGS_COPY_BUILD)/bad.log --expect "u_cfg.guard" --expect "u_sched.guard_set" \
	  --expect "fe_tx_en[0] rose" -- env $(call settings_copy_run,bad,1)

.DEFAULT_GOAL := $(checks_default_goal)
