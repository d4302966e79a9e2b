#!/usr/bin/env python3
# =============================================================================
# synth_inputs.py  the design file's synthesis inputs, rewritten on change
# =============================================================================
"""Writes the top, files, include folders and defines of a design file to
OUTPUT, and leaves OUTPUT and its date alone when they are unchanged, so that
make redoes synthesis only when they change. Two makes may run it at once:
each writes a file of its own and renames it over OUTPUT."""

import json
import os
import sys
import tempfile

KEYS = ("top", "files", "inc", "defines")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: synth_inputs.py DESIGN_JSON OUTPUT")
    design, output = sys.argv[1:]
    with open(design) as file:
        data = json.load(file)
    text = json.dumps({key: data.get(key) for key in KEYS}, indent=1, sort_keys=True)
    try:
        with open(output) as file:
            if file.read() == text:
                return
    except FileNotFoundError:
        pass
    folder = os.path.dirname(output) or "."
    os.makedirs(folder, exist_ok=True)
    handle, path = tempfile.mkstemp(dir=folder, prefix=".synth_inputs.")
    with os.fdopen(handle, "w") as file:
        file.write(text)
    os.replace(path, output)


if __name__ == "__main__":
    main()
