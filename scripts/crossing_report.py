#!/usr/bin/env python3
import os
import re
import subprocess
import sys

CORNERS = ["SS", "FF"]
ROW = re.compile(r"\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) -> (\S+)$")
LANE_BUDGET = 80


# CLASSES
# Each class is picked by level, clocks and the RTL instance at each end, so that the names the
# netlist gives its flops do not matter. Scan inputs (SI) belong to no class.
def module(name):
    match = re.match(r"(?:u_lane_\d+/)?([A-Za-z]\w*)(?:\[\d+\])?\.", name)
    return re.sub(r"_\d+$", "", match.group(1)) if match else ""


def unit(name):
    found = module(name)
    if found:
        return found
    register = re.sub(r"^u_lane_\d+/", "", name).split("/")[0]
    register = re.sub(r"\[\d+\]", "", register.split("$")[0])
    return "unnamed cell" if register.startswith("_") else register


def quarter(pair):
    return (pair["launch_clock"], pair["capture_clock"]) == ("ck_quarter", "ck_quarter")


def is_lane(level):
    return level.startswith("lane_")


CLASSES = [
    ("gearbox_half", "Count gearbox, ck_phy to ck_half",
     "The first gearbox stage inside each lane, from the ck_phy pair sums to the ck_half counts.",
     lambda p: is_lane(p["launch_level"]) and p["launch_level"] == p["capture_level"]
     and (p["launch_clock"], p["capture_clock"]) == ("ck_phy", "ck_half")
     and p["launch_module"] == p["capture_module"] == "u_count_gearbox"),
    ("gearbox_quarter", "Count gearbox, ck_half to ck_quarter",
     "The second gearbox stage inside each lane, from the ck_half sums to the ck_quarter counts.",
     lambda p: is_lane(p["launch_level"]) and p["launch_level"] == p["capture_level"]
     and (p["launch_clock"], p["capture_clock"]) == ("ck_half", "ck_quarter")
     and p["launch_module"] == p["capture_module"] == "u_count_gearbox"),
    ("serializer", "Command serializer, ck_half and ck_quarter to ck_phy",
     "The registered grant (ck_half) and the sweep sequencer's update flag (ck_quarter) into the "
     "serializer's ck_phy command flops, its clock gate and the read window.",
     lambda p: is_lane(p["launch_level"]) and p["launch_level"] == p["capture_level"]
     and p["launch_clock"] in ("ck_half", "ck_quarter") and p["capture_clock"] == "ck_phy"
     and p["launch_module"] in ("u_cmd_serializer", "u_sweep_seq")),
    ("map", "Map transfer, lane to top",
     "map_wr, map_addr and map_data from each lane's map transfer to the top's map control.",
     lambda p: is_lane(p["launch_level"]) and p["capture_level"] == "top" and quarter(p)
     and p["launch_module"] == "u_map_xfer"),
    ("configuration", "Configuration bus, top to lanes",
     "cfg_wr, cfg_addr and cfg_data from the top's configuration bus to each lane's registers.",
     lambda p: p["launch_level"] == "top" and is_lane(p["capture_level"]) and quarter(p)
     and p["launch_module"] == "u_cfg_bus"),
    ("sweep", "Sweep handshake",
     "sweep_start and sweep_type into each lane's sweep sequencer, and sweep_done and "
     "sweep_done_type back to the top.",
     lambda p: quarter(p) and (
         (p["launch_level"] == "top" and is_lane(p["capture_level"]) and p["capture_module"] == "u_sweep_seq")
         or (is_lane(p["launch_level"]) and p["capture_level"] == "top" and p["launch_module"] == "u_sweep_seq"))),
    ("slot", "Slot handshake",
     "slot_req from each lane's command serializer to its slot scheduler, and slot_grant back.",
     lambda p: (p["launch_clock"], p["capture_clock"]) == ("ck_half", "ck_half") and (
         (p["launch_level"] == "top" and is_lane(p["capture_level"]) and p["capture_module"] == "u_cmd_serializer")
         or (is_lane(p["launch_level"]) and p["capture_level"] == "top" and p["launch_module"] == "u_cmd_serializer"))),
]


