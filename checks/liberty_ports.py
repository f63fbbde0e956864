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
parser.add_argument("--arrivals", action="append", required=True,
                    help="clock arrivals at the registers and the routed run's drivers, from each model's session, in ps")
parser.add_argument("--slew", type=float, default=40.0, help="worst input and clock transition at the SoC, in ps")
parser.add_argument("--routed", help="worst slack of each port group on the routed design, setup at SS and hold at FF")
parser.add_argument("--bound", type=float, default=1.0,
                    help="how far a model may read more optimistic than the routed design, in ps; 1 ps covers the "
                         "rounding of the routed report (0.1 ps) and of the tables (0.01 ps), and the clock arrivals "
                         "taken between transitions 10 ps apart")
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


def read_sdc(path):
    text = open(path).read()
    periods = {name: float(period) for period, name in
               re.findall(r"create_clock\s+-name\s+\S+\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]", text)}
    for name, period in re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text):
        periods.setdefault(name, float(period))
    setup = re.search(r"set_clock_uncertainty\s+-setup\s+([\d.]+)\s+\[all_clocks\]", text)
    hold = re.search(r"set_clock_uncertainty\s+-hold\s+([\d.]+)\s+\[all_clocks\]", text)
    return periods, float(setup.group(1)) if setup else 0.0, float(hold.group(1)) if hold else 0.0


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


def label_of(names):
    return names[0] if len(names) == 1 else names[0].split("_")[0] + "_*"


def read_routed(path):
    # {(ports, way, check): slack} from the routed report's table, whose rows end in the ports and four slacks, and
    # {clock: {corner: (early, late)}} of the register that its budgets count from
    labels = {label_of(names) for names, _ in budgets}
    slacks, references = {}, {}
    for line in open(path):
        words = line.split()
        if len(words) == 7 and words[0] == "reference" and words[1] != "clock":
            values = [float(word) for word in words[2:6]]
            references[words[1]] = {"slow": tuple(values[0:2]), "fast": tuple(values[2:4])}
        if len(words) < 5 or words[-5] not in labels:
            continue
        for (way, check), word in zip((("in", "setup"), ("in", "hold"), ("out", "setup"), ("out", "hold")), words[-4:]):
            if word != "-":
                slacks[(words[-5], way, check)] = float(word)
    return slacks, references


def read_conditions(path):
    # the views session's clock arrivals at the registers, by clock pin transition, and the routed run's drivers
    means, clocks, inputs, driven = {}, {}, {}, {}
    for line in open(path):
        words = line.split()
        if words[0] == "mean":
            means[words[1]] = float(words[2])
        elif words[0] == "clock":
            clocks.setdefault(words[1], []).append(tuple(float(word) for word in words[2:5]))
        elif words[0] == "input":
            inputs[words[1]] = tuple(float(word) for word in words[2:6])
        elif words[0] == "driven":
            driven[words[1]] = tuple(float(word) for word in words[2:6])
    return means, {clock: sorted(points) for clock, points in clocks.items()}, inputs, driven


def arrivals_at(points, transition):
    # mean early and late arrival at a clock pin transition, linear between the measured ones
    for (low, early_low, late_low), (high, early_high, late_high) in zip(points, points[1:]):
        if transition <= high or (high, early_high, late_high) == points[-1]:
            weight = (transition - low) / (high - low)
            return early_low + (early_high - early_low) * weight, late_low + (late_high - late_low) * weight
    return points[0][1], points[0][2]


def at(tables, pick, clock_slew, data_slew=0.0, load=0.0):
    point = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew,
             "constrained_pin_transition": data_slew, "total_output_net_capacitance": load}
    return pick(lookup(variables, values, point) for variables, values in tables)


def keep(rows, key, margin, port):
    if key not in rows or margin < rows[key][0]:
        rows[key] = (margin, port)


periods, setup_uncertainty, hold_uncertainty = read_sdc(arguments.sdc)
transitions = [0.0, arguments.slew]
failures = 0
print(f"port arcs of the timing models against the port budgets of the {arguments.mode} mode: uncertainty {setup_uncertainty:g} ps"
      f" setup, {hold_uncertainty:g} ps hold; budgets from the mean early and mean late clock arrival at the registers;"
      f" clock and input transitions 0 to {arguments.slew:g} ps; each output loaded with its budget's load and its own"
      f" pin; margins in ps")

