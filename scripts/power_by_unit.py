#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HOLD = re.compile(r"(eco_)?hold_?\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$")


def fail(text):
    sys.exit(f"power_by_unit: {text}")


def read(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def plain(name):
    return name.replace("\\", "").strip()


# LIBERTY
# Only pin directions and the clock gates are needed.
def read_cells(paths):
    cells, gates = {}, set()
    token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)'
                       r'|\bdirection\s*:\s*"?(\w+)|(clock_gating_integrated_cell)')
    for path in paths:
        cell = pin = None
        for match in token.finditer(read(path)):
            if match[1] == "cell":
                cell, pin = match[2], None
                cells[cell] = {}
            elif match[1]:
                pin = match[2].split("[")[0]
            elif match[3] and cell and pin:
                cells[cell][pin] = match[3]
            elif match[4] and cell:
                gates.add(cell)
    return cells, gates


# NETLIST
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", read(path))
    ports, instances = {}, {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        statement = re.sub(r"\s*endmodule$", "", statement)
        if not statement or statement.startswith(("module ", "wire ")):
            continue
        if declared := re.match(r"(input|output|inout) (?:\[\d+:\d+\] )?(\S+)$", statement):
            ports[plain(declared[2])] = declared[1]
            continue
        found = re.match(r"(\w+) (\\\S+ |\S+) ?\((.*)\)$", statement)
        if not found:
            fail(f"{path}: cannot read the statement '{statement[:120]}'")
        pins = {}
        rest = re.sub(r"\.(\w+)\((\{[^}]*\}|[^()]*)\)", lambda pin: pins.setdefault(pin[1], pin[2]) and "", found[3])
        if rest.strip(" ,"):
            fail(f"{path}: cannot read the pins of {found[2]}: '{rest[:120]}'")
        nets = {pin: [plain(net) for net in value.strip("{}").split(",") if plain(net) and "'" not in net]
                for pin, value in pins.items()}
        instances[plain(found[2])] = (found[1], nets)
    return ports, instances


def port_base(net):
    return net.split("[")[0]


# ARGUMENTS AND INPUTS
parser = argparse.ArgumentParser(description="Sign-off power by unit, from power/instances.tsv and the final netlist.")
parser.add_argument("signoff", type=Path, help="sign-off folder of one design, for example build/signoff/trn_lane")
parser.add_argument("netlist", type=Path, help="final netlist of the same layout")
parser.add_argument("--config", type=Path, help="sign-off configuration (default signoff/NAME.toml)")
parser.add_argument("--enable", nargs=2, action="append", default=[], metavar=("SIGNAL", "CLOCK"),
                    help="share of the cycles of CLOCK (pin, port) in which SIGNAL (pin, port, register, glob) is high")
args = parser.parse_args()

report = json.loads(read(args.signoff / "report.json"))
figures = {name: figure["value"] for name, figure in report["checks"].get("power", {}).get("figures", {}).items()}
if "power_mw" not in figures:
    fail(f"{args.signoff / 'report.json'} has no power figures")

rows = {}
lines = read(args.signoff / "power/instances.tsv").splitlines()
if lines[:1] != ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]:
    fail("instances.tsv does not start with the power check's header")
for number, line in enumerate(lines[1:], 2):
    field = line.split("\t")
    try:
        rows[field[0]] = (field[1], *map(float, field[2:6]))
    except (IndexError, ValueError):
        fail(f"instances.tsv line {number}: cannot read '{line[:120]}'")
    if len(field) != 6:
        fail(f"instances.tsv line {number}: {len(field)} fields")

clocks_log = read(args.signoff / "power/clocks.log")
group = {name: kind for kind, name in re.findall(r"^GROUP (\w+) (\S+)$", clocks_log, re.M)}
if not group:
    fail("clocks.log lists no groups")
libraries = re.search(r"set ::so::libs \[list (.*)\]", read(args.signoff / "power/power.tcl"))
if not libraries:
    fail("power.tcl names no Liberty")
