#!/usr/bin/env python3
# ==============================================================================
# mutant_ports.py : do the bench's surviving mutants change any output port?
# ==============================================================================
#
# Reads a mutant folder of a sign-off run (its mutants.csv, the mutated
# netlist and the command files of its bench build and runs), builds that
# bench again in a folder of its own with scripts/port_digest.sv bound into
# the block, and runs every bench run without a mutant, with each survivor,
# and with one caught mutant as the bad input. The simulator is the one the
# sign-off's mutant check built with; its command is read from the folder,
# not written here.
#
# For each survivor and run, the digests of all output ports at every falling
# clock edge are compared with the run without a mutant. A survivor passes
# when every run gives equal digests; the bad input passes when its digest
# differs in the run that caught it. A missing file, an unparsed command, a
# run without a digest or a time-out is a FAIL.
#
#   scripts/mutant_ports.py MUTANT_FOLDER OUT_FOLDER [--bad N] [--also N] [--jobs N]
#
# A report, not a check of the sign-off: the sign-off's mutant check counts
# survivors and judges the bars.

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MONITOR = Path(__file__).resolve().parent / "port_digest.sv"
DIGEST = re.compile(r"^PORT_DIGEST core ([0-9a-f]{16}) (\d+) axi ([0-9a-f]{16}) (\d+)$", re.M)
RUN_TIMEOUT_S = 300


def fail(message):
    print(f"mutant_ports: FAIL {message}")
    sys.exit(1)


def first_line(path):
    if not path.is_file():
        fail(f"no file {path}")
    with open(path) as handle:
        return handle.readline().strip()


def split_cd(command, path):
    """'cd DIR && REST' -> (DIR, REST)."""
    match = re.match(r"^cd (\S+) && (.*)$", command)
    if not match:
        fail(f"unparsed command in {path}: {command[:120]}")
    return match.group(1), match.group(2)


def read_mutants(folder):
    path = folder / "mutants.csv"
    if not path.is_file():
        fail(f"no file {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for key in ("number", "verdict", "run", "change"):
        if rows and key not in rows[0]:
            fail(f"{path} has no column {key}")
    if not rows:
        fail(f"{path} lists no mutant")
    return {int(row["number"]): row for row in rows}


def unmutated_number(folder):
    path = folder / "mutated.v"
    if not path.is_file():
        fail(f"no file {path}")
    match = re.search(r'\$value\$plusargs\("signoff_mutant=%d", chosen\)\) chosen = (\d+);', path.read_text())
    if not match:
        fail(f"no default mutant number in {path}")
    return int(match.group(1))


def build(folder, out):
    bench = folder / "bench0"
    directory, command = split_cd(first_line(bench / "build.log.cmd"), bench / "build.log.cmd")
    words = shlex.split(command)
    if not words or "--Mdir" not in words:
        fail(f"no --Mdir in {bench / 'build.log.cmd'}")
    words[words.index("--Mdir") + 1] = str(out / "obj")
    words.append(str(MONITOR))
    with open(out / "build.log", "w") as log:
        if subprocess.run(words, cwd=directory, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"the bench build stopped; see {out / 'build.log'}")
        if subprocess.run(["make", "-s", "-C", str(out / "obj"), "-f", "Vbench.mk", "-j", "4",
                           "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
                          stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"the bench compile stopped; see {out / 'build.log'}")
    binary = out / "obj" / "bench"
    if not binary.is_file():
        fail(f"no bench binary {binary}")
    return directory, binary


def runs(folder):
    """Run name -> plusargs, from the command files of the bench's runs.

    The '.again' files hold the form that the mutant runs take (the run's
    script, with the simulator's random reset), as the mutants' own command
    files show."""
    found = {}
    for path in sorted((folder / "bench0").glob("*.again.log.cmd")):
        name = path.name[: -len(".again.log.cmd")]
        command = first_line(path)
        match = re.search(r"/bench0/(\S+)\.sh (.*)$", command)
        if not match or match.group(1) != name:
            fail(f"unparsed run command in {path}")
        words = [word for word in shlex.split(match.group(2)) if not word.startswith("+signoff_mutant=")]
        found[name] = words
    if not found:
        fail(f"no run command in {folder / 'bench0'}")
    return found


def simulate(directory, binary, out, name, plusargs, number):
    log = out / "logs" / f"{number}.{name}.log"
    arguments = [str(binary), *plusargs, "+verilator+error+limit+1000000", f"+signoff_mutant={number}"]
    try:
        with open(log, "w") as handle:
            subprocess.run(arguments, cwd=directory, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, "time-out"
    found = DIGEST.findall(log.read_text(errors="replace"))
    if len(found) != 1:
        return None, "no digest"
    return found[0], "ok"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--bad", type=int, default=5, help="a caught mutant that must change the ports")
    parser.add_argument("--also", type=int, action="append", default=[],
                        help="a mutant to judge as a survivor (a caught one makes a bad input)")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    folder = options.folder.resolve()
    out = options.out.resolve()
    (out / "logs").mkdir(parents=True, exist_ok=True)

    mutants = read_mutants(folder)
    survivors = sorted(number for number, row in mutants.items() if row["verdict"] == "survived")
    for number in options.also:
        if number not in mutants:
            fail(f"mutant {number} is not listed in {folder / 'mutants.csv'}")
        survivors = sorted({*survivors, number})
    bad = options.bad
    if bad not in mutants or mutants[bad]["verdict"] != "caught":
        fail(f"mutant {bad} is not a caught mutant of {folder / 'mutants.csv'}")
    bad_run = mutants[bad]["run"]
    none = unmutated_number(folder)
    plusargs = runs(folder)
    if bad_run not in plusargs:
        fail(f"run {bad_run}, which caught mutant {bad}, has no command file")

    directory, binary = build(folder, out)

    jobs = [(name, number) for number in [none, *survivors] for name in plusargs]
    jobs.append((bad_run, bad))
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = dict(zip(jobs, pool.map(
            lambda job: simulate(directory, binary, out, job[0], plusargs[job[0]], job[1]), jobs)))

    status = 0
    for name in plusargs:
        digest, state = results[(name, none)]
        if digest is None:
            print(f"mutant_ports: FAIL no mutant, run {name}: {state}")
            status = 1
    for number in survivors:
        changed = []
        for name in plusargs:
            reference, _ = results[(name, none)]
            digest, state = results[(name, number)]
            if digest is None:
                print(f"mutant_ports: FAIL mutant {number}, run {name}: {state}")
                status = 1
            elif reference is not None and digest != reference:
                changed.append(name)
        change = mutants[number]["change"]
        if changed:
            print(f"mutant_ports: FAIL mutant {number} changes the ports in {len(changed)} of {len(plusargs)} runs "
                  f"({', '.join(changed)}): {change}")
            status = 1
        else:
            print(f"mutant_ports: PASS mutant {number} gives the same port digests in all "
                  f"{len(plusargs)} runs: {change}")
    reference, _ = results[(bad_run, none)]
    digest, state = results[(bad_run, bad)]
    if digest is None:
        print(f"mutant_ports: FAIL bad input, mutant {bad}, run {bad_run}: {state}")
        status = 1
    elif digest == reference:
        print(f"mutant_ports: FAIL bad input: caught mutant {bad} gives the same port digests in run {bad_run}")
        status = 1
    else:
        print(f"mutant_ports: PASS bad input: caught mutant {bad} changes the port digests in run {bad_run}")
    if not survivors:
        print("mutant_ports: PASS no survivor")
    return status


if __name__ == "__main__":
    sys.exit(main())
