import collections
import os
import random
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan  # noqa: E402
from sims import liberty  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
INVERTER = "INVx1_ASAP7_75t_L"


TREES = {}


# cell functions as bit-parallel Python expressions, one bit a pattern
def compile_functions(paths):
    functions = {}
    for name, cell in liberty.read_cells(paths).items():
        for pin in cell.pins.values():
            text = pin.attributes.get("function")
            if pin.direction != "output" or not text or cell.ff or cell.latch or cell.statetable:
                continue
            tree = liberty.Expression(text).tree
            functions[(name, pin.name)] = eval(f"lambda v: {python_text(tree)}")
            TREES[(name, pin.name)] = tree
    return functions


def python_text(node):
    kind = node[0]
    if kind == "var":
        return f"v['{node[1]}']"
    if kind == "const":
        return "MASK" if node[1] else "0"
    if kind == "not":
        return f"(MASK ^ {python_text(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(node[1])} {operator} {python_text(node[2])})"


def is_state(master):
    name = master.getName()
    return master.isBlock() or re.match(r"(SDF|DFF|DHL|DLL|ICG|ASYNC)", name) is not None


def is_physical(master):
    return not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# Blocks of patterns with ones at 1/2, 3/4, 1/4, 7/8, 1/8, 31/32 and 1/32, so that long carries and wide
# gates are exercised as well as the balanced case.
BLOCKS = ((1, "or"), (1, "or"), (2, "or"), (2, "and"), (3, "or"), (3, "and"), (5, "or"), (5, "and"))


def source_value(key):
    generator = random.Random(key)
    size = PATTERNS // len(BLOCKS)
    value = 0
    for index, (words, operator) in enumerate(BLOCKS):
        block = generator.getrandbits(size)
        for _ in range(words - 1):
            other = generator.getrandbits(size)
            block = block | other if operator == "or" else block & other
        value |= block << (index * size)
    return value


# Random patterns on every register output, macro output, clock gate output and input port, the same
# in both designs because each is seeded by the name, then every net by its driving cell's function.
class Simulation:
    def __init__(self, block, functions):
        self.block = block
        self.values = {}
        self.order = []
        for bterm in block.getBTerms():
            if bterm.getIoType() == "INPUT" and bterm.getNet() is not None:
                self.values[bterm.getNet().getId()] = source_value("port " + bterm.getName())
        pending = collections.defaultdict(int)
        ready = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if is_physical(master):
                continue
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
            if is_state(master):
                for iterm in outputs:
                    self.values[iterm.getNet().getId()] = source_value(f"{inst.getName()} {iterm.getMTerm().getName()}")
                continue
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
            pending[inst.getId()] = len(inputs)
            if not inputs:
                ready.append(inst)
        consumers = collections.defaultdict(list)
        for inst in block.getInsts():
            if inst.getId() in pending:
                for iterm in inst.getITerms():
                    if iterm.isInputSignal() and iterm.getNet() is not None:
                        consumers[iterm.getNet().getId()].append(inst)
        known = list(self.values)
        for net_id in known:
            for inst in consumers[net_id]:
                pending[inst.getId()] -= 1
                if pending[inst.getId()] == 0:
                    ready.append(inst)
        while ready:
            inst = ready.pop()
            self.order.append(inst)
            values = {}
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    net = iterm.getNet()
                    values[iterm.getMTerm().getName()] = self.values.get(net.getId(), 0) if net else 0
            for iterm in inst.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                function = functions[(inst.getMaster().getName(), iterm.getMTerm().getName())]
                net_id = iterm.getNet().getId()
                self.values[net_id] = function(values)
                for consumer in consumers[net_id]:
                    pending[consumer.getId()] -= 1
                    if pending[consumer.getId()] == 0:
                        ready.append(consumer)
        self.position = {inst.getId(): index for index, inst in enumerate(self.order)}
        self.functions = functions
        left = [inst.getName() for inst in block.getInsts() if pending.get(inst.getId(), 0) > 0]
        if left:
            raise RuntimeError(f"eco: {len(left)} cells in a loop or without a driver, first {left[0]}")

    def value(self, net):
        return self.values.get(net.getId(), 0) if net is not None else 0

    def evaluate(self, inst, changed):
        values = {}
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                net = iterm.getNet()
                values[iterm.getMTerm().getName()] = changed.get(net.getId(), self.value(net)) if net else 0
        return {iterm.getNet().getId(): self.functions[(inst.getMaster().getName(), iterm.getMTerm().getName())](values)
                for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None}


