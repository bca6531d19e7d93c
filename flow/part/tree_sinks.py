import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
import scan

LOCKUP_CLOCK_BUFFER = "BUFx8_ASAP7_75t_L"


# buffers and inverters left driving nothing once their scan inputs are reconnected
def sweep_dead_buffers(block, nets):
    pending = list(nets)
    removed = 0
    while pending:
        net = pending.pop()
        if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not all(re.match(r"(BUF|INV)", inst.getMaster().getName()) for inst in drivers):
            continue
        for inst in drivers:
            pending.extend(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet())
            odb.dbInst_destroy(inst)
            removed += 1
        odb.dbNet_destroy(net)
    return removed


# Flops that share a clock leaf follow each other in a chain, so a shift between them sees no skew
# and needs no hold buffer. Leaves are taken in order of their centre across the core, cut into
# chains of equal length, and each chain runs north through its western leaves and back south.
def chain_order(flops):
    leaves = collections.defaultdict(list)
    for inst in flops:
        leaves[inst.findITerm("CLK").getNet().getName()].append(inst)

    def centre(members):
        points = [scan.location(inst) for inst in members]
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)

    ordered = []
    for members in sorted(leaves.values(), key=lambda members: centre(members)[0]):
        ordered.extend(sorted(members, key=lambda inst: scan.location(inst)[1]))

    size = len(ordered) / scan.CHAINS
    chains = []
    for index in range(scan.CHAINS):
        piece = ordered[round(index * size):round((index + 1) * size)]
        groups = collections.defaultdict(list)
        for inst in piece:
            groups[inst.findITerm("CLK").getNet().getName()].append(inst)
        groups = sorted(groups.values(), key=lambda members: centre(members)[0])
        half = len(groups) // 2
        chain = []
        for members in sorted(groups[:half], key=lambda members: centre(members)[1]):
            chain.extend(sorted(members, key=lambda inst: scan.location(inst)[1]))
        for members in sorted(groups[half:], key=lambda members: -centre(members)[1]):
            chain.extend(sorted(members, key=lambda inst: -scan.location(inst)[1]))
        if len(chain) > 1 and scan.synchronizer_first_stage(chain[-1]):
            chain[-1], chain[-2] = chain[-2], chain[-1]
        chains.append(chain)
    return chains


def restitch(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() == scan.SCAN_FLOP]
    freed = []
    for inst in flops:
        iterm = inst.findITerm("SI")
        freed.append(iterm.getNet())
        iterm.disconnect()
    lengths = []
    breaks = []
    for index, chain in enumerate(chain_order(flops)):
        latch = block.findInst(f"scan_lockup_{index}")
        old = latch.findITerm("D").getNet()
        latch.findITerm("D").disconnect()
        freed.append(old)
        previous = block.findNet(f"scan_in_{index}_buffered")
        for inst in chain:
            inst.findITerm("SI").connect(previous)
            previous = scan.output_net(block, inst, "QN")
        latch.findITerm("D").connect(previous)
        lengths.append(len(chain))
        breaks.append(sum(1 for a, b in zip(chain, chain[1:])
                          if a.findITerm("CLK").getNet() != b.findITerm("CLK").getNet()))
    removed = sweep_dead_buffers(block, [net for net in freed if net is not None])
    return lengths, breaks, removed


# The lockup latches take the clock from the root, ahead of the tree, so scan_out leaves early in the
# low phase and the latch still closes before the last flop of its chain launches again.
def lockup_clock(block):
    root = block.findBTerm("clk_core").getNet()
    loads = [iterm for iterm in root.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and re.match(r"BUF", loads[0].getInst().getMaster().getName()):
        root = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()][0].getNet()
    latches = [block.findInst(f"scan_lockup_{index}") for index in range(scan.CHAINS)]
    net = odb.dbNet_create(block, "scan_lockup_clock")
    net.setSigType("CLOCK")
    buffer = odb.dbInst_create(block, block.getDb().findMaster(LOCKUP_CLOCK_BUFFER), "scan_lockup_clock_buffer")
    buffer.findITerm("A").connect(root)
    buffer.findITerm("Y").connect(net)
    xs = [scan.location(latch)[0] for latch in latches]
    buffer.setLocation(int(sum(xs) / len(xs)), block.getCoreArea().yMin())
    buffer.setPlacementStatus("PLACED")
    for latch in latches:
        latch.findITerm("CLK").disconnect()
        latch.findITerm("CLK").connect(net)
    return root.getName()


# The SRAMs were left off the tree, which would have clocked them on a tree of their own, late
# against their input registers. Each SRAM takes the leaf that clocks most of its wrapper's registers,
# through a buffer of its own of the leaf driver's type, fed from the same net as that driver, so
# it is clocked level with those registers. Its clock pin is as heavy as some 40 flops, and on the
# leaf itself it slowed the clock edge to 121 ps at the typical corner.
def sram_clocks(block):
    joined = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        wrapper = inst.getName().rsplit("/", 1)[0] + "/"
        leaves = collections.Counter()
        for flop in block.getInsts():
            if flop.getName().startswith(wrapper) and flop.getMaster().getName() == scan.SCAN_FLOP:
                leaves[flop.findITerm("CLK").getNet().getName()] += 1
        leaf = block.findNet(leaves.most_common(1)[0][0])
        driver = [iterm.getInst() for iterm in leaf.getITerms() if iterm.isOutputSignal()][0]
        parent = driver.findITerm("A").getNet()

        name = inst.getName().replace("/", "_")
        net = odb.dbNet_create(block, f"{name}_clock")
        net.setSigType("CLOCK")
        buffer = odb.dbInst_create(block, driver.getMaster(), f"{name}_clock_buffer")
        buffer.findITerm("A").connect(parent)
        buffer.findITerm("Y").connect(net)
        inst.findITerm("clk").connect(net)

        pin = inst.findITerm("clk").getBBox()
        micron = block.getDbUnitsPerMicron()
        if inst.getOrient() == "R0":
            x = inst.getBBox().xMin() - 3 * micron
        else:
            x = inst.getBBox().xMax() + micron
        buffer.setLocation(x, (pin.yMin() + pin.yMax()) // 2)
        buffer.setPlacementStatus("PLACED")
        joined.append(f"{inst.getName()} {leaf.getName()} {driver.getMaster().getName()}")
    return joined


if __name__ == "__main__":
    part_dir = os.environ["PART_DIR"]
    tech = Tech()
    design = Design(tech)
    design.readDb(f"{part_dir}/5_1_cts_tree.odb")
    lengths, breaks, removed = restitch(design.getBlock())
    root = lockup_clock(design.getBlock())
    leaves = sram_clocks(design.getBlock())
    for line in leaves:
        print(f"SRAM clock beside leaf: {line}")
    design.evalTclString("detailed_placement")
    print(f"lockup latches clocked from {root}")
    print(f"scan chains {len(lengths)}, flops {sum(lengths)}, longest {max(lengths)}, shortest {min(lengths)}")
    print(f"changes of clock leaf along the chains {sum(breaks)}, buffers removed {removed}")
    design.writeDb(f"{part_dir}/5_2_tree_sinks.odb")
