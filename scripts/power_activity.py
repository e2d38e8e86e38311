#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader as reader  # noqa: E402

SAIF_TOKEN = re.compile(r'(?P<space>\s+)|(?P<open>\()|(?P<close>\))|(?P<string>"[^"]*")'
                        r'|(?P<atom>(?:\\.|[^\s()\\"])+)|(?P<bad>.)', re.S)
PLAIN = re.compile(r"[A-Za-z0-9_]")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def arguments():
    parser = argparse.ArgumentParser(
        description="Net activity of a simulation, as SAIF, given to every cell pin and port of the netlist.")
    parser.add_argument("netlist", help="flat netlist that was simulated")
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF, / between levels")
    parser.add_argument("--saif", nargs=2, action="append", required=True, metavar=("SIMULATED", "PINS"),
                        help="SAIF of the simulation with the nets of the design's instance, and the SAIF to write "
                             "with one entry for each pin; may be given more than once")
    return parser.parse_args()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return "".join(char if PLAIN.match(char) else "\\" + char for char in name)


def read_saif(path, scope):
    """Duration, time scale and the nets of one instance as {net: (T0, T1, TX, TC)}."""
    if not os.path.exists(path):
        raise reader.ParseError(f"SAIF {path} not found")
    with open(path) as handle:
        text = handle.read()
    wanted = scope.split("/")
    path_now = []
    stack = []
    header = {}
    nets = {}
    found = False
    for match in SAIF_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise reader.ParseError(f"{path} line {line}: cannot read '{text[match.start():match.start() + 40]}'")
        if kind == "open":
            stack.append([])
            continue
        if kind == "close":
            if not stack:
                raise reader.ParseError(f"{path}: unbalanced parentheses")
            items = stack.pop()
            if items[:1] == ["INSTANCE"]:
                path_now.pop()
            elif not path_now and items[:1] in (["DURATION"], ["TIMESCALE"]):
                header[items[0]] = items[1:]
            elif path_now == wanted and stack and stack[-1][:1] == ["NET"] and items:
                values = {entry[0]: entry[1] for entry in items[1:] if isinstance(entry, list) and len(entry) == 2}
                try:
                    nets[unescape(items[0])] = tuple(int(values.get(key, "0" if key == "TX" else ""))
                                                     for key in ("T0", "T1", "TX", "TC"))
                except ValueError:
                    raise reader.ParseError(f"{path}: net {items[0]} lacks T0, T1 or TC")
                continue
            if stack:
                stack[-1].append(items)
            continue
        word = match.group()
        if not stack:
            raise reader.ParseError(f"{path}: '{word}' outside parentheses")
        if stack[-1] == ["INSTANCE"]:
            path_now.append(unescape(word))
            found = found or path_now == wanted
        stack[-1].append(word)
    if stack:
        raise reader.ParseError(f"{path} ends inside parentheses")
    if not found:
        raise reader.ParseError(f"{path} has no instance {scope}")
    if "DURATION" not in header:
        raise reader.ParseError(f"{path} has no DURATION")
    duration = int(header["DURATION"][0])
    timescale = " ".join(header.get("TIMESCALE", ["1", "ps"]))
    return duration, timescale, nets


def entry(name, values):
    zero, one, unknown, toggles = values
    return f"({escape(name)} (T0 {zero}) (T1 {one}) (TX {unknown}) (TC {toggles}))"


def convert(saif, out, netlist, scope):
    duration, timescale, nets = read_saif(saif, scope)
    if not nets:
        raise reader.ParseError(f"{saif} holds no net of {scope}")
    alias = dict(netlist.assigns)
    constants = {"1'b0": (duration, 0, 0, 0), "1'b1": (0, duration, 0, 0)}

    def activity(bit):
        for _ in range(64):
            if bit in nets:
                return nets[bit]
            if bit in constants:
                return constants[bit]
            if bit not in alias:
                return None
            bit = alias[bit]
        return None

    ports = []
    instances = []
    missing = []
    pins = 0
    for port in netlist.ports:
        for bit in netlist.bits(port):
            values = activity(bit)
            if values is None:
                missing.append(f"port {bit}")
            else:
                ports.append(entry(bit, values))
    for instance in netlist.instances:
        if not instance.pins or PHYSICAL.match(instance.master):
            continue
        pin_lines = []
        for pin, bits in instance.pins.items():
            for offset, bit in enumerate(bits):
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                values = activity(bit)
                if values is None:
                    missing.append(f"{instance.name}/{name} on net {bit}")
                else:
                    pin_lines.append(entry(name, values))
        pins += len(pin_lines)
        instances.append(f"(INSTANCE {escape(instance.name)}\n(NET\n" + "\n".join(pin_lines) + "\n)\n)")
    if missing:
        return (f"{len(missing)} pins or ports of {saif} are on nets that the simulation did not record, such as "
                + "; ".join(missing[:5]))

    levels = scope.split("/")
    with open(out, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        handle.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        for level in levels:
            handle.write(f"(INSTANCE {escape(level)}\n")
        handle.write("(NET\n" + "\n".join(ports) + "\n)\n")
        for block in instances:
            handle.write(block + "\n")
        handle.write(")\n" * len(levels) + ")\n")
    toggles = sum(values[3] for values in nets.values())
    print(f"activity {saif}: {len(nets):,} nets over {duration:,} x {timescale}, {toggles:,} transitions; "
          f"wrote {out} with {pins:,} cell pins and {len(ports):,} port bits")
    return None


def main():
    options = arguments()
    try:
        netlist = reader.read_netlist(options.netlist)
        for saif, out in options.saif:
            problem = convert(saif, out, netlist, options.scope)
            if problem:
                print(f"ERROR: {problem}")
                return 1
    except reader.ParseError as error:
        print(f"ERROR: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
