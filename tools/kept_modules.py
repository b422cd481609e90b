#!/usr/bin/env python3
"""The kept arithmetic modules of the hierarchical synthesized netlist, for the proof in parts.

usage:
  kept_modules.py split HIER.v OUT_DIR [--removed-port NAME ..]
      OUT_DIR/block.v: the top module alone, each kept instance naming its module by the name of the text
      (a variant doa_part$3, built in place, becomes doa_part), so that the block is compared with every
      kept instance as a box at its pins; OUT_DIR/modules/VARIANT.v: each variant alone, under the name of
      the text, for its own proof; OUT_DIR/modules.tsv: variant, module of the text, instances. A removed
      port of the top becomes a wire of the block (the RTL ties the scan outputs low, so the reference has
      none).
  kept_modules.py flat HIER.v FLAT.v [--removed-port PREFIX ..]
      Flattens HIER.v by name (instance path, a dot, the cell's name) and requires that FLAT.v holds the same
      cells, each of the same library cell, with the same pins joined on the same nets, and the same ports,
      but for those of FLAT.v's top that start with a removed prefix and are then absent. Exit 1 on any
      difference, naming the first ones.

Both read the structural Verilog that synthesis and the layout write: declarations, assign of wires and
instances with pins by name; anything else is an error, so that nothing is passed over unread.
"""
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # port names in header order
        self.directions = {}     # port -> input/output/inout
        self.widths = {}         # net -> (msb, lsb) or None
        self.assigns = []        # (lhs bits, rhs bits)
        self.instances = []      # (master, name, {pin: bits})
        self.text = ""


def constant_bits(token):
    size, value = token.split("'")
    size = int(size)
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise SystemExit(f"kept_modules: constant {token} holds x or z")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [("'const", (number >> k) & 1) for k in range(size - 1, -1, -1)]


class Parser:
    def __init__(self, toks, module):
        self.t = toks
        self.i = 0
        self.m = module

    def peek(self):
        return self.t[self.i] if self.i < len(self.t) else None

    def take(self, expected=None):
        token = self.t[self.i]
        if expected is not None and token != expected:
            raise SystemExit(f"kept_modules: in module {self.m.name}, expected {expected!r}, found {token!r} near "
                             + " ".join(self.t[max(0, self.i - 8):self.i + 8]))
        self.i += 1
        return token

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek()) and self.t[self.i + 1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                return inner * count
            bits = self.expression_list("}")
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = name_of(self.take())
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(name, k) for k in range(msb, lsb + step, step)]
            self.take("]")
            return [(name, msb)]
        width = self.m.widths.get(name)
        if width is None:
            return [(name, None)]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(name, k) for k in range(msb, lsb + step, step)]

    def expression_list(self, end):
        bits = []
        while self.peek() != end:
            bits.extend(self.expression())
            if self.peek() == ",":
                self.take(",")
        return bits


