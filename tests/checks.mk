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
.PHONY: check-pulse-limit check-pulse-limit-bad check-rate-sweep-polarity-bad
.PHONY: check-gate-transparency check-gate-transparency-bad check-gate-cases check-gate-cases-bad
.PHONY: check-settings-copy check-settings-copy-bad duty-static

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
# layout's delays at the slow, typical and fast corner. Each timed view runs every scan clock setting of
# RATE_SWEEP_SCAN from one SDF, the views without delays those of RATE_SWEEP_SCAN_UNTIMED.
RATE_SWEEP_BUILD        ?= $(CHECKS_BUILD)/rate_sweep
RATE_SWEEP_LAYOUT       ?= $(abspath $(LAYOUT_DIR))
RATE_SWEEP_VIEWS        ?= rtl netlist slow typ fast
RATE_SWEEP_SCAN         ?= run low high
RATE_SWEEP_SCAN_UNTIMED ?= run
RATE_SWEEP_STEPS        ?= 24
RATE_SWEEP_PLUSARGS     ?=

# The sweep script puts the scan setting in place of {scan}
rate_sweep_args  = $(CHECK_PLUSARGS) $(RATE_SWEEP_PLUSARGS) +steps=$(RATE_SWEEP_STEPS) +scan={scan}
rate_sweep_timed = $(call SIM_GATE_TIMED,tb_rate_sweep,$(RATE_SWEEP_BUILD)/$(1)/files.f,$(2):tb_rate_sweep.dut=$(RATE_SWEEP_BUILD)/$(1)/layout.sdf,$(RATE_SWEEP_BUILD)/$(1)/{scan}/timing_checks.txt,$(rate_sweep_args))
rate_sweep_list  = SWEEP_BUILD=$(RATE_SWEEP_BUILD) SWEEP_VIEWS='$(RATE_SWEEP_VIEWS)' SWEEP_SCAN='$(RATE_SWEEP_SCAN)' \
                   SWEEP_SCAN_UNTIMED='$(RATE_SWEEP_SCAN_UNTIMED)'

check-rate-sweep:
	$(need_layout)
	@echo "$@: reads $(RATE_SWEEP_LAYOUT) (6_final.v, 6_final.def, 6_final.spef)"
	@$(rate_sweep_list) SWEEP_LAYOUT=$(RATE_SWEEP_LAYOUT) SWEEP_STEPS=$(RATE_SWEEP_STEPS) \
	KIT_MODELS=$(KIT_MODELS) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	SLOW_LIBS='$(SLOW_LIBS)' TYP_LIBS='$(TYP_LIBS)' FAST_LIBS='$(FAST_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' \
	SDF_COMMAND='$(VIEW_CMD)' SDF_CHECK='$(SIM_SDF_CHECK)' \
	SIM_RTL='$(call SIM_4STATE,tb_rate_sweep,$(RATE_SWEEP_BUILD)/rtl/files.f,$(rate_sweep_args))' \
	SIM_NETLIST='$(call SIM_GATE,tb_rate_sweep,$(RATE_SWEEP_BUILD)/netlist/files.f,$(rate_sweep_args))' \
	SIM_SLOW='$(call rate_sweep_timed,slow,max)' \
	SIM_TYP='$(call rate_sweep_timed,typ,max)' \
	SIM_FAST='$(call rate_sweep_timed,fast,min)' \
	python3 tests/rate_switch/sweep.py

# The literal pulse limit, read from the table that check-rate-sweep left in RATE_SWEEP_BUILD
check-pulse-limit:
	@echo "$@: reads $(RATE_SWEEP_BUILD)/pulses.tsv and the row check-pulse-limit of $(PENDING_FILE)"
	@$(rate_sweep_list) PENDING_FILE=$(PENDING_FILE) python3 tests/rate_switch/pulse_limit.py

