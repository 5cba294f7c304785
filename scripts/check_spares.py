# ==============================================================================
# check_spares.py : spare-cell clusters of a placed design
# ==============================================================================

import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict

from check_floorplan import read_def

SETTINGS = [
    "cell_lef", "spare_prefix", "spare_gates", "spare_flop", "spare_flop_high_pins",
    "spare_tie_low", "spare_tie_high", "spare_tie_fanout", "spare_control_units",
]

# Spare area against the other standard cells, in percent
AREA_BAND = (1.0, 2.0)

# Registers whose names start so give a spare its nearest unit
UNIT_NAME = re.compile(r"^\\?(u_[a-z_]+[0-9]*)[.\[/]")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_settings(path):
    lines = [f"source {path}"]
    for name in SETTINGS:
        lines.append('puts "%s\\t[regsub -all {\\s+} $%s { }]"' % (name, name))
    result = subprocess.run(["tclsh"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"check_spares: settings unreadable: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        sys.exit(f"check_spares: settings lack {', '.join(missing)}")
    return settings


def tcl_words(text):
    return text.replace("{", " ").replace("}", " ").split()


def control_clusters(text):
    """Sum of the cluster counts of spare_control_units: name {patterns} count."""
    total = 0
    for match in re.finditer(r"(\S+)\s+\{[^}]*\}\s+(\d+)", text):
        total += int(match.group(2))
    if total == 0:
        sys.exit("check_spares: spare_control_units names no cluster")
    return total


def read_lef_cells(path):
    """Size and signal pins (name: direction) of each cell of a LEF."""
    cells = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"size": (0.0, 0.0), "pins": {}}
            elif words[0] == "SIZE" and macro:
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                cells[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                cells[macro]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                cells[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return cells


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(design, settings, cells, list_path):
    prefix = settings["spare_prefix"]
    gates = tcl_words(settings["spare_gates"])
    mix = {gates[n]: int(gates[n + 1]) for n in range(0, len(gates), 2)}
    flop = settings["spare_flop"]
    high_pins = set(tcl_words(settings["spare_flop_high_pins"]))
    tie_low = settings["spare_tie_low"]
    tie_high = settings["spare_tie_high"]
    fanout = int(settings["spare_tie_fanout"])
    control = control_clusters(settings["spare_control_units"])
    label = re.compile(rf"^({re.escape(prefix)}_\d+)_")

    faults = []
    figures = {}
    net_of = {}
    loads = defaultdict(list)
    for net, content in design["nets"].items():
        for inst, pin in content["pins"]:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))

    clusters = defaultdict(list)
    spare_area = 0.0
    other_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in cells:
            if master.startswith("sg13g2_") or label.match(name):
                faults.append(f"cell {name}: master {master} not in the cell LEF")
            continue
        width, height = cells[master]["size"]
        match = label.match(name)
        if match:
            clusters[match.group(1)].append(name)
            spare_area += width * height
        elif master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            other_area += width * height

    # Mix of each cluster
    flops = 0
    for cluster, members in sorted(clusters.items()):
        count = defaultdict(int)
        for name in members:
            count[design["components"][name]["master"]] += 1
        for master, wanted in mix.items():
            if count[master] != wanted:
                faults.append(f"mix {cluster}: {count[master]} {master}, {wanted} expected")
        if count[flop] > 1:
            faults.append(f"mix {cluster}: {count[flop]} {flop}, one at most expected")
        flops += count[flop]
        known = set(mix) | {flop, tie_low, tie_high}
        for master in sorted(set(count) - known):
            faults.append(f"mix {cluster}: {count[master]} {master}, not a spare master")
        if any(design["components"][name]["status"] == "UNPLACED" for name in members):
            faults.append(f"place {cluster}: a cell is not placed")

    if len(clusters) <= control:
        faults.append(f"clusters: {len(clusters)}, more than the {control} control clusters expected")
    if flops != control:
        faults.append(f"flip-flops: {flops} in the clusters, {control} expected, one in each control cluster")
    share = 100.0 * spare_area / other_area if other_area else 0.0
    if not AREA_BAND[0] <= share <= AREA_BAND[1]:
        faults.append(f"area: {share:.2f}% of the other standard cells, outside {AREA_BAND[0]} to {AREA_BAND[1]}%")

    # Ties and open outputs
    for cluster, members in sorted(clusters.items()):
        for name in members:
            master = design["components"][name]["master"]
            if master in (tie_low, tie_high):
                out = [pin for pin, info in cells[master]["pins"].items() if info["direction"] == "OUTPUT"]
                net = net_of.get((name, out[0])) if out else None
                sinks = [load for load in loads.get(net, []) if load[0] != name]
                if not sinks:
                    faults.append(f"tie {name}: drives nothing")
                if len(sinks) > fanout:
                    faults.append(f"tie {name}: {len(sinks)} loads, {fanout} at most")
                for inst, pin in sinks:
                    if not label.match(inst) or label.match(inst).group(1) != cluster:
                        faults.append(f"tie {name}: drives {inst}/{pin}, outside its cluster")
                continue
            for pin, info in cells[master]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = net_of.get((name, pin))
                if info["direction"] == "OUTPUT":
                    if net is not None:
                        faults.append(f"output {name}/{pin}: on net {net}, open expected")
                    continue
                wanted = tie_high if master == flop and pin in high_pins else tie_low
                drivers = [inst for inst, driver_pin in loads.get(net, [])
                           if inst in design["components"]
                           and design["components"][inst]["master"] in (tie_low, tie_high)
                           and cells[design["components"][inst]["master"]]["pins"].get(driver_pin, {})
                           .get("direction") == "OUTPUT"]
                if net is None:
                    faults.append(f"input {name}/{pin}: floating, tied to {wanted} expected")
                elif len(drivers) != 1 or design["components"][drivers[0]]["master"] != wanted:
                    got = ", ".join(design["components"][inst]["master"] for inst in drivers) or "no tie cell"
                    faults.append(f"input {name}/{pin}: on {net} from {got}, {wanted} expected")

    figures["spare_clusters"] = f"{len(clusters)} ({control} beside control logic)"
    figures["spare_flops"] = flops
    figures["spare_cells"] = sum(len(members) for members in clusters.values())
    figures["spare_area"] = f"{spare_area:.0f} um2, {share:.2f}% of {other_area:.0f} um2"

    if list_path:
        write_list(design, clusters, list_path)
    return faults, figures


# ------------------------------------------------------------------------------
# Spare-cell list
# ------------------------------------------------------------------------------

def write_list(design, clusters, path):
    """Name, master, position and nearest unit of each spare, the unit taken
    from the nearest register that carries a unit's name."""
    bucket = 100.0
    grid = defaultdict(list)
    for name, component in design["components"].items():
        match = UNIT_NAME.match(name)
        if not match or component["x"] is None or "dfr" not in component["master"]:
            continue
        grid[(int(component["x"] // bucket), int(component["y"] // bucket))].append(
            (component["x"], component["y"], match.group(1)))
    with open(path, "w") as handle:
        handle.write("# spare cells of the placed design, written by scripts/check_spares.py\n")
        handle.write("name\tmaster\tx_um\ty_um\tnearest_unit\tdistance_um\n")
        for cluster, members in sorted(clusters.items()):
            for name in sorted(members):
                component = design["components"][name]
                x, y = component["x"], component["y"]
                best = (math.inf, "-")
                for ring in range(0, 30):
                    cx, cy = int(x // bucket), int(y // bucket)
                    for gx in range(cx - ring, cx + ring + 1):
                        for gy in range(cy - ring, cy + ring + 1):
                            if max(abs(gx - cx), abs(gy - cy)) != ring:
                                continue
                            for rx, ry, unit in grid.get((gx, gy), []):
                                distance = math.hypot(rx - x, ry - y)
                                if distance < best[0]:
                                    best = (distance, unit)
                    if best[0] <= ring * bucket:
                        break
                handle.write(f"{name}\t{component['master']}\t{x:.2f}\t{y:.2f}\t{best[1]}\t{best[0]:.1f}\n")


# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

def plant(text, prefix, kind):
    """A copy of a DEF with one spare gate removed, or with one spare input
    taken off its tie net."""
    match = None
    for candidate in re.finditer(rf"^\s*- ({re.escape(prefix)}_\d+_nand2_1_\d+) ", text, re.M):
        match = candidate
        break
    if match is None:
        sys.exit("check_spares: no spare NAND gate to plant a fault on")
    name = match.group(1)
    if kind == "missing":
        start = match.start()
        end = text.index(";", start) + 1
        text = text[:start] + text[end:]
        count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
        text = text[:count.start()] + f"COMPONENTS {int(count.group(1)) - 1} ;" + text[count.end():]
        text = re.sub(rf"\(\s*{re.escape(name)}\s+\S+\s*\)", "", text)
    else:
        pin = re.compile(rf"\(\s*{re.escape(name)}\s+A\s*\)")
        if not pin.search(text):
            sys.exit(f"check_spares: {name}/A is on no net")
        text = pin.sub("", text, count=1)
    print(f"check_spares: planted {kind} on {name}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Spare-cell clusters of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--list", help="write the spare-cell list here")
    parser.add_argument("--plant", choices=["missing", "floating"], help="write a bad copy of the DEF instead")
    parser.add_argument("--out", help="the bad copy")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    if arguments.plant:
        with open(arguments.def_file) as handle:
            text = handle.read()
        with open(arguments.out, "w") as handle:
            handle.write(plant(text, settings["spare_prefix"], arguments.plant))
        return

    cells = read_lef_cells(settings["cell_lef"])
    design = read_def(arguments.def_file)
    faults, figures = check(design, settings, cells, arguments.list)
    for name, value in figures.items():
        print(f"{name:16s} {value}")
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"FAULT and {len(faults) - 40} more")
    print(f"check_spares: {len(faults)} fault(s)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
