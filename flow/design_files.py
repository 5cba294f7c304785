# ==============================================================================
# design_files.py : source list of the design description
# ==============================================================================

import json
import sys


def main():
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    words = list(design.get("files") or [])
    words += [f"-I{folder}" for folder in design.get("inc") or []]
    print(" ".join(words))


if __name__ == "__main__":
    main()
