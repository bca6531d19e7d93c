#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sims import netlist  # noqa: E402
from sims import simulate  # noqa: E402
from sims.simulate import fail  # noqa: E402


def netlist_cells(paths, top, models_paths):
    modules = netlist.read(paths)
    if top not in modules:
        fail(f"no module {top} in {', '.join(paths)}")
    models = netlist.read_model_ports(models_paths)
    used = set()
    pending = [top]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for instance in modules[name].instances:
            if instance.cell in modules:
                pending.append(instance.cell)
            else:
                used.add(instance.cell)
    missing = sorted(cell for cell in used if cell not in models)
    if missing:
        fail("no simulation model for " + ", ".join(missing))
    return used


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the control outputs after reset")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist, top level first; without it the design's RTL is simulated")
    parser.add_argument("--bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--no-reset", action="store_true", help="never assert the resets, which must fail")
    parser.add_argument("--deposit-x", help="hierarchical name of a flop made unknown after reset, which must fail")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    os.chdir(simulate.ROOT)
    os.makedirs(arguments.out, exist_ok=True)
    bench = arguments.bench or f"tb/four_state/{arguments.top}_four_state_tb.sv"
    bench_top = os.path.splitext(os.path.basename(bench))[0]
    models_paths = simulate.CELL_MODELS + simulate.MACRO_MODELS

    if arguments.netlist:
        simulate.require_files(arguments.netlist + models_paths)
        try:
            used = netlist_cells(arguments.netlist, arguments.top, models_paths)
        except netlist.NetlistError as error:
            fail(str(error))
        print(f"gate level: {len(used)} cell types under {arguments.top}, every type modelled")
        sources = arguments.netlist
    else:
        design = f"designs/{arguments.top}.json"
        simulate.require_files([design])
        with open(design) as handle:
            sources = [path for path in json.load(handle)["files"]]
        print(f"RTL: {len(sources)} files of {design}")
    defines = [f"DEPOSIT_X={arguments.deposit_x}"] if arguments.deposit_x else []
    command = simulate.icarus(bench_top, [bench] + sources + models_paths, arguments.out, defines,
                              arguments.timeout)
    command += [f"+cycles={arguments.cycles}"] + (["+no_reset"] if arguments.no_reset else [])
    log = os.path.join(arguments.out, "simulation.log")
    simulate.run(command, log, arguments.timeout)

    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("unknown ") or line.startswith("FOUR STATE"):
            print(line)
    passed = any(line.startswith("FOUR STATE PASS") for line in lines)
    failed = any(line.startswith("FOUR STATE FAIL") for line in lines)
    if not passed and not failed:
        fail(f"the bench gave no verdict (log {log})")
    sys.exit(0 if passed and not failed else 1)


if __name__ == "__main__":
    main()
