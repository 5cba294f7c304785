# ==============================================================================
# liberty_compare.py : block Liberty views against flat timing
# ==============================================================================

import argparse
import re
import sys

GROUPS = [
    ("input stream", r"in_data\[\d+\]|in_valid|in_ready"),
    ("look output", r"out_data\[\d+\]|out_tag\[\d+\]|out_valid|out_ready"),
    ("AXI4-Lite", r"s_axi_\w+(\[\d+\])?"),
    ("rst_n", r"rst_n"),
    ("test and BIST", r"test_mode|scan_en|mbist_en|mbist_done|mbist_fail"),
    ("scan", r"scan_in\[\d+\]|scan_out\[\d+\]"),
]

KINDS = ["setup", "hold", "clock_out_max", "clock_out_min"]


def group_of(pin):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, pin):
            return name
    return None


# ------------------------------------------------------------------------------
# Wrapper around the view
# ------------------------------------------------------------------------------

# A top with the block's ports and one instance of the view, so that the mode
# files apply to it unchanged.
def write_wrapper(netlist, module, top, out):
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule\b" % module, text, re.S)
    if not match:
        raise ValueError("%s: no module %s with a port list" % (netlist, module))
    ports = [name.strip() for name in match.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", match.group(2), re.M)
    declared = {name: (direction, width or "") for direction, width, name in declarations}
    missing = [port for port in ports if port not in declared]
    if missing:
        raise ValueError("%s: ports without a declaration: %s" % (netlist, " ".join(missing)))
    lines = ["module %s (%s);" % (top, ", ".join(ports))]
    lines += [" %s %s%s;" % (declared[port][0], declared[port][1], port) for port in ports]
    lines.append(" %s u_block (%s);" % (module, ", ".join(".%s(%s)" % (port, port) for port in ports)))
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(ports)


# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------

# Every value of one timing group of one pin moves by the shift.
def plant(liberty, pin, timing_type, shift, out):
    text = open(liberty).read()
    start = text.find('pin("%s")' % pin)
    if start < 0:
        raise ValueError("%s has no pin %s" % (liberty, pin))
    found = re.compile(r"timing_type\s*:\s*%s\s*;" % timing_type).search(text, start)
    end_of_pin = text.find("\n    }\n", start)
    if not found or found.start() > end_of_pin:
        raise ValueError("%s: pin %s has no %s group" % (liberty, pin, timing_type))
    end_of_group = text.find("\n      }\n", found.end())

    def moved(match):
        return "\"%s\"" % ",".join("%.5f" % (value + shift) for value in numbers(match.group(1)))

    group = re.sub(r"\"([-+0-9.eE, ]+)\"", moved, text[found.end():end_of_group])
    with open(out, "w") as handle:
        handle.write(text[:found.end()] + group + text[end_of_group:])


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?", text)]


# ------------------------------------------------------------------------------
# Figures of one session
# ------------------------------------------------------------------------------

def read_figures(path):
    """{(pin, clock, kind, edge): ns}"""
    figures = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "arc" and len(fields) == 6 and fields[3] in KINDS and fields[4] in ("rise", "fall"):
            figures[(fields[1], fields[2], fields[3], fields[4])] = float(fields[5])
        elif fields[0] == "done" and len(fields) == 1:
            return figures
        else:
            raise ValueError("%s:%d: unread line: %s" % (path, number, line.rstrip()))
    raise ValueError("%s has no closing line, so its session did not finish" % path)


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(view, flat, tolerance_ps):
    rows = {}
    faults = []
    for key in sorted(set(view) | set(flat)):
        pin, clock, kind, edge = key
        group = group_of(pin)
        if group is None:
            faults.append("%s is in no port group" % pin)
            continue
        if key not in view:
            faults.append("%s %s %s %s: flat timing has it, the view not" % key)
            continue
        if key not in flat:
            faults.append("%s %s %s %s: the view has it, flat timing not" % key)
            continue
        row = rows.setdefault((group, kind), {"arcs": 0, "view": None, "flat": None, "diff": 0.0, "at": ""})
        pick = min if kind == "clock_out_min" else max
        row["arcs"] += 1
        row["view"] = view[key] if row["view"] is None else pick(row["view"], view[key])
        row["flat"] = flat[key] if row["flat"] is None else pick(row["flat"], flat[key])
        difference = (view[key] - flat[key]) * 1000.0
        if abs(difference) >= abs(row["diff"]):
            row["diff"] = difference
            row["at"] = "%s %s %s" % (pin, clock, edge)
        if abs(difference) > tolerance_ps:
            faults.append("%s %s %s %s: view %.4f ns, flat %.4f ns, difference %+.1f ps"
                          % (pin, clock, kind, edge, view[key], flat[key], difference))
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Liberty view of the block against flat timing")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="top around one instance of the view")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    planting = commands.add_parser("plant", help="copy of a view with one timing group moved")
    planting.add_argument("--liberty", required=True)
    planting.add_argument("--pin", required=True)
    planting.add_argument("--timing-type", required=True)
    planting.add_argument("--shift-ns", type=float, required=True)
    planting.add_argument("--out", required=True)
    judge = commands.add_parser("compare", help="figures of the view against flat figures")
    judge.add_argument("--view", required=True, help="figures timed through the Liberty view")
    judge.add_argument("--flat", required=True, help="figures timed on the flat layout")
    judge.add_argument("--label", required=True, help="mode and corner")
    judge.add_argument("--tolerance-ps", type=float, default=5.0)
    options = parser.parse_args()

    if options.command == "wrapper":
        try:
            count = write_wrapper(options.netlist, options.module, options.top, options.out)
        except (OSError, ValueError) as error:
            print("liberty_compare: FAIL %s" % error)
            return 1
        print("liberty_compare: wrapper %s with %d ports" % (options.out, count))
        return 0

    if options.command == "plant":
        try:
            plant(options.liberty, options.pin, options.timing_type, options.shift_ns, options.out)
        except (OSError, ValueError) as error:
            print("liberty_compare: FAIL %s" % error)
            return 1
        print("liberty_compare: %s with %s %s moved by %+.3f ns" % (options.out, options.pin, options.timing_type,
                                                                   options.shift_ns))
        return 0

    try:
        view = read_figures(options.view)
        flat = read_figures(options.flat)
    except (OSError, ValueError) as error:
        print("liberty_compare: FAIL %s" % error)
        return 1

    rows, faults = compare(view, flat, options.tolerance_ps)
    for name, _ in GROUPS:
        if not any(group == name for group, _ in rows):
            faults.append("port group %s: no arc in the view or in flat timing" % name)

    print("%-12s %-14s %-14s %5s %9s %9s %8s  %s" % ("view", "group", "check", "arcs", "view_ns", "flat_ns",
                                                     "diff_ps", "largest difference"))
    for name, _ in GROUPS:
        for kind in KINDS:
            row = rows.get((name, kind))
            if not row:
                print("%-12s %-14s %-14s %5d %9s %9s %8s" % (options.label, name, kind, 0, "-", "-", "-"))
                continue
            print("%-12s %-14s %-14s %5d %9.4f %9.4f %+8.1f  %s" % (
                options.label, name, kind, row["arcs"], row["view"], row["flat"], row["diff"], row["at"]))
    for fault in faults:
        print("FAULT %s %s" % (options.label, fault))
    print("liberty_compare: %s %s, %d faults, tolerance %.1f ps"
          % ("FAIL" if faults else "PASS", options.label, len(faults), options.tolerance_ps))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
