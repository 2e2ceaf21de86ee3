#!/usr/bin/env python3
"""Copy a netlist with one voter rewritten as a mux2 selected by the xor of two of its inputs."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vote_hazard import CheckError, Netlist  # noqa: E402


def escaped(name):
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else f"\\{name} "


def voter_cell(netlist, voter, kind, prefix):
    name = f"{voter}.u_cell_{kind}"
    instance = netlist.instances.get(name)
    if instance is None or not instance["master"].startswith(prefix):
        raise CheckError(f"no {prefix}* cell {name} in the netlist")
    return name, instance["pins"]


def net_of(pins, pin, name):
    net = pins.get(pin)
    if not isinstance(net, str):
        raise CheckError(f"{name}/{pin} is not on a net")
    return net


# The router may put a buffer or a pair of inverters ahead of one of the
# cells, so inputs are compared at the net that such cells repeat.
def source(netlist, net):
    drivers = {}
    for instance in netlist.instances.values():
        master = instance["master"]
        if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            output = instance["pins"].get("X", instance["pins"].get("Y"))
            if isinstance(output, str):
                drivers[output] = (master.startswith("sg13g2_inv_"), instance["pins"].get("A"))
    inverted = False
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        inverting, before = drivers[net]
        if not isinstance(before, str):
            break
        if inverting and inverted:
            inverted = False
        elif inverting:
            if before not in drivers or not drivers[before][0]:
                break
            inverted = True
        net = before
    return net


def rewrite(arguments):
    netlist = Netlist(arguments.netlist)
    netlist.read()
    voter = arguments.voter
    product, product_pins = voter_cell(netlist, voter, "and", "sg13g2_and2_")
    total, total_pins = voter_cell(netlist, voter, "or", "sg13g2_or2_")
    vote, vote_pins = voter_cell(netlist, voter, "vote", "sg13g2_a21o_")
    first = net_of(product_pins, "A", product)
    second = net_of(product_pins, "B", product)
    third = net_of(vote_pins, "A1", vote)
    output = net_of(vote_pins, "X", vote)
    if {source(netlist, net_of(total_pins, "A", total)), source(netlist, net_of(total_pins, "B", total))} \
            != {source(netlist, first), source(netlist, second)}:
        raise CheckError(f"{total} does not take the inputs of {product}")
    select = f"{voter}.vote_select"

    edits = {
        vote: f"sg13g2_mux2_1 {escaped(vote)}(.A0({escaped(first)}),\n"
              f"    .A1({escaped(third)}),\n"
              f"    .S({escaped(select)}),\n"
              f"    .X({escaped(output)}));",
        product: f"sg13g2_xor2_1 {escaped(voter + '.u_cell_select')}(.A({escaped(first)}),\n"
                 f"    .B({escaped(second)}),\n"
                 f"    .X({escaped(select)}));",
        total: "",
    }
    order = sorted(edits, key=lambda name: netlist.instances[name]["span"][0])
    edits[order[0]] = f"wire {escaped(select)};\n " + edits[order[0]]
    text = netlist.text
    pieces = []
    last = 0
    for name in order:
        start, end = netlist.instances[name]["span"]
        pieces.append(text[last:start])
        pieces.append(edits[name])
        last = end
    pieces.append(text[last:])

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"vote case: {vote}, {product} and {total} replaced by an xor2 of {first} and {second} "
          f"selecting {first} or {third} in a mux2, written to {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--voter", required=True, help="instance name of the voter to rewrite")
    arguments = parser.parse_args()
    try:
        rewrite(arguments)
    except CheckError as error:
        print(f"vote case: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
