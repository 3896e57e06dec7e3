SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG = signoff/taveta_dmb.toml
FLOW = $(MAKE) --no-print-directory -f flow/Makefile
CI_ODB = build/flow-ci/results/asap7/taveta_dmb/base/3_3_place_gp.odb

.PHONY: all ci bench function model cases check-cases signoff
all: bench

# reference model and generated cases
model:
	$(PYTHON) tests/test_dmb_model.py

cases:
	$(PYTHON) tests/generate_cases.py

# the committed cases must be what the generator writes
check-cases:
	rm -rf build/cases
	mkdir -p build/cases
	cp -r tests/cases build/cases/committed
	$(PYTHON) tests/generate_cases.py
	diff -r build/cases/committed tests/cases
	echo "tests/cases matches its generator"

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage

# flow stages and the flow's own checks
.PHONY: synth floorplan place cts route final timing flow-ci check-floorplan check-constraints
synth floorplan place cts route timing flow-ci check-floorplan check-constraints:
	$(FLOW) $@

# The stock final stage, then three scripted ECO rounds on its routed database
# (hold and slew repair, incremental route, fill). Hold is repaired with the
# library's delay cells at the tree stage and in the rounds
# (flow/hold_repair.tcl). The first round's route releases the held nets
# whose wires cross its new cells, and a rerouted net can come out longer: in
# run 17 one went to 361 ps of slew at SS (net8577, a BUFx2 with 9 loads), and
# in run 18 one endpoint to 3.3 ps short of hold at FF. The second round
# repairs such misses on the routed database. The third (ECO_CLOCK_SLEW)
# gives the clock pins that the tree builder left far from their leaf buffer
# a buffer of their own next to them (flow/eco_repair.tcl; run 18's sign-off
# failed its clock slew limit at 20 such pins), repairs the hold that this
# costs, and writes the final database of the base as the variant base_eco.
final:
	$(FLOW) final
	$(FLOW) eco-repair ECO_BASE_VARIANT=base ECO_VARIANT=base_round1
	$(FLOW) eco-repair ECO_BASE_VARIANT=base_round1 ECO_VARIANT=base_round2 ECO_CELL_PREFIX=eco_final
	$(FLOW) eco-repair ECO_BASE_VARIANT=base_round2 ECO_VARIANT=$(FINAL_VARIANT) ECO_CELL_PREFIX=eco_clock \
	  ECO_CLOCK_SLEW=58

early:
	$(SIGNOFF) run $(CONFIG) --early $(CI_ODB)

ci: model check-cases function flow-ci
	$(SIGNOFF) run $(CONFIG) --early $(CI_ODB)

# The base from RTL to GDS with the ECO rounds, the freeze check, its hand-off
# views, then sign-off and the own checks, which all run whatever the others
# give. SIGNOFF_ARGS goes to each signoff run (for example -j 7 --record, or
# --release). The base is expected to take about five and a half hours (run
# 17: 2 h 43 min to the stock final database, then about 70 minutes for a
# round with its final report, and the second round's few nets); with both
# revisions on this machine's memory (make revisions, each revision's rounds
# one at a time) the whole build takes about fifteen hours, longer than one
# working session.
REVISIONS = eco1 eco2
SIGNOFF_ARGS ?=

# The model check and the own checks run beside the signoff run, each into a
# log of its own that is printed when it ends (about 25 minutes saved against
# one after the other in run 16).
SIGNOFF_LOGS = build/signoff-logs
signoff: final
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) check-freeze || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-models > $(SIGNOFF_LOGS)/check-models.log 2>&1 & models=$$!; \
	$(MAKE) -k own-checks > $(SIGNOFF_LOGS)/own-checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	wait $$models || { status=1; echo "make signoff: check-models failed"; }; \
	cat $(SIGNOFF_LOGS)/check-models.log; \
	wait $$own || { status=1; echo "make signoff: own-checks failed"; }; \
	cat $(SIGNOFF_LOGS)/own-checks.log; \
	exit $$status

# the two late changes on the frozen database that make final or make signoff
# wrote, each with its hand-off views, sign-off and own checks, one after the
# other
.PHONY: revisions release
revisions:
	status=0; \
	for revision in $(REVISIONS); do \
	  { $(MAKE) $$revision && $(MAKE) handoff VARIANT=$$revision FINAL_VARIANT=$$revision \
	    && $(SIGNOFF) run signoff/taveta_dmb-$$revision.toml $(SIGNOFF_ARGS); } || status=1; \
	  $(MAKE) check-models VARIANT=$$revision FINAL_VARIANT=$$revision || status=1; \
	  $(MAKE) -k revision-checks REVISION=$$revision || status=1; \
	done; \
	exit $$status

# release: the base and both revisions rebuilt and judged with the release bars
release:
	status=0; \
	$(MAKE) signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS) --release" || status=1; \
	$(MAKE) revisions SIGNOFF_ARGS="$(SIGNOFF_ARGS) --release" || status=1; \
	exit $$status

# own checks of what signoff does not measure, on the final database and netlist
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FINAL_VARIANT = base_eco
FINAL = build/flow/results/asap7/taveta_dmb/$(FINAL_VARIANT)
FINAL_ODB ?= $(FINAL)/6_final.odb
FINAL_NETLIST ?= $(FINAL)/6_final.v
XPROP_NETLIST ?= $(FINAL_NETLIST)
SCAN_NETLIST ?= $(FINAL_NETLIST)
OWN = build/scripts
PENDING = signoff/pending
OPENROAD = timeout 1800 openroad -exit -no_splash -threads 2

