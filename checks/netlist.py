import re

DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^assign\s+(\S+(?:\s\S*\])?)\s*=\s*(\S+(?:\s)?)$", re.S)
HEAD = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, width or None)
        self.instances = {}      # name: (cell, {pin: net})
        self.aliases = []        # (net, net) from assign statements

    def port_bits(self, name):
        for port, direction, width in self.ports:
            if port == name:
                return [port] if width is None else [f"{port}[{bit}]" for bit in range(width)]
        return []


def read(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module"):
            name = statement.split()[1].split("(")[0]
            module = modules.setdefault(name, Module(name))
            continue
        if not statement:
            continue
        if module is None:
            raise ValueError(f"{path}: statement outside a module: {statement[:60]}")
        match = DECLARATION.match(statement)
        if match:
            kind, _, high, low, names = match.groups()
            if kind != "wire":
                width = None if high is None else abs(int(high) - int(low)) + 1
                for name in names.split(","):
                    module.ports.append((plain(name), kind, width))
            continue
        match = ASSIGN.match(statement)
        if match:
            module.aliases.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = HEAD.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        module.instances[plain(name)] = (plain(cell), pins)
    return modules


def renamed_copy(path, out):
    """Writes a copy of a netlist in which no instance shares its name with a
    net or port of its module, and returns the new names. OpenROAD writes such
    pairs (a clock buffer named after the net it drives). Verilog does not
    allow them, and in SPEF the buffer's pins and the net's inner nodes then
    look alike."""
    statements = open(path).read().split(";")
    names = set()
    renamed = {}
    for index, statement in enumerate(statements):
        stripped = statement.strip()
        if stripped.startswith("endmodule"):
            stripped = stripped[len("endmodule"):].strip()
        if stripped.startswith("module"):
            names = set()
            continue
        match = DECLARATION.match(stripped)
        if match:
            names.update(plain(name) for name in match.group(5).split(","))
            continue
        match = HEAD.match(stripped)
        if not match or plain(match.group(2)) not in names:
            continue
        name = plain(match.group(2)) + "_cell"
        while name in names:
            name += "_cell"
        names.add(name)
        start = statement.index(stripped) + match.start(2)
        end = statement.index(stripped) + match.end(2)
        statements[index] = statement[:start] + (name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} ") \
            + statement[end:]
        renamed[plain(match.group(2))] = name
    open(out, "w").write(";".join(statements))
    return renamed
