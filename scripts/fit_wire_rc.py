#!/usr/bin/env python3
"""Wire capacitance per micron by layer, from a routed DEF and its extracted SPEF.

Takes every signal net longer than 100 um with at least 80% of its wire on one layer, and prints the median
capacitance per micron of those nets for each layer, in fF and in the pF of the kit's wire RC table. The
resistance per micron is printed beside it for reference only: it takes in the via stacks, which the
estimate counts apart, so it reads well above the wire's own resistance.
"""
import argparse
import re
import statistics
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def wire_lengths(def_path):
    text = open(def_path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"{def_path}: no NETS section")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lengths = {}
    for chunk in text[start:end].split(";"):
        name = re.search(r"^\s*-\s+(\S+)", chunk)
        if not name or "+ ROUTED" not in chunk:
            continue
        per_layer = dict.fromkeys(LAYERS, 0.0)
        for segment in re.split(r"\+ ROUTED|\bNEW\b", chunk)[1:]:
            tokens = segment.split()
            if not tokens or tokens[0] not in per_layer:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            if len(points) < 2:
                continue
            x, y = int(points[0][0]), int(points[0][1])
            for next_x, next_y in points[1:]:
                new_x = x if next_x == "*" else int(next_x)
                new_y = y if next_y == "*" else int(next_y)
                per_layer[tokens[0]] += (abs(new_x - x) + abs(new_y - y)) / units
                x, y = new_x, new_y
        lengths[name.group(1).replace("\\", "")] = per_layer
    return lengths


def net_parasitics(spef_path):
    names, totals, resistance = {}, {}, {}
    section = None
    net = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                sys.exit(f"{spef_path}: capacitance not in 1 PF")
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, value = line.split()
                names[key] = value.replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                totals[net] = float(total) * 1000.0
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res" and len(line.split()) == 4:
                resistance[net] += float(line.split()[3])
    return totals, resistance


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    arguments = parser.parse_args()
    lengths = wire_lengths(arguments.def_file)
    capacitance, resistance = net_parasitics(arguments.spef_file)
    print(f"{'layer':<10} {'nets':>6} {'ohm/um':>8} {'fF/um':>8}   (ohm/um with vias)")
    for layer in LAYERS:
        ohms, farads = [], []
        for net, per_layer in lengths.items():
            total = sum(per_layer.values())
            if net in capacitance and total > 100 and per_layer[layer] >= 0.8 * total:
                ohms.append(resistance[net] / total)
                farads.append(capacitance[net] / total)
        if not ohms:
            print(f"{layer:<10} {0:>6}")
            continue
        print(f"{layer:<10} {len(ohms):>6} {statistics.median(ohms):>8.3f} {statistics.median(farads):>8.4f}"
              f"   -capacitance {statistics.median(farads) / 1000:.3E}")


if __name__ == "__main__":
    main()
