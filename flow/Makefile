SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow

WORK_HOME ?= $(PROJECT_DIR)/build/flow
NUM_CORES ?= 8
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_VARIANT ?= base
RESULTS = $(WORK_HOME)/results/asap7/taveta_dmb/$(FLOW_VARIANT)
CHECKS = $(WORK_HOME)/checks

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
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
	$(ORFS) do-finish do-gds

.PHONY: redo-global-route redo-detail-route redo-fill
redo-global-route:
	$(ORFS) do-5_1_grt

redo-detail-route:
	$(ORFS) do-5_2_route

redo-fill:
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# hold and slew repair on the final database of ECO_BASE_VARIANT, into a
# variant of its own, then the stock final report and GDS there
ECO_BASE_VARIANT ?= base
ECO_VARIANT ?= base_eco
# With ECO_HOLD_CHAINS=1 the round merges chains of hold buffers into delay
# cells where their end keeps 50 ps of setup slack, and removes single hold
# buffers whose output keeps 25 ps of hold slack (flow/hold_chains.tcl).
ECO_HOLD_CHAINS ?=
HOLD_CHAIN_SETUP_FLOOR ?= 50
HOLD_TRIM_SLACK ?= 25
ECO_CELL_PREFIX ?= eco_hold
# clock pins above this slew in ps by the extraction get a clock buffer of
# their own next to them, or their buffer moves to them where they are all
# its sinks (flow/eco_repair.tcl); empty for none
ECO_CLOCK_SLEW ?=

# a repair trial on the routed database of TRIAL_BASE_VARIANT (flow/repair_trial.tcl):
# slew and setup repair without a route, with nothing written
TRIAL_BASE_VARIANT ?= eco1
.PHONY: repair-trial do-repair-trial
repair-trial:
	$(MAKE) -f $(FLOW_DIR)/Makefile FLOW_VARIANT=$(TRIAL_BASE_VARIANT)_trial$(TRIAL_TAG) \
	  ECO_BASE_DIR=$(WORK_HOME)/results/asap7/taveta_dmb/$(TRIAL_BASE_VARIANT) do-repair-trial

do-repair-trial:
	mkdir -p $(foreach folder,logs reports objects results,$(WORK_HOME)/$(folder)/asap7/taveta_dmb/$(FLOW_VARIANT))
	ECO_BASE_DIR=$(ECO_BASE_DIR) /usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' \
	  $(call ORFS_RUN,$(FLOW_DIR)/repair_trial.tcl) 2>&1 | tee $(WORK_HOME)/logs/asap7/taveta_dmb/$(FLOW_VARIANT)/repair_trial.log

.PHONY: eco-repair do-eco-repair
eco-repair:
	test "$(ECO_VARIANT)" != "$(ECO_BASE_VARIANT)"
	$(MAKE) -f $(FLOW_DIR)/Makefile FLOW_VARIANT=$(ECO_VARIANT) \
	  ECO_BASE_DIR=$(WORK_HOME)/results/asap7/taveta_dmb/$(ECO_BASE_VARIANT) \
	  ECO_HOLD_CHAINS=$(ECO_HOLD_CHAINS) HOLD_CHAIN_SETUP_FLOOR=$(HOLD_CHAIN_SETUP_FLOOR) \
	  HOLD_TRIM_SLACK=$(HOLD_TRIM_SLACK) ECO_CELL_PREFIX=$(ECO_CELL_PREFIX) \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) do-eco-repair

do-eco-repair:
	mkdir -p $(RESULTS) $(foreach folder,logs reports objects,$(WORK_HOME)/$(folder)/asap7/taveta_dmb/$(FLOW_VARIANT))
	ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_ROUTE_M2_CELLS=$(ECO_ROUTE_M2_CELLS) \
	  /usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' \
	  $(call ORFS_RUN,$(FLOW_DIR)/eco_repair.tcl) 2>&1 | tee $(WORK_HOME)/logs/asap7/taveta_dmb/$(FLOW_VARIANT)/6_0_eco.log
	/usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' \
	  $(call ORFS_RUN,$(FLOW_DIR)/eco_report.tcl) 2>&1 | tee -a $(WORK_HOME)/logs/asap7/taveta_dmb/$(FLOW_VARIANT)/6_0_eco.log
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	cp $(ECO_BASE_DIR)/scan_chains.txt $(RESULTS)/scan_chains.txt
	$(ORFS) do-6_report do-gds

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
	$(MAKE) -f $(FLOW_DIR)/Makefile WORK_HOME=$(CI_HOME) \
	  SCAN_ODB=$(CI_HOME)/results/asap7/taveta_dmb/base/3_3_place_gp.odb check-scan check-scan-bad

