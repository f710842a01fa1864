import os
import sys

import pya

rails = ("VDD", "VSS")
image_width = 900


def fail(message):
    print(f"floorplan picture: error: {message}")
    sys.exit(1)


# KIT LAYERS
technology = pya.Technology()
technology.load(os.environ["TECH"])
kit_options = technology.load_layout_options
layer_map = kit_options.lefdef_config.layer_map


def kit_layer(name):
    info = pya.LayerInfo(name)
    if not layer_map.is_mapped(info):
        fail(f"the kit's layer map has no {name}")
    mapped = layer_map.mapping(layer_map.logical(info))
    return pya.LayerInfo(mapped.layer, mapped.datatype)


kit_names = ["DIEAREA", "M7.PIN", "M7.LABEL", "M8", "M8.LABEL", "V8", "M9", "M9.LABEL"]
kit = {name: kit_layer(name) for name in kit_names}

# MACRO OUTLINES
# The register file has no layout, so its cell in the GDS is empty and its outline is taken from its LEF.
macro_outlines = {}
for path in os.environ["MACRO_LEFS"].split():
    library = pya.Layout()
    library.read(path, kit_options)
    for cell in library.each_cell():
        outline = cell.dbbox_per_layer(library.layer(kit["DIEAREA"]))
        macro_outlines[cell.name] = outline if not outline.empty() else cell.dbbox()
if not macro_outlines:
    fail("no macro in MACRO_LEFS")

# TILE GDS
# Only the layers drawn here are kept, which halves the reading time of the tile.
options = pya.LoadLayoutOptions()
options.layer_map = pya.LayerMap()
for number, info in enumerate(kit.values()):
    options.layer_map.map(info, number)
