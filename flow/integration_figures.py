#!/usr/bin/env python3
# usage: integration_figures.py FLOW_BUILD

import collections
import glob
import hashlib
import math
import os
import re
import subprocess
import sys

build = sys.argv[1].rstrip("/")
missing = []
failed = []

# the LEFs that the build's stages read, for the macros' sizes and pin sides and the cells' pin directions
lefs = sorted({line.split()[1] for path in glob.glob(f"{build}/*.inputs") for line in open(path)
               if line.rstrip().endswith(".lef") and len(line.split()) == 2})


def um(value):
    return value / micron


def read(path):
    with open(path) as handle:
        return handle.read()


# cell and site sizes, pin directions
masters = {}
sites = {}
for path in lefs:
    name = pin = site = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SITE" and len(words) == 2:
            site = words[1]
        elif site and words[0] == "SIZE":
            sites[site] = (float(words[1]), float(words[3]))
            site = None
        elif words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": None, "outputs": set(), "inputs": set(), "pins": []}
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION":
            masters[name]["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
        elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            masters[name]["inputs"].discard(pin)
            pin = None
        elif name and pin and words[0] == "RECT":
            masters[name]["pins"].append((float(words[1]) + float(words[3])) / 2)
        elif name and pin and words[0] == "END" and words[1:] == [pin]:
            pin = None

# the final DEF, section by section
def_path = f"{build}/12_final.def"
section = None
micron = 1000.0
die = None
rows = []
tracks = {}
components = {}
pins = {}
pin = None
nets = {}
net = None
for line in open(def_path):
    words = line.split()
    if not words:
        continue
    head = words[0]
    if head == "UNITS":
        micron = float(words[3])
    elif head == "DIEAREA":
        die = [int(words[6]), int(words[7])]
    elif head == "ROW":
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        rows.append((x, y, x + count * step, words[2]))
    elif head == "TRACKS":
        tracks.setdefault(words[-2], {})[words[1]] = (int(words[2]), int(words[4]), int(words[6]))
    elif head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        section = head
    elif head == "END" and len(words) > 1 and words[1] == section:
        section = None
    elif section == "COMPONENTS" and head == "-":
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
    elif section == "PINS":
        if head == "-":
            pin = words[1]
            pins[pin] = {"shapes": [], "net": words[4]}
        elif head == "+" and words[1] == "LAYER":
            numbers = [int(word) for word in words[3:] if re.fullmatch(r"-?\d+", word)]
            pins[pin]["shapes"].append((words[2], numbers))
        elif head == "+" and words[1] in ("FIXED", "PLACED"):
            pins[pin]["at"] = (int(words[3]), int(words[4]), words[6])
    elif section == "NETS":
        if head == "-":
            net = words[1]
            nets[net] = []
            text = line
        elif net is not None and head not in ("+", "NEW"):
            text = line
        else:
            if net is not None and head in ("+", "NEW"):
                net = None
            continue
        for name, terminal in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0]):
            nets[net].append((name, terminal))
        if " + " in text or text.rstrip().endswith(";"):
            net = None

width, height = um(die[0]), um(die[1])
row_height = sites[rows[0][3]][1]
core = [um(min(row[0] for row in rows)), um(min(row[1] for row in rows)),
        um(max(row[2] for row in rows)), um(max(row[1] for row in rows)) + row_height]
core_width, core_height = core[2] - core[0], core[3] - core[1]

# build and source
print(f"build {build}")
accumulator = f"{build}/views/accumulator_paths.txt"
commit = re.search(r"^commit (\S+)", read(accumulator), re.M).group(1) if os.path.exists(accumulator) else "-"
checked = differ = 0
for inputs in glob.glob(f"{build}/*.inputs"):
    for line in open(inputs):
        match = re.match(r"([0-9a-f]{64})  (\S+)$", line.rstrip("\n"))
        if not match or match.group(2).startswith("/") or not os.path.exists(match.group(2)):
            continue
        checked += 1
        if hashlib.sha256(open(match.group(2), "rb").read()).hexdigest() != match.group(1):
            differ += 1
            print(f"  stage input differs from this checkout: {os.path.basename(inputs)} {match.group(2)}")
