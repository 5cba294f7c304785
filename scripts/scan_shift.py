# ==============================================================================
# scan_shift.py : scan chain trace, shift bench inputs and verdict
# ==============================================================================

import argparse
import fnmatch
import json
import os
import re
import shutil

from sim_files import fail, kit_models, matches, need_file, plain, read_log, read_netlist, write_list

CHECK         = "scan_shift"
CHAINS        = 16
SHIFT_NS      = 40.0
PATTERN_BITS  = 64
EXTRA_CYCLES  = 8
CHAIN_COLUMNS = ["chain", "position", "instance", "domain", "x_um", "y_um"]
PASS_THROUGH  = [("sg13g2_buf_*", "A", "X"), ("sg13g2_dlygate*", "A", "X"), ("sg13g2_inv_*", "A", "Y")]


# ------------------------------------------------------------------------------
# Chain list of the flow
# ------------------------------------------------------------------------------

def read_chain_list(path):
    with open(need_file(CHECK, path)) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != CHAIN_COLUMNS:
        fail(CHECK, f"{path}: header is not {' '.join(CHAIN_COLUMNS)}")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(CHAIN_COLUMNS) or not fields[0].isdigit() or not fields[1].isdigit():
            fail(CHECK, f"{path}:{number}: unparsed line '{line[:60]}'")
        chain, position = int(fields[0]), int(fields[1])
        members = chains.setdefault(chain, {"domain": fields[3], "members": []})
        if position != len(members["members"]) or fields[3] != members["domain"]:
            fail(CHECK, f"{path}:{number}: position or domain out of order in chain {chain}")
        members["members"].append(plain(fields[2]))
    if sorted(chains) != list(range(CHAINS)):
        fail(CHECK, f"{path}: chains {sorted(chains)}, 0 to {CHAINS - 1} expected")
    return chains


# ------------------------------------------------------------------------------
# Trace through the netlist
# ------------------------------------------------------------------------------

def trace(instances):
    """Flops of each chain from scan_in to scan_out, following Q into SCD through buffers."""
    driver = {}
    for name, (master, pins) in instances.items():
        for pin in ("Q", "X", "Y"):
            if pin in pins and pins[pin]:
                driver[pins[pin]] = name

    # The driving cell of a net through buffers, or the undriven net (a port).
    def source(net):
        for _ in range(64):
            name = driver.get(net)
            if name is None:
                return None, net
            master, pins = instances[name]
            step = next((entry for entry in PASS_THROUGH if fnmatch.fnmatch(master, entry[0])), None)
            if step is None or pins.get(step[2]) != net:
                return name, None
            net = pins.get(step[1])
        return None, None

    traced = {}
    for chain in range(CHAINS):
        members = []
        name, port = source(f"scan_out[{chain}]")
        while name is not None and "SCD" in instances[name][1] and len(members) <= len(instances):
            members.append(name)
            name, port = source(instances[name][1]["SCD"])
        if port != f"scan_in[{chain}]":
            fail(CHECK, f"chain {chain}: no path of scan flops from scan_out[{chain}] back to scan_in[{chain}]")
        traced[chain] = list(reversed(members))
    return traced


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def prepare(arguments):
    chains = read_chain_list(arguments.chains)
    traced = trace(read_netlist(CHECK, arguments.netlist))
    expected = {}
    for chain in range(CHAINS):
        listed = chains[chain]["members"]
        if traced[chain] != listed:
            differ = next((index for index, pair in enumerate(zip(traced[chain], listed)) if pair[0] != pair[1]),
                          min(len(listed), len(traced[chain])))
            fail(CHECK, f"chain {chain}: the netlist holds {len(traced[chain])} flops and the chain list "
                        f"{len(listed)}, first different at position {differ}")
        expected[chain] = {"length": len(listed), "domain": chains[chain]["domain"]}

    os.makedirs(arguments.out, exist_ok=True)
    netlist = os.path.join(arguments.out, "netlist.v")
    shutil.copyfile(arguments.netlist, netlist)
    write_list(os.path.join(arguments.out, "files.f"),
               kit_models(CHECK, arguments.design) + [netlist, need_file(CHECK, arguments.bench)])
    cycles = max(entry["length"] for entry in expected.values()) + PATTERN_BITS + EXTRA_CYCLES
    with open(os.path.join(arguments.out, "expected.json"), "w") as handle:
        json.dump({"cycles": cycles, "chains": expected}, handle, indent=1)
    with open(os.path.join(arguments.out, "plusargs"), "w") as handle:
        handle.write(f"+cycles={cycles}\n")
    print(f"{CHECK}: {CHAINS} chains traced in {arguments.netlist} as listed in {arguments.chains}, "
          f"{cycles} shift cycles")


