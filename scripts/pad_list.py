#!/usr/bin/env python3
"""Write the pad list of the routed design and check it against the interface manual's pins table."""

import argparse
import hashlib
import re
import sys

EDGES = ("north", "east", "south", "west")
SUPPLY_USES = ("POWER", "GROUND")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
PAD_CLASSES = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "POWER": "supply"}


class Fault(Exception):
    pass


# interface manual

def expand_bus(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        if not re.fullmatch(r"\w+(\[\d+\])?", name):
            raise Fault(f"pin name {name!r} is not understood")
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def read_interface(path):
    """Pins of the manual's pins table, bit by bit, with the pad counts that the section states."""
    with open(path) as handle:
        text = handle.read()

    section = re.search(r"^Pins\n-+\n(.*?)(?=^\S[^\n]*\n[-=~^]{3,}\n)", text, re.S | re.M)
    if not section:
        raise Fault(f"{path}: no section Pins")
    body = section.group(1)

    counts = re.search(r"has (\d+) pads: (\d+) signal pads and (\d+) supply pads", " ".join(body.split()))
    if not counts:
        raise Fault(f"{path}: the Pins section gives no pad counts")
    supplies = re.search(r"Each edge has one ([\w ,]+?) pad\b", " ".join(body.split()))
    if not supplies:
        raise Fault(f"{path}: the Pins section names no supply pads of an edge")
    supply_nets = [name for name in re.split(r",\s*|\s+and\s+", supplies.group(1)) if name]

    table = re.search(r"^\.\. list-table::.*?\n\n(.*?)(?:\n\S|\Z)", body, re.S | re.M)
    if not table:
        raise Fault(f"{path}: the Pins section has no list-table")
    rows = []
    for line in table.group(1).splitlines():
        row = re.match(r"\s*\* - (.*)$", line)
        cell = re.match(r"\s*- (.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif line.strip() and rows:
            rows[-1][-1] += " " + line.strip()
    if len(rows) < 2:
        raise Fault(f"{path}: the pins table has no rows")
    header = rows[0]
    for column in ("edge", "pin", "dir"):
        if column not in header:
            raise Fault(f"{path}: the pins table has no column {column}")

    pins = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise Fault(f"{path}: pins table row {row} has {len(row)} cells, not {len(header)}")
        entry = dict(zip(header, row))
        if entry["edge"] not in EDGES or entry["dir"] not in ("in", "out", "inout"):
            raise Fault(f"{path}: pins table row {row} has an unknown edge or direction")
        for bit in expand_bus(entry["pin"]):
            if bit in pins:
                raise Fault(f"{path}: pin {bit} is listed twice")
            pins[bit] = (entry["edge"], entry["dir"])
    return {"pins": pins, "pads": int(counts.group(1)), "signal": int(counts.group(2)),
            "supply": int(counts.group(3)), "supply_nets": supply_nets}


# routed design

def read_lef_macros(paths):
    """Size and class of each macro."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    macros[name] = {"class": "", "size": None}
                elif name and fields[0] == "CLASS":
                    macros[name]["class"] = " ".join(fields[1:])
                elif name and fields[0] == "SIZE":
                    macros[name]["size"] = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "END" and fields[1:] == [name]:
                    name = None
    return macros


def statements(handle, end):
    """The statements of a DEF section, each joined into one line."""
    parts = []
    for line in handle:
        if line.startswith(end):
            return
        parts.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def read_def(path, macros):
    design = {"components": {}, "pins": {}, "connections": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS" and fields[1] == "DISTANCE":
                design["dbu"] = float(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif fields[0] == "COMPONENTS":
                for statement in statements(handle, "END COMPONENTS"):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                                     statement)
                    if match and match.group(2) in macros:
                        name, master, x, y, orient = match.groups()
                        design["components"][name] = (master, int(x), int(y), orient)
            elif fields[0] == "PINS":
                for statement in statements(handle, "END PINS"):
                    head = re.match(r"- (\S+) \+ NET (\S+)", statement)
                    if not head:
                        raise Fault(f"{path}: unparsed pin {statement[:80]}")
                    direction = re.search(r"\+ DIRECTION (\w+)", statement)
                    use = re.search(r"\+ USE (\w+)", statement)
                    ports = []
                    for layer, x0, y0, x1, y1, x, y, orient in re.findall(
                            r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED|COVER) "
                            r"\( (-?\d+) (-?\d+) \) (\w+)", statement):
                        cx, cy = transform(orient, (int(x0) + int(x1)) / 2.0, (int(y0) + int(y1)) / 2.0)
                        ports.append((layer, int(x) + cx, int(y) + cy))
                    design["pins"][head.group(1)] = {
                        "net": head.group(2), "direction": direction.group(1) if direction else "",
                        "use": use.group(1) if use else "SIGNAL", "ports": ports}
            elif fields[0] in ("NETS", "SPECIALNETS"):
                for statement in statements(handle, "END " + fields[0]):
                    head = re.match(r"- (\S+)", statement)
                    if not head:
                        raise Fault(f"{path}: unparsed net {statement[:80]}")
                    connections = statement.split(" + ", 1)[0]
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
                        if inst in design["components"]:
                            design["connections"].setdefault((inst, pin), set()).add(head.group(1))
    for key in ("dbu", "die"):
        if key not in design:
            raise Fault(f"{path}: no {key}")
    return design


def pad_ring(design, macros):
    """Every pad cell with its bond pad, net and place on the ring."""
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    pads = []
    for name, (master, x, y, orient) in design["components"].items():
        kind = macros[master]["class"].split()
        # corners and I/O fillers are pads of class SPACER
        if kind[:1] != ["PAD"] or len(kind) < 2 or kind[1] not in PAD_CLASSES:
            continue
        bond_name = f"IO_BOND_{name}"
        if bond_name not in design["components"]:
            raise Fault(f"pad {name} has no bond pad {bond_name}")
        bond_master_name, bx, by, bond_orient = design["components"][bond_name]
        width, height = macros[bond_master_name]["size"]
        if bond_orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (bx + width * dbu / 2.0, by + height * dbu / 2.0)

        nets = design["connections"].get((bond_name, "pad"), set())
        if len(nets) != 1:
            raise Fault(f"bond pad {bond_name} is on {len(nets)} nets, not one")
        net = next(iter(nets))
        pin = design["pins"].get(net)
        if pin is None:
            raise Fault(f"pad {name} is on net {net}, which has no port")
        if not any(abs(px - centre[0]) < 1 and abs(py - centre[1]) < 1 for _, px, py in pin["ports"]):
            raise Fault(f"port {net} has no shape on the bond pad of {name}")

        # a supply pad: its port is USE POWER or GROUND, and its cell is CLASS PAD POWER
        supply = pin["use"] in SUPPLY_USES
        cell_direction = PAD_CLASSES[kind[1]]
        if supply != (cell_direction == "supply"):
            raise Fault(f"pad {name} ({master}, CLASS {' '.join(kind)}) is on {pin['use'].lower()} net {net}")
        if supply:
            direction = "supply"
        else:
            direction = DIRECTIONS.get(pin["direction"], "")
            if not direction or direction != cell_direction:
                raise Fault(f"port {net} is {pin['direction'] or 'without direction'} on a {master}")
            if (name, "pad") not in design["connections"] or net not in design["connections"][(name, "pad")]:
                raise Fault(f"pad {name} does not connect to port {net}")
        drive = re.search(r"(\d+)mA", master)

        distances = {"west": centre[0] - die_x0, "east": die_x1 - centre[0],
                     "south": centre[1] - die_y0, "north": die_y1 - centre[1]}
        edge = min(distances, key=distances.get)
        pads.append({"edge": edge, "instance": name, "cell": master, "net": net, "dir": direction,
                     "drive": f"{drive.group(1)} mA" if drive and direction == "out" else "",
                     "x": centre[0] / dbu, "y": centre[1] / dbu})

    # clockwise from the northwest corner
    along = {"north": lambda pad: pad["x"], "east": lambda pad: -pad["y"],
             "south": lambda pad: -pad["x"], "west": lambda pad: pad["y"]}
    ring = []
    for edge in EDGES:
        members = sorted((pad for pad in pads if pad["edge"] == edge), key=along[edge])
        for place, pad in enumerate(members, 1):
            pad["place"] = place
            ring.append(pad)
    for number, pad in enumerate(ring, 1):
        pad["number"] = number
    return ring


def compare(ring, interface):
    faults = []
    signal = [pad for pad in ring if pad["dir"] != "supply"]
    supply = [pad for pad in ring if pad["dir"] == "supply"]
    for what, found, stated in (("pads", len(ring), interface["pads"]), ("signal pads", len(signal), interface["signal"]),
                                ("supply pads", len(supply), interface["supply"])):
        if found != stated:
            faults.append(f"the ring has {found} {what}, the interface manual {stated}")
    pins = interface["pins"]
    for pad in signal:
        if pad["net"] not in pins:
            faults.append(f"{pad['net']} ({pad['edge']}, {pad['dir']}) is not in the pins table")
            continue
        edge, direction = pins[pad["net"]]
        if (pad["edge"], pad["dir"]) != (edge, direction):
            faults.append(f"{pad['net']} is {pad['dir']} on the {pad['edge']} edge, the pins table has {direction} "
                          f"on the {edge} edge")
    for name in sorted(set(pins) - {pad["net"] for pad in signal}):
        faults.append(f"{name} of the pins table has no pad")
    for edge in EDGES:
        nets = sorted(pad["net"] for pad in supply if pad["edge"] == edge)
        if nets != sorted(interface["supply_nets"]):
            faults.append(f"the {edge} edge has supply pads {', '.join(nets) or 'none'}, the interface manual "
                          f"{', '.join(interface['supply_nets'])}")
    return faults


def write_table(path, ring, source, digest):
    header = ("no.", "edge", "place", "pin or net", "dir", "drive", "instance", "cell", "x (um)", "y (um)")
    rows = [(str(pad["number"]), pad["edge"], str(pad["place"]), pad["net"], pad["dir"], pad["drive"],
             pad["instance"], pad["cell"], f"{pad['x']:.3f}", f"{pad['y']:.3f}") for pad in ring]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    lines = [f".. generated by scripts/pad_list.py from {source} (sha256 {digest[:16]})", "",
             "Pads are numbered clockwise from the northwest corner of the die: the north edge from west to east,",
             "the east edge from north to south, the south edge from east to west and the west edge from south to",
             "north. Place counts along the edge in the same direction. The coordinates are those of the bond pad",
             "centre, from the lower left corner of the die.", "",
             rule, line(header), rule, *[line(row) for row in rows], rule]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed design")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the pad cells and bond pads")
    parser.add_argument("--interface", required=True, help="interface manual with the pins table")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        interface = read_interface(arguments.interface)
        macros = read_lef_macros(arguments.lef)
        design = read_def(arguments.def_file, macros)
        ring = pad_ring(design, macros)
    except (Fault, OSError) as fault:
        sys.exit(f"pad list: FAIL, {fault}")

    faults = compare(ring, interface)
    for fault in faults:
        print(f"mismatch: {fault}")
    if faults:
        sys.exit(f"pad list: FAIL, {len(faults)} mismatches with {arguments.interface}")

    with open(arguments.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    write_table(arguments.output, ring, arguments.def_file, digest)
    signal = sum(pad["dir"] != "supply" for pad in ring)
    print(f"pad list: pass, {len(ring)} pads ({signal} signal, {len(ring) - signal} supply) agree with "
          f"{arguments.interface}, written to {arguments.output}")


if __name__ == "__main__":
    main()
