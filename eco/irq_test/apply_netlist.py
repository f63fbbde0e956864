#!/usr/bin/env python3
"""The change of change.tsv applied to the base's synthesized netlist, for the quick proof that CI runs.

The layout stage applies the same change to the routed database on spare cells; here the cells of the change are new
instances (eco_cell_NET, driving eco_NET), the register is a plain flop without scan under the patched register's name and on the clock of
the register named by --clock-of, and the scan outputs become wires, as the proof wants them.

    apply_netlist.py --netlist 1_synth.v --change change.tsv --out candidate.v [--clock-of INSTANCE]
"""
import argparse
import re
import sys

CELL = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK"}


def fail(message):
    sys.exit(f"APPLY FAIL: {message}")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*|1'b[01]", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-of", default="u_reg_backend.irq$_SDFF_PP0_")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    loads = {}
    for match in CELL.finditer(text):
        master, name = match.group(2), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = dict(PIN.findall(match.group(4)))
        cells[name] = (master, pins, match.span())
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))

    def pin_net(reference):
        instance, pin = reference.rsplit("/", 1)
        if instance not in cells or pin not in cells[instance][1]:
            fail(f"{reference} is not in {args.netlist}")
        return cells[instance][1][pin]

    signals, new_cells, register, moves, ties = {}, [], None, [], []
    for number, line in enumerate(open(args.change), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind == "signal":
            name, reference, polarity = fields[1:4]
            instance = reference.rsplit("/", 1)[0]
            if instance in cells and reference.rsplit("/", 1)[1] not in cells[instance][1] and name == "scan_en":
                continue
            net = pin_net(reference)
            if polarity == "-":
                inverters = [cell for cell, pin in loads.get(net, []) if cells[cell][0].startswith("INV") and pin == "A"]
                if not inverters:
                    fail(f"line {number}: no inverter on {net} ({reference}) gives {name}")
                net = cells[inverters[0]][1]["Y"]
            elif polarity != "+":
                fail(f"line {number}: polarity {polarity}")
            signals[name] = net
        elif kind == "cell":
            new_cells.append((fields[1], fields[2], dict(item.split("=") for item in fields[3].split())))
        elif kind == "register":
            register = (fields[1], fields[2], dict(item.split("=") for item in fields[3].split()), fields[4])
        elif kind == "load":
            moves.append((fields[1], fields[2]))
        elif kind == "tie":
            ties.append(fields[1])
        else:
            fail(f"line {number}: unknown kind {kind}")
    if register is None:
        fail("the change has no register")

    def net_of(signal):
        if signal in signals:
            return signals[signal]
        if signal in {cell[0] for cell in new_cells} or signal == register[0]:
            return "eco_" + signal
        fail(f"signal {signal} is neither a base net nor a net of the change")

    # base pins that move, and the tied cell
    edits = {}
    for reference, signal in moves:
        instance, pin = reference.rsplit("/", 1)
        pin_net(reference)
        edits.setdefault(instance, {})[pin] = net_of(signal)
    for instance in ties:
        if instance not in cells:
            fail(f"tied cell {instance} is not in {args.netlist}")
        master, pins, _ = cells[instance]
        edits.setdefault(instance, {}).update({pin: "1'b0" for pin in pins if pin not in OUTPUTS})
        edits[instance].update({pin: f"eco_open_{index}" for index, pin in enumerate(p for p in pins if p in OUTPUTS)})
    pieces, last = [], 0
    for instance in sorted(edits, key=lambda name: cells[name][2][0]):
        start, end = cells[instance][2]
        body = text[start:end]
        for pin, net in edits[instance].items():
            body, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, lambda _: f".{pin}({escaped(net)})", body, count=1)
            if count != 1:
                fail(f"no pin {pin} on {instance}")
        pieces += [text[last:start], body]
        last = end
    text = "".join(pieces) + text[last:]

    # the change's cells and register before the end of the module
    clock = pin_net(args.clock_of + "/CLK")
    added = []
    wires = {net_of(cell[0]) for cell in new_cells} | {"eco_" + register[0]}
    wires |= {f"eco_open_{index}" for index in range(4)}
    for net, master, pins in new_cells:
        connections = ", ".join(f".{pin}({escaped(net_of(signal))})" for pin, signal in pins.items())
        added.append(f"  {master}_ASAP7_75t_L eco_cell_{net} ({connections}, .Y(eco_{net}));")
    net, master, pins, patched = register
    if "D" not in pins:
        fail("the register has no D")
    added.append(f"  DFFHQNx1_ASAP7_75t_L {escaped(patched)} (.CLK({escaped(clock)}), .D({escaped(net_of(pins['D']))}), .QN(eco_{net}));")
    declarations = "".join(f"  wire {name};\n" for name in sorted(wires))
    if text.count("endmodule") != 1:
        fail("the netlist must hold one module")
    text = text.replace("endmodule", "\n".join(added) + "\nendmodule")

    # the proof compares without the scan outputs
    header, body = text.split(");", 1)
    header = re.sub(r",\s*scan_out\b", "", header)
    body, count = re.subn(r"\boutput\s+\[7:0\]\s+scan_out;", "wire [7:0] scan_out;", body, count=1)
    if count != 1:
        fail("no scan_out port in the netlist")
    open(args.out, "w").write(header + ");\n" + declarations + body)
    print(f"applied: {len(new_cells)} cells, 1 register ({patched}), {len(moves)} loads moved, {len(ties)} tied, "
          f"{len(signals)} base signals")


if __name__ == "__main__":
    main()
