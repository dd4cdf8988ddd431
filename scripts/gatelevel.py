"""Gate-level netlists and their simulation"""

import os
import re
import signal
import subprocess

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{}:;,.#=])"
    r"|(?P<other>.)",
    re.S,
)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        if kind == "other":
            raise NetlistError(f"unexpected character {value!r}")
        tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    """Bits of a sized or plain constant, most significant first, as '0', '1', 'x' or 'z'."""
    if "'" not in literal:
        width, radix, digits = 32, "d", literal
    else:
        size, rest = literal.split("'")
        rest = rest.lstrip("sS")
        radix, digits = rest[0].lower(), rest[1:].replace("_", "")
        width = int(size) if size else 32
    if radix == "b":
        bits = digits
    elif radix == "h":
        bits = "".join(
            c * 4 if c.lower() in "xz?" else format(int(c, 16), "04b") for c in digits
        )
    elif radix == "o":
        bits = "".join(c * 3 if c.lower() in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.lower().replace("?", "z")
    if len(bits) < width:
        bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")
    return ["<" + b + ">" for b in bits[-width:]]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bit list of a connection expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                kind, value = self.peek()
                if kind == "number" and self.peek(1)[1] == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = []
                    while True:
                        inner += self.expression(module)
                        if self.take() == "}":
                            break
                    bits += inner * count
                else:
                    bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        if kind == "name":
            name = self.take()
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take())
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take())
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{name}[{high}]"]
            return module.bits(name)
        raise NetlistError(f"{self.path}: cannot read expression at {value!r} in {module.name}")

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_to(")")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in DIRECTIONS:
                    self.declaration(module, terminators=(",", ")"))
                    if self.peek()[1] == ",":
                        self.take()
                    continue
                if value == ",":
                    self.take()
                    continue
                module.port_order.append(self.take())
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS or value in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, terminators=(";",))
                self.take(";")
            elif value in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise NetlistError(f"{self.path}: {module.name} is not a gate-level netlist ({value})")
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        right = right[-len(left):] if len(right) > len(left) else ["<0>"] * (len(left) - len(right)) + right
                    module.aliases += list(zip(left, right))
                    if self.take() == ";":
                        break
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected {value!r} in {module.name}")

    def declaration(self, module, terminators):
        direction = self.take()
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if direction in DIRECTIONS:
                module.ports[name] = direction
                if name not in module.port_order:
                    module.port_order.append(name)
            if self.peek()[1] in terminators:
                return
            self.take(",")
            if self.peek()[1] in DIRECTIONS:
                return

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        if self.peek()[1] == "[":
            raise NetlistError(f"{self.path}: instance array {name} in {module.name}")
        self.take("(")
        pins = {}
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] == ".":
                self.take()
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
            else:
                pins[position] = self.expression(module)
                position += 1
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read(paths):
    """Modules of every file, by name; a later definition of a name is an error."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
        parser = Parser(tokenize(text), path)
        while parser.peek()[0] is not None:
            if parser.peek()[1] != "module":
                raise NetlistError(f"{path}: unexpected {parser.peek()[1]!r} outside a module")
            module = parser.module()
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} defined twice")
            modules[module.name] = module
    return modules


def module_names(path):
    with open(path) as handle:
        return re.findall(r"^\s*module\s+\\?(\S+?)\s*[(;#]", handle.read(), flags=re.M)


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent.setdefault(item, item)
        if parent != item:
            parent = self.find(parent)
            self.parent[item] = parent
        return parent

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # keep constants and ports as the representative name
        if second.startswith("<"):
            first, second = second, first
        self.parent[second] = first


def cell_models(directory):
    """Kit cell models for Icarus in every threshold flavour, with a clock-to-output delay on registers.

    Without that delay a register behind more buffers or a clock gate samples its neighbour's new
    output in the same time step, so a zero-delay simulation shifts through two flops at once.
    """
    source = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    names = sorted(name for name in os.listdir(source) if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
    names.append("empty.v")
    os.makedirs(directory, exist_ok=True)
    files = []
    for name in names:
        with open(os.path.join(source, name)) as handle:
            text = handle.read()
        text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.02 (\2, \3);", text, flags=re.M)
        for flavour in ("R", "L", "SL"):
            path = os.path.join(directory, name.replace("RVT", flavour + "VT").replace(".v", "_" + flavour + ".v"))
            with open(path, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
            files.append(path)
    return files


def netlist_from_database(database, directory, log):
    """Write the database's netlist with openroad, so that a placed database can be simulated."""
    os.makedirs(directory, exist_ok=True)
    netlist = os.path.join(directory, os.path.basename(database).replace(".odb", ".v"))
    script = os.path.join(directory, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-threads", "1", "-exit", script], log, 600)
    if not os.path.exists(netlist):
        raise NetlistError(f"openroad wrote no netlist from {database}")
    return netlist


def separate_modules(top_netlist, partition_netlist, partition, directory):
    """Copy the partition netlist with modules renamed where the top netlist defines the same name."""
    top_names = set(module_names(top_netlist))
    duplicates = [name for name in module_names(partition_netlist) if name in top_names and name != partition]
    os.makedirs(directory, exist_ok=True)
    with open(top_netlist) as handle:
        top_text = handle.read()
    # an empty placeholder of the partition in the top netlist gives way to its own netlist
    top_text = re.sub(r"^\s*module\s+" + re.escape(partition) + r"\b.*?^\s*endmodule\b", "", top_text, flags=re.M | re.S)
    top_copy = os.path.join(directory, "top.v")
    with open(top_copy, "w") as handle:
        handle.write(top_text)
    with open(partition_netlist) as handle:
        text = handle.read()
    for name in duplicates:
        text = re.sub(r"(^\s*(?:module\s+)?)\\?" + re.escape(name) + r"(?=[\s(#;])", r"\1" + partition + "__" + name, text, flags=re.M)
    partition_copy = os.path.join(directory, "partition.v")
    with open(partition_copy, "w") as handle:
        handle.write(text)
    return top_copy, partition_copy, duplicates


def run(command, log, seconds):
    """Run a tool with a time-out, keeping its output in a log; a failure raises."""
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise NetlistError(f"{command[0]} is not installed")
        try:
            returncode = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            # iverilog runs its stages as child processes, so the whole group is stopped
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise NetlistError(f"{command[0]} timed out after {seconds} s, see {log}")
    if returncode != 0:
        raise NetlistError(f"{command[0]} exited with {returncode}, see {log}")
