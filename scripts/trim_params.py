#!/usr/bin/env python3
"""Prepare the synthesized netlist for simulation.

usage: trim_params.py MODEL_DIR IN_JSON OUT_JSON [LIBRARY...]

Drops the cell parameters that our models MODEL_DIR/TYPE.v do not declare,
and fails when a cell type of the netlist has no model with a body. A model
comes from the LIBRARY files first, as in the simulator's file list, and
then from MODEL_DIR.
"""
import glob
import json
import os
import re
import sys

DECLARED = re.compile(r"\bparameter\s+(?:(?:integer|real|string|bit|logic)\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=")
MODULE = re.compile(r"(\(\*[^*]*\*\)\s*)?\bmodule\s+\\?(\S+?)\s*[(#;]")
INCLUDE = re.compile(r'`include\s+"([^"]+)"')


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//.*", "", text)


# Modules of a library file and of the files it includes from its own
# folder, with True for those that are only a blackbox.
def library_modules(path, seen):
    if path in seen or not os.path.isfile(path):
        return []
    seen.add(path)
    with open(path) as f:
        text = strip_comments(f.read())
    found = []
    position = 0
    for match in MODULE.finditer(text):
        for include in INCLUDE.findall(text[position:match.start()]):
            found += library_modules(os.path.join(os.path.dirname(path), include), seen)
        position = match.end()
        attributes = match.group(1) or ""
        found.append((match.group(2), "blackbox" in re.findall(r"\w+", attributes)))
    for include in INCLUDE.findall(text[position:]):
        found += library_modules(os.path.join(os.path.dirname(path), include), seen)
    return found


# JSON attributes are binary strings or numbers
def is_blackbox(module):
    value = module.get("attributes", {}).get("blackbox", 0)
    return int(value, 2) != 0 if isinstance(value, str) else bool(value)


def main():
    if len(sys.argv) < 4:
        print(__doc__, file=sys.stderr)
        return 2
    model_dir, source, target = sys.argv[1:4]
    libraries = sys.argv[4:]

    models = {}
    for path in glob.glob(os.path.join(model_dir, "*.v")):
        with open(path) as f:
            text = strip_comments(f.read())
        models[os.path.splitext(os.path.basename(path))[0]] = set(DECLARED.findall(text))
    if not models:
        print(f"trim_params: no models in {model_dir}", file=sys.stderr)
        return 1

    # The first definition wins, so a library blackbox hides our model
    first = {}
    seen = set()
    for path in libraries:
        if not os.path.isfile(path):
            print(f"trim_params: no library file {path}", file=sys.stderr)
            return 1
        for name, blackbox in library_modules(path, seen):
            first.setdefault(name, "blackbox" if blackbox else path)
    for name in models:
        first.setdefault(name, os.path.join(model_dir, name + ".v"))

    with open(source) as f:
        design = json.load(f)
    netlist_modules = {name: module for name, module in design["modules"].items()
                       if not is_blackbox(module)}
    dropped = 0
    missing = {}
    for module in netlist_modules.values():
        for cell in module.get("cells", {}).values():
            kind = cell["type"]
            if kind not in netlist_modules and first.get(kind, "blackbox") == "blackbox":
                missing[kind] = first.get(kind, "none")
            if first.get(kind) != os.path.join(model_dir, kind + ".v"):
                continue
            for name in [p for p in cell.get("parameters", {}) if p not in models[kind]]:
                del cell["parameters"][name]
                dropped += 1
    if missing:
        for kind, found in sorted(missing.items()):
            what = "only a blackbox" if found == "blackbox" else "no model"
            print(f"trim_params: cell type {kind} has {what}", file=sys.stderr)
        return 1

    with open(target, "w") as f:
        json.dump(design, f)
    print(f"trim_params: {dropped} parameters dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