# what each register, macro, clock gate and output port takes, by name
def endpoints(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_physical(master) or not is_state(master):
            continue
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if not iterm.isInputSignal() or pin in ("CLK", "clk", "SE", "SI") or iterm.getNet() is None:
                continue
            found[(inst.getName(), pin)] = iterm
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getNet() is not None:
            found[("port", bterm.getName())] = bterm
    return found


def useful(value):
    ones = bin(value).count("1")
    return 64 <= ones <= PATTERNS - 64


# Nets of the revision are matched to the base by their patterns: a register, macro or port by name,
# any other net by a base net of the same or the inverse function, and what is left is copied cell by
# cell from the revision.
class Patch:
    def __init__(self, block, revision, base_values, revision_values, label):
        self.block = block
        self.revision = revision
        self.base_values = base_values
        self.revision_values = revision_values
        self.label = label
        self.db = block.getDb()
        self.mapped = {}
        self.clones = {}
        self.strict = False
        self.verified = {}
        self.folder = None
        self.strict_mapped = {}
        self.strict_clones = {}
        self.touched = set()
        self.added_names = []
        self.net_names = []
        self.log = []
        self.reused = 0
        self.exact = {}
        self.copies = {}
        self.inverse = {}
        self.serial = 0
        for net in block.getNets():
            if net.getSigType() not in ("SIGNAL",) or net.isSpecial():
                continue
            source = driver(net)
            if source is None or is_state(source.getInst().getMaster()):
                continue
            value = base_values.value(net)
            if useful(value):
                self.exact.setdefault(value, net)
                self.copies.setdefault(value, []).append(net)
        for value, net in list(self.exact.items()):
            self.inverse.setdefault(MASK ^ value, net)

    # nets after a patched pin no longer carry the function that they were indexed with
    def forget_downstream(self, pin):
        pending = [pin.getInst()]
        seen = set()
        while pending:
            inst = pending.pop()
            if inst.getId() in seen or is_state(inst.getMaster()):
                continue
            seen.add(inst.getId())
            for item in inst.getITerms():
                if item.isOutputSignal() and item.getNet() is not None:
                    value = self.base_values.value(item.getNet())
                    for index in (self.exact, self.inverse):
                        for key in (value, MASK ^ value):
                            if key in index and index[key].getId() == item.getNet().getId():
                                del index[key]
                    pending.extend(load.getInst() for load in loads(item.getNet()))

    def name(self, unit, kind):
        while True:
            self.serial += 1
            name = f"{unit}eco_{self.label}_{kind}{self.serial}"
            if self.block.findInst(name) is None and self.block.findNet(name) is None:
                return name

    def new_net(self, unit):
        net = odb.dbNet_create(self.block, self.name(unit, "net"))
        self.net_names.append(net.getName())
        return net

    def reconnect(self, iterm, net):
        self.log.append((iterm, iterm.getNet()))
        iterm.disconnect()
        iterm.connect(net)

    def mark(self):
        return (len(self.log), len(self.added_names), len(self.net_names), set(self.mapped), set(self.clones),
                set(self.touched))

    # a refuted plan is taken out again, cells, nets and connections
    def undo(self, mark):
        log, cells, nets, mapped, clones, touched = mark
        for iterm, previous in reversed(self.log[log:]):
            iterm.disconnect()
            if previous is not None:
                iterm.connect(previous)
        for name in self.added_names[cells:]:
            inst = self.block.findInst(name)
            if inst is not None:
                odb.dbInst_destroy(inst)
        for name in self.net_names[nets:]:
            net = self.block.findNet(name)
            if net is not None:
                odb.dbNet_destroy(net)
        del self.log[log:], self.added_names[cells:], self.net_names[nets:]
        self.mapped = {key: value for key, value in self.mapped.items() if key in mapped}
        self.clones = {key: value for key, value in self.clones.items() if key in clones}
        self.touched = touched

    def new_inst(self, master_name, unit):
        master = self.db.findMaster(master_name)
        inst = odb.dbInst_create(self.block, master, self.name(unit, "cell"))
        self.added_names.append(inst.getName())
        return inst

    # the new cells that are still there
    @property
    def added(self):
        return [inst for inst in map(self.block.findInst, self.added_names) if inst is not None]

    def map_net(self, net):
        key = net.getId()
        pending = [net]
        while pending:
            current = pending[-1]
            if current.getId() in self.mapped:
                pending.pop()
                continue
            kind, detail = self.classify(current, prove=True)
            if kind in ("via", "copy"):
                missing = [item for item in detail if item.getId() not in self.mapped]
                if missing:
                    pending.extend(missing)
                    continue
            self.mapped[current.getId()] = self.build(current, kind, detail)
            pending.pop()
        return self.mapped[key]

    # how a revision net is taken over: ("base", net), ("inverse", net), ("via", [input]) for a buffer,
    # or ("copy", inputs)
    def classify(self, net, prove=False):
        for bterm in net.getBTerms():
            return "base", self.block.findBTerm(bterm.getName()).getNet()
        source = driver(net)
        if source is None:
            raise RuntimeError(f"eco: revision net {net.getName()} has no driver")
        inst = source.getInst()
        pin = source.getMTerm().getName()
        if is_state(inst.getMaster()):
            base_inst = self.block.findInst(inst.getName())
            if base_inst is None:
                raise RuntimeError(f"eco: revision register {inst.getName()} has no place in the base")
            base_net = base_inst.findITerm(pin).getNet()
            if base_net is None:
                base_net = scan.output_net(self.block, base_inst, pin)
            return "base", base_net
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if re.match(r"(BUF|HB)", inst.getMaster().getName()):
            return "via", inputs
        value = self.revision_values.value(net)
        if value in self.exact and not self.strict and (not prove or self.same(self.exact[value], net, False)):
            return "base", self.exact[value]
        if value in self.inverse and not self.strict and (not prove or self.same(self.inverse[value], net, True)):
            return "inverse", self.inverse[value]
        return "copy", inputs

    # a base net is taken for a revision net only once the two are proved equal
    def same(self, base_net, net, inverted):
        key = (base_net.getId(), net.getId(), inverted)
        if key not in self.verified:
            self.verified[key] = proved(base_net, net, self.folder, f"net_{len(self.verified)}", inverted)
        return self.verified[key]

    def build(self, net, kind, detail):
        if kind == "base":
            self.reused += 1
            return detail
        if kind == "via":
            return self.mapped[detail[0].getId()]
        unit = unit_of(driver(net).getInst().getName())
        if kind == "inverse":
            return self.inverter(detail, unit)
        return self.copy(net)

    def inverter(self, net, unit):
        cell = self.new_inst(INVERTER, unit)
        cell.findITerm("A").connect(net)
        out = self.new_net(unit)
        cell.findITerm("Y").connect(out)
        return out

    # the cells that taking over a revision net would add, without adding them
    def needed(self, net, found=None):
        found = set() if found is None else found
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current.getId() in self.mapped or current.getId() in seen:
                continue
            seen.add(current.getId())
            kind, detail = self.classify(current)
            if kind == "inverse":
                found.add(("inverse", detail.getId()))
            elif kind == "copy":
                found.add(("copy", driver(current).getInst().getId()))
                pending.extend(detail)
            elif kind == "via":
                pending.extend(detail)
        return found

    def copy(self, net):
        source = driver(net)
        inst = source.getInst()
        unit = unit_of(inst.getName())
        clone = self.clones.get(inst.getId())
        if clone is None:
            clone = self.new_inst(inst.getMaster().getName(), unit)
            self.clones[inst.getId()] = clone
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    clone.findITerm(iterm.getMTerm().getName()).connect(self.mapped[iterm.getNet().getId()])
        out = self.new_net(unit)
        clone.findITerm(source.getMTerm().getName()).connect(out)
        return out


def unit_of(name):
    head, separator, _ = name.rpartition("/")
    return head + separator


# cells left driving nothing once the changed registers take their new logic
def sweep(block, nets, touched):
    pending = [net.getName() for net in nets]
    removed = []
    while pending:
        net = block.findNet(pending.pop())
        if net is None or net.getBTerms() or loads(net):
            continue
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if any(is_state(inst.getMaster()) for inst in drivers):
            continue
        for inst in drivers:
            others = [iterm.getNet() for iterm in inst.getITerms()
                      if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getName() != net.getName()]
            if any(other.getBTerms() or loads(other) for other in others):
                continue
            inputs = [iterm.getNet().getName() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            pending.extend(inputs)
            touched.update(inputs)
            removed.append(inst.getName())
            odb.dbInst_destroy(inst)
            for other in others:
                odb.dbNet_destroy(other)
        if not list(net.getITerms()):
            odb.dbNet_destroy(net)
    return removed


def verilog_text(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog_text(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_text(node[1], names)} {operator} {verilog_text(node[2], names)})"


# the logic that drives a net back to registers, macros and ports, as Verilog assignments
def cone_assignments(net, prefix, leaves, lines):
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        wire = f"{prefix}{current.getId()}"
        if current.getBTerms():
            key = "port " + current.getBTerms()[0].getName()
            leaves.setdefault(key, f"leaf{len(leaves)}")
            lines.append(f"  assign {wire} = {leaves[key]};")
            continue
        source = driver(current)
        inst = source.getInst()
        if is_state(inst.getMaster()):
            key = f"{inst.getName()} {source.getMTerm().getName()}"
            leaves.setdefault(key, f"leaf{len(leaves)}")
            lines.append(f"  assign {wire} = {leaves[key]};")
            continue
        names = {}
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                names[iterm.getMTerm().getName()] = f"{prefix}{iterm.getNet().getId()}" if iterm.getNet() else "1'b0"
                if iterm.getNet() is not None:
                    pending.append(iterm.getNet())
        tree = TREES[(inst.getMaster().getName(), source.getMTerm().getName())]
        lines.append(f"  assign {wire} = {verilog_text(tree, names)};")
    return f"{prefix}{net.getId()}"


# A patch found on random patterns is proved on the whole cone by a SAT run in Yosys.
def proved(base_net, revision_net, folder, label, inverted=False):
    leaves = {}
    lines = []
    gate = cone_assignments(base_net, "b", leaves, lines)
    gold = cone_assignments(revision_net, "r", leaves, lines)
    wires = sorted({line.split()[1] for line in lines})
    text = ["module miter(" + ", ".join(["difference"] + sorted(leaves.values())) + ");"]
    text += [f"  input {name};" for name in sorted(leaves.values())]
    text += ["  output difference;"] + [f"  wire {name};" for name in wires] + lines
    text += [f"  assign difference = {gate} ^ {gold}{' ^ 1' if inverted else ''};", "endmodule", ""]
    path = os.path.join(folder, f"miter_{label}.v")
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {path}; hierarchy -top miter; proc; "
                             "sat -prove difference 0 -verify"], capture_output=True, text=True)
    return result.returncode == 0


