#!/usr/bin/env python3
"""Antenna ratios of a GDS under the kit's deck, with diffusion protecting only the layers where it is joined."""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck counts a net as protected once any diffusion joins it, even a driver that only a higher
# metal reaches. This copy counts a layer's metal as protected only where at least 0.16 um2 of diffusion
# (a diode or a driver) is already joined at that layer, and judges every other net by the deck's own
# cumulative ratios.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"ERROR antenna_strict: {message}")
    sys.exit(2)


def write_deck(kit_deck, deck):
    if not os.path.isfile(kit_deck):
        fail(f"no deck at {kit_deck}")
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: match.expand(replacement), text)
        if count == 0:
            fail(f"the kit's deck has no '{pattern}', so it can't be made strict")
    rule_dir = os.path.dirname(kit_deck)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{rule_dir}'", text, flags=re.M)
    if count != 1:
        fail("the kit's deck sets script_dir other than once")
    with open(deck, "w") as handle:
        handle.write(text)


def read_items(report):
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")
    root = ElementTree.parse(report).getroot()
    gates = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shape = [value for value in values if value.startswith("polygon: ")]
        ratios = [re.match(r"\[#(sum_\w+|\w+_ratio)\] float: (\S+)$", value) for value in values]
        if not category.startswith("Ant.") or len(shape) != 1:
            fail(f"unparsed item in category '{category}': {values[:2]}")
        points = [tuple(map(float, point.split(","))) for point in shape[0][len("polygon: ("):-1].split(";")]
        x = min(point[0] for point in points)
        y = min(point[1] for point in points)
        cumulative = [float(match.group(2)) for match in ratios if match and match.group(1).startswith("sum_")]
        gate = gates.setdefault((x, y), {"rules": set(), "ratio": 0.0})
        gate["rules"].add(category)
        gate["ratio"] = max([gate["ratio"]] + cumulative)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("work")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    # The deck reads a relative report path from the layout's folder, so every path is made absolute.
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    kit_deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    write_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    log = os.path.join(args.work, "antenna_strict.log")
    with open(log, "w") as handle:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.topcell}",
                              "-rd", f"report={report}"], stdout=handle, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        fail(f"klayout stopped with exit code {run.returncode}, see {log}")
    gates = read_items(report)

    print(f"deck      {kit_deck}, protection by antenna diodes only")
    print(f"layout    {args.gds} ({args.topcell})")
    for (x, y), gate in sorted(gates.items()):
        print(f"gate at {x:.2f} {y:.2f} um: cumulative ratio {gate['ratio']:.1f}, rules {' '.join(sorted(gate['rules']))}")
    if gates:
        worst = max(gate["ratio"] for gate in gates.values())
        print(f"FAIL antenna_strict {len(gates)} gates over the deck's limits, cumulative ratio up to {worst:.1f}")
        sys.exit(1)
    print("PASS antenna_strict 0 gates over the deck's limits")


if __name__ == "__main__":
    main()
