# ==============================================================================
# bist_netlist.py : netlist BIST bench inputs, stuck cell and verdict
# ==============================================================================

import argparse
import os
import re
import shutil

from sim_files import fail, kit_models, matches, need_file, read_log, read_netlist, write_list

CHECK        = "bist_netlist"
FAULT_MODULE = "tb/macro_fault.sv"


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    netlist = os.path.join(arguments.out, "netlist.v")
    shutil.copyfile(need_file(CHECK, arguments.netlist), netlist)
    write_list(os.path.join(arguments.out, "files.f"),
               kit_models(CHECK, arguments.design) + [need_file(CHECK, FAULT_MODULE), netlist,
                                                      need_file(CHECK, arguments.bench)])
    print(f"{CHECK}: bench on {arguments.netlist}")


def plant(arguments):
    """Plusarg of a stuck cell in one macro, by default the first, for the bench's BIST entry."""
    macros = sorted((name, master) for name, (master, _) in read_netlist(CHECK, arguments.netlist).items()
                    if master.startswith("RM_IHPSG13_1P_") and arguments.macro in ("", name))
    if not macros:
        fail(CHECK, f"no single-port macro {arguments.macro} in {arguments.netlist}")
    name, master = macros[0]
    size = re.match(r"RM_IHPSG13_1P_(\d+)x(\d+)_", master)
    if not size:
        fail(CHECK, f"no size in the macro name {master}")
    words, bits = int(size.group(1)), int(size.group(2))
    if arguments.word >= words or arguments.bit >= bits:
        fail(CHECK, f"word {arguments.word}, bit {arguments.bit} outside {name} ({words} words of {bits} bits)")

    # The fault module finds the macro by its hierarchical name, which the
    # simulator prints without the escape of the flat netlist.
    spec = f"+macro_fault1={name},sa,{arguments.word},{arguments.bit},{arguments.value}"
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(spec + "\n")
    print(f"{CHECK}: word {arguments.word}, bit {arguments.bit} of {name} stuck at {arguments.value} "
          f"in {arguments.out}")


def judge(arguments):
    lines = read_log(CHECK, arguments.log)
    setting = matches(CHECK, lines, r"bist clock_ns (\d+\.\d+) expect_fail (\d+)", 1)[0].groups()
    found = matches(CHECK, lines,
                    r"bist done_cycles (-?\d+) bound (\d+) fail_cycles (-?\d+) unknown (\d+) "
                    r"done_at_end (\S+) fail_at_end (\S+)", 1)
    leaving = matches(CHECK, lines, r"bist exit_cycles (-?\d+) bound (\d+)", 1)[0].groups()
    planted = matches(CHECK, lines, r"macro fault \d+ planted in (\S+) for BIST entry \d+: (\S+)")
    errors = matches(CHECK, lines, r"ERROR: .*")
    verdict = matches(CHECK, lines, r"BIST_NETLIST (PASS|FAIL).*", 1)[0].group(1)
    period, bench_expects = float(setting[0]), int(setting[1])
    done, bound, failed, unknown, done_at_end, fail_at_end = found[0].groups()
    done, bound, failed, unknown = int(done), int(bound), int(failed), int(unknown)
    cleared, exit_bound = int(leaving[0]), int(leaving[1])
    run = "fault run" if arguments.expect_fail else "clean run"

    report = [f"{CHECK}: {run} on {arguments.log}"]
    if done >= 0:
        report.append(f"mbist_done after {done} cycles of mbist_en, bound {bound}, "
                      f"{done * period / 1000:.2f} us at {period:.3f} ns")
    else:
        report.append(f"mbist_done did not rise within the bound of {bound} cycles")
    report.append(f"mbist_fail {'rose after ' + str(failed) + ' cycles' if failed >= 0 else 'stayed low'}, "
                  f"at the end {fail_at_end}")
    report.append(f"unknown result samples {unknown}, mbist_done at the end {done_at_end}")
    report.append(f"mbist_done and mbist_fail low {cleared} cycles after mbist_en fell, bound {exit_bound}"
                  if cleared >= 0 else f"mbist_done or mbist_fail still high {exit_bound} cycles after mbist_en fell")
    report += [f"macro fault {spec} planted in {path}" for path, spec in (match.groups() for match in planted)]
    report.append(f"macro faults planted {len(planted)}, simulator errors {len(errors)}")

    faults = []
    if bench_expects != arguments.expect_fail:
        faults.append(f"bench run with expect_fail {bench_expects}")
    if done < 0 or done > bound:
        faults.append("mbist_done late or missing")
    if arguments.expect_fail:
        if failed < 0:
            faults.append("mbist_fail stayed low")
        elif fail_at_end != "1":
            faults.append("mbist_fail not held")
    elif failed >= 0:
        faults.append("mbist_fail rose")
    if unknown or done_at_end != "1":
        faults.append("result unknown or not held")
    if cleared < 0:
        faults.append("result not cleared on exit")
    if len(planted) != arguments.expect_fail:
        faults.append(f"macro faults planted {len(planted)}, expected {arguments.expect_fail}")
    if errors:
        faults.append("simulator errors")
    if not faults and verdict != "PASS":
        faults.append("bench verdict FAIL")
    report.append(f"{CHECK}: FAIL {', '.join(faults)}" if faults else f"{CHECK}: PASS {run}")

    print("\n".join(report))
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write("\n".join(report) + "\n")
    if faults:
        raise SystemExit(1)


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
    bad.add_argument("--macro", default="")
    bad.add_argument("--word", type=int, default=0)
    bad.add_argument("--bit", type=int, default=5)
    bad.add_argument("--value", type=int, choices=(0, 1), default=1)
    bad.add_argument("--out", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--expect-fail", type=int, choices=(0, 1), default=0)
    verdict.add_argument("--summary")

    arguments = parser.parse_args()
    {"prepare": prepare, "plant": plant, "judge": judge}[arguments.command](arguments)


if __name__ == "__main__":
    main()