# The same table against rows that list less, which must count against the layout: with release 1.3's rows, the
# layout of release 1.4 (run 14) must fail at the sample root
.PHONY: check-pulse-limit-listed-bad
check-pulse-limit-listed-bad:
	@echo "$@: reads $(RATE_SWEEP_BUILD)/pulses.tsv against $(LISTED_BAD_PENDING)"
	@mkdir -p $(CHECKS_BUILD)
	@log=$(CHECKS_BUILD)/pulse_limit_listed_bad.log; \
	  if $(rate_sweep_list) PENDING_FILE=$(LISTED_BAD_PENDING) python3 tests/rate_switch/pulse_limit.py > $$log 2>&1; \
	  then echo "$@: FAIL, the table passed (log $$log)"; exit 1; fi; \
	  grep "WORSE THAN LISTED" $$log; \
	  if grep -q "WITHIN LISTED FIGURES" $$log || ! grep -q "WORSE THAN LISTED: sample root" $$log; then \
	    echo "$@: FAIL, the sample root was not found worse than listed (log $$log)"; exit 1; fi; \
	  echo "$@: the sample root is worse than listed, as it must be"

# Replace the core mux by a plain mux in each view, which must fail on the short pulse at the request
check-rate-sweep-bad:
	@mkdir -p $(CHECKS_BUILD)/rate_sweep_bad
	@for view in rtl netlist slow typ fast; do \
	  echo "rate-sweep-bad: $$view with a plain core mux"; \
	  log=$(CHECKS_BUILD)/rate_sweep_bad/$$view.log; \
	  if $(MAKE) --no-print-directory check-rate-sweep BAD=1 RATE_SWEEP_VIEWS=$$view RATE_SWEEP_SCAN=run \
	       RATE_SWEEP_SCAN_UNTIMED=run RATE_SWEEP_BUILD=$(CHECKS_BUILD)/rate_sweep_bad/$$view > $$log 2>&1; then \
	    echo "rate-sweep-bad: FAIL, $$view passed with the plain mux (log $$log)"; exit 1; fi; \
	  grep -Eq "FAULT $$view/run: a_to_b core root (high|low) pulse of" $$log \
	    || { echo "rate-sweep-bad: FAIL, $$view failed without the short pulse (log $$log)"; exit 1; }; \
	  echo "rate-sweep-bad: $$view failed on the short pulse as it must"; \
	done

# Both roots and cfg_clk take the inverted scan clock in test mode, which the polarity check must see in each view
RATE_SWEEP_POLARITY_BAD_VIEWS ?= rtl netlist

check-rate-sweep-polarity-bad:
	@mkdir -p $(CHECKS_BUILD)/rate_sweep_polarity_bad
	@for view in $(RATE_SWEEP_POLARITY_BAD_VIEWS); do \
	  echo "rate-sweep-polarity-bad: $$view with the inverted scan clock at the roots"; \
	  log=$(CHECKS_BUILD)/rate_sweep_polarity_bad/$$view.log; \
	  if $(MAKE) --no-print-directory check-rate-sweep RATE_SWEEP_PLUSARGS=+bad_polarity RATE_SWEEP_VIEWS=$$view \
	       RATE_SWEEP_SCAN_UNTIMED='$(RATE_SWEEP_SCAN)' \
	       RATE_SWEEP_BUILD=$(CHECKS_BUILD)/rate_sweep_polarity_bad/$$view > $$log 2>&1; then \
	    echo "rate-sweep-polarity-bad: FAIL, $$view passed with the inverted scan clock (log $$log)"; exit 1; fi; \
	  for point in "core root" "sample root" "cfg_clk port"; do \
	    grep -q "FAULT $$view/.*: polarity: .* at the $$point do not follow" $$log \
	      || { echo "rate-sweep-polarity-bad: FAIL, $$view missed the polarity at the $$point (log $$log)"; exit 1; }; \
	  done; \
	  echo "rate-sweep-polarity-bad: $$view failed on the polarity at both roots and cfg_clk as it must"; \
	done

# A layout of release 1.2's root path must miss the literal limit at a root. Give its folder as
# RATE_SWEEP_BAD_LAYOUT (for example a build of commit 13ca06b); its timed views run into a folder of their own.
RATE_SWEEP_BAD_LAYOUT ?=
pulse_limit_bad_build = $(CHECKS_BUILD)/pulse_limit_bad

