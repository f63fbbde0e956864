"""Compares the ECO's routed DEF with the base's: cells added, removed, moved and resized, the nets whose wiring
changed (with the clock nets among them and those that the change did not touch), and the supply shapes on the
layers above the signal layers, which must be the same line for line. It fails on a changed cell or supply shape,
and on a clock net that the router moved although the change did not touch it.

python3 eco/irq_test/compare_def.py BASE.def ECO.def --touched NETS.txt --layers V7 M8 V8 M9
"""

import argparse
import re
import sys


def statements(path, section):
    """Yields each statement of a DEF section, joined into one line."""
    inside = False
    parts = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if re.match(rf"^{section}\s+\d+\s*;", stripped):
                    inside = True
                continue
            if stripped.startswith(f"END {section}"):
                return
            parts.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(parts)
                parts = []


def components(path):
    cells = {}
    for text in statements(path, "COMPONENTS"):
        fields = text.split()
        name, master = fields[1], fields[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        cells[name] = (master, place.groups()[1:] if place else None)
    return cells


def nets(path):
    result = {}
    for text in statements(path, "NETS"):
        name = text.split()[1]
        head, _, wiring = text.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])))
        clock = "+ USE CLOCK" in text
        result[name] = (pins, wiring.strip(), clock)
    return result


def via_layers(path):
    layers = {}
    for text in statements(path, "VIAS"):
        name = text.split()[1]
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        layers[name] = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", text))
    return layers


def supply_lines(path, layers):
    """The special wires and vias that lie on one of the layers, as the DEF writes them."""
    vias = via_layers(path)
    lines = []
    for text in statements(path, "SPECIALNETS"):
        for piece in re.split(r"\s(?=\+ ROUTED |NEW )", text):
            words = piece.replace("+ ROUTED", "").split()
            if words and words[0] == "NEW":
                words = words[1:]
            if not words:
                continue
            via = words[-1] if words[-1] != ")" and words[-1] != ";" else None
            if words[0] in layers or (via in vias and vias[via] & layers):
                lines.append(piece)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--list", help="file for the rerouted nets that the change did not touch")
    options = parser.parse_args()

    touched = {line.strip() for line in open(options.touched) if line.strip()}
    base_cells, eco_cells = components(options.base), components(options.eco)
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][1] != eco_cells[name][1])
    print(f"cells: {len(base_cells)} in the base, {len(eco_cells)} in the ECO")
    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:10]:
            print(f"  {label}: {name}")

    base_nets, eco_nets = nets(options.base), nets(options.eco)
    gone = sorted(set(base_nets) - set(eco_nets))
    new = sorted(set(eco_nets) - set(base_nets))
    rewired = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name][0] != eco_nets[name][0])
    rerouted = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name][1] != eco_nets[name][1])
    clocks = [name for name in rerouted if eco_nets[name][2]]
    others = [name for name in rerouted if name not in touched]
    print(f"nets: {len(base_nets)} in the base, {len(eco_nets)} in the ECO, {len(new)} new, {len(gone)} gone")
    print(f"nets with other pins {len(rewired)}, base nets with other wiring {len(rerouted)}, "
          f"with the new nets {len(rerouted) + len(new)}")
    print(f"rerouted nets that the change did not touch {len(others)}, clock nets rerouted {len(clocks)}")
    for name in clocks:
        print(f"  clock: {name}{'' if name in touched else ' (not touched)'}")
    for name in gone:
        print(f"  gone: {name}")
    if options.list:
        with open(options.list, "w") as handle:
            handle.write("".join(f"{name}\n" for name in others))

    base_supply = supply_lines(options.base, set(options.layers))
    eco_supply = supply_lines(options.eco, set(options.layers))
    same = base_supply == eco_supply
    print(f"supply shapes on {' '.join(options.layers)}: {len(base_supply)} in the base, {len(eco_supply)} in the ECO, "
          f"{'the same' if same else 'DIFFERENT'}")
    if not base_supply:
        print("COMPARE FAIL: no supply shapes found on those layers")
        return 1
    if not same or added or removed or resized or moved:
        print("COMPARE FAIL: the ECO changed base layers")
        return 1
    moved_clocks = [name for name in clocks if name not in touched]
    if moved_clocks:
        print(f"COMPARE FAIL: the router moved {len(moved_clocks)} clock nets that the change did not touch, "
              "which have to be held")
        return 1
    print("COMPARE PASS: no cell added, removed, resized or moved, and the supply layers unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
