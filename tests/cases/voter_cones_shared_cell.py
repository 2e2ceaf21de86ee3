#!/usr/bin/env python3
import argparse
import re
import sys


def statement(text, instance):
    pattern = re.compile(r"^[ \t]*\S+[ \t]+\\" + re.escape(instance) + r"\s*\([^;]*;[ \t]*\n", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{len(matches)} statements of {instance} in the netlist")
    return matches[0]


def pin(text, name):
    match = re.search(r"\." + name + r"\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", text)
    if not match:
        sys.exit(f"no pin {name} in '{text.strip()}'")
    return match


# The second voter loses its and cell and takes the first voter's instead,
# so that one cell serves two voters.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--keep", required=True)
    parser.add_argument("--share", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    kept = statement(text, f"{args.keep}.u_cell_and")
    shared_net = pin(kept.group(), "X").group(1).strip()
    dropped = statement(text, f"{args.share}.u_cell_and")
    text = text[:dropped.start()] + text[dropped.end():]
    vote = statement(text, f"{args.share}.u_cell_vote")
    old = pin(vote.group(), "B1")
    new = vote.group()[:old.start(1)] + shared_net + " " + vote.group()[old.end(1):]
    text = text[:vote.start()] + new + text[vote.end():]
    open(args.output, "w").write(text)
    print(f"{args.share} takes the and cell of {args.keep} ({shared_net})")


if __name__ == "__main__":
    main()
