#!/usr/bin/env python3
# ==============================================================================
# power_report.py : power by group and unit from simulated activity
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import sys

from sim_files import fail, kit_models, need_file, read_log, write_list

CHECK   = "power_report"
MONITOR = "tb/power_monitor.sv"

# Largest share of the analysed pins left without simulated activity
UNANNOTATED_LIMIT = 0.01

# Largest difference between the sum of the instances and the analysis total
SUM_TOLERANCE = 1e-4

MACRO_CLOCK_PINS = ("A_CLK", "A_BIST_CLK")
MONITORS         = ("u_power_stream",)
SEQUENTIAL       = re.compile(r"sg13g2_(s?df\w*|dl[hl]\w*)$")

# Units by instance name, first match wins. Cells that synthesis left
# without a name, and the tie cells beside them, have a name of digits.
UNITS = [
    ("u_engine",             r"u_engine\."),
    ("u_corner_turn",        r"u_corner_turn\."),
    ("u_exponents",          r"u_exponents\."),
    ("u_look_buffer",        r"u_look_buffer\."),
    ("u_bank_*",             r"u_bank_[sl]\d\."),
    ("u_queue",              r"u_queue\."),
    ("u_registers",          r"u_registers\."),
    ("u_axi",                r"u_axi\."),
    ("u_mbist",              r"u_mbist\."),
    ("u_reset_*, u_sync_*",  r"u_(reset|sync)_\w+\."),
    ("clock tree buffers",   r"(clkbuf_|core_clock_port_buffer|axi_clock_delay|axi_clock_split|ready_clock_buffer)"),
    ("repair buffers",       r"((rebuffer|hold|load_slew|fanout|max_cap|input|output|wire|remap|split)\d+$"
                             r"|ready_side_buffer|ready_reset_buffer|core_reset_branch|axi_reset_branch)"),
    ("spares",               r"spare_"),
    ("unnamed cells",        r"_\d+_(_\d+)?$"),
    ("antenna diodes",       r"(macro_diode_|ANTENNA_)"),
    ("other",                r""),
]

# Design units that unnamed cells are traced to
DESIGN_UNITS = [name for name, _ in UNITS[:10]]

GROUPS = ["clock network", "registers", "combinational", "macros", "leakage"]


def unit_of(name):
    return next(unit for unit, pattern in UNITS if re.match(pattern, name))


def load_json(path):
    with open(need_file(CHECK, path)) as handle:
        return json.load(handle)


# ------------------------------------------------------------------------------
# Netlist with bus pins
# ------------------------------------------------------------------------------

