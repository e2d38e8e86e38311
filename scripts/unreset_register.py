#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader as reader  # noqa: E402
from check_clamps import Checker  # noqa: E402

LEAF_LIMIT = 8  # registers in a reset cone, every setting tried
GATE_LIMIT = 200  # gates of the D logic that the reset may reach


class Refusal(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Copy of a netlist in which one flop no longer sees its reset.")
    parser.add_argument("netlist")
    parser.add_argument("flop_prefix", help="start of the flop's instance name")
    parser.add_argument("--reset-register", default="u_power.sw_reset_on", help="active-high reset register to cut")
    parser.add_argument("--keep-register", help="reset register that stays on the pin, through its inverted output")
    parser.add_argument("--out", required=True, help="netlist copy")
    parser.add_argument("--reset-port", help="new active-low input of the copy that stays on the pin in place of the register")
    parser.add_argument("--module", help="module name of the copy, needed with --reset-port")
    parser.add_argument("--top", help="netlist that places the module, copied with one instance moved to the copy")
    parser.add_argument("--instance", help="instance in --top that takes the copy")
    parser.add_argument("--top-reset", help="active-high reset register of --top whose inverted output drives --reset-port")
    parser.add_argument("--top-out", help="copy of --top")
    parser.add_argument("--liberty", nargs="*", help="Liberty files, by default the kit's SS views")
    return parser.parse_args()


def single(items, what):
    if len(items) != 1:
        raise Refusal(f"{what} matches {len(items)}")
    return items[0]


def cone_leaves(connectivity, cells, net):
    """Flops, ports and cells without a function that a net depends on."""
    leaves = set()
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen or net in ("1'b0", "1'b1"):
            continue
        seen.add(net)
        driver = connectivity.drivers.get(net)
        if driver is None:
            leaves.add(("undriven", net))
            continue
        if driver[0] == "port":
            leaves.add(("port", driver[1]))
            continue
        instance, pin, _ = driver
        cell = cells[instance.master]
        if cell.state or pin not in cell.functions:
            leaves.add(("register" if cell.state else "cell", instance.name))
            continue
        for variable in reader.function_variables(reader.parse_function(cell.functions[pin])):
            pending.extend(connectivity.root(bit) for bit in instance.pins.get(variable, []))
    return leaves


def cuttable(options, key, leaves):
    """Whether a net's registers are the reset alone, or with the kept register.

    Synthesis can merge the reset with data registers in one small cone, and such a net
    is not cut: the walk goes on to the gate inputs that carry the reset by itself."""
    rest = leaves - {key}
    if options.reset_port:
        return not rest
    if options.keep_register:
        return all(name.startswith(options.keep_register) for _, name in rest)
    return True


def find_cut(netlist, cells, connectivity, options):
    # FLOP AND ITS D DRIVER
    flops = [instance for instance in netlist.instances
             if instance.name.startswith(options.flop_prefix) and instance.pins
             and cells[instance.master].state and "D" in instance.pins]
    flop = single(flops, f"flop prefix {options.flop_prefix}")
    reset_flops = [instance.name for instance in netlist.instances
                   if instance.name.startswith(options.reset_register) and instance.pins and cells[instance.master].state]
    reset_name = single(reset_flops, f"reset register {options.reset_register}")

    d_net = connectivity.root(flop.pins["D"][0])
    driver = connectivity.drivers.get(d_net)
    if driver is None or driver[0] == "port" or cells[driver[0].master].state:
        raise Refusal(f"D of {flop.name} is not driven by a gate")
    gate = driver[0]

    # INPUTS CARRYING THE RESET
    # The reset enters the flop's D logic through nets that depend on reset registers
    # alone. Synthesis may feed one such net to several gates of the cone, so the walk
    # descends through every gate input whose cone holds the reset and stops at those
    # nets; each of them is cut.
    key = ("register", reset_name)
    entries = []
    visited = set()
    pending = [gate]
    while pending:
        current = pending.pop()
        if current.name in visited:
            continue
        visited.add(current.name)
        if len(visited) > GATE_LIMIT:
            raise Refusal(f"the reset reaches more than {GATE_LIMIT} gates in the D logic of {flop.name}")
        for pin in cells[current.master].inputs():
            bits = current.pins.get(pin, [])
            if len(bits) != 1:
                raise Refusal(f"{current.name} pin {pin} is not connected to one net")
            net = connectivity.root(bits[0])
            leaves = cone_leaves(connectivity, cells, net)
            if key not in leaves:
                continue
            if all(kind == "register" for kind, _ in leaves) and len(leaves) <= LEAF_LIMIT and cuttable(options, key, leaves):
                entries.append((current, pin, bits[0], net))
                continue
            driver = connectivity.drivers.get(net)
            if driver is None or driver[0] == "port" or cells[driver[0].master].state:
                raise Refusal(f"reset cone of {current.name} pin {pin} reaches {net}, which no gate drives")
            pending.append(driver[0])
    if not entries:
        raise Refusal(f"{reset_name} does not reach D of {flop.name}")

    loads = connectivity.loads.get(d_net, [])
    if [(load[0], load[1]) for load in loads] != [(flop, "D")]:
        raise Refusal(f"{gate.name} drives more than D of {flop.name}, so a cut there would reach other loads")

    cuts = []
    for current, pin, bit, net in entries:
        cuts.append((current, pin, bit, replacement(netlist, cells, connectivity, options, key, current, pin, net)))
    return flop, cuts


def replacement(netlist, cells, connectivity, options, key, gate, pin, net):
    """What a reset net is replaced by: its idle value, or the kept register's QN."""
    # VALUE WITHOUT RESET
    leaves = set()
    try:
        function = Checker(netlist, cells, connectivity, set(), None).cone(net, leaves, 0)
    except ValueError as error:
        raise Refusal(f"reset cone of {gate.name} pin {pin}: {error}")
    idle = function({leaf: 0 for leaf in leaves})

    # The cut only removes the reset when the named register forces the pin away from its
    # idle value whatever the other reset registers hold.
    rest = sorted(leaves - {key})
    for values in itertools.product((0, 1), repeat=len(rest)):
        if function({key: 1, **dict(zip(rest, values))}) == idle:
            raise Refusal(f"{key[1]} does not force {gate.name} pin {pin} away from {idle}")
    if options.reset_port:
        # The new port is active low, as the kept register's QN is, and its inverse serves a
        # pin that the reset drives high.
        if rest:
            raise Refusal(f"reset cone of {gate.name} pin {pin} has {len(rest)} registers beside {key[1]}")
        return options.reset_port if idle else f"{options.reset_port}_inverted"
    if not options.keep_register:
        return f"1'b{idle}"

    # The other reset stays: with the named register at 0, the pin must follow the kept
    # register's inverted output, which then replaces the pin's net.
    keep = single([leaf for leaf in rest if leaf[1].startswith(options.keep_register)],
                  f"kept register {options.keep_register} in the reset cone")
    if len(rest) != 1:
        raise Refusal(f"reset cone of {gate.name} pin {pin} has {len(rest)} registers beside {key[1]}")
    if [function({key: 0, keep: value}) for value in (0, 1)] != [1, 0]:
        raise Refusal(f"{gate.name} pin {pin} does not follow the inverse of {keep[1]} alone")
    keep_instance = single([instance for instance in netlist.instances if instance.name == keep[1]], keep[1])
    outputs = keep_instance.pins.get("QN", [])
    if len(outputs) != 1:
        raise Refusal(f"{keep[1]} has no inverted output QN")
    return reader.verilog_reference(netlist, connectivity.root(outputs[0]))


def write_copy(netlist, options, cuts):
    with open(options.netlist) as handle:
        text = handle.read()

    # EDIT THE CONNECTIONS
    edits = []
    for gate, pin, bit, constant in cuts:
        gate_reference = gate.name if re.fullmatch(r"[A-Za-z_][\w$]*", gate.name) else "\\" + gate.name
        header = re.compile(rf"(?<![\w$\\]){re.escape(gate.master)}\s+{re.escape(gate_reference)}(?![\w$\[])\s*\(")
        start = single([match.end() for match in header.finditer(text)], f"instance {gate.name} in the text")
        end = text.find(";", start)
        net_reference = reader.verilog_reference(netlist, bit).rstrip()
        connection = re.compile(rf"\.{re.escape(pin)}\s*\(\s*{re.escape(net_reference)}\s*\)")
        match = single(list(connection.finditer(text, start, end)), f"connection .{pin}({net_reference}) of {gate.name}")
        edits.append((match.start(), match.end(), f".{pin}({constant})"))
    edits.sort()
    copy = text
    for start, end, replacement_text in reversed(edits):
        copy = copy[:start] + replacement_text + copy[end:]
    with open(options.out, "w") as handle:
        handle.write(copy)

    # CHECK THE COPY
    with open(options.out) as handle:
        written = handle.read().split("\n")
    original = text.split("\n")
    changed = [number for number, (before, after) in enumerate(zip(original, written), 1) if before != after]
    expected = sorted({text.count("\n", 0, start) + 1 for start, _, _ in edits})
    if len(written) != len(original) or changed != expected:
        os.remove(options.out)
        raise Refusal(f"the copy differs from {options.netlist} in lines {changed[:4]}, not only in lines {expected}")


# NEW RESET PORT
def add_reset_port(options):
    """Rename the copy's module and give it the active-low reset input and its inverse."""
    with open(options.out) as handle:
        text = handle.read()
    port = options.reset_port
    header = re.search(r"^\s*module\s+([\w$]+)\s*\(", text, flags=re.M)
    if not header:
        raise Refusal(f"no module in {options.out}")
    header_end = text.index(");", header.end())
    endmodule = text.rindex("endmodule")
    text = (text[:header.start(1)] + options.module + text[header.end(1):header.end()] + f"{port},\n    "
            + text[header.end():header_end + 2] + f"\n  input {port};\n  wire {port}_inverted;\n"
            + text[header_end + 2:endmodule]
            + f"  INVx1_ASAP7_75t_R {port}_inverter (.A({port}), .Y({port}_inverted));\n" + text[endmodule:])
    with open(options.out, "w") as handle:
        handle.write(text)
    return header.group(1)


def move_instance(options, cells, module):
    """Copy of the top in which the instance takes the renamed module and its reset port."""
    top = reader.read_netlist(options.top)
    block = reader.read_block(options.netlist)
    connectivity = reader.Connectivity(top, dict(cells, **{block.name: block}))
    reset = single([instance for instance in top.instances if instance.name.startswith(options.top_reset)
                    and instance.pins and cells[instance.master].state], f"reset register {options.top_reset}")
    outputs = reset.pins.get("QN", [])
    if len(outputs) != 1:
        raise Refusal(f"{reset.name} has no inverted output QN")
    net = reader.verilog_reference(top, connectivity.root(outputs[0]))
    with open(options.top) as handle:
        text = handle.read()
    reference = options.instance if re.fullmatch(r"[A-Za-z_][\w$]*", options.instance) else "\\" + options.instance
    header = re.compile(rf"(?<![\w$\\]){re.escape(module)}\s+{re.escape(reference)}(?![\w$\[])\s*\(")
    found = list(header.finditer(text))
    if len(found) != 1:
        raise Refusal(f"instance {options.instance} of {module} appears {len(found)} times in {options.top}")
    match = found[0]
    text = text[:match.start()] + f"{options.module} {reference} (.{options.reset_port}({net}),\n    " + text[match.end():]
    with open(options.top_out, "w") as handle:
        handle.write(text)
    return reset.name, net


def main():
    options = arguments()
    moving = [options.top, options.instance, options.top_reset, options.top_out]
    if options.reset_port and (not options.module or options.keep_register):
        print("ERROR: --reset-port needs --module and takes no --keep-register")
        return 2
    if any(moving) and not (all(moving) and options.reset_port):
        print("ERROR: --top, --instance, --top-reset and --top-out go together, with --reset-port")
        return 2
    if os.path.abspath(options.out) == os.path.abspath(options.netlist):
        print("ERROR: the copy would overwrite the netlist")
        return 2
    try:
        cells = reader.read_liberty(options.liberty or reader.default_liberty())
        netlist = reader.read_netlist(options.netlist)
        connectivity = reader.Connectivity(netlist, cells)
        flop, cuts = find_cut(netlist, cells, connectivity, options)
        write_copy(netlist, options, cuts)
        if options.reset_port:
            module = add_reset_port(options)
        if options.top:
            top_reset, top_net = move_instance(options, cells, module)
    except (reader.ParseError, Refusal, OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2
    for gate, pin, bit, constant in cuts:
        if constant.startswith("1'b"):
            target = f"tied to {constant}"
        elif options.reset_port:
            target = f"moved to {constant}, from the new port alone"
        else:
            target = f"moved to {constant.strip()}, the kept reset alone"
        print(f"{flop.name}: gate {gate.name} ({gate.master}) pin {pin}, net {bit} cut, {target}")
    if options.reset_port:
        print(f"module {module} copied as {options.module} with the active-low reset input {options.reset_port}")
    if options.top:
        print(f"{options.instance} takes {options.module}, its {options.reset_port} driven by {top_net} (QN of {top_reset})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
