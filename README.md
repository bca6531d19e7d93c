# Gordonite-URC

Gordonite-URC is the uplink U-plane RLS combiner of an O-RAN distributed-unit accelerator, in ASAP7 at 1.0625 GHz. It takes O-RAN U-plane sections for eight 100 MHz cells of four antennas each from the fronthaul MAC. For every resource element it combines the four antennas with weights that an inverse QR-RLS update adapts, first on the DMRS and then on the slicer's decisions. The combined REs of all cells go to the demapper on one 128-bit link, and configuration is AHB-Lite on its own fabric clock. The top level `urc_top` holds the U-plane parser, the feed links, the output merge and the AHB-Lite bridge in an L-shaped die, and places the hardened partition `urc_part` eight times, one per cell. Each partition has four sample banks and four factor banks.

![urc_top routed](runs/105_top_routed.png)

The final top of the mended RTL (run 105, signed off). The eight partitions are outlined and labelled with instance and slot, with their signal pins as dark ticks on the edge that holds them. The hub (W3) is coloured by unit: U-plane parser blue, output merge orange, AHB-Lite bridge green, global registers purple, reset synchronizers olive. Feed links are cyan and their repeater stations brown, in the channels; other cells (port, repair and hold buffers) are grey. Bump feed points are small squares, VDD magenta and VSS dark blue, and signal ports are grey ticks at the die's edge. The white north-east corner, which holds the colour key, is the notch for the fronthaul MAC. The clock tree is drawn in black. The routed partition is `runs/102_part_routed.png`.

## Status

The RTL of commit `104cf9a` stands frozen (specification, introduction). It mends four faults at the block's ports, each shown by a failing simulation and now covered by a test that fails without the mend: a free window slot kept its block's key for ever, so a cell's traffic after a pause of 128 to 255 frames was dropped (the sample buffer's slots now age, `aa346be`); a PRB that the message end cut inside its last section-link beat was written as a whole PRB; `ORDER_BREAK` lost a break when a `CELL_ENABLE` write met a message; and an AHB-Lite access hung while `clk_core` was stopped with the core reset asserted (`104cf9a`). Revision B's patch applies a pending `DD_THRESHOLD` at the first take from another slot or another frame (`faaeaac`). The unit benches, the vectors and the function checks of both levels and of revision B pass on these (lock, design, bench, mutants, coverage; figures in the commit messages and the verification manuals).

Every layout of the mended RTL but the revisions' tops is signed off. The partition: run 102 (`SIGNOFF PASS`, 28 checks; setup +5.6 ps at SS, hold +6.4 ps at FF; `runs/102_part_route_eco_split.rst`), built from its floorplan in run 101 (`THREADS=12`) and finished by the partition's route ECO stage (`make part-route-eco`: hold delay buffers in both modes, SLVT twins for slew, and a split of the loads of any net within 20 ps of the data slew limit and of any clock leaf over 55 ps at TT or 60 ps at SS). Revision A's partition derived on it: run 103 (`SIGNOFF PASS`, 29 checks; `runs/103_part_eco_on_102.rst`). Revision B's: run 106 (`SIGNOFF PASS`, 29 checks; setup +6.5 ps, hold +6.4 ps; `runs/106_part_eco_b_rebuilt.rst`), after the eco learnt to repair again when its resizer stops on RSZ-3006, which had left one net over the slew limit in run 103. The top: run 105 (`SIGNOFF PASS`, 29 checks; setup +15.4 ps at SS, hold +4.1 ps at FF, worst slew 315.6 ps against 320 ps; `runs/105_top_route_eco_fresh.rst`), which is run 104's top (`runs/104_top_on_102.rst`, on run 102's views) through the top's route ECO at commit `a35ebfa`: delay buffers on the last hold misses, the M7 spacing rule on spans near the slew limit with their buffers moved to the partitions' edges, a fresh global route of the changed nets, and their detailed route in a session of its own that stops on any wire above M7. On run 105 the IR split (1.477% VDD, 1.451% VSS), the SLVT share (5.1% of the chip) and flat timing of both levels in both modes pass, and so does the scan shift of all 16 chains on the sign-off netlists (`make top-scan-shift`). The revisions' tops are run 105's top with each revision's partition views, and `signoff` cannot sign them off: it stops `frozen` on a top whose database is the base's own file, and the goal on cells added and moved has no figure without it (`tool:` rows in `signoff/pending`). Their sign-off runs of run 107 end `SIGNOFF OPEN` with 28 checks passed and only those two open, and each revision's scan shift, flat timing, IR split, SLVT share and partition four-state run pass (`runs/107_top_revisions_open.rst`).

