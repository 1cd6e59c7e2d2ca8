#!/usr/bin/env python3
import argparse
import hashlib
from pathlib import Path
from string import Template


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 24), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def table_rows(rows):
    return "\n".join(f"   * - {first}\n     - {second}" for first, second in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--template", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--lane-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--top-gds", required=True)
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

    text = Template(Path(arguments.template).read_text()).substitute(
        commit=commit, source_state=state, databases=table_rows(databases), lane_insertion=table_rows(insertion))
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