def plant(arguments):
    """Copy of a netlist with one scan flop's enable tied low, so that it captures instead of shifting."""
    chains = read_chain_list(arguments.chains)
    target = chains[arguments.chain]["members"][arguments.position]
    with open(need_file(CHECK, arguments.netlist)) as handle:
        text = handle.read()
    found = re.search(r"^\s*\S+\s+\\?" + re.escape(target) + r"\s*\(.*?\);", text, re.S | re.M)
    if not found or ".SCE(" not in found.group(0):
        fail(CHECK, f"no scan enable found on {target}")
    start, end = found.span()
    changed = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", found.group(0), count=1)
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"{CHECK}: scan enable of {target}, chain {arguments.chain} position {arguments.position}, "
          f"tied low in {arguments.out}")


def judge(arguments):
    with open(need_file(CHECK, arguments.expected)) as handle:
        expected = json.load(handle)
    lines = read_log(CHECK, arguments.log)
    found = matches(CHECK, lines, r"chain (\d+) length (-?\d+) compared (\d+) mismatches (\d+)", CHAINS)
    clocks = matches(CHECK, lines, r"shift clocks clk (\d+\.\d+) ns s_axi_aclk (\d+\.\d+) ns", 1)[0].groups()
    verdicts = matches(CHECK, lines, r"SCAN_SHIFT (PASS|FAIL) .*", 1)

    faults = 0
    report = [f"{CHECK}: {arguments.log}", f"{'chain':>5}  {'domain':<11} {'listed':>6} {'shifted':>7}  result"]
    for match in found:
        chain, length, compared, mismatches = (int(value) for value in match.groups())
        entry = expected["chains"][str(chain)]
        good = length == entry["length"] and compared == PATTERN_BITS and mismatches == 0
        faults += not good
        note = "pass" if good else f"FAIL, {compared} bits compared, {mismatches} wrong"
        shifted = str(length) if length >= 0 else "none"
        report.append(f"{chain:>5}  {entry['domain']:<11} {entry['length']:>6} {shifted:>7}  {note}")

    # Shift cycles of one load, set by the longest chain
    lengths = [entry["length"] for entry in expected["chains"].values()]
    clk_ns, axi_ns = float(clocks[0]), float(clocks[1])
    report.append(f"{sum(lengths)} scan flops, longest chain {max(lengths)}, shortest {min(lengths)}")
    report.append(f"shift clocks clk {clk_ns:.3f} ns and s_axi_aclk {axi_ns:.3f} ns, "
                  f"{max(lengths)} shift cycles a load, {max(lengths) * clk_ns / 1000:.2f} us")

    problems = []
    if sorted(int(match.group(1)) for match in found) != list(range(CHAINS)):
        problems.append("the log does not report every chain once")
    if clk_ns != SHIFT_NS or axi_ns != SHIFT_NS:
        problems.append(f"shift clocks not at {SHIFT_NS} ns")
    if faults or verdicts[0].group(1) != "PASS":
        problems.append(f"{faults} of {CHAINS} chains do not shift the pattern at their listed length")
    report.append(f"{CHECK}: FAIL {', '.join(problems)}" if problems else
                  f"{CHECK}: PASS {CHAINS} chains shift the pattern at their listed length")

    print("\n".join(report))
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write("\n".join(report) + "\n")
    if problems:
        raise SystemExit(1)


def main():
    parser = argparse.ArgumentParser(description="Scan shift of a gate-level netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("prepare")
    files.add_argument("--netlist", required=True)
    files.add_argument("--chains", required=True)
    files.add_argument("--design", default="design.json")
    files.add_argument("--bench", default="tb/scan_shift_tb.sv")
    files.add_argument("--out", required=True)

    bad = commands.add_parser("plant")
    bad.add_argument("--netlist", required=True)
    bad.add_argument("--chains", required=True)
    bad.add_argument("--chain", type=int, default=5)
    bad.add_argument("--position", type=int, default=200)
    bad.add_argument("--out", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--expected", required=True)
    verdict.add_argument("--summary")

    arguments = parser.parse_args()
    {"prepare": prepare, "plant": plant, "judge": judge}[arguments.command](arguments)


if __name__ == "__main__":
    main()
