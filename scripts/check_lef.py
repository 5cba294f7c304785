# ==============================================================================
# check_lef.py : block LEF against the layout and the floorplan
# ==============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib

LOW_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STRAP_LAYERS = ["TopMetal1", "TopMetal2"]
EPSILON = 0.002

# A pin counts as on its edge when its outer side lies this close to it, in
# um. The notch pins stand back from the notch's keep-out by one spacing.
EDGE_REACH = 0.5


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    text = open(path).read()
    for name, value in re.findall(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[name] = value.strip("{}").split() if value.startswith("{") else value
    return settings


def read_taps(path):
    text = open(path).read()
    taps = {}
    for name in ("taps_power", "taps_ground"):
        body = re.search(r"set\s+%s\s+\{(.*?)\n\}" % name, text, re.S)
        if not body:
            raise ValueError("%s: no %s" % (path, name))
        taps[name] = [tuple(float(value) for value in pair) for pair in re.findall(r"\{([-0-9.]+)\s+([-0-9.]+)\}",
                                                                                     body.group(1))]
    return taps


def read_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    sources = limits["power"]["sources"]
    return {net: sorted((layer, x, y) for layer, x, y in points) for net, points in sources.items()}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text).groups()]
    notch = None
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for layer, box in re.findall(r"- LAYER (\S+) RECT (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", blockages.group(1)):
        rect = [float(value) / units for value in re.findall(r"-?\d+", box)]
        if layer == "TopMetal2" and abs(rect[2] - die[2]) < EPSILON and abs(rect[3] - die[3]) < EPSILON:
            notch = rect
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for block in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", block)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        if not layer or not placed:
            continue
        x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
        if placed.group(3) != "N":
            raise ValueError("%s: pin %s has orientation %s, only N is read" % (path, name.group(1), placed.group(3)))
        box = [float(value) / units for value in layer.groups()[1:]]
        pins.setdefault(name.group(1), []).append({
            "layer": layer.group(1), "rect": (x + box[0], y + box[1], x + box[2], y + box[3]),
            "direction": direction.group(1) if direction else None, "use": use.group(1) if use else None})
    straps = {layer: [] for layer in STRAP_LAYERS}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (TopMetal[12]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        half = float(width) / units / 2.0
        xs = sorted([float(x0) / units, float(x1) / units])
        ys = sorted([float(y0) / units, float(y1) / units])
        if xs[0] == xs[1]:
            straps[layer].append((xs[0] - half, ys[0], xs[1] + half, ys[1]))
        else:
            straps[layer].append((xs[0], ys[0] - half, xs[1], ys[1] + half))
    return {"die": die, "notch": notch, "pins": pins, "straps": straps}


def read_lef(path, macro):
    text = re.sub(r"#.*", "", open(path).read())
    body = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (macro, macro), text, re.S | re.M)
    if not body:
        raise ValueError("%s: no MACRO %s" % (path, macro))
    body = body.group(1)
    lef = {"class": None, "size": None, "pins": {}, "obs": {}}
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    lef["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    class_line = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    lef["class"] = class_line.group(1) if class_line else None
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)) != 0.0 or float(origin.group(2)) != 0.0):
        raise ValueError("%s: ORIGIN %s %s, only 0 0 is read" % (path, origin.group(1), origin.group(2)))

    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        ports = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.S | re.M):
            ports.append(shapes(port))
        lef["pins"][name] = {"direction": direction.group(1) if direction else None,
                             "use": use.group(1) if use else "SIGNAL", "ports": ports}
    obs = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if len(obs) > 1:
        raise ValueError("%s: %d OBS sections" % (path, len(obs)))
    lef["obs"] = shapes(obs[0]) if obs else {}
    return lef


def shapes(text):
    """{layer: [(kind, coordinates)]} of a PORT or OBS body."""
    found = {}
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            found.setdefault(layer, [])
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise ValueError("%s before any LAYER" % words[0])
            found[layer].append((words[0], [float(value) for value in words[1:]]))
        else:
            raise ValueError("unread statement: %s" % " ".join(words))
    return found


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def overlap(first, second):
    return area((max(first[0], second[0]), max(first[1], second[1]),
                 min(first[2], second[2]), min(first[3], second[3])))


