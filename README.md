# Gordonite-URC

Gordonite-URC is the uplink U-plane RLS combiner of an O-RAN distributed-unit accelerator, in ASAP7 at 1.0625 GHz. It takes O-RAN U-plane sections for eight 100 MHz cells of four antennas each from the fronthaul MAC. For every resource element it combines the four antennas with weights that an inverse QR-RLS update adapts, first on the DMRS and then on the slicer's decisions. The combined REs of all cells go to the demapper on one 128-bit link, and configuration is AHB-Lite on its own fabric clock. The top level `urc_top` holds the U-plane parser, the feed links, the output merge and the AHB-Lite bridge in an L-shaped die, and places the hardened partition `urc_part` eight times, one per cell. Each partition has four sample banks and four factor banks.

![urc_top routed](runs/099_top_routed.png)

The final top (run 099, signed off). The eight partitions are outlined and labelled with instance and slot, with their signal pins as dark ticks on the edge that holds them. The hub (W3) is coloured by unit: U-plane parser blue, output merge orange, AHB-Lite bridge green, global registers purple, reset synchronizers olive. Feed links are cyan and their repeater stations brown, in the channels; other cells (port, repair and hold buffers) are grey. Bump feed points are small squares, VDD magenta and VSS dark blue, and signal ports are grey ticks at the die's edge. The white north-east corner, which holds the colour key, is the notch for the fronthaul MAC. The clock tree is drawn in black. The routed partition is `runs/086_part_routed.png`.

## Status

The RTL of commit `104cf9a` stands frozen (specification, introduction). It mends four faults at the block's ports, each shown by a failing simulation and now covered by a test that fails without the mend: a free window slot kept its block's key for ever, so a cell's traffic after a pause of 128 to 255 frames was dropped (the sample buffer's slots now age, `aa346be`); a PRB that the message end cut inside its last section-link beat was written as a whole PRB; `ORDER_BREAK` lost a break when a `CELL_ENABLE` write met a message; and an AHB-Lite access hung while `clk_core` was stopped with the core reset asserted (`104cf9a`). Revision B's patch applies a pending `DD_THRESHOLD` at the first take from another slot or another frame (`faaeaac`). The unit benches, the vectors and the function checks of both levels and of revision B pass on these (lock, design, bench, mutants, coverage; figures in the commit messages and the verification manuals).

