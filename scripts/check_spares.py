# ==============================================================================
# check_spares.py : spare-cell clusters of a placed design
# ==============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

from check_floorplan import read_def

SETTINGS = [
    "cell_lef", "cell_lib", "macro_lefs", "notch_width_share", "notch_height_share",
    "spare_prefix", "spare_gates", "spare_flop", "spare_flop_high_pins",
    "spare_tie_low", "spare_tie_high", "spare_tie_fanout", "spare_control_units",
    "spare_keepout", "spare_barred_regions",
]

# Spare area against the other standard cells, in percent
AREA_BAND = (1.0, 2.0)

# Greatest distance in um from the centre of a control cluster to the nearest
# register of its unit. The flow settings are an input of every layout stage,
# so the check's own limit stays here, to avoid a rebuild on a change of it.
CONTROL_DISTANCE = 100.0

# Registers whose names start so give a spare its nearest unit
UNIT_NAME = re.compile(r"^\\?(u_[a-z_]+[0-9]*)[.\[/]")

# The floorplan DEF of the same run gives the regions of a DEF written after
# the clock tree, which removes them.
FLOORPLAN_DEF = "2_floorplan.def"

ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"\s+STEP\s+(\d+)\s+(\d+)\s*;\s*$")
REGION = re.compile(r"^-\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)(\+.*)?$", re.S)
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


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


def control_units(text):
    """Unit, register name patterns and cluster count of spare_control_units."""
    units = [(match.group(1), match.group(2).split(), int(match.group(3)))
             for match in re.finditer(r"(\S+)\s+\{([^}]*)\}\s+(\d+)", text)]
    if sum(count for _, _, count in units) == 0:
        sys.exit("check_spares: spare_control_units names no cluster")
    return units


def control_clusters(text):
    return sum(count for _, _, count in control_units(text))


