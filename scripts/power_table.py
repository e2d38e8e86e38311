#!/usr/bin/env python3
import argparse
import json
import re
import sys

GROUPS = {"Clock": "clock", "Sequential": "sequential", "Combinational": "combinational", "Macro": "macro"}
PARTS = ["internal", "switching", "leakage", "total"]


def arguments():
    parser = argparse.ArgumentParser(
        description="Instance power table and power figures from the layout tool's power reports.")
    parser.add_argument("--cells", required=True, help="instance and cell of every instance, tab-separated")
    parser.add_argument("--instances", required=True, help="power of every instance, as JSON")
    parser.add_argument("--totals", required=True, help="power by group, as JSON")
    parser.add_argument("--annotation", required=True, help="activity annotation report")
    parser.add_argument("--table", required=True, help="instance table to write")
    parser.add_argument("--figures", required=True, help="figures to write, as JSON")
    return parser.parse_args()


class ReportError(Exception):
    pass


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                raise ReportError(f"{path} line {number}: '{line.strip()[:60]}' is not an instance and a cell")
            cells[fields[0]] = fields[1]
    if not cells:
        raise ReportError(f"{path} holds no instance")
    return cells


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"{path}: {error}")


def unannotated_pins(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^unannotated\s+(\d+)\s*$", text, flags=re.M)
    if not match:
        raise ReportError(f"{path} has no count of unannotated pins")
    return int(match.group(1))


def main():
    options = arguments()
    try:
        cells = read_cells(options.cells)
        instances = read_json(options.instances)
        totals = read_json(options.totals)
        unannotated = unannotated_pins(options.annotation)
        if not isinstance(instances, list):
            raise ReportError(f"{options.instances} is not a list of instances")
        rows = {}
        for item in instances:
            if not isinstance(item, dict) or "name" not in item or any(
                    not isinstance(item.get(part), (int, float)) for part in PARTS):
                raise ReportError(f"{options.instances}: entry {str(item)[:80]} lacks a name or a figure")
            name = item["name"].replace("\\", "")
            if name in rows:
                raise ReportError(f"{options.instances}: instance {name} given twice")
            rows[name] = [float(item[part]) for part in PARTS]
        figures = {}
        for group, key in GROUPS.items():
            if group not in totals or "total" not in totals[group]:
                raise ReportError(f"{options.totals} has no total for {group}")
            figures[f"{key}_power_mw"] = float(totals[group]["total"]) * 1e3
        figures["power_mw"] = float(totals["Total"]["total"]) * 1e3
    except (ReportError, KeyError, TypeError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2

    missing = sorted(set(cells) - set(rows))
    extra = sorted(set(rows) - set(cells))
    if missing or extra:
        examples = ", ".join((missing + extra)[:3])
        print(f"ERROR: the power report misses {len(missing)} instances of the design and names {len(extra)} "
              f"that the design lacks, such as {examples}")
        return 1
    if unannotated:
        print(f"ERROR: {unannotated} pins have no activity from the simulation ({options.annotation})")
        return 1

    with open(options.table, "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell in cells.items():
            values = rows[name]
            handle.write(f"{name}\t{cell}\t" + "\t".join(f"{value:.6e}" for value in values) + "\n")
    with open(options.figures, "w") as handle:
        json.dump(figures, handle, indent=1)
        handle.write("\n")
    standard = figures["power_mw"] - figures["macro_power_mw"]
    print(f"wrote {options.table}: {len(cells):,} instances, standard cells {standard:.3f} mW "
          f"(clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
          f"combinational {figures['combinational_power_mw']:.3f}), macros {figures['macro_power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
