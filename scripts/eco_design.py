#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design.py : design description of the patched copy
# -----------------------------------------------------------------------------
"""Write the design description of the metal-only change's patched copy.

The sign-off command reads paths from the project's root, so the RTL, the
bench and the model of the copy are named under its folder. The bench's data
stays at the root, because the bench opens it there; make eco-sources fails
if the patches change it.
"""

import json
import sys
from pathlib import Path


def under(copy, path):
    return str(Path(copy) / path)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py COPY/design.json COPY")
    source, copy = sys.argv[1], sys.argv[2]
    design = json.load(open(source))

    design["files"] = [under(copy, path) for path in design["files"]]
    design["inc"] = [under(copy, path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [under(copy, path) for path in bench["files"]]
    bench["inc"] = [under(copy, path) for path in bench["inc"]]
    design["model"] = under(copy, design["model"])

    # the data is read at the root: it must be the same in the copy
    for folder in bench["data"]:
        for path in sorted(Path(copy, folder).rglob("*")):
            if path.is_file():
                root = Path(path.relative_to(copy))
                if not root.is_file() or root.read_bytes() != path.read_bytes():
                    sys.exit(f"eco_design: {root} differs in the copy, and the bench reads it at the root")

    for path in design["files"] + bench["files"]:
        if not Path(path).is_file():
            sys.exit(f"eco_design: no file {path}")

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
