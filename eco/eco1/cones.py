#!/usr/bin/env python3
"""Functional patch of ECO 1 from release 1.0's netlist and the patched RTL's netlist.

The flip-flops of a synthesised netlist lose their register names, so each is named
by the register that synthesis mapped to it, read from the design just after
flip-flop mapping (synth_registers.tcl). At that point the logic is still Yosys's
own gates, which a small RTL change leaves alike outside its cone, while ABC maps
the whole design anew. A register, clock gate, macro input or output whose gate
cone differs there between the two designs is a patch point. Its cone is copied
from the patched RTL's netlist, down to registers, ports, macros and the nets of
release 1.0 that have the same structure, and the database script then sweeps
release 1.0's cells that drive nothing.
"""

import argparse
import glob
import gzip
import json
import os
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

CELL_LINE = re.compile(r"^\s+(\S+)\s+(\S+)\s*\($")
PIN_LINE = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$")
DRIVE = re.compile(r"(x\d+(p\d+)?)?(_[A-Za-z0-9]+)*_ASAP7_75t_(R|L|SL|SRAM)$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$")
SYMMETRIC_GATES = {"$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_"}


def name_of(token):
    """A net or instance name as Yosys writes it, without escape or spaces."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace(" ", "")
    return token.replace(" ", "")


def family(cell_type):
    return DRIVE.sub("", cell_type)


def read_liberty(paths):
    """Pin directions of every cell in the Liberty files."""
    directions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in re.finditer(r"\b(cell|pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)", text):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell, pin = name, None
            elif kind in ("pin", "bus"):
                pin = name
            elif direction and cell and pin:
                directions[cell].setdefault(pin, direction)
    return directions


def instance_order(path):
    names = []
    with open(path) as handle:
        for line in handle:
            cell = CELL_LINE.match(line)
            if cell and cell.group(1) != "module":
                names.append(name_of(cell.group(2)))
    return names


class Mapped:
    """The design just after flip-flop mapping: register names and gate-level cones."""

    def __init__(self, path):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        self.module = next(m for m in modules.values() if m.get("attributes", {}).get("top"))
        cells = self.module["cells"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in cells.items():
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if cell["port_directions"].get(pin) == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin))
        self.ports = {}
        for port, entry in self.module["ports"].items():
            for index, bit in enumerate(entry["bits"]):
                self.ports[bit] = (port, index, entry["direction"])

        # Public names, and those that a memory's read register takes from its memory
        labels = defaultdict(list)
        for name, net in self.module["netnames"].items():
            if name.startswith("$") and "\\" not in name:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    labels[bit].append(label)
        inverted = defaultdict(list)
        for cell in cells.values():
            if cell["type"] == "$_NOT_":
                inverted[cell["connections"]["A"][0]].append(cell["connections"]["Y"][0])
        self.register = {}
        for name, cell in cells.items():
            connections = cell["connections"]
            if "D" not in connections:
                continue
            bits = inverted[connections["QN"][0]] if "QN" in connections else connections.get("Q", [])
            found = sorted(label for bit in bits for label in labels[bit])
            if not found:
                raise SystemExit(f"cones: flip-flop {name} has no register name")
            self.register[name] = found[0]
        if len(set(self.register.values())) != len(self.register):
            raise SystemExit("cones: two flip-flops carry one register name")

        # A clock gate is named by the first register that it clocks
        self.gate = {}
        for name, cell in cells.items():
            if family(cell["type"]).startswith("ICG"):
                gated = sorted(self.register.get(load[0], load[0]) for load in self.loads[cell["connections"]["GCLK"][0]])
                self.gate[name] = "gate:" + (gated[0] if gated else name)
        self.memo = {}

    def signature(self, bit):
        if isinstance(bit, str):
            return ("constant", bit)
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.ports and self.ports[bit][2] == "input":
            value = ("port",) + self.ports[bit][:2]
        elif bit not in self.driver:
            value = ("undriven",)
        else:
            name, pin, index = self.driver[bit]
            cell = self.module["cells"][name]
            if name in self.register:
                value = ("register", self.register[name], pin)
            elif name in self.gate:
                value = ("gate", self.gate[name], pin)
            elif not cell["type"].startswith("$"):
                value = ("instance", name, pin, index)
            else:
                inputs = [(pin_name, tuple(self.signature(b) for b in bits))
                          for pin_name, bits in sorted(cell["connections"].items())
                          if cell["port_directions"][pin_name] == "input"]
                if cell["type"] in SYMMETRIC_GATES:
                    inputs = sorted((signature for _, signature in inputs), key=str)
                value = hash((cell["type"], tuple(inputs)))
        self.memo[bit] = value
        return value

    def endpoints(self):
        """Signatures of every input that ends a cone, by the point's name."""
        points = {}
        cells = self.module["cells"]
        for name, register in self.register.items():
            points[("register", register, "D")] = self.signature(cells[name]["connections"]["D"][0])
        for name, gate in self.gate.items():
            points[("gate", gate, "ENA")] = self.signature(cells[name]["connections"]["ENA"][0])
        for name, cell in cells.items():
            if family(cell["type"]).startswith("fakeram"):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input" and pin != "clk":
                        for index, bit in enumerate(bits):
                            points[("macro", name, pin, index)] = self.signature(bit)
        for bit, (port, index, direction) in self.ports.items():
            if direction == "output":
                points[("output", port, index)] = self.signature(bit)
        return points


