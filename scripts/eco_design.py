#!/usr/bin/env python3
"""Design description of the patched copy with paths from the project's root."""

import argparse
import json
import sys
from pathlib import Path


def rooted(root, path):
    return str(Path(root) / path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the patched copy, from the project's root")
    parser.add_argument("design", help="a design description inside the copy")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    root = args.root

    # sources, includes, the model and the bench come from the copy
    design["files"] = [rooted(root, path) for path in design["files"]]
    design["inc"] = [rooted(root, path) for path in design.get("inc", [])]
    if "model" in design:
        design["model"] = rooted(root, design["model"])
    bench = design.get("bench")
    if bench:
        bench["files"] = [rooted(root, path) for path in bench["files"]]
        bench["inc"] = [rooted(root, path) for path in bench.get("inc", [])]
        bench["data"] = [rooted(root, path) for path in bench.get("data", [])]
        # the benches read their cases from the copy
        cases = rooted(root, "tests/cases") + "/"
        bench["plusargs"] = [f"{plusarg} +cases={cases}" for plusarg in bench["plusargs"]]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