print(f"views written at commit {commit}; {checked} stage inputs from the repository, {differ} differ from this checkout")
print()

# outline
print(f"die {width:.3f} x {height:.3f} um, {width * height:,.1f} um2")
print(f"core {core_width:.3f} x {core_height:.3f} um ({core_width / core_height:.3f}:1), from ({core[0]:.3f}, {core[1]:.3f}) to "
      f"({core[2]:.3f}, {core[3]:.3f}); margin west {core[0]:.3f}, east {width - core[2]:.3f}, south {core[1]:.3f}, "
      f"north {height - core[3]:.3f} um, {core[1] / row_height:g} rows of {row_height:g} um")
print()

# tracks of the pin and supply layers
print("layer  direction  offset um  pitch um  die in pitches")
pitches = []
for layer in ("M4", "M5", "M6", "M7", "M8", "M9"):
    horizontal = layer in ("M4", "M6", "M8")
    axis = "Y" if horizontal else "X"
    offset, count, step = tracks[layer][axis]
    span = die[1] if horizontal else die[0]
    pitches.append(step)
    print(f"{layer:5}  {'horizontal' if horizontal else 'vertical':9}  {um(offset):9.3f}  {um(step):8.3f}  {span / step:g}")
grid = pitches[0]
for step in pitches[1:]:
    grid = grid * step // math.gcd(grid, step)
print(f"common grid of the pin and strap tracks {um(grid):.3f} um")
print()

# signal pins by edge
edges = collections.defaultdict(list)
for name, data in pins.items():
    if name in ("VDD", "VSS"):
        continue
    x, y, orientation = data["at"]
    layer, (x1, y1, x2, y2) = data["shapes"][0]
    box = (x + x1, y + y1, x + x2, y + y2)
    edge = "west" if box[0] <= 0 else "east" if box[2] >= die[0] else "south" if box[1] <= 0 else "north"
    along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
    edges[edge].append((along, layer, name, box))

print("edge   pins  layers   span of centres um     spacing um        groups  layers alternate  ports")
for edge in ("west", "east", "south", "north"):
    found = sorted(edges[edge])
    if not found:
        continue
    centres = [um(item[0]) for item in found]
    steps = [b - a for a, b in zip(centres, centres[1:])]
    groups = 1 + sum(1 for step in steps if step > 2.0)
    alternate = all(a[1] != b[1] for a, b in zip(found, found[1:]))
    alternate_in_groups = all(a[1] != b[1] for a, b, step in zip(found, found[1:], steps) if step <= 2.0)
    layers = ",".join(sorted({item[1] for item in found}))
    ports = sorted({re.sub(r"^([sm]_axis)_.*", r"\1_*", re.sub(r"\[\d+\]$", "", item[2])) for item in found})
    print(f"{edge:5}  {len(found):4}  {layers:7}  {centres[0]:8.3f} to {centres[-1]:8.3f}   "
          f"{min(steps):6.3f} to {max(steps):6.3f}   {groups:4}   "
          f"{'yes' if alternate else 'within groups' if alternate_in_groups else 'no':16}  {' '.join(ports)}")
    if groups > 1:
        spans = []
        start = 0
        for index, step in enumerate(steps + [math.inf]):
            if step > 2.0:
                spans.append(f"{centres[start]:.3f}-{centres[index]:.3f} ({index - start + 1})")
                start = index + 1
        print(f"       groups along the edge: {', '.join(spans)}")

# pins on their layer's tracks as placed, and with the block mirrored
def on_track(value, offset, step):
    return (value - offset) % step == 0

print()
for mirror, edge_names, axis in (("MX", ("west", "east"), "Y"), ("MY", ("south",), "X")):
    span = die[1] if axis == "Y" else die[0]
    placed = flipped = total = 0
    off = collections.Counter()
    for edge in edge_names:
        for along, layer, name, box in edges[edge]:
            offset, count, step = tracks[layer][axis]
            total += 1
            placed += on_track(along, offset, step)
            flipped += on_track(span - along, offset, step)
            off[layer] += not on_track(span - along, offset, step)
    print(f"{'/'.join(edge_names)} pins on their tracks: {placed} of {total} in R0, {flipped} of {total} mirrored {mirror}; "
          f"off track mirrored: {', '.join(f'{layer} {count}' for layer, count in sorted(off.items()) if count) or 'none'}")

