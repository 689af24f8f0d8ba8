# Own simulation checks

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/sim.mk

CHECKS_BUILD ?= $(CURDIR)/build/checks
KIT_MODELS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# BAD=1 runs a check on its bad input, which must make it fail
CHECK_PLUSARGS = $(if $(BAD),+bad)

# Keep the including Makefile's default goal
checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: checks check-fourstate check-rate-switch check-latency check-held-data check-scan-shift

checks: check-fourstate check-rate-switch check-latency check-held-data check-scan-shift

check-fourstate:
	FILE_LIST=$(CHECKS_BUILD)/fourstate/files.f KIT_MODELS=$(KIT_MODELS) \
	SIM_COMMAND='$(call SIM_4STATE,tb_fourstate,$(CHECKS_BUILD)/fourstate/files.f,$(CHECK_PLUSARGS))' \
	python3 tests/fourstate/run.py

check-rate-switch:
	FILE_LIST=$(CHECKS_BUILD)/rate_switch/files.f KIT_MODELS=$(KIT_MODELS) \
	SIM_COMMAND='$(call SIM_4STATE,tb_rate_switch,$(CHECKS_BUILD)/rate_switch/files.f,$(CHECK_PLUSARGS))' \
	python3 tests/rate_switch/run.py

check-latency:
	FILE_LIST=$(CHECKS_BUILD)/latency/files.f KIT_MODELS=$(KIT_MODELS) \
	SIM_COMMAND='$(call SIM_4STATE,tb_latency,$(CHECKS_BUILD)/latency/files.f,$(CHECK_PLUSARGS))' \
	python3 tests/latency/run.py

# Held data and synchronizer inputs behind the crossing exceptions
HELD_DATA_BUILD ?= $(CHECKS_BUILD)/held_data

check-held-data:
	FILE_LIST=$(HELD_DATA_BUILD)/files.f KIT_MODELS=$(KIT_MODELS) \
	SIM_COMMAND='$(call SIM_4STATE,tb_held_data,$(HELD_DATA_BUILD)/files.f,$(CHECK_PLUSARGS))' \
	python3 tests/held_data/run.py

# Scan shift on the final netlist, with the chain list that stitching writes
SCAN_NETLIST ?= $(CURDIR)/build/copepodin_cal/6_final.v
SCAN_CHAINS  ?= $(CURDIR)/build/copepodin_cal/scan_chains.tsv

check-scan-shift:
	FILE_LIST=$(CHECKS_BUILD)/scan_shift/files.f KIT_MODELS=$(KIT_MODELS) BAD=$(BAD) \
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) \
	SIM_COMMAND='$(call SIM_GATE,tb_scan_shift,$(CHECKS_BUILD)/scan_shift/files.f)' \
	python3 tests/scan_shift/run.py

.DEFAULT_GOAL := $(checks_default_goal)
