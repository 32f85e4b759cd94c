import re

TOKEN = re.compile(
    r"\\\S+"
    r"|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|[()\[\]{};:,.=#]"
    r"|\S"
)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.parent = {}

    def net(self, name):
        # assign statements join nets, so every name resolves to one representative
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first != second:
            self.parent[first] = second

    def port_bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    for match in TOKEN.finditer(strip_comments(text)):
        yield match.group(0)


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if not (re.match(r"[A-Za-z_\\]", token)):
            raise NetlistError(f"expected a name, found '{token}'")
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def reference(self):
        # a net, a bit of a bus, a constant or nothing
        token = self.peek()
        if token == ")":
            return None
        if "'" in token:
            self.take()
            return token
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            if self.peek() == ":":
                raise NetlistError(f"part-select of {name} in a connection")
            self.take("]")
            return f"{name}[{bit}]"
        return name

    def connection(self):
        # a macro's bus pin takes a concatenation, kept as a tuple of bits from the highest
        if self.peek() != "{":
            return self.reference()
        self.take("{")
        bits = [self.reference()]
        while self.peek() == ",":
            self.take(",")
            bits.append(self.reference())
        self.take("}")
        return tuple(bits)

    def parse(self):
        netlist = Netlist()
        self.take("module")
        netlist.module = self.identifier()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.identifier()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token is None:
                raise NetlistError("no endmodule")
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(netlist)
            elif token == "assign":
                self.take()
                left = self.reference()
                self.take("=")
                right = self.reference()
                self.take(";")
                netlist.join(left, right)
            else:
                self.instance(netlist)

        if self.peek() is not None:
            raise NetlistError(f"text after endmodule: '{self.peek()}' (one module expected)")
        return netlist

    def declaration(self, netlist):
        kind = self.take()
        width = None
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.identifier()
            if kind != "wire":
                netlist.ports[name] = kind
            if width is not None:
                netlist.widths[name] = width
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, netlist):
        master = self.identifier()
        if self.peek() == "#":
            raise NetlistError(f"parameters on an instance of {master}")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.connection()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances.append(Instance(master, name, pins))


def read(path):
    with open(path) as source:
        return Parser(source.read()).parse()
