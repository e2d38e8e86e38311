#!/usr/bin/env python3
import argparse
import csv
import json
import os
import random
import re
import sys
from collections import Counter, defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader as reader  # noqa: E402

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
CLOCK_PORTS = ["clk", "ring_clk"]

CLASSES = [
    "clock trunk buffers",
    "clock tree buffers above the gates",
    "clock tree buffers below the domain gate only",
    "clock tree buffers below unit gates",
    "clock gates",
    "gated registers",
    "ungated registers on clk",
    "ungated registers behind the domain gate only",
    "ungated registers on ring_clk",
    "hold buffers to scan inputs",
    "hold buffers to flop data",
    "hold buffers to other logic",
    "other logic",
    "spares",
    "ties",
]
CLOCK_CLASSES = set(CLASSES[:5])
TREE_CLASSES = {"none": CLASSES[1], "domain": CLASSES[2], "unit": CLASSES[3]}
GROUPS = ["clock", "sequential", "combinational"]

OTHER_LOGIC_NAMES = [
    ("repair buffers (rebuffer)", re.compile(r"^rebuffer\d")),
    ("port buffers (input, output)", re.compile(r"^(input|output)\d+$")),
    ("slew buffers (load_slew)", re.compile(r"^load_slew\d")),
    ("synthesized and named logic", re.compile(r"")),
]

# The wrappers of the SRAMs hold a cell or two beside the macro, counted with their unit.
UNIT_MERGE = {
    "u_above_mv0": "u_above",
    "u_above_mv1": "u_above",
    "u_above_ref": "u_above",
    "u_col_window": "u_collocated",
}
ENGINE = re.compile(r"^(g_engine\[\d+\])\.(\w+)(?:\.(.*))?$")
FLATTENED = re.compile(r"^(_\d+_|clockgate\$|_\d+__\d+)")
SPARE_UNIT = "spare islands"
TRUNK_UNIT = "clock trunk"
TOP_UNIT = "top"
STATUSES = ["holds", "feedback", "loads", "cone cut"]
RULES = ["name", "engine in the name, unit by loads", "loads", "driver", "engine in the name alone", "none"]

CONE_CELLS = 4000
HOLD_ROUNDS = 4
PATTERNS = 512
WORD = (1 << PATTERNS) - 1


