#!/usr/bin/env python3
"""Clock wire estimate of the top's tree stage against its routed tree.

Runs scripts/clock_arrivals.tcl on a top build twice: on the routed database with its extracted parasitics,
and on the tree stage's database with placement estimates, once for each candidate clock wire. For each
candidate it prints the mean difference of all clock pin arrivals (estimate minus routed), and the error of
the port registers' arrivals about their own mean, which is what sign-off's port skew judges. The top's
routed_clock_wire in flow/vfe_top/clock.tcl was chosen from this table. Only the slow corner is read.
"""
import argparse
import math
import os
import statistics
import subprocess
import sys
import tempfile

PLATFORM = ("platform", 2.48603e-3, 1.44812e-4)


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
            arrivals[fields[0]] = (fields[1], float(fields[2]), fields[3] == "1")
    if not arrivals:
        sys.exit(f"{path}: no arrivals")
    return arrivals


def run(stage, out, candidates, args):
    env = dict(os.environ, BLOCK="vfe_top", BUILD_DIR=args.build, FLOW_DIR="flow", NUM_THREADS=str(args.threads),
               VIEW_CORNER="slow_1p08V_125C_aged", LONGLIFE_DIR=args.longlife,
               SDC_FILE="constraints/vfe_top/func.sdc", STAGE=stage, OUT=out,
               CANDIDATES=" ".join(f"{name} {r} {c}" for name, r, c in candidates))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                             "scripts/clock_arrivals.tcl"], env=env, capture_output=True, text=True)
    if result.returncode != 0 or "[ERROR" in result.stdout:
        sys.exit(f"openroad on {stage} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("build", help="top build folder with 4_cts.odb, 6_final.odb and 6_final.spef")
    parser.add_argument("longlife", help="folder of the aged libraries")
    parser.add_argument("candidates", nargs="+", help="name:resistance:capacitance per um, in the wire RC units")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    candidates = [PLATFORM]
    for text in args.candidates:
        parts = text.split(":")
        if len(parts) != 3:
            sys.exit(f"candidate {text}: expected name:resistance:capacitance")
        candidates.append((parts[0], float(parts[1]), float(parts[2])))
    for stage in ("4_cts", "6_final"):
        if not os.path.exists(os.path.join(args.build, f"{stage}.odb")):
            sys.exit(f"{args.build}/{stage}.odb does not exist")

    with tempfile.TemporaryDirectory() as scratch:
        out = os.path.join(scratch, "arrivals")
        run("6_final", out, [], args)
        run("4_cts", out, candidates, args)
        routed = read_arrivals(f"{out}_routed.txt")
        print(f"{'wire':10} {'ohm/um':>7} {'fF/um':>6} {'pins':>5} {'bias ns':>8} {'ports':>5} "
              f"{'rms ns':>7} {'worst ns':>8}")
        for name, resistance, capacitance in candidates:
            estimate = read_arrivals(f"{out}_{name}.txt")
            common = [pin for pin in routed if pin in estimate]
            if len(common) < len(routed):
                sys.exit(f"{name}: {len(routed) - len(common)} routed clock pins have no estimate")
            bias = statistics.mean(estimate[pin][1] - routed[pin][1] for pin in common)
            ports = [pin for pin in common if routed[pin][2] and routed[pin][0] == args.clock]
            if not ports:
                sys.exit(f"no port register of {args.clock}")
            mean_estimate = statistics.mean(estimate[pin][1] for pin in ports)
            mean_routed = statistics.mean(routed[pin][1] for pin in ports)
            errors = [(estimate[pin][1] - mean_estimate) - (routed[pin][1] - mean_routed) for pin in ports]
            rms = math.sqrt(sum(error * error for error in errors) / len(errors))
            worst = max(errors, key=abs)
            print(f"{name:10} {resistance * 1e3:7.3f} {capacitance * 1e3:6.3f} {len(common):5d} {bias:+8.3f} "
                  f"{len(ports):5d} {rms:7.3f} {worst:+8.3f}")


if __name__ == "__main__":
    main()
