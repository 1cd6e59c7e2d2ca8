#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
GRADES = {"32g": "trn_top", "36g": "trn_top_36g"}
GRADE_TABLE = "flow/sdc/grades.tcl"
UNMATCHED = re.compile(r"not found|matches nothing|no matching", re.IGNORECASE)
SIGNOFF_ONLY = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|/opt/signoff|-reference_pin")


class ParseError(Exception):
    pass


def expected_files():
    files = ["README.rst", "trn_top/trn_top.gds", "trn_top/trn_top.lef", "trn_top/trn_top.v",
             "trn_lane/trn_lane.lef", "trn_lane/trn_lane.v"]
    for corner in CORNERS:
        files += [f"trn_top/trn_top_{corner}.lib", f"trn_top/trn_top_{corner}.spef",
                  f"trn_lane/trn_lane_{corner}.lib", f"trn_lane/trn_lane_insertion_{corner}.txt"]
        files += [f"trn_top/{sdc_name(grade, mode, corner)}" for grade in GRADES for mode in MODES]
    return files


def sdc_name(grade, mode, corner):
    return f"{GRADES[grade]}_{mode}_{corner}.sdc"


# GRADE TABLE
PERIOD_SCRIPT = """
if {[catch {source %s} message]} {
  puts stderr $message
  exit 1
}
foreach name $grade_names {
  puts "$name [dict get $grades $name phy_period] [dict get $grades $name shift_period]"
}
"""


def phy_periods():
    """ck_phy's period in ps for each grade and mode, read from the project's grade table. Shift
    runs ck_phy at the shift period at both grades."""
    result = subprocess.run(["tclsh"], input=PERIOD_SCRIPT % GRADE_TABLE, capture_output=True, text=True,
                            timeout=60)
    if result.returncode != 0 or result.stderr.strip():
        raise ParseError(f"{GRADE_TABLE}: {result.stderr.strip() or f'tclsh ended with status {result.returncode}'}")
    periods = {}
    for line in result.stdout.splitlines():
        grade, func, shift = line.split()
        periods[grade] = {"func": float(func), "shift": float(shift)}
    if set(periods) != set(GRADES):
        raise ParseError(f"{GRADE_TABLE} gives the grades {' '.join(periods)}, and the hand-off has {' '.join(GRADES)}")
    return periods


# NETLIST PORTS
def netlist_ports(path, module):
    """Bit names and directions of a module's ports in a structural netlist."""
    text = path.read_text()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ParseError(f"{path.name}: no module {module}")
    names = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    declared = set()
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;",
                                                 match.group(2), re.M):
        declared.add(name)
        if msb:
            step = 1 if int(lsb) >= int(msb) else -1
            for index in range(int(msb), int(lsb) + step, step):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    if set(names) != declared:
        raise ParseError(f"{path.name}: {module} declares {len(declared)} of its {len(names)} ports")
    return ports


# LEF PINS
def lef_pins(path, macro):
    """Pin names with their direction and use in one macro of a LEF file."""
    pins = {}
    inside = False
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            return pins
        elif inside and words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif inside and pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif inside and pin and words[0] == "USE":
            pins[pin]["use"] = words[1].upper()
        elif inside and pin and words == ["END", pin]:
            pin = None
    raise ParseError(f"{path.name}: no complete MACRO {macro}")


# LIBERTY PINS
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
COMPLEX = re.compile(r"^\s*\w+\s*\(.*\)\s*;\s*$")


