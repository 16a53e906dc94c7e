# Usakos-LLR layout picture

import os
import sys
import time

import klayout.db as db
import klayout.lay as lay

# GDS layers of the kit
BOUNDARY = (100, 0)
DIE = (235, 0)
ROUTING = [(30, 0), (40, 0), (50, 0), (60, 0), (70, 0)]
PINS = [(40, 251), (50, 251)]

# Signal wires are 0.018 to 0.064 um wide. Anything wider on M5 to M7 is a
# supply strap (0.12, 0.288 and 0.544 um) and is dropped.
WIDEST_SIGNAL = 0.1

# Fill, decap and tap cells cover every free site after routing, so they are
# left out to let the logic density and the channels show.
PHYSICAL_ONLY = ["FILLER*", "DECAP*", "TAPCELL*"]

# A cell taller than this is a macro, not a standard cell.
MACRO_HEIGHT = 2.0

# Pins are drawn as marks this many pixels deep, because the real pin shapes
# are a fraction of a pixel.
PIN_DEPTH = 8

# Render at three times the size and scale down, so that the routing, which
# is far finer than a pixel, blends into a light tint.
OVERSAMPLING = 3

# picture layers: name, fill, frame, dither pattern (0 solid, 1 hollow)
STYLE = [
    ("die", 0x808080, 0x808080, 1),
    ("routing", 0xdfe7f3, 0xdfe7f3, 0),
    ("cells", 0xc8c8c8, 0xc8c8c8, 0),
    ("sram", 0x5a6f8c, 0x2c3a4e, 0),
    ("pins", 0xe0550b, 0xe0550b, 0),
]


def fail(message):
    sys.exit(f"picture: FAIL, {message}")


# The kit has no layout for the SRAM, so the flow's GDS holds an empty cell
# of that name. Its outline is then read from the kit's LEF.
def lef_size(name):
    folders = []
    if os.environ.get("PLATFORM_DIR"):
        folders.append(os.path.join(os.environ["PLATFORM_DIR"], "lef"))
    if os.environ.get("FLOW_HOME"):
        folders.append(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))
    for folder in folders:
        path = os.path.join(folder, f"{name}.lef")
        if not os.path.isfile(path):
            continue
        inside = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:2] == ["MACRO", name]:
                    inside = True
                elif inside and words[:1] == ["SIZE"]:
                    return float(words[1]), float(words[3])
        fail(f"no SIZE for {name} in {path}")
    fail(f"{name} has no layout in the GDS and no LEF was found "
         f"(set PLATFORM_DIR or FLOW_HOME)")


def top_level(layout, top, layer):
    index = layout.find_layer(*layer)
    region = db.Region()
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        shapes.max_depth = 0
        region = db.Region(shapes)
    region.merged_semantics = False
    return region


def macro_outlines(layout, top, boundary):
    outlines = db.Region()
    for cell in layout.each_cell():
        placed = [parent.child_inst() for parent in cell.each_parent_inst()
                  if parent.parent_cell_index() == top.cell_index()]
        if not placed:
            continue
        if cell.is_empty():
            width, height = lef_size(cell.name)
            box = db.DBox(0, 0, width, height).to_itype(layout.dbu)
        elif boundary is not None and not cell.shapes(boundary).is_empty():
            box = cell.bbox_per_layer(boundary)
            if box.height() * layout.dbu < MACRO_HEIGHT:
                continue
        else:
            continue
        for instance in placed:
            for trans in instance.cell_inst.each_cplx_trans():
                outlines.insert(box.transformed(trans))
    return outlines


