#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "engine"
CASES = ROOT / "tests" / "cases" / "engine"
SOURCES = [
    "rtl/urc_engine_leading_zeros.sv",
    "rtl/urc_engine_multiplier.sv",
    "rtl/urc_complex_multiplier.sv",
    "rtl/urc_reciprocal.sv",
    "rtl/urc_rotation_engine.sv",
    "rtl/urc_sram_256x128.sv",
    "rtl/urc_factor_store.sv",
    "tb/macros/fakeram_256x128.sv",
    "tests/unit/engine/engine_tb.sv",
]


def build(multipliers, simulator):
    folder = BUILD / f"{simulator}_n{multipliers}"
    folder.mkdir(parents=True, exist_ok=True)

    # the package parameter is set in a copy, so the checkout stays at its planned value
    package = (ROOT / "rtl" / "urc_pkg.sv").read_text()
    package = re.sub(r"parameter int ROTATION_MULTIPLIERS = \d+;",
                     f"parameter int ROTATION_MULTIPLIERS = {multipliers};", package)
    (folder / "urc_pkg.sv").write_text(package)

    sources = [str(folder / "urc_pkg.sv")] + [str(ROOT / source) for source in SOURCES]
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "2",
                   "--top-module", "engine_tb", "-o", "engine_tb", "--Mdir", str(folder / "obj")] + sources
        binary = [str(folder / "obj" / "engine_tb")]
    else:
        command = ["iverilog", "-g2012", "-s", "engine_tb", "-o", str(folder / "engine_tb.vvp")] + sources
        binary = ["vvp", "-n", str(folder / "engine_tb.vvp")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return binary


def run(binary, case):
    result = subprocess.run(binary + [f"+case={case}"], cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    summary = [line for line in lines if line.startswith("case ") or line.startswith("FAIL")]
    passed = result.returncode == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
    return passed, summary


def main():
    parser = argparse.ArgumentParser(description="engine and factor store unit bench")
    parser.add_argument("--multipliers", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--simulator", choices=["verilator", "iverilog"], default="verilator")
    parser.add_argument("--cases", nargs="+",
                        default=sorted(path.name.split(".")[0] for path in CASES.glob("*.updates.hex")))
    arguments = parser.parse_args()

    failures = 0
    if not arguments.cases:
        print("no vectors in tests/cases/engine")
        failures += 1
    for multipliers in arguments.multipliers:
        binary = build(multipliers, arguments.simulator)
        if binary is None:
            print(f"N={multipliers}: build failed")
            failures += 1
            continue
        for case in arguments.cases:
            passed, summary = run(binary, case)
            print(f"N={multipliers} {case}: {'pass' if passed else 'FAIL'}")
            for line in summary[:6]:
                print("  " + line)
            failures += not passed
    print("engine unit bench:", "PASS" if failures == 0 else f"FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
