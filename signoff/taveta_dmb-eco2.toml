include = "signoff/taveta_dmb.limits.toml"
design = "eco/eco2/design.json"
patience = 4

# the revision's synthesized netlist and the database that make eco2 writes
# from the frozen base
[files]
synth = "build/flow/results/asap7/taveta_dmb/eco2_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/taveta_dmb/eco2/6_final.odb"
gds = "build/flow/results/asap7/taveta_dmb/eco2/6_final.gds"

# the revision against the frozen routed database of the base: only the patch's
# cells may differ
[frozen]
start = "build/flow/results/asap7/taveta_dmb/base_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# printed by flow/frozen_except.py eco2: 46 removed cells, 8 moved cells, 56 added flops
except = [
  "_103950_",
  "_103954_",
  "_104023_",
  "_104025_",
  "_104121_",
  "_104123_",
  "_104168_",
  "_104169_",
  "_104175_",
  "_104211_",
  "_104213_",
  "_104254_",
  "_104299_",
  "_104303_",
  "_109639_",
  "_109640_",
  "_109641_",
  "_109642_",
  "_109643_",
  "_109644_",
  "_109645_",
  "_109646_",
  "_109647_",
  "_109655_",
  "_109656_",
  "_109658_",
  "_109659_",
  "_109660_",
  "_109661_",
  "_109662_",
  "_109663_",
  "_109664_",
  "_109667_",
  "_109668_",
  "_109669_",
  "_109670_",
  "_109671_",
  "_109672_",
  "_109675_",
  "_109677_",
  "_109678_",
  "_109679_",
  "_109788_",
  "_109789_",
  "_109791_",
  "_109792_",
  "_103955_",
  "_104073_",
  "_104219_",
  "spare_bank_19_NAND3x1",
  "spare_bank_20_INVx2",
  "spare_bank_20_NAND3x1",
  "spare_bank_24_NOR2x1",
  "spare_lane0_11_NOR2x1",
  "u_bank_crossbar.aged_first[0]$_SDFFE_PN1P_",
  "u_bank_crossbar.aged_first[1]$_SDFFE_PN1P_",
  "u_bank_crossbar.aged_first[2]$_SDFFE_PN1P_",
  "u_bank_crossbar.refusal_count[0]$_SDFFE_PP0P_",
  "u_bank_crossbar.refusal_count[10]$_SDFFE_PP0P_",
  "u_bank_crossbar.refusal_count[11]$_SDFFE_PP0P_",
  "u_bank_crossbar.refusal_count[1]$_SDFFE_PP0P_",
  "u_bank_crossbar.refusal_count[2]$_SDFFE_PP0P_",
  "u_bank_crossbar.refusal_count[3]$_SDFFE_PP0P_",
  "u_bank_crossbar.refusal_count[4]$_SDFFE_PP0P_",
  "u_bank_crossbar.refusal_count[5]$_SDFFE_PP0P_",
  "u_bank_crossbar.refusal_count[6]$_SDFFE_PP0P_",
  "u_bank_crossbar.refusal_count[7]$_SDFFE_PP0P_",
  "u_bank_crossbar.refusal_count[8]$_SDFFE_PP0P_",
  "u_bank_crossbar.refusal_count[9]$_SDFFE_PP0P_",
  "u_bank_crossbar.rotation_cycle[0]$_SDFF_PP0_",
  "u_bank_crossbar.rotation_cycle[1]$_SDFF_PP0_",
  "u_bank_crossbar.rotation_cycle[2]$_SDFF_PP0_",
  "u_bank_crossbar.rotation_cycle[3]$_SDFF_PP0_",
  "u_bank_crossbar.rotation_cycle[4]$_SDFF_PP0_",
  "u_lane_gen[0].u_lane.u_evaluator.aged_ring[0]$_DFF_P_",
  "u_lane_gen[0].u_lane.u_evaluator.aged_ring[10]$_DFF_P_",
  "u_lane_gen[0].u_lane.u_evaluator.aged_ring[11]$_DFF_P_",
  "u_lane_gen[0].u_lane.u_evaluator.aged_ring[1]$_DFF_P_",
  "u_lane_gen[0].u_lane.u_evaluator.aged_ring[2]$_DFF_P_",
  "u_lane_gen[0].u_lane.u_evaluator.aged_ring[3]$_DFF_P_",
  "u_lane_gen[0].u_lane.u_evaluator.aged_ring[4]$_DFF_P_",
  "u_lane_gen[0].u_lane.u_evaluator.aged_ring[5]$_DFF_P_",
  "u_lane_gen[0].u_lane.u_evaluator.aged_ring[6]$_DFF_P_",
  "u_lane_gen[0].u_lane.u_evaluator.aged_ring[7]$_DFF_P_",
  "u_lane_gen[0].u_lane.u_evaluator.aged_ring[8]$_DFF_P_",
  "u_lane_gen[0].u_lane.u_evaluator.aged_ring[9]$_DFF_P_",
  "u_lane_gen[1].u_lane.u_evaluator.aged_ring[0]$_DFF_P_",
  "u_lane_gen[1].u_lane.u_evaluator.aged_ring[10]$_DFF_P_",
  "u_lane_gen[1].u_lane.u_evaluator.aged_ring[11]$_DFF_P_",
  "u_lane_gen[1].u_lane.u_evaluator.aged_ring[1]$_DFF_P_",
  "u_lane_gen[1].u_lane.u_evaluator.aged_ring[2]$_DFF_P_",
  "u_lane_gen[1].u_lane.u_evaluator.aged_ring[3]$_DFF_P_",
  "u_lane_gen[1].u_lane.u_evaluator.aged_ring[4]$_DFF_P_",
  "u_lane_gen[1].u_lane.u_evaluator.aged_ring[5]$_DFF_P_",
  "u_lane_gen[1].u_lane.u_evaluator.aged_ring[6]$_DFF_P_",
  "u_lane_gen[1].u_lane.u_evaluator.aged_ring[7]$_DFF_P_",
  "u_lane_gen[1].u_lane.u_evaluator.aged_ring[8]$_DFF_P_",
  "u_lane_gen[1].u_lane.u_evaluator.aged_ring[9]$_DFF_P_",
  "u_lane_gen[2].u_lane.u_evaluator.aged_ring[0]$_DFF_P_",
  "u_lane_gen[2].u_lane.u_evaluator.aged_ring[10]$_DFF_P_",
  "u_lane_gen[2].u_lane.u_evaluator.aged_ring[11]$_DFF_P_",
  "u_lane_gen[2].u_lane.u_evaluator.aged_ring[1]$_DFF_P_",
  "u_lane_gen[2].u_lane.u_evaluator.aged_ring[2]$_DFF_P_",
  "u_lane_gen[2].u_lane.u_evaluator.aged_ring[3]$_DFF_P_",
  "u_lane_gen[2].u_lane.u_evaluator.aged_ring[4]$_DFF_P_",
  "u_lane_gen[2].u_lane.u_evaluator.aged_ring[5]$_DFF_P_",
  "u_lane_gen[2].u_lane.u_evaluator.aged_ring[6]$_DFF_P_",
  "u_lane_gen[2].u_lane.u_evaluator.aged_ring[7]$_DFF_P_",
  "u_lane_gen[2].u_lane.u_evaluator.aged_ring[8]$_DFF_P_",
  "u_lane_gen[2].u_lane.u_evaluator.aged_ring[9]$_DFF_P_",
]
reason = "the patch sweeps the removed base cells, whose logic the revision replaces; the timing rounds resize the moved ones to wider cells, which legalization shifts beside their locked neighbours; and the patch adds the aging flops (aged_first, refusal_count, rotation_cycle, aged_ring) on existing clock leaves; no other start cell moves"

