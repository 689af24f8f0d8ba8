# Layout and sign-off run under judgement

ifndef layout_included
layout_included := 1

# A check never picks the 1.0 folder by itself. Only a build folder given on the command line, as CI gives its own,
# stands in for LAYOUT_DIR.
ifeq ($(origin LAYOUT_DIR),undefined)
ifeq ($(origin BUILD_DIR),command line)
LAYOUT_DIR := $(BUILD_DIR)
endif
endif

SIGNOFF_DIR    ?= $(LAYOUT_DIR)/signoff
OWNCHECK_BUILD ?= $(LAYOUT_DIR)/owncheck
# Rows of listed misses, whose figures a layout may not lose ground on
PENDING_FILE   ?= signoff/pending
# The same rows with release 1.3's figures, against which the layout of release 1.4 must fail
LISTED_BAD_PENDING ?= tests/listed/release_1_3.pending

# Stop a check that reads a layout unless the folder was given and exists
define need_layout
	@if [ -z "$(LAYOUT_DIR)" ]; then \
	  echo "$@: FAIL, no layout given (for example LAYOUT_DIR=build/copepodin_cal)"; exit 2; fi
	@if [ ! -d "$(LAYOUT_DIR)" ]; then echo "$@: FAIL, layout folder $(LAYOUT_DIR) not found"; exit 2; fi
endef

endif
