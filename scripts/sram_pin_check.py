#!/usr/bin/env python3
# ===========================================================================
# sram_pin_check.py -- functional and BIST pins of every SRAM
# ===========================================================================

import argparse
import re
import sys

SRAM_CELL = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SELF_TEST = re.compile(r"^u_(collar_\d+|mbist_ctrl)\.")
FUNCTIONAL_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM")
BIST_DATA_PINS = ("A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty: pin directions, functions and storage of each cell
# ---------------------------------------------------------------------------

def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    cell = pin = None
    for line_number, line in enumerate(text.split("\n"), 1):
        for match in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]+?)\s*(?:;|$)", line):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "buses": set(), "functions": {}, "storage": None})
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = name
                    if kind == "bus":
                        cell["buses"].add(name)
                elif kind in ("ff", "latch", "statetable") and cell is not None and len(stack) == 3:
                    cell["storage"] = kind
            elif match.group(0) == "}":
                if not stack:
                    raise CheckError(f"{path}:{line_number}: unbalanced braces")
                kind = stack.pop()
                if kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif kind == "cell":
                    cell = None
            elif pin is not None and cell is not None and len(stack) == 3:
                value = match.group(4).strip().strip('"')
                if match.group(3) == "direction":
                    cell["pins"][pin] = value
                elif match.group(3) in ("function", "state_function"):
                    cell["functions"][pin] = value
    if stack:
        raise CheckError(f"{path}: braces not closed")


