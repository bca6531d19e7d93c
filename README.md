# Gordonite-URC

Gordonite-URC is the uplink U-plane RLS combiner of an O-RAN distributed-unit accelerator, in ASAP7 at 1.0625 GHz. It takes O-RAN U-plane sections for eight 100 MHz cells of four antennas each from the fronthaul MAC. For every resource element it combines the four antennas with weights that an inverse QR-RLS update adapts, first on the DMRS and then on the slicer's decisions. The combined REs of all cells go to the demapper on one 128-bit link, and configuration is AHB-Lite on its own fabric clock. The top level `urc_top` holds the U-plane parser, the feed links, the output merge and the AHB-Lite bridge in an L-shaped die, and places the hardened partition `urc_part` eight times, one per cell. Each partition has four sample banks and four factor banks.

![urc_part after placement](runs/003_part_one_multiplier.png)

The partition after placement (run 014; run 015 differs by 13 cells). Macros are dark grey and cells are coloured by unit: rotation engine orange, weight applier olive, sequencer pink, sample buffer brown, decompressor blue, registers red, factor store green.

## Status

The design is at its trial netlist. The RTL, the reference model and both testbenches are complete at full size, and both levels are placed at the slow corner with ideal clocks. Nothing is routed, so no level is signed off, and the top's placed timing is still open. The figures below are those of the commit that last changed this table, from the runs named.

| target | required | measured | source |
|---|---|---|---|
| core clock, partition | 941 ps at SS, 0.63 V, 100 C | placed WNS +17.7 ps, TNS 0 (ideal clock, SRAM views typical only) | run 015 |
| core clock, top | 941 ps at SS | placed WNS -187 ps, 53 failing endpoints | run 027 |
| update rate | update_cycles x N at most 40 | 40.0 x 1 (partition), 39.74 x 1 (top) | sign-off bench check, workload runs |
| RE rate | re_cycles at most 8 | 8.00 (partition), 8.00 (top) | sign-off bench check |
| update latency | at most 56 cycles | 51 (the engine's fixed latency, checked cycle by cycle in its unit bench) | engine unit bench |
| symbol time | at most 37,946 cycles | 32,800 (partition), 32,840 (top) | sign-off bench check |
| partition size | about 28,000 cells | 71,717 synthesized, 72,889 placed, at N = 1 | sizing record, run 015 |
| top size | about 14,000 cells | 18,967 placed | run 027 |
| SLVT share | at most 32% of cells | 1.8% (partition) | run 015 |
| start utilization | 46% | 45.9% on the synthesized netlist, 46.2% placed (partition) | run 015 |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | not measured | open |
| testbench | self-checking at both levels | 9 partition runs and 8 top runs pass; mutants pass at both levels | sign-off checks bench and mutants |

The sizing parameter `ROTATION_MULTIPLIERS` is 1, the value nearest the planned partition size (`runs/sizing_rotation_multipliers.rst`). Coverage of the partition's RTL is 97.5% of lines and 92.8% of branches, and the top's coverage check passes. The partition's synthesized netlist passes the gate-level check from three random starts and from all ones; the final netlists are not simulated yet.

## Open items

- Clock trees, hold repair, routing, GDS, the hand-off views and the full sign-off run of both levels.
- The top's placed timing (-187 ps against the -47 ps goal): 49 of the 53 failing endpoints are on the beat queue's pop path in the parser, and four of six placements of the latest RTL stopped in detailed placement on feed-link cells in the channels, which need a placement of their own.
- The partition is 2.6 times its planned size at the smallest sizing value, and the top 1.4 times.
- The rows of `signoff/pending`.
- CI takes about 45 minutes on this machine, against the 20 minutes aimed at. The top's mutant check is 16 minutes of it and the partition's flow through global placement about 17.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `urc_pkg.sv` holds the sizing parameter `ROTATION_MULTIPLIERS` |
| `model/urc_model/` | bit-exact Python reference model |
| `tb/` | self-checking testbenches of both levels, and behavioural models of the SRAM macros and the clock gate |
| `tests/` | vector generators, their vectors (`tests/cases/`, generated) and unit benches (`tests/unit/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stages, with Python on OpenDB for floorplans, pins and scan |
| `scripts/` | floorplan and scan checks of the placed levels |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface manual, floorplans, verification plans, design review, integration notes |
| `runs/` | runs table (`runs.csv`) and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts as signed off. It also uses Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, GNU make, git, and Python 3 with NumPy. The ASAP7 platform of OpenROAD-flow-scripts is read where it is installed (`$FLOW_HOME/platforms/asap7`), and no kit file is copied into the repository.

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what is missing. It runs the unit benches, regenerates the bench vectors from the model and requires them to equal the committed ones, runs the sign-off checks `lock`, `design`, `bench` and `mutants` of both levels, takes the partition through global placement and scan stitching with its constraint, macro, supply and floorplan checks, and runs `signoff run --early` on the placed partition and on the synthesized top.

Each of the project's own checks was seen to fail once on a bad input: the vector comparison on a committed vector with one changed digit, every unit bench on a corrupted expected value (`--corrupt`, and by hand for the engine), the partition's constraint check on an SDC line that names a missing port, and the floorplan check on the overlapping macro pair of run 004 (`runs/002_part_macro_pairs.rst`).

Other targets are `make part-place` and `make top-place` (placement of each level), `make part-early` and `make part-picture`. Every stage keeps its database under `build/`, which a fresh checkout starts without, and is redone when the content of its inputs changes.
