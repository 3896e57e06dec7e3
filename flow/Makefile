SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow

WORK_HOME ?= $(PROJECT_DIR)/build/flow
NUM_CORES := 8
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RESULTS = $(WORK_HOME)/results/asap7/taveta_dmb/base
CHECKS = $(WORK_HOME)/checks

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(shell command -v openroad) \
  YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')

# openroad with the flow's settings, for the checks
ORFS_RUN = $(ORFS) command OR_ARGS="-exit -no_splash $(1)"

.PHONY: synth floorplan place cts route final
synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish

# run a stage again from the saved database of the one before
.PHONY: redo-floorplan redo-place redo-cts redo-route redo-final
redo-floorplan redo-place redo-cts redo-route:
	$(ORFS) do-$(patsubst redo-%,%,$@)

redo-final:
	$(ORFS) do-finish

.PHONY: global-place
global-place:
	$(ORFS) 3_3_place_gp

# checks on a placed database, by default the global placement
CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: check-floorplan check-constraints
check-floorplan:
	mkdir -p $(CHECKS)
	CHECK_ODB=$(CHECK_ODB) $(call ORFS_RUN,$(FLOW_DIR)/check_floorplan.tcl) | tee $(CHECKS)/floorplan.log

check-constraints:
	mkdir -p $(CHECKS)
	status=0; \
	for mode in flow func shift; do \
	  free=$$([ $$mode = shift ] && echo 1 || echo 0); \
	  supply=$$([ $$mode = flow ] && echo 1 || echo 0); \
	  CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(PROJECT_DIR)/constraints/taveta_dmb_$$mode.sdc \
	    CHECK_FREE_SCAN_EN=$$free CHECK_SUPPLY=$$supply \
	    $(call ORFS_RUN,$(FLOW_DIR)/check_constraints.tcl) | tee $(CHECKS)/constraints_$$mode.log || status=1; \
	done; \
	exit $$status

# each check must fail on a bad input, and for the expected reason
.PHONY: check-floorplan-bad check-constraints-bad
check-floorplan-bad:
	mkdir -p $(CHECKS)
	CHECK_ODB=$(CHECK_ODB) ROTATED_ODB=$(CHECKS)/rotated.odb $(call ORFS_RUN,$(FLOW_DIR)/rotate_macro.tcl)
	if CHECK_ODB=$(CHECKS)/rotated.odb $(call ORFS_RUN,$(FLOW_DIR)/check_floorplan.tcl) > $(CHECKS)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; fi
	grep -q '^FAIL orientation' $(CHECKS)/floorplan_bad.log
	echo "check_floorplan failed on the rotated macro, as it must"

check-constraints-bad:
	mkdir -p $(CHECKS)
	cp $(PROJECT_DIR)/constraints/taveta_dmb_flow.sdc $(CHECKS)/unmatched.sdc
	echo 'set_false_path -to [get_ports no_such_port]' >> $(CHECKS)/unmatched.sdc
	if CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(CHECKS)/unmatched.sdc CHECK_SUPPLY=0 $(call ORFS_RUN,$(FLOW_DIR)/check_constraints.tcl) > $(CHECKS)/constraints_bad.log 2>&1; then \
	  echo "check_constraints passed a constraint that matches nothing"; exit 1; fi
	grep -q '^FAIL unmatched' $(CHECKS)/constraints_bad.log
	echo "check_constraints failed on the unmatched constraint, as it must"

# continuous integration: the flow through global placement and its checks, in
# a folder of its own and without the placer's routability passes, which take
# two thirds of its time and change nothing that the checks read
CI_HOME = $(PROJECT_DIR)/build/flow-ci

.PHONY: flow-ci
flow-ci:
	$(MAKE) -f $(FLOW_DIR)/Makefile WORK_HOME=$(CI_HOME) GPL_ROUTABILITY_DRIVEN=0 global-place
	$(MAKE) -f $(FLOW_DIR)/Makefile WORK_HOME=$(CI_HOME) \
	  check-constraints check-floorplan check-constraints-bad check-floorplan-bad

# slack at both corners after detailed placement, with placement parasitics
TIMING_ODB ?= $(RESULTS)/3_place.odb

.PHONY: timing
timing:
	mkdir -p $(CHECKS)
	CHECK_ODB=$(TIMING_ODB) $(call ORFS_RUN,$(FLOW_DIR)/timing.tcl) | tee $(CHECKS)/timing.log