check-pulse-limit-bad:
	@if [ -z "$(RATE_SWEEP_BAD_LAYOUT)" ]; then \
	  echo "$@: FAIL, no bad layout given (RATE_SWEEP_BAD_LAYOUT, a layout folder of release 1.2's root path)"; \
	  exit 2; fi
	@if [ ! -f "$(RATE_SWEEP_BAD_LAYOUT)/6_final.v" ]; then \
	  echo "$@: FAIL, no routed netlist in $(RATE_SWEEP_BAD_LAYOUT)"; exit 2; fi
	@mkdir -p $(pulse_limit_bad_build)
	@echo "$@: timed views of $(RATE_SWEEP_BAD_LAYOUT) (log $(pulse_limit_bad_build)/sweep.log)"
	@$(MAKE) --no-print-directory check-rate-sweep LAYOUT_DIR=$(abspath $(RATE_SWEEP_BAD_LAYOUT)) \
	  RATE_SWEEP_LAYOUT=$(abspath $(RATE_SWEEP_BAD_LAYOUT)) RATE_SWEEP_VIEWS='slow typ fast' \
	  RATE_SWEEP_BUILD=$(pulse_limit_bad_build) > $(pulse_limit_bad_build)/sweep.log 2>&1 \
	  || echo "$@: the sweep of the bad layout failed, which does not matter here:" \
	       "$$(grep -E '^rate_sweep: FAIL' $(pulse_limit_bad_build)/sweep.log | tail -1)"
	@if $(MAKE) --no-print-directory check-pulse-limit RATE_SWEEP_VIEWS='slow typ fast' \
	     RATE_SWEEP_BUILD=$(pulse_limit_bad_build) > $(pulse_limit_bad_build)/pulse_limit.log 2>&1; then \
	  echo "$@: FAIL, the pulse limit passed on the bad layout (log $(pulse_limit_bad_build)/pulse_limit.log)"; exit 1; fi
	@grep -E "^pulse_limit: MISS: (core|sample) root" $(pulse_limit_bad_build)/pulse_limit.log \
	  || { echo "$@: FAIL, no core or sample root shortfall (log $(pulse_limit_bad_build)/pulse_limit.log)"; exit 1; }
	@echo "$@: the bad layout missed the pulse limit at a root as it must"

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

# Static duty error at each root and at cfg_clk, at SS, TT and FF with clk_scan held low and high, by stage
DUTY_BUILD  ?= $(CHECKS_BUILD)/duty
DUTY_LAYOUT ?= $(abspath $(LAYOUT_DIR))

duty-static:
	$(need_layout)
	@echo "$@: reads $(DUTY_LAYOUT) (6_final.def, 6_final.spef)"
	@mkdir -p $(DUTY_BUILD)
	@pids=""; \
	  for corner in slow typ fast; do for level in 0 1; do \
	    case $$corner in slow) libs='$(SLOW_LIBS)';; typ) libs='$(TYP_LIBS)';; fast) libs='$(FAST_LIBS)';; esac; \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' MACRO_LIBS='$(MACRO_LIBS)' \
	    DUTY_LIBS="$$libs" DUTY_SCAN_LEVEL=$$level LAYOUT_DEF=$(DUTY_LAYOUT)/6_final.def \
	    LAYOUT_SPEF=$(DUTY_LAYOUT)/6_final.spef DUTY_OUT=$(DUTY_BUILD)/$${corner}_scan$$level.tsv \
	    $(VIEW_CMD) tests/duty/duty_static.tcl > $(DUTY_BUILD)/$${corner}_scan$$level.log 2>&1 & pids="$$pids $$!"; \
	  done; done; \
	  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	  if [ $$failed -ne 0 ]; then echo "$@: FAIL, a timing run failed (logs in $(DUTY_BUILD))"; exit 1; fi
	@python3 tests/duty/duty_report.py $(foreach c,slow typ fast,$(foreach l,0 1,$(DUTY_BUILD)/$(c)_scan$(l).tsv)) \
	  | tee $(DUTY_BUILD)/report.txt

.DEFAULT_GOAL := $(checks_default_goal)
