"""Reader for the flat structural Verilog that Yosys and OpenROAD write.

read(path) gives the ports, the instances with their masters and pin bits,
and the assigns of the top module. Anything it cannot parse raises
NetlistError, so that no caller counts or traces a partial netlist.
"""

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=])")
DECLARATIONS = ("input", "output", "inout", "wire")


def tokens(text):
    position = 0
    found = []
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read '{text[position:position + 40]}'")
        found.append(match.group(1))
        position = match.end()
    return found


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def expand(self, words):
        """Bit names of one connection: a net, a bit, a constant or a concatenation."""
        if not words:
            return []
        if words[0] == "{":
            if words[-1] != "}":
                raise NetlistError(f"open concatenation {' '.join(words)}")
            bits = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    bits += self.expand(part)
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(word, 0)
                part.append(word)
            return bits + self.expand(part)
        if "'" in words[0]:
            size, value = words[0].split("'")
            base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = words[0]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if len(words) != 1:
            raise NetlistError(f"cannot read connection {' '.join(words)}")
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def statement(self, words):
        head = words[0]
        if head in DECLARATIONS:
            width = None
            names = words[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    self.widths[name] = width
                if head != "wire":
                    self.ports[name] = head
            return
        if head == "assign":
            equal = words.index("=")
            left = self.expand(words[1:equal])
            right = self.expand(words[equal + 1:])
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {' '.join(words)}")
            self.assigns += list(zip(left, right))
            return
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise NetlistError(f"cannot read statement {' '.join(words[:8])}")
        master, name = head, words[1]
        pins = {}
        index = 3
        while index < len(words) - 1:
            if pins:
                if words[index] != ",":
                    raise NetlistError(f"{name}: expected a comma near {' '.join(words[index:index + 6])}")
                index += 1
            if words[index] != "." or words[index + 2] != "(":
                raise NetlistError(f"{name}: cannot read pin list near {' '.join(words[index:index + 6])}")
            pin = words[index + 1]
            depth = 0
            end = index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                if depth == 0:
                    break
                end += 1
                if end >= len(words) - 1:
                    raise NetlistError(f"{name}: unbalanced pin {pin}")
            pins[pin] = self.expand(words[index + 3:end])
            index = end + 1
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (master, pins)


def read(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    netlist = Netlist()
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
    netlist.module, body = modules[0]
    header, _, body = body.partition(";")
    for line in body.split(";"):
        if not line.strip():
            continue
        netlist.statement(tokens(line))
    return netlist
