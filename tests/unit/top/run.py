#!/usr/bin/env python3
"""Unit benches of the top's units. Exits non-zero on any mismatch.

Run from the repository root: python3 tests/unit/top/run.py [parser|merge|ahb ...] [--corrupt]
"""
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from urc_model import decompress  # noqa: E402
from urc_model import link  # noqa: E402
from urc_model import parser as parser_model  # noqa: E402
from urc_model import top as top_model  # noqa: E402

BUILD = os.path.join(ROOT, "build", "top")
HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)
COMMON = ["tb/cells/asap7_cells.sv", "rtl/urc_clock_gate.sv", "rtl/urc_sync.sv", "rtl/urc_reset_sync.sv",
          "rtl/urc_top_skid.sv"]


def build(name, top, sources):
    folder = os.path.join(BUILD, name, "obj")
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "--Mdir", folder, "-o", name] + sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr)
        raise SystemExit("build of %s failed" % name)
    return os.path.join(folder, name)


def simulate(binary, plusargs, output=None):
    result = subprocess.run([binary] + plusargs, cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if output is None:
        for line in [line for line in lines if not line.startswith("- ")][-6:]:
            print("  " + line)
    else:
        output.extend(lines)
    passed = "PASS" in lines and not any(line.startswith("FAIL") for line in lines)
    return result.returncode == 0 and passed


def axis_beats(message):
    beats = []
    for start in range(0, len(message), 16):
        chunk = message[start:start + 16]
        last = int(start + 16 >= len(message))
        keep = (1 << len(chunk)) - 1
        beats.append(last << 144 | keep << 128 | int.from_bytes(chunk, "little"))
    return beats


# parser cases
def random_prbs(rng, count):
    return bytes(rng.randrange(256) for _ in range(parser_model.PRB_BYTES * count))


class ParserCase:

    def __init__(self, seed, enable, cell_position, antenna_position):
        self.rng = random.Random(seed)
        self.parser = parser_model.Parser()
        self.parser.cell_enable = enable
        self.parser.cell_position = cell_position
        self.parser.antenna_position = antenna_position
        self.messages = []
        self.symbol = 0

    def eaxc(self, cell, antenna):
        other = self.rng.randrange(2) << 15
        return parser_model.eaxc_id(cell, antenna, self.parser.cell_position,
                                    self.parser.antenna_position, other)

    def message(self, cell, antenna, sections, **options):
        data = parser_model.uplane_message(self.eaxc(cell, antenna), self.rng.randrange(256),
                                           self.rng.randrange(10), self.rng.randrange(2),
                                           options.pop("symbol", self.symbol),
                                           sections, sequence=len(self.messages), **options)
        self.messages.append(data)
        return data

    def sections(self, start, counts):
        result = []
        for count in counts:
            result.append((start, count, random_prbs(self.rng, count), self.rng.randrange(4096)))
            start += count
        return result

    def required_order(self, cells, first, prbs, size=8):
        for start in range(first, first + prbs, size):
            count = min(size, first + prbs - start)
            for antenna in range(4):
                for cell in cells:
                    self.message(cell, antenna, self.sections(start, [count]))

    def expect(self):
        lines = []
        for data in self.messages:
            for cell, beats in self.parser.message(data):
                for value, last in beats:
                    lines.append("%x" % (cell << 65 | int(last) << 64 | value))
        return lines


def parser_case(seed):
    case = ParserCase(seed, 0xDF, 4, 0)
    enabled = [0, 1, 2, 3, 4, 6, 7]
    case.required_order(enabled, 0, 24)
    case.required_order(enabled, 264, 9, size=3)
    for count in (1, 2, 3, 5, 7):
        case.message(0, 1, case.sections(40, [count]))
        case.message(1, 1, case.sections(40, [count]))
    # several sections in one message
    case.message(2, 0, case.sections(100, [3, 4, 1]))
    case.message(3, 2, case.sections(100, [8, 8]))
    # whole carrier in one section (numPrbu 0)
    case.message(4, 3, case.sections(0, [273]))
    # disabled cell, with two sections
    case.message(5, 0, case.sections(10, [2, 2]))
    # other message types
    other = case.sections(0, [1])
    case.message(6, 0, other, message_type=2)
    case.message(6, 0, other, message_type=5, revision=2)
    # malformed message headers
    case.message(7, 0, case.sections(0, [1]), revision=2)
    case.messages.append(case.message(7, 0, case.sections(0, [1]))[:17])
    case.messages.append(case.message(7, 0, case.sections(0, [1]))[:10])
    case.message(7, 0, case.sections(0, [1]), symbol=14)
    case.message(7, 0, case.sections(0, [1]), payload_size=6)
    # malformed sections
    bad = bytearray(case.message(0, 0, case.sections(0, [2, 2])))
    bad[12 + 4] = 0x81
    case.messages[-1] = bytes(bad)
    bad = bytearray(case.message(1, 0, case.sections(0, [2, 2, 1])))
    bad[12 + 6 + 56 + 4] = 0x92
    case.messages[-1] = bytes(bad)
    bad = bytearray(case.message(2, 0, case.sections(10, [1])))
    bad[12 + 1] |= 0x08
    case.messages[-1] = bytes(bad)
    case.message(3, 0, case.sections(270, [4]))
    # payload size against length
    full = case.message(4, 0, case.sections(20, [3, 2]))
    case.message(4, 1, case.sections(20, [3, 2]), payload_size=len(full) - 4 + 28)
    case.message(4, 2, case.sections(20, [3, 2]), payload_size=len(full) - 4 - 28)
    case.messages.append(case.message(4, 3, case.sections(20, [3, 2]))[:-30])
    case.messages.append(case.message(6, 3, case.sections(20, [3, 2]))[:-3])
    case.messages.append(case.message(6, 2, case.sections(20, [3]))[:12 + 6 + 40])
    case.messages.append(case.message(6, 1, case.sections(20, [1]))[:12 + 6])
    case.messages.append(case.message(7, 1, case.sections(30, [1, 2]))[:12 + 6 + 28 + 6])
    case.messages.append(case.message(6, 1, case.sections(20, [1])) + bytes(3))
    case.messages.append(case.message(6, 1, case.sections(20, [1])) + bytes(9))
    # order breaks: same cell twice, antennas spread, long section
    case.message(7, 0, case.sections(0, [8]))
    case.message(7, 1, case.sections(0, [8]))
    case.message(0, 0, case.sections(200, [8]))
    case.message(1, 0, case.sections(200, [8]))
    case.message(0, 1, case.sections(180, [8]))
    case.message(1, 0, case.sections(30, [12]))
    # random mix
    for _ in range(60):
        cell = case.rng.randrange(8)
        count = case.rng.randrange(1, 9)
        start = case.rng.randrange(0, 274 - count)
        data = case.message(cell, case.rng.randrange(4), case.sections(start, [count]))
        if case.rng.randrange(6) == 0:
            case.messages[-1] = data[:case.rng.randrange(20, len(data))]
    return case


def cut_case(seed):
    """Messages cut after every byte of a PRB pair, and after every byte of a last even PRB, behind
    zero to seven one-PRB sections so that the cut section starts at every even byte of a beat."""
    case = ParserCase(seed, 0xFF, 4, 0)
    cuts = []
    for lead in range(8):
        for count, first, kept in ((2, 1, 56), (3, 57, 84)):
            for size in range(first, kept + 1):
                sections = case.sections(0, [1] * lead) + case.sections(lead, [count])
                data = case.message(lead, size % 4, sections)
                payload = (parser_model.MESSAGE_HEADER_BYTES + parser_model.SECTION_HEADER_BYTES
                           + (parser_model.SECTION_HEADER_BYTES + parser_model.PRB_BYTES) * lead)
                case.messages[-1] = data[:payload + size]
                cuts.append((case.messages[-1], payload))
    return case, cuts


def cuts_keep_whole_prbs(cuts):
    """The partition's model writes exactly the whole PRBs before each cut."""
    check = parser_model.Parser()
    check.cell_enable = 0xFF
    size = parser_model.PRB_BYTES
    for data, payload in cuts:
        beats = check.message(data)[-1][1]
        written = [prb.data for prb in decompress.parse_beats(beats)]
        if written != [data[payload + size * n:payload + size * (n + 1)] for n in range((len(data) - payload) // size)]:
            return False
    return True


def switch_case():
    """A section of cell 1, then a message of six one-PRB sections of cell 1, with two cells enabled."""
    case = ParserCase(4, 0x03, 4, 0)
    case.message(1, 0, case.sections(0, [1]))
    case.message(1, 1, case.sections(0, [1] * 6))
    return case


def sections_match_link(messages):
    """Valid single-section messages give exactly the beats of link.section_beats."""
    check = parser_model.Parser()
    check.cell_enable = 0xFF
    for data in messages:
        start = (data[13] & 3) << 8 | data[14]
        count = data[15]
        prbs = [data[18 + 28 * k:46 + 28 * k] for k in range(count)]
        slot = 2 * (data[10] >> 4) + (data[11] >> 6 & 1)
        beats = link.section_beats(data[5] & 3, data[11] & 0xF, slot, data[9], start, prbs)
        if check.message(data) != [(data[5] >> 4 & 7, beats)]:
            return False
    return True


def run_parser(corrupt):
    folder = os.path.join(BUILD, "parser")
    os.makedirs(folder, exist_ok=True)
    binary = build("parser", "parser_tb", COMMON + ["rtl/urc_top_beat_queue.sv", "rtl/urc_uplane_parser.sv",
                                                    HERE + "/parser_tb.sv"])
    passed = True
    settings = [(1, 70, 20), (2, 100, 0), (3, 25, 60)]
    for seed, ready, gap in settings:
        case = parser_case(seed)
        lines = case.expect()
        if corrupt:
            lines[5] = "%x" % (int(lines[5], 16) ^ 1 << 3)
        prefix = os.path.join(folder, "run%d" % seed)
        with open(prefix + ".axis.hex", "w") as handle:
            for data in case.messages:
                for beat in axis_beats(data):
                    handle.write("%037x\n" % beat)
        with open(prefix + ".expect.hex", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        p = case.parser
        plusargs = ["+vectors=" + os.path.relpath(prefix, ROOT), "+enable=%x" % p.cell_enable,
                    "+cellpos=%d" % p.cell_position, "+antpos=%d" % p.antenna_position,
                    "+ready=%d" % ready, "+gap=%d" % gap, "+seed=%d" % seed,
                    "+malformed=%d" % p.malformed, "+other=%d" % p.other_type,
                    "+disabled=%d" % p.disabled, "+order=%d" % p.order_break]
        print("parser run %d: %d messages, counts %d %d %d %d" % (seed, len(case.messages), p.malformed,
                                                                 p.other_type, p.disabled, p.order_break))
        passed &= simulate(binary, plusargs)
    # one symbol of a 273-PRB carrier on every cell, in the required order, with no stalls
    case = ParserCase(9, 0xFF, 4, 0)
    case.required_order(range(8), 0, 273)
    prefix = os.path.join(folder, "symbol")
    with open(prefix + ".axis.hex", "w") as handle:
        for data in case.messages:
            for beat in axis_beats(data):
                handle.write("%037x\n" % beat)
    with open(prefix + ".expect.hex", "w") as handle:
        handle.write("\n".join(case.expect()) + "\n")
    if not sections_match_link(case.messages):
        print("  FAIL: parser model and link.section_beats disagree")
        passed = False
    print("parser symbol run: %d sections, order breaks %d" % (len(case.messages), case.parser.order_break))
    passed &= simulate(binary, ["+vectors=" + os.path.relpath(prefix, ROOT), "+enable=ff", "+ready=100",
                                "+gap=0", "+order=%d" % case.parser.order_break])

    # cut PRBs, with and without stalls
    case, cuts = cut_case(5)
    lines = case.expect()
    prefix = os.path.join(folder, "cut")
    write_vectors(prefix, case.messages, lines)
    if not cuts_keep_whole_prbs(cuts):
        print("  FAIL: a cut section's beats make the partition model write other PRBs than the whole ones")
        passed = False
    p = case.parser
    print("parser cut run: %d messages, counts %d %d %d %d" % (len(case.messages), p.malformed, p.other_type,
                                                              p.disabled, p.order_break))
    for seed, ready, gap in ((5, 100, 0), (6, 40, 50)):
        passed &= simulate(binary, ["+vectors=" + os.path.relpath(prefix, ROOT), "+enable=ff", "+ready=%d" % ready,
                                    "+gap=%d" % gap, "+seed=%d" % seed, "+malformed=%d" % p.malformed,
                                    "+order=%d" % p.order_break])

    # CELL_ENABLE falls to one cell at each of 120 cycles. Every section sent after the first
    # follows one of the same cell while two cells were enabled, so it is an order break.
    case = switch_case()
    prefix = os.path.join(folder, "switch")
    write_vectors(prefix, case.messages, case.expect())
    found = set()
    failed = []
    for switch in range(8, 128):
        output = []
        run_passed = simulate(binary, ["+vectors=" + os.path.relpath(prefix, ROOT), "+enable=03", "+ready=100",
                                       "+gap=0", "+switch=%d" % switch, "+switch_enable=01"], output)
        counts = [line.split() for line in output if line.startswith("parser:") and "counts" in line]
        if run_passed and counts:
            sections, values = int(counts[0][1]), [int(counts[0][k]) for k in (5, 7, 9, 11)]
            found.add(sections)
            run_passed = values == [0, 0, 7 - sections, max(sections - 1, 0)]
        if not run_passed:
            failed.append(switch)
            if len(failed) == 1:
                shown = [line for line in output if not line.startswith("- ")][-2:]
                print("  FAIL: CELL_ENABLE written at cycle %d: %s" % (switch, " / ".join(shown)))
    print("parser CELL_ENABLE write at 120 cycles: %d failed, sections sent %s" % (len(failed), sorted(found)))
    if failed or found != set(range(8)):
        print("  FAIL: write cycles %s, sent section counts seen %s" % (failed[:8], sorted(found)))
        passed = False
    return passed


def write_vectors(prefix, messages, lines):
    with open(prefix + ".axis.hex", "w") as handle:
        for data in messages:
            for beat in axis_beats(data):
                handle.write("%037x\n" % beat)
    with open(prefix + ".expect.hex", "w") as handle:
        handle.write("\n".join(lines) + "\n")


# output merge cases
PAIR_WAIT = 10


def merge_case(seed, blocks_per_cell):
    rng = random.Random(seed)
    sources = []
    expected = []
    for cell in range(8):
        for number in range(blocks_per_cell):
            block = 136 if number % 5 == 4 else rng.randrange(136)
            symbol = rng.randrange(14)
            res = 12 if block == 136 else 24
            emitted = [(symbol, 24 * block + k, rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                       for k in range(res)]
            for k in range(0, res, 2):
                data = top_model.re_word(*emitted[k][2:]) | top_model.re_word(*emitted[k + 1][2:]) << 32
                last = int(k + 2 == res)
                sources.append(cell << 81 | last << 80 | emitted[k][1] << 68 | symbol << 64 | data)
            for beat_cell, symbol, sc, data, last in top_model.dm_beats(cell, emitted):
                expected.append(beat_cell << 145 | symbol << 141 | sc << 129 | int(last) << 128 | data)
    return sources, expected


def run_merge(corrupt):
    folder = os.path.join(BUILD, "merge")
    os.makedirs(folder, exist_ok=True)
    binary = build("merge", "merge_tb", COMMON + ["rtl/urc_output_merge.sv", HERE + "/merge_tb.sv"])
    passed = True
    # the longest wait of a pair is only bounded while the demapper is always ready
    settings = [(1, 40, 50, 80, 0), (2, 60, 0, 100, 1), (3, 30, 85, 30, 0)]
    for seed, blocks, gap, ready, rotate in settings:
        sources, expected = merge_case(seed, blocks)
        if corrupt:
            expected[7] ^= 1 << 70
        prefix = os.path.join(folder, "run%d" % seed)
        with open(prefix + ".source.hex", "w") as handle:
            handle.write("".join("%x\n" % value for value in sources))
        with open(prefix + ".dm.hex", "w") as handle:
            handle.write("".join("%x\n" % value for value in expected))
        print("merge run %d: %d blocks a cell, gap %d%%, ready %d%%%s" % (
            seed, blocks, gap, ready, ", rotation and wait checked" if rotate else ""))
        passed &= simulate(binary, ["+vectors=" + os.path.relpath(prefix, ROOT), "+gap=%d" % gap,
                                    "+ready=%d" % ready, "+rotate=%d" % rotate, "+seed=%d" % seed,
                                    "+wait=%d" % (PAIR_WAIT if ready == 100 else 0)])
    return passed


# AHB-Lite bridge on the whole top, with stand-in partitions
TOP_SOURCES = ["rtl/urc_top_counter.sv", "rtl/urc_top_regs.sv", "rtl/urc_top_bridge_core.sv",
               "rtl/urc_feed_link.sv", "rtl/urc_output_merge.sv",
               "rtl/urc_ahb_bridge.sv", "rtl/urc_top_beat_queue.sv", "rtl/urc_uplane_parser.sv", "rtl/urc_top.sv"]


def run_ahb(corrupt):
    binary = build("ahb", "ahb_tb", COMMON + TOP_SOURCES + [HERE + "/urc_part.sv", HERE + "/ahb_tb.sv"])
    passed = True
    for seed in (1, 2, 3):
        print("ahb run %d" % seed)
        passed &= simulate(binary, ["+seed=%d" % seed] + (["+corrupt=1"] if corrupt else []))
    # power-up with clk_core stopped, from random states
    for seed in range(1, 9):
        print("ahb power-up run %d" % seed)
        passed &= simulate(binary, ["+seed=%d" % seed, "+powerup=1", "+verilator+rand+reset+2",
                                    "+verilator+seed+%d" % seed] + (["+corrupt=1"] if corrupt else []))
    return passed


def run_top(corrupt):
    binary = build("top", "top_tb", COMMON + TOP_SOURCES + [HERE + "/urc_part.sv", HERE + "/top_tb.sv"])
    passed = True
    for seed, ready in ((1, 100), (2, 40)):
        print("top run %d: demapper ready %d%%" % (seed, ready))
        passed &= simulate(binary, ["+seed=%d" % seed, "+ready=%d" % ready] + (["+corrupt=1"] if corrupt else []))
    return passed


RUNS = {"parser": run_parser, "merge": run_merge, "ahb": run_ahb, "top": run_top}


def main():
    global BUILD
    arguments = argparse.ArgumentParser()
    arguments.add_argument("benches", nargs="*", default=list(RUNS))
    arguments.add_argument("--corrupt", action="store_true", help="alter one expected value; the bench must fail")
    arguments.add_argument("--build", default=BUILD, help="folder for the builds and vectors")
    options = arguments.parse_args()
    BUILD = os.path.abspath(options.build)
    failed = [name for name in options.benches if not RUNS[name](options.corrupt)]
    if options.corrupt:
        print("corrupted expectation: %s" % ("failed as it must" if failed else "NOT detected"))
        return 0 if len(failed) == len(options.benches) else 1
    print("failed: %s" % " ".join(failed) if failed else "all passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
