#!/usr/bin/env python3
import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader as reader  # noqa: E402

CONE_LIMIT = 64
STEP_LIMIT = 256

sys.setrecursionlimit(20000)


def arguments():
    parser = argparse.ArgumentParser(description="Every net leaving the switchable domain must pass a clamp.")
    parser.add_argument("netlist")
    parser.add_argument("--upf", default="upf/paisley_mvr.upf")
    parser.add_argument("--def", dest="def_file", help="placed DEF whose group adds layout cells to the domain")
    parser.add_argument("--group", default="VDD_SW", help="DEF group of the switchable domain")
    parser.add_argument("--iso-register", default="u_power.iso_on",
                        help="isolation register; a clamp enable may come from it or from a copy of it")
    parser.add_argument("--rail-off-register", default="u_power.rail_off",
                        help="unscanned register that holds the clamps while the rail may be off")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--liberty", nargs="*", help="Liberty files, by default the kit's SS views")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks that the netlist places")
    parser.add_argument("--show", type=int, default=40, help="violations listed")
    parser.add_argument("--force-file", help="simulation tasks that force the crossing nets, for the power-down run")
    parser.add_argument("--scope", default="dut", help="instance of the netlist in that simulation")
    return parser.parse_args()


def register_leaf(cell, pin):
    """Polarity of a flop output against the value that the flop captured, or None."""
    function = reader.parse_function(cell.functions.get(pin, ""))
    variables = reader.function_variables(function)
    states = {}
    for state, (partner, next_state) in cell.state.items():
        if next_state is None:
            return None
        tree = reader.parse_function(next_state)
        for captured in (0, 1):
            values = {name: 0 for name in reader.function_variables(tree)}
            values["D"] = captured
            states.setdefault(state, []).append(reader.evaluate(tree, values))
        states[partner] = [1 - value for value in states[state]]
    if not variables or not variables <= set(states):
        return None
    results = [reader.evaluate(function, {name: states[name][captured] for name in states}) for captured in (0, 1)]
    if results == [0, 1]:
        return "same"
    if results == [1, 0]:
        return "inverted"
    return None


def is_register(name, register):
    """Whether a netlist instance is the named RTL register, under the names that synthesis gives."""
    return name == register or name.startswith(register + "$")


def single_input(cell, pin):
    """The input of a buffer or inverter and whether it inverts, else None."""
    if cell.state or pin not in cell.functions or len(cell.inputs()) != 1:
        return None
    tree = reader.parse_function(cell.functions[pin])
    variables = reader.function_variables(tree)
    if len(variables) != 1:
        return None
    name = variables.pop()
    table = [reader.evaluate(tree, {name: value}) for value in (0, 1)]
    if table == [0, 1]:
        return name, False
    if table == [1, 0]:
        return name, True
    return None


def describe_clock(sources):
    if not sources:
        return "unconnected"
    return ", ".join(f"{pin} from {net}{' inverted' if inverted else ''}" for pin, net, inverted in sources)