# supply straps
print()
for supply in ("VDD", "VSS"):
    x, y, orientation = pins[supply]["at"]
    straps = sorted((x + shape[0], y + shape[1], x + shape[2], y + shape[3], layer) for layer, shape in pins[supply]["shapes"])
    widths = {um(strap[2] - strap[0]) for strap in straps}
    centres = [um((strap[0] + strap[2]) / 2) for strap in straps]
    steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    print(f"{supply} {len(straps)} straps on {','.join(sorted({strap[4] for strap in straps}))}, width "
          f"{'/'.join(f'{value:.3f}' for value in sorted(widths))} um, pitch {'/'.join(f'{value:.3f}' for value in sorted(steps))} um, "
          f"left edges {um(straps[0][0]):.3f} to {um(straps[-1][0]):.3f} um, centres {centres[0]:.3f} to {centres[-1]:.3f} um, "
          f"y {um(min(s[1] for s in straps)):.3f} to {um(max(s[3] for s in straps)):.3f} um")

# macros, their pin side and the clear channel to the next macro or core edge on each side
print()
print("macro              master               orient  x um      y um      width   height  pins   west    east    south   north")
boxes = {}
for name, (master, x, y, orientation) in components.items():
    if master in masters and masters[master]["size"] and masters[master]["size"][1] > 5.0:
        size = masters[master]["size"]
        boxes[name] = (um(x), um(y), um(x) + size[0], um(y) + size[1], master, orientation)
for name, (x1, y1, x2, y2, master, orientation) in sorted(boxes.items()):
    size = masters[master]["size"]
    west_pins = sum(masters[master]["pins"]) / len(masters[master]["pins"]) < size[0] / 2
    facing = "west" if west_pins != (orientation in ("FN", "S")) else "east"
    clear = {"west": x1 - core[0], "east": core[2] - x2, "south": y1 - core[1], "north": core[3] - y2}
    for other, (a1, b1, a2, b2, _, _) in boxes.items():
        if other == name:
            continue
        if b2 > y1 and b1 < y2:
            if a2 <= x1:
                clear["west"] = min(clear["west"], x1 - a2)
            if a1 >= x2:
                clear["east"] = min(clear["east"], a1 - x2)
        if a2 > x1 and a1 < x2:
            if b2 <= y1:
                clear["south"] = min(clear["south"], y1 - b2)
            if b1 >= y2:
                clear["north"] = min(clear["north"], b1 - y2)
    print(f"{name:18} {master:20} {orientation:6}  {x1:8.3f}  {y1:8.3f}  {size[0]:6.3f}  {size[1]:6.3f}  {facing:5}  "
          + "  ".join(f"{clear[side]:6.3f}" for side in ("west", "east", "south", "north")))

# clock arrivals at the registers
print()
print("clock arrivals at the registers, ps: mean; mean early and mean late at 0 ps clock transition")
for corner, label in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
    path = f"{build}/views_work/arrivals_{corner}.txt"
    if not os.path.exists(path):
        missing.append(path)
        continue
    text = read(path)
    figures = []
    for clock in ("clk", "reg_clk"):
        mean = re.search(rf"^(?:mean )?{clock} (\S+)$", text, re.M)
        spread = re.search(rf"^clock {clock} 0 (\S+) (\S+)", text, re.M)
        figures.append(f"{clock} {mean.group(1) if mean else '-'} ({' / '.join(spread.groups()) if spread else '-'})")
    print(f"  {label}: " + ", ".join(figures))

# scan chains traced through the netlist from scan_in to scan_out
driver = {}
loads = collections.defaultdict(list)
net_of = {}
for name, terminals in nets.items():
    for inst, terminal in terminals:
        net_of[(inst, terminal)] = name
        if inst == "PIN":
            continue
        master = masters[components[inst][0]]
        if terminal in master["outputs"]:
            driver[name] = (inst, terminal)
        else:
            loads[name].append((inst, terminal))


