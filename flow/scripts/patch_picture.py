"""Picture of the hold patch: the routed wires of the nets that it changed, over the final layout."""

import argparse
import csv

import klayout.db as db

from place_picture import (cell_boxes, fail, label_macros, new_layout, open_text, read_def, read_lef_sizes,
                           save_picture, text_region)

GENERATOR = "flow/scripts/patch_picture.py"


def solid(colour):
    return dict(fill=colour, frame=colour, dither=0, width=0)


# Layers and their colours, drawn bottom to top
DIE, CELLS, MACROS, LABELS, WINDOW, TIE, LOAD, BUFFER, PAIR, SPARES, PORTS, TEXT = range(12)
STYLE = {
    DIE: dict(fill=0xFFFFFF, frame=0x202020, dither=1, width=2),
    CELLS: solid(0xE2E8EF),
    MACROS: dict(fill=0xF8F8F8, frame=0x9A9A9A, dither=0, width=1),
    LABELS: solid(0xC4C4C4),
    WINDOW: dict(fill=0x505050, frame=0x505050, dither=1, width=1),
    TIE: solid(0x2E9D4A),
    LOAD: solid(0xE06A00),
    BUFFER: solid(0x1A5FC4),
    PAIR: solid(0x9C27B0),
    SPARES: dict(fill=0x000000, frame=0x000000, dither=1, width=2),
    PORTS: solid(0xC62828),
    TEXT: solid(0x202020),
}
USES = {"buffer": BUFFER, "pair": PAIR, "load": LOAD}

# Sizes on the picture, in pixels. Wires and vias are drawn wider than they
# are, because a 20 nm wire is a tenth of a pixel on the whole die.
WIRE_PX = 2
VIA_PX = 4
SPARE_RING_PX = 4
PORT_PX = 7
MARGIN_PX = 14

