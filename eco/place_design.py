#!/usr/bin/env python3
"""Points the design.json of a patched copy at the copy's own sources and cases."""

import json
import pathlib
import sys


def main(folder):
    folder = pathlib.Path(folder)
    prefix = folder.as_posix()
    path = folder / "design.json"
    design = json.loads(path.read_text())
    bench = design["bench"]
    if any(name.startswith(prefix + "/") for name in design["files"]):
        sys.exit(f"{path} already points at {prefix}")

    # Sources, model and bench data live in the copy; documents and flow settings stay rev A's.
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    design["inc"] = [f"{prefix}/{name}" for name in design["inc"]]
    design["model"] = f"{prefix}/{design['model']}"
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["inc"] = [f"{prefix}/{name}" for name in bench["inc"]]
    bench["data"] = [f"{prefix}/{name}" for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +case_root={prefix}/tests/cases" for entry in bench["plusargs"]]

    path.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: place_design.py FOLDER")
    sys.exit(main(sys.argv[1]))
