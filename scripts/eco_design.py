#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="design description of a patched copy of the sources")
parser.add_argument("copy", help="folder of the patched copy, relative to the repository root")
parser.add_argument("output", help="design description to write")
parser.add_argument("--flow-config", required=True, help="flow configuration that synthesizes the copy")
args = parser.parse_args()

copy = Path(args.copy)
design = json.loads((copy / "design.json").read_text())
missing = []


# Paths that the copy holds point into it. Others, such as the specification and the constraints, are not
# patched and stay as they are.
def moved(path):
    if (copy / path).exists():
        return str(copy / path)
    if not Path(path).exists():
        missing.append(path)
    return path


def moved_list(paths):
    return [moved(path) for path in paths or []]


# SOURCES
design["files"] = moved_list(design["files"])
design["inc"] = moved_list(design.get("inc"))
if design.get("model"):
    design["model"] = moved(design["model"])
if design.get("spec"):
    design["spec"] = moved(design["spec"])

# BENCH
bench = design["bench"]
for key in ("files", "inc", "data"):
    if key in bench:
        bench[key] = moved_list(bench[key])

# FLOW
design["flow"]["config"] = args.flow_config
design["flow"]["sdc"] = moved_list(design["flow"].get("sdc"))

if missing:
    sys.exit(f"eco_design: neither the copy nor the repository holds {', '.join(missing)}")
Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
