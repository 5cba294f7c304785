# ==============================================================================
# scan_capture.py : scan capture patterns, prediction and verdict
# ==============================================================================

# The capture values are predicted from the Liberty functions of the
# reference netlist (eco_cones.py) in three-valued logic, one pattern a bit.
# A register behind a clock gate keeps its value unless every gate on its
# clock path is open, GATE or SCE high, at the capture edge. The macros'
# outputs are leaves that take the values the simulation reads before the
# capture edge. A bit predicted unknown is not compared.

import argparse
import fnmatch
import json
import os
import random
import re
import shutil
import time

import eco_cones
from eco_cones import read_liberty, read_netlist, evaluate
from scan_shift import read_chain_list
from sim_files import fail, kit_models, matches, need_file, read_log, write_list

CHECK        = "scan_capture"
CHAINS       = 16
PERIOD_NS    = 40.0
MAX_LENGTH   = 2048
MAX_PATTERNS = 256
GATE_CELL    = "sg13g2_slgcp_*"
BUFFERS      = ["sg13g2_buf_*", "sg13g2_dlygate*"]
INVERTERS    = ["sg13g2_inv_*"]
CLOCKS       = ["clk", "s_axi_aclk"]
MACRO_OUTPUT = re.compile(r"A_DOUT\[(\d+)\]")

# Ports held through capture, as constraints/capture.sdc sets them, with the
# resets released
HELD = {"scan_en": 0, "test_mode": 1, "mbist_en": 0, "rst_n": 1, "s_axi_aresetn": 1}

# Pseudo-random inputs, in the order of the bench's word, most significant first
INPUTS = [("in_data", 40), ("in_valid", 1), ("out_ready", 1), ("s_axi_awaddr", 8), ("s_axi_awvalid", 1),
          ("s_axi_wdata", 32), ("s_axi_wvalid", 1), ("s_axi_bready", 1), ("s_axi_araddr", 8),
          ("s_axi_arvalid", 1), ("s_axi_rready", 1)]


def input_bits():
    bits = []
    for name, width in INPUTS:
        bits += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
    return bits


def matching(master, patterns):
    return any(fnmatch.fnmatch(master, pattern) for pattern in patterns)


# ------------------------------------------------------------------------------
# Three-valued bits
# ------------------------------------------------------------------------------

# Each value holds the patterns where it is known 1 and those where it is
# known 0. Plain integers from the evaluator are known in every pattern.
class Tri:
    __slots__ = ("one", "zero")

    def __init__(self, one, zero):
        self.one = one
        self.zero = zero

    def __and__(self, other):
        other = tri(other)
        return Tri(self.one & other.one, self.zero | other.zero)

    def __or__(self, other):
        other = tri(other)
        return Tri(self.one | other.one, self.zero & other.zero)

    def __xor__(self, other):
        other = tri(other)
        return Tri((self.one & other.zero) | (self.zero & other.one), (self.one & other.one) | (self.zero & other.zero))

    def __invert__(self):
        return Tri(self.zero, self.one)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def tri(value):
    if isinstance(value, Tri):
        return value
    value &= eco_cones.MASK
    return Tri(value, ~value & eco_cones.MASK)


def unknown():
    return Tri(0, 0)


def select(condition, when_one, when_zero):
    return (condition & when_one) | (~condition & when_zero)