def read_netlist(path):
    text = open(path).read()
    modules = collections.OrderedDict()
    for match in re.finditer(r"^module\s.*?^endmodule\s*$", text, re.M | re.S):
        body = match.group(0)
        toks = tokens(body)
        module = Module(name_of(toks[1]))
        module.text = body
        parser = Parser(toks, module)
        parser.take("module")
        parser.take()
        if parser.peek() == "(":
            parser.take("(")
            while parser.peek() != ")":
                token = parser.take()
                if token != ",":
                    module.ports.append(name_of(token))
            parser.take(")")
        parser.take(";")
        while parser.peek() != "endmodule":
            word = parser.take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if parser.peek() == "[":
                    parser.take("[")
                    msb = int(parser.take())
                    parser.take(":")
                    lsb = int(parser.take())
                    parser.take("]")
                    width = (msb, lsb)
                while True:
                    net = name_of(parser.take())
                    module.widths[net] = width
                    if word != "wire":
                        module.directions[net] = word
                    if parser.peek() == ",":
                        parser.take(",")
                        continue
                    break
                parser.take(";")
            elif word == "assign":
                lhs = parser.expression()
                parser.take("=")
                rhs = parser.expression()
                parser.take(";")
                if len(lhs) != len(rhs):
                    raise SystemExit(f"kept_modules: assign of unlike widths in {module.name}")
                module.assigns.append((lhs, rhs))
            else:
                master = word
                if parser.peek() == "#":
                    raise SystemExit(f"kept_modules: instance with parameters in {module.name}")
                name = name_of(parser.take())
                parser.take("(")
                pins = {}
                while parser.peek() != ")":
                    parser.take(".")
                    pin = name_of(parser.take())
                    parser.take("(")
                    pins[pin] = parser.expression() if parser.peek() != ")" else []
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module.instances.append((master, name, pins))
        modules[module.name] = module
    rest = re.sub(r"^module\s.*?^endmodule\s*$", "", text, flags=re.M | re.S)
    rest = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`timescale[^\n]*", "", rest, flags=re.S)
    if rest.strip():
        raise SystemExit(f"kept_modules: {path} holds text outside modules: {rest.strip()[:80]!r}")
    return modules


def top_of(modules):
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise SystemExit(f"kept_modules: {len(tops)} top modules: {tops}")
    return tops[0]


def base_name(variant):
    return re.sub(r"\$\d+$", "", variant)


def split(hier_path, out_dir, removed):
    import os
    modules = read_netlist(hier_path)
    top = top_of(modules)
    for port in removed:
        if modules[top].directions.get(port) != "output":
            raise SystemExit(f"kept_modules: {port} is no output of {top}")
    kept = [name for name in modules if name != top]
    for name in kept:
        if modules[name].instances and any(master in modules for master, _, _ in modules[name].instances):
            raise SystemExit(f"kept_modules: kept module {name} holds a kept module")
    os.makedirs(os.path.join(out_dir, "modules"), exist_ok=True)
    text = modules[top].text
    count = 0

    def rename(match):
        nonlocal count
        count += 1
        return match.group(1) + base_name(match.group(2)) + " "

    pattern = re.compile(r"^(\s*)(" + "|".join(re.escape(name) for name in kept) + r")\s", re.M)
    text = pattern.sub(rename, text)
    for port in removed:
        header_end = text.index(");")
        header, body = text[:header_end], text[header_end:]
        header, n = re.subn(r",\s*" + re.escape(port) + r"\b", "", header, count=1)
        body, m = re.subn(r"^(\s*)output(\s.*?\b" + re.escape(port) + r"\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if n != 1 or m != 1:
            raise SystemExit(f"kept_modules: could not take the port {port} off the block")
        text = header + body
    placed = collections.defaultdict(list)
    for master, name, _ in modules[top].instances:
        if master in modules:
            placed[master].append(name)
    if count != sum(len(v) for v in placed.values()):
        raise SystemExit(f"kept_modules: {count} instance lines renamed against {sum(len(v) for v in placed.values())} kept instances")
    open(os.path.join(out_dir, "block.v"), "w").write(text + "\n")
    with open(os.path.join(out_dir, "modules.tsv"), "w") as table:
        table.write("variant\tmodule\tinstances\n")
        for name in kept:
            header = re.compile(r"^module\s+" + re.escape(name) + r"\s*\(", re.M)
            body, n = header.subn(f"module {base_name(name)}(", modules[name].text, count=1)
            if n != 1:
                raise SystemExit(f"kept_modules: no header for {name}")
            open(os.path.join(out_dir, "modules", name.replace("$", "_") + ".v"), "w").write(body + "\n")
            table.write(f"{name}\t{base_name(name)}\t{' '.join(placed[name])}\n")
    print(f"kept_modules: {len(kept)} kept variants of {len(set(map(base_name, kept)))} modules, "
          f"{count} kept instances; the block has them as boxes")


class Nets:
    """Union-find over bit keys."""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a[0] == "'const":
                a, b = b, a
            self.parent[a] = b


def connections(modules, top, prefix_ports=True):
    """Pins of library cells, flattened by name, and the net of each as a class of the union-find."""
    nets = Nets()
    pins = []  # (cell path, master, pin, bit index, key)

    def walk(module, path, binding):
        def key(bit):
            if bit[0] == "'const":
                return bit
            if bit in binding:
                return binding[bit]
            return (path + bit[0] if path else bit[0], bit[1])

        for lhs, rhs in module.assigns:
            for a, b in zip(lhs, rhs):
                nets.join(key(a), key(b))
        for master, name, pin_map in module.instances:
            if master in modules:
                inner = modules[master]
                child = {}
                for port, bits in pin_map.items():
                    width = inner.widths.get(port)
                    if width is None:
                        inner_bits = [(port, None)]
                    else:
                        msb, lsb = width
                        step = -1 if msb >= lsb else 1
                        inner_bits = [(port, k) for k in range(msb, lsb + step, step)]
                    if len(inner_bits) != len(bits):
                        raise SystemExit(f"kept_modules: {name}.{port} joins {len(bits)} bits to {len(inner_bits)}")
                    for inner_bit, outer_bit in zip(inner_bits, bits):
                        child[inner_bit] = key(outer_bit)
                walk(inner, (path + name if path else name) + ".", child)
            else:
                cell = path + name if path else name
                for pin, bits in pin_map.items():
                    for index, bit in enumerate(bits):
                        pins.append((cell, master, pin, index, key(bit)))
                        nets.find(key(bit))

    walk(modules[top], "", {})
    return nets, pins


def flat(hier_path, flat_path, removed):
    hier = read_netlist(hier_path)
    flat_modules = read_netlist(flat_path)
    hier_top, flat_top = top_of(hier), top_of(flat_modules)
    if len(flat_modules) != 1:
        raise SystemExit(f"kept_modules: {flat_path} holds {len(flat_modules)} modules, not one")
    differences = []
    hier_ports = {p: hier[hier_top].widths.get(p) for p in hier[hier_top].ports}
    flat_ports = {p: flat_modules[flat_top].widths.get(p) for p in flat_modules[flat_top].ports}
    for port in sorted(set(hier_ports) | set(flat_ports)):
        if port in hier_ports and port not in flat_ports:
            if not any(port.startswith(prefix) for prefix in removed):
                differences.append(f"port {port} is missing from the flat netlist")
        elif port not in hier_ports:
            differences.append(f"port {port} is only in the flat netlist")
        elif hier_ports[port] != flat_ports[port]:
            differences.append(f"port {port} has widths {hier_ports[port]} and {flat_ports[port]}")

    def signature(modules, top, ports):
        nets, pins = connections(modules, top)
        # a net is named by the pins on it; ports join as pins of their own
        members = collections.defaultdict(set)
        cells = {}
        for cell, master, pin, index, key in pins:
            members[nets.find(key)].add((cell, pin, index))
            if cells.setdefault(cell, master) != master:
                raise SystemExit(f"kept_modules: cell {cell} of two masters")
        for port, width in ports.items():
            if width is None:
                bits = [(port, None)]
            else:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                bits = [(port, k) for k in range(msb, lsb + step, step)]
            for bit in bits:
                members[nets.find(bit)].add(("'port", bit[0], bit[1]))
        # two partitions are the same when each member has the same least member of its net in both
        by_pin = {}
        for root, group in members.items():
            label = ("'const", root[1]) if root[0] == "'const" else None
            least = (label, min(group, key=str), len(group))
            for member in group:
                by_pin[member] = least
        return cells, by_pin

    common_ports = {p: w for p, w in hier_ports.items() if p in flat_ports}
    hier_cells, hier_pins = signature(hier, hier_top, common_ports)
    flat_cells, flat_pins = signature(flat_modules, flat_top, common_ports)
    for cell in sorted(set(hier_cells) | set(flat_cells)):
        if cell not in flat_cells:
            differences.append(f"cell {cell} ({hier_cells[cell]}) is missing from the flat netlist")
        elif cell not in hier_cells:
            differences.append(f"cell {cell} ({flat_cells[cell]}) is only in the flat netlist")
        elif hier_cells[cell] != flat_cells[cell]:
            differences.append(f"cell {cell} is {hier_cells[cell]} in the hierarchy and {flat_cells[cell]} flat")
    for member in sorted(set(hier_pins) | set(flat_pins), key=str):
        if member[0] == "'port" and member[1] not in common_ports:
            continue
        a, b = hier_pins.get(member), flat_pins.get(member)
        if a is None or b is None:
            differences.append(f"pin {member} is connected in one netlist only")
        elif a != b:
            differences.append(f"pin {member} is on another net: {a[2]} pins in the hierarchy, {b[2]} flat")
        if len(differences) > 40:
            break
    if differences:
        for line in differences[:20]:
            print("kept_modules: " + line)
        print(f"kept_modules: FAIL, flattening changed the netlist ({len(differences)} differences shown at most 40)")
        return 1
    kept_names = {name for master, name, _ in hier[hier_top].instances if master in hier}
    kept = len(kept_names)
    inside = sum(1 for cell in hier_cells if cell.rsplit(".", 1)[0] in kept_names)
    print(f"kept_modules: PASS, {len(hier_cells)} cells the same by name, master and nets, {inside} of them in "
          f"{kept} kept instances, {len(hier_pins)} pins and ports compared")
    return 0


def main(argv):
    if len(argv) >= 3 and argv[0] in ("split", "flat"):
        removed = []
        rest = argv[3:]
        while rest:
            if rest[0] != "--removed-port" or len(rest) < 2:
                raise SystemExit(__doc__)
            removed.append(rest[1])
            rest = rest[2:]
        if argv[0] == "split":
            split(argv[1], argv[2], removed)
            return 0
        return flat(argv[1], argv[2], removed)
    raise SystemExit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
