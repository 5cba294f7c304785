#!/usr/bin/env python3
# ==============================================================================
# eco_design.py : design description of a patched copy of the sources
# ==============================================================================

# The design description names its files from the project's root. The copy
# of the sources that the ECO patch applies to lies in a folder below the
# root, so each path of the description is written again with that folder in
# front. Any path that does not exist in the copy stops the script. The
# constraints and the specification are not part of the copy and keep their
# paths.

import argparse
import json
import os
import sys


def prefixed(value, folder):
    path = os.path.join(folder, value)
    if not os.path.exists(path):
        sys.exit(f"eco_design: {path} is not in the patched copy")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the copy")
    parser.add_argument("--folder", required=True, help="the copy, from the project's root")
    parser.add_argument("--plusarg", default="", help="added to each run of the bench")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    folder = arguments.folder
    design["files"] = [prefixed(name, folder) for name in design["files"]]
    design["inc"] = [prefixed(name, folder) for name in design["inc"]]
    if design.get("model"):
        design["model"] = prefixed(design["model"], folder)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefixed(name, folder) for name in bench.get(key, [])]
    if arguments.plusarg:
        bench["plusargs"] = [f"{entry} {arguments.plusarg}" for entry in bench["plusargs"]]
    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {arguments.out} names {len(design['files'])} RTL files under {folder}")


if __name__ == "__main__":
    main()
