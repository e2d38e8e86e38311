#!/usr/bin/env python3
import argparse
import os
import sys
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader as reader  # noqa: E402
from check_clamps import Checker  # noqa: E402

STEP_LIMIT = 256
SEARCH_LIMIT = 5000


def arguments():
    parser = argparse.ArgumentParser(description="Scan chains of a stitched netlist: length, power and clock domain.")
    parser.add_argument("netlist")
    parser.add_argument("--upf", default="upf/paisley_mvr.upf")
    parser.add_argument("--single-domain", action="store_true",
                        help="the netlist is one supply domain of its own and takes no UPF, such as the engine pair")
    parser.add_argument("--def", dest="def_file", help="placed DEF whose group adds layout cells to the domain")
    parser.add_argument("--group", default="VDD_SW")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--iso-register", default="u_power.iso_on")
    parser.add_argument("--rail-off-register", default="u_power.rail_off")
    parser.add_argument("--unscanned", nargs="*", default=[], help="functional flops kept off the chains on purpose")
    parser.add_argument("--unscanned-reason", help="why they are kept off, printed with them")
    parser.add_argument("--chains", type=int, default=16, help="expected chain count")
    parser.add_argument("--table", help="chain table written for the shift simulation")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks that the netlist places")
    parser.add_argument("--block-table", nargs="*", default=[],
                        help="chain table of each block, in the order of --block, as its own check wrote it")
    parser.add_argument("--confine", nargs="*", default=[],
                        help="instance scopes, such as engines, of which a chain may enter one at most")
    parser.add_argument("--liberty", nargs="*")
    return parser.parse_args()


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


def shift_inversion(cell, output):
    """Whether a scan flop's output is the complement of its SI when SE is high."""
    state, (partner, next_state) = next(iter(cell.state.items()))
    tree = reader.parse_function(next_state)
    captured = []
    for scan_in in (0, 1):
        values = {name: 0 for name in reader.function_variables(tree)}
        values.update({"SE": 1, "SI": scan_in})
        results = {reader.evaluate(tree, dict(values, D=data)) for data in (0, 1)}
        if len(results) != 1:
            raise reader.ParseError(f"{cell.name} does not shift SI with SE high")
        captured.append(results.pop())
    function = reader.parse_function(cell.functions[output])
    outputs = [reader.evaluate(function, {state: value, partner: 1 - value}) for value in captured]
    if outputs == [0, 1]:
        return False
    if outputs == [1, 0]:
        return True
    raise reader.ParseError(f"{cell.name} output {output} does not follow SI")