The partition on the mended RTL is signed off: run 102 (`SIGNOFF PASS`, 28 checks; setup +5.6 ps at SS, hold +6.4 ps at FF; `runs/102_part_route_eco_split.rst`), and so is revision A's partition derived again on it (run 103, `SIGNOFF PASS`, 29 checks; `runs/103_part_eco_on_102.rst`). Run 100 rebuilt the partition on the mended RTL and its sign-off failed on the die area (the floorplan had grown past the frozen outline), one data slew, one clock leaf slew at TT and one shift-mode hold path (`runs/100_part_rtl_mends.rst`). The floorplan now keeps the frozen outline, and a route ECO stage (`make part-route-eco`) mends the last misses on the routed database: hold delay buffers in both modes, SLVT twins for slew, and a split of the loads of any net still within 20 ps of the data slew limit and of any clock leaf over 55 ps at TT (timed in a session of its own with the typical libraries) or 60 ps at SS. Run 101 rebuilt the partition from its floorplan (`THREADS=12`) and failed only `electrical` and `clocks` (`runs/101_part_frozen_outline.rst`); run 102 is run 101's database through the stage with its splits, which left every other net's wires unchanged. Revision B's partition on run 102's base (run 103) failed `electrical` on one new net (331 ps at SS against 320 ps), because the eco's resizer had stopped half-way on an error that the eco did not see; the eco now catches it and repairs again, and revision B's rebuild with that change had not been finished at the time of this commit. The top of the mended RTL was rebuilt on run 102's views (run 104, `runs/104_top_on_102.rst`). Its whole sign-off run fails `slack` on one hold path inside the top (-3.6 ps at FF in both modes, a merge register into the scan input of feed link 7's first stage), `crossings` on the bridge's new gate, which its configuration did not yet list (the check alone passes with the entry added since), `routing` on one net that the route ECO had rerouted on M8 although its layers are set to M2 to M7 (cause not found; the router refuses `-top_routing_layer`), and `electrical` on one feed span across a partition (336 ps at SS against 320 ps), which the route ECO does not yet mend; DRC, LVS, IR drop (1.477% VDD summed with the partition's, `make ir-split`), the SLVT share (5.1% of the chip) and the scan shift of all 16 chains (`make top-scan-shift`) pass; flat timing of both levels passes every mode and corner but that same path. The route ECO's hold part is now on for that miss, and its run on run 104's route repair (16 delay buffers on 12 endpoints) was started again at 07:57 UTC and had not been routed at the time of this commit. Neither revision's top has a verdict on the mended RTL.

On the RTL of commit `1abac77`, before the mends, these layouts were signed off: the partition of runs 086 and 095 (`SIGNOFF PASS`, 28 checks) and the top of run 099 (`SIGNOFF PASS`, 29 checks; setup +33.4 ps at SS, hold +2.3 ps at FF), with revision A's and B's partitions of run 098 (`SIGNOFF PASS`, 29 checks each). On run 099's top, flat timing of both levels failed hold at FF by 5.5 ps (functional mode) and 1.3 ps (shift mode), because the partition's fast view keeps the latest clock-to-output of each arc. The top flow's hold repair now takes the partitions' arcs 8% early (`87b5e98`); on run 104's top no path out of a partition misses hold in flat timing. Release 1.0 is not declared.

The figures below are from the runs named, at the commits those runs name, all on the RTL of commit `1abac77` unless the row says otherwise; the figures of runs 100 to 102 on the mended RTL are in their records.

| target | required | measured | source |
|---|---|---|---|
| core clock, partition | 941 ps at SS, 0.63 V, 100 C | mended RTL: setup slack +5.6 ps at SS, hold +6.4 ps at FF, extracted parasitics (SRAM views typical only) | sign-off run, run 102 |
| scan shift, partition | 10 ns, hold met | mended RTL: met at every corner | sign-off run, run 102 |
| core clock, top | 941 ps at SS | setup +33.4 ps at SS, hold +2.3 ps at FF, extracted parasitics; flat with both levels: setup +13.1 ps at SS, hold -5.5 ps at FF (3 paths into feed link 4) | sign-off run and `make flat-timing`, run 099 |
| update rate | update_cycles x N at most 40 | 40.0 x 1 (partition), 39.74 x 1 (top) | sign-off bench check, workload runs |
| RE rate | re_cycles at most 8 | 8.00 (partition), 8.00 (top) | sign-off bench check |
| update latency | at most 56 cycles | 51 | sign-off bench check |
| symbol time | at most 37,946 cycles | 32,800 (partition), 32,840 (top) | sign-off bench check |
| partition size | about 28,000 cells estimated, corrected to about 72,000 synthesized at N = 1 | mended RTL: 72,319 synthesized, 80,505 in the final layout with the tree and hold cells, at N = 1 | estimate from the requirements, plan from the first synthesis (71,798 at N = 1, `runs/sizing_rotation_multipliers.rst`), measured in the sign-off run and by `make part-targets`, run 102 |
| top size | about 14,000 cells estimated, corrected to about 17,300 synthesized | mended RTL: 17,287 synthesized (run 104); before the mends, 28,932 cells counted by `make top-targets` in the final layout of run 099 | estimate from the requirements, plan from the first synthesis (specification, Partition size), synthesis of run 104, final layout of run 099 (`make top-targets`) |
| SLVT share | at most 32% of cells | mended RTL: 5.2% of the partition's 80,505 cells (run 102); before the mends, 4.7% of the chip's 665,484 cells (top 1.5% of 28,932) | `make part-targets`, run 102; `make top-targets` on run 099's final top |
| start utilization | 46% | 45.9% on the synthesized netlist of run 063 (partition floorplan unchanged since) | floorplan, run 063 |
| partition aspect | 1.3:1 | die 235.22 x 181.44 um (1.296) | `make part-targets`, runs 086 and 102 |
| port-register skew | 5% of the period (47 ps) | mended RTL: partition link registers within 24.3 ps of the mean (the flow's own 30 ps margin met), run 102; before the mends, top port-register skew 42.6 ps, run 099 | sign-off clocks check and `make part-targets`, run 102; sign-off run, run 099 |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | partition 0.339% VDD, 0.340% VSS (run 095); top 1.158% VDD, 1.048% VSS (run 099); sums 1.497% and 1.388% (`make ir-split` on run 099) | sign-off runs, runs 095 and 099 |
| DRC and LVS | clean | partition: pass, the router left no violation (runs 086 and 095). Top: DRC, LVS and routing pass (run 099) | sign-off runs, runs 086, 095 and 099 |
| power | | 82.9 mW on the workload (partition, run 086); 673.3 mW for the top with its eight partitions (run 099) (estimates) | sign-off runs |
| testbench | self-checking at both levels | partition and top benches pass on RTL and on their synthesized and final netlists (gatesim 18 items, run 086; 16 items, run 085); mutants pass at both levels: partition 29 of 30 and 19 of 20 control (runs 086 and 095), top 30 of 30 with one more proved equivalent, and 17 of 20 control with one proved equivalent (CI function checks at commit `0db1350`) | sign-off checks |
| coverage | 90% of lines and branches | partition 97.5% of lines and 93.0% of branches (run 086); top 98.5% and 95.3% (function checks of commit `e6eb006`) | sign-off coverage check |
| scan chains | shift intact through every chain | mended RTL: 16 partition chains of 832 or 833 flops and a lockup latch each pass (final netlist of run 102); before the mends, 16 top chains through 364 or 365 top flops and the eight partitions pass (runs 084, 085 and 099) | `make part-scan-shift`, `make top-scan-shift` |
| four-state after reset | no unknown control output | both levels pass on the mended RTL (400 cycles after reset; partition with run 102, top at commit `34a0d72`) | `make part-four-state`, `make top-four-state` |

The sizing parameter `ROTATION_MULTIPLIERS` is 1, the value nearest the planned partition size (`runs/sizing_rotation_multipliers.rst`).

## Open items

The rows of `signoff/pending`, each with its figure, are what is open. In short:

- The mended RTL (`104cf9a`) is signed off at the partition (run 102) and in revision A's partition (run 103) only. Open: revision B's partition (the rebuild with the eco's repair mended), the top (run 104 fails hold by 3.6 ps on one path inside the top, for which the route ECO's hold buffers are not yet routed, one wire on M8 whose cause is not found, and one feed span across `u_part3` at 336 ps, which nothing yet mends), and both revisions' tops, which are the base's final top with each revision's partition views.
- Weaknesses found while mending, not changed: the decompressor still writes a PRB on its fourth or seventh beat whatever `ul_last` says, so only the parser keeps a cut PRB from it; the `ORDER_BREAK` race is covered by the parser's unit bench only, since the top model cannot apply a register write inside a message; after 2^20 idle cycles a late PRB with its slot's old key starts a new block (specified), and a corrupted frame number that is written can age other slots; the sample buffer's `verdict_same` term is redundant for an aged slot; the model ages a slot at once and the RTL within 35 cycles, which agree under the condition that the specification gives; the partition `window` run catches mutant 22 by its watchdog, 5,082 cycles (0.46%) under the bench's cycle limit, and its 2^20-cycle pause makes the gate-level runs of that run longer; revision B does not apply a pending threshold at a take of the same frame and slot as the last one after a pause of a multiple of 256 frames (specified); no bench measures back-to-back AHB-Lite transfers against real partitions, so the data-phase bound of the specification rests on the derivation and a probe harness.
- Top of the RTL before the mends (run 099): signed off; its flat timing failed hold at FF (-5.5 ps, from `u_part4`'s output registers into feed link 4, `flat_timing` in `signoff/pending`), because the partition's fast view holds one clock-to-output table per arc, the latest. The top flow's hold repair now derates the partitions' arcs 8% early, and on run 104 flat timing passes on every partition output; its one miss is inside the top (above). The `flat_timing` row stays until a top passes flat timing whole. In run 099 the clock arrivals of the hub's gate groups spread 60 ps at FF against 22 ps at SS, since the groups are balanced at SS only; run 104's spread has not been read.
- Every top stage's stamp holds its command with the thread count, so a target run with other `TOP_THREADS` or `TOP_ROUTE_THREADS` than the build rebuilds the top from its floorplan; run 089 was built with `TOP_THREADS=8 TOP_ROUTE_THREADS=12`.
- The route ECO stage (`flow/top/route_eco.tcl`) mends slew by default (`TOP_SLEW_ECO=1`): nets within 15% of the limit on the extracted wires take the M7 spacing rule and are routed again, and a net over the limit has its one buffer load moved to the edge of the partition it crosses; on run 099 this left no pin over the limit at sign-off. Its hold part (`TOP_ROUTE_ECO`) was off until run 104, because on run 087's routed database 41 hold delay buffers on 29 endpoints left 169 violations (112 shorts) in the channel of feed 5's hub stage, which 64 iterations did not clear. It is now on by default, since run 104's route repair left one hold miss inside the top (-3.6 ps at FF) and ten more endpoints within its 4 ps margin; its route on run 104's database has not been made yet.
- The top's build does not repeat bit for bit: after the tree's timing repair one scan flop came out flipped in a fresh clone (run 085). Runs 097 and 099, on an empty build folder, repeated run 090's printed figures up to the route ECO, but no file of run 090 was left to compare bytes with. The cause has not been found. Run 089's tree repair stage wrote equal databases at 4, 6 and 8 threads and in two folders, so the cause lies elsewhere.
- Late changes A and B: the ECO route routes only the changed nets in a scratch session with every other net held as special wires, written exactly as their shapes (`flow/part/eco_route.py`; doc/floorplan_part.rst, Physical ECO), and a revision's route repair leaves the gates of port paths as they are. On the mended RTL (run 103), revision A's partition is signed off (setup +5.5 ps, hold +6.5 ps, 158 cells added or moved) and its four-state run on its final netlist passes; revision B's partition failed `electrical` on one new net that the eco's resizer left unbuffered when it stopped on an error (RSZ-3006) that the eco did not see; the eco now catches the error and repairs again with the base cells on the repaired nets free, which leaves revision A's eco byte for byte as it was (checked with `md5sum` on its database and lists). The eco route's checker now releases the held nets beside a marker between two routed nets, which revision A needed once and revision B three times. Before the mends (run 098) both revisions' partitions were signed off; revision B's views then differed from the base's by up to 11.9 ps at SS (`scan_in[7]` setup) and 4.2 ps at FF (`ul_data[62]` hold), against 0.61 ps for A, since the release of held wires under new cells rerouted 503 base nets, port nets among them; the top has not been judged on them (E-7), and revision B's views on the mended RTL have not been compared. Neither revision's top has a sign-off verdict on the mended RTL: revision A's top run on run 104 failed `crossings` on the bridge's new gate (since listed) and was stopped, as it shares the base top's hold miss. `frozen` cannot judge a revision's top, whose database is the base's own file, because the command refuses a start database equal to the final one (`tool:` rows `urc_top_eco_a:frozen` and `urc_top_eco_b:frozen`; tried again with signoff 1.6d on run 104's top, same stop); `make eco-a-top-same` and `make eco-b-top-same` stand in and compare the revision top's files with the base's byte for byte (A passes on run 104). The flat timing, scan shift and IR split of the revisions have not been run.
- `make signoff` has not been run whole from a clean checkout since run 085, and two fresh-clone builds of the top have not been compared (the top's flipped scan flop of run 085 is untraced); release 1.0 is not declared.
- The partition's setup (+5.6 ps) and hold (+6.4 ps) slack at sign-off are thin (run 102). The splice script of the eco route changed after run 102's route ECO (commit `34a0d72`), only for a marker between two routed nets, which run 102's single attempt did not meet; the base's route ECO has not been run again with the committed script, so its stamp will run it once more on the next build.
- The chip is about 2.5 times the requirements' estimate of 238,000 cells. On the mended RTL it holds 595,839 synthesized cells, the top's 17,287 (run 104) and eight partitions of 72,319 (run 101), and the planned sizes are corrected to the first synthesis (specification, Partition size).
- Four mutants survive, each explained in the verification manuals as unreachable at its level: two in the partition (factor bank 1's unused idle reads, the sequencer's busy lane at N = 1) and two top control mutants (100, the DMRS generator's early `done`, and 104, the skid symbol of a partition behind a two-stage feed link, for which a property proof of the applier, link and merge is recorded). Top control mutant 93 is caught since the `subframes` run reads cell 2's `PEAK_ERROR` after a 256QAM symbol. One branch of the top's bridge core cannot be reached at the specified clocks and is excluded from coverage with its reason; the DMRS generator's default state is also unreachable and is counted as uncovered.
- The setup threshold-swap loop of the route repair is written twice, once for each level (`flow/part/route_repair.tcl`, `flow/top/route_repair.tcl`).
- The hand-off SDC files source the `signoff` command's helper for `at_mean_arrival`, so a reader of them needs that command installed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `urc_pkg.sv` holds the sizing parameter `ROTATION_MULTIPLIERS` |
| `model/urc_model/` | bit-exact Python reference model |
| `tb/` | self-checking testbenches of both levels, and behavioural models of the SRAM macros and the clock gate |
| `tests/` | vector generators, their vectors (`tests/cases/`, generated) and unit benches (`tests/unit/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stages, with Python on OpenDB for floorplans, pins and scan |
| `scripts/` | floorplan, scan and target checks, and the scan shift and four-state simulations |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface manual, floorplans, verification plans, design review, integration notes |
| `runs/` | runs table (`runs.csv`) and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts as signed off. It also uses Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog (version 13 or later, for the four-state simulation), KLayout (the GDS stream), GNU make, git, and Python 3 with NumPy. The ASAP7 platform of OpenROAD-flow-scripts is read where it is installed (`$FLOW_HOME/platforms/asap7`), and no kit file is copied into the repository.

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what is missing. It runs the unit benches, regenerates the bench vectors from the model and requires them to equal the committed ones, runs the sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage` of both levels, takes the partition through global placement and scan stitching with its constraint, macro, supply and floorplan checks, and runs `signoff run --early` on the placed partition and on the synthesized top. The vectors are compared first; the other steps then run side by side (`make -j8`, 15 threads in all), and every failed step is named in `build/ci/failed` before the run fails. In clean clones with an empty HOME it passed at commit `50d6079` beside a build of the top in 19.6 minutes (1,175 s), at `e947a7b` beside the top's detailed route in 23.5 minutes (1,407 s), at `21200e0` beside the top's ECO route in 24.1 minutes (1,447 s), at `726d867` beside the top's sign-off run in 18.1 minutes (1,084 s), at `0db1350` beside the partition's rebuild in 19.3 minutes, at `4f0d009` beside the top's global route and both revisions' ECO routes in 18.5 minutes, at `fce144f` beside a revision top's sign-off run in 20.7 minutes (1,241 s), at `e698ec2` beside the partition's detailed route in 18.9 minutes (1,132 s), at `f1df11e` beside the partition's rebuild in 23.2 minutes (1,389 s), at `8be61d0` beside the top's rebuild and revision B's ECO route in 21.3 minutes (1,280 s), and at `e0ab754` beside the top's route ECO and sign-off run in 19.3 minutes (1,161 s). The commits after `e0ab754` change the top's route ECO script, which CI does not run, and documents and run records only.

Each of the project's own checks was seen to fail once on a bad input: the vector comparison on a committed vector with one changed digit, every unit bench on a corrupted expected value (`--corrupt`, and by hand for the engine), the partition's constraint check on an SDC line that names a missing port, the floorplan check on the overlapping macro pair of run 004 (`runs/002_part_macro_pairs.rst`), the CI step collection on a missing unit bench, the partition's LEF stage on an abstract with one pin 0.01 um longer than in the layout (run 086), and the floorplan's check of the frozen outline on a core 7 um narrower (47.45% at the start). The chip's SLVT check (`scripts/check_targets_top.py`) failed, as it must, when given the partition's database in place of the top's (0 instances of the partition).

Other targets: `make part-place`, `make part-cts`, `make part-global-route`, `make part-route`, `make part-route-eco` (the route ECO stage for the last misses) and `make part-final` take the partition through each stage to `6_final.odb`, `6_final.gds` and `6_final.v`; `make part-views` writes the hand-off views into `build/urc_part/views/` (GDS, LEF, Liberty for the slow, fast and typical corners each from its own session and from constraints without input drivers, netlist, SPEF and SDC); `make part-targets` checks the targets that sign-off does not measure; `make part-scan-shift` and `make part-four-state` (and their `top-` twins) run the project's scan shift and four-state simulations; `make top-place`, `make top-cts`, `make top-global-route`, `make top-route`, `make top-route-repair` (the route repair and then the route ECO stage, whose hold part `TOP_ROUTE_ECO=0` turns off), `make top-final` and `make top-views` take the top from placement to its GDS and hand-off views, reading the partition's views; `make flat-timing` times both levels flat in every mode and corner, `make ir-split` adds the two levels' static drops, and `make top-targets` checks the chip's SLVT share. `make eco-a-source eco-a-synth` and `make eco-b-source eco-b-synth` apply each late change's patch to a copy under `build/eco_a/` or `build/eco_b/` and synthesize it. `make signoff` rebuilds both levels from a clean checkout to GDS and runs the whole sign-off run of each level (with `--record`) and the project's checks: the partition's sign-off run and simulations go on beside the top's build, and the top's scan shift, flat timing and IR-drop split beside each other. It then builds each late change from the base (`eco-a-views`, `eco-a-top-views` and B's twins), runs both of its sign-off runs with `--record`, and runs the scan shift, the partition's four-state run on its final netlist, flat timing, the IR split and the SLVT check on the revision's own netlists and reports. A step that fails leaves its name in `build/signoff/failed` and does not stop the others, and the target fails at the end; a sign-off run with every miss under a `signoff/pending` row is `SIGNOFF OPEN` and does not fail it. On a build whose stages were all up to date it took 1 hour 39 minutes (run 085); the builds add about 2 hours for the partition and 2 hours for the top (runs 083, 084 and 086). It has not been run whole since run 085 (the revision steps were added after it). On the builds of runs 098 and 099 its flat timing step would fail (hold at FF, `flat_timing`), and each revision top's sign-off run would end open on `frozen`, which the command cannot judge there; `make eco-a-top-same` and `make eco-b-top-same`, which `make signoff` runs after each revision's top views, stand in for it. Every stage keeps its database under `build/`, which a fresh checkout starts without, and is redone when the content of its inputs changes.

The target check was seen to fail on the tree of run 031 (port registers 55 ps from the mean), and the scan shift and four-state simulations on the faults listed in the partition's verification plan.