# DECISION DIAGRAMS
# Reduced ordered BDDs, enough to compare the next states of the isolation register and its
# copies, whose cones reach the sequencer, the request synchronizer and the clamped idle flags.
class Diagrams:
    def __init__(self):
        self.nodes = [(None, 0, 0), (None, 1, 1)]   # 0 and 1
        self.unique = {}
        self.levels = {}
        self.ite_cache = {}
        self.restrict_cache = {}

    def variable(self, key):
        if key not in self.levels:
            self.levels[key] = len(self.levels)
        return self.make(self.levels[key], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        node = (level, low, high)
        if node not in self.unique:
            self.unique[node] = len(self.nodes)
            self.nodes.append(node)
        return self.unique[node]

    def level(self, node):
        return self.nodes[node][0] if node > 1 else len(self.levels)

    def cofactors(self, node, level):
        if node > 1 and self.nodes[node][0] == level:
            return self.nodes[node][1], self.nodes[node][2]
        return node, node

    def ite(self, condition, then, other):
        if condition == 1:
            return then
        if condition == 0:
            return other
        if then == other:
            return then
        if then == 1 and other == 0:
            return condition
        key = (condition, then, other)
        if key in self.ite_cache:
            return self.ite_cache[key]
        top = min(self.level(condition), self.level(then), self.level(other))
        condition_low, condition_high = self.cofactors(condition, top)
        then_low, then_high = self.cofactors(then, top)
        other_low, other_high = self.cofactors(other, top)
        result = self.make(top, self.ite(condition_low, then_low, other_low),
                           self.ite(condition_high, then_high, other_high))
        self.ite_cache[key] = result
        return result

    def negate(self, node):
        return self.ite(node, 0, 1)

    def restrict(self, node, level, value):
        if node <= 1 or self.nodes[node][0] > level:
            return node
        key = (node, level, value)
        if key not in self.restrict_cache:
            node_level, low, high = self.nodes[node]
            if node_level == level:
                result = high if value else low
            else:
                result = self.make(node_level, self.restrict(low, level, value), self.restrict(high, level, value))
            self.restrict_cache[key] = result
        return self.restrict_cache[key]

    def substitute(self, node, key, replacement):
        """The node with variable key replaced by the function replacement."""
        if key not in self.levels:
            return node
        level = self.levels[key]
        return self.ite(replacement, self.restrict(node, level, 1), self.restrict(node, level, 0))

    def apply(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.negate(self.apply(tree[1], values))
        left = self.apply(tree[1], values)
        right = self.apply(tree[2], values)
        if kind == "and":
            return self.ite(left, right, 0)
        if kind == "or":
            return self.ite(left, 1, right)
        return self.ite(left, self.negate(right), right)


class Checker:
    def __init__(self, netlist, cells, connectivity, switched, options):
        self.netlist = netlist
        self.cells = cells
        self.connectivity = connectivity
        self.switched = switched
        self.options = options
        self.control_cache = {}
        self.cone_cache = {}
        self.leaf_cache = {}
        self.and_cache = {}
        self.enable_register = {}

    # CLAMP ENABLE CONE
    # Cones are kept by net, since the scan check asks for the cones of many functional
    # AND gates whose inputs share most of their logic.
    def cone(self, net, leaves, depth):
        """Function of a net over its leaves, as a callable on a dict of leaf values."""
        if net not in self.cone_cache:
            own = set()
            function = self.cone_step(net, own, depth)
            self.cone_cache[net] = (function, frozenset(own))
        function, own = self.cone_cache[net]
        leaves.update(own)
        return function

    def cone_step(self, net, leaves, depth):
        if net in ("1'b0", "1'b1"):
            value = int(net[-1])
            return lambda values: value
        driver = self.connectivity.drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        if driver[0] == "port":
            leaves.add(("port", driver[1]))
            key = ("port", driver[1])
            return lambda values: values[key]
        instance, pin, _ = driver
        cell = self.cells[instance.master]
        if cell.widths:
            key = ("block", net)
            leaves.add(key)
            return lambda values: values[key]
        polarity = register_leaf(cell, pin) if cell.state else None
        if cell.state:
            if polarity is None:
                raise ValueError(f"{instance.name} pin {pin} is no plain flop output")
            key = ("register", instance.name)
            leaves.add(key)
            if polarity == "same":
                return lambda values: values[key]
            return lambda values: 1 - values[key]
        if pin not in cell.functions:
            raise ValueError(f"{instance.name} ({instance.master}) pin {pin} has no function")
        if depth > CONE_LIMIT:
            raise ValueError(f"cone deeper than {CONE_LIMIT} cells at {net}")
        tree = reader.parse_function(cell.functions[pin])
        inputs = {}
        for variable in reader.function_variables(tree):
            bits = instance.pins.get(variable)
            if not bits or len(bits) != 1:
                raise ValueError(f"{instance.name} pin {variable} is not connected")
            inputs[variable] = self.cone(self.connectivity.root(bits[0]), leaves, depth + 1)
        return lambda values: reader.evaluate(tree, {name: branch(values) for name, branch in inputs.items()})

    def control_problem(self, net):
        """None when the net is a clamp enable, NOT((iso AND NOT scan_en) OR rail_off) with iso the
        isolation register or a candidate copy of it, else the reason. Copies are proved apart."""
        if net in self.control_cache:
            return self.control_cache[net]
        problem = None
        leaves = set()
        try:
            function = self.cone(net, leaves, 0)
        except (ValueError, reader.ParseError) as error:
            problem = str(error)
        self.leaf_cache[net] = leaves
        if problem is None:
            registers = [leaf for leaf in leaves if leaf[0] == "register"]
            rail = [leaf for leaf in registers if is_register(leaf[1], self.options.rail_off_register)]
            iso = [leaf for leaf in registers if leaf not in rail]
            scan = [leaf for leaf in leaves if leaf[0] == "port" and leaf[1] == self.options.scan_enable]
            named = set(iso) | set(rail) | set(scan)
            if len(iso) != 1 or len(rail) != 1 or len(scan) != 1 or leaves - named:
                problem = f"enable {net} comes from {', '.join(sorted(leaf[1] for leaf in leaves)) or 'nothing'}"
            else:
                for iso_on, scan_en, rail_off in itertools.product((0, 1), repeat=3):
                    expected = 0 if (iso_on and not scan_en) or rail_off else 1
                    value = function({iso[0]: iso_on, scan[0]: scan_en, rail[0]: rail_off})
                    if value != expected:
                        problem = (f"enable {net} is not NOT(({iso[0][1]} AND NOT {self.options.scan_enable})"
                                   f" OR {self.options.rail_off_register}): {value} with iso_on {iso_on},"
                                   f" scan_en {scan_en}, rail_off {rail_off}")
                        break
            if problem is None:
                self.enable_register[net] = iso[0][1]
        self.control_cache[net] = problem
        return problem

    # COPIES OF THE ISOLATION REGISTER
    # A copy is accepted when it has iso_on's clock and, with scan_en low, its next state is
    # iso_on's whenever iso_on and every accepted copy hold one value. A reset of iso_on then
    # loads the copies too, and they stay equal from there on. A copy that fails is dropped
    # from the set and the others are compared again.
    def clock_source(self, instance):
        cell = self.cells[instance.master]
        _, (_, next_state) = next(iter(cell.state.items()))
        data_pins = reader.function_variables(reader.parse_function(next_state))
        sources = []
        for pin in sorted(set(cell.inputs()) - data_pins):
            bits = instance.pins.get(pin, [])
            if len(bits) != 1:
                return None
            net = self.connectivity.root(bits[0])
            inverted = False
            for _ in range(STEP_LIMIT):
                driver = self.connectivity.drivers.get(net)
                if driver is None or driver[0] == "port":
                    break
                step = single_input(self.cells[driver[0].master], driver[1])
                if step is None:
                    break
                inverted ^= step[1]
                net = self.connectivity.root(driver[0].pins[step[0]][0])
            sources.append((pin, net, inverted))
        return tuple(sources)

    def next_state(self, diagrams, instance, cache):
        cell = self.cells[instance.master]
        _, (_, next_state) = next(iter(cell.state.items()))
        tree = reader.parse_function(next_state)
        values = {}
        for pin in reader.function_variables(tree):
            bits = instance.pins.get(pin, [])
            if len(bits) != 1:
                raise ValueError(f"{instance.name} pin {pin} is not connected")
            values[pin] = self.diagram(diagrams, self.connectivity.root(bits[0]), cache, 0)
        return diagrams.apply(tree, values)

    def diagram(self, diagrams, net, cache, depth):
        if net in cache:
            return cache[net]
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        driver = self.connectivity.drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        if driver[0] == "port":
            result = diagrams.variable(("port", driver[1]))
            if driver[1] == self.options.scan_enable:
                result = 0
        else:
            instance, pin, _ = driver
            cell = self.cells[instance.master]
            if cell.state:
                polarity = register_leaf(cell, pin)
                if polarity is None:
                    raise ValueError(f"{instance.name} pin {pin} is no plain flop output")
                result = diagrams.variable(("register", instance.name))
                if polarity == "inverted":
                    result = diagrams.negate(result)
            elif cell.widths:
                result = diagrams.variable(("block", net))
            else:
                if pin not in cell.functions:
                    raise ValueError(f"{instance.name} ({instance.master}) pin {pin} has no function")
                if depth > CONE_LIMIT:
                    raise ValueError(f"next-state cone deeper than {CONE_LIMIT} cells at {net}")
                tree = reader.parse_function(cell.functions[pin])
                values = {}
                for variable in reader.function_variables(tree):
                    bits = instance.pins.get(variable)
                    if not bits or len(bits) != 1:
                        raise ValueError(f"{instance.name} pin {variable} is not connected")
                    values[variable] = self.diagram(diagrams, self.connectivity.root(bits[0]), cache, depth + 1)
                result = diagrams.apply(tree, values)
        cache[net] = result
        return result

    def prove_copies(self, iso_name, candidates):
        """Reasons by candidate register; a copy of iso_on gets None."""
        instances = {instance.name: instance for instance in self.netlist.instances}
        diagrams = Diagrams()
        cache = {}
        reasons = {}
        try:
            iso_next = self.next_state(diagrams, instances[iso_name], cache)
            candidate_next = {name: self.next_state(diagrams, instances[name], cache) for name in candidates}
        except (ValueError, reader.ParseError) as error:
            return {name: f"next state not read: {error}" for name in candidates}
        iso_clock = self.clock_source(instances[iso_name])
        iso_variable = diagrams.variable(("register", iso_name))
        iso_level = diagrams.levels[("register", iso_name)]
        loads = diagrams.ite(diagrams.restrict(iso_next, iso_level, 0), diagrams.restrict(iso_next, iso_level, 1),
                             diagrams.negate(diagrams.restrict(iso_next, iso_level, 1)))
        if loads == 0:
            return {name: f"{iso_name} never loads a value of its own, so no copy can come into step"
                    for name in candidates}
        for name in candidates:
            clock = self.clock_source(instances[name])
            if clock != iso_clock:
                reasons[name] = f"clock {describe_clock(clock)} is not {iso_name}'s {describe_clock(iso_clock)}"
        while True:
            accepted = [name for name in candidates if name not in reasons]

            def merged(node):
                for name in accepted:
                    node = diagrams.substitute(node, ("register", name), iso_variable)
                return node

            iso_merged = merged(iso_next)
            failed = [name for name in accepted if merged(candidate_next[name]) != iso_merged]
            if not failed:
                break
            for name in failed:
                reasons[name] = f"next state with scan_en low differs from {iso_name}'s"
        return {name: reasons.get(name) for name in candidates}

    def enable_leaves(self, net):
        """Leaves of an enable cone, after control_problem has walked it."""
        self.control_problem(net)
        return self.leaf_cache.get(net, set())

    # CLAMP CELLS
    def is_and2(self, instance):
        if instance.master in self.and_cache:
            return self.and_cache[instance.master]
        cell = self.cells[instance.master]
        result = None
        outputs = cell.outputs()
        inputs = cell.inputs()
        if len(outputs) == 1 and len(inputs) == 2 and outputs[0] in cell.functions and not cell.state:
            tree = reader.parse_function(cell.functions[outputs[0]])
            table = [reader.evaluate(tree, dict(zip(inputs, values))) for values in itertools.product((0, 1), repeat=2)]
            if table == [0, 0, 0, 1]:
                result = (inputs, outputs[0])
        self.and_cache[instance.master] = result
        return result

    def clamp_problem(self, instance, pin):
        """None when the load is a clamp whose other input is the clamp enable."""
        shape = self.is_and2(instance)
        if shape is None:
            return f"read by {instance.name} ({instance.master}), which is no clamp"
        inputs, _ = shape
        other = [name for name in inputs if name != pin]
        bits = instance.pins.get(other[0], [])
        if len(bits) != 1:
            return f"clamp {instance.name} has no enable"
        problem = self.control_problem(self.connectivity.root(bits[0]))
        if problem:
            return f"read by {instance.name} ({instance.master}), which is no clamp: {problem}"
        return None


def write_force_file(path, scope, netlist, leaving_nets, enable_nets, clamp_outputs):
    def reference(net):
        return f"{scope}.{reader.verilog_reference(netlist, net)}"

    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("task automatic force_switched_outputs();\n")
        handle.writelines(f"  force {reference(net)} = 1'bx;\n" for net in sorted(leaving_nets))
        handle.write("endtask\n\ntask automatic release_switched_outputs();\n")
        handle.writelines(f"  release {reference(net)};\n" for net in sorted(leaving_nets))
        handle.write("endtask\n\ntask automatic force_clamps_open();\n")
        handle.writelines(f"  force {reference(net)} = 1'b1;\n" for net in sorted(enable_nets))
        handle.write("endtask\n\ntask automatic release_clamps();\n")
        handle.writelines(f"  release {reference(net)};\n" for net in sorted(enable_nets))
        handle.write("endtask\n\nfunction automatic int clamps_not_low(output string first);\n")
        handle.write("  first = \"\";\n  clamps_not_low = 0;\n")
        for name, net in sorted(clamp_outputs):
            handle.write(f"  if ({reference(net)} !== 1'b0) begin\n")
            handle.write(f"    if (clamps_not_low == 0) first = \"{name}\";\n")
            handle.write("    clamps_not_low++;\n  end\n")
        handle.write("endfunction\n")


def main():
    options = arguments()
    try:
        domains, strategies = reader.read_upf(options.upf)
        switched_domains = [name for name, domain in domains.items() if domain["elements"]]
        if len(switched_domains) != 1:
            raise reader.ParseError(f"expected one power domain with elements, found {len(switched_domains)}")
        domain_name = switched_domains[0]
        elements = domains[domain_name]["elements"]
        strategies = [item for item in strategies if item["domain"] == domain_name]
        if not strategies:
            raise reader.ParseError(f"no isolation strategy on {domain_name}")
        for strategy in strategies:
            if (strategy["clamp"], strategy["sense"], strategy["location"], strategy["applies_to"]) != ("0", "low", "parent", "outputs"):
                raise reader.ParseError(f"isolation {strategy['name']} is not a clamp to 0 on outputs, low sense, in the parent")
            if not strategy["signal"] or not strategy["instances"]:
                raise reader.ParseError(f"isolation {strategy['name']} names no signal or no clamp instance")
        signals = [strategy["signal"] for strategy in strategies]
        if len(set(signals)) != len(signals):
            raise reader.ParseError("two isolation strategies name one isolation signal")
        clamp_scopes = [scope for strategy in strategies for scope in strategy["instances"]]
        if len(set(clamp_scopes)) != len(clamp_scopes):
            raise reader.ParseError("a clamp instance is named by two isolation strategies")

        cells = reader.read_liberty(options.liberty or reader.default_liberty())
        blocks = reader.read_blocks(options.block, cells)
        netlist = reader.read_netlist(options.netlist)
        if blocks and not reader.block_instances(netlist, blocks):
            raise reader.ParseError(f"no block given by --block is placed in {options.netlist}")
        connectivity = reader.Connectivity(netlist, cells)
        group_members = set()
        if options.def_file:
            groups = reader.read_def_groups(options.def_file)
            if options.group not in groups:
                raise reader.ParseError(f"DEF has no group {options.group}")
            group_members = set(groups[options.group])
    except reader.ParseError as error:
        print(f"ERROR: {error}")
        return 2

    names = {instance.name for instance in netlist.instances}
    problems = []
    for element in elements:
        if not any(reader.in_scope(name, [element]) for name in names):
            problems.append(f"UPF element {element} matches no instance")
    for scope in clamp_scopes:
        if not any(reader.in_scope(name, [scope]) for name in names):
            problems.append(f"UPF clamp instance {scope} matches no cell")
    unknown_members = group_members - names
    if unknown_members:
        problems.append(f"DEF group {options.group} names {len(unknown_members)} cells missing from the netlist, such as {sorted(unknown_members)[0]}")
    if problems:
        for problem in problems:
            print(f"ERROR: {problem}")
        return 2

    switched = {instance.name for instance in netlist.instances if reader.in_scope(instance.name, elements)} | group_members
    checker = Checker(netlist, cells, connectivity, switched, options)

    # NETS LEAVING THE DOMAIN
    leaving = 0
    leaving_nets = []
    clamped = 0
    upf_clamps = set()
    other_clamps = set()
    clamp_outputs = set()
    clamp_register = {}
    net_registers = {}
    violations = []
    iso_flops = []
    for label, register in (("isolation", options.iso_register), ("rail-off", options.rail_off_register)):
        flops = [instance for instance in netlist.instances
                 if is_register(instance.name, register) and instance.pins and cells[instance.master].state]
        if len(flops) != 1:
            violations.append(f"{label} register {register} matches {len(flops)} flops")
        elif label == "isolation":
            iso_flops = flops
    for net, driver in connectivity.drivers.items():
        if driver[0] == "port" or driver[0].name not in switched:
            continue
        outside = [load for load in connectivity.loads.get(net, []) if load[0] == "port" or load[0].name not in switched]
        if not outside:
            continue
        leaving += 1
        leaving_nets.append(net)
        net_problems = []
        for load in outside:
            if load[0] == "port":
                net_problems.append(f"drives port {load[1]} directly")
                continue
            instance, pin, _ = load
            shape = checker.is_and2(instance)
            if shape:
                clamp_outputs.add((instance.name, connectivity.root(instance.pins[shape[1]][0])))
            problem = checker.clamp_problem(instance, pin)
            if problem:
                net_problems.append(problem)
                continue
            enable = connectivity.root(instance.pins[[name for name in shape[0] if name != pin][0]][0])
            clamp_register[instance.name] = checker.enable_register[enable]
            net_registers.setdefault(net, set()).add(checker.enable_register[enable])
            if reader.in_scope(instance.name, clamp_scopes):
                upf_clamps.add(instance.name)
            else:
                other_clamps.add(instance.name)
        if net_problems:
            violations.extend(f"{net} from {driver[0].name}: {problem}" for problem in net_problems)
            net_registers.pop(net, None)

    # COPIES OF THE ISOLATION REGISTER
    # Every register that closes a clamp must be iso_on or a proved copy of it.
    registers = sorted(set(clamp_register.values()))
    copies = [name for name in registers if not (iso_flops and name == iso_flops[0].name)]
    reasons = {}
    if copies:
        if iso_flops:
            reasons = checker.prove_copies(iso_flops[0].name, copies)
        else:
            reasons = {name: f"{options.iso_register} is missing, so no copy can be proved" for name in copies}
    for name in copies:
        if reasons[name]:
            closed = sum(1 for register in clamp_register.values() if register == name)
            violations.append(f"{name} closes {closed} clamps and is no copy of {options.iso_register}: {reasons[name]}")
    clamped += sum(1 for names in net_registers.values() if not any(reasons.get(name) for name in names))

    # ISOLATION STRATEGIES
    # The clamps of each strategy share one register, and no two strategies share one, as the
    # UPF gives each its own isolation signal.
    strategy_rows = []
    owners = {}
    for strategy in strategies:
        members = [name for name in clamp_register if reader.in_scope(name, strategy["instances"])]
        closing = sorted({clamp_register[name] for name in members})
        strategy_rows.append((strategy, len(members), closing))
        if len(closing) != 1:
            violations.append(f"isolation {strategy['name']} ({strategy['signal']}) has its clamps closed by "
                              f"{len(closing)} registers: {', '.join(closing) or 'none'}")
        for name in closing:
            owners.setdefault(name, []).append(strategy["name"])
    for name, names in sorted(owners.items()):
        if len(names) > 1:
            violations.append(f"{name} closes the clamps of {len(names)} isolation strategies: {', '.join(names)}")

    # SPARE CELLS
    # Idle spares drive nothing, so the spare gates in the domain start no leaving net and
    # the spare clamps in the band guard none. A spare that a change has put to use is
    # judged above as any other cell. A spare clamp must stand outside the domain, where
    # a change can put it to use.
    spares, used_spares = reader.spare_cells(netlist, cells, connectivity)
    switched_spares = [instance for instance in spares if instance.name in switched]
    spare_clamps = [instance for instance in spares if checker.is_and2(instance)]
    for instance in spare_clamps:
        if instance.name in switched:
            violations.append(f"spare clamp {instance.name} lies in {domain_name}")

    # CLAMPS INSIDE THE DOMAIN
    enable_nets = [net for net, problem in checker.control_cache.items() if problem is None]
    for instance in netlist.instances:
        if instance.name in switched and reader.in_scope(instance.name, clamp_scopes):
            violations.append(f"UPF clamp cell {instance.name} lies in {domain_name}")
    for net in enable_nets:
        for load in connectivity.loads.get(net, []):
            if load[0] != "port" and load[0].name in switched:
                violations.append(f"clamp enable {net} reaches {load[0].name} inside {domain_name}")

    if options.force_file:
        write_force_file(options.force_file, options.scope, netlist, leaving_nets, enable_nets, clamp_outputs)

    print(f"netlist {options.netlist}")
    print(f"domain {domain_name}: {len(switched)} cells ({', '.join(elements)}"
          f"{', DEF group ' + options.group if options.def_file else ''})")
    print(f"nets leaving {leaving}")
    print(f"clamped {clamped} (clamp cells: {len(upf_clamps)} named in the UPF, {len(other_clamps)} added in layout)")
    print(f"clamp enables {len(enable_nets)}, each NOT((iso AND NOT {options.scan_enable}) "
          f"OR {options.rail_off_register}), iso being {options.iso_register} or a copy")
    for name in registers:
        closed = [instance for instance, register in clamp_register.items() if register == name]
        named = sum(1 for instance in closed if reader.in_scope(instance, clamp_scopes))
        kind = ("isolation register" if name not in copies else
                "copy, next state equal" if not reasons.get(name) else "no copy")
        print(f"  {name}: {len(closed)} clamps ({named} named in the UPF, {len(closed) - named} added in layout), {kind}")
    for strategy, count, closing in strategy_rows:
        print(f"isolation {strategy['name']} on {strategy['signal']}: {count} clamps, closed by {', '.join(closing) or 'nothing'}")
    print(f"spare cells {len(spares)} idle ({len(switched_spares)} in {domain_name}, {len(spare_clamps)} spare clamps), "
          f"{len(used_spares)} in use")
    print(f"violations {len(violations)}")
    for violation in violations[:options.show]:
        print(f"  {violation}")
    if len(violations) > options.show:
        print(f"  ... {len(violations) - options.show} more")
    if leaving == 0:
        print("ERROR: no net leaves the domain, so nothing was checked")
        return 2
    print("CLAMPS PASS" if not violations else "CLAMPS FAIL")
    return 0 if not violations else 1


if __name__ == "__main__":
    sys.exit(main())
