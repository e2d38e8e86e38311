#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader as reader  # noqa: E402

# KIT MODEL INTERNALS
# The kit's sequential models keep their state in a primitive, which a testbench can't
# write. A value is loaded by forcing the primitive's data wire and giving its clock or
# enable wire one pulse of its own, then releasing both.
MODELS = [
    (re.compile(r"(DFFHQN|SDFH)x\d+_ASAP7_75t_"), "flop", "int_fwire_d", "delayed_CLK", ("1'b0", "1'b1"), "int_fwire_IQN"),
    (re.compile(r"ICGx\d+_ASAP7_75t_"), "clock gate", "int_fwire_test", "int_fwire_clk", ("1'b1", "1'b0"), "int_fwire_IQ"),
]
SEQUENTIAL_NAME = re.compile(r"(DFF|SDF|ICG|DLL|DHL|DFFASR)\w*_ASAP7_75t_")
MACRO_NAME = re.compile(r"fakeram")
RTL_STATE_CELLS = ("$dff", "$dlatch")


def arguments():
    parser = argparse.ArgumentParser(description="Simulation tasks that give VDD_SW's sequential elements a lost state.")
    parser.add_argument("--netlist", help="gate-level netlist")
    parser.add_argument("--models", nargs="*", default=[], help="kit cell models that the simulation reads")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks that the netlist places")
    parser.add_argument("--def", dest="def_file", help="layout whose group places cells in the domain")
    parser.add_argument("--group", default="VDD_SW")
    parser.add_argument("--rtl", nargs="*", help="RTL and simulation models, elaborated to find the registers")
    parser.add_argument("--top", default="paisley_mvr")
    parser.add_argument("--upf", default="upf/paisley_mvr.upf")
    parser.add_argument("--scope", default="dut", help="instance of the design in the testbench")
    parser.add_argument("--out", required=True, help="include file for the power-down testbench")
    return parser.parse_args()


def switched_scopes(upf):
    domains, _ = reader.read_upf(upf)
    switched = [domain["elements"] for domain in domains.values() if domain["elements"]]
    if len(switched) != 1:
        raise reader.ParseError(f"expected one power domain with elements, found {len(switched)}")
    return switched[0]


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


# GATE LEVEL
def model_of(master):
    for pattern, kind, data, pulse, levels, state in MODELS:
        if pattern.match(master):
            return kind, data, pulse, levels, state
    return None


def check_models(paths, masters):
    text = ""
    for path in paths:
        if not os.path.exists(path):
            raise reader.ParseError(f"model file {path} not found")
        with open(path) as handle:
            text += handle.read()
    for master in sorted(masters):
        simulated = re.sub(r"_ASAP7_75t_(SL|L)$", "_ASAP7_75t_R", master)
        body = re.search(rf"^module {re.escape(simulated)}\b(.*?)^endmodule", text, flags=re.S | re.M)
        if not body:
            raise reader.ParseError(f"no model of {simulated} in the model files")
        _, data, pulse, _, state = model_of(master)
        for wire in (data, pulse, state):
            if not re.search(rf"\b{wire}\b", body.group(1)):
                raise reader.ParseError(f"model of {simulated} has no wire {wire}")


class Element:
    """A cell of the design with its path below the testbench's instance of it."""
    __slots__ = ("name", "master", "path", "block")

    def __init__(self, name, master, path, block=None):
        self.name = name
        self.master = master
        self.path = path
        self.block = block


def design_cells(options):
    """Cells of the netlist, with those of each placed block under the block's instance."""
    netlist = reader.read_netlist(options.netlist)
    blocks = {}
    for path in options.block:
        block = reader.read_netlist(path)
        blocks[block.name] = block
    placed = set()
    elements = []
    for instance in netlist.instances:
        if instance.master not in blocks:
            elements.append(Element(instance.name, instance.master, escaped(instance.name)))
            continue
        placed.add(instance.master)
        for inner in blocks[instance.master].instances:
            elements.append(Element(f"{instance.name}.{inner.name}", inner.master,
                                    f"{escaped(instance.name)}.{escaped(inner.name)}", instance.name))
    unplaced = sorted(set(blocks) - placed)
    if unplaced:
        raise reader.ParseError(f"block {unplaced[0]} is not placed in {options.netlist}")
    return elements


