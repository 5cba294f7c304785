#!/usr/bin/env python3
# ==============================================================================
# eco_plan.py : pin edits that give a routed netlist the patched cones
# ==============================================================================

# The routed netlist and the patched RTL's flat synthesized netlist are
# evaluated on the same random leaf values (eco_cones.py). For each register
# whose next state differs, the edits below are tried at each input pin of
# the gates that feed that register alone, nearest the register first:
#
#   tie0, tie1    the pin is tied low or high
#   or_net        the pin takes its own net ORed with one net of the changed
#                 registers' cones
#   or_terms      the pin takes its own net ORed with the outputs of the
#                 registers that the patched cone reads and the routed one
#                 does not
#   and_not_terms the pin takes its own net ANDed with the complement of
#                 the OR of those outputs
#
# A pin whose net has wiring on a frozen layer is not moved, since that
# wiring would change.
#
# The first edit after which the register's next state equals the patched
# one on every vector is written to the plan. Random vectors select the
# edit. The sign-off's equivalence check proves the result.

import argparse
import json
import random
import re
import sys

import eco_cones
from eco_cones import clean, read_liberty, read_netlist, evaluate, compile_function


def cone_of(start_net, drivers, instances):
    """Gates behind a net up to registers and leaves, and the leaves' names."""
    gates = set()
    leaves = set()
    stack = [start_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            leaves.add(f"open:{net}")
            continue
        if driver[0] == "gate":
            gates.add(driver[1])
            cell, pins = instances[driver[1]]
            for pin, source in pins.items():
                if pin != driver[2] and source:
                    stack.append(source)
        elif driver[0] == "register":
            leaves.add(f"reg:{driver[1]}")
        elif driver[0] == "leaf":
            leaves.add(driver[1])
        elif driver[0] == "assign":
            stack.append(driver[1])
    return gates, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--patched", required=True, help="flat netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--ignore", nargs="*", default=[], help="patterns of points left out")
    parser.add_argument("--expect", nargs="+", required=True, help="registers whose cones must differ")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="the plan as Tcl, for the layout script")
    parser.add_argument("--frozen-nets", help="nets with wiring on frozen layers, which lose no pin")
    arguments = parser.parse_args()
    frozen_nets = set()
    if arguments.frozen_nets:
        frozen_nets = {line.strip() for line in open(arguments.frozen_nets) if line.strip() and not line.startswith("#")}

    eco_cones.MASK = mask = (1 << eco_cones.VECTORS) - 1
    cells = read_liberty(arguments.liberty)
    holds = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        holds[port] = mask if value == "1" else 0
    generator = random.Random(arguments.seed)
    leaf_values = {}

    def leaf_value(name):
        if name not in leaf_values:
            leaf_values[name] = generator.getrandbits(eco_cones.VECTORS)
        return leaf_values[name]

    routed_netlist = read_netlist(arguments.routed, cells)
    patched_netlist = read_netlist(arguments.patched, cells)
    routed_state = {}
    patched_state = {}
    routed = evaluate(routed_netlist, cells, leaf_value, holds, routed_state)
    patched = evaluate(patched_netlist, cells, leaf_value, holds, patched_state)

    def ignored(point):
        name = point.split(":", 1)[1]
        return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in arguments.ignore)

    changed = sorted(point for point, value in patched.items()
                     if not ignored(point) and point in routed and routed[point] != value)
    missing = sorted(point for point in patched if not ignored(point) and point not in routed)
    extra = sorted(point for point in routed if not ignored(point) and point not in patched)
    print(f"eco_plan: {len(changed)} changed points: {' '.join(changed)}")
    if missing or extra:
        sys.exit(f"eco_plan: points only in one netlist: {' '.join(missing + extra)}")
    expected = sorted(f"reg:{name}" for name in arguments.expect)
    if changed != expected:
        sys.exit(f"eco_plan: the changed points are not the expected {' '.join(expected)}")

    ports, instances, assigns = routed_netlist
    drivers = routed_state["drivers"]
    values = routed_state["values"]
    value_of = routed_state["value_of"]
    compiled = routed_state["compiled"]
    loads = {}
    for name, (cell, pins) in instances.items():
        model = cells.get(cell)
        if model is None:
            continue
        for pin in model["inputs"]:
            net = pins.get(pin)
            if net:
                loads.setdefault(net, set()).add((name, pin))

    # the routed nets of every changed register's cone, for or_net
    helper_nets = []
    cones = {}
    for point in changed:
        register = point.split(":", 1)[1]
        cell, pins = instances[register]
        gates, leaves = cone_of(pins["D"], drivers, instances)
        cones[register] = (gates, leaves)
        for gate in gates:
            gate_cell, gate_pins = instances[gate]
            for pin in cells[gate_cell]["outputs"]:
                if gate_pins.get(pin):
                    helper_nets.append(gate_pins[pin])
    helper_nets = sorted(set(helper_nets))

    def function_of(cell, pin):
        key = (cell, pin)
        if key not in compiled:
            compiled[key] = compile_function(cells[cell]["outputs"][pin])
        return compiled[key]

    def gate_output(gate, overrides):
        cell, pins = instances[gate]
        model = cells[cell]
        inputs = {}
        for pin in model["inputs"]:
            net = pins.get(pin)
            if (gate, pin) in overrides:
                inputs[pin] = overrides[(gate, pin)]
            elif net in overrides:
                inputs[pin] = overrides[net]
            else:
                inputs[pin] = value_of(net) if net else 0
        output_pin = next(pin for pin, function in model["outputs"].items() if function)
        return pins[output_pin], eval(function_of(cell, output_pin), {"M": mask}, {"v": inputs}) & mask

    edits = []
    for point in changed:
        register = point.split(":", 1)[1]
        cell, pins = instances[register]
        d_net = pins["D"]
        gates, leaves = cones[register]

        # gates whose output reaches this register alone, nearest first
        exclusive = []
        level = {d_net: 0}
        frontier = [d_net]
        depth = 0
        while frontier:
            depth += 1
            next_frontier = []
            for net in frontier:
                driver = drivers.get(net)
                if not driver or driver[0] != "gate":
                    continue
                gate = driver[1]
                if gate in exclusive:
                    continue
                sinks = loads.get(net, set())
                owned = all(sink == (register, "D") or sink[0] in exclusive for sink in sinks)
                if not owned:
                    continue
                exclusive.append(gate)
                gate_cell, gate_pins = instances[gate]
                for pin in cells[gate_cell]["inputs"]:
                    if gate_pins.get(pin):
                        next_frontier.append(gate_pins[pin])
            frontier = next_frontier

        # evaluation order: from the far gates to the register
        order = list(reversed(exclusive))

        def next_state(overrides):
            local = {}
            for gate in order[order.index(overrides["start"]):]:
                net, value = gate_output(gate, {**overrides["pins"], **local})
                local[net] = value
            inputs = {}
            model = cells[cell]
            for pin in model["inputs"]:
                net = pins.get(pin)
                inputs[pin] = local.get(net, value_of(net) if net else 0)
            function = compile_function(model["ff"][2])
            return eval(function, {"M": mask}, {"v": inputs}) & mask

        wanted = patched[point]
        new_leaves = sorted(leaf for leaf in cone_of_patched(patched_netlist, patched_state, register)
                            if leaf not in leaves)
        term_nets = []
        for leaf in new_leaves:
            if not leaf.startswith("reg:"):
                sys.exit(f"eco_plan: {register} reads {leaf}, which is not a register")
            source = leaf.split(":", 1)[1]
            source_cell, source_pins = instances[source]
            term_nets.append((source, source_pins["Q"]))
        terms_value = 0
        for source, net in term_nets:
            terms_value |= value_of(net)

        found = None
        for gate in exclusive:
            gate_cell, gate_pins = instances[gate]
            for pin in cells[gate_cell]["inputs"]:
                net = gate_pins.get(pin)
                if not net:
                    continue
                own = value_of(net)
                if net in frozen_nets:
                    # the net would lose this pin, and its wiring on a frozen
                    # layer would change
                    continue
                trials = []
                if term_nets:
                    terms = [source for source, _ in term_nets]
                    trials.append(({"op": "or_terms", "terms": terms}, own | terms_value))
                    trials.append(({"op": "and_not_terms", "terms": terms}, own & ~terms_value & mask))
                else:
                    trials.append(({"op": "tie0"}, 0))
                    trials.append(({"op": "tie1"}, mask))
                    for helper in helper_nets:
                        if helper != net:
                            trials.append(({"op": "or_net", "with": helper}, own | value_of(helper)))
                for edit, value in trials:
                    result = next_state({"start": gate, "pins": {(gate, pin): value}})
                    if result == wanted:
                        found = dict(register=register, pin=f"{gate}/{pin}", net=net, **edit)
                        break
                if found:
                    break
            if found:
                break
        if not found:
            sys.exit(f"eco_plan: no single-pin edit gives {register} its patched next state")
        print(f"eco_plan: {register}: {json.dumps(found)}")
        edits.append(found)

    with open(arguments.out, "w") as handle:
        json.dump({"changed": changed, "edits": edits}, handle, indent=2)
        handle.write("\n")
    if arguments.tcl:
        # the same edits as a Tcl list of dicts, for the layout script
        with open(arguments.tcl, "w") as handle:
            handle.write("# Generated by scripts/eco_plan.py from the two netlists\n")
            handle.write("set eco_edits {\n")
            for edit in edits:
                items = []
                for key, value in edit.items():
                    if isinstance(value, list):
                        value = " ".join("{" + item + "}" for item in value)
                    items.append(f"{key} {{{value}}}")
                handle.write("    {" + " ".join(items) + "}\n")
            handle.write("}\n")
    print(f"eco_plan: {len(edits)} edits written to {arguments.out}")


def cone_of_patched(netlist, state, register):
    ports, instances, assigns = netlist
    cell, pins = instances[register]
    gates, leaves = cone_of(pins["D"], state["drivers"], instances)
    return leaves


if __name__ == "__main__":
    main()