# margins of each port group at the SoC's transitions (budgets), and at the routed run's own drivers and reference
# registers (routed), the latter for the corner whose routed figure binds: setup at slow, hold at fast
routed, references = read_routed(arguments.routed) if arguments.routed else ({}, {})
compared = {}
for lib_path, arrivals_path in zip(arguments.lib, arguments.arrivals):
    corner = re.sub(r".*_(\w+)\.lib$", r"\1", lib_path)
    means, clocks, inputs, driven = read_conditions(arrivals_path)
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
    routed_rows = {}
    seen = set()
    for port, body in pins:
        pattern, entry = budget_of(port)
        if entry is None:
            continue
        direction = attribute(body, "direction")
        # the model's load axis counts the port's own net, whose capacitance the timer adds to the load outside
        load = entry.get("load_ff", 0.0) + float(attribute(body, "capacitance", 0.0))
        for _, _, timing in groups(body, "timing"):
            clock = attribute(timing, "related_pin")
            kind = attribute(timing, "timing_type")
            early = attribute(timing, "sdf_cond") is not None
            if clock not in clocks or clock not in periods:
                continue
            period = periods[clock]
            tables = [table((name, values, group), templates) for name, values, group in groups(timing, "rise_constraint")
                      + groups(timing, "fall_constraint") + groups(timing, "cell_rise") + groups(timing, "cell_fall")]
            slew_early, slew_late, driven_early, driven_late = driven.get(clock, (0.0, 0.0, 0.0, 0.0))
            pin_early = driven_early - arrivals_at(clocks[clock], slew_early)[0]
            pin_late = driven_late - arrivals_at(clocks[clock], slew_late)[1]
            reference_early, reference_late = references.get(clock, {}).get(corner, (driven_early, driven_late))
            if direction == "input" and kind in ("setup_rising", "hold_rising") and "input_ns" in entry:
                low, high = [value * 1000 for value in entry["input_ns"]]
                if arguments.routed and port not in inputs:
                    failures += 1
                    print(f"  {port}: no driving cell figures in {arrivals_path}")
                delay_early, delay_late, port_slew_early, port_slew_late = inputs.get(port, (0.0, 0.0, 0.0, 0.0))
                for transition in transitions:
                    arrival_early, arrival_late = arrivals_at(clocks[clock], transition)
                    value = max(at(tables, max, transition, data) for data in transitions)
                    if kind == "setup_rising":
                        keep(rows, (pattern, "in", "setup"), period - setup_uncertainty - (arrival_late + high) - value, port)
                    else:
                        keep(rows, (pattern, "in", "hold"), arrival_early + low - value - hold_uncertainty, port)
                if kind == "setup_rising":
                    value = at(tables, max, slew_early, port_slew_late)
                    margin = period + pin_early - value - setup_uncertainty - (reference_late + high + delay_late)
                    keep(routed_rows, (pattern, "in", "setup"), margin, port)
                else:
                    value = at(tables, max, slew_late, port_slew_early)
                    margin = reference_early + low + delay_early - (pin_late + value) - hold_uncertainty
                    keep(routed_rows, (pattern, "in", "hold"), margin, port)
                seen.add((port, "setup" if kind == "setup_rising" else "hold"))
            if direction == "output" and kind == "rising_edge" and "output_ns" in entry:
                low, high = [value * 1000 for value in entry["output_ns"]]
                for transition in transitions:
                    arrival_early, arrival_late = arrivals_at(clocks[clock], transition)
                    if early:
                        margin = at(tables, min, transition, load=load) - arrival_late - hold_uncertainty + low
                        keep(rows, (pattern, "out", "hold"), margin, port)
                    else:
                        margin = period - setup_uncertainty - (at(tables, max, transition, load=load) - arrival_early) - high
                        keep(rows, (pattern, "out", "setup"), margin, port)
                if early:
                    margin = pin_early + at(tables, min, slew_early, load=load) - reference_late - hold_uncertainty + low
                    keep(routed_rows, (pattern, "out", "hold"), margin, port)
                else:
                    margin = period - setup_uncertainty - high - (pin_late + at(tables, max, slew_late, load=load)) + reference_early
                    keep(routed_rows, (pattern, "out", "setup"), margin, port)
                seen.add((port, "hold" if early else "setup"))

    print(f"\n{corner}: mean clock arrival " + ", ".join(f"{name} {mean:g} ps" for name, mean in sorted(means.items())))
    print(f"{'ports':<12} {'way':<4} {'budget':>7} {'setup':>8}  {'worst port':<22} {'hold':>8}  {'worst port':<22}")
    for names, entry in budgets:
        for way, key in (("in", "input_ns"), ("out", "output_ns")):
            if key not in entry:
                continue
            label = label_of(names)
            setup_rows = [rows[(name, way, "setup")] for name in names if (name, way, "setup") in rows]
            hold_rows = [rows[(name, way, "hold")] for name in names if (name, way, "hold") in rows]
            if not setup_rows:
                continue
            setup = min(setup_rows)
            hold = min(hold_rows) if hold_rows else None
            print(f"{label:<12} {way:<4} {entry[key][1] * 1000:>7g} {setup[0]:>8.1f}  {setup[1]:<22} "
                  + (f"{hold[0]:>8.1f}  {hold[1]:<22}" if hold else f"{'-':>8}  {'no hold arc':<22}"))
            for margin, port in [setup] + ([hold] if hold else []):
                if margin < 0:
                    failures += 1
                    print(f"  {port}: {margin:.1f} ps over its budget")
            for check in ("setup", "hold"):
                found = [routed_rows[(name, way, check)] for name in names if (name, way, check) in routed_rows]
                if found and (corner, check) in (("slow", "setup"), ("fast", "hold")):
                    compared[(label, way, check)] = min(found) + (corner,)

    for port, body in pins:
        pattern, entry = budget_of(port)
        if entry is None:
            continue
        direction = attribute(body, "direction")
        if (direction == "input" and "input_ns" in entry) or (direction == "output" and "output_ns" in entry):
            if (port, "setup") not in seen:
                failures += 1
                print(f"  {port}: has a budget but no setup or clock-to-output arc in the model")