The figures below are of the RTL of commit `104cf9a`, from the runs named. The runs' records hold the rest of their figures.

| target | required | measured | source |
|---|---|---|---|
| core clock, partition | 941 ps at SS, 0.63 V, 100 C | setup slack +5.6 ps at SS, hold +6.4 ps at FF, extracted parasitics (SRAM views typical only) | sign-off run, run 102 |
| scan shift, partition | 10 ns, hold met | met at every corner | sign-off run, run 102 |
| core clock, top | 941 ps at SS | setup +15.4 ps at SS, hold +4.1 ps at FF, extracted parasitics; flat with both levels, functional mode: setup +12.5 ps at SS, hold +2.6 ps at FF; shift mode: hold +15.2 ps at SS, +8.1 ps at FF | sign-off run and `make flat-timing`, run 105 |
| update rate | update_cycles x N at most 40 | 40.0 x 1 (partition), 39.74 x 1 (top) | sign-off bench check, workload runs, runs 102 and 105 |
| RE rate | re_cycles at most 8 | 8.00 (partition), 8.00 (top) | sign-off bench check, runs 102 and 105 |
| update latency | at most 56 cycles | 51 (partition and top) | sign-off bench check, runs 102 and 105 |
| symbol time | at most 37,946 cycles | 32,800 (partition), 32,840 (top) | sign-off bench check, runs 102 and 105 |
| partition size | about 28,000 cells estimated, corrected to about 72,000 synthesized at N = 1 | 72,319 synthesized, 80,505 in the final layout with the tree and hold cells, at N = 1 | estimate from the requirements, plan from the first synthesis (71,798 at N = 1, `runs/sizing_rotation_multipliers.rst`), measured in the sign-off run and by `make part-targets`, run 102 |
| top size | about 14,000 cells estimated, corrected to about 17,300 synthesized | 17,287 synthesized (run 104); 28,655 cells counted by `make top-targets` in the final layout of run 105 | estimate from the requirements, plan from the first synthesis (specification, Partition size), synthesis of run 104, final layout of run 105 (`make top-targets`) |
| SLVT share | at most 32% of cells | 5.1% of the chip's 672,695 cells (partition 5.2% of 80,505, top 1.1% of 28,655) | `make part-targets`, run 102; `make top-targets`, run 105 |
| start utilization | 46% | 46.0% on the synthesized netlist (run 101); 48.6% in the final layout (cells and SRAMs over the core, taps and fill left out, run 102) | floorplan, run 101; final database, run 102 |
| partition aspect | 1.3:1 | die 235.22 x 181.44 um (1.296) | `make part-targets`, run 102 |
| port-register skew | 5% of the period (47 ps) | partition: port registers within 24.3 ps of the mean at SS (24.3 ps at worst over the corners), run 102; top: 16.2 ps on `clk_core` at SS (17.9 ps at FF) and 2.7 ps on `clk_fab`, run 105 | sign-off clocks check, runs 102 and 105 |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | partition 0.339% VDD, 0.340% VSS (run 102); top 1.138% VDD, 1.110% VSS (run 105); sums 1.477% and 1.451% (`make ir-split`) | sign-off runs, runs 102 and 105 |
| DRC and LVS | clean | DRC, LVS and routing pass at both levels, in both revisions' partitions and in both revisions' tops | sign-off runs, runs 102, 103, 105, 106 and 107 |
| power | | 83.1 mW on the workload (partition, run 102); 674.97 mW for the top with its eight partitions (run 105) (estimates) | sign-off runs |
| testbench | self-checking at both levels | partition and top benches pass on RTL and on their synthesized and final netlists (gate-level: 18 items, run 102; 16 items, run 105); mutants: partition 29 of 30 and 19 of 20 control, one more proved equivalent in each (run 102); top 30 of 30 and 18 of 20 control, one more proved equivalent in each (run 105) | sign-off checks bench, gatesim and mutants, runs 102 and 105 |
| coverage | 90% of lines and branches | partition 97.5% of lines and 93.0% of branches (run 102); top 98.4% and 95.3% (run 105) | sign-off coverage check, runs 102 and 105 |
| scan chains | shift intact through every chain | 16 top chains through 364 or 365 top flops, the eight partitions' chains of 832 or 833 flops and 8 lockup latches each pass (sign-off netlists of runs 102 and 105, and of both revisions in run 107) | `make part-scan-shift`, `make top-scan-shift`, `make ECO=a signoff-eco-checks` and its B twin |
| four-state after reset | no unknown control output | both levels pass on the mended RTL (400 cycles after reset; partition with run 102, top at commit `34a0d72`) | `make part-four-state`, `make top-four-state` |

