import re
import sys

report, target = sys.argv[1:]
units = {}
module = None
for line in open(report):
    header = re.match(r"=== (\S+) ===", line)
    if header:
        module = re.sub(r"(\$\d+|__\w+)$", "", header.group(1).lstrip("\\"))
        continue
    cells = re.match(r"\s*(\d+)\s+([\d.]+) cells$", line)
    if module and cells:
        entry = units.setdefault(module, [0, 0, 0.0])
        entry[0] += 1
        entry[1] += int(cells.group(1))
        entry[2] += float(cells.group(2))
        module = None

if not units:
    sys.exit(f"{report}: no module counts found")

with open(target, "w") as out:
    out.write(f"{'unit':<20} {'variants':>6} {'cells':>8} {'area_um2':>12}\n")
    for name, (variants, count, area) in sorted(units.items(), key=lambda item: -item[1][2]):
        out.write(f"{name:<20} {variants:>6} {count:>8} {area:>12.0f}\n")
    total_cells = sum(entry[1] for entry in units.values())
    total_area = sum(entry[2] for entry in units.values())
    out.write(f"{'total':<20} {'':>6} {total_cells:>8} {total_area:>12.0f}\n")