.PHONY: own-checks clock-report check-final hold-buffers hold-groups xprop scan-shift late-paths path-detail
.PHONY: own-checks-bad clock-report-bad check-final-bad check-final-m7-bad hold-buffers-bad xprop-bad scan-shift-bad
own-checks: clock-report check-final hold-buffers xprop scan-shift
own-checks-bad: clock-report-bad check-final-bad check-final-m7-bad hold-buffers-bad xprop-bad scan-shift-bad

# clock skew and insertion, one session and one Liberty corner at a time
# the skew bars scale with the tree's insertion delay at each corner
SKEW_LIMIT_SS = 100
SKEW_LIMIT_TT = 80
SKEW_LIMIT_FF = 65
export SKEW_LIMIT_SS SKEW_LIMIT_TT SKEW_LIMIT_FF
CLOCK_CORNERS = SS TT FF
CLOCK_RUN = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_SDC=constraints/taveta_dmb_func.sdc \
  LAYER_PARASITICS_FILE=flow/parasitics.tcl $(OPENROAD) flow/report_clock.tcl

clock-report:
	mkdir -p $(OWN)/clock
	runs=(); \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(OWN)/clock/$$corner.log; \
	  limit=SKEW_LIMIT_$$corner; \
	  CLOCK_ODB=$(FINAL_ODB) CLOCK_CORNER=$$corner SKEW_LIMIT_PS=$${!limit} $(CLOCK_RUN) > $$log 2>&1 && status=0 || status=$$?; \
	  grep -E "^(PASS|FAIL|note|parasitics|unclocked|$$corner |flops|memories|all|\(ps)" $$log || true; \
	  runs+=($$status $$log); \
	done; \
	$(PYTHON) flow/pending.py $(PENDING) clock-skew "$${runs[@]}"

clock-report-bad:
	mkdir -p $(OWN)/clock
	CLOCK_ODB=$(FINAL_ODB) CUT_ODB=$(OWN)/clock/cut.odb $(OPENROAD) flow/cut_clock.tcl
	if CLOCK_ODB=$(OWN)/clock/cut.odb CLOCK_CORNER=SS SKEW_LIMIT_PS=$(SKEW_LIMIT_SS) $(CLOCK_RUN) > $(OWN)/clock/bad.log 2>&1; then \
	  echo "report_clock passed a memory clock pin without a clock"; exit 1; fi
	grep '^FAIL unclocked' $(OWN)/clock/bad.log
	echo "report_clock failed on the cut memory clock pin, as it must"

# hold buffers of the final database by the pin that they finally delay
HOLD_BUFFER_LIMIT = 4000

hold-buffers:
	mkdir -p $(OWN)/hold
	HOLD_ODB=$(FINAL_ODB) HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) $(OPENROAD) flow/hold_buffers.tcl \
	  > $(OWN)/hold/hold.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(hold|PASS|MISS|FAIL)' $(OWN)/hold/hold.log || true; \
	$(PYTHON) flow/pending.py $(PENDING) hold-buffers $$status $(OWN)/hold/hold.log

# a bar of one buffer must fail on the same database
hold-buffers-bad:
	mkdir -p $(OWN)/hold
	if HOLD_ODB=$(FINAL_ODB) HOLD_BUFFER_LIMIT=1 $(OPENROAD) flow/hold_buffers.tcl > $(OWN)/hold/bad.log 2>&1; then \
	  echo "hold_buffers passed a bar of one buffer"; exit 1; fi
	grep '^MISS hold-buffers' $(OWN)/hold/bad.log
	echo "hold_buffers failed on a bar of one buffer, as it must"

# the hold buffers grouped by the unit that drives each chain and the unit and
# pin that it delays (flow/hold_groups.tcl), a report for the hold-buffer work
hold-groups:
	mkdir -p $(OWN)/hold
	HOLD_ODB=$(FINAL_ODB) $(OPENROAD) flow/hold_groups.tcl > $(OWN)/hold/groups.log 2>&1
	grep -E '^(hold|kind)' $(OWN)/hold/groups.log
	grep -E '^source' $(OWN)/hold/groups.log | head -20
	grep -E '^group' $(OWN)/hold/groups.log | head -25

# setup slack at SS of the paths that the two late changes lengthen
late-paths:
	mkdir -p $(OWN)/late
	PLATFORM_DIR=$(PLATFORM_DIR) LATE_ODB=$(FINAL_ODB) LATE_SDC=constraints/taveta_dmb_func.sdc \
	  $(OPENROAD) flow/late_paths.tcl > $(OWN)/late/late_paths.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(late|FAIL|worst)' $(OWN)/late/late_paths.log; \
	exit $$status

