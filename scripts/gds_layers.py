#!/usr/bin/env python3
"""Lists the GDS layers that differ between two layouts of one level.

A metal-only change may differ in the metal and via layers alone. The layouts
are compared cell by cell, by name. A layer differs in a cell where the cell's
own shapes on it differ, where it is drawn under an instance that is placed in
one layout only, or where it differs in a cell placed in both. A moved, swapped
or resized cell therefore changes every layer that it draws. Shapes are
compared as drawn, not merged, so a shape cut in two or moved to another level
of the hierarchy also counts as a difference.
"""
import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

import klayout.db as db

METAL = re.compile(r"(M[1-9]|V[0-9]|Pad)\b")
UNNAMED = "not in the layer map"
GATE_PITCH = 0.054


def read_layer_names(flow_home):
    folder = Path(flow_home) / "platforms" / "asap7" / "KLayout"
    technology = ElementTree.parse(folder / "asap7.lyt").getroot()
    names = {}

    # the LEF/DEF reader's map names the layers that the layer properties leave out
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names[(int(layer), int(datatype))] = name

    properties = technology.findtext("layer-properties_file")
    if not properties:
        raise ValueError(f"{folder / 'asap7.lyt'} names no layer properties file")
    found = 0
    for entry in ElementTree.parse(folder / properties).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source[1]), int(source[2]))] = " ".join(name.split())
            found += 1
    if not found:
        raise ValueError(f"no layer names in {folder / properties}")
    return names


def layer_class(name):
    return "metal/via" if name and METAL.match(name) else "base"