def close(first, second):
    return all(abs(a - b) <= EPSILON for a, b in zip(first, second))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Block LEF against the layout and the floorplan")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the final layout")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--macro", default="matadi")
    options = parser.parse_args()

    faults = []
    lines = []

    def fault(text):
        faults.append(text)
        lines.append("FAULT " + text)

    def passed(text):
        lines.append("pass  " + text)

    try:
        settings = read_settings(options.settings)
        taps = read_taps(options.taps)
        sources = read_limits(options.limits)
        layout = read_def(options.def_path)
        lef = read_lef(options.lef, options.macro)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print("check_lef: FAIL %s" % error)
        return 1

    # Outline from the layout and the floorplan's shares
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    if layout["notch"] is None:
        print("check_lef: FAIL the DEF has no notch obstruction on TopMetal2")
        return 1
    notch_x, notch_y = layout["notch"][0], layout["notch"][1]
    share_x = 1.0 - float(settings["notch_width_share"])
    share_y = 1.0 - float(settings["notch_height_share"])
    if abs(notch_x - width * share_x) > 0.01 or abs(notch_y - height * share_y) > 0.01:
        fault("outline: notch of the layout at %.3f, %.3f, the settings give %.3f, %.3f"
              % (notch_x, notch_y, width * share_x, height * share_y))
    l_shape = [(x0, y0, x1, notch_y), (x0, notch_y, notch_x, y1)]
    l_area = area(l_shape[0]) + area(l_shape[1])
    notch = (notch_x, notch_y, x1, y1)

    if lef["class"] != "BLOCK":
        fault("class: %s, BLOCK expected" % lef["class"])
    if lef["size"] is None or not close(lef["size"], (width, height)):
        fault("size: %s, the die is %.3f x %.3f" % (lef["size"], width, height))
    else:
        passed("size %.3f x %.3f um" % lef["size"])

    overlaps = lef["obs"].get("OVERLAP", [])
    expected = [x0, y0, x1, y0, x1, notch_y, notch_x, notch_y, notch_x, y1, x0, y1]
    polygons = [values for kind, values in overlaps if kind == "POLYGON"]
    if len(overlaps) != 1 or len(polygons) != 1 or not close(polygons[0], expected) or len(polygons[0]) != 12:
        fault("outline: no OVERLAP polygon of the L with the notch above x %.3f and y %.3f" % (notch_x, notch_y))
    else:
        passed("outline: L, notch above x %.3f and y %.3f" % (notch_x, notch_y))

    # Obstructions
    for layer in LOW_LAYERS:
        rects = [values for kind, values in lef["obs"].get(layer, []) if kind == "RECT"]
        others = [kind for kind, _ in lef["obs"].get(layer, []) if kind != "RECT"]
        in_notch = sum(overlap(rect, notch) for rect in rects)
        covered = union_area(rects) if rects else 0.0
        if others:
            fault("obstruction %s: %d shapes other than RECT" % (layer, len(others)))
        if in_notch > EPSILON:
            fault("obstruction %s: %.0f um2 in the notch" % (layer, in_notch))
        if covered < l_area * 0.999:
            fault("obstruction %s: covers %.0f of the L's %.0f um2" % (layer, covered, l_area))
        if not others and in_notch <= EPSILON and covered >= l_area * 0.999:
            passed("obstruction %s over the L, none in the notch" % layer)

    for layer in STRAP_LAYERS:
        rects = [values for kind, values in lef["obs"].get(layer, []) if kind == "RECT"]
        straps = layout["straps"][layer]
        if not straps:
            fault("straps %s: the DEF has none" % layer)
            continue
        missing = [strap for strap in straps if not any(close(strap, rect) for rect in rects)]
        extra = [rect for rect in rects if not any(close(strap, rect) for strap in straps)]
        in_notch = sum(overlap(rect, notch) for rect in rects)
        if missing:
            fault("straps %s: %d of %d straps of the DEF missing, first %s" % (layer, len(missing), len(straps),
                                                                           missing[0]))
        if extra:
            fault("straps %s: %d obstructions that are no strap, first %s" % (layer, len(extra), extra[0]))
        if in_notch > EPSILON:
            fault("straps %s: %.0f um2 in the notch" % (layer, in_notch))
        if not missing and not extra and in_notch <= EPSILON:
            passed("straps %s: %d obstructions, one for each strap" % (layer, len(rects)))
    unknown = [layer for layer in lef["obs"] if layer not in LOW_LAYERS + STRAP_LAYERS + ["OVERLAP"]]
    if unknown:
        fault("obstructions on layers outside the block's: %s" % " ".join(unknown))

    # Signal pins: sides and layers
    sides = [("left", settings["left_pins"], settings["pin_layer_horizontal"]),
             ("notch", settings["notch_pins"], settings["pin_layer_horizontal"]),
             ("bottom", settings["bottom_pins"], settings["pin_layer_vertical"])]

    def on_side(side, rect):
        if side == "left":
            return rect[0] - x0 <= EDGE_REACH and rect[1] >= y0 and rect[3] <= y1
        if side == "bottom":
            return rect[1] - y0 <= EDGE_REACH and rect[0] >= x0 and rect[2] <= x1
        return abs(rect[2] - notch_x) <= EDGE_REACH and rect[1] >= notch_y and rect[3] <= y1

    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    layout_signals = {name: shapes_ for name, shapes_ in layout["pins"].items()
                      if shapes_[0]["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(layout_signals) - set(signal_pins)):
        fault("pin %s: in the layout, not in the LEF" % name)
    for name in sorted(set(signal_pins) - set(layout_signals)):
        fault("pin %s: in the LEF, not in the layout" % name)
    counts = {side: 0 for side, _, _ in sides}
    for name in sorted(set(signal_pins) & set(layout_signals)):
        pin = signal_pins[name]
        bare = name.split("[")[0]
        matches = [(side, layer) for side, patterns, layer in sides
                   if any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(bare, pattern)
                          for pattern in patterns)]
        if len(matches) != 1:
            fault("pin %s: in %d pin lists of the settings" % (name, len(matches)))
            continue
        side, layer = matches[0]
        rects = [(port_layer, values) for port in pin["ports"] for port_layer, items in port.items()
                 for kind, values in items if kind == "RECT"]
        drawn = [(shape["layer"], shape["rect"]) for shape in layout_signals[name]]
        if len(rects) != 1:
            fault("pin %s: %d shapes, one expected" % (name, len(rects)))
            continue
        if rects[0][0] != layer:
            fault("pin %s: on %s, the settings give %s" % (name, rects[0][0], layer))
        if not on_side(side, rects[0][1]):
            fault("pin %s: %s is not on the %s edge" % (name, rects[0][1], side))
        # The way from the pin's outer side to its edge must be free of
        # obstructions on the pin's layer.
        rect = rects[0][1]
        way = {"left": (x0, rect[1], rect[0], rect[3]), "bottom": (rect[0], y0, rect[2], rect[1]),
               "notch": (rect[2], rect[1], notch_x, rect[3])}[side]
        blocked = sum(overlap(way, values) for kind, values in lef["obs"].get(rects[0][0], []) if kind == "RECT")
        if area(way) > 0.0 and blocked > EPSILON * EPSILON:
            fault("pin %s: an obstruction on %s lies between the pin and the %s edge" % (name, rects[0][0], side))
        if not any(drawn_layer == rects[0][0] and close(rect, rects[0][1]) for drawn_layer, rect in drawn):
            fault("pin %s: %s %s differs from the layout's %s" % (name, rects[0][0], rects[0][1], drawn))
        if (pin["direction"] or "").upper() != (layout_signals[name][0]["direction"] or "").upper():
            fault("pin %s: direction %s, the layout gives %s" % (name, pin["direction"],
                                                                layout_signals[name][0]["direction"]))
        counts[side] += 1
    passed("signal pins by edge: %s" % ", ".join("%s %d" % item for item in counts.items()))

    # Supply taps as pins
    tap_size = float(settings["tap_size"])
    for net, use, key in ((settings["power_net"], "POWER", "taps_power"), (settings["ground_net"], "GROUND",
                                                                          "taps_ground")):
        limit_points = [(x, y) for layer, x, y in sources.get(net, []) if layer == "TopMetal2"]
        if sorted(limit_points) != sorted(taps[key]):
            fault("tap %s: the tap settings and the limits' sources differ" % net)
        pin = lef["pins"].get(net)
        if pin is None:
            fault("tap %s: no pin %s" % (net, net))
            continue
        if pin["use"] != use:
            fault("tap %s: USE %s, %s expected" % (net, pin["use"], use))
        squares = []
        for port in pin["ports"]:
            for layer, items in port.items():
                for kind, values in items:
                    if layer != "TopMetal2" or kind != "RECT":
                        fault("tap %s: a %s on %s" % (net, kind, layer))
                    else:
                        squares.append(values)
            if not port or not any(items for items in port.values()):
                fault("tap %s: a PORT without a shape" % net)
        found = 0
        for x, y in taps[key]:
            # A tap at the die edge is cut by it.
            square = (max(x - tap_size / 2, x0), max(y - tap_size / 2, y0), x + tap_size / 2, y + tap_size / 2)
            if any(close(square, values) for values in squares):
                found += 1
            else:
                fault("tap %s at %.2f, %.2f: no %.1f um square on TopMetal2" % (net, x, y, tap_size))
        if len(squares) != len(taps[key]):
            fault("tap %s: %d squares, %d taps" % (net, len(squares), len(taps[key])))
        if found == len(taps[key]) == len(squares):
            passed("taps %s: %d TopMetal2 squares at the tap points" % (net, found))

    for line in lines:
        print(line)
    print("check_lef: %s %s, %d faults" % ("FAIL" if faults else "PASS", options.lef, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
