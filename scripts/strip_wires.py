"""East-west signal wires of the top's south strip, by group, from the routed DEF."""

import argparse
import re
import sys

REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
HORIZONTAL = {"Metal1", "Metal3", "Metal5", "TopMetal2"}
GROUPS = [("results", re.compile(r"res_")), ("configuration", re.compile(r"cfg_"))]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    components = {}
    nets = {}
    connections = {}
    section = None
    net = None
    layer = None
    last = None
    text = open(path).read()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            continue
        elif words[0] == "END":
            section = words[2] if len(words) > 2 and words[2] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") else None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            if "PLACED" in words or "FIXED" in words:
                index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                x, y = float(words[index + 2]), float(words[index + 3])
                components[name] = (master, x / units, y / units, words[index + 5])
        elif section == "NETS" and words[0] == "-":
            net = words[1]
            segments = nets.setdefault(net, [])
            pins = connections.setdefault(net, [])
            head = statement.split("+")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                pins.append((instance, pin))
            layer = None
            last = None
            index = 2
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW"):
                    layer = words[index + 1]
                    last = None
                    index += 2
                    continue
                if word == "RECT":
                    index += 7
                    continue
                if word == "VIRTUAL":
                    last = None
                    index += 1
                    continue
                if word == "(" and layer is None:
                    index = words.index(")", index) + 1
                    continue
                if word == "(":
                    x = words[index + 1]
                    y = words[index + 2]
                    x = last[0] if x == "*" else float(x) / units
                    y = last[1] if y == "*" else float(y) / units
                    if last is not None and layer is not None and y == last[1] and x != last[0]:
                        segments.append((layer, min(x, last[0]), max(x, last[0]), y))
                    last = (x, y)
                    index += 4 if index + 3 < len(words) and words[index + 3] == ")" else 3
                    continue
                index += 1
    if units is None:
        sys.exit("strip_wires: no UNITS in %s" % path)
    return components, nets, connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the slice's and order RAMs' sizes")
    parser.add_argument("--slice", default="vfe_slice")
    parser.add_argument("--ram", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--min-length", type=float, default=20.0, help="east-west run in the strip that counts a net")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    for macro in (args.slice, args.ram):
        if macro not in sizes:
            sys.exit("strip_wires: no size of %s in the LEF files" % macro)
    components, nets, connections = read_def(args.def_file)
    slices = [c for c in components.values() if c[0] == args.slice]
    rams = [c for c in components.values() if c[0] == args.ram]
    if len(slices) != 4 or len(rams) != 2:
        sys.exit("strip_wires: found %d slices and %d order RAMs" % (len(slices), len(rams)))
    if not any(nets.values()):
        sys.exit("strip_wires: no routed segment in %s" % args.def_file)

    south = max(y + sizes[args.ram][1] for _, _, y, _ in rams)
    north = min(y for _, _, y, _ in slices)
    west = min(x for _, x, _, _ in slices)
    east = max(x + sizes[args.slice][0] for _, x, _, _ in slices)
    middle = (west + east) / 2.0
    print("south strip: y %.2f to %.2f um (%.2f um), slice row x %.2f to %.2f um" % (south, north, north - south, west, east))

    # Groups start at the slices' pins and follow repeaters, so a buffered bus stays in its group
    labels = {}
    by_instance = {}
    for name, pins in connections.items():
        for instance, pin in pins:
            by_instance.setdefault(instance, []).append(name)
            if components.get(instance, ("",))[0] == args.slice:
                group = next((label for label, pattern in GROUPS if pattern.match(pin)), None)
                if group:
                    labels[name] = group
    queue = list(labels)
    while queue:
        name = queue.pop()
        for instance, pin in connections.get(name, []):
            if not REPEATER.match(components.get(instance, ("",))[0]):
                continue
            for other in by_instance.get(instance, []):
                if other not in labels:
                    labels[other] = labels[name]
                    queue.append(other)

    cuts = [west + step * 10.0 for step in range(int((east - west) / 10.0) + 1)]
    cut_counts = [{} for _ in cuts]
    counts = {}
    for name, segments in nets.items():
        inside = [s for s in segments if south <= s[3] <= north and s[0] in HORIZONTAL]
        length = sum(s[2] - s[1] for s in inside)
        if length < args.min_length:
            continue
        group = labels.get(name, "others")
        for cut in range(len(cuts)):
            if any(s[1] <= cuts[cut] <= s[2] for s in inside):
                cut_counts[cut][group] = cut_counts[cut].get(group, 0) + 1
        crossing = any(s[1] <= middle <= s[2] for s in inside)
        row = counts.setdefault(group, [0, 0, 0.0, {}])
        row[0] += 1
        row[1] += crossing
        row[2] += length
        for segment in inside:
            row[3][segment[0]] = row[3].get(segment[0], 0.0) + segment[2] - segment[1]

    print("%-14s %6s %9s %10s  %s" % ("group", "nets", "at middle", "length_um", "length by layer"))
    total = [0, 0, 0.0]
    for group in ("results", "configuration", "others"):
        nets_in, crossing, length, layers = counts.get(group, [0, 0, 0.0, {}])
        total = [total[0] + nets_in, total[1] + crossing, total[2] + length]
        by_layer = " ".join("%s %.0f" % (layer, layers[layer]) for layer in sorted(layers))
        print("%-14s %6d %9d %10.0f  %s" % (group, nets_in, crossing, length, by_layer))
    print("%-14s %6d %9d %10.0f" % ("total", total[0], total[1], total[2]))
    busiest = max(range(len(cuts)), key=lambda cut: sum(cut_counts[cut].values()))
    print("busiest cut at x %.0f um: %d nets (%s)" % (cuts[busiest], sum(cut_counts[busiest].values()),
          ", ".join("%s %d" % (group, cut_counts[busiest].get(group, 0)) for group in ("results", "configuration", "others"))))
    for group in ("results", "configuration"):
        peak = max(range(len(cuts)), key=lambda cut: cut_counts[cut].get(group, 0))
        print("most %s nets on one cut: %d at x %.0f um" % (group, cut_counts[peak].get(group, 0), cuts[peak]))


if __name__ == "__main__":
    main()
