# Equivalence of the placed netlist with the RTL

EQUIV_CMD     = eqcheck
EQUIV_DIR    ?= build/ci/equiv
EQUIV_STAGE  ?= 3_1_gpl
EQUIV_BUDGET ?= 600
EQUIV_HELD   ?= scan_en=0
EQUIV_REMOVED ?= scan_out

equiv_layout := $(BUILD_DIR)
equiv_libs    = $(SLOW_LIBS) $(MACRO_LIBS)

.PHONY: equiv
equiv: gpl
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: writing the netlist of $(equiv_layout)/$(EQUIV_STAGE).odb"
	@PLACED_DB=$(equiv_layout)/$(EQUIV_STAGE).odb PLACED_NETLIST=$(EQUIV_DIR)/$(EQUIV_STAGE).v \
	  $(PNR_CMD) tools/placed_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -n 5 $(EQUIV_DIR)/netlist.log; exit 1; }
	@echo "equiv: writing the reference from the RTL"
	@$(SYNTH_CMD) ref --top $(DESIGN) $(addprefix --lib ,$(equiv_libs)) $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -n 5 $(EQUIV_DIR)/reference.log; exit 1; }
	@python3 tools/equiv_job.py --top $(DESIGN) --netlist $(EQUIV_DIR)/$(EQUIV_STAGE).v --work $(EQUIV_DIR) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) $(addprefix --hold ,$(EQUIV_HELD)) $(addprefix --lib ,$(equiv_libs)) \
	  --hints $(equiv_layout)/synth/stages --budget $(EQUIV_BUDGET) --threads $(THREADS)
# The checker refuses a path through a link and inputs in its working folder, so it runs in the resolved folder.
	@echo "equiv: proving $(EQUIV_STAGE) against the RTL"
	@cd "$$(realpath $(EQUIV_DIR))" || exit 1; $(EQUIV_CMD) --config job.yaml; status=$$?; \
	  case $$status in \
	    0) echo "equiv: PASS, $(EQUIV_STAGE) is equal to the RTL";; \
	    1) echo "equiv: FAIL, $(EQUIV_STAGE) differs from the RTL (see $(EQUIV_DIR)/eqcheck.log)";; \
	    2) echo "equiv: FAIL, no answer within $(EQUIV_BUDGET) s";; \
	    *) echo "equiv: FAIL, the check could not run (exit $$status)";; \
	  esac; \
	  exit $$status