class Mismatch(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(
        description="Standard-cell power of an instance power table by class of cell and by unit.")
    parser.add_argument("table", help="instance power table: instance, cell, internal_w, switching_w, leakage_w "
                                      "and total_w, tab-separated")
    parser.add_argument("netlist", help="flat netlist of the same layout")
    parser.add_argument("--figures", help="JSON with power_mw, macro_power_mw and the clock, sequential and "
                                          "combinational figures that the classes must sum to")
    parser.add_argument("--tolerance", type=float, default=0.002,
                        help="largest difference from a figure, as a share of the standard cells' total")
    parser.add_argument("--csv", help="also write every table here")
    parser.add_argument("--title", default="", help="name of the run, printed and written in the CSV")
    return parser.parse_args()


# INPUTS
def read_table(path):
    if not os.path.exists(path):
        raise reader.ParseError(f"table {path} not found")
    rows = {}
    with open(path, newline="") as handle:
        lines = csv.reader(handle, delimiter="\t")
        header = next(lines, None)
        if header != TABLE_HEADER:
            raise reader.ParseError(f"{path}: header {header} is not {TABLE_HEADER}")
        for number, fields in enumerate(lines, start=2):
            if len(fields) != len(TABLE_HEADER):
                raise reader.ParseError(f"{path} line {number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise reader.ParseError(f"{path} line {number}: '{' '.join(fields[2:])}' is not a number")
            if fields[0] in rows:
                raise reader.ParseError(f"{path} line {number}: instance {fields[0]} given twice")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise reader.ParseError(f"{path} line {number}: total of {fields[0]} is not the sum of its parts")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise reader.ParseError(f"{path} holds no instance")
    return rows


def read_figures(path):
    with open(path) as handle:
        data = json.load(handle)
    figures = data.get("figures", data)
    names = ["power_mw", "macro_power_mw"] + [f"{group}_power_mw" for group in GROUPS]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise reader.ParseError(f"{path} lacks the figures {', '.join(missing)}")
    return {name: float(figures[name]) for name in names}


def match_table(rows, netlist):
    problems = []
    in_netlist = set()
    for instance in netlist.instances:
        in_netlist.add(instance.name)
        if not instance.pins and PHYSICAL.match(instance.master):
            continue
        row = rows.get(instance.name)
        if row is None:
            problems.append(f"instance {instance.name} ({instance.master}) has no row in the table")
        elif row[0] != instance.master:
            problems.append(f"instance {instance.name} is {instance.master} in the netlist and {row[0]} in the table")
    physical = 0
    for name, (cell, _) in rows.items():
        if name in in_netlist:
            continue
        if PHYSICAL.match(cell):
            physical += 1
        else:
            problems.append(f"table row {name} ({cell}) is not in the netlist")
    if problems:
        raise Mismatch(f"{len(problems)} differences between the table and the netlist, such as: "
                       + "; ".join(problems[:5]))
    return physical


# CELLS
class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.connectivity = reader.Connectivity(netlist, library)
        self.instances = [instance for instance in netlist.instances if instance.pins]
        self.index = {instance.name: position for position, instance in enumerate(self.instances)}
        self.kind = [self.cell_kind(instance.master) for instance in self.instances]
        self.outputs = []
        self.inputs = []
        for instance in self.instances:
            cell = library[instance.master]
            outputs = []
            inputs = []
            for pin, bits in instance.pins.items():
                nets = [self.connectivity.root(bit) for bit in bits]
                if reader.cell_pin_direction(cell, pin) == "output":
                    outputs.extend((pin, net) for net in nets)
                else:
                    inputs.extend((pin, net) for net in nets)
            self.outputs.append(outputs)
            self.inputs.append(inputs)
        self.functions = {}

    def cell_kind(self, master):
        if MACRO.match(master):
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith(("DFF", "SDF")):
            return "flop"
        cell = self.library[master]
        if cell.state:
            return "sequential"
        inputs = cell.inputs()
        outputs = cell.outputs()
        if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.functions:
            tree = reader.parse_function(cell.functions[outputs[0]])
            if tree == ("var", inputs[0]):
                return "buffer"
            if tree == ("not", ("var", inputs[0])):
                return "inverter"
        return "logic"

    def loads(self, net):
        return self.connectivity.loads.get(net, [])

    def load_index(self, load):
        return None if load[0] == "port" else self.index[load[0].name]

    def function(self, master, pin):
        """The output pin's function on many patterns at once, one bit a pattern."""
        key = (master, pin)
        if key not in self.functions:
            cell = self.library[master]
            if pin not in cell.functions:
                raise reader.ParseError(f"cell {master} has no function on pin {pin}")
            tree = reader.parse_function(cell.functions[pin])
            self.functions[key] = eval(f"lambda values, word: {word_expression(tree)}")
        return self.functions[key]


# CLOCK NETWORK
def trace_clocks(design):
    """Clock and the clock gates passed, for every clock net, tree cell and clocked pin."""
    net_clock = {}
    queue = deque()
    for port in CLOCK_PORTS:
        if port not in design.netlist.ports:
            raise reader.ParseError(f"the netlist has no clock port {port}")
        net = design.connectivity.root(port)
        net_clock[net] = (port, ())
        queue.append(net)
    cell_clock = {}
    sink_clock = {}
    stray = []
    while queue:
        net = queue.popleft()
        clock, gates = net_clock[net]
        for load in design.loads(net):
            index = design.load_index(load)
            if index is None:
                continue
            kind = design.kind[index]
            pin = load[1]
            if kind in ("buffer", "inverter"):
                next_gates = gates
            elif kind == "gate" and pin == "CLK":
                next_gates = gates + (index,)
            elif kind in ("flop", "macro", "sequential"):
                sink_clock[index] = (clock, gates)
                continue
            else:
                stray.append((index, pin))
                continue
            cell_clock[index] = (clock, gates)
            for _, output in design.outputs[index]:
                if output not in net_clock:
                    net_clock[output] = (clock, next_gates)
                    queue.append(output)

    # A gate that clocks other gates is a domain's gate, open whenever its domain runs.
    domain_gates = set()
    for index, (_, gates) in cell_clock.items():
        if design.kind[index] == "gate":
            domain_gates.update(gates)

    def gating(gates):
        if any(gate not in domain_gates for gate in gates):
            return "unit"
        return "domain" if gates else "none"

    cell_gating = {index: (clock, gating(gates)) for index, (clock, gates) in cell_clock.items()}
    sink_gating = {index: (clock, gating(gates)) for index, (clock, gates) in sink_clock.items()}
    return cell_gating, sink_gating, stray, sorted(domain_gates)


# HOLD BUFFERS
def hold_target(design, index):
    """Kind of pin that a hold buffer finally drives, through any chain of buffers, with the number
    of kinds met and, for other logic, the pin that ends the chain."""
    kinds = Counter()
    pins = Counter()
    seen = set()
    stack = [net for _, net in design.outputs[index]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in design.loads(net):
            target = design.load_index(load)
            kind = None if target is None else design.kind[target]
            if kind in ("buffer", "inverter"):
                stack.extend(output for _, output in design.outputs[target])
            elif kind == "flop" and load[1] == "SI":
                kinds["scan inputs"] += 1
            elif kind == "flop" and load[1] == "D":
                kinds["flop data"] += 1
            else:
                kinds["other logic"] += 1
                if target is None:
                    pins["output ports"] += 1
                elif kind == "macro":
                    pins["SRAM inputs"] += 1
                elif kind == "gate":
                    pins[f"clock gate {load[1]}"] += 1
                elif kind == "flop":
                    pins[f"flop {load[1]}"] += 1
                else:
                    pins["logic inputs"] += 1
    if not kinds:
        return "other logic", 0, "no load"
    target = kinds.most_common(1)[0][0]
    return target, len(kinds), pins.most_common(1)[0][0] if target == "other logic" else None


# HOLD THROUGH LOGIC
def word_expression(tree):
    kind = tree[0]
    if kind == "var":
        return f"values[{tree[1]!r}]"
    if kind == "const":
        return "word" if tree[1] else "0"
    if kind == "not":
        return f"(word ^ {word_expression(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({word_expression(tree[1])} {operator} {word_expression(tree[2])})"


def register_holds(design, index, generator):
    """'holds' when some value of the other inputs of the D cone gives D equal to the flop's own state,
    'feedback' when the state reaches D but no such value was found, 'loads' when it does not reach D,
    and 'cone cut' when the cone was too large to tell."""
    data = [net for pin, net in design.inputs[index] if pin == "D"]
    state = [net for _, net in design.outputs[index]]
    if len(data) != 1 or len(state) != 1:
        raise reader.ParseError(f"register {design.instances[index].name} has no single D and QN")

    # CONE OF D
    nodes = []
    leaves = set()
    done = set()
    stack = [(data[0], False)]
    cut = False
    while stack:
        net, expanded = stack.pop()
        if net in done:
            continue
        driver = design.connectivity.drivers.get(net)
        source = None if driver is None or driver[0] == "port" else design.index[driver[0].name]
        if expanded:
            nodes.append((net, source, driver[1]))
            done.add(net)
            continue
        if source is None or design.kind[source] not in ("logic", "buffer", "inverter"):
            leaves.add(net)
            done.add(net)
            continue
        if len(nodes) > CONE_CELLS:
            leaves.add(net)
            done.add(net)
            cut = True
            continue
        stack.append((net, True))
        stack.extend((input_net, False) for _, input_net in design.inputs[source] if input_net not in done)
    if state[0] not in leaves:
        return "cone cut" if cut else "loads"

    # QN is the complement of the state, so D holds the state where D equals not QN. The first
    # two patterns set every other input to 0 and to 1, the rest at random.
    for round_number in range(HOLD_ROUNDS):
        values = {}
        for net in leaves:
            if net in ("1'b0", "1'b1"):
                values[net] = WORD if net == "1'b1" else 0
            else:
                values[net] = (generator.getrandbits(PATTERNS) & ~3) | 2 if round_number == 0 else \
                    generator.getrandbits(PATTERNS)
        outcome = []
        for state_value in (0, WORD):
            values[state[0]] = state_value
            for net, source, pin in nodes:
                function = design.function(design.instances[source].master, pin)
                pins = {name: values[input_net] for name, input_net in design.inputs[source]}
                values[net] = function(pins, WORD)
            outcome.append(values[data[0]])
        if outcome[0] & ~outcome[1] & WORD:
            return "holds"
    return "feedback"


def register_group(name):
    base = name.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", base)


# UNITS
def named_unit(name):
    match = ENGINE.match(name)
    if match:
        engine, head, rest = match.groups()
        if head == "u_engine":
            if rest is None or FLATTENED.match(rest):
                return None, engine
            if "." not in rest:
                return f"{engine}.u_engine", engine
            first = rest.split(".", 1)[0]
            return f"{engine}.u_engine.{UNIT_MERGE.get(first, first)}", engine
        return f"{engine}.{head}", engine
    if name.startswith("spare"):
        return SPARE_UNIT, None
    if name.startswith("clock_trunk_"):
        return TRUNK_UNIT, None
    if "." in name:
        return name.split(".", 1)[0], None
    if re.match(r"^u_\w+?_\d+$", name):
        return re.sub(r"_\d+$", "", name), None
    if re.match(r"^u_\w+$", name):
        return name, None
    if "$" in name and not FLATTENED.match(name):
        return TOP_UNIT, None
    return None, None


def assign_units(design):
    count = len(design.instances)
    unit = [None] * count
    scope = [None] * count
    rule = [None] * count
    for index, instance in enumerate(design.instances):
        unit[index], scope[index] = named_unit(instance.name)
        if unit[index] is not None:
            rule[index] = "name"

    # Loads are resolved before their drivers. Edges into registers and macros are cut,
    # which leaves the combinational logic and the clock tree without loops.
    successors = [[] for _ in range(count)]
    pending = [0] * count
    for index in range(count):
        for _, net in design.outputs[index]:
            for load in design.loads(net):
                target = design.load_index(load)
                if target is None or design.kind[target] in ("flop", "macro", "sequential"):
                    continue
                successors[index].append(target)
                pending[index] += 1
    predecessors = [[] for _ in range(count)]
    for index in range(count):
        for target in successors[index]:
            predecessors[target].append(index)
    queue = deque(index for index in range(count) if pending[index] == 0)
    order = []
    while queue:
        index = queue.popleft()
        order.append(index)
        for source in predecessors[index]:
            pending[source] -= 1
            if pending[source] == 0:
                queue.append(source)
    if len(order) != count:
        looped = [design.instances[index].name for index in range(count) if pending[index]]
        raise reader.ParseError(f"{len(looped)} cells on combinational loops, such as {looped[0]}")

    def load_votes(index):
        votes = Counter()
        for _, net in design.outputs[index]:
            for load in design.loads(net):
                target = design.load_index(load)
                if target is not None and unit[target] is not None:
                    votes[unit[target]] += 1
        return votes

    for index in order:
        if unit[index] is not None:
            continue
        votes = load_votes(index)
        if scope[index] is not None:
            prefix = scope[index] + "."
            votes = Counter({name: number for name, number in votes.items() if name.startswith(prefix)})
        if votes:
            unit[index] = max(sorted(votes), key=lambda name: votes[name])
            rule[index] = "loads" if scope[index] is None else "engine in the name, unit by loads"

    for index in reversed(order):
        if unit[index] is not None:
            continue
        votes = Counter()
        for _, net in design.inputs[index]:
            driver = design.connectivity.drivers.get(net)
            if driver and driver[0] != "port":
                source = design.index[driver[0].name]
                if unit[source] is not None:
                    votes[unit[source]] += 1
        if scope[index] is not None:
            unit[index] = scope[index] + ".u_engine"
            rule[index] = "engine in the name alone"
        elif votes:
            unit[index] = max(sorted(votes), key=lambda name: votes[name])
            rule[index] = "driver"
        else:
            unit[index] = TOP_UNIT
            rule[index] = "none"
    return unit, rule


# TABLES
def new_sum():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}


def add(entry, values):
    entry["cells"] += 1
    for position, part in enumerate(PARTS):
        entry[part] += values[position] * 1e3


def print_table(title, heading, keys, sums, extra=None):
    print()
    print(title)
    width = max([len(heading)] + [len(key) for key in keys])
    line = f"{heading:<{width}}  {'cells':>7}  {'internal':>9}  {'switching':>9}  {'leakage':>9}  {'total':>9}"
    if extra:
        line += f"  {extra[0]}"
    print(line)
    for key in keys:
        entry = sums[key]
        line = (f"{key:<{width}}  {entry['cells']:>7,}  {entry['internal']:>9.3f}  {entry['switching']:>9.3f}  "
                f"{entry['leakage']:>9.3f}  {entry['total']:>9.3f}")
        if extra:
            line += f"  {extra[1].get(key, '')}"
        print(line)


def main():
    options = arguments()
    try:
        rows = read_table(options.table)
        netlist = reader.read_netlist(options.netlist)
        figures = read_figures(options.figures) if options.figures else None
        library = reader.read_liberty(reader.default_liberty())
        design = Design(netlist, library)
    except (reader.ParseError, OSError, json.JSONDecodeError) as error:
        print(f"ERROR: {error}")
        return 2

    print(f"run {options.title}" if options.title else "run (untitled)")
    print(f"table {options.table}")
    print(f"netlist {options.netlist}")
    try:
        physical = match_table(rows, netlist)
    except Mismatch as error:
        print(f"ERROR: {error}")
        print("POWER BREAKDOWN FAIL")
        return 1

    try:
        cell_clock, sink_clock, stray, domain_gates = trace_clocks(design)
        unit, rule = assign_units(design)
    except reader.ParseError as error:
        print(f"ERROR: {error}")
        return 2

    # CLASSES
    generator = random.Random(1)
    classes = defaultdict(new_sum)
    groups = defaultdict(new_sum)
    units = defaultdict(new_sum)
    other_logic = defaultdict(new_sum)
    register_groups = defaultdict(new_sum)
    register_status = defaultdict(Counter)
    register_clock = {}
    hold_other = Counter()
    macros = new_sum()
    hold_mixed = 0
    unclocked = []
    tree_names = Counter()
    for index, instance in enumerate(design.instances):
        name = instance.name
        kind = design.kind[index]
        values = rows[name][1]
        if kind == "macro":
            add(macros, values)
            continue
        if name.startswith("clock_trunk_"):
            if index not in cell_clock:
                print(f"ERROR: trunk buffer {name} is not on a clock net")
                return 2
            cell_class = "clock trunk buffers"
        elif name.startswith("spare"):
            cell_class = "spares"
        elif name.startswith("hold"):
            target, kinds, pin = hold_target(design, index)
            hold_mixed += kinds > 1
            cell_class = f"hold buffers to {target}"
            if target == "other logic":
                hold_other[pin] += 1
        elif instance.master.startswith("TIE"):
            cell_class = "ties"
        elif kind == "gate":
            cell_class = "clock gates"
        elif kind in ("flop", "sequential"):
            clock, gating = sink_clock.get(index, ("no clock", "none"))
            if index not in sink_clock:
                unclocked.append(name)
            if gating == "unit":
                cell_class = "gated registers"
            elif gating == "domain":
                cell_class = "ungated registers behind the domain gate only"
            else:
                cell_class = f"ungated registers on {'clk' if clock == 'no clock' else clock}"
            if cell_class != "gated registers":
                group = register_group(name)
                add(register_groups[group], values)
                register_status[group][register_holds(design, index, generator)] += 1
                register_clock[group] = clock + (" behind the domain gate" if gating == "domain" else "")
        elif index in cell_clock:
            cell_class = TREE_CLASSES[cell_clock[index][1]]
            tree_names[re.match(r"[A-Za-z]*", name).group(0) or "unnamed"] += 1
        else:
            cell_class = "other logic"
            for label, pattern in OTHER_LOGIC_NAMES:
                if pattern.match(name):
                    add(other_logic[label], values)
                    break
        add(classes[cell_class], values)
        add(units[unit[index]], values)
        if cell_class in CLOCK_CLASSES:
            add(groups["clock"], values)
        elif kind in ("flop", "sequential"):
            add(groups["sequential"], values)
        else:
            add(groups["combinational"], values)

    total = new_sum()
    for entry in classes.values():
        for key in total:
            total[key] += entry[key]
    classes["standard cells"] = total

    print(f"instances {len(netlist.instances):,} in the netlist; {physical:,} fill, tap and decap rows "
          f"of the table apart; {macros['cells']} macros apart ({macros['total']:.3f} mW in the table)")
    print(f"standard cells {total['cells']:,}, {total['total']:.3f} mW (internal {total['internal']:.3f}, "
          f"switching {total['switching']:.3f}, leakage {total['leakage']:.3f})")
    print_table("POWER BY CLASS (mW)", "class", CLASSES + ["standard cells"], classes)
    print(f"clock tree buffers by name: {', '.join(f'{key} {value:,}' for key, value in sorted(tree_names.items()))}")
    print(f"domain gates (gates that clock other gates): "
          f"{', '.join(design.instances[index].name for index in domain_gates) or 'none'}")
    print(f"hold buffers whose chains end on pins of more than one kind (counted by the most): {hold_mixed}")
    print("hold buffers to other logic by the pin they end on: "
          + ", ".join(f"{pin} {count}" for pin, count in hold_other.most_common()))
    if stray:
        print(f"clock nets also reach {len(stray)} pins of logic, such as "
              f"{design.instances[stray[0][0]].name}/{stray[0][1]}")
    if unclocked:
        print(f"registers with no clock: {len(unclocked)}, such as {unclocked[0]} (counted as ungated on clk)")

    print_table("OTHER LOGIC BY NAME (mW)", "name", [label for label, _ in OTHER_LOGIC_NAMES], other_logic)
    print_table("POWER BY GROUP (mW)", "group", GROUPS, groups)

    unit_keys = sorted(units, key=lambda key: -units[key]["total"])
    print_table("POWER BY UNIT (mW)", "unit", unit_keys, units)
    rules = Counter(rule[index] for index in range(len(design.instances)) if design.kind[index] != "macro")
    print("unit taken by rule: " + ", ".join(f"{name} {rules[name]:,}" for name in RULES))

    status_text = {}
    for group, status in register_status.items():
        bits = sum(status.values())
        if status["holds"] == bits:
            status_text[group] = "holds (enable without a gate)"
        elif status["loads"] == bits:
            status_text[group] = "loads every cycle"
        else:
            status_text[group] = ", ".join(f"{label} {status[label]}" for label in STATUSES if status[label])
    group_keys = sorted(register_groups, key=lambda key: (-register_groups[key]["total"], key))
    print_table("UNGATED REGISTERS BY NAME (mW)", "register", group_keys, register_groups,
                extra=("clock; D input", {key: f"{register_clock[key]}; {text}" for key, text in status_text.items()}))
    bits = Counter()
    for group in register_groups:
        bits.update(register_status[group])
    print(f"ungated bits {sum(bits.values()):,}: {bits['holds']:,} hold their state through logic, "
          f"{bits['loads']:,} load every cycle, {bits['feedback']:,} take their state back without a hold found, "
          f"{bits['cone cut']:,} with a cone too large to tell")

    if options.csv:
        with open(options.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["run", "table", "name", "cells", "internal_mw", "switching_mw", "leakage_mw",
                             "total_mw", "note"])
            sections = [("class", CLASSES + ["standard cells"], classes, {}),
                        ("group", GROUPS, groups, {}),
                        ("other logic", [label for label, _ in OTHER_LOGIC_NAMES], other_logic, {}),
                        ("unit", unit_keys, units, {}),
                        ("ungated register", group_keys, register_groups,
                         {key: f"{register_clock[key]}; {text}" for key, text in status_text.items()})]
            for section, keys, sums, notes in sections:
                for key in keys:
                    entry = sums[key]
                    writer.writerow([options.title, section, key, entry["cells"]]
                                    + [f"{entry[part]:.6f}" for part in PARTS] + [notes.get(key, "")])

    # FIGURES
    if figures:
        tolerance = options.tolerance * total["total"]
        checks = [("standard cells (power_mw - macro_power_mw)", total["total"],
                   figures["power_mw"] - figures["macro_power_mw"])]
        checks += [(f"{group} ({group}_power_mw)", groups[group]["total"], figures[f"{group}_power_mw"])
                   for group in GROUPS]
        print()
        print(f"FIGURES (mW, tolerance {tolerance:.3g})")
        failed = 0
        for label, measured, expected in checks:
            verdict = "ok" if abs(measured - expected) <= tolerance else "DIFFERS"
            failed += verdict != "ok"
            print(f"{label:<48} table {measured:9.3f}  figure {expected:9.3f}  {verdict}")
        if failed:
            print("POWER BREAKDOWN FAIL")
            return 1
    print("POWER BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