library_paths = re.findall(r'"([^"]+)"', libraries[1])
directions, gate_cells = read_cells(library_paths)
# The power check writes each macro's Liberty into its own folder.
macro_libraries = [path for path in library_paths if Path(path).parent == (args.signoff / "power").resolve()]
macro_cells = set(read_cells(macro_libraries)[0])
ports, instances = read_netlist(args.netlist)
group |= {name: "macro" for name, (cell, _) in instances.items() if cell in macro_cells}

# Cells that the netlist leaves out must be the layout's physical cells, with no power.
for name, (cell, *watts) in rows.items():
    if name not in instances and (watts[3] != 0 or not re.match(r"(FILLER|TAP|PHY_EDGE|DECAP)", name)):
        fail(f"{name} ({cell}) draws {watts[3]:.3g} W and is not in {args.netlist}")
for name, (cell, _) in instances.items():
    if name not in rows or rows[name][0] != cell:
        fail(f"{name} ({cell}) of the netlist is not in instances.tsv with that cell")
    if cell not in directions:
        fail(f"no Liberty for {cell}")

# CONNECTIVITY
drivers, loads = {}, collections.defaultdict(list)
for name, (cell, nets) in instances.items():
    for pin, wires in nets.items():
        if pin not in directions[cell]:
            fail(f"{cell} has no pin {pin}")
        for net in wires:
            if directions[cell][pin] == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))


def outputs(name):
    cell, nets = instances[name]
    return [net for pin, wires in nets.items() if directions[cell][pin] == "output" for net in wires]


def inputs(name):
    cell, nets = instances[name]
    return {pin: wires for pin, wires in nets.items() if directions[cell][pin] != "output"}


def is_macro(name):
    return rows[name][0] in macro_cells


def rtl_unit(name):
    """The RTL instance that a cell keeps in its name, with indices of replicated units dropped."""
    if re.match(r"[ug]_[\w\[\]]+\.", name):
        return re.sub(r"(_\d+|\[\d+\])$", "", name.split(".")[0])
    if "$" in name:
        return re.sub(r"\[\d+\]", "", name.split("$")[0])
    return None


# CLOCK ROOTS
# A clock net is followed back through the tree's buffers, inverters and synthesis gates to the
# RTL cell or port that drives it.
def is_tree(name):
    return group.get(name) == "clock" and rtl_unit(name) is None


def root_of(net, through_gates=True):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, _ = drivers[net]
        pin = "CLK" if rows[name][0] in gate_cells else "A"
        # A clock mux made of logic is taken as a root.
        if not is_tree(name) or pin not in inputs(name) or (pin == "CLK" and not through_gates):
            break
        net = inputs(name)[pin][0]
    return net


def clock_pin(name):
    if "CLK" not in inputs(name):
        fail(f"the register {name} has no CLK pin")
    return inputs(name)["CLK"][0]


domain = {name: root_of(clock_pin(name)) for name in instances if group.get(name) == "sequential"}

# GATED BRANCHES
# A synthesis gate is named by the unit of most registers that it clocks.
gated_unit = {}
for name in domain:
    net = clock_pin(name)
    while net in drivers and is_tree(drivers[net][0]) and "A" in inputs(drivers[net][0]):
        net = inputs(drivers[net][0])["A"][0]
    if net in drivers and rows[drivers[net][0]][0] in gate_cells and is_tree(drivers[net][0]):
        gated_unit.setdefault(drivers[net][0], collections.Counter())[rtl_unit(name)] += 1
gated_unit = {gate: max(sorted(units), key=units.get) for gate, units in gated_unit.items()}


def branch(net):
    """Root clock of a tree net, and the unit of the synthesis gate that it passes, if any."""
    root = root_of(net, through_gates=False)
    if root in drivers and drivers[root][0] in gated_unit:
        gate = drivers[root][0]
        return f"{root_of(inputs(gate)['CLK'][0])} gated for {gated_unit[gate]}"
    return root


# FAN-OUT
# Logic without a unit name and the flow's signal buffers go to the unit that holds most of the
# registers, gates, macros or ports that their outputs reach.
def sink_key(name, pin):
    if name in gated_unit:
        return (gated_unit[name], root_of(inputs(name)["CLK"][0]))
    if group.get(name) == "sequential":
        return (rtl_unit(name) or "unnamed registers", domain[name])
    if is_macro(name):
        return (f"inputs of {rows[name][0]}", "")
    return (rtl_unit(name) or "clock muxes", "")