class Chains:
    def __init__(self, netlist, cells, connectivity, checker, options):
        self.netlist = netlist
        self.cells = cells
        self.connectivity = connectivity
        self.checker = checker
        self.options = options
        self.clock_cache = {}
        self.scan_gates = set()
        self.bad_clamps = {}
        self.block_chains = {}                  # block -> chain -> (length, inverts)

    def is_scan_flop(self, instance):
        cell = self.cells[instance.master]
        return bool(cell.state) and {"SI", "SE"} <= set(cell.inputs())

    def clock_root(self, net, depth=0):
        """Port at the root of a clock net, through buffers, inverters and clock gates."""
        if net in self.clock_cache:
            return self.clock_cache[net]
        driver = self.connectivity.drivers.get(net)
        root = None
        if driver and driver[0] == "port":
            root = driver[1]
        elif driver and depth < STEP_LIMIT:
            instance, pin, _ = driver
            cell = self.cells[instance.master]
            step = single_input(cell, pin)
            source = "CLK" if "CLK" in cell.inputs() else (step[0] if step else None)
            bits = instance.pins.get(source, []) if source else []
            if len(bits) == 1:
                root = self.clock_root(self.connectivity.root(bits[0]), depth + 1)
        self.clock_cache[net] = root
        return root

    def is_scan_gate(self, instance, pin):
        """An AND2 whose other input is scan_en: the gate at a chain's end, no clamp."""
        shape = self.checker.is_and2(instance)
        if shape is None:
            return False
        other = [name for name in shape[0] if name != pin]
        bits = instance.pins.get(other[0], [])
        if len(bits) != 1 or not self.follows_scan_enable(self.connectivity.root(bits[0])):
            return False
        self.scan_gates.add(instance.name)
        return True

    def is_clamp(self, instance, pin):
        """An AND2 whose other input is a clamp enable. One whose enable breaks the clamp rule
        is still followed, so the chain table stays whole, and is kept in bad_clamps."""
        shape = self.checker.is_and2(instance)
        if shape is None:
            return False
        problem = self.checker.clamp_problem(instance, pin)
        if problem is None:
            return True
        other = [name for name in shape[0] if name != pin]
        bits = instance.pins.get(other[0], [])
        if len(bits) != 1:
            return False
        leaves = self.checker.enable_leaves(self.connectivity.root(bits[0]))
        if not any(leaf[0] == "register" and leaf[1].startswith(self.options.iso_register) for leaf in leaves):
            return False
        self.bad_clamps[instance.name] = problem
        return True

    def follows_scan_enable(self, net):
        inverted = False
        for _ in range(STEP_LIMIT):
            driver = self.connectivity.drivers.get(net)
            if driver is None:
                return False
            if driver[0] == "port":
                return driver[1] == self.options.scan_enable and not inverted
            instance, pin, _ = driver
            step = single_input(self.cells[instance.master], pin)
            if step is None:
                return False
            inverted ^= step[1]
            net = self.connectivity.root(instance.pins[step[0]][0])
        return False

    def next_stage(self, net):
        """From a chain net to the next SI pin or scan output, through buffers, inverters and clamps.

        Returns (kind, target, inverted, cells passed) with kind 'flop', 'out', 'block' (a
        block's scan input and the chain's number in it) or an error text. Branches that
        reach none of them, such as functional loads, are dropped.
        """
        ends = []
        frontier = [(net, False, [])]
        visited = 0
        while frontier:
            net, inverted, passed = frontier.pop()
            for load in self.connectivity.loads.get(net, []):
                if load[0] == "port":
                    if load[1].startswith(self.options.scan_out + "["):
                        ends.append(("out", load[1], inverted, passed))
                    continue
                instance, pin, bit = load
                cell = self.cells[instance.master]
                if instance.master in self.block_chains and pin == self.options.scan_in:
                    ends.append(("block", (instance, bit), inverted, passed))
                    continue
                if pin == "SI" and self.is_scan_flop(instance):
                    ends.append(("flop", instance, inverted, passed))
                    continue
                output = cell.outputs()[0] if len(cell.outputs()) == 1 else None
                step = single_input(cell, output) if output else None
                if step is None and output and self.is_clamp(instance, pin):
                    step = (pin, False)
                if step is None and output and self.is_scan_gate(instance, pin):
                    step = (pin, False)
                if step is None:
                    continue
                visited += 1
                if visited > SEARCH_LIMIT:
                    return (f"search from {net} passes more than {SEARCH_LIMIT} cells", None, inverted, passed)
                frontier.append((self.connectivity.root(instance.pins[output][0]), inverted ^ step[1], passed + [instance]))
        if len(ends) > 1:
            return (f"net {net} feeds {len(ends)} chain stages", None, False, [])
        if not ends:
            return (f"net {net} reaches no SI and no {self.options.scan_out} pin", None, False, [])
        return ends[0]


def read_block_table(path, block):
    """Length and inversion of each chain of a block, from the table that its check wrote."""
    chains = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words:
                    chains[int(words[0])] = (int(words[1]), bool(int(words[2])))
    except (OSError, ValueError, IndexError) as error:
        raise reader.ParseError(f"chain table {path} not read: {error}")
    width = block.widths.get("scan_in")
    if sorted(chains) != list(range(width or 0)) or block.widths.get("scan_out") != width:
        raise reader.ParseError(f"chain table {path} has chains {sorted(chains)[:3]}..., "
                                f"{block.name} has {width} scan inputs")
    return chains


def names_flop(instance_name, name):
    """A flop is named by its register with or without the suffix that synthesis adds."""
    rest = instance_name[len(name):] if instance_name.startswith(name) else None
    return rest is not None and (rest == "" or rest[0] in "$[")