# INPUTS
def read_text(path):
    if not os.path.isfile(path):
        sys.exit(f"crossing_report.py: no {path}")
    with open(path) as file:
        return file.read()


def read_crossings(path, corner):
    lines = read_text(path).splitlines()
    title = re.match(rf"Crossing paths at {corner}: .* limit (\d+) ps$", lines[0]) if lines else None
    if not title:
        sys.exit(f"{path}: not a crossing report of {corner}")
    limit = int(title.group(1))
    judged = {}
    synchronized = 0
    section = "judged"
    for line_number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.lstrip().startswith("difference"):
            continue
        if line.startswith("ck_reg crossings"):
            section = "synchronized"
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"{path}:{line_number}: cannot read: {line}")
        if section == "synchronized":
            synchronized += 1
            continue
        difference, launch, capture, launch_clock, capture_clock, launch_level, capture_level, \
            launch_name, capture_pin = match.groups()
        key = (launch_name, capture_pin)
        if key in judged:
            sys.exit(f"{path}:{line_number}: {launch_name} -> {capture_pin} listed twice")
        judged[key] = {
            "difference": float(difference), "launch": float(launch), "capture": float(capture),
            "launch_clock": launch_clock, "capture_clock": capture_clock,
            "launch_level": launch_level, "capture_level": capture_level,
            "launch_module": module(launch_name), "capture_module": module(capture_pin),
            "scan": capture_pin.endswith("/SI"),
        }
    if not judged:
        sys.exit(f"{path}: no crossing paths")
    return limit, judged, synchronized


def read_verdict(path, corner):
    lines = read_text(path).strip().splitlines()
    if not lines or not re.fullmatch(rf"{corner}: (PASS|FAIL)", lines[-1]):
        sys.exit(f"{path}: no verdict for {corner}")
    return lines[-1].split()[-1], [line for line in lines if line.startswith("FAIL")]


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {head}" + (" with uncommitted changes" if changes else "")


# TABLES
def literal(text):
    return f"``{text}``"


def number(value):
    return "" if value is None else f"{value:.1f}"


def quote(cell):
    return '"' + cell.replace('"', '""') + '"' if "," in cell or '"' in cell else cell


