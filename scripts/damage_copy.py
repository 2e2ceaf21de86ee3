#!/usr/bin/env python3
"""Copy a folder with the damage that a test case names, for a check that must then fail."""

import argparse
import os
import re
import shutil
import sys


def remove_lef_pin(text, pin):
    pattern = re.compile(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", re.S | re.M)
    damaged, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"the LEF has no single pin {pin}")
    return damaged


def empty(text):
    return ""


def set_table_cell(text, pin, column, value):
    lines = text.split("\n")
    tables = []
    for index, line in enumerate(lines):
        if line.strip().startswith(".. list-table::"):
            tables.append([])
            continue
        start = re.match(r"\s*\* - (.*)$", line)
        cell = re.match(r"\s*- (.*)$", line)
        if tables and start:
            tables[-1].append([(index, start.group(1).strip())])
        elif tables and tables[-1] and cell:
            tables[-1][-1].append((index, cell.group(1).strip()))
    for rows in tables:
        header = [name for _, name in rows[0]] if rows else []
        if "pin" not in header or column not in header:
            continue
        for row in rows[1:]:
            if len(row) == len(header) and row[header.index("pin")][1] == pin:
                place, old = row[header.index(column)]
                lines[place] = lines[place].replace(old, value, 1)
                return "\n".join(lines)
    sys.exit(f"no list-table row has pin {pin} and a column {column}")


def def_section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        sys.exit(f"the DEF has no {name} section")
    return start.end(), end.start()


def move_def_pin(text, inst, pin, net):
    """Take the pin INST PIN off its net in NETS and join it to NET, a special net such as VDD or a
    net of NETS, or leave it unconnected where NET is '-'."""
    start, end = def_section(text, "NETS")
    pattern = re.compile(rf"[ \t]*\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)")
    found = list(pattern.finditer(text, start, end))
    if len(found) != 1:
        sys.exit(f"the DEF's nets hold the pin {inst} {pin} {len(found)} times, not once")
    text = text[: found[0].start()] + text[found[0].end() :]
    if net == "-":
        return text
    entry = re.compile(rf"^[ \t]*- {re.escape(net)}(?=\s)", re.M)
    places = []
    for section in ("SPECIALNETS", "NETS"):
        low, high = def_section(text, section)
        places += list(entry.finditer(text, low, high))
    if len(places) != 1:
        sys.exit(f"the DEF has {len(places)} nets named {net}, not one")
    place = places[0].end()
    return text[:place] + f" ( {inst} {pin} )" + text[place:]


EDITS = {
    "remove_lef_pin": (remove_lef_pin, 1),
    "empty": (empty, 0),
    "set_table_cell": (set_table_cell, 3),
    "move_def_pin": (move_def_pin, 3),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--case", required=True)
    parser.add_argument("--source", required=True, help="folder to copy")
    parser.add_argument("--out", required=True, help="folder of the damaged copy, emptied first")
    arguments = parser.parse_args()

    edits = []
    expected = []
    with open(arguments.case) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            verb, _, rest = line.partition(" ")
            if verb == "expect":
                expected.append(rest.strip())
                continue
            if verb not in EDITS:
                sys.exit(f"{arguments.case}:{number}: unknown edit {verb}")
            words = rest.split()
            if len(words) != EDITS[verb][1] + 1:
                sys.exit(f"{arguments.case}:{number}: {verb} takes a file and {EDITS[verb][1]} more words")
            edits.append((verb, words[0], words[1:]))
    if not edits or not expected:
        sys.exit(f"{arguments.case}: needs at least one edit and one expect line")

    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    damaged = {}
    for verb, name, words in edits:
        source = os.path.join(arguments.source, name)
        if name not in damaged:
            with open(source) as handle:
                damaged[name] = handle.read()
        damaged[name] = EDITS[verb][0](damaged[name], *words)
        print(f"{name}: {verb} {' '.join(words)}".rstrip())
    # files that the case leaves alone are linked, not copied
    for name in sorted(os.listdir(arguments.source)):
        source = os.path.abspath(os.path.join(arguments.source, name))
        if name in damaged or not os.path.isfile(source):
            continue
        os.symlink(source, os.path.join(arguments.out, name))
    for name, text in damaged.items():
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(text)
    with open(os.path.join(arguments.out, "expected.txt"), "w") as handle:
        handle.write("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
