# =============================================================================
# scan_netlist.py  flat netlist reader and scan chain tracer
# =============================================================================

import re

CHAIN_CLOCKS = ["clk_adc"] * 6 + ["clk_cfg", "clk_bt"]

BUFFER_RE   = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|SL|R)$")
INVERTER_RE = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|SL|R)$")
SCAN_RE     = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|SL|R)$")
GATE_RE     = re.compile(r"^ICGx\w+_ASAP7_75t_(L|SL|R)$")
TIE_RE      = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_(L|SL|R)$")
PHYSICAL_RE = re.compile(r"^(TAPCELL\w*|FILLER\w*|DECAPx\d+)_ASAP7_75t_(L|SL|R)$")


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Model ports
# -----------------------------------------------------------------------------

MODULE_RE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
PORT_RE   = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire\b|reg\b)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
    r"(\w+(?:\s*,\s*(?!input\b|output\b|inout\b)\w+)*)")


def read_model_ports(paths):
    """Port direction and range of every module in the given model files."""
    ports = {}
    for path in paths:
        with open(path) as file:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
        for name, body in MODULE_RE.findall(text):
            if name in ports:
                raise NetlistError(f"module {name} defined twice in the models ({path})")
            module = {}
            for direction, msb, lsb, names in PORT_RE.findall(body):
                bits = (int(msb), int(lsb)) if msb else None
                for port in re.split(r"\s*,\s*", names.strip()):
                    module[port] = (direction, bits)
            ports[name] = module
    return ports


# -----------------------------------------------------------------------------
# Netlist tokens
# -----------------------------------------------------------------------------

