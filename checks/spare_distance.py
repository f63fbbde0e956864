"""Spare cell groups of a placed DEF, and the distance of every standard cell to the nearest complete group.

Spares are the cells named spare_GROUP_*. A group is complete when it holds the same cells as the most common
group and at least one cell of each kind that a metal-only change needs. The distance of a cell is the Manhattan
distance from its centre to the nearest point of the bounding box of a complete group.

With --eco the DEF is the layout of a metal-only change. A spare is used when an input is on a net that no tie cell
drives or an output drives a load. A used spare must be off every tie net and drive its own net, an unused one must
stand as built, and the distance rule gives way to the farthest standard cell from an unused spare of each master.

    spare_distance.py --def X.def --lef A.lef ... [--max-distance UM] [--min-share PERCENT] [--eco]
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy

KINDS = [
    ("inverter", r"^INV"),
    ("buffer", r"^BUF"),
    ("NAND", r"^NAND"),
    ("NOR", r"^NOR"),
    ("AOI/OAI", r"^(AOI|OAI)"),
    ("XOR", r"^X(N)?OR"),
    ("scan flop", r"^SDF"),
    ("tie high", r"^TIEHI"),
    ("tie low", r"^TIELO"),
]
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_")


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
    return macros


def statements(path, section):
    """The statements of one DEF section, as lists of words."""
    inside = False
    words = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if not inside:
                if re.match(rf"^{section}\s+\d+\s*;", stripped):
                    inside = True
                continue
            if stripped.startswith(f"END {section}"):
                return
            words.extend(stripped.split())
            if words and words[-1] == ";":
                yield words
                words = []
    if not inside:
        raise ValueError(f"{path} has no {section} section")


def read_def(path):
    units = None
    with open(path) as file:
        for line in file:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
                break
    if units is None:
        raise ValueError(f"{path} has no UNITS line")

    components = {}
    for words in statements(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        components[name] = (master, place)

    ports = {}
    for words in statements(path, "PINS"):
        if words[0] == "-" and "DIRECTION" in words:
            ports[words[1]] = words[words.index("DIRECTION") + 1]

    nets = {}
    for words in statements(path, "NETS"):
        if words[0] != "-":
            continue
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = pins
    return components, nets, ports


def box_of(macros, master, place):
    width, height = macros[master]["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(macros, components, name):
    x0, y0, x1, y1 = box_of(macros, *components[name])
    return (x0 + x1) / 2, (y0 + y1) / 2


def eco(macros, components, nets, ports, on_net, groups, cells, faults):
    def ties(net):
        return [pin for pin in nets.get(net, []) if pin[0] in components and TIE.match(components[pin[0]][0])]

    def drivers(net):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    found.append((inst, pin))
            elif inst in components and macros[components[inst][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                found.append((inst, pin))
        return found

    # used spares: an input on a net of the design or an output with a load
    used = {}
    tie_strays = []
    for group, members in sorted(groups.items()):
        own = f"spare_{group}_"
        for name in members:
            master = components[name][0]
            pins = [(pin, info["direction"], on_net.get((name, pin))) for pin, info in macros[master]["pins"].items()
                    if info["use"] not in ("POWER", "GROUND")]
            if TIE.match(master):
                for pin, direction, net in pins:
                    tie_strays += [(net, other) for other in nets.get(net, [])
                                   if not other[0].startswith("spare_") and other != (name, pin)]
                continue
            inputs = [(pin, net) for pin, direction, net in pins if direction != "OUTPUT"]
            outputs = [(pin, net) for pin, direction, net in pins if direction == "OUTPUT"]
            loads = {pin: [other for other in nets.get(net, []) if other != (name, pin)] for pin, net in outputs}
            if not any(net is not None and not ties(net) for pin, net in inputs) and not any(loads.values()):
                for pin, net in inputs:
                    if net is None:
                        faults.append(f"spare input {name}/{pin} is unconnected")
                    elif not any(tie[0].startswith(own) for tie in ties(net)):
                        faults.append(f"spare input {name}/{pin} is tied by {ties(net)[0][0]}, outside its group")
                continue

            used[name] = inputs + outputs
            for pin, net in inputs:
                if net is None:
                    faults.append(f"used spare {name} has {pin} unconnected")
                elif ties(net):
                    faults.append(f"used spare {name} has {pin} still on the tie net {net}")
                elif not drivers(net):
                    faults.append(f"used spare {name} has {pin} on {net}, which nothing drives")
            for pin, net in outputs:
                others = [driver for driver in drivers(net) if driver != (name, pin)]
                if not loads[pin]:
                    faults.append(f"used spare {name} drives nothing from {pin}")
                elif others:
                    driver = "/".join(others[0])
                    faults.append(f"used spare output {name}/{pin} shares {net} with the driver {driver}")

    # For each net that a used spare joins, the nearest other cell on it, and the farthest of these nets.
    print(f"spares used: {len(used)}, with their nets, place and reach (um, from the spare to the nearest other cell "
          "on the farthest net it joins)")
    for name in sorted(used, key=lambda name: (components[name][0], name)):
        x, y = centre(macros, components, name)
        reach = 0.0
        for pin, net in used[name]:
            near = [abs(other_x - x) + abs(other_y - y) for other_x, other_y in
                    (centre(macros, components, other[0]) for other in nets.get(net, [])
                     if other[0] != name and other[0] in components and components[other[0]][1] is not None)]
            reach = max(reach, min(near, default=0.0))
        joined = ", ".join(f"{pin} {net if net is not None else '-'}" for pin, net in used[name])
        print(f"  {name} {components[name][0]} at {x:.1f} {y:.1f}, reach {reach:.1f}: {joined}")
    for net, (inst, pin) in tie_strays:
        print(f"  tie net {net} also holds {inst}/{pin}")

    # farthest standard cell from an unused spare of each master
    unused = defaultdict(list)
    used_count = Counter()
    for members in groups.values():
        for name in members:
            master = components[name][0]
            if TIE.match(master):
                continue
            if name in used:
                used_count[master] += 1
            else:
                unused[master].append(name)
    measured = cells + sorted(used)
    points = numpy.array([centre(macros, components, name) for name in measured])
    print(f"farthest of {len(measured)} standard cells from an unused spare of each master (um):")
    for master in sorted(set(unused) | set(used_count)):
        best = numpy.full(len(measured), numpy.inf)
        for left, bottom, right, top in (box_of(macros, *components[name]) for name in unused[master]):
            across = numpy.maximum(0.0, numpy.maximum(left - points[:, 0], points[:, 0] - right))
            along = numpy.maximum(0.0, numpy.maximum(bottom - points[:, 1], points[:, 1] - top))
            numpy.minimum(best, across + along, out=best)
        counts = f"{len(unused[master]):4d} unused {used_count[master]:3d} used"
        if not unused[master]:
            print(f"  {master:<24} {counts}   none left")
            continue
        index = int(best.argmax())
        print(f"  {master:<24} {counts} {best[index]:6.1f}  {measured[index]}")

    if faults:
        print(f"SPARE DISTANCE FAIL: {len(faults)} faults")
        for fault in faults[:40]:
            print(f"  {fault}")
        return 1
    spares = sum(len(members) for members in groups.values())
    print(f"SPARE DISTANCE PASS: {len(used)} spares used, each off its ties and driving a net of its own, "
          f"and {spares - len(used)} as built")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-distance", type=float, default=25.0)
    parser.add_argument("--min-share", type=float, default=1.0)
    parser.add_argument("--eco", action="store_true")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    components, nets, ports = read_def(args.def_path)
    faults = []

    # standard cells, spares and groups
    groups = defaultdict(list)
    cells = []
    for name, (master, place) in components.items():
        if master not in macros:
            raise ValueError(f"no LEF view of {master} ({name})")
        kind = macros[master]["class"]
        if not kind.startswith("CORE") or "WELLTAP" in kind or "SPACER" in kind or PHYSICAL.match(master):
            continue
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                faults.append(f"{name} is named as a spare but belongs to no group")
                continue
            if place is None:
                faults.append(f"spare {name} is not placed")
                continue
            groups[int(match.group(1))].append(name)
        elif place is not None:
            cells.append(name)
    spare_count = sum(len(members) for members in groups.values())
    placed = len(cells) + spare_count
    if not placed:
        raise ValueError(f"no placed standard cells in {args.def_path}")
    share = 100.0 * spare_count / placed
    print(f"spare cells: {spare_count} in {len(groups)} groups, {share:.2f}% of {placed} placed standard cells")
    if share < args.min_share:
        faults.append(f"{spare_count} spare cells are {share:.2f}% of the placed standard cells, "
                      f"fewer than {args.min_share}%")

    # a group is complete with the common mix and every kind
    mixes = {group: Counter(components[name][0] for name in members) for group, members in groups.items()}
    common = Counter(tuple(sorted(mix.items())) for mix in mixes.values()).most_common(1)
    mix = Counter(dict(common[0][0])) if common else Counter()
    print("mix of a group: " + ", ".join(f"{master} {count}" for master, count in sorted(mix.items())))
    for kind, pattern in KINDS:
        if not any(re.match(pattern, master) for master in mix):
            faults.append(f"the mix has no {kind}")
    complete = []
    for group in sorted(groups):
        missing = mix - mixes[group]
        extra = mixes[group] - mix
        if missing or extra:
            text = ", ".join(f"{master} {count}" for master, count in sorted(missing.items()))
            text += "".join(f", extra {master} {count}" for master, count in sorted(extra.items()))
            faults.append(f"group {group} is incomplete: lacks {text.lstrip(', ')}")
        else:
            complete.append(group)

    # inputs on a tie cell of the group, outputs open
    on_net = {}
    for net, pins in nets.items():
        for pin in pins:
            on_net[pin] = net
    if args.eco:
        return eco(macros, components, nets, ports, on_net, groups, cells, faults)
    for group, members in sorted(groups.items()):
        for name in members:
            master = components[name][0]
            for pin, info in macros[master]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = on_net.get((name, pin))
                others = [other for other in nets.get(net, []) if other != (name, pin)]
                if info["direction"] == "OUTPUT":
                    if TIE.match(master):
                        strays = [other for other in others if not other[0].startswith(f"spare_{group}_")]
                        if strays:
                            faults.append(f"tie cell {name} drives {strays[0][0]}/{strays[0][1]}, outside its group")
                    elif others:
                        faults.append(f"spare output {name}/{pin} drives {others[0][0]}/{others[0][1]} on {net}")
                    continue
                ties = [other for other in others if other[0] in components and TIE.match(components[other[0]][0])]
                if net is None:
                    faults.append(f"spare input {name}/{pin} is unconnected")
                elif not ties:
                    faults.append(f"spare input {name}/{pin} is on {net}, which no tie cell drives")
                elif not any(other[0].startswith(f"spare_{group}_") for other in ties):
                    faults.append(f"spare input {name}/{pin} is tied by {ties[0][0]}, outside its group")

    # distance of every other standard cell to the nearest complete group
    group_boxes = []
    for group in complete:
        boxes = [box_of(macros, components[name][0], components[name][1]) for name in groups[group]]
        group_boxes.append((min(box[0] for box in boxes), min(box[1] for box in boxes),
                            max(box[2] for box in boxes), max(box[3] for box in boxes)))
    if not group_boxes:
        faults.append("no complete spare group")
    distances = []
    farthest = None
    for name in cells:
        master, place = components[name]
        x0, y0, x1, y1 = box_of(macros, master, place)
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        best = min((max(0.0, left - x, x - right) + max(0.0, bottom - y, y - top)
                    for left, bottom, right, top in group_boxes), default=float("inf"))
        distances.append(best)
        if farthest is None or best > farthest[0]:
            farthest = (best, name, x, y)
    distances.sort()
    if distances and group_boxes:
        def percentile(fraction):
            return distances[min(len(distances) - 1, int(fraction * len(distances)))]
        print(f"distance from {len(distances)} standard cells to the nearest of {len(group_boxes)} "
              "complete groups (um):")
        print("  " + "  ".join(f"p{int(100 * fraction)} {percentile(fraction):.1f}" for fraction in (0.5, 0.9, 0.99))
              + f"  max {distances[-1]:.1f}")
        print(f"  farthest: {farthest[1]} at {farthest[2]:.1f} {farthest[3]:.1f}")
        bins = Counter(int(distance // 5) for distance in distances)
        for index in range(max(bins) + 1):
            count = bins.get(index, 0)
            print(f"  {5 * index:3d} to {5 * index + 5:3d} um {count:7d} {100.0 * count / len(distances):6.2f}%")
        over = sum(1 for distance in distances if distance > args.max_distance)
        if over:
            faults.append(f"{over} standard cells lie farther than {args.max_distance:g} um from a complete group, "
                          f"the farthest {farthest[1]} at {farthest[0]:.1f} um")

    if faults:
        print(f"SPARE DISTANCE FAIL: {len(faults)} faults")
        for fault in faults[:40]:
            print(f"  {fault}")
        return 1
    print(f"SPARE DISTANCE PASS: {spare_count} spares in {len(complete)} complete groups, "
          f"every standard cell within {distances[-1]:.1f} um of one (at most {args.max_distance:g})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"SPARE DISTANCE FAIL: {error}")
        sys.exit(1)
