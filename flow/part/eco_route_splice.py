import glob
import json
import os
import re
import shutil
import subprocess
import sys

import odb

# The routed nets' wiring from the scratch session goes into the revision's own database, which
# otherwise stays as the eco wrote it.
part_dir = os.environ["PART_DIR"]
report_dir = f"{part_dir}/report"
attempt = int(os.environ.get("ECO_ROUTE_ATTEMPT", "1"))
database = odb.dbDatabase.create()
odb.read_db(database, f"{part_dir}/6_1_eco.odb")
tech = database.getTech()
block = database.getChip().getBlock()
with open(f"{part_dir}/6_2_route_wires.json") as source:
    routing = json.load(source)


def block_via(name):
    via = block.findVia(name)
    if via is not None:
        return via
    via = odb.dbVia_create(block, name)
    for layer, x1, y1, x2, y2 in routing["vias"][name]:
        odb.dbBox_create(via, tech.findLayer(layer), x1, y1, x2, y2)
    print(f"eco route splice: via {name} added")
    return via


def layer_rule(net, rule):
    if rule is None:
        return None
    own = net.getNonDefaultRule()
    if own is None or own.getName() != rule[0]:
        sys.exit(f"eco route splice: {net.getName()} was routed with rule {rule[0]}, which it does not carry")
    return own.getLayerRule(tech.findLayer(rule[1]))


def rebuild(net, steps):
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if not steps:
        return
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for step in steps:
        kind = step[0]
        if kind == "path":
            _, layer, wire_type, rule = step
            rule = layer_rule(net, rule)
            if rule is None:
                encoder.newPath(tech.findLayer(layer), wire_type)
            else:
                encoder.newPath(tech.findLayer(layer), wire_type, rule)
        elif kind == "junction":
            _, start, wire_type, rule, extension, point = step
            rule = layer_rule(net, rule)
            arguments = [junctions[start]] + ([extension] if extension is not None else []) + [wire_type]
            arguments += [rule] if rule is not None else []
            (encoder.newPathExt if extension is not None else encoder.newPath)(*arguments)
            junctions[point] = junctions[start]
        elif kind == "point":
            junctions[step[3]] = encoder.addPoint(step[1], step[2])
        elif kind == "point_ext":
            junctions[step[4]] = encoder.addPoint(step[1], step[2], step[3])
        elif kind == "tech_via":
            junctions[step[2]] = encoder.addTechVia(tech.findVia(step[1]))
        elif kind == "via":
            junctions[step[2]] = encoder.addVia(block_via(step[1]))
        elif kind == "rect":
            encoder.addRect(*step[1:])
        elif kind == "iterm":
            encoder.addITerm(block.findInst(step[1]).findITerm(step[2]))
        elif kind == "bterm":
            encoder.addBTerm(block.findBTerm(step[1]))
    encoder.end()


for name, steps in sorted(routing["nets"].items()):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco route splice: {name} is not in the revision's database")
    rebuild(net, steps)
print(f"eco route splice: attempt {attempt}, {len(routing['nets'])} nets spliced")

# The router's checker looks again over the routed nets' extent on the spliced database, where every
# wire is a plain one, in a session of its own after this one has given its database back. A held net
# that meets a routed one in a marker is released for a fresh scratch session, as one that the router
# names is. The route passes only when neither the router nor the checker leaves a marker between a
# routed net and any other. Markers of one net alone are counted and left, because the checker also
# finds them on base nets that sign-off passes, where a via and the wire under it meet.
attempts = int(os.environ.get("ECO_ROUTE_ATTEMPTS", "4"))
xs = [step[1] for steps in routing["nets"].values() for step in steps if step[0] in ("point", "point_ext")]
ys = [step[2] for steps in routing["nets"].values() for step in steps if step[0] in ("point", "point_ext")]
margin = 2 * block.getDbUnitsPerMicron()
held = {net.getName().replace("\\", ""): net.getName() for net in block.getNets()
        if not net.isSpecial() and net.getName() not in routing["nets"] and net.getSigType() != "CLOCK"}
