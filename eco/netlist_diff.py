# ============================================================================
# netlist_diff.py
# Changed register cones between two synthesized netlists
# ============================================================================

"""Compares the netlist of the frozen RTL with that of the patched RTL.

Both netlists are simulated on the same random values at every register,
latch and macro output and every input port. An endpoint (an input pin of a
register, clock gate or macro, or an output port) whose value differs in
any pattern has a changed fan-in. The combinational cone of each changed
endpoint in the new netlist, back to registers, macros and ports, is written
as the ECO's cells, and a report lists the difference.

A cone stops early at a net whose value equals that of a net of the old
netlist which the routed database still holds (named in its netlist), so
that the ECO reuses the logic that is already placed. The random comparison
only selects; sign-off's equivalence check proves the result.

Usage: netlist_diff.py OLD.v NEW.v LIBERTY ROUTED.v OUT_DIR
"""

import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import liberty  # noqa: E402

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit(f"{path}: no module")
    body = module.group(3)
    ports = {"input": [], "output": []}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports[direction] += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports[direction].append(name)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M):
        aliases[clean(left)] = right.strip()
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            if net.startswith("{"):
                parts = [clean(part) for part in net.strip("{} ").split(",")]
                for index, part in enumerate(parts):
                    connections[f"{pin}[{len(parts) - 1 - index}]"] = part
            elif net:
                connections[pin] = clean(net)
        cells[clean(name)] = (master, connections)
    return ports, aliases, cells