# A model may be more pessimistic than the routed design, never more optimistic: the SoC is timed with it. Each
# model is read here as the routed run times the block, with the constraints' driving cell on every input.
if arguments.routed:
    print(f"\nagainst the routed design ({arguments.routed}), each model read at the routed run's driving cells and"
          f" from its reference registers:"
          f" setup of the slow model against SS, hold of the fast model against FF; a model may be at most"
          f" {arguments.bound:g} ps more optimistic")
    print(f"{'ports':<12} {'way':<4} {'check':<6} {'model':>8}  {'worst port':<22} {'routed':>8} {'model - routed':>15}")
    for names, entry in budgets:
        for way, key in (("in", "input_ns"), ("out", "output_ns")):
            if key not in entry:
                continue
            label = label_of(names)
            for check in ("setup", "hold"):
                if (label, way, check) not in compared:
                    continue
                model, port, corner = compared[(label, way, check)]
                if (label, way, check) not in routed:
                    failures += 1
                    print(f"  {label} {way}: no routed {check} figure to compare the {corner} model with")
                    continue
                excess = model - routed[(label, way, check)]
                print(f"{label:<12} {way:<4} {check:<6} {model:>8.1f}  {port:<22} {routed[(label, way, check)]:>8.1f} {excess:>15.1f}")
                if excess > arguments.bound:
                    failures += 1
                    print(f"  {label} {way}: {check} margin {model:.1f} ps in the {corner} model against"
                          f" {routed[(label, way, check)]:.1f} ps routed, {excess:.1f} ps more optimistic")

if failures:
    print(f"LIBERTY PORTS FAIL: {failures} budgets missed, arcs missing or models more optimistic than the routed design")
    sys.exit(1)
print(f"LIBERTY PORTS PASS: every budgeted port meets its budget in {len(arguments.lib)} models"
      + (f", none more than {arguments.bound:g} ps more optimistic than the routed design" if arguments.routed else ""))