def liberty_pins(path, cell):
    """Pin names and directions of one cell of a Liberty file. Bus members take the bus's
    direction unless they give their own."""
    stack = []
    types = {}
    pins = {}
    found = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.strip().startswith("/*"):
            continue
        group = GROUP.match(line)
        if group:
            stack.append({"kind": group.group(1), "name": group.group(2), "attributes": {}})
            continue
        if line.strip() == "}":
            if not stack:
                raise ParseError(f"{path.name} line {number}: unbalanced brace")
            closed = stack.pop()
            kinds = [entry["kind"] for entry in stack]
            if closed["kind"] == "type":
                attributes = closed["attributes"]
                types[closed["name"]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            elif closed["kind"] == "cell" and closed["name"] == cell:
                found = True
            elif closed["kind"] in ("pin", "bus") and "cell" in kinds:
                owner = stack[kinds.index("cell")]
                if owner["name"] != cell:
                    continue
                direction = closed["attributes"].get("direction")
                if closed["kind"] == "pin":
                    bus = stack[-1] if stack[-1]["kind"] == "bus" else None
                    if direction is None and bus:
                        direction = bus["attributes"].get("direction")
                    pins[closed["name"]] = direction
                    if bus:
                        bus.setdefault("members", []).append(closed["name"])
                elif not closed.get("members"):
                    low, high = sorted(types[closed["attributes"]["bus_type"]])
                    for index in range(low, high + 1):
                        pins[f"{closed['name']}[{index}]"] = direction
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and stack:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip('"')
            continue
        if COMPLEX.match(line) and stack:
            continue
        raise ParseError(f"{path.name} line {number}: unparsed line '{line.strip()}'")
    if stack or not found:
        raise ParseError(f"{path.name}: no complete cell {cell}")
    return pins


# PIN CHECK
def compare(view, pins, ports, supplies, findings):
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - supplies)
    turned = sorted(name for name in set(ports) & set(pins) if pins[name] != ports[name])
    for label, names in (("lacks netlist ports", missing), ("has pins that are no netlist port", extra),
                         ("gives another direction than the netlist for", turned)):
        if names:
            shown = " ".join(names[:8]) + (" ..." if len(names) > 8 else "")
            findings.append(f"{view} {label}: {len(names)} ({shown})")


def check_pins(folder, level, findings):
    try:
        ports = netlist_ports(folder / level / f"{level}.v", level)
        lef = lef_pins(folder / level / f"{level}.lef", level)
        supplies = {name for name, pin in lef.items() if pin["use"] in ("POWER", "GROUND")}
        compare(f"{level}.lef", {name: pin["direction"] for name, pin in lef.items()
                                 if name not in supplies}, ports, set(), findings)
        for corner in CORNERS:
            liberty = liberty_pins(folder / level / f"{level}_{corner}.lib", level)
            compare(f"{level}_{corner}.lib", liberty, ports, supplies, findings)
    except (ParseError, OSError, KeyError, ValueError) as error:
        findings.append(f"{level} pins could not be read: {error}")
        return None
    return len(ports)


