import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--map", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--supply-layer", required=True)
arguments = parser.parse_args()

# in nanometres, so that every coordinate is a whole number
GRID = 1000


def nm(text):
    return round(float(text) * GRID)


def box(x1, y1, x2, y2):
    return db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def routing_layers(path):
    layers = []
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and name and name not in layers:
            layers.append(name)
        elif len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    return layers


def read_lef(path):
    size = None
    origin = (0, 0)
    pins = {}
    obstructions = {}
    pin = None
    in_obstruction = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif words[0] == "ORIGIN":
            origin = (nm(words[1]), nm(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [nm(word) for word in words[1:5] if not word.startswith("MASK")]
            shape = box(*values)
            if in_obstruction:
                obstructions.setdefault(layer, []).append(shape)
            elif pin:
                pins[pin]["shapes"].append((layer, shape))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    return size, origin, pins, obstructions


def transform(orient, x, y):
    # DEF orientations as rotations and flips of a pin's shape about its placement point
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_def(path):
    units = 1000
    die = None
    pins = {}
    text = open(path).read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        units = int(match.group(1))
    scale = GRID / units
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        die = box(*[round(int(value) * scale) for value in match.groups()])
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        tokens = re.findall(r"\(|\)|[^\s()]+", entry)
        if "-" not in tokens:
            continue
        name = tokens[tokens.index("-") + 1]
        record = pins.setdefault(name, {"use": "SIGNAL", "shapes": []})
        ports = []
        current = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "USE":
                record["use"] = tokens[index + 1]
            elif token == "PORT" or (token == "LAYER" and current is None):
                current = {"rects": [], "place": (0, 0, "N")}
                ports.append(current)
            if token == "LAYER":
                layer = tokens[index + 1]
                numbers = [value for value in tokens[index + 2:index + 14] if re.fullmatch(r"-?\d+", value)][:4]
                current["rects"].append((layer, [int(value) for value in numbers]))
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                current["place"] = (x, y, orient)
            index += 1
        for port in ports:
            x, y, orient = port["place"]
            for layer, (x1, y1, x2, y2) in port["rects"]:
                ax, ay = transform(orient, x1, y1)
                bx, by = transform(orient, x2, y2)
                shape = box(round((x + ax) * scale), round((y + ay) * scale), round((x + bx) * scale), round((y + by) * scale))
                record["shapes"].append((layer, shape))
    return die, pins


def layer_map(path):
    # 'NAME : layer/datatype' entries of the LEF/DEF reader, for metal, pins and labels
    text = ElementTree.parse(path).getroot().find("./reader-options/lefdef/layer-map").text
    names = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text):
        names[name] = (int(layer), int(datatype))
    return names


failures = []


def fail(text):
    failures.append(text)
    print(f"  {text}")


routing = routing_layers(arguments.tech_lef)
size, origin, lef_pins, obstructions = read_lef(arguments.lef)
die, def_pins = read_def(arguments.def_file)
names = layer_map(arguments.map)

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
scale = layout.dbu * GRID


def to_grid(shape):
    return db.Box(round(shape.left * scale), round(shape.bottom * scale), round(shape.right * scale), round(shape.top * scale))


def um(shape):
    if isinstance(shape, db.Point):
        return f"{shape.x / GRID:g},{shape.y / GRID:g}"
    return f"({shape.left / GRID:g},{shape.bottom / GRID:g} {shape.right / GRID:g},{shape.top / GRID:g})"


def size_text(shape):
    return f"{shape.width() / GRID:g}x{shape.height() / GRID:g}"


# outline
lef_outline = db.Box(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
outline_layer = layout.find_layer(*names["DIEAREA"]) if "DIEAREA" in names else None
gds_outline = to_grid(top.bbox_per_layer(outline_layer)) if outline_layer is not None else to_grid(top.bbox())
for label, other in (("DEF", die), ("GDS", gds_outline)):
    if other != lef_outline:
        fail(f"outline: LEF {size_text(lef_outline)} at {lef_outline.left / GRID:g},{lef_outline.bottom / GRID:g},"
             f" {label} {size_text(other)} at {other.left / GRID:g},{other.bottom / GRID:g}")
if not to_grid(top.bbox()).inside(lef_outline):
    fail(f"outline: the GDS reaches beyond the LEF's {size_text(lef_outline)}")
print(f"outline of the LEF {size_text(lef_outline)} um, of the DEF {size_text(die)}, of the GDS {size_text(gds_outline)}")

# pins against the DEF: names, layers and rectangles
for name in sorted(set(def_pins) - set(lef_pins)):
    fail(f"{name}: in the DEF, not in the LEF")
for name in sorted(set(lef_pins) - set(def_pins)):
    fail(f"{name}: in the LEF, not in the DEF")
for name in sorted(set(lef_pins) & set(def_pins)):
    lef_shapes = set((layer, um(shape)) for layer, shape in lef_pins[name]["shapes"])
    def_shapes = set((layer, um(shape)) for layer, shape in def_pins[name]["shapes"])
    for layer, shape in sorted(lef_shapes - def_shapes)[:2]:
        fail(f"{name}: {layer} {shape} in the LEF, not in the DEF")
    for layer, shape in sorted(def_shapes - lef_shapes)[:2]:
        fail(f"{name}: {layer} {shape} in the DEF, not in the LEF")
    if lef_pins[name]["use"] != def_pins[name]["use"]:
        fail(f"{name}: USE {lef_pins[name]['use']} in the LEF, {def_pins[name]['use']} in the DEF")

# pins against the GDS: every pin shape on the same layer, and every label inside a shape of its own pin
gds_labels = {}
for layer_name in routing:
    if f"{layer_name}.PIN" not in names:
        continue
    pin_index = layout.find_layer(*names[f"{layer_name}.PIN"])
    label_index = layout.find_layer(*names[f"{layer_name}.LABEL"]) if f"{layer_name}.LABEL" in names else None
    gds_shapes = db.Region()
    if pin_index is not None:
        gds_shapes = db.Region(top.begin_shapes_rec(pin_index))
        gds_shapes = db.Region([to_grid(polygon.bbox()) for polygon in gds_shapes.each()])
    lef_shapes = db.Region([shape for pin in lef_pins.values() for layer, shape in pin["shapes"] if layer == layer_name])
    missing = lef_shapes - gds_shapes
    extra = gds_shapes - lef_shapes
    if not missing.is_empty():
        fail(f"{layer_name}: {missing.count()} pin shapes of the LEF are not in the GDS, first at {um(missing.bbox().center())}")
    if not extra.is_empty():
        fail(f"{layer_name}: {extra.count()} pin shapes of the GDS are not in the LEF, first at {um(extra.bbox().center())}")
    if label_index is None:
        continue
    for shape in top.shapes(label_index).each():
        if not shape.is_text():
            continue
        text = shape.text
        point = db.Point(round(text.x * scale), round(text.y * scale))
        gds_labels.setdefault(text.string, []).append((layer_name, point))

for name in sorted(set(lef_pins) - set(gds_labels)):
    fail(f"{name}: no label in the GDS")
for name in sorted(set(gds_labels) - set(lef_pins)):
    fail(f"{name}: labelled in the GDS, not in the LEF")
for name in sorted(set(lef_pins) & set(gds_labels)):
    for layer_name, point in gds_labels[name]:
        if not any(layer == layer_name and shape.contains(point) for layer, shape in lef_pins[name]["shapes"]):
            fail(f"{name}: labelled on {layer_name} at {point.x / GRID:g},{point.y / GRID:g} in the GDS, outside its LEF shapes")

# signal pins on the die's edge, supplies on the top routing layer
edges = {"west": 0, "east": 0, "south": 0, "north": 0}
for name, pin in sorted(lef_pins.items()):
    if pin["use"] in ("POWER", "GROUND"):
        layers = sorted(set(layer for layer, shape in pin["shapes"]))
        if layers != [arguments.supply_layer]:
            fail(f"{name}: supply on {' '.join(layers)}, not on {arguments.supply_layer}")
        continue
    for layer, shape in pin["shapes"]:
        found = [edge for edge, hit in (("west", shape.left == lef_outline.left), ("east", shape.right == lef_outline.right),
                                        ("south", shape.bottom == lef_outline.bottom), ("north", shape.top == lef_outline.top)) if hit]
        if not found:
            fail(f"{name}: {layer} {um(shape)} is not on the die's edge")
        else:
            edges[found[0]] += 1
supplies = {name: sorted(set(layer for layer, shape in pin["shapes"])) for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
if not supplies:
    fail("no supply pins in the LEF")
print(f"{len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF, {len(gds_labels)} labelled in the GDS: " +
      ", ".join(f"{count} {edge}" for edge, count in edges.items() if count) +
      ", supplies " + ", ".join(f"{name} on {' '.join(layers)}" for name, layers in sorted(supplies.items())))

# obstructions: every routing layer that the layout draws on is covered, pins aside
covered = []
for layer_name in routing:
    if layer_name not in names:
        continue
    index = layout.find_layer(*names[layer_name])
    if index is None or top.bbox_per_layer(index).empty():
        if layer_name in obstructions:
            fail(f"{layer_name}: obstructed in the LEF, but the layout has nothing on it")
        continue
    used = db.Region(to_grid(top.bbox_per_layer(index)))
    blocked = db.Region(obstructions.get(layer_name, []))
    blocked += db.Region([shape for pin in lef_pins.values() for layer, shape in pin["shapes"] if layer == layer_name])
    if layer_name not in obstructions:
        fail(f"{layer_name}: no obstruction in the LEF, and the layout uses it")
    elif not (used - blocked).is_empty():
        uncovered = (used - blocked).bbox()
        fail(f"{layer_name}: the layout's shapes reach {um(uncovered)} outside the LEF's obstruction")
    else:
        covered.append(layer_name)
print(f"obstructions cover the layout on {' '.join(covered)}")

if failures:
    print(f"LEF READBACK FAIL: {len(failures)} mismatches between {arguments.lef} and the GDS or the DEF")
    sys.exit(1)
print(f"LEF READBACK PASS: {arguments.lef} agrees with the GDS and the DEF")
