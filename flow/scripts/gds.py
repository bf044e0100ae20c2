# ============================================================================
# gds.py : GDS stream-out of the final DEF, with checks
# ============================================================================
import collections
import os
import re
import sys

import pya


def fail(message):
    print(f"[ERROR] gds.py: {message}")
    sys.exit(1)


def need_file(path):
    if not path or not os.path.isfile(path):
        fail(f"missing file '{path}'")
    return os.path.abspath(path)


build = os.environ.get("BUILD", "build/efg")
design = os.environ.get("DESIGN", "efg")
kit = os.environ["KIT"]
tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")
def_file = need_file(os.environ.get("DEF", f"{build}/6_final.def"))
gds_file = os.path.abspath(os.environ.get("GDS", f"{build}/6_final.gds"))
lef_files = [need_file(os.environ[name]) for name in ("TECH_LEF", "CELL_LEF", "SRAM_LEF")]
cell_gds_files = [
    need_file(f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
    need_file(f"{kit}/sg13g2_sram/gds/{os.environ['SRAM']}.gds"),
]
layer_map = need_file(f"{tech_dir}/sg13g2.map")
lvs_layers = need_file(f"{tech_dir}/lvs/rule_decks/layers_definitions.lvs")
drc_layers = need_file(f"{tech_dir}/drc/rule_decks/layers_def.drc")

# ----------------------------------------------------------------------------
# Reader options
# ----------------------------------------------------------------------------
# The kit's .lyt gives LEF and map paths relative to the DEF's folder, and a
# LEF that is not found costs only a warning and every via that it defines.
# Every path is made absolute here, and LEF files that lie beside the DEF
# are not read.
technology = pya.Technology()
technology.load(need_file(f"{tech_dir}/sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF has no design '{design}'")

# Pins and signal vias as the DEF states them
pins = {}
signal_vias = collections.Counter()
section = None
pin_name = None
via_pattern = re.compile(r"\)\s*([A-Za-z_][^\s()+;*]*)")
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] in ("PINS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "PINS":
            if words[0] == "-":
                pin_name = words[1]
                pins[pin_name] = set()
            for index, word in enumerate(words[:-1]):
                if word == "LAYER":
                    pins[pin_name].add(words[index + 1])
        elif section == "NETS":
            for via in via_pattern.findall(line):
                if via not in ("NEW", "RECT", "MASK", "VIRTUAL"):
                    signal_vias[via] += 1

if not pins:
    fail("the DEF has no pins")
if not signal_vias:
    fail("the DEF has no vias on its signal nets, so it is not routed")

# ----------------------------------------------------------------------------
# Signal vias
# ----------------------------------------------------------------------------
placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()

for via, count in sorted(signal_vias.items()):
    cell = layout.cell(f"VIA_{via}")
    drawn = 0 if cell is None else sum(1 for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty())
    if drawn < 3:
        fail(f"via {via} of the signal nets has no geometry (LEF not read?)")
    if placed[f"VIA_{via}"] < count:
        fail(f"via {via}: {count} in the DEF's nets, {placed[f'VIA_{via}']} in the layout")
print(f"[INFO] signal vias: {sum(signal_vias.values())} of {len(signal_vias)} kinds, all drawn")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The LEF views of the cells are emptied and filled again from the kit's
# GDS. A cell that stays empty has no GDS.
via_cells = {cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")}
gds_cells = {}
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in gds_cells:
            fail(f"cell {cell.name} is in both {gds_cells[cell.name]} and {path}")
        if cell.name in via_cells:
            fail(f"cell {cell.name} of {path} has the name of a DEF via")
        gds_cells[cell.name] = path

used = [layout.cell(index) for index in top.called_cells()]
masters = [cell for cell in used if not cell.name.startswith("VIA_")]
for cell in masters:
    cell.clear()
for path in cell_gds_files:
    layout.read(path)

missing = sorted(cell.name for cell in masters if cell.name not in gds_cells or cell.is_empty())
if missing:
    fail(f"{len(missing)} cells have no GDS: {' '.join(missing[:20])}")
print(f"[INFO] cells: {len(masters)} masters, all from GDS")

# Top cell and its tree only
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)
if len(final.top_cells()) != 1:
    fail(f"more than one top cell: {' '.join(cell.name for cell in final.top_cells())}")

# ----------------------------------------------------------------------------
# Port labels and pin shapes
# ----------------------------------------------------------------------------
# The DRC and LVS decks read pins and labels by layer and datatype. Both
# decks must agree on them, and every DEF pin needs its label on the deck's
# text layer, on a pin shape and on drawn metal of that layer.
def deck_layers(path):
    text = open(path).read()
    found = {}
    for name, kind, layer, datatype in re.findall(r"(\w+)_(drw|pin|text) = (?:get_polygons|labels)\((\d+), (\d+)\)", text):
        found[(name, kind)] = (int(layer), int(datatype))
    return found


decks = deck_layers(lvs_layers)
drc_deck = deck_layers(drc_layers)


def deck_layer(metal, kind):
    key = (metal.lower(), kind)
    if key not in decks or drc_deck.get(key) != decks[key]:
        fail(f"the DRC and LVS decks do not agree on the {kind} layer of {metal}")
    return final.layer(*decks[key])


labels = collections.defaultdict(list)
for metal in sorted({metal for layers in pins.values() for metal in layers}):
    for shape in final_top.shapes(deck_layer(metal, "text")).each(pya.Shapes.STexts):
        labels[shape.text.string].append((metal, shape.text.trans.disp))

unlabelled = []
by_layer = collections.defaultdict(list)
for name, layers in sorted(pins.items()):
    spots = [spot for spot in labels.get(name, []) if spot[0] in layers]
    if not spots:
        unlabelled.append(name)
    for metal, point in spots:
        by_layer[metal].append((name, pya.Box(point, point).enlarged(1, 1)))
if unlabelled:
    fail(f"{len(unlabelled)} of {len(pins)} ports have no label on the decks' text layers: {' '.join(unlabelled[:20])}")

for metal, spots in sorted(by_layer.items()):
    pin_shapes = pya.Region(final_top.shapes(deck_layer(metal, "pin")))
    drawn = pya.Region(final_top.shapes(deck_layer(metal, "drw")))
    for name, box in spots:
        spot = pya.Region(box)
        if spot.not_interacting(pin_shapes).count() or spot.not_interacting(drawn).count():
            fail(f"the label of port {name} is not on a {metal} pin shape and its metal")
print(f"[INFO] ports: {len(pins)} labelled on their pin shapes")

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------
save = technology.save_layout_options
save.format = "GDS2"
save.gds2_libname = design
final.write(gds_file, save)

check = pya.Layout()
check.read(gds_file)
tops = [cell.name for cell in check.top_cells()]
if tops != [design]:
    fail(f"the GDS has top cells {tops}")
print(f"[INFO] {gds_file}: {check.cells()} cells, top {design}")
