#!/usr/bin/env python3
# usage: unit_size.py PATH_NAMED_NETLIST SPECIFICATION FLAT_NETLIST LIBERTY.. > table.rst

import collections
import gzip
import re
import sys

# unit, part of the specification's size table, instance paths
UNITS = [
    ("lane 0", "lanes", ["u_core.u_lanes.g_lane[0]."]),
    ("lane 1", "lanes", ["u_core.u_lanes.g_lane[1]."]),
    ("lane 2", "lanes", ["u_core.u_lanes.g_lane[2]."]),
    ("lane 3", "lanes", ["u_core.u_lanes.g_lane[3]."]),
    ("lane array distribution (u_lanes)", "lanes", ["u_core.u_lanes."]),
    ("scale unit (u_scale)", "scale", ["u_core.u_scale."]),
    ("bin power unit (u_bin_power)", "scale", ["u_core.u_bin_power."]),
    ("denominator unit (u_denominator)", "denominator", ["u_core.u_denominator."]),
    ("reciprocal unit (u_reciprocal)", "reciprocal", ["u_core.u_reciprocal."]),
    ("snapshot ingest (u_ingest)", "ingest", ["u_ingest."]),
    ("dictionary reader (u_reader)", "dictionary", ["u_core.u_reader."]),
    ("dictionary access (u_access)", "dictionary", ["u_core.u_access."]),
    ("dictionary read registers (u_dict0, u_dict1)", "dictionary", ["u_dict0.", "u_dict1."]),
    ("pivot registers (u_pivots)", "diagonals", ["u_core.u_pivots."]),
    ("sequencer (u_sequencer)", "sequencer", ["u_core.u_sequencer."]),
    ("exponent unit (u_exponent)", "sequencer", ["u_core.u_exponent."]),
    ("power pass (u_power)", "sequencer", ["u_core.u_power."]),
    ("covariance pass (u_covariance)", "sequencer", ["u_core.u_covariance."]),
    ("factor pass (u_factor)", "sequencer", ["u_core.u_factor."]),
    ("solve pass (u_solve)", "sequencer", ["u_core.u_solve."]),
    ("engine core glue (u_core)", "sequencer", ["u_core."]),
    ("register front end (u_reg_frontend)", "port", ["u_reg_frontend."]),
    ("register back end (u_reg_backend)", "port", ["u_reg_backend."]),
    ("reset synchronizers", "port", ["u_rst_sync.", "u_reg_rst_sync.", "u_handshake_rst_sync."]),
    ("result stream (u_result)", "port", ["u_result."]),
    ("bin, covariance and factor read registers", "port", ["u_bin0.", "u_bin1.", "u_cov.", "u_fac."]),
    ("top level", "port", [""]),
]

# rows of the specification's size table, by the first words of each part
PARTS = [
    ("lanes", "lanes"),
    ("scale", "scale unit"),
    ("denominator", "denominator"),
    ("reciprocal", "pivot reciprocal"),
    ("ingest", "snapshot ingest"),
    ("dictionary", "dictionary"),
    ("diagonals", "diagonals"),
    ("sequencer", "sequencer"),
    ("port", "register port"),
]

CELL_AREA = 0.18


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    name = match.group(1)
                    cells[name] = {"area": 0.0, "register": False, "gate": False, "outputs": set()}
                    continue
                if name is None:
                    continue
                cell = cells[name]
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and cell["area"] == 0.0:
                    cell["area"] = float(match.group(1))
                if re.match(r"\s*(ff|latch|ff_bank)\s*\(", line):
                    cell["register"] = True
                if "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(2)
                if pin and re.match(r"\s*direction\s*:\s*output", line):
                    cell["outputs"].add(pin)
    for cell in cells.values():
        if cell["gate"]:
            cell["register"] = False
    return cells


def read_netlist(path, library):
    instances = []
    text = open(path).read()
    for match in re.finditer(r"^\s+(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        kind, name, body = match.groups()
        if kind not in library:
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin.group(1)] = re.findall(r"\\\S+|[\w$.]+(?:\[\d+\])?", pin.group(2))
        instances.append((kind, name, pins))
    return instances


def unit_of(name):
    for label, _, prefixes in UNITS:
        for prefix in prefixes:
            if prefix and name.startswith(prefix):
                return label
    return None


def planned_parts(spec):
    text = open(spec).read()
    section = re.search(r"\nSize\n-+\n(.*?)\n\S[^\n]*\n[-=]+\n", text, re.S).group(1)
    table = re.search(r"\.\. list-table::.*?\n\n(.*?)(?:\n\n|$)", section, re.S).group(1)
    rows = [re.findall(r"^\s+(?:\*\s+)?-\s+(.*)$", row, re.M) for row in re.split(r"\n(?=\s+\*\s+-)", table)]
    head = rows[0]
    area = head.index("Planned area (um2)") if "Planned area (um2)" in head else None
    plan = {}
    for row in rows[1:]:
        for key, words in PARTS:
            if row[0].lower().startswith(words):
                cells = int(row[1].replace(",", ""))
                planned_area = float(row[area].replace(",", "")) if area else cells * CELL_AREA
                plan[key] = (row[0].strip(), cells, planned_area)
    return plan, area is not None


