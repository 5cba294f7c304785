# ==============================================================================
# stamp.py : content hash of a stage's inputs
# ==============================================================================

import hashlib
import os
import sys


def main():
    stamp, items = sys.argv[1], sys.argv[2:]
    lines = []
    for item in items:
        if os.path.isfile(item):
            with open(item, "rb") as handle:
                value = hashlib.sha256(handle.read()).hexdigest()
        elif item.startswith("-"):
            value = "setting"
        else:
            sys.exit(f"stamp: input {item} does not exist")
        lines.append(f"{value}  {item}")
    text = "\n".join(lines) + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    # Rewrite only on a change, so that make's time check follows the content.
    if old != text:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