def change_logic(block, revision, functions, label, folder):
    base_values = Simulation(block, functions)
    revision_values = Simulation(revision, functions)
    base_ends = endpoints(block)
    revision_ends = endpoints(revision)
    lost = [key for key in base_ends if key not in revision_ends and key[0] != "port" and not key[0].startswith("scan_lockup")]
    if lost:
        raise RuntimeError(f"eco: {len(lost)} base registers are not in the revision, first {lost[0]}")
    changed = []
    added = []
    for key, item in revision_ends.items():
        if key[0] == "port" and key[1].startswith("scan_out"):
            continue
        if key not in base_ends:
            added.append(key)
        elif base_values.value(base_ends[key].getNet()) != revision_values.value(item.getNet()):
            changed.append(key)

    patch = Patch(block, revision, base_values, revision_values, label)
    patch.folder = folder
    os.makedirs(folder, exist_ok=True)
    scan_enable = scan.port_net(block, "scan_en")
    flops = []
    for name, pin in added:
        inst = revision.findInst(name)
        if pin != "D" or inst.getMaster().getName() != scan.FLOP:
            raise RuntimeError(f"eco: the revision adds {name} {pin}, which is not a plain register")
        flop = odb.dbInst_create(block, block.getDb().findMaster(scan.SCAN_FLOP), name)
        flop.findITerm("SE").connect(scan_enable)
        out = patch.new_net(unit_of(name))
        flop.findITerm("QN").connect(out)
        patch.mapped[inst.findITerm("QN").getNet().getId()] = out
        flops.append(flop)

    # Each endpoint tries its plans, cheapest first, and keeps the first that the proof accepts. One that
    # none passes takes an exact copy of the revision's cone.
    os.makedirs(folder, exist_ok=True)
    old_nets = []
    patch.cost = collections.Counter()
    patch.plans = collections.Counter()
    patch.refuted = []
    for index, key in enumerate(added + changed):
        if key[0] == "port":
            raise RuntimeError(f"eco: output port {key[1]} changes, which the partition's frozen pins cannot take")
        iterm = block.findInst(key[0]).findITerm(key[1])
        revision_net = revision_ends[key].getNet()
        before = len(patch.added)
        plans = [(0, "whole", None)] if key in added else plan_endpoint(patch, base_values, iterm, revision_net)
        for attempt, plan in enumerate(plans):
            mark = patch.mark()
            olds = apply_plan(patch, iterm, revision_net, plan)
            if proved(iterm.getNet(), revision_net, folder, f"{index}_{attempt}"):
                old_nets += olds
                patch.plans[plan[1]] += 1
                break
            patch.undo(mark)
        else:
            patch.refuted.append(key)
            patch.strict = True
            patch.mapped, patch.strict_mapped = patch.strict_mapped, patch.mapped
            patch.clones, patch.strict_clones = patch.strict_clones, patch.clones
            old = iterm.getNet()
            patch.reconnect(iterm, patch.map_net(revision_net))
            old_nets.append(old)
            patch.mapped, patch.strict_mapped = patch.strict_mapped, patch.mapped
            patch.clones, patch.strict_clones = patch.strict_clones, patch.clones
            patch.strict = False
            patch.plans["copy"] += 1
            if not proved(iterm.getNet(), revision_net, folder, f"{index}_copy"):
                raise RuntimeError(f"eco: {key[0]} {key[1]} differs from the revision even as a copy of its cone")
        patch.cost[re.sub(r"\\\[\d+\\\]", "", key[0])] += len(patch.added) - before
    removed = sweep(block, [net for net in old_nets if net is not None], patch.touched)
    return changed, flops, patch, removed


