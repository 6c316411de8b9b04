"""Compare the top's abstract LEF with the routed top's DEF."""

import argparse
import re
import sys

BLOCKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
STRAPS = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Edges of the ports, as the floorplan gives them
EDGES = [(r"fill_", "north"), (r"(vec|ahb|scan)_|test_mode$|clk_ahb$|rst_ahb_n$", "south"),
         (r"bmode_in\[", "west"), (r"clk_core$|rst_core_n$", "west"), (r"bmode_out\[", "east")]

# Microns in the LEF carry three decimals, so a place agrees within half a nanometre.
EPSILON = 0.0005


def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": {}}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        words = raw.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
        elif key == "END" and len(words) == 2 and section == "pin" and words[1] in macro["pins"]:
            section = None
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif key == "RECT" and section in ("pin", "obs"):
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["rects"].append((layer, rect))
            else:
                macro["obs"].setdefault(layer, []).append(rect)
    return macro


def orient(point, orientation):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def read_def(path):
    design = {"die": None, "pins": {}, "straps": {}, "signal_straps": 0, "units": None}
    statements = []
    section = None
    current = []
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif line.startswith("PINS "):
                section = "PINS"
            elif line.startswith("SPECIALNETS "):
                section = "SPECIALNETS"
            elif line.startswith("NETS "):
                section = "NETS"
            elif line.startswith("END ") and section and line.split()[1] == section:
                section = None
            elif section:
                if section == "NETS":
                    if re.search(r"\b%s\b" % STRAPS, line):
                        design["signal_straps"] += 1
                    continue
                current.append(line)
                if line.endswith(";"):
                    statements.append((section, " ".join(current)))
                    current = []
    scale = design["units"]
    if scale is None or design["die"] is None:
        sys.exit("check_abstract: FAIL %s has no UNITS or DIEAREA" % path)
    for section, text in statements:
        name = text.split()[1]
        if section == "PINS":
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if not placed or not shapes:
                design["pins"][name] = None
                continue
            origin = (int(placed.group(1)), int(placed.group(2)))
            rects = []
            for layer, *values in shapes:
                corners = [orient((int(values[0]), int(values[1])), placed.group(3)),
                           orient((int(values[2]), int(values[3])), placed.group(3))]
                xs = sorted(origin[0] + corner[0] for corner in corners)
                ys = sorted(origin[1] + corner[1] for corner in corners)
                rects.append((layer, (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)))
            design["pins"][name] = {"direction": direction.group(1) if direction else None, "rects": rects}
        elif name in SUPPLIES:
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", text):
                if layer != STRAPS:
                    continue
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = int(width) / 2
                xs = sorted((int(x0), int(x1)))
                ys = sorted((int(y0), int(y1)))
                if ys[0] == ys[1]:
                    rect = (xs[0], ys[0] - half, xs[1], ys[1] + half)
                else:
                    rect = (xs[0] - half, ys[0], xs[1] + half, ys[1])
                design["straps"].setdefault(name, []).append(tuple(value / scale for value in rect))
    return design


def covered_area(rects):
    """Area of the union of rectangles, band by band."""
    edges = sorted({rect[1] for rect in rects} | {rect[3] for rect in rects})
    area = 0.0
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] < top - EPSILON and rect[3] > bottom + EPSILON)
        length = 0.0
        reach = None
        for left, right in spans:
            if reach is None or left > reach:
                length += right - left
                reach = right
            elif right > reach:
                length += right - reach
                reach = right
        area += length * (top - bottom)
    return area


def inside(inner, outer):
    return (inner[0] >= outer[0] - EPSILON and inner[1] >= outer[1] - EPSILON
            and inner[2] <= outer[2] + EPSILON and inner[3] <= outer[3] + EPSILON)


def edge(rect, die):
    sides = [side for side, touches in (("west", rect[0] <= die[0] + EPSILON), ("south", rect[1] <= die[1] + EPSILON),
                                        ("east", rect[2] >= die[2] - EPSILON), ("north", rect[3] >= die[3] - EPSILON))
             if touches]
    return sides[0] if len(sides) == 1 else None


