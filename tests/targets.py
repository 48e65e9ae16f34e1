#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

IR_BUDGET = {"ingest": 2.0, "drb": 1.0}
IR_TOTAL = 3.0

# floorplan check items that stand for each target, by level
FLOORPLAN_TARGETS = {
    "ingest": ["partition utilization", "partition die 2:3", "partition pin sides"],
    "drb": ["die 2:3", "keep-out", "channel *", "pin sides"],
}

FLOORPLAN_LINE = re.compile(r"^(ok  |MISS) (.{28}) (.*)$")
FLOORPLAN_HEADER = re.compile(r"^(ingest|drb): \S+$")
FLOORPLAN_VERDICT = re.compile(r"^(PASS|FAIL \d+ misses)$")
FLOORPLAN_CRASH = re.compile(r"^MISS could not check: (.*)$")

# cells that the kit update removes, which no netlist of the ECO level may hold
BANNED_CELL = re.compile(r"sg13g2_(inv_1|buf_1|dlygate4sd[123]_1|a221oi_1)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


class TargetError(Exception):
    pass


def figure(report, name):
    figures = report.get("figures", {})
    if name in figures:
        return float(figures[name])
    for check in report.get("checks", {}).values():
        if name in check.get("figures", {}):
            return float(check["figures"][name])
    raise TargetError(f"no figure {name}")


def stale_inputs(report, root):
    changed = []
    for path, digest in report.get("inputs", {}).items():
        file = root / path
        if not file.is_file() or hashlib.sha256(file.read_bytes()).hexdigest() != digest:
            changed.append(path)
    return changed


def read_floorplan(path):
    items = {}
    verdict = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or FLOORPLAN_HEADER.match(line):
            continue
        if FLOORPLAN_VERDICT.match(line):
            verdict = line
            continue
        crash = FLOORPLAN_CRASH.match(line)
        if crash:
            raise TargetError(f"{path}: the floorplan check could not run: {crash.group(1)}")
        match = FLOORPLAN_LINE.match(line)
        if not match:
            raise TargetError(f"{path}: unread line: {line}")
        items[match.group(2).strip()] = (match.group(1) == "ok  ", match.group(3))
    if verdict is None:
        raise TargetError(f"{path}: no verdict, the floorplan check did not finish")
    return items


def banned_cells(path):
    instances = INSTANCE.findall(Path(path).read_text())
    if not instances:
        raise TargetError(f"{path} holds no cell instance")
    counts = {}
    for cell, _ in instances:
        if BANNED_CELL.fullmatch(cell):
            counts[cell] = counts.get(cell, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT_JSON")
    parser.add_argument("--floorplan", action="append", default=[], metavar="LEVEL=REPORT")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=NETLIST",
                        help="a netlist that may hold no cell that the kit update removes")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    misses = 0

    def judge(target, passed, figure_text):
        nonlocal misses
        misses += not passed
        rows.append(f"{'ok' if passed else 'MISS':<4} {target:<36} {figure_text}")

    root = Path(arguments.root)
    drops = {}
    for pair in arguments.signoff:
        level, path = pair.split("=", 1)
        try:
            report = json.loads(Path(path).read_text())
            drops[level] = figure(report, "ir_drop_pct")
            judge(f"{level} IR drop", drops[level] <= IR_BUDGET[level], f"{drops[level]:.3f} %, at most {IR_BUDGET[level]:.1f} ({path}, {report.get('verdict', 'no verdict')})")
            changed = stale_inputs(report, root)
            judge(f"{level} sign-off run is current", not changed, f"{len(changed)} inputs changed since the run {changed[:3]}")
        except (OSError, ValueError, KeyError, TargetError) as error:
            judge(f"{level} IR drop", False, f"cannot read: {error}")
    if arguments.signoff and set(drops) == set(IR_BUDGET):
        total = sum(drops.values())
        judge("IR drop of both levels", total <= IR_TOTAL, f"{total:.3f} %, at most {IR_TOTAL:.1f}")
    elif arguments.signoff:
        judge("IR drop of both levels", False, f"figures of {sorted(drops)} only")

    for pair in arguments.floorplan:
        level, path = pair.split("=", 1)
        try:
            items = read_floorplan(path)
        except (OSError, TargetError) as error:
            judge(f"{level} floorplan", False, f"cannot read: {error}")
            continue
        for pattern in FLOORPLAN_TARGETS[level]:
            names = [name for name in items if re.fullmatch(pattern.replace("*", ".*"), name)]
            if not names:
                judge(pattern, False, f"not in {path}")
            for name in names:
                passed, text = items[name]
                judge(name, passed, text)

    for pair in arguments.netlist:
        level, path = pair.split("=", 1)
        try:
            counts = banned_cells(path)
        except (OSError, TargetError) as error:
            judge(f"{level} no banned cell", False, f"cannot read: {error}")
            continue
        found = ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items()))
        judge(f"{level} no banned cell", not counts, found or f"none in {path}")

    rows.append(f"FAIL {misses} misses" if misses else "PASS")
    Path(arguments.out).write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
