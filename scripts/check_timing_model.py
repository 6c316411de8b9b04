"""Compare a level's Liberty model with timing of the routed level at the same ports, both with the derates."""

import argparse
import collections
import os
import re
import subprocess
import sys

GROUPS = {
    "vfe_top": [("fill", r"fill_"), ("vector", r"vec_"), ("B-mode", r"bmode_"), ("AHB", r"ahb_|rst_ahb_n"),
                ("scan", r"scan_"), ("core reset", r"rst_core_n")],
    "vfe_slice": [("lane", r"lane_"), ("result", r"res_"), ("configuration", r"cfg_"), ("scan", r"scan_"),
                  ("core reset", r"rst_core_n")],
}
INPUTS = [("setup", "input"), ("hold", "input")]
BOTH = [("setup", "input"), ("setup", "output"), ("hold", "input")]
REQUIRED = {
    "vfe_top": [("fill", BOTH), ("vector", BOTH), ("B-mode", BOTH), ("AHB", BOTH), ("scan", BOTH)],
    "vfe_slice": [("lane", INPUTS), ("configuration", INPUTS), ("result", BOTH)],
}


def model_ports(model):
    text = open(model).read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        sys.exit("check_timing_model: FAIL no cell in %s" % model)
    ports = re.findall(r"\n\s*pin\(\"?([^\")]+)\"?\)\s*\{\s*direction\s*:\s*(\w+);", text)
    if not ports:
        sys.exit("check_timing_model: FAIL no pins in %s" % model)
    return cell.group(1), [(name, direction) for name, direction in ports
                           if direction in ("input", "output") and name not in ("VDD", "VSS")]


def write_wrapper(cell, ports, path):
    buses = collections.OrderedDict()
    for name, direction in ports:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    lines = ["module %s_model (%s);" % (cell, ", ".join(buses))]
    for base, (direction, indexes) in buses.items():
        width = "[%d:%d] " % (max(indexes), min(indexes)) if indexes else ""
        lines.append("  %s %s%s;" % (direction, width, base))
    lines.append("  %s u_model (%s);" % (cell, ", ".join(".%s(%s)" % (base, base) for base in buses)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_sta(args, source, table, extra):
    env = dict(os.environ, SOURCE=source, TABLE=table, **extra)
    log = table + ".log"
    with open(log, "w") as handle:
        result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 os.path.join(os.path.dirname(os.path.abspath(__file__)), "timing_model_ports.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0 or not os.path.isfile(table):
        print(open(log).read()[-2000:])
        sys.exit("check_timing_model: FAIL the %s session stopped (%s)" % (source, log))
    figures = {}
    for number, line in enumerate(open(table), 1):
        words = line.split()
        if len(words) != 3:
            sys.exit("check_timing_model: FAIL unparsed line %d of %s: %s" % (number, table, line.strip()))
        figures[words[0]] = tuple(None if word == "-" else float(word) for word in words[1:])
    return figures


def group_of(level, port):
    return next((name for name, pattern in GROUPS[level] if re.match(pattern, port)), "other")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(GROUPS), default="vfe_top")
    parser.add_argument("--model", required=True, help="the level's Liberty at one corner")
    parser.add_argument("--corner", required=True, help="the corner of the routed level's timing")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--slice-views", help="the slice's views, for the top")
    parser.add_argument("--longlife", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if args.level == "vfe_top" and not args.slice_views:
        sys.exit("check_timing_model: FAIL the top needs --slice-views")
    os.makedirs(args.work, exist_ok=True)
    cell, ports = model_ports(args.model)
    wrapper = os.path.join(args.work, "model_wrapper.v")
    write_wrapper(cell, ports, wrapper)
    model = run_sta(args, "model", os.path.join(args.work, "model_ports.txt"),
                    {"LEVEL": args.level, "CORNER": args.corner, "MODEL": args.model, "WRAPPER": wrapper})
    flat = run_sta(args, "flat", os.path.join(args.work, "flat_ports.txt"),
                   {"LEVEL": args.level, "CORNER": args.corner, "NETLIST": args.netlist, "SPEF": args.spef,
                    "SLICE_VIEWS": args.slice_views or "", "LONGLIFE_DIR": args.longlife})

    # Output hold is printed and not judged: write_timing_model gives each output one clock-to-output arc, the
    # latest, so the model cannot show how early an output changes.
    directions = dict(ports)
    kinds = [("setup", 0, "input"), ("setup", 0, "output"), ("hold", 1, "input"), ("hold", 1, "output")]
    judged = {("setup", "input"), ("setup", "output"), ("hold", "input")}
    faults = []
    worst = collections.OrderedDict()
    for port in sorted(set(model) | set(flat)):
        if port not in model or port not in flat:
            faults.append("%s: in the %s timing only" % (port, "model's" if port in model else "routed level's"))
            continue
        for check, index, direction in kinds:
            if directions.get(port) != direction:
                continue
            ours, theirs = model[port][index], flat[port][index]
            if ours is None and theirs is None:
                continue
            key = (group_of(args.level, port), check, direction)
            row = worst.setdefault(key, [0, 0.0, ""])
            row[0] += 1
            if ours is None or theirs is None:
                faults.append("%s: %s slack %s in the model, %s on the routed level" % (port, check, ours, theirs))
                continue
            difference = ours - theirs
            if abs(difference) >= abs(row[1]):
                row[1:] = [difference, port]
            if (check, direction) in judged and abs(difference) > args.tolerance:
                faults.append("%s: %s slack %.3f ns in the model, %.3f ns on the routed level" % (port, check, ours, theirs))

    print("check_timing_model: %s against the routed %s at %s with the derates, tolerance %.0f ps" % (
        os.path.basename(args.model), args.level, args.corner, args.tolerance * 1000))
    text = open(args.model).read()
    for clock in re.findall(r"\n\s*pin\(\"?(clk_\w+)\"?\)", text):
        body = text[text.index('pin("%s")' % clock):]
        body = body[:body.index("\n    }")]
        delays = dict(re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-\d.]+)\"\)", body))
        print("check_timing_model: %s insertion in the model: min %s ns, max %s ns" % (
            clock, delays.get("min", "none"), delays.get("max", "none")))
        if len(delays) != 2:
            faults.append("%s: the model has no clock tree path for its insertion" % clock)
        elif float(delays["min"]) > float(delays["max"]):
            print("check_timing_model: note: %s has its min insertion above its max" % clock)
    print("check_timing_model: %-11s %-6s %-7s %5s %11s  %s" % ("ports", "check", "arcs", "count", "model-flat", "worst at"))
    for check, index, direction in kinds:
        for name, pattern in GROUPS[args.level] + [("other", "")]:
            key = (name, check, direction)
            if key not in worst:
                continue
            count, difference, port = worst[key]
            note = "" if (check, direction) in judged else "  (not judged, the model has only the latest arc)"
            print("check_timing_model: %-11s %-6s %-7s %5d %8.3f ns  %s%s" % (name, check, direction, count, difference, port, note))
    for name, needed in REQUIRED[args.level]:
        for check, direction in needed:
            if (name, check, direction) not in worst:
                faults.append("%s ports: no %s arc at any %s" % (name, check, direction))
    for fault in faults[:30]:
        print("check_timing_model: FAIL %s" % fault)
    if len(faults) > 30:
        print("check_timing_model: FAIL and %d more" % (len(faults) - 30))
    if faults:
        sys.exit(1)
    print("check_timing_model: PASS")


if __name__ == "__main__":
    main()
