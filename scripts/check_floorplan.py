# ==============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys

UTILIZATION_BAND = (0.48, 0.60)
SETTINGS = [
    "cell_lef", "macro_lefs", "utilization", "notch_width_share", "notch_height_share",
    "macro_halo", "store_pattern", "left_pins", "notch_pins", "bottom_pins", "signal_layers",
    "scan_chains", "scan_axi_chain", "scan_axi_clock", "scan_core_clock",
    "scan_sync_patterns", "scan_swap", "power_net", "ground_net",
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_settings(path):
    lines = [f"source {path}"]
    for name in SETTINGS:
        lines.append('puts "%s\\t[regsub -all {\\s+} $%s { }]"' % (name, name))
    script = "\n".join(lines) + "\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"check_floorplan: settings unreadable: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return text.replace("{", " ").replace("}", " ").split()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            macro = None
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "special": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit("check_floorplan: no DIEAREA in the DEF")
    design["die"] = [int(value) / scale for value in die.groups()]

    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in def_statements(text, "PINS"):
        words = statement.split()
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", statement)
        places = re.findall(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        design["pins"][words[1]] = {
            "net": net.group(1) if net else words[1],
            "layers": layers,
            "places": [(int(x) / scale, int(y) / scale) for x, y in places],
            "use": use.group(1) if use else "SIGNAL",
        }

    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = {
            "pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]),
            "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement)),
        }

    for statement in def_statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        design["special"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return design


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        self.driver = {}
        for net, content in design["nets"].items():
            for inst, pin in content["pins"]:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("net") == net and pin not in self.driver:
                        self.driver.setdefault(net, ("PIN", pin))
                elif pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def source(self, net, through):
        """Driver of a net, followed back through cells whose master matches a pattern of through."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = self.master(driver[0])
            step = next((pin for pattern, pin in through if fnmatch.fnmatch(master, pattern)), None)
            if step is None:
                return driver
            net = self.net_of.get((driver[0], step))
        return None


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = [settings["cell_lef"]] + tcl_list(settings["macro_lefs"])
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    faults = []
    figures = {}

    x0, y0, x1, y1 = design["die"]
    notch_x = x1 - float(settings["notch_width_share"]) * (x1 - x0)
    notch_y = y1 - float(settings["notch_height_share"]) * (y1 - y0)
    halo = float(settings["macro_halo"])

    # Macros: orientation R0 or MX, fixed, outside the notch
    macros = {}
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13_"):
            macros[name] = component
            if component["orient"] not in ("N", "FS"):
                faults.append(f"macro {name}: orientation {component['orient']}, R0 (N) or MX (FS) expected")
            if component["status"] not in ("FIXED", "FIRM", "COVER"):
                faults.append(f"macro {name}: status {component['status']}, fixed expected")
    figures["macros"] = len(macros)
    if len(macros) != 14:
        faults.append(f"macros: {len(macros)} found, 14 expected")

    boxes = {}
    for name, component in macros.items():
        if component["x"] is None or component["master"] not in sizes:
            faults.append(f"macro {name}: not placed or no LEF size")
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        boxes[name] = box
        if box[2] > notch_x and box[3] > notch_y:
            faults.append(f"macro {name}: in the notch")

    # Utilization over the L
    cell_area = 0.0
    macro_area = 0.0
    keepout_hits = 0
    notch_hits = 0
    store_cells = 0
    store_in_arm = []
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if size is None:
            continue
        area = size[0] * size[1]
        if name in macros:
            macro_area += area
            continue
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += area
        if component["x"] is None:
            faults.append(f"cell {name}: not placed")
            continue
        cx0, cy0 = component["x"], component["y"]
        cx1, cy1 = cx0 + size[0], cy0 + size[1]
        if cx1 > notch_x and cy1 > notch_y:
            notch_hits += 1
        if fnmatch.fnmatchcase(name.replace("\\", ""), settings["store_pattern"]):
            store_cells += 1
            if cy1 > notch_y:
                store_in_arm.append(name)
        for box in boxes.values():
            if cx1 > box[0] - halo + 0.01 and cx0 < box[2] + halo - 0.01 and \
               cy1 > box[1] - halo + 0.01 and cy0 < box[3] + halo - 0.01:
                keepout_hits += 1
                break
    l_area = (x1 - x0) * (y1 - y0) - (x1 - notch_x) * (y1 - notch_y)
    utilization = (cell_area + macro_area) / l_area if l_area > 0 else 0.0
    figures["utilization_over_l"] = round(utilization, 4)
    low, high = UTILIZATION_BAND
    if not low <= utilization <= high:
        faults.append(f"utilization over the L {utilization:.3f}, outside {low:.2f} to {high:.2f}")
    if keepout_hits:
        faults.append(f"keep-outs: {keepout_hits} cells within {halo} um of a macro")
    if notch_hits:
        faults.append(f"notch: {notch_hits} cells in the notch")

    # Exponent store: every named cell in the bottom band, below the notch's edge
    figures["exponent_store_cells"] = store_cells
    if store_in_arm:
        faults.append(f"exponent store: {len(store_in_arm)} cells above the bottom band, such as {store_in_arm[0]}")

    # Pin sides
    tolerance = 2.0
    sides = {
        "left": (tcl_list(settings["left_pins"]), lambda x, y: abs(x - x0) <= tolerance and y0 <= y <= y1),
        "notch": (tcl_list(settings["notch_pins"]), lambda x, y: abs(x - notch_x) <= tolerance and y >= notch_y),
        "bottom": (tcl_list(settings["bottom_pins"]), lambda x, y: abs(y - y0) <= tolerance and x <= x1),
    }
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    placed_sides = {}
    for name, pin in signal_pins.items():
        side = next((side for side, (patterns, _) in sides.items()
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if side is None:
            faults.append(f"pin {name}: on no edge of the settings")
            continue
        if not pin["places"]:
            faults.append(f"pin {name}: not placed")
            continue
        x, y = pin["places"][0]
        if not sides[side][1](x, y):
            faults.append(f"pin {name}: at ({x:.2f}, {y:.2f}), not on the {side} edge")
        if x > notch_x + tolerance and y > notch_y + tolerance:
            faults.append(f"pin {name}: at ({x:.2f}, {y:.2f}), on the notch's outer edges")
        placed_sides[side] = placed_sides.get(side, 0) + 1
    figures["pins"] = placed_sides

    # Supply taps: three on the bottom edge and two on the left edge per rail
    for net in (settings["power_net"], settings["ground_net"]):
        places = [place for pin in design["pins"].values() if pin["net"] == net for place in pin["places"]]
        bottom = sum(1 for x, y in places if y - y0 <= 100.0)
        left = sum(1 for x, y in places if x - x0 <= 10.0 and y - y0 > 100.0)
        figures[f"taps_{net}"] = {"bottom": bottom, "left": left}
        if (bottom, left, len(places)) != (3, 2, 5):
            faults.append(f"taps {net}: {bottom} on the bottom edge and {left} on the left, of {len(places)}; 3 and 2 expected")

    # Routing layers
    top_signal = settings["signal_layers"].split("-")[-1]
    limit = LAYER_ORDER.index(top_signal)
    for name, pin in signal_pins.items():
        for layer in pin["layers"]:
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                faults.append(f"pin {name}: on {layer}, above {top_signal}")
    for name, net in design["nets"].items():
        high_layers = [layer for layer in net["layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit]
        if high_layers:
            faults.append(f"net {name}: routed on {', '.join(sorted(high_layers))}, above {top_signal}")
    if top_signal != "Metal5":
        faults.append(f"settings: signals route up to {top_signal}, Metal5 expected")

    # Scan chains, traced from each scan output back to its scan input
    if design["nets"]:
        check_chains(design, settings, faults, figures)

    for name, value in figures.items():
        print(f"{name:22s} {value}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"check_floorplan: {len(faults)} fault(s) in {os.path.basename(arguments.def_file)}")
    sys.exit(1 if faults else 0)


def check_chains(design, settings, faults, figures):
    netlist = Netlist(design)
    scan_masters = set(tcl_list(settings["scan_swap"])[1::2])
    # Repair puts buffers and inverter pairs into the scan and clock nets.
    through_buffers = [("sg13g2_buf_*", "A"), ("sg13g2_dlygate*", "A"), ("sg13g2_inv_*", "A")]
    through_clock = through_buffers + [("sg13g2_*lgcp_*", "CLK")]
    patterns = tcl_list(settings["scan_sync_patterns"])
    count = int(settings["scan_chains"])
    axi_chain = int(settings["scan_axi_chain"])
    axi_clock = settings["scan_axi_clock"]
    core_clock = settings["scan_core_clock"]

    flops = [name for name, component in design["components"].items() if component["master"] in scan_masters]
    domain = {}
    for flop in flops:
        source = netlist.source(netlist.net_of.get((flop, "CLK")), through_clock)
        domain[flop] = source[1] if source and source[0] == "PIN" else None

    sync = {flop for flop in flops if any(fnmatch.fnmatchcase(flop, pattern) for pattern in patterns)}
    first_stages = set()
    for flop in sync:
        source = netlist.source(netlist.net_of.get((flop, "D")), through_buffers)
        if source and source[0] in sync:
            first_stages.add(source[0])

    seen = set()
    lengths = []
    for chain in range(count):
        out_net = design["pins"].get(f"scan_out[{chain}]", {}).get("net")
        source = netlist.source(out_net, through_buffers) if out_net else None
        members = []
        while source and source[0] != "PIN" and source[0] in domain and len(members) <= len(flops):
            members.append(source[0])
            source = netlist.source(netlist.net_of.get((source[0], "SCD")), through_buffers)
        if not source or source != ("PIN", f"scan_in[{chain}]"):
            faults.append(f"chain {chain}: does not lead from scan_out[{chain}] back to scan_in[{chain}]")
        if not members:
            faults.append(f"chain {chain}: empty")
            continue
        expected = axi_clock if chain == axi_chain else core_clock
        strangers = [flop for flop in members if domain[flop] != expected]
        if strangers:
            faults.append(f"chain {chain}: {len(strangers)} flops not on {expected}, such as {strangers[0]}")
        if members[0] in first_stages:
            faults.append(f"chain {chain}: ends on the synchronizer first stage {members[0]}")
        seen.update(members)
        lengths.append(len(members))

    missed = [flop for flop in flops if flop not in seen]
    if missed:
        faults.append(f"chains: {len(missed)} scan flops in no chain, such as {missed[0]}")
    figures["scan_flops"] = len(flops)
    figures["chain_lengths"] = f"{min(lengths, default=0)} to {max(lengths, default=0)} in {len(lengths)} chains"
    figures["sync_first_stages"] = len(first_stages)


if __name__ == "__main__":
    main()