The sizing parameter `ROTATION_MULTIPLIERS` is 1, the value nearest the planned partition size (`runs/sizing_rotation_multipliers.rst`).

## Open items

The rows of `signoff/pending`, each with its figure, are what is open. In short:

- The mended RTL (`104cf9a`) is signed off at the partition (run 102), in both revisions' partitions (runs 103 and 106) and at the top (run 105). Open: the revisions' tops, which are the base's final top with each revision's partition views, where `frozen` and the goal on cells added and moved stand open as `tool:` rows; both revisions' tops end `SIGNOFF OPEN` with every other check passed (run 107, `signoff` 1.6d, which still refuses `frozen` there).
- Weaknesses found while mending, not changed: the decompressor still writes a PRB on its fourth or seventh beat whatever `ul_last` says, so only the parser keeps a cut PRB from it; the `ORDER_BREAK` race is covered by the parser's unit bench only, since the top model cannot apply a register write inside a message; after 2^20 idle cycles a late PRB with its slot's old key starts a new block (specified), and a corrupted frame number that is written can age other slots; the sample buffer's `verdict_same` term is redundant for an aged slot; the model ages a slot at once and the RTL within 35 cycles, which agree under the condition that the specification gives; the partition `window` run catches mutant 22 by its watchdog, 5,082 cycles (0.46%) under the bench's cycle limit, and its 2^20-cycle pause makes the gate-level runs of that run longer; revision B does not apply a pending threshold at a take of the same frame and slot as the last one after a pause of a multiple of 256 frames (specified); no bench measures back-to-back AHB-Lite transfers against real partitions, so the data-phase bound of the specification rests on the derivation and a probe harness.
- Flat timing of both levels passes whole on run 105 (`make flat-timing`, both modes at SS and FF; the worst hold is +2.6 ps at FF in the functional mode). The partition's fast view keeps the latest clock-to-output of each arc, so the top flow's hold repair derates the partitions' arcs 8% early. On run 105 the mean clock arrivals of the hub's gate groups spread 32.9 ps at SS and 31.7 ps at FF, and those of the feed links' gate groups 67.8 and 81.8 ps (`make clock-groups`, `runs/109_top_clock_groups.rst`).
- The tree builder cloned feed 3's hub-stage gate `u_re_gate` onto `u_part6`'s branch (`clone_1_g_feed[3].u_link/g_stage[0].u_re_gate/u_icg`), without the pads of the taps, so its 11 registers are clocked about 280 ps before the others at SS (run 109). Its enable is the endpoint of the top's worst setup path (+15.4 ps at SS, run 105). Balancing it needs the top's tree built again and every later stage of the top and of both revisions' tops signed off again, which has not been done.
- Every top stage's stamp holds its command with the thread count, so a target run with other `TOP_THREADS` or `TOP_ROUTE_THREADS` than the build rebuilds the top from its floorplan; the delivered top (runs 104 and 105) was built with `TOP_THREADS=8 TOP_ROUTE_THREADS=12`.
- The top's route ECO (`flow/top/route_eco.tcl`, then `flow/top/route_eco_detail.tcl`) mends slew by default (`TOP_SLEW_ECO=1`): nets within 15% of the limit on the extracted wires take the M7 spacing rule, and a span over the limit has its buffer load moved to the edge of the partition it crosses and its driving buffer to the other edge in line with it. Its hold part (`TOP_ROUTE_ECO=1`) puts delay buffers on the endpoints within 4 ps of a hold miss (16 on 12 endpoints in run 105). The changed nets lose their wires before the ECO's global route, and the detailed route runs in a session of its own that stops on any wire above M7. Run 105's route ended with no violation. Its detailed route peaked at 35.6 GB beside a partition sign-off run.
- Neither level's build repeats bit for bit. A fresh clone of the partition (run 108) equalled run 102 byte for byte up to the tree sinks, and its tree repair stage wrote three cells in other orientations (two scan flops of sample bank 1 and one gate). That stage's closing `optimize_mirroring` chooses the mirror of these cells by the session's state, not only by the database (`runs/108_part_clone_repeat.rst`). The top's tree repair ends the same way, and a fresh clone of the top flipped one scan flop after it (run 085), which the same cause likely explains. A fix changes every later stage of the signed-off layouts and has not been made, so a build from a fresh checkout gives layouts that differ from runs 102 and 105 in a few cells' orientation and in all routing after them.
- Late changes A and B: the ECO route routes only the changed nets in a scratch session with every other net held as special wires, written exactly as their shapes (`flow/part/eco_route.py`; doc/floorplan_part.rst, Physical ECO), and a revision's route repair leaves the gates of port paths as they are. The eco route's checker releases the held nets beside a marker between two routed nets, and the eco repairs the new nets again with their base cells free when its resizer stops on RSZ-3006 (revision A's eco output is unchanged by it, byte for byte). On the mended RTL both revisions' partitions are signed off (run 103, A: 158 cells added or moved; run 106, B: 205) and their four-state runs on their final netlists pass. Their timing views differ from run 102's by at most 2.2 ps in a table (A, clock to `re_data[63]` at SS) and 7.4 ps (B, clock to `cfg_rdata[4]` at FF, behind the threshold's read multiplexer), with no port or arc added or lost (`scripts/eco_compare_views.py`, run 107). `frozen` cannot judge a revision's top, whose database is the base's own file, because the command refuses a start database equal to the final one (`tool:` rows `urc_top_eco_a:frozen` and `urc_top_eco_b:frozen`, where it stands open); `make eco-a-top-same` and `make eco-b-top-same` stand in and compare the revision top's files with the base's byte for byte, and both pass on run 105. Each revision's flat timing (worst hold +2.6 ps for A and +3.6 ps for B, functional mode at FF), scan shift of all 16 chains, IR split and SLVT share pass (run 107).
- `make signoff` has not been run whole from a clean checkout since run 085, and two fresh-clone builds of the top have not been compared (the top's flipped scan flop of run 085 is untraced); release 1.0 is not declared.
- The partition's setup (+5.6 ps) and hold (+6.4 ps) slack at sign-off are thin (run 102), and so is the top's hold (+4.1 ps at FF, run 105) and worst slew (315.6 ps against 320 ps). Every stage of both levels and both revisions holds its stamp at commit `b3020bf` (`make part-views`, `make top-views` and the four revision view targets with the thread counts above report every input unchanged).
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

which `.ci/run` calls after installing what is missing. It runs the unit benches, regenerates the bench vectors from the model and requires them to equal the committed ones, runs the sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage` of both levels, takes the partition through global placement and scan stitching with its constraint, macro, supply and floorplan checks, and runs `signoff run --early` on the placed partition and on the synthesized top. The vectors are compared first; the other steps then run side by side (`make -j8`, 15 threads in all), and every failed step is named in `build/ci/failed` before the run fails. In clean clones with an empty HOME it passed in 17 to 30 minutes at the commits that the run records name, the longest at `a35ebfa` beside two sign-off runs (29.4 minutes); its last pass was at `b3020bf`, alone, in 18.0 minutes (1,079 s). The commits after `b3020bf` change this README only.

Each of the project's own checks was seen to fail once on a bad input: the vector comparison on a committed vector with one changed digit, every unit bench on a corrupted expected value (`--corrupt`, and by hand for the engine), the partition's constraint check on an SDC line that names a missing port, the floorplan check on the overlapping macro pair of run 004 (`runs/002_part_macro_pairs.rst`), the CI step collection on a missing unit bench, the partition's LEF stage on an abstract with one pin 0.01 um longer than in the layout (run 086), and the floorplan's check of the frozen outline on a core 7 um narrower (47.45% at the start). The clock groups' measurement (`make clock-groups`) failed on a folder without the partition's views (run 109). The chip's SLVT check (`scripts/check_targets_top.py`) failed, as it must, when given the partition's database in place of the top's (0 instances of the partition).

Other targets: `make part-place`, `make part-cts`, `make part-global-route`, `make part-route`, `make part-route-eco` (the route ECO stage for the last misses) and `make part-final` take the partition through each stage to `6_final.odb`, `6_final.gds` and `6_final.v`; `make part-views` writes the hand-off views into `build/urc_part/views/` (GDS, LEF, Liberty for the slow, fast and typical corners each from its own session and from constraints without input drivers, netlist, SPEF and SDC); `make part-targets` checks the targets that sign-off does not measure; `make part-scan-shift` and `make part-four-state` (and their `top-` twins) run the project's scan shift and four-state simulations; `make top-place`, `make top-cts`, `make top-global-route`, `make top-route`, `make top-route-repair` (the route repair and then the route ECO stage, whose hold part `TOP_ROUTE_ECO=0` turns off), `make top-final` and `make top-views` take the top from placement to its GDS and hand-off views, reading the partition's views; `make flat-timing` times both levels flat in every mode and corner, `make clock-groups` writes the mean clock arrival of each of the top's register groups at SS and FF, `make ir-split` adds the two levels' static drops, and `make top-targets` checks the chip's SLVT share. `make eco-a-source eco-a-synth` and `make eco-b-source eco-b-synth` apply each late change's patch to a copy under `build/eco_a/` or `build/eco_b/` and synthesize it. `make signoff` rebuilds both levels from a clean checkout to GDS and runs the whole sign-off run of each level (with `--record`) and the project's checks: the partition's sign-off run and simulations go on beside the top's build, and the top's scan shift, flat timing and IR-drop split beside each other. It then builds each late change from the base (`eco-a-views`, `eco-a-top-views` and B's twins), runs both of its sign-off runs with `--record`, and runs the scan shift, the partition's four-state run on its final netlist, flat timing, the IR split and the SLVT check on the revision's own netlists and reports. A step that fails leaves its name in `build/signoff/failed` and does not stop the others, and the target fails at the end; a sign-off run with every miss under a `signoff/pending` row is `SIGNOFF OPEN` and does not fail it. It was last run whole in run 085, before the revision steps were added, and took 1 hour 39 minutes on a build whose stages were all up to date; each level's build adds about 2 hours (runs 101 and 104). Each of its steps has been run on the delivered layouts (runs 102 to 107). There each revision top's sign-off run ends open on `frozen` and the goal on cells added and moved, which the command cannot judge on a top whose database is the base's own file; `make eco-a-top-same` and `make eco-b-top-same`, which `make signoff` runs after each revision's top views, stand in for them. Every stage keeps its database under `build/`, which a fresh checkout starts without, and is redone when the content of its inputs changes.

The target check was seen to fail on the tree of run 031 (port registers 55 ps from the mean), and the scan shift and four-state simulations on the faults listed in the partition's verification plan.
