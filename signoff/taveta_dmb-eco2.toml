include = "signoff/taveta_dmb.limits.toml"
design = "eco/eco2/design.json"
patience = 4

# the revision's synthesized netlist and the database that make eco2 writes
# from the frozen base
[files]
synth = "build/flow/results/asap7/taveta_dmb/eco2_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/taveta_dmb/eco2/6_final.odb"
gds = "build/flow/results/asap7/taveta_dmb/eco2/6_final.gds"

# the aging runs through the top ports, with the arbitration monitor of tb_eco2
[[extra_bench]]
top = "tb_eco2"
files = ["tb/tb_taveta_dmb.sv", "tests/eco2/tb_eco2.sv"]
inc = ["tb"]
plusargs = [
  "+test=../eco2/cases/in_step +require=token_win,emit_refused",
  "+test=../eco2/cases/second_review +won=5:341 +require=won",
  "+test=../eco2/cases/contention +require=aged_contest,load_aged,reset_aged",
  "+test=../eco2/cases/writer_rate +min_lane_share=850",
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
