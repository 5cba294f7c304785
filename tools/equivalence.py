# ==============================================================================
# equivalence.py : gatesyn reference and eqcheck run on a netlist
# ==============================================================================

import argparse
import json
import os
import subprocess
import sys
import time

CORNER = "slow_1p08V_125C"
SCAN_OUTPUTS = "scan_out"


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def fail(message, code=2):
    print(f"equivalence: {message}")
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--design", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--butterflies", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    libraries = [f"{args.kit}/sg13g2_stdcell/lib/sg13g2_stdcell_{CORNER}.lib"]
    libraries += [f"{args.kit}/sg13g2_sram/lib/{macro}_{CORNER}.lib" for macro in design["macros"]]

    # The checker refuses paths through symbolic links and inputs in its own
    # folder, so it runs in the resolved folder with the inputs in in/.
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    netlist = os.path.join(inputs, args.netlist)
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    for name in ("reference.v", "reference.v.boxes", "findings.txt"):
        if os.path.exists(os.path.join(inputs, name)):
            os.remove(os.path.join(inputs, name))
    for name in ("job.yaml", "report.json", "eqcheck.log", "eqcheck.out"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))

    # ------------------------------------------------------------------------
    # Reference
    # ------------------------------------------------------------------------

    reference = os.path.join(inputs, "reference.v")
    findings = os.path.join(inputs, "findings.txt")
    command = [args.gatesyn, "ref", "--top", top, "-G", f"BUTTERFLIES={args.butterflies}",
               "--threads", str(args.threads)]
    for library in libraries:
        command += ["--lib", library]
    command += ["--remove-port", SCAN_OUTPUTS, "--findings", findings, "-o", reference]
    command += [f"-I{include}" for include in design.get("inc") or []]
    command += design["files"]
    code = run(command, os.path.join(folder, "reference.log"))
    if code != 0 or not os.path.isfile(reference) or not os.path.isfile(reference + ".boxes"):
        fail(f"reference not written (exit {code}), see {folder}/reference.log")
    with open(findings) as handle:
        kinds = [line.split(maxsplit=1)[0] for line in handle if line.strip()]
    if "stop" in kinds:
        fail(f"reference stopped, see {findings}")

    # ------------------------------------------------------------------------
    # Job
    # ------------------------------------------------------------------------

    with open(args.job) as handle:
        job = handle.read()
    values = {
        "@TOP@":     top,
        "@NETLIST@": args.netlist,
        "@LIBERTY@": ", ".join(f"'{library}'" for library in libraries),
        "@CLOCKS@":  ", ".join(f"'{clock}'" for clock in clocks),
        "@THREADS@": str(args.threads),
        "@WALL@":    str(args.wall),
    }
    for key, value in values.items():
        job = job.replace(key, value)
    if "@" in job:
        fail(f"placeholder left in the job: {job[job.index('@'):].split()[0]}")
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(job)

    # ------------------------------------------------------------------------
    # Check
    # ------------------------------------------------------------------------

    start = time.monotonic()
    code = run([args.eqcheck, "--config", "job.yaml"], os.path.join(folder, "eqcheck.out"), cwd=folder)
    seconds = time.monotonic() - start

    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"exit {code} after {seconds:.0f} s and no report, see {folder}/eqcheck.out", code or 2)
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    print(f"equivalence: {verdict} (exit {code}) in {seconds:.0f} s, {args.threads} threads")
    print(f"equivalence: {report.get('claim') or report.get('why')}")
    counted = report.get("counted") or {}
    if counted:
        stores = counted.get("stores") or ["?", "?"]
        print(f"equivalence: points {counted.get('outputs_compared')} outputs and "
              f"{counted.get('box_pins_compared')} macro pins, stores {stores[0]} in the RTL "
              f"and {stores[1]} in the netlist")
    if report.get("exit_code") != code:
        fail(f"report gives exit {report.get('exit_code')}, the checker {code}", code or 2)
    if code == 0 and verdict != "EQUIVALENT":
        fail(f"exit 0 with the verdict {verdict}")
    sys.exit(code)


if __name__ == "__main__":
    main()
