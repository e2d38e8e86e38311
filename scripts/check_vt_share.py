#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader as reader  # noqa: E402

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
MACROS = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Levels placed as blocks are counted from their own netlists.
HARDENED = {"mvr_engine_pair"}


def main():
    parser = argparse.ArgumentParser(description="Share of standard cells on SLVT masters.")
    parser.add_argument("netlist", nargs="+",
                        help="netlist of each level; NETLIST:COUNT counts a level placed COUNT times")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent of the cells")
    options = parser.parse_args()

    counts = {name: 0 for name in FLAVOURS.values()}
    spares = {}
    macros = 0
    physical = 0
    for argument in options.netlist:
        path, copies = argument, 1
        match = re.fullmatch(r"(.+):(\d+)", argument)
        if match:
            path, copies = match.group(1), int(match.group(2))
        try:
            netlist = reader.read_netlist(path)
        except reader.ParseError as error:
            print(f"ERROR: {error}")
            return 2

        unknown = []
        for instance in netlist.instances:
            match = re.fullmatch(r"\w+_ASAP7_75t_(SL|L|R)", instance.master)
            if PHYSICAL.match(instance.master):
                physical += copies
            elif match:
                counts[FLAVOURS[match.group(1)]] += copies
                if instance.name.startswith(reader.SPARE_PREFIX):
                    spares[instance.master] = spares.get(instance.master, 0) + copies
            elif MACROS.match(instance.master) or instance.master in HARDENED:
                macros += copies
            else:
                unknown.append(instance)
        if unknown:
            print(f"ERROR: {len(unknown)} cells of no known flavour in {path}, such as {unknown[0].name} ({unknown[0].master})")
            return 2
        print(f"netlist {path}, counted {copies} times")

    cells = sum(counts.values())
    if cells == 0:
        print("ERROR: the netlist holds no standard cell")
        return 2
    share = 100.0 * counts["SLVT"] / cells
    print(f"standard cells {cells} ({macros} macros and {physical} tap, fill and decap cells not counted)")
    for flavour, count in counts.items():
        print(f"{flavour:5s} {count:7d} {100.0 * count / cells:6.2f}%")
    # Spare cells are counted in the share like any other cell.
    print(f"spare cells {sum(spares.values())}")
    for master, count in sorted(spares.items()):
        print(f"  {master:24s} {count:5d}")
    print(f"SLVT share {share:.2f}% against a limit of {options.limit:g}%")
    if share > options.limit:
        print("VT SHARE FAIL")
        return 1
    print("VT SHARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
