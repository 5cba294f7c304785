#!/usr/bin/env python3
# ==============================================================================
# check_held_ndr.py : clock rule spacing in the held copy and new wiring
# ==============================================================================

# The wires under a non-default rule are read from the routed DEF, which
# names each net's rule: its segments at the rule's width, its vias and its
# patches, on the layers that the rule names. TAPER pieces keep the default
# rule, as the DEF defines them, and are only counted.
#
# held:   every such shape of a held net must lie under a blockage of the
#         held copy, on its layer, with at least the rule's SPACING; a net
#         routed again must keep its rule in the NETS section.
# near:   a change list of the nets whose wiring lies nearest those shapes,
#         with none on a frozen layer, so that the router draws new wiring
#         beside them.
# routed: the new wiring of the router's DEF must keep the rule's spacing
#         from every such shape of a held net, and must come within twice
#         that spacing of one at least, or the run shows nothing.
# plant:  the held copy without the rule's blockages, as the held copy was
#         written before they were added.

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
TOKEN = re.compile(r"\(\s*[^()]*\)|[^\s()]+")
METALS = ("Metal", "TopMetal")

# square bins for the search of nearby shapes, in dbu
BIN = 20000


def fail(message):
    print(f"held_ndr: FAIL {message}")
    sys.exit(1)


def read_def(path):
    try:
        lines = open(path).readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[2] == ";" and words[1].isdigit() and words[0].isupper():
            sections[words[0]] = [index, None]
        elif len(words) == 2 and words[0] == "END" and words[1] in sections:
            sections[words[1]][1] = index
    for name in ("PINS", "NETS", "SPECIALNETS"):
        if name not in sections or sections[name][1] is None:
            fail(f"{path} has no section {name}")
    if not any(line.split() == ["UNITS", "DISTANCE", "MICRONS", "1000", ";"] for line in lines[:sections["PINS"][0]]):
        fail(f"{path} is not in units of 1000 per micron")
    return lines, sections


def entries(lines, sections, name):
    """(name, text) of each entry of a section."""
    if name not in sections:
        return []
    start, end = sections[name]
    result = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.strip().startswith("- "):
            if line.strip():
                fail(f"unread line in {name}: {line.strip()}")
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(current)
            result.append((text.split()[1], text))
            current = []
    if current:
        fail(f"an entry of {name} is not closed")
    return result


def read_lef(path):
    """Default width of each routing layer, and the metal shapes and the
    layers of each via."""
    widths = {}
    vias = {}
    via_layers = {}
    layer = None
    via = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0].upper() == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            via_layers[via] = set()
            layer = None
        elif words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
            if via:
                via_layers[via].add(layer)
        elif words[0] == "WIDTH" and via is None and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == "RECT" and via and layer.startswith(METALS):
            vias[via].append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
        elif words[0] == "POLYGON" and via and layer.startswith(METALS):
            fail(f"via {via}: polygon not read")
        elif words[0] == "END" and len(words) == 2 and words[1] in (via, layer):
            via = None if words[1] == via else via
            layer = None
    return widths, vias, via_layers


