#!/usr/bin/env python3
# ==============================================================================
# eco_hold.py : held nets as special wires, and the routed nets spliced back
# ==============================================================================

# hold:   every net that the change leaves as it was becomes a special net
#         with the same shapes, which the router keeps as fixed metal. A
#         changed net whose wiring stays on the routing layers is routed
#         again whole. A changed net with wiring on a frozen layer keeps its
#         wiring, less the vias and Metal1 shapes on the pins that it lost,
#         and the pins that it gained are routed as a branch net to its
#         nearest kept pin.
# splice: the routed nets and branches of the router's DEF are written into
#         the base DEF, with the router's via definitions; every other line
#         of the base DEF is kept as it was.
# frozen: the nets with wiring on the frozen layers.
#
# A special wire ends flush at its points, an ordinary one half its width
# beyond them, so each ordinary segment is written with its ends moved out
# by half the width. A RECT patch stays a rectangle.
#
# A special net carries no non-default rule, and the DEF reader drops a
# SPACING given on one. Each wire, via and patch of a held net under such a
# rule, TAPER pieces aside, is therefore also written as a blockage of its
# own shape with the rule's SPACING, which the router keeps clear, so that
# new wiring stays as far from a clock wire as the clock tree's rule asks.


import argparse
import json
import re
import sys

# manufacturing grid in dbu
GRID = 5

# suffixes of a branch net and of its pin on the kept wiring, in the
# router's DEF
BRANCH = "__eco_branch"
ANCHOR = "__eco_anchor"

# routing tracks in dbu: vertical ones every TRACK_X, horizontal every TRACK_Y
TRACK_X = 480
TRACK_Y = 420

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def read_widths(lef):
    widths = {}
    layer = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


def split_sections(lines):
    """Start and end line of each DEF section by its keyword."""
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and len(words) >= 2 \
                and words[-1] == ";":
            sections[words[0]] = [index, None]
        elif words[0] == "END" and len(words) == 2 and words[1] in sections:
            sections[words[1]][1] = index
    for name, (start, end) in sections.items():
        if end is None:
            sys.exit(f"eco_hold: section {name} has no end")
    return sections


def entries(lines, start, end):
    """Entries of a section: (name, text) in their order."""
    result = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if stripped.startswith("- ") and current is None:
            current = [line]
        elif current is not None:
            current.append(line)
        else:
            continue
        if stripped.endswith(";"):
            text = "".join(current)
            name = text.split()[1]
            result.append((name, text))
            current = None
    if current is not None:
        sys.exit("eco_hold: an entry is not closed")
    return result