# SDC CHECK
def read_sdc(folder, out, grade, mode, corner, periods, timeout):
    sdc = folder / "trn_top" / sdc_name(grade, mode, corner)
    log = out / f"sdc_{grade}_{mode}_{corner}.log"
    text = sdc.read_text()
    findings = [f"{sdc.name} line {number} needs the sign-off tool: {line.strip()}"
                for number, line in enumerate(text.splitlines(), 1)
                if not line.lstrip().startswith("#") and SIGNOFF_ONLY.search(line)]

    # The shift files of both grades run ck_phy at the same period, so the generator's header must
    # also name the project's mode file of the file's own grade.
    source = f"flow/sdc/{GRADES[grade]}_{mode}.sdc"
    header = " ".join(line.lstrip("# ") for line in text.split("\n\n")[0].splitlines())
    if not re.search(rf"(?<![\w/]){re.escape(source)}(?![\w.])", header):
        findings.append(f"{sdc.name}: its header does not name {source} as its source")

    environment = dict(os.environ, HANDOFF_CORNER=corner, HANDOFF_SDC=str(sdc),
                       HANDOFF_NETLIST=str(folder / "trn_top" / "trn_top.v"),
                       HANDOFF_LANE_LIB=str(folder / "trn_lane" / f"trn_lane_{corner}.lib"))
    try:
        with open(log, "w") as output:
            status = subprocess.run(["sta", "-no_init", "-exit", "-threads", "1", "flow/scripts/handoff_read_sdc.tcl"],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return findings + [f"{sdc.name}: sta did not finish in {timeout} s"], [], None
    inside = False
    ended = False
    clocks = []
    period = None
    for line in log.read_text().splitlines():
        if line.startswith("HANDOFF SDC BEGIN"):
            inside = True
        elif line.startswith("HANDOFF SDC END"):
            inside, ended = False, True
        elif line.startswith("HANDOFF SDC CLOCKS"):
            clocks = line.split()[3:]
        elif line.startswith("HANDOFF SDC PERIOD"):
            period = float(line.split()[3])
        elif inside and (line.startswith(("Warning", "Error")) or UNMATCHED.search(line)):
            findings.append(f"{sdc.name}: {line.strip()}")
        elif line.startswith("Error"):
            findings.append(f"{sdc.name} session: {line.strip()}")
    expected = periods[grade][mode] if periods else None
    if status != 0:
        findings.append(f"{sdc.name}: sta ended with status {status}, see {log}")
    elif not ended:
        findings.append(f"{sdc.name}: the session ended before the constraints were read, see {log}")
    elif not clocks:
        findings.append(f"{sdc.name}: defines no clock")
    elif period is None:
        findings.append(f"{sdc.name}: defines no clock ck_phy")
    elif expected is None:
        findings.append(f"{sdc.name}: ck_phy's period is not compared, the grade table could not be read")
    elif abs(period - expected) > 0.01:
        findings.append(f"{sdc.name}: ck_phy period {period:g} ps, and {mode} at {grade} takes {expected:g} ps")
    return findings, clocks, period


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--out", help="folder for the logs and summary.txt (default FOLDER/check)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    out = Path(arguments.out or folder / "check")
    out.mkdir(parents=True, exist_ok=True)
    results = []

    # FILES
    missing = [name for name in expected_files()
               if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    results += [f"FAIL files: missing or empty {name}" for name in missing]
    if not missing:
        results.append(f"PASS files: all {len(expected_files())} present")
    gds = folder / "trn_top" / "trn_top.gds"
    if gds.is_file() and gds.open("rb").read(4) != b"\x00\x06\x00\x02":
        results.append(f"FAIL files: {gds.name} does not begin with a GDSII header record")

    # PINS
    for level in ("trn_top", "trn_lane"):
        if any(name.startswith(f"{level}/") and name.endswith((".v", ".lef", ".lib")) for name in missing):
            results.append(f"FAIL {level} pins: not compared, a view is missing")
            continue
        findings = []
        count = check_pins(folder, level, findings)
        results += [f"FAIL {level} pins: {finding}" for finding in findings]
        if not findings:
            results.append(f"PASS {level} pins: the LEF and the three Liberty views match the {count} netlist ports")

    # GRADES
    try:
        periods = phy_periods()
    except (ParseError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        periods = None
        results.append(f"FAIL grades: the grade table could not be read: {error}")

    # CONSTRAINTS
    runs = [(grade, mode, corner) for grade in GRADES for mode in MODES for corner in CORNERS]
    readable = [(grade, mode, corner) for grade, mode, corner in runs
                if f"trn_top/{sdc_name(grade, mode, corner)}" not in missing and not any(
                    name in missing for name in ("trn_top/trn_top.v", f"trn_lane/trn_lane_{corner}.lib"))]
    results += [f"FAIL {sdc_name(*run)}: not read, an input is missing" for run in runs if run not in readable]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        outcomes = list(pool.map(lambda run: read_sdc(folder, out, *run, periods, arguments.timeout), readable))
    for run, (findings, clocks, period) in zip(readable, outcomes):
        results += [f"FAIL constraints: {finding}" for finding in findings]
        if not findings:
            results.append(f"PASS constraints: {sdc_name(*run)} reads on its own with no warning, makes the"
                           f" clocks {' '.join(clocks)} and runs ck_phy at {period:g} ps")

    verdict = "FAIL" if any(line.startswith("FAIL") for line in results) else "PASS"
    summary = "\n".join([f"Hand-off check of {folder}"] + results + [verdict]) + "\n"
    (out / "summary.txt").write_text(summary)
    print(summary, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
