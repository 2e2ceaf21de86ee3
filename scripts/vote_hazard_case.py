#!/usr/bin/env python3
"""Copy a netlist with the strobe vote rewritten as a mux2 selected by the xor of the strobe and its copy."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vote_hazard import CheckError, Netlist  # noqa: E402

SELECT_NET = "entry_first_vote_select"


def escaped(name):
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else f"\\{name} "


def find_cell(netlist, prefix, inputs, wanted):
    found = []
    for name, instance in netlist.instances.items():
        if not instance["master"].startswith(prefix):
            continue
        nets = {pin: net for pin, net in instance["pins"].items() if pin in inputs}
        if len(nets) == len(inputs) and wanted(set(nets.values())):
            found.append(name)
    if len(found) != 1:
        raise CheckError(f"{len(found)} cells of {prefix} form the vote, one expected")
    return found[0]


def rewrite(arguments):
    netlist = Netlist(arguments.netlist)
    netlist.read()
    strobes = []
    for name in arguments.strobe:
        instance = netlist.instances.get(name)
        if instance is None or not isinstance(instance["pins"].get("Q"), str):
            raise CheckError(f"no register {name} with a Q net in the netlist")
        strobes.append(instance["pins"]["Q"])
    strobe, copy, second_copy = strobes

    both = {strobe, copy}
    product = find_cell(netlist, "sg13g2_and2_", ("A", "B"), lambda nets: nets == both)
    total = find_cell(netlist, "sg13g2_or2_", ("A", "B"), lambda nets: nets == both)
    product_net = netlist.instances[product]["pins"]["X"]
    total_net = netlist.instances[total]["pins"]["X"]
    vote = find_cell(netlist, "sg13g2_a21o_", ("A1", "A2", "B1"),
                     lambda nets: nets == {second_copy, product_net, total_net})
    vote_net = netlist.instances[vote]["pins"]["X"]

    edits = {
        vote: f"sg13g2_mux2_1 entry_first_vote_mux (.A0({escaped(strobe)}),\n"
              f"    .A1({escaped(second_copy)}),\n"
              f"    .S({SELECT_NET}),\n"
              f"    .X({escaped(vote_net)}));",
        product: f"sg13g2_xor2_1 entry_first_vote_select_xor (.A({escaped(strobe)}),\n"
                 f"    .B({escaped(copy)}),\n"
                 f"    .X({SELECT_NET}));",
        total: "",
    }
    order = sorted(edits, key=lambda name: netlist.instances[name]["span"][0])
    edits[order[0]] = f"wire {SELECT_NET};\n " + edits[order[0]]
    text = netlist.text
    pieces = []
    last = 0
    for name in order:
        start, end = netlist.instances[name]["span"]
        pieces.append(text[last:start])
        pieces.append(edits[name])
        last = end
    pieces.append(text[last:])
    rewritten = "".join(pieces)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(rewritten)
    print(f"vote case: {vote}, {product} and {total} replaced by an xor2 of {strobe} and {copy} "
          f"selecting {strobe} or {second_copy} in a mux2, written to {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--strobe", action="append", required=True,
                        help="strobe register, its copy and its second copy, in that order")
    arguments = parser.parse_args()
    if len(arguments.strobe) != 3:
        print("vote case: FAIL, give the strobe, its copy and its second copy")
        return 1
    try:
        rewrite(arguments)
    except CheckError as error:
        print(f"vote case: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
