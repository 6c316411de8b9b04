"""Compare the aged slow Liberty in build/longlife with the kit's."""

import argparse
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import longlife_setup as setup  # noqa: E402

# The specification's ageing, held here apart from the writer's, so that a change of the writer's factor fails
AGING = 1.08

CELL_LINE = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")


def tolerance(expected):
    # The aged tables carry six significant digits
    if expected == 0.0:
        return 0.0
    return 0.5 * 10 ** (math.floor(math.log10(abs(expected))) - 5) * 1.001


def cells(lines):
    return [match.group(1) for match in map(CELL_LINE.match, lines) if match]


def compare(kit_file, aged_file, errors):
    with open(kit_file, newline="") as handle:
        kit_lines = handle.readlines()
    with open(aged_file, newline="") as handle:
        aged_lines = handle.readlines()
    name = os.path.basename(aged_file)

    if len(kit_lines) != len(aged_lines):
        errors.append("%s: %d lines, the kit's file has %d" % (name, len(aged_lines), len(kit_lines)))
        return 0

    missing = sorted(set(cells(kit_lines)) - set(cells(aged_lines)))
    if missing:
        errors.append("%s: cells missing: %s" % (name, " ".join(missing)))

    scaled = 0
    wrong = 0
    tables = 0
    library_seen = False
    for number, ((kit_line, first), aged_line) in enumerate(zip(setup.table_lines(kit_lines), aged_lines), 1):
        where = "%s:%d" % (name, number)

        if first is None:
            library = setup.LIBRARY_LINE.match(kit_line)
            if library and not library_seen:
                library_seen = True
                expected = library.group(1) + library.group(2) + "_aged" + library.group(3)
                if aged_line != expected:
                    errors.append("%s: library is not renamed to %s_aged" % (where, library.group(2)))
            elif aged_line != kit_line:
                errors.append("%s: differs from the kit's line, which must stay unchanged" % where)
            continue

        tables += first
        kit_values = [float(value) for value in setup.NUMBER.findall(kit_line)]
        aged_values = [float(value) for value in setup.NUMBER.findall(aged_line)]
        if setup.NUMBER.sub("#", kit_line) != setup.NUMBER.sub("#", aged_line) or len(kit_values) != len(aged_values):
            errors.append("%s: table row has another layout than the kit's" % where)
            continue
        for kit_value, aged_value in zip(kit_values, aged_values):
            expected = kit_value * AGING
            if abs(aged_value - expected) > tolerance(expected):
                wrong += 1
                errors.append("%s: %g is not %g times the kit's %g (expected %.6g)"
                              % (where, aged_value, AGING, kit_value, expected))
        scaled += len(kit_values)

    if not library_seen:
        errors.append("%s: no library statement" % name)
    groups = sum(1 for line in kit_lines if setup.GROUP_START.match(line))
    if tables != groups:
        errors.append("%s: %d tables scaled, the kit's file has %d delay and transition groups" % (name, tables, groups))
    return scaled, wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--aged", default=setup.OUT_DIR, help="folder with the aged Liberty files")
    args = parser.parse_args()

    errors = []
    summary = []
    for kit_file, aged_name in setup.liberty_pairs():
        aged_file = os.path.join(args.aged, aged_name)
        if not os.path.isfile(kit_file):
            errors.append("kit file missing: %s" % kit_file)
            continue
        if not os.path.isfile(aged_file):
            errors.append("aged file missing: %s (run scripts/longlife_setup.py)" % aged_file)
            continue
        scaled, wrong = compare(kit_file, aged_file, errors)
        if wrong:
            summary.append("%s: %d of %d table values are not %g times the kit's" % (aged_name, wrong, scaled, AGING))
        if scaled == 0:
            errors.append("%s: no delay or transition values found" % aged_name)
        else:
            print("check_longlife: %s: %d table values compared" % (aged_name, scaled))

    if errors:
        for line in summary:
            print("check_longlife: FAIL %s" % line)
        for error in errors[:50]:
            print("check_longlife: FAIL %s" % error)
        if len(errors) > 50:
            print("check_longlife: FAIL and %d more" % (len(errors) - 50))
        sys.exit(1)
    print("check_longlife: PASS")


if __name__ == "__main__":
    main()