def split_nets(text):
    """Nets of a connection, a single net or a concatenation, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(CHECK, f"unparsed concatenation {text[:60]}")
        return [plain_net(item) for item in text[1:-1].split(",")]
    return [plain_net(text)]


def plain_net(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", text):
        fail(CHECK, f"unparsed net {text[:60]}")
    return text


def read_netlist(path):
    """Instances of the flat netlist as {name: (master, {pin: net})}, and its ports."""
    with open(need_file(CHECK, path)) as handle:
        text = handle.read()
    body = re.search(r"^\s*module\s+\S+.*?;(.*)^\s*endmodule", text, re.S | re.M)
    if not body:
        fail(CHECK, f"no module in {path}")
    instances = {}
    ports = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        declared = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declared:
            if declared.group(2):
                high, low = int(declared.group(3)), int(declared.group(4))
                ports += [f"{declared.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(declared.group(5))
            continue
        head = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            fail(CHECK, f"unparsed netlist statement: {statement[:80]}")
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", head.group(3)):
            nets = split_nets(connection)
            if len(nets) == 1 and not connection.strip().startswith("{"):
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        instances[plain_net(head.group(2))] = (head.group(1), pins)
    return instances, ports


# ------------------------------------------------------------------------------
# Simulation inputs
# ------------------------------------------------------------------------------

def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    netlist = os.path.join(arguments.out, "netlist.v")
    shutil.copyfile(need_file(CHECK, arguments.netlist), netlist)
    write_list(os.path.join(arguments.out, "files.f"),
               kit_models(CHECK, arguments.design) + [need_file(CHECK, MONITOR), netlist,
                                                      need_file(CHECK, arguments.bench)])
    print(f"{CHECK}: {arguments.bench} on {arguments.netlist}")


# ------------------------------------------------------------------------------
# Activity: the simulator's net activity to pin activity
# ------------------------------------------------------------------------------

NET_LINE = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def read_saif(path, scope):
    """Nets of one scope of a SAIF file as {net: (T0, T1, TX, TC)}, with the window in ps."""
    nets = {}
    duration = None
    unit_ps = None
    stack = []
    with open(need_file(CHECK, path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line in ("(SAIFILE", "(NET", "(DESIGN )") or re.fullmatch(r"\((SAIFVERSION|DIRECTION|PROGRAM_NAME) \"[^\"]*\"\)", line) \
                    or line == "(DIVIDER / )":
                if line == "(NET":
                    stack.append("NET")
                continue
            timescale = re.fullmatch(r"\(TIMESCALE (\d+) (fs|ps|ns|us)\)", line)
            window = re.fullmatch(r"\(DURATION (\d+)\)", line)
            instance = re.fullmatch(r"\(INSTANCE (\S+)", line)
            net = NET_LINE.fullmatch(line)
            if timescale:
                unit_ps = int(timescale.group(1)) * TIME_UNITS[timescale.group(2)]
            elif window:
                duration = int(window.group(1))
            elif instance:
                stack.append(instance.group(1))
                path_now = ".".join(item for item in stack if item != "NET")
                monitor = any(path_now.startswith(f"{scope}.{name}") for name in MONITORS)
                if not scope.startswith(path_now) and path_now != scope and not monitor:
                    fail(CHECK, f"{path} line {number}: instance {path_now} outside the scope {scope}")
            elif net:
                path_now = ".".join(item for item in stack if item != "NET")
                if any(path_now.startswith(f"{scope}.{name}") for name in MONITORS):
                    continue
                if path_now != scope:
                    fail(CHECK, f"{path} line {number}: nets of {path_now}, only {scope} expected")
                name = re.sub(r"\\(.)", r"\1", net.group(1))
                nets[name] = tuple(int(value) for value in net.groups()[1:])
            elif re.fullmatch(r"\)+", line):
                for _ in line:
                    if not stack:
                        break
                    stack.pop()
            else:
                fail(CHECK, f"{path} line {number}: unparsed line {line[:80]}")
    if duration is None or unit_ps is None:
        fail(CHECK, f"{path}: no DURATION or TIMESCALE")
    if not nets:
        fail(CHECK, f"{path}: no nets under {scope}")
    for name, (low, high, unknown, _) in nets.items():
        if low + high + unknown != duration:
            fail(CHECK, f"{path}: times of {name} add up to {low + high + unknown}, not {duration}")
    return nets, duration * unit_ps, unit_ps


def saif_name(name):
    """A name of the analysis escaped for its SAIF reader; a '/' inside a flat
    instance name is itself escaped in the analysis, so it takes two escapes."""
    text = ""
    for char in name:
        if char == "/":
            text += "\\\\\\/"
        elif char.isalnum() or char == "_":
            text += char
        else:
            text += "\\" + char
    return text


def activity(arguments):
    nets, duration_ps, unit_ps = read_saif(arguments.saif, arguments.scope)
    instances, ports = read_netlist(arguments.netlist)
    used = set(ports)
    for _, pins in instances.values():
        used.update(pins.values())
    missing = sorted(net for net in used if net not in nets)
    unknown = sum(values[2] for values in nets.values())
    quiet = sum(1 for values in nets.values() if values[3] == 0)

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    written = 0
    zeroed = 0
    with open(arguments.out, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        handle.write(f"(TIMESCALE {unit_ps:g} ps)\n(DURATION {int(round(duration_ps / unit_ps))})\n")
        handle.write(f"(INSTANCE {arguments.top}\n(NET\n")
        for port in ports:
            if port in nets:
                handle.write("({} (T0 {}) (T1 {}) (TX {}) (TC {}))\n".format(saif_name(port), *nets[port]))
                written += 1
        handle.write(")\n")
        for name, (master, pins) in instances.items():
            handle.write(f"(INSTANCE {saif_name(name)}\n(NET\n")
            for pin, net in pins.items():
                if net not in nets:
                    continue
                low, high, unknown_time, toggles = nets[net]

                # The clock pins of a macro are priced from the edges counted
                # by state, so the analysis gets their duty without toggles.
                if master.startswith("RM_") and pin in MACRO_CLOCK_PINS:
                    toggles = 0
                    zeroed += 1
                handle.write(f"({saif_name(pin)} (T0 {low}) (T1 {high}) (TX {unknown_time}) (TC {toggles}))\n")
                written += 1
            handle.write("))\n")
        handle.write(")\n)\n")

    summary = {"saif": arguments.saif, "duration_ps": duration_ps, "nets": len(nets), "netlist_nets": len(used),
               "missing_nets": len(missing), "missing_examples": missing[:10], "quiet_nets": quiet,
               "unknown_share": unknown / (duration_ps / unit_ps * len(nets)), "pins_written": written,
               "macro_clock_pins_zeroed": zeroed}
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"{CHECK}: activity of {len(nets)} nets over {duration_ps / 1e6:.3f} us, {len(missing)} netlist nets "
          f"without activity, {quiet} nets without a toggle, unknown {100 * summary['unknown_share']:.3f}% of net time")
    if missing:
        fail(CHECK, f"{len(missing)} nets of the netlist missing from {arguments.saif}, such as {missing[:3]}")


# ------------------------------------------------------------------------------
# Parasitics of the same layout
# ------------------------------------------------------------------------------

def parasitics(arguments):
    """Every net of the netlist with two or more connections must have parasitics,
    and the parasitics no net that the netlist lacks."""
    instances, ports = read_netlist(arguments.netlist)
    connections = {port: 1 for port in ports}
    for _, pins in instances.values():
        for net in pins.values():
            connections[net] = connections.get(net, 0) + 1
    names = {}
    nets = set()
    design = None
    with open(need_file(CHECK, arguments.spef)) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = re.sub(r"\\(.)", r"\1", name.strip())
            elif line.startswith("*D_NET "):
                key = line.split()[1]
                nets.add(names.get(key, re.sub(r"\\(.)", r"\1", key)))
    if design != arguments.top:
        fail(CHECK, f"{arguments.spef}: design {design}, {arguments.top} expected")
    wired = {net for net, count in connections.items() if count >= 2}
    missing = sorted(wired - nets)
    unknown = sorted(nets - set(connections))
    print(f"{CHECK}: {arguments.spef} holds {len(nets)} nets, the netlist {len(wired)} nets of two or more pins")
    if missing or unknown:
        fail(CHECK, f"{len(missing)} nets of the netlist without parasitics, {len(unknown)} parasitic nets "
                    f"not in the netlist, such as {(missing + unknown)[:3]}")


# ------------------------------------------------------------------------------
# Macro clock pins from their Liberty
# ------------------------------------------------------------------------------

def pin_block(text, pin):
    start = text.find(f"pin({pin})")
    if start < 0:
        fail(CHECK, f"no pin({pin}) group in the Liberty")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    fail(CHECK, f"unterminated pin({pin}) group")


def clock_energies(liberty_path, pin):
    """Rise and fall energy in pJ of a macro clock pin by {enable, write, read}."""
    text = open(need_file(CHECK, liberty_path)).read()
    if not re.search(r'internal_power\s+unit\s*:\s*"1e-12 \* J/toggle', text):
        fail(CHECK, f"{liberty_path}: internal power unit is not pJ per toggle")
    prefix = "A_BIST_" if pin == "A_BIST_CLK" else "A_"
    energies = {}
    groups = re.findall(r'internal_power\(\)\s*\{\s*when\s*:\s*"([^"]+)"\s*;(.*?)\n\t\}', pin_block(text, pin), re.S)
    for condition, body in groups:
        state = 0
        for bit, signal in enumerate(("MEN", "WEN", "REN")):
            term = re.search(rf"(!?)\s*{prefix}{signal}\b", condition)
            if not term:
                fail(CHECK, f"{liberty_path} {pin}: no {prefix}{signal} in '{condition}'")
            if not term.group(1):
                state |= 4 >> bit
        rise = re.search(r'rise_power\("scalar"\)\s*\{\s*values\s*\(\s*([0-9.eE+-]+)\s*\)', body)
        fall = re.search(r'fall_power\("scalar"\)\s*\{\s*values\s*\(\s*([0-9.eE+-]+)\s*\)', body)
        if not rise or not fall:
            fail(CHECK, f"{liberty_path} {pin}: no scalar rise and fall power under '{condition}'")
        energies[state] = (float(rise.group(1)), float(fall.group(1)))
    if sorted(energies) != list(range(8)):
        fail(CHECK, f"{liberty_path} {pin}: power given for states {sorted(energies)}, all 8 expected")
    return energies


# ------------------------------------------------------------------------------
# Analysis reports
# ------------------------------------------------------------------------------

NUMBER = r"(-?\d+\.\d+e[+-]\d+|0\.0+)"


def read_analysis_log(path):
    """Annotation counts and the group table of the analysis log."""
    lines = read_log(CHECK, path)
    if "power_report: done" not in (line.strip() for line in lines):
        fail(CHECK, f"{path}: the analysis did not reach its end")
    sources = {}
    groups = {}
    section = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("power_report: activity"):
            section = "activity"
            continue
        if text == "power_report: groups":
            section = "groups"
            continue
        if text == "power_report: done":
            section = None
            continue
        if re.fullmatch(r"wrote \S+ sha256=\w+.*", text):
            continue
        if section == "activity":
            count = re.fullmatch(r"([a-z_]+)\s+(\d+)", text)
            if count:
                sources[count.group(1)] = int(count.group(2))
            elif not re.fullmatch(r"Annotated \d+ pin activities\.", text) and text:
                fail(CHECK, f"{path} line {number}: unparsed annotation line {text[:80]}")
        elif section == "groups":
            row = re.fullmatch(rf"(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\d+\.\d+)%", text)
            if row:
                groups[row.group(1)] = [float(value) for value in row.groups()[1:5]]
            elif not (re.fullmatch(r"-+", text) or re.fullmatch(r"(\d+\.\d+%\s*)+", text)
                      or text.startswith("Group") or text.startswith("Power (Watts)") or not text
                      or re.fullmatch(r"Power\s+Power\s+Power\s+Power \(Watts\)", text)):
                fail(CHECK, f"{path} line {number}: unparsed power line {text[:80]}")
    if "unannotated" not in sources:
        fail(CHECK, f"{path}: no annotation summary")
    if "Total" not in groups:
        fail(CHECK, f"{path}: no power total")
    return sources, groups


def read_instances(path):
    rows = {}
    for number, line in enumerate(read_log(CHECK, path), 1):
        text = line.strip()
        row = re.fullmatch(rf"{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)", text)
        if row:
            rows[row.group(5).replace("\\", "")] = [float(value) for value in row.groups()[:4]]
        elif not (not text or re.fullmatch(r"-+", text) or re.fullmatch(r"Internal\s+Switching\s+Leakage\s+Total", text)
                  or re.fullmatch(r"Power\s+Power\s+Power\s+Power \(Watts\)", text)):
            fail(CHECK, f"{path} line {number}: unparsed instance line {text[:80]}")
    if not rows:
        fail(CHECK, f"{path}: no instance power")
    return rows


def read_monitor(path, pass_line, from_ps, macros):
    lines = read_log(CHECK, path)
    if pass_line not in (line.strip() for line in lines):
        fail(CHECK, f"{path}: no line '{pass_line}'")
    stream = [re.fullmatch(r"power_stream edges (\d+) accepted (\d+) out_valid (\d+) out_taken (\d+) "
                           r"from_ps (\d+) end_ps (\d+)", line.strip()) for line in lines]
    stream = [match for match in stream if match]
    if len(stream) != 1:
        fail(CHECK, f"{path}: {len(stream)} power_stream lines, 1 expected")
    edges, accepted, offered, taken, start, end = (int(value) for value in stream[0].groups())
    if start != from_ps:
        fail(CHECK, f"{path}: monitors count from {start} ps, the activity from {from_ps} ps")

    counts = {}
    for line in lines:
        match = re.fullmatch(r"power_clock (.+) (A_CLK|A_BIST_CLK) (rise|fall)((?: \d+){9})", line.strip())
        if not match:
            continue
        name = match.group(1).replace("\\", "").replace(" ", "")
        name = re.sub(r"^\w+\.dut\.", "", name)
        name = re.sub(r"\.u_power$", "", name)
        counts.setdefault(name, {})[(match.group(2), match.group(3))] = [int(value) for value in match.group(4).split()]
    if sorted(counts) != sorted(macros):
        fail(CHECK, f"{path}: clock counts of {sorted(counts)[:3]}..., macros {sorted(macros)[:3]}...")
    for name, table in counts.items():
        if len(table) != 4:
            fail(CHECK, f"{path}: {len(table)} clock count lines of {name}, 4 expected")
        for key, values in table.items():
            if values[8]:
                fail(CHECK, f"{path}: {values[8]} {key[1]} edges of {name} {key[0]} with an unknown enable")
    stream = {"edges": edges, "accepted": accepted, "out_valid": offered, "out_taken": taken,
              "from_ps": start, "end_ps": end}
    return stream, counts


# ------------------------------------------------------------------------------
# Unnamed cells traced to the unit of the cells they feed
# ------------------------------------------------------------------------------

def output_pins(liberty_paths):
    outputs = {}
    for path in liberty_paths:
        cell = None
        pin = None
        for line in open(need_file(CHECK, path)):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                outputs.setdefault(cell, set())
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
            if found:
                pin = re.sub(r"\[.*", "", found.group(2))
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def trace_unnamed(instances, units, outputs):
    """Design unit of each unnamed cell: the one that most of the first named
    cells in its fan-out belong to, through unnamed cells and repair buffers."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if re.sub(r"\[.*", "", pin) not in outputs.get(master, ()):
                loads.setdefault(net, []).append(name)
    through = {"unnamed cells", "repair buffers"}
    traced = {}
    for name, (master, pins) in instances.items():
        if units[name] != "unnamed cells":
            continue
        seen = {name}
        frontier = [name]
        votes = {}
        while frontier:
            current = frontier.pop()
            current_master, current_pins = instances[current]
            for pin, net in current_pins.items():
                if re.sub(r"\[.*", "", pin) not in outputs.get(current_master, ()):
                    continue
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if units[load] in through:
                        frontier.append(load)
                    elif units[load] in DESIGN_UNITS:
                        votes[units[load]] = votes.get(units[load], 0) + 1
        traced[name] = max(DESIGN_UNITS, key=lambda unit: (votes.get(unit, 0), -DESIGN_UNITS.index(unit))) \
            if votes else "other"
    return traced


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report(arguments):
    activity_summary = load_json(arguments.activity)
    duration_ps = activity_summary["duration_ps"]
    instances, _ = read_netlist(arguments.netlist)
    sources, sta_groups = read_analysis_log(arguments.log)
    powers = read_instances(arguments.instances)
    with open(need_file(CHECK, arguments.clock_cells)) as handle:
        clock_cells = {line.strip().replace("\\", "") for line in handle if line.strip()}
    macros = sorted(name for name, (master, _) in instances.items() if master.startswith("RM_"))
    stream, counts = read_monitor(arguments.sim_log, arguments.pass_line, arguments.from_ps, macros)
    if abs((stream["end_ps"] - stream["from_ps"]) - duration_ps) > 1:
        fail(CHECK, f"monitor window {stream['end_ps'] - stream['from_ps']} ps, activity window {duration_ps} ps")

    faults = []
    missing = sorted(set(instances) - set(powers))
    extra = sorted(set(powers) - set(instances))
    if missing or extra:
        faults.append(f"{len(missing)} netlist instances without power, {len(extra)} unknown, such as {(missing + extra)[:3]}")
    analysed = sum(sources.values())
    unannotated = sources["unannotated"] / analysed
    if unannotated > arguments.unannotated_limit:
        faults.append(f"{100 * unannotated:.2f}% of pins unannotated, limit {100 * arguments.unannotated_limit:.2f}%")

    # Macro clock pins from the counted edges
    clock_power = {}
    for name in macros:
        master = instances[name][0]
        liberty = os.path.join(arguments.sram_lib_dir, f"{master}_{arguments.corner_name}.lib")
        energy_pj = 0.0
        for pin in MACRO_CLOCK_PINS:
            energies = clock_energies(liberty, pin)
            for edge, column in (("rise", 0), ("fall", 1)):
                energy_pj += sum(counts[name][(pin, edge)][state] * energies[state][column] for state in range(8))
        clock_power[name] = energy_pj / duration_ps

    # Groups and units
    units = {name: unit_of(name) for name in instances}
    traced = trace_unnamed(instances, units, output_pins(arguments.liberty))
    group_rows = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    unit_rows = {unit: [0.0, 0.0] for unit, _ in UNITS}
    unit_traced = {unit: 0.0 for unit, _ in UNITS}
    sta_classes = {"Clock": 0.0, "Sequential": 0.0, "Combinational": 0.0, "Macro": 0.0}
    for name, (master, _) in instances.items():
        internal, switching, leakage, total = powers.get(name, [0.0] * 4)
        macro = master.startswith("RM_")
        if macro:
            sta_classes["Macro"] += total
            internal += clock_power[name]
            total += clock_power[name]
            group_rows["macros"] = [a + b for a, b in zip(group_rows["macros"], [internal, switching, leakage, total])]
        else:
            if name in clock_cells:
                group, sta_class = "clock network", "Clock"
            elif SEQUENTIAL.match(master):
                group, sta_class = "registers", "Sequential"
            else:
                group, sta_class = "combinational", "Combinational"
            row = group_rows[group]
            row[0] += internal
            row[1] += switching
            row[3] += internal + switching
            group_rows["leakage"][2] += leakage
            group_rows["leakage"][3] += leakage
            sta_classes[sta_class] += total
        unit_rows[units[name]][0] += total
        if not macro:
            unit_rows[units[name]][1] += total
        unit_traced[traced.get(name, units[name])] += total

    total = sum(row[3] for row in group_rows.values())
    sta_total = sta_groups["Total"][3] + sum(clock_power.values())
    unit_total = sum(row[0] for row in unit_rows.values())
    if abs(unit_total - total) > SUM_TOLERANCE * total or abs(sum(unit_traced.values()) - total) > SUM_TOLERANCE * total:
        faults.append(f"units add up to {unit_total:.6e} W, the groups to {total:.6e} W")
    if abs(total - sta_total) > SUM_TOLERANCE * sta_total:
        faults.append(f"instances add up to {total:.6e} W, the analysis total is {sta_total:.6e} W")
    for sta_class, value in sta_classes.items():
        if abs(value - sta_groups[sta_class][3]) > SUM_TOLERANCE * sta_total:
            faults.append(f"{sta_class} cells add up to {value:.6e} W, the analysis gives {sta_groups[sta_class][3]:.6e} W")

    result = {
        "scenario": arguments.label, "corner": arguments.corner_name, "window_us": duration_ps / 1e6,
        "total_mw": 1e3 * total, "cells_mw": 1e3 * (total - group_rows["macros"][3]),
        "groups_mw": {group: [1e3 * value for value in row] for group, row in group_rows.items()},
        "units_mw": {unit: 1e3 * row[0] for unit, row in unit_rows.items()},
        "units_cells_mw": {unit: 1e3 * row[1] for unit, row in unit_rows.items()},
        "units_traced_mw": {unit: 1e3 * value for unit, value in unit_traced.items()},
        "macro_clock_mw": 1e3 * sum(clock_power.values()),
        "analysis_groups_mw": {group: 1e3 * row[3] for group, row in sta_groups.items()},
        "annotation": sources, "unannotated_share": unannotated,
        "unannotated_limit": arguments.unannotated_limit,
        "unknown_share": activity_summary["unknown_share"], "quiet_nets": activity_summary["quiet_nets"],
        "stream": stream, "faults": faults,
    }
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print_result(result)
    if faults:
        for fault in faults:
            print(f"{CHECK}: FAULT {fault}")
        fail(CHECK, f"{arguments.label} at {arguments.corner_name}")
    print(f"{CHECK}: PASS {arguments.label} at {arguments.corner_name}")


def print_result(result):
    print(f"{CHECK}: {result['scenario']} at {result['corner']}, {result['window_us']:.3f} us, "
          f"total {result['total_mw']:.3f} mW, cells {result['cells_mw']:.3f} mW, "
          f"macros {result['groups_mw']['macros'][3]:.3f} mW")
    print(f"  {'Group':24} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Total':>9}  mW")
    for group, row in result["groups_mw"].items():
        print(f"  {group:24} " + " ".join(f"{value:9.3f}" for value in row))
    print(f"  {'Unit':24} {'By name':>9} {'Traced':>9}")
    for unit, value in result["units_mw"].items():
        print(f"  {unit:24} {value:9.3f} {result['units_traced_mw'][unit]:9.3f}")
    stream = result["stream"]
    print(f"  pins annotated {100 * (1 - result['unannotated_share']):.2f}% "
          f"(limit {100 * (1 - result['unannotated_limit']):.0f}%), unknown net time "
          f"{100 * result['unknown_share']:.3f}%, macro clock pins {result['macro_clock_mw']:.3f} mW")
    print(f"  clk edges {stream['edges']}, input accepted {100 * stream['accepted'] / stream['edges']:.2f}%, "
          f"out_valid {100 * stream['out_valid'] / stream['edges']:.2f}%, "
          f"output taken {100 * stream['out_taken'] / stream['edges']:.2f}%")


# ------------------------------------------------------------------------------
# Table of several runs
# ------------------------------------------------------------------------------

def table(arguments):
    results = [load_json(path) for path in arguments.results]
    labels = [f"{result['scenario']} {result['corner'].split('_')[0]}" for result in results]
    width = max(12, max(len(label) for label in labels))
    print(f"{'mW':34}" + "".join(f"{label:>{width + 1}}" for label in labels))
    rows = [("total", [result["total_mw"] for result in results]),
            ("standard cells", [result["cells_mw"] for result in results])]
    rows += [(group, [result["groups_mw"][group][3] for result in results]) for group in GROUPS]
    rows += [(f"unit {unit}", [result["units_mw"][unit] for result in results]) for unit, _ in UNITS]
    rows += [(f"traced {unit}", [result["units_traced_mw"][unit] for result in results]) for unit, _ in UNITS]
    for name, values in rows:
        print(f"{name:34}" + "".join(f"{value:{width + 1}.3f}" for value in values))


def main():
    parser = argparse.ArgumentParser(description="Power of the routed netlist from simulated activity")
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("prepare")
    files.add_argument("--netlist", required=True)
    files.add_argument("--design", default="design_125.json")
    files.add_argument("--bench", required=True)
    files.add_argument("--out", required=True)

    pins = commands.add_parser("activity")
    pins.add_argument("--saif", required=True)
    pins.add_argument("--scope", required=True, help="instance path of the block in the file, with dots")
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--top", default="matadi")
    pins.add_argument("--out", required=True)
    pins.add_argument("--summary", required=True)

    judged = commands.add_parser("report")
    judged.add_argument("--label", required=True)
    judged.add_argument("--corner-name", required=True)
    judged.add_argument("--netlist", required=True)
    judged.add_argument("--activity", required=True, help="summary of the activity step")
    judged.add_argument("--sim-log", required=True)
    judged.add_argument("--pass-line", required=True)
    judged.add_argument("--from-ps", type=int, required=True)
    judged.add_argument("--log", required=True, help="log of the analysis")
    judged.add_argument("--instances", required=True)
    judged.add_argument("--clock-cells", required=True)
    judged.add_argument("--sram-lib-dir", required=True)
    judged.add_argument("--liberty", nargs="+", required=True, help="Liberty files for pin directions")
    judged.add_argument("--unannotated-limit", type=float, default=UNANNOTATED_LIMIT)
    judged.add_argument("--out", required=True)

    wires = commands.add_parser("parasitics")
    wires.add_argument("--spef", required=True)
    wires.add_argument("--netlist", required=True)
    wires.add_argument("--top", default="matadi")

    combined = commands.add_parser("table")
    combined.add_argument("results", nargs="+")

    arguments = parser.parse_args()
    {"prepare": prepare, "activity": activity, "parasitics": parasitics, "report": report,
     "table": table}[arguments.command](arguments)


if __name__ == "__main__":
    main()
