#!/usr/bin/env python3
import argparse
import re

HEADER = re.compile(r"^Metal (\d+) (\S+)")
NUMBER = re.compile(r"^[0-9.]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # rows of distance, coupling, fringe and resistance; the tables of
    # resistance alone keep their values
    lines = []
    scaled = 0
    in_capacitance = False
    for line in open(arguments.rules):
        header = HEADER.match(line)
        if header:
            in_capacitance = header.group(2) != "RESOVER"
        words = line.split()
        if in_capacitance and len(words) == 4 and NUMBER.match(words[0]):
            coupling, fringe = (float(word) * arguments.factor for word in words[1:3])
            line = f"{words[0]} {coupling:g} {fringe:g} {words[3]}\n"
            scaled += 1
        lines.append(line)
    if not scaled:
        raise SystemExit(f"scale_rules: no capacitance row in {arguments.rules}")
    open(arguments.out, "w").writelines(lines)
    print(f"scale_rules: {scaled} rows times {arguments.factor}")


if __name__ == "__main__":
    main()
