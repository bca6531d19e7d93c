import os
import re

import odb
from openroad import Design, Tech

FLOP = "DFFHQNx1_ASAP7_75t_L"
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
LOCKUP = "DLLx1_ASAP7_75t_L"
PORT_BUFFER = "BUFx2_ASAP7_75t_L"
CHAINS = 16


def port_net(block, name):
    bterm = block.findBTerm(name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


# every plain flop outside the reset synchronizer becomes a scan flop
def swap_flops(block):
    db = block.getDb()
    scan_master = db.findMaster(SCAN_FLOP)
    scan_enable = port_net(block, "scan_en")
    swapped = 0
    for inst in list(block.getInsts()):
        if inst.getMaster().getName() != FLOP:
            continue
        name = inst.getName()
        if "u_reset_sync" in name:
            continue
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
        odb.dbInst_destroy(inst)
        scan_inst = odb.dbInst_create(block, scan_master, name)
        for pin, net in nets.items():
            if net is not None:
                scan_inst.findITerm(pin).connect(net)
        scan_inst.findITerm("SE").connect(scan_enable)
        swapped += 1
    return swapped


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def output_net(block, inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_{pin}_scan")
        iterm.connect(net)
    return net


# tie cells and buffers that drove the scan outputs before stitching
def sweep_constant_drivers(block, nets):
    pending = list(nets)
    while pending:
        net = pending.pop()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if loads or net.getBTerms():
            continue
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        for inst in drivers:
            if not re.match(r"(TIELO|TIEHI|BUF)", inst.getMaster().getName()):
                continue
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            odb.dbInst_destroy(inst)
            pending.extend(inputs)
        odb.dbNet_destroy(net)


def synchronizer_first_stage(inst):
    return re.search(r"(^|/)stage1(\[|\$|$)", inst.getName()) is not None


# one vertical strip a chain, north through its west half and back south through its east half
def chain_order(flops):
    flops = sorted(flops, key=lambda inst: location(inst)[0])
    size = len(flops) / CHAINS
    chains = []
    for index in range(CHAINS):
        strip = flops[round(index * size):round((index + 1) * size)]
        half = len(strip) // 2
        west = sorted(strip[:half], key=lambda inst: location(inst)[1])
        east = sorted(strip[half:], key=lambda inst: -location(inst)[1])
        chain = west + east
        if len(chain) > 1 and synchronizer_first_stage(chain[-1]):
            chain[-1], chain[-2] = chain[-2], chain[-1]
        chains.append(chain)
    return chains


# a buffer at the pin, placed at the south edge of the core below it
def port_buffer(block, name, input_net, output_net, pin):
    buffer = odb.dbInst_create(block, block.getDb().findMaster(PORT_BUFFER), name)
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("Y").connect(output_net)
    buffer.setLocation(pin.xMin(), block.getCoreArea().yMin())
    buffer.setPlacementStatus("PLACED")


def stitch_chains(block):
    db = block.getDb()
    lockup_master = db.findMaster(LOCKUP)
    clock = port_net(block, "clk_core")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() == SCAN_FLOP]
    freed = []
    lengths = []
    for index, chain in enumerate(chain_order(flops)):
        in_term = block.findBTerm(f"scan_in[{index}]")
        previous = odb.dbNet_create(block, f"scan_in_{index}_buffered")
        port_buffer(block, f"scan_in_{index}_buffer", port_net(block, f"scan_in[{index}]"), previous,
                    in_term.getBPins()[0].getBBox())
        for inst in chain:
            inst.findITerm("SI").connect(previous)
            previous = output_net(block, inst, "QN")

        # lockup latch at the scan output
        out_term = block.findBTerm(f"scan_out[{index}]")
        out_net = out_term.getNet()
        for iterm in list(out_net.getITerms()):
            if iterm.isOutputSignal():
                iterm.disconnect()
                driven = odb.dbNet_create(block, f"scan_out_{index}_freed")
                iterm.connect(driven)
                freed.append(driven)
        pin = out_term.getBPins()[0].getBBox()
        latched = odb.dbNet_create(block, f"scan_out_{index}_latched")
        latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{index}")
        latch.findITerm("CLK").connect(clock)
        latch.findITerm("D").connect(previous)
        latch.findITerm("Q").connect(latched)
        latch.setLocation(pin.xMin(), block.getCoreArea().yMin())
        latch.setPlacementStatus("PLACED")
        port_buffer(block, f"scan_out_{index}_buffer", latched, out_net, pin)
        lengths.append(len(chain))
    sweep_constant_drivers(block, freed)
    block.globalConnect(False, False)
    return lengths


if __name__ == "__main__":
    part_dir = os.environ["PART_DIR"]
    tech = Tech()
    design = Design(tech)
    design.readDb(f"{part_dir}/4_1_global_place.odb")
    lengths = stitch_chains(design.getBlock())
    print(f"scan chains {len(lengths)}, flops {sum(lengths)}, longest {max(lengths)}, shortest {min(lengths)}")
    design.writeDb(f"{part_dir}/4_2_scan.odb")
