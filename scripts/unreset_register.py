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


class Refusal(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Copy of a netlist in which one flop no longer sees its reset.")
    parser.add_argument("netlist")
    parser.add_argument("flop_prefix", help="start of the flop's instance name")
    parser.add_argument("--reset-register", default="u_power.sw_reset_on", help="active-high reset register to cut")
    parser.add_argument("--keep-register", help="reset register that stays on the pin, through its inverted output")
    parser.add_argument("--out", required=True, help="netlist copy")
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

    # INPUT CARRYING THE RESET
    gate_cell = cells[gate.master]
    reaching = []
    for pin in gate_cell.inputs():
        bits = gate.pins.get(pin, [])
        if len(bits) != 1:
            raise Refusal(f"{gate.name} pin {pin} is not connected to one net")
        net = connectivity.root(bits[0])
        leaves = cone_leaves(connectivity, cells, net)
        if ("register", reset_name) in leaves:
            reaching.append((pin, bits[0], net, leaves))
    if len(reaching) != 1:
        pins = ", ".join(pin for pin, _, _, _ in reaching)
        raise Refusal(f"{reset_name} reaches {len(reaching)} inputs of {gate.name} ({gate.master})"
                      f"{' (' + pins + ')' if pins else ''}, not exactly one")
    pin, bit, net, leaves = reaching[0]
    others = sorted(name for kind, name in leaves if kind != "register")
    if others:
        raise Refusal(f"reset cone of {gate.name} pin {pin} reaches {others[0]}, which is no register")
    if len(leaves) > LEAF_LIMIT:
        raise Refusal(f"reset cone of {gate.name} pin {pin} has {len(leaves)} registers, more than {LEAF_LIMIT}")

    loads = connectivity.loads.get(d_net, [])
    if [(load[0], load[1]) for load in loads] != [(flop, "D")]:
        raise Refusal(f"{gate.name} drives more than D of {flop.name}, so a cut there would reach other loads")

    # VALUE WITHOUT RESET
    leaves = set()
    try:
        function = Checker(netlist, cells, connectivity, set(), None).cone(net, leaves, 0)
    except ValueError as error:
        raise Refusal(f"reset cone of {gate.name} pin {pin}: {error}")
    idle = function({leaf: 0 for leaf in leaves})

    # The cut only removes the reset when the named register forces the pin away from its
    # idle value whatever the other reset registers hold.
    key = ("register", reset_name)
    rest = sorted(leaves - {key})
    for values in itertools.product((0, 1), repeat=len(rest)):
        if function({key: 1, **dict(zip(rest, values))}) == idle:
            raise Refusal(f"{reset_name} does not force {gate.name} pin {pin} away from {idle}")
    if not options.keep_register:
        return flop, gate, pin, bit, f"1'b{idle}"

    # The other reset stays: with the named register at 0, the pin must follow the kept
    # register's inverted output, which then replaces the pin's net.
    keep = single([leaf for leaf in rest if leaf[1].startswith(options.keep_register)],
                  f"kept register {options.keep_register} in the reset cone")
    if len(rest) != 1:
        raise Refusal(f"reset cone of {gate.name} pin {pin} has {len(rest)} registers beside {reset_name}")
    if [function({key: 0, keep: value}) for value in (0, 1)] != [1, 0]:
        raise Refusal(f"{gate.name} pin {pin} does not follow the inverse of {keep[1]} alone")
    keep_instance = single([instance for instance in netlist.instances if instance.name == keep[1]], keep[1])
    outputs = keep_instance.pins.get("QN", [])
    if len(outputs) != 1:
        raise Refusal(f"{keep[1]} has no inverted output QN")
    return flop, gate, pin, bit, reader.verilog_reference(netlist, connectivity.root(outputs[0]))


def write_copy(netlist, options, gate, pin, bit, constant):
    with open(options.netlist) as handle:
        text = handle.read()

    # EDIT THE ONE CONNECTION
    gate_reference = gate.name if re.fullmatch(r"[A-Za-z_][\w$]*", gate.name) else "\\" + gate.name
    header = re.compile(rf"(?<![\w$\\]){re.escape(gate.master)}\s+{re.escape(gate_reference)}(?![\w$\[])\s*\(")
    start = single([match.end() for match in header.finditer(text)], f"instance {gate.name} in the text")
    end = text.find(";", start)
    net_reference = reader.verilog_reference(netlist, bit).rstrip()
    connection = re.compile(rf"\.{re.escape(pin)}\s*\(\s*{re.escape(net_reference)}\s*\)")
    match = single(list(connection.finditer(text, start, end)), f"connection .{pin}({net_reference}) of {gate.name}")
    copy = text[:match.start()] + f".{pin}({constant})" + text[match.end():]
    with open(options.out, "w") as handle:
        handle.write(copy)

    # CHECK THE COPY
    with open(options.out) as handle:
        written = handle.read().split("\n")
    original = text.split("\n")
    changed = [number for number, (before, after) in enumerate(zip(original, written), 1) if before != after]
    expected = text.count("\n", 0, match.start()) + 1
    if len(written) != len(original) or changed != [expected]:
        os.remove(options.out)
        raise Refusal(f"the copy differs from {options.netlist} in lines {changed[:4]}, not only in line {expected}")


def main():
    options = arguments()
    if os.path.abspath(options.out) == os.path.abspath(options.netlist):
        print("ERROR: the copy would overwrite the netlist")
        return 2
    try:
        cells = reader.read_liberty(options.liberty or reader.default_liberty())
        netlist = reader.read_netlist(options.netlist)
        connectivity = reader.Connectivity(netlist, cells)
        flop, gate, pin, bit, constant = find_cut(netlist, cells, connectivity, options)
        write_copy(netlist, options, gate, pin, bit, constant)
    except (reader.ParseError, Refusal, OSError) as error:
        print(f"ERROR: {error}")
        return 2
    target = f"tied to {constant}" if constant.startswith("1'b") else f"moved to {constant.strip()}, the kept reset alone"
    print(f"{flop.name}: gate {gate.name} ({gate.master}) pin {pin}, net {bit} cut, {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
