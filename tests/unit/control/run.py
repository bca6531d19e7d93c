#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from urc_model import decompress  # noqa: E402
from urc_model import dmrs  # noqa: E402
from urc_model import link  # noqa: E402
from urc_model import regs  # noqa: E402
from urc_model import partition  # noqa: E402
from urc_model import sizing  # noqa: E402
from urc_model import slicer  # noqa: E402

BUILD = os.path.join(ROOT, "build", "control")
HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)


def build(name, top, sources):
    folder = os.path.join(BUILD, name)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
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


def regs_operations(corrupt):
    generator = random.Random(3)
    model = regs.Registers()
    operations = []

    def write(word, value):
        model.write(word, value)
        operations.append((1, word, value))

    def read(word):
        operations.append((2, word, model.read(word)))

    def events(incomplete, dropped, clamps, repeat=1):
        for _ in range(repeat):
            model.count_incomplete(incomplete)
            model.count_dropped(dropped)
            model.count_clamps(clamps)
        pattern = (0, 1, 3)[dropped]
        operations.append((3, incomplete << 3 | pattern << 1 | clamps, repeat))

    def take(frame_slot, block):
        model.block_taken(frame_slot)
        operations.append((4, block << 8 | frame_slot, model.mod_active[block]))

    # reset values of every word
    for word in range(64):
        read(word)

    # plain fields and unlisted words
    for word in (regs.FORGET, regs.DMRS_MAP, regs.DMRS_CFG, regs.RETIRE_TIMEOUT, 0x04, 0x12, 0x24, 0x3F):
        write(word, 0xFFFFFFFF)
        read(word)
        write(word, generator.getrandbits(32))
        read(word)
    for word in (regs.PEAK_ERROR, regs.MOD_ACTIVE, regs.MOD_ACTIVE + 8):
        write(word, 0xFFFFFFFF)
        read(word)

    # ignored opcodes change nothing
    for command in (0x00 | regs.FORGET, 0xC0 | regs.DMRS_MAP, 0xFF, 0x3F):
        operations.append((6, command, 0))
    read(regs.FORGET)
    read(regs.DMRS_MAP)

    # next table, commit, and the copy at the first block of the committed slot
    table = [generator.randrange(4) for _ in range(regs.BLOCKS)]
    for offset, value in enumerate(regs.pack_table(table)):
        write(regs.MOD_NEXT + offset, value | 0xFFFC0000 if offset == 8 else value)
    for offset in range(regs.MOD_WORDS):
        read(regs.MOD_NEXT + offset)
        read(regs.MOD_ACTIVE + offset)
    write(regs.MOD_COMMIT, 5)
    read(regs.MOD_COMMIT)
    take(4, 10)
    take(6, 11)
    read(regs.MOD_ACTIVE)
    take(5, 12)
    read(regs.MOD_COMMIT)
    for offset in range(regs.MOD_WORDS):
        read(regs.MOD_ACTIVE + offset)
    for block in (0, 1, 15, 16, 100, 136):
        take(5, block)

    # a partly written table stays out of use without a commit
    write(regs.MOD_NEXT, 0xFFFFFFFF)
    take(5, 3)
    write(regs.MOD_COMMIT, 31)
    take(31 & 0x1F, 3)
    read(regs.MOD_COMMIT)
    write(regs.MOD_COMMIT, 0)
    take(0, 3)
    read(regs.MOD_ACTIVE)

    # counters: count, clear by any write, saturate
    for _ in range(5):
        events(1, 1, 0)
    events(0, 2, 1)
    events(1, 2, 1, 3)
    for word in (regs.INCOMPLETE, regs.DROPPED, regs.CLAMPS):
        read(word)
    write(regs.DROPPED, 0)
    read(regs.DROPPED)
    read(regs.INCOMPLETE)
    events(0, 0, 1, 0x10002)
    events(0, 2, 0, 0x8001)
    read(regs.CLAMPS)
    read(regs.DROPPED)
    write(regs.CLAMPS, 1)
    read(regs.CLAMPS)

    # peak error
    operations.append((5, 0x5A7, 0))
    model.finish_symbol(5, 0xA7)
    read(regs.PEAK_ERROR)

    lines = ["%02x%06x%08x%08x" % (op, 0, a & 0xFFFFFFFF, b & 0xFFFFFFFF) for op, a, b in operations]
    if corrupt:
        index = next(i for i, (op, _, _) in enumerate(operations) if op == 2 and i > 70)
        lines[index] = lines[index][:-1] + "%x" % (int(lines[index][-1], 16) ^ 4)
    return lines


