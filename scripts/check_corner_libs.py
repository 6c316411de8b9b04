#!/usr/bin/env python3
"""Liberty views of each corner in a sign-off configuration: every cell defined once.

For each corner of the configuration (its own file and the files it includes), collects the
corner's lib and extra_lib entries and the lib that each [[macro]] names for that corner, by the
corner's name or its role. It fails
  - on a macro that names no view for a corner, since the sign-off command then takes a view of its
    own choosing (for a kit macro, the kit's view of the un-aged corner);
  - on a corner that names no cell library;
  - on a Liberty file that is missing or defines no cell;
  - on a cell that two files of one corner define.
Prints a PASS or FAIL line for each corner and item, and a last line
'check_corner_libs PASS' or 'check_corner_libs FAIL'. Exits 1 on a failure.

Usage: check_corner_libs.py CONFIG.toml [CONFIG.toml ...]
"""
import os
import re
import sys
import tomllib
from pathlib import Path

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)')


def load(path, seen=None):
    """The configuration at path with its includes, as a list of tables (the file's own last)."""
    seen = seen if seen is not None else set()
    path = Path(path)
    if path in seen:
        raise ValueError(f"{path} includes itself")
    seen.add(path)
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    includes = table.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    tables = []
    for name in includes:
        tables += load(name, seen)
    return tables + [table]


def expand(name, variables):
    for key, value in variables.items():
        name = name.replace(f"${key}", str(value))
    expanded = os.path.expandvars(name)
    if "$" in expanded:
        raise ValueError(f"{name}: a variable is not set")
    return expanded


def cells_of(path):
    names = []
    with open(path, errors="replace") as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                names.append(match.group(1))
    return names


def check(config):
    faults = []
    tables = load(config)
    variables = {}
    for table in tables:
        variables.update(table.get("vars", {}))

    corners = {}
    for table in tables:
        for corner in table.get("corner", []):
            entry = corners.setdefault(corner["name"], {"role": None, "libs": []})
            entry["role"] = corner.get("role", entry["role"])
            for key in ("lib", "extra_lib"):
                value = corner.get(key, [])
                entry["libs"] += [value] if isinstance(value, str) else value
    macros = [macro for table in tables for macro in table.get("macro", [])]
    if not corners:
        faults.append(f"FAIL {config}: no [[corner]]")

    for name, entry in corners.items():
        before = len(faults)
        if not entry["libs"]:
            faults.append(f"FAIL {config} corner {name}: no cell library named")
        files = list(entry["libs"])
        for macro in macros:
            views = macro.get("lib", {})
            view = views.get(name) or (views.get(entry["role"]) if entry["role"] else None)
            if view is None:
                faults.append(f"FAIL {config} corner {name}: macro {macro['name']} names no Liberty view")
            else:
                files.append(view)
        defined = {}
        for file in files:
            try:
                path = expand(file, variables)
                names = cells_of(path)
            except (OSError, ValueError) as error:
                faults.append(f"FAIL {config} corner {name}: can't read {file}: {error}")
                continue
            if not names:
                faults.append(f"FAIL {config} corner {name}: {file} defines no cell")
            for cell in names:
                defined.setdefault(cell, []).append(os.path.basename(path))
        twice = {cell: where for cell, where in defined.items() if len(where) > 1}
        for cell, where in sorted(twice.items()):
            faults.append(f"FAIL {config} corner {name}: cell {cell} is defined {len(where)} times "
                          f"({', '.join(where)})")
        if len(faults) == before:
            print(f"PASS {config} corner {name}: {len(files)} Liberty files, {len(defined)} cells, each defined once")
    return faults


def main(argv):
    if len(argv) < 2:
        print(__doc__.strip().splitlines()[-1])
        print("check_corner_libs FAIL")
        return 1
    faults = []
    for config in argv[1:]:
        try:
            faults += check(config)
        except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
            faults.append(f"FAIL {config}: can't read the configuration: {error!r}")
    for fault in faults:
        print(fault)
    print("check_corner_libs " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
