#!/usr/bin/env python3
"""Design description for the patched sources: design.json with rtl/, tb/ and constraints/ moved"""

import json
import sys
from pathlib import Path

design = json.loads(Path(sys.argv[1]).read_text())
source = sys.argv[2].rstrip("/")


def moved(path):
    for folder in ("rtl/", "tb/", "constraints/"):
        if path.startswith(folder):
            return f"{source}/{path}"
    return path


rtl = sorted(p.name for p in Path(source, "rtl").glob("*.sv"))
listed = [Path(p).name for p in design["files"]]
missing = [name for name in rtl if name not in listed]
# New modules go ahead of the first file that instantiates them: the core.
core = listed.index("pontedera_core.sv")
design["files"] = [moved(p) for p in design["files"][:core]] + [f"{source}/rtl/{name}" for name in missing] \
    + [moved(p) for p in design["files"][core:]]
design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
design["bench"]["inc"] = [moved(p) for p in design["bench"]["inc"]]
design["flow"]["sdc"] = [moved(p) for p in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
