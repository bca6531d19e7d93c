#!/usr/bin/env python3
import argparse
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$')
LIST = re.compile(r'^\s*(values|index_1|index_2)\s*\(\s*"([^)]*)"\s*\)\s*;\s*$')
SKIPPED = re.compile(r'^\s*(capacitive_load_unit|library_features)\s*\(.*\)\s*;\s*$')


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


# Every table of every arc and every pin capacitance of a timing view, by pin, related pin, arc type
# and table. A line that the reader does not know stops it, so that a change of format is not passed.
def figures(path):
    found = {}
    stack = []
    arc = {}
    table = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or SKIPPED.match(line):
                continue

            group = GROUP.match(line)
            if group:
                stack.append(group.groups())
                if group.group(1) == "timing":
                    arc = {}
                table = {}
                continue

            if line.strip() == "}":
                if not stack:
                    sys.exit(f"{path}:{number}: unbalanced brace")
                kind = stack.pop()[0]
                pins = [name for group_kind, name in stack if group_kind == "pin"]
                if stack and stack[-1][0] == "timing" and kind != "timing":
                    if not pins or "values" not in table:
                        sys.exit(f"{path}:{number}: table {kind} without a pin or values")
                    key = (pins[-1], arc.get("related_pin", ""), arc.get("timing_type", ""), kind)
                    if key in found:
                        sys.exit(f"{path}:{number}: {' '.join(key)} appears twice")
                    found[key] = table
                    table = {}
                continue

            values = LIST.match(line)
            if values:
                if len(stack) < 2 or stack[-2][0] != "timing":
                    if values.group(1) == "index_1" and stack and stack[-1][0] == "lu_table_template":
                        continue
                    sys.exit(f"{path}:{number}: {values.group(1)} outside an arc's table")
                table[values.group(1)] = numbers(values.group(2))
                continue

            attribute = ATTRIBUTE.match(line)
            if attribute is None:
                sys.exit(f"{path}:{number}: unread line: {line.strip()}")
            name, value = attribute.groups()
            if stack and stack[-1][0] == "timing":
                arc[name] = value.strip()
            elif name == "capacitance" and stack and stack[-1][0] == "pin":
                found[(stack[-1][1], "", "", "capacitance")] = {"values": [float(value)]}
    if stack:
        sys.exit(f"{path}: {len(stack)} groups left open")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("base", nargs="+", help="the base's views")
parser.add_argument("--revision", nargs="+", required=True, help="the revision's views, in the same order")
parser.add_argument("--limit", type=float, help="largest change allowed in any table or capacitance (ps or fF)")
parser.add_argument("--show", type=int, default=5, help="largest changes listed for each view")
args = parser.parse_args()
if len(args.base) != len(args.revision):
    sys.exit("give as many revision views as base views")

largest = 0.0
failed = False
for base_path, revision_path in zip(args.base, args.revision):
    base = figures(base_path)
    revision = figures(revision_path)
    tables = sum(1 for key in base if key[3] != "capacitance")
    if tables == 0:
        sys.exit(f"{base_path}: no timing arc read")

    # ports and arcs on one side only
    only = sorted(set(base) ^ set(revision))
    for key in only[:20]:
        print(f"{revision_path}: {' '.join(key)} is only in {'the base' if key in base else 'the revision'}")
    if only:
        print(f"{revision_path}: {len(only)} tables or capacitances are on one side only")
        failed = True
        continue

    changes = []
    for key, table in base.items():
        other = revision[key]
        if table.keys() != other.keys() or any(len(table[name]) != len(other[name]) for name in table):
            sys.exit(f"{revision_path}: {' '.join(key)} has another shape than in {base_path}")
        if any(table[name] != other[name] for name in table if name != "values"):
            sys.exit(f"{revision_path}: {' '.join(key)} has other indices than in {base_path}")
        change = max(abs(new - old) for old, new in zip(table["values"], other["values"]))
        changes.append((change, key))
    changes.sort(reverse=True)

    ports = {key[0] for key in base}
    timing = max(change for change, key in changes if key[3] != "capacitance")
    capacitance = max(change for change, key in changes if key[3] == "capacitance")
    print(f"{revision_path}: {len(ports)} ports, {tables} tables and {len(base) - tables} pin capacitances "
          f"compared with {base_path}")
    print(f"  largest change {timing:.3f} in a table, {capacitance:.4f} in a pin capacitance")
    for change, (pin, related, kind, table) in changes[:args.show]:
        print(f"  {change:9.3f}  {pin} {kind or 'pin'} {table}" + (f" from {related}" if related else ""))
    largest = max(largest, changes[0][0])

print(f"largest change {largest:.3f}")
if failed:
    sys.exit("eco compare views: the views differ in their ports or arcs")
if args.limit is not None and largest > args.limit:
    sys.exit(f"eco compare views: largest change {largest:.3f} exceeds {args.limit}")
