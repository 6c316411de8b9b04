#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist of vfe_slice or vfe_top."""

import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vfe_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
SLICES = 4
WINDOW = 512
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 600


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(2)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not on PATH")
    if result.returncode != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]), end="")
        fail(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")


def read_chains(path):
    if not path.is_file():
        fail(f"{path} is missing")
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                chains[int(fields[0])] = (fields[1], int(fields[2]))
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def load_trace(path, chains):
    rows = [line.split() for line in open(path)]
    scan_in = np.array([list(row[0]) for row in rows])
    scan_out = np.array([list(row[1]) for row in rows])
    # Trace columns run from the highest port down to port 0
    return scan_in[:, ::-1][:, :chains], scan_out[:, ::-1][:, :chains]


def measured_delay(scan_in, scan_out, longest):
    cycles = len(scan_in)
    start = cycles - WINDOW
    for delay in range(1, longest + 1):
        if np.array_equal(scan_out[start:], scan_in[start - delay:cycles - delay]):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift random data through every scan chain of a routed netlist.")
    parser.add_argument("level", choices=["vfe_slice", "vfe_top"])
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"), help="flow build folder")
    parser.add_argument("--netlist", help="netlist of the level (default BUILD/LEVEL/6_final.v)")
    parser.add_argument("--chains", help="chain report of the level (default BUILD/LEVEL/reports/scan_chains.txt)")
    parser.add_argument("--slice-netlist", help="netlist of vfe_slice for the top")
    parser.add_argument("--slice-chains", help="chain report of vfe_slice for the top")
    parser.add_argument("--out", help="work folder (default BUILD/sim/scan_LEVEL)")
    parser.add_argument("--break-chain", type=int, help="swap the scan inputs of this chain's first and last flops")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    build = Path(args.build)
    level = args.level
    netlist = Path(args.netlist or build / level / "6_final.v")
    chain_report = Path(args.chains or build / level / "reports" / "scan_chains.txt")
    slice_netlist = Path(args.slice_netlist or build / "vfe_slice" / "6_final.v")
    slice_report = Path(args.slice_chains or build / "vfe_slice" / "reports" / "scan_chains.txt")
    out = Path(args.out or build / "sim" / f"scan_{level}")
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in [netlist, CELL_LIBERTY] + (SRAM_MODELS + [slice_netlist] if level == "vfe_top" else []):
        if not path.is_file():
            fail(f"{path} is missing")

    # Expected chains by port
    expected = {}
    if level == "vfe_top":
        slice_chains = read_chains(slice_report)
        for index in range(SLICES):
            for chain, (clock, flops) in slice_chains.items():
                expected[len(slice_chains) * index + chain] = (clock, flops)
    expected.update(read_chains(chain_report))
    ports = sorted(expected)
    if ports != list(range(len(ports))):
        fail(f"chain ports {ports} are not numbered from 0 without gaps")
    out.mkdir(parents=True, exist_ok=True)

    # Cell models
    # Flops and latches come from the Liberty functions, and the clock gate, which the Liberty reader
    # leaves out, from our own model.
    cell_models = out / "sg13g2_cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cell_models}"],
        out / "models.log", 300)
    models = [cell_models, ROOT / "tb" / "clock_gate_cell.v"]
    if level == "vfe_top":
        models += SRAM_MODELS

    netlists = [netlist] if level == "vfe_slice" else [slice_netlist, netlist]
    if args.break_chain is not None:
        faulty = out / f"{level}_broken_chain_{args.break_chain}.v"
        design = vfe_netlist.Design([netlist], models)
        chain = design.trace_chain(level, args.break_chain)
        if chain["error"] or len(chain["flops"]) < 2:
            fail(f"chain {args.break_chain} cannot be traced in {netlist}: {chain['error']}")
        first, last = chain["flops"][0], chain["flops"][-1]
        faulty.write_text(vfe_netlist.swap_scan_inputs(netlist.read_text(), first, last))
        print(f"planted fault: chain {args.break_chain} has the scan inputs of {first} and {last} swapped")
        netlists[-1] = faulty

    # Chains and clock gates in the netlist
    started = time.time()
    design = vfe_netlist.Design(netlists, models)
    traced = {port: design.trace_chain(level, port) for port in ports}
    all_gates = set()
    for instance, cell in design.modules[level].cells.items():
        if vfe_netlist.CLOCK_GATE.match(cell):
            all_gates.add(instance)
        elif cell in design.modules:
            all_gates.update(f"{instance}/{gate}" for gate, inner in design.modules[cell].cells.items()
                             if vfe_netlist.CLOCK_GATE.match(inner))
    trace_seconds = time.time() - started

    # Build
    started = time.time()
    binary = out / "obj" / "scan_shift"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-O1", "-CFLAGS", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL",
               "--top-module", "scan_shift_tb", "-Mdir", str(out / "obj"), "-o", "scan_shift"]
    if level == "vfe_top":
        command.append("-DTOP_LEVEL")
    command += [str(path) for path in models + netlists] + [str(ROOT / "tb" / "scan_shift_tb.sv")]
    run(command, out / "build.log", BUILD_TIMEOUT_S)
    build_seconds = time.time() - started

    # Two runs from different random initial states
    # Verilator has no X, so a bit that still depends on the power-up state shows as a difference
    # between the runs. The scan data are the same in both.
    started = time.time()
    longest = max(flops for _, flops in expected.values())
    longest += longest // 4 + 16
    cycles = longest + WINDOW
    traces = []
    for state in (1, 2):
        trace = out / f"trace_{state}.txt"
        if trace.exists():
            trace.unlink()
        run([str(binary), f"+cycles={cycles}", f"+trace={trace}", "+seed=5", f"+verilator+seed+{state}",
             "+verilator+rand+reset+2"], out / f"run_{state}.log", RUN_TIMEOUT_S)
        if not trace.is_file() or sum(1 for _ in open(trace)) != cycles:
            fail(f"{trace} is incomplete")
        traces.append(load_trace(trace, len(ports)))
    run_seconds = time.time() - started
    if not np.array_equal(traces[0][0], traces[1][0]):
        fail("the two runs shifted different data")

    # Results
    scan_in, scan_out = traces[0]
    lines = [f"{level} scan shift of {' and '.join(map(str, netlists))} ({cycles} cycles at 50 ns)",
             f"{'port':>4}  {'clock':<8} {'expected':>8} {'traced':>7} {'gated':>6} {'measured':>8} {'unknown':>7}  result"]
    passed = 0
    gates_seen = set()
    for port in ports:
        clock, flops = expected[port]
        chain = traced[port]
        delay = measured_delay(scan_in[:, port], scan_out[:, port], longest)
        unknown = int(np.count_nonzero(traces[0][1][flops:, port] != traces[1][1][flops:, port]))
        good = delay == flops and unknown == 0
        passed += good
        if good and not chain["error"]:
            gates_seen |= chain["gates"]
        traced_text = str(chain["members"]) if not chain["error"] else "open"
        lines.append(f"{port:>4}  {clock:<8} {flops:>8} {traced_text:>7} {chain['gated']:>6} "
                     f"{delay if delay else 'none':>8} {unknown:>7}  {'PASS' if good else 'FAIL'}")
        if chain["error"]:
            lines.append(f"      trace: {chain['error']}")

    # A clock gate is shown to pass the clock in shift mode when a passing chain runs through a flop behind it
    gates_pass = len(all_gates) > 0 and gates_seen >= all_gates
    lines.append(f"time: structure {trace_seconds:.0f} s, build {build_seconds:.0f} s, two runs {run_seconds:.1f} s")
    verdict = "PASS" if passed == len(ports) and gates_pass else "FAIL"
    lines.append(f"SUMMARY {level} scan shift: {passed} of {len(ports)} chains pass, "
                 f"{len(gates_seen & all_gates)} of {len(all_gates)} clock gates shown to pass the clock, {verdict}")
    report = "\n".join(lines)
    print(report)
    (out / "scan_shift.txt").write_text(report + "\n")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
