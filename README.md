# Taveta-DMB

Taveta-DMB is the displacement micro-map binner of a mobile GPU's tiler. It takes base triangles on a 256-bit stream at its west edge, subdivides each one barycentrically up to level 5 against a pyramid of displacement bounds held in eight SRAM banks, and sends every node that no longer straddles a 32 x 32 pixel tile edge as 64-bit tile records, four to a beat, out of its east edge. Three subdivider lanes of twelve contexts each evaluate one node a cycle per lane at 937.5 MHz. The block is flat, in ASAP7, with 18 SRAM macros.

![Placement of the routed database of run 7b](runs/images/run7b_final.png)

The picture is the stock final database of run 7b, from the flow's final report ([runs/r05_closure.rst](runs/r05_closure.rst), which also has the congestion map).

**Status: release 1.0, the base frozen again in run 16, and the flow changed in run 17.** Release 1.0 (tag v1.0) is the base and both late changes as rebuilt from a clean checkout in runs 13 to 15, each ending SIGNOFF PASS under `signoff run --release` ([Run 15: taveta_dmb-eco1 rebuilt from a clean checkout, and release 1.0](runs/r13_release_eco1.rst)). It missed the closure's hold-buffer bar. Run 16 met that bar on the base by merging chains of hold buffers into delay cells in two ECO rounds, and the netlist was frozen again on the result ([Run 16: hold chains merged into delay cells, and the base frozen again](runs/r14_hold_chains.rst)). With two rounds, `make signoff` took about seven hours, longer than a working session, so run 17 moved the fix to its cause: hold repair at the tree stage and in the ECO rounds now uses the library's delay cells (flow/hold_repair.tcl). Its one-piece `make signoff` from a fresh clone, with one ECO round, stopped in that round on a wire code that the round's route did not copy, which is fixed. The round then ran again by hand and gave 2,907 hold cells (under the bar of 4,000), hold met at every corner and one pin over the slew limit on a net that its route had released, so `make final` now runs a second round as run 16 did ([Run 17: hold repaired with delay cells in the flow](runs/r15_delay_cell_hold.rst)). The frozen database is still run 16's, built by the flow of commit b515d93: `make final` at the current commit builds a different base, which has not yet ended in a signed-off database. The late changes have not yet been rebuilt on either.

| Level | Final database | Rebuilt from a clean checkout by | Time and peak memory | signoff run | Run and commit |
|---|---|---|---|---|---|
| base | base_eco, the frozen database (run 16, flow of b515d93) | `make signoff` at b515d93 (two ECO rounds); at the current commit, `make signoff` builds the base of run 17's flow instead | run 16 ran the rounds on run 13's stock final database; run 17 (current flow): 3 h 18 min at 38.0 GB to its ECO round, which stopped (see Open) | SIGNOFF PASS, 29 checks (without --release), run 16 | run 16 |
| taveta_dmb-eco1 | eco1_r4, on run 9's freeze | `make eco1`, then `make handoff VARIANT=eco1 FINAL_VARIANT=eco1` | 3 h 45 min, 47.4 GB | SIGNOFF PASS with --release, 30 checks (release 1.0) | [run 15](runs/r13_release_eco1.rst) at 0818a8a |
| taveta_dmb-eco2 | eco2_r2, on run 9's freeze | `make eco2`, then `make handoff VARIANT=eco2 FINAL_VARIANT=eco2` | 3 h 18 min, 45.7 GB | SIGNOFF PASS with --release, 30 checks (release 1.0) | [run 14](runs/r12_release_eco2.rst) at 216e8e4 |

Open:

- `make signoff` has not yet run in one piece to its end. Run 17's stopped in its ECO round on a wire code that the route did not copy (fixed in fcf4da3). The round ran again by hand on that run's stock final database and left one pin over the slew limit (place8593/A, 360.9 ps at SS against 320, on net8577, which its route had released and rerouted), so `make final` now runs a second round, which has not run with this flow. The next `make signoff` at the current commit is expected to take about five and a half hours (run 17: 2 h 43 min to the stock final database, 1 h 10 min for a round with its final report, and a second round of few nets), and its base_eco, if it ends SIGNOFF PASS, replaces run 16's as the frozen database. Until then `make check-freeze` fails on a base built at the current commit, since runs/frozen_netlist.sha256 holds run 16's checksum.
- Both late changes must be rebuilt on the new freeze (`make revisions`, about nine hours). Until then their databases, views and figures are release 1.0's on run 9's freeze, where the hold-buffer bar is missed (5,701 against 4,000, listed in signoff/pending under each revision).
- taveta_dmb-eco2 keeps 10.8 ps of setup at SS with all 300 cells of its budget spent (release 1.0).
- The SRAM macros have only a typical Liberty view, so the figures that rest on them at SS and FF are estimates.
- The Liberty views' output arcs are 0.1 to 2.9 ps earlier than the block (`make check-models`); allow 3 ps on the outputs for setup at the chip (Taveta-DMB integration, section Views).

