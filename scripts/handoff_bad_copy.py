#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BROKEN_LIBERTY = "trn_top/trn_top_slow.lib"
DROPPED_PIN = "phy_sync"
BROKEN_SDC = "trn_top/trn_top_func_slow.sdc"
MISSING = "trn_top/trn_top_typical.spef"
SWAPPED_SDC = ("trn_top/trn_top_func_fast.sdc", "trn_top/trn_top_36g_func_fast.sdc")


def drop_pin(text, pin):
    """The Liberty text without the group of one pin."""
    lines = text.splitlines(keepends=True)
    header = re.compile(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{')
    start = next((index for index, line in enumerate(lines) if header.match(line)), None)
    if start is None:
        sys.exit(f"no pin {pin} to drop")
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            return "".join(lines[:start] + lines[end + 1:])
    sys.exit(f"the group of pin {pin} does not close")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="a hand-off folder")
    parser.add_argument("copy", help="the broken copy to make")
    arguments = parser.parse_args()
    source, copy = Path(arguments.source).resolve(), Path(arguments.copy)
    if copy.exists():
        sys.exit(f"{copy} exists already")

    # Unchanged files are linked, not copied.
    for path in sorted(source.rglob("*")):
        relative = path.relative_to(source)
        if path.is_dir() or relative.parts[0] in ("check", "work") or copy.resolve() in path.parents:
            continue
        (copy / relative).parent.mkdir(parents=True, exist_ok=True)
        (copy / relative).symlink_to(path)

    # BREAKS
    liberty = copy / BROKEN_LIBERTY
    text = drop_pin(liberty.read_text(), DROPPED_PIN)
    liberty.unlink()
    liberty.write_text(text)

    sdc = copy / BROKEN_SDC
    text = sdc.read_text() + "set_input_delay -clock ck_phy -max 100 [get_ports no_such_port]\n"
    sdc.unlink()
    sdc.write_text(text)

    (copy / MISSING).unlink()

    # The 32 Gbps file under the 36 Gbps name reads without a warning, so only the grade checks
    # can find it.
    grade_source, grade_target = SWAPPED_SDC
    (copy / grade_target).unlink()
    (copy / grade_target).symlink_to(source / grade_source)


if __name__ == "__main__":
    main()