# ------------------------------------------------------------------------------
# Netlist structure: chains, clock paths, gates
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, path, cells):
        self.path = path
        self.ports, self.instances, self.assigns = read_netlist(need_file(CHECK, path), cells)
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin in ("Q", "X", "Y", "GCLK"):
                if pins.get(pin):
                    self.driver[pins[pin]] = name
        self.gates = sorted(name for name, (master, pins) in self.instances.items() if fnmatch.fnmatch(master, GATE_CELL))
        self.macros = [name for name, (master, pins) in self.instances.items() if master not in cells]

    def source(self, net):
        """Driving cell or port of a net through buffers and inverters, with the inversion count."""
        inversions = 0
        for _ in range(256):
            name = self.driver.get(net)
            if name is None:
                return None, net, inversions
            master, pins = self.instances[name]
            if matching(master, BUFFERS) and pins.get("X") == net:
                net = pins.get("A")
            elif matching(master, INVERTERS) and pins.get("Y") == net:
                net = pins.get("A")
                inversions += 1
            else:
                return name, None, inversions
        fail(CHECK, f"no driver found within 256 buffers of net {net}")

    def chains(self, listed):
        """Flops of each chain as listed, with the inversions from scan_in to each and from each to scan_out."""
        result = {}
        for chain in range(CHAINS):
            members = []
            name, port, inversions = self.source(f"scan_out[{chain}]")
            to_out = inversions
            while name is not None and "SCD" in self.instances[name][1]:
                members.append((name, to_out))
                name, port, inversions = self.source(self.instances[name][1]["SCD"])
                to_out += inversions
            if port != f"scan_in[{chain}]":
                fail(CHECK, f"chain {chain}: no path of scan flops from scan_out[{chain}] back to scan_in[{chain}]")
            members.reverse()
            names = [member[0] for member in members]
            if names != listed[chain]["members"]:
                fail(CHECK, f"chain {chain}: the netlist's {len(names)} flops differ from the list's "
                            f"{len(listed[chain]['members'])}")
            # Inversions from scan_in to each flop's SCD: all on the path less those after it
            result[chain] = [{"name": name, "in": (to_out - before) % 2, "out": before % 2}
                             for name, before in members]
        return result

    def clock_path(self, name):
        """Clock port of a flop and the gates on its path, or a reason why it has none."""
        gates = []
        net = self.instances[name][1].get("CLK")
        while True:
            driver, port, inversions = self.source(net)
            if inversions % 2:
                return None, gates, "inverted clock"
            if driver is None:
                return (port, gates, None) if port in CLOCKS else (None, gates, f"clock from {port}")
            master, pins = self.instances[driver]
            if not fnmatch.fnmatch(master, GATE_CELL):
                return None, gates, f"clock from {master}"
            gates.append(driver)
            net = pins.get("CLK")

    def gate_enable_source(self, gate):
        driver, port, inversions = self.source(self.instances[gate][1].get("SCE"))
        if driver is None and inversions % 2 == 0:
            return port
        return "other logic"


# ------------------------------------------------------------------------------
# Prediction
# ------------------------------------------------------------------------------

def predict(design, flops, leaf_value):
    """Capture values of the chain flops and the gates' GATE and SCE values."""
    state = {}
    results = evaluate((design.ports, design.instances, design.assigns), design.cells, leaf_value, {}, state)
    value_of = state["value_of"]
    gates = {gate: (tri(value_of(design.instances[gate][1]["GATE"])), tri(value_of(design.instances[gate][1]["SCE"])))
             for gate in design.gates}
    captured = {}
    loaded = {}
    for name, path in flops.items():
        q = tri(leaf_value(f"reg:{name}"))
        reset = tri(value_of(design.instances[name][1]["RESET_B"]))
        open_gates = tri(eco_cones.MASK)
        for gate in path:
            open_gates = open_gates & (gates[gate][0] | gates[gate][1])
        next_state = tri(results[f"reg:{name}"])
        captured[name] = select(reset, select(open_gates, next_state, q), tri(0))
        loaded[name] = (q, next_state)
    return captured, loaded, gates


def exposure(flops, loaded, gates):
    """Patterns where a gate's GATE stuck at 0 or at 1 would change a capture value."""
    behind = {}
    for name, path in flops.items():
        for gate in path:
            behind.setdefault(gate, []).append(name)
    found = {}
    for gate, (gate_value, test_enable) in gates.items():
        differ = 0
        for name in behind.get(gate, []):
            others = tri(eco_cones.MASK)
            for other in flops[name]:
                if other != gate:
                    others = others & (gates[other][0] | gates[other][1])
            q, next_state = loaded[name]
            changed = (q.one & next_state.zero) | (q.zero & next_state.one)
            differ |= others.one & changed
        found[(gate, 0)] = gate_value.one & test_enable.zero & differ
        found[(gate, 1)] = gate_value.zero & test_enable.zero & differ
    return found