def passes(inst):
    master = components[inst][0]
    return re.match(r"(BUF|HB\d|INV)", master) is not None


def chain_step(start):
    # the next chain element behind a net, through buffers and inverters
    found = []
    queue = [start]
    seen = set()
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        for inst, terminal in nets[name]:
            if inst == "PIN" and terminal.startswith("scan_out"):
                found.append(("port", terminal))
        for inst, terminal in loads[name]:
            master = components[inst][0]
            if terminal == "SI":
                found.append(("flop", inst))
            elif master.startswith("DLL") and terminal == "D":
                found.append(("latch", inst))
            elif passes(inst) and terminal == "A":
                queue.append(net_of[(inst, "Y")])
    return found


roots = {}


def clock_root(name):
    # the port at the root of a clock net, back through buffers, inverters and clock gates
    trail = []
    root = None
    while True:
        if name in roots:
            root = roots[name]
            break
        trail.append(name)
        ports = [terminal for inst, terminal in nets.get(name, []) if inst == "PIN"]
        if ports:
            root = ports[0]
            break
        if name not in driver:
            break
        inst, terminal = driver[name]
        if passes(inst):
            name = net_of[(inst, "A")]
        elif components[inst][0].startswith("ICG"):
            name = net_of[(inst, "CLK")]
        else:
            break
    for visited in trail:
        roots[visited] = root
    return root


listed = collections.Counter(line.split()[0] for line in open(f"{build}/scan_chains.txt"))
print()
print("chain  clock          flops  listed  lock-up latches  ends on")
total_latches = 0
for port in sorted((name for name in pins if name.startswith("scan_in")), key=lambda name: int(re.search(r"\d+", name).group())):
    index = re.search(r"\d+", port).group()
    current = pins[port]["net"]
    flops = latches = 0
    clocks = set()
    end = "-"
    while flops + latches <= len(components):
        found = chain_step(current)
        if len(found) != 1:
            end = f"{len(found)} successors after {flops} flops"
            break
        kind, item = found[0]
        if kind == "port":
            end = item
            break
        if kind == "flop":
            flops += 1
            clocks.add(clock_root(net_of[(item, "CLK")]))
            current = net_of[(item, "QN")]
        else:
            latches += 1
            current = net_of[(item, "Q")]
    total_latches += latches
    print(f"{index:5}  {','.join(sorted(str(clock) for clock in clocks)):13}  {flops:5}  {listed[index]:6}  {latches:15}  {end}")
placed_latches = sum(1 for master, *_ in components.values() if master.startswith("DLL"))
repair = f"{build}/logs/tree_repair.log"
kept = re.search(r"lock-up latches: .*|$", read(repair) if os.path.exists(repair) else "").group() or "-"
print(f"lock-up latches on the chains {total_latches}, placed {placed_latches}; tree repair: {kept}")

# port margins: the models from the port check, the routed design from the port report
print()
ports_log = f"{build}/views_work/liberty_ports.log"
budgets = f"{build}/views/port_budgets.txt"
models = {}
compare = {}
if os.path.exists(ports_log):
    corner = None
    in_compare = False
    for line in open(ports_log):
        match = re.match(r"(slow|typical|fast): mean clock arrival", line)
        if match:
            corner = match.group(1)
            continue
        if line.startswith("against the routed design"):
            in_compare = True
            continue
        words = line.split()
        if in_compare and len(words) == 7 and words[1] in ("in", "out"):
            compare[(words[0], words[1], words[2])] = (float(words[3]), float(words[5]), float(words[6]))
        elif corner and not in_compare and len(words) >= 6 and words[1] in ("in", "out"):
            models[(corner, words[0], words[1])] = (float(words[3]), float(words[5]), words[4], words[6])
    print(f"port check: {open(ports_log).read().strip().splitlines()[-1]}")
else:
    missing.append(ports_log)
