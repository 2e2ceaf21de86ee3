import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("spare image: FAIL, the DEF has no COMPONENTS section")
    parts = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if place:
            parts.append((match.group(1), match.group(2), int(place.group(1)), int(place.group(2)), place.group(3)))
    return units, die, parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, parts = read_def(args.def_file)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "sram", "logic", "spare", "label"], 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    clusters = {}
    spares = 0
    for name, master, x, y, orient in parts:
        if master not in sizes:
            sys.exit(f"spare image: FAIL, no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if master.startswith("RM_"):
            top.shapes(layers["sram"]).insert(box)
        elif name.startswith("spare_"):
            top.shapes(layers["spare"]).insert(box.enlarged(round(2.0 * units)))
            cluster = name.split("_")[1]
            clusters.setdefault(cluster, []).append((x, y))
            spares += 1
        elif not master.startswith(("sg13g2_fill", "sg13g2_Filler", "sg13g2_Corner", "bondpad")) and "IOPad" not in master:
            top.shapes(layers["logic"]).insert(box)
    if spares == 0:
        sys.exit("spare image: FAIL, the layout holds no spare cell")
    for cluster, places in clusters.items():
        x = sum(p[0] for p in places) // len(places)
        y = sum(p[1] for p in places) // len(places)
        top.shapes(layers["label"]).insert(db.Text(cluster, db.Trans(x + round(60 * units), y)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "60")
    view.show_layout(layout, True)
    view.clear_layers()
    styles = {"die": ("#000000", 1, False), "sram": ("#8080a0", 0, True), "logic": ("#c8c8c8", 0, True),
              "spare": ("#e00000", 0, True), "label": ("#a00000", 0, False)}
    for name, (color, width, filled) in styles.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[name]).layer}/0"
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = 0 if filled else 1
        props.width = max(width, 1)
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, args.width, args.width)
    print(f"spare image: {spares} spare cells in {len(clusters)} clusters drawn into {args.out}")


if __name__ == "__main__":
    main()
