#!/usr/bin/env python3
"""Picture of a routed layout from its GDS."""

import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Labels of the macros placed in the drawn cell, by instance name. The column
# store's macro index follows the floorplan's order x, y, f, low half first.
MACRO_LABELS = [
    (r"u_ingress\.", "ingress FIFO"),
    (r"u_egress\.", "egress FIFO"),
    (r"u_store\.g_macro\[[01]\]", "x (bits)"),
    (r"u_store\.g_macro\[[23]\]", "y (hard read)"),
    (r"u_store\.g_macro\[[45]\]", "f (flags)"),
]

# Logic that fills the widest gap between macro columns, by design
GAP_LABELS = {"ldpc_engine": ["rotators", "and scorers"]}

# Drawing styles from the bottom up: fill, frame, solid fill, frame width
STYLES = {
    "die": (0xfbfbfa, 0x555555, True, 1),
    "signal": (0xb3b8c1, 0xb3b8c1, True, 1),
    "partition_signal": (0xa6b6cf, 0xa6b6cf, True, 1),
    "power": (0xf4d2d2, 0xf4d2d2, True, 1),
    "macro": (0xf4d59e, 0x9a6418, True, 1),
    "partition": (0x1d4f91, 0x1d4f91, False, 2),
    "spare": (0xd62728, 0xd62728, True, 1),
    "pin": (0x0d7a55, 0x0d7a55, True, 1),
    "halo": (0xffffff, 0xffffff, True, 1),
    "text": (0x1e1e1e, 0x1e1e1e, True, 1),
}

PIN_DATATYPE = 251
SPARE_PREFIX = "spare_"
BOUNDARY = (235, 0)


