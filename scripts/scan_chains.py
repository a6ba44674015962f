#!/usr/bin/env python3
"""Scan chains of a stitched netlist."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>.)
""", re.S | re.X)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}
DIRECTIONS = {"input", "output", "inout"}

# Cells that a chain or a clock may pass through: the pin followed, and
# whether the cell inverts
THROUGH_CELLS = [
    (re.compile(r"^(BUF|HB)"), "A", False),
    (re.compile(r"^(INV|CKINV)"), "A", True),
]
CLOCK_GATES = re.compile(r"^ICG")
SCAN_FLOPS = re.compile(r"^SDFH")
SHIFT_MHZ = 100


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
            kind = "name"
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []
        self.drivers = None

    def bits(self, name):
        if name not in self.range:
            return [name]
        high, low = self.range[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("%s: unexpected end" % self.source)
        if expected is not None and value != expected:
            raise NetlistError("%s: expected '%s' near token %d, found '%s'"
                               % (self.source, expected, self.position, value))
        self.position += 1
        return value

    def skip_to(self, word):
        while self.take() != word:
            pass

    def integer(self):
        value = self.take()
        if not value.isdigit():
            raise NetlistError("%s: expected a number, found '%s'" % (self.source, value))
        return int(value)

    def range(self):
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.peek()
            if value in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif value == "primitive":
                self.skip_to("endprimitive")
            else:
                self.take()
        return found

    def module(self):
        self.take()
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    self.declaration(module, inside_header=True)
                    continue
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif value in ("specify", "initial", "always", "function", "task", "generate", "table"):
                self.skip_to({"specify": "endspecify", "function": "endfunction", "task": "endtask",
                              "generate": "endgenerate", "table": "endtable"}.get(value, ";"))
            elif value in ("parameter", "localparam", "defparam", "timeunit", "timeprecision"):
                self.skip_to(";")
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError("%s: unexpected '%s' in module %s" % (self.source, value, module.name))

    def skip_balanced(self):
        self.take()
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)

    def declaration(self, module, inside_header=False):
        keyword = self.take()
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.range[name] = span
            if keyword in DIRECTIONS:
                module.direction[name] = keyword
                if inside_header:
                    module.ports.append(name)
            if self.peek()[1] == "=":
                raise NetlistError("%s: initialised declaration of %s" % (self.source, name))
            if self.peek()[1] == ",":
                self.take()
                if inside_header and self.peek()[1] in DIRECTIONS:
                    return
                continue
            break
        if not inside_header:
            self.take(";")

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression()
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            return ("number", self.take())
        if kind == "name":
            name = self.take()
            if self.peek()[1] == "[":
                self.take()
                high = self.integer()
                if self.peek()[1] == ":":
                    self.take()
                    low = self.integer()
                    self.take("]")
                    return ("slice", name, high, low)
                self.take("]")
                return ("bit", name, high)
            return ("net", name)
        raise NetlistError("%s: unexpected '%s' in an expression" % (self.source, value))

    def assign(self, module):
        self.take("assign")
        while True:
            target = self.expression()
            self.take("=")
            module.assigns.append((target, self.expression()))
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.skip_balanced()
        name = self.take()
        if self.peek()[1] == "[":
            raise NetlistError("%s: instance array %s" % (self.source, name))
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() != ".":
                raise NetlistError("%s: connection by order on %s %s" % (self.source, cell, name))
            pin = self.take()
            self.take("(")
            if self.peek()[1] != ")":
                pins[pin] = self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def expand(module, expression):
    """Bits of an expression, most significant first."""
    kind = expression[0]
    if kind == "net":
        return module.bits(expression[1])
    if kind == "bit":
        return ["%s[%d]" % (expression[1], expression[2])]
    if kind == "slice":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expand(module, part)]
    if kind == "repeat":
        return expand(module, expression[2]) * expression[1]
    if kind == "number":
        match = re.match(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*(\S+)", expression[1].replace("_", ""))
        if not match:
            return ["const:%d" % (int(expression[1]) & 1)]
        width, radix, digits = match.groups()
        if radix.lower() != "b":
            raise NetlistError("constant %s is not binary" % expression[1])
        digits = digits.lower()
        width = int(width) if width else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return ["const:%s" % digit for digit in digits]
    raise NetlistError("unknown expression %r" % (expression,))


def cell_pins(paths):
    """Pin directions and ranges of every cell and macro model."""
    pins = {}
    for path in paths:
        module = None
        direction = None
        span = []
        previous = None
        for kind, value in tokens(open(path).read()):
            if previous in ("module", "macromodule"):
                module = pins.setdefault(value, {})
                direction = None
            elif value == "endmodule":
                module = None
            elif value in DIRECTIONS:
                direction = value
                span = []
            elif value in (";", ")"):
                direction = None
            elif direction and (value == "[" or span and span[-1] != "]"):
                span.append(value)
            elif module is not None and direction and kind == "name" \
                    and value not in ("wire", "reg", "logic", "signed"):
                numbers = [int(item) for item in span if item.isdigit()]
                module[value] = (direction, tuple(numbers) if len(numbers) == 2 else None)
            previous = value
    return pins


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        if top not in modules:
            raise NetlistError("no module %s in the netlists" % top)
        self.top = top
        self.cache = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        if cell in self.cells:
            return self.cells[cell].get(pin, (None, None))[0]
        raise NetlistError("cell %s has no model" % cell)

    def pin_bits(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].bits(pin)
        span = self.cells[cell].get(pin, (None, None))[1]
        if span is None:
            return [pin]
        step = -1 if span[0] >= span[1] else 1
        return ["%s[%d]" % (pin, index) for index in range(span[0], span[1] + step, step)]

    def drivers(self, module):
        if module.drivers is not None:
            return module.drivers
        drivers = {}

        def drive(bit, source):
            if bit in drivers and not bit.startswith("const:"):
                raise NetlistError("%s: net %s has two drivers" % (module.name, bit))
            drivers[bit] = source

        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    drive(bit, ("port", bit))
        for target, source in module.assigns:
            targets = expand(module, target)
            sources = expand(module, source)
            if len(targets) != len(sources):
                raise NetlistError("%s: assignment of unequal widths" % module.name)
            for bit, from_bit in zip(targets, sources):
                drive(bit, ("assign", from_bit))
        for instance in module.instances:
            for pin, expression in instance.pins.items():
                if self.direction(instance.cell, pin) != "output":
                    continue
                bits = expand(module, expression)
                pin_bits = self.pin_bits(instance.cell, pin)
                if len(bits) != len(pin_bits):
                    raise NetlistError("%s: %s.%s connects %d bits to %d"
                                       % (module.name, instance.name, pin, len(bits), len(pin_bits)))
                for bit, pin_bit in zip(bits, pin_bits):
                    drive(bit, ("pin", instance, pin_bit))
        module.drivers = drivers
        return drivers

    def connection(self, module, instance, pin_bit):
        """Net bit in module on an instance's pin bit, or None."""
        pin = pin_bit.split("[")[0]
        if pin not in instance.pins:
            return None
        bits = expand(module, instance.pins[pin])
        pin_bits = self.pin_bits(instance.cell, pin)
        return dict(zip(pin_bits, bits)).get(pin_bit)

    def source(self, stack, bit):
        """Cell pin or top port that drives a net bit.

        stack holds (module, instance) pairs from the top down to the
        module that owns the bit; the answer comes with its own stack."""
        key = (tuple(id(instance) for _, instance in stack[1:]), bit)
        if key in self.cache:
            return self.cache[key]
        stack = list(stack)
        while True:
            if bit.startswith("const:"):
                answer = ("const", stack, bit[6:])
                break
            module = stack[-1][0]
            found = self.drivers(module).get(bit)
            if found is None:
                answer = ("open", stack, bit)
                break
            if found[0] == "assign":
                bit = found[1]
                continue
            if found[0] == "port":
                if len(stack) == 1:
                    answer = ("port", stack, bit)
                    break
                parent = stack[-2][0]
                instance = stack[-1][1]
                outer = self.connection(parent, instance, bit)
                if outer is None:
                    answer = ("open", stack, bit)
                    break
                stack.pop()
                bit = outer
                continue
            instance, pin_bit = found[1], found[2]
            if instance.cell in self.modules:
                stack.append((self.modules[instance.cell], instance))
                bit = pin_bit
                continue
            answer = ("cell", stack, (instance, pin_bit))
            break
        self.cache[key] = answer
        return answer

    def input_of(self, stack, instance, pin):
        bit = self.connection(stack[-1][0], instance, pin)
        if bit is None:
            raise NetlistError("%s %s has no %s" % (instance.cell, self.name(stack, instance), pin))
        return bit

    def name(self, stack, instance):
        return "/".join(entry[1].name.lstrip("\\") for entry in stack[1:] + [(None, instance)])

    def through(self, cell):
        for pattern, pin, inverts in THROUGH_CELLS:
            if pattern.match(cell):
                return pin, inverts
        return None

    def trace_chain(self, out_bit):
        """Flops from a scan output back to its scan input."""
        stack = [(self.modules[self.top], None)]
        bit = out_bit
        flops = []
        inverted = False
        seen = set()
        where = "the port"
        while True:
            kind, stack, what = self.source(stack, bit)
            if kind == "port":
                return what, flops, inverted
            if kind == "const":
                raise NetlistError("constant %s at %s" % (what, where))
            if kind != "cell":
                raise NetlistError("undriven net %s at %s" % (what, where))
            instance, pin = what
            name = self.name(stack, instance)
            if name in seen:
                raise NetlistError("%s runs in a loop at %s" % (out_bit, name))
            seen.add(name)
            if SCAN_FLOPS.match(instance.cell):
                if pin != "QN":
                    raise NetlistError("%s leaves flop %s on %s" % (out_bit, name, pin))
                flops.append((stack, instance))
                inverted = not inverted
                bit = self.input_of(stack, instance, "SI")
                where = "SI of %s" % name
                continue
            passing = self.through(instance.cell)
            if passing is None:
                raise NetlistError("%s passes through %s %s" % (out_bit, instance.cell, name))
            inverted ^= passing[1]
            bit = self.input_of(stack, instance, passing[0])
            where = "%s of %s" % (passing[0], name)

    def clock_of(self, stack, instance):
        """Top port that clocks a flop."""
        bit = self.input_of(stack, instance, "CLK")
        for _ in range(1000):
            kind, stack, what = self.source(stack, bit)
            if kind == "port":
                return what
            if kind != "cell":
                return "%s %s" % (kind, what)
            cell, pin = what
            if CLOCK_GATES.match(cell.cell):
                bit = self.input_of(stack, cell, "CLK")
                continue
            passing = self.through(cell.cell)
            if passing is None:
                return "%s %s" % (cell.cell, self.name(stack, cell))
            bit = self.input_of(stack, cell, passing[0])
        return "a clock path too deep"

    def scan_flops(self):
        found = []

        def walk(stack):
            for instance in stack[-1][0].instances:
                if instance.cell in self.modules:
                    walk(stack + [(self.modules[instance.cell], instance)])
                elif SCAN_FLOPS.match(instance.cell):
                    found.append(self.name(stack, instance))

        walk([(self.modules[self.top], None)])
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", required=True, help="cell or macro models, for pin directions")
    parser.add_argument("--header", required=True, help="SystemVerilog header to write")
    parser.add_argument("--list", help="flops of every chain, in shift order")
    parser.add_argument("--lengths", help="table of the chain lengths and shift cycles to write")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # read the netlists
    modules = {}
    try:
        for path in args.netlists:
            print("scan chains: reading %s" % path, flush=True)
            for name, module in Parser(open(path).read(), path).modules().items():
                if name in modules:
                    raise NetlistError("module %s is defined twice" % name)
                modules[name] = module
        design = Design(modules, cell_pins(args.cells), args.top)
    except (NetlistError, OSError) as error:
        print("scan chains: FAIL: %s" % error)
        return 1

    top = modules[args.top]
    if "scan_out" not in top.direction or "scan_in" not in top.direction:
        print("scan chains: FAIL: %s has no scan_in or scan_out" % args.top)
        return 1

    # trace every chain back from its output
    failures = 0
    chains = []
    chained = set()
    for out_bit in reversed(top.bits("scan_out")):
        index = int(out_bit[out_bit.index("[") + 1:-1]) if "[" in out_bit else 0
        try:
            start, flops, inverted = design.trace_chain(out_bit)
        except NetlistError as error:
            print("scan chains: FAIL: chain %d: %s" % (index, error))
            failures += 1
            continue
        expected = "scan_in[%d]" % index if "[" in out_bit else "scan_in"
        clocks = sorted({design.clock_of(stack, instance) for stack, instance in flops})
        names = [design.name(stack, instance) for stack, instance in reversed(flops)]
        print("scan chains: chain %d from %s, %d flops, %s, clocked by %s"
              % (index, start, len(flops), "inverting" if inverted else "not inverting", ", ".join(clocks) or "nothing"))
        if start != expected:
            print("scan chains: FAIL: chain %d starts at %s, not %s" % (index, start, expected))
            failures += 1
        if not flops:
            print("scan chains: FAIL: chain %d holds no scan flop" % index)
            failures += 1
        if len(clocks) > 1 or any(clock not in top.direction for clock in clocks):
            print("scan chains: FAIL: chain %d is not clocked from one clock port" % index)
            failures += 1
        twice = chained.intersection(names)
        if twice:
            print("scan chains: FAIL: chain %d shares %d flops with another chain" % (index, len(twice)))
            failures += 1
        chained.update(names)
        chains.append((index, len(flops), inverted, names))

    # every scan flop must sit on a chain
    every = design.scan_flops()
    left = sorted(set(every) - chained)
    print("scan chains: %d of %d scan flops on chains" % (len(chained), len(every)))
    if left:
        print("scan chains: FAIL: %d scan flops on no chain, such as %s" % (len(left), ", ".join(left[:3])))
        failures += 1

    if failures:
        return 1

    # write the chains for the testbench
    chains.sort()
    if [chain[0] for chain in chains] != list(range(len(chains))):
        print("scan chains: FAIL: chains are not numbered 0 to %d" % (len(chains) - 1))
        return 1
    with open(args.header, "w") as header:
        header.write("// Scan chains of %s\n\n" % args.top)
        header.write("localparam int CHAINS = %d;\n" % len(chains))
        header.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n"
                     % ", ".join(str(chain[1]) for chain in chains))
        header.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n"
                     % ", ".join("1'b1" if chain[2] else "1'b0" for chain in chains))

    # report the lengths; every chain shifts at once, so the longest sets
    # the cycles of a load
    longest = max(chain[1] for chain in chains)
    summary = "%s: %d chains, %d to %d flops, %d shift cycles a load (%.2f us at %d MHz)" % (
        args.top, len(chains), min(chain[1] for chain in chains), longest,
        longest, longest / SHIFT_MHZ, SHIFT_MHZ)
    print("scan chains: %s" % summary)
    if args.lengths:
        with open(args.lengths, "w") as table:
            table.write("chain flops\n")
            for index, length, _, _ in chains:
                table.write("%5d %5d\n" % (index, length))
            table.write("%s\n" % summary)
    if args.list:
        with open(args.list, "w") as listing:
            for index, _, _, names in chains:
                for position, name in enumerate(names):
                    listing.write("%d %d %s\n" % (index, position, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