def tcl_match(pattern, name):
    """Tcl's string match for the patterns of the settings: * and ? only."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name, re.S) is not None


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


def read_sequential(path):
    """Cells of a Liberty file that hold a flip-flop or a latch."""
    sequential = set()
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                sequential.add(cell)
    if not sequential:
        sys.exit(f"check_spares: no flip-flop in {path}")
    return sequential


def read_rows(text, scale):
    """Spans (x0, x1) in um of the rows at each row origin y, and the ROW
    lines that could not be read."""
    rows = defaultdict(list)
    unread = []
    for line in re.findall(r"^ROW\b.*$", text, re.M):
        match = ROW.match(line)
        if not match or match.group(4) != "1":
            unread.append(line.strip())
            continue
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows[y / scale].append((x / scale, (x + count * step) / scale))
    return rows, unread


def read_regions(text, scale):
    """Boxes in um of each region of a DEF's REGIONS section, and the
    statements that could not be read. None if the DEF has no such section."""
    if not re.search(r"^REGIONS\b", text, re.M):
        return None, []
    section = re.search(r"^REGIONS\s+(\d+)\s*;(.*?)^END REGIONS\b", text, re.S | re.M)
    if not section:
        return {}, ["the REGIONS section is not closed or has no count"]
    regions = {}
    unread = []
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    for statement in statements:
        match = REGION.match(statement)
        points = POINT.findall(match.group(2)) if match else []
        if not match or len(points) % 2:
            unread.append(" ".join(statement.split()))
            continue
        boxes = []
        for first in range(0, len(points), 2):
            (ax, ay), (bx, by) = points[first], points[first + 1]
            boxes.append((min(int(ax), int(bx)) / scale, min(int(ay), int(by)) / scale,
                          max(int(ax), int(bx)) / scale, max(int(ay), int(by)) / scale))
        regions[match.group(1)] = boxes
    if len(statements) != int(section.group(1)):
        unread.append(f"{len(statements)} regions listed, {section.group(1)} declared")
    return regions, unread


def read_floorplan(def_path, regions_path):
    """Rows and regions of a DEF. The regions come from regions_path if it
    is given, else from the DEF, else from the floorplan DEF beside it."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    rows, unread_rows = read_rows(text, scale)
    source = def_path
    regions, unread_regions = read_regions(text, scale)
    if regions_path or regions is None:
        source = regions_path or os.path.join(os.path.dirname(def_path), FLOORPLAN_DEF)
        if os.path.isfile(source):
            with open(source) as handle:
                other = handle.read()
            units = re.search(r"UNITS DISTANCE MICRONS (\d+)", other)
            regions, unread_regions = read_regions(other, float(units.group(1)) if units else 1000.0)
        else:
            regions, unread_regions = None, []
    return {"rows": rows, "unread_rows": unread_rows, "regions": regions,
            "unread_regions": unread_regions, "region_source": source}


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(design, settings, cells, list_path, used=None):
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
        if cluster_number(cluster) < control and count[flop] == 0:
            faults.append(f"mix {cluster}: no {flop}, a control cluster holds one")
        if cluster_number(cluster) >= control and count[flop]:
            faults.append(f"mix {cluster}: {flop} in a grid cluster")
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
    # Spares in the list of used spares are exempt, because a change that
    # takes a gate moves its pins off the tie nets and gives it loads.
    listed = set(used["names"]) if used else set()
    for cluster, members in sorted(clusters.items()):
        for name in members:
            if name in listed:
                continue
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

    # Used spares against the list
    if used:
        connected = connected_spares(design, cells, clusters, (tie_low, tie_high))
        spares = {name for members in clusters.values() for name in members}
        for name in sorted(connected - listed):
            faults.append(f"used {name}: connected, missing from the list")
        for name in sorted(listed - connected):
            if name in spares:
                faults.append(f"used {name}: listed, not connected")
            else:
                faults.append(f"used {name}: listed, not a spare cell of the DEF")
        for name in sorted(listed):
            if used["names"].count(name) > 1:
                faults.append(f"used {name}: listed {used['names'].count(name)} times")
        figures["spares_used"] = f"{len(connected)} connected, {len(listed)} listed in {used['path']}"

    if list_path:
        write_list(design, clusters, list_path)
    return faults, figures


def cluster_number(cluster):
    return int(cluster.rsplit("_", 1)[1])


def connected_spares(design, cells, clusters, tie_masters):
    """Spares that share a net with the logic. A gate or flip-flop counts
    when a pin of it is on a net with a block pin or a cell outside the
    clusters, or when an output of it has a load. A tie cell counts when its
    net reaches the logic or a counted gate, or when it has no load left."""
    spares = {name for members in clusters.values() for name in members}
    nets_of = defaultdict(list)
    for net, content in design["nets"].items():
        for inst, pin in content["pins"]:
            nets_of[inst].append((pin, net))

    def others(name, pin, net):
        return [(inst, other) for inst, other in design["nets"][net]["pins"] if (inst, other) != (name, pin)]

    # Gates and flip-flops
    connected = set()
    for name in spares:
        master = design["components"][name]["master"]
        if master in tie_masters:
            continue
        for pin, net in nets_of[name]:
            rest = others(name, pin, net)
            output = cells[master]["pins"].get(pin, {}).get("direction") == "OUTPUT"
            if any(inst not in spares for inst, _ in rest) or (output and rest):
                connected.add(name)

    # Tie cells
    for name in spares:
        if design["components"][name]["master"] not in tie_masters:
            continue
        rest = [load for pin, net in nets_of[name] for load in others(name, pin, net)]
        if not rest or any(inst not in spares or inst in connected for inst, _ in rest):
            connected.add(name)
    return connected


# ------------------------------------------------------------------------------
# Positions
# ------------------------------------------------------------------------------

def overlaps(a, b, grow=0.0):
    margin = 0.0005
    return (a[2] > b[0] - grow + margin and a[0] < b[2] + grow - margin and
            a[3] > b[1] - grow + margin and a[1] < b[3] + grow - margin)


