SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

ECO_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO_FLOW_DIR := $(patsubst %/,%,$(dir $(ECO_MK)))
ECO_PROJECT_DIR := $(patsubst %/,%,$(dir $(ECO_FLOW_DIR)))
eco_default_goal := $(.DEFAULT_GOAL)

ECO_REVISIONS = eco1 eco2
# The revisions of runs 10 to 12 were built with ECO_CORES=14 (the logs of
# every patch and round read 14 threads), and the detailed route gives the
# same wires only at the same thread count, so that is the count a rebuild
# uses. A revision's patch or round peaks at 41 to 48 GB, so it runs alone.
ECO_CORES ?= 14
ECO_BUDGET ?= 300
# Hold repair of a revision works to 2 ps. The frozen base's worst hold slack is
# +2.9 ps at FF, so the base's own endpoints take no buffer from the 300-cell
# budget, and the revision's new links keep 2 ps for their route.
ECO_HOLD_MARGIN ?= 2
ECO_WORK_HOME ?= $(ECO_PROJECT_DIR)/build/flow
ECO_FROZEN_ODB ?= $(ECO_WORK_HOME)/results/asap7/taveta_dmb/base_eco/6_final.odb
ECO_FROZEN_DIR = $(patsubst %/,%,$(dir $(abspath $(ECO_FROZEN_ODB))))
# the system's interpreter, which the clean environment of CI and the release
# runs finds first; the patch is the same only with the same interpreter
ECO_PYTHON ?= /usr/bin/python3
ECO_DIFF ?= $(ECO_PYTHON) $(ECO_FLOW_DIR)/eco_diff.py
ECO_OPENROAD = timeout 1800 openroad -exit -no_splash -threads 1

# the flow's own Makefile with this one, for ORFS and ORFS_RUN
ECO_FLOW = $(MAKE) --no-print-directory -f $(ECO_FLOW_DIR)/Makefile -f $(ECO_MK) \
  WORK_HOME=$(ECO_WORK_HOME) NUM_CORES=$(ECO_CORES) ECO_ROUTE_THREADS=$(ECO_CORES) \
  ECO_BASE_DIR=$(ECO_FROZEN_DIR) ECO_BUDGET=$(ECO_BUDGET) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

