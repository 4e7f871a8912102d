#!/usr/bin/env python3
"""Lists the cells that an ECO added, removed, resized or moved, from dumps of its start and final databases."""
import argparse
import sys


def cells(path):
    found = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "I":
                found[fields[1]] = (fields[2], fields[3], fields[4])
    if not found:
        print(f"eco_frozen: no cells in {path}", file=sys.stderr)
        sys.exit(1)
    return found


def toml_list(names):
    return "[\n" + "".join(f"  '{name}',\n" for name in names) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--toml", required=True, help="the [frozen] except list, written for the configuration")
    arguments = parser.parse_args()

    start = cells(arguments.start)
    final = cells(arguments.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    both = set(start) & set(final)
    resized = sorted(name for name in both if start[name][0] != final[name][0])
    moved = sorted(name for name in both if start[name][1:] != final[name][1:])

    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)}")
    for name in moved[:20]:
        print(f"  moved {name} {start[name]} {final[name]}")
    # The [frozen] check counts a removed start cell against placement and a new register against the clock
    # tree, and fails on a listed name that matches no change, so only those are listed. Fill is left out.
    physical = ("FILLER", "DECAP", "TAPCELL")
    listed = [name for name in removed if not start[name][0].startswith(physical)]
    listed += [name for name in added if final[name][0].startswith(("SDF", "DFF", "DLL", "DHL", "ICG"))]
    print(f"except_listed {len(listed)}")
    with open(arguments.toml, "w") as file:
        file.write("# Written by scripts/eco_frozen.py from the start and final databases of the ECO.\n")
        file.write("[frozen]\n")
        file.write(f"except = {toml_list(sorted(listed))}\n")


if __name__ == "__main__":
    main()
