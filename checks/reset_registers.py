import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--record", required=True, help="register record of synthesis: source, fate, instance, pin, "
                                                    "polarity, detail")
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", action="append", required=True, help="cell models, for the direction of each pin")
parser.add_argument("--resets", required=True, help="instances that drive the reset nets, as a regular expression")
parser.add_argument("--output", required=True, help="module reset_x_registers for checks/reset_x_tb.sv")
parser.add_argument("--chunk", type=int, default=64, help="bits compared in one call")
arguments = parser.parse_args()

# the reset value is the digit after the clock and reset polarities ($_SDFF_PP0_, $_SDFFE_PN1P_, $_DFF_PN0_);
# a register without one ($_DFF_P_, $_DFFE_PP_) has none
RESET_KIND = re.compile(r"\$_[A-Z]*DFF[A-Z]*_[PN][PN]([01])")
ASYNC_KIND = re.compile(r"\$_DFF(SR|SRE)?_[PN][PN][01]_")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")

# pin directions, and the cells that end a path: each whose model holds a reg (flops, latches, the clock gate, the
# macros) and each without a model
outputs = defaultdict(set)
stateful = set()
for path in arguments.cells:
    module = None
    with open(path) as cells:
        for line in cells:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = re.match(r"module\s+([A-Za-z0-9_]+)", line.strip()).group(1)
            elif module and words[0] == "output":
                for name in re.findall(r"([A-Za-z_][A-Za-z0-9_]*)\s*[,;]", line):
                    outputs[module].add(name)
            elif module and words[0] == "reg":
                stateful.add(module)

# the netlist's instances with their pins
instances = {}
with open(arguments.netlist) as netlist:
    current = None
    for line in netlist:
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = (match.group(1), match.group(2).lstrip("\\").strip(), {})
            continue
        for pin, net in PIN.findall(line):
            current[2][pin] = net.strip()
        if line.strip().startswith(");"):
            instances[current[1]] = (current[0], current[2])
            current = None
if not instances:
    sys.exit(f"reset_registers: no instance in {arguments.netlist}")

# nets that the reset nets reach through logic alone
fanout = defaultdict(list)
for name, (cell, pins) in instances.items():
    if cell in stateful or cell not in outputs:
        continue
    driven = [net for pin, net in pins.items() if pin in outputs[cell]]
    for pin, net in pins.items():
        if pin not in outputs[cell]:
            fanout[net].extend(driven)
reset_pattern = re.compile(arguments.resets)
sources = [name for name in instances if reset_pattern.fullmatch(name)]
if not sources:
    sys.exit(f"reset_registers: no instance matches {arguments.resets}")
reached = set()
stack = [net for name in sources for pin, net in instances[name][1].items() if pin in outputs[instances[name][0]]]
while stack:
    net = stack.pop()
    if net in reached:
        continue
    reached.add(net)
    stack.extend(fanout[net])

# every flop of the record with a reset value that the reset nets reach; synthesis also records a clear that is
# only a load value (if (!track_any) track_totals <= '0) as a reset, and the reset never reaches those
registers = defaultdict(list)
flops = 0
loads = defaultdict(int)
with open(arguments.record) as record:
    for line in record:
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) < 6 or fields[1] != "kept":
            continue
        source, _, instance, pin, polarity, detail = fields[:6]
        kind = RESET_KIND.search(instance)
        if not kind:
            continue
        if instance not in instances:
            sys.exit(f"reset_registers: {instance} of the record is not in {arguments.netlist}")
        if polarity not in ("inverted", "as written"):
            sys.exit(f"reset_registers: unknown polarity {polarity} of {instance}")
        match = BIT.match(source)
        name, index = (match.group(1), int(match.group(2))) if match else (source, None)
        if not ASYNC_KIND.search(instance) and instances[instance][1].get("D") not in reached:
            loads[name] += 1
            continue
        gate = detail.removeprefix("behind the clock gate ") if detail.startswith("behind the clock gate") else ""
        registers[name].append((index, instance, pin, kind.group(1), polarity == "inverted", gate))
        flops += 1
if flops == 0:
    sys.exit(f"reset_registers: no flop with a reset in {arguments.record}")

lines = ["module reset_x_registers;", "", "  initial begin", "    @(reset_x_tb.resets_held);"]
for name in sorted(registers):
    bits = sorted(registers[name], key=lambda bit: -1 if bit[0] is None else bit[0], reverse=True)
    for start in range(0, len(bits), arguments.chunk):
        part = bits[start:start + arguments.chunk]
        label = name
        if part[0][0] is not None:
            label += f"[{part[0][0]}:{part[-1][0]}]" if len(part) > 1 else f"[{part[0][0]}]"
        gate = part[0][5] if all(bit[5] == part[0][5] for bit in part) else "several gates"
        seen = ", ".join(f"{'~' if bit[4] else ''}reset_x_tb.dut.\\{bit[1]} .{bit[2]}" for bit in part)
        lines.append(f'    reset_x_tb.compare_register("{label}", "{gate}", {len(part)},')
        lines.append(f"      {{{seen}}},")
        lines.append(f"      {len(part)}'b{''.join(bit[3] for bit in part)});")
gates = defaultdict(int)
for bits in registers.values():
    for bit in bits:
        if bit[5]:
            gates[bit[5]] += 1
for gate in sorted(gates):
    lines.append(f'    reset_x_tb.compare_gate("{gate}", {gates[gate]}, reset_x_tb.dut.\\{gate} .ENA);')
lines += ["    reset_x_tb.register_census_done = 1'b1;", "  end", "", "endmodule"]
with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")

print(f"{flops} flops of {len(registers)} registers with a reset, {sum(gates.values())} of them behind "
      f"{len(gates)} clock gates")
for name in sorted(loads):
    print(f"left out, the reset does not reach its clear: {name} ({loads[name]} flop{'s' if loads[name] > 1 else ''})")
