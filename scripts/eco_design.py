#!/usr/bin/env python3
"""Design description of a patched copy of the sources, for sign-off.

Reads the copy's design description and points its RTL files, include folders and bench files at the
copy. Bench data, specification, model and flow stay the project's own. Every path that it points at
the copy must exist there.
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the copy's design description")
    parser.add_argument("--source", required=True, help="the copy's folder, relative to the project")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        target = os.path.join(args.source, path)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {target} does not exist")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
