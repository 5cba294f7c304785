#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py : next-state cones of two gate netlists compared
# ==============================================================================

# Every register, output port and macro input of the two flat netlists is
# evaluated on the same random values of the cones' leaves: register outputs,
# latch outputs, macro outputs and input ports, matched by name. Where the
# values differ on any vector, the cone has changed. Random values find a
# changed cone, they prove no equal one; the sign-off's equivalence check
# gives the proof.

import argparse
import random
import re
import sys
from collections import defaultdict

VECTORS = 32768

# Output pins of the macros, which have no Liberty function here
MACRO_OUTPUTS = ["A_DOUT*"]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(.*?);", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Liberty: output functions and flip-flop next states
# ------------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            cell = {"outputs": {}, "inputs": [], "ff": None, "latch": False, "internal": {}}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_end = pin_start
                while depth and pin_end < len(body):
                    if body[pin_end] == "{":
                        depth += 1
                    elif body[pin_end] == "}":
                        depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if ff:
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff.group(3))
                cell["ff"] = (ff.group(1), ff.group(2), next_state.group(1))
            if re.search(r"\blatch\s*\(", body):
                cell["latch"] = True
            cells[name] = cell
    return cells


TOKEN = re.compile(r"\s*(\w+|[!()*&+|^'])")


def compile_function(expression):
    """Liberty expression to a Python expression over a dict v of big ints."""
    tokens = TOKEN.findall(expression)
    output = []
    previous = None
    for token in tokens:
        # juxtaposition or a closing bracket followed by an operand is AND
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        if previous is not None and operand_start and (previous == ")" or previous == "'" or re.match(r"\w", previous)):
            output.append("&")
        if token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token == "!":
            output.append("~")
        elif token == "'":
            # postfix NOT of the last operand
            if output and output[-1] == ")":
                depth = 0
                for index in range(len(output) - 1, -1, -1):
                    if output[index] == ")":
                        depth += 1
                    elif output[index] == "(":
                        depth -= 1
                        if depth == 0:
                            output.insert(index, "~(")
                            break
                output.append(")")
            else:
                output[-1] = f"(~{output[-1]})"
        elif token in ("(", ")"):
            output.append(token)
        elif token == "0":
            output.append("0")
        elif token == "1":
            output.append("M")
        else:
            output.append(f"v[{token!r}]")
        previous = token
    return compile(" ".join(output), expression, "eval")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path, cells):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)", text)
    body = text[module.end():text.rindex("endmodule")]
    ports = {"input": set(), "output": set()}
    for direction, width, names in PORT.findall(body):
        for name in names.split(","):
            name = clean(name)
            if not name:
                continue
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.setdefault(direction, set()).add(f"{name}[{bit}]")
            else:
                ports.setdefault(direction, set()).add(name)
    instances = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                # a bus pin joined to a list of nets, most significant first
                nets = [clean(item) for item in net.strip("{} ").split(",")]
                for bit, item in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = item
            else:
                pins[pin] = clean(net)
        instances[clean(name)] = (cell, pins)
    assigns = [(clean(left), clean(right)) for left, right in ASSIGN.findall(body)]
    return ports, instances, assigns


