import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow/part")
import scan

BAND_UM = 12.0

top_dir = os.environ["TOP_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{top_dir}/3_1_global_place.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


# clock port behind a flop, through clock gates and buffers
def clock_port(net):
    while net is not None and not net.getBTerms():
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        pin = "CLK" if drivers[0].getMaster().getName().startswith("ICG") else "A"
        net = drivers[0].findITerm(pin).getNet() if drivers[0].findITerm(pin) else None
    return net.getBTerms()[0].getName() if net is not None else None


# one path through the placed flops, in bands from south to north, west to east and back
def snake(flops):
    band = int(BAND_UM * dbu)

    def key(inst):
        x, y = scan.location(inst)
        row = int(y // band)
        return row, x if row % 2 == 0 else -x

    return sorted(flops, key=key)


# a synchronizer's second stage follows its first, so no chain ends on a first stage
def keep_synchronizers(order):
    pairs = {}
    for inst in order:
        if scan.synchronizer_first_stage(inst):
            second = re.sub(r"stage1(?=\$|$)", "q", inst.getName())
            pairs[inst.getName()] = block.findInst(second)
    moved = {second.getName() for second in pairs.values() if second is not None}
    result = []
    for inst in order:
        if inst.getName() in moved:
            continue
        result.append(inst)
        second = pairs.get(inst.getName())
        if second is not None:
            result.append(second)
    if len(result) != len(order):
        raise SystemExit(f"synchronizer stages lost in the chain order ({len(result)} of {len(order)})")
    return result


def lockup(name, clock, data, location):
    latch = odb.dbInst_create(block, block.getDb().findMaster(scan.LOCKUP), name)
    latch.findITerm("CLK").connect(scan.port_net(block, clock))
    latch.findITerm("D").connect(data)
    latched = odb.dbNet_create(block, f"{name}_q")
    latch.findITerm("Q").connect(latched)
    latch.setLocation(int(location[0]), int(location[1]))
    latch.setPlacementStatus("PLACED")
    return latched


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
domains = {}
for inst in flops:
    domains.setdefault(clock_port(inst.findITerm("CLK").getNet()), []).append(inst)
if set(domains) != {"clk_core", "clk_fab"}:
    raise SystemExit(f"scan flops clocked from {sorted(map(str, domains))}")

# Each chain ends on the core flop nearest its scan_in pin of u_part0, because that last hop is timed in
# the functional mode against the partition's port budget, while a hop between top flops has the cycle.
part_in = block.findInst("u_part0")
exits = []
candidates = [inst for inst in domains["clk_core"] if "_sync/" not in inst.getName()]
for index in range(scan.CHAINS):
    box = part_in.findITerm(f"scan_in[{index}]").getBBox()
    pin_x, pin_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    nearest = min(candidates, key=lambda inst: abs(scan.location(inst)[0] - pin_x) + abs(scan.location(inst)[1] - pin_y))
    candidates.remove(nearest)
    exits.append(nearest)

# The other core flops are cut from one path into equal chains. The few fabric flops lead the chain that
# passes nearest them, behind a lockup latch of their own, so that no chain mixes clocks elsewhere.
core = keep_synchronizers(snake([inst for inst in domains["clk_core"] if inst not in exits]))
fabric = keep_synchronizers(snake(domains["clk_fab"]))
total = len(core) + len(fabric)
bounds = [round(index * total / scan.CHAINS) for index in range(scan.CHAINS + 1)]
fabric_x = sum(scan.location(inst)[0] for inst in fabric) / len(fabric)
fabric_y = sum(scan.location(inst)[1] for inst in fabric) / len(fabric)


def distance(index):
    middle = core[(bounds[index] + bounds[index + 1]) // 2]
    x, y = scan.location(middle)
    return abs(x - fabric_x) + abs(y - fabric_y)


mixed = min(range(scan.CHAINS), key=distance)
chains = []
start = 0
for index in range(scan.CHAINS):
    size = bounds[index + 1] - bounds[index] - (len(fabric) if index == mixed else 0)
    end = start + size
    while 0 < end < len(core) and scan.synchronizer_first_stage(core[end - 1]):
        end += 1
    chains.append(core[start:end])
    start = end
if start != len(core):
    raise SystemExit(f"chains hold {start} of {len(core)} core flops")

# port, top flops, then the partitions as the RTL joins them
# The top's flops are clocked level with the partitions' registers, so the last one drives u_part0
# directly. A lockup latch there would open half a cycle late and miss the partition's scan_in budget.
lengths = []
for index, chain in enumerate(chains):
    chain = chain + [exits[index]]
    port = block.findBTerm(f"scan_in[{index}]").getNet()
    target = part_in.findITerm(f"scan_in[{index}]")
    target.disconnect()
    previous = port
    if index == mixed:
        for inst in fabric:
            inst.findITerm("SI").connect(previous)
            previous = scan.output_net(block, inst, "QN")
        previous = lockup(f"scan_lockup_fabric_{index}", "clk_fab", previous, scan.location(fabric[-1]))
    for inst in chain:
        inst.findITerm("SI").connect(previous)
        previous = scan.output_net(block, inst, "QN")
    target.connect(previous)
    lengths.append(len(chain) + (len(fabric) if index == mixed else 0))

block.globalConnect(False, False)
print(f"scan chains {len(lengths)}, top flops {sum(lengths)} ({len(fabric)} on clk_fab in chain {mixed}), "
      f"longest {max(lengths)}, shortest {min(lengths)}")
design.writeDb(f"{top_dir}/3_2_scan.odb")
