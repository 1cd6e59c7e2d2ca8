#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import textwrap
from pathlib import Path
from string import Template

# REVISIONS
# The ID register's value in each revision's RTL, the revision's name and what it changed.
REVISIONS = {
    "1": ("32'h5452_4E01", "release 1.0", "ID reads {id}, as ID_VALUE in {package} gives it."),
    "2": ("32'h5452_4E02", "release 2.0",
          "ID reads {id}, as ID_VALUE in {package} gives it, and a LANE_CFG write to TRAINED is "
          "acknowledged and reaches no lane."),
}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 24), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def table_rows(rows):
    return "\n".join(f"   * - {first}\n     - {second}" for first, second in rows)


def package_id(path):
    match = re.search(r"\bID_VALUE\s*=\s*(32'h[0-9A-Fa-f_]+)\s*;", Path(path).read_text())
    if not match:
        sys.exit(f"handoff_readme.py: {path} gives no ID_VALUE")
    return match.group(1)


def revision_text(revision, package):
    value, name, change = REVISIONS[revision]
    found = package_id(package)
    if found != value:
        sys.exit(f"handoff_readme.py: {package} gives ID {found}, and revision {revision} reads {value}")
    text = f"These are the views of revision {revision}, {name}. "
    text += change.format(id=value, package=f"``{package}``")
    return textwrap.fill(text, 99, break_on_hyphens=False, break_long_words=False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--template", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--lane-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--revision", required=True, choices=sorted(REVISIONS))
    parser.add_argument("--package", required=True, help="RTL package that gives the ID of the top's sources")
    parser.add_argument("--command", default="make handoff")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    commit = (folder / "work" / "commit.txt").read_text().strip()
    changed = (folder / "work" / "uncommitted.txt").read_text().splitlines()
    if changed:
        state = ("\nThese files differed from that commit when the views were written, so the folder\n"
                 "serves development only::\n\n" + "\n".join(f"  {line}" for line in changed) + "\n")
    else:
        state = "No file that the views are made from differed from that commit."

    databases = [(f"``{path}``", digest(path)) for path in (arguments.lane_db, arguments.top_db, arguments.top_gds)]
    insertion = [(corner, (folder / "trn_lane" / f"trn_lane_insertion_{corner}.txt").read_text().strip())
                 for corner in ("slow", "typical", "fast")]

    revision = revision_text(arguments.revision, arguments.package)
    text = Template(Path(arguments.template).read_text()).substitute(
        command=arguments.command, revision=revision, commit=commit, source_state=state,
        databases=table_rows(databases), lane_insertion=table_rows(insertion))
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