AND2 = ("AND2x2_ASAP7_75t_L", ("A", "B"))
OR2 = ("OR2x2_ASAP7_75t_L", ("A", "B"))
OA21 = ("OA21x2_ASAP7_75t_L", ("A1", "A2", "B"))
AO21 = ("AO21x1_ASAP7_75t_L", ("A1", "A2", "B"))
EDGES = 60
OPERANDS = 60
TRIES = 12


# Cells of the base cone that feed nothing but this endpoint, nearest first.
def exclusive_cone(simulation, iterm, limit=400):
    net = iterm.getNet()
    cone = {}
    pending = [net]
    while pending and len(cone) < limit:
        current = pending.pop()
        source = driver(current) if current is not None else None
        if source is None or is_state(source.getInst().getMaster()) or source.getInst().getId() in cone:
            continue
        inst = source.getInst()
        cone[inst.getId()] = inst
        pending.extend(item.getNet() for item in inst.getITerms() if item.isInputSignal() and item.getNet() is not None)
    exclusive = {}
    for inst in sorted(cone.values(), key=lambda one: -simulation.position.get(one.getId(), -1)):
        own = True
        for output in inst.getITerms():
            if not output.isOutputSignal() or output.getNet() is None:
                continue
            if output.getNet().getBTerms():
                own = False
            for load in loads(output.getNet()):
                if load.getInst().getId() in exclusive:
                    continue
                if load.getInst().getId() == iterm.getInst().getId() and load.getMTerm().getName() == iterm.getMTerm().getName():
                    continue
                own = False
        if own:
            exclusive[inst.getId()] = inst
    return sorted(exclusive.values(), key=lambda one: -simulation.position[one.getId()])


def revision_cone(net, limit=3000):
    nets = {}
    pending = [net]
    while pending and len(nets) < limit:
        current = pending.pop()
        if current.getId() in nets:
            continue
        nets[current.getId()] = current
        source = driver(current)
        if source is None or is_state(source.getInst().getMaster()):
            continue
        pending.extend(item.getNet() for item in source.getInst().getITerms() if item.isInputSignal() and item.getNet() is not None)
    return list(nets.values())


