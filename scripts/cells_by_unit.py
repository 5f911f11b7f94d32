# ============================================================================
# cells_by_unit.py
# Cells and cell area of a netlist by unit
# ============================================================================

import collections
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty

top = "bareilly_ceq"
glue = "top level"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lib = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
cell_libs = [os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
             os.path.join(sram_lib, "RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"),
             os.path.join(sram_lib, "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")]


# ----------------------------------------------------------------------------
# Library cells
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, cell):
        self.name = cell.name()
        self.area = float(cell.get("area", "0"))
        self.flop = bool(cell.children("ff"))
        self.macro = bool(cell.children("memory"))
        self.outputs = {pin for pin in liberty.pins(cell) if liberty.direction(cell, pin) == "output"}


def read_masters(paths=cell_libs):
    masters = {}
    for path in paths:
        for name, cell in liberty.cells(liberty.read(path)).items():
            masters[name] = Master(cell)
    return masters


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
reference = re.compile(rf"\s*({identifier})\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?\s*")
constant = re.compile(r"\s*\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+\s*|\s*\d+\s*")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        header = re.search(rf"\bmodule\s+{top}\b[^;]*;", text)
        if not header:
            raise SystemExit(f"ERROR: {path} has no module {top}")
        end = text.find("endmodule", header.end())
        if end < 0:
            raise SystemExit(f"ERROR: module {top} in {path} has no end")
        self.ranges = {}
        self.outputs = set()
        self.cells = []
        self.assigned = []
        for statement in split_statements(text[header.end():end]):
            self.statement(statement, path)

    def statement(self, statement, path):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            declaration = re.fullmatch(r"\s*\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*?)\s*", statement, re.DOTALL)
            for name in declaration.group(3).split(","):
                name = plain(name.strip())
                if declaration.group(1) is not None:
                    self.ranges[name] = (int(declaration.group(1)), int(declaration.group(2)))
                if keyword == "output":
                    self.outputs.update(self.bits(name))
            return
        if keyword == "assign":
            left, right = statement.strip()[len("assign"):].split("=", 1)
            self.assigned.append((self.expression(left), self.expression(right)))
            return
        instance = re.fullmatch(rf"\s*({identifier})\s+({identifier})\s*\((.*)\)\s*", statement, re.DOTALL)
        if not instance:
            raise SystemExit(f"ERROR: {path}: cannot read statement {statement[:80]!r}")
        connections = {}
        for pin, expression in pin_connections(instance.group(3), path):
            connections[pin] = self.expression(expression)
        self.cells.append((plain(instance.group(2)), plain(instance.group(1)), connections))

    def bits(self, name, high=None, low=None):
        if high is None and name in self.ranges:
            high, low = self.ranges[name]
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, text):
        text = text.strip()
        if text.startswith("{") and text.endswith("}"):
            parts = split_top(text[1:-1])
        else:
            parts = [text]
        nets = []
        for part in parts:
            if not part.strip() or constant.fullmatch(part):
                continue
            match = reference.fullmatch(part)
            if not match:
                raise SystemExit(f"ERROR: cannot read net expression {part!r}")
            name = plain(match.group(1))
            if match.group(2) is None:
                nets.extend(self.bits(name))
            elif match.group(3) is None:
                nets.append(f"{name}[{match.group(2)}]")
            else:
                nets.extend(self.bits(name, int(match.group(2)), int(match.group(3))))
        return nets


def split_statements(body):
    """Statements end at semicolons outside escaped names."""
    statements = []
    current = []
    position = 0
    for match in re.finditer(r"\\\S+|;", body):
        if match.group() == ";":
            current.append(body[position:match.start()])
            statements.append("".join(current))
            current = []
            position = match.end()
    tail = body[position:].strip()
    if tail:
        raise SystemExit(f"ERROR: netlist ends inside a statement: {tail[:80]!r}")
    return statements


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for token in re.findall(r"\\\S+\s|[{},]|[^{},\\]+", text):
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        if token == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += token
    parts.append(current)
    return parts