# slack at both corners of a database: place (ideal clocks), cts (propagated)
# or route (global route parasitics)
TIMING_STAGE ?= place
TIMING_ODB ?= $(RESULTS)/$(if $(filter route,$(TIMING_STAGE)),5_1_grt,$(if $(filter cts,$(TIMING_STAGE)),4_cts,3_place)).odb

.PHONY: timing
timing:
	mkdir -p $(CHECKS)
	CHECK_ODB=$(TIMING_ODB) TIMING_STAGE=$(TIMING_STAGE) $(call ORFS_RUN,$(FLOW_DIR)/timing.tcl) | tee $(CHECKS)/timing_$(TIMING_STAGE).log

# scan chains of a placed or later database against the chain listing beside it
SCAN_ODB ?= $(RESULTS)/6_final.odb

.PHONY: check-scan check-scan-bad
check-scan:
	mkdir -p $(CHECKS)
	CHECK_ODB=$(SCAN_ODB) $(call ORFS_RUN,$(FLOW_DIR)/check_scan.tcl) | tee $(CHECKS)/scan.log

check-scan-bad:
	mkdir -p $(CHECKS)
	cp $(dir $(SCAN_ODB))scan_chains.txt $(CHECKS)/scan_chains.txt
	CHECK_ODB=$(SCAN_ODB) BROKEN_ODB=$(CHECKS)/broken.odb $(call ORFS_RUN,$(FLOW_DIR)/break_chain.tcl)
	if CHECK_ODB=$(CHECKS)/broken.odb $(call ORFS_RUN,$(FLOW_DIR)/check_scan.tcl) > $(CHECKS)/scan_bad.log 2>&1; then \
	  echo "check_scan passed a broken chain"; exit 1; fi
	grep -q '^FAIL chain' $(CHECKS)/scan_bad.log
	echo "check_scan failed on the broken chain, as it must"

# overflow, the reserved M7 stripes and the signal layers, after global or detailed routing
ROUTE_ODB ?= $(RESULTS)/5_1_grt.odb
ROUTE_LOG ?= $(WORK_HOME)/logs/asap7/taveta_dmb/$(FLOW_VARIANT)/5_1_grt.log

.PHONY: check-route check-route-bad
check-route:
	mkdir -p $(CHECKS)
	CHECK_ODB=$(ROUTE_ODB) CHECK_LOG=$(ROUTE_LOG) $(call ORFS_RUN,$(FLOW_DIR)/check_route.tcl) | tee $(CHECKS)/route.log

check-route-bad:
	mkdir -p $(CHECKS)
	CHECK_ODB=$(ROUTE_ODB) BAD_ODB=$(CHECKS)/stripe.odb $(call ORFS_RUN,$(FLOW_DIR)/stripe_guide.tcl) | tee $(CHECKS)/stripe.log
	if CHECK_ODB=$(CHECKS)/stripe.odb CHECK_LOG=$(ROUTE_LOG) $(call ORFS_RUN,$(FLOW_DIR)/check_route.tcl) > $(CHECKS)/route_bad.log 2>&1; then \
	  echo "check_route passed a guide or wire inside a reserved stripe and one on M8"; exit 1; fi
	grep '^FAIL m7: [1-9][0-9]* signal' $(CHECKS)/route_bad.log
	grep '^FAIL layers: [1-9]' $(CHECKS)/route_bad.log
	echo "check_route failed on the guide or wire in the stripe and the one on M8, as it must"

# layout picture, and the congestion map where the database has a global route
IMAGE_ODB ?= $(RESULTS)/6_final.odb
IMAGE_FILE ?= $(WORK_HOME)/layout.png
IMAGE_CONGESTION ?=

.PHONY: layout-image
layout-image:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(IMAGE_ODB) IMAGE_FILE=$(IMAGE_FILE) IMAGE_RESOLUTION=0.5 \
	  IMAGE_CONGESTION=$(IMAGE_CONGESTION) openroad -no_init -no_splash -exit $(FLOW_DIR)/show_layout.tcl
	test -s $(IMAGE_FILE)

