"""Structural netlist reader"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:]")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # port bit -> direction
        self.widths = {}     # bus name -> (msb, lsb)
        self.instances = {}  # name -> (cell, {pin bit: net bit})


def bits(name, widths):
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def read_modules(path):
    """Return {module name: Module} of a flat structural netlist."""
    stream = list(tokens(open(path).read()))
    modules = {}
    i = 0
    count = len(stream)

    def expression(j, widths):
        # one connection expression, as a list of net bits, most significant first
        if stream[j] == "{":
            nets = []
            j += 1
            while stream[j] != "}":
                if stream[j] == ",":
                    j += 1
                    continue
                part, j = expression(j, widths)
                nets += part
            return nets, j + 1
        if stream[j] == ")":
            return [], j
        if "'" in stream[j]:
            size, value = stream[j].split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
            else:
                binary = format(int(digits), "b")
            binary = binary.rjust(int(size), "0")[-int(size):]
            return [f"1'b{b}" for b in binary], j + 1
        name = stream[j]
        if j + 1 < count and stream[j + 1] == "[":
            high = int(stream[j + 2])
            if stream[j + 3] == ":":
                low = int(stream[j + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{k}]" for k in range(high, low + step, step)], j + 6
            return [f"{name}[{high}]"], j + 4
        return bits(name, widths), j + 1

    while i < count:
        if stream[i] != "module":
            i += 1
            continue
        module = Module(stream[i + 1])
        modules[module.name] = module
        while stream[i] != ";":
            i += 1
        i += 1
        while stream[i] != "endmodule":
            word = stream[i]
            if word in ("input", "output", "inout", "wire"):
                i += 1
                width = None
                if stream[i] == "[":
                    width = (int(stream[i + 1]), int(stream[i + 3]))
                    i += 5
                names = []
                while stream[i] != ";":
                    if stream[i] != ",":
                        names.append(stream[i])
                    i += 1
                for name in names:
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        for bit in bits(name, module.widths):
                            module.ports[bit] = word
                i += 1
            elif word == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            else:
                cell = word
                name = stream[i + 1]
                i += 2
                if stream[i] != "(":
                    raise ValueError(f"{path}: unexpected {stream[i]} after {cell} {name}")
                i += 1
                pins = {}
                while stream[i] != ")":
                    if stream[i] == ",":
                        i += 1
                        continue
                    if stream[i] != ".":
                        raise ValueError(f"{path}: {cell} {name} has a connection by order")
                    pin = stream[i + 1]
                    nets, i = expression(i + 3, module.widths)
                    i += 1
                    pins[pin] = nets
                i += 1
                if stream[i] != ";":
                    raise ValueError(f"{path}: missing ; after {cell} {name}")
                i += 1
                module.instances[name] = (cell, pins)
        i += 1
    return modules


def liberty_cells(path):
    """Return {cell: {pin: (direction, function)}} from a Liberty file."""
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        text = line.strip()
        found = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
        if found:
            cell = found.group(1)
            cells[cell] = {}
            cell_depth = depth
        found = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
        if found and cell:
            pin = found.group(1)
            cells[cell][pin] = ["", ""]
            pin_depth = depth
        found = re.match(r'direction\s*:\s*"?(\w+)"?', text)
        if found and pin:
            cells[cell][pin][0] = found.group(1)
        found = re.match(r'function\s*:\s*"([^"]*)"', text)
        if found and pin:
            cells[cell][pin][1] = found.group(1)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def escaped(name, widths=()):
    """A net or instance name as a netlist writes it, where widths names
    the module's buses"""
    bit = re.fullmatch(r"([A-Za-z_]\w*)\[\d+\]", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01xXzZ]+", name) or (bit and bit.group(1) in widths):
        return name
    return "\\" + name + " "


def set_pin(text, instance, pin, net, widths=()):
    """Text of a netlist with one pin of an instance on another net or on a
    constant such as 1'b0"""
    found = re.search(r"^[ \t]*[A-Za-z_]\w*[ \t]+" + re.escape(escaped(instance)) + r"\s*\(", text, re.M)
    if not found:
        raise LookupError(f"no instance {instance}")
    end = text.index(";", found.end())
    connection = re.compile(r"\." + re.escape(pin) + r"\((?:\\\S+ |[^()\s]+)\s*\)")
    body, count = connection.subn(lambda _: f".{pin}({escaped(net, widths)})", text[found.end():end])
    if count != 1:
        raise LookupError(f"{instance} has {count} {pin} connections")
    return text[:found.end()] + body + text[end:]
