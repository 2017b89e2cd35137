"""Unit picture of the routed top."""

import argparse
import collections
import os
import struct
import zlib

import klayout.db as kdb
import klayout.lay as lay
import odb

# Fill and frame colours, drawn bottom to top
CLASSES = [
    ("engine", 0xd4d4d4, 0xa0a0a0),
    ("sram", 0x5f6b78, 0x2e343b),
    ("other", 0xa8a8a8, 0xa8a8a8),
    ("u_apb", 0x9650c8, 0x9650c8),
    ("u_header", 0x28b43c, 0x28b43c),
    ("u_dispatch", 0x3c78dc, 0x3c78dc),
    ("u_collect", 0xf0aa1e, 0xf0aa1e),
    ("u_passthru", 0x1e1e1e, 0x1e1e1e),
]
UNITS = [name for name, _, _ in CLASSES if name.startswith("u_")]
SKIPPED = {"CORE_SPACER", "CORE_WELLTAP"}


def read_block(path):
    # Check the file first, since the reader aborts the whole process on a missing one
    if not os.path.isfile(path):
        raise SystemExit(f"picture: no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise SystemExit(f"picture: cannot read {path}")
    return database.getChip().getBlock()


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "/"):
            return unit
    return "other"


def label_png(path, comment):
    with open(path, "rb") as handle:
        data = handle.read()
    body = b"tEXt" + b"Comment\x00" + comment.encode()
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    # The header chunk is 8 + 25 bytes long, and the comment goes straight after it
    with open(path, "wb") as handle:
        handle.write(data[:33] + chunk + data[33:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="routed top database (6_final.odb)")
    parser.add_argument("engine", help="routed engine database, for the SRAM places")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=560, help="picture width in pixels")
    args = parser.parse_args()

    # Read both levels
    top = read_block(args.top)
    engine = read_block(args.engine)
    srams = [inst.getBBox() for inst in engine.getInsts() if inst.getMaster().isBlock()]
    if not srams:
        raise SystemExit(f"picture: no SRAM macros in {args.engine}")
    print(f"picture: {len(srams)} SRAMs in each engine, from {args.engine}")

    # Set up one layer for each class
    layout = kdb.Layout()
    layout.dbu = 1.0 / top.getDbUnitsPerMicron()
    cell = layout.create_cell("pf_cluster")
    layers = {name: layout.layer(number, 0) for number, (name, _, _) in enumerate(CLASSES, 1)}

    # Draw the engines with their SRAMs moved into place
    engines = 0
    for inst in top.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        cell.shapes(layers["engine"]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        transform = inst.getTransform()
        for sram in srams:
            corners = [odb.Point(sram.xMin(), sram.yMin()), odb.Point(sram.xMax(), sram.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.x() for corner in corners]
            ys = [corner.y() for corner in corners]
            cell.shapes(layers["sram"]).insert(kdb.Box(min(xs), min(ys), max(xs), max(ys)))
        engines += 1
    if engines != 8:
        raise SystemExit(f"picture: {engines} engines in {args.top}, expected 8")

    # Draw the top's cells by the unit that their name starts with
    counts = collections.Counter()
    for inst in top.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in SKIPPED:
            continue
        unit = unit_of(inst.getName())
        box = inst.getBBox()
        cell.shapes(layers[unit]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        counts[unit] += 1
    missing = [unit for unit in UNITS if not counts[unit]]
    if missing:
        raise SystemExit(f"picture: no cells of {', '.join(missing)} in {args.top}")
    print("picture: " + ", ".join(f"{name} {counts[name]}" for name, _, _ in CLASSES if counts[name]))

    # Colour the layers and frame the die
    die = top.getDieArea()
    frame = layout.layer(len(CLASSES) + 1, 0)
    cell.shapes(frame).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = {number: (fill, edge) for number, (_, fill, edge) in enumerate(CLASSES, 1)}
    for properties in view.each_layer():
        fill, edge = styles.get(properties.source_layer, (0x404040, 0x404040))
        properties.dither_pattern = 0 if properties.source_layer in styles else 1
        properties.fill_color = fill
        properties.frame_color = edge

    # Save a small picture with the die's proportions
    margin = top.getDbUnitsPerMicron()
    shown = kdb.Box(die.xMin() - margin, die.yMin() - margin, die.xMax() + margin, die.yMax() + margin)
    view.zoom_box(shown.to_dtype(layout.dbu))
    height = round(args.width * shown.height() / shown.width())
    view.save_image(args.png, args.width, height)
    label_png(args.png, f"Generated by flow/cluster/picture_floorplan.py from {args.top}")
    print(f"picture: written to {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