routed = {}
if os.path.exists(budgets):
    for line in open(budgets):
        values = line[35:].split()
        if len(values) == 4 and line[:24].strip() and line[25:35].strip() in ("s_axis_*", "m_axis_*", "reg_*", "irq"):
            routed[(line[25:35].strip(), "in")] = values[0:2]
            routed[(line[25:35].strip(), "out")] = values[2:4]
    reference = re.findall(r"^reference\s+(clk|reg_clk)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", read(budgets), re.M)
else:
    missing.append(budgets)
print("ports     way  model setup SS  model hold FF  routed setup SS  routed hold FF  smallest model hold   model - routed, setup / hold (routed drivers)")
for group in ("s_axis_*", "m_axis_*", "reg_*", "irq"):
    for way in ("in", "out"):
        if ("slow", group, way) not in models:
            continue
        holds = {corner: models[(corner, group, way)][1] for corner in ("slow", "typical", "fast") if (corner, group, way) in models}
        smallest = min(holds, key=holds.get)
        setup_gap = compare.get((group, way, "setup"), (0, 0, float("nan")))[2]
        hold_gap = compare.get((group, way, "hold"), (0, 0, float("nan")))[2]
        routed_setup, routed_hold = routed.get((group, way), ("-", "-"))
        print(f"{group:9} {way:4} {models[('slow', group, way)][0]:14.1f}  {models[('fast', group, way)][1]:13.1f}  "
              f"{routed_setup:>15}  {routed_hold:>14}  {holds[smallest]:6.1f} ({smallest:7})      {setup_gap:+.1f} / {hold_gap:+.1f}")
for corner in ("slow", "typical", "fast"):
    model = f"{build}/views/doa_engine_{corner}.lib"
    if os.path.exists(model):
        with open(model) as handle:
            head = handle.read(4000)
        comment = re.search(r'^\s*comment : "(.*)";', head, re.M)
        print(f"{corner} model: {comment.group(1) if comment and comment.group(1) else 'no comment on derates'}")
for clock, *arrivals in reference if os.path.exists(budgets) else []:
    print(f"routed reference register of {clock}: {arrivals[4]}, early / late arrival at SS {arrivals[0]} / {arrivals[1]}, "
          f"at FF {arrivals[2]} / {arrivals[3]} ps")
    # the views' output delays are fixed at SS early for setup and FF late for hold
    print(f"  views' outputs on {clock} read more slack than the block at FF setup by about "
          f"{float(arrivals[0]) - float(arrivals[2]):.1f} ps and at SS hold by about {float(arrivals[1]) - float(arrivals[3]):.1f} ps")

# constraints of the views
print()
for mode in ("func", "shift"):
    view = f"{build}/views/doa_engine_{mode}.sdc"
    if not os.path.exists(view):
        missing.append(view)
        continue
    text = read(view)
    for clock, distance, slow, fast in re.findall(
            r"^# input delays on (\S+) count from this register, (\S+) ps from the mean arrival of (\S+) ps at SS and (\S+) ps at FF",
            text, re.M):
        print(f"{mode} view: inputs on {clock} from a register {distance} ps from the mean arrival ({slow} ps at SS, {fast} ps at FF)")
    for variable, pin in re.findall(r"^set (core|host) \[get_pins \{(\S+)\}\]", text, re.M):
        print(f"  ${variable} = {pin}")
    moved = text.split("# ports moved for OpenSTA", 1)
    if len(moved) == 2:
        lines = [line for line in moved[1].splitlines() if line.strip() and not line.startswith("#")]
        print(f"  moved for OpenSTA: {len(lines)} delay lines")
    else:
        print("  no ports moved for OpenSTA")
moves = f"{build}/logs/view_sdc_sta.log"
if os.path.exists(moves):
    moved_rows = re.findall(r"^(func|shift)\s+(\S+)\s+(setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\d.]+)$", read(moves), re.M)
    counts = collections.Counter(row[0] for row in moved_rows)
    largest = sorted(moved_rows, key=lambda row: -float(row[5]))[:3]
    print(f"port figures moved for OpenSTA: {len(moved_rows)} (func {counts['func']}, shift {counts['shift']}); largest "
          + ", ".join(f"{row[0]} {row[1]} {row[2]} {row[5]} ps" for row in largest))
