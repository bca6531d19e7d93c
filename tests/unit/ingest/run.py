#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from urc_model import decompress  # noqa: E402
from urc_model import link  # noqa: E402
from urc_model import window  # noqa: E402

BUILD = os.path.join(ROOT, "build", "ingest")
HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)
SOURCES = [
    "rtl/urc_pkg.sv",
    "rtl/urc_ingest_fifo.sv",
    "rtl/urc_sram_256x64.sv",
    "rtl/urc_clock_gate.sv",
    "tb/cells/asap7_cells.sv",
    "tb/macros/fakeram_256x64.sv",
    "rtl/urc_decompress.sv",
    "rtl/urc_sample_buffer.sv",
    HERE + "/ingest_tb.sv",
]
TIMEOUT = 400
AGING_CYCLES = 1 << 20
CARRIER_PRBS = 273
SECTION_PRBS = 8

OP_END = 0
OP_BEAT = 1
OP_GAP = 2
OP_RESET = 3
OP_QUIET = 4
OP_SWEEP_START = 5


class Case:
    """Commands of one bench run and the model's view of them."""

    def __init__(self, name, seed, plusargs=(), timeout=TIMEOUT):
        self.name = name
        self.timeout = timeout
        self.random = random.Random(seed)
        self.plusargs = list(plusargs)
        self.commands = []
        self.new_model()

    def new_model(self):
        self.decompressor = decompress.Decompressor()
        self.window = window.Window()

    def prb(self):
        exponent = self.random.choice([0, 1, 4, 7, 8, 11, 15, self.random.randrange(16)])
        parts = [self.random.randrange(-256, 256) for _ in range(24)]
        if self.random.random() < 0.2:
            parts[self.random.randrange(24)] = self.random.choice([-256, 255, -1, 0, 128])
        return decompress.compress_prb(exponent, parts)

    def beats(self, beats):
        for data, last in beats:
            self.commands.append((OP_BEAT, data | int(last) << 64))
            for prb in self.decompressor.beat(data, last):
                self.window.prb(prb.antenna, prb.symbol, prb.slot, prb.frame, prb.index, prb.res)

    def section(self, antenna, symbol, slot, frame, start, count, cut=None, extra=0):
        """One section; cut keeps only that many payload bytes, extra appends whole PRBs past the count."""
        prbs = [self.prb() for _ in range(count + extra)]
        beats = link.section_beats(antenna, symbol, slot, frame, start, prbs)
        header = link.header_word(antenna, symbol, slot, frame, start, count)
        beats[0] = (header, beats[0][1])
        if cut is not None:
            payload = link.pack_bytes(b"".join(prbs)[:cut])
            beats = [(header, not payload)] + [(word, n == len(payload) - 1) for n, word in enumerate(payload)]
        self.beats(beats)

    def symbol(self, symbol, slot, frame, antennas=range(4), skip=()):
        """A whole carrier in the required order: sections of at most 8 PRBs, the antennas of a cell together."""
        for start in range(0, CARRIER_PRBS, SECTION_PRBS):
            count = min(SECTION_PRBS, CARRIER_PRBS - start)
            for antenna in antennas:
                if (antenna, start) not in skip:
                    self.section(antenna, symbol, slot, frame, start, count)

    def gap(self, cycles):
        self.commands.append((OP_GAP, cycles))

    def quiet(self, resume_in_sweep=False):
        self.commands.append((OP_SWEEP_START if resume_in_sweep else OP_QUIET, 0))
        self.window.idle_timeout()

    def pause(self):
        """Idle long enough for every slot to age, after the timer's sweep."""
        self.quiet()
        self.gap(AGING_CYCLES)
        self.window.idle_aging()

    def reset(self, cycles):
        self.commands.append((OP_RESET, cycles))
        self.new_model()

    def expected(self):
        lines = []
        for block in self.window.ready:
            lines.append("BLOCK %d %d %d %d %d %d" % (block.slot, block.index, block.symbol, block.frame_slot,
                                                     block.frame, int(block.retired)))
            words = len(block.samples[0]) // 2
            for w in range(words):
                value = 0
                for antenna in range(4):
                    low = decompress.re_word(block.samples[antenna][2 * w])
                    high = decompress.re_word(block.samples[antenna][2 * w + 1])
                    value |= (low | high << 32) << (64 * antenna)
                lines.append("WORD %d %064x" % (w, value))
        lines.append("COUNT %d %d" % (self.window.dropped, self.window.retired))
        return lines

    def write(self, path):
        with open(path, "w") as handle:
            for opcode, value in self.commands + [(OP_END, 0)]:
                handle.write("%018x\n" % (opcode << 68 | value))