# a revision's changed modules replace their base files
eco_sources = $(filter-out $(addprefix $(ECO_PROJECT_DIR)/rtl/,$(notdir $(wildcard $(ECO_PROJECT_DIR)/eco/$(1)/*.v))), \
  $(wildcard $(ECO_PROJECT_DIR)/rtl/*.v)) $(wildcard $(ECO_PROJECT_DIR)/eco/$(1)/*.v)
eco_results = $(ECO_WORK_HOME)/results/asap7/taveta_dmb/$(1)

# Setup repair of a timing round on the routed revision works to a margin at
# the slow corner, since the round times the nets that it changes from their
# placement and the route of those nets takes some of that back. eco1's first
# round worked to 25 ps and came out of its route at -23.6 ps (run 11), so its
# later rounds work to 50. eco2's path lies within about 60 um; repair trials
# on its routed patch (make -f flow/Makefile repair-trial, one thread) to 0,
# 5, 10, 15, 20 and 25 ps changed 67, 70, 98, 71, 74 and 77 cells against the
# frozen database, where the patch left 71, so eco2 works to 15 ps with the
# whole budget. Its worst hold slack at FF, +1.4 ps on the routed patch, is
# below the 2 ps hold margin, so its rounds repair hold to 0 ps, as sign-off
# requires, since a buffer there would go over the budget.
ECO_SETUP_MARGIN_eco1 = 25
ECO_SETUP_MARGIN_eco1_r2 = 50
ECO_SETUP_MARGIN_eco1_r3 = 50
ECO_SETUP_MARGIN_eco2 = 15
ECO_ROUND_HOLD_MARGIN_eco2 = 0
ECO_ROUND_HOLD_MARGIN ?= $(or $(ECO_ROUND_HOLD_MARGIN_$(ECO_REVISION)),$(ECO_HOLD_MARGIN))
ECO_SETUP_MARGIN ?= $(or $(ECO_SETUP_MARGIN_$(ECO_ROUND_TO)),$(ECO_SETUP_MARGIN_$(ECO_REVISION)))
# eco1's second round worked to 50 ps and came out of its route at -18.3 ps,
# since the repair's placement estimate of the resized cells' nets read better
# than their extraction; its third round reads the extraction again after each
# pass of setup repair, up to six, until the worst slack so read is 20 ps, and
# swaps no pins and clones no gates, whose nets the extraction no longer fits
# (a first try of the round, with pin swaps, read +55.4 ps after 5 pin swaps
# and no other change, from -18.3)
ECO_SETUP_PASSES_eco1_r3 = 6
ECO_SETUP_TARGET_eco1_r3 = 20
ECO_SETUP_ARGS_eco1_r3 = -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
# On the fourth freeze, setup repair at 50 ps stopped on RSZ-0074 when it
# tried to remove the buffers behind net _054747_, whose stored route it could
# not read, so the later rounds remove no buffers either.
ECO_SETUP_PASSES_eco1_r2 = $(ECO_SETUP_PASSES_eco1_r3)
ECO_SETUP_TARGET_eco1_r2 = $(ECO_SETUP_TARGET_eco1_r3)
ECO_SETUP_ARGS_eco1_r2 = $(ECO_SETUP_ARGS_eco1_r3)
ECO_SETUP_ARGS ?= $(ECO_SETUP_ARGS_$(ECO_ROUND_TO))
# eco1's third round came out of its route at -3.0 ps, with its repair stopped
# at -0.7 ps (RSZ-0062) and 127 cells of the budget left. Its worst path at SS
# (early_emit_flop[0] to lane 2's pass_count[17]) crossed the die back and
# forth between the patch's gates, a reused spare and resized base cells: the
# box-width compare of lane 2 went from y = 20 um up to the patch's OA221 at
# y = 101 um and back to y = 55 um, and a resized inverter at y = 63 um sat
# between a buffer at y = 136 um and its load at y = 122 um
# (make path-detail). Its fourth round moves the changed cells on the worst
# paths between their neighbours (flow/eco_repair.tcl, ECO_REPLACE_PATHS) and
# repairs no setup, since the repair would time the moved cells' nets by
# their old wires; the round's own extraction judges the moves.
ECO_ROUNDS_eco1 = 4
ECO_SETUP_MARGIN_eco1_r4 = off
ECO_REPLACE_PATHS_eco1_r4 = 20
ECO_REPLACE_SLACK_eco1_r4 = 20
ECO_REPLACE_PATHS ?= $(ECO_REPLACE_PATHS_$(ECO_ROUND_TO))
ECO_REPLACE_SLACK ?= $(ECO_REPLACE_SLACK_$(ECO_ROUND_TO))
ECO_SETUP_PASSES ?= $(ECO_SETUP_PASSES_$(ECO_ROUND_TO))
ECO_SETUP_TARGET ?= $(ECO_SETUP_TARGET_$(ECO_ROUND_TO))
# eco2's first round came out of its route at -35.2 ps with the whole budget
# spent, and a second round with the same repair needed 11 cells more (run
# 11). Its worst path at SS (request_word to grant_stage1) lies within about
# 60 um and runs through new cells of low drive and the slower threshold
# (the patch's two AND5x1 cells take 116 ps), whose size the repair had
# judged enough by its placement estimate. Its second round therefore only
# resizes the cells that the patch and the first round changed
# (ECO_SIZE_ONLY), which costs nothing more against the budget, and reads the
# extraction again after each pass.
ECO_SIZE_ONLY_eco2_r2 = 1
ECO_SETUP_MARGIN_eco2_r2 = 20
ECO_SETUP_PASSES_eco2_r2 = 6
ECO_SETUP_TARGET_eco2_r2 = 10
ECO_SIZE_ONLY ?= $(ECO_SIZE_ONLY_$(ECO_ROUND_TO))
# eco2's patch on the fourth freeze took 185 gates and removed 75 (316 cells)
# until the gates that it leaves without loads served as spares where they
# stand. eco1's patch fits the budget without them and keeps the patch that
# its rounds were built on.
ECO_DIFF_ARGS_eco2 = --spare-swept
# eco2's route releases the held M2 wires over and beside its new flops (flow/eco_route.tcl)
ECO_ROUTE_M2_CELLS_eco2 = 1
# eco2's repairs run on one thread, as its trials did
ECO_REPAIR_THREADS_eco2 = 1
ECO_REPAIR_THREADS ?= $(ECO_REPAIR_THREADS_$(ECO_REVISION))
# the corners of the flow (flow/config.mk)
ECO_CORNERS ?= slow fast

# synthesis of the revision, its patch against the frozen netlist, the patch on
# the frozen routed database (variant ecoN_patch) with the stock final report
# and GDS, then timing rounds on the routed database with its own extraction:
# slew, setup and hold repair within what is left of the budget, the route of
# the changed nets, the final report and GDS. Round K reads the database of
# the round before (the patch for the first) and writes variant ecoN_rK. The
# rounds stop at the first whose final report meets setup and hold at every
# corner, or after ECO_ROUNDS, and the revision's variant ecoN then links to
# the last round's folders. The count of each step against the frozen database
# fails over the budget, and the revision fails where its final report misses
# setup or hold.
ECO_ROUNDS ?= $(or $(ECO_ROUNDS_$(ECO_REVISION)),3)

.PHONY: $(ECO_REVISIONS)
$(ECO_REVISIONS):
	test "$(notdir $(ECO_FROZEN_ODB))" = 6_final.odb
	test -s $(abspath $(ECO_FROZEN_ODB))
	$(ECO_FLOW) synth FLOW_VARIANT=$@_synth VERILOG_FILES="$(call eco_sources,$@)"
	$(ECO_FLOW) FLOW_VARIANT=$@_patch ECO_NAME=$@ do-eco-patch
	$(ECO_FLOW) FLOW_VARIANT=$@_patch ECO_ROUTE_M2_CELLS=$(ECO_ROUTE_M2_CELLS_$@) do-eco-apply
	$(MAKE) --no-print-directory -f $(ECO_MK) eco-count ECO_REVISION=$@_patch
	$(MAKE) --no-print-directory -f $(ECO_MK) eco-timing-rounds ECO_REVISION=$@ ECO_FIRST_ROUND=1

# the timing rounds of a revision from round ECO_FIRST_ROUND on, whose first
# reads the patch or the round before it
ECO_FIRST_ROUND ?= 1
.PHONY: eco-timing-rounds
eco-timing-rounds:
	prev=$(if $(filter 1,$(ECO_FIRST_ROUND)),$(ECO_REVISION)_patch,$(ECO_REVISION)_r$(shell expr $(ECO_FIRST_ROUND) - 1)); \
	failed=0; \
	for round in $$(seq $(ECO_FIRST_ROUND) $(ECO_ROUNDS)); do \
	  if ! $(MAKE) --no-print-directory -f $(ECO_MK) eco-timing-round ECO_REVISION=$(ECO_REVISION) \
	    ECO_ROUND_FROM=$$prev ECO_ROUND_TO=$(ECO_REVISION)_r$$round; then \
	    echo "eco: round $$round of $(ECO_REVISION) failed, the revision stays at $$prev"; failed=1; break; fi; \
	  prev=$(ECO_REVISION)_r$$round; \
	  if $(MAKE) --no-print-directory -f $(ECO_MK) eco-final-slack ECO_REVISION=$$prev; then break; fi; \
	done; \
	for folder in results logs reports objects; do \
	  link=$(ECO_WORK_HOME)/$$folder/asap7/taveta_dmb/$(ECO_REVISION); \
	  if [ -L $$link ]; then rm $$link; elif [ -e $$link ]; then rm -r $$link; fi; \
	  ln -s $$prev $$link; \
	done; \
	echo "eco: $(ECO_REVISION) is $$prev"; \
	test $$failed = 0
	$(MAKE) --no-print-directory -f $(ECO_MK) eco-count ECO_REVISION=$(ECO_REVISION)
	$(MAKE) --no-print-directory -f $(ECO_MK) eco-final-slack ECO_REVISION=$(ECO_REVISION)

# one timing round, from the routed database of variant ECO_ROUND_FROM into
# variant ECO_ROUND_TO, and its count against the frozen database
.PHONY: eco-timing-round
eco-timing-round:
	test -s $(call eco_results,$(ECO_ROUND_FROM))/6_final.odb
	test -s $(call eco_results,$(ECO_ROUND_FROM))/6_final.spef
	test -s $(ECO_CHECKS)/count_$(ECO_ROUND_FROM).txt
	test -n "$(ECO_SETUP_MARGIN)"
	used=$$(awk '$$1 == "total" { print $$2 }' $(ECO_CHECKS)/count_$(ECO_ROUND_FROM).log); \
	test -n "$$used" || { echo "eco: no count of $(ECO_ROUND_FROM) in $(ECO_CHECKS)"; exit 1; }; \
	echo "eco: $(ECO_ROUND_FROM) changed $$used cells, $$(( $(ECO_BUDGET) - $$used )) left for $(ECO_ROUND_TO)"; \
	$(ECO_FLOW) FLOW_VARIANT=$(ECO_ROUND_TO) ECO_BASE_DIR=$(call eco_results,$(ECO_ROUND_FROM)) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_REPAIR_THREADS=$(ECO_REPAIR_THREADS) ECO_HOLD_MARGIN=$(ECO_ROUND_HOLD_MARGIN) \
	  ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" \
	  ECO_REPLACE_PATHS=$(ECO_REPLACE_PATHS) ECO_REPLACE_SLACK=$(ECO_REPLACE_SLACK) \
	  ECO_SIZE_ONLY=$(ECO_SIZE_ONLY) ECO_ROUTE_M2_CELLS=$(ECO_ROUTE_M2_CELLS_$(ECO_REVISION)) \
	  ECO_BUDGET_LEFT=$$(( $(ECO_BUDGET) - $$used )) \
	  ECO_CELL_PREFIX=eco_$(ECO_ROUND_TO) ECO_PATCH_CHANGES=$(ECO_CHECKS)/count_$(ECO_ROUND_FROM).txt \
	  do-eco-repair
	$(MAKE) --no-print-directory -f $(ECO_MK) eco-count ECO_REVISION=$(ECO_ROUND_TO)

# the final report's worst setup and hold slack of a revision (its lines
# "final CORNER: worst setup slack ..." from flow/final_timing.tcl), at every
# corner, must not be negative
ECO_FINAL_LOG ?= $(ECO_WORK_HOME)/logs/asap7/taveta_dmb/$(ECO_REVISION)/6_report.log
.PHONY: eco-final-slack eco-final-slack-bad
eco-final-slack:
	test -s $(ECO_FINAL_LOG) || { echo "FAIL final slack: $(ECO_FINAL_LOG) is missing"; exit 1; }
	awk -v corners="$(ECO_CORNERS)" ' \
	  /^final [a-z]+: worst setup slack / { \
	    corner = $$2; sub(":", "", corner); \
	    if ($$6 !~ /^-?[0-9.]+$$/ || $$15 !~ /^-?[0-9.]+$$/) { print "FAIL final slack: unread line: " $$0; bad = 1; next } \
	    seen[corner] = 1; \
	    if ($$6 + 0 < 0 || $$15 + 0 < 0) { print "FAIL final slack: " $$0; bad = 1 } else print "PASS final slack: " $$0 } \
	  END { n = split(corners, list, " "); \
	    for (i = 1; i <= n; i++) if (!(list[i] in seen)) { print "FAIL final slack: no line for the " list[i] " corner"; bad = 1 } \
	    exit bad }' $(ECO_FINAL_LOG)

# the same check must fail on eco1's routed patch, which missed setup at the
# slow corner before its timing round (run 10: -575.1 ps)
eco-final-slack-bad:
	if $(MAKE) --no-print-directory -f $(ECO_MK) eco-final-slack ECO_REVISION=eco1_patch \
	  > $(ECO_CHECKS)/final_slack_bad.log 2>&1; then \
	  echo "eco-final-slack passed eco1's patch before its timing round"; exit 1; fi
	grep '^FAIL final slack: final slow: worst setup slack -' $(ECO_CHECKS)/final_slack_bad.log
	echo "eco-final-slack failed on eco1's patch before its timing round, as it must"

# These run inside ECO_FLOW. The final report of the frozen database wrote its
# netlist and DEF. A database without a netlist has one written here, without
# the physical-only cells as the final report does, and without the DEF the
# patch takes no spare gates.
ECO_PATCH = $(RESULTS)/6_0_eco_patch.json
# the revision's name, the prefix of the patch's cells and nets
ECO_NAME ?= $(FLOW_VARIANT)
ECO_LOGS = $(WORK_HOME)/logs/asap7/taveta_dmb/$(FLOW_VARIANT)
ECO_OBJECTS = $(WORK_HOME)/objects/asap7/taveta_dmb/$(FLOW_VARIANT)

# The patch must not depend on the process: two runs of the engine on a
# revision's synthesis and the frozen netlist and DEF, under outer hash seeds
# 1 and 2, must write the same patch. eco-diff-repeat-bad runs the engine's
# main() by import, which skips its fixed seed, and must see the patches differ.
ECO_REPEAT_NAME ?= eco2
ECO_REPEAT_DIR = $(ECO_PROJECT_DIR)/build/eco_diff_repeat/$(ECO_REPEAT_NAME)
ECO_REPEAT_ARGS = --base $(ECO_FROZEN_DIR)/6_final.v \
  --revision $(ECO_WORK_HOME)/results/asap7/taveta_dmb/$(ECO_REPEAT_NAME)_synth/1_2_yosys.v \
  --name $(ECO_REPEAT_NAME) --budget $(ECO_BUDGET) --placement $(ECO_FROZEN_DIR)/6_final.def
ECO_REPEAT_IMPORT = $(ECO_PYTHON) -c 'import sys; sys.path.insert(0, "$(ECO_FLOW_DIR)"); import eco_diff; \
  sys.argv = ["eco_diff.py", *sys.argv[1:]]; sys.exit(eco_diff.main())'

.PHONY: eco-diff-repeat eco-diff-repeat-bad
eco-diff-repeat:
	for file in $(ECO_FROZEN_DIR)/6_final.v $(ECO_FROZEN_DIR)/6_final.def \
	  $(ECO_WORK_HOME)/results/asap7/taveta_dmb/$(ECO_REPEAT_NAME)_synth/1_2_yosys.v; do \
	  test -s $$file || { echo "FAIL eco-diff-repeat: $$file is missing"; exit 1; }; done
	rm -rf $(ECO_REPEAT_DIR)/fixed; mkdir -p $(ECO_REPEAT_DIR)/fixed
	for seed in 1 2; do \
	  PYTHONHASHSEED=$$seed $(ECO_DIFF) $(ECO_REPEAT_ARGS) --out $(ECO_REPEAT_DIR)/fixed/$$seed.json \
	    > $(ECO_REPEAT_DIR)/fixed/$$seed.log 2>&1 & \
	done; wait
	for seed in 1 2; do grep -q '^eco_diff: PASS' $(ECO_REPEAT_DIR)/fixed/$$seed.log \
	  || { echo "FAIL eco-diff-repeat: the engine failed under outer seed $$seed"; exit 1; }; done
	cmp $(ECO_REPEAT_DIR)/fixed/1.json $(ECO_REPEAT_DIR)/fixed/2.json \
	  || { echo "FAIL eco-diff-repeat: $(ECO_REPEAT_NAME)'s patch differs between outer hash seeds 1 and 2"; exit 1; }
	echo "PASS eco-diff-repeat: $(ECO_REPEAT_NAME)'s patch is the same under outer hash seeds 1 and 2"

eco-diff-repeat-bad:
	rm -rf $(ECO_REPEAT_DIR)/free; mkdir -p $(ECO_REPEAT_DIR)/free
	for seed in 1 2; do \
	  PYTHONHASHSEED=$$seed $(ECO_REPEAT_IMPORT) $(ECO_REPEAT_ARGS) --out $(ECO_REPEAT_DIR)/free/$$seed.json \
	    > $(ECO_REPEAT_DIR)/free/$$seed.log 2>&1 & \
	done; wait
	for seed in 1 2; do grep -q '^eco_diff: PASS' $(ECO_REPEAT_DIR)/free/$$seed.log \
	  || { echo "FAIL eco-diff-repeat-bad: the engine failed under seed $$seed"; exit 1; }; done
	if cmp -s $(ECO_REPEAT_DIR)/free/1.json $(ECO_REPEAT_DIR)/free/2.json; then \
	  echo "FAIL eco-diff-repeat-bad: without its fixed seed the engine wrote the same patch under seeds 1 and 2"; exit 1; fi
	echo "eco-diff-repeat: the engine without its fixed seed wrote different patches under seeds 1 and 2, as the check must see"

.PHONY: do-eco-patch do-eco-apply
do-eco-patch:
	mkdir -p $(RESULTS) $(ECO_LOGS) $(ECO_OBJECTS) $(WORK_HOME)/reports/asap7/taveta_dmb/$(FLOW_VARIANT)
	netlist=$(ECO_BASE_DIR)/6_final.v; \
	if [ ! -s $$netlist ]; then \
	  netlist=$(ECO_OBJECTS)/6_0_frozen.v; \
	  rm -f $$netlist; \
	  printf '%s\n' 'source $$::env(SCRIPTS_DIR)/util.tcl' 'source $$::env(SCRIPTS_DIR)/read_liberty.tcl' \
	    'read_db $(ECO_BASE_DIR)/6_final.odb' \
	    'write_verilog -remove_cells [find_physical_only_masters] '$$netlist \
	    | $(ORFS) command OR_ARGS=-no_splash > $(ECO_LOGS)/6_0_frozen_netlist.log 2>&1; \
	  test -s $$netlist || { tail -20 $(ECO_LOGS)/6_0_frozen_netlist.log; exit 1; }; \
	fi; \
	echo "frozen netlist $$netlist"; \
	placement=$$([ -s $(ECO_BASE_DIR)/6_final.def ] && echo "--placement $(ECO_BASE_DIR)/6_final.def" || true); \
	$(ECO_DIFF) --base $$netlist --revision $(WORK_HOME)/results/asap7/taveta_dmb/$(ECO_NAME)_synth/1_2_yosys.v \
	  --name $(ECO_NAME) --out $(ECO_PATCH) --budget $(ECO_BUDGET) $$placement $(ECO_DIFF_ARGS_$(ECO_NAME)) \
	  2>&1 | tee $(ECO_LOGS)/6_0_eco_diff.log
	test -s $(ECO_PATCH)

do-eco-apply:
	test "$(FLOW_VARIANT)" != "$(notdir $(ECO_BASE_DIR))"
	mkdir -p $(RESULTS) $(foreach folder,logs reports objects,$(WORK_HOME)/$(folder)/asap7/taveta_dmb/$(FLOW_VARIANT))
	rm -f $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.odb
	ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_PATCH=$(ECO_PATCH) ECO_BUDGET=$(ECO_BUDGET) ECO_ROUTE_M2_CELLS=$(ECO_ROUTE_M2_CELLS) \
	  /usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' \
	  $(call ORFS_RUN,$(FLOW_DIR)/eco_apply.tcl) 2>&1 | tee $(ECO_LOGS)/6_0_eco.log
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds

# added, removed, resized and moved cells of a revision against the frozen database
ECO_REVISION ?= eco1
ECO_REVISION_ODB ?= $(call eco_results,$(ECO_REVISION))/6_final.odb
ECO_CHECKS ?= $(ECO_WORK_HOME)/checks/eco

.PHONY: eco-count eco-count-bad
eco-count:
	mkdir -p $(ECO_CHECKS)
	name=$(notdir $(patsubst %/,%,$(dir $(ECO_REVISION_ODB)))); \
	ECO_FROZEN_ODB=$(abspath $(ECO_FROZEN_ODB)) ECO_REVISION_ODB=$(abspath $(ECO_REVISION_ODB)) ECO_BUDGET=$(ECO_BUDGET) \
	  ECO_COUNT_LIST=$(ECO_CHECKS)/count_$$name.txt \
	  $(ECO_OPENROAD) $(ECO_FLOW_DIR)/eco_count.tcl 2>&1 | tee $(ECO_CHECKS)/count_$$name.log

# the count must fail on a copy of the frozen database with 301 cells more, and
# on one whose first macro sits a micron further east
eco-count-bad:
	mkdir -p $(ECO_CHECKS)
	printf '%s\n' 'read_db $(ECO_FROZEN_ODB)' 'set block [ord::get_db_block]' \
	  'set master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]' \
	  'for {set index 0} {$$index < 301} {incr index} { odb::dbInst_create $$block $$master eco_extra_$$index }' \
	  'write_db $(ECO_CHECKS)/extra.odb' > $(ECO_CHECKS)/extra.tcl
	printf '%s\n' 'read_db $(ECO_FROZEN_ODB)' 'set block [ord::get_db_block]' \
	  'foreach inst [$$block getInsts] { if {[[$$inst getMaster] isBlock]} break }' \
	  'lassign [$$inst getLocation] x y' 'set status [$$inst getPlacementStatus]' \
	  '$$inst setPlacementStatus PLACED' '$$inst setLocation [expr {$$x + [$$block getDbUnitsPerMicron]}] $$y' \
	  '$$inst setPlacementStatus $$status' 'puts "moved [$$inst getName]"' \
	  'write_db $(ECO_CHECKS)/macro.odb' > $(ECO_CHECKS)/macro.tcl
	$(ECO_OPENROAD) $(ECO_CHECKS)/extra.tcl > $(ECO_CHECKS)/extra.log 2>&1
	$(ECO_OPENROAD) $(ECO_CHECKS)/macro.tcl > $(ECO_CHECKS)/macro.log 2>&1
	for copy in extra macro; do \
	  if ECO_FROZEN_ODB=$(ECO_FROZEN_ODB) ECO_REVISION_ODB=$(ECO_CHECKS)/$$copy.odb ECO_BUDGET=$(ECO_BUDGET) \
	    $(ECO_OPENROAD) $(ECO_FLOW_DIR)/eco_count.tcl > $(ECO_CHECKS)/count_$$copy.log 2>&1; then \
	    echo "eco_count passed the $$copy copy"; exit 1; fi; \
	done
	grep '^FAIL budget: 301 ' $(ECO_CHECKS)/count_extra.log
	grep '^FAIL macros: .* moved' $(ECO_CHECKS)/count_macro.log
	echo "eco_count failed on the extra cells and on the moved macro, as it must"

# the revision's scan chains: traced from scan_in to scan_out, the listing beside
# its database, and every base flop in its base chain and order
# (flow/check_scan.tcl with SCAN_BASE_LIST)
.PHONY: eco-check-scan eco-check-scan-bad
eco-check-scan:
	$(ECO_FLOW) FLOW_VARIANT=$(ECO_REVISION) CHECKS=$(ECO_CHECKS)/$(ECO_REVISION) check-scan \
	  SCAN_ODB=$(ECO_REVISION_ODB) SCAN_BASE_LIST=$(ECO_FROZEN_DIR)/scan_chains.txt
	grep -q '^scan check: all passed' $(ECO_CHECKS)/$(ECO_REVISION)/scan.log

# the same check must fail against a base listing with two flops of chain 0 swapped
eco-check-scan-bad:
	mkdir -p $(ECO_CHECKS)
	awk '$$1 == 0 && $$2 == 0 { first = $$0; next } $$1 == 0 && $$2 == 1 { print; print first; next } { print }' \
	  $(ECO_FROZEN_DIR)/scan_chains.txt > $(ECO_CHECKS)/swapped_chains.txt
	if $(ECO_FLOW) FLOW_VARIANT=$(ECO_REVISION) CHECKS=$(ECO_CHECKS)/$(ECO_REVISION)_swapped check-scan \
	  SCAN_ODB=$(ECO_REVISION_ODB) SCAN_BASE_LIST=$(ECO_CHECKS)/swapped_chains.txt > $(ECO_CHECKS)/scan_swapped.log 2>&1; then \
	  echo "check_scan passed a revision against a base listing out of order"; exit 1; fi
	grep '^FAIL revision: .* 1 chains out of base order' $(ECO_CHECKS)/scan_swapped.log
	echo "check_scan failed against the swapped base listing, as it must"

.DEFAULT_GOAL := $(eco_default_goal)

# The ECO route on the platform's small example design, routed by the stock
# flow in a folder of its own: new buffers in the four quarters of the die,
# routed in four groups, must pass the route's check, and a copy with one new
# buffer moved onto its neighbours must fail it.
ECO_ROUTE_TEST_HOME ?= $(ECO_PROJECT_DIR)/build/eco_route_test
ECO_ROUTE_TEST_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(ECO_ROUTE_TEST_HOME) NUM_CORES=2
ECO_ROUTE_TEST_RUN = $(ECO_ROUTE_TEST_ORFS) command OR_ARGS="-exit -no_splash $(ECO_FLOW_DIR)/eco_route_test.tcl"

.PHONY: eco-route-test eco-route-test-bad
eco-route-test:
	mkdir -p $(ECO_ROUTE_TEST_HOME)
	$(ECO_ROUTE_TEST_ORFS) finish > $(ECO_ROUTE_TEST_HOME)/flow.log 2>&1 || { tail -20 $(ECO_ROUTE_TEST_HOME)/flow.log; exit 1; }
	ECO_ROUTE_GROUP_UM=4.3 ECO_ROUTE_THREADS=2 $(ECO_ROUTE_TEST_RUN) > $(ECO_ROUTE_TEST_HOME)/eco_route_test.log 2>&1 \
	  || { grep -E 'eco route|test|Error' $(ECO_ROUTE_TEST_HOME)/eco_route_test.log | tail -20; exit 1; }
	grep -E '^(eco route: [0-9]+ (changed|held|markers)|test)' $(ECO_ROUTE_TEST_HOME)/eco_route_test.log

eco-route-test-bad: eco-route-test
	ECO_ROUTE_TEST_BAD=1 $(ECO_ROUTE_TEST_RUN) > $(ECO_ROUTE_TEST_HOME)/eco_route_bad_copy.log 2>&1
	results=$$(ls -d $(ECO_ROUTE_TEST_HOME)/results/asap7/gcd/base); objects=$$(ls -d $(ECO_ROUTE_TEST_HOME)/objects/asap7/gcd/base); \
	if ECO_ROUTE_CHECK=1 ECO_ROUTE_INPUT=$$results/eco_route_bad.odb ECO_ROUTE_DIR=$$objects/eco_route_test \
	  $(ECO_ROUTE_TEST_ORFS) command OR_ARGS="-exit -no_splash $(ECO_FLOW_DIR)/eco_route.tcl" \
	  > $(ECO_ROUTE_TEST_HOME)/eco_route_bad.log 2>&1; then \
	  echo "the ECO route check passed the moved buffer"; exit 1; fi
	grep 'check failed: .*design rule violations on changed nets' $(ECO_ROUTE_TEST_HOME)/eco_route_bad.log
	echo "the ECO route check failed on the moved buffer, as it must"