else:
    missing.append(moves)
for timer in ("router", "opensta"):
    log = f"{build}/views_work/view_timing_{timer}.log"
    if os.path.exists(log):
        verdict = [line for line in read(log).splitlines() if line.startswith("VIEW")]
        print(f"view timing, {timer}: {verdict[-1] if verdict else 'no verdict'}")
    else:
        missing.append(log)

# internal slack of the flow's final timing
print()
slack = read(f"{build}/reports/final_slack.txt")
for block in re.split(r"\n\s*\n", slack.strip()):
    lines = block.strip().splitlines()
    values = [(float(line.split()[-1]), " ".join(line.split()[:-1])) for line in lines[3:] if line.split()]
    worst = min(values)
    check, scene = [word.strip() for word in lines[0].split(",")]
    detail = f"{build}/reports/final_{check}_{scene}.txt"
    endpoint = "-"
    if os.path.exists(detail):
        group = re.search(rf"group {re.escape(worst[1])}\n.*?\n-+\n(\S+)", read(detail), re.S)
        endpoint = group.group(1) if group else "-"
    print(f"final {lines[0]}: worst {worst[0]:+.2f} ps ({worst[1]}) at {endpoint}")

# accumulator feedback paths
if os.path.exists(accumulator):
    rows_of = re.findall(r"^(\d+)\s+(acc_\w+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(\S+)\s+(\S+)", read(accumulator), re.M)
    worst = min(rows_of, key=lambda row: float(row[5]))
    print(f"accumulator registers {len(rows_of)}, paths each {'/'.join(sorted({row[3] for row in rows_of}))}, worst "
          f"{float(worst[5]):+.1f} ps (lane {worst[0]}, {worst[1]}, {worst[6]} to {worst[7]})")
    for line in re.findall(r"^exceptions in force.*|^none of them.*", read(accumulator), re.M):
        print(f"  {line}")
else:
    missing.append(accumulator)

# SRAM clocks: the taps chosen, arrivals against the registers that drive each macro, paths and hold buffers
print()
taps = f"{build}/reports/sram_clock_taps.txt"
paths = f"{build}/reports/sram_paths.txt"
if os.path.exists(taps):
    trials = {}
    print("SRAM clock gate                tap                    level  buffered")
    for line in open(taps):
        words = line.split()
        if len(words) < 9 or not words[0].startswith("u_"):
            continue
        if words[2] != "final":
            trials[(words[0], words[1])] = (words[2], words[3])
        else:
            level, buffered = trials.get((words[0], words[1]), ("-", "-"))
            print(f"{words[0]:30} {words[1]:22} {level:>5}  {buffered}")
else:
    missing.append(taps)
if os.path.exists(paths):
    text = read(paths)
    for line in re.findall(r"^worst SRAM .*", text, re.M):
        print(line)
    print("SRAM clock pin, FF: late arrival against the earliest early arrival of its drivers (negative: before them)")
    for pin, ff_late, driver_early in re.findall(
            r"^(u_\S+/\S+)\s+\d+\s+\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+$", text, re.M):
        print(f"  {pin:22} {float(ff_late) - float(driver_early):+6.1f} ps")
    for line in re.findall(r"^\+ hold buffers.*|^  SRAM inputs.*", text, re.M):
        print(" ".join(line.split()))
else:
    missing.append(paths)

# spare cells: the spare check on the final DEF
print()
check = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks", "spare_distance.py"),
                        "--lef", *lefs, "--max-distance", "25", "--min-share", "1", "--def", def_path],
                       capture_output=True, text=True)
for line in check.stdout.splitlines():
    if re.match(r"spare cells:|distance from|  p50|SPARE DISTANCE", line):
        print(line)
if check.returncode:
    print(check.stdout + check.stderr)
    failed.append("the spare check failed on the final DEF")

failed += [f"no {path}" for path in missing]
for reason in failed:
    print(f"FIGURES FAIL: {reason}")
if failed:
    sys.exit(1)
