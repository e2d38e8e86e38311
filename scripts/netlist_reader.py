import gzip
import os
import re


class ParseError(Exception):
    pass


# LIBERTY
LIBERTY_FILES = [
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
]
MACRO_FILES = ["fakeram_256x128.lib", "fakeram_256x64.lib", "fakeram7_64x256.lib"]
LIBERTY_TOKEN = re.compile(
    r'(?P<cell>\bcell\s*\(\s*"?(?P<cell_name>[\w$]+)"?\s*\)\s*\{)'
    r'|(?P<pin>\b(?:pin|bus)\s*\(\s*"?(?P<pin_name>[\w\[\]]+)"?\s*\)\s*\{)'
    r'|(?P<ff>\b(?:ff|latch)\s*\(\s*"?(?P<ff_one>\w+)"?\s*,\s*"?(?P<ff_two>\w+)"?\s*\)\s*\{)'
    r'|(?P<direction>\bdirection\s*:\s*"?(?P<direction_value>\w+)"?\s*;)'
    r'|(?P<function>\b(?:function|state_function)\s*:\s*"(?P<function_value>[^"]*)"\s*;)'
    r'|(?P<next_state>\b(?:next_state|data_in)\s*:\s*"(?P<next_state_value>[^"]*)"\s*;)'
    r'|(?P<open>\{)|(?P<close>\})'
)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = {}                         # state variable -> (partner, next_state)
        self.widths = {}                        # port -> width, for a hardened block only

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))