def is_passive(name):
    return group.get(name) is None and not is_macro(name) and rtl_unit(name) is None


sinks_memo = {}


def sinks(net):
    if net in sinks_memo:
        return sinks_memo[net]
    sinks_memo[net] = found = set()
    if net in ports and ports[net] == "output" or port_base(net) in ports and ports[port_base(net)] == "output":
        found.add(("port", port_base(net)))
    for name, pin in loads.get(net, []):
        if is_passive(name) and name not in gated_unit:
            for out in outputs(name):
                found |= sinks(out)
        else:
            found.add((name, pin))
    return found


def fan_out_key(name):
    keys = collections.Counter()
    for sink, pin in set().union(*[sinks(net) for net in outputs(name)]):
        keys[("output ports", pin) if sink == "port" else sink_key(sink, pin)] += 1
    return max(sorted(keys), key=keys.get) if keys else ("unloaded", "")


def source_port(name):
    """The input port behind a cell's first input, through buffers alone."""
    net = next(iter(inputs(name).values()))[0]
    while net in drivers and re.match(r"BUF", rows[drivers[net][0]][0]) and is_passive(drivers[net][0]):
        net = next(iter(inputs(drivers[net][0]).values()))[0]
    return port_base(net) if port_base(net) in ports else None


def hold_class(name):
    """What a hold buffer drives (scan inputs, or data inputs by clock), and where its path starts."""
    ends = set().union(*[sinks(net) for net in outputs(name)])
    port = source_port(name)
    source = f"from port {port}" if port else "from logic"
    if all(pin == "SI" for _, pin in ends):
        return ("scan inputs", source)
    kinds = {domain.get(sink) or (rows[sink][0] if sink != "port" else "output ports")
             for sink, pin in ends if pin != "SI"}
    return (" and ".join(sorted(kinds)) + " captures", source)


# CLASSES
def classify(name):
    cell = rows[name][0]
    if name in gated_unit:
        return ("clock tree", branch(outputs(name)[0]), "gate")
    if is_macro(name):
        return ("macro", cell, "")
    if unit := rtl_unit(name):
        return ("unit", unit, domain.get(name) or (fan_out_key(name)[1] if group.get(name) is None else ""))
    if group.get(name) == "clock":
        if not outputs(name):
            return ("clock tree", branch(inputs(name)["A"][0]), "dummy load")
        ends = set().union(*[clock_sinks(net) for net in outputs(name)])
        masters = {rows[end][0] for end in ends if is_macro(end)}
        leaf = any(not is_tree(load) for net in outputs(name) for load, _ in loads[net])
        kind = f"{'leaf' if leaf else 'branch'} buffer"
        if masters and all(is_macro(end) for end in ends):
            kind += f" to {'/'.join(sorted(masters))}"
        return ("clock tree", branch(inputs(name)["A"][0] if "A" in inputs(name) else outputs(name)[0]), kind)
    if HOLD.match(name):
        return ("hold buffers", *hold_class(name))
    if PORT_BUFFER.match(name):
        if name.startswith("input"):
            return ("input buffers", source_port(name) or "other", "")
        return ("output buffers", port_base(outputs(name)[0]) if outputs(name) else "unloaded", "")
    return ("unit", *fan_out_key(name))


def clock_sinks(net):
    ends = set()
    for name, pin in loads.get(net, []):
        if is_tree(name) and outputs(name) and name not in gated_unit:
            for out in outputs(name):
                ends |= clock_sinks(out)
        elif outputs(name) or is_macro(name):
            ends.add(name)
    return ends


sys.setrecursionlimit(100000)
table = collections.defaultdict(collections.Counter)
for name, (cell, internal, switching, leakage, total) in rows.items():
    key = classify(name) if name in instances else ("physical cells", "fill, tap and end cap", "")
    kind = group.get(name, "combinational")
    table[key].update({"cells": 1, "registers": kind == "sequential", kind: total, "internal": internal,
                       "switching": switching, "leakage": leakage, "total": total})

