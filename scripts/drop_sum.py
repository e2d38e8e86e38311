#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

# Each copy of the pair sees its own drop on top of the top's drop at its supply pins, so
# the sum per net is what its cells see. The high pair's VDD pins are the top's VDD_SW.
COPIES = {"u_pair_low": {"VDD": "VDD", "VSS": "VSS"}, "u_pair_high": {"VDD": "VDD_SW", "VSS": "VSS"}}
GROUNDS = {"VSS"}


def pair_drops(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{report_path} holds no finished ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"unparsed ir item in {report_path}: {item.get('text')}")
        drops[match.group(1)] = float(value.group(1))
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise ValueError(f"{report_path} gives no drop for the pair's {net}")
    return drops


def top_drops_at_pins(ir_folder, volts):
    drops = {}
    for copy, nets in COPIES.items():
        for pin, net in nets.items():
            path = os.path.join(ir_folder, f"{net}.voltage.csv")
            worst = None
            with open(path, newline="") as handle:
                for row in csv.DictReader(handle):
                    if row["Instance"] != copy or row["Terminal"] != pin:
                        continue
                    voltage = float(row["Voltage"])
                    drop = voltage if net in GROUNDS else volts - voltage
                    worst = drop if worst is None else max(worst, drop)
            if worst is None:
                raise ValueError(f"{path} has no node of {copy}/{pin}")
            drops[(copy, net)] = 100.0 * worst / volts
    return drops


def main():
    parser = argparse.ArgumentParser(description="Drop of each net added over the pair and the top.")
    parser.add_argument("pair_report", help="the pair's sign-off report.json")
    parser.add_argument("top_ir", help="the top's sign-off ir folder")
    parser.add_argument("--volts", type=float, default=0.7, help="supply of the drop analysis")
    parser.add_argument("--limit", type=float, default=2.4, help="largest sum, percent of the supply")
    options = parser.parse_args()

    try:
        pair = pair_drops(options.pair_report)
        top = top_drops_at_pins(options.top_ir, options.volts)
    except (OSError, KeyError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2

    failures = 0
    print(f"{'copy':12s} {'net':7s} {'pair %':>8s} {'top %':>8s} {'sum %':>8s}")
    for copy, nets in COPIES.items():
        for pin, net in nets.items():
            total = pair[pin] + top[(copy, net)]
            verdict = "ok" if total <= options.limit else "OVER"
            failures += total > options.limit
            print(f"{copy:12s} {net:7s} {pair[pin]:8.3f} {top[(copy, net)]:8.3f} {total:8.3f} {verdict}")
    print(f"DROP SUM {'FAIL' if failures else 'PASS'} (limit {options.limit}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