def check_places(design, floorplan, settings, cells, macro_cells, sequential):
    """Clusters in the standard-cell area and out of the channels, and each
    control cluster near the registers of its unit. Control clusters come
    first in the numbering, in the order of spare_control_units."""
    prefix = settings["spare_prefix"]
    label = re.compile(rf"^({re.escape(prefix)}_\d+)_")
    keepout = float(settings["spare_keepout"])
    barred = tcl_words(settings["spare_barred_regions"])
    units = control_units(settings["spare_control_units"])
    faults = []
    figures = {}

    # Rows
    rows = floorplan["rows"]
    if not rows:
        faults.append("rows: no ROW in the DEF")
    for line in floorplan["unread_rows"]:
        faults.append(f"rows: not read: {line}")

    # Channel regions
    source = floorplan["region_source"]
    regions = floorplan["regions"]
    if regions is None:
        faults.append(f"regions: no REGIONS section in the DEF, nor in {source}")
        regions = {}
    elif not any(tcl_match(pattern, name) for pattern in barred for name in regions):
        faults.append(f"regions: none named {' or '.join(barred)} in {source}")
    for statement in floorplan["unread_regions"]:
        faults.append(f"regions: not read in {source}: {statement}")
    channels = {name: boxes for name, boxes in regions.items()
                if any(tcl_match(pattern, name) for pattern in barred)}
    figures["channels"] = f"{len(channels)} regions, from {source}"

    # Macros and the notch
    macros = {}
    for name, component in design["components"].items():
        master = macro_cells.get(component["master"])
        if master is None:
            continue
        if component["x"] is None:
            faults.append(f"macro {name}: not placed")
            continue
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    if not macros:
        faults.append("macros: none in the DEF")
    x0, y0, x1, y1 = design["die"]
    notch = (x1 - float(settings["notch_width_share"]) * (x1 - x0),
             y1 - float(settings["notch_height_share"]) * (y1 - y0), x1, y1)

    # Cell boxes by cluster
    clusters = defaultdict(list)
    for name, component in design["components"].items():
        match = label.match(name)
        if not match or component["x"] is None or component["master"] not in cells:
            continue
        width, height = cells[component["master"]]["size"]
        clusters[match.group(1)].append((name, (component["x"], component["y"],
                                                component["x"] + width, component["y"] + height)))
    if not clusters:
        faults.append("place: no placed spare cell")

    # Standard-cell area, outside the channels
    nearest_macro = (math.inf, "-")
    for cluster, members in sorted(clusters.items(), key=lambda item: cluster_number(item[0])):
        total = len(members)
        off_rows = [name for name, box in members
                    if not any(span[0] - 0.0005 <= box[0] and box[2] <= span[1] + 0.0005
                               for span in rows.get(box[1], []))]
        if off_rows:
            faults.append(f"place {cluster}: {len(off_rows)} of {total} cells off the rows, {off_rows[0]} first")
        in_notch = sum(overlaps(box, notch) for _, box in members)
        if in_notch:
            faults.append(f"place {cluster}: {in_notch} of {total} cells in the notch")
        for macro, macro_box in sorted(macros.items()):
            over = sum(overlaps(box, macro_box) for _, box in members)
            near = sum(overlaps(box, macro_box, keepout) for _, box in members)
            if over:
                faults.append(f"place {cluster}: {over} of {total} cells over the macro {macro}")
            elif near:
                faults.append(f"place {cluster}: {near} of {total} cells within {keepout:g} um of the macro {macro}")
            for _, box in members:
                gap = math.hypot(max(macro_box[0] - box[2], box[0] - macro_box[2], 0.0),
                                 max(macro_box[1] - box[3], box[1] - macro_box[3], 0.0))
                nearest_macro = min(nearest_macro, (gap, cluster))
        for channel, boxes in sorted(channels.items()):
            inside = sum(any(overlaps(box, channel_box) for channel_box in boxes) for _, box in members)
            if inside:
                faults.append(f"place {cluster}: {inside} of {total} cells in the channel region {channel}")
    figures["macro_gap"] = f"{nearest_macro[0]:.1f} um at least ({nearest_macro[1]}), {keepout:g} um expected"

    # Control clusters against the registers of their unit
    unit_of = [unit for unit, _, count in units for _ in range(count)]
    registers = {}
    for unit, patterns, _ in units:
        registers[unit] = []
        for name, component in design["components"].items():
            if component["master"] not in sequential or component["x"] is None:
                continue
            if any(tcl_match(pattern, name) for pattern in patterns):
                width, height = cells[component["master"]]["size"]
                registers[unit].append((component["x"] + width / 2, component["y"] + height / 2))
        if not registers[unit]:
            faults.append(f"distance {unit}: no placed register named {' or '.join(patterns)}")
    worst = {}
    for cluster, members in clusters.items():
        number = cluster_number(cluster)
        if number >= len(unit_of) or not registers[unit_of[number]]:
            continue
        unit = unit_of[number]
        cx = (min(box[0] for _, box in members) + max(box[2] for _, box in members)) / 2
        cy = (min(box[1] for _, box in members) + max(box[3] for _, box in members)) / 2
        distance = min(math.hypot(x - cx, y - cy) for x, y in registers[unit])
        if distance > CONTROL_DISTANCE:
            faults.append(f"distance {cluster}: {distance:.1f} um from the nearest {unit} register, "
                          f"{CONTROL_DISTANCE:g} um at most")
        worst[unit] = max(worst.get(unit, (0.0, "-")), (distance, cluster))
    for unit, _, _ in units:
        if unit not in worst:
            faults.append(f"distance {unit}: no placed control cluster")
            continue
        figures[f"distance {unit}"] = (f"{worst[unit][0]:.1f} um at most ({worst[unit][1]}), "
                                       f"{CONTROL_DISTANCE:g} um allowed")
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
# List of used spares
# ------------------------------------------------------------------------------

