# ==============================================================================
# spef_check.py : handoff SPEF against the final DEF and the sign-off parasitics
# ==============================================================================

# The check reads its own SPEF and DEF, so that it depends on neither writer:
# names are compared after their escapes are undone, and the hierarchy
# divider, the pin delimiter, the bus characters and the name map are taken
# from each file's own header. A line that it cannot read fails the check.

import argparse
import hashlib
import math
import re
import sys

# Capacitance units that a *C_UNIT line may name, in fF.
C_UNITS = {"PF": 1000.0, "FF": 1.0}

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}

# A header total and the sum of a net's capacitances may differ by the
# rounding of the printed figures: this share of the total, or this many fF.
SUM_SHARE = 1e-4
SUM_FLOOR_FF = 1e-3


class InputError(Exception):
    pass


def open_input(path):
    try:
        return open(path, encoding="ascii", errors="strict")
    except OSError as error:
        raise InputError("%s: cannot be read (%s)" % (path, error.strerror))


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# One form of a name for both files: escapes undone, the file's hierarchy
# divider written as "/", its bus characters as "[" and "]". Both writers
# leave a "/" inside a flat name bare, whatever their divider, so a "/"
# reads the same escaped or not, and a divider reads as "/". Two names that
# then meet fail the check as one net twice.
def canonical(name, divider, bus_open="[", bus_close="]"):
    if "\\" not in name and divider not in name and (bus_open + bus_close == "[]" or
                                                     (bus_open not in name and bus_close not in name)):
        return name
    out = []
    index = 0
    while index < len(name):
        char = name[index]
        if char == "\\":
            index += 1
            if index == len(name):
                raise ValueError("name %s ends in an escape" % name)
            out.append(name[index])
        elif char == divider:
            out.append("/")
        elif char == bus_open:
            out.append("[")
        elif char == bus_close:
            out.append("]")
        else:
            out.append(char)
        index += 1
    return "".join(out)


# Splits "instance<delimiter>pin" at the last delimiter that is not escaped.
def split_pin(text, delimiter):
    index = len(text) - 1
    while index > 0:
        if text[index] == delimiter:
            escapes = 0
            back = index - 1
            while back >= 0 and text[back] == "\\":
                escapes += 1
                back -= 1
            if escapes % 2 == 0:
                return text[:index], text[index + 1:]
        index -= 1
    return None


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise InputError("%s: cannot be read (%s)" % (path, error.strerror))
    return digest.hexdigest()


