#!/usr/bin/env python3
"""Point the design description of a patched copy at the copy's own files."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", type=Path, help="the patched copy, holding design.json")
    args = parser.parse_args()

    path = args.copy / "design.json"
    design = json.loads(path.read_text())

    def inside(name):
        if (args.copy / name).exists():
            return str(args.copy / name)
        return name

    design["files"] = [inside(name) for name in design["files"]]
    design["bench"]["files"] = [inside(name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [inside(name) for name in design["bench"]["data"]]
    design["model"] = inside(design["model"])

    missing = [name for name in design["files"] + design["bench"]["files"] if not Path(name).exists()]
    if missing:
        print(f"eco_design: FAIL, not found: {' '.join(missing)}")
        sys.exit(1)
    path.write_text(json.dumps(design, indent=2) + "\n")
    copied = sum(name.startswith(str(args.copy)) for name in design["files"] + design["bench"]["files"])
    print(f"eco_design: {path}, {copied} files in the copy")


if __name__ == "__main__":
    main()