def evaluator(function):
    """A Liberty function as a Python function of a dict of pin values."""
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", function)
    if "".join(words) != re.sub(r"\s+", "", function):
        raise CheckError(f"function '{function}' not understood")
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def primary():
        word = take()
        if word == "(":
            result = either()
            if take() != ")":
                raise CheckError(f"function '{function}' is not balanced")
        elif word == "!":
            result = f"(not {primary()})"
        elif word in ("0", "1"):
            result = str(word == "1")
        elif re.match(r"[A-Za-z_]", word):
            result = f"v['{word}']"
        else:
            raise CheckError(f"function '{function}': unexpected '{word}'")
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} != {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} and {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} or {both()})"
        return result

    code = compile(either(), function, "eval")
    if peek() is not None:
        raise CheckError(f"function '{function}' ends early")
    return lambda values: bool(eval(code, {}, {"v": values}))


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}:;,.=])",
                   re.S)


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.buses = {}
        self.aliases = {}
        self.tokens = self.tokenize(open(path).read(), path)
        self.position = 0
        self.parse()
        self.connect()

    # Tokens with their line numbers
    @staticmethod
    def tokenize(text, path):
        tokens = []
        line = 1
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
            if match.lastindex:
                kind = ("escaped", "name", "constant", "number", "symbol")[match.lastindex - 1]
                tokens.append((kind, match.group(match.lastindex), line))
            line += match.group(0).count("\n")
            position = match.end()
        return tokens

    def current(self):
        if self.position >= len(self.tokens):
            raise CheckError("netlist ends early")
        return self.tokens[self.position]

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError("netlist ends early")
        kind, value, line = self.tokens[self.position]
        if expected is not None and value != expected:
            raise CheckError(f"line {line}: '{expected}' expected, '{value}' found")
        self.position += 1
        return kind, value, line

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("escaped", "name"):
            raise CheckError(f"line {line}: a name expected, '{value}' found")
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    # Bits of one connection, most significant first
    def bits(self):
        kind, value, line = self.current()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits()
                if self.peek() == "}":
                    self.take("}")
                    return result
                self.take(",")
        if kind == "constant":
            self.take()
            width, base, digits = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])(.+)", value).groups()
            number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
            return [f"constant{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def parse(self):
        self.take("module")
        self.identifier()
        self.take("(")
        while self.peek() != ")":
            self.identifier()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            kind, value, line = self.current()
            if value in ("input", "output", "inout", "wire"):
                self.take()
                bus = self.range()
                while True:
                    name = self.identifier()
                    if bus:
                        self.buses[name] = bus
                    if value != "wire":
                        for bit in self.bits_of(name, bus):
                            self.ports[bit] = value
                    if self.peek() == ";":
                        break
                    self.take(",")
                self.take(";")
            elif value == "assign":
                self.take()
                target = self.bits()
                self.take("=")
                source = self.bits()
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"line {line}: assignment of unequal widths")
                for left, right in zip(target, source):
                    self.aliases[left] = right
            elif kind in ("name", "escaped"):
                master = self.identifier()
                name = self.identifier()
                if master not in self.cells:
                    raise CheckError(f"line {line}: cell {master} of {name} has no Liberty view")
                connections = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    connections[pin] = self.bits() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if name in self.instances:
                    raise CheckError(f"line {line}: a second cell named {name}")
                self.instances[name] = (master, connections)
            else:
                raise CheckError(f"line {line}: statement '{value}' not understood")
        self.take("endmodule")
        if self.position != len(self.tokens):
            raise CheckError("text after endmodule")

    @staticmethod
    def bits_of(name, bus):
        if not bus:
            return [name]
        high, low = bus
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise CheckError(f"assignments loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    # Drivers and loads of every net, ports included
    def connect(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            elif direction == "output":
                self.loads.setdefault(self.resolve(port), []).append(("port", port))
        for name, (master, connections) in self.instances.items():
            pins = self.cells[master]["pins"]
            buses = self.cells[master]["buses"]
            for pin, nets in connections.items():
                if pin not in pins:
                    raise CheckError(f"{name}: {master} has no pin {pin}")
                width = len(nets)
                for index, net in enumerate(nets):
                    bit = f"{pin}[{width - 1 - index}]" if pin in buses else pin
                    net = self.resolve(net)
                    if pins[pin] == "output":
                        if net in self.drivers:
                            raise CheckError(f"net {net} has two drivers, {self.drivers[net]} and {name}/{bit}")
                        self.drivers[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))

    def pin_net(self, name, pin):
        master, connections = self.instances[name]
        base = pin.split("[")[0]
        nets = connections.get(base)
        if not nets:
            return None
        if "[" in pin:
            index = int(pin.split("[")[1].rstrip("]"))
            return self.resolve(nets[len(nets) - 1 - index])
        return self.resolve(nets[0])

    def inputs(self, name):
        master, connections = self.instances[name]
        pins = self.cells[master]["pins"]
        return [(pin, self.resolve(net)) for pin, nets in connections.items() if pins[pin] == "input" for net in nets]

    def storage(self, name):
        return self.cells[self.instances[name][0]]["storage"]


# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------

def plain(name):
    return name.lstrip("\\")


def cone(netlist, nets):
    """Cells, start points and nets behind some nets, back to storage and ports."""
    cells, starts, seen, faults = set(), set(), set(), []
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("constant"):
            starts.add(("constant", net))
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            faults.append(f"net {plain(net)} has no driver")
        elif driver[0] == "port":
            starts.add(("port", net))
        elif netlist.storage(driver[0]):
            starts.add(("storage", driver[0]))
        else:
            cells.add(driver[0])
            stack.extend(net for _, net in netlist.inputs(driver[0]))
    return cells, starts, seen, faults


def value(netlist, net, leaves, memo):
    """Logic value of a net for given values of the cone's start nets."""
    if net in leaves:
        return leaves[net]
    if net.startswith("constant"):
        return net == "constant1"
    if net in memo:
        return memo[net]
    name, pin = netlist.drivers[net]
    master = netlist.instances[name][0]
    function = netlist.cells[master]["functions"].get(pin)
    if function is None:
        raise CheckError(f"{plain(name)} ({master}) has no function at {pin}")
    values = {input_pin: value(netlist, input_net, leaves, memo) for input_pin, input_net in netlist.inputs(name)}
    memo[net] = evaluator(function)(values)
    return memo[net]


def collar_of(macro):
    match = re.match(r"\\?u_(line|dem)_store\.g_bank\[(\d+)\]\.", macro)
    if not match:
        return None
    return int(match.group(2)) + (4 if match.group(1) == "dem" else 0)


# ---------------------------------------------------------------------------
# Checks of one macro
# ---------------------------------------------------------------------------

def buffer_output(netlist, name):
    """The output net of a buffer, or None for any other cell."""
    master, connections = netlist.instances[name]
    cell = netlist.cells[master]
    inputs = netlist.inputs(name)
    outputs = [pin for pin in connections if cell["pins"][pin] == "output"]
    if cell["storage"] or len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell["functions"]:
        return None
    logic = evaluator(cell["functions"][outputs[0]])
    if (logic({inputs[0][0]: False}), logic({inputs[0][0]: True})) != (False, True):
        return None
    return netlist.pin_net(name, outputs[0])


def check_read_data(netlist, macro, faults):
    """Each read data bit reaches one flop's D pin, through a chain of repair buffers at most."""
    good = buffered = 0
    for bit in range(64):
        net = netlist.pin_net(macro, f"A_DOUT[{bit}]")
        hops = 0
        while True:
            loads = netlist.loads.get(net, []) if net else []
            where = f" behind {hops} buffers" if hops else ""
            if len(loads) != 1:
                faults.append(f"A_DOUT[{bit}] has {len(loads)} loads{where}")
                break
            load, pin = loads[0]
            following = buffer_output(netlist, load) if load != "port" else None
            if following is not None:
                net = following
                hops += 1
                continue
            if load == "port" or netlist.storage(load) != "ff" or pin != "D":
                faults.append(f"A_DOUT[{bit}] loads {plain(load)}/{pin}{where}, not a flip-flop's D pin")
                break
            good += 1
            buffered += hops > 0
            break
    return good, buffered


def pin_bits(netlist, macro, pins):
    master, connections = netlist.instances[macro]
    buses = netlist.cells[master]["buses"]
    result = []
    for pin in pins:
        nets = connections.get(pin)
        if not nets:
            result.append((pin, None))
            continue
        width = len(nets)
        for index, net in enumerate(nets):
            result.append((f"{pin}[{width - 1 - index}]" if pin in buses else pin, netlist.resolve(net)))
    return result


def check_functional(netlist, macro, faults):
    bits = pin_bits(netlist, macro, FUNCTIONAL_PINS)
    for pin, net in bits:
        if net is None:
            faults.append(f"{pin} is not connected")
    cells, starts, nets, cone_faults = cone(netlist, [net for _, net in bits if net])
    faults.extend(cone_faults)
    flops = {name for kind, name in starts if kind == "storage"}
    test_items = sorted({plain(name) for name in cells | flops if SELF_TEST.match(plain(name))} |
                        {plain(net) for net in nets if SELF_TEST.match(plain(net))})
    if test_items:
        for pin, net in bits:
            if not net:
                continue
            pin_cells, pin_starts, pin_nets, _ = cone(netlist, [net])
            named = [plain(item) for item in pin_cells | {name for kind, name in pin_starts if kind == "storage"} | pin_nets
                     if SELF_TEST.match(plain(item))]
            if named:
                faults.append(f"{pin}: its cone holds {len(named)} cells or nets of the self-test, first {sorted(named)[0]}")
    return len(cells), len(flops), len(test_items)


def check_enable(netlist, macro, pin, collar, faults):
    """A_BIST_EN and A_BIST_MEN: a collar flop AND NOT test_mode."""
    net = netlist.pin_net(macro, pin)
    if net is None:
        faults.append(f"{pin} is not connected")
        return
    cells, starts, _, cone_faults = cone(netlist, [net])
    faults.extend(cone_faults)
    flops = [name for kind, name in starts if kind == "storage"]
    ports = [name for kind, name in starts if kind == "port"]
    if ports != ["test_mode"] or len(flops) != 1 or any(kind == "constant" for kind, _ in starts):
        faults.append(f"{pin} is driven from {sorted(plain(name) for _, name in starts)}, not one flop and test_mode")
        return
    flop = flops[0]
    if not plain(flop).startswith(f"u_collar_{collar}."):
        faults.append(f"{pin} comes from {plain(flop)}, not a flop of u_collar_{collar}")
        return
    flop_net = netlist.pin_net(flop, "Q")
    for state in (False, True):
        for test_mode in (False, True):
            result = value(netlist, net, {flop_net: state, "test_mode": test_mode}, {})
            if result != (state and not test_mode):
                faults.append(f"{pin} is {int(result)} with {plain(flop)} at {int(state)} and test_mode at {int(test_mode)}")
                return


def check_clock(netlist, macro, faults):
    """A_BIST_CLK: the net of A_CLK, and buffers and inverters back to the clk port."""
    net = netlist.pin_net(macro, "A_BIST_CLK")
    if net != netlist.pin_net(macro, "A_CLK"):
        faults.append(f"A_BIST_CLK is on {plain(net) if net else 'no net'}, A_CLK on another")
    inverted = False
    while net is not None and not net.startswith("constant"):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            break
        name, pin = driver
        inputs = netlist.inputs(name)
        master = netlist.instances[name][0]
        function = netlist.cells[master]["functions"].get(pin)
        if len(inputs) != 1 or netlist.storage(name) or function is None:
            faults.append(f"A_BIST_CLK passes through {plain(name)} ({master}), not a buffer or inverter")
            return
        logic = evaluator(function)
        response = (logic({inputs[0][0]: False}), logic({inputs[0][0]: True}))
        if response not in ((False, True), (True, False)):
            faults.append(f"A_BIST_CLK passes through {plain(name)} ({master}), not a buffer or inverter")
            return
        inverted ^= response == (True, False)
        net = inputs[0][1]
    if net != "clk" or inverted:
        faults.append(f"A_BIST_CLK comes from {net if net else 'nothing'}{' inverted' if inverted else ''}, not from clk")


def check_bist_data(netlist, macro, collar, faults):
    """The other BIST inputs: only the collar's flops and constants behind them."""
    driven = 0
    bits = pin_bits(netlist, macro, BIST_DATA_PINS)
    for pin, net in bits:
        if net is None:
            faults.append(f"{pin} is not connected")
            continue
        _, starts, _, cone_faults = cone(netlist, [net])
        faults.extend(cone_faults)
        others = [plain(name) for kind, name in starts
                  if kind == "port" or (kind == "storage" and not plain(name).startswith(f"u_collar_{collar}."))]
        if others:
            faults.append(f"{pin} depends on {others[0]}, outside u_collar_{collar}")
        if any(kind == "storage" for kind, _ in starts):
            driven += 1
    return driven, len(bits)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macros", type=int, default=6)
    parser.add_argument("--no-bist", action="store_true", help="leave out the BIST pins (release 1.2, tied off)")
    options = parser.parse_args()

    try:
        cells = {}
        for path in options.liberty:
            read_liberty(path, cells)
        netlist = Netlist(options.netlist, cells)
    except (CheckError, OSError) as error:
        print(f"SRAM PINS FAIL: {error}")
        return 1

    macros = sorted(name for name, (master, _) in netlist.instances.items() if master == SRAM_CELL)
    failed = len(macros) != options.macros
    print(f"SRAM {len(macros)} macros of {SRAM_CELL} in {options.netlist}, {len(netlist.instances)} cells")
    print(f"SRAM {'macro':42s} {'collar':>6s} {'dout':>5s} {'buffered':>8s} {'cone':>6s} {'flops':>6s} {'test':>5s} "
          f"{'bist':>9s}  verdict")
    for macro in macros:
        faults = []
        collar = collar_of(macro)
        if collar is None:
            faults.append("no collar number in its name")
        try:
            dout, buffered = check_read_data(netlist, macro, faults)
            cone_cells, cone_flops, test_items = check_functional(netlist, macro, faults)
            bist = "unchecked"
            if not options.no_bist and collar is not None:
                for pin in ("A_BIST_EN", "A_BIST_MEN"):
                    check_enable(netlist, macro, pin, collar, faults)
                check_clock(netlist, macro, faults)
                driven, total = check_bist_data(netlist, macro, collar, faults)
                bist = f"{driven}/{total}"
        except CheckError as error:
            faults.append(str(error))
            dout = buffered = cone_cells = cone_flops = test_items = 0
            bist = "-"
        verdict = "FAIL" if faults else "PASS"
        failed |= bool(faults)
        print(f"SRAM {plain(macro):42s} {collar if collar is not None else '-':>6} {dout:>2d}/64 {buffered:8d} "
              f"{cone_cells:6d} {cone_flops:6d} {test_items:5d} {bist:>9s}  {verdict}")
        for fault in faults[:10]:
            print(f"  {fault}")
        if len(faults) > 10:
            print(f"  and {len(faults) - 10} more")

    if len(macros) != options.macros:
        print(f"SRAM {len(macros)} macros found, {options.macros} expected")
    print("SRAM PINS FAIL" if failed else "SRAM PINS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
