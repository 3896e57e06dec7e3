include = "signoff/taveta_dmb.limits.toml"
design = "eco/eco1/design.json"
patience = 4

# the revision's synthesized netlist and the database that make eco1 writes
# from the frozen base
[files]
synth = "build/flow/results/asap7/taveta_dmb/eco1_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/taveta_dmb/eco1/6_final.odb"
gds = "build/flow/results/asap7/taveta_dmb/eco1/6_final.gds"

# the revision against the frozen routed database of the base: only the patch's
# cells may differ
[frozen]
start = "build/flow/results/asap7/taveta_dmb/base_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# printed by flow/frozen_except.py eco1: 22 removed cells, 6 moved cells, 4 added flops
except = [
  "_108142_",
  "_108147_",
  "_108152_",
  "_108157_",
  "_113217_",
  "_113252_",
  "_113423_",
  "_114773_",
  "_114774_",
  "_114781_",
  "_116325_",
  "_116341_",
  "_116342_",
  "_116356_",
  "_116366_",
  "_116549_",
  "place7443",
  "place7444",
  "place7445",
  "place7449",
  "wire10583",
  "wire10584",
  "_110911_",
  "_116572_",
  "spare_bank_15_NOR2x1",
  "spare_bank_33_AO22x1",
  "spare_bank_6_AO22x1",
  "spare_bank_7_AND2x2",
  "u_decoder.early_emit_flop[0]$_SDFFE_PN0P_",
  "u_decoder.early_emit_flop[1]$_SDFFE_PN0P_",
  "u_decoder.early_emit_flop[2]$_SDFFE_PN0P_",
  "u_decoder.early_emit_flop[3]$_SDFFE_PN0P_",
]
reason = "the patch sweeps the removed base cells, whose logic the revision replaces; the timing rounds resize some of the moved ones to wider cells, which legalization shifts beside their locked neighbours, and the fourth round moves resized cells on the worst paths between their neighbours on the path; and the patch adds the early-emit flops on existing clock leaves; no other start cell moves"

# the early-emit runs, beside the base runs of the design's bench
[[extra_bench]]
top = "tb_taveta_dmb"
files = ["tb/tb_taveta_dmb.sv"]
inc = ["tb"]
plusargs = [
  "+test=../eco1/cases/field_0",
  "+test=../eco1/cases/field_1",
  "+test=../eco1/cases/field_4",
  "+test=../eco1/cases/field_15",
  "+test=../eco1/cases/threshold",
  "+test=../eco1/cases/level5",
  "+test=../eco1/cases/tiles",
  "+test=../eco1/cases/in_flight",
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
committed = "views/eco1/*.lef"
built = "build/handoff/eco1/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/handoff/eco1/*.lib"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "build/handoff/eco1/*.sdc"