def run_regs(corrupt):
    lines = regs_operations(corrupt)
    with open(os.path.join(BUILD, "regs_operations.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    binary = build("part_regs", "part_regs_tb", ["rtl/urc_part_regs.sv", "rtl/urc_clock_gate.sv",
                                                 "tb/cells/asap7_cells.sv", HERE + "/part_regs_tb.sv"])
    return simulate(binary, ["+count=%d" % len(lines)])


def slicer_grid():
    values = {-32768, -32767, 32767, 32766, 0, -1, 1}
    values.update(range(-32768, 32768, 509))
    for order in range(4):
        levels = slicer.LEVELS[order]
        step = slicer.LEVEL_STEP[order]
        for j in range(levels - 1):
            threshold = (2 * j + 2 - levels) * step
            values.update((threshold - 1, threshold, threshold + 1))
        for index in range(levels):
            level = slicer.level_value(index, order)
            values.update(level + offset for offset in (-4097, -4096, -4095, -17, -16, -15, 0, 15, 16, 4095))
    return sorted(v for v in values if -32768 <= v <= 32767)


def run_slicer(corrupt):
    grid = slicer_grid()
    lines = []
    for order in range(4):
        for real in grid:
            for imag in grid[order::4]:
                _, (index_real, index_imag), error = slicer.slice_parts(real, imag, order)
                lines.append("%02x%04x%04x%x%x00%02x" % (order, real & 0xFFFF, imag & 0xFFFF,
                                                        index_imag, index_real, error))
    if corrupt:
        lines[1000] = lines[1000][:-1] + "%x" % (int(lines[1000][-1], 16) ^ 2)
    with open(os.path.join(BUILD, "slicer_vectors.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    binary = build("slicer", "slicer_tb", ["rtl/urc_apply_level.sv", "rtl/urc_slicer.sv", HERE + "/slicer_tb.sv"])
    print("  grid of %d values per part" % len(grid))
    return simulate(binary, ["+count=%d" % len(lines)])


class StandInEngine:
    """Cheap stand-in with the engine's word layout, so that the control bench checks plumbing, not RLS."""

    @staticmethod
    def update(value, x, ref, forget, init, slot_id):
        if init:
            value = slot_id << partition.SLOT_ID_BASE
        for antenna, (weight, sample) in enumerate(zip(partition.word_weights(value), x)):
            base = partition.WEIGHT_BASE + 36 * antenna
            real = (weight[0] + (sample[0] >> 6) + (ref[0] >> 8)) & 0x3FFFF
            imag = (weight[1] + (sample[1] >> 6) - (ref[1] >> 8)) & 0x3FFFF
            value &= ~(((1 << 36) - 1) << base)
            value |= (imag << 18 | real) << base
        return value, False


def re_word(re):
    return (re[1] & 0xFFFF) << 16 | (re[0] & 0xFFFF)


FULL_SCHEDULE = [(9, 3, 1), (9, 3, 2), (9, 3, 3), (9, 3, 4), (9, 4, 0), (9, 4, 2), (9, 4, 3)]
BUSY_SCHEDULE = [(9, 3, 2), (9, 3, 3), (9, 3, 4), (9, 3, 5)]


SMALL_SCHEDULE = [(9, 3, symbol) for symbol in range(14)] + [(10, 0, symbol) for symbol in range(4)]


def control_case(seed, schedule=FULL_SCHEDULE, retire_rate=0.03, blocks_used=None, multipliers=None):
    generator = random.Random(seed)
    config = partition.PartitionConfig(dmrs_map=0x0804, n_id=generator.randrange(1 << 16), cdm2=bool(seed & 1),
                                       mod_table=[generator.randrange(4) for _ in range(partition.BLOCKS)],
                                       mod_commit_slot=3, rotation_multipliers=multipliers)
    model = partition.Partition(config, engine=StandInEngine())
    blocks = []
    words = []
    for frame, frame_slot, symbol in schedule:
        order = list(blocks_used or range(partition.BLOCKS))
        for _ in range(6 if len(order) > 20 else 0):
            i = generator.randrange(partition.BLOCKS - 1)
            order[i], order[i + 1] = order[i + 1], order[i]
        for index in order:
            res = partition.block_res(index)
            retired = generator.random() < retire_rate
            samples = []
            for antenna in range(partition.ANTENNAS):
                missing = retired and antenna == 1
                samples.append([(0, 0) if missing else (generator.randint(-2500, 2500), generator.randint(-2500, 2500))
                                for _ in range(res)])
            model.process_block(index, symbol, frame_slot, frame, samples, retired)
            slot = index % 21
            blocks.append("%016x" % (int(retired) << 40 | frame << 32 | frame_slot << 24 | symbol << 16 | index << 8 | slot))
            for word in range(12):
                value = 0
                for antenna in range(partition.ANTENNAS):
                    if 2 * word < res:
                        pair = re_word(samples[antenna][2 * word]) | re_word(samples[antenna][2 * word + 1]) << 32
                        value |= pair << (64 * antenna)
                words.append("%064x" % value)
    expected = []
    for block, symbol, emitted in model.blocks:
        for k in range(0, len(emitted), 2):
            even = emitted[k]
            odd = emitted[k + 1]
            last = int(k + 2 == len(emitted))
            data = re_word(odd[2:]) << 32 | re_word(even[2:])
            expected.append("%021x" % (last << 80 | symbol << 76 | even[1] << 64 | data))
    writes = ["%010x" % (word << 32 | value) for word, value in config.register_writes()]
    files = {"control_blocks.hex": blocks, "control_words.hex": words,
             "control_expected.hex": expected, "control_config.hex": writes}
    plusargs = ["+blocks=%d" % len(blocks), "+beats=%d" % len(expected), "+writes=%d" % len(writes),
                "+updates=%d" % model.updates_issued, "+peak=%d" % model.cfg_read(regs.PEAK_ERROR)]
    return files, plusargs, expected


def run_control(corrupt):
    files, plusargs, expected = control_case(11)
    if corrupt:
        expected[500] = expected[500][:-1] + "%x" % (int(expected[500][-1], 16) ^ 1)
    write_files(files)
    sources = ["rtl/urc_pkg.sv", "rtl/urc_apply_level.sv", "rtl/urc_slicer.sv", "rtl/urc_dmrs_gen.sv",
               "rtl/urc_sequencer.sv", "rtl/urc_weight_apply.sv", "rtl/urc_part_regs.sv", "rtl/urc_factor_store.sv",
               "rtl/urc_sram_256x128.sv", "rtl/urc_clock_gate.sv", "tb/macros/fakeram_256x128.sv",
               "tb/cells/asap7_cells.sv", HERE + "/control_tb.sv"]
    binary = build("control", "control_tb", sources)
    passed = simulate(binary, plusargs + ["+ready=100"])
    passed &= simulate(binary, plusargs + ["+ready=60", "+seed=5"])
    files, plusargs, _ = control_case(12, BUSY_SCHEDULE, 0.0)
    write_files(files)
    passed &= simulate(binary, plusargs + ["+ready=100"])
    files, plusargs, _ = control_case(13, SMALL_SCHEDULE, 0.05, [0, 1, 135, 136])
    write_files(files)
    passed &= simulate(binary, plusargs + ["+ready=80", "+seed=3"])

    # the other size: a copy of the package with N = 2 where it has 1, and 1 where it has 2
    other = 3 - sizing.rotation_multipliers()
    folder = os.path.join(BUILD, "single")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(ROOT, "rtl", "urc_pkg.sv")) as handle:
        package = handle.read()
    package = re.sub(r"ROTATION_MULTIPLIERS = \d+;", "ROTATION_MULTIPLIERS = %d;" % other, package)
    with open(os.path.join(folder, "urc_pkg.sv"), "w") as handle:
        handle.write(package)
    single = build("control_single", "control_tb", [os.path.join(folder, "urc_pkg.sv")] + sources[1:])
    files, plusargs, _ = control_case(14, BUSY_SCHEDULE[:2], 0.02, multipliers=other)
    write_files(files)
    passed &= simulate(single, plusargs + ["+ready=100"])
    return passed


def write_files(files):
    for name, lines in files.items():
        with open(os.path.join(BUILD, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


IDLE = 1 << 65
RESET = 1 << 66


def smoke_case(seed, symbols, frame_slot=3, dmrs_map=0x0004, cdm2=False, table=None, lost=(), idle=False,
               reset_at=None):
    generator = random.Random(seed)
    config = partition.PartitionConfig(dmrs_map=dmrs_map, n_id=generator.randrange(1 << 16), cdm2=cdm2,
                                       mod_table=table or [2] * partition.BLOCKS, mod_commit_slot=frame_slot,
                                       retire_timeout=3000 if idle else 0x10000)
    model = partition.Partition(config)
    before_reset = []
    beats = []
    for symbol in symbols:
        for start in range(0, 273, 8):
            count = min(8, 273 - start)
            if (symbol, start) == reset_at:
                before_reset = model.blocks
                model = partition.Partition(config)
                beats.append("%017x" % RESET)
            for antenna in range(4):
                prbs = [decompress.compress_prb(generator.randrange(3, 6),
                                                [generator.randint(-200, 200) for _ in range(24)])
                        for _ in range(count)]
                if (symbol, start, antenna) in lost:
                    continue
                for data, last in link.section_beats(antenna, symbol, frame_slot, 9, start, prbs):
                    model.ul_beat(data, last)
                    beats.append("%017x" % (int(last) << 64 | data))
    if idle:
        model.idle_timeout()
        beats.append("%017x" % IDLE)
    expected = []
    for block, symbol, emitted in before_reset + model.blocks:
        for k in range(0, len(emitted), 2):
            even = emitted[k]
            odd = emitted[k + 1]
            last = int(k + 2 == len(emitted))
            data = re_word(odd[2:]) << 32 | re_word(even[2:])
            expected.append("%021x" % (last << 80 | symbol << 76 | even[1] << 64 | data))
    writes = ["%010x" % (word << 32 | value) for word, value in config.register_writes()]
    registers = ["%08x" % model.cfg_read(word) for word in (0x20, 0x21, 0x22, 0x23)]
    files = {"smoke_beats.hex": beats, "smoke_expected.hex": expected, "smoke_config.hex": writes,
             "smoke_registers.hex": registers}
    first = sum(len(emitted) // 2 for _, _, emitted in before_reset)
    plusargs = ["+beats=%d" % len(beats), "+expected=%d" % len(expected), "+writes=%d" % len(writes),
                "+updates=%d" % model.updates_issued, "+after_reset=%d" % first]
    return files, plusargs


TOP_ONLY = ("urc_top.sv", "urc_uplane_parser.sv", "urc_feed_link.sv", "urc_output_merge.sv", "urc_ahb_bridge.sv")


def part_sources():
    names = sorted(name for name in os.listdir(os.path.join(ROOT, "rtl"))
                   if name.endswith(".sv") and name != "urc_pkg.sv"
                   and name not in TOP_ONLY and not name.startswith("urc_top_"))
    sources = ["rtl/urc_pkg.sv"] + ["rtl/" + name for name in names]
    return sources + ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeram_256x128.sv", "tb/cells/asap7_cells.sv"]


def run_smoke(corrupt):
    files, plusargs = smoke_case(21, [2, 3, 4])
    if corrupt:
        lines = files["smoke_expected.hex"]
        lines[700] = lines[700][:-1] + "%x" % (int(lines[700][-1], 16) ^ 1)
    write_files(files)
    binary = build("smoke", "part_smoke_tb", part_sources() + [HERE + "/part_smoke_tb.sv"])
    passed = simulate(binary, plusargs)

    # boosted DMRS on two symbols, a mixed table, a lost section and a timeout at the end
    generator = random.Random(4)
    table = [generator.choice((1, 3)) for _ in range(partition.BLOCKS)]
    lost = {(3, 40, 2), (12, 272, 1), (12, 8, 3)}
    files, plusargs = smoke_case(22, [2, 3, 11, 12], 5, 0x0804, True, table, lost, True)
    write_files(files)
    passed &= simulate(binary, plusargs)

    # a core reset in the middle of the second symbol, then the first access right after it
    files, plusargs = smoke_case(23, [2, 3, 4], dmrs_map=0x0014, reset_at=(3, 136))
    write_files(files)
    passed &= simulate(binary, plusargs)
    return passed


TESTS = {
    "control": run_control,
    "smoke": run_smoke,
    "slicer": run_slicer,
    "dmrs": run_dmrs,
    "regs": run_regs,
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