class Netlist:
    """The final synthesised netlist, with registers and clock gates named."""

    def __init__(self, folder, directions, mapped):
        path = os.path.join(folder, "1_2_yosys.v")
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = []
        current = None
        with open(path) as handle:
            for line in handle:
                port = PORT_LINE.match(line)
                if port and current is None:
                    kind, _, high, low, name = port.groups()
                    name = name_of(name)
                    bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                    (self.inputs.update if kind == "input" else self.outputs.extend)(bits)
                    continue
                cell = CELL_LINE.match(line)
                if cell and cell.group(1) != "module":
                    current = name_of(cell.group(2))
                    self.cells[current] = {"type": cell.group(1), "pins": {}}
                    continue
                if current is not None:
                    pin = PIN_LINE.match(line)
                    if pin:
                        expression = pin.group(2).strip()
                        parts = expression[1:-1].split(",") if expression.startswith("{") else [expression]
                        self.cells[current]["pins"][pin.group(1)] = [name_of(part) for part in parts]
                    elif line.strip() == ");":
                        current = None
        for name, cell in self.cells.items():
            pins = directions.get(cell["type"])
            if pins is None:
                raise SystemExit(f"cones: no Liberty for {cell['type']} ({name})")
            for pin, nets in cell["pins"].items():
                for position, net in enumerate(nets):
                    # Buses are written from the highest bit down
                    index = len(nets) - 1 - position
                    if pins.get(pin) == "output":
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads[net].append((name, pin, index))

        # Cell order is the same in both files, so the n-th instance of one is the n-th of the other
        renamed = instance_order(path)
        private = instance_order(os.path.join(folder, "1_2_yosys_private.v"))
        if len(renamed) != len(private):
            raise SystemExit(f"cones: the two netlists in {folder} differ in cell count")
        flops = [n for n, c in self.cells.items() if "D" in c["pins"] and family(c["type"]).startswith("DFF")]
        self.register = {}
        for short, long in zip(renamed, private):
            if long in mapped.register:
                self.register[short] = mapped.register[long]
        unnamed = [n for n in flops if n not in self.register]
        if unnamed:
            raise SystemExit(f"cones: {len(unnamed)} flip-flops in {folder} are not in the mapped design, {unnamed[:3]}")
        self.instance_of = {r: n for n, r in self.register.items()}
        self.gate = {}
        for name, cell in self.cells.items():
            if family(cell["type"]).startswith("ICG"):
                gated = sorted(self.register.get(load[0], load[0]) for load in self.loads[cell["pins"]["GCLK"][0]])
                self.gate[name] = "gate:" + (gated[0] if gated else name)
        self.gate_name = {g: n for n, g in self.gate.items()}
        self.memo = {}

    def leaf(self, name, pin, index):
        cell = self.cells[name]
        kind = family(cell["type"])
        if name in self.register:
            return ("register", self.register[name], pin)
        if name in self.gate:
            return ("gate", self.gate[name], pin)
        if kind.startswith("TIEHI"):
            return ("constant", 1)
        if kind.startswith("TIELO"):
            return ("constant", 0)
        if kind.startswith(("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram")):
            return ("instance", name, pin, index)
        return None

    def signature(self, net):
        """Structure of a net's cone down to registers, gates, macros, ports and constants."""
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'h0"):
            value = ("constant", 0)
        elif net in ("1'b1", "1'h1"):
            value = ("constant", 1)
        elif net in self.inputs:
            value = ("port", net)
        elif net not in self.driver:
            value = ("undriven", net)
        else:
            name, pin, index = self.driver[net]
            value = self.leaf(name, pin, index)
            if value is None:
                cell = self.cells[name]
                kind = family(cell["type"])
                inputs = [(p, self.signature(n[0])) for p, n in sorted(cell["pins"].items()) if p != pin]
                if kind.startswith("BUF"):
                    value = inputs[0][1]
                else:
                    if SYMMETRIC.match(kind):
                        inputs = sorted((s for _, s in inputs), key=str)
                    value = hash((kind, pin, tuple(inputs)))
        self.memo[net] = value
        return value

    def point_net(self, point):
        """The net that feeds a patch point in this netlist."""
        kind = point[0]
        if kind == "register":
            return self.cells[self.instance_of[point[1]]]["pins"]["D"][0]
        if kind == "gate":
            return self.cells[self.gate_name[point[1]]]["pins"]["ENA"][0]
        if kind == "macro":
            nets = self.cells[point[1]]["pins"][point[2]]
            return nets[len(nets) - 1 - point[3]]
        return f"{point[1]}[{point[2]}]" if f"{point[1]}[{point[2]}]" in self.outputs else point[1]

    def cone(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            driver = self.driver.get(net)
            if driver is None or driver[0] in seen or self.leaf(*driver) is not None:
                continue
            seen.add(driver[0])
            stack.extend(n[0] for p, n in self.cells[driver[0]]["pins"].items() if p != driver[1])
        return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", nargs=2, required=True, metavar=("NETLIST", "REGISTERS"),
                        help="results folders of release 1.0's synthesis and of its register run")
    parser.add_argument("--new", nargs=2, required=True, metavar=("NETLIST", "REGISTERS"),
                        help="the same for the patched RTL")
    parser.add_argument("--database-names", required=True, help="instance and net names of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="patch for the database, as Tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    libraries = []
    for pattern in args.liberty:
        libraries.extend(sorted(glob.glob(pattern)))
    directions = read_liberty(libraries)

    mapped = {}
    netlists = {}
    for label, (netlist_folder, register_folder) in (("old", args.old), ("new", args.new)):
        mapped[label] = Mapped(os.path.join(register_folder, "1_2_yosys_mapped.json"))
        netlists[label] = Netlist(netlist_folder, directions, mapped[label])
    old, new = netlists["old"], netlists["new"]

    # The database escapes brackets inside escaped names, which Yosys writes bare
    database = {"inst": {}, "net": {}}
    with open(args.database_names) as handle:
        for line in handle:
            kind, name = line.rstrip("\n").split(" ", 1)
            database[kind][name.replace("\\", "")] = name

    def instance(name):
        if name not in database["inst"]:
            raise SystemExit(f"cones: instance {name} is not in the start database")
        return "{" + database["inst"][name] + "}"

    # Patch points: gate cones that differ just after flip-flop mapping
    old_points = mapped["old"].endpoints()
    new_points = mapped["new"].endpoints()
    only = set(old_points) ^ set(new_points)
    if only:
        raise SystemExit(f"cones: {len(only)} patch points are in one design only, {sorted(only, key=str)[:5]}")
    changed = sorted((p for p in new_points if new_points[p] != old_points[p]), key=str)
    outputs = [p for p in changed if p[0] == "output"]
    if outputs:
        raise SystemExit(f"cones: the patch changes outputs, {outputs[:5]}")

    old_cone = old.cone([old.point_net(p) for p in changed])
    new_cone = new.cone([new.point_net(p) for p in changed])

    # Nets of release 1.0 by structure, where the database still has them
    old_net_of = {}
    for net in old.driver:
        if net in database["net"]:
            old_net_of.setdefault(old.signature(net), database["net"][net])

    added = {}
    reference_of = {}
    reused = set()

    def reference(net):
        """Tcl reference to the database net that carries this new net's function."""
        if net in reference_of:
            return reference_of[net]
        signature = new.signature(net)
        if isinstance(signature, tuple):
            kind = signature[0]
            if kind == "register":
                result = f"[pin_net {instance(old.instance_of[signature[1]])} {signature[2]}]"
            elif kind == "gate":
                result = f"[pin_net {instance(old.gate_name[signature[1]])} {signature[2]}]"
            elif kind == "instance" and family(new.cells[signature[1]]["type"]).startswith("fakeram"):
                result = f"[pin_net {instance(signature[1])} {signature[2]} {signature[3]}]"
            elif kind == "port":
                result = f"[port_net {{{signature[1]}}}]"
            elif kind == "constant":
                result = f"[constant_net {signature[1]}]"
            else:
                raise SystemExit(f"cones: {net} of the new cone has no counterpart in the database, {signature}")
        elif signature in old_net_of:
            reused.add(old_net_of[signature])
            result = f"[find_net {{{old_net_of[signature]}}}]"
        else:
            name, pin, _ = new.driver[net]
            cell = new.cells[name]
            if family(cell["type"]).startswith("BUF"):
                result = reference(next(n[0] for p, n in cell["pins"].items() if p != pin))
            else:
                cell_name = f"eco1_cell_{len(added)}"
                created = f"eco1_net_{len(added)}"
                result = f"[find_net {created}]"
                reference_of[net] = result
                added[name] = None
                pins = {p: reference(n[0]) for p, n in sorted(cell["pins"].items()) if p != pin}
                added[name] = (cell_name, cell["type"], pin, created, pins)
        reference_of[net] = result
        return result

    rewires = []
    for point in changed:
        target = reference(new.point_net(point))
        if point[0] == "register":
            rewires.append(f"rewire {instance(old.instance_of[point[1]])} D {target}")
        elif point[0] == "gate":
            rewires.append(f"rewire {instance(old.gate_name[point[1]])} ENA {target}")
        else:
            rewires.append(f"rewire {instance(point[1])} {point[2]} {target} {point[3]}")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by eco/eco1/cones.py from the two synthesis results\n")
        for cell_name, master, output, created, pins in added.values():
            handle.write(f"add_cell {cell_name} {master} {output} {created}\n")
        for cell_name, master, output, created, pins in added.values():
            for pin, target in pins.items():
                handle.write(f"connect {cell_name} {pin} {target}\n")
        handle.write("\n".join(rewires) + "\n")

    by_kind = defaultdict(int)
    for point in changed:
        by_kind[point[0]] += 1
    summary = [
        f"patch points changed: {len(changed)} (" + ", ".join(f"{k} {v}" for k, v in sorted(by_kind.items())) + ")",
        f"release 1.0 cone of the changed points: {len(old_cone)} cells",
        f"patched RTL cone of the changed points: {len(new_cone)} cells",
        f"cells copied into the database: {len(added)}",
        f"release nets reused as cone inputs: {len(reused)}",
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(summary) + "\n\npatch points\n")
        for point in changed:
            handle.write("  " + " ".join(str(x) for x in point) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
