# ==============================================================================
# bist_netlist.py : netlist BIST bench inputs, stuck bit and verdict
# ==============================================================================

import argparse
import os
import shutil

from sim_files import fail, kit_models, matches, need_file, read_log, read_netlist, write_list

CHECK = "bist_netlist"


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    netlist = os.path.join(arguments.out, "netlist.v")
    shutil.copyfile(need_file(CHECK, arguments.netlist), netlist)
    write_list(os.path.join(arguments.out, "files.f"),
               kit_models(CHECK, arguments.design) + [netlist, need_file(CHECK, arguments.bench)])
    print(f"{CHECK}: bench on {arguments.netlist}")


def plant(arguments):
    """Copy of the bench that holds one read data bit of the first macro at 1."""
    macros = sorted(name for name, (master, _) in read_netlist(CHECK, arguments.netlist).items()
                    if master.startswith("RM_IHPSG13_"))
    if not macros:
        fail(CHECK, f"no macro in {arguments.netlist}")
    with open(need_file(CHECK, arguments.bench)) as handle:
        text = handle.read()
    end = text.rfind("endmodule")
    if end < 0:
        fail(CHECK, f"no endmodule in {arguments.bench}")
    force = f"  initial force dut.\\{macros[0]} .A_DOUT[{arguments.bit}] = 1'b1;\n\n"
    os.makedirs(os.path.dirname(arguments.out), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text[:end] + force + text[end:])
    print(f"{CHECK}: A_DOUT[{arguments.bit}] of {macros[0]} stuck at 1 in {arguments.out}")


def judge(arguments):
    lines = read_log(CHECK, arguments.log)
    found = matches(CHECK, lines,
                    r"bist done_cycles (-?\d+) bound (\d+) fail_cycles (-?\d+) unknown (\d+) done_at_end (\S+)", 1)
    verdict = matches(CHECK, lines, r"BIST_NETLIST (PASS|FAIL).*", 1)[0].group(1)
    done, bound, failed, unknown, done_at_end = found[0].groups()
    done, bound, failed, unknown = int(done), int(bound), int(failed), int(unknown)

    print(f"mbist_done after {done} cycles of mbist_en, bound {bound}")
    print(f"mbist_fail {'rose after ' + str(failed) + ' cycles' if failed >= 0 else 'stayed low'}")
    print(f"unknown result samples {unknown}, mbist_done at the end {done_at_end}")
    faults = []
    if done < 0 or done > bound:
        faults.append("mbist_done late or missing")
    if failed >= 0:
        faults.append("mbist_fail rose")
    if unknown or done_at_end != "1":
        faults.append("result unknown or not held")
    if faults or verdict != "PASS":
        fail(CHECK, ", ".join(faults) or "bench verdict FAIL")
    print(f"{CHECK}: PASS")


def main():
    parser = argparse.ArgumentParser(description="Memory BIST on a gate-level netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("prepare")
    files.add_argument("--netlist", required=True)
    files.add_argument("--design", default="design.json")
    files.add_argument("--bench", default="tb/bist_netlist_tb.sv")
    files.add_argument("--out", required=True)

    bad = commands.add_parser("plant")
    bad.add_argument("--netlist", required=True)
    bad.add_argument("--bench", default="tb/bist_netlist_tb.sv")
    bad.add_argument("--bit", type=int, default=5)
    bad.add_argument("--out", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", required=True)

    arguments = parser.parse_args()
    {"prepare": prepare, "plant": plant, "judge": judge}[arguments.command](arguments)


if __name__ == "__main__":
    main()