How it got here, in short: run 9 ran the scripted ECO round on the routed stock final database, and its base_eco ended SIGNOFF PASS (setup +45.2 ps at SS, hold +2.9 ps at FF) and was frozen ([run 9](runs/r07_frozen_base.rst)). Runs 10 to 12 built the two late changes on it, with timing rounds after each patch, until both ended SIGNOFF PASS: taveta_dmb-eco1 with +41.2 ps at SS and 173 changed cells, taveta_dmb-eco2 with +10.8 ps and 300 ([run 10](runs/r08_revisions.rst), [run 11](runs/r09_timing_rounds.rst), [run 12](runs/r10_path_placement.rst)). Run 13 rebuilt the base in one `make signoff` from a fresh clone. Run 14 found that the revisions repeat only at the thread count that built them (14, now ECO_CORES's default) and with the patch engine under a fixed hash seed, fixed both, rebuilt eco2 and added `make check-models`. Run 15 rebuilt eco1. Run 16 merged the chains of hold buffers into delay cells in a first ECO round, repaired what its route moved in a second, and froze the base again with 3,873 hold cells. Run 17 repaired hold with the delay cells at the tree stage and in the ECO round, which gave 2,907 hold cells after one round, and shortened `make signoff` to about five and a half hours.

## RTL freeze

The RTL was frozen at commit d12926e. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message. The outline was fixed at the same time: a core of 182.52 x 273.78 um and a die of 184.68 x 277.02 um (die_area_um2 51,160), set by CORE_WIDTH_UM in flow/config.mk.

## Netlist freeze

The netlist is frozen on the database that run 16 wrote: build/flow/results/asap7/taveta_dmb/base_eco/6_final.odb, the routed stock final database of the base after two scripted ECO rounds. The first (base_hold) repairs hold and slew, merges chains of hold buffers into delay cells and routes the changed nets alone; the second repairs what that route moved. `make final` at commit b515d93 rebuilds it from committed files, through `make synth`, `make floorplan`, `make place`, `make cts` and `make route` at their pinned thread counts (8 threads through global route and for the rounds' repairs, 14 for the detailed route and the rounds' routes). runs/frozen_netlist.sha256 holds the checksum of its netlist 6_final.v, and `make check-freeze` compares a rebuilt netlist with it (`make check-freeze-bad` shows it failing on a changed copy). In run 16 the rounds started from run 13's stock final database, and the second round's after-report was run by hand after its session ran out of memory there.

At the current commit, `make final` builds the base of run 17's flow instead (hold repair with delay cells at the tree stage and in two ECO rounds), whose netlist differs from the frozen one, so `make check-freeze` fails on it until a `make signoff` of that flow ends SIGNOFF PASS and its checksum is recorded as the third freeze. The reason for the change is the run time of the two rounds (about seven hours for `make signoff`, longer than a working session), measured in runs 13 and 16.

The first freeze, of release 1.0, was run 9's base_eco with one ECO round (flow of commit f8b47d4, rebuilt in run 13). The reason for the second is the missed hold-buffer bar of the closure, reported by the own check hold-buffers. The late changes start from the frozen database (`make eco1`, `make eco2`), and from now on the base changes only for a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| clock | 1066.67 ps (937.5 MHz) at SS 0.63 V 100 C | sign-off setup slack +43.9 ps (SS), +159.0 (TT), +219.5 (FF) | run 16 base_eco, sign-off at b515d93 |
| hold | met at SS, TT and FF | sign-off +7.5, +5.9 and +3.5 ps at SS, TT and FF | run 16 base_eco, b515d93 |
| setup and hold uncertainty | 32 ps and 8 ps | in every SDC, held by the sign-off sdc check | constraints/ |
| sustained node rate (bench_node_rate_milli) | at least 900 | 966 (lowest lane 950) | sign-off bench check, +test=workload, bench at 30c41b9 |
| output records | four records (one output beat) per cycle | 1572 beats of four records in consecutive cycles while the lanes outrun the output; 2807 records per thousand beats in the workload | sign-off bench check, +test=packer_rate and +test=workload, bench at 30c41b9 |
| west, east and sideband port budgets | 427, 533 and 587 ps | met in the sign-off slack check, port skew 18.2 ps at SS | run 16 base_eco, b515d93 |
| outline | 3:2, long edges west and east, 46% utilization, fixed at RTL freeze | core 182.52 x 273.78 um, die 184.68 x 277.02 um (51,160 um2), height over width 1.5000 | run 7b, sign-off placement and own check-final |
| signal layers | M1 to M7, a third of M7 kept free | no signal above M7 (sign-off routing); 968 of 2,886 M7 tracks reserved (33.5%); 0 of 3,747 M7 signal shapes in the stripes, read from the routed wires | run 16 base_eco, own check-final |
| cells | about 50,000 planned, 100,000 ceiling | 73,651 synthesized; 70,214 in the final database with buffers and ties aside (sign-off size), 86,008 standard cells with them (own check-final) | run 16 base_eco |
| hold buffers | below 4,000 (closure issue) | 3,873 hold cells (scan links 844, memory inputs 668, other 2,361), of which 1,396 are delay cells merged from chains of hold buffers; met. Run 9 had 5,701 and run 6 12,483 | run 16 base_eco, own hold-buffers |
| SLVT share | at most 35% of cells | 8.3% of cells, 6.4% of their area | run 16 base_eco, own check-final |
| clock skew | 100, 80 and 65 ps at SS, TT and FF over flops and memory pins (specification, Clocks, reset and test) | 75.5, 54.1 and 45.7 ps, mean insertion 498.2, 371.6 and 300.8 ps | run 16 base_eco, own clock-report |
| clock slew | 60 ps | 59.4 ps at TT | run 16 base_eco, sign-off clocks |
| slew | 320 ps | no pin over, worst 285.4 ps at SS | run 16 base_eco, sign-off electrical |
| scan | 16 chains, none ending on a synchronizer | 16 chains of 885 or 886 flops, every chain shifts a random pattern | run 16 base_eco, own scan-shift |
| control outputs after reset | none unknown (four-state) | none unknown in 64 cycles after a 4-edge reset, RTL and final netlist | run 16 base_eco, own xprop |
| late-change paths | about 100 ps of setup slack at SS (closure issue) | 319.1 to 384.2 ps into the decision, 283.6 ps through the grants, 259.2 ps at the bank addresses | run 7b, own late-paths (not repeated on runs 9 and 16, whose placement is the same but for the ECO rounds' cells) |
| power | not bounded | 139.1 mW in the workload at TT | run 16 base_eco, sign-off power |
| static IR drop | 3% per rail, 2 mW per macro | 2.52% (17.7 mV) | run 16 base_eco, sign-off ir |
| DRC, LVS, antennas | clean | DRC, LVS and routing pass on the sampled windows and tiles (run 16); run 9's database also passed a second draw (--seed 2), not repeated on run 16's; the kit has no antenna rules | run 16 base_eco, sign-off |

Figures that rest on the SRAM macros are estimates, because the macros have only a typical Liberty view.

Both late changes were signed off on run 9's freeze (run 12, [runs/r10_path_placement.rst](runs/r10_path_placement.rst)) and are part of release 1.0; they have not been rebuilt on run 16's. The figures are sign-off's:

| Target | taveta_dmb-eco1 (eco1_r4, run 12) | taveta_dmb-eco2 (eco2_r2, run 12) |
|---|---|---|
| cells changed against the frozen database (at most 300) | 173: 79 added, 19 removed, 75 resized (16 moved, by legalization or by the fourth round) | 300: 238 added, 30 removed, 32 resized (15 moved by legalization) |
| new flops | 4, on two existing clock leaves, in chains 8 and 10 | 56, on 17 existing clock leaves, in chains 6 to 11 |
| setup at SS, TT and FF | +41.2, +170.7 and +222.3 ps (sign-off; at SS early_emit_flop[3] to pass_count[7] of lane 0) | +10.8, +158.7 and +218.5 ps (sign-off; at SS request_word of lane 1 to refusal_count[2]) |
| hold at SS, TT and FF | +9.0, +6.5 and +3.5 ps (sign-off) | +8.9, +7.3 and +1.3 ps (sign-off) |
| slew | no pin over (sign-off electrical) | no pin over (sign-off electrical) |
| bench_node_rate_milli (at least 900) | 966 | 969 |
| power and IR drop | 139.2 mW, 2.52% | 139.9 mW, 2.54% |
| verdict (sign-off at commit 7a7d9ee for eco1, 85ad162 for eco2) | SIGNOFF PASS: 30 checks pass, recorded in runs/signoff.csv | SIGNOFF PASS: 30 checks pass, recorded in runs/signoff.csv |

Each round's repair timed the nets that it touched from their placement, which read about 38 ps better than their extraction, and each lost that slack in its route; eco1's third round reads the extraction again after each pass and swaps no pins, and ended 3.0 ps short where the repair stopped. eco1's fourth round moved 11 cells that earlier steps had changed to places between their neighbours on the worst paths, which the patch had spread across the die, and reached +41.2 ps without a further cell. eco2's repairs are bounded by the budget, since its patch alone changes 229 cells. Its second round held every cell that the patch and the first round had not changed and resized 29 of the others to larger or faster-threshold cells, which costs nothing more, and reached +10.8 ps. Its worst path is still about 24 stages of logic from the request flops through the aging select and the grant, so it keeps little margin at SS.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file, and rtl/models/ with the behavioural models of the four SRAM macros |
| tb/ | the self-checking top-level testbench |
| model/ | the reference model |
| tests/ | the case generator, its generated cases (tests/cases/), the model's own tests, the four-state simulation (tests/xprop/) and the scan shift simulation (tests/scan/) |
| constraints/ | SDC for the flow and for each sign-off mode (func, shift) |
| flow/ | the flow scripts by stage (setup, floorplan, pins, power grid, scan and its stitching, spares, clock, routing, final report), the flow's checks and the own sign-off checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list (signoff/pending) |
| doc/ | the specification, interface, implementation, verification and design review pages |
| runs/ | the table of runs and a record of each run that decided something |
| eco/ | the changed RTL modules and design file of each late change (eco/eco1, eco/eco2), which replace their base files in a copy |
| views/ | the hand-off views that integration reads (LEF, Liberty at SS, TT and FF, SDC for each mode), written by make handoff and make views |

## Tools

The project needs the `signoff` command, which is the project's sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog and Python 3 (with numpy for the ECO patch engine), and Tcllib's json package for the ECO stage. `signoff` is a tool that the project needs but does not contain. The own checks cover only what `signoff` does not measure.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what CI needs, then `make ci` |
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage`, the model's tests, the flow through global placement with its constraint, floorplan and scan chain checks (each also run on a bad input), and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make cases` | regenerates tests/cases/ from tests/generate_cases.py |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | flow stages, each from the saved database of the one before; `make -f flow/Makefile redo-global-route` and the other redo targets restart one step |
| `make signoff` | the base from RTL to GDS with its two ECO rounds (make final), the freeze check, the base's hand-off views, then the full `signoff run` of the base with the model check and the own checks beside it, each into its own log under build/signoff-logs; expected to take about five and a half hours (run 17 stopped in its first ECO round at 3 h 18 min); SIGNOFF_ARGS goes to `signoff run` (for example `-j 10 --record`) |
| `make revisions` | both late changes on the frozen database that make final or make signoff wrote (make eco1, make eco2), each with its hand-off views, its `signoff run`, its model check and its own checks (make revision-checks), one after the other, since each round needs most of the machine's memory: about nine hours (runs 14 and 15) |
| `make release` | make signoff and make revisions with `signoff run --release`, about fourteen hours; release 1.0 was built from a clean checkout in three parts instead ([runs 13 to 15](runs/r13_release_eco1.rst)) |
| `make own-checks` | the project's own checks on the final database and netlist: clock skew and insertion at SS, TT and FF (clock-report), SLVT share, M7 reserve, outline aspect and utilization (check-final), hold buffers by kind (hold-buffers), the four-state simulation (xprop) and the scan shift simulation (scan-shift); each writes its figure to signoff/pending while it misses. `FINAL_VARIANT=base` runs them on the stock final database |
| `make hold-groups` | the hold buffers of the final database grouped by the unit that drives each chain and the unit and pin that it delays (flow/hold_groups.tcl), a report for the hold-buffer work and not a check |
| `make own-checks-bad` | each own check on a bad input, passing only if the check fails |
| `make -f flow/Makefile eco-repair` | an ECO round on the routed database of ECO_BASE_VARIANT (slew repair, hold repair with the library's delay cells by flow/hold_repair.tcl, with ECO_HOLD_CHAINS=1 the merge of hold chains into delay cells that run 16 used (flow/hold_chains.tcl), the route of the changed nets alone by flow/eco_route.tcl, fill, then the after-report by flow/eco_report.tcl in a session of its own), into ECO_VARIANT; `make final` runs it twice after the stock final stage, base to base_round1 and base_round1 to base_eco |
| `make -f flow/Makefile repair-trial TRIAL_BASE_VARIANT=eco2_patch TRIAL_SETUP_MARGIN=15` | a repair trial on a routed database with its own SPEF: slew and setup repair, without a route and with nothing written, reporting the slack and the cells that the repairs would add and resize, and with ECO_PATCH_CHANGES their cost against the frozen database (flow/repair_trial.tcl) |
| `make eco-route-test`, `make eco-route-test-bad` | the ECO route on the platform's asap7 gcd example (new buffers in four groups), and its check failing on a copy with one new buffer moved onto its neighbours |
| `make late-paths` | setup slack at SS of the paths that the two late changes lengthen, on the final database with its SPEF |
| `make path-detail DETAIL_TO='u_lane_gen\[2\].u_lane.u_evaluator.pass_count\[14\]$$_SDFFE_PN0P_/D'` | the worst setup path at SS into each given endpoint, stage by stage with each cell's place and its distance from the stage before (flow/path_detail.tcl) |
| `make handoff`, `make views` | the hand-off views of a final database into build/handoff/VARIANT, and the small ones copied to views/VARIANT |
| `make check-models`, `make check-models-bad` | each Liberty view of build/handoff/VARIANT against the block's own timing in the view's conditions, one session and one corner at a time: every output's clock-to-output arc, every data and scan input's setup and hold constraint, and the clock tree paths, failing over 5 ps (flow/check_model.tcl); and the check failing on the SS view read at FF. `make signoff` and `make revisions` run it after make handoff |
| `make eco1`, `make eco2` | each late change as an ECO on the frozen routed database of the base (flow/eco.mk): synthesis of the revision, its patch (flow/eco_diff.py), the patch on the database with hold and slew repair, the route of the changed nets and fill (flow/eco_apply.tcl) into the variant ecoN_patch, then timing rounds ecoN_r1 to ecoN_r3 (ecoN_r4 for eco1) (flow/eco_repair.tcl: slew, setup and hold repair on the routed database with its own extraction, within what is left of the 300-cell budget, or for eco1's fourth round the changed cells on the worst paths moved between their neighbours, and for eco2's second round setup repair by resizing only the cells already changed; then the route of the changed nets), each counted against the frozen database (flow/eco_count.tcl); ecoN links to the last round, and make fails where its final report misses setup or hold. Each round needs about 45 to 48 GB at its final route check, so run them one at a time. The route and repairs run on 14 threads (ECO_CORES, the count that built the recorded revisions) and the patch engine under /usr/bin/python3 with a fixed hash seed, since the result repeats only so |
| `make -f flow/eco.mk eco-diff-repeat ECO_REPEAT_NAME=eco2`, `make -f flow/eco.mk eco-diff-repeat-bad` | the patch engine twice on a revision's synthesis under two outer hash seeds, failing unless both patches are the same; and the engine run without its fixed seed, passing only if its patches differ |
| `make -f flow/eco.mk eco-timing-rounds ECO_REVISION=eco1 ECO_FIRST_ROUND=3` | the timing rounds of a revision from a given round on, from the round before it |
| `make -f flow/eco.mk eco-final-slack ECO_REVISION=eco1`, `make -f flow/eco.mk eco-final-slack-bad` | the worst setup and hold slack of a revision's final report at every corner, and the check failing on eco1's patch before its rounds |
| `make revision-checks REVISION=eco1` | the own checks on a revision's database, with its misses under its name in signoff/pending, and its scan chains against the base's (every base flop in its base chain and order) |
| `make check-freeze`, `make check-freeze-bad` | the netlist of base_eco against the checksum recorded at the netlist freeze, and the check failing on a changed copy |
| `make eco1-*`, `make eco2-*` | models, generated cases, benches, directed runs on the revision and on the base, and trials of the two late changes (doc/eco1.rst, doc/eco2.rst) |

Build results go to build/, which may be a link to a cache folder.