# the worst setup path at SS into each endpoint of DETAIL_TO, stage by stage with
# each cell's place and its distance from the stage before
DETAIL_TO ?=
path-detail:
	test -n '$(DETAIL_TO)' || { echo "path-detail: give DETAIL_TO, endpoint pins with brackets escaped"; exit 1; }
	mkdir -p $(OWN)/detail
	PLATFORM_DIR=$(PLATFORM_DIR) DETAIL_ODB=$(FINAL_ODB) DETAIL_SDC=constraints/taveta_dmb_func.sdc \
	  DETAIL_TO='$(DETAIL_TO)' $(OPENROAD) flow/path_detail.tcl > $(OWN)/detail/path_detail.log 2>&1
	grep -v '^\[' $(OWN)/detail/path_detail.log

# SLVT share, M7 reserve and outline of the final database
FINAL_KEYS = final-slvt,final-m7,final-aspect

check-final:
	mkdir -p $(OWN)/final
	FINAL_ODB=$(FINAL_ODB) $(OPENROAD) flow/check_final.tcl > $(OWN)/final/final.log 2>&1 && status=0 || status=$$?; \
	cat $(OWN)/final/final.log; \
	$(PYTHON) flow/pending.py $(PENDING) $(FINAL_KEYS) $$status $(OWN)/final/final.log

check-final-bad:
	mkdir -p $(OWN)/final
	FINAL_ODB=$(FINAL_ODB) SWAPPED_ODB=$(OWN)/final/swapped.odb $(OPENROAD) flow/swap_slvt.tcl
	if FINAL_ODB=$(OWN)/final/swapped.odb $(OPENROAD) flow/check_final.tcl > $(OWN)/final/bad.log 2>&1; then \
	  echo "check_final passed a database with half of its cells in SLVT"; exit 1; fi
	grep '^FAIL final-slvt' $(OWN)/final/bad.log
	echo "check_final failed on the SLVT swap, as it must"

check-final-m7-bad:
	mkdir -p $(OWN)/final
	CHECK_ODB=$(FINAL_ODB) BAD_ODB=$(OWN)/final/stripe.odb $(OPENROAD) flow/stripe_guide.tcl
	if FINAL_ODB=$(OWN)/final/stripe.odb $(OPENROAD) flow/check_final.tcl > $(OWN)/final/m7_bad.log 2>&1; then \
	  echo "check_final passed a signal wire inside a reserved M7 stripe"; exit 1; fi
	grep '^FAIL final-m7: .*, [1-9][0-9]* of [0-9]* signal shapes' $(OWN)/final/m7_bad.log
	echo "check_final failed on the wire in the stripe, as it must"

