#!/usr/bin/env python3
"""Worst setup endpoints of a placed trial, grouped by unit and by the engine loop's cycle.

Reads the table that flow/placed_endpoints.tcl writes (slack, startpoint, endpoint).
The loop cycle comes from the resolver's register names: cN_name is loaded at the end of
cycle N-1 of the nine-cycle loop (Paisley-MVR plan, Resolution pipeline). Other
registers are grouped by unit only."""
import argparse
import collections
import re
import sys


def unit_of(pin):
    name = pin.split("/")[0]
    name = re.sub(r"\$.*", "", name)
    parts = name.split(".")
    if parts[0].startswith("g_engine["):
        return ".".join(parts[:3]) if len(parts) > 3 else ".".join(parts[:2])
    if len(parts) == 1:
        return "ports" if "/" not in pin else "top"
    return parts[0]


def register_of(pin):
    name = pin.split("/")[0]
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "", name)


def cycle_of(pin):
    match = re.search(r"\.c(\d)_", register_of(pin))
    return f"cycle {int(match.group(1)) - 1}" if match else "no cycle in the name"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--top", type=int, default=200)
    options = parser.parse_args()
    header = []
    rows = []
    with open(options.table) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header.append(line)
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                print(f"{options.table}:{number}: cannot read '{line}'", file=sys.stderr)
                return 2
            rows.append((float(fields[0]), fields[1], fields[2]))
    if not rows:
        print(f"{options.table}: no endpoints", file=sys.stderr)
        return 2
    rows = sorted(rows)[:options.top]
    for line in header:
        print(line)
    print(f"{len(rows)} worst endpoints, slack {rows[0][0]:.1f} to {rows[-1][0]:.1f} ps")
    for title, key in (("by unit of the endpoint", lambda row: unit_of(row[2])),
                       ("by loop cycle of the endpoint", lambda row: cycle_of(row[2])),
                       ("by endpoint register", lambda row: register_of(row[2])),
                       ("by startpoint register", lambda row: register_of(row[1]))):
        groups = collections.defaultdict(list)
        for row in rows:
            groups[key(row)].append(row[0])
        print(f"\n{title}")
        for name, slacks in sorted(groups.items(), key=lambda item: min(item[1]))[:25]:
            print(f"  {len(slacks):4d}  worst {min(slacks):7.1f}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