options.create_other_layers = False
layout = pya.Layout()
layout.read(os.environ["GDS"], options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{os.environ['GDS']} has {len(tops)} top cells")
top = tops[0]
layer = {name: layout.find_layer(info) for name, info in kit.items()}


def outline_of(cell):
    outline = cell.dbbox_per_layer(layer["DIEAREA"]) if layer["DIEAREA"] is not None else pya.DBox()
    return cell.dbbox() if outline.empty() else outline


def shapes(name):
    return [] if layer[name] is None else list(top.shapes(layer[name]).each())


def region(name):
    if layer[name] is None:
        return pya.Region()
    return pya.Region(pya.RecursiveShapeIterator(layout, top, layer[name]))


die = outline_of(top)

# PARTITIONS
partition_cells = os.environ["PARTITIONS"].split()
partitions = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name in partition_cells:
        name = instance.property(1) or cell.name
        partitions.append((cell.name, str(name), outline_of(cell).transformed(instance.dcplx_trans)))
missing = sorted(set(partition_cells) - {cell_name for cell_name, _, _ in partitions})
if missing:
    fail(f"no instance of {' '.join(missing)} in {top.name}")

# MACROS
macro_boxes = []
macro_indexes = [layout.cell_by_name(name) for name in macro_outlines if layout.has_cell(name)]
if macro_indexes:
    iterator = pya.RecursiveInstanceIterator(layout, top)
    iterator.targets = macro_indexes
    while not iterator.at_end():
        outline = macro_outlines[iterator.inst_cell().name]
        macro_boxes.append(outline.transformed(iterator.dtrans() * iterator.inst_dtrans()))
        iterator.next()
if not macro_boxes:
    fail(f"no instance of {' '.join(sorted(macro_outlines))} below {top.name}")

# BOND TERMINALS
# Terminals are the square M7 pins of the top that stand clear of the die edge. A pin labelled with a rail is a
# supply terminal.
rail_labels = {rail: [] for rail in rails}
for name in ("M7.LABEL", "M8.LABEL", "M9.LABEL"):
    for shape in shapes(name):
        if shape.is_text() and shape.text_string in rails:
            rail_labels[shape.text_string].append((name, shape.dtext.position()))

inner_die = die.enlarged(-0.001, -0.001)
terminals = {"signal": [], "supply": []}
for shape in shapes("M7.PIN"):
    box = shape.dbbox()
    if abs(box.width() - box.height()) > 0.001 or not inner_die.contains(box.p1) or not inner_die.contains(box.p2):
        continue
    supply = any(name == "M7.LABEL" and box.contains(point) for rail in rails for name, point in rail_labels[rail])
    terminals["supply" if supply else "signal"].append(box)
all_terminals = [box for boxes in terminals.values() for box in boxes]
if not all_terminals:
    fail(f"{top.name} has no bond terminal")


# The window is the terminal grid with half a pitch around it. Centres are grouped within 0.2 um, since a site
# may stand up to 0.032 um off its grid.
def grid_span(centres):
    groups = []
    for value in sorted(centres):
        if groups and value - groups[-1][-1] < 0.2:
            groups[-1].append(value)
        else:
            groups.append([value])
    means = [sum(group) / len(group) for group in groups]
    if len(means) < 2:
        fail("the bond terminals do not form a grid")
    steps = sorted(b - a for a, b in zip(means, means[1:]))
    pitch = steps[len(steps) // 2]
    return means[0] - pitch / 2, means[-1] + pitch / 2, pitch


left, right, pitch = grid_span([box.center().x for box in all_terminals])
bottom, top_edge, _ = grid_span([box.center().y for box in all_terminals])
window = pya.DBox(left, bottom, right, top_edge)

# POWER MESH BY RAIL
# Each rail is followed from its labels through M8, V8 and M9 of the top.
mesh = {"M8": region("M8").merged(), "M9": region("M9").merged()}
via = region("V8")
rail_mesh = {"none": {}}
for rail in rails:
    seeds = pya.Region()
    for name, point in rail_labels[rail]:
        seeds.insert(pya.DBox(point, point).enlarged(0.001, 0.001).to_itype(layout.dbu))
    if seeds.is_empty():
        fail(f"{top.name} has no {rail} label")
    reached = {metal: mesh[metal].interacting(seeds) for metal in mesh}
    count = -1
    while count != reached["M8"].count() + reached["M9"].count():
        count = reached["M8"].count() + reached["M9"].count()
        reached["M9"] = reached["M9"] + mesh["M9"].interacting(via.interacting(reached["M8"]))
        reached["M9"].merge()
        reached["M8"] = reached["M8"] + mesh["M8"].interacting(via.interacting(reached["M9"]))
        reached["M8"].merge()
    rail_mesh[rail] = reached
for metal in mesh:
    both = rail_mesh[rails[0]][metal] & rail_mesh[rails[1]][metal]
    if not both.is_empty():
        fail(f"{metal} joins {rails[0]} and {rails[1]}")
    rail_mesh["none"][metal] = mesh[metal] - rail_mesh[rails[0]][metal] - rail_mesh[rails[1]][metal]
    print(f"floorplan picture: {metal} {', '.join(f'{rail_mesh[rail][metal].count()} {rail}' for rail in rails)}, "
          f"{rail_mesh['none'][metal].count()} on no rail")

# DRAWING
# Layers are listed from the bottom of the stack up, since the view paints the last one on top. Colours are
# 0xRRGGBB, and the pattern 0 is a solid fill and 1 none.
styles = [
    ("die", 0x303030, 0xfafafa, 0, 1),
    ("partition 1", 0x3a3a3a, 0xe2e2e2, 0, 2),
    ("partition 2", 0x2f5d2a, 0xdcebd5, 0, 2),
    ("window area", 0xefe3f6, 0xefe3f6, 0, 1),
    ("macro", 0x9a6400, 0xf2b330, 0, 1),
    ("M8 none", 0xa0a0a0, 0xa0a0a0, 0, 1),
    ("M8 VSS", 0x86aee8, 0x86aee8, 0, 1),
    ("M8 VDD", 0xf08a80, 0xf08a80, 0, 1),
    ("M9 none", 0x606060, 0x606060, 0, 1),
    ("M9 VSS", 0x1c3f94, 0x1c3f94, 0, 1),
    ("M9 VDD", 0xb0201c, 0xb0201c, 0, 1),
    # With the mesh at 6 um the straps cover the partitions and macros, so their outlines are drawn again on top.
    ("partition frame", 0x000000, 0x000000, 1, 3),
    ("macro frame", 0xf2b330, 0xf2b330, 5, 3),
    ("supply terminal", 0x1a9e3a, 0x1a9e3a, 0, 1),
    ("signal terminal", 0x101010, 0x101010, 0, 1),
    ("window", 0x7b2fa0, 0x7b2fa0, 1, 3),
    ("inset", 0x202020, 0x202020, 1, 2),
    ("label area", 0xffffff, 0xffffff, 0, 1),
    ("label", 0x202020, 0x202020, 0, 1),
]
drawing = {name: pya.Region() for name, *_ in styles}
partition_style = {cell_name: f"partition {number % 2 + 1}" for number, cell_name in enumerate(partition_cells)}


def draw(name, boxes):
    for box in boxes:
        drawing[name].insert(box.to_itype(layout.dbu))


draw("die", [die])
for cell_name, _, outline in partitions:
    draw(partition_style[cell_name], [outline])
draw("macro", macro_boxes)
draw("macro frame", macro_boxes)
for cell_name, _, outline in partitions:
    draw("partition frame", [outline])
draw("window area", [window])
for kind in terminals:
    draw(f"{kind} terminal", terminals[kind])
for kind in (*rails, "none"):
    for metal in mesh:
        drawing[f"{metal} {kind}"] += rail_mesh[kind][metal]

# WINDOW CORNER
# The window's straps and terminals are too fine for the whole tile, so one corner is drawn again, magnified,
# below the tile. The corner with the most supply terminals is taken, north-west first.
magnification = 8
corner_side = 6 * pitch
corners = {
    "north-west": pya.DPoint(window.left - pitch, window.top + pitch - corner_side),
    "north-east": pya.DPoint(window.right + pitch - corner_side, window.top + pitch - corner_side),
    "south-west": pya.DPoint(window.left - pitch, window.bottom - pitch),
    "south-east": pya.DPoint(window.right + pitch - corner_side, window.bottom - pitch),
}
corners = [(name, pya.DBox(point, point + pya.DVector(corner_side, corner_side))) for name, point in corners.items()]
corner_name, corner = max(corners, key=lambda item: sum(item[1].contains(box.center()) for box in terminals["supply"]))
inset = pya.DBox(die.right - corner_side * magnification, die.bottom - 8 - corner_side * magnification,
                 die.right, die.bottom - 8)
inset_trans = pya.ICplxTrans(magnification, 0, False,
                             pya.DVector(inset.left - corner.left * magnification,
                                         inset.bottom - corner.bottom * magnification) / layout.dbu)
clip = pya.Region(corner.to_itype(layout.dbu))
for name in [name for name in drawing if name != "die"]:
    drawing[name] += (drawing[name] & clip).transformed(inset_trans)
draw("die", [inset])
draw("inset", [corner, inset])
window_edges = pya.Region(window.to_itype(layout.dbu)).edges()
window_lines = {"main": window_edges, "inset": (window_edges & clip).transformed(inset_trans)}

# LABELS
text_generator = pya.TextGenerator.default_generator()


def write(text, origin, height, background=False):
    glyphs = text_generator.text(text, layout.dbu, height / text_generator.dheight())
    glyphs.move(pya.DVector(origin.x, origin.y).to_itype(layout.dbu))
    drawing["label"] += glyphs
    if background:
        draw("label area", [glyphs.bbox().to_dtype(layout.dbu).enlarged(1, 1)])


# A partition's name stands at its centre, or below the window if the window covers the centre.
label_height = 5
for _, name, outline in partitions:
    size = text_generator.text(name, layout.dbu, label_height / text_generator.dheight()).bbox().to_dtype(layout.dbu)
    centre = outline.center()
    box = pya.DBox(centre.x - size.width() / 2, centre.y - label_height / 2,
                   centre.x + size.width() / 2, centre.y + label_height / 2)
    if box.overlaps(window):
        box = box.moved(0, window.bottom - 3 - box.top)
    write(name, box.p1, label_height, background=True)
write(f"{corner_name} corner of the window, {magnification}x", pya.DPoint(inset.left, inset.bottom - 7), 4)

# LEGEND
legend = [
    [(partition_style[cell_name], cell_name) for cell_name in partition_cells] +
    [("macro", "register file"), ("window", "bond window"), ("signal terminal", "signal terminal"),
     ("supply terminal", "supply terminal")],
    [("M8 VDD", "VDD M8"), ("M9 VDD", "VDD M9"), ("M8 VSS", "VSS M8"), ("M9 VSS", "VSS M9")],
]
if any(not rail_mesh["none"][metal].is_empty() for metal in mesh):
    legend[1].append(("M9 none", "no rail"))
swatch_lines = []
for column, items in enumerate(legend):
    for row, (name, text) in enumerate(items):
        x = die.left + column * 70
        y = die.bottom - 14 - row * 9
        swatch = pya.DBox(x, y, x + 6, y + 4.5)
        if name == "window":
            swatch_lines.append(swatch)
        else:
            draw(name, [swatch])
        write(text, pya.DPoint(x + 9, y), 4.5)
window_lines["legend"] = pya.Region([box.to_itype(layout.dbu) for box in swatch_lines]).edges()

# IMAGE
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, frame, fill, pattern, width) in enumerate(styles):
    layer_index = picture.layer(number + 1, 0)
    canvas.shapes(layer_index).insert(drawing[name])
    if name == "window":
        for edges in window_lines.values():
            canvas.shapes(layer_index).insert(edges)
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.name = name
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
extent = canvas.dbbox().enlarged(4, 4)
image_height = round(image_width * extent.height() / extent.width())
view.save_image_with_options(os.environ["IMAGE"], image_width, image_height, 0, 1, 0, extent, False)
print(f"floorplan picture: {len(partitions)} partitions, {len(macro_boxes)} macros, "
      f"{len(terminals['signal'])} signal and {len(terminals['supply'])} supply terminals, "
      f"window {window.width():.2f} x {window.height():.2f} um at ({window.left:.2f}, {window.bottom:.2f}), "
      f"inset of its {corner_name} corner, wrote {os.environ['IMAGE']} ({image_width} x {image_height})")