def expand_alias(left, right, ports):
    """Bit nets of an assign of a bus to a concatenation of nets or constants."""
    parts = [clean(part) for part in right.strip("{} ").split(",")]
    bits = [port for port in ports["output"] if port.startswith(left + "[")]
    if not bits:
        return {left: parts[0]}
    bits.sort(key=lambda port: -int(port[len(left) + 1:-1]))
    if len(parts) != len(bits):
        raise SystemExit(f"assign of {left}: {len(parts)} parts for {len(bits)} bits")
    return dict(zip(bits, parts))


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def python_function(expression):
    expression = expression.strip('"')
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s+\(", ") & (", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return expression


def read_library(path):
    library = liberty.read(path)
    cells = {}
    for cell in liberty.cells(library).values():
        sequential = bool(cell.children("ff") or cell.children("latch")
                          or cell.children("statetable") or cell.get("clock_gating_integrated_cell"))
        inputs, outputs = [], {}
        for pin in cell.children("pin"):
            direction = pin.get("direction")
            if direction == "input":
                inputs.append(pin.name())
            elif direction == "output":
                function = pin.get("function")
                outputs[pin.name()] = python_function(function) if function else None
        cells[cell.name()] = {"sequential": sequential, "inputs": inputs, "outputs": outputs,
                              "clock_gate": bool(cell.get("clock_gating_integrated_cell"))}
    return cells


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def pattern(key):
    """Random bits of a leaf, the same for the same key in either netlist."""
    value = 0
    counter = 0
    while value.bit_length() < PATTERNS:
        value = (value << 256) | int.from_bytes(hashlib.sha256(f"{key}/{counter}".encode()).digest(), "big")
        counter += 1
    return value & MASK


class Design:
    def __init__(self, path, library):
        self.ports, aliases, self.cells = read_netlist(path)
        self.library = library
        self.alias = {}
        for left, right in aliases.items():
            self.alias.update(expand_alias(left, right, self.ports))
        self.driver = {}
        self.leaf_key = {}
        for name, (master, pins) in self.cells.items():
            kind = library.get(master)
            for pin, net in pins.items():
                if kind is None:
                    if not master.startswith("RM_IHPSG13_"):
                        raise SystemExit(f"{name}: no Liberty function for {master}")
                    if pin.startswith("A_DOUT["):
                        self.driver[net] = (name, pin)
                        self.leaf_key[net] = f"{name}/{pin}"
                elif pin in kind["outputs"]:
                    self.driver[net] = (name, pin)
                    if kind["sequential"] or kind["outputs"][pin] is None:
                        self.leaf_key[net] = f"{name}/{pin}"
        for port in self.ports["input"]:
            self.leaf_key[port] = f"port/{port}"
        self.values = {}

        # Synthesis numbers clock gates anew in each run, so a clock gate is
        # known by the first register that its gated clock reaches.
        loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.driver.get(net) != (name, pin):
                    loads.setdefault(self.net_of(net), []).append(name)
        gates = {name for name, (master, pins) in self.cells.items()
                 if library.get(master) and library[master]["clock_gate"]}

        def first_register(gate):
            master, pins = self.cells[gate]
            output = [pin for pin in library[master]["outputs"] if pin in pins][0]
            reached = [first_register(load) if load in gates else load
                       for load in loads.get(self.net_of(pins[output]), [])]
            if not reached:
                raise SystemExit(f"clock gate {gate} drives nothing")
            return min(reached)

        self.canonical = {gate: f"clock gate of {first_register(gate)}" for gate in gates}
        for net, key in self.leaf_key.items():
            name, _, pin = key.rpartition("/")
            if name in self.canonical:
                self.leaf_key[net] = f"{self.canonical[name]}/{pin}"

    def net_of(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def value(self, net):
        net = self.net_of(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if re.fullmatch(r"1'[bh]0", current):
                self.values[current] = 0
                stack.pop()
                continue
            if re.fullmatch(r"1'[bh]1", current):
                self.values[current] = MASK
                stack.pop()
                continue
            if current in self.leaf_key:
                self.values[current] = pattern(self.leaf_key[current])
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"undriven net {current}")
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = [self.net_of(pins[input_pin]) for input_pin in self.library[master]["inputs"] if input_pin in pins]
            missing = [net for net in inputs if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {"MASK": MASK}
            for input_pin in self.library[master]["inputs"]:
                scope[input_pin] = self.values[self.net_of(pins[input_pin])] if input_pin in pins else 0
            self.values[current] = eval(self.library[master]["outputs"][pin], {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Input pins of registers, latches and macros, and output ports."""
        points = {}
        for name, (master, pins) in self.cells.items():
            kind = self.library.get(master)
            if kind is not None and not kind["sequential"]:
                continue
            for pin, net in pins.items():
                if kind is not None and pin not in kind["inputs"]:
                    continue
                if kind is None and net in self.driver and self.driver[net] == (name, pin):
                    continue
                points[f"{self.canonical.get(name, name)}/{pin}"] = net
        for port in self.ports["output"]:
            points[f"port/{port}"] = port
        return points

    def cone(self, net, reused):
        """Combinational cells from a net back to leaves or reused nets, in
        the order built."""
        order, seen = [], set()

        def visit(current):
            current = self.net_of(current)
            if current in seen or current in self.leaf_key or current not in self.driver or current in reused:
                return
            seen.add(current)
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            for input_pin in self.library[master]["inputs"]:
                if input_pin in pins:
                    visit(pins[input_pin])
            order.append(name)

        visit(net)
        return order


# ----------------------------------------------------------------------------
# Difference
# ----------------------------------------------------------------------------

def tcl_quote(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    old_path, new_path, library_path, routed_path, out_dir = sys.argv[1:]
    library = read_library(library_path)
    old = Design(old_path, library)
    new = Design(new_path, library)
    routed_nets = set()
    for master, pins in read_netlist(routed_path)[2].values():
        routed_nets.update(pins.values())
    os.makedirs(out_dir, exist_ok=True)

    old_points = old.endpoints()
    new_points = new.endpoints()
    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    changed = sorted(point for point in set(old_points) & set(new_points)
                     if old.value(old_points[point]) != new.value(new_points[point]))
    if only_old or only_new:
        raise SystemExit(f"endpoints differ: {only_old[:5]} only in the old netlist, {only_new[:5]} only in the new one")

    # Nets of the old netlist that the routed database holds, by value;
    # constants are left to the tie cells of the cone
    by_value = {}
    for name, (master, pins) in old.cells.items():
        for pin, net in pins.items():
            net = old.net_of(net)
            if old.driver.get(net) != (name, pin) or net not in routed_nets:
                continue
            value = old.value(net)
            if value not in (0, MASK):
                by_value.setdefault(value, net)

    # Cells of each changed cone, with every leaf named by the register,
    # macro or port that drives it or by the routed net that it reuses
    reused = {}

    def find_reused(net):
        net = new.net_of(net)
        if net in new.leaf_key or net in reused or net not in new.driver:
            return
        value = new.value(net)
        if value in by_value:
            reused[net] = by_value[value]
            return
        name, _ = new.driver[net]
        master, pins = new.cells[name]
        for input_pin in library[master]["inputs"]:
            if input_pin in pins:
                find_reused(pins[input_pin])

    lines = []
    added = {}
    new_cells = []
    for point in changed:
        if point.startswith("port/"):
            raise SystemExit(f"{point}: an output port's function changed, which this ECO does not support")
        instance, pin = point.rsplit("/", 1)
        endpoint_net = new.net_of(new_points[point])
        master, pins = new.cells[new.driver[endpoint_net][0]]
        for input_pin in library[master]["inputs"]:
            if input_pin in pins:
                find_reused(pins[input_pin])
        cells = new.cone(new_points[point], reused)
        new_cells += [cell for cell in cells if cell not in new_cells]
        lines.append(f"endpoint {tcl_quote(instance)} {pin} {tcl_quote(new.net_of(new_points[point]))}")
    leaves = {}
    for cell in new_cells:
        master, pins = new.cells[cell]
        added[master] = added.get(master, 0) + 1
        connections = []
        for pin, net in sorted(pins.items()):
            net = new.net_of(net)
            if net in reused:
                leaves[net] = "net " + reused[net]
                connections.append(f"{pin} {tcl_quote('net:' + reused[net])}")
            elif net in new.leaf_key:
                key = new.leaf_key[net]
                leaves[net] = key
                connections.append(f"{pin} {tcl_quote('leaf:' + key)}")
            elif re.fullmatch(r"1'[bh][01]", net):
                connections.append(f"{pin} {tcl_quote('const:' + net[-1])}")
            else:
                connections.append(f"{pin} {tcl_quote(net)}")
        lines.append(f"cell {tcl_quote(cell)} {master} {{{' '.join(connections)}}}")

    with open(os.path.join(out_dir, "edits.tcl"), "w") as file:
        file.write("# Written by eco/netlist_diff.py from\n")
        file.write(f"# {old_path} and {new_path}\n")
        file.write("\n".join(lines) + "\n")

    old_masters = {}
    for master, _ in old.cells.values():
        old_masters[master] = old_masters.get(master, 0) + 1
    new_masters = {}
    for master, _ in new.cells.values():
        new_masters[master] = new_masters.get(master, 0) + 1
    with open(os.path.join(out_dir, "netlist_diff.txt"), "w") as file:
        file.write(f"Old netlist       {old_path}, {len(old.cells)} cells\n")
        file.write(f"New netlist       {new_path}, {len(new.cells)} cells\n")
        file.write(f"Endpoints         {len(new_points)}, compared on {PATTERNS} random patterns\n")
        file.write(f"Changed           {len(changed)}\n")
        for point in changed:
            file.write(f"  {point}\n")
        file.write(f"Cone cells        {len(new_cells)}\n")
        for master in sorted(added):
            file.write(f"  {master:24s} {added[master]}\n")
        file.write(f"Cone leaves       {len(leaves)}\n")
        for net in sorted(leaves):
            file.write(f"  {leaves[net]}\n")
        file.write("Cells by master, old and new netlist, where they differ\n")
        for master in sorted(set(old_masters) | set(new_masters)):
            if old_masters.get(master, 0) != new_masters.get(master, 0):
                file.write(f"  {master:32s} {old_masters.get(master, 0):6d} {new_masters.get(master, 0):6d}\n")
    print(open(os.path.join(out_dir, "netlist_diff.txt")).read(), end="")


if __name__ == "__main__":
    main()