# A changed endpoint is either given the revision's whole cone, or its base cone is kept and one input
# pin inside it is taken over directly or through one gate from nets of the revision, whichever adds
# fewer cells.
def plan_endpoint(patch, simulation, iterm, revision_net):
    new = patch.revision_values.value(revision_net)
    whole = (len(patch.needed(revision_net)), "whole", None)
    operands = []
    for net in revision_cone(revision_net):
        cost = patch.needed(net)
        value = patch.revision_values.value(net)
        operands.append((len(cost), value, cost, net, False))
        operands.append((len(cost) + 1, MASK ^ value, cost | {("inverter", net.getId())}, net, True))
    operands.sort(key=lambda item: item[0])

    cone = exclusive_cone(simulation, iterm)
    edges = [iterm]
    for inst in cone[:EDGES]:
        edges += [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
    found = []
    for pin in edges:
        zero, one = forced(simulation, cone, pin.getInst(), pin, iterm, 0), forced(simulation, cone, pin.getInst(), pin, iterm, MASK)
        if (new ^ zero) & (new ^ one):
            continue
        need_one = (MASK ^ (new ^ one)) & (new ^ zero)
        need_zero = (MASK ^ (new ^ zero)) & (new ^ one)
        here = simulation.value(pin.getNet())
        direct = [item for item in operands if item[1] & need_zero == 0 and need_one & ~item[1] & MASK == 0]
        found += [(item[0], "direct", (pin, item[3], item[4], None, None)) for item in direct[:2]]
        if need_one & ~here & MASK == 0:
            keep = need_zero & here
            fitting = [item for item in operands if item[1] & keep == 0][:OPERANDS]
            found += [(item[0] + 1, "and", (pin, item[3], item[4], None, None))
                      for item in fitting if need_one & ~item[1] & MASK == 0][:2]
            for index, first in enumerate(fitting):
                for second in fitting[index + 1:]:
                    if need_one & ~(first[1] | second[1]) & MASK == 0:
                        found.append((len(first[2] | second[2]) + 1, "oa", (pin, first[3], first[4], second[3], second[4])))
        if need_zero & here == 0:
            add = need_one & ~here & MASK
            fitting = [item for item in operands if add & ~item[1] & MASK == 0][:OPERANDS]
            found += [(item[0] + 1, "or", (pin, item[3], item[4], None, None))
                      for item in fitting if item[1] & need_zero == 0][:2]
            for index, first in enumerate(fitting):
                for second in fitting[index + 1:]:
                    if first[1] & second[1] & need_zero == 0:
                        found.append((len(first[2] | second[2]) + 1, "ao", (pin, first[3], first[4], second[3], second[4])))
    found = sorted((plan for plan in found if plan[0] < whole[0]), key=lambda plan: plan[0])[:TRIES]
    return found + [whole]


def forced(simulation, cone, inst, pin, endpoint, value):
    if pin.getInst().getId() == endpoint.getInst().getId() and pin.getMTerm().getName() == endpoint.getMTerm().getName():
        return value
    overrides = {}
    values = {}
    for item in inst.getITerms():
        if item.isInputSignal() and item.getNet() is not None:
            values[item.getMTerm().getName()] = simulation.value(item.getNet())
    values[pin.getMTerm().getName()] = value
    for item in inst.getITerms():
        if item.isOutputSignal() and item.getNet() is not None:
            function = simulation.functions[(inst.getMaster().getName(), item.getMTerm().getName())]
            overrides[item.getNet().getId()] = function(values)
    start = simulation.position[inst.getId()]
    for other in sorted(cone, key=lambda one: simulation.position[one.getId()]):
        if simulation.position[other.getId()] <= start:
            continue
        if any(item.isInputSignal() and item.getNet() is not None and item.getNet().getId() in overrides
               for item in other.getITerms()):
            overrides.update(simulation.evaluate(other, overrides))
    return overrides.get(endpoint.getNet().getId(), simulation.value(endpoint.getNet()))


def apply_plan(patch, iterm, revision_net, plan):
    cost, kind, detail = plan
    if iterm.getNet() is not None:
        patch.touched.add(iterm.getNet().getName())
    if kind == "whole":
        target = patch.map_net(revision_net)
        old = iterm.getNet()
        patch.reconnect(iterm, target)
        return [old]
    pin, first, first_inverted, second, second_inverted = detail
    unit = unit_of(pin.getInst().getName())
    operands = []
    for net, inverted in ((first, first_inverted), (second, second_inverted)):
        if net is None:
            continue
        mapped = patch.map_net(net)
        operands.append(patch.inverter(mapped, unit) if inverted else mapped)
    here = pin.getNet()
    patch.touched.add(here.getName())
    patch.forget_downstream(pin)
    if kind == "direct":
        patch.reconnect(pin, operands[0])
        return [here]
    master, names = {"and": AND2, "or": OR2, "oa": OA21, "ao": AO21}[kind]
    gate = patch.new_inst(master, unit)
    for name, net in zip(names, operands + [here]):
        gate.findITerm(name).connect(net)
    out = patch.new_net(unit)
    gate.findITerm("Y").connect(out)
    patch.reconnect(pin, out)
    return []


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# New cells go where the pins that they join are, found by a few rounds of averaging over their
# nets; clock, scan enable and other wide nets do not pull. A new cell whose output drives base pins
# alone joins the base's logic there, and stands beside those pins: averaged with the other new cells,
# revision B's gates into the four banks' chip-enable registers came to rest between the banks, 20 to
# 50 um from each register (run 098's first eco).
def place_cells(block, cells):
    new = {inst.getId() for inst in cells}
    places = {}
    anchored = set()
    for inst in cells:
        sinks = [other for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None
                 for other in loads(iterm.getNet())]
        if sinks and all(other.getInst().getId() not in new for other in sinks) and not is_state(inst.getMaster()):
            places[inst.getId()] = mean([centre(other.getInst()) for other in sinks])
            anchored.add(inst.getId())
    for inst in cells:
        if inst.getId() in anchored:
            continue
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > 30:
                continue
            points += [centre(other.getInst()) for other in net.getITerms() if other.getInst().getId() not in new]
            points += [bterm_centre(bterm) for bterm in net.getBTerms()]
        places[inst.getId()] = mean(points) if points else None
    for _ in range(20):
        for inst in cells:
            if inst.getId() in anchored:
                continue
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > 30:
                    continue
                for other in net.getITerms():
                    owner = other.getInst()
                    if owner.getId() == inst.getId():
                        continue
                    point = places.get(owner.getId()) if owner.getId() in new else centre(owner)
                    if point is not None:
                        points.append(point)
            if points:
                places[inst.getId()] = mean(points)
    core = block.getCoreArea()
    for inst in cells:
        x, y = places[inst.getId()] or ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        x = min(max(int(x - width / 2), core.xMin()), core.xMax() - width)
        y = min(max(int(y - height / 2), core.yMin()), core.yMax() - height)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")


def bterm_centre(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def mean(points):
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


# The legalizer sees every base cell as firm, so that only the new cells take free sites.
def legalize(design, block, cells):
    new = {inst.getId() for inst in cells}
    held = []
    for inst in block.getInsts():
        if inst.getId() not in new and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("FIRM")
            held.append(inst)
    design.evalTclString("detailed_placement")
    for inst in held:
        inst.setPlacementStatus("PLACED")


def remove_fill(block):
    fill = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
    for inst in fill:
        odb.dbInst_destroy(inst)
    return len(fill)


# flops that take an input port or drive an output port through buffers alone
def port_registers(block):
    found = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL" or bterm.getNet() is None or bterm.getName().startswith(("scan_", "clk")):
            continue
        pending = [bterm.getNet()]
        seen = set()
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                name = inst.getMaster().getName()
                if name.startswith(("SDF", "DFF")) and iterm.getMTerm().getName() in ("D", "QN"):
                    found.add(inst.getName())
                elif re.match(r"(BUF|INV|HB)", name):
                    other = [item.getNet() for item in inst.getITerms()
                             if item.getNet() is not None and item.getSigType() == "SIGNAL" and item != iterm]
                    pending.extend(other)
    return found


# clock leaves whose path to the clock port passes no clock gate
def ungated_leaves(block, avoid):
    leaves = {}
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDF"):
            continue
        net = inst.findITerm("CLK").getNet()
        if net is not None:
            leaves.setdefault(net.getName(), []).append(inst)
    usable = {}
    for name, sinks in leaves.items():
        if any(inst.getName() in avoid for inst in sinks):
            continue
        net = block.findNet(name)
        gated = False
        while True:
            source = driver(net)
            if source is None:
                break
            if source.getInst().getMaster().getName().startswith("ICG"):
                gated = True
                break
            net = source.getInst().findITerm("A").getNet()
        if not gated and net.getBTerms():
            usable[name] = sinks
    return usable


# Each new flop takes the nearest sink's leaf, moves beside that sink and follows it in its scan chain.
# A leaf takes a few new sinks at most, because its buffer stays as it is. In run 096 each flop stayed
# where its logic had placed it, up to 29 um from its leaf, and one leaf that took six such stubs rose
# to 91.4 ps of clock slew at TT against the limit of 60.
LEAF_SINKS_ADDED = 4

# A leaf takes new sinks only if its base slew at SS on the routed parasitics is at most 48 ps, 80% of the
# specification's 60 ps clock slew limit at TT. In run 098's first build, clknet_leaf_268_clk_core_regs
# (60.4 ps at SS in the base, the second highest of 556 leaves) took three new sinks beside its own and
# reached 73.4 ps at TT.
LEAF_SLEW_MAX = 48.0


def quiet_leaves(leaves, path):
    slews = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 2:
                raise RuntimeError(f"eco: unread line in {path}: {line.strip()}")
            slews[fields[0]] = float(fields[1])
    missing = [name for name in leaves if name not in slews]
    if missing:
        raise RuntimeError(f"eco: {len(missing)} ungated leaves have no base slew in {path}, first {missing[0]}")
    return {name: sinks for name, sinks in leaves.items() if slews[name] <= LEAF_SLEW_MAX}


def scan_successors(inst):
    return [iterm for iterm in inst.findITerm("QN").getNet().getITerms()
            if iterm.getMTerm().getName() == "SI" or iterm.getInst().getName().startswith("scan_lockup")]


# A new flop goes into the chain right after its sink, so the last flop of a chain, whose output leaves
# on a scan_out port, cannot be a sink.
def join_leaves(block, flops, leaves):
    joined = []
    taken = collections.Counter()
    for flop in flops:
        x, y = centre(flop)
        distance, leaf, sink = min(((abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y), name, inst)
                                    for name, sinks in leaves.items() if taken[name] < LEAF_SINKS_ADDED
                                    for inst in sinks if not inst.getName() in {one.getName() for one in flops}
                                    and scan_successors(inst)),
                                   key=lambda item: item[:2])
        taken[leaf] += 1
        flop.setLocation(*sink.getLocation())
        flop.findITerm("CLK").connect(block.findNet(leaf))
        flop.findITerm("SE").disconnect()
        flop.findITerm("SE").connect(sink.findITerm("SE").getNet())
        previous = sink.findITerm("QN").getNet()
        following = scan_successors(sink)
        if len(following) != 1:
            raise RuntimeError(f"eco: {sink.getName()} has {len(following)} scan successors")
        following[0].disconnect()
        following[0].connect(flop.findITerm("QN").getNet())
        flop.findITerm("SI").connect(previous)
        leaves[leaf].append(flop)
        joined.append((flop.getName(), leaf, sink.getName(), distance / block.getDbUnitsPerMicron()))
    return joined


# A base net that the eco gives more than LOADS_ADDED new loads gets a buffer that takes them over,
# because its driver was sized for the base's loads alone (revision A's done_3 flop, an SDFHx1, gained
# 21 and broke the slew limit). The buffer is placed among those loads on a free site.
LOADS_ADDED = 8
LOAD_BUFFER = "BUFx4f_ASAP7_75t_L"


def buffer_new_loads(design, patch, cells):
    new = {inst.getId() for inst in cells}
    gained = collections.defaultdict(list)
    for inst in cells:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None or net.getSigType() != "SIGNAL":
                continue
            source = driver(net)
            if source is not None and source.getInst().getId() not in new:
                gained[net.getName()].append(iterm)

    buffers = []
    for name, pins in sorted(gained.items()):
        if len(pins) <= LOADS_ADDED:
            continue
        unit = unit_of(pins[0].getInst().getName())
        buffer = patch.new_inst(LOAD_BUFFER, unit)
        buffer.findITerm("A").connect(patch.block.findNet(name))
        out = patch.new_net(unit)
        buffer.findITerm("Y").connect(out)
        for pin in pins:
            pin.disconnect()
            pin.connect(out)
        x, y = mean([centre(pin.getInst()) for pin in pins])
        buffer.setLocation(int(x - buffer.getMaster().getWidth() / 2), int(y - buffer.getMaster().getHeight() / 2))
        buffer.setPlacementStatus("PLACED")
        buffers.append((buffer, name, len(pins)))
    if buffers:
        legalize(design, patch.block, [buffer for buffer, _, _ in buffers])
    return buffers


# The new cells are sized and buffered for their placed wires by the resizer, with every base cell and
# every other base net held by dont_touch, so that no base cell changes. Revision B's first build (run 096)
# left that to the route repair's threshold swaps, and a new AO21x1 drove 34.1 fF across the die at
# 396.4 ps of slew.
def repair_new_nets(design, block, cells):
    new = {inst.getId() for inst in cells}
    driven = set()
    for inst in cells:
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                driven.add(iterm.getNet().getId())
    # A base net that now also drives new pins may be buffered too, since its driver was sized for the
    # base's loads alone: in run 098's first build the base NAND2x1 on fs_rd_valid reached four new gates at
    # the factor banks, 80 to 90 um away, with 504.5 ps of slew. Wide nets (scan enable and the like) and
    # clock nets stay held.
    for inst in cells:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if (iterm.isInputSignal() and net is not None and net.getSigType() == "SIGNAL"
                    and net.getITermCount() <= 30 and not net.getBTerms()):
                driven.add(net.getId())
    held_insts = [inst for inst in block.getInsts() if inst.getId() not in new]
    held_nets = [net for net in block.getNets() if net.getId() not in driven]
    for inst in held_insts:
        inst.setDoNotTouch(True)
    for net in held_nets:
        net.setDoNotTouch(True)
    names = {inst.getName() for inst in block.getInsts()}
    masters = {inst.getName(): inst.getMaster().getName() for inst in cells}
    design.evalTclString("estimate_parasitics -placement")
    failure = f"{os.environ['PART_DIR']}/report/6_1_eco_repair_error.txt"

    def repair():
        if os.path.exists(failure):
            os.remove(failure)
        design.evalTclString(f"if {{[catch {{repair_design -slew_margin 20 -cap_margin 20}} message]}} "
                             f"{{set stream [open {failure} w]; puts $stream $message; close $stream}}")
        if not os.path.exists(failure):
            return None
        message = open(failure).read().strip()
        os.remove(failure)
        return message

    # A held base cell on a repaired net stops the resizer where it would put a buffer ahead of that
    # cell's pin (RSZ-3006): so it stopped revision B's repair on run 102's base half-way, on fs_rd_valid,
    # and left a new OR4x1 driving 19 gates at 331 ps. The repair is then run again with the base cells on
    # the repaired nets free, and any of them that the resizer gives another size gets its own back.
    message = repair()
    if message is not None:
        print(f"eco: the repair of the new nets stopped ({message}); run again with their base cells free")
        free_base = {}
        for net in block.getNets():
            if net.getId() in driven:
                for iterm in net.getITerms():
                    if iterm.getInst().getId() not in new:
                        free_base[iterm.getInst().getId()] = iterm.getInst()
        base_masters = {key: inst.getMaster() for key, inst in free_base.items()}
        for inst in free_base.values():
            inst.setDoNotTouch(False)
        message = repair()
        if message is not None:
            sys.exit(f"eco: the repair of the new nets stopped again: {message}")
        restored = 0
        for key, inst in free_base.items():
            if inst.getMaster().getName() != base_masters[key].getName():
                inst.swapMaster(base_masters[key])
                restored += 1
        print(f"eco: base cells freed for the repair {len(free_base)}, given their own size back {restored}")
    for inst in held_insts:
        inst.setDoNotTouch(False)
    for net in held_nets:
        net.setDoNotTouch(False)
    added = [inst for inst in block.getInsts() if inst.getName() not in names]
    resized = [(inst.getName(), masters[inst.getName()], inst.getMaster().getName()) for inst in cells
               if inst.getMaster().getName() != masters[inst.getName()]]
    return added, resized


def signal_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]