def read_used(path):
    """First word of each line that is not a comment. A list that cannot be
    read stops the check, so that it never passes without one."""
    names = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    names.append(words[0])
    except (OSError, UnicodeDecodeError) as error:
        reason = error.strerror if isinstance(error, OSError) else "not text"
        sys.exit(f"FAULT used: list {path} unreadable, {reason}\ncheck_spares: 1 fault(s)")
    return {"path": path, "names": names}


# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

def move_cluster(text, prefix, barred):
    """A copy of a DEF with the first cluster moved, whole, to the middle of
    the first channel region. The shift is a whole number of row pairs and
    sites, so every cell keeps its row's orientation."""
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    regions, _ = read_regions(text, scale)
    channels = [(name, boxes[0]) for name, boxes in (regions or {}).items()
                if boxes and any(tcl_match(pattern, name) for pattern in barred)]
    if not channels:
        sys.exit("check_spares: no channel region to move a cluster into")
    channel, box = channels[0]

    rows = [ROW.match(line) for line in re.findall(r"^ROW\b.*$", text, re.M)]
    heights = sorted({int(row.group(2)) for row in rows if row})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    site = int(next(row for row in rows if row).group(5))

    place = re.compile(rf"^(\s*- ({re.escape(prefix)}_(\d+))_\S+ \S+ \+ PLACED \( )(-?\d+) (-?\d+)( \).*)$", re.M)
    members = list(place.finditer(text))
    if not members:
        sys.exit("check_spares: no placed spare cell to move")
    cluster = min(members, key=lambda match: int(match.group(3))).group(2)
    members = [match for match in members if match.group(2) == cluster]
    xs = [int(match.group(4)) for match in members]
    ys = [int(match.group(5)) for match in members]
    target_x = (box[0] + box[2]) / 2 * scale
    target_y = (box[1] + box[3]) / 2 * scale
    dx = round((target_x - (min(xs) + max(xs)) / 2) / site) * site
    dy = round((target_y - (min(ys) + max(ys) + pitch) / 2) / (2 * pitch)) * 2 * pitch
    names = {match.group(0) for match in members}

    def shifted(match):
        if match.group(0) not in names:
            return match.group(0)
        x, y = int(match.group(4)) + dx, int(match.group(5)) + dy
        return f"{match.group(1)}{x} {y}{match.group(6)}"

    print(f"check_spares: planted moved on {cluster}, {len(members)} cells by "
          f"({dx / scale:.2f}, {dy / scale:.2f}) um into {channel}")
    return place.sub(shifted, text)