def attribute(instances, library):
    """Gives cells outside every unit (those between units) to the unit that reads them, else to the one that drives them."""
    owner = {}
    driver = {}
    readers = collections.defaultdict(list)
    for index, (kind, name, pins) in enumerate(instances):
        owner[index] = unit_of(name)
        for pin, nets in pins.items():
            for net in nets:
                if pin in library[kind]["outputs"]:
                    driver[net] = index
                else:
                    readers[net].append(index)
    moved = 0
    for _ in range(20):
        changed = False
        for index, (kind, name, pins) in enumerate(instances):
            if owner[index] is not None:
                continue
            outputs = [net for pin, nets in pins.items() if pin in library[kind]["outputs"] for net in nets]
            units = {owner[reader] for net in outputs for reader in readers[net]} - {None}
            if len(units) != 1:
                inputs = [net for pin, nets in pins.items() if pin not in library[kind]["outputs"] for net in nets]
                units = {owner[driver[net]] for net in inputs if net in driver} - {None}
            if len(units) == 1:
                owner[index] = units.pop()
                moved += 1
                changed = True
        if not changed:
            break
    for index in owner:
        if owner[index] is None:
            owner[index] = "top level"
    return owner, moved


def main():
    netlist, spec, flat = sys.argv[1:4]
    library = read_liberty(sys.argv[4:])
    instances = read_netlist(netlist, library)
    owner, moved = attribute(instances, library)

    measured = {label: collections.Counter() for label, _, _ in UNITS}
    macros = 0
    for index, (kind, name, pins) in enumerate(instances):
        cell = library[kind]
        if not kind.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("L", "R", "SL"))):
            macros += 1
            continue
        figures = measured[owner[index]]
        figures["cells"] += 1
        figures["area"] += cell["area"]
        figures["registers"] += cell["register"]

    flat_cells = sum(1 for kind, _, _ in read_netlist(flat, library) if "_ASAP7_75t_" in kind)
    plan, area_given = planned_parts(spec)
    total = collections.Counter()
    for figures in measured.values():
        total.update(figures)

    print("Measured size by unit")
    print("=====================")
    print()
    print(".. generated by flow/unit_size.py from the hierarchical synthesis of tools/unit_size.tcl; do not edit")
    print()
    print(f"Standard cells of the hierarchical synthesis: {total['cells']:,}, against {flat_cells:,} in the flat netlist of")
    print(f"the flow. {moved:,} cells that lie between units are counted in the unit that reads them, or else in the one")
    area_rule = "taken from the same table" if area_given else f"{CELL_AREA} um2 a planned cell"
    print(f"that drives them. The {macros} macros are left out. Planned cells come from the specification's size table,")
    print(f"and planned area is {area_rule}.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for head in ("Unit", "Cells", "Registers", "Area (um2)", "Cells a register"):
        print(f"   {'*' if head == 'Unit' else ' '} - {head}")
    for label, _, _ in UNITS:
        figures = measured[label]
        if not figures["cells"]:
            continue
        ratio = figures["cells"] / figures["registers"] if figures["registers"] else 0
        print(f"   * - {label}")
        print(f"     - {figures['cells']:,}")
        print(f"     - {figures['registers']:,}")
        print(f"     - {figures['area']:,.1f}")
        print(f"     - {ratio:.1f}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for head in ("Part of the size table", "Planned cells", "Cells", "Over plan", "Registers", "Planned area (um2)", "Area (um2)"):
        print(f"   {'*' if head.startswith('Part') else ' '} - {head}")
    for key, _ in PARTS:
        text, cells, area = plan.get(key, (key, 0, 0.0))
        figures = collections.Counter()
        for label, part, _ in UNITS:
            if part == key:
                figures.update(measured[label])
        over = f"{figures['cells'] / cells - 1:+.0%}" if cells else "-"
        print(f"   * - {text}")
        print(f"     - {cells:,}")
        print(f"     - {figures['cells']:,}")
        print(f"     - {over}")
        print(f"     - {figures['registers']:,}")
        print(f"     - {area:,.1f}")
        print(f"     - {figures['area']:,.1f}")
    planned = sum(plan[key][1] for key, _ in PARTS if key in plan)
    planned_area = sum(plan[key][2] for key, _ in PARTS if key in plan)
    print("   * - total")
    print(f"     - {planned:,}")
    print(f"     - {total['cells']:,}")
    print(f"     - {total['cells'] / planned - 1:+.0%}")
    print(f"     - {total['registers']:,}")
    print(f"     - {planned_area:,.1f}")
    print(f"     - {total['area']:,.1f}")


if __name__ == "__main__":
    main()
