"""Pins of the abstract against the pin shapes and labels of the GDS."""
import json
import os
import sys

import klayout.db as db

env = os.environ
pins_path = env["LEF_PINS"]
gds_path = env["GDS"]
tech_path = env["KLAYOUT_TECH"]
report_path = env["REPORT"]

# Edges may differ by one GDS database unit (0.25 nm), the rounding of a LEF
# coordinate onto the finer stream grid
TOLERANCE = 1
SUPPLY = ("POWER", "GROUND")
SHOWN = 10


def stop(message):
    if os.path.exists(report_path):
        os.remove(report_path)
    print(f"FAIL  LEF against GDS pins: {message}")
    sys.exit(1)


for path in (pins_path, gds_path, tech_path):
    if not os.path.isfile(path):
        stop(f"no file {path}")

# Abstract as OpenROAD read it
with open(pins_path) as channel:
    abstract = json.load(channel)
design = abstract["macro"]
lef_per_micron = abstract["dbu_per_micron"]
if not abstract["pins"]:
    stop(f"{pins_path} has no pin")

# Stream layers of pins and labels, from the technology that streamed the GDS
technology = db.Technology()
technology.load(tech_path)
options = technology.load_layout_options
config = options.lefdef_config
layer_map = config.layer_map
roles = {}
unmapped = []
for layer in abstract["routing_layers"]:
    for purpose, suffix in (("pin", config.pins_suffix), ("label", config.labels_suffix)):
        info = db.LayerInfo(layer + suffix)
        if not layer_map.is_mapped(info):
            unmapped.append(layer + suffix)
            continue
        target = layer_map.mapping(layer_map.logical(info))
        roles[(target.layer, target.datatype)] = (layer, purpose)
if not roles:
    stop(f"{tech_path} maps no pin or label layer")
outline_info = db.LayerInfo(config.cell_outline_layer)
if not layer_map.is_mapped(outline_info):
    stop(f"{tech_path} maps no outline layer {config.cell_outline_layer}")
outline_target = layer_map.mapping(layer_map.logical(outline_info))
outline_layer = (outline_target.layer, outline_target.datatype)

# Top cell of the GDS
layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    stop(f"{gds_path} has the top cells {tops}, not {design} alone")
top = layout.top_cell()
gds_per_micron = round(1 / layout.dbu)
net_key = config.net_property_name


def stream_units(rect):
    return [round(value * gds_per_micron / lef_per_micron) for value in rect]


def microns(rect):
    return "(" + " ".join(f"{value / gds_per_micron:g}" for value in rect) + ")"


def position(point):
    return f"({point.x / gds_per_micron:g} {point.y / gds_per_micron:g})"


def stream_name(key):
    layer, purpose = roles.get(key, (None, None))
    return f"{key[0]}/{key[1]}" + (f" ({layer} {purpose})" if layer else "")