def main():
    options = arguments()
    if options.unscanned and not options.unscanned_reason:
        print("ERROR: --unscanned needs --unscanned-reason")
        return 2
    if len(options.block_table) != len(options.block):
        print("ERROR: every --block needs its chain table in --block-table")
        return 2
    try:
        elements = []
        if not options.single_domain:
            domains, _ = reader.read_upf(options.upf)
            switched_domains = [name for name, domain in domains.items() if domain["elements"]]
            if len(switched_domains) != 1:
                raise reader.ParseError(f"expected one power domain with elements, found {len(switched_domains)}")
            elements = domains[switched_domains[0]]["elements"]
        cells = reader.read_liberty(options.liberty or reader.default_liberty())
        blocks = reader.read_blocks(options.block, cells)
        block_chains = {name: read_block_table(path, blocks[name])
                        for name, path in zip(blocks, options.block_table)}
        netlist = reader.read_netlist(options.netlist)
        placed_blocks = reader.block_instances(netlist, blocks)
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

    if options.scan_in not in netlist.ports or options.scan_out not in netlist.ports:
        print(f"ERROR: the netlist has no {options.scan_in} or {options.scan_out} port")
        return 2
    chain_count = len(netlist.port_bits[options.scan_in])
    if chain_count != options.chains or len(netlist.port_bits[options.scan_out]) != chain_count:
        print(f"ERROR: expected {options.chains} chains, the ports give {chain_count}")
        return 2

    names = {instance.name for instance in netlist.instances}
    missing = [element for element in elements if not any(reader.in_scope(name, [element]) for name in names)]
    if missing:
        print(f"ERROR: UPF element {missing[0]} matches no instance")
        return 2
    if group_members - names:
        print(f"ERROR: DEF group {options.group} names cells missing from the netlist")
        return 2
    switched = {name for name in names if reader.in_scope(name, elements)} | group_members
    clamp_options = SimpleNamespace(iso_register=options.iso_register, rail_off_register=options.rail_off_register,
                                    scan_enable=options.scan_enable)
    checker = Checker(netlist, cells, connectivity, switched, clamp_options)
    chains = Chains(netlist, cells, connectivity, checker, options)
    chains.block_chains = block_chains
    if blocks and not placed_blocks:
        print("ERROR: no block given by --block is placed in the netlist")
        return 2

    # CHAIN WALK
    problems = []
    rows = []
    on_chain = set()
    block_flops = 0
    for index in range(chain_count):
        net = connectivity.root(f"{options.scan_in}[{index}]")
        flops = []
        inverted = False
        clamps = 0
        passed_clamps = []
        passages = []
        end = None
        while True:
            kind, target, inversions, passed = chains.next_stage(net)
            inverted ^= inversions
            clamps += sum(1 for instance in passed if checker.is_and2(instance) and instance.name not in chains.scan_gates)
            passed_clamps += [instance for instance in passed if checker.is_and2(instance)]
            if kind == "flop":
                if target.name in on_chain:
                    problems.append(f"chain {index}: {target.name} is on two chains or loops")
                    break
                on_chain.add(target.name)
                flops.append(target)
                cell = cells[target.master]
                output = cell.outputs()[0]
                inverted ^= shift_inversion(cell, output)
                net = connectivity.root(target.pins[output][0])
                continue
            if kind == "block":
                # A block's chain runs from its scan input to the scan output of the same
                # number, as the block's own check has shown.
                instance, number = target
                if (instance.name, number) in on_chain:
                    problems.append(f"chain {index}: chain {number} of {instance.name} is on two chains or loops")
                    break
                on_chain.add((instance.name, number))
                passages.append((instance, number))
                block_flops += block_chains[instance.master][number][0]
                inverted ^= block_chains[instance.master][number][1]
                bits = instance.pins[options.scan_out]
                net = connectivity.root(bits[len(bits) - 1 - number])
                continue
            if kind == "out":
                end = target
            else:
                problems.append(f"chain {index}: {kind}")
            break
        if end is None:
            continue
        if end != f"{options.scan_out}[{index}]":
            problems.append(f"chain {index}: starts at {options.scan_in}[{index}] and ends at {end}")
        if not flops and not passages:
            problems.append(f"chain {index}: holds no flop")
            continue
        powers = {"VDD_SW" if flop.name in switched else "VDD" for flop in flops}
        powers |= {"VDD_SW" if instance.name in switched else "VDD" for instance, _ in passages}
        clocks = {chains.clock_root(connectivity.root(flop.pins["CLK"][0])) for flop in flops}
        clocks |= {chains.clock_root(connectivity.root(instance.pins["clk"][0])) for instance, _ in passages}
        length = len(flops) + sum(block_chains[instance.master][number][0] for instance, number in passages)
        if len(powers) != 1:
            problems.append(f"chain {index}: crosses power domains ({', '.join(sorted(powers))})")
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {index}: crosses clock domains ({', '.join(sorted(str(clock) for clock in clocks))})")
        if "VDD_SW" in powers and clamps == 0:
            problems.append(f"chain {index}: leaves VDD_SW without a clamp")
        broken = [instance.name for instance in passed_clamps if instance.name in chains.bad_clamps]
        if broken:
            problems.append(f"chain {index}: {chains.bad_clamps[broken[0]]}")
        unshifted = [flop.name for flop in flops if not chains.follows_scan_enable(connectivity.root(flop.pins["SE"][0]))]
        if unshifted:
            problems.append(f"chain {index}: SE of {len(unshifted)} flops, such as {unshifted[0]}, is not {options.scan_enable}")
        scopes = sorted({scope for flop in flops for scope in options.confine if reader.in_scope(flop.name, [scope])})
        if len(scopes) > 1:
            problems.append(f"chain {index}: enters {len(scopes)} of the confining scopes ({', '.join(scopes)})")
        rows.append((index, length, inverted, "/".join(sorted(powers)), "/".join(sorted(str(clock) for clock in clocks)), clamps))

    # Idle spare flops hold a tied input and drive nothing, so they belong on no chain. A
    # spare that a change has put to use counts as any other flop.
    spares, used_spares = reader.spare_cells(netlist, cells, connectivity)
    spare_names = {instance.name for instance in spares}
    spare_flops = [instance for instance in spares if cells[instance.master].state]
    for instance in spare_flops:
        if chains.is_scan_flop(instance) or instance.name in on_chain:
            problems.append(f"spare flop {instance.name} is a scan flop or lies on a chain")
    logic = [instance for instance in netlist.instances if instance.pins]
    stray = [instance.name for instance in logic if chains.is_scan_flop(instance) and instance.name not in on_chain]
    if stray:
        problems.append(f"{len(stray)} scan flops lie on no chain, such as {stray[0]}")
    for instance in placed_blocks:
        unused = [number for number in block_chains[instance.master] if (instance.name, number) not in on_chain]
        if unused:
            problems.append(f"{len(unused)} chains of {instance.name} lie on no chain of the netlist, such as {unused[0]}")
    flops = [instance for instance in logic
             if cells[instance.master].state and "CLK" in cells[instance.master].inputs()
             and "ENA" not in cells[instance.master].inputs()]
    unscanned = set()
    for name in options.unscanned:
        named = [instance for instance in flops if names_flop(instance.name, name)]
        if not named:
            problems.append(f"unscanned flop {name} is missing")
            continue
        if len(named) > 1:
            problems.append(f"unscanned flop {name} names {len(named)} flops")
        for instance in named:
            unscanned.add(instance.name)
            if chains.is_scan_flop(instance) or instance.name in on_chain:
                problems.append(f"unscanned flop {instance.name} is a scan flop or lies on a chain")
            elif instance.name in spare_names:
                problems.append(f"unscanned flop {instance.name} is an idle spare")
            if instance.name in switched:
                problems.append(f"unscanned flop {instance.name} lies in VDD_SW")
    plain = [instance.name for instance in flops
             if not chains.is_scan_flop(instance) and instance.name not in spare_names and instance.name not in unscanned]
    if plain:
        problems.append(f"{len(plain)} flops have no scan input, such as {plain[0]}")

    print(f"netlist {options.netlist}")
    print(f"{'chain':>5} {'length':>7} {'inverts':>7} {'power':>7} {'clock':>9} {'clamps':>6}")
    for index, length, inverted, power, clock, clamps in rows:
        print(f"{index:5d} {length:7d} {'yes' if inverted else 'no':>7} {power:>7} {clock:>9} {clamps:6d}")
    own_flops = sum(1 for item in on_chain if isinstance(item, str))
    print(f"scan flops {own_flops + block_flops} on {len(rows)} chains"
          + (f" ({own_flops} of this level, {block_flops} in blocks)" if placed_blocks else ""))
    print(f"spare cells {len(spares)} idle, {len(spare_flops)} of them flops on no chain; {len(used_spares)} in use")
    if options.unscanned:
        print(f"unscanned by design {len(unscanned)} ({options.unscanned_reason}): {', '.join(sorted(unscanned))}")
    print(f"violations {len(problems)}")
    for problem in problems[:40]:
        print(f"  {problem}")
    if options.table:
        os.makedirs(os.path.dirname(os.path.abspath(options.table)), exist_ok=True)
        with open(options.table, "w") as handle:
            for index, length, inverted, power, *_ in rows:
                handle.write(f"{index} {length} {int(inverted)} {int('VDD_SW' in power)}\n")
    print("SCAN CHAINS PASS" if not problems else "SCAN CHAINS FAIL")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
