# ---------------------------------------------------------------------------
# netlist.py : flat gate-level netlist reader for the scan checks
# ---------------------------------------------------------------------------
"""Read a flat structural Verilog netlist as written by the router.

Instances become (master, {pin: net}), assigns become net aliases, and pin
directions come from the cell models. Escaped names are kept without their
backslash, so that they compare with the names in the chain report.
"""

import re

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}:;,.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "escaped":
            yield ("name", match.group("escaped"))
        elif kind == "word":
            yield ("name", match.group("word"))
        elif kind == "number":
            yield ("number", match.group("number"))
        else:
            yield ("mark", match.group(0))


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("mark", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


# ---------------------------------------------------------------------------
# Cell pin directions
# ---------------------------------------------------------------------------
def cell_outputs(model_paths):
    """Output pins of every module in the cell and macro models."""
    outputs = {}
    module = re.compile(r"^\s*module\s+(\S+?)\s*[(#;]")
    output = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);")
    for path in model_paths:
        current = None
        with open(path) as handle:
            for line in handle:
                found = module.match(line)
                if found:
                    current = outputs.setdefault(found.group(1), set())
                    continue
                if current is None:
                    continue
                found = output.match(line)
                if found:
                    for name in found.group(1).split(","):
                        current.add(name.strip())
                elif line.strip().startswith("endmodule"):
                    current = None
    return outputs


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}          # port bit -> input, output, inout
        self.instances = {}      # name -> (master, {pin: [nets]})
        self.aliases = {}        # left net of an assign -> right net
        self.buses = set()       # names declared with a range

    def pin(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        if not nets:
            return None
        return nets[0]


def read_expression(items, position):
    """One net or a concatenation at items[position]; (nets, next position)."""
    kind, value = items[position]
    if (kind, value) == ("mark", "{"):
        nets = []
        position += 1
        while items[position] != ("mark", "}"):
            if items[position] == ("mark", ","):
                position += 1
                continue
            part, position = read_expression(items, position)
            nets.extend(part)
        return nets, position + 1
    if kind == "number":
        return ["const:" + value], position + 1
    name = value
    position += 1
    if position < len(items) and items[position] == ("mark", "["):
        index = items[position + 1][1]
        if items[position + 2] == ("mark", ":"):
            raise ValueError("part select %s[%s:...] in a connection" % (name, index))
        name = "%s[%s]" % (name, index)
        position += 3
    return [name], position


def declare(netlist, direction, items):
    width = None
    position = 0
    if items and items[0] == ("mark", "["):
        high = int(items[1][1])
        low = int(items[3][1])
        width = (high, low)
        position = 5
    for kind, value in items[position:]:
        if kind != "name":
            continue
        if width is not None:
            netlist.buses.add(value)
        if direction == "wire":
            continue
        if width is None:
            netlist.ports[value] = direction
        else:
            step = 1 if width[0] >= width[1] else -1
            for bit in range(width[1], width[0] + step, step):
                netlist.ports["%s[%d]" % (value, bit)] = direction


def read_netlist(path, top=None):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    modules = 0
    for items in statements(text):
        if not items:
            continue
        head = items[0]
        if head == ("name", "module"):
            modules += 1
            if modules > 1:
                raise ValueError("%s holds more than one module; a flat netlist is expected" % path)
            netlist.top = items[1][1]
            continue
        if head == ("name", "endmodule"):
            items = items[1:]
            if not items:
                continue
            head = items[0]
            if head == ("name", "module"):
                raise ValueError("%s holds more than one module; a flat netlist is expected" % path)
        if head[0] == "name" and head[1] in DECLARATIONS:
            declare(netlist, head[1], items[1:])
            continue
        if head == ("name", "assign"):
            left, position = read_expression(items, 1)
            if items[position] != ("mark", "="):
                raise ValueError("unexpected assign near %s" % left)
            right, _ = read_expression(items, position + 1)
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        if head[0] != "name" or len(items) < 3:
            raise ValueError("unexpected statement starting %r" % (items[:6],))

        # Instance
        master = head[1]
        position = 1
        if items[position] == ("mark", "#"):
            raise ValueError("parameterized instance of %s" % master)
        name = items[position][1]
        position += 1
        pins = {}
        if items[position] != ("mark", "("):
            raise ValueError("unexpected statement near instance %s" % name)
        position += 1
        while position < len(items) and items[position] != ("mark", ")"):
            if items[position] == ("mark", ","):
                position += 1
                continue
            if items[position] != ("mark", "."):
                raise ValueError("connection by order in instance %s" % name)
            pin = items[position + 1][1]
            position += 3
            if items[position] == ("mark", ")"):
                pins[pin] = []
                position += 1
                continue
            nets, position = read_expression(items, position)
            pins[pin] = nets
            position += 1
        netlist.instances[name] = (master, pins)
    if netlist.top is None:
        raise ValueError("%s holds no module" % path)
    if top is not None and netlist.top != top:
        raise ValueError("%s holds module %s, not %s" % (path, netlist.top, top))
    return netlist