def layer_name(number):
    return "M1" if number == 19 else f"M{number // 10}"


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def split_routing(shapes, number, stripe_min, rail_min):
    shapes.merged_semantics = False
    wires = shapes.with_bbox_min(stripe_min, None, True)
    # Take the M2 rails of the rows out, because they are power although as narrow as a wire
    if number == 20:
        wires = wires.with_bbox_width(rail_min, None, True)
    stripes = shapes.with_bbox_min(stripe_min, None, False).with_bbox_max(rail_min // 2, None, False)
    return wires, stripes


def text_region(string, height, dbu):
    generator = db.TextGenerator.default_generator()
    return generator.text(string, dbu, height / generator.dheight())


def place_text(region, centre, rotate, dbu):
    turned = region.transformed(db.ICplxTrans(1.0, 90 if rotate else 0, False, 0, 0))
    box = turned.bbox()
    return turned.moved(db.Vector(int(centre.x / dbu) - box.center().x, int(centre.y / dbu) - box.center().y))


def note_generator(path, source):
    with open(path, "rb") as png:
        data = png.read()
    text = f"Comment\0Drawn by flow/ldpc_engine/picture.py from {source}".encode("latin-1")
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
    # Put the note right after the 8-byte signature and the 25-byte header chunk
    with open(path, "wb") as png:
        png.write(data[:33] + chunk + data[33:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="layout to draw")
    parser.add_argument("--lef", action="append", default=[], help="LEF giving the size of macros without layout")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--show", default="20,30,40,50,60", help="GDS layers drawn as signal routing")
    parser.add_argument("--power", default="50,60", help="GDS layers whose power stripes are drawn")
    parser.add_argument("--width", type=int, default=400, help="picture width in pixels")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.dbbox()
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is not None and not top.shapes(boundary).is_empty():
        die = top.dbbox_per_layer(boundary)
    print(f"picture: read {args.gds}, {top.name} {die.width():.2f} x {die.height():.2f} um")

    # Scale the die into the picture, leaving room for pins and their labels
    text_px = 11
    margin_px = 2 * text_px + 6
    um_per_px = die.width() / (args.width - 2 * margin_px)
    text_height = text_px * um_per_px
    margin = margin_px * um_per_px

    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell(top.name)
    layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(STYLES)}
    canvas.shapes(layers["die"]).insert(die.to_itype(dbu))

    # Find the partitions, the blocks placed in the drawn cell
    partitions = []
    for instance in top.each_inst():
        child = instance.cell
        if child.is_empty() or child.dbbox().area() < 100.0:
            continue
        outline = instance.dcplx_trans * child.dbbox()
        canvas.shapes(layers["partition"]).insert(outline.to_itype(dbu))
        partitions.append((str(instance.property(1) or child.name), instance))
    print(f"picture: {len(partitions)} partitions")

    # Split each routing layer into signal wires and power stripes, the
    # partitions' wires apart from the drawn cell's own
    stripe_min = int(round(0.1 / dbu))
    rail_min = int(round(10.0 / dbu))
    signal_layers = [int(number) for number in args.show.split(",") if number]
    power_layers = [int(number) for number in args.power.split(",") if number]
    partition_cells = sorted({instance.cell_index for _, instance in partitions})
    for number in sorted(set(signal_layers) | set(power_layers)):
        index = layout.find_layer(number, 0)
        if index is None:
            sys.exit(f"picture: no layer {number}/0 in {args.gds}")
        own = top.begin_shapes_rec(index)
        own.unselect_cells(partition_cells)
        wires, stripes = split_routing(db.Region(own), number, stripe_min, rail_min)
        inside = db.Region()
        for cell_index in partition_cells:
            cell_wires, cell_stripes = split_routing(
                db.Region(layout.cell(cell_index).begin_shapes_rec(index)), number, stripe_min, rail_min)
            for _, instance in partitions:
                if instance.cell_index == cell_index:
                    inside.insert(cell_wires.transformed(instance.cplx_trans))
                    stripes.insert(cell_stripes.transformed(instance.cplx_trans))
        if number in signal_layers:
            canvas.shapes(layers["signal"]).insert(wires)
            canvas.shapes(layers["partition_signal"]).insert(inside)
            print(f"picture: {layer_name(number)} {wires.count() + inside.count()} signal shapes")
        if number not in power_layers:
            continue

        # Draw each stripe as a line under a pixel wide, so that the grid stays light
        stripe_width = int(round(0.6 * um_per_px / dbu))
        for polygon in stripes.each():
            box = polygon.bbox()
            if box.width() > box.height():
                middle = box.center().y
                line = db.Box(box.left, middle - stripe_width // 2, box.right, middle + stripe_width // 2)
            else:
                middle = box.center().x
                line = db.Box(middle - stripe_width // 2, box.bottom, middle + stripe_width // 2, box.top)
            canvas.shapes(layers["power"]).insert(line)
        print(f"picture: {layer_name(number)} {stripes.count()} power stripes")

    # Fill the outlines of the macros without layout from their LEF size
    sizes = macro_sizes(args.lef)
    empty = [cell.cell_index() for cell in layout.each_cell() if cell.is_empty()]
    labelled = {}
    instances = top.begin_instances_rec()
    instances.targets = empty
    while empty and not instances.at_end():
        cell = instances.inst_cell()
        if cell.name not in sizes:
            sys.exit(f"picture: no LEF gives the size of {cell.name}")
        width, height = sizes[cell.name]
        outline = (instances.dtrans() * instances.inst_dtrans() * db.DBox(0, 0, width, height)).to_itype(dbu)
        canvas.shapes(layers["macro"]).insert(outline)
        if not instances.path():
            name = str(instances.current_inst_element().inst().property(1) or "")
            for pattern, label in MACRO_LABELS:
                if re.match(pattern, name):
                    labelled.setdefault(label, db.Region()).insert(outline)
        instances.next()
    print(f"picture: {canvas.shapes(layers['macro']).size()} macros")

    # Mark the spare groups, in the drawn cell and in its partitions, each at
    # least three pixels across so that they stay visible
    spares = db.Region()
    instances = top.begin_instances_rec()
    while not instances.at_end():
        name = str(instances.current_inst_element().inst().property(1) or "")
        if name.startswith(SPARE_PREFIX):
            spares.insert((instances.dtrans() * instances.inst_dtrans() * instances.inst_cell().dbbox()).to_itype(dbu))
        instances.next()
    join = int(round(1.0 / dbu))
    least = 3.0 * um_per_px
    groups = 0
    for group in spares.sized(join).merged().sized(-join).each():
        box = group.bbox().to_dtype(dbu)
        grow_x = max(0.0, least - box.width()) / 2
        grow_y = max(0.0, least - box.height()) / 2
        canvas.shapes(layers["spare"]).insert(box.enlarged(grow_x, grow_y).to_itype(dbu))
        groups += 1
    print(f"picture: {spares.count()} spare cells in {groups} groups")

    # Mark each signal pin on the die edge with a tick outside it
    tick = 4 * um_per_px
    half = 0.5 * um_per_px
    sides = {"west": [], "east": [], "south": [], "north": []}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE or info.layer not in signal_layers:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if min(box.width(), box.height()) >= stripe_min * dbu:
                continue
            name = str(shape.property(1) or "")
            centre = box.center()
            if box.left <= die.left + 0.01:
                mark = db.DBox(die.left - tick, centre.y - half, die.left, centre.y + half)
                sides["west"].append((name, centre.y))
            elif box.right >= die.right - 0.01:
                mark = db.DBox(die.right, centre.y - half, die.right + tick, centre.y + half)
                sides["east"].append((name, centre.y))
            elif box.bottom <= die.bottom + 0.01:
                mark = db.DBox(centre.x - half, die.bottom - tick, centre.x + half, die.bottom)
                sides["south"].append((name, centre.x))
            elif box.top >= die.top - 0.01:
                mark = db.DBox(centre.x - half, die.top, centre.x + half, die.top + tick)
                sides["north"].append((name, centre.x))
            else:
                continue
            canvas.shapes(layers["pin"]).insert(mark.to_itype(dbu))

    # Name each pin side by its largest groups of ports. A bus keeps its own
    # name, and ports that share a first word (s_axis_*, bist_*) go under it.
    texts = db.Region()
    for side, pins in sides.items():
        if not pins:
            continue
        families = {}
        for name, _ in pins:
            base = re.sub(r"\[\d+\]$", "", name)
            words = base.split("_")
            prefix = "_".join(words[:2]) if len(words[0]) == 1 and len(words) > 1 else words[0]
            families.setdefault(prefix, []).append(base)
        groups = {}
        for prefix, bases in families.items():
            groups[bases[0] if len(set(bases)) == 1 else prefix] = len(bases)
        largest = sorted(groups, key=lambda group: -groups[group])
        label = ", ".join(group for group in largest[:3] if groups[group] >= 0.05 * len(pins))
        print(f"picture: {side} pins {len(pins)}: " + ", ".join(f"{group} {groups[group]}" for group in sorted(groups)))
        positions = [position for _, position in pins]
        along = 0.5 * (min(positions) + max(positions))
        away = tick + 0.7 * text_height
        centre = {
            "west": db.DPoint(die.left - away, along),
            "east": db.DPoint(die.right + away, along),
            "south": db.DPoint(along, die.bottom - away),
            "north": db.DPoint(along, die.top + away),
        }[side]
        texts.insert(place_text(text_region(label, text_height, dbu), centre, side in ("west", "east"), dbu))

    # Label the partitions and each group of neighbouring macros
    for name, instance in partitions:
        centre = (instance.dcplx_trans * instance.cell.dbbox()).center()
        texts.insert(place_text(text_region(name, text_height, dbu), centre, False, dbu))
    gap = int(round(3.0 / dbu))
    for label, region in labelled.items():
        for group in region.sized(gap).merged().sized(-gap).each():
            box = group.bbox().to_dtype(dbu)
            texts.insert(place_text(text_region(label, text_height, dbu), box.center(), box.height() > box.width(), dbu))

    # Label the logic in the widest gap between macro columns
    if top.name in GAP_LABELS and labelled:
        boxes = sorted((polygon.bbox().to_dtype(dbu) for region in labelled.values() for polygon in region.each()),
                       key=lambda box: box.left)
        left, right = max(zip(boxes, boxes[1:]), key=lambda pair: pair[1].left - pair[0].right)
        lines = GAP_LABELS[top.name]
        for row, line in enumerate(lines):
            y = die.center().y + (0.5 * (len(lines) - 1) - row) * 1.4 * text_height
            middle = db.DPoint(0.5 * (left.right + right.left), y)
            texts.insert(place_text(text_region(line, text_height, dbu), middle, False, dbu))

    # Add a legend below the die, in rows that fit the picture
    shown = "-".join(layer_name(number) for number in (min(signal_layers), max(signal_layers)))
    powered = "/".join(layer_name(number) for number in power_layers)
    entries = [(["signal"], f"signal {shown}"), (["power"], f"power {powered}"), (["macro"], "macro")]
    if partitions:
        entries.append((["partition_signal", "partition"], "partition"))
    if groups:
        entries.append((["spare"], "spare group"))
    entries.append((["pin"], "pin"))
    legend_height = 0.8 * text_height
    row_pitch = 1.6 * legend_height
    x = die.left
    y = die.bottom - margin - 0.5 * row_pitch
    for styles, label in entries:
        words = text_region(label, legend_height, dbu)
        words_width = words.bbox().width() * dbu
        width = 1.5 * legend_height + words_width
        if x + width > die.right + margin - tick and x > die.left:
            x = die.left
            y -= row_pitch
        swatch = db.DBox(x, y - 0.5 * legend_height, x + legend_height, y + 0.5 * legend_height)
        for style in styles:
            canvas.shapes(layers[style]).insert(swatch.to_itype(dbu))
        texts.insert(place_text(words, db.DPoint(x + 1.5 * legend_height + 0.5 * words_width, y), False, dbu))
        x += width + 2 * legend_height
    bottom = y - row_pitch

    # Set every label on a white halo
    halo = int(round(1.2 * um_per_px / dbu))
    canvas.shapes(layers["halo"]).insert(texts.sized(halo))
    canvas.shapes(layers["text"]).insert(texts)

    # Draw the layers in order, the last on top, with three samples a pixel
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(picture, False)
    view.clear_layers()
    for index, (fill, frame, solid, frame_width) in enumerate(STYLES.values()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if solid else 1
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area = die.enlarged(margin, margin)
    area = db.DBox(area.left, bottom, area.right, area.top)
    height = int(round(args.width * area.height() / area.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, area, False)
    note_generator(args.out, os.path.basename(args.gds))
    print(f"picture: wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
