#!/usr/bin/env python3
"""Read the hand-off views back and check that they name the same signal ports as the interface manual."""

import argparse
import os
import re
import sys

from pad_list import Fault, read_interface

# seal ring and the datatype of fill on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2
SEAL_LAYER = (39, 0)
FILL_LAYERS = {"Activ": (1, 22), "Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22), "Metal4": (50, 22),
               "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22)}
SEAL_REACH_UM = 100.0
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout", "in": "in", "out": "out"}


class Check:
    def __init__(self):
        self.faults = []

    def fault(self, message):
        self.faults.append(message)
        print(f"fault: {message}")

    def same_ports(self, view, found, expected):
        """found and expected map each signal port to its direction."""
        found = {name: DIRECTIONS.get(direction.lower(), direction) for name, direction in found.items()}
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        if missing:
            self.fault(f"{view} lacks {len(missing)} signal ports: {', '.join(missing)}")
        if extra:
            self.fault(f"{view} has {len(extra)} signal ports that the interface manual has not: {', '.join(extra)}")
        for name in sorted(set(found) & set(expected)):
            if found[name] != expected[name]:
                self.fault(f"{view} has {name} as {found[name]}, the interface manual as {expected[name]}")
        return len(set(found) & set(expected))


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                if macro["name"]:
                    raise Fault(f"{path} holds more than one macro")
                macro["name"] = fields[1]
            elif fields[0] == "SIZE" and pin is None:
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][fields[1]] = pin
            elif pin is not None and fields[0] == "DIRECTION":
                pin["direction"] = fields[1]
            elif pin is not None and fields[0] == "USE":
                pin["use"] = fields[1]
            elif pin is not None and fields[0] == "LAYER":
                layer = fields[1]
            elif pin is not None and fields[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in fields[1:5])
                pin["rects"].append((layer, (x0 + x1) / 2.0, (y0 + y1) / 2.0, x1 - x0, y1 - y0))
            elif pin is not None and fields[0] == "END" and len(fields) > 1 and fields[1] in macro["pins"]:
                pin = None
    if not macro["name"] or macro["size"] is None:
        raise Fault(f"{path} has no macro with a size")
    return macro