def gate_elements(options):
    scopes = switched_scopes(options.upf)
    sequential = []
    for instance in design_cells(options):
        if MACRO_NAME.match(instance.master):
            continue
        if model_of(instance.master):
            sequential.append(instance)
        elif SEQUENTIAL_NAME.match(instance.master):
            raise reader.ParseError(f"{instance.name} is a {instance.master}, which has no known model")
    if options.models:
        check_models(options.models, {instance.master for instance in sequential})
    else:
        raise reader.ParseError("no cell models given")

    by_scope = {instance.name for instance in sequential if reader.in_scope(instance.name, scopes)}
    notes = []
    if options.def_file:
        groups = reader.read_def_groups(options.def_file)
        if options.group not in groups:
            raise reader.ParseError(f"DEF has no group {options.group}")
        members = set(groups[options.group])
        members |= {instance.name for instance in sequential if instance.block in members}
        outside = sorted(by_scope - members)
        if outside:
            raise reader.ParseError(f"{len(outside)} sequential cells of the domain lie outside group {options.group}, "
                                    f"such as {outside[0]}")
        switched = {instance.name for instance in sequential if instance.name in members}
        extra = sorted(switched - by_scope)
        notes.append(f"domain from layout group {options.group}: {len(switched)} sequential cells, "
                     f"{len(extra)} of them outside the UPF elements" + (f" ({', '.join(extra[:6])})" if extra else ""))
    else:
        switched = by_scope
        notes.append(f"domain from the UPF elements {' '.join(scopes)}: {len(switched)} sequential cells")

    lost = [instance for instance in sequential if instance.name in switched]
    watched = [instance for instance in sequential if instance.name not in switched]
    if not lost or not watched:
        raise reader.ParseError(f"{len(lost)} switched and {len(watched)} always-on sequential cells")
    kinds = collections.Counter(model_of(instance.master)[0] for instance in lost)
    notes.append("lost: " + ", ".join(f"{count} {kind}s" for kind, count in sorted(kinds.items())))
    kinds = collections.Counter(model_of(instance.master)[0] for instance in watched)
    notes.append("watched: " + ", ".join(f"{count} {kind}s" for kind, count in sorted(kinds.items())))
    return lost, watched, notes


def write_gates(options, lost, watched, notes):
    scope = options.scope
    with open(options.out, "w") as handle:
        handle.write(f"// Written by scripts/lost_state.py from {options.netlist}\n")
        handle.writelines(f"// {note}\n" for note in notes)
        handle.write(f"localparam int LOST_COUNT = {len(lost)};\n")
        handle.write(f"localparam int WATCH_COUNT = {len(watched)};\n")
        handle.write("logic lost_value [LOST_COUNT];\n\n")

        handle.write("task automatic lose_elements(input bit random_values);\n")
        handle.write("  foreach (lost_value[index]) begin\n")
        handle.write("    lost_value[index] = random_values ? 1'($urandom) : 1'bx;\n  end\n")
        for index, instance in enumerate(lost):
            _, data, pulse, levels, _ = model_of(instance.master)
            path = f"{scope}.{instance.path}"
            handle.write(f"  force {path}.{data} = lost_value[{index}];\n")
            handle.write(f"  force {path}.{pulse} = {levels[0]};\n")
        handle.write("  #0.01;\n")
        for instance in lost:
            _, _, pulse, levels, _ = model_of(instance.master)
            handle.write(f"  force {scope}.{instance.path}.{pulse} = {levels[1]};\n")
        handle.write("  #0.01;\n")
        for instance in lost:
            _, data, pulse, _, _ = model_of(instance.master)
            path = f"{scope}.{instance.path}"
            handle.write(f"  release {path}.{pulse};\n  release {path}.{data};\n")
        handle.write("endtask\n\n")

        handle.write("wire [WATCH_COUNT-1:0] watch_state;\n")
        for index, instance in enumerate(watched):
            state = model_of(instance.master)[4]
            handle.write(f"assign watch_state[{index}] = {scope}.{instance.path}.{state};\n")
        handle.write("\nfunction automatic string watch_name(int index);\n  case (index)\n")
        for index, instance in enumerate(watched):
            handle.write(f"    {index}: return \"{instance.name} ({model_of(instance.master)[0]})\";\n")
        handle.write("    default: return \"\";\n  endcase\nendfunction\n")