# simulation models of the kit's cells, from its Liberty
CELLS = $(OWN)/cells/asap7_cells.v
CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
MODELS = $(wildcard rtl/models/*.v)

$(CELLS): tests/xprop/clock_gate_cell.v
	mkdir -p $(dir $@)
	test $(words $(CELL_LIBS)) -eq 10
	yosys -q -p '$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new'
	cat tests/xprop/clock_gate_cell.v >> $@.new
	mv $@.new $@

# control outputs known after the shortest reset, on the RTL and on a netlist
XPROP = iverilog -g2012 -s tb_xprop tests/xprop/tb_xprop.v $(MODELS) $(CELLS)
SIMULATE = timeout 1800 vvp -n

XPROP_RTL ?= $(wildcard rtl/*.v)

xprop: $(CELLS)
	mkdir -p $(OWN)/xprop
	$(XPROP) -o $(OWN)/xprop/rtl.vvp $(XPROP_RTL) > $(OWN)/xprop/rtl.log 2>&1 \
	  && $(SIMULATE) $(OWN)/xprop/rtl.vvp +key=xprop-rtl >> $(OWN)/xprop/rtl.log 2>&1 && rtl=0 || rtl=$$?; \
	$(XPROP) -o $(OWN)/xprop/netlist.vvp $(XPROP_NETLIST) > $(OWN)/xprop/netlist.log 2>&1 \
	  && $(SIMULATE) $(OWN)/xprop/netlist.vvp +key=xprop-netlist >> $(OWN)/xprop/netlist.log 2>&1 && netlist=0 || netlist=$$?; \
	grep -E '^(PASS|FAIL|unknown)' $(OWN)/xprop/rtl.log $(OWN)/xprop/netlist.log || true; \
	$(PYTHON) flow/pending.py $(PENDING) xprop-rtl $$rtl $(OWN)/xprop/rtl.log && rtl=0 || rtl=1; \
	$(PYTHON) flow/pending.py $(PENDING) xprop-netlist $$netlist $(OWN)/xprop/netlist.log && exit $$rtl

# the sideband error flag loses its reset
xprop-bad: $(CELLS)
	mkdir -p $(OWN)/xprop/bad
	cp rtl/*.v $(OWN)/xprop/bad/
	sed -i "/error_flop *<= 1'b0;/d" $(OWN)/xprop/bad/dmb_decoder.v
	! cmp -s rtl/dmb_decoder.v $(OWN)/xprop/bad/dmb_decoder.v
	$(XPROP) -o $(OWN)/xprop/bad.vvp $(OWN)/xprop/bad/*.v > $(OWN)/xprop/bad.log 2>&1
	$(SIMULATE) $(OWN)/xprop/bad.vvp +key=xprop-bad >> $(OWN)/xprop/bad.log 2>&1
	grep '^FAIL xprop-bad' $(OWN)/xprop/bad.log
	echo "the four-state run failed on the unreset error flag, as it must"

# every chain shifts a random pattern through in shift mode
SCAN_SEED ?= 1
SCAN_CHAIN_LIST ?= $(wildcard $(FINAL)/scan_chains.txt)
SCAN = iverilog -g2012 -s tb_scan tests/scan/tb_scan.v $(MODELS) $(CELLS)

scan-shift: $(CELLS)
	mkdir -p $(OWN)/scan
	$(PYTHON) tests/scan/trace_chains.py $(if $(SCAN_CHAIN_LIST),--list $(SCAN_CHAIN_LIST)) \
	  $(SCAN_NETLIST) $(OWN)/scan/chains.hex $(MODELS) $(CELLS) > $(OWN)/scan/scan.log 2>&1 \
	  && $(SCAN) -o $(OWN)/scan/scan.vvp $(SCAN_NETLIST) >> $(OWN)/scan/scan.log 2>&1 \
	  && $(SIMULATE) $(OWN)/scan/scan.vvp +chains=$(OWN)/scan/chains.hex +seed=$(SCAN_SEED) >> $(OWN)/scan/scan.log 2>&1 \
	  && status=0 || status=$$?; \
	grep -vE '^(VCD|.*\$$finish)' $(OWN)/scan/scan.log || true; \
	$(PYTHON) flow/pending.py $(PENDING) scan-shift $$status $(OWN)/scan/scan.log

scan-shift-bad: $(CELLS)
	mkdir -p $(OWN)/scan
	$(PYTHON) tests/scan/cut_link.py $(SCAN_NETLIST) 5 $(OWN)/scan/cut.v $(MODELS) $(CELLS)
	$(PYTHON) tests/scan/trace_chains.py $(OWN)/scan/cut.v $(OWN)/scan/cut.hex $(MODELS) $(CELLS) > $(OWN)/scan/bad.log 2>&1
	$(SCAN) -o $(OWN)/scan/cut.vvp $(OWN)/scan/cut.v >> $(OWN)/scan/bad.log 2>&1
	$(SIMULATE) $(OWN)/scan/cut.vvp +chains=$(OWN)/scan/cut.hex +seed=$(SCAN_SEED) >> $(OWN)/scan/bad.log 2>&1
	grep '^chain 5: the pattern does not emerge' $(OWN)/scan/bad.log
	grep '^FAIL scan-shift' $(OWN)/scan/bad.log
	echo "the scan shift failed on the cut chain, as it must"

# revision taveta_dmb-eco1, small-node early emit: the changed modules in eco/eco1
# replace their base files, and the base bench runs on the result
ECO1 = eco/eco1
ECO1_CONFIG = signoff/taveta_dmb-eco1.toml
ECO1_BUILD = build/eco1
ECO1_SOURCES = $(filter-out $(addprefix rtl/,$(notdir $(wildcard $(ECO1)/*.v))),$(wildcard rtl/*.v)) $(wildcard $(ECO1)/*.v)
BASE_SOURCES = $(wildcard rtl/*.v)

# base runs whose case the revision's model writes unchanged, the ones it writes again, and its own
ECO1_SAME = workload reset reset_short ready_toggle ready_random packer_rate strip same_block load_order
ECO1_REVISED = registers random_1 random_2
ECO1_DIRECTED = field_0 field_1 field_4 field_15 threshold level5 tiles in_flight
# runs whose records do not depend on the field, which the base RTL must pass as well
ECO1_UNCHANGED = field_0 level5

.PHONY: eco1-model eco1-cases eco1-check-cases eco1-bench eco1-signoff-bench eco1-directed eco1-directed-base
eco1-model:
	$(PYTHON) tests/eco1/test_eco1_model.py

eco1-cases:
	$(PYTHON) tests/eco1/generate_cases.py

eco1-check-cases:
	rm -rf $(ECO1_BUILD)/cases
	$(PYTHON) tests/eco1/generate_cases.py --out $(ECO1_BUILD)/cases
	diff -r $(ECO1_BUILD)/cases tests/eco1/cases
	echo "tests/eco1/cases matches its generator"

# the base bench, built once on each RTL
ECO1_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_taveta_dmb -Itb

$(ECO1_BUILD)/eco/tb_taveta_dmb: tb/tb_taveta_dmb.sv $(ECO1_SOURCES) $(MODELS) $(CELLS)
	mkdir -p $(ECO1_BUILD)/eco
	$(ECO1_VERILATOR) --Mdir $(ECO1_BUILD)/eco -o tb_taveta_dmb tb/tb_taveta_dmb.sv $(ECO1_SOURCES) $(MODELS) $(CELLS) > $(ECO1_BUILD)/eco.log 2>&1

$(ECO1_BUILD)/base/tb_taveta_dmb: tb/tb_taveta_dmb.sv $(BASE_SOURCES) $(MODELS) $(CELLS)
	mkdir -p $(ECO1_BUILD)/base
	$(ECO1_VERILATOR) --Mdir $(ECO1_BUILD)/base -o tb_taveta_dmb tb/tb_taveta_dmb.sv $(BASE_SOURCES) $(MODELS) $(CELLS) > $(ECO1_BUILD)/base.log 2>&1

# run NAME=case-path pairs; a run passes when its last line is BENCH PASS
ECO1_RUN = status=0; for run in $(2); do \
	  name=$${run%%=*}; test=$${run\#*=}; log=$(ECO1_BUILD)/$(1)/$$name.log; \
	  timeout 600 $(ECO1_BUILD)/$(1)/tb_taveta_dmb +verilator+quiet +test=$$test > $$log 2>&1 || true; \
	  result=$$(grep -v 'Verilog \$$finish' $$log | tail -n 1); \
	  if [ "$$result" = "BENCH PASS" ]; then echo "$(1) $$name: pass"; \
	  else echo "$(1) $$name: $$(grep -m 1 'BENCH FAIL' $$log || echo "$$result")"; status=1; fi; \
	done

ECO1_BASE_RUNS = $(foreach name,$(ECO1_SAME),$(name)=$(name)) $(foreach name,$(ECO1_REVISED),$(name)=../eco1/cases/$(name))
ECO1_DIRECTED_RUNS = $(foreach name,$(ECO1_DIRECTED),$(name)=../eco1/cases/$(name))
ECO1_CHANGED = $(ECO1_REVISED) $(filter-out $(ECO1_UNCHANGED),$(ECO1_DIRECTED))

eco1-bench: $(ECO1_BUILD)/eco/tb_taveta_dmb
	$(call ECO1_RUN,eco,$(ECO1_BASE_RUNS)); exit $$status

eco1-directed: $(ECO1_BUILD)/eco/tb_taveta_dmb
	$(call ECO1_RUN,eco,$(ECO1_DIRECTED_RUNS)); exit $$status

# on the base RTL the runs that the field does not touch pass, and every other
# revised or directed run fails
eco1-directed-base: $(ECO1_BUILD)/base/tb_taveta_dmb
	$(call ECO1_RUN,base,$(foreach name,$(ECO1_UNCHANGED),$(name)=../eco1/cases/$(name))); \
	outcome=$$status; \
	$(call ECO1_RUN,base,$(foreach name,$(ECO1_CHANGED),$(name)=../eco1/cases/$(name))); \
	for name in $(ECO1_CHANGED); do \
	  grep -q 'BENCH FAIL' $(ECO1_BUILD)/base/$$name.log || { echo "base $$name: passed, but the field changes its outcome"; outcome=1; }; \
	done; \
	exit $$outcome

eco1-signoff-bench:
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench

# own checks of a revision's final database, as for the base, with its misses
# under the revision's name in the pending list, and its scan chains against
# the frozen base's
REVISION ?= eco1
REVISION_SOURCES = $(filter-out $(addprefix rtl/,$(notdir $(wildcard eco/$(REVISION)/*.v))),$(wildcard rtl/*.v)) \
  $(wildcard eco/$(REVISION)/*.v)

.PHONY: revision-checks
revision-checks:
	test -d eco/$(REVISION)
	$(MAKE) -k own-checks FINAL_VARIANT=$(REVISION) OWN=build/scripts/$(REVISION) \
	  XPROP_RTL="$(REVISION_SOURCES)" PENDING_PREFIX=taveta_dmb-$(REVISION)/ && own=0 || own=1; \
	$(FLOW) -f flow/eco.mk eco-check-scan ECO_REVISION=$(REVISION) && scan=0 || scan=1; \
	$(MAKE) --no-print-directory -f flow/eco.mk eco-final-slack ECO_REVISION=$(REVISION) && slack=0 || slack=1; \
	exit $$(( own || scan || slack ))

# netlist freeze: the netlist of the frozen routed database (base_eco, written
# by make final) against the checksum recorded at the freeze
FROZEN_SUM = runs/frozen_netlist.sha256
FROZEN_NETLIST = build/flow/results/asap7/taveta_dmb/base_eco/6_final.v

.PHONY: check-freeze check-freeze-bad
check-freeze:
	test -s $(FROZEN_NETLIST) || { echo "FAIL freeze: $(FROZEN_NETLIST) is missing"; exit 1; }
	sum=$$(awk 'NF == 2 && $$2 == "$(FROZEN_NETLIST)" { print $$1 }' $(FROZEN_SUM)); \
	test -n "$$sum" || { echo "FAIL freeze: $(FROZEN_SUM) has no checksum of $(FROZEN_NETLIST)"; exit 1; }; \
	built=$$(sha256sum < $(FROZEN_NETLIST) | cut -d' ' -f1); \
	if [ "$$built" != "$$sum" ]; then echo "FAIL freeze: $(FROZEN_NETLIST) is $$built, the freeze recorded $$sum"; exit 1; fi; \
	echo "PASS freeze: $(FROZEN_NETLIST) matches the recorded checksum $$sum"

# the check must fail on a copy of the frozen netlist with one line added
check-freeze-bad:
	mkdir -p $(OWN)/freeze
	{ cat $(FROZEN_NETLIST); echo "// one line more"; } > $(OWN)/freeze/changed.v
	sed 's|$(FROZEN_NETLIST)|$(OWN)/freeze/changed.v|' $(FROZEN_SUM) > $(OWN)/freeze/sum
	if $(MAKE) --no-print-directory check-freeze FROZEN_NETLIST=$(OWN)/freeze/changed.v \
	  FROZEN_SUM=$(OWN)/freeze/sum > $(OWN)/freeze/bad.log 2>&1; then \
	  echo "check-freeze passed a changed netlist"; exit 1; fi
	grep '^FAIL freeze: .* is [0-9a-f]*, the freeze recorded' $(OWN)/freeze/bad.log
	echo "check-freeze failed on the changed netlist, as it must"

# hand-off views of a final database, in a folder of their own for each revision.
# The kit has one set of extraction rules, so every corner gets the same SPEF.
VARIANT ?= base
HANDOFF = build/handoff/$(VARIANT)
HANDOFF_LOGS = build/handoff/logs/$(VARIANT)
FINAL_FILES = $(basename $(FINAL_ODB))
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_NOTE = generated by make handoff from the routed database, do not edit
VIEW_RUN = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_ODB=$(FINAL_ODB) VIEW_DIR=$(HANDOFF) VIEW_NOTE="$(VIEW_NOTE)" \
  timeout 1800 openroad -exit -no_splash -threads 1

.PHONY: handoff views
handoff:
	for file in $(FINAL_ODB) $(addprefix $(FINAL_FILES),.spef .v .gds); do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	cp $(FINAL_FILES).gds $(HANDOFF)/taveta_dmb.gds
	cp $(FINAL_FILES).v $(HANDOFF)/taveta_dmb.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(FINAL_FILES).spef $(HANDOFF)/taveta_dmb_$$corner.spef; \
	done
	for mode in $(VIEW_MODES); do \
	  { echo "# generated by make handoff from constraints/taveta_dmb_$$mode.sdc, do not edit"; \
	    cat constraints/taveta_dmb_$$mode.sdc; } > $(HANDOFF)/taveta_dmb_$$mode.sdc; \
	done
	$(VIEW_RUN) flow/write_abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	grep -v '^set_driving_cell' constraints/taveta_dmb_func.sdc > $(HANDOFF_LOGS)/model_func.sdc
	for corner in $(VIEW_CORNERS); do \
	  log=$(HANDOFF_LOGS)/model_$$corner.log; \
	  VIEW_CORNER=$$corner VIEW_SDC=$(HANDOFF_LOGS)/model_func.sdc $(VIEW_RUN) flow/write_model.tcl > $$log 2>&1 \
	    || { grep -v STA-1212 $$log | tail -20; exit 1; }; \
	done
	ls -l $(HANDOFF)

# the timing models against the block's own timing in the models' conditions,
# every output and every data and scan input, one session and one corner at a
# time (flow/check_model.tcl); the models are those of make handoff. The
# reset, the test and scan enables and the scan clock are left out: the
# reset's constraint is a max delay without clock latency, and the others
# are held by case analysis or untimed in the functional mode.
MODEL_OUTPUTS = in_ready out_valid out_data[*] cp_status[*] scan_out[*]
MODEL_INPUTS = in_valid in_data[*] out_ready scan_in[*]
# write_timing_model reads the output driver's delay table at the net's total
# capacitance, where the block's own timing reduces the extracted network to
# an effective load. On the frozen base (run 14) that leaves every output's
# arc 0.14 to 2.89 ps early (median 0.3 ps), over 1 ps only on outputs with a
# long wire to the pin (cp_status[2], in_ready, scan_out[10] to [14]), and
# every input constraint and clock tree path within 0.001 ps, at SS, TT and
# FF. The SS model read at FF is off by 223 to 376 ps on the outputs and by
# 156 and 190 ps on the clock tree paths.
MODEL_TOLERANCE = 5
# the load that the functional constraints put on every output, in fF
MODEL_OUTPUT_LOAD = 4
MODEL_DIR ?= $(HANDOFF)
MODEL_RUN = VIEW_SDC=$(HANDOFF_LOGS)/check_func.sdc MODEL_TOLERANCE=$(MODEL_TOLERANCE) \
  MODEL_OUTPUT_LOAD=$(MODEL_OUTPUT_LOAD) MODEL_OUTPUTS="$(MODEL_OUTPUTS)" MODEL_INPUTS="$(MODEL_INPUTS)" \
  $(VIEW_RUN) flow/check_model.tcl

.PHONY: check-models check-models-bad
check-models:
	mkdir -p $(HANDOFF_LOGS)
	grep -q '^set_load $(MODEL_OUTPUT_LOAD) \[all_outputs\]$$' constraints/taveta_dmb_func.sdc \
	  || { echo "FAIL model: the functional constraints do not set a load of $(MODEL_OUTPUT_LOAD) fF on all outputs"; exit 1; }
	grep -v '^set_driving_cell' constraints/taveta_dmb_func.sdc > $(HANDOFF_LOGS)/check_func.sdc
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  log=$(HANDOFF_LOGS)/check_model_$$corner.log; \
	  VIEW_CORNER=$$corner MODEL_LIB=$(MODEL_DIR)/taveta_dmb_$$corner.lib $(MODEL_RUN) > $$log 2>&1 || status=1; \
	  grep '^FAIL model\|^model \|^PASS model .* matches' $$log || true; \
	  grep -q "^PASS model $$corner: .* matches the block" $$log \
	    || { echo "FAIL model $$corner: no passing result in $$log"; status=1; }; \
	done; \
	exit $$status

# the check must fail where the fast corner's model carries the slow corner's
# arcs, as a model written with several corners loaded does: the FF session
# against the SS model
check-models-bad:
	mkdir -p $(HANDOFF_LOGS)
	grep -v '^set_driving_cell' constraints/taveta_dmb_func.sdc > $(HANDOFF_LOGS)/check_func.sdc
	if VIEW_CORNER=FF MODEL_LIB=$(MODEL_DIR)/taveta_dmb_SS.lib $(MODEL_RUN) > $(HANDOFF_LOGS)/check_model_bad.log 2>&1; then \
	  echo "check-models passed the SS model at FF"; exit 1; fi
	grep '^FAIL model FF: out_valid cell_rise at' $(HANDOFF_LOGS)/check_model_bad.log
	echo "check-models failed on the SS model at FF, as it must"

# the small views that integration reads are committed, and sign-off holds them
# to the build
VIEW_FILES = taveta_dmb.lef $(VIEW_CORNERS:%=taveta_dmb_%.lib) $(VIEW_MODES:%=taveta_dmb_%.sdc)

views:
	mkdir -p views/$(VARIANT)
	cp $(addprefix $(HANDOFF)/,$(VIEW_FILES)) views/$(VARIANT)/

# revision taveta_dmb-eco2, pyramid arbitration aging: the changed modules in eco/eco2
# replace their base files
ECO2 = eco/eco2
ECO2_BUILD = build/eco2
ECO2_SOURCES = $(filter-out $(addprefix rtl/,$(notdir $(wildcard $(ECO2)/*.v))),$(wildcard rtl/*.v)) $(wildcard $(ECO2)/*.v)
ECO2_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -Itb
ECO2_CROSSBAR = rtl/dmb_pyramid_memory.v rtl/dmb_clock_gate.v rtl/models/fakeram_256x64.v

# runs as NAME:PLUSARGS, with % for a space inside the plusargs
ECO2_BASE_RUNS = workload:+test=workload reset:+test=reset reset_short:+test=reset_short \
  ready_toggle:+test=ready_toggle ready_random:+test=ready_random packer_rate:+test=packer_rate \
  strip:+test=strip same_block:+test=same_block load_order:+test=load_order registers:+test=registers \
  random_1:+test=random%+seed=1 random_2:+test=random%+seed=2
ECO2_PORT_RUNS = in_step:+test=../eco2/cases/in_step%+require=token_win,emit_refused \
  second_review:+test=../eco2/cases/second_review%+won=5:341%+require=won \
  contention:+test=../eco2/cases/contention%+require=aged_contest,load_aged,reset_aged
ECO2_WRITER_RUN = writer_rate:+test=../eco2/cases/writer_rate%+min_lane_share=850
ECO2_WORD_RUNS = unequal_words:+test=../eco2/cases/unequal_words
ECO2_CROSSBAR_RUNS = eight_refusals three_lanes load_write equal_word reset_aging

.PHONY: eco2-model eco2-cases eco2-check-cases eco2-bench eco2-directed eco2-directed-base eco2-writer-bad eco2-trial
eco2-model:
	$(PYTHON) tests/eco2/test_eco2_model.py

eco2-cases:
	$(PYTHON) tests/eco2/generate_cases.py

eco2-check-cases:
	rm -rf $(ECO2_BUILD)/cases
	$(PYTHON) tests/eco2/generate_cases.py --out $(ECO2_BUILD)/cases
	diff -r $(ECO2_BUILD)/cases tests/eco2/cases
	echo "tests/eco2/cases matches its generator"

# the base bench alone, the base bench with the arbitration monitor, and the
# crossbar bench, each on the revision's RTL and on the base RTL
$(ECO2_BUILD)/eco/tb_taveta_dmb: tb/tb_taveta_dmb.sv $(ECO2_SOURCES) $(MODELS) $(CELLS)
	mkdir -p $(@D)
	$(ECO2_VERILATOR) --top-module tb_taveta_dmb --Mdir $@.obj -o $(abspath $@) $(filter %.v %.sv,$^) > $@.log 2>&1

$(ECO2_BUILD)/%/tb_eco2: tb/tb_taveta_dmb.sv tests/eco2/tb_eco2.sv $(ECO2_SOURCES) $(wildcard rtl/*.v) $(MODELS) $(CELLS)
	mkdir -p $(@D)
	$(ECO2_VERILATOR) --top-module tb_eco2 --Mdir $@.obj -o $(abspath $@) tb/tb_taveta_dmb.sv tests/eco2/tb_eco2.sv \
	  $(if $(filter eco,$*),$(ECO2_SOURCES),$(wildcard rtl/*.v)) $(MODELS) $(CELLS) > $@.log 2>&1

$(ECO2_BUILD)/%/tb_eco2_crossbar: tests/eco2/tb_eco2_crossbar.sv $(wildcard $(ECO2)/*.v) $(wildcard rtl/dmb_bank_*.v) $(ECO2_CROSSBAR) $(CELLS)
	mkdir -p $(@D)
	$(ECO2_VERILATOR) --top-module tb_eco2_crossbar --Mdir $@.obj -o $(abspath $@) $(if $(filter base,$*),+define+BASE_CROSSBAR) \
	  tests/eco2/tb_eco2_crossbar.sv $(if $(filter eco,$*),$(ECO2)/dmb_bank_crossbar.v $(ECO2)/dmb_bank_arbiter.v, \
	  rtl/dmb_bank_crossbar.v rtl/dmb_bank_arbiter.v) $(ECO2_CROSSBAR) $(CELLS) > $@.log 2>&1

# run each NAME:PLUSARGS of $(3) on the binary $(1) into $(2)/NAME.log; a run passes
# when it prints BENCH PASS, no FAIL, and ECO2 PASS where the monitor runs
ECO2_RUN = for run in $(3); do \
	  name=$${run%%:*}; args=$${run\#*:}; log=$(2)/$$name.log; \
	  timeout 600 $(1) +verilator+quiet $${args//%/ } > $$log 2>&1 || true; \
	  if grep -q 'FAIL' $$log || ! grep -q '^BENCH PASS' $$log \
	    || { grep -q '^eco2:' $$log && ! grep -q '^ECO2 PASS' $$log; }; then \
	    echo "$$name: $$(grep -m 1 'FAIL' $$log || echo 'no BENCH PASS')"; failed="$$failed $$name"; \
	  else echo "$$name: pass"; grep -h '^eco2: .*longest\|^eco2: lowest\|granted within\|ninth' $$log || true; fi; \
	done

eco2-bench: $(ECO2_BUILD)/eco/tb_taveta_dmb
	failed=""; $(call ECO2_RUN,$<,$(<D),$(ECO2_BASE_RUNS)); \
	grep '^FIGURE' $(<D)/workload.log; \
	rate=$$(sed -n 's/^FIGURE node_rate_milli //p' $(<D)/workload.log); \
	if [ -z "$$rate" ] || [ $$rate -lt 900 ]; then echo "node_rate_milli '$$rate' below 900"; failed="$$failed rate"; fi; \
	test -z "$$failed"

eco2-directed: $(ECO2_BUILD)/eco/tb_eco2 $(ECO2_BUILD)/eco/tb_eco2_crossbar
	failed=""; \
	$(call ECO2_RUN,$(ECO2_BUILD)/eco/tb_eco2,$(ECO2_BUILD)/eco,$(ECO2_PORT_RUNS) $(ECO2_WRITER_RUN) $(ECO2_WORD_RUNS)); \
	$(call ECO2_RUN,$(ECO2_BUILD)/eco/tb_eco2_crossbar,$(ECO2_BUILD)/eco,$(foreach run,$(ECO2_CROSSBAR_RUNS),$(run):+test=$(run))); \
	test -z "$$failed"

# on the base RTL every directed run of the aging must fail, the monitor's runs
# with every mismatch counted, and the writer and word runs must pass without the
# aging checks
eco2-directed-base: $(ECO2_BUILD)/base/tb_eco2 $(ECO2_BUILD)/base/tb_eco2_crossbar
	failed=""; \
	$(call ECO2_RUN,$(ECO2_BUILD)/base/tb_eco2,$(ECO2_BUILD)/base,$(subst %+require,%+observe%+require,$(ECO2_PORT_RUNS))); \
	$(call ECO2_RUN,$(ECO2_BUILD)/base/tb_eco2_crossbar,$(ECO2_BUILD)/base,$(foreach run,$(ECO2_CROSSBAR_RUNS),$(run):+test=$(run))); \
	expected="$(foreach run,$(ECO2_PORT_RUNS),$(firstword $(subst :, ,$(run)))) $(ECO2_CROSSBAR_RUNS)"; \
	test "$$(echo $$failed)" = "$$(echo $$expected)" || { echo "base runs failed: $$failed, expected: $$expected"; exit 1; }; \
	failed=""; $(call ECO2_RUN,$(ECO2_BUILD)/base/tb_eco2,$(ECO2_BUILD)/base,$(addsuffix %+skip_arbitration,$(ECO2_WRITER_RUN) $(ECO2_WORD_RUNS))); \
	test -z "$$failed"

# the staging writer of bank 1 with its round-robin pointer held still must fail the writer run
eco2-writer-bad: $(ECO2_BUILD)/eco/tb_eco2
	mkdir -p $(ECO2_BUILD)/bad
	failed=""; $(call ECO2_RUN,$<,$(ECO2_BUILD)/bad,$(ECO2_WRITER_RUN)%+hold_writer); \
	grep '^ECO2 FAIL: lowest lane' $(ECO2_BUILD)/bad/writer_rate.log
	echo "the writer run failed on the held pointer, as it must"

# synthesis trial of the revision with the flow's settings, timed at the slow corner
# beside the base design's synthesis
ECO2_TRIAL = $(abspath $(ECO2_BUILD)/trial)
eco2-trial:
	mkdir -p $(ECO2_TRIAL)
	$(FLOW) synth WORK_HOME=$(ECO2_TRIAL) FLOW_VARIANT=eco2 VERILOG_FILES="$(abspath $(ECO2_SOURCES))" \
	  > $(ECO2_TRIAL)/synth.log 2>&1 || { tail -20 $(ECO2_TRIAL)/synth.log; exit 1; }
	for netlist in $(ECO2_TRIAL)/results/asap7/taveta_dmb/eco2/1_2_yosys.v $(FINAL)/1_2_yosys.v; do \
	  echo "$$netlist"; \
	  TRIAL_NETLIST=$$netlist timeout 900 sta -exit -no_splash $(ECO2)/trial_timing.tcl 2>&1 | grep ' to '; \
	done

# the late changes as ECOs on the frozen routed database of the base
# (make eco1, make eco2, make eco-count, make eco-count-bad)
include flow/eco.mk