def bits_of(value, count):
    return [index for index in range(count) if value >> index & 1]


# ------------------------------------------------------------------------------
# Inputs shared by the commands
# ------------------------------------------------------------------------------

def setup(reference, chain_list, liberty):
    started = time.time()
    cells = read_liberty([need_file(CHECK, path) for path in liberty])
    design = Design(reference, cells)
    chains = design.chains(read_chain_list(chain_list))

    expected_inputs = set(input_bits()) | set(HELD) | set(CLOCKS) | {f"scan_in[{chain}]" for chain in range(CHAINS)}
    if design.ports["input"] != expected_inputs:
        extra = sorted(design.ports["input"] - expected_inputs)
        missing = sorted(expected_inputs - design.ports["input"])
        fail(CHECK, f"input ports differ from the bench's: not driven {extra}, absent {missing}")

    flops = {}
    for chain in range(CHAINS):
        for member in chains[chain]:
            root, path, reason = design.clock_path(member["name"])
            if reason:
                fail(CHECK, f"chain {chain} flop {member['name']}: {reason}")
            flops[member["name"]] = path
    print(f"{CHECK}: {reference} read in {time.time() - started:.0f} s, {len(flops)} chain flops, "
          f"{len(design.gates)} clock gates, {len(design.macros)} macros")
    return design, chains, flops


def leaf_function(design, registers, inputs, macros, counts):
    """Leaf values: loaded flops, driven inputs, held ports and macro outputs; others unknown."""
    chain_in = {f"scan_in[{chain}]" for chain in range(CHAINS)}

    def leaf_value(name):
        kind, _, item = name.partition(":")
        if kind == "reg":
            if item in registers:
                return registers[item]
            counts["registers off the chains"] = counts.get("registers off the chains", 0) + 1
            return unknown()
        if kind == "port":
            if item in HELD:
                return tri(eco_cones.MASK if HELD[item] else 0)
            if item in inputs:
                return inputs[item]
            if item in chain_in:
                return tri(0)
            counts["clock ports"] = counts.get("clock ports", 0) + 1
            return unknown()
        if kind == "open":
            counts["undriven nets"] = counts.get("undriven nets", 0) + 1
            return unknown()
        instance, _, pin = name.rpartition("/")
        if MACRO_OUTPUT.fullmatch(pin) and instance in design.macros:
            return macros(name)
        counts[f"{pin} outputs"] = counts.get(f"{pin} outputs", 0) + 1
        return unknown()

    cache = {}

    def cached(name):
        if name not in cache:
            cache[name] = leaf_value(name)
        return cache[name]
    return cached


