# Hand-off GDS with the SRAM abstracts

import os
import re
import sys

import klayout.db as db

# The kit has no layout for fakeram_256x128, only its LEF abstract, Liberty
# and Verilog model, so the flow's GDS holds an empty cell of that name. The
# abstract's outline, pins and blockages are drawn into each such cell on
# the boundary, pin, label and blockage layers. No shape goes on a drawing
# layer, because a lone pin square would break the metal area rules and
# the real macro replaces the cell at chip assembly anyway.


def read_layer_map(technology):
    with open(technology) as handle:
        text = handle.read()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        sys.exit(f"views: FAIL, no LEF/DEF layer map in {technology}")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", match.group(1)):
        layers[name] = (int(layer), int(datatype))

    # Blockage purposes are named only in the layer properties.
    match = re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", text)
    if not match:
        sys.exit(f"views: FAIL, no layer properties named in {technology}")
    with open(os.path.join(os.path.dirname(technology), match.group(1))) as handle:
        for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\w+)\s+blockage\s*</name>", handle.read()):
            layers[f"{name}.BLOCKAGE"] = (int(layer), int(datatype))
    return layers


def read_macros(path):
    macros = {}
    macro = None
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": None, "size": None, "pins": [], "obstructions": []}
                section = None
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and section is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section = ("pin", words[1])
            elif words[0] == "OBS":
                section = ("obs", None)
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section:
                box = tuple(float(value) for value in words[1:5])
                if section[0] == "pin":
                    macro["pins"].append((section[1], layer, box))
                else:
                    macro["obstructions"].append((layer, box))
            elif words[0] == "END" and len(words) > 1 and section and words[1] == section[1]:
                section = None
            elif words[0] == "END" and len(words) == 1 and section and section[0] == "obs":
                section = None
    return macros


def layer_index(layout, layers, name):
    if name not in layers:
        sys.exit(f"views: FAIL, layer {name} is not in the kit's layer map")
    return layout.layer(*layers[name])


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: views_gds.py GDS_IN GDS_OUT LYT LEF...")
    source, target, technology = sys.argv[1:4]
    layers = read_layer_map(technology)

    print(f"views: reading {source}")
    layout = db.Layout()
    layout.read(source)

    # Fill each empty block cell that a LEF describes.
    filled = 0
    for path in sys.argv[4:]:
        for name, macro in read_macros(path).items():
            cell = layout.cell(name)
            if cell is None or macro["class"] != "BLOCK":
                continue
            if not cell.is_empty():
                print(f"views: {name} already has layout, kept as is")
                continue
            if macro["size"] is None:
                sys.exit(f"views: FAIL, {name} has no SIZE in {path}")
            width, height = macro["size"]
            cell.shapes(layer_index(layout, layers, "BOUNDARY")).insert(db.DBox(0, 0, width, height))
            for pin, layer, box in macro["pins"]:
                shape = db.DBox(*box)
                cell.shapes(layer_index(layout, layers, f"{layer}.PIN")).insert(shape)
                cell.shapes(layer_index(layout, layers, f"{layer}.LABEL")).insert(db.DText(pin, shape.center().x, shape.center().y))
            for layer, box in macro["obstructions"]:
                cell.shapes(layer_index(layout, layers, f"{layer}.BLOCKAGE")).insert(db.DBox(*box))
            pins = len({pin for pin, layer, box in macro["pins"]})
            print(f"views: {name} was empty, drawn from {path.split('/')[-1]} with its outline, "
                  f"{pins} pins and {len(macro['obstructions'])} blockages")
            filled += 1

    # Refuse to pass on any other empty cell.
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != layout.top_cell().name]
    if empty:
        sys.exit(f"views: FAIL, empty cells left in the GDS: {' '.join(sorted(empty))}")

    print(f"views: writing {target} with {filled} macro cells filled")
    layout.write(target)


if __name__ == "__main__":
    main()
