#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader as reader  # noqa: E402

UNITS = {
    "u_decode": "decode and scale table",
    "u_neighbors": "neighbor positions",
    "u_stores": "neighbor stores",
    "u_above": "above row",
    "u_above_mv0": "above row",
    "u_above_mv1": "above row",
    "u_above_ref": "above row",
    "u_collocated": "collocated",
    "u_col_window": "collocated",
    "u_resolver": "resolver",
}
OTHER_UNIT = "registers and other"
UNIT_ORDER = ["decode and scale table", "neighbor positions", "neighbor stores", "above row",
              "collocated", "resolver", OTHER_UNIT]

KINDS = ["store registers", "pipeline registers", "other registers", "clock gates",
         "inverters on register outputs", "store write and hold", "store read", "multipliers",
         "compares", "macros", "other logic"]

STORE_ENTRIES = re.compile(r"^u_stores\.(left|top|diagonal|corner|snapshot)(_n)?\[")
PIPELINE = re.compile(r"^(u_stores\.nb_motion|u_neighbors\.|u_resolver\.|u_decode\.pu_ctx)")
PRODUCTS = re.compile(r"^u_resolver\.(c5_spatial_shifted|c6_col_shifted|operand_factor)\b")
COMPARE_CELLS = re.compile(r"^(XOR|XNOR)")

END_STORE = 1
END_PRODUCT = 2
END_OTHER = 4


def arguments():
    parser = argparse.ArgumentParser(description="Cells of one engine by unit and by kind.")
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("cells_report", help="cell usage report of the same run, for the areas")
    parser.add_argument("--scope", default="g_engine[0].u_engine.",
                        help="instance prefix of the engine, empty for an engine synthesized alone")
    return parser.parse_args()


def cell_areas(path):
    areas = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0].isdigit() and re.match(r"^[\d.]+$", fields[1]):
                areas[fields[2]] = float(fields[1]) / int(fields[0])
    return areas


def local_name(name, scope):
    return name[len(scope):]