def read_def(path):
    """Design name, signal nets {canonical name: {"pins": set, "wired": bool}},
    supply net names."""
    text = open_input(path).read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        raise InputError("%s: no DESIGN statement" % path)
    divider = re.search(r"^\s*DIVIDERCHAR\s+\"(.)\"\s*;", text, re.M)
    divider = divider.group(1) if divider else "/"
    bus = re.search(r"^\s*BUSBITCHARS\s+\"(.)(.)\"\s*;", text, re.M)
    bus_open, bus_close = bus.groups() if bus else ("[", "]")

    def name_of(raw):
        return canonical(raw, divider, bus_open, bus_close)

    supply = set()
    special = re.search(r"^SPECIALNETS\s+(\d+)\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for raw in re.findall(r"^\s*-\s+(\S+)", special.group(2), re.M):
            supply.add(name_of(raw))
        if len(supply) != int(special.group(1)):
            raise InputError("%s: SPECIALNETS gives %s nets, %d read" % (path, special.group(1), len(supply)))

    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise InputError("%s: no NETS section" % path)
    statements = section.group(2).split(";")
    if statements and not statements[-1].strip():
        statements.pop()
    if len(statements) != int(section.group(1)):
        raise InputError("%s: NETS gives %s nets, %d statements read" % (path, section.group(1), len(statements)))

    nets = {}
    for statement in statements:
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise InputError("%s: unread net statement: %s" % (path, " ".join(tokens[:8])))
        name = name_of(tokens[1])
        pins = set()
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise InputError("%s: net %s: unread connection %s" % (path, tokens[1],
                                                                       " ".join(tokens[index:index + 5])))
            owner, pin = tokens[index + 1], tokens[index + 2]
            if owner == "PIN":
                pins.add(("port", name_of(pin)))
            else:
                pins.add((name_of(owner), name_of(pin)))
            index += 4
        if index < len(tokens) and tokens[index] != "+":
            raise InputError("%s: net %s: unread token %s" % (path, tokens[1], tokens[index]))
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        if (use and use.group(1) in ("POWER", "GROUND")) or name in supply:
            supply.add(name)
            continue
        if name in nets:
            raise InputError("%s: net %s twice, or two names alike once escapes are undone" % (path, tokens[1]))
        wired = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s", statement) is not None
        nets[name] = {"pins": pins, "wired": wired}
    return {"design": design.group(1), "nets": nets, "supply": supply}


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------

def read_spef(path):
    """Header, ports and nets {canonical name: {"total": fF, "sum": fF,
    "pins": set, "line": n}}. Every line must be read."""
    header = {}
    name_map = {}
    ports = set()
    nets = {}
    state = "header"
    net = None
    scale = None
    divider = delimiter = None
    bus_open, bus_close = "[", "]"

    def fail(number, line, why):
        raise InputError("%s:%d: %s: %s" % (path, number, why, line.rstrip()[:160]))

    def resolve(token, number, line):
        if token.startswith("*"):
            if token[1:] not in name_map:
                fail(number, line, "index %s not in the name map" % token)
            return name_map[token[1:]]
        return token

    def name_of(raw):
        return canonical(raw, divider, bus_open, bus_close)

    def number_of(text, number, line):
        try:
            value = float(text)
        except ValueError:
            fail(number, line, "unread number %s" % text)
        if not math.isfinite(value):
            fail(number, line, "number %s is not finite" % text)
        return value

    def pin_of(token, number, line):
        """A *CONN or *CAP node: ("port", name), (instance, pin) or ("node", net)."""
        parts = split_pin(token, delimiter)
        if parts is None:
            return ("port", name_of(resolve(token, number, line)))
        return (name_of(resolve(parts[0], number, line)), name_of(parts[1]))

    handle = open_input(path)
    number = 0
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields or fields[0].startswith("//"):
            continue
        key = fields[0]

        if state == "header":
            if key in HEADER_KEYS:
                header[key] = fields[1:]
                if key == "*DIVIDER":
                    if len(fields) != 2 or len(fields[1]) != 1:
                        fail(number, line, "unread divider")
                    divider = fields[1]
                elif key == "*DELIMITER":
                    if len(fields) != 2 or len(fields[1]) != 1:
                        fail(number, line, "unread delimiter")
                    delimiter = fields[1]
                elif key == "*BUS_DELIMITER":
                    if len(fields) == 2 and len(fields[1]) in (1, 2):
                        bus_open, bus_close = fields[1][0], fields[1][-1]
                    elif len(fields) == 3 and len(fields[1]) == 1 and len(fields[2]) == 1:
                        bus_open, bus_close = fields[1], fields[2]
                    else:
                        fail(number, line, "unread bus delimiter")
                elif key == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in C_UNITS:
                        fail(number, line, "unread capacitance unit")
                    scale = number_of(fields[1], number, line) * C_UNITS[fields[2].upper()]
                continue
            if divider is None or delimiter is None or scale is None:
                fail(number, line, "the header lacks *DIVIDER, *DELIMITER or *C_UNIT before")
            state = "body"

        if key == "*NAME_MAP" and len(fields) == 1:
            state = "name_map"
            continue
        if key in ("*POWER_NETS", "*GROUND_NETS"):
            state = "supply"
            continue
        if key == "*PORTS" and len(fields) == 1:
            state = "ports"
            continue
        if key == "*D_NET":
            if net is not None:
                fail(number, line, "*D_NET before the *END of net %s" % net["raw"])
            if len(fields) not in (3, 5) or (len(fields) == 5 and fields[3] != "*V"):
                fail(number, line, "unread *D_NET line")
            raw = resolve(fields[1], number, line)
            name = name_of(raw)
            if name in nets:
                fail(number, line, "net %s twice" % raw)
            net = {"raw": raw, "total": number_of(fields[2], number, line) * scale, "sum": 0.0,
                   "pins": set(), "line": number}
            nets[name] = net
            state = "d_net"
            continue
        if key == "*R_NET":
            fail(number, line, "reduced nets are not read")

        if state == "name_map":
            if len(fields) == 2 and re.fullmatch(r"\*\d+", key):
                if key[1:] in name_map:
                    fail(number, line, "index %s twice in the name map" % key)
                name_map[key[1:]] = fields[1]
                continue
            fail(number, line, "unread name map line")
        if state == "supply":
            if not key.startswith("*"):
                continue
            fail(number, line, "unread supply net line")
        if state == "ports":
            if not key.startswith("*") or re.fullmatch(r"\*\d+", key):
                if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                    fail(number, line, "unread port line")
                ports.add(name_of(resolve(key, number, line)))
                continue
            fail(number, line, "unread port line")
        if net is None:
            fail(number, line, "unread line outside a net")

        if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
            if len(fields) != 1:
                fail(number, line, "unread section line")
            state = key.lower()
            continue
        if key == "*END":
            if len(fields) != 1:
                fail(number, line, "unread *END line")
            net = None
            state = "body"
            continue
        if state == "*conn":
            if key in ("*P", "*I") and len(fields) >= 3 and fields[2] in ("I", "O", "B"):
                pin = pin_of(fields[1], number, line)
                if key == "*P" and pin[0] != "port":
                    fail(number, line, "port connection with an instance pin")
                if key == "*I" and pin[0] == "port":
                    fail(number, line, "instance connection without a pin")
                net["pins"].add(pin)
                continue
            if key == "*N" and len(fields) >= 2:
                continue
            fail(number, line, "unread connection line")
        if state == "*cap":
            if len(fields) in (3, 4) and fields[0].isdigit():
                net["sum"] += number_of(fields[-1], number, line) * scale
                continue
            fail(number, line, "unread capacitance line")
        if state in ("*res", "*induc"):
            if len(fields) == 4 and fields[0].isdigit():
                number_of(fields[-1], number, line)
                continue
            fail(number, line, "unread %s line" % state[1:].lower())
        fail(number, line, "unread line")

    if state == "header":
        raise InputError("%s: only a header, or empty" % path)
    if net is not None:
        raise InputError("%s: net %s has no *END, so the file is cut short" % (path, net["raw"]))
    if not nets:
        raise InputError("%s: no *D_NET" % path)
    design = " ".join(header.get("*DESIGN", [])).strip('"')
    return {"design": design, "unit_ff": scale, "ports": ports, "nets": nets, "lines": number,
            "map": len(name_map)}


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def limit_ff(reference_ff, tolerance_pct, floor_ff):
    return max(abs(reference_ff) * tolerance_pct / 100.0, floor_ff)


def quantiles(values, shares):
    ordered = sorted(values)
    if not ordered:
        return [float("nan")] * len(shares)
    return [ordered[min(len(ordered) - 1, int(share * len(ordered)))] for share in shares]


def check(options):
    label = options.label
    faults = []
    lines = []

    def fault(text):
        faults.append(text)
        lines.append("FAULT %s %s" % (label, text))

    def passed(text):
        lines.append("pass  %s %s" % (label, text))

    try:
        layout = read_def(options.def_path)
        layout_digest = sha256(options.def_path)
        reference_digest = sha256(options.reference_def)
        spef = read_spef(options.spef)
        reference = read_spef(options.reference)
    except (InputError, ValueError) as error:
        print("spef_check: FAIL %s %s" % (label, error))
        return 1

    print("spef_check: %s SPEF %s, %d nets, %d names mapped, unit %.4g fF" % (
        label, options.spef, len(spef["nets"]), spef["map"], spef["unit_ff"]))
    print("spef_check: %s reference %s, %d nets, %d names mapped, unit %.4g fF" % (
        label, options.reference, len(reference["nets"]), reference["map"], reference["unit_ff"]))
    print("spef_check: %s layout %s sha256 %s, %d signal nets, supply %s" % (
        label, options.def_path, layout_digest[:12], len(layout["nets"]), " ".join(sorted(layout["supply"]))))

    # The sign-off figures stand for this layout only if its run read it.
    if reference_digest == layout_digest:
        passed("reference layout: %s is the DEF checked, sha256 %s" % (options.reference_def, reference_digest[:12]))
    else:
        fault("reference layout: %s has sha256 %s, the DEF checked %s, so the sign-off parasitics are of "
              "another layout" % (options.reference_def, reference_digest[:12], layout_digest[:12]))

    for name, data in (("SPEF", spef), ("reference", reference)):
        if data["design"] != layout["design"]:
            fault("design: the %s names %s, the DEF %s" % (name, data["design"] or "none", layout["design"]))

    # Nets and pins. A net of one pin and no wire carries no parasitics.
    bare = sorted(name for name, net in layout["nets"].items()
                  if not net["wired"] and len(net["pins"]) <= 1 and name not in spef["nets"])
    expected = [name for name in sorted(layout["nets"]) if name not in bare]
    missing = [name for name in expected if name not in spef["nets"]]
    extra = sorted(name for name in spef["nets"] if name not in layout["nets"])
    supply_in = sorted(name for name in spef["nets"] if name in layout["supply"])
    for name in missing:
        fault("net %s: in the DEF, not in the SPEF" % name)
    for name in extra:
        if name in layout["supply"]:
            fault("net %s: a supply net in the SPEF" % name)
        else:
            fault("net %s: in the SPEF, not among the DEF's signal nets" % name)
    if not missing and not extra:
        passed("nets: %d of %d signal nets in the SPEF; %d of one pin and no wire are not, as expected%s" % (
            len(expected), len(layout["nets"]), len(bare), (" (%s ... %s)" % (bare[0], bare[-1])) if bare else ""))

    pin_faults = 0
    instance_pins = port_pins = 0
    for name in expected:
        if name not in spef["nets"]:
            continue
        want = layout["nets"][name]["pins"]
        have = spef["nets"][name]["pins"]
        for owner, pin in sorted(want - have):
            pin_faults += 1
            fault("net %s: pin %s in the DEF, not in the SPEF" % (name, pin if owner == "port" else owner + ":" + pin))
        for owner, pin in sorted(have - want):
            pin_faults += 1
            fault("net %s: pin %s in the SPEF, not in the DEF" % (name, pin if owner == "port" else owner + ":" + pin))
        instance_pins += sum(1 for owner, _ in want if owner != "port")
        port_pins += sum(1 for owner, _ in want if owner == "port")
    if not pin_faults:
        passed("pins: %d instance pins and %d ports, each on its net in the SPEF" % (instance_pins, port_pins))
    def_ports = {pin for net in layout["nets"].values() for owner, pin in net["pins"] if owner == "port"}
    if spef["ports"] != def_ports:
        fault("ports: *PORTS has %d, the DEF's signal nets %d, %d apart" % (
            len(spef["ports"]), len(def_ports), len(spef["ports"] ^ def_ports)))

    # A net's total must be the sum of its capacitances.
    sums = 0
    for name, net in sorted(spef["nets"].items()):
        if abs(net["total"] - net["sum"]) > max(SUM_SHARE * abs(net["total"]), SUM_FLOOR_FF):
            sums += 1
            fault("net %s: total %.4f fF, its capacitances add up to %.4f fF" % (name, net["total"], net["sum"]))
    if not sums:
        passed("totals: each net's total is the sum of its capacitances")

    # Total capacitance against the sign-off's extraction.
    rows = []
    for name in expected:
        if name not in spef["nets"]:
            continue
        if name not in reference["nets"]:
            fault("net %s: no sign-off figure to compare with" % name)
            continue
        have = spef["nets"][name]["total"]
        want = reference["nets"][name]["total"]
        rows.append((name, have, want, have - want))
    if not rows:
        fault("capacitance: no net compared")
    over = [row for row in rows if abs(row[3]) > limit_ff(row[2], options.tolerance_pct, options.floor_ff)]
    for name, have, want, difference in sorted(over, key=lambda row: -abs(row[3])):
        fault("net %s: total %.3f fF, sign-off %.3f fF, difference %+.3f fF (%+.1f %%), limit %.3f fF" % (
            name, have, want, difference, 100.0 * difference / want if want else float("inf"),
            limit_ff(want, options.tolerance_pct, options.floor_ff)))
    if rows and not over:
        passed("capacitance: %d nets within %.1f %% or %.2f fF of the sign-off's totals" % (
            len(rows), options.tolerance_pct, options.floor_ff))

    # The sum over all nets: a capacitance unit of another corner moves
    # every net by the same share, which the wide per-net limit lets pass.
    if rows:
        total_have = sum(row[1] for row in rows)
        total_want = sum(row[2] for row in rows)
        share = 100.0 * (total_have - total_want) / total_want if total_want else float("inf")
        text = "sum: %d nets %.2f pF, sign-off %.2f pF, difference %+.2f %%, limit %.1f %%" % (
            len(rows), total_have / 1000.0, total_want / 1000.0, share, options.sum_tolerance_pct)
        if abs(share) > options.sum_tolerance_pct:
            fault(text)
        else:
            passed(text)

    # The spread, for the choice of the tolerance: by the size of the
    # sign-off total, the number of nets and the largest and 99th-percentile
    # difference in fF and in percent.
    if rows:
        print("%-8s %-14s %6s %10s %10s %9s %9s" % ("spread", "signoff_fF", "nets", "p99_fF", "max_fF", "p99_%",
                                                   "max_%"))
        bounds = [0, 1, 2, 5, 10, 20, 50, 100, 200, 500, 1000, float("inf")]
        for low, high in zip(bounds, bounds[1:]):
            chosen = [row for row in rows if low <= row[2] < high]
            if not chosen:
                continue
            absolute = [abs(row[3]) for row in chosen]
            relative = [100.0 * abs(row[3]) / row[2] for row in chosen if row[2] > 0]
            p99_ff, = quantiles(absolute, [0.99])
            p99_pct, = quantiles(relative, [0.99])
            print("%-8s %-14s %6d %10.3f %10.3f %9.2f %9.2f" % (
                label, "%g-%g" % (low, high), len(chosen), p99_ff, max(absolute), p99_pct,
                max(relative) if relative else float("nan")))
        print("%-8s %-48s %10s %10s %9s %8s %8s" % ("worst", "net", "spef_fF", "signoff_fF", "diff_fF", "diff_%",
                                                   "limit_fF"))
        ranked = sorted(rows, key=lambda row: -abs(row[3]) / limit_ff(row[2], options.tolerance_pct, options.floor_ff))
        for name, have, want, difference in ranked[:options.worst]:
            print("%-8s %-48s %10.3f %10.3f %+9.3f %+8.2f %8.3f" % (
                label, name, have, want, difference, 100.0 * difference / want if want else float("inf"),
                limit_ff(want, options.tolerance_pct, options.floor_ff)))

    for line in lines:
        print(line)
    print("spef_check: %s %s, %d nets, %d faults, tolerance %.1f %% or %.2f fF a net, %.1f %% on the sum" % (
        "FAIL" if faults else "PASS", label, len(rows), len(faults), options.tolerance_pct, options.floor_ff,
        options.sum_tolerance_pct))
    return 1 if faults else 0


# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# A copy of a SPEF without the *D_NET of one net and with every capacitance
# of another net, and its total, multiplied by a factor, and a fixed amount
# added to its first capacitance and its total. With a factor of 1.5 and
# 5 fF added, the change exceeds both the relative and the absolute limit of
# the check on a net of any size. Nets are named in the DEF's form and found
# through the file's name map.
def plant(options):
    text = open_input(options.spef).read().split("\n")
    divider = next((line.split()[1] for line in text[:40] if line.startswith("*DIVIDER")), None)
    if divider is None:
        raise InputError("%s: no *DIVIDER" % options.spef)
    unit = next((line.split() for line in text[:40] if line.startswith("*C_UNIT")), None)
    if unit is None or len(unit) != 3 or unit[2].upper() not in C_UNITS:
        raise InputError("%s: no *C_UNIT that names pF or fF" % options.spef)
    added = options.add_ff / (float(unit[1]) * C_UNITS[unit[2].upper()])
    index_of = {}
    for line in text:
        fields = line.split()
        if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
            index_of[canonical(fields[1], divider)] = fields[0]
        elif line.startswith("*PORTS"):
            break
    targets = {}
    for role, name in (("remove", options.remove_net), ("scale", options.scale_net)):
        wanted = canonical(name, "/")
        targets[index_of.get(wanted, wanted)] = role
    out = []
    found = set()
    role = section = None
    pending = 0.0
    for line in text:
        fields = line.split()
        key = fields[0] if fields else ""
        if key == "*D_NET":
            role = targets.get(fields[1])
            if role:
                found.add(role)
            if role == "scale":
                fields[2] = "%.6g" % (float(fields[2]) * options.factor + added)
                line = " ".join(fields)
                pending = added
        elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
            section = key
        elif role == "scale" and section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = "%.6g" % (float(fields[-1]) * options.factor + pending)
            line = " ".join(fields)
            pending = 0.0
        if role != "remove":
            out.append(line)
        if key == "*END":
            role = section = None
    for wanted in ("remove", "scale"):
        if wanted not in found:
            raise InputError("%s: no net %s to %s" % (options.spef, options.remove_net if wanted == "remove"
                                                      else options.scale_net, wanted))
    with open(options.out, "w") as handle:
        handle.write("\n".join(out))
    print("spef_check: %s without net %s, net %s scaled by %.3f with %.1f fF added"
          % (options.out, options.remove_net, options.scale_net, options.factor, options.add_ff))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Handoff SPEF against the final DEF and the sign-off parasitics")
    commands = parser.add_subparsers(dest="command", required=True)
    judge = commands.add_parser("check", help="one corner's SPEF")
    judge.add_argument("--def", dest="def_path", required=True, help="DEF of the final layout")
    judge.add_argument("--spef", required=True, help="SPEF of the handoff")
    judge.add_argument("--reference", required=True, help="SPEF of the same corner from sign-off")
    judge.add_argument("--reference-def", required=True, help="DEF that the sign-off run read")
    judge.add_argument("--label", required=True, help="corner")
    judge.add_argument("--tolerance-pct", type=float, required=True)
    judge.add_argument("--floor-ff", type=float, required=True)
    judge.add_argument("--sum-tolerance-pct", type=float, required=True)
    judge.add_argument("--worst", type=int, default=10)
    planting = commands.add_parser("plant", help="copy of a SPEF with one net removed and one scaled")
    planting.add_argument("--spef", required=True)
    planting.add_argument("--remove-net", required=True)
    planting.add_argument("--scale-net", required=True)
    planting.add_argument("--factor", type=float, required=True)
    planting.add_argument("--add-ff", type=float, default=0.0, help="fF added to the scaled net")
    planting.add_argument("--out", required=True)
    options = parser.parse_args()

    if options.command == "plant":
        try:
            return plant(options)
        except (InputError, ValueError) as error:
            print("spef_check: FAIL %s" % error)
            return 1
    try:
        return check(options)
    except (InputError, ValueError) as error:
        print("spef_check: FAIL %s %s" % (options.label, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
