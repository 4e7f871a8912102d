#!/usr/bin/env python3
import re
import sys
from pathlib import Path


# Yosys stat: one line per cell type with its count and area, then the module's chip area.
def read_stat(path):
    text = Path(path).read_text()
    cells = {}
    for count, area, name in re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_\S+|fake\S+)\s*$", text, re.M):
        cells[name] = (int(count), float(area))
    chip = re.search(r"Chip area for module .*?: ([\d.]+)", text)
    sequential = re.search(r"used for sequential elements: ([\d.]+)", text)
    if not cells or not chip:
        sys.exit(f"synth_diff: {path} holds no cell statistics")
    return cells, float(chip[1]), float(sequential[1]) if sequential else 0.0


if len(sys.argv) != 3:
    sys.exit("usage: synth_diff.py OLD_STAT NEW_STAT")
old_cells, old_area, old_sequential = read_stat(sys.argv[1])
new_cells, new_area, new_sequential = read_stat(sys.argv[2])

# CELLS BY TYPE
rows = []
for name in sorted(set(old_cells) | set(new_cells)):
    old = old_cells.get(name, (0, 0.0))[0]
    new = new_cells.get(name, (0, 0.0))[0]
    if old != new:
        rows.append((name, old, new))
print(f"{'cell':32} {'old':>8} {'new':>8} {'change':>8}")
for name, old, new in rows:
    print(f"{name:32} {old:8} {new:8} {new - old:+8}")
if not rows:
    print("no cell type changed in number")

# TOTALS
old_count = sum(count for count, _ in old_cells.values())
new_count = sum(count for count, _ in new_cells.values())
print()
print(f"{'cells':32} {old_count:8} {new_count:8} {new_count - old_count:+8}")
print(f"{'area (um2)':32} {old_area:8.1f} {new_area:8.1f} {new_area - old_area:+8.1f}")
print(f"{'sequential area (um2)':32} {old_sequential:8.1f} {new_sequential:8.1f} {new_sequential - old_sequential:+8.1f}")
