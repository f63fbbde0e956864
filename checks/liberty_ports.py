import argparse
import fnmatch
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--limits", required=True)
parser.add_argument("--sdc", required=True, help="constraints of the mode that the models time")
parser.add_argument("--mode", default="func")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--arrivals", action="append", required=True, help="mean clock arrivals of each model's session, in ps")
parser.add_argument("--slew", type=float, default=40.0, help="worst input and clock transition at the SoC, in ps")
arguments = parser.parse_args()


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)


def parse(items, position):
    # a group's body: attributes as (name, value) and groups as (name, arguments, body)
    body = []
    while position < len(items) and items[position] != "}":
        name = items[position]
        if items[position + 1] == ":":
            end = items.index(";", position)
            body.append((name, " ".join(items[position + 2:end]).strip('"')))
            position = end + 1
        elif items[position + 1] == "(":
            end = items.index(")", position)
            values = [item.strip('"') for item in items[position + 2:end] if item != ","]
            if items[end + 1] == "{":
                group, position = parse(items, end + 2)
                body.append((name, values, group))
                position += 1
            else:
                body.append((name, values, None))
                position = end + 2 if items[end + 1] == ";" else end + 1
        else:
            position += 1
    return body, position


def attribute(group, name, default=None):
    for item in group:
        if item[0] == name and len(item) == 2:
            return item[1]
    return default


def groups(group, name):
    return [item for item in group if item[0] == name and len(item) == 3 and item[2] is not None]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def table(group, templates):
    template = templates.get(group[1][0] if group[1] else "", {})
    variables = dict(template)
    values = []
    for item in group[2]:
        if item[0] in ("index_1", "index_2") and item[2] is None:
            variables[item[0]] = numbers(",".join(item[1]))
        if item[0] == "values":
            values = [numbers(row) for row in item[1]]
    return variables, values


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(variables, values, point):
    # linear or bilinear in the table, at the named variables' values
    if len(values) == 1 and len(values[0]) == 1:
        return values[0][0]
    i0, i1, wi = interpolate(variables["index_1"], point.get(variables.get("variable_1"), 0.0))
    if "index_2" not in variables:
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        return row[i0] + (row[i1] - row[i0]) * wi
    j0, j1, wj = interpolate(variables["index_2"], point.get(variables.get("variable_2"), 0.0))
    low = values[i0][j0] + (values[i0][j1] - values[i0][j0]) * wj
    high = values[i1][j0] + (values[i1][j1] - values[i1][j0]) * wj
    return low + (high - low) * wi


def worst(variables, values, fixed, slews, pick):
    # the worst value of a table over the transitions given, at the fixed load
    found = []
    for first in slews:
        for second in slews:
            point = dict(fixed)
            point.update({"input_net_transition": first, "related_pin_transition": first, "constrained_pin_transition": second})
            found.append(lookup(variables, values, point))
    return pick(found)


def read_sdc(path):
    text = open(path).read()
    periods = {name: float(period) for period, name in
               re.findall(r"create_clock\s+-name\s+\S+\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]", text)}
    for name, period in re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text):
        periods.setdefault(name, float(period))
    setup = re.search(r"set_clock_uncertainty\s+-setup\s+([\d.]+)\s+\[all_clocks\]", text)
    hold = re.search(r"set_clock_uncertainty\s+-hold\s+([\d.]+)\s+\[all_clocks\]", text)
    early = re.search(r"set_timing_derate\s+-early\s+([\d.]+)\s+-cell_delay\s*$", text, re.M)
    late = re.search(r"set_timing_derate\s+-late\s+([\d.]+)\s+-cell_delay\s*$", text, re.M)
    return (periods, float(setup.group(1)) if setup else 0.0, float(hold.group(1)) if hold else 0.0,
            float(early.group(1)) if early else 1.0, float(late.group(1)) if late else 1.0)


limits = tomllib.load(open(arguments.limits, "rb"))
budgets = []
for entry in limits.get("timing", {}).get("port", []):
    if arguments.mode not in entry.get("modes", [arguments.mode]):
        continue
    if "input_ns" not in entry and "output_ns" not in entry:
        continue
    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    budgets.append((names, entry))


def budget_of(port):
    base = port.split("[")[0]
    for names, entry in budgets:
        for name in names:
            if fnmatch.fnmatchcase(port, name) or fnmatch.fnmatchcase(base, name):
                return name, entry
    return None, None


periods, setup_uncertainty, hold_uncertainty, early_derate, late_derate = read_sdc(arguments.sdc)
slews = [0.0, arguments.slew]
failures = 0
print(f"port arcs of the timing models against the port budgets of the {arguments.mode} mode: uncertainty {setup_uncertainty:g} ps"
      f" setup, {hold_uncertainty:g} ps hold; clock arrival derated by {early_derate:g} and {late_derate:g};"
      f" transitions 0 to {arguments.slew:g} ps; margins in ps")

