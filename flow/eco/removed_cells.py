#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^  cell \((\w+)\) \{$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--cells", required=True, help="regular expression for the cells to keep")
    parser.add_argument("--library", required=True, help="name of the new library")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    keep = re.compile(arguments.cells)

    lines = open(arguments.liberty).read().splitlines(keepends=True)
    out = []
    kept = []
    skipping = False
    for line in lines:
        match = CELL.match(line.rstrip("\n"))
        if match:
            skipping = not keep.fullmatch(match.group(1))
            if not skipping:
                kept.append(match.group(1))
        elif skipping and line.rstrip("\n") == "  }":
            skipping = False
            continue
        if skipping:
            continue
        if line.startswith("library ("):
            line = f"library ({arguments.library}) {{\n"
        out.append(line)

    if not kept:
        sys.exit(f"removed_cells: no cell of {arguments.liberty} matches {arguments.cells}")
    open(arguments.out, "w").writelines(out)
    print(f"removed_cells: {len(kept)} cells kept: {' '.join(kept)}")


if __name__ == "__main__":
    main()
