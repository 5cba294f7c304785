# =============================================================================
# gen_rom_tables.py : twiddle and window ROM tables for the engine
# =============================================================================

import argparse
import math
import re
import sys


# =============================================================================
# Tables
# =============================================================================

def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def cosine_table():
    return [round_away(16384 * math.cos(2 * math.pi * i / 256)) for i in range(65)]


def window_table():
    return [round_away(16384 * (0.54 - 0.46 * math.cos(2 * math.pi * j / 64)))
            for j in range(33)]


# Rounding ties would make the table depend on the floating-point library.
def check_margins():
    for m in range(256):
        for value in (16384 * math.cos(2 * math.pi * m / 256),
                      16384 * math.sin(2 * math.pi * m / 256)):
            assert abs(abs(value) % 1 - 0.5) > 1e-6
    for j in range(64):
        value = 16384 * (0.54 - 0.46 * math.cos(2 * math.pi * j / 64))
        assert abs(value % 1 - 0.5) > 1e-6


# Every C(m) and S(m) of the formula must come out of the folded table.
def check_folding(table):
    for m in range(128):
        cosine = table[m] if m <= 64 else -table[128 - m]
        sine = table[64 - m] if m <= 64 else table[m - 64]
        assert cosine == round_away(16384 * math.cos(2 * math.pi * m / 256))
        assert sine == round_away(16384 * math.sin(2 * math.pi * m / 256))


# =============================================================================
# SystemVerilog case items
# =============================================================================

def case_items(table, index_width):
    lines = []
    for index, value in enumerate(table):
        lines.append(f"      {index_width}'d{index:<3}: value = 15'd{value};")
    return lines


def table_from_file(path, name):
    text = open(path).read()
    body = re.search(rf"function automatic logic \[14:0\] {name}.*?endfunction", text, re.S)
    if body is None:
        sys.exit(f"{path}: no function {name}")
    items = re.findall(r"\d+'d(\d+)\s*:\s*value\s*=\s*15'd(\d+);", body.group(0))
    return [int(value) for _, value in sorted(items, key=lambda item: int(item[0]))]


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", nargs=2, metavar=("TWIDDLE_SV", "WINDOW_SV"))
    arguments = parser.parse_args()

    check_margins()
    cosine = cosine_table()
    window = window_table()
    check_folding(cosine)
    assert window[32] == 16384

    if arguments.check:
        twiddle_path, window_path = arguments.check
        failures = 0
        if table_from_file(twiddle_path, "quarter_cosine") != cosine:
            print(f"{twiddle_path}: cosine table differs")
            failures += 1
        if table_from_file(window_path, "window_weight") != window:
            print(f"{window_path}: window table differs")
            failures += 1
        if failures:
            sys.exit(1)
        print("tables match")
        return

    print("    // quarter_cosine")
    print("\n".join(case_items(cosine, 7)))
    print("    // window_weight")
    print("\n".join(case_items(window, 6)))


if __name__ == "__main__":
    main()