def csv_table(header, widths, rows):
    lines = [".. csv-table::", "   :header: " + ", ".join(f'"{title}"' for title in header),
             "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in rows:
        lines.append("   " + ", ".join(quote(str(cell)) for cell in row))
    return lines + [""]


def worst(values):
    values = [value for value in values if value is not None]
    return max(values, key=abs) if values else None


def heading(text, mark):
    return [text, mark * len(text), ""]


# REPORT
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: crossing_report.py CLOCK_ARRIVALS_FOLDER REPORT_RST")
    folder, report = sys.argv[1:]

    summary = read_text(os.path.join(folder, "summary.txt")).strip().splitlines()
    design = re.match(r"Clock arrivals at crossing flops in flat timing of (.+)$", summary[0] if summary else "")
    if not design or summary[-1] not in ("PASS", "FAIL"):
        sys.exit(f"{folder}/summary.txt: not a complete summary of the clock-arrival check")

    inputs = []
    corners = {}
    limits = set()
    for corner in CORNERS:
        crossings = os.path.join(folder, corner, "crossings.rpt")
        result = os.path.join(folder, corner, "result.txt")
        inputs += [crossings, result]
        limit, judged, synchronized = read_crossings(crossings, corner)
        verdict, failures = read_verdict(result, corner)
        limits.add(limit)
        corners[corner] = {"judged": judged, "synchronized": synchronized, "verdict": verdict, "failures": failures}
    if len(limits) != 1:
        sys.exit(f"the corners were judged against different limits: {sorted(limits)}")
    limit = limits.pop()

    # Pairs of both corners, joined on launch register and capture pin
    pairs = {}
    for corner in CORNERS:
        for key, path in corners[corner]["judged"].items():
            pair = pairs.setdefault(key, {field: path[field] for field in path
                                          if field not in ("difference", "launch", "capture")})
            pair[corner] = path

    # Classes
    members = {name: [] for name, *_ in CLASSES}
    others = {}
    for key, pair in pairs.items():
        found = [name for name, _, _, test in CLASSES if not pair["scan"] and test(pair)]
        if len(found) > 1:
            sys.exit(f"{key[0]} -> {key[1]} falls in the classes {found}")
        if found:
            members[found[0]].append((key, pair))
        else:
            launch_kind = re.sub(r"_\d+$", "", pair["launch_level"])
            capture_kind = re.sub(r"_\d+$", "", pair["capture_level"])
            group = launch_kind if pair["launch_level"] == pair["capture_level"] else f"{launch_kind} to {capture_kind}"
            if pair["scan"]:
                group += " scan"
            others.setdefault((group, pair["launch_clock"], pair["capture_clock"]), []).append((key, pair))
    empty = [title for name, title, _, _ in CLASSES if not members[name]]
    if empty:
        sys.exit(f"no crossing path falls in: {', '.join(empty)}")

    def differences(pair, corner):
        return pair[corner]["difference"] if corner in pair else None

    def statistics(entries):
        ss = worst(differences(pair, "SS") for _, pair in entries)
        ff = worst(differences(pair, "FF") for _, pair in entries)
        over = sum(1 for _, pair in entries
                   if any(abs(differences(pair, corner) or 0) > limit for corner in CORNERS))
        return ss, ff, over

    one_corner = [key for key, pair in pairs.items() if not all(corner in pair for corner in CORNERS)]

    # TEXT
    title = "Clock arrivals at crossing flops"
    lines = [f".. Generated by scripts/crossing_report.py (make crossing-report) from {', '.join(inputs)}"
             f" and {folder}/summary.txt. Do not edit.", ""]
    lines += ["=" * len(title), title, "=" * len(title), ""]
    lines += [
        "This report is generated by ``scripts/crossing_report.py`` (``make crossing-report``) from the "
        "clock-arrival check of the flat timing sessions in func at SS and FF "
        f"(``{folder}/SS/crossings.rpt`` and ``FF/crossings.rpt`` with their ``result.txt``). "
        f"Those sessions read {design.group(1)}. The tree was at {commit()} when the report "
        "was written.", "",
        "Each arrival is the mean of the early and late clock arrival at the flop's clock pin, in ps from "
        "the ck_phy port edge, as the check takes it. The difference is the launch arrival minus the "
        f"capture arrival, and it is held to the {limit} ps that the Plantain-TRN specification allows "
        "between related clocks at crossing flops (section Insertion delay and skew).", "",
        "The check's verdicts: " + ", ".join(f"{corner} {corners[corner]['verdict']}" for corner in CORNERS)
        + f", summary {summary[-1]}.", "",
    ]
    for corner in CORNERS:
        for failure in corners[corner]["failures"]:
            lines += [f"- {failure}"]
    if any(corners[corner]["failures"] for corner in CORNERS):
        lines += [""]

    lines += heading("Summary", "=")
    rows = []
    for name, caption, _, _ in CLASSES:
        entries = members[name]
        ss, ff, over = statistics(entries)
        launches = len({key[0] for key, _ in entries})
        captures = len({key[1] for key, _ in entries})
        rows.append([caption, len(entries), launches, captures, number(ss), number(ff), over])
    lines += csv_table(["Crossing", "Paths", "Launch flops", "Capture pins", "Worst at SS (ps)",
                        "Worst at FF (ps)", f"Above {limit} ps"], [34, 8, 9, 9, 10, 10, 8], rows)

    lines += [
        "Note that the specification's crossing table budgets the crossings inside a lane with "
        f"{LANE_BUDGET} ps of skew, the lane's own limit. Paths above {LANE_BUDGET} ps at SS or FF:", ""]
    for name, caption, _, _ in CLASSES[:3]:
        count = sum(1 for _, pair in members[name]
                    if any(abs(differences(pair, corner) or 0) > LANE_BUDGET for corner in CORNERS))
        lines += [f"- {caption}: {count} of {len(members[name])}"]
    lines += [""]

    if one_corner:
        lines += [f"{len(one_corner)} paths were found at one corner only. They are listed with an empty "
                  "cell at the other corner.", ""]

    lines += heading("Other crossings", "=")
    lines += ["The check also judges the crossings below, which fall in none of the classes above. They "
              "are summarized here, with the units at their ends, and listed path by path in the check's "
              "``crossings.rpt``. Scan inputs (SI) are timed in func as well and are grouped apart.", ""]
    rows = []
    for key in sorted(others):
        ss, ff, over = statistics(others[key])
        units = {}
        for (launch_name, capture_pin), _ in others[key]:
            ends = f"{unit(launch_name)} to {unit(capture_pin)}"
            units[ends] = units.get(ends, 0) + 1
        ranked = sorted(units.items(), key=lambda item: (-item[1], item[0]))
        shown = ", ".join(f"{ends} ({count})" for ends, count in ranked[:3])
        if len(ranked) > 3:
            shown += f" and {len(ranked) - 3} more"
        rows.append([key[0], key[1], key[2], len(others[key]), number(ss), number(ff), over, shown])
    lines += csv_table(["Levels", "From", "To", "Paths", "Worst at SS (ps)", "Worst at FF (ps)", f"Above {limit} ps",
                        "Units, most paths first"], [10, 9, 9, 6, 8, 8, 7, 43], rows)
    synchronized = ", ".join(f"{corners[corner]['synchronized']} at {corner}" for corner in CORNERS)
    lines += [f"The ck_reg crossings pass two-flop synchronizers and are not judged ({synchronized}).", ""]

    # Path tables, worst first
    for name, caption, description, _ in CLASSES:
        lines += heading(caption, "=")
        lines += [description, ""]
        entries = sorted(members[name], key=lambda entry: (
            -max(abs(differences(entry[1], corner) or 0) for corner in CORNERS), entry[0]))
        clocks = sorted({(pair["launch_clock"], pair["capture_clock"]) for _, pair in entries})
        if len(clocks) == 1:
            lines += [f"All paths run from {clocks[0][0]} to {clocks[0][1]}.", ""]
        rows = []
        for (launch_name, capture_pin), pair in entries:
            cells = [literal(launch_name), literal(capture_pin)]
            if len(clocks) > 1:
                cells.append(f"{pair['launch_clock']} to {pair['capture_clock']}")
            for corner in CORNERS:
                path = pair.get(corner)
                cells += [number(path and path["launch"]), number(path and path["capture"]),
                          number(path and path["difference"])]
            largest = max(abs(differences(pair, corner) or 0) for corner in CORNERS)
            cells.append(number(limit - largest))
            rows.append(cells)
        header = ["Launch flop", "Capture pin"] + (["Clocks"] if len(clocks) > 1 else [])
        header += ["SS launch", "SS capture", "SS difference", "FF launch", "FF capture", "FF difference",
                   f"Margin to {limit} ps"]
        widths = [30, 34] + ([10] if len(clocks) > 1 else []) + [6] * 7
        lines += csv_table(header, widths, rows)

    with open(report, "w") as file:
        file.write("\n".join(lines).rstrip() + "\n")
    total = sum(len(entries) for entries in members.values())
    print(f"{report}: {total} paths in {len(CLASSES)} classes, "
          f"{sum(len(entries) for entries in others.values())} other paths")


if __name__ == "__main__":
    main()
