"""The logic that an ECO takes from the patched design's netlist into the base's.

Registers are matched by name. A register of the patched netlist that the base lacks, or whose next-state cone
reaches such a register or differs from the base's, is taken with its whole cone of logic back to registers,
ports and macros. Cone cells and nets get the prefix eco_. Leaves are written as the output pin of the base's
register, macro or port, so that the layout finds them by query whatever buffers repair has put after them.

    delta.py --base synth.v --patched synth.v --lef A.lef ... --out DIR [--differs REGISTER ...]

DIR gets delta.tsv (the changes), candidate.v (the base netlist with the changes applied, for the equivalence
checker) and summary.txt.
"""

import argparse
import re
import sys
from collections import defaultdict

PREFIX = "eco_"
BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
# the reset bypasses stay single kit cells, as synthesis keeps them
KEPT = re.compile(r"(^|\.)u_bypass$")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.header = []
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.text = open(path).read()
        body = self.text
        self.module_end = body.rindex("endmodule")
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            kind, _, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
        for match in cell.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in directions:
                sys.exit(f"DELTA FAIL: {path}: no LEF view of {master} ({net_name(name)})")
            connections = {}
            for p, n in pin.findall(pins):
                if not n:
                    continue
                if n.startswith("{"):
                    bits = [net_name(b) for b in n.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{p}[{index}]"] = bit
                else:
                    connections[p] = net_name(n)
            self.cells[net_name(name)] = (master, connections)
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for p, n in connections.items():
                if directions[master].get(p) == "OUTPUT":
                    self.driver[n] = (name, p)
                else:
                    self.loads[n].append((name, p))

    def boundary(self, name):
        return bool(BOUNDARY.match(self.cells[name][0]) or KEPT.search(name))

    def registers(self):
        return {n for n, (m, _) in self.cells.items() if re.match(r"^(DFF|SDF)", m)}

    def cone(self, net, seen):
        """Combinational cells behind a net, back to boundary cells and ports."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.inputs or current not in self.driver:
                continue
            name, _ = self.driver[current]
            if self.boundary(name) or name in seen:
                continue
            seen.add(name)
            master, connections = self.cells[name]
            for p, n in connections.items():
                if self.directions[master].get(p) != "OUTPUT":
                    stack.append(n)
        return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--differs", nargs="*", default=[])
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)

    base_registers = base.registers()
    patched_registers = patched.registers()
    missing = sorted(base_registers - patched_registers)
    if missing:
        sys.exit(f"DELTA FAIL: the patched netlist lacks {len(missing)} registers of the base, such as {missing[:3]}")
    new = sorted(patched_registers - base_registers)
    for name in args.differs:
        if name not in patched_registers:
            sys.exit(f"DELTA FAIL: {name} is no register of the patched netlist")

    # registers whose cone reaches a new register
    taken = set(new) | set(args.differs)
    new_outputs = {n for r in new for p, n in patched.cells[r][1].items() if directions[patched.cells[r][0]].get(p) == "OUTPUT"}
    for register in sorted(patched_registers & base_registers):
        master, connections = patched.cells[register]
        cells = patched.cone(connections["D"], set())
        inputs = {connections["D"]} | {n for c in cells for p, n in patched.cells[c][1].items()
                                       if directions[patched.cells[c][0]].get(p) != "OUTPUT"}
        if inputs & new_outputs:
            taken.add(register)

    # cones of the taken registers
    cone = set()
    for register in taken:
        patched.cone(patched.cells[register][1]["D"], cone)
    for register in new:
        for p, n in patched.cells[register][1].items():
            if p != "D" and directions[patched.cells[register][0]].get(p) != "OUTPUT":
                patched.cone(n, cone)

    # a net of the patched netlist in the base's terms: a leaf by the pin or port that drives it
    def mapped(net):
        if net in patched.inputs:
            return f"@port/{net}"
        if net in ("1'b0", "1'b1"):
            sys.exit(f"DELTA FAIL: a constant pin in the cone ({net})")
        name, p = patched.driver[net]
        if name in cone:
            return PREFIX + net
        if name in new:
            return PREFIX + net
        if name not in base.cells:
            sys.exit(f"DELTA FAIL: {name} drives {net} in the cone and is not in the base")
        return f"@pin/{name}/{p}"

    lines = []
    for name in sorted(cone):
        master, connections = patched.cells[name]
        lines.append(("cell", PREFIX + name, master))
        for p, n in sorted(connections.items()):
            lines.append(("pin", PREFIX + name, p, mapped(n)))
    for name in new:
        master, connections = patched.cells[name]
        lines.append(("register", name, master))
        for p, n in sorted(connections.items()):
            lines.append(("pin", name, p, mapped(n)))
    changed = sorted(set(taken) - set(new))
    for name in changed:
        lines.append(("data", name, mapped(patched.cells[name][1]["D"])))

    # the base's cells that lose every load once the changed registers take their new data
    removed = set()
    loads = {n: set(l) for n, l in base.loads.items()}
    pending = []
    for name in changed:
        net = base.cells[name][1]["D"]
        loads[net].discard((name, "D"))
        pending.append(net)
    while pending:
        net = pending.pop()
        if loads.get(net) or net in base.outputs or net not in base.driver:
            continue
        name, _ = base.driver[net]
        if base.boundary(name) or name in removed:
            continue
        removed.add(name)
        master, connections = base.cells[name]
        for p, n in connections.items():
            if directions[master].get(p) != "OUTPUT":
                loads[n].discard((name, p))
                pending.append(n)
    for name in sorted(removed):
        lines.append(("removed", name))

    with open(f"{args.out}/delta.tsv", "w") as out:
        for line in lines:
            out.write("\t".join(line) + "\n")

    # the candidate netlist: the base with the delta applied
    def base_net(reference):
        if reference.startswith("@port/"):
            return reference[6:]
        if reference.startswith("@pin/"):
            name, p = reference[5:].rsplit("/", 1)
            return base.cells[name][1][p]
        return reference

    ports = base.inputs | base.outputs

    def escaped(name):
        if name in ports or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            return name
        return f"\\{name} "

    cells = {n: (m, dict(c)) for n, (m, c) in base.cells.items() if n not in removed}
    for name in changed:
        cells[name][1]["D"] = base_net(dict((l[1], l[2]) for l in lines if l[0] == "data")[name])
    added = {}
    for line in lines:
        if line[0] in ("cell", "register"):
            added[line[1]] = (line[2], {})
        elif line[0] == "pin":
            added[line[1]][1][line[2]] = base_net(line[3])
    cells.update(added)
    wires = set()
    for _, connections in cells.values():
        wires.update(n for n in connections.values() if n not in base.inputs and n not in base.outputs)
    head = base.text[:base.text.index(";", base.text.index("module")) + 1]
    with open(f"{args.out}/candidate.v", "w") as out:
        out.write(head + "\n")
        for match in re.finditer(r"^\s*(input|output)\s[^;]+;", base.text, re.M):
            out.write(match.group(0).rstrip() + "\n")
        for wire in sorted(wires):
            out.write(f"  wire {escaped(wire)};\n")
        for name, (master, connections) in sorted(cells.items()):
            buses = defaultdict(dict)
            for p, n in connections.items():
                bus = re.fullmatch(r"(\w+)\[(\d+)\]", p)
                if bus:
                    buses[bus.group(1)][int(bus.group(2))] = n
                else:
                    buses[p] = n
            pins = ", ".join(
                f".{p}({escaped(n)})" if isinstance(n, str)
                else f".{p}({{{', '.join(escaped(n[i]) for i in sorted(n, reverse=True))}}})"
                for p, n in sorted(buses.items()))
            out.write(f"  {master} {escaped(name)} ({pins});\n")
        out.write("endmodule\n")

    with open(f"{args.out}/summary.txt", "w") as out:
        out.write(f"new registers {len(new)}\n")
        out.write(f"changed registers {len(changed)}: {' '.join(changed)}\n")
        out.write(f"cone cells {len(cone)}\n")
        out.write(f"base cells removed {len(removed)}\n")
        out.write(f"cells added {len(cone) + len(new)}\n")
        out.write(f"synthesized cells: base {len(base.cells)}, patched {len(patched.cells)}, "
                  f"difference {len(patched.cells) - len(base.cells)}\n")
    print(open(f"{args.out}/summary.txt").read(), end="")


if __name__ == "__main__":
    main()