def default_liberty():
    lib_dir = os.path.join(platform_dir(), "lib", "NLDM")
    paths = [os.path.join(lib_dir, name.format(vt=vt)) for vt in ("LVT", "RVT", "SLVT") for name in LIBERTY_FILES]
    return paths + [os.path.join(lib_dir, name) for name in MACRO_FILES]


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise ParseError(f"library {path} not found")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"\b(?:values|index_\d)\s*\([^)]*\)\s*;?", "", text)
        depth = 0
        cell = None
        cell_depth = pin_depth = ff_depth = -1
        pin = None
        ff_state = None
        for match in LIBERTY_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("open", "cell", "pin", "ff"):
                depth += 1
            if kind == "cell":
                cell = Cell(match.group("cell_name"))
                cells[cell.name] = cell
                cell_depth = depth
            elif kind == "pin" and cell is not None and depth == cell_depth + 1:
                pin = match.group("pin_name")
                pin_depth = depth
            elif kind == "ff" and cell is not None:
                ff_state = (match.group("ff_one"), match.group("ff_two"))
                ff_depth = depth
                cell.state[ff_state[0]] = (ff_state[1], None)
            elif kind == "direction" and pin is not None and depth == pin_depth:
                cell.directions[pin] = match.group("direction_value")
            elif kind == "function" and pin is not None and depth == pin_depth:
                cell.functions[pin] = match.group("function_value")
            elif kind == "next_state" and ff_state is not None:
                cell.state[ff_state[0]] = (ff_state[1], match.group("next_state_value"))
            elif kind == "close":
                if depth == pin_depth:
                    pin = None
                    pin_depth = -1
                if depth == cell_depth:
                    cell = None
                    cell_depth = -1
                if depth == ff_depth:
                    ff_state = None
                    ff_depth = -1
                depth -= 1
    return cells


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w]*)|(?P<const>[01])|(?P<op>[!'()*&+|^]))")


def parse_function(text):
    """Liberty function into a nested tuple tree."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ParseError(f"function '{text}' not understood")
        position = match.end()
        if match.group("name"):
            tokens.append(("name", match.group("name")))
        elif match.group("const"):
            tokens.append(("const", int(match.group("const"))))
        else:
            tokens.append(("op", match.group("op")))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, parse_unary())
            elif peek()[0] in ("name", "const") or peek() in (("op", "!"), ("op", "(")):
                node = ("and", node, parse_unary())
            else:
                return node

    def parse_unary():
        kind, value = take() if index < len(tokens) else (None, None)
        if (kind, value) == ("op", "!"):
            node = ("not", parse_unary())
        elif (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise ParseError(f"function '{text}' has unbalanced parentheses")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise ParseError(f"function '{text}' not understood")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if index != len(tokens):
        raise ParseError(f"function '{text}' not understood")
    return tree


def function_variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_variables(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# VERILOG NETLIST
VERILOG_TOKEN = re.compile(
    r"\s*(?:(?P<escaped>\\\S+)|(?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<ident>[A-Za-z_][\w$]*)|(?P<punct>[()\[\]{}.,:;=#]))"
)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if not rest:
                break
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: cannot read '{rest[:40]}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "ident"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in range(31, -1, -1)]
    size_text, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise ParseError(f"constant {text} holds x or z")
    value = int(digits, base)
    size = int(size_text) if size_text else 32
    return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in range(size - 1, -1, -1)]


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins                        # pin -> list of bit nets, MSB first


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}                         # port -> direction
        self.port_bits = {}                     # port -> bit nets, MSB first
        self.ranges = {}                        # vector net -> (msb, lsb)
        self.scalars = set()
        self.instances = []
        self.assigns = []                       # (left bit, right bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def output_port_bits(self):
        return [bit for port, direction in self.ports.items() if direction == "output" for bit in self.port_bits[port]]

    def input_port_bits(self):
        return [bit for port, direction in self.ports.items() if direction == "input" for bit in self.port_bits[port]]


def read_netlist(path):
    if not os.path.exists(path):
        raise ParseError(f"netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = tokenize(text)
    netlist = Netlist()
    modules = 0
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            found = tokens[index][1] if index < len(tokens) else "end of file"
            raise ParseError(f"expected '{value}' near '{found}' in module {netlist.name}")
        index += 1

    def take_range():
        nonlocal index
        expect("[")
        msb = int(tokens[index][1])
        index += 1
        expect(":")
        lsb = int(tokens[index][1])
        index += 1
        expect("]")
        return msb, lsb

    def take_expression():
        """One connection or assignment operand as bit nets, MSB first."""
        nonlocal index
        kind, value = tokens[index]
        if value == "{":
            index += 1
            bits = []
            while True:
                bits.extend(take_expression())
                if tokens[index][1] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        if kind == "number":
            index += 1
            return constant_bits(value)
        if kind != "ident":
            raise ParseError(f"unexpected '{value}' in a connection")
        index += 1
        if index < len(tokens) and tokens[index][1] == "[":
            index += 1
            high = int(tokens[index][1])
            index += 1
            low = high
            if tokens[index][1] == ":":
                index += 1
                low = int(tokens[index][1])
                index += 1
            expect("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return netlist.bits(value)

    while index < len(tokens):
        kind, value = tokens[index]
        if value == "module":
            modules += 1
            if modules > 1:
                raise ParseError("more than one module: the checks take a flat netlist")
            netlist.name = tokens[index + 1][1]
            while tokens[index][1] != ";":
                index += 1
            index += 1
        elif value == "endmodule":
            index += 1
        elif value in ("input", "output", "inout", "wire"):
            index += 1
            span = None
            if tokens[index][1] == "[":
                span = take_range()
            while True:
                name = tokens[index][1]
                index += 1
                if span:
                    netlist.ranges[name] = span
                else:
                    netlist.scalars.add(name)
                if value != "wire":
                    netlist.ports[name] = value
                if tokens[index][1] == ",":
                    index += 1
                    continue
                expect(";")
                break
        elif value == "assign":
            index += 1
            left = take_expression()
            expect("=")
            right = take_expression()
            expect(";")
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
            netlist.assigns.extend(zip(left, right))
        elif kind == "ident":
            master = value
            index += 1
            if tokens[index][1] == "#":
                raise ParseError(f"parameterized instance of {master}: the checks take a mapped netlist")
            name = tokens[index][1]
            index += 1
            expect("(")
            pins = {}
            while tokens[index][1] != ")":
                expect(".")
                pin = tokens[index][1]
                index += 1
                expect("(")
                pins[pin] = [] if tokens[index][1] == ")" else take_expression()
                expect(")")
                if tokens[index][1] == ",":
                    index += 1
            expect(")")
            expect(";")
            netlist.instances.append(Instance(name, master, pins))
        else:
            raise ParseError(f"unexpected '{value}' in module {netlist.name}")
    if modules != 1:
        raise ParseError(f"{path} holds no module")
    for port in netlist.ports:
        netlist.port_bits[port] = netlist.bits(port)
    return netlist


# HARDENED BLOCKS
# A block that the netlist places, such as the engine pair, is read from its own netlist
# as a cell with pins and no function. Its outputs drive nets, and its inputs are loads.
BLOCK_PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);", re.M)


def read_block(path):
    """A block's module name, port directions and port widths from its netlist."""
    if not os.path.exists(path):
        raise ParseError(f"block netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    names = re.findall(r"^\s*module\s+([\w$]+)", text, flags=re.M)
    if len(names) != 1:
        raise ParseError(f"{path} holds {len(names)} modules, the block must be one")
    cell = Cell(names[0])
    for match in BLOCK_PORT.finditer(text):
        direction, msb, lsb, port_list = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        for name in port_list.replace(",", " ").split():
            cell.directions[name] = direction
            cell.widths[name] = width
    if not cell.directions:
        raise ParseError(f"block {cell.name} in {path} has no ports")
    return cell


def read_blocks(paths, cells):
    """Add each block to the cells, refusing one that shadows a library cell."""
    blocks = {}
    for path in paths or []:
        cell = read_block(path)
        if cell.name in cells or cell.name in blocks:
            raise ParseError(f"block {cell.name} is defined twice")
        blocks[cell.name] = cell
    cells.update(blocks)
    return blocks


def block_instances(netlist, blocks):
    """Placed blocks, each with every pin connected at its full width."""
    placed = [instance for instance in netlist.instances if instance.master in blocks]
    for instance in placed:
        cell = blocks[instance.master]
        for pin, width in cell.widths.items():
            bits = instance.pins.get(pin)
            if bits is None:
                raise ParseError(f"{instance.name} leaves pin {pin} of {cell.name} unconnected")
            if len(bits) != width:
                raise ParseError(f"{instance.name} pin {pin} has {len(bits)} bits, {cell.name} has {width}")
    return placed


# CONNECTIVITY
class Connectivity:
    """Drivers and loads of every bit net, with assign aliases merged."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[self.root(left)] = self.root(right)
        self.drivers = {}
        self.loads = {}
        # Physical cells such as taps and fillers have no pins and no library view.
        missing = sorted({instance.master for instance in netlist.instances
                          if instance.master not in cells and instance.pins})
        if missing:
            raise ParseError(f"no library cell for {', '.join(missing[:8])}")
        for instance in netlist.instances:
            if not instance.pins:
                continue
            cell = cells[instance.master]
            for pin, bits in instance.pins.items():
                direction = cell_pin_direction(cell, pin)
                for offset, bit in enumerate(bits):
                    net = self.root(bit)
                    terminal = (instance, pin, len(bits) - 1 - offset)
                    if direction == "output":
                        if net in self.drivers:
                            raise ParseError(f"net {net} has two drivers")
                        self.drivers[net] = terminal
                    elif direction == "input":
                        self.loads.setdefault(net, []).append(terminal)
                    else:
                        raise ParseError(f"pin {pin} of {instance.master} has direction {direction}")
        for bit in netlist.input_port_bits():
            self.drivers.setdefault(self.root(bit), ("port", bit, 0))
        for bit in netlist.output_port_bits():
            self.loads.setdefault(self.root(bit), []).append(("port", bit, 0))

    def root(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 64:
                raise ParseError(f"assign loop at {bit}")
        return bit


# SPARE CELLS
SPARE_PREFIX = "spare_"


def spare_cells(netlist, cells, connectivity):
    """Cells named as spares, split into idle ones and those that a change has put to use.

    A spare is idle when it drives no load and every input but a flop's clock comes from a
    tie cell or a constant. Its own tie cells count as idle while they feed only such spares.
    """
    named = [instance for instance in netlist.instances if instance.name.startswith(SPARE_PREFIX) and instance.pins]

    def driver_is_tie(bit):
        net = connectivity.root(bit)
        if net in ("1'b0", "1'b1"):
            return True
        driver = connectivity.drivers.get(net)
        return bool(driver) and driver[0] != "port" and not cells[driver[0].master].inputs()

    idle = set()
    for instance in named:
        cell = cells[instance.master]
        if not cell.inputs():
            continue
        loaded = any(connectivity.loads.get(connectivity.root(bit))
                     for pin in cell.outputs() for bit in instance.pins.get(pin, []))
        tied = all(driver_is_tie(bit) for pin in cell.inputs() if not (cell.state and pin == "CLK")
                   for bit in instance.pins.get(pin, []))
        if not loaded and tied:
            idle.add(instance.name)
    for instance in named:
        cell = cells[instance.master]
        if cell.inputs():
            continue
        loads = [load for pin in cell.outputs() for bit in instance.pins.get(pin, [])
                 for load in connectivity.loads.get(connectivity.root(bit), [])]
        if all(load[0] != "port" and load[0].name in idle for load in loads):
            idle.add(instance.name)
    used = [instance for instance in named if instance.name not in idle]
    return [instance for instance in named if instance.name in idle], used


def cell_pin_direction(cell, pin):
    if pin in cell.directions:
        return cell.directions[pin]
    raise ParseError(f"cell {cell.name} has no pin {pin}")


# UPF
def tcl_words(command):
    words = []
    position = 0
    while position < len(command):
        while position < len(command) and command[position].isspace():
            position += 1
        if position >= len(command):
            break
        if command[position] == "{":
            depth = 0
            start = position
            while position < len(command):
                if command[position] == "{":
                    depth += 1
                elif command[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth:
                raise ParseError(f"unbalanced braces in '{command[:60]}'")
            words.append(command[start + 1:position])
            position += 1
        else:
            start = position
            while position < len(command) and not command[position].isspace():
                position += 1
            words.append(command[start:position])
    return words


def read_upf(path):
    """Power domains with their elements, and isolation strategies."""
    if not os.path.exists(path):
        raise ParseError(f"UPF {path} not found")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    domains = {}
    isolation = []
    command = ""
    depth = 0
    for line in text.splitlines():
        if not command and line.strip().startswith("#"):
            continue
        command += line + "\n"
        depth = command.count("{") - command.count("}")
        if depth > 0:
            continue
        words = tcl_words(command.strip())
        command = ""
        if not words:
            continue
        options = {}
        position = 1
        while position < len(words):
            word = words[position]
            if word.startswith("-") and position + 1 < len(words) and not words[position + 1].startswith("-"):
                options[word] = words[position + 1]
                position += 2
            elif word.startswith("-"):
                options[word] = ""
                position += 1
            else:
                options.setdefault("", []).append(word)
                position += 1
        if words[0] == "create_power_domain":
            elements = tcl_words(options.get("-elements", ""))
            domains[options[""][0]] = {"elements": elements, "include_scope": "-include_scope" in options,
                                       "supply": options.get("-supply", "")}
        elif words[0] == "set_isolation":
            instances = [tcl_words(item) for item in tcl_words(options.get("-instance", ""))]
            isolation.append({"name": options[""][0], "domain": options.get("-domain"),
                              "signal": options.get("-isolation_signal"), "sense": options.get("-isolation_sense"),
                              "clamp": options.get("-clamp_value"), "location": options.get("-location"),
                              "applies_to": options.get("-applies_to"),
                              "instances": [item[0] for item in instances if item]})
    if depth:
        raise ParseError(f"{path} ends inside braces")
    return domains, isolation


def in_scope(name, scopes):
    return any(name.startswith(scope + ".") or name == scope for scope in scopes)


def read_def_groups(path):
    """Members of each group in a DEF's GROUPS section."""
    if not os.path.exists(path):
        raise ParseError(f"DEF {path} not found")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^GROUPS\s+\d+\s*;(.*?)^END GROUPS", text, flags=re.S | re.M)
    if not match:
        raise ParseError(f"{path} has no GROUPS section")
    groups = {}
    for statement in match.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ParseError(f"group entry '{statement.strip()[:60]}' not understood")
        members = []
        for word in words[2:]:
            if word.startswith("+"):
                break
            members.append(word.replace("\\", ""))
        groups[words[1]] = members
    return groups


def verilog_reference(netlist, bit):
    """A bit net as a Verilog hierarchical name below the netlist's instance."""
    if bit in netlist.scalars or "[" not in bit:
        name, select = bit, ""
    else:
        name, select = bit[:bit.rindex("[")], bit[bit.rindex("["):]
        if name not in netlist.ranges:
            raise ParseError(f"net {bit} is not declared")
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name + select
    return f"\\{name} {select}"
