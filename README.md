# Taveta-DMB

Taveta-DMB is the displacement micro-map binner of a mobile GPU's tiler. It takes base triangles on a 256-bit stream at its west edge, subdivides each one barycentrically up to level 5 against a pyramid of displacement bounds held in eight SRAM banks, and sends every node that no longer straddles a 32 x 32 pixel tile edge as 64-bit tile records, four to a beat, out of its east edge. Three subdivider lanes of twelve contexts each evaluate one node a cycle per lane at 937.5 MHz. The block is flat, in ASAP7, with 18 SRAM macros.

![Placement of the routed database of run 7b](runs/images/run7b_final.png)

The picture is the stock final database of run 7b, from the flow's final report ([runs/r05_closure.rst](runs/r05_closure.rst), which also has the congestion map).

**Status: the base, rebuilt with the decoder's batch-end repair, ends SIGNOFF PASS (run 19), and taveta_dmb-eco1, rebuilt on it, ends SIGNOFF PASS (run 20). taveta_dmb-eco2, rebuilt on it by one `make eco2`, ends SIGNOFF PASS (run 21).** The repair (commits 6002ac0 and 90745a1) holds every packet behind a batch end until the batch end's marker has left the output port, holds the batch end until its records have left, and keeps load_wait low for a load behind it (Taveta-DMB interface, Order and concurrency). Run 18 rebuilt the base from a fresh clone with it ([Run 18: the decoder's batch-end repair, and the base rebuilt with it](runs/r16_batch_end_repair.rst)); its database missed the clock slew limit on 20 clock pins, and run 19 mended them with a third ECO round that gives such pins a clock buffer of their own ([Run 19: clock buffers for far clock pins, and the base signed off](runs/r17_clock_slew.rst)). Run 20 rebuilt both late changes on that freeze; for eco2 it changed the arbitration RTL so that the grants no longer wait for the arbiters' priority chains, let the patch engine use the gates that the patch leaves without loads as spares, and made the ECO route release held wires over the new flops ([Run 20: the late changes rebuilt on the fourth freeze](runs/r18_revisions.rst)). Run 21 also released the held M2 wires that end within spacing of a new flop, rebuilt eco2 in one piece and signed it off ([Run 21: eco2's route beside its new flops, and eco2 signed off](runs/r19_eco2_route.rst)). Release 1.0 (tag v1.0) is older: in it a packet behind a batch end can act before the marker has been sent, and its pins are run 9's.

| Level | Final database | Rebuilt from a clean checkout by | Time and peak memory | signoff run | Run and commit |
|---|---|---|---|---|---|
| base | base_eco after three ECO rounds, the fourth netlist freeze (run 19) | `make signoff`; not run in one piece at the current commit: run 18 ran the stock flow and the first two rounds from a fresh clone at 90745a1, run 19 the third round at cf5ba07 in that clone, and the rest of the recipe by `make -o final signoff` after committing the views (see Open) | 3 h 8 min to the second round, 25 min for the third, 31 min for hand-off and sign-off; 43.8 GB used on the machine at most (run 18), 42.2 GB in the third round's process | SIGNOFF PASS, 28 checks | [run 19](runs/r17_clock_slew.rst), sign-off at cc6911b |
| taveta_dmb-eco1 | eco1_r2 after the patch and two timing rounds, on run 19's freeze | `make eco1`, then `make handoff VARIANT=eco1 FINAL_VARIANT=eco1`; run in one piece at 762e3ea in another clone (run 21), whose netlist, SPEF and hand-off views equal those of the signed-off database, built by steps in runs 19 and 20 | 1 h 53 min for make eco1 (run 21), 29 min for sign-off (run 20) | SIGNOFF PASS, 29 checks | [run 20](runs/r18_revisions.rst), sign-off at 90f71c4 with the views and [frozen] list of d4d7366; [run 21](runs/r19_eco2_route.rst) for the rebuild |
| taveta_dmb-eco2 | eco2_r2 after the patch and two timing rounds, on run 19's freeze | `make eco2`, then `make handoff VARIANT=eco2 FINAL_VARIANT=eco2`; run in one piece at 40c87ba (run 21) | 1 h 41 min and 46.8 GB for make eco2 (33 min for the patch's application and route, 19 and 16 min for the two rounds, about 8 min for each step's final report), 30 min for sign-off | SIGNOFF PASS, 30 checks | [run 21](runs/r19_eco2_route.rst), sign-off at 762e3ea with the views and [frozen] list committed after it |

Open:

- `make revisions` has not run in one piece. `make eco1` and `make eco2` each ran in one piece in run 21, and only eco2's database was signed off from that run; `make revisions` (about four and a half hours by the steps of runs 20 and 21) would rebuild both late changes and run their sign-off.
- taveta_dmb-eco2 uses 296 of its 300 cells and keeps +23.5 ps of setup at SS. Its worst path runs from lane 0's request_word through the aging mask and a base arbiter's priority chain, which the patch engine reuses for the grants, into lane 2's refusal_count.
- Two mutants of eco2's own logic survive its sign-off benches: the reset value of the rotation, which no port shows and the crossbar bench's reset_aging catches, and lane 2's bank compare in bank 5's arbiter held true, which only adds a read of the bank that no lane is granted. The second was judged by simulation, not proven equivalent (Taveta-DMB arbitration aging revision, Verification).
- `make signoff` has not run in one piece, and `make final` at the current commit (three rounds) has not run in one piece either: run 19's database is run 18's second round, built by a make of 90745a1 whose stock flow and first two rounds are those of the current commit, with the third round run on it at cf5ba07. Its sign-off run reads the committed views, so on a database that differs from the last recorded one it fails `rebuilt` until the new views are committed; runs 18 and 19 therefore committed the views and the checksum and ran the rest of the recipe with `make -o final signoff`.
- The base's hold slack at FF is +4.9 ps. The block has not been timed flat inside a chip, where hold inside a block can read a few ps worse than in the block alone.
- Every pin of the base moved along its edge in run 18 against run 16's views (Taveta-DMB integration, Ports and pins).
- The SRAM macros have only a typical Liberty view, so the figures that rest on them at SS and FF are estimates.
- The Liberty views' output arcs are up to 2.5 ps earlier than the block (`make check-models`, run 19); allow 3 ps on the outputs for setup at the chip (Taveta-DMB integration, section Views).

How it got here, in short: run 9 ran the scripted ECO round on the routed stock final database, and its base_eco ended SIGNOFF PASS (setup +45.2 ps at SS, hold +2.9 ps at FF) and was frozen ([run 9](runs/r07_frozen_base.rst)). Runs 10 to 12 built the two late changes on it, with timing rounds after each patch, until both ended SIGNOFF PASS: taveta_dmb-eco1 with +41.2 ps at SS and 173 changed cells, taveta_dmb-eco2 with +10.8 ps and 300 ([run 10](runs/r08_revisions.rst), [run 11](runs/r09_timing_rounds.rst), [run 12](runs/r10_path_placement.rst)). Run 13 rebuilt the base in one `make signoff` from a fresh clone. Run 14 found that the revisions repeat only at the thread count that built them (14, now ECO_CORES's default) and with the patch engine under a fixed hash seed, fixed both, rebuilt eco2 and added `make check-models`. Run 15 rebuilt eco1. Run 16 merged the chains of hold buffers into delay cells in a first ECO round, repaired what its route moved in a second, and froze the base again with 3,873 hold cells. Run 17 repaired hold with the delay cells at the tree stage and in the ECO round. Run 18 rebuilt the base with the decoder's batch-end repair; its database missed the clock slew limit on 20 pins. Run 19 added a third ECO round that gives those pins clock buffers of their own, and the base ended SIGNOFF PASS. Run 20 rebuilt both late changes on it, and run 21 rebuilt eco2 with a wider release of held M2 wires and signed it off, and rebuilt eco1 in one piece to the same database as before.

## RTL freeze

The RTL was frozen at commit d12926e. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message. The outline was fixed at the same time: a core of 182.52 x 273.78 um and a die of 184.68 x 277.02 um (die_area_um2 51,160), set by CORE_WIDTH_UM in flow/config.mk. The decoder's batch-end repair (6002ac0, 90745a1) is such a change; its reason is a failing case of the interface's batch-end rule (a drop behind a batch end raised cp_status bit 2 before the marker was sent), which the bench's load_order run now holds (Taveta-DMB verification, Runs).

## Netlist freeze

runs/frozen_netlist.sha256 holds the checksum of the netlist 6_final.v of the database that run 19 wrote: build/flow/results/asap7/taveta_dmb/base_eco/6_final.odb, the routed stock final database of the base after three scripted ECO rounds (hold and slew repair with the library's delay cells, in the third round also a clock buffer for the clock pins that the tree left far from their leaf, and the route of the changed nets alone). `make final` at the current commit rebuilds it from committed files, through `make synth`, `make floorplan`, `make place`, `make cts` and `make route` at their pinned thread counts (8 threads through global route and for the rounds' repairs, 14 for the detailed route and the rounds' routes), and `make check-freeze` compares a rebuilt netlist with the checksum (`make check-freeze-bad` shows it failing on a changed copy). This database ended SIGNOFF PASS (run 19) and is the freeze that the late changes start from.

The first freeze, of release 1.0, was run 9's base_eco with one ECO round (flow of commit f8b47d4, rebuilt in run 13). The second was run 16's, with two rounds that merged chains of hold buffers into delay cells (flow of commit b515d93); its reason was the missed hold-buffer bar of the closure. The third, run 18's, was never signed off (clock slew). The reason for the third and fourth is the decoder's batch-end repair, and for the fourth also the clock slew limit that the third missed. The merge of hold chains (flow/hold_chains.tcl, ECO_HOLD_CHAINS=1) is not used by the current flow and stays in the tree as run 16 ran it at b515d93; the clock step of the ECO round that moved each leaf buffer to its far sinks, which run 18 tried, is at commit 6cb3a44 and was replaced by the split of the current flow. The late changes start from the frozen database (`make eco1`, `make eco2`), and the base changes only for a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| clock | 1066.67 ps (937.5 MHz) at SS 0.63 V 100 C | sign-off setup slack +35.8 ps (SS), +142.2 (TT), +197.4 (FF) | run 19 base_eco, sign-off at cc6911b |
| hold | met at SS, TT and FF | sign-off +10.4, +7.05 and +4.9 ps at SS, TT and FF | run 19 base_eco, sign-off at cc6911b |
| setup and hold uncertainty | 32 ps and 8 ps | in every SDC, held by the sign-off sdc check | constraints/ |
| sustained node rate (bench_node_rate_milli) | at least 900 | 966 (lowest lane 950) | sign-off bench check, +test=workload, bench at 30c41b9 |
| output records | four records (one output beat) per cycle | 1572 beats of four records in consecutive cycles while the lanes outrun the output; 2807 records per thousand beats in the workload | sign-off bench check, +test=packer_rate and +test=workload, bench at 30c41b9 |
| west, east and sideband port budgets | 427, 533 and 587 ps | met in the sign-off slack check, port skew 16.7 ps at SS | run 19 base_eco, sign-off at cc6911b |
| outline | 3:2, long edges west and east, 46% utilization, fixed at RTL freeze | core 182.52 x 273.78 um, die 184.68 x 277.02 um (51,160 um2), height over width 1.5000 | run 7b, sign-off placement and own check-final |
| signal layers | M1 to M7, a third of M7 kept free | no signal above M7 (sign-off routing); 968 of 2,886 M7 tracks reserved (33.5%); 0 of 2,917 M7 signal shapes in the stripes, read from the routed wires | run 19 base_eco, own check-final |
| cells | about 50,000 planned, 100,000 ceiling | 74,086 synthesized; 70,650 in the final database with buffers and ties aside (sign-off size), 85,000 placed cells with them | run 19 base_eco, sign-off size and own check-final |
| hold buffers | below 4,000 (closure issue) | 2,901 hold cells (scan links 762, memory inputs 201, other 1,938), of which 2,691 are HB4xp67 delay cells; met. Run 16 had 3,873, run 9 5,701 and run 6 12,483 | run 19 base_eco, own hold-buffers |
| SLVT share | at most 35% of cells | 4.2% of cells, 3.2% of their area | run 19 base_eco, own check-final |
| clock skew | 100, 80 and 65 ps at SS, TT and FF over flops and memory pins (specification, Clocks, reset and test) | 73.2, 57.0 and 48.8 ps, mean insertion 446.4, 332.9 and 269.7 ps | run 19 base_eco, own clock-report |
| clock slew | 60 ps | 49.4 ps at TT, no clock pin over (77.1 ps on 20 pins before the third ECO round, run 18) | run 19 base_eco, sign-off clocks |
| slew | 320 ps | no pin over, worst 287.3 ps at SS | run 19 base_eco, sign-off electrical |
| scan | 16 chains, none ending on a synchronizer | 16 chains of 885 or 886 flops, every chain shifts a random pattern | run 19 base_eco, own scan-shift |
| control outputs after reset | none unknown (four-state) | none unknown in 64 cycles after a 4-edge reset, RTL and final netlist | run 19 base_eco, own xprop |
| late-change paths | about 100 ps of setup slack at SS (closure issue) | 319.1 to 384.2 ps into the decision, 283.6 ps through the grants, 259.2 ps at the bank addresses | run 7b, own late-paths (not repeated since; run 18 placed the base anew) |
| power | not bounded | 138.7 mW in the workload at TT | run 19 base_eco, sign-off power |
| static IR drop | 3% per rail, 2 mW per macro | 2.53% (17.7 mV) | run 19 base_eco, sign-off ir |
| DRC, LVS, antennas | clean | DRC, LVS and routing pass on the sampled windows and tiles; the kit has no antenna rules | run 19 base_eco, sign-off |

Figures that rest on the SRAM macros are estimates, because the macros have only a typical Liberty view.

Both late changes were rebuilt on the fourth freeze, eco1 in run 20 ([runs/r18_revisions.rst](runs/r18_revisions.rst)) and eco2 in run 21 ([runs/r19_eco2_route.rst](runs/r19_eco2_route.rst)). The figures are sign-off's:

| Target | taveta_dmb-eco1 (eco1_r2, run 20) | taveta_dmb-eco2 (eco2_r2, run 21) |
|---|---|---|
| cells changed against the frozen database (at most 300) | 144: 90 added, 22 removed, 32 resized (6 moved by legalization) | 296: 239 added, 46 removed, 11 resized (8 moved by legalization) |
| new flops | 4, on three existing clock leaves, in chain 7 | 56, on 21 existing clock leaves, in chains 6 to 9 and 12 |
| setup at SS, TT and FF | +20.6, +150.0 and +200.6 ps | +23.5, +143.3 and +196.9 ps |
| hold at SS, TT and FF | +8.4, +5.6 and +4.2 ps | +8.9, +6.2 and +3.3 ps |
| slew | no pin over (sign-off electrical) | no pin over (sign-off electrical) |
| bench_node_rate_milli (at least 900) | 966 | 969 |
| power and IR drop | 138.7 mW, 2.53% | 139.3 mW, 2.54% |
| hold buffers (below 4,000) | 2,901 (own hold-buffers) | 2,903 (own hold-buffers) |
| verdict | SIGNOFF PASS: 29 checks pass, recorded in runs/signoff.csv | SIGNOFF PASS: 30 checks pass, recorded in runs/signoff.csv |

eco1's patch changes 90 cells and leaves -231.7 ps at SS, because its gates and the spares that it reuses lie along paths that cross the die. Its first timing round repairs slew, setup to 25 ps and hold and comes out of its route at -17.2 ps; the second resizes 22 cells in passes that read the extraction again after each, without pin swaps, gate cloning or buffer removal, and reaches +20.6 ps. eco2's patch changes 248 cells and leaves -419.5 ps at SS. Its first round adds 11 slew, 25 setup and 1 hold buffers and resizes 22 cells (296 in all) and comes out of its route at -34.5 ps, and its second resizes 13 of the cells already changed, at no cost, and reaches +23.5 ps.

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
| `make signoff` | the base from RTL to GDS with its three ECO rounds (make final), the freeze check, the base's hand-off views, then the full `signoff run` of the base with the model check and the own checks beside it, each into its own log under build/signoff-logs; about four and a quarter hours in runs 18 and 19's parts (see Status); SIGNOFF_ARGS goes to `signoff run` (for example `-j 10 --record`). `make -o final signoff` runs the same without the final target, on the database that is there |
| `make revisions` | both late changes on the frozen database that make final or make signoff wrote (make eco1, make eco2), each with its hand-off views, its `signoff run`, its model check and its own checks (make revision-checks), one after the other, since each round needs most of the machine's memory: about nine hours (runs 14 and 15) |
| `make release` | make signoff and make revisions with `signoff run --release`, about fourteen hours; release 1.0 was built from a clean checkout in three parts instead ([runs 13 to 15](runs/r13_release_eco1.rst)) |
| `make own-checks` | the project's own checks on the final database and netlist: clock skew and insertion at SS, TT and FF (clock-report), SLVT share, M7 reserve, outline aspect and utilization (check-final), hold buffers by kind (hold-buffers), the four-state simulation (xprop) and the scan shift simulation (scan-shift); each writes its figure to signoff/pending while it misses. `FINAL_VARIANT=base` runs them on the stock final database |
| `make hold-groups` | the hold buffers of the final database grouped by the unit that drives each chain and the unit and pin that it delays (flow/hold_groups.tcl), a report for the hold-buffer work and not a check |
| `make own-checks-bad` | each own check on a bad input, passing only if the check fails |
| `make -f flow/Makefile eco-repair` | an ECO round on the routed database of ECO_BASE_VARIANT (slew repair, hold repair with the library's delay cells by flow/hold_repair.tcl, with ECO_HOLD_CHAINS=1 the merge of hold chains into delay cells that run 16 used (flow/hold_chains.tcl), the route of the changed nets alone by flow/eco_route.tcl, fill, then the after-report by flow/eco_report.tcl in a session of its own), into ECO_VARIANT; with ECO_CLOCK_SLEW, first the clock pins over that slew (ps, by the extraction), with their buffer's other sinks nearer to them than to the buffer, get a new buffer of the same cell beside them, or the buffer moves where they are all its sinks; `make final` runs the round three times after the stock final stage, base to base_round1, base_round1 to base_round2, and base_round2 to base_eco with ECO_CLOCK_SLEW=58 |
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