def same(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def inside(point, rect):
    return rect[0] <= point.x <= rect[2] and rect[1] <= point.y <= rect[3]


# Pin shapes, labels and outline of the top cell
pin_boxes = []
labels = []
outlines = []
unread = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    layer, purpose = roles.get(key, (None, None))
    kinds = db.Shapes.SAll if purpose or key == outline_layer else db.Shapes.STexts
    for shape in top.shapes(index).each(kinds):
        if shape.is_text():
            if purpose == "label":
                labels.append((shape.text_string, layer, shape.text_pos))
            else:
                unread.append(f"text '{shape.text_string}' on {stream_name(key)}")
        elif purpose == "pin":
            polygon = shape.polygon
            net = shape.property(net_key)
            if polygon is None or not polygon.is_box() or net is None:
                unread.append(f"{shape} on {stream_name(key)}")
                continue
            box = polygon.bbox()
            pin_boxes.append((layer, net, [box.left, box.bottom, box.right, box.top]))
        elif purpose == "label":
            unread.append(f"{shape} on {stream_name(key)}")
        elif key == outline_layer:
            box = shape.bbox()
            outlines.append([box.left, box.bottom, box.right, box.top])
if unread:
    stop(f"{len(unread)} top-level shapes of {gds_path} not read as pins or labels: {'; '.join(unread[:SHOWN])}")

mismatches = []

# A pin shape takes the name of the label on it, or else that of the labels on
# its net's other shapes. The stream's property on a pin shape is the net name,
# which differs from the pin name on tie and scan outputs.
names = [set() for _ in pin_boxes]
for name, layer, point in labels:
    hits = [i for i, (box_layer, _, rect) in enumerate(pin_boxes) if box_layer == layer and inside(point, rect)]
    if not hits:
        mismatches.append(f"GDS label {name} on {layer} at {position(point)}: on no pin shape")
    for i in hits:
        names[i].add(name)
pins_of_net = {}
for (_, net, _), found in zip(pin_boxes, names):
    pins_of_net.setdefault(net, set()).update(found)
gds_shapes = {}
unlabelled = 0
for (layer, net, rect), found in zip(pin_boxes, names):
    if not found:
        unlabelled += 1
        found = pins_of_net[net]
    if len(found) != 1:
        mismatches.append(f"GDS pin shape {layer} {microns(rect)} of net {net}: "
                          + (f"labels {' '.join(sorted(found))}" if found else "no label on it or on its net"))
        continue
    gds_shapes.setdefault((next(iter(found)), layer), []).append(rect)

# Outline
lef_outline = stream_units(abstract["outline"])
if len(outlines) != 1 or not same(outlines[0], lef_outline):
    mismatches.append(f"outline {microns(lef_outline)} in the LEF, {' '.join(map(microns, outlines)) or 'none'}"
                      f" on {stream_name(outline_layer)} in the GDS")

# LEF pins against GDS pin shapes and labels
lef_shapes = {}
labelled = {(name, layer) for name, layer, _ in labels}
gds_names = {name for name, _ in gds_shapes} | {name for name, _, _ in labels}
pin_layers = {layer for layer, purpose in roles.values() if purpose == "pin"}
not_compared = []
counts = {"signal": 0, "supply": 0, "shapes": 0}
for pin in abstract["pins"]:
    name = pin["name"]
    supply = pin["use"] in SUPPLY
    if supply and name not in gds_names:
        not_compared.append(f"{name} ({pin['use'].lower()}), the GDS has no pin shape or label of that name")
        continue
    counts["supply" if supply else "signal"] += 1
    if not pin["shapes"]:
        mismatches.append(f"{name}: no shape in the LEF")
    for shape in pin["shapes"]:
        layer = shape["layer"]
        rect = stream_units(shape["rect"])
        lef_shapes.setdefault((name, layer), []).append(rect)
        counts["shapes"] += 1
        if layer not in pin_layers:
            mismatches.append(f"{name} {layer} {microns(rect)}: {tech_path} maps no pin layer for {layer}")
            continue
        candidates = gds_shapes.get((name, layer), [])
        if not any(same(rect, box) for box in candidates):
            found = f", the GDS has {' '.join(map(microns, candidates[:2]))}" if candidates else ""
            mismatches.append(f"{name} {layer} {microns(rect)}: no GDS pin shape of that name and layer{found}")
    for layer in sorted({shape["layer"] for shape in pin["shapes"]} & pin_layers):
        if (name, layer) not in labelled:
            mismatches.append(f"{name} {layer}: no label in the GDS")

# GDS pin shapes and labels against the LEF
for (name, layer), boxes in sorted(gds_shapes.items()):
    for box in boxes:
        if not any(same(box, rect) for rect in lef_shapes.get((name, layer), [])):
            mismatches.append(f"GDS pin shape {name} {layer} {microns(box)}: no LEF shape of that name and layer")
for name, layer, point in labels:
    rects = lef_shapes.get((name, layer))
    if rects is None:
        mismatches.append(f"GDS label {name} on {layer} at {position(point)}: no {layer} shape of that pin in the LEF")
    elif not any(inside(point, rect) for rect in rects):
        mismatches.append(f"GDS label {name} on {layer} at {position(point)}: outside the pin's LEF shapes")

# Report
gds_count = sum(len(boxes) for boxes in gds_shapes.values())
used = {layer for _, layer in gds_shapes}


def streams(kind):
    return ", ".join(f"{layer} {key[0]}/{key[1]}" for key, (layer, purpose) in sorted(roles.items())
                     if purpose == kind and layer in used) or "none"


lines = [
    f"LEF against GDS pins of {design}",
    f"Read: {abstract['abstract']} with {abstract['tech_lef']} in OpenROAD ({pins_path});"
    f" {gds_path}, top cell {design}; layer map of {tech_path}",
    f"Stream layers: pin shapes on {streams('pin')}; labels on {streams('label')}; outline on"
    f" {config.cell_outline_layer} {stream_name(outline_layer)}; not in the map: {', '.join(unmapped) or 'none'}",
    f"Tolerance: {TOLERANCE} GDS database unit ({1000 * layout.dbu:g} nm) on each edge,"
    f" {lef_per_micron} LEF and {gds_per_micron} GDS units per um",
    f"LEF: {len(abstract['pins'])} pins, {counts['shapes']} shapes compared ({counts['signal']} signal and"
    f" {counts['supply']} supply pins)",
    f"GDS: {len(pin_boxes)} pin shapes ({unlabelled} named through their net's label), {len(labels)} labels",
    f"Not compared: {'; '.join(not_compared) or 'none'}",
]
if mismatches:
    lines.append(f"FAIL  LEF against GDS pins: {len(mismatches)} mismatches, the first"
                 f" {min(SHOWN, len(mismatches))}:")
    lines += [f"  {mismatch}" for mismatch in mismatches[:SHOWN]]
else:
    lines.append(f"PASS  LEF against GDS pins: {counts['signal']} signal and {counts['supply']} supply pins,"
                 f" {counts['shapes']} LEF shapes equal to the {gds_count} GDS pin shapes within {TOLERANCE} unit,"
                 f" {len(labels)} GDS labels on their LEF pins")
print("\n".join(lines))
if mismatches:
    if os.path.exists(report_path):
        os.remove(report_path)
    sys.exit(1)
with open(report_path, "w") as channel:
    channel.write("\n".join(lines) + "\n")
