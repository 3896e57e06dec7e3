FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = taveta_dmb
export DESIGN_NICKNAME = taveta_dmb
export PLATFORM = asap7

# memories
MEMORIES = fakeram7_64x256 fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export VERILOG_FILES ?= $(wildcard $(PROJECT_DIR)/rtl/*.v)
export SDC_FILE = $(PROJECT_DIR)/constraints/taveta_dmb_flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 65536

# every corner that repair sees
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# floorplan
export TARGET_UTILIZATION = 46
export UTILIZATION_TOLERANCE = 2
export TARGET_ASPECT = 1.5
# core width fixed at RTL freeze, sized for 46% with scan flops, taps and memories
export CORE_WIDTH_UM = 182.52
export MIN_CHANNEL = 14
export BANK_CHANNEL = 20
# a third of the M7 tracks, rounded up to whole tracks in each stripe
export M7_RESERVED_SHARE = 0.3334
export M7_RESERVED_STRIPES = 8
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/kept.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
# rows stop 2.16 um above and below a memory, the vertical grid step of the
# memories, so that no row is left in the sliver between a memory and the core edge
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SPARE_SHARE = 0.02
export KEPT_REGISTERS = u_lane_gen*.u_lane.*box_width* u_lane_gen*.u_lane.*box_height*

# scan
export SCAN_CHAINS = 16
export SCAN_EXCLUDED = u_reset_sync

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -no_obstruction_aware
export PRE_CTS_TCL = $(FLOW_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
# the ECO round on the routed database takes what routing moves, so the
# tree and global route stages repair hold to a small margin
export HOLD_SLACK_MARGIN = 5
# hold repair at the tree stage and in the ECO rounds may use the library's
# delay cells, which the platform's dont-use list bars with the other xp67
# cells (flow/hold_repair.tcl); the global route stage's repair keeps the
# stock buffers
export HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_DELAY_STAGE = 40
export CLOCK_BALANCE_PASSES = 3
export CLOCK_BALANCE_QUANTILE = 1.0
# the memories need 50 ps of hold on every input, so they are clocked 40 ps
# ahead of the flops that drive them, which have setup to spare
export CLOCK_MEMORY_ADVANCE = 40

# repair aims 20% inside the Liberty slew and capacitance limits, since the
# global route estimates miss part of the routed wire
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
# the detailed route runs alone, on 14 of the 15 cores, and reports its
# markers after every iteration so that the first iteration's can be read
export ROUTE_THREADS ?= 14
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_threads.tcl
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1
# the ECO round routes its changed nets against the held wiring of the
# others, in groups by tiles of 185 um (one column, rows split at 185 um),
# each in a scratch session of its own, alone on the machine; a scratch
# session of run 8 over 35% of the die peaked at 15.8 GB, so a whole-die
# session would come near the machine's memory beside the main session, and
# each session costs its setup and iterations again
export ECO_ROUTE_GROUP_UM ?= 185
export ECO_ROUTE_THREADS ?= $(ROUTE_THREADS)

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# reports
export SKIP_REPORT_METRICS = 1