def special_entry(name, text, widths, rule=None):
    """An ordinary routed net written as a special net of the same shapes.
    A net under a non-default rule takes the rule's width and extension,
    except on its TAPER pieces."""
    head, plus, wiring = text.partition("+ ROUTED")
    if not plus:
        return None
    head = head.strip()
    connections = " ".join(re.findall(r"\(\s*\S+\s+\S+\s*\)", head[len(f"- {name}"):].split("+")[0]))
    use = re.search(r"\+\s+USE\s+(\w+)", head)
    wiring = wiring.rstrip().rstrip(";")
    shapes = []
    rects = []
    for element in re.split(r"\bNEW\b", wiring):
        tokens = re.findall(r"\(\s*[^()]*\)|[^\s()]+", element)
        if not tokens:
            continue
        layer = tokens[0]
        width = widths.get(layer)
        if width is None:
            sys.exit(f"eco_hold: net {name} uses {layer}, which has no width")
        position = 1
        taper = False
        while position < len(tokens) and tokens[position] in ("TAPER",):
            taper = True
            position += 1
        if position < len(tokens) and tokens[position] == "TAPERRULE":
            if rule:
                sys.exit(f"eco_hold: net {name}: TAPERRULE under a non-default rule is not handled")
            position += 2
        half = width // 2
        if rule and not taper and layer in rule:
            width = rule[layer]["width"]
            half = rule[layer]["extension"]
        points = []
        last = None
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token.startswith("("):
                match = POINT.fullmatch(token)
                if not match:
                    sys.exit(f"eco_hold: net {name}: unread point {token}")
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if match.group(3) is not None:
                    sys.exit(f"eco_hold: net {name}: a point with an extension is not handled")
                if last is not None:
                    points.append((last, (x, y)))
                last = (x, y)
            elif token == "RECT":
                box = tokens[position]
                position += 1
                values = [int(value) for value in box.strip("() ").split()]
                x1, y1 = last[0] + values[0], last[1] + values[1]
                x2, y2 = last[0] + values[2], last[1] + values[3]
                # the reader takes no special rectangle with both sides odd,
                # so such a patch grows by one step of the manufacturing grid,
                # which only widens the obstacle
                if (x2 - x1) % 2 and (y2 - y1) % 2:
                    x2 += GRID
                rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
            elif token in ("VIRTUAL", "MASK", "STYLE"):
                sys.exit(f"eco_hold: net {name}: {token} is not handled")
            else:
                if last is None:
                    sys.exit(f"eco_hold: net {name}: via {token} without a point")
                shapes.append(f"{layer} 0 ( {last[0]} {last[1]} ) {token}")
        for (x1, y1), (x2, y2) in points:
            if y1 == y2:
                low, high = sorted((x1, x2))
                shapes.append(f"{layer} {width} ( {low - half} {y1} ) ( {high + half} {y1} )")
            elif x1 == x2:
                low, high = sorted((y1, y2))
                shapes.append(f"{layer} {width} ( {x1} {low - half} ) ( {x1} {high + half} )")
            else:
                sys.exit(f"eco_hold: net {name}: diagonal segment")
    if not shapes and not rects:
        return None
    lines = [f"    - {name} {connections}" + (f" + USE {use.group(1)}" if use else "")]
    if shapes:
        lines.append(f"      + ROUTED {shapes[0]}")
        lines.extend(f"      NEW {shape}" for shape in shapes[1:])
        lines.extend(f"      {rect}" for rect in rects)
    else:
        lines.append(f"      + ROUTED {rects[0][2:]}")
        lines.extend(f"      {rect}" for rect in rects[1:])
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"


def read_via_layers(lef):
    """Layers of each via of the technology LEF."""
    vias = {}
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            name = words[1]
            vias[name] = set()
        elif name and len(words) >= 2 and words[0] == "LAYER":
            vias[name].add(words[1])
        elif name and len(words) == 2 and words[0] == "END" and words[1] == name:
            name = None
    return vias


