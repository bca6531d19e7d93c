import re
from dataclasses import dataclass, field

from sims import liberty
from sims.netlist import bits

SCAN_ENABLE_PIN = "SE"
SCAN_INPUT_PIN = "SI"


class TraceError(Exception):
    pass


@dataclass
class Stage:
    kind: str
    inverting: bool
    input_pin: str = ""
    output_pin: str = ""


@dataclass
class Segment:
    flops: list = field(default_factory=list)
    latches: list = field(default_factory=list)
    inverted: bool = False
    end: str = ""


def inversion(function, variable):
    expression = liberty.Expression(function)
    if expression.variables() != {variable}:
        return None
    if expression.evaluate({variable: 0}) == expression.evaluate({variable: 1}):
        return None
    return expression.evaluate({variable: 0}) == 1


# how a cell moves a scan bit from an input pin to an output pin in shift mode
def stages(cell):
    found = {}
    outputs = cell.outputs()
    inputs = cell.inputs()
    if not cell.ff and not cell.latch and not cell.statetable and len(inputs) == 1:
        for output in outputs:
            function = cell.pins[output].attributes.get("function")
            inverted = inversion(function, inputs[0]) if function else None
            if inverted is not None:
                found[inputs[0]] = Stage("wire", inverted, inputs[0], output)
    group = cell.ff or cell.latch
    if group is None:
        return found
    variables = group["variables"]
    for output in outputs:
        function = cell.pins[output].attributes.get("function", "")
        state = [variable for variable in variables if variable in liberty.Expression(function).variables()]
        if len(state) != 1:
            continue
        read = inversion(function, state[0])
        if read is None:
            continue
        if state[0] == variables[0]:
            loaded = group["next_state"] if cell.ff else group["data_in"]
        else:
            loaded = "!(" + (group["next_state"] if cell.ff else group["data_in"]) + ")"
        expression = liberty.Expression(loaded)
        if cell.ff:
            if SCAN_INPUT_PIN not in cell.pins or SCAN_ENABLE_PIN not in cell.pins:
                continue
            values = {name: 0 for name in expression.variables()}
            values[SCAN_ENABLE_PIN] = 1
            table = {}
            for others in range(1 << len(values)):
                point = {name: (others >> index) & 1 for index, name in enumerate(sorted(values))}
                point[SCAN_ENABLE_PIN] = 1
                table.setdefault(point[SCAN_INPUT_PIN], set()).add(expression.evaluate(point))
            if table.get(0) is None or len(table[0]) != 1 or len(table[1]) != 1 or table[0] == table[1]:
                continue
            loaded_inverted = table[0] == {1}
            found[SCAN_INPUT_PIN] = Stage("flop", loaded_inverted ^ read, SCAN_INPUT_PIN, output)
        else:
            pins = expression.variables()
            if len(pins) != 1:
                continue
            pin = pins.pop()
            found[pin] = Stage("latch", inversion(loaded, pin) ^ read, pin, output)
    return found


