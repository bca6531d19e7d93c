#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sims import chains  # noqa: E402
from sims import liberty  # noqa: E402
from sims import netlist  # noqa: E402
from sims import simulate  # noqa: E402
from sims.simulate import fail  # noqa: E402

CHAINS = 16
EXTRA_BITS = 64
BREAKS = ("swap", "tie-si", "tie-se")

# physical-only masters are left out, as in the sign-off export
WRITE_NETLIST = """read_db {odb}
set physical {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] {{ incr signals [expr {{[$pin getSigType] ni {{POWER GROUND}}}}] }}
  if {{!$signals && [lsearch $physical [$master getName]] < 0}} {{ lappend physical [$master getName] }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def write_netlist(odb, out):
    simulate.require_tools(["openroad"])
    simulate.require_files([odb])
    name = os.path.splitext(os.path.basename(odb))[0]
    script = os.path.join(out, f"{name}_netlist.tcl")
    path = os.path.join(out, f"{name}.v")
    with open(script, "w") as handle:
        handle.write(WRITE_NETLIST.format(odb=os.path.abspath(odb), netlist=os.path.abspath(path)))
    simulate.run(["openroad", "-exit", "-no_init", "-threads", "1", script], os.path.join(out, f"{name}_netlist.log"),
                 600)
    return path


def used_cells(modules, top):
    used = {}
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
                used[instance.cell] = used.get(instance.cell, 0) + 1
    return used


# flops and latches that no traced chain passes through, once for each module
def off_chain(modules, cells, top, traced):
    on = {(module, name) for segment in traced.values() for module, name, _ in segment.flops + segment.latches}
    counts = {}
    examples = []
    for name in [top] + sorted(set(modules) - {top}):
        for instance in modules[name].instances:
            cell = cells.get(instance.cell)
            if cell is None or not (cell.ff or cell.latch) or (name, instance.name) in on:
                continue
            counts[name] = counts.get(name, 0) + 1
            if len(examples) < 3:
                examples.append(f"{name}/{instance.name}")
    return counts, examples


def trace_all(design, top, count):
    traced = {}
    errors = []
    for index in range(count):
        start = f"scan_in[{index}]"
        try:
            segment = design.trace(top, start)
            if segment is None:
                raise chains.TraceError(f"{top}: {start} reaches no scan flop")
            if segment.end != f"scan_out[{index}]":
                raise chains.TraceError(f"{top}: the scan path from {start} ends at {segment.end}")
            if not segment.flops:
                raise chains.TraceError(f"{top}: the scan path from {start} holds no flop")
            traced[index] = segment
        except chains.TraceError as error:
            errors.append((index, str(error)))
    return traced, errors


def load(paths, top, models_paths, liberty_paths):
    modules = netlist.read(paths)
    if top not in modules:
        fail(f"no module {top} in {', '.join(paths)}")
    models = netlist.read_model_ports(models_paths)
    used = used_cells(modules, top)
    missing = sorted(cell for cell in used if cell not in models)
    if missing:
        fail("no simulation model for " + ", ".join(missing))
    cells = liberty.read_cells(liberty_paths, wanted=set(used))
    return modules, models, cells, used


def module_header(name):
    return re.compile(rf"^module\s+\\?{re.escape(name)}(?=[\s(;])", re.M)


def module_span(text, name):
    match = module_header(name).search(text)
    end = text.index("endmodule", match.end())
    return match.start(), end


# rewrites one pin connection of one instance in the netlist text
def edit_pin(text, module, instance, pin, replace):
    start, end = module_span(text, module)
    pattern = re.compile(rf"(?:\\{re.escape(instance)}\s|(?<![\w\\]){re.escape(instance)}\b)\s*\(")
    match = pattern.search(text, start, end)
    if match is None:
        fail(f"cannot find instance {instance} of {module} to break")
    stop = text.index(";", match.end())
    connection = re.compile(rf"\.{pin}\s*\(([^()]*)\)")
    found = connection.search(text, match.end(), stop)
    if found is None:
        fail(f"instance {instance} has no pin {pin}")
    # an escaped name keeps the blank that ends it
    return text[:found.start(1)] + replace(found.group(1)) + text[found.end(1):], found.group(1)


def break_netlist(paths, traced, kind, chain, out):
    folder = os.path.join(out, "broken")
    os.makedirs(folder, exist_ok=True)
    texts = {path: open(path).read() for path in paths}

    def owner(module):
        for path, text in texts.items():
            if module_header(module).search(text):
                return path
        fail(f"no netlist holds module {module}")

    def middle(index):
        flops = traced[index].flops
        return flops[len(flops) // 2]

    if kind == "swap":
        first, second = middle(chain), middle(chain + 1)
        path_first, path_second = owner(first[0]), owner(second[0])
        texts[path_first], net_first = edit_pin(texts[path_first], first[0], first[1], "SI", lambda net: "@SWAP@")
        texts[path_second], net_second = edit_pin(texts[path_second], second[0], second[1], "SI",
                                                  lambda net: net_first)
        texts[path_first] = texts[path_first].replace("@SWAP@", net_second)
        print(f"break: scan inputs of {first[1]} (chain {chain}) and {second[1]} (chain {chain + 1}) swapped")
    else:
        target = middle(chain)
        pin = "SI" if kind == "tie-si" else "SE"
        path = owner(target[0])
        texts[path], _ = edit_pin(texts[path], target[0], target[1], pin, lambda net: "1'b0")
        print(f"break: {pin} of {target[1]} (chain {chain}) tied low")
    broken = []
    for path, text in texts.items():
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        broken.append(copy)
    return broken


def check(arguments, paths, models_paths, liberty_paths):
    modules, models, cells, used = load(paths, arguments.top, models_paths, liberty_paths)
    print(f"{sum(used.values())} cells of {len(used)} types in the modules under {arguments.top}, "
          f"every type modelled")
    design = chains.Design(modules, cells, models, "scan_out")
    traced, errors = trace_all(design, arguments.top, arguments.chains)
    faults = chains.enable_faults(design, arguments.top)
    for module in sorted({fault[0] for fault in faults}):
        listed = [fault for fault in faults if fault[0] == module]
        examples = ", ".join(f"{instance}/{pin} from {source}" for _, instance, pin, source in listed[:3])
        print(f"{module}: {len(listed)} test enables not driven from scan_en  FAIL  ({examples})")
    for index, message in errors:
        print(f"chain {index:2d}  untraced  FAIL  {message}")
    if not traced:
        return False
    counts, examples = off_chain(modules, cells, arguments.top, traced)
    if counts:
        listed = ", ".join(f"{count} in {module}" for module, count in sorted(counts.items()))
        print(f"sequential cells on no traced chain: {listed} (for example {', '.join(examples)})")

    longest = max(len(segment.flops) for segment in traced.values())
    cycles = 2 * longest + EXTRA_BITS
    generator = random.Random(arguments.seed)
    stimulus = [generator.getrandbits(arguments.chains) for _ in range(cycles)]
    digits = (arguments.chains + 3) // 4
    stimulus_path = os.path.join(arguments.out, "stimulus.hex")
    capture_path = os.path.join(arguments.out, "capture.txt")
    with open(stimulus_path, "w") as handle:
        handle.write("".join(f"{word:0{digits}x}\n" for word in stimulus))
    if os.path.exists(capture_path):
        os.remove(capture_path)

    bench_top = os.path.splitext(os.path.basename(arguments.bench))[0]
    files = [arguments.bench] + paths + models_paths
    if arguments.simulator == "icarus":
        command = simulate.icarus(bench_top, files, arguments.out)
    else:
        command = simulate.verilator(bench_top, files, arguments.out, arguments.threads)
    command += [f"+stimulus={os.path.abspath(stimulus_path)}", f"+capture={os.path.abspath(capture_path)}",
                f"+cycles={cycles}"]
    simulate.run(command, os.path.join(arguments.out, "simulation.log"), arguments.timeout)
    with open(capture_path) as handle:
        captured = [line.strip() for line in handle if line.strip()]
    if len(captured) != cycles or any(len(line) != arguments.chains for line in captured):
        fail(f"the bench captured {len(captured)} of {cycles} cycles in {capture_path}")

    passed = not errors and not faults
    for index in sorted(traced):
        segment = traced[index]
        length = len(segment.flops)
        local = sum(1 for flop in segment.flops if flop[2] == "")
        wrong = []
        for cycle in range(length, cycles):
            expected = str(((stimulus[cycle - length] >> index) & 1) ^ segment.inverted)
            seen = captured[cycle][arguments.chains - 1 - index]
            if seen != expected:
                wrong.append((cycle, expected, seen))
        verdict = "PASS" if not wrong else "FAIL"
        passed &= not wrong
        line = (f"chain {index:2d}  flops {length:5d}  own {local:4d}  latches {len(segment.latches)}  "
                f"inverted {'yes' if segment.inverted else 'no '}  bits {cycles - length}  {verdict}")
        if wrong:
            cycle, expected, seen = wrong[0]
            line += f"  {len(wrong)} wrong, first at cycle {cycle} (expected {expected}, seen {seen})"
        print(line)
    return passed


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", default=[], help="structural netlist, top level first")
    parser.add_argument("--odb", action="append", default=[], help="database to write a netlist from")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=CHAINS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--break", dest="broken", choices=BREAKS,
                        help="run on a copy of the netlist with one chain broken, which must fail")
    parser.add_argument("--break-chain", type=int, default=0, help="chain to break, and the next one for a swap")
    arguments = parser.parse_args()

    os.chdir(simulate.ROOT)
    os.makedirs(arguments.out, exist_ok=True)
    arguments.bench = arguments.bench or f"tb/scan/{arguments.top}_scan_tb.sv"
    models_paths = simulate.CELL_MODELS + simulate.MACRO_MODELS
    simulate.require_files([arguments.bench] + models_paths + arguments.netlist + arguments.odb + arguments.liberty)
    paths = [write_netlist(odb, arguments.out) for odb in arguments.odb] + arguments.netlist
    if not paths:
        fail("no netlist given")

    if arguments.broken:
        try:
            modules, models, cells, _ = load(paths, arguments.top, models_paths, arguments.liberty)
            design = chains.Design(modules, cells, models, "scan_out")
            traced, errors = trace_all(design, arguments.top, arguments.chains)
        except (netlist.NetlistError, chains.TraceError, ValueError) as error:
            fail(str(error))
        chosen = [arguments.break_chain] + ([arguments.break_chain + 1] if arguments.broken == "swap" else [])
        if errors or any(index not in traced for index in chosen):
            fail("the netlist to break must trace cleanly first")
        paths = break_netlist(paths, traced, arguments.broken, arguments.break_chain, arguments.out)

    try:
        passed = check(arguments, paths, models_paths, arguments.liberty)
    except (netlist.NetlistError, chains.TraceError, ValueError) as error:
        fail(str(error))
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
