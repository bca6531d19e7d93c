# Gordonite-URC

Gordonite-URC is the uplink U-plane RLS combiner of an O-RAN distributed-unit accelerator, in ASAP7 at 1.0625 GHz. It takes O-RAN U-plane sections for eight 100 MHz cells of four antennas each from the fronthaul MAC, and for every resource element it combines the four antennas with weights that an inverse QR-RLS update adapts on the DMRS and then on the slicer's decisions. The combined REs of all cells go to the demapper on one 128-bit link, and configuration is AHB-Lite on its own fabric clock. The top level `urc_top` holds the U-plane parser, the feed links, the output merge and the AHB-Lite bridge, and places the hardened partition `urc_part` eight times, one per cell, each with four sample banks and four factor banks.

![urc_part after placement](runs/014_part_placement.png)

The picture is the partition after placement (run 014), coloured by unit: the rotation engine fills the central band between the two pairs of SRAM columns.

## Status

The design is at its trial netlist: the RTL, the reference model and both testbenches are complete at full size, and both levels are placed. Nothing is routed yet, so no level is signed off. Figures below come from commit `HEAD` of this README's own landing unless a run is named.

| target | required | measured | source |
|---|---|---|---|
| core clock | 941 ps at SS, 0.63 V, 100 C | partition placed WNS -1.3 ps, TNS -4.6 ps | run 014 (placement, not routed) |
| update rate | update_cycles x N at most 40 | 40 x 1 (partition), 39.76 x 1 (top) | sign-off bench check, workload runs |
| RE rate | re_cycles at most 8 | 8.00 (partition) | sign-off bench check |
| update latency | at most 56 cycles | 51 (engine's fixed latency, checked cycle-exact by its unit bench) | engine unit bench |
| symbol time | at most 37,946 cycles | 32,800 (partition), 32,803 (top) | sign-off bench check |
| partition size | about 28,000 cells | 72,876 placed, 71,798 synthesized (N = 1) | run 014, sizing record |
| top size | about 14,000 cells | see runs table | top placement runs |
| SLVT share | at most 32% of cells | 0.9% (partition) | run 014 |
| start utilization | 46% | 46.2% (partition) | run 014 |
| IR drop | 2% per rail (0.5% partition, 1.5% top) | not measured | open |

## Open items

- Routing, clock trees, GDS and the full sign-off run of both levels.
- The partition is 2.6 times its planned size at the smallest sizing value (see `runs/sizing_rotation_multipliers.rst`).
- The items listed in `signoff/pending` and `tb/pending`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `urc_pkg.sv` holds the sizing parameter `ROTATION_MULTIPLIERS` |
| `model/urc_model/` | bit-exact Python reference model |
| `tb/` | self-checking testbenches of both levels, and behavioural models of the SRAM macros and clock gate |
| `tests/` | vector generators, their vectors (`tests/cases/`, generated) and unit benches (`tests/unit/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stages, Python on OpenDB for floorplan, pins and scan |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface manual, floorplans, verification plans, design review, integration notes |
| `runs/` | runs table and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts as signed off. It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, and Python 3 with NumPy. The ASAP7 platform of OpenROAD-flow-scripts is read where it is installed (`$FLOW_HOME/platforms/asap7`); no kit file is copied into the repository.

## Building and testing

The test command is:

    make ci

It installs nothing by itself; `.ci/run` installs what is missing and then calls it. It runs the unit benches, the sign-off checks `lock`, `design`, `bench` and `mutants` of both levels, the partition's flow through global placement with its constraint, macro, supply and floorplan checks, and `signoff run --early` on both levels.

Other targets: `make part-place` and `make top-place` (placement of each level), `make part-early`, `make part-picture`.

Results go to `build/`, which starts empty in a fresh checkout.