# the aging runs, beside the base runs of the design's bench. Sign-off's benches
# see the design through its ports only, so here the top-level bench checks
# every record and response of the aging cases; the arbitration monitor of
# tests/eco2/tb_eco2.sv, which reads the arbiters inside the design, runs in
# make eco2-directed.
[[extra_bench]]
top = "tb_taveta_dmb"
files = ["tb/tb_taveta_dmb.sv"]
inc = ["tb"]
plusargs = [
  "+test=../eco2/cases/in_step",
  "+test=../eco2/cases/second_review",
  "+test=../eco2/cases/contention",
  "+test=../eco2/cases/writer_rate",
  "+test=../eco2/cases/unequal_words",
]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/taveta_dmb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/taveta_dmb_shift.sdc"]

# rst_n is the only input that the specification calls asynchronous
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
stages = 2
reason = "outside reset pin, sampled for assertion and release by the two-stage synchronizer dmb_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode holds the synchronizer output inactive, so rst_n reaches no register but the first stage"

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in before floorplan and stitched into 16 chains after global placement"

# assumed neighbour on every port, as the integration notes give it
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan chain ends in functional mode, where they reach only the SI pins and the
# last QN of each chain: half a clk period each side, as the SDC writes them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]

# scan shift: every port half a scan_clk period each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# M8 and M9 carry the supply straps and the block's supply pins
[routing]
top_supply_layer = "M9"

# the committed hand-off views of the revision against those that make writes
[[rebuilt]]
committed = "views/eco2/*.lef"
built = "build/handoff/eco2/*.lef"

[[rebuilt]]
committed = "views/eco2/*.lib"
built = "build/handoff/eco2/*.lib"

[[rebuilt]]
committed = "views/eco2/*.sdc"
built = "build/handoff/eco2/*.sdc"