# A base net taken over by the new cells may have copies of the same function behind buffers, and each
# new input takes the copy whose driver is nearest.
def nearest_copies(patch, cells):
    moved = 0
    for inst in cells:
        x, y = centre(inst)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None or net.getSigType() != "SIGNAL":
                continue
            copies = patch.copies.get(patch.base_values.value(net), [])
            if len(copies) < 2 or net.getId() not in {other.getId() for other in copies}:
                continue

            def distance(other):
                source = driver(other)
                if source is None:
                    return float("inf")
                px, py = centre(source.getInst())
                return abs(px - x) + abs(py - y)

            best = min(copies, key=distance)
            if best.getId() != net.getId() and patch.same(best, net, False):
                iterm.disconnect()
                iterm.connect(best)
                patch.touched.add(net.getName())
                moved += 1
    return moved


if __name__ == "__main__":
    part_dir = os.environ["PART_DIR"]
    label = os.environ["ECO_LABEL"]
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"set input_db {os.path.relpath(os.environ['ECO_BASE_DB'], part_dir)}")
    design.evalTclString("source flow/common/load_corners.tcl")
    block = design.getBlock()
    revision_db = odb.dbDatabase.create()
    odb.read_db(revision_db, os.environ["ECO_SYNTH_DB"])
    revision = revision_db.getChip().getBlock()
    functions = compile_functions(os.environ["SLOW_LIBS"].split())

    # fill out, routing state in, then the logic
    print(f"eco {label}: fill cells removed {remove_fill(block)}")
    wired = {net.getName() for net in block.getNets() if net.getWire() is not None}
    design.evalTclString("global_route -start_incremental")
    changed, flops, patch, removed = change_logic(block, revision, functions, label, f"{part_dir}/log/eco_proof")
    removed = [name for name in removed if f"eco_{label}_" not in name]
    print(f"eco {label}: endpoints changed {len(changed)}, registers added {len(flops)}, "
          f"cells added {len(patch.added)}, base nets reused {patch.reused}, cells removed {len(removed)}")
    print(f"eco {label}: plans " + ", ".join(f"{kind} {count}" for kind, count in sorted(patch.plans.items())))
    print(f"eco {label}: endpoints proved equal to the revision {len(changed) + len(flops)}, "
          f"of them by an exact copy of the revision's cone {len(patch.refuted)}")
    for name, pin in patch.refuted:
        print(f"eco {label}: no plan proved at {name} {pin}, cone copied")
    for name, count in sorted(patch.cost.items()):
        print(f"eco {label}: cells for {name} {count}")
    for name in removed:
        print(f"eco {label}: removed {name}")

    # New flops go on ungated leaves without port registers, beside a sink of the leaf, and into its
    # chain; the new gates then go beside the logic and the flops that they join.
    new_cells = patch.added + flops
    place_cells(block, new_cells)
    avoid = port_registers(block)
    leaves = ungated_leaves(block, avoid)
    print(f"eco {label}: port registers {len(avoid)}, ungated leaves without them {len(leaves)}")
    leaves = quiet_leaves(leaves, os.environ["ECO_LEAF_SLEWS"])
    print(f"eco {label}: of them with base slew at SS at most {LEAF_SLEW_MAX} ps {len(leaves)}")
    for name, leaf, sink, distance in join_leaves(block, flops, leaves):
        print(f"eco {label}: {name} on {leaf} beside {sink}, after it in its chain, moved {distance:.1f} um")
    place_cells(block, patch.added)
    legalize(design, block, new_cells)
    print(f"eco {label}: inputs moved to a nearer copy of their net {nearest_copies(patch, patch.added)}")
    units = block.getDbUnitsPerMicron()
    for buffer, name, count in buffer_new_loads(design, patch, new_cells):
        x, y = centre(buffer)
        print(f"eco {label}: {buffer.getName()} takes the {count} new loads of {name}, at {x / units:.2f} {y / units:.2f} um")
        new_cells.append(buffer)

    added, resized = repair_new_nets(design, block, new_cells)
    for name, before, after in resized:
        print(f"eco {label}: {name} resized from {before} to {after} for its placed wires")
    for inst in added:
        print(f"eco {label}: {inst.getName()} ({inst.getMaster().getName()}) added by the repair of the new nets")
    new_cells += added
    if added or resized:
        legalize(design, block, new_cells)

    block.globalConnect(False, False)
    design.evalTclString("check_placement -verbose")
    design.evalTclString("global_route -end_incremental")

    # the changed nets lose their old wires, so that the detailed route takes them up again
    touched = {net.getName() for inst in new_cells for net in signal_nets(inst)}
    touched |= patch.touched

    # The incremental global route takes the wires off base nets that it routes again around the new
    # cells. In revision B's first eco 14 such nets were left out of the list and stayed open.
    unwired = {name for name in wired if block.findNet(name) is not None and block.findNet(name).getWire() is None}
    print(f"eco {label}: base nets whose wires the incremental global route took off {len(unwired - touched)}")
    touched |= unwired
    rewired = 0
    for name in sorted(touched):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            rewired += 1
    print(f"eco {label}: nets to route {len(touched)}, of them with old wires {rewired}")
    with open(f"{part_dir}/report/6_1_eco_nets.txt", "w") as report:
        report.write("".join(f"{name}\n" for name in sorted(touched)))
    with open(f"{part_dir}/report/6_1_eco_cells.txt", "w") as report:
        report.write("".join(f"{name}\n" for name in sorted(inst.getName() for inst in new_cells)))
    design.writeDb(f"{part_dir}/6_1_eco.odb")