# A marker between two routed nets names no held net to release, so the held nets of the cells beside it
# are released instead, which gives the next attempt a different problem there: revision A's route on
# run 102's base met one corner spacing between two of its own nets.
block_units = block.getDbUnitsPerMicron()
window = 2 * block_units
cell_nets = []
for inst in block.getInsts():
    names = [held[term.getNet().getName().replace("\\", "")] for term in inst.getITerms()
             if term.getNet() is not None and term.getNet().getName().replace("\\", "") in held]
    if names:
        box = inst.getBBox()
        cell_nets.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), names))
check_report = f"{report_dir}/6_2_route_check_drc.rpt"
for name in glob.glob(f"{check_report}*") + (glob.glob(f"{report_dir}/6_2_route_check_drc_*.rpt") if attempt == 1 else []):
    os.remove(name)
odb.write_db(database, f"{part_dir}/6_2_route.odb")
odb.dbDatabase.destroy(database)
os.environ["ECO_ROUTE_BOX"] = f"{min(xs) - margin} {min(ys) - margin} {max(xs) + margin} {max(ys) + margin}"
sys.stdout.flush()
subprocess.run(["openroad", "-exit", "-no_init", "-threads", os.environ["THREADS"],
                os.path.join(os.path.dirname(__file__), "eco_route_drc.tcl")], check=True)
if not os.path.exists(check_report):
    sys.exit(f"eco route splice: the checker wrote no report {check_report}")
shutil.copyfile(check_report, f"{report_dir}/6_2_route_check_drc_{attempt}.rpt")

# marker classes
routed = {name.replace("\\", "") for name in routing["nets"]}
markers = {"routed and other": 0, "routed alone": 0, "one net": 0, "held alone": 0}
named = set()
for marker in open(check_report).read().split("violation type:")[1:]:
    if re.search(r"bbox = \([-\d.]+, [-\d.]+\) - \([-\d.]+, [-\d.]+\) on Layer \S+", marker) is None:
        sys.exit(f"eco route splice: unread marker in {check_report}: {marker.strip()}")
    nets = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", marker)}
    if len(nets) == 1:
        markers["one net"] += 1
    elif nets & routed and nets - routed:
        markers["routed and other"] += 1
        named |= {held[name] for name in nets - routed if name in held}
    elif nets & routed:
        markers["routed alone"] += 1
        x1, y1, x2, y2 = (round(float(value) * block_units) for value in re.search(
            r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", marker).groups())
        for cx1, cy1, cx2, cy2, names in cell_nets:
            if cx2 >= x1 - window and cx1 <= x2 + window and cy2 >= y1 - window and cy1 <= y2 + window:
                named |= set(names)
    else:
        markers["held alone"] += 1
print(f"eco route splice: attempt {attempt}, checker markers " + ", ".join(f"{kind} {count}" for kind, count in markers.items()))

if named and attempt < attempts:
    print(f"eco route splice: attempt {attempt}, held nets released at markers on routed nets: {' '.join(sorted(named))}")
    released_list = f"{report_dir}/6_2_route_released.txt"
    released = set(open(released_list).read().split()) if os.path.exists(released_list) else set()
    with open(released_list, "w") as output:
        output.write("".join(f"{name}\n" for name in sorted(released | named)))
    sys.stdout.flush()
    os.environ["ECO_ROUTE_ATTEMPT"] = str(attempt + 1)
    os.remove(f"{part_dir}/6_2_route.odb")
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-threads", os.environ["THREADS"],
                           os.path.join(os.path.dirname(__file__), "eco_route.py")])

router_markers = open(f"{report_dir}/6_2_route_drc.rpt").read().count("violation type:")
left = router_markers + markers["routed and other"] + markers["routed alone"]
if left:
    sys.exit(f"eco route splice: {router_markers} router violations and "
             f"{markers['routed and other'] + markers['routed alone']} checker markers on routed nets are left "
             f"after attempt {attempt}")
print(f"eco route splice: attempt {attempt}, no marker on a routed net")