def read_rules(lines, sections):
    """Width, spacing and wire extension on each layer of the DEF's
    non-default rules."""
    rules = {}
    if "NONDEFAULTRULES" not in sections:
        return rules
    for name, text in entries(lines, *sections["NONDEFAULTRULES"]):
        layers = {}
        for part in text.rstrip().rstrip(";").split("+")[1:]:
            words = part.split()
            if words[0] == "LAYER":
                values = dict(zip(words[2::2], words[3::2]))
                if set(values) - {"WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"} or \
                        not {"WIDTH", "SPACING"} <= set(values):
                    sys.exit(f"eco_hold: rule {name}: unread layer line '{part.strip()}'")
                width = int(values["WIDTH"])
                layers[words[1]] = {"width": width, "spacing": int(values["SPACING"]),
                                    "extension": int(values.get("WIREEXT", width // 2))}
            elif words[0] not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS"):
                sys.exit(f"eco_hold: rule {name}: {words[0]} is not handled")
        rules[name] = layers
    return rules


def net_rule(name, text, rules):
    """The non-default rule of an ordinary net, if it has one."""
    match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", text.partition("+ ROUTED")[0])
    if not match:
        return None
    if match.group(1) not in rules:
        sys.exit(f"eco_hold: net {name}: rule {match.group(1)} is not in the DEF")
    return rules[match.group(1)]


def read_via_shapes(lef, lines, sections):
    """Metal shapes of each via of the technology LEF and of the DEF."""
    vias = {}
    name = None
    layer = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            name = words[1]
            vias[name] = []
        elif name and len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif name and words and words[0] in ("RECT", "POLYGON") and layer.startswith(("Metal", "TopMetal")):
            if words[0] == "POLYGON":
                sys.exit(f"eco_hold: via {name}: a polygon is not handled")
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            vias[name].append((layer, (x1, y1, x2, y2)))
        elif name and len(words) == 2 and words[0] == "END" and words[1] == name:
            name = None
    if "VIAS" not in sections:
        return vias
    for name, text in entries(lines, *sections["VIAS"]):
        parts = [part.split() for part in text.rstrip().rstrip(";").split("+")[1:]]
        keys = {words[0]: words[1:] for words in parts}
        shapes = []
        if "VIARULE" in keys:
            if set(keys) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                            "OFFSET", "PATTERN"}:
                sys.exit(f"eco_hold: via {name}: unread definition")
            cut_x, cut_y = map(int, keys["CUTSIZE"])
            space_x, space_y = map(int, keys["CUTSPACING"])
            enclosure = list(map(int, keys["ENCLOSURE"]))
            rows, columns = map(int, keys.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = map(int, keys.get("ORIGIN", ["0", "0"]))
            offset = list(map(int, keys.get("OFFSET", ["0", "0", "0", "0"])))
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            bottom, _, top = keys["LAYERS"]
            for metal, (enclosure_x, enclosure_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                centre_x = origin_x + shift_x
                centre_y = origin_y + shift_y
                half_x = span_x + 2 * enclosure_x
                half_y = span_y + 2 * enclosure_y
                # odd sizes rounded outwards
                shapes.append((metal, (centre_x - (half_x + 1) // 2, centre_y - (half_y + 1) // 2,
                                       centre_x + (half_x + 1) // 2, centre_y + (half_y + 1) // 2)))
        else:
            for words in parts:
                if words[0] == "RECT":
                    values = [int(value) for value in words[2:] if value not in ("(", ")")]
                    if words[1].startswith(("Metal", "TopMetal")):
                        shapes.append((words[1], tuple(values)))
                elif words[0] != "MASK":
                    sys.exit(f"eco_hold: via {name}: {words[0]} is not handled")
        vias[name] = shapes
    return vias


def rule_blockages(name, text, rule, via_shapes):
    """Blockages with the rule's spacing over the wires, vias and patches of
    a net under a non-default rule, on the layers that the rule names, and
    the count of TAPER pieces left at the default rule."""
    _, elements = split_entry(text)
    blockages = []
    tapered = 0
    for element in elements:
        tokens = re.findall(r"\(\s*[^()]*\)|[^\s()]+", element)
        layer = tokens[0]
        if tokens[1:2] == ["TAPER"]:
            tapered += 1
            continue
        shapes = []
        points = []
        last = None
        position = 1
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token.startswith("("):
                match = POINT.fullmatch(token)
                if not match or match.group(3) is not None:
                    sys.exit(f"eco_hold: net {name}: unread point {token}")
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if last is not None:
                    points.append((last, (x, y)))
                last = (x, y)
            elif token == "RECT":
                values = [int(value) for value in tokens[position].strip("() ").split()]
                position += 1
                shapes.append((layer, (last[0] + values[0], last[1] + values[1],
                                       last[0] + values[2], last[1] + values[3])))
            elif token in via_shapes and last is not None:
                shapes.extend((metal, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                              for metal, (x1, y1, x2, y2) in via_shapes[token])
            else:
                sys.exit(f"eco_hold: net {name}: {token} is not read under its rule")
        if layer in rule:
            width = rule[layer]["width"]
            extension = rule[layer]["extension"]
            for (x1, y1), (x2, y2) in points:
                if y1 == y2:
                    shapes.append((layer, (min(x1, x2) - extension, y1 - width // 2,
                                           max(x1, x2) + extension, y1 + width - width // 2)))
                elif x1 == x2:
                    shapes.append((layer, (x1 - width // 2, min(y1, y2) - extension,
                                           x1 + width - width // 2, max(y1, y2) + extension)))
                else:
                    sys.exit(f"eco_hold: net {name}: diagonal segment")
        for metal, (x1, y1, x2, y2) in shapes:
            if metal in rule:
                blockages.append(f"    - LAYER {metal} + SPACING {rule[metal]['spacing']} "
                                 f"RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n")
    return blockages, tapered


def read_changes(path):
    changes = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        kind, net, inst, pin, x, y, x1, y1, x2, y2 = line.rstrip("\n").split("\t")
        changes.setdefault(net, []).append(dict(kind=kind, inst=inst, pin=pin, x=int(x), y=int(y),
                                                box=(int(x1), int(y1), int(x2), int(y2))))
    return changes


def split_entry(text):
    """Head of an ordinary net entry, and its wiring elements."""
    head, plus, wiring = text.partition("+ ROUTED")
    if not plus:
        return text.rstrip().rstrip(";").rstrip(), []
    wiring = wiring.rstrip().rstrip(";")
    elements = [" ".join(element.split()) for element in re.split(r"\bNEW\b", wiring)]
    return head.rstrip(), [element for element in elements if element]


def element_layers(element, via_layers):
    tokens = element.split()
    layers = {tokens[0]}
    for token in tokens[1:]:
        if token in via_layers:
            layers |= via_layers[token]
    return layers


def touches(element, box):
    """Whether a Metal1 element reaches into a pin's box."""
    x1, y1, x2, y2 = box
    points = []
    last = None
    for match in POINT.finditer(element):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        points.append((x, y))
        last = (x, y)
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", element)
    if rect and points:
        px, py = points[0]
        a, b, c, d = map(int, rect.groups())
        return px + a <= x2 and px + c >= x1 and py + b <= y2 and py + d >= y1
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs) <= x2 and max(xs) >= x1 and min(ys) <= y2 and max(ys) >= y1


def connection_text(pins):
    return " ".join(f"( {pin['inst']} {pin['pin']} )" for pin in pins)


def parse_element(text, via_layers):
    """A wiring element: a segment, a via or a patch, with its points."""
    tokens = text.split()
    layer = tokens[0]
    points = []
    last = None
    for match in POINT.finditer(text):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        points.append((x, y))
        last = (x, y)
    if "RECT" in tokens:
        return {"kind": "patch", "layers": {layer}, "points": points, "text": text}
    vias = [token for token in tokens[1:] if token in via_layers]
    unknown = [token for token in tokens[1:] if re.fullmatch(r"[A-Za-z]\w*", token) and token not in via_layers
               and token not in ("TAPER", "TAPERRULE")]
    if unknown:
        sys.exit(f"eco_hold: unknown via {unknown[0]} in '{text}'")
    if vias:
        metals = {item for item in via_layers[vias[0]] if item.startswith(("Metal", "TopMetal"))}
        return {"kind": "via", "layers": set(via_layers[vias[0]]), "metals": metals, "points": points, "text": text}
    return {"kind": "segment", "layers": {layer}, "metals": {layer}, "points": points, "text": text}


def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment["points"][0], segment["points"][-1]
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def joined(first, second):
    common = first["metals"] & second["metals"]
    if not common:
        return False
    if first["kind"] == "via" and second["kind"] == "via":
        return first["points"][0] == second["points"][0]
    if first["kind"] == "via":
        first, second = second, first
    if second["kind"] == "via":
        return on_segment(second["points"][0], first)
    return any(on_segment(point, second) for point in first["points"]) or \
        any(on_segment(point, first) for point in second["points"])


def on_pin(element, box):
    """Whether a Metal1 shape or a via down to Metal1 reaches into a pin's box."""
    if "Metal1" not in element["layers"]:
        return False
    if element["kind"] == "patch":
        return False
    x1, y1, x2, y2 = box
    xs = [point[0] for point in element["points"]]
    ys = [point[1] for point in element["points"]]
    return min(xs) <= x2 and max(xs) >= x1 and min(ys) <= y2 and max(ys) >= y1


def prune(name, texts, removed, kept, frozen, via_layers):
    """The wiring that still joins the kept pins, and the shapes cut away.

    The shapes on each lost pin are cut, then every shape left hanging that
    reaches no kept pin, back to the first shape on a frozen layer; the
    shapes next to a frozen one stay, so that each frozen via keeps its
    landing wire. A patch goes with the last shape at its point."""
    elements = [parse_element(text, via_layers) for text in texts]
    if not removed:
        return texts, []
    alive = [element for element in elements if element["kind"] != "patch"]
    cut = [element for element in alive if any(on_pin(element, pin["box"]) for pin in removed)]
    if not cut:
        sys.exit(f"eco_hold: net {name}: no shape found on its lost pins")
    alive = [element for element in alive if element not in cut]
    while True:
        removable = []
        for element in alive:
            if element["layers"] & frozen:
                continue
            if any(on_pin(element, pin["box"]) for pin in kept):
                continue
            neighbours = [other for other in alive if other is not element and joined(element, other)]
            if len(neighbours) > 1 or any(other["layers"] & frozen for other in neighbours):
                continue
            removable.append(element)
        if not removable:
            break
        cut += removable
        alive = [element for element in alive if element not in removable]
    for element in cut:
        if element["layers"] & frozen:
            sys.exit(f"eco_hold: net {name}: a cut reaches a frozen layer")
    kept_texts = []
    for element in elements:
        if element["kind"] == "patch":
            point = element["points"][0]
            layer = next(iter(element["layers"]))
            if any(layer in other["metals"] and (other["points"][0] == point or other["points"][-1] == point)
                   for other in alive):
                kept_texts.append(element["text"])
            else:
                cut.append(element)
        elif element in alive:
            kept_texts.append(element["text"])
    return kept_texts, [element["text"] for element in cut]


def anchor_point(name, texts, added, frozen, widths):
    """A point on the kept wiring for the branch: the nearest straight piece
    on Metal2 to Metal4 to the gained pins, on a track crossing, with the
    held copy of that segment split around it."""
    cx = sum(pin["x"] for pin in added) / len(added)
    cy = sum(pin["y"] for pin in added) / len(added)
    best = None
    for text in texts:
        tokens = text.split()
        layer = tokens[0]
        if layer not in ("Metal2", "Metal3", "Metal4") or "RECT" in tokens:
            continue
        points = []
        last = None
        for match in POINT.finditer(text):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
            last = (x, y)
        if len(points) != 2:
            continue
        (x1, y1), (x2, y2) = points
        horizontal = y1 == y2
        if horizontal:
            low, high = sorted((x1, x2))
            step = TRACK_X
            along = min(max(cx, low + 2 * step), high - 2 * step)
            along = round(along / step) * step
            if along - step < low or along + step > high:
                continue
            point = (along, y1)
        else:
            low, high = sorted((y1, y2))
            step = TRACK_Y
            along = min(max(cy, low + 2 * step), high - 2 * step)
            along = round(along / step) * step
            if along - step < low or along + step > high:
                continue
            point = (x1, along)
        distance = abs(point[0] - cx) + abs(point[1] - cy)
        if best is None or distance < best[0]:
            best = (distance, layer, point, horizontal, text, (low, high), step)
    if best is None:
        sys.exit(f"eco_hold: net {name}: no straight piece on Metal2 to Metal4 for a branch")
    distance, layer, (x, y), horizontal, text, (low, high), step = best
    pieces = []
    if horizontal:
        if x - 2 * step > low:
            pieces.append(f"{layer} ( {low} {y} ) ( {x - 2 * step} {y} )")
        if x + 2 * step < high:
            pieces.append(f"{layer} ( {x + 2 * step} {y} ) ( {high} {y} )")
    else:
        if y - 2 * step > low:
            pieces.append(f"{layer} ( {x} {low} ) ( {x} {y - 2 * step} )")
        if y + 2 * step < high:
            pieces.append(f"{layer} ( {x} {y + 2 * step} ) ( {x} {high} )")
    return (layer, x, y, horizontal), pieces, text


def hold(arguments):
    widths = read_widths(arguments.lef)
    via_layers = read_via_layers(arguments.lef)
    frozen = set(arguments.frozen)
    changes = read_changes(arguments.changes)
    lines = open(arguments.base).readlines()
    sections = split_sections(lines)
    nets = entries(lines, *sections["NETS"])
    specials = entries(lines, *sections["SPECIALNETS"])
    names = {name for name, _ in nets}
    unknown = sorted(set(changes) - names)
    if unknown:
        sys.exit(f"eco_hold: changed nets not in the DEF: {' '.join(unknown)}")
    if not any(line.split() == ["UNITS", "DISTANCE", "MICRONS", "1000", ";"] for line in lines[:sections["PINS"][0]]):
        sys.exit("eco_hold: the DEF is not in units of 1000 per micron")
    rules = read_rules(lines, sections)
    via_shapes = read_via_shapes(arguments.lef, lines, sections) if rules else {}

    held = []
    routed = []
    plan = {}
    anchor_pins = []
    unrouted = 0
    blockages = []
    ruled = 0
    tapered = 0
    for name, text in nets:
        rule = net_rule(name, text, rules)
        if name not in changes:
            special = special_entry(name, text, widths, rule)
            if special is None:
                # a net without wires holds nothing and stays out
                unrouted += 1
            else:
                held.append(special)
                if rule:
                    spaced, skipped = rule_blockages(name, text, rule, via_shapes)
                    blockages += spaced
                    tapered += skipped
                    ruled += 1
            continue
        head, elements = split_entry(text)
        pins = changes[name]
        if not any(frozen & element_layers(element, via_layers) for element in elements):
            # routed again whole, on the layers that may change, and under
            # its own rule, which its head keeps
            routed.append(head + " ;\n")
            plan[name] = {"mode": "whole"}
            continue
        if rule:
            sys.exit(f"eco_hold: net {name}: a changed net under a non-default rule with frozen wiring is not handled")

        # kept wiring, less what served only the pins that the net lost
        removed = [pin for pin in pins if pin["kind"] == "removed"]
        added = [pin for pin in pins if pin["kind"] == "added"]
        kept = [pin for pin in pins if pin["kind"] == "kept"]
        remaining, cut = prune(name, elements, removed, kept, frozen, via_layers)
        anchor = None
        holding_elements = list(remaining)
        if added:
            anchor, pieces, replaced = anchor_point(name, remaining, added, frozen, widths)
            holding_elements = [element for element in remaining if element != replaced] + pieces
            layer, x, y, horizontal = anchor
            box = "( -240 -100 ) ( 240 100 )" if horizontal else "( -100 -240 ) ( 100 240 )"
            anchor_pins.append(f"    - {name}{ANCHOR} + NET {name}{BRANCH} + DIRECTION INOUT + USE SIGNAL\n"
                               f"      + PORT\n        + LAYER {layer} {box}\n        + FIXED ( {x} {y} ) N ;\n")
            routed.append(f"    - {name}{BRANCH} {connection_text(added)} ( PIN {name}{ANCHOR} ) + USE SIGNAL ;\n")
        wiring = " NEW ".join(holding_elements)
        special = special_entry(name, f"- {name} {connection_text(kept)} + USE SIGNAL\n"
                                      f"+ ROUTED {wiring} ;\n", widths)
        held.append(special)
        plan[name] = {"mode": "branch", "kept": remaining, "cut": cut,
                      "anchor": list(anchor) if anchor else None}
        print(f"eco_hold: {name} keeps its wiring on {' '.join(sorted(frozen))}, "
              f"{len(cut)} shapes cut back from lost pins, "
              + (f"a branch of {len(added)} pins to its {anchor[0]} at ({anchor[1]}, {anchor[2]})"
                 if added else "no branch"))

    start, end = sections["SPECIALNETS"]
    net_start, net_end = sections["NETS"]
    pin_start, pin_end = sections["PINS"]
    pin_count = int(lines[pin_start].split()[1])
    lines = (lines[:pin_start] + [f"PINS {pin_count + len(anchor_pins)} ;\n"] + lines[pin_start + 1:pin_end]
             + anchor_pins + lines[pin_end:])
    sections = split_sections(lines)
    if blockages and "BLOCKAGES" in sections:
        block_start, block_end = sections["BLOCKAGES"]
        count = int(lines[block_start].split()[1])
        lines = (lines[:block_start] + [f"BLOCKAGES {count + len(blockages)} ;\n"] + lines[block_start + 1:block_end]
                 + blockages + lines[block_end:])
    elif blockages:
        # before the sections that follow BLOCKAGES in a DEF
        after = next(index for index, line in enumerate(lines) if line.split()[:1] in (["SLOTS"], ["FILLS"], ["SPECIALNETS"]))
        lines = lines[:after] + [f"BLOCKAGES {len(blockages)} ;\n"] + blockages + ["END BLOCKAGES\n"] + lines[after:]
    sections = split_sections(lines)
    start, end = sections["SPECIALNETS"]
    net_start, net_end = sections["NETS"]
    output = lines[:start]
    output.append(f"SPECIALNETS {len(specials) + len(held)} ;\n")
    output.extend(lines[start + 1:end])
    output.extend(held)
    output.append(lines[end])
    output.extend(lines[end + 1:net_start])
    output.append(f"NETS {len(routed)} ;\n")
    output.extend(routed)
    output.extend(lines[net_end:])
    with open(arguments.out, "w") as handle:
        handle.writelines(output)
    with open(arguments.plan, "w") as handle:
        json.dump(plan, handle, indent=2)
        handle.write("\n")
    whole = sum(1 for item in plan.values() if item["mode"] == "whole")
    print(f"eco_hold: {len(held)} nets held as special wires, {whole} changed nets routed whole, "
          f"{len(plan) - whole} kept with branches, {unrouted} without wires left out")
    print(f"eco_hold: {ruled} held nets under a non-default rule, {len(blockages)} of their shapes blocked "
          f"with the rule's spacing, {tapered} TAPER pieces at the default rule")


def splice(arguments):
    plan = json.load(open(arguments.plan))
    base = open(arguments.base).readlines()
    routed = open(arguments.routed).readlines()
    base_sections = split_sections(base)
    routed_sections = split_sections(routed)
    routed_nets = dict(entries(routed, *routed_sections["NETS"]))
    base_vias = dict(entries(base, *base_sections["VIAS"])) if "VIAS" in base_sections else {}
    routed_vias = entries(routed, *routed_sections["VIAS"]) if "VIAS" in routed_sections else []
    new_vias = [text for name, text in routed_vias if name not in base_vias]
    for name, text in routed_vias:
        if name in base_vias and base_vias[name].split() != text.split():
            sys.exit(f"eco_hold: via {name} differs between the DEFs")

    def new_entry(name, entry_text):
        item = plan[name]
        if item["mode"] == "whole":
            if name not in routed_nets:
                sys.exit(f"eco_hold: the router's DEF lacks {name}")
            return routed_nets[name]
        head, _ = split_entry(entry_text)
        elements = list(item["kept"])
        branch = f"{name}{BRANCH}"
        if branch in routed_nets:
            _, branch_elements = split_entry(routed_nets[branch])
            if not branch_elements:
                sys.exit(f"eco_hold: branch {branch} was not routed")
            elements += branch_elements
        # as the DEF writer puts it: a space after each patch
        elements = [element + " " if "RECT" in element.split() else element for element in elements]
        text = head + "\n      + ROUTED " + "\n      NEW ".join(elements) + " ;\n"
        return text

    output = []
    start, end = base_sections["NETS"]
    via_start, via_end = base_sections["VIAS"]
    index = 0
    replaced = 0
    while index < len(base):
        if index == via_start:
            output.append(f"VIAS {len(base_vias) + len(new_vias)} ;\n")
            output.extend(base[via_start + 1:via_end])
            output.extend(new_vias)
            index = via_end
            continue
        if start < index < end and base[index].strip().startswith("- "):
            entry = [base[index]]
            while not base[index].rstrip().endswith(";"):
                index += 1
                entry.append(base[index])
            name = entry[0].split()[1]
            if name in plan:
                output.append(new_entry(name, "".join(entry)))
                replaced += 1
            else:
                output.extend(entry)
            index += 1
            continue
        output.append(base[index])
        index += 1
    if replaced != len(plan):
        sys.exit(f"eco_hold: {replaced} nets replaced, {len(plan)} changed")
    with open(arguments.out, "w") as handle:
        handle.writelines(output)
    print(f"eco_hold: {replaced} changed nets spliced, {len(new_vias)} via definitions added")


def frozen_nets(arguments):
    via_layers = read_via_layers(arguments.lef)
    frozen = set(arguments.frozen)
    lines = open(arguments.base).readlines()
    sections = split_sections(lines)
    found = []
    for name, text in entries(lines, *sections["NETS"]):
        _, elements = split_entry(text)
        if any(frozen & element_layers(element, via_layers) for element in elements):
            found.append(name)
    with open(arguments.out, "w") as handle:
        handle.write(f"# nets with wiring on {' '.join(sorted(frozen))}\n")
        for name in found:
            handle.write(name + "\n")
    print(f"eco_hold: {len(found)} nets with wiring on {' '.join(sorted(frozen))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["hold", "splice", "frozen"])
    parser.add_argument("--base", required=True, help="DEF of the changed design, wiring as before")
    parser.add_argument("--plan", help="what hold did to each changed net (written by hold)")
    parser.add_argument("--changes", help="pins that each changed net gained, lost and kept (hold)")
    parser.add_argument("--frozen", nargs="*", default=[], help="layers whose shapes stay (hold)")
    parser.add_argument("--lef", help="technology LEF, for wire widths and vias (hold)")
    parser.add_argument("--routed", help="the router's DEF (splice)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.mode == "hold":
        hold(arguments)
    elif arguments.mode == "frozen":
        frozen_nets(arguments)
    else:
        splice(arguments)


if __name__ == "__main__":
    main()