# Statement words of the DEF's routing
WIRINGS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_patch(path):
    """Rows of the patch list, after its comments"""
    with open_text(path) as source:
        lines = [line for line in source if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    missing = {"input", "use", "net", "spare", "spare2", "new_net"} - set(reader.fieldnames or [])
    if missing:
        fail(f"{path} has no column {', '.join(sorted(missing))}")
    rows = list(reader)
    for row in rows:
        if None in row or None in row.values():
            fail(f"{path}: unreadable row for {row['input']}")
        if row["use"] not in USES:
            fail(f"{path}: {row['input']} has use {row['use']}, not one of {', '.join(USES)}")
    if not rows:
        fail(f"{path} lists no change")
    return rows


def tie_net(spare):
    """Tie net of a spare's group: spare_l029_bufx2_0 is tied by spare_l029_tie_lo."""
    parts = spare.rsplit("_", 2)
    if len(parts) != 3 or not parts[0].startswith("spare_"):
        fail(f"{spare} is not named as a spare of a group")
    return parts[0] + "_tie_lo"


def patched_nets(rows):
    """Layer of each net that the patch changed, by its use. A net that two
    rows name keeps the first row's use."""
    nets = {}
    for row in rows:
        layer = USES[row["use"]]
        nets.setdefault(row["net"], layer)
        if row["use"] != "load":
            nets.setdefault(row["new_net"], layer)
        if row["use"] == "pair":
            nets.setdefault(row["new_net"] + "_inv", layer)
        for spare in used_spares([row]):
            nets.setdefault(tie_net(spare), TIE)
    return nets


def used_spares(rows):
    return [spare for row in rows for spare in (row["spare"], row["spare2"]) if spare != "-"]


def read_routing(path, ports, nets):
    """Places of the named ports, and the wires of the named nets, from the
    DEF's PINS and NETS sections"""
    places, wires = {}, {}
    section = None
    statement = []
    inside = keep = False
    with open_text(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("PINS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if section == "NETS":
                    break
                section = None
                continue
            if not inside:
                if words[0] != "-" or len(words) < 2:
                    fail(f"unparsed line in {section}: {line.strip()}")
                name = words[1].replace("\\", "")
                keep = name in (ports if section == "PINS" else nets)
                inside = True
            if keep:
                statement += words
            if words[-1] == ";":
                if keep and section == "PINS":
                    places[name] = port_place(name, statement)
                elif keep:
                    wires[name] = parse_wires(name, statement)
                inside = keep = False
                statement = []
    for kind, wanted, found in (("port", ports, places), ("net", nets, wires)):
        missing = sorted(set(wanted) - set(found))
        if missing:
            fail(f"{path} has no {kind} {', '.join(missing[:8])}{', ...' if len(missing) > 8 else ''}"
                 f" ({len(missing)} of {len(wanted)})")
    return places, wires


def port_place(name, words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return int(words[index + 2]), int(words[index + 3])
    fail(f"port {name} is not placed")


def parse_wires(name, words):
    """Centre-line segments, vias and patches of a net's routing, in DEF
    units"""
    segments, vias, patches = [], [], []
    wiring = virtual = rect = False
    last = None
    index = 0
    try:
        while index < len(words):
            word = words[index]
            index += 1
            if word == "+":
                wiring = words[index] in WIRINGS
                index += 2 if wiring else 1
                last = None
            elif not wiring or word == ";":
                continue
            elif word == "NEW":
                index += 1
                last = None
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif word == "TAPER":
                continue
            elif word == "VIRTUAL":
                virtual = True
            elif word == "RECT":
                rect = True
            elif word == "(":
                end = words.index(")", index)
                values = words[index:end]
                index = end + 1
                if rect:
                    left, bottom, right, top = (int(value) for value in values)
                    patches.append(db.Box(last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
                    rect = False
                    continue
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and not virtual and (x, y) != last:
                    segments.append((last, (x, y)))
                last = (x, y)
                virtual = False
            elif word in ORIENTS:
                continue
            elif last is not None:
                vias.append(last)
            else:
                raise ValueError(word)
    except (ValueError, IndexError, TypeError):
        fail(f"unparsed routing of net {name}: {' '.join(words[max(0, index - 8):index + 4])}")
    return segments, vias, patches


def port_marker(place, die, size):
    """Triangle outside the die, its tip on the port's edge, pointing in"""
    x, y = place
    edges = {"W": x - die.left, "E": die.right - x, "S": y - die.bottom, "N": die.top - y}
    edge = min(edges, key=edges.get)
    tip = {"W": (die.left, y), "E": (die.right, y), "S": (x, die.bottom), "N": (x, die.top)}[edge]
    return triangle(tip, edge, size)


def triangle(tip, side, size):
    """Triangle pointing from the given side to its tip"""
    x, y = tip
    half = size // 2
    points = {
        "W": [(x - size, y - half), (x - size, y + half)],
        "E": [(x + size, y + half), (x + size, y - half)],
        "S": [(x + half, y - size), (x - half, y - size)],
        "N": [(x - half, y + size), (x + half, y + size)],
    }[side]
    return db.Polygon([db.Point(*point) for point in [tip] + points])


def wire_path(start, end, width):
    return db.Path([db.Point(*start), db.Point(*end)], width, width // 2, width // 2)


def draw_picture(picture, path, height):
    """One picture of the window (a box in DEF units), height pixels tall"""
    units, die, window = picture["units"], picture["die"], picture["window"]
    text_px = max(9, height // 100)
    title_band_px = 3 * text_px
    pixel = window.height() / (height - 2 * MARGIN_PX - title_band_px)
    layout, shapes = new_layout(units, STYLE)

    # Cells and macros
    shapes[DIE].insert(die)
    macros, spares, cells = picture["cells"]
    for _, box in cells + spares:
        shapes[CELLS].insert(box)
    for _, box in macros:
        shapes[MACROS].insert(box)
    label_macros(macros, shapes[LABELS], None, layout.dbu)
    if picture["frame"]:
        shapes[WINDOW].insert(picture["frame"])

    # Wires and vias of the changed nets
    wire = round(WIRE_PX * pixel)
    via = round(VIA_PX * pixel / 2)
    for net, layer in picture["nets"].items():
        segments, vias, patches = picture["wires"][net]
        for start, end in segments:
            shapes[layer].insert(wire_path(start, end, wire))
        for x, y in vias:
            shapes[layer].insert(db.Box(x - via, y - via, x + via, y + via))
        for box in patches:
            shapes[layer].insert(box)

    # Used spares and the patched inputs' ports
    ring = round(SPARE_RING_PX * pixel)
    spare_boxes = dict(spares)
    for spare in picture["spares"]:
        shapes[SPARES].insert(spare_boxes[spare].enlarged(ring, ring))
    port = round(PORT_PX * pixel)
    for place in picture["ports"].values():
        shapes[PORTS].insert(port_marker(place, die, port))

    # Only the window and its margin are shown, and the legend goes beside it.
    margin = round(MARGIN_PX * pixel)
    shown = window.enlarged(margin, margin)
    for layer in STYLE:
        if layer != TEXT:
            clipped = db.Region(shapes[layer]) & db.Region(shown)
            shapes[layer].clear()
            shapes[layer].insert(clipped)

    # Legend
    text_height = round(text_px * pixel)
    pitch = round(text_height * 2.2)
    swatch = round(text_height * 2.5)
    left = shown.right + margin
    top = shown.top - text_height
    right = shown.right
    legend = picture["legend"] + ([(WINDOW, "close-up window")] if picture["frame"] else [])
    for index, (layer, label) in enumerate(legend):
        y = top - index * pitch
        if layer in (SPARES, WINDOW):
            half = round(text_height * 0.6)
            shapes[layer].insert(db.Box(left + swatch // 2 - half, y - half, left + swatch // 2 + half, y + half))
        elif layer == PORTS:
            shapes[layer].insert(triangle((left + (swatch + port) // 2, y), "W", port))
        else:
            shapes[layer].insert(wire_path((left, y), (left + swatch, y), round(wire * 1.5)))
        text = text_region(label, text_height, layout.dbu)
        text.move(left + swatch + text_height - text.bbox().left, y - text.bbox().center().y)
        shapes[TEXT].insert(text)
        right = max(right, text.bbox().right + margin)

    # Title
    title = text_region(picture["title"], round(text_height * 1.2), layout.dbu)
    title.move(shown.left + margin - title.bbox().left, shown.top + round(title_band_px * pixel / 2) - title.bbox().center().y)
    shapes[TEXT].insert(title)
    right = max(right, title.bbox().right + margin)

    target = db.Box(shown.left, shown.bottom, right, shown.top + round(title_band_px * pixel))
    save_picture(layout, target, path, round(target.width() / pixel), STYLE, GENERATOR)
    print(f"patch_picture: {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the patched layout")
    parser.add_argument("--patch", required=True, help="the hold patch's list")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--run", default="a local build", help="the run that built the layout, for the title")
    parser.add_argument("--png", required=True)
    parser.add_argument("--height", type=int, default=1500)
    parser.add_argument("--small-png", help="small copy")
    parser.add_argument("--small-height", type=int, default=600)
    parser.add_argument("--zoom", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="close-up window (um)")
    parser.add_argument("--zoom-png", help="close-up of the zoom window")
    args = parser.parse_args()
    if bool(args.zoom) != bool(args.zoom_png):
        parser.error("--zoom and --zoom-png go together")

    rows = read_patch(args.patch)
    nets = patched_nets(rows)
    spares = used_spares(rows)
    inputs = sorted({row["input"] for row in rows})
    lefs = read_lef_sizes(args.lef)
    units, die, components = read_def(args.def_file)
    ports, wires = read_routing(args.def_file, set(inputs), set(nets))
    macros, placed_spares, cells = cell_boxes(units, components, lefs)
    missing = sorted(set(spares) - {name for name, _ in placed_spares})
    if missing:
        fail(f"{args.def_file} has no spare cell {', '.join(missing)}")

    # Counts for the legend and the log
    changes = {use: sum(row["use"] == use for row in rows) for use in USES}
    ties = sorted(net for net, layer in nets.items() if layer == TIE)
    legend = [
        (BUFFER, f"buffer, {changes['buffer']} changes"),
        (PAIR, f"inverter pair, {changes['pair']} changes"),
        (LOAD, f"spare input as load, {changes['load']} changes"),
        (TIE, f"spare tie net, {len(ties)} nets"),
        (SPARES, f"used spare, {len(set(spares))} cells"),
        (PORTS, f"patched input, {len(inputs)} ports"),
    ]
    length = {layer: 0 for layer in (*USES.values(), TIE)}
    unrouted = []
    for net, layer in nets.items():
        segments = wires[net][0]
        length[layer] += sum(abs(end[0] - start[0]) + abs(end[1] - start[1]) for start, end in segments)
        if not segments:
            unrouted.append(net)
    for use, layer in (*USES.items(), ("tie", TIE)):
        count = sum(value == layer for value in nets.values())
        print(f"patch_picture: {use}: {count} nets, {length[layer] / units:.1f} um of wire")
    if unrouted:
        print(f"patch_picture: no wire on {len(unrouted)} nets: {', '.join(sorted(unrouted))}")

    summary = f"{len(rows)} changes on {len(inputs)} inputs, {len(nets)} nets routed again"
    picture = dict(units=units, die=die, window=die, frame=None, cells=(macros, placed_spares, cells), nets=nets,
                   wires=wires, spares=spares, ports=ports, legend=legend, title=f"Hold patch of {args.run}: {summary}")
    zoom = None
    if args.zoom:
        x0, y0, x1, y1 = (round(value * units) for value in args.zoom)
        if x1 <= x0 or y1 <= y0 or not die.overlaps(db.Box(x0, y0, x1, y1)):
            fail(f"zoom window {' '.join(f'{value:g}' for value in args.zoom)} um is empty or off the die")
        zoom = db.Box(x0, y0, x1, y1)
    draw_picture(dict(picture, frame=zoom), args.png, args.height)
    if args.small_png:
        draw_picture(picture, args.small_png, args.small_height)
    if zoom:
        x0, y0, x1, y1 = args.zoom
        title = f"Hold patch of {args.run} at x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um: {summary}"
        draw_picture(dict(picture, window=zoom, title=title), args.zoom_png, args.height)


if __name__ == "__main__":
    main()