# ADDED POWER
# The power check adds a hardened block's own run and power.macro_mw to each copy of a macro.
config_path = args.config or ROOT / "signoff" / f"{args.signoff.name}.toml"
pending = [config_path]
macro_mw, block_reports = {}, {}
while pending:
    config = tomllib.loads(read(pending.pop()))
    included = config.get("include", [])
    pending += [ROOT / path for path in ([included] if isinstance(included, str) else included)]
    macro_mw |= config.get("power", {}).get("macro_mw", {})
    block_reports |= {macro["name"]: macro["report"] for macro in config.get("macro", []) if "report" in macro}
for master, report_path in block_reports.items():
    block = json.loads(read(args.signoff.parent / Path(report_path).parent.name / "report.json"))
    macro_mw[master] = block["checks"]["power"]["figures"]["power_mw"]["value"]
for (level, cell, _), counts in list(table.items()):
    if level == "macro" and cell in macro_mw:
        added = macro_mw[cell] / 1e3 * counts["cells"]
        key = ("added", cell, f"{counts['cells']} x {macro_mw[cell]:.4f} mW")
        table[key].update({"cells": counts["cells"], "macro": added, "total": added})

# TABLE
COLUMNS = ("cells", "registers", "clock", "sequential", "combinational", "macro",
           "internal", "switching", "leakage", "total")
print(f"{args.signoff.name}: {figures['power_mw']:.4f} mW in the workload ({figures['workload_ns']:.1f} ns)")
print(f"{'level':14} {'unit':40} {'domain or kind':34}" + "".join(f"{column:>14}" for column in COLUMNS))
LEVELS = ("unit", "macro", "added", "clock tree", "hold buffers", "input buffers", "output buffers", "physical cells")
for key in sorted(table, key=lambda key: (LEVELS.index(key[0]), -table[key]["total"])):
    counts = table[key]
    figures_mw = "".join(f"{counts[column] * 1e3:14.4f}" for column in COLUMNS[2:])
    print(f"{key[0]:14} {key[1]:40} {key[2]:34} {counts['cells']:14d}{counts['registers']:14d}{figures_mw}")

# CHECK
total = sum(counts["total"] for counts in table.values()) * 1e3
print(f"CHECK sum of rows {total:.6f} mW, tool {figures['power_mw']:.6f} mW")
for column in ("clock", "sequential", "combinational", "macro"):
    part = sum(counts[column] for counts in table.values()) * 1e3
    print(f"CHECK {column} {part:.6f} mW, tool {figures[f'{column}_power_mw']:.6f} mW")
    if abs(part - figures[f"{column}_power_mw"]) > 1e-6 * max(1.0, figures["power_mw"]):
        fail(f"{column} power does not add up")
if abs(total - figures["power_mw"]) > 1e-6 * max(1.0, figures["power_mw"]):
    fail("the rows do not add up to the tool's total")

# ENABLES
# The workload's activity gives each pin's toggle rate and the share of time it is high. An enable
# that changes only at its clock's edges is high in that share of the clock's cycles.
activity = {}
if args.enable:
    annotation = read(args.signoff / "activity/activity.tcl")
    activity = {plain(key): tuple(map(float, value.split()))
                for key, value in re.findall(r'^set "::so::activity\((.*)\)" \{(.*)\}$', annotation, re.M)}
for signal, clock in args.enable:
    clock_keys = [clock] if clock in activity else fnmatch.filter(activity, clock)
    if not clock_keys:
        fail(f"no activity for the clock {clock}")
    period = 2e9 / activity[clock_keys[0]][0]
    registers = [key for key in activity if key.startswith(signal + "$") and key.endswith((".Q", ".QN"))]
    keys = [signal] if signal in activity else fnmatch.filter(activity, signal) or registers
    if not keys:
        fail(f"no activity for {signal}")
    for key in keys:
        density, duty = activity[key]
        high = 1 - duty if key.endswith(".QN") else duty
        cycles = figures["workload_ns"] / period
        rises = density * figures["workload_ns"] * 1e-9 / 2
        print(f"ENABLE {key}: high {100 * high:.3f} % of {cycles:.0f} cycles of {clock_keys[0]}"
              f" ({high * cycles:.0f} cycles, {rises:.0f} rising edges)")
