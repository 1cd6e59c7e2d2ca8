"""Writes the design.json of a patched copy of the sources (ECO 1): every path of the RTL, the
bench and its data that the copy holds is given under the copy's folder, so that the sign-off
command reads the patched files. Paths that the copy does not hold (the specification, the model,
the flow) stay as they are. Prints the new design.json.

    python3 scripts/eco_design.py COPY/design.json COPY
"""
import json
import os
import sys


def main():
    source, root = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        # A path is moved only when the copy holds it: a file, a folder, or a glob's folder.
        folder = os.path.dirname(path) if '*' in path else path
        if not os.path.exists(os.path.join(root, folder)):
            raise SystemExit(f"eco_design: the copy has no {folder}, named by {source}")
        return os.path.join(root, path)

    design['files'] = [moved(path) for path in design['files']]
    design['inc'] = [moved(path) for path in design['inc']]
    bench = design['bench']
    bench['files'] = [moved(path) for path in bench['files']]
    bench['inc'] = [moved(path) for path in bench['inc']]
    bench['data'] = [moved(path) for path in bench['data']]
    print(json.dumps(design, indent=1))


if __name__ == '__main__':
    main()