def same(first, second):
    return all(abs(a - b) <= EPSILON for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    faults = []

    # Die
    x0, y0, x1, y1 = design["die"]
    scale = design["units"]
    die = (x0 / scale, y0 / scale, x1 / scale, y1 / scale)
    if lef["size"] is None:
        faults.append("size: the LEF has no SIZE")
    elif die[0] != 0 or die[1] != 0 or not same(lef["size"], (die[2], die[3])):
        faults.append("size: LEF %g x %g, DEF die %s" % (lef["size"] + (die,)))
    print("check_abstract: die %.3f x %.3f" % (die[2], die[3]))

    # Signal pins
    signal_pins = {name: pin for name, pin in design["pins"].items() if name not in SUPPLIES}
    for name, pin in sorted(signal_pins.items()):
        if pin is None:
            faults.append("pin %s: not placed in the DEF" % name)
            continue
        if name not in lef["pins"]:
            faults.append("pin %s: missing from the LEF" % name)
            continue
        abstract = lef["pins"][name]
        if abstract["direction"] != pin["direction"]:
            faults.append("pin %s: direction %s in the LEF, %s in the DEF" % (name, abstract["direction"], pin["direction"]))
        pairs = list(zip(sorted(abstract["rects"]), sorted(pin["rects"])))
        if len(abstract["rects"]) != len(pin["rects"]) or not all(
                layer == other and same(rect, other_rect) for (layer, rect), (other, other_rect) in pairs):
            faults.append("pin %s: %s in the LEF, %s in the DEF" % (name, abstract["rects"], pin["rects"]))
    sides = {}
    for name, pin in sorted(lef["pins"].items()):
        if name in SUPPLIES:
            continue
        wanted = next((side for pattern, side in EDGES if re.match(pattern, name)), None)
        found = {edge(rect, die) for layer, rect in pin["rects"]}
        if wanted is None:
            faults.append("pin %s: no edge is given for it" % name)
        elif found != {wanted}:
            faults.append("pin %s: on %s, not on the %s edge" % (name, " ".join(sorted(map(str, found))), wanted))
        else:
            sides[wanted] = sides.get(wanted, 0) + 1
    print("check_abstract: pins by edge: %s" % ", ".join("%s %d" % item for item in sorted(sides.items())))
    extra = sorted(set(lef["pins"]) - set(design["pins"]))
    for name in extra:
        faults.append("pin %s: in the LEF, not in the DEF" % name)
    print("check_abstract: %d signal pins compared" % len(signal_pins))

    # Supply pins
    for name, use in SUPPLIES.items():
        straps = design["straps"].get(name, [])
        if not straps:
            faults.append("supply %s: no %s straps in the DEF" % (name, STRAPS))
            continue
        if name not in lef["pins"]:
            faults.append("supply %s: missing from the LEF" % name)
            continue
        pin = lef["pins"][name]
        if pin["use"] != use:
            faults.append("supply %s: USE %s, not %s" % (name, pin["use"], use))
        layers = sorted({layer for layer, rect in pin["rects"]} - {STRAPS})
        if layers:
            faults.append("supply %s: shapes on %s" % (name, " ".join(layers)))
        rects = [rect for layer, rect in pin["rects"] if layer == STRAPS]
        for strap in straps:
            if not any(inside(strap, rect) for rect in rects):
                faults.append("supply %s: strap %s is not a pin" % (name, strap))
        for rect in rects:
            if not any(inside(rect, strap) for strap in straps):
                faults.append("supply %s: pin shape %s lies off the straps" % (name, rect))
        print("check_abstract: %s has %d %s straps" % (name, len(straps), STRAPS))
    if design["signal_straps"]:
        faults.append("%s: %d signal wires in the DEF, where only straps may be" % (STRAPS, design["signal_straps"]))

    # Blockages
    # On each blocked layer the blockages and the pins together must cover the die exactly once.
    die_area = die[2] * die[3]
    for layer in BLOCKED:
        blockages = lef["obs"].get(layer, [])
        pins = [rect for pin in lef["pins"].values() for pin_layer, rect in pin["rects"] if pin_layer == layer]
        if any(not inside(rect, die) for rect in pins):
            faults.append("obs %s: a pin lies outside the die" % layer)
        if not blockages:
            faults.append("obs %s: no blockage" % layer)
            continue
        blocked = covered_area(blockages)
        total = covered_area(blockages + pins)
        open_area = die_area - total
        overlap = blocked + covered_area(pins) - total
        if open_area > 1e-3:
            faults.append("obs %s: %.3f um2 of the die is neither blocked nor a pin" % (layer, open_area))
        if overlap > 1e-3:
            faults.append("obs %s: %.3f um2 of pins lie under blockages" % (layer, overlap))
        if any(not inside(rect, die) for rect in blockages):
            faults.append("obs %s: blockage outside the die" % layer)
    for layer in sorted(set(lef["obs"]) - set(BLOCKED)):
        faults.append("obs %s: blocked, but the chip may route there" % layer)
    print("check_abstract: blockages on %s" % " ".join(layer for layer in BLOCKED if layer in lef["obs"]))

    for fault in faults[:40]:
        print("check_abstract: FAIL %s" % fault)
    if len(faults) > 40:
        print("check_abstract: FAIL and %d more" % (len(faults) - 40))
    if faults:
        sys.exit(1)
    print("check_abstract: PASS")


if __name__ == "__main__":
    main()
