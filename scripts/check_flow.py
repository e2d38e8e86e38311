#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

# figure: (metric key, bad when, pending key)
# The flow reports no timing after detailed routing, so the route stage judges the slack
# that the global route's repair left.
CHECKS = {
    "route": [
        ("setup slack after the global route (ps)", "globalroute__timing__setup__ws", lambda value: value < 0, "flow_setup"),
        ("hold slack after the global route (ps)", "globalroute__timing__hold__ws", lambda value: value < 0, "flow_hold"),
        ("router violations", "detailedroute__route__drc_errors", lambda value: value > 0, "flow_drc"),
    ],
    "final": [
        ("setup slack (ps)", "finish__timing__setup__ws", lambda value: value < 0, "flow_setup"),
        ("hold slack (ps)", "finish__timing__hold__ws", lambda value: value < 0, "flow_hold"),
        ("slew violations", "finish__timing__drv__max_slew", lambda value: value > 0, "flow_slew"),
        ("capacitance violations", "finish__timing__drv__max_cap", lambda value: value > 0, "flow_capacitance"),
        ("fanout violations", "finish__timing__drv__max_fanout", lambda value: value > 0, "flow_fanout"),
        ("router violations", "detailedroute__route__drc_errors", lambda value: value > 0, "flow_drc"),
    ],
}
METRICS = {"route": ["5_1_grt.json", "5_2_route.json"], "final": ["5_2_route.json", "6_report.json"]}


def read_metrics(folder, stage):
    metrics = {}
    for name in METRICS[stage]:
        path = folder / name
        if not path.is_file():
            sys.exit(f"check_flow: {path} is missing")
        try:
            metrics.update(json.loads(path.read_text()))
        except json.JSONDecodeError as error:
            sys.exit(f"check_flow: {path} is not JSON: {error}")
    return metrics


def read_pending(path):
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", type=pathlib.Path, help="the flow's log folder with the stage metrics")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--prefix", default="", help="prefix of this level's keys in the pending list")
    parser.add_argument("--stage", choices=["route", "final"], default="final",
                        help="route judges the global route's slack and the router, before the final step")
    arguments = parser.parse_args()

    metrics = read_metrics(arguments.logs, arguments.stage)
    pending = read_pending(arguments.pending)
    failed = False
    for label, key, bad, pending_key in CHECKS[arguments.stage]:
        if key not in metrics:
            print(f"FAIL {label}: {key} not reported")
            failed = True
            continue
        value = metrics[key]
        if not isinstance(value, (int, float)):
            print(f"FAIL {label}: {key} is {value!r}, not a number")
            failed = True
        elif not bad(value):
            print(f"pass {label}: {value}")
        elif arguments.prefix + pending_key in pending:
            print(f"open {label}: {value}, listed as {arguments.prefix + pending_key}")
        else:
            print(f"FAIL {label}: {value}, not listed in {arguments.pending}")
            failed = True
    print("FLOW CHECK FAIL" if failed else "FLOW CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
