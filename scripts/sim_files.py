# ==============================================================================
# sim_files.py : source lists and log verdicts of the own checks
# ==============================================================================

import json
import os
import re
import subprocess
import sys

CELL_MODELS = ["sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_CORE   = "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"


def fail(check, message):
    print(f"{check}: FAIL {message}")
    sys.exit(1)


def need_file(check, path):
    if not path or not os.path.isfile(path):
        fail(check, f"missing file {path}")
    return path


def kit_models(check, design_path):
    """Cell and SRAM models of the kit, for the macros that design.json lists."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail(check, "PDK_ROOT is not set")
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    with open(need_file(check, design_path)) as handle:
        macros = json.load(handle)["macros"]
    files = [os.path.join(kit, path) for path in CELL_MODELS]
    files += [os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v") for macro in macros]
    files.append(os.path.join(kit, SRAM_CORE))
    for path in files:
        need_file(check, path)
    return files


def rtl_files(check, design_path):
    result = subprocess.run([sys.executable, "flow/design_files.py", design_path],
                            capture_output=True, text=True)
    if result.returncode:
        fail(check, f"design files unreadable: {result.stderr.strip()}")
    files = [word for word in result.stdout.split() if not word.startswith("-I")]
    for path in files:
        need_file(check, path)
    return files


def write_list(path, files):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")


def read_log(check, path):
    with open(need_file(check, path), errors="replace") as handle:
        return handle.read().splitlines()


def matches(check, lines, pattern, count=None):
    """Lines of a log that match a pattern, all of them parsed; a wrong count fails."""
    found = [match for match in (re.fullmatch(pattern, line.strip()) for line in lines) if match]
    if count is not None and len(found) != count:
        fail(check, f"{len(found)} lines of the form '{pattern}' in the log, {count} expected")
    return found


# ------------------------------------------------------------------------------
# Gate-level netlist
# ------------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(check, path):
    """Instances of a flat netlist as {name: (master, {pin: net})}, bus pins left out."""
    with open(need_file(check, path)) as handle:
        text = handle.read()
    body = re.search(r"^\s*module\s+\S+.*?;(.*)^\s*endmodule", text, re.S | re.M)
    if not body:
        fail(check, f"no module in {path}")
    instances = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        head = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            fail(check, f"unparsed netlist statement: {statement[:80]}")
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^(){}]*?)\s*\)", head.group(3))}
        instances[plain(head.group(2))] = (head.group(1), pins)
    return instances