def main():
    args = arguments()
    library = reader.read_liberty(reader.default_liberty())
    netlist = reader.read_netlist(args.netlist)
    areas = cell_areas(args.cells_report)

    # CELLS OF THE ENGINE
    instances = [instance for instance in netlist.instances
                 if instance.name.startswith(args.scope) and instance.pins]
    names = [local_name(instance.name, args.scope) for instance in instances]
    count = len(instances)
    sequential = [instance.master.startswith(("DFF", "ICG", "fakeram")) for instance in instances]

    # CONNECTIVITY
    driver = {}
    loads = defaultdict(list)
    for index, instance in enumerate(instances):
        cell = library[instance.master]
        for pin, bits in instance.pins.items():
            direction = reader.cell_pin_direction(cell, pin)
            for bit in bits:
                if direction == "output":
                    driver[bit] = (index, pin)
                else:
                    loads[bit].append((index, pin))

    def input_nets(index):
        cell = library[instances[index].master]
        return [bit for pin, bits in instances[index].pins.items()
                if reader.cell_pin_direction(cell, pin) == "input" for bit in bits]

    def output_nets(index):
        cell = library[instances[index].master]
        return [bit for pin, bits in instances[index].pins.items()
                if reader.cell_pin_direction(cell, pin) == "output" for bit in bits]

    # UNITS OF NAMED CELLS
    unit = [None] * count
    for index, name in enumerate(names):
        head = name.split(".")[0]
        if not head.startswith("_") and not head.startswith("clockgate"):
            unit[index] = UNITS.get(head, OTHER_UNIT)

    unit_index = {name: position for position, name in enumerate(UNIT_ORDER)}

    # Inferred clock gates take the unit that most of their registers belong to.
    for index, instance in enumerate(instances):
        if instance.master.startswith("ICG") and unit[index] is None:
            votes = Counter()
            for bit in output_nets(index):
                for load, _ in loads[bit]:
                    if unit[load] is not None:
                        votes[unit[load]] += 1
            unit[index] = votes.most_common(1)[0][0] if votes else OTHER_UNIT

    # TOPOLOGICAL ORDER OF THE LOGIC
    combinational = [index for index in range(count) if not sequential[index]]
    fanin_count = {}
    for index in combinational:
        fanin_count[index] = sum(1 for bit in input_nets(index)
                                 if bit in driver and not sequential[driver[bit][0]])
    queue = deque(index for index in combinational if fanin_count[index] == 0)
    order = []
    while queue:
        index = queue.popleft()
        order.append(index)
        for bit in output_nets(index):
            for load, _ in loads[bit]:
                if not sequential[load]:
                    fanin_count[load] -= 1
                    if fanin_count[load] == 0:
                        queue.append(load)
    if len(order) != len(combinational):
        raise reader.ParseError("combinational loop in the engine")

    # ENDPOINTS OF EACH CELL
    # A mask of endpoint kinds and one of endpoint units, collected backwards from the
    # register, clock gate and macro inputs and from the engine's ports.
    store_gates = set()
    for index, instance in enumerate(instances):
        if instance.master.startswith("ICG"):
            for bit in output_nets(index):
                if any(STORE_ENTRIES.match(names[load]) for load, _ in loads[bit]):
                    store_gates.add(index)

    def endpoint(index, pin):
        name = names[index]
        if instances[index].master.startswith("DFF") and pin == "D":
            if STORE_ENTRIES.match(name):
                return END_STORE
            if PRODUCTS.match(name):
                return END_PRODUCT
        if index in store_gates and pin == "ENA":
            return END_STORE
        return END_OTHER

    end_kind = [0] * count
    end_units = [0] * count
    for index in reversed(order):
        kinds = 0
        units = 0
        for bit in output_nets(index):
            if not loads[bit]:
                kinds |= END_OTHER
                units |= 1 << unit_index[OTHER_UNIT]
            for load, pin in loads[bit]:
                if sequential[load]:
                    kinds |= endpoint(load, pin)
                    units |= 1 << unit_index[unit[load]]
                else:
                    kinds |= end_kind[load]
                    units |= end_units[load]
        end_kind[index] = kinds
        end_units[index] = units

    # SOURCES OF EACH CELL
    from_store = [False] * count
    source_units = [0] * count
    for index in order:
        for bit in input_nets(index):
            if bit not in driver:
                continue
            source = driver[bit][0]
            if sequential[source]:
                from_store[index] |= bool(STORE_ENTRIES.match(names[source]))
                source_units[index] |= 1 << unit_index[unit[source]]
            else:
                from_store[index] |= from_store[source]
                source_units[index] |= source_units[source]

    # UNITS OF THE LOGIC
    ambiguous = 0
    for index in combinational:
        if from_store[index] or end_kind[index] == END_STORE:
            unit[index] = "neighbor stores"
            continue
        candidates = end_units[index]
        if candidates & (candidates - 1):
            shared = candidates & source_units[index]
            if shared and not shared & (shared - 1):
                candidates = shared
            else:
                ambiguous += 1
        if candidates == 0:
            candidates = source_units[index] or 1 << unit_index[OTHER_UNIT]
        lowest = (candidates & -candidates).bit_length() - 1
        unit[index] = UNIT_ORDER[lowest]

    # KINDS
    kind = [None] * count
    for index, instance in enumerate(instances):
        master = instance.master
        name = names[index]
        if master.startswith("DFF"):
            if STORE_ENTRIES.match(name):
                kind[index] = "store registers"
            elif PIPELINE.match(name):
                kind[index] = "pipeline registers"
            else:
                kind[index] = "other registers"
        elif master.startswith("ICG"):
            kind[index] = "clock gates"
        elif master.startswith("fakeram"):
            kind[index] = "macros"
    for index in order:
        master = instances[index].master
        inputs = [driver[bit][0] for bit in input_nets(index) if bit in driver]
        if master.startswith("INV") and inputs and instances[inputs[0]].master.startswith("DFF"):
            kind[index] = "inverters on register outputs"
        elif end_kind[index] == END_STORE:
            kind[index] = "store write and hold"
        elif from_store[index]:
            kind[index] = "store read"
        elif end_kind[index] == END_PRODUCT:
            kind[index] = "multipliers"
        elif COMPARE_CELLS.match(master):
            kind[index] = "compares"
        elif inputs and all(kind[source] == "compares" for source in inputs):
            kind[index] = "compares"
        else:
            kind[index] = "other logic"

    # TABLE
    cells = defaultdict(Counter)
    area = defaultdict(float)
    registers = Counter()
    for index, instance in enumerate(instances):
        cells[unit[index]][kind[index]] += 1
        if kind[index] != "macros":
            area[unit[index]] += areas.get(instance.master, 0.0)
        if instance.master.startswith("DFF"):
            registers[unit[index]] += 1

    columns = ["unit", "cells", "registers", "area"] + KINDS
    print("\t".join(columns))
    totals = Counter()
    total_area = 0.0
    for name in UNIT_ORDER:
        row = [name, str(sum(cells[name].values())), str(registers[name]), f"{area[name]:.1f}"]
        row += [str(cells[name][column]) for column in KINDS]
        print("\t".join(row))
        totals.update(cells[name])
        total_area += area[name]
    row = ["engine", str(count), str(sum(registers.values())), f"{total_area:.1f}"]
    row += [str(totals[column]) for column in KINDS]
    print("\t".join(row))
    print(f"logic cells with endpoints in several units and no single source unit: {ambiguous}",
          file=sys.stderr)


if __name__ == "__main__":
    main()
