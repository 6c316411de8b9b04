"""Static IR drop of the slice and the top added per rail, against 3% of the supply."""

import argparse
import json
import re
import sys

SUPPLY_V = 1.2
LIMIT_PCT = 3.0


class ReportError(Exception):
    pass


def rail_drops(path):
    """Worst static drop of each supply net in mV, and the status of the ir check, from a signoff report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError(f"{path} can't be read: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON: {error}")

    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        raise ReportError(f"{path}: the ir check did not run")
    if check.get("status") not in ("pass", "fail", "open"):
        raise ReportError(f"{path}: the ir check did not run to the end (status {check.get('status')})")

    # Each supply net is an item drop/NET, whose text gives the worst drop in mV
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = re.search(r"([0-9.eE+-]+) mV", item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: the drop of {rail} can't be read from '{item.get('text')}'")
        drops[rail] = float(match.group(1))
    if not drops:
        raise ReportError(f"{path}: the ir check gives no drop for any supply net")
    return drops, check["status"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slice_report")
    parser.add_argument("top_report")
    args = parser.parse_args()

    try:
        slice_drops, slice_status = rail_drops(args.slice_report)
        top_drops, top_status = rail_drops(args.top_report)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    limit_mv = SUPPLY_V * LIMIT_PCT * 10.0
    print(f"ir check: slice {slice_status}, top {top_status}")
    print(f"{'rail':<8} {'slice_mv':>9} {'top_mv':>9} {'sum_mv':>9} {'limit_mv':>9}  result")
    failures = 0
    for rail in sorted(set(slice_drops) | set(top_drops)):
        if rail not in slice_drops or rail not in top_drops:
            level = "slice" if rail not in slice_drops else "top"
            print(f"{rail:<8} no drop given by the {level} report  FAIL")
            failures += 1
            continue
        total = slice_drops[rail] + top_drops[rail]
        passed = total <= limit_mv
        failures += not passed
        print(f"{rail:<8} {slice_drops[rail]:9.3f} {top_drops[rail]:9.3f} {total:9.3f} {limit_mv:9.3f}  "
              f"{'PASS' if passed else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