# RTL
# Synthesis's front end elaborates the RTL flat, so every register and latch comes with
# its full instance path. A register is loaded by a force and release of the variable,
# which then keeps the value until its next assignment.
def rtl_design(options):
    with tempfile.TemporaryDirectory() as folder:
        json_path = os.path.join(folder, "design.json")
        script = (f"read_slang --top {options.top} {' '.join(options.rtl)}; hierarchy -top {options.top}; "
                  f"proc; write_json {json_path}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(json_path):
            raise reader.ParseError("RTL elaboration failed: " + (result.stderr or result.stdout).strip()[-400:])
        with open(json_path) as handle:
            design = json.load(handle)
    if list(design["modules"]) != [options.top]:
        raise reader.ParseError(f"expected one flat module, found {', '.join(design['modules'])}")
    return design["modules"][options.top]


def rtl_elements(options):
    scopes = switched_scopes(options.upf)
    module = rtl_design(options)
    bit_names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_names[bit].append((name, position))

    # The front end names a register's cell after the variable, field or bits that it
    # drives, and the run loads that select. A latch cell has no such name, so its
    # deepest alias is taken.
    widths = {}
    kinds = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in RTL_STATE_CELLS:
            if cell["type"].startswith("$") and ("dff" in cell["type"] or "latch" in cell["type"]):
                raise reader.ParseError(f"{cell_name} is a {cell['type']}, which the run can't load")
            continue
        width = len(cell["connections"]["Q"])
        if cell_name.startswith("$driver$"):
            target = cell_name[len("$driver$"):]
        else:
            names = set()
            for bit in cell["connections"]["Q"]:
                names.update(name for name, _ in bit_names.get(bit, []))
            if not names:
                raise reader.ParseError(f"register cell {cell_name} has no variable")
            target = max(sorted(names), key=lambda name: name.count("."))
        if target in module["netnames"] and len(module["netnames"][target]["bits"]) != width:
            raise reader.ParseError(f"{target} has {len(module['netnames'][target]['bits'])} bits, its register {width}")
        if target in widths:
            raise reader.ParseError(f"{target} is driven by two register cells")
        widths[target] = width
        kinds[target] = "latch" if cell["type"] == "$dlatch" else "register"
    variables = [(target, width, kinds[target], [target]) for target, width in widths.items()]
    memories = [(name, memory["width"], memory["size"], int(memory.get("start_offset", 0)))
                for name, memory in module.get("memories", {}).items()]

    lost = sorted(item for item in variables if reader.in_scope(item[0], scopes))
    watched = sorted(item for item in variables if not reader.in_scope(item[0], scopes))
    lost_memories = [item for item in memories if reader.in_scope(item[0], scopes)]
    notes = [f"domain from the UPF elements {' '.join(scopes)}",
             f"lost: {len(lost)} variables, {sum(item[1] for item in lost)} bits, "
             f"{sum(1 for item in lost if item[2] == 'latch')} of them clock-gate latches; "
             f"memories left to the testbench: {', '.join(item[0] for item in lost_memories)}",
             f"watched: {len(watched)} variables, {sum(item[1] for item in watched)} bits"]
    if not lost or not watched:
        raise reader.ParseError(f"{len(lost)} switched and {len(watched)} always-on variables")
    return lost, watched, notes


def rtl_path(scope, name):
    return f"{scope}.{name}"


def write_rtl(options, lost, watched, notes):
    scope = options.scope
    widest = max(item[1] for item in lost)
    watch_width = sum(item[1] for item in watched)
    with open(options.out, "w") as handle:
        handle.write("// Written by scripts/lost_state.py from the RTL\n")
        handle.writelines(f"// {note}\n" for note in notes)
        handle.write(f"localparam int LOST_COUNT = {len(lost)};\n")
        handle.write(f"localparam int WATCH_COUNT = {watch_width};\n")
        handle.write(f"logic [{widest - 1}:0] lost_bits;\n\n")
        handle.write("function automatic void lost_draw(input bit random_values);\n")
        handle.write(f"  for (int index = 0; index < {widest}; index++) begin\n")
        handle.write("    lost_bits[index] = random_values ? 1'($urandom) : 1'bx;\n  end\nendfunction\n\n")
        handle.write("task automatic lose_elements(input bit random_values);\n")
        for _, width, _, names in lost:
            handle.write("  lost_draw(random_values);\n")
            for name in names:
                handle.write(f"  force {rtl_path(scope, name)} = lost_bits[{width - 1}:0];\n")
            for name in names:
                handle.write(f"  release {rtl_path(scope, name)};\n")
        handle.write("endtask\n\n")

        handle.write("wire [WATCH_COUNT-1:0] watch_state;\n")
        low = 0
        for name, width, _, _ in watched:
            handle.write(f"assign watch_state[{low + width - 1}:{low}] = {rtl_path(scope, name)};\n")
            low += width
        handle.write("\nfunction automatic string watch_name(int index);\n")
        low = 0
        for name, width, kind, _ in watched:
            handle.write(f"  if (index < {low + width}) return $sformatf(\"{name} bit %0d ({kind})\", index - {low});\n")
            low += width
        handle.write("  return \"\";\nendfunction\n")


def main():
    options = arguments()
    if bool(options.netlist) == bool(options.rtl):
        print("ERROR: give either --netlist or --rtl")
        return 2
    try:
        if options.netlist:
            lost, watched, notes = gate_elements(options)
            os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
            write_gates(options, lost, watched, notes)
        else:
            lost, watched, notes = rtl_elements(options)
            os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
            write_rtl(options, lost, watched, notes)
    except (reader.ParseError, OSError) as error:
        print(f"ERROR: {error}")
        return 2
    for note in notes:
        print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