def full_symbol(name, plusargs, seed):
    case = Case(name, seed, plusargs)
    case.symbol(2, 5, 10)
    case.symbol(3, 5, 10)
    case.quiet()
    return case


def window_rate():
    """20 blocks that fit the window, taken only at the end, so that no read slows the writes."""
    case = Case("window_rate", 17, ["+take_at_end=1"])
    for start in range(0, 40, SECTION_PRBS):
        for antenna in range(4):
            case.section(antenna, 2, 5, 10, start, SECTION_PRBS)
    case.quiet()
    return case


def truncated():
    case = Case("truncated", 11)
    case.section(0, 2, 3, 40, 0, 8)
    case.section(1, 2, 3, 40, 0, 8, cut=5 * 28 + 13)
    case.section(2, 2, 3, 40, 0, 8, cut=3 * 28)
    case.section(3, 2, 3, 40, 0, 8, extra=2)
    case.section(0, 2, 3, 40, 268, 8)
    case.section(1, 2, 3, 40, 268, 5, cut=2 * 28 + 4)
    case.section(2, 2, 3, 40, 268, 5, extra=2)
    case.section(3, 2, 3, 40, 272, 1)
    case.section(0, 2, 3, 40, 8, 8, cut=0)
    case.symbol(3, 3, 40)
    case.quiet()
    return case


def lost_section():
    case = Case("lost_section", 12, ["+gap=10"])
    case.symbol(4, 7, 41, skip={(2, 16), (0, 120), (3, 272)})
    case.symbol(5, 7, 41)
    case.quiet()
    return case


def timer():
    case = Case("timer", 13, ["+free_delay=20"])
    for start in range(0, 48, SECTION_PRBS):
        for antenna in range(3):
            case.section(antenna, 6, 9, 77, start, SECTION_PRBS)
    case.quiet(resume_in_sweep=True)
    case.section(3, 6, 9, 77, 40, SECTION_PRBS)
    case.section(3, 6, 9, 77, 0, SECTION_PRBS)
    for start in range(0, 24, SECTION_PRBS):
        for antenna in range(4):
            case.section(antenna, 7, 9, 77, start, SECTION_PRBS)
    case.gap(100)
    for antenna in range(2):
        case.section(antenna, 7, 9, 77, 24, SECTION_PRBS)
    case.quiet()
    return case


def older():
    case = Case("older", 14, ["+free_delay=50"])
    for start in range(0, 40, SECTION_PRBS):
        for antenna in range(4):
            case.section(antenna, 13, 19, 255, start, SECTION_PRBS)
    for antenna in range(4):
        case.section(antenna, 12, 19, 255, 8, SECTION_PRBS)
    for start in range(0, 16, SECTION_PRBS):
        for antenna in range(4):
            case.section(antenna, 0, 0, 0, start, SECTION_PRBS)
    case.section(1, 13, 19, 255, 0, SECTION_PRBS)
    case.section(2, 0, 0, 128, 16, SECTION_PRBS)
    for antenna in range(4):
        case.section(antenna, 1, 0, 0, 40, 4)
    case.quiet()
    return case


def duplicate():
    case = Case("duplicate", 15, ["+free_delay=200"])
    case.section(0, 1, 2, 3, 0, SECTION_PRBS)
    case.section(0, 1, 2, 3, 4, SECTION_PRBS)
    for antenna in range(1, 4):
        case.section(antenna, 1, 2, 3, 0, SECTION_PRBS)
    case.section(2, 1, 2, 3, 0, 2)
    case.quiet()
    case.section(3, 1, 2, 3, 2, 2)
    case.section(1, 1, 2, 3, 8, 4)
    case.section(1, 1, 2, 3, 8, 4)
    case.quiet()
    return case


