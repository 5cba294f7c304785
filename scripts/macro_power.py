#!/usr/bin/env python3
# ==============================================================================
# macro_power.py : SRAM power at full access rate for the IR load
# ==============================================================================

import argparse
import os
import re
import sys

MACROS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 4,
    "RM_IHPSG13_1P_64x64_c2_bm_bist":  8,
    "RM_IHPSG13_1P_256x32_c2_bm_bist": 2,
}

CLOCK_MHZ = 115.0
SCALE     = 1.25
CORNER    = "slow_1p08V_125C"


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

def clock_pin_block(text):
    start = text.find("pin(A_CLK)")
    if start < 0:
        raise ValueError("no pin(A_CLK) group")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise ValueError("unterminated pin(A_CLK) group")


def access_energies(liberty_path):
    """Energy in pJ of each clock-pin power state that has the macro enabled."""
    text = open(liberty_path).read()
    unit = re.search(r'internal_power\s+unit\s*:\s*"1e-12 \* J/toggle', text)
    if not unit:
        raise ValueError(f"{liberty_path}: internal power unit is not pJ per toggle")
    energies = {}
    groups = re.findall(r'internal_power\(\)\s*\{\s*when\s*:\s*"([^"]+)"\s*;(.*?)\n\t\}',
                        clock_pin_block(text), re.S)
    for condition, body in groups:
        terms = condition.split("&")
        if terms[0].strip() != "A_MEN":
            continue
        values = [float(value) for value in re.findall(r'values\s*\(\s*([0-9.eE+-]+)\s*\)', body)]
        if not values:
            raise ValueError(f"{liberty_path}: no values under '{condition}'")
        energies[" & ".join(term.strip() for term in terms)] = max(values)
    if not energies:
        raise ValueError(f"{liberty_path}: no enabled power state on A_CLK")
    return energies


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    parser.add_argument("--corner", default=CORNER, help="the Liberty corner, as the file names end")
    parser.add_argument("--clock-mhz", type=float, default=CLOCK_MHZ,
                        help="the core clock of the speed grade, one access per cycle")
    parser.add_argument("--toml", action="store_true", help="print the sign-off lines only")
    args = parser.parse_args()

    rows = []
    for macro, count in MACROS.items():
        path = os.path.join(args.lib_dir, f"{macro}_{args.corner}.lib")
        energies = access_energies(path)
        state, energy = max(energies.items(), key=lambda item: item[1])
        power_mw = energy * args.clock_mhz * 1e-3 * SCALE
        rows.append((macro, count, state, energy, power_mw))

    if args.toml:
        for macro, _, _, _, power_mw in rows:
            print(f'macro_mw.{macro} = {power_mw:.2f}')
        return 0

    print(f"{'Macro':34} {'Count':>5} {'Access state':24} {'pJ':>8} {'mW each':>8} {'mW all':>8}")
    total = 0.0
    for macro, count, state, energy, power_mw in rows:
        total += count * power_mw
        print(f"{macro:34} {count:5d} {state:24} {energy:8.3f} {power_mw:8.2f} {count * power_mw:8.2f}")
    print(f"{'Total':34} {'':5} {'':24} {'':8} {'':8} {total:8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
