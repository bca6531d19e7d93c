import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CELL_MODELS = ["tb/cells/asap7_cells.sv"]
MACRO_MODELS = ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeram_256x128.sv"]


def fail(message):
    print(f"error: {message}", flush=True)
    sys.exit(1)


def require_files(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail("missing " + ", ".join(missing))


def require_tools(names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        fail("tool not found: " + ", ".join(missing))


def run(command, log, timeout, cwd=ROOT, environment=None):
    print("+ " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran out of time after {timeout} s (log {log})")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode} (log {log})")


# icarus 12 cannot elaborate the constant functions of the RTL
def require_icarus(version=13):
    require_tools(["iverilog", "vvp"])
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    found = re.search(r"version (\d+)", banner)
    if found is None or int(found.group(1)) < version:
        fail(f"Icarus Verilog {version} or later is needed, and {shutil.which('iverilog')} is "
             f"{found.group(1) if found else 'of unknown version'}")


# icarus: the bench is the root, every other file only supplies modules
def icarus(top, files, out, defines=(), timeout=1800):
    require_icarus()
    require_files(files)
    binary = os.path.join(out, f"{top}.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", top] + [f"-D{define}" for define in defines] + list(files)
    run(command, os.path.join(out, "compile.log"), timeout)
    return ["vvp", "-n", binary]


def verilator(top, files, out, threads, defines=(), timeout=3600):
    require_tools(["verilator"])
    require_files(files)
    folder = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", top, "--Mdir", folder, "-o", top]
    command += [f"-D{define}" for define in defines] + list(files)
    run(command, os.path.join(out, "compile.log"), timeout)
    return [os.path.join(folder, top), "+verilator+rand+reset+2"]