def pin_marks(pins, die, depth):
    marks = db.Region()
    for polygon in pins.each():
        box = polygon.bbox()
        sides = {
            "west": box.left - die.left,
            "east": die.right - box.right,
            "south": box.bottom - die.bottom,
            "north": die.top - box.top,
        }
        side = min(sides, key=sides.get)
        if side == "west":
            mark = db.Box(die.left, box.bottom, die.left + depth, box.top)
        elif side == "east":
            mark = db.Box(die.right - depth, box.bottom, die.right, box.top)
        elif side == "south":
            mark = db.Box(box.left, die.bottom, box.right, die.bottom + depth)
        else:
            mark = db.Box(box.left, die.top - depth, box.right, die.top)
        marks.insert(mark)
    return marks


def read_block(gds):
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    if not layout.top_cells():
        fail(f"{gds} has no top cell")
    if len(layout.top_cells()) > 1:
        fail(f"{gds} has {len(layout.top_cells())} top cells")
    return layout, layout.top_cell()


def collect(layout, top, width):
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        fail(f"no cell boundary layer {BOUNDARY[0]}/{BOUNDARY[1]}")

    # frame the picture on the die
    die = top_level(layout, top, DIE).bbox()
    if die.empty():
        die = top.bbox()
    shapes = {"die": db.Region(die)}

    # collect the logic cells
    cells = top.begin_shapes_rec(boundary)
    for pattern in PHYSICAL_ONLY:
        cells.unselect_cells(pattern)
    cells = db.Region(cells)
    cells.merged_semantics = False
    shapes["cells"] = cells.with_bbox_height(0, int(MACRO_HEIGHT / layout.dbu), False)

    # split signal wires from straps
    widest = int(round(WIDEST_SIGNAL / layout.dbu))
    wires = db.Region()
    straps = db.Region()
    for layer in ROUTING:
        found = top_level(layout, top, layer)
        wires += found.with_bbox_min(0, widest, False)
        straps += found.with_bbox_min(widest, None, False)
    wires.merged_semantics = False
    straps.merged_semantics = False

    # Drop the wires that lie wholly under a strap as well. Most of them are
    # the M3 pads of the via stacks from the M2 rails up to the M5 straps,
    # which would otherwise draw a dotted line along every strap.
    shapes["routing"] = wires.not_inside(straps)

    # find the macros and pins
    shapes["sram"] = macro_outlines(layout, top, boundary)
    if shapes["sram"].is_empty():
        fail("no macro found")
    pins = db.Region()
    for layer in PINS:
        pins += top_level(layout, top, layer)
    if pins.is_empty():
        fail(f"no pin shapes on {' '.join(f'{l}/{d}' for l, d in PINS)}")
    shapes["pins"] = pin_marks(pins, die, int(PIN_DEPTH * die.width() / width))
    return die, shapes


def draw(shapes, die, dbu, png, width):
    # copy each picture layer into a flat layout
    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("picture")
    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.clear_layers()
    for number, (name, fill, frame, dither) in enumerate(STYLE):
        canvas.shapes(picture.layer(number + 1, 0)).insert(shapes[name])
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@1"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

    # hide grid, labels and cell frames
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()

    # size the image on the die
    box = die.to_dtype(dbu)
    height = int(round(width * box.height() / box.width()))
    view.zoom_box(box)
    if os.path.exists(png):
        os.remove(png)
    try:
        view.save_image_with_options(png, width, height, 0, OVERSAMPLING, 0, box, False)
    except RuntimeError as error:
        fail(f"cannot write {png}: {error}")
    if not os.path.isfile(png) or os.path.getsize(png) == 0:
        fail(f"no image written to {png}")
    return height


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: picture.py GDS PNG WIDTH")
    gds, png, width = sys.argv[1], sys.argv[2], sys.argv[3]
    if not width.isdigit() or int(width) < 50:
        fail(f"width {width} is not a whole number of pixels from 50 up")
    width = int(width)
    start = time.time()
    layout, top = read_block(gds)
    die, shapes = collect(layout, top, width)
    height = draw(shapes, die, layout.dbu, png, width)
    counts = ", ".join(f"{shapes[name].count()} {name}" for name, *_ in STYLE[1:])
    print(f"picture: {png} written, {width} x {height} px, {counts}, "
          f"{time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