def read_def_vias(lines, sections, vias, via_layers):
    """Metal shapes and layers of the DEF's own vias, added to the LEF's."""
    for name, text in entries(lines, sections, "VIAS"):
        parts = [part.split() for part in text.rstrip().rstrip(";").split("+")[1:]]
        keys = {words[0]: words[1:] for words in parts}
        shapes = []
        via_layers[name] = set(keys.get("LAYERS", [])) | {words[1] for words in parts if words[0] == "RECT"}
        if "VIARULE" in keys:
            known = {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"}
            if set(keys) - known:
                fail(f"via {name}: {' '.join(sorted(set(keys) - known))} not read")
            cut_x, cut_y = map(int, keys["CUTSIZE"])
            space_x, space_y = map(int, keys["CUTSPACING"])
            enclosure = [int(value) for value in keys["ENCLOSURE"]]
            rows, columns = map(int, keys.get("ROWCOL", ["1", "1"]))
            origin = [int(value) for value in keys.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in keys.get("OFFSET", ["0"] * 4)]
            size_x = columns * cut_x + (columns - 1) * space_x
            size_y = rows * cut_y + (rows - 1) * space_y
            for index, metal in ((0, keys["LAYERS"][0]), (2, keys["LAYERS"][2])):
                centre_x = origin[0] + offset[index]
                centre_y = origin[1] + offset[index + 1]
                full_x = size_x + 2 * enclosure[index]
                full_y = size_y + 2 * enclosure[index + 1]
                shapes.append((metal, (centre_x - full_x / 2, centre_y - full_y / 2,
                                       centre_x + full_x / 2, centre_y + full_y / 2)))
        else:
            for words in parts:
                if words[0] == "RECT":
                    if words[1].startswith(METALS):
                        shapes.append((words[1], tuple(int(value) for value in words[2:] if value not in "()")))
                elif words[0] != "MASK":
                    fail(f"via {name}: {words[0]} not read")
        vias[name] = shapes


def read_rules(lines, sections):
    """Width, spacing and extension on each layer of each non-default rule."""
    rules = {}
    for name, text in entries(lines, sections, "NONDEFAULTRULES"):
        layers = {}
        for part in text.rstrip().rstrip(";").split("+")[1:]:
            words = part.split()
            if words[0] == "LAYER":
                values = dict(zip(words[2::2], words[3::2]))
                if set(values) - {"WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"} or "SPACING" not in values \
                        or "WIDTH" not in values:
                    fail(f"rule {name}: layer line '{part.strip()}' not read")
                width = int(values["WIDTH"])
                layers[words[1]] = (width, int(values["SPACING"]), int(values.get("WIREEXT", width // 2)))
            elif words[0] not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS"):
                fail(f"rule {name}: {words[0]} not read")
        rules[name] = layers
    return rules


def net_shapes(name, text, widths, vias, rule=None):
    """Shapes of a net's wiring: (layer, box, taper)."""
    head, plus, wiring = text.partition("+ ROUTED")
    if not plus:
        return []
    wiring = re.split(r"\+\s*(?:SOURCE|USE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", wiring)[0]
    shapes = []
    for element in re.split(r"\bNEW\b", wiring.rstrip().rstrip(";")):
        tokens = TOKEN.findall(element)
        if not tokens:
            continue
        layer = tokens[0]
        taper = tokens[1:2] == ["TAPER"]
        if layer not in widths:
            fail(f"net {name}: layer {layer} has no width")
        width, extension = widths[layer], widths[layer] // 2
        if rule and not taper and layer in rule:
            width, _, extension = rule[layer]
        position = 2 if taper else 1
        points = []
        last = None
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token.startswith("("):
                match = POINT.fullmatch(token)
                if not match or match.group(3) is not None:
                    fail(f"net {name}: point {token} not read")
                point = (last[0] if match.group(1) == "*" else int(match.group(1)),
                         last[1] if match.group(2) == "*" else int(match.group(2)))
                if last is not None:
                    points.append((last, point))
                last = point
            elif token == "RECT":
                x1, y1, x2, y2 = (int(value) for value in tokens[position].strip("() ").split())
                position += 1
                shapes.append((layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2), taper))
            elif token in vias and last is not None:
                shapes.extend((metal, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2), taper)
                              for metal, (x1, y1, x2, y2) in vias[token])
            else:
                fail(f"net {name}: '{token}' not read")
        for (x1, y1), (x2, y2) in points:
            if x1 != x2 and y1 != y2:
                fail(f"net {name}: diagonal segment")
            across = (width / 2, extension) if x1 == x2 else (extension, width / 2)
            shapes.append((layer, (min(x1, x2) - across[0], min(y1, y2) - across[1],
                                   max(x1, x2) + across[0], max(y1, y2) + across[1]), taper))
    return shapes


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


class Rule:
    """The nets under a non-default rule in the routed DEF and their shapes."""

    def __init__(self, path, lef):
        self.lines, self.sections = read_def(path)
        self.widths, self.vias, self.via_layers = read_lef(lef)
        read_def_vias(self.lines, self.sections, self.vias, self.via_layers)
        rules = read_rules(self.lines, self.sections)
        self.nets = {}
        self.spaced = []
        self.tapered = 0
        self.clock_nets = 0
        for name, text in entries(self.lines, self.sections, "NETS"):
            head = text.partition("+ ROUTED")[0]
            match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", head)
            if re.search(r"\+\s*USE\s+CLOCK\b", head) and not match:
                self.clock_nets += 1
            if not match:
                continue
            if match.group(1) not in rules:
                fail(f"net {name}: rule {match.group(1)} is not in {path}")
            rule = rules[match.group(1)]
            self.nets[name] = match.group(1)
            for layer, box, taper in net_shapes(name, text, self.widths, self.vias, rule):
                if taper:
                    self.tapered += 1
                elif layer in rule:
                    self.spaced.append((name, layer, box, rule[layer][1]))
        if not self.nets:
            fail(f"no net of {path} carries a non-default rule")
        self.names = sorted(set(self.nets.values()))
        print(f"held_ndr: {len(self.nets)} nets under rule {', '.join(self.names)} in {path}, "
              f"{len(self.spaced)} shapes under the rule, {self.tapered} TAPER shapes at the default rule, "
              f"{self.clock_nets} clock nets without a rule")

    def bins(self, reach, skipped=()):
        """The rule's shapes by layer and bin, each widened by reach, less
        those of the nets skipped."""
        table = {}
        for item in self.spaced:
            if item[0] in skipped:
                continue
            name, layer, (x1, y1, x2, y2), spacing = item
            for column in range(int(x1 - reach) // BIN, int(x2 + reach) // BIN + 1):
                for row in range(int(y1 - reach) // BIN, int(y2 + reach) // BIN + 1):
                    table.setdefault((layer, column, row), []).append(item)
        return table


def nearby(table, layer, box):
    found = {}
    for column in range(int(box[0]) // BIN, int(box[2]) // BIN + 1):
        for row in range(int(box[1]) // BIN, int(box[3]) // BIN + 1):
            for item in table.get((layer, column, row), []):
                found[id(item)] = item
    return found.values()


def read_blockages(lines, sections):
    """Layer blockages: (layer, spacing, box)."""
    blockages = []
    if "BLOCKAGES" not in sections:
        return blockages
    start, end = sections["BLOCKAGES"]
    for line in lines[start + 1:end]:
        words = line.split()
        if not words:
            continue
        if words[:2] == ["-", "PLACEMENT"]:
            continue
        if words[:2] != ["-", "LAYER"] or words[-1] != ";":
            fail(f"blockage line not read: {line.strip()}")
        spacing = int(words[words.index("SPACING") + 1]) if "SPACING" in words else 0
        numbers = [int(value) for value in re.findall(r"-?\d+", line.partition("RECT")[2])]
        if "POLYGON" in words or len(numbers) % 4:
            fail(f"blockage line not read: {line.strip()}")
        for index in range(0, len(numbers), 4):
            blockages.append((words[2], spacing, tuple(numbers[index:index + 4])))
    return blockages


# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

def check_held(arguments):
    rule = Rule(arguments.base, arguments.lef)
    lines, sections = read_def(arguments.held)
    held = {name for name, _ in entries(lines, sections, "SPECIALNETS")}
    routed = dict(entries(lines, sections, "NETS"))
    blockages = {}
    for layer, spacing, box in read_blockages(lines, sections):
        blockages.setdefault(layer, []).append((spacing, box))
    faults = []
    for name, rule_name in sorted(rule.nets.items()):
        if name in routed:
            if not re.search(rf"\+\s*NONDEFAULTRULE\s+{re.escape(rule_name)}\b", routed[name].partition("+ ROUTED")[0]):
                faults.append(f"net {name} is routed again without rule {rule_name}")
        elif name not in held:
            faults.append(f"net {name} is neither held nor routed")
    checked = 0
    spaced = 0
    kinds = {}
    for name, layer, box, spacing in rule.spaced:
        if name in routed:
            continue
        checked += 1
        if any(given >= spacing and contains(cover, box) for given, cover in blockages.get(layer, [])):
            spaced += 1
            kinds[layer] = kinds.get(layer, 0) + 1
        else:
            faults.append(f"{name} {layer} ( {box[0]:g} {box[1]:g} ) ( {box[2]:g} {box[3]:g} ) has no blockage "
                          f"with spacing {spacing}")
    routed_again = sum(1 for name in rule.nets if name in routed)
    print(f"held_ndr: {len(rule.nets) - routed_again} nets under the rule held, {routed_again} routed again")
    by_layer = ", ".join(f"{layer} {count}" for layer, count in sorted(kinds.items()))
    print(f"held_ndr: {checked} shapes of held nets checked, {spaced} with the rule's spacing"
          + (f" ({by_layer})" if by_layer else ""))
    for fault in faults[:20]:
        print(f"held_ndr: FAULT {fault}")
    if len(faults) > 20:
        print(f"held_ndr: ... {len(faults) - 20} faults more")
    if faults or checked == 0:
        fail(f"{len(faults)} faults, {checked} shapes checked in {arguments.held}")
    print("held_ndr: PASS")


def write_near(arguments):
    rule = Rule(arguments.base, arguments.lef)
    reach = arguments.distance * 1000
    table = rule.bins(reach)
    frozen = set(arguments.frozen)
    found = []
    for name, text in entries(rule.lines, rule.sections, "NETS"):
        head = text.partition("+ ROUTED")[0]
        if name in rule.nets or re.search(r"\+\s*USE\s+(CLOCK|POWER|GROUND)\b", head):
            continue
        tokens = set(TOKEN.findall(text.partition("+ ROUTED")[2]))
        if tokens & frozen or any(rule.via_layers.get(token, set()) & frozen for token in tokens):
            continue
        best = None
        for layer, box, _ in net_shapes(name, text, rule.widths, rule.vias):
            for _, _, other, _ in nearby(table, layer, box):
                distance = gap(box, other)
                if best is None or distance < best:
                    best = distance
        if best is not None and best <= reach:
            found.append((best, name))
    found.sort()
    found = found[:arguments.limit]
    if not found:
        fail(f"no net without frozen wiring lies within {arguments.distance} um of the rule's shapes")
    with open(arguments.out, "w") as handle:
        handle.write("# kind net instance pin x y box, in dbu: nets routed again beside the rule's shapes\n")
        for _, name in found:
            handle.write(f"kept\t{name}\t-\t-\t0\t0\t0\t0\t0\t0\n")
    print(f"held_ndr: {len(found)} nets within {arguments.distance} um of the rule's shapes written to "
          f"{arguments.out}, nearest {found[0][0]:g}, farthest {found[-1][0]:g} dbu")


def check_routed(arguments):
    rule = Rule(arguments.base, arguments.lef)
    lines, sections = read_def(arguments.routed)
    read_def_vias(lines, sections, rule.vias, rule.via_layers)
    nets = entries(lines, sections, "NETS")
    if not nets:
        fail(f"{arguments.routed} has no routed net")
    largest = max(spacing for _, _, _, spacing in rule.spaced)
    table = rule.bins(2 * largest, skipped={name for name, _ in nets})
    shapes = 0
    near = 0
    closer = 0
    closest = None
    faults = []
    for name, text in nets:
        if name in rule.nets:
            continue
        for layer, box, _ in net_shapes(name, text, rule.widths, rule.vias):
            shapes += 1
            seen = False
            inside = False
            for owner, _, other, spacing in nearby(table, layer, box):
                distance = gap(box, other)
                if distance < 2 * spacing:
                    seen = True
                if closest is None or distance < closest[0]:
                    closest = (distance, name, owner, layer)
                if distance < spacing:
                    inside = True
                    faults.append(f"{name} on {layer} {distance:g} from {owner}, rule {spacing}")
            near += seen
            closer += inside
    if shapes == 0:
        fail(f"{arguments.routed} holds no new wiring")
    print(f"held_ndr: {shapes} shapes of {len(nets)} routed nets, {near} within twice the rule's spacing of "
          f"a shape under the rule")
    if closest:
        print(f"held_ndr: closest {closest[0]:g} dbu, {closest[1]} to {closest[2]} on {closest[3]}")
    for fault in faults[:20]:
        print(f"held_ndr: FAULT {fault}")
    if len(faults) > 20:
        print(f"held_ndr: ... {len(faults) - 20} faults more")
    if faults:
        fail(f"{closer} shapes of new wiring closer than the rule's spacing to a shape under the rule")
    if near == 0:
        fail("no new wiring came near a shape under the rule, so the run shows nothing")
    print("held_ndr: PASS")


def plant(arguments):
    lines, sections = read_def(arguments.held)
    if "BLOCKAGES" not in sections:
        fail(f"{arguments.held} has no blockages")
    start, end = sections["BLOCKAGES"]
    kept = [line for line in lines[start + 1:end] if " + SPACING " not in line]
    removed = end - start - 1 - len(kept)
    if removed == 0:
        fail(f"{arguments.held} has no blockage with a spacing")
    head = [] if not kept else [f"BLOCKAGES {len(kept)} ;\n"] + kept + [lines[end]]
    with open(arguments.out, "w") as handle:
        handle.writelines(lines[:start] + head + lines[end + 1:])
    print(f"held_ndr: {removed} blockages with a spacing removed, {arguments.out} written")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["held", "near", "routed", "plant"])
    parser.add_argument("--base", help="routed DEF whose nets carry their rules")
    parser.add_argument("--lef", help="technology LEF")
    parser.add_argument("--held", help="held copy (held, plant)")
    parser.add_argument("--routed", help="the router's DEF of the held copy (routed)")
    parser.add_argument("--frozen", nargs="*", default=[], help="layers whose wiring stays (near)")
    parser.add_argument("--distance", type=float, default=1.2, help="reach from the rule's shapes in um (near)")
    parser.add_argument("--limit", type=int, default=60, help="nets at most (near)")
    parser.add_argument("--out", help="change list (near), or held copy (plant)")
    arguments = parser.parse_args()
    needed = {"held": ["base", "lef", "held"], "near": ["base", "lef", "out"], "routed": ["base", "lef", "routed"],
              "plant": ["held", "out"]}[arguments.mode]
    missing = [name for name in needed if getattr(arguments, name) is None]
    if missing:
        fail(f"{arguments.mode} needs --{' --'.join(missing)}")
    {"held": check_held, "near": write_near, "routed": check_routed, "plant": plant}[arguments.mode](arguments)


if __name__ == "__main__":
    main()