def macro_pins(design):
    """Output bits of every macro, in the order of the bench's probe word, most significant first."""
    order = []
    for macro in design.macros:
        bits = sorted((int(MACRO_OUTPUT.fullmatch(pin).group(1)) for pin in design.instances[macro][1]
                       if MACRO_OUTPUT.fullmatch(pin)), reverse=True)
        if not bits or bits != list(range(len(bits) - 1, -1, -1)):
            fail(CHECK, f"macro {macro}: output bits {bits[:4]} not a full bus")
        order.append((macro, len(bits)))
    return order


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def prepare(arguments):
    reference = arguments.reference or arguments.netlist
    design, chains, flops = setup(reference, arguments.chains, arguments.liberty)

    # Candidate loads and inputs, one a bit
    eco_cones.MASK = (1 << arguments.candidates) - 1
    generator = random.Random(arguments.seed)
    registers = {name: tri(generator.getrandbits(arguments.candidates)) for name in flops}
    inputs = {name: tri(generator.getrandbits(arguments.candidates)) for name in input_bits()}
    macro_values = {}

    def macros(name):
        if name not in macro_values:
            macro_values[name] = tri(generator.getrandbits(arguments.candidates))
        return macro_values[name]

    counts = {}
    started = time.time()
    captured, loaded, gates = predict(design, flops, leaf_function(design, registers, inputs, macros, counts))
    found = exposure(flops, loaded, gates)
    print(f"{CHECK}: {arguments.candidates} candidate patterns evaluated in {time.time() - started:.0f} s")

    # Greedy choice: the candidate that exposes most stuck gate enables not
    # yet exposed in --cover patterns, then the first candidates up to the
    # least count.
    chosen = []
    needed = {target: arguments.cover for target, value in found.items() if value}
    while needed and len(chosen) < arguments.most:
        score = {}
        for target in needed:
            for bit in bits_of(found[target], arguments.candidates):
                if bit not in chosen:
                    score[bit] = score.get(bit, 0) + 1
        if not score:
            break
        best = max(sorted(score), key=lambda bit: score[bit])
        chosen.append(best)
        for target in [target for target in needed if found[target] >> best & 1]:
            needed[target] -= 1
            if not needed[target]:
                del needed[target]
    for bit in range(arguments.candidates):
        if len(chosen) >= arguments.least:
            break
        if bit not in chosen:
            chosen.append(bit)

    exposed = {polarity: sum(1 for (gate, kind), value in found.items() if kind == polarity and
                             sum(value >> bit & 1 for bit in chosen) >= arguments.cover) for polarity in (0, 1)}
    sources = {}
    for gate in design.gates:
        source = design.gate_enable_source(gate)
        sources[source] = sources.get(source, 0) + 1

    # Load and input files of the bench
    length = max(len(members) for members in chains.values())
    if length > MAX_LENGTH or len(chosen) > MAX_PATTERNS:
        fail(CHECK, f"{len(chosen)} patterns of {length} shifts exceed the bench's {MAX_PATTERNS} of {MAX_LENGTH}")
    os.makedirs(arguments.out, exist_ok=True)
    patterns = []
    load_lines = []
    input_lines = []
    for bit in chosen:
        load = {name: registers[name].one >> bit & 1 for name in flops}
        driven = {name: inputs[name].one >> bit & 1 for name in input_bits()}
        patterns.append({"registers": "".join(str(load[name]) for name in flops),
                         "inputs": "".join(str(driven[name]) for name in input_bits())})
        for shift in range(length):
            word = 0
            for chain in range(CHAINS):
                position = length - 1 - shift
                if position < len(chains[chain]):
                    member = chains[chain][position]
                    word |= (load[member["name"]] ^ member["in"]) << chain
            load_lines.append(format(word, f"0{CHAINS}b"))
        input_lines.append("".join(str(driven[name]) for name in input_bits()))
    write_list(os.path.join(arguments.out, "loads.mem"), load_lines)
    write_list(os.path.join(arguments.out, "inputs.mem"), input_lines)

    # Probes and file list, on the simulated netlist
    simulated = Design(arguments.netlist, design.cells) if arguments.netlist != reference else design
    order = macro_pins(simulated)
    if order != macro_pins(design):
        fail(CHECK, "the macros of the simulated netlist differ from the reference's")
    probes = ",\n    ".join(f"dut.\\{macro} .A_DOUT" for macro, width in order)
    width = sum(width for macro, width in order)
    with open(os.path.join(arguments.out, "scan_capture_probes.svh"), "w") as handle:
        handle.write(f"wire [{width - 1}:0] macro_outputs = {{\n    {probes}}};\n")
    netlist = os.path.join(arguments.out, "netlist.v")
    shutil.copyfile(arguments.netlist, netlist)
    write_list(os.path.join(arguments.out, "files.f"),
               [f"+incdir+{arguments.out}"] + kit_models(CHECK, arguments.design) + [netlist, need_file(CHECK, arguments.bench)])
    with open(os.path.join(arguments.out, "plusargs"), "w") as handle:
        handle.write(f"+patterns={len(chosen)} +length={length} +loads={arguments.out}/loads.mem "
                     f"+inputs={arguments.out}/inputs.mem\n")

    expected = {"reference": reference, "netlist": arguments.netlist, "chains": arguments.chains,
                "liberty": arguments.liberty, "length": length, "seed": arguments.seed, "candidates": chosen,
                "macros": order, "flops": list(flops), "patterns": patterns, "planted": arguments.planted}
    with open(os.path.join(arguments.out, "expected.json"), "w") as handle:
        json.dump(expected, handle, indent=1)

    print(f"{CHECK}: {len(chosen)} patterns of {arguments.candidates} candidates, seed {arguments.seed}, "
          f"{length} shifts a load")
    print(f"{CHECK}: clock gates {len(design.gates)}, test enable from "
          + ", ".join(f"{source} {count}" for source, count in sorted(sources.items())))
    print(f"{CHECK}: gates whose enable stuck at 0 changes a capture value in {arguments.cover} chosen patterns: "
          f"{exposed[0]} of {len(design.gates)}, stuck at 1: {exposed[1]} of {len(design.gates)}")
    hidden = sorted(gate for (gate, kind), value in found.items() if kind == 0 and not value)
    if hidden:
        print(f"{CHECK}: {len(hidden)} gates with GATE stuck at 0 seen in no candidate: {', '.join(hidden)}")


