#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader as reader  # noqa: E402


class Refusal(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Copy of a netlist in which one block output bit is wired around its clamp.")
    parser.add_argument("netlist")
    parser.add_argument("clamp", help="instance name of the clamp gate")
    parser.add_argument("--block", nargs="+", required=True, help="netlists of the hardened blocks")
    parser.add_argument("--out", required=True, help="netlist copy")
    parser.add_argument("--liberty", nargs="*", help="Liberty files, by default the kit's SS views")
    return parser.parse_args()


def instance_text(text, instance):
    """Start and end of an instance's connection list in the netlist text."""
    reference = instance.name if re.fullmatch(r"[A-Za-z_][\w$]*", instance.name) else "\\" + instance.name
    header = re.compile(rf"(?<![\w$\\]){re.escape(instance.master)}\s+{re.escape(reference)}(?![\w$\[])\s*\(")
    starts = [match.end() for match in header.finditer(text)]
    if len(starts) != 1:
        raise Refusal(f"instance {instance.name} appears {len(starts)} times in the text")
    return starts[0], text.find(";", starts[0])


def main():
    options = arguments()
    if os.path.abspath(options.out) == os.path.abspath(options.netlist):
        print("ERROR: the copy would overwrite the netlist")
        return 2
    try:
        cells = reader.read_liberty(options.liberty or reader.default_liberty())
        blocks = reader.read_blocks(options.block, cells)
        netlist = reader.read_netlist(options.netlist)
        connectivity = reader.Connectivity(netlist, cells)

        # CLAMP AND ITS BLOCK INPUT
        clamps = [instance for instance in netlist.instances if instance.name == options.clamp]
        if len(clamps) != 1:
            raise Refusal(f"clamp {options.clamp} matches {len(clamps)} instances")
        clamp = clamps[0]
        cell = cells[clamp.master]
        if len(cell.outputs()) != 1 or len(cell.inputs()) != 2:
            raise Refusal(f"{clamp.name} ({clamp.master}) is no two-input gate")
        output_bit = clamp.pins[cell.outputs()[0]][0]
        sources = []
        for pin in cell.inputs():
            bit = clamp.pins[pin][0]
            driver = connectivity.drivers.get(connectivity.root(bit))
            if driver and driver[0] != "port" and driver[0].master in blocks:
                sources.append((pin, bit, driver[0]))
        if len(sources) != 1:
            raise Refusal(f"{clamp.name} has {len(sources)} inputs driven by a block")
        pin, input_bit, block = sources[0]

        # EDIT THE CONNECTIONS
        # The block's pin takes the clamp's output net, and the clamp's output is left open.
        with open(options.netlist) as handle:
            text = handle.read()
        input_reference = re.escape(reader.verilog_reference(netlist, input_bit).rstrip())
        output_reference = reader.verilog_reference(netlist, output_bit).rstrip()
        bound = r"(?![\w$\[])"
        block_start, block_end = instance_text(text, block)
        found = list(re.finditer(rf"(?<![\w$\\]){input_reference}{bound}", text[block_start:block_end]))
        if len(found) != 1:
            raise Refusal(f"net {input_bit} appears {len(found)} times in the connections of {block.name}")
        match = found[0]
        edits = [(block_start + match.start(), block_start + match.end(), output_reference)]
        clamp_start, clamp_end = instance_text(text, clamp)
        output_pin = cell.outputs()[0]
        connection = list(re.finditer(rf"\.{output_pin}\s*\(\s*{re.escape(output_reference)}\s*\)", text[clamp_start:clamp_end]))
        if len(connection) != 1:
            raise Refusal(f"output connection of {clamp.name} not found")
        edits.append((clamp_start + connection[0].start(), clamp_start + connection[0].end(), f".{output_pin}()"))
        for start, end, replacement in sorted(edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        with open(options.out, "w") as handle:
            handle.write(text)
    except (reader.ParseError, Refusal, OSError) as error:
        print(f"ERROR: {error}")
        return 2
    print(f"{block.name} drives {output_bit} directly, {clamp.name} pin {pin} ({input_bit}) and output left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