def order():
    """A block completed by one PRB and a block retired by the next, with reads stalling the store stage."""
    case = Case("order", 18, ["+extra=50"])
    for start in range(0, 40, SECTION_PRBS):
        for antenna in range(3):
            case.section(antenna, 1, 4, 20, start, SECTION_PRBS)
    for block in range(0, 20, 2):
        case.section(3, 1, 4, 20, 2 * block, 2)
        case.section(0, 2, 4, 20, 2 * block + 2, 1)
    case.quiet()
    return case


def short_timer():
    """A retire timeout of 3 cycles on a stream without gaps, so that the timer fires only at its end, while
    reads still hold the last words of slot 0, the first slot that the sweep retires."""
    case = Case("short_timer", 19, ["+extra=90"], timeout=3)
    for start in range(8, 24, SECTION_PRBS):
        for antenna in range(4):
            case.section(antenna, 9, 1, 2, start, SECTION_PRBS)
    for antenna in range(3):
        case.section(antenna, 9, 1, 2, 0, SECTION_PRBS)
    case.section(3, 9, 1, 2, 2, 6)
    case.section(3, 9, 1, 2, 0, 1)
    case.quiet()
    return case


def timer_off():
    """Retire timeout 0: blocks retire only on newer PRBs, in their order, and the last ones stay unoffered."""
    case = Case("timer_off", 20, ["+free_delay=10"], timeout=0)
    for start in range(0, 8, SECTION_PRBS):
        for antenna in range(3):
            case.section(antenna, 3, 6, 7, start, SECTION_PRBS)
    case.gap(3000)
    for start in (6, 4, 2, 0):
        case.section(0, 4, 6, 7, start, 2)
    case.gap(3000)
    return case


def pause():
    """Frames 10, 110 and 237, then frame 121 (377 modulo 256) after an idle pause. Frame 121 compares as older
    than 237, and only the aging of every slot in the pause lets it be written. PRBs 24 to 67 fill every slot,
    and their first and last blocks share slot 12, so the slot of the last update before the pause is the
    first to take a PRB after it."""
    case = Case("pause", 21)
    for frame in (10, 110, 237, 121):
        if frame == 121:
            case.pause()
        for symbol in (2, 3):
            for start in range(24, 68, SECTION_PRBS):
                for antenna in range(4):
                    case.section(antenna, symbol, 0, frame, start, min(SECTION_PRBS, 68 - start))
    case.quiet()
    return case


def distance():
    """Slots aged by the frame of the latest block taken, with no idle pause. A slot 191 or 64 frames from the
    latest frame takes a PRB that compares as older, and a slot 192 or 63 frames from it drops one."""
    case = Case("distance", 22)

    def block(slot, frame):
        for antenna in range(4):
            case.section(antenna, 2, 0, frame, 2 * slot, 2)

    block(5, 200)
    block(6, 201)
    block(0, 136)
    # frame 136 lies 192 frames after 200 and 191 after 201
    block(5, 136)
    block(6, 136)
    block(3, 10)
    block(4, 11)
    block(1, 74)
    # frame 74 lies 63 frames after 11 and 64 after 10
    block(4, 140)
    block(3, 140)
    case.quiet()
    return case


def reset():
    case = Case("reset", 16, ["+gap=20", "+extra=10"])
    for start in range(0, 64, SECTION_PRBS):
        for antenna in range(4):
            case.section(antenna, 8, 11, 90, start, SECTION_PRBS)
    case.section(0, 8, 11, 90, 64, SECTION_PRBS, cut=100)
    case.commands.pop()
    case.reset(6)
    for start in range(0, 48, SECTION_PRBS):
        for antenna in range(4):
            case.section(antenna, 8, 11, 90, start, SECTION_PRBS)
    case.section(0, 8, 11, 90, 48, 4)
    case.quiet()
    return case


