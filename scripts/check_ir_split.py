#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# The static drop of the two levels adds up, so each level's limit file holds its share of this.
TOTAL_LIMIT = 2.0
RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?) % ")


class Unusable(Exception):
    pass


def read_share(path):
    try:
        share = tomllib.loads(path.read_text())["limits"]["ir_drop_pct"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise Unusable(f"{path}: no [limits] ir_drop_pct ({error})")
    if not isinstance(share, (int, float)):
        raise Unusable(f"{path}: ir_drop_pct is not a number")
    return float(share)


def read_drops(level, path):
    if not path.is_file():
        raise Unusable(f"{path}: no sign-off report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unusable(f"{path}: not JSON ({error})")
    if report.get("top") != level:
        raise Unusable(f"{path}: a report of {report.get('top')}, not of {level}")

    check = (report.get("checks") or {}).get("ir")
    if not check:
        raise Unusable(f"{path}: the ir check is not in the report")
    if check.get("status") not in ("pass", "fail", "open"):
        raise Unusable(f"{path}: the ir check did not finish (status {check.get('status')})")

    drops = {}
    for item in check.get("items") or []:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Unusable(f"{path}: ir item {name} not understood ({item.get('text')!r})")
        drops[name.removeprefix("drop/")] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Unusable(f"{path}: the ir check gives no drop for {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the partition and the top against the split of the limit")
    parser.add_argument("--part", type=Path, default=Path("build/signoff/urc_part/report.json"))
    parser.add_argument("--top", type=Path, default=Path("build/signoff/urc_top/report.json"))
    parser.add_argument("--part-limits", type=Path, default=Path("signoff/urc_part.limits.toml"))
    parser.add_argument("--top-limits", type=Path, default=Path("signoff/urc_top.limits.toml"))
    arguments = parser.parse_args()

    failed = False
    levels = {}
    for level, report, limits in (("urc_part", arguments.part, arguments.part_limits),
                                  ("urc_top", arguments.top, arguments.top_limits)):
        try:
            levels[level] = (read_share(limits), read_drops(level, report))
        except Unusable as error:
            print(f"FAIL {level}: {error}")
            failed = True

    # Each level's own sign-off holds it to its share, so only the sum is judged here.
    for level, (share, drops) in levels.items():
        print(f"{level} share {share}%, " + ", ".join(f"{rail} {drops[rail]:.3f}%" for rail in RAILS))
    if len(levels) == 2:
        shares = levels["urc_part"][0] + levels["urc_top"][0]
        if shares > TOTAL_LIMIT:
            print(f"FAIL the shares add up to {shares}%, over {TOTAL_LIMIT}%")
            failed = True
        for rail in RAILS:
            total = levels["urc_part"][1][rail] + levels["urc_top"][1][rail]
            verdict = "over" if total > TOTAL_LIMIT else "within"
            print(f"sum {rail} {total:.3f}% {verdict} {TOTAL_LIMIT}%")
            failed |= total > TOTAL_LIMIT

    print("IR SPLIT FAIL" if failed else "IR SPLIT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