for lib_path, arrivals_path in zip(arguments.lib, arguments.arrivals):
    arrivals = {}
    for line in open(arrivals_path):
        name, value = line.split()
        arrivals[name] = float(value)
    library, _ = parse(tokens(open(lib_path).read()), 0)
    library = library[0][2]
    templates = {}
    for _, values, group in groups(library, "lu_table_template"):
        template = {}
        for item in group:
            if len(item) == 2:
                template[item[0]] = item[1]
            elif item[2] is None:
                template[item[0]] = numbers(",".join(item[1]))
        templates[values[0]] = template
    cell = groups(library, "cell")[0][2]
    pins = []
    for pin_group in groups(cell, "pin"):
        pins.append((pin_group[1][0], pin_group[2]))
    for bus_group in groups(cell, "bus"):
        for pin_group in groups(bus_group[2], "pin"):
            pins.append((pin_group[1][0], pin_group[2]))

    rows = {}
    seen = set()
    for port, body in pins:
        pattern, entry = budget_of(port)
        if entry is None:
            continue
        direction = attribute(body, "direction")
        load = entry.get("load_ff", 0.0)
        for _, _, timing in groups(body, "timing"):
            clock = attribute(timing, "related_pin")
            kind = attribute(timing, "timing_type")
            early = attribute(timing, "sdf_cond") is not None
            if clock not in arrivals or clock not in periods:
                continue
            arrival = arrivals[clock]
            period = periods[clock]
            tables = {name: table((name, values, group), templates) for name, values, group in groups(timing, "rise_constraint")
                      + groups(timing, "fall_constraint") + groups(timing, "cell_rise") + groups(timing, "cell_fall")}
            if direction == "input" and kind in ("setup_rising", "hold_rising") and "input_ns" in entry:
                low, high = [value * 1000 for value in entry["input_ns"]]
                for name, (variables, values) in tables.items():
                    if kind == "setup_rising":
                        value = worst(variables, values, {}, slews, max)
                        margin = period - setup_uncertainty - (arrival * late_derate + high) - value
                        check = "setup"
                    else:
                        value = worst(variables, values, {}, slews, max)
                        margin = arrival * early_derate + low - value - hold_uncertainty
                        check = "hold"
                    key = (pattern, "in", check)
                    if key not in rows or margin < rows[key][0]:
                        rows[key] = (margin, port)
                    seen.add((port, check))
            if direction == "output" and kind == "rising_edge" and "output_ns" in entry:
                low, high = [value * 1000 for value in entry["output_ns"]]
                for name, (variables, values) in tables.items():
                    fixed = {"total_output_net_capacitance": load}
                    if early:
                        value = worst(variables, values, fixed, slews, min)
                        margin = value - arrival * late_derate - hold_uncertainty + low
                        check = "hold"
                    else:
                        value = worst(variables, values, fixed, slews, max)
                        margin = period - setup_uncertainty - (value - arrival * early_derate) - high
                        check = "setup"
                    key = (pattern, "out", check)
                    if key not in rows or margin < rows[key][0]:
                        rows[key] = (margin, port)
                    seen.add((port, check))

    corner = re.sub(r".*_(\w+)\.lib$", r"\1", lib_path)
    print(f"\n{corner}: clock arrival " + ", ".join(f"{name} {value:g} ps" for name, value in sorted(arrivals.items())))
    print(f"{'ports':<12} {'way':<4} {'budget':>7} {'setup':>8}  {'worst port':<22} {'hold':>8}  {'worst port':<22}")
    for names, entry in budgets:
        for way, key in (("in", "input_ns"), ("out", "output_ns")):
            if key not in entry:
                continue
            pattern = names[0] if len(names) == 1 else names[0].split("_")[0] + "_*"
            setup_rows = [rows[(name, way, "setup")] for name in names if (name, way, "setup") in rows]
            hold_rows = [rows[(name, way, "hold")] for name in names if (name, way, "hold") in rows]
            if not setup_rows:
                continue
            setup = min(setup_rows)
            hold = min(hold_rows) if hold_rows else None
            print(f"{pattern:<12} {way:<4} {entry[key][1] * 1000:>7g} {setup[0]:>8.1f}  {setup[1]:<22} "
                  + (f"{hold[0]:>8.1f}  {hold[1]:<22}" if hold else f"{'-':>8}  {'no hold arc':<22}"))
            for margin, port in [setup] + ([hold] if hold else []):
                if margin < 0:
                    failures += 1
                    print(f"  {port}: {margin:.1f} ps over its budget")

    for port, body in pins:
        pattern, entry = budget_of(port)
        if entry is None:
            continue
        direction = attribute(body, "direction")
        if (direction == "input" and "input_ns" in entry) or (direction == "output" and "output_ns" in entry):
            if (port, "setup") not in seen:
                failures += 1
                print(f"  {port}: has a budget but no setup or clock-to-output arc in the model")

if failures:
    print(f"LIBERTY PORTS FAIL: {failures} ports over their budgets or without arcs")
    sys.exit(1)
print(f"LIBERTY PORTS PASS: every budgeted port meets its budget in {len(arguments.lib)} models")