def plant(text, settings, kind):
    """A copy of a DEF with one spare gate removed, with one spare input
    taken off its tie net, or with one cluster moved into a channel."""
    prefix = settings["spare_prefix"]
    if kind == "moved":
        return move_cluster(text, prefix, tcl_words(settings["spare_barred_regions"]))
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


def plant_list(text, settings, used, kind):
    """A copy of a list of used spares without its first entry, or with a
    spare NAND gate added that the list does not hold."""
    with open(used["path"]) as handle:
        lines = handle.readlines()
    if kind == "unlisted":
        if not used["names"]:
            sys.exit(f"check_spares: no entry in {used['path']} to drop")
        name = used["names"][0]
        first = next(number for number, line in enumerate(lines) if line.split()[:1] == [name])
        del lines[first]
        print(f"check_spares: planted unlisted, {name} dropped from the list")
        return "".join(lines)
    prefix = settings["spare_prefix"]
    for match in re.finditer(rf"^\s*- ({re.escape(prefix)}_\d+_nand2_1_\d+) ", text, re.M):
        if match.group(1) not in used["names"]:
            name = match.group(1)
            break
    else:
        sys.exit("check_spares: no spare NAND gate outside the list to add")
    if lines and not lines[-1].endswith("\n"):
        lines[-1] += "\n"
    print(f"check_spares: planted extra, {name} added to the list")
    return "".join(lines) + f"{name}\n"


def main():
    parser = argparse.ArgumentParser(description="Spare-cell clusters of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--list", help="write the spare-cell list here")
    parser.add_argument("--regions", help="DEF whose REGIONS section gives the channels")
    parser.add_argument("--used", help="list of the spares that a change has connected")
    parser.add_argument("--plant", choices=["missing", "floating", "moved", "unlisted", "extra"],
                        help="write a bad copy of the DEF, or of the --used list for unlisted and extra, instead")
    parser.add_argument("--out", help="the bad copy")
    arguments = parser.parse_args()
    if arguments.plant in ("unlisted", "extra") and arguments.used is None:
        parser.error(f"--plant {arguments.plant} needs --used")

    settings = read_settings(arguments.settings)
    used = read_used(arguments.used) if arguments.used is not None else None
    if arguments.plant:
        with open(arguments.def_file) as handle:
            text = handle.read()
        if arguments.plant in ("unlisted", "extra"):
            text = plant_list(text, settings, used, arguments.plant)
        else:
            text = plant(text, settings, arguments.plant)
        with open(arguments.out, "w") as handle:
            handle.write(text)
        return

    cells = read_lef_cells(settings["cell_lef"])
    macro_cells = {}
    for path in tcl_words(settings["macro_lefs"]):
        macro_cells.update(read_lef_cells(path))
    sequential = read_sequential(settings["cell_lib"])
    design = read_def(arguments.def_file)
    floorplan = read_floorplan(arguments.def_file, arguments.regions)
    faults, figures = check(design, settings, cells, arguments.list, used)
    place_faults, place_figures = check_places(design, floorplan, settings, cells, macro_cells, sequential)
    faults += place_faults
    figures.update(place_figures)
    for name, value in figures.items():
        print(f"{name:20s} {value}")
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"FAULT and {len(faults) - 40} more")
    print(f"check_spares: {len(faults)} fault(s)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