TOKEN_RE = re.compile(r"""
      (?P<space>[ \t\r\f\v]+|//[^\n]*|/\*.*?\*/)
    | (?P<newline>\n)
    | (?P<escaped>\\\S+)
    | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
    | (?P<number>\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{}.,;:=])
""", re.X | re.S)


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            snippet = text[position:position + 40].split("\n")[0]
            raise NetlistError(f"line {line}: unparsed text '{snippet}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "newline":
            line += 1
        elif kind == "space":
            line += value.count("\n")
        elif kind == "escaped":
            tokens.append(("name", value[1:], line))
        else:
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xz" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xz" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    size = int(size) if size else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return ["1'b" + bit for bit in bits]


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    """One flat module: ports, instances with their pin nets, and net drivers."""

    def __init__(self, path, models):
        with open(path) as file:
            self.tokens = tokenize(file.read())
        self.models = models
        self.position = 0
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.drivers = {}
        self.parse()
        self.connect()

    # Token stream

    def peek(self):
        index = self.position
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            want = value if value is not None else kind
            raise NetlistError(f"line {token[2]}: expected '{want}', found '{token[1]}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    # Statements

    def parse(self):
        while self.peek()[0] != "end":
            kind, value, line = self.peek()
            if value != "module":
                raise NetlistError(f"line {line}: unparsed statement starting '{value}'")
            if self.name is not None:
                raise NetlistError(f"line {line}: second module, the netlist must be flat")
            self.take()
            self.name = self.take(kind="name")[1]
            self.skip_statement()
            self.parse_body()

    def parse_body(self):
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif value == "assign":
                self.parse_assign()
            elif kind == "name":
                self.parse_instance()
            else:
                raise NetlistError(f"line {line}: unparsed statement starting '{value}'")

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return (msb, lsb)

    def parse_declaration(self):
        direction = self.take()[1]
        bits = self.parse_range()
        while True:
            name = self.take(kind="name")[1]
            if bits:
                self.ranges[name] = bits
            if direction != "wire":
                self.ports[name] = direction
            if self.take()[1] == ";":
                return

    def parse_assign(self):
        line = self.take("assign")[2]
        left = self.parse_expression()
        self.take("=")
        right = self.parse_expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"line {line}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def parse_instance(self):
        master, line = self.take(kind="name")[1:]
        name = self.take(kind="name")[1]
        if name in self.instances:
            raise NetlistError(f"line {line}: instance {name} declared twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            pins[pin] = self.parse_expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins, line)

    def parse_expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            bits = self.parse_expression()
            while self.peek()[1] == ",":
                self.take()
                bits += self.parse_expression()
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.take(kind="name")[1]
        if self.peek()[1] != "[":
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        self.take("[")
        msb = int(self.take(kind="number")[1])
        if self.peek()[1] == ":":
            self.take()
            lsb = int(self.take(kind="number")[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    # Connectivity

    def pin_bits(self, master, pin, count, line):
        direction, bits = self.models[master][pin]
        if bits is None:
            names = [pin]
        else:
            msb, lsb = bits
            step = -1 if msb >= lsb else 1
            names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
        if count != len(names):
            raise NetlistError(f"line {line}: pin {pin} of {master} takes {len(names)} bits, given {count}")
        return direction, names

    def add_driver(self, net, driver):
        if net.startswith("1'b"):
            return
        if net in self.drivers:
            raise NetlistError(f"net {net} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def connect(self):
        if self.name is None:
            raise NetlistError("no module in the netlist")
        for port, direction in self.ports.items():
            if direction != "input":
                continue
            for net in self.parse_name_bits(port):
                self.add_driver(net, ("port", net))
        for name, (master, pins, line) in self.instances.items():
            if master not in self.models:
                raise NetlistError(f"line {line}: no model for cell {master} ({name})")
            flat = {}
            for pin, nets in pins.items():
                if pin not in self.models[master]:
                    raise NetlistError(f"line {line}: {master} has no pin {pin}")
                if not nets:
                    continue
                direction, names = self.pin_bits(master, pin, len(nets), line)
                for bit, net in zip(names, nets):
                    flat[bit] = net
                    if direction == "output":
                        self.add_driver(net, ("pin", name, bit))
            self.instances[name] = (master, flat, line)
        for target, source in self.aliases.items():
            self.add_driver(target, ("alias", source))

    def parse_name_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def masters(self):
        return sorted({master for master, _, _ in self.instances.values()})


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

class ChainError(Exception):
    pass


def source_of(netlist, net, seen):
    """Driver of a net, with aliases resolved."""
    while True:
        if net in seen:
            raise ChainError(f"loop through net {net}")
        seen.add(net)
        if net.startswith("1'b"):
            return ("constant", net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise ChainError(f"net {net} has no driver")
        if driver[0] != "alias":
            return driver
        net = driver[1]


def clock_port(netlist, instance, cache):
    """Clock port behind a register and the number of inversions on the way."""
    master, pins, _ = netlist.instances[instance]
    net = pins.get("CLK")
    if net is None:
        raise ChainError(f"{instance} has no clock")
    path = []
    inversions = 0
    seen = set()
    while net not in cache:
        path.append((net, inversions))
        driver = source_of(netlist, net, seen)
        if driver[0] == "port":
            cache[net] = (driver[1], 0)
            break
        if driver[0] != "pin":
            raise ChainError(f"clock of {instance} is {driver[1]}")
        cell = driver[1]
        cell_master, cell_pins, _ = netlist.instances[cell]
        if BUFFER_RE.match(cell_master):
            net = cell_pins.get("A")
        elif INVERTER_RE.match(cell_master):
            net = cell_pins.get("A")
            inversions += 1
        elif GATE_RE.match(cell_master):
            net = cell_pins.get("CLK")
        else:
            raise ChainError(f"clock of {instance} comes from {cell_master} {cell}")
        if net is None:
            raise ChainError(f"clock path of {instance} open at {cell}")
    port, below = cache[net]
    total = inversions + below
    for step, upstream in path:
        cache[step] = (port, total - upstream)
    return port, total


def trace_chain(netlist, chain, clock_cache):
    """Flops from scan_in to scan_out of one chain, followed back along SI."""
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    buffers = 0
    seen = set()
    while True:
        driver = source_of(netlist, net, seen)
        if driver[0] == "port":
            if driver[1] != f"scan_in[{chain}]":
                raise ChainError(f"chain starts at port {driver[1]}")
            break
        if driver[0] == "constant":
            where = f"SI of {flops[-1]}" if flops else "scan_out"
            raise ChainError(f"{where} tied to {driver[1]}")
        _, cell, pin = driver
        master, pins, _ = netlist.instances[cell]
        if SCAN_RE.match(master) and pin == "QN":
            flops.append(cell)
            net = pins.get("SI")
        elif BUFFER_RE.match(master):
            buffers += 1
            net = pins.get("A")
        elif INVERTER_RE.match(master):
            inverters += 1
            net = pins.get("A")
        elif TIE_RE.match(master):
            where = f"SI of {flops[-1]}" if flops else "scan_out"
            raise ChainError(f"{where} tied by {master} {cell}")
        else:
            raise ChainError(f"{master} {cell} ({pin}) sits in the chain")
        if net is None:
            raise ChainError(f"input of {cell} is open")
    flops.reverse()

    clocks = {}
    for flop in flops:
        port, inversions = clock_port(netlist, flop, clock_cache)
        if inversions % 2:
            raise ChainError(f"clock of {flop} is inverted")
        clocks.setdefault(port, flop)
    if len(clocks) != 1:
        raise ChainError("flops clocked from " + ", ".join(f"{port} ({flop})" for port, flop in clocks.items()))
    clock = next(iter(clocks))
    return {"flops": flops, "inverters": inverters, "buffers": buffers, "clock": clock}


def scan_flops(netlist):
    """Scan flops split into those meant for a chain and those with SI tied."""
    chained = []
    tied = []
    for name, (master, pins, _) in netlist.instances.items():
        if not SCAN_RE.match(master):
            continue
        net = pins.get("SI")
        driver = None
        if net:
            try:
                driver = source_of(netlist, net, set())
            except ChainError:
                pass
        if driver and (driver[0] == "constant" or
                       (driver[0] == "pin" and TIE_RE.match(netlist.instances[driver[1]][0]))):
            tied.append(name)
        else:
            chained.append(name)
    return chained, tied