class Design:
    def __init__(self, modules, cells, directions, scan_out):
        self.modules = modules
        self.cells = cells
        self.directions = directions
        self.scan_out = scan_out
        self.stages = {name: stages(cell) for name, cell in cells.items()}
        self.graphs = {}
        self.memo = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(re.sub(r"\[\d+\]$", "", pin))
        ports = self.directions.get(cell, {})
        return ports.get(re.sub(r"\[\d+\]$", "", pin), (None,))[0]

    def pin_bits(self, cell, pin, expression, module):
        connected = bits(module, expression)
        if cell in self.modules:
            names = self.modules[cell].port_bits(pin)
        else:
            bounds = self.directions.get(cell, {}).get(pin, (None, None))[1]
            if bounds is None:
                names = [pin]
            else:
                step = -1 if bounds[0] >= bounds[1] else 1
                names = [f"{pin}[{index}]" for index in range(bounds[0], bounds[1] + step, step)]
        if len(names) != len(connected):
            raise TraceError(f"{module.name}: pin {pin} of a {cell} has {len(names)} bits and "
                             f"{len(connected)} connected")
        return list(zip(names, connected))

    # loads and drivers of every net in one module
    def graph(self, name):
        if name in self.graphs:
            return self.graphs[name]
        module = self.modules[name]
        loads = {}
        drivers = {}
        for instance in module.instances:
            for pin, expression in instance.connections.items():
                if expression is None:
                    continue
                for pin_bit, net in self.pin_bits(instance.cell, pin, expression, module):
                    direction = self.direction(instance.cell, pin)
                    if direction == "input":
                        loads.setdefault(net, []).append((instance, pin_bit))
                    elif direction == "output":
                        drivers.setdefault(net, []).append((instance, pin_bit))
        for target, source in module.assigns:
            for left, right in zip(bits(module, target), bits(module, source)):
                loads.setdefault(right, []).append((None, left))
        outputs = {bit for port, direction in module.directions.items() if direction == "output"
                   for bit in module.port_bits(port)}
        self.graphs[name] = (module, loads, drivers, outputs)
        return self.graphs[name]

    def output_net(self, module, instance, pin):
        expression = instance.connections.get(re.sub(r"\[\d+\]$", "", pin))
        if expression is None:
            return None
        for pin_bit, net in self.pin_bits(instance.cell, re.sub(r"\[\d+\]$", "", pin), expression, module):
            if pin_bit == pin:
                return net
        return None

    # the chain elements reached from a net through buffers, inverters and assigns
    def reach(self, name, net, inverted):
        module, loads, _, outputs = self.graph(name)
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs and re.fullmatch(rf"{self.scan_out}\[\d+\]|{self.scan_out}", current):
                found.append(("port", current, parity))
            for instance, pin in loads.get(current, []):
                if instance is None:
                    pending.append((pin, parity))
                    continue
                if instance.cell in self.modules:
                    found.append(("module", (instance, pin), parity))
                    continue
                stage = self.stages.get(instance.cell, {}).get(pin)
                if stage is None:
                    continue
                if stage.kind == "wire":
                    following = self.output_net(module, instance, stage.output_pin)
                    if following is not None:
                        pending.append((following, parity ^ stage.inverting))
                else:
                    found.append((stage.kind, (instance, stage), parity))
        return found

    # scan path inside a module from an input port bit to a scan output port bit
    def trace(self, name, start):
        key = (name, start)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None
        module, _, _, _ = self.graph(name)
        segment = Segment()
        net = start
        inverted = False
        visited = set()
        while True:
            candidates = []
            for kind, item, parity in self.reach(name, net, inverted):
                if kind == "module":
                    instance, pin = item
                    inner = self.trace(instance.cell, pin)
                    if inner is None:
                        continue
                    following = self.output_net(module, instance, inner.end)
                    if following is None:
                        continue
                    candidates.append((kind, (instance, inner, following), parity))
                else:
                    candidates.append((kind, item, parity))
            if not candidates:
                if net == start:
                    return None
                last = "/".join(filter(None, segment.flops[-1][:0:-1])) if segment.flops else start
                raise TraceError(f"{name}: the scan path from {start} stops after {len(segment.flops)} flops "
                                 f"at net {net}, the output of {last}")
            if len(candidates) > 1:
                described = ", ".join(describe(candidate) for candidate in candidates[:4])
                raise TraceError(f"{name}: the scan path from {start} forks at net {net} into {described}")
            kind, item, parity = candidates[0]
            if kind == "port":
                segment.end = item
                segment.inverted = parity
                break
            if kind == "module":
                instance, inner, following = item
                segment.flops += [(module_name, flop, f"{instance.name}/{prefix}" if prefix else instance.name)
                                  for module_name, flop, prefix in inner.flops]
                segment.latches += [(module_name, latch, f"{instance.name}/{prefix}" if prefix else instance.name)
                                    for module_name, latch, prefix in inner.latches]
                net = following
                inverted = parity ^ inner.inverted
                continue
            instance, stage = item
            if instance.name in visited:
                raise TraceError(f"{name}: the scan path from {start} loops at {instance.name}")
            visited.add(instance.name)
            if stage.kind == "flop":
                segment.flops.append((name, instance.name, ""))
            else:
                segment.latches.append((name, instance.name, ""))
            net = self.output_net(module, instance, stage.output_pin)
            if net is None:
                raise TraceError(f"{name}: {instance.name} has no net on {stage.output_pin}")
            inverted = parity ^ stage.inverting
        self.memo[key] = segment
        return segment


def describe(candidate):
    kind, item, _ = candidate
    if kind == "port":
        return f"port {item}"
    if kind == "module":
        return f"{item[0].name}/{item[1].end}"
    return f"{item[0].name}/{item[1].input_pin}"


# test enables of scan flops, clock gates and blocks that are not driven from the module's own scan enable port
def enable_faults(design, top, port="scan_en"):
    faults = []
    pending = [top]
    checked = set()
    while pending:
        name = pending.pop()
        if name in checked:
            continue
        checked.add(name)
        module, loads, drivers, _ = design.graph(name)
        sources = {}
        for target, source in module.assigns:
            for left, right in zip(bits(module, target), bits(module, source)):
                sources[left] = right

        def origin(net):
            seen = set()
            while net not in seen:
                seen.add(net)
                if net.startswith("1'b"):
                    return f"constant {net[3:]}"
                if module.directions.get(net) == "input":
                    return net
                if net in sources:
                    net = sources[net]
                    continue
                driving = drivers.get(net, [])
                if len(driving) != 1:
                    return "undriven" if not driving else "several drivers"
                instance, pin = driving[0]
                stage = [stage for stage in design.stages.get(instance.cell, {}).values()
                         if stage.kind == "wire" and stage.output_pin == pin and not stage.inverting]
                if not stage:
                    return instance.cell
                net = bits(module, instance.connections[stage[0].input_pin])[0]
            return "a loop"

        for instance in module.instances:
            if instance.cell in design.modules:
                pending.append(instance.cell)
                pins = [port] if port in instance.connections else []
            else:
                cell = design.cells.get(instance.cell)
                if cell is None:
                    continue
                pins = [pin.name for pin in cell.pins.values() if pin.attributes.get("clock_gate_test_pin") == "true"]
                if cell.ff and SCAN_INPUT_PIN in cell.pins and SCAN_ENABLE_PIN in cell.pins:
                    pins.append(SCAN_ENABLE_PIN)
            for pin in pins:
                expression = instance.connections.get(pin)
                found = origin(bits(module, expression)[0]) if expression is not None else "unconnected"
                if found != port:
                    faults.append((name, instance.name, pin, found))
    return faults
