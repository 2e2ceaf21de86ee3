import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from spare_image import lef_sizes

MARGIN = 25.0
DETAIL_MARGIN = 6.0
METALS = {"Metal1": "#00a0a0", "Metal2": "#20a020", "Metal3": "#c000c0", "Metal4": "#b07000", "Metal5": "#6a3df0"}
WIRE_WIDTH = {"Metal1": 0.3, "Metal2": 0.3, "Metal3": 0.3, "Metal4": 0.4, "Metal5": 0.4}
VIA_SIZE = 0.6
SKIPPED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_Filler", "sg13g2_Corner", "bondpad")


def fail(message):
    print(f"fix image: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    report = {"used_spare": [], "reconnected": [], "pins_changed": [], "clock_leaf": []}
    for line in open(path):
        words = line.split()
        if words and words[0] in report:
            report[words[0]].append(words[1:])
    for key, entries in report.items():
        if not entries:
            fail(f"the report {path} has no {key} line")
    return report


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"the DEF {path} has no {name} section")
    return match.group(1)


def read_components(text, path):
    parts = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS", path), re.M):
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if place:
            parts[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
    return parts


def route_shapes(name, body):
    tokens = body.replace("(", " ( ").replace(")", " ) ").split()
    wires = []
    vias = []
    start = None
    for index, token in enumerate(tokens):
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and index > 0 and tokens[index - 1] == "+":
            start = index
            break
    if start is None:
        return wires, vias

    index = start
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token == "+":
            if tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                break
            index += 1
        elif token == ";":
            break
        elif token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"net {name} has an unparsed point {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                wires.append((layer, last, (x, y)))
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            values = [int(v) for v in tokens[index + 2:close]]
            if len(values) != 4 or last is None:
                fail(f"net {name} has an unparsed RECT")
            wires.append((layer, (last[0] + values[0], last[1] + values[1]), (last[0] + values[2], last[1] + values[3]), "rect"))
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            last = (int(tokens[index + 2]), int(tokens[index + 3]))
            index = close + 1
        elif re.match(r"(Top)?Via\d", token):
            if last is None:
                fail(f"net {name} has a via {token} without a point")
            vias.append((token, last))
            index += 1
        else:
            fail(f"net {name} has an unparsed route word {token}")
    return wires, vias


def read_routes(text, path, names):
    routes = {}
    for chunk in re.split(r"^\s*-\s+", section(text, "NETS", path), flags=re.M)[1:]:
        name = chunk.split(None, 1)[0]
        if name in names:
            routes[name] = route_shapes(name, chunk)
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--flag", nargs="+", default=["u_core.entry_restart$_DFF_PN0_"])
    parser.add_argument("--title", default="Release 1.3: the fix of N4 on the spares of cluster r2")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    report = read_report(args.report)
    text = open(args.def_file).read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units_match:
        fail(f"the DEF {args.def_file} has no UNITS statement")
    units = int(units_match.group(1))
    parts = read_components(text, args.def_file)
    net_names = [entry[0] for entry in report["pins_changed"]]
    routes = read_routes(text, args.def_file, set(net_names))
    del text

    # cells of the change
    used = {entry[0]: entry[1] for entry in report["used_spare"]}
    reconnected = sorted({entry[0].rsplit("/", 1)[0] for entry in report["reconnected"]})
    clock_nets = set()
    for entry in report["clock_leaf"]:
        found = [word for word in entry if word in net_names]
        if not found:
            fail(f"the clock leaf line '{' '.join(entry)}' names none of the changed nets")
        clock_nets.update(found)

    def outline(name):
        if name not in parts:
            fail(f"the DEF has no cell {name}")
        master, x, y, orient = parts[name]
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + round(width * units), y + round(height * units))

    for name, master in used.items():
        if name in parts and parts[name][0] != master:
            fail(f"spare {name} is a {parts[name][0]} in the DEF, the report says {master}")
    marked = {name: outline(name) for name in list(used) + reconnected + args.flag}

    # wires of the changed nets
    for name in net_names:
        if name not in routes:
            fail(f"the DEF has no net {name}")
        if not routes[name][0]:
            fail(f"no wire of net {name} in the DEF")
    drawing = []
    for name in net_names:
        wires, vias = routes[name]
        for wire in wires:
            layer = wire[0]
            if layer not in METALS:
                fail(f"net {name} has a wire on {layer}, outside Metal1 to Metal5")
            if len(wire) == 4:
                drawing.append((layer, name, db.Box(db.Point(*wire[1]), db.Point(*wire[2]))))
            else:
                path = db.Path([db.Point(*wire[1]), db.Point(*wire[2])], round(WIRE_WIDTH[layer] * units), 0, 0)
                drawing.append((layer, name, path.polygon().bbox()))
        for via, point in vias:
            drawing.append(("via", name, db.Box(db.Point(*point), db.Point(*point)).enlarged(round(VIA_SIZE * units / 2))))

    # windows
    # The window holds the marked cells and the whole clock leaf. A changed net that only lost a pin
    # can lie far away, so it is clipped and named in the note instead of widening the window.
    window = db.Box()
    for box in marked.values():
        window += box
    for layer, name, box in drawing:
        if name in clock_nets:
            window += box
    window = window.enlarged(round(MARGIN * units))
    outside = [name for name in net_names if not any(n == name and window.overlaps(b) for _, n, b in drawing)]
    clusters = {}
    for name in used:
        cluster = name.split("_")[1]
        clusters[cluster] = clusters.get(cluster, db.Box()) + marked[name]
    for name in args.flag:
        nearest = min(clusters, key=lambda c: clusters[c].center().distance(marked[name].center()))
        clusters[nearest] = clusters[nearest] + marked[name]
    span = window.width()
    gap = round(span / 12)
    details = []
    level = window.bottom - gap
    for cluster in sorted(clusters):
        detail = clusters[cluster].enlarged(round(DETAIL_MARGIN * units))
        magnify = span / detail.width()
        trans = db.ICplxTrans(magnify, 0, False, window.left - detail.left * magnify, level - detail.top * magnify)
        details.append((cluster, detail, trans, detail.transformed(trans), magnify))
        level = details[-1][3].bottom - gap

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("fix")
    names = ["cell", "spare", "spare_text", "reconnected", "reconnected_text", "flag", "flag_text", "via", "title",
             "frame"] + list(METALS)
    layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}

    def put(layer, box, clip, trans):
        piece = box & clip
        if not piece.empty():
            top.shapes(layers[layer]).insert(piece.transformed(trans))

    def label(layer, text, x, y, size):
        top.shapes(layers[layer]).insert(db.Text(text, db.Trans(round(x), round(y)), round(size), 0))

    # placed cells
    drawn = 0
    for name, (master, x, y, orient) in parts.items():
        if name in marked or master.startswith(SKIPPED) or "IOPad" in master:
            continue
        if not window.overlaps(db.Box(x, y, x + 1, y + 1).enlarged(round(20 * units))):
            continue
        box = outline(name)
        if window.overlaps(box):
            put("cell", box, window, db.ICplxTrans())
            drawn += 1
            for cluster, detail, inset, inset_box, magnify in details:
                if detail.overlaps(box):
                    put("cell", box, detail, inset)

    # marked cells and routes, in the window and enlarged
    kinds = {name: "reconnected" for name in reconnected}
    kinds.update({name: "flag" for name in args.flag})
    kinds.update({name: "spare" for name in used})
    for name, kind in kinds.items():
        put(kind, marked[name], window, db.ICplxTrans())
    for layer, name, box in drawing:
        put(layer, box, window, db.ICplxTrans())
    top.shapes(layers["frame"]).insert(window)
    for cluster, detail, inset, inset_box, magnify in details:
        for name, kind in kinds.items():
            put(kind, marked[name], detail, inset)
        for layer, name, box in drawing:
            put(layer, box, detail, inset)
        top.shapes(layers["frame"]).insert(detail)
        top.shapes(layers["frame"]).insert(inset_box)

    # names
    # Labels go above or below their cell, whichever side stays clear of the marked cells and the
    # labels placed before, because the cluster is packed too tightly for names beside every cell.
    small = span / 75
    taken = []

    def place(kind, name, box, frame):
        width = round(0.75 * small * len(name))
        height = round(small)
        left = min(max(box.left, frame.left), frame.right - width)
        right = min(max(box.right - width, frame.left), frame.right - width)
        lift = round(small / 4)
        spots = [db.Box(x, y, x + width, y + height) for y in (box.top + lift, box.bottom - lift - height)
                 for x in (left, right)]
        spot = next((s for s in spots if not any(s.overlaps(t) for t in taken)), spots[0])
        taken.append(spot)
        label(kind + "_text", name, spot.left, spot.bottom, small)

    def home(box):
        return next(((inset, inset_box) for _, detail, inset, inset_box, _ in details
                     if detail.contains(box.center())), (db.ICplxTrans(), window))

    for name in kinds:
        taken.append(marked[name].transformed(home(marked[name])[0]))
    for name, kind in kinds.items():
        trans, frame = home(marked[name])
        place(kind, name, marked[name].transformed(trans), frame)
    for cluster, detail, inset, inset_box, magnify in details:
        label("title", f"cluster {cluster}", detail.left, detail.top + small / 3, small)
        label("title", f"cluster {cluster}, enlarged {magnify:.1f} times", inset_box.left, inset_box.top + small / 3, small)

    # title, source and legend
    header = round(span / 10)
    label("title", args.title, window.left,
          window.top + header * 0.45, span / 25)
    note = f"source {args.def_file}, {len(net_names)} changed nets"
    if outside:
        note += ", outside the window: " + " ".join(outside)
    label("title", note, window.left, window.top + header * 0.2, small)
    legend = [(layer, layer) for layer in METALS] + [("via", "via"), ("spare", "used spare"),
                                                     ("reconnected", "reconnected"), ("flag", "flag register")]
    key = round(span / 60)
    row = min(inset_box.bottom for _, _, _, inset_box, _ in details) - 3 * key
    step = span // 6
    for number, (layer, text) in enumerate(legend):
        x = window.left + number % 6 * step
        if number == 6:
            row -= 2 * key
        top.shapes(layers[layer]).insert(db.Box(x, row, x + key, row + key))
        label(layer + "_text" if layer + "_text" in layers else "title", text, x + key * 1.4, row + key / 6, small)
    canvas = db.Box(window.left, row - key, window.right, window.top + header).enlarged(round(span / 150))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.clear_layers()
    # later entries are painted over earlier ones
    styles = {"cell": ("#c8c8c8", 1, False), "frame": ("#808080", 1, False), "spare": ("#e00000", 1, True),
              "flag": ("#2050ff", 1, True), "reconnected": ("#ff8c00", 3, False)}
    styles.update({layer: (color, 2, True) for layer, color in METALS.items()})
    styles.update({"via": ("#000000", 1, True), "title": ("#000000", 1, False), "spare_text": ("#b00000", 1, False),
                   "flag_text": ("#0030d0", 1, False), "reconnected_text": ("#c06000", 1, False)})
    for name, (color, width, filled) in styles.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[name]).layer}/0"
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = 0 if filled else 1
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(canvas.left / units, canvas.bottom / units, canvas.right / units, canvas.top / units))
    height = round(args.width * canvas.height() / canvas.width())
    view.save_image(args.out, args.width, height)
    print(f"fix image: {len(used)} used spares, {len(reconnected)} reconnected cells, {len(drawing)} wires and vias "
          f"of {len(net_names)} nets and {drawn} other cells drawn into {args.out} "
          f"({window.width() / units:.0f} x {window.height() / units:.0f} um, outside: {' '.join(outside) or 'none'})")


if __name__ == "__main__":
    main()