def cases():
    return [
        full_symbol("full_symbol", [], 1),
        full_symbol("backpressure", ["+gap=30", "+take=40", "+read=60", "+extra=25", "+free_delay=80"], 2),
        window_rate(),
        truncated(),
        lost_section(),
        timer(),
        older(),
        duplicate(),
        order(),
        short_timer(),
        timer_off(),
        reset(),
        pause(),
        distance(),
    ]


def build_icarus():
    binary = os.path.join(BUILD, "ingest_tb.vvp")
    command = ["iverilog", "-g2012", "-o", binary] + SOURCES
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr)
        raise SystemExit("build failed")
    return ["vvp", "-n", binary]


def build():
    folder = os.path.join(BUILD, "obj")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "ingest_tb", "--Mdir", folder, "-o", "ingest_tb"] + SOURCES
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr)
        raise SystemExit("build failed")
    return [os.path.join(folder, "ingest_tb")]


def compare(name, observed, expected):
    if "RESET" in observed:
        observed = observed[len(observed) - observed[::-1].index("RESET"):]
    checked = [line for line in observed if line.split()[0] in ("BLOCK", "WORD", "COUNT")]
    for number, (seen, wanted) in enumerate(zip(checked, expected)):
        if seen != wanted:
            print("  line %d: got      %s" % (number, seen))
            print("  line %d: expected %s" % (number, wanted))
            return False
    if len(checked) != len(expected):
        print("  %d lines, expected %d" % (len(checked), len(expected)))
        return False
    return True


def simulate(simulator, plusargs, name, expected):
    result = subprocess.run(simulator + plusargs, cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and "PASS" in lines and compare(name, lines, expected)
    if not passed:
        for line in lines[-5:]:
            if not line.startswith(("BLOCK", "WORD")):
                print("  " + line)
    return passed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit to see the check fail")
    parser.add_argument("--only", help="run one case by name")
    parser.add_argument("--icarus", action="store_true", help="four-state simulation with Icarus instead of Verilator")
    parser.add_argument("--timings", type=int, default=0,
                        help="also run every case under this many random settings of gaps, stalls, reads and frees")
    arguments = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    simulator = build_icarus() if arguments.icarus else build()
    failures = 0
    for case in cases():
        if arguments.only and case.name != arguments.only:
            continue
        path = os.path.join(BUILD, case.name + ".hex")
        case.write(path)
        expected = case.expected()
        if arguments.corrupt:
            words = [n for n, line in enumerate(expected) if line.startswith("WORD")]
            line = expected[words[len(words) // 2]]
            expected[words[len(words) // 2]] = line[:-1] + "%x" % (int(line[-1], 16) ^ 1)
        plusargs = ["+stim=" + path, "+timeout=%d" % case.timeout] + case.plusargs
        passed, lines = simulate(simulator, plusargs, case.name, expected)
        blocks = sum(1 for line in expected if line.startswith("BLOCK"))
        rate = [line for line in lines if line.startswith("RATE")]
        note = ""
        if rate:
            prbs, cycles = map(int, rate[-1].split()[1:])
            note = ", %.2f cycles per PRB" % (cycles / max(prbs - 1, 1))
        print("%-14s %s  %d blocks, %s%s" % (case.name, "pass" if passed else "FAIL", blocks,
                                            expected[-1].lower(), note))
        failures += not passed

        settings = random.Random(case.name)
        for number in range(arguments.timings):
            gap = settings.choice([0, 10, 30, 60]) if case.timeout >= TIMEOUT else 0
            timing = ["+seed=%d" % settings.randrange(1, 1 << 31),
                      "+gap=%d" % gap,
                      "+take=%d" % settings.choice([100, 50, 10]),
                      "+read=%d" % settings.choice([100, 50, 20]),
                      "+extra=%d" % settings.choice([0, 10, 40]),
                      "+free_delay=%d" % settings.choice([0, 30, 300])]
            kept = [argument for argument in case.plusargs if argument.startswith("+take_at_end")]
            passed, _ = simulate(simulator, ["+stim=" + path, "+timeout=%d" % case.timeout] + kept + timing,
                                 case.name, expected)
            if not passed:
                print("%-14s FAIL  with %s" % (case.name, " ".join(timing)))
            failures += not passed
    if failures:
        print("%d runs failed" % failures)
        return 1
    print("all cases pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