def evaluate(netlist, cells, leaf_value, holds, state=None):
    ports, instances, assigns = netlist
    values = {}
    for name in ports["input"]:
        values[name] = holds[name] if name in holds else leaf_value(f"port:{name}")
    values["1'b0"] = 0
    values["1'b1"] = MASK
    values["1'h0"] = 0
    values["1'h1"] = MASK
    drivers = {}
    sequential = {}
    for name, (cell, pins) in instances.items():
        model = cells.get(cell)
        if model is None:
            # a macro: its outputs are leaves
            for pin, net in pins.items():
                if net and any(re.fullmatch(pattern.replace("*", ".*"), pin) for pattern in MACRO_OUTPUTS):
                    drivers[net] = ("leaf", f"{name}/{pin}")
            continue
        if model["ff"] or model["latch"]:
            sequential[name] = (cell, pins)
            for pin, function in model["outputs"].items():
                net = pins.get(pin)
                if not net:
                    continue
                inverted = function is not None and function.strip().startswith("IQN")
                drivers[net] = ("register", name, inverted)
            continue
        for pin, function in model["outputs"].items():
            net = pins.get(pin)
            if not net:
                continue
            # a clock gate's output has no function: a leaf
            drivers[net] = ("gate", name, pin) if function else ("leaf", f"{name}/{pin}")
    for left, right in assigns:
        drivers[left] = ("assign", right)

    compiled = {}
    sys.setrecursionlimit(100000)

    def value_of(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                values[current] = leaf_value(f"open:{current}")
                stack.pop()
                continue
            if driver[0] == "leaf":
                values[current] = leaf_value(driver[1])
                stack.pop()
                continue
            if driver[0] == "register":
                bits = leaf_value(f"reg:{driver[1]}")
                values[current] = (bits ^ MASK) if driver[2] else bits
                stack.pop()
                continue
            if driver[0] == "assign":
                source = driver[1]
                if source in values:
                    values[current] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            cell, pins = instances[driver[1]]
            model = cells[cell]
            missing = [pins[pin] for pin in model["inputs"] if pins.get(pin) and pins[pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, driver[2])
            if key not in compiled:
                compiled[key] = compile_function(model["outputs"][driver[2]])
            inputs = {pin: values[pins[pin]] if pins.get(pin) else 0 for pin in model["inputs"]}
            values[current] = eval(compiled[key], {"M": MASK}, {"v": inputs}) & MASK
            stack.pop()
        return values[net]

    results = {}
    for name, (cell, pins) in sequential.items():
        model = cells[cell]
        if model["latch"] or not model["ff"]:
            continue
        inputs = {pin: value_of(pins[pin]) if pins.get(pin) else 0 for pin in model["inputs"]}
        key = (cell, "next_state")
        if key not in compiled:
            compiled[key] = compile_function(model["ff"][2])
        results[f"reg:{name}"] = eval(compiled[key], {"M": MASK}, {"v": inputs}) & MASK
    for name in ports["output"]:
        results[f"port:{name}"] = value_of(name)
    if state is not None:
        state.update(values=values, drivers=drivers, value_of=value_of, compiled=compiled)
    for name, (cell, pins) in instances.items():
        if cell in cells:
            continue
        for pin, net in pins.items():
            if not net or any(re.fullmatch(pattern.replace("*", ".*"), pin) for pattern in MACRO_OUTPUTS):
                continue
            results[f"macro:{name}/{pin}"] = value_of(net)
    return results


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    global MASK
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="netlist of the wanted logic")
    parser.add_argument("--candidate", required=True, help="netlist to compare with it")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both")
    parser.add_argument("--ignore", nargs="*", default=[], help="patterns of points left out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", nargs="*", help="the points that must differ, and no others")
    parser.add_argument("--out", help="list of the differing points")
    arguments = parser.parse_args()
    MASK = (1 << VECTORS) - 1

    cells = read_liberty(arguments.liberty)
    holds = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        holds[port] = MASK if value == "1" else 0

    generator = random.Random(arguments.seed)
    leaves = {}

    def leaf_value(name):
        if name not in leaves:
            leaves[name] = generator.getrandbits(VECTORS)
        return leaves[name]

    reference = evaluate(read_netlist(arguments.reference, cells), cells, leaf_value, holds)
    candidate = evaluate(read_netlist(arguments.candidate, cells), cells, leaf_value, holds)

    def ignored(name):
        point = name.split(":", 1)[1]
        return any(re.fullmatch(pattern.replace("*", ".*"), point) for pattern in arguments.ignore)

    compared = 0
    differing = []
    missing = []
    for name, value in sorted(reference.items()):
        if ignored(name):
            continue
        if name not in candidate:
            missing.append(name)
            continue
        compared += 1
        if candidate[name] != value:
            differing.append(name)
    extra = sorted(name for name in candidate if name not in reference and not ignored(name))
    print(f"eco_cones: {compared} points compared on {VECTORS} vectors, {len(differing)} differ, "
          f"{len(missing)} only in the reference, {len(extra)} only in the candidate")
    for name in differing:
        print(f"eco_cones: differs {name}")
    for name in missing:
        print(f"eco_cones: only in the reference {name}")
    for name in extra:
        print(f"eco_cones: only in the candidate {name}")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            for name in differing:
                handle.write(name + "\n")
    status = 0
    if missing or extra:
        status = 1
    if arguments.expect is not None:
        expected = sorted(arguments.expect)
        if sorted(differing) != expected:
            print(f"eco_cones: FAIL the differing points are not {' '.join(expected) or 'none'}")
            status = 1
    if status == 0:
        print("eco_cones: PASS")
    else:
        print("eco_cones: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