def plant(arguments):
    """Copy of a netlist with the test enables moved to scan_en, or one gate's enable tied low, or both."""
    with open(need_file(CHECK, arguments.netlist)) as handle:
        text = handle.read()
    gates = []
    for found in re.finditer(r"^\s*(" + GATE_CELL.replace("*", r"\w+") + r")\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.S | re.M):
        gates.append((found.group(2).lstrip("\\"), found.span()))
    if not gates:
        fail(CHECK, f"no clock gate in {arguments.netlist}")
    edits = {}
    if arguments.test_enable:
        for name, span in gates:
            edits[span] = [(r"\.SCE\(\s*[^)]*\)", f".SCE({arguments.test_enable})")]
    planted = None
    if arguments.gate_scope:
        inside = sorted(name for name, span in gates if name.startswith(arguments.gate_scope))
        if not inside:
            fail(CHECK, f"no clock gate under {arguments.gate_scope} in {arguments.netlist}")
        planted = inside[0]
        span = next(span for name, span in gates if name == planted)
        edits.setdefault(span, []).append((r"\.GATE\(\s*[^)]*\)", ".GATE(1'b0)"))
    pieces = []
    last = 0
    for (start, end), changes in sorted(edits.items()):
        statement = text[start:end]
        for pattern, replacement in changes:
            statement, count = re.subn(pattern, replacement, statement, count=1)
            if count != 1:
                fail(CHECK, f"no pin {replacement[:4]} in {text[start:end][:60]}")
        pieces += [text[last:start], statement]
        last = end
    pieces.append(text[last:])
    with open(arguments.out, "w") as handle:
        handle.write("".join(pieces))
    if arguments.test_enable:
        print(f"{CHECK}: SCE of {len(gates)} clock gates on {arguments.test_enable} in {arguments.out}")
    if planted:
        with open(arguments.out + ".gate", "w") as handle:
            handle.write(planted + "\n")
        print(f"{CHECK}: GATE of {planted}, the first gate under {arguments.gate_scope}, tied low in {arguments.out}")


def judge(arguments):
    with open(need_file(CHECK, arguments.expected)) as handle:
        expected = json.load(handle)
    lines = read_log(CHECK, arguments.log)
    count = len(expected["patterns"])
    length = expected["length"]
    width = sum(width for macro, width in expected["macros"])
    unloads = matches(CHECK, lines, r"unload (\d+) (\d+) ([01xzXZ]{%d})" % MAX_LENGTH, count * CHAINS)
    captures = matches(CHECK, lines, r"capture (\d+) macros ([01xzXZ]{%d})" % width, count)
    clocks = matches(CHECK, lines, r"capture clocks clk (\d+\.\d+) ns s_axi_aclk (\d+\.\d+) ns", 1)[0].groups()
    done = matches(CHECK, lines, r"SCAN_CAPTURE DONE (\d+) patterns (\d+) cycles", 1)[0]
    matches(CHECK, lines, r"SCAN_CAPTURE FAIL .*", 0)
    if int(done.group(1)) != count:
        fail(CHECK, f"the bench ran {done.group(1)} patterns, {count} prepared")
    if float(clocks[0]) != PERIOD_NS or float(clocks[1]) != PERIOD_NS:
        fail(CHECK, f"capture clocks not at {PERIOD_NS} ns")

    design, chains, flops = setup(expected["reference"], expected["chains"], expected["liberty"])
    if list(flops) != expected["flops"]:
        fail(CHECK, "the chain flops differ from the prepared ones")
    eco_cones.MASK = mask = (1 << count) - 1

    # Leaves: the loaded pattern, the inputs and the macro outputs read
    def column(strings):
        ones = zeros = 0
        for pattern, character in enumerate(strings):
            if character == "1":
                ones |= 1 << pattern
            elif character == "0":
                zeros |= 1 << pattern
        return Tri(ones, zeros)

    registers = {name: column(pattern["registers"][index] for pattern in expected["patterns"])
                 for index, name in enumerate(flops)}
    inputs = {name: column(pattern["inputs"][index] for pattern in expected["patterns"])
              for index, name in enumerate(input_bits())}
    read = {}
    for match in captures:
        read[int(match.group(1))] = match.group(2).lower()
    if sorted(read) != list(range(count)):
        fail(CHECK, "the log does not give the macro outputs of every pattern once")
    macro_bits = {}
    offset = 0
    for macro, bits in expected["macros"]:
        for bit in range(bits - 1, -1, -1):
            macro_bits[f"{macro}/A_DOUT[{bit}]"] = column(read[pattern][offset] for pattern in range(count))
            offset += 1
    unknown_macro_bits = sum(1 for value in macro_bits.values() if (value.one | value.zero) != mask)

    def macros(name):
        return macro_bits[name]

    counts = {}
    started = time.time()
    captured, loaded, gates = predict(design, flops, leaf_function(design, registers, inputs, macros, counts))
    found = exposure(flops, loaded, gates)
    seconds = time.time() - started

    # The same with the unknown macro bits at 0, to tell which unknown
    # predictions come from them
    settled = {name: Tri(value.one, mask & ~value.one) for name, value in macro_bits.items()}
    without, _, _ = predict(design, flops, leaf_function(design, registers, inputs, settled.get, {}))

    # Unloaded bits: observation k of chain c is the flop at its end less k
    observed = {}
    for match in unloads:
        observed[(int(match.group(1)), int(match.group(2)))] = match.group(3)[-length:].lower()
    if len(observed) != count * CHAINS:
        fail(CHECK, "the log does not give every chain's unload of every pattern once")

    planted = expected.get("planted")
    compared = excluded = excluded_other = wrong = wrong_planted = changed = 0
    report = [f"{CHECK}: {arguments.log}", f"{'chain':>5} {'flops':>6} {'compared':>9} {'excluded':>9} {'wrong':>6}"]
    first = []
    for chain in range(CHAINS):
        members = chains[chain]
        counted = [0, 0, 0]
        for pattern in range(count):
            text = observed[(pattern, chain)]
            for shift in range(len(members)):
                member = members[len(members) - 1 - shift]
                value = captured[member["name"]]
                if not (value.one | value.zero) >> pattern & 1:
                    counted[1] += 1
                    other = without[member["name"]]
                    excluded_other += not (other.one | other.zero) >> pattern & 1
                    continue
                counted[0] += 1
                before = loaded[member["name"]][0]
                changed += ((value.one ^ before.one) | (value.zero ^ before.zero)) >> pattern & 1
                predicted = (value.one >> pattern & 1) ^ member["out"]
                if text[shift] != str(predicted):
                    counted[2] += 1
                    on_planted = planted in flops[member["name"]]
                    wrong_planted += on_planted
                    if len(first) < 20:
                        first.append(f"{CHECK}: wrong pattern {pattern} chain {chain} position "
                                     f"{len(members) - 1 - shift} {member['name']} read {text[shift]} "
                                     f"predicted {predicted}" + (" behind the planted gate" if on_planted else ""))
        compared += counted[0]
        excluded += counted[1]
        wrong += counted[2]
        report.append(f"{chain:>5} {len(members):>6} {counted[0]:>9} {counted[1]:>9} {counted[2]:>6}")

    exposed = {polarity: sorted(gate for (gate, kind), value in found.items() if kind == polarity and value)
               for polarity in (0, 1)}
    total = len(flops) * count
    report += first
    report.append(f"{count} patterns, {len(flops)} chain flops, {total} unload bits, {compared} compared, "
                  f"{excluded} predicted unknown and not compared, {excluded - excluded_other} of them "
                  f"through macro outputs read unknown and {excluded_other} otherwise")
    report.append(f"compared bits whose capture value differs from the loaded one: {changed}")
    report.append(f"macro output bits read unknown before capture in one pattern or more: {unknown_macro_bits} of {len(macro_bits)}")
    report.append("unknown leaves of the prediction: " +
                  (", ".join(f"{kind} {number}" for kind, number in sorted(counts.items())) or "none"))
    report.append(f"clock gates {len(design.gates)}, of which a stuck enable changes a compared capture value: "
                  f"GATE at 0 {len(exposed[0])}, GATE at 1 {len(exposed[1])}")
    report.append(f"prediction evaluated in {seconds:.0f} s")
    if planted:
        report.append(f"planted gate {planted}: {wrong_planted} of {wrong} wrong bits behind it")
    if wrong:
        tail = ", all behind the planted gate" if planted and wrong_planted == wrong else ""
        report.append(f"{CHECK}: FAIL {wrong} of {compared} compared bits differ from the prediction{tail}")
    elif compared == 0:
        report.append(f"{CHECK}: FAIL no bit compared")
    else:
        report.append(f"{CHECK}: PASS {compared} compared bits equal the prediction")

    print("\n".join(report))
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write("\n".join(report) + "\n")
    if wrong or compared == 0:
        raise SystemExit(1)


def main():
    parser = argparse.ArgumentParser(description="Scan capture of a gate-level netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("prepare")
    files.add_argument("--netlist", required=True, help="netlist to simulate")
    files.add_argument("--reference", help="netlist to predict from, the simulated one if not given")
    files.add_argument("--planted", help="clock gate planted in the simulated netlist")
    files.add_argument("--chains", required=True)
    files.add_argument("--liberty", required=True, nargs="+")
    files.add_argument("--design", default="design.json")
    files.add_argument("--bench", default="tb/scan_capture_tb.sv")
    files.add_argument("--seed", type=int, default=1)
    files.add_argument("--candidates", type=int, default=2048)
    files.add_argument("--least", type=int, default=8)
    files.add_argument("--most", type=int, default=128)
    files.add_argument("--cover", type=int, default=2, help="patterns that must expose each stuck gate enable")
    files.add_argument("--out", required=True)

    bad = commands.add_parser("plant")
    bad.add_argument("--netlist", required=True)
    bad.add_argument("--gate-scope", help="hierarchy prefix; the first gate under it gets GATE tied low")
    bad.add_argument("--test-enable", help="port that every gate's SCE is moved to")
    bad.add_argument("--out", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--expected", required=True)
    verdict.add_argument("--summary")

    arguments = parser.parse_args()
    {"prepare": prepare, "plant": plant, "judge": judge}[arguments.command](arguments)


if __name__ == "__main__":
    main()
