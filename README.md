# Taveta-DMB

Taveta-DMB is the displacement micro-map binner of a mobile GPU's tiler. It takes base triangles on a 256-bit stream at its west edge, subdivides each one barycentrically up to level 5 against a pyramid of displacement bounds held in eight SRAM banks, and sends every node that no longer straddles a 32 x 32 pixel tile edge as 64-bit tile records, four to a beat, out of its east edge. Three subdivider lanes of twelve contexts each evaluate one node a cycle per lane at 937.5 MHz. The block is flat, in ASAP7, with 18 SRAM macros.

![Placed layout](runs/images/placed.png)

The picture is the placed database of run 4 ([runs/r02_placement.rst](runs/r02_placement.rst)).

**Status: not signed off.** The design is placed at full size. Scan stitching, the clock tree, routing, the GDS and the first full `signoff run` have not been run yet, so none of their checks has a result. The checks that CI runs (lock, design, bench, mutants, coverage, and the early constraint and tap check on the placed database) pass.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| clock | 1066.67 ps (937.5 MHz) at SS 0.63 V 100 C | placed WNS +99.7 ps, TNS 0 (ideal clocks, placement parasitics) | run 4, commit 3a8febb |
| setup and hold uncertainty | 32 ps and 8 ps | in every SDC, held by the early sign-off check | constraints/ |
| sustained node rate (bench_node_rate_milli) | at least 900 | 962 (lowest lane 955) | sign-off bench check, +test=workload, commit 3a8febb |
| records per beat | not bounded | 2796 per thousand beats | same run |
| west port budgets | 427 ps in and out | constrained through at_mean_arrival | constraints/ |
| east port budgets | 533 ps in and out | constrained | constraints/ |
| sideband budget | 587 ps | constrained | constraints/ |
| outline | 3:2, long edges west and east, 46% utilization | 182.52 x 273.78 um core, 47% placed | floorplan check, run 4 |
| signal layers | M1 to M7, a third of M7 kept free | 33.6% of M7 tracks reserved | floorplan check |
| cells | about 50,000 planned, 100,000 ceiling | 74,231 synthesized, 77,074 placed (3 lanes) | runs 1 and 4 |
| SLVT share | at most 35% of cells | not measured yet | |
| static IR drop | 3% per rail, 2 mW per macro | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

Figures that rest on the SRAM macros are estimates, because the macros have only a typical Liberty view.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file, and rtl/models/ with the behavioural models of the four SRAM macros |
| tb/ | the self-checking top-level testbench |
| model/ | the reference model |
| tests/ | the case generator, its generated cases (tests/cases/) and the model's own tests |
| constraints/ | SDC for the flow and for each sign-off mode (func, shift) |
| flow/ | the flow scripts by stage: setup, floorplan, pins, power grid, scan, spares, clock, checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification, interface, implementation, verification and design review pages |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the project's sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog and Python 3. `signoff` is a tool that the project needs but does not contain.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what CI needs, then `make ci` |
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage`, the model's tests, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make cases` | regenerates tests/cases/ from tests/generate_cases.py |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | flow stages, each from the saved database of the one before |
| `make signoff` | the whole flow to GDS and the full `signoff run` |

Build results go to build/, which may be a link to a cache folder.