def read_netlist_ports(path, top):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
            if not match:
                continue
            way, high, low, names = match.groups()
            for name in (part.strip() for part in names.split(",")):
                if high is None:
                    ports[name] = way
                else:
                    step = -1 if int(high) >= int(low) else 1
                    for bit in range(int(high), int(low) + step, step):
                        ports[f"{name}[{bit}]"] = way
    if not inside:
        raise Fault(f"{path} has no module {top}")
    return ports


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not library:
        raise Fault(f"{path} has no library group")
    values = {key: float(value) for key, value in
              re.findall(r"^\s*(nom_voltage|nom_temperature)\s*:\s*(-?[\d.]+)\s*;", text, re.M)}
    supplies = set(re.findall(r"\bpg_pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text))
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{",
                                                                       text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", text[start:end])
        pins[name] = direction.group(1) if direction else ""
    return library.group(1), values, supplies, pins


def read_pad_list(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) != 3:
        raise Fault(f"{path} has no simple table")
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[rules[0]])]
    spans[-1] = (spans[-1][0], None)

    def cells(line):
        return [line[start:end].strip() if end else line[start:].strip() for start, end in spans]

    header = cells(lines[rules[0] + 1])
    for column in ("pin or net", "dir", "x (um)", "y (um)"):
        if column not in header:
            raise Fault(f"{path} has no column {column}")
    return [dict(zip(header, cells(line))) for line in lines[rules[1] + 1:rules[2]]]


def read_spef(path):
    design = None
    ports = {}
    total = 0.0
    nets = 0
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*DESIGN":
                design = fields[1].strip('"')
            elif fields[0] == "*PORTS":
                section = "ports"
            elif fields[0] == "*D_NET":
                section = "nets"
                total += float(fields[2])
                nets += 1
            elif section == "ports" and len(fields) >= 2:
                ports[fields[0]] = {"I": "in", "O": "out", "B": "inout"}.get(fields[1], fields[1])
    return design, ports, nets, total


def port_pattern(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


def read_sdc_ports(path):
    with open(path) as handle:
        text = handle.read()
    clocks = re.findall(r"^\s*create(?:_generated)?_clock\b.*?-name\s+(\S+)", text, re.M)
    patterns = []
    for braced, plain in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", text):
        patterns.extend((braced or plain).split())
    return clocks, patterns


def check_gds(check, path, top, size):
    try:
        import klayout.db as db
    except ImportError:
        check.fault("the klayout Python module is missing, so the GDS cannot be read")
        return
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        check.fault(f"{path} has top cells {tops}, not {top}")
        return
    cell = layout.top_cell()
    box = cell.dbbox()
    if size and (abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001):
        check.fault(f"{path} is {box.width()} x {box.height()} um, the LEF {size[0]} x {size[1]} um")

    seal = layout.find_layer(*SEAL_LAYER)
    seal_box = cell.dbbox_per_layer(seal) if seal is not None else db.DBox()
    if seal_box.empty() or max(seal_box.left - box.left, seal_box.bottom - box.bottom, box.right - seal_box.right,
                               box.top - seal_box.top) > SEAL_REACH_UM:
        check.fault(f"{path} has no seal ring on {SEAL_LAYER[0]}/{SEAL_LAYER[1]} along the die edge")
    unfilled = []
    for name, (number, datatype) in FILL_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None or cell.bbox_per_layer(index).empty():
            unfilled.append(name)
    if unfilled:
        check.fault(f"{path} has no fill on {', '.join(unfilled)}")
    print(f"gds: top cell {top}, {box.width():g} x {box.height():g} um, seal ring "
          f"{'found' if not seal_box.empty() else 'missing'}, fill on {len(FILL_LAYERS) - len(unfilled)} of "
          f"{len(FILL_LAYERS)} layers")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--interface", required=True, help="interface manual with the pins table")
    arguments = parser.parse_args()

    check = Check()
    base = os.path.join(arguments.dir, arguments.top)
    views = {"gds": base + ".gds", "lef": base + ".lef", "netlist": base + ".v", "lvs netlist": base + "_lvs.v",
             "pad list": base + "_pads.rst"}
    for corner in arguments.corners:
        views[f"liberty {corner}"] = f"{base}_{corner}.lib"
        views[f"spef {corner}"] = f"{base}_{corner}.spef"
    for mode in arguments.modes:
        views[f"sdc {mode}"] = f"{base}_{mode}.sdc"
    present = {}
    for view, path in views.items():
        if not os.path.isfile(path):
            check.fault(f"{view} view {path} is missing")
        elif os.path.getsize(path) == 0:
            check.fault(f"{view} view {path} is empty")
        else:
            present[view] = path
            print(f"{view}: {path}, {os.path.getsize(path)} bytes")

    try:
        interface = read_interface(arguments.interface)
    except (Fault, OSError) as fault:
        check.fault(f"the interface manual cannot be read: {fault}")
        sys.exit(f"handoff check: FAIL, {len(check.faults)} faults")
    expected = {name: direction for name, (edge, direction) in interface["pins"].items()}
    if len(expected) != interface["signal"]:
        check.fault(f"the pins table has {len(expected)} signal pins, its text {interface['signal']}")
    print(f"interface manual: {len(expected)} signal pins")

    def read(view, reader, *extra):
        if view not in present:
            return None
        try:
            return reader(present[view], *extra)
        except (Fault, OSError, ValueError, IndexError) as fault:
            check.fault(f"{view} cannot be read: {fault}")
            return None

    # lef
    supplies = set()
    lef = read("lef", read_lef)
    if lef:
        supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        signal = {name: pin["direction"].lower() for name, pin in lef["pins"].items() if name not in supplies}
        if lef["name"] != arguments.top:
            check.fault(f"the LEF's macro is {lef['name']}, not {arguments.top}")
        matched = check.same_ports("lef", signal, expected)
        ports = sum(len(lef["pins"][name]["rects"]) for name in supplies)
        print(f"lef: {matched} of {len(expected)} signal pins, supply pins {', '.join(sorted(supplies))} on {ports} "
              f"bond pads, {lef['size'][0]:g} x {lef['size'][1]:g} um")

    # netlists
    for view in ("netlist", "lvs netlist"):
        ports = read(view, read_netlist_ports, arguments.top)
        if ports is None:
            continue
        signal = {name: way for name, way in ports.items() if name not in supplies}
        matched = check.same_ports(view, signal, expected)
        found = sorted(set(ports) & supplies)
        if view == "lvs netlist" and lef and found != sorted(supplies):
            check.fault(f"the lvs netlist has supply ports {', '.join(found) or 'none'}, the LEF "
                        f"{', '.join(sorted(supplies))}")
        print(f"{view}: {matched} of {len(expected)} signal ports, supply ports {', '.join(found) or 'none'}")

    # liberty
    for corner in arguments.corners:
        view = f"liberty {corner}"
        liberty = read(view, read_liberty)
        if liberty is None:
            continue
        library, values, pg_pins, pins = liberty
        signal = {name: direction for name, direction in pins.items() if name not in pg_pins}
        matched = check.same_ports(view, signal, expected)
        if lef and pg_pins != supplies:
            check.fault(f"{view} has supply pins {', '.join(sorted(pg_pins))}, the LEF {', '.join(sorted(supplies))}")
        stated = re.search(rf"_{re.escape(corner)}_(\d+)p(\d+)V_(m?)(\d+)C$", library)
        if not stated:
            check.fault(f"{view}: library {library} does not name the {corner} corner")
        else:
            voltage = float(f"{stated.group(1)}.{stated.group(2)}")
            temperature = float(stated.group(4)) * (-1 if stated.group(3) else 1)
            if values.get("nom_voltage") != voltage or values.get("nom_temperature") != temperature:
                check.fault(f"{view}: library {library} is at {values.get('nom_voltage')} V and "
                            f"{values.get('nom_temperature')} C")
        print(f"{view}: library {library}, {matched} of {len(expected)} signal pins")

    # pad list
    pads = read("pad list", read_pad_list)
    if pads:
        signal = {pad["pin or net"]: pad["dir"] for pad in pads if pad["dir"] != "supply"}
        if len(signal) != sum(pad["dir"] != "supply" for pad in pads):
            check.fault("the pad list names a signal port twice")
        matched = check.same_ports("pad list", signal, expected)
        if len(pads) != interface["pads"]:
            check.fault(f"the pad list has {len(pads)} pads, the interface manual {interface['pads']}")
        if lef:
            for pad in pads:
                pin = lef["pins"].get(pad["pin or net"])
                centre = (float(pad["x (um)"]), float(pad["y (um)"]))
                if pin and not any(abs(x - centre[0]) < 0.001 and abs(y - centre[1]) < 0.001
                                   for _, x, y, _, _ in pin["rects"]):
                    check.fault(f"the LEF has no shape of {pad['pin or net']} on the bond pad of {pad['instance']}")
        print(f"pad list: {len(pads)} pads, {matched} of {len(expected)} signal ports")

    # parasitics, one set a corner
    totals = {}
    for corner in arguments.corners:
        view = f"spef {corner}"
        spef = read(view, read_spef)
        if spef is None:
            continue
        design, ports, nets, total = spef
        if design != arguments.top:
            check.fault(f"{view} is of design {design}, not {arguments.top}")
        if nets == 0:
            check.fault(f"{view} has no net")
        signal = {name: direction for name, direction in ports.items() if name not in supplies}
        matched = check.same_ports(view, signal, expected)
        totals[corner] = total
        print(f"{view}: {matched} of {len(expected)} signal ports, {nets} nets, {total:.3f} pF in all")
    ordered = [corner for corner in ("slow", "typ", "fast") if corner in totals]
    for slower, faster in zip(ordered, ordered[1:]):
        if totals[slower] <= totals[faster]:
            check.fault(f"the {slower} SPEF has no more capacitance than the {faster} one")

    # constraints, one file a mode
    ports = set(expected) | supplies
    for mode in arguments.modes:
        view = f"sdc {mode}"
        sdc = read(view, read_sdc_ports)
        if sdc is None:
            continue
        clocks, patterns = sdc
        if not clocks:
            check.fault(f"{view} creates no clock")
        for pattern in patterns:
            if not any(port_pattern(pattern).fullmatch(name) for name in ports):
                check.fault(f"{view} names port {pattern}, which no port matches")
        print(f"{view}: clocks {', '.join(clocks)}")

    if "gds" in present:
        check_gds(check, present["gds"], arguments.top, lef["size"] if lef else None)

    if check.faults:
        sys.exit(f"handoff check: FAIL, {len(check.faults)} faults")
    print("handoff check: pass")


if __name__ == "__main__":
    main()
