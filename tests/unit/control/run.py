#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from urc_model import dmrs  # noqa: E402

BUILD = os.path.join(ROOT, "build", "control")
HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)


def build(name, top, sources):
    folder = os.path.join(BUILD, name)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "--Mdir", folder, "-o", name] + sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr)
        raise SystemExit("build of %s failed" % name)
    return os.path.join(folder, name)


def simulate(binary, plusargs):
    result = subprocess.run([binary] + plusargs, cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    for line in lines[-6:]:
        print("  " + line)
    passed = "PASS" in lines and not any(line.startswith("FAIL") for line in lines)
    return result.returncode == 0 and passed


def dmrs_vectors(corrupt):
    generator = random.Random(7)
    cases = []
    for n_id in (0, 1, 511, 1007, 40961, 65535):
        for frame_slot, symbol in ((0, 2), (7, 3), (19, 13), (11, 0)):
            blocks = [0, 1, 2, 70, 71, 136, 135, 5]
            blocks += [generator.randrange(137) for _ in range(4)]
            for block in blocks:
                cases.append((n_id, frame_slot, symbol, block))
    lines = []
    for n_id, frame_slot, symbol, block in cases:
        expected = dmrs.block_bits(n_id, frame_slot, symbol, block)
        lines.append("%04x%02x%02x%02x%06x" % (n_id, frame_slot, symbol, block, expected))
    if corrupt:
        lines[10] = lines[10][:-1] + "%x" % (int(lines[10][-1], 16) ^ 1)
    return lines


def run_dmrs(corrupt):
    lines = dmrs_vectors(corrupt)
    with open(os.path.join(BUILD, "dmrs_vectors.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    binary = build("dmrs_gen", "dmrs_gen_tb", ["rtl/urc_dmrs_gen.sv", HERE + "/dmrs_gen_tb.sv"])
    return simulate(binary, ["+count=%d" % len(lines)])


TESTS = {
    "dmrs": run_dmrs,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="*", default=list(TESTS))
    parser.add_argument("--corrupt", action="store_true", help="break one expected value")
    options = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    failures = []
    for name in options.tests:
        print(name)
        if not TESTS[name](options.corrupt):
            failures.append(name)
    print("failed: " + " ".join(failures) if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
