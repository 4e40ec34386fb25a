"""Placement picture of a layout, with every macro outlined and labelled by unit."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Macro labels by instance name
MACRO_UNITS = [
    (r"u_tap/g_bank\[(\d+)\]\.u_bank/u_ram/u_macro", "S", "slot memory"),
    (r"u_tap/u_map_page(\d+)/u_macro", "M", "tap map"),
    (r"u_generator/u_submap/u_macro", "U", "substitution map"),
    (r"u_generator/g_state\[(\d+)\]\.u_genstate/u_macro", "G", "generator state"),
    (r"g_lane\[(\d+)\]\.u_lane/u_chkstate/u_macro", "C", "checker state"),
    (r"g_pair\[(\d+)\]\.u_errcount/u_errram/u_macro", "E", "error counts"),
]

# Filler, decap and tap cells are left out, so that free space stays white.
PHYSICAL_CLASSES = {"SPACER", "WELLTAP"}

# Spare cells are drawn larger than they are, so that a group shows at 600 px
SPARE_PREFIX = "spare_"
SPARE_GROWTH_UM = 0.5

# Layers and their colours, drawn bottom to top. The labels' frame makes them
# bold in the large picture only, because at 300 px it blurs them.
DIE, CELLS, SPARES, MACROS, LABELS, NAMES, USED = range(7)
STYLE = {
    DIE: dict(fill=0xFFFFFF, frame=0x202020, dither=1, width=2),
    CELLS: dict(fill=0xB4CCE4, frame=0xB4CCE4, dither=0, width=0),
    SPARES: dict(fill=0xD06000, frame=0xD06000, dither=0, width=0),
    MACROS: dict(fill=0xFFF8EC, frame=0xB01818, dither=0, width=2),
    LABELS: dict(fill=0xB01818, frame=0xB01818, dither=0, width=1),
    NAMES: dict(fill=0x202020, frame=0x202020, dither=0, width=0),
    USED: dict(fill=0x008030, frame=0x008030, dither=0, width=0),
}

# Spares that a patch list wires are drawn larger still, in green, over the
# rest
USED_GROWTH_UM = 1.5
SMALL_STYLE = {**STYLE, LABELS: dict(STYLE[LABELS], width=0)}

GENERATOR = "flow/scripts/place_picture.py"


def fail(message):
    sys.exit(f"{Path(sys.argv[0]).stem}: {message}")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef_sizes(paths):
    """Size (um) and class of every LEF macro."""
    macros = {}
    for path in paths:
        name = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": [], "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = [w for w in words[1:] if w != ";"]
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    missing = [name for name, macro in macros.items() if macro["size"] is None]
    if missing:
        fail(f"no SIZE for LEF macro(s) {', '.join(missing)}")
    return macros


def read_def(path):
    """Units, die box and placed components of a DEF, up to END COMPONENTS."""
    units = die = None
    components = []
    statement = []
    in_components = False
    with open_text(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        fail(f"only a rectangular DIEAREA is drawn: {line.strip()}")
                    die = db.Box(*numbers)
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] == ";":
                components.append(parse_component(statement))
                statement = []
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not components:
        fail(f"{path} has no COMPONENTS")
    return units, die, components


def parse_component(words):
    if words[0] != "-" or len(words) < 3:
        fail(f"unparsed component: {' '.join(words)}")
    name = words[1].replace("\\", "")
    master = words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = words[index + 2], words[index + 3], words[index + 5]
            return name, master, (int(x), int(y)), orient
    return name, master, None, None


def unit_label(name):
    for pattern, prefix, unit in MACRO_UNITS:
        match = re.fullmatch(pattern, name)
        if match:
            return prefix + "".join(match.groups()), unit
    return None


def text_region(text, height, dbu):
    """Text as polygons, with its capital height in database units."""
    generator = db.TextGenerator.default_generator()
    capital = generator.text("H", dbu, 1.0).bbox().height()
    return generator.text(text, dbu, height / capital)


def label_macro(shapes_label, shapes_name, box, label, unit, label_height, name_height, dbu):
    """Short label across the top of a macro, unit name below it in two lines
    turned to read upwards."""
    margin = box.width() // 12
    text = text_region(label, label_height, dbu)
    text.move(box.center().x - text.bbox().center().x, box.top - margin - text.bbox().top)
    shapes_label.insert(text)
    if name_height == 0:
        return
    lines = unit.split(" ", 1)
    column = db.Region()
    for index, line in enumerate(lines):
        row = text_region(line, name_height, dbu)
        row.move(0, -index * round(name_height * 1.5))
        column += row
    column.transform(db.Trans(db.Trans.R90))
    top = box.top - 2 * margin - label_height - margin
    column.move(box.center().x - column.bbox().center().x, top - column.bbox().top)
    if column.bbox().bottom < box.bottom + margin:
        fail(f"unit name '{unit}' does not fit macro {label}")
    shapes_name.insert(column)


def new_layout(units, styles):
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    return layout, {key: top.shapes(layout.layer(key, 0)) for key in styles}


def cell_boxes(units, components, lefs):
    """Boxes of the placed macros, spare cells and other standard cells, each
    as (name, box), without filler, decap and tap cells."""
    macros, spares, cells = [], [], []
    unknown = set()
    for name, master, origin, orient in components:
        if master not in lefs:
            unknown.add(master)
            continue
        lef = lefs[master]
        if "BLOCK" not in lef["class"] and PHYSICAL_CLASSES & set(lef["class"]):
            continue
        if origin is None:
            fail(f"component {name} is not placed")
        width, height = (round(size * units) for size in lef["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(origin[0], origin[1], origin[0] + width, origin[1] + height)
        if "BLOCK" in lef["class"]:
            macros.append((name, box))
        elif name.startswith(SPARE_PREFIX):
            spares.append((name, box))
        else:
            cells.append((name, box))
    if unknown:
        names = sorted(unknown)
        fail(f"no LEF macro for {len(names)} masters: {', '.join(names[:8])}{', ...' if len(names) > 8 else ''}")
    if not macros:
        fail("the DEF has no block macros")
    return macros, spares, cells


def label_macros(macros, shapes_label, shapes_name, dbu):
    """Unit labels of the macros, and their unit names where shapes_name is
    given"""
    labelled = {}
    for name, box in macros:
        found = unit_label(name)
        if found is None:
            fail(f"macro {name} matches no unit in the label table")
        if found[0] in labelled:
            fail(f"label {found[0]} is given to {labelled[found[0]]} and {name}")
        labelled[found[0]] = name

    # One text size for all, set by the narrowest and the shortest macro
    narrowest = min(box.width() for _, box in macros)
    shortest = min(box.height() for _, box in macros)
    label_height = round(narrowest * 0.5)
    name_height = 0
    if shapes_name is not None:
        longest = max(text_region(word, 1000, dbu).bbox().width() / 1000
                      for _, _, unit in MACRO_UNITS for word in unit.split())
        name_height = round(min(narrowest * 0.26, (shortest - label_height - narrowest * 5 / 12) / longest))
    for name, box in macros:
        label, unit = unit_label(name)
        label_macro(shapes_label, shapes_name, box, label, unit, label_height, name_height, dbu)


def read_used(path):
    """Spares that a patch list names, from its column 'spare'"""
    header = None
    used = set()
    with open_text(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if "spare" not in header:
                    fail(f"{path} has no column spare")
                continue
            used.add(fields[header.index("spare")])
    if not used:
        fail(f"{path} names no spare")
    return used


def build_layout(units, die, components, lefs, unit_names, used=frozenset()):
    layout, shapes = new_layout(units, STYLE)
    shapes[DIE].insert(die)
    macros, spares, cells = cell_boxes(units, components, lefs)
    growth = round(SPARE_GROWTH_UM * units)
    used_growth = round(USED_GROWTH_UM * units)
    drawn = set()
    for name, box in spares:
        if name in used:
            shapes[USED].insert(box.enlarged(used_growth, used_growth))
            drawn.add(name)
        else:
            shapes[SPARES].insert(box.enlarged(growth, growth))
    if used - drawn:
        fail(f"{len(used - drawn)} spares of the patch list are not in the DEF, such as {sorted(used - drawn)[0]}")
    for _, box in cells:
        shapes[CELLS].insert(box)
    for _, box in macros:
        shapes[MACROS].insert(box)
    label_macros(macros, shapes[LABELS], shapes[NAMES] if unit_names else None, layout.dbu)
    return layout, len(macros), len(cells)


def save_picture(layout, target, path, width, styles, generator):
    """PNG of the target box, width pixels wide, with the layers drawn in the
    order of styles"""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for key, style in styles.items():
        properties = lay.LayerProperties()
        properties.source = f"{key}/0@1"
        properties.fill_color = style["fill"]
        properties.frame_color = style["frame"]
        properties.dither_pattern = style["dither"]
        properties.width = style["width"]
        view.insert_layer(view.end_layers(), properties)
    height = round(width * target.height() / target.width())
    view.save_image_with_options(path, width, height, 0, 3, 0, target.to_dtype(layout.dbu), False)
    mark_generator(path, generator)


def mark_generator(path, generator):
    """Name the generating script in a PNG text chunk after the header chunk."""
    with open(path, "rb") as png:
        data = png.read()
    body = b"tEXt" + b"Software\0" + generator.encode()
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    with open(path, "wb") as png:
        png.write(data[:header_end] + chunk + data[header_end:])


def die_view(die):
    margin = die.width() // 60
    return die.enlarged(margin, margin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--png", required=True, help="picture with labels and unit names")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--small-png", help="small copy, with the short labels only")
    parser.add_argument("--small-width", type=int, default=300)
    parser.add_argument("--used", help="patch list whose spares are drawn as used")
    args = parser.parse_args()

    lefs = read_lef_sizes(args.lef)
    units, die, components = read_def(args.def_file)
    used = read_used(args.used) if args.used else frozenset()

    layout, macro_count, cell_count = build_layout(units, die, components, lefs, True, used)
    save_picture(layout, die_view(die), args.png, args.width, STYLE, GENERATOR)
    print(f"place_picture: {args.png}, {macro_count} macros and {cell_count} standard cells")

    if args.small_png:
        layout, _, _ = build_layout(units, die, components, lefs, False, used)
        save_picture(layout, die_view(die), args.small_png, args.small_width, SMALL_STYLE, GENERATOR)
        print(f"place_picture: {args.small_png}")


if __name__ == "__main__":
    main()