def pin_connections(text, path):
    position = 0
    while True:
        match = re.compile(r"\s*\.\s*(\w+)\s*\(").match(text, position)
        if not match:
            if text[position:].strip(" \t\n,"):
                raise SystemExit(f"ERROR: {path}: cannot read pins {text[position:position + 80]!r}")
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise SystemExit(f"ERROR: {path}: unbalanced pin {match.group(1)}")
            character = text[index]
            if character == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index
        comma = re.compile(r"\s*,").match(text, position)
        if comma:
            position = comma.end()


# ----------------------------------------------------------------------------
# Units of the RTL's top-level nets
# ----------------------------------------------------------------------------

# A register that drives a unit's output port takes the name of the top-level
# net after flattening, so that net's driver names its unit.
def top_net_drivers():
    design = json.load(open("design.json"))
    libraries = " ".join(f"read_liberty -lib {path};" for path in cell_libs)
    parameters = ""
    if os.environ.get("INTERP_TAPS"):
        parameters = f"-G INTERP_TAPS={os.environ['INTERP_TAPS']}"
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "top.json")
        script = (f"{libraries} read_slang --keep-hierarchy --top {top} {parameters} {' '.join(design['files'])}; "
                  f"hierarchy -top {top}; select -module {top}; write_json -selected {output}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(output):
            raise SystemExit(f"ERROR: yosys could not elaborate the RTL:\n{result.stdout}{result.stderr}")
        module = json.load(open(output))["modules"][top]

    driver = {}
    buffers = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for index, bit in enumerate(cell["connections"][port]):
                if cell["type"] == "$buf":
                    buffers[bit] = cell["connections"]["A"][index]
                elif cell["type"].startswith("$"):
                    driver[bit] = glue
                else:
                    driver[bit] = name
    for bit, source in buffers.items():
        while source in buffers:
            source = buffers[source]
        driver[bit] = driver.get(source, glue)

    units = {}
    for name, net in module["netnames"].items():
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            index = offset + (len(bits) - 1 - position if net.get("upto") else position)
            unit = driver.get(bit, glue)
            units[f"{name}[{index}]"] = unit
            if len(bits) == 1:
                units[name] = unit
    return units


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------

def named_unit(name, top_units):
    """Unit of a cell that synthesis named after RTL, or None. Without the
    top-level nets' units, every top-level register is top level."""
    if "." in name:
        return name.split(".", 1)[0]
    if "$" in name:
        if top_units is None:
            return glue
        net = name.split("$", 1)[0]
        if net not in top_units:
            raise SystemExit(f"ERROR: register {name} is named after {net}, which the RTL's top level lacks")
        return top_units[net]
    return None


def attribute(netlist, masters, top_units):
    """Unit of every cell. Unnamed logic takes the unit of the registers and
    macros that it feeds at the least depth, by majority among equals."""
    named = {}
    for name, _, _ in netlist.cells:
        unit = named_unit(name, top_units)
        if unit is not None:
            named[name] = unit
    return propagate(netlist, masters, named)


def propagate(netlist, masters, named):
    """Units of the named cells spread to the cells that feed them."""
    drivers = {}
    for name, kind, connections in netlist.cells:
        if kind not in masters:
            raise SystemExit(f"ERROR: cell {name} is of type {kind}, which no library holds")
        for pin, nets in connections.items():
            if pin in masters[kind].outputs:
                for net in nets:
                    drivers[net] = name

    units = dict(named)
    inputs = {name: [net for pin, nets in connections.items() if pin not in masters[kind].outputs for net in nets]
              for name, kind, connections in netlist.cells}

    port_nets = set(netlist.outputs)
    for left, right in netlist.assigned:
        if set(left) & netlist.outputs:
            port_nets.update(right)
    votes = collections.defaultdict(collections.Counter)
    for net in port_nets:
        if net in drivers and drivers[net] not in units:
            votes[drivers[net]][glue] += 1

    frontier = list(units)
    while frontier or votes:
        for name in frontier:
            for net in inputs[name]:
                driver = drivers.get(net)
                if driver is not None and driver not in units:
                    votes[driver][units[name]] += 1
        frontier = []
        for name, counter in votes.items():
            best = max(counter.values())
            units[name] = min(unit for unit, count in counter.items() if count == best)
            frontier.append(name)
        votes = collections.defaultdict(collections.Counter)

    unreached = [name for name, _, _ in netlist.cells if name not in units]
    return units, unreached


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def scan_twins():
    text = open("flow/settings.tcl").read()
    match = re.search(r"array set scan_twin \{(.*?)\}", text, re.DOTALL)
    if not match:
        raise SystemExit("ERROR: flow/settings.tcl has no scan_twin table")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def display_unit(unit):
    match = re.fullmatch(r"u_bank_port_([abw])\d", unit)
    if match:
        return {"a": "u_bank_port_a0 to a3", "b": "u_bank_port_b0 to b3", "w": "u_bank_port_w0, w1"}[match.group(1)]
    return unit


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/synth/bareilly_ceq.v"
    masters = read_masters()
    netlist = Netlist(path)
    units, unreached = attribute(netlist, masters, top_net_drivers())
    if unreached:
        raise SystemExit(f"ERROR: {len(unreached)} cells feed no register, macro or port: {unreached[:10]}")
    twins = scan_twins()
    for flop, twin in twins.items():
        if flop not in masters or twin not in masters:
            raise SystemExit(f"ERROR: scan twin pair {flop} {twin} is not in the library")

    rows = collections.defaultdict(lambda: collections.Counter())
    macros = collections.Counter()
    named = 0
    for name, kind, _ in netlist.cells:
        master = masters[kind]
        row = rows[display_unit(units[name])]
        if "." in name or "$" in name:
            named += 1
        if master.macro:
            macros["count"] += 1
            macros["area"] += master.area
        elif master.flop:
            twin = twins.get(kind)
            if twin is None:
                raise SystemExit(f"ERROR: flip-flop type {kind} has no scan twin in flow/settings.tcl")
            row["flops"] += 1
            row["flop_area"] += master.area
            row["twin_area"] += masters[twin].area
        else:
            row["logic"] += 1
            row["logic_area"] += master.area
            row["twin_area"] += master.area

    order = sorted(rows, key=lambda unit: (unit == glue, -(rows[unit]["flop_area"] + rows[unit]["logic_area"])))
    total = collections.Counter()
    for unit in order:
        total.update(rows[unit])

    print(f"Netlist {path}: {len(netlist.cells)} cells, of which {macros['count']} macros "
          f"({macros['area']:,.0f} um2); {named} cells carry an RTL name\n")
    header = ["Unit", "Flip-flops", "Logic", "Cells", "Flip-flop um2", "Logic um2", "Area um2", "With scan um2"]
    widths = [22, 10, 7, 7, 13, 10, 10, 13]
    ruler = "  ".join("=" * width for width in widths)
    print(ruler)
    print("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                    for index, (text, width) in enumerate(zip(header, widths))))
    print(ruler)
    for unit in order + ["Total"]:
        row = total if unit == "Total" else rows[unit]
        values = [unit, f"{row['flops']:,}", f"{row['logic']:,}", f"{row['flops'] + row['logic']:,}",
                  f"{row['flop_area']:,.0f}", f"{row['logic_area']:,.0f}",
                  f"{row['flop_area'] + row['logic_area']:,.0f}", f"{row['twin_area']:,.0f}"]
        print("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                        for index, (text, width) in enumerate(zip(values, widths))))
    print(ruler)


if __name__ == "__main__":
    main()
