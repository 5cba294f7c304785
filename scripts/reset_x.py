# ==============================================================================
# reset_x.py : reset bench inputs, planted fault and verdict
# ==============================================================================

import argparse
import os
import re
import shutil

from sim_files import fail, kit_models, matches, need_file, read_log, rtl_files, write_list

CHECK   = "reset_x"
OUTPUTS = ["in_ready", "out_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
           "s_axi_rvalid", "mbist_done", "mbist_fail", "s_axi_bresp", "s_axi_rresp"]


def prepare(arguments):
    if arguments.netlist:
        os.makedirs(arguments.out, exist_ok=True)
        netlist = os.path.join(arguments.out, "netlist.v")
        shutil.copyfile(need_file(CHECK, arguments.netlist), netlist)
        design = [netlist]
    else:
        design = rtl_files(CHECK, arguments.design)
    write_list(os.path.join(arguments.out, "files.f"),
               kit_models(CHECK, arguments.design) + design + [need_file(CHECK, arguments.bench)])
    print(f"{CHECK}: bench on {arguments.netlist or 'the RTL of ' + arguments.design}")


def plant(arguments):
    """Copy of a netlist whose cell driving one output port is cut off it, so that the port floats."""
    with open(need_file(CHECK, arguments.netlist)) as handle:
        text = handle.read()
    pattern = r"\.(X|Y|Q)\(" + re.escape(arguments.port) + r"\)"
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        fail(CHECK, f"{len(found)} drivers of {arguments.port} in {arguments.netlist}, one expected")
    start, end = found[0].span()
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + f".{found[0].group(1)}()" + text[end:])
    print(f"{CHECK}: driver of {arguments.port} cut off in {arguments.out}")


def judge(arguments):
    lines = read_log(CHECK, arguments.log)
    found = matches(CHECK, lines, r"output (\w+) unknown (\d+) of (\d+) samples", len(OUTPUTS))
    verdict = matches(CHECK, lines, r"RESET_X (PASS|FAIL).*", 1)[0].group(1)
    release = matches(CHECK, lines, r"resets released at (\d+)", 1)

    faults = 0
    names = []
    for match in found:
        name, unknown, samples = match.group(1), int(match.group(2)), int(match.group(3))
        names.append(name)
        good = unknown == 0 and samples > 0
        faults += not good
        print(f"{name:<14} {unknown:>4} unknown of {samples:>4}  {'pass' if good else 'FAIL'}")
    if sorted(names) != sorted(OUTPUTS):
        fail(CHECK, "the log does not report every control output once")
    if faults or verdict != "PASS" or not release:
        fail(CHECK, f"{faults} control outputs unknown after reset")
    print(f"{CHECK}: PASS no control output unknown after reset")


def main():
    parser = argparse.ArgumentParser(description="Control outputs after reset in four-state simulation")
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("prepare")
    files.add_argument("--netlist", default="")
    files.add_argument("--design", default="design.json")
    files.add_argument("--bench", default="tb/reset_x_tb.sv")
    files.add_argument("--out", required=True)

    bad = commands.add_parser("plant")
    bad.add_argument("--netlist", required=True)
    bad.add_argument("--port", default="in_ready")
    bad.add_argument("--out", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", required=True)

    arguments = parser.parse_args()
    {"prepare": prepare, "plant": plant, "judge": judge}[arguments.command](arguments)


if __name__ == "__main__":
    main()