def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def single_top(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return tops[0]


def layer_key(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


def drawn_layers(layout, cell):
    return {layer_key(layout, index) for index in layout.layer_indexes() if not cell.bbox(index).empty()}


def compare(layout_a, root_a, layout_b, root_b):
    own = defaultdict(set)
    placed = defaultdict(set)
    drawn = {}
    current = {}

    def under(layout, side, cell_index):
        if (side, cell_index) not in drawn:
            drawn[side, cell_index] = drawn_layers(layout, layout.cell(cell_index))
        return drawn[side, cell_index]

    def begin_cell(cell_a, cell_b):
        current["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        current["layer"] = (info.layer, info.datatype)

    def shapes_differ(*_):
        own[current["cell"]].add(current["layer"])

    diff = db.LayoutDiff()
    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_begin_{kind}_differences")(shapes_differ)
    diff.on_instance_in_a_only(lambda array, _: placed[current["cell"]].update(under(layout_a, "a", array.cell_index)))
    diff.on_instance_in_b_only(lambda array, _: placed[current["cell"]].update(under(layout_b, "b", array.cell_index)))

    # Properties carry the DEF's net and instance names, which no mask holds.
    # Verbose is needed for the instance events.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.IgnoreDuplicates | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(root_a, root_b, flags)

    memo = {}

    def differing(cell_a, cell_b):
        if cell_a.name in memo:
            return memo[cell_a.name]
        layers = own[cell_a.name] | placed[cell_a.name]
        children_a = {layout_a.cell(index).name: layout_a.cell(index) for index in cell_a.each_child_cell()}
        children_b = {layout_b.cell(index).name: layout_b.cell(index) for index in cell_b.each_child_cell()}
        for name in children_a.keys() & children_b.keys():
            layers |= differing(children_a[name], children_b[name])
        memo[cell_a.name] = layers
        return layers

    result = {root_a.name: differing(root_a, root_b)}
    for name in list(memo):
        result[name] = memo[name]
    return result


def digest(layout, root):
    # A cell's digest covers its own shapes and, through their digests, the
    # cells it places, so the cells' names do not enter it.
    cells = {}
    below = set(root.called_cells()) | {root.cell_index()}
    for index in layout.each_cell_bottom_up():
        if index not in below:
            continue
        cell = layout.cell(index)
        lines = []
        for layer in sorted(layout.layer_indexes(), key=lambda layer: layer_key(layout, layer)):
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            items = set()
            for shape in shapes.each():
                if shape.is_text():
                    items.add(f"text {shape.text}")
                elif shape.is_edge():
                    items.add(f"edge {shape.edge}")
                elif shape.is_edge_pair():
                    items.add(f"edge pair {shape.edge_pair}")
                else:
                    items.add(str(shape.polygon))
            lines.append("layer %d/%d" % layer_key(layout, layer))
            lines.extend(sorted(items))
        places = set()
        for instance in cell.each_inst():
            array = instance.cell_inst
            child = cells[array.cell_index]
            for trans in (array.each_cplx_trans() if array.is_complex() else array.each_trans()):
                places.add(f"{child} {trans}")
        lines.extend(sorted(places))
        cells[index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    return cells[root.cell_index()]


def listing(layers, names):
    return ", ".join(f"{layer}/{datatype} {names.get((layer, datatype), UNNAMED)}" for layer, datatype in sorted(layers))


def write_table(path, sources, rows, cells):
    with open(path, "w") as out:
        out.write(f".. Generated by scripts/gds_layers.py from {' and '.join(sources)}. Do not edit.\n\n")
        if len(cells) > 1:
            out.write(f"Differs is for {cells[0]} flattened, and each further column for the cell that heads it. "
                      "A blank stands for a layer that the cell does not draw.\n\n")
        header = ", ".join(["Layer", "Name", "Class", "Differs"] + cells[1:])
        out.write(f".. csv-table::\n   :header: {header}\n\n")
        for row in rows:
            out.write("   " + ", ".join(f'"{field}"' for field in row) + "\n")
        out.write("\n")


def move_one_cell(source, target, names, parent):
    layout = read_layout(source)
    top = layout.cell(parent) if parent else single_top(layout, source)
    if top is None:
        raise ValueError(f"{source} has no cell {parent}")
    active = [index for index in layout.layer_indexes() if names.get(layer_key(layout, index)) == "Active drawing"]
    if not active:
        raise ValueError(f"{source} draws no active layer")

    # the lowest, then leftmost, standard cell placed in the cell itself
    standard = {index for index in top.each_child_cell()
                if not layout.cell(index).child_cells() and not layout.cell(index).bbox(active[0]).empty()}
    chosen = None
    for instance in top.each_inst():
        if instance.cell_index not in standard or instance.is_regular_array():
            continue
        place = instance.trans.disp
        if chosen is None or (place.y, place.x) < (chosen.trans.disp.y, chosen.trans.disp.x):
            chosen = instance
    if chosen is None:
        raise ValueError(f"{top.name} in {source} places no standard cell")

    origin = chosen.dcplx_trans.disp
    name = chosen.cell.name
    chosen.transform(db.Trans(round(GATE_PITCH / layout.dbu), 0))
    layout.write(str(target))
    print(f"moved {name} at ({origin.x:.3f}, {origin.y:.3f}) in {top.name} by {GATE_PITCH} um in x, into {target}")


def add_shape(layer_name, source, target, names):
    layout = read_layout(source)
    top = single_top(layout, source)
    wanted = [layer for layer, name in names.items() if name in (layer_name, f"{layer_name} drawing")]
    if not wanted:
        raise ValueError(f"no layer {layer_name} in the layer map")
    index = layout.layer(*wanted[0])

    # a free spot on that layer, searched outwards from the middle of the top
    width = round(0.072 / layout.dbu)
    middle = top.bbox().center()
    for step in range(1000):
        box = db.Box(middle.x + step * 4 * width, middle.y, middle.x + step * 4 * width + width,
                     middle.y + 4 * width)
        if top.begin_shapes_rec_touching(index, box).at_end():
            break
    else:
        raise ValueError(f"no free spot on {layer_name} in {top.name}")
    top.shapes(index).insert(box)
    layout.write(str(target))
    print(f"added {layer_name} box {box.to_dtype(layout.dbu)} to {top.name}, into {target}")


def main():
    parser = argparse.ArgumentParser(
        description="Lists the GDS layers that differ between two layouts of one level, and fails if a base layer "
                    "differs.")
    parser.add_argument("layouts", nargs="+", metavar="GDS",
                        help="old and new layout, or with --same-cell the layout that holds the cell")
    parser.add_argument("--same-cell", nargs=2, metavar=("CELL", "OTHER"),
                        help="pass only if CELL of GDS equals the top cell of OTHER")
    parser.add_argument("--cell", action="append", default=[],
                        help="cell to report besides the top and the cells it places that hold cells")
    parser.add_argument("-o", "--output", help="table in reStructuredText")
    parser.add_argument("--move-one-cell", action="store_true",
                        help="write a copy of GDS to the second name with one standard cell of the top, or of the "
                             "first --cell, moved")
    parser.add_argument("--add-shape", metavar="LAYER",
                        help="write a copy of GDS to the second name with one more shape on LAYER")
    args = parser.parse_args()

    expected = 1 if args.same_cell else 2
    if len(args.layouts) != expected:
        parser.error(f"give {expected} layouts")
    try:
        names = read_layer_names(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL layer map: {error}")
        return 1

    if args.move_one_cell or args.add_shape:
        try:
            if args.move_one_cell:
                move_one_cell(*args.layouts, names, args.cell[0] if args.cell else None)
            else:
                add_shape(args.add_shape, *args.layouts, names)
        except (OSError, RuntimeError, ValueError) as error:
            print(f"FAIL {args.layouts[0]}: {error}")
            return 1
        return 0

    try:
        if args.same_cell:
            path_a = args.layouts[0]
            cell_name, path_b = args.same_cell
            layout_a = read_layout(path_a)
            root_a = layout_a.cell(cell_name)
            if root_a is None:
                raise ValueError(f"{path_a} has no cell {cell_name}")
            sources = [f"{cell_name} of {path_a}", f"the top of {path_b}"]
        else:
            path_a, path_b = args.layouts
            layout_a = read_layout(path_a)
            root_a = single_top(layout_a, path_a)
            sources = [path_a, path_b]
        layout_b = read_layout(path_b)
        root_b = single_top(layout_b, path_b)
        if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
            raise ValueError(f"database units differ, {layout_a.dbu} and {layout_b.dbu} um")
        for name in args.cell:
            if layout_a.cell(name) is None:
                raise ValueError(f"{path_a} has no cell {name}")
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    differs = compare(layout_a, root_a, layout_b, root_b)
    top = root_a.name
    cells = [top]
    cells += sorted({layout_a.cell(index).name for index in root_a.each_child_cell()
                     if layout_a.cell(index).child_cells()})
    cells += [name for name in args.cell if name not in cells]

    layers = drawn_layers(layout_a, root_a) | drawn_layers(layout_b, root_b)
    rows = []
    for layer in sorted(layers):
        name = names.get(layer, UNNAMED)
        row = [f"{layer[0]}/{layer[1]}", name, layer_class(names.get(layer)), "yes" if layer in differs[top] else "no"]
        for cell in cells[1:]:
            below = layout_a.cell(cell)
            index = layout_a.find_layer(*layer)
            if layer in differs.get(cell, set()):
                row.append("yes")
            elif below and index is not None and not below.bbox(index).empty():
                row.append("no")
            else:
                row.append("")
        rows.append(row)
    if args.output:
        write_table(args.output, sources, rows, cells)

    failed = False
    if args.same_cell:
        digest_a = digest(layout_a, root_a)
        digest_b = digest(layout_b, root_b)
        print(f"digest {cell_name} of {path_a}: {digest_a}")
        print(f"digest {root_b.name} of {path_b}: {digest_b}")
        if digest_a == digest_b and not differs[top]:
            print(f"PASS {cell_name}: equal to the top of {path_b}")
        else:
            detail = listing(differs[top], names) if differs[top] else "no layer found to differ"
            print(f"FAIL {cell_name}: not equal to the top of {path_b} ({detail})")
            failed = True
        return 1 if failed else 0

    for layer in sorted(differs[top]):
        if layer_class(names.get(layer)) == "base":
            inside = ", ".join(cell for cell in cells if layer in differs.get(cell, set()))
            print(f"FAIL {layer[0]}/{layer[1]}: base layer differs in {inside} ({names.get(layer, UNNAMED)})")
    for cell in cells:
        if cell not in differs:
            print(f"FAIL {cell}: not placed in both layouts")
            failed = True
            continue
        base = {layer for layer in differs[cell] if layer_class(names.get(layer)) == "base"}
        metal = differs[cell] - base
        if base:
            line = f"FAIL {cell}: {len(base)} base layers differ"
            if metal:
                line += f", besides {len(metal)} metal and via layers ({listing(metal, names)})"
            print(line)
            failed = True
        elif metal:
            print(f"PASS {cell}: only metal and via layers differ ({listing(metal, names)})")
        else:
            print(f"PASS {cell}: no layer differs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
