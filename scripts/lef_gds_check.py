# ----------------------------------------------------------------------------
# lef_gds_check.py  Hand-off abstract against the block's GDS
# ----------------------------------------------------------------------------
# Usage: $PYTHON_EXE scripts/lef_gds_check.py LEF GDS LAYER_MAP

import sys

import klayout.db as db

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

lef_path, gds_path, map_path = sys.argv[1:4]
failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------
# GDS layer and datatype of each LEF layer's drawing, pins and labels
layers = {}
with open(map_path) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) < 4 or fields[0].startswith("#"):
            continue
        name, purpose, number, datatype = fields[:4]
        if name == "NAME" and purpose.endswith("/PIN"):
            layers.setdefault(purpose[:-4], {})["label"] = (int(number), int(datatype))
        elif purpose.startswith("NET"):
            layers.setdefault(name, {})["drawing"] = (int(number), int(datatype))
        elif purpose == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
        elif name == "DIEAREA":
            boundary_layer = (int(number), int(datatype))

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
macro = None
size = None
pins = {}
obstructions = {}
with open(lef_path) as stream:
    section = None
    pin = None
    layer = None
    for line in stream:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            fail("the abstract's origin is not 0 0")
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
            section = "pin"
        elif words[0] == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = db.DBox(*[float(value) for value in words[1:5]])
            if section == "pin":
                pins[pin]["shapes"].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None

if macro is None or size is None or not pins:
    fail("no macro, size or pins read from " + lef_path)
    sys.exit(1)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != macro:
    fail("GDS top cells %s, expected the one cell %s" % ([cell.name for cell in tops], macro))
    sys.exit(1)
top = tops[0]
dbu = layout.dbu


def index(pair):
    return layout.find_layer(pair[0], pair[1])


def region(pair, recursive):
    layer_index = index(pair)
    if layer_index is None:
        return db.Region()
    if recursive:
        return db.Region(top.begin_shapes_rec(layer_index))
    return db.Region(top.shapes(layer_index))


def labels(pair):
    found = []
    layer_index = index(pair)
    if layer_index is None:
        return found
    for shape in top.shapes(layer_index).each():
        if shape.is_text():
            found.append((shape.text_string, shape.text_pos.to_dtype(dbu)))
    return found


# Boundary
outline = db.DBox(0, 0, size[0], size[1])
boundary = region(boundary_layer, False)
if boundary.count() != 1 or boundary.bbox().to_dtype(dbu) != outline:
    fail("GDS boundary %s differs from the abstract's %s" % (boundary.bbox().to_dtype(dbu), outline))
print("outline      %.3f x %.3f um, boundary %s" % (size[0], size[1], boundary.bbox().to_dtype(dbu)))

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every LEF pin shape must be covered by the GDS pin shapes of its layer and
# carry a label of its name on that layer.
label_cache = {}
pin_cache = {}
signal_count = 0
for name, pin in sorted(pins.items()):
    supply = pin["use"] in ("POWER", "GROUND")
    if not pin["shapes"]:
        fail("pin %s has no shape in the abstract" % name)
    for layer, box in pin["shapes"]:
        if supply and layer != SUPPLY_LAYER:
            fail("supply pin %s has a shape on %s, not %s" % (name, layer, SUPPLY_LAYER))
        if not supply and layer not in SIGNAL_LAYERS:
            fail("signal pin %s lies on %s" % (name, layer))
        if layer not in layers:
            fail("pin %s lies on %s, which the layer map lacks" % (name, layer))
            continue
        if layer not in pin_cache:
            pin_cache[layer] = region(layers[layer]["pin"], False) + region(layers[layer]["drawing"], False)
            label_cache[layer] = labels(layers[layer]["label"])
        shape = db.Region(box.to_itype(dbu))
        if not (shape - pin_cache[layer]).is_empty():
            fail("pin %s shape %s on %s is not covered in the GDS" % (name, box, layer))
    layers_used = sorted(set(layer for layer, box in pin["shapes"]))
    for layer in layers_used:
        boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
        named = [position for text, position in label_cache.get(layer, []) if text == name]
        if not any(box.enlarged(0.01, 0.01).contains(position) for box in boxes for position in named):
            fail("pin %s has no label of its name on %s within its shapes" % (name, layer))
    if not supply:
        signal_count += 1

# A label on a pin layer that names no LEF pin means that the two disagree
for layer, found in label_cache.items():
    for text, position in found:
        if text not in pins:
            fail("GDS label %s on %s at %s names no pin of the abstract" % (text, layer, position))

supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
if not supplies:
    fail("the abstract has no supply pin")
print("pins         %d signal, supplies %s on %s" % (signal_count, " ".join(supplies), SUPPLY_LAYER))

# ----------------------------------------------------------------------------
# Obstructions and the chip's layer
# ----------------------------------------------------------------------------
for layer in SIGNAL_LAYERS:
    covered = db.Region()
    for box in obstructions.get(layer, []):
        covered.insert(box.to_itype(dbu))
    if not (db.Region(outline.to_itype(dbu)) - covered).is_empty():
        fail("the abstract does not block %s over the whole outline" % layer)
for layer in (SUPPLY_LAYER, CHIP_LAYER):
    if layer in obstructions:
        fail("the abstract has an obstruction on %s" % layer)
if any(layer == CHIP_LAYER for pin in pins.values() for layer, box in pin["shapes"]):
    fail("the abstract has a pin on %s" % CHIP_LAYER)

chip_shapes = 0
for datatype_pair in {layers[CHIP_LAYER][kind] for kind in ("drawing", "pin", "label")}:
    layer_index = index(datatype_pair)
    if layer_index is not None:
        iterator = top.begin_shapes_rec(layer_index)
        while not iterator.at_end():
            chip_shapes += 1
            iterator.next()
if chip_shapes:
    fail("the GDS has %d shapes on %s" % (chip_shapes, CHIP_LAYER))
print("%-12s %d shapes in the GDS" % (CHIP_LAYER, chip_shapes))

# TopMetal1 has no obstruction, so every shape there must be a supply pin
supply_pins = db.Region()
for name in supplies:
    for layer, box in pins[name]["shapes"]:
        supply_pins.insert(box.to_itype(dbu))
stray = region(layers[SUPPLY_LAYER]["drawing"], True) - supply_pins
if not stray.is_empty():
    fail("%d %s shapes of the GDS lie outside the supply pins, first at %s"
         % (stray.count(), SUPPLY_LAYER, stray.bbox().to_dtype(dbu)))

if failures:
    print("lef_gds_check: %d faults" % len(failures))
    sys.exit(1)
print("lef_gds_check: abstract and GDS agree")
