#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque


class Failure(Exception):
    pass


VOTER_CELLS = {
    "u_cell_and": "sg13g2_and2_",
    "u_cell_or": "sg13g2_or2_",
    "u_cell_vote": "sg13g2_a21o_",
}
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
# the majority that a unit reads from a kept configuration, and the voters of
# one bit of a kept register
MAJORITY = re.compile(r"^(?:.*\.)?u_majority\.u_cell_[^.]+$")
BIT_SCOPE = re.compile(r"^(?P<scope>(?:.*\.)?)g_bit\[(?P<bit>\d+)\]\.$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


# liberty: pin directions, clock pins and the cells that hold state
def read_liberty(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);|(\w+)\s*\(([^)]*)\)\s*;")
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cells[name] = {"pins": {}, "clocks": set(), "state": False, "pad": False}
            elif group in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory") \
                    and len(stack) >= 2 and stack[1][0] == "cell":
                cells[stack[1][1]]["state"] = True
        elif match.group(0) == "}":
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group(3):
            key, value = match.group(3), match.group(4).strip().strip('"')
            if len(stack) < 2 or stack[1][0] != "cell":
                continue
            cell = cells[stack[1][1]]
            if key == "clock_gating_integrated_cell":
                cell["state"] = True
            elif key == "pad_cell" and value == "true":
                cell["pad"] = True
            elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                pin = stack[2][1]
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "clock" and value == "true":
                    cell["clocks"].add(pin)
    if stack:
        raise Failure(f"{path}: unbalanced braces")


# netlist
LEXEME = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.X)


def lex(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LEXEME.match(text, position)
        if not match:
            raise Failure(f"line {line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", -1)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise Failure("the netlist ends inside a statement")
        if value is not None and token[1] != value:
            raise Failure(f"line {token[2]}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value[1:]
        if kind == "name":
            return value
        raise Failure(f"line {line}: expected a name, found '{value}'")

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    # a net, a bit of a bus, a constant, a concatenation or nothing
    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if kind == "number":
            self.take()
            return []
        if kind in ("name", "escaped"):
            name = self.identifier()
            if self.peek()[1] == "[":
                self.take("[")
                kind, index, line = self.take()
                if kind != "number" or self.peek()[1] != "]":
                    raise Failure(f"line {line}: a part select of {name} is not read")
                self.take("]")
                name = f"{name}[{index}]"
            return [name]
        if value in (")", ",", "}"):
            return []
        raise Failure(f"line {line}: cannot read the net '{value}'")


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group().count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    parser = Parser(lex(text))
    modules = {}
    while parser.peek()[0] != "end":
        kind, value, line = parser.take()
        if value != "module":
            raise Failure(f"line {line}: '{value}' outside a module")
        name = parser.identifier()
        instances = []
        ports = {}
        parser.skip_statement()
        while True:
            kind, value, line = parser.peek()
            if value == "endmodule":
                parser.take()
                break
            if value in ("input", "output", "inout", "wire", "supply0", "supply1"):
                parser.take()
                bits = [None]
                if parser.peek()[1] == "[":
                    parser.take("[")
                    high = int(parser.take()[1])
                    parser.take(":")
                    low = int(parser.take()[1])
                    parser.take("]")
                    bits = range(min(high, low), max(high, low) + 1)
                while True:
                    port = parser.identifier()
                    for bit in bits:
                        ports.setdefault(value, set()).add(port if bit is None else f"{port}[{bit}]")
                    kind, separator, line = parser.take()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise Failure(f"line {line}: cannot read the declaration of {port}")
            elif value == "assign":
                parser.take()
                target = parser.expression()
                parser.take("=")
                source = parser.expression()
                parser.take(";")
                if len(target) != len(source) and source:
                    raise Failure(f"line {line}: an assignment of {len(source)} bits to {len(target)}")
                for bit, net in enumerate(target):
                    if source:
                        instances.append((f"assign {net}", "assign", {"A": [source[bit]], "Y": [net]}, line))
            elif kind in ("name", "escaped"):
                cell = parser.identifier()
                if parser.peek()[1] == "#":
                    raise Failure(f"line {line}: parameters on {cell} are not read")
                instance = parser.identifier()
                parser.take("(")
                pins = {}
                while parser.peek()[1] != ")":
                    if parser.peek()[1] != ".":
                        raise Failure(f"line {parser.peek()[2]}: {instance} is connected by position")
                    parser.take(".")
                    pin = parser.identifier()
                    parser.take("(")
                    pins[pin] = parser.expression()
                    parser.take(")")
                    if parser.peek()[1] == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                instances.append((instance, cell, pins, line))
            else:
                raise Failure(f"line {line}: cannot read a statement that begins with '{value}'")
        modules[name] = (instances, ports)
    if not modules:
        raise Failure("the netlist holds no module")
    if top is None:
        if len(modules) != 1:
            raise Failure(f"the netlist holds {len(modules)} modules, name the top")
        top = next(iter(modules))
    if top not in modules:
        raise Failure(f"the netlist has no module {top}")
    instances, ports = modules[top]
    for instance, cell, pins, line in instances:
        if cell in modules:
            raise Failure(f"line {line}: {instance} is a module of the netlist, which is not flat")
    return top, instances, ports


class Design:
    def __init__(self, instances, ports, library):
        self.outputs_of_top = ports.get("output", set()) | ports.get("inout", set())
        self.cells = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for instance, cell, pins, line in instances:
            if cell == "assign":
                kind = {"pins": {"A": "input", "Y": "output"}, "clocks": set(), "state": False, "pad": False}
            elif cell in library:
                kind = library[cell]
            else:
                raise Failure(f"line {line}: cell {cell} of {instance} is in no Liberty file")
            if instance in self.cells:
                raise Failure(f"line {line}: {instance} is named twice")
            self.cells[instance] = (cell, kind, pins)
            for pin, nets in pins.items():
                direction = kind["pins"].get(pin)
                if direction is None:
                    raise Failure(f"line {line}: {cell} has no pin {pin}")
                for net in nets:
                    if direction == "output":
                        self.drivers[net].append((instance, pin))
                    else:
                        self.loads[net].append((instance, pin))
                    if direction == "inout":
                        self.drivers[net].append((instance, pin))

    def stops(self, instance):
        kind = self.cells[instance][1]
        return kind["state"] or kind["pad"] or not any(d == "output" for d in kind["pins"].values())

    def outputs(self, instance):
        cell, kind, pins = self.cells[instance]
        return [net for pin, nets in pins.items() if kind["pins"][pin] == "output" for net in nets]

    def inputs(self, instance, clocks=True):
        cell, kind, pins = self.cells[instance]
        return [net for pin, nets in pins.items() if kind["pins"][pin] != "output"
                and (clocks or pin not in kind["clocks"]) for net in nets]

    # combinational cells behind a net, and the cells that hold state or
    # the ports where the walk ends
    def fanin(self, nets):
        cone, ends, seen = set(), set(), set()
        pending = deque(nets)
        while pending:
            net = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            if not self.drivers[net]:
                ends.add(f"port {net}")
            for instance, pin in self.drivers[net]:
                if self.stops(instance):
                    ends.add(instance)
                elif instance not in cone:
                    cone.add(instance)
                    pending.extend(self.inputs(instance))
        return cone, ends

    def fanout(self, nets, past_majority=True):
        cone, ends, seen = set(), set(), set()
        pending = deque(nets)
        while pending:
            net = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs_of_top:
                ends.add(f"port {net}")
            for instance, pin in self.loads[net]:
                if self.stops(instance):
                    ends.add(instance)
                elif not past_majority and MAJORITY.match(instance):
                    ends.add(instance)
                elif instance not in cone:
                    cone.add(instance)
                    pending.extend(self.outputs(instance))
        return cone, ends

    def single_driver(self, net):
        drivers = self.drivers[net]
        return drivers[0][0] if len(drivers) == 1 else None

    # the net behind buffers and pairs of inverters, which synthesis and
    # repair put in where they like
    def source(self, net):
        for step in range(64):
            instance = self.single_driver(net)
            if instance is None:
                return net
            cell = self.cells[instance][0]
            if cell == "assign" or BUFFER.match(cell):
                net = self.inputs(instance)[0]
                continue
            if INVERTER.match(cell):
                before = self.single_driver(self.inputs(instance)[0])
                if before is not None and INVERTER.match(self.cells[before][0]):
                    net = self.inputs(before)[0]
                    continue
            return net
        raise Failure(f"{net} stands behind more than 64 buffers")

    def driver(self, net):
        return self.single_driver(self.source(net))


# flops of one RTL register share its name: frame[0]$_DFF_PN0_ is frame
def variable(instance):
    name = instance.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", name)


# the bit of a flop, 0 for a register of one bit
def flop_bit(instance):
    match = re.search(r"\[(\d+)\]$", instance.split("$", 1)[0])
    return int(match.group(1)) if match else 0


def pin_net(design, instance, pin):
    nets = design.cells[instance][2].get(pin, [])
    if len(nets) != 1:
        raise Failure(f"{instance} has {len(nets)} nets on pin {pin}")
    return nets[0]


def summary(registers):
    names = sorted({variable(r) for r in registers})
    text = ", ".join(names[:3])
    return text + (f" and {len(names) - 3} more" if len(names) > 3 else "")


def check(design):
    problems = defaultdict(list)
    voters = defaultdict(dict)
    pattern = re.compile(r"^(?P<voter>(?:.*\.)?u_vote_[^.]+)\.(?P<part>.+)$")
    for instance in design.cells:
        match = pattern.match(instance)
        if match:
            voters[match.group("voter")][match.group("part")] = instance
    if not voters:
        raise Failure("the netlist has no voter (no cell under a u_vote_ hierarchy)")
    majorities = defaultdict(dict)
    for instance in design.cells:
        match = MAJORITY.match(instance)
        if match:
            voter, _, part = instance.rpartition(".")
            majorities[voter][part] = instance

    # the three cells of each voter and each majority, by name and by their
    # wires
    owners = defaultdict(set)
    inputs = {}
    for voter, parts in sorted({**voters, **majorities}.items()):
        if set(parts) != set(VOTER_CELLS):
            problems[voter].append(f"cells {', '.join(sorted(parts))}")
        for part, prefix in VOTER_CELLS.items():
            if part in parts and not design.cells[parts[part]][0].startswith(prefix):
                problems[voter].append(f"{part} is a {design.cells[parts[part]][0]}")
        for instance in parts.values():
            owners[instance].add(voter)
        if "u_cell_vote" not in parts:
            continue
        vote = parts["u_cell_vote"]
        members = {"u_cell_vote": vote}
        for pin, part in (("A2", "u_cell_or"), ("B1", "u_cell_and")):
            member = design.driver(pin_net(design, vote, pin))
            if member is None:
                problems[voter].append(f"u_cell_vote/{pin} has no single driver")
                continue
            members[part] = member
            owners[member].add(voter)
            if parts.get(part) != member:
                problems[voter].append(f"u_cell_vote/{pin} is driven by {member}")
        if len(members) != 3:
            continue
        pairs = [sorted(design.source(pin_net(design, members[part], pin)) for pin in ("A", "B"))
                 for part in ("u_cell_and", "u_cell_or")]
        third = design.source(pin_net(design, vote, "A1"))
        if pairs[0] != pairs[1]:
            problems[voter].append("the and and or cells take different inputs")
        elif len({*pairs[0], third}) != 3:
            problems[voter].append("one net on two inputs")
        else:
            inputs[voter] = pairs[0] + [third]

    # (1) a cell in two voters
    for instance, names in sorted(owners.items()):
        if len(names) > 1:
            for voter in names:
                problems[voter].append(f"{instance} belongs to {len(names)} voters")

    # the registers behind each input of a voter, and those that belong to
    # one input alone, the redundant copies
    copies = {}
    for voter, nets in inputs.items():
        if voter not in voters:
            continue
        behind = []
        for net in nets:
            cone, ends = design.fanin([net])
            behind.append({end for end in ends if not end.startswith("port ")})
            if len(behind[-1]) < len(ends):
                problems[voter].append(f"input net {net} comes from a port")
        own = [behind[k] - behind[(k + 1) % 3] - behind[(k + 2) % 3] for k in range(3)]
        for k, registers in enumerate(own):
            if not registers:
                problems[voter].append(f"input {'abc'[k]} has no register of its own")
        copies[voter] = own

    # (2) the register that each voter writes
    voted = defaultdict(list)
    written = {}
    for voter, parts in sorted(voters.items()):
        if "u_cell_vote" not in parts:
            continue
        cone, ends = design.fanout(design.outputs(parts["u_cell_vote"]))
        registers = {end for end in ends if not end.startswith("port ") and design.cells[end][1]["state"]
                     and not design.cells[end][1]["pad"]}
        others = sorted(ends - registers)
        names = sorted({variable(r) for r in registers})
        written[voter] = (names, len(registers))
        if others:
            problems[voter].append(f"reaches {', '.join(others[:3])}, which hold no register")
        if len(names) != 1:
            problems[voter].append(f"reaches {len(names)} registers")
            continue
        scope, _, name = voter.rpartition("u_vote_")
        per_bit = BIT_SCOPE.match(scope)
        if per_bit:
            scope = per_bit.group("scope")
        if names[0] != scope + name:
            problems[voter].append(f"writes {names[0]}, not {scope}{name}")
        if per_bit:
            # a voter of one bit writes that bit alone
            bit = int(per_bit.group("bit"))
            bits = sorted({flop_bit(register) for register in registers})
            if bits != [bit]:
                written_bits = ("bit " if len(bits) == 1 else "bits ") + ", ".join(map(str, bits))
                problems[voter].append(f"writes {written_bits} of {names[0]}, not bit {bit}")
            voted[f"{names[0]}[{bit}]"].append((voter, registers))
        else:
            voted[names[0]].append((voter, registers))
    for name, users in voted.items():
        if len(users) > 1:
            for voter, registers in users:
                problems[voter].append(f"{name} takes {len(users)} voters")

    # (3) no cell that joins two copies feeds two voted registers
    # The majority of a kept configuration is its one value, which the unit's
    # logic reads, so the copies end there.
    labels = defaultdict(set)
    for voter, own in copies.items():
        for k, registers in enumerate(own):
            cone, ends = design.fanout([net for register in registers for net in design.outputs(register)],
                                       past_majority=False)
            for instance in cone:
                labels[instance].add((voter, k))
    joins = set()
    for instance, marks in labels.items():
        by_voter = defaultdict(set)
        for voter, k in marks:
            by_voter[voter].add(k)
        if any(len(ks) > 1 for ks in by_voter.values()):
            joins.add(instance)
    cones = {}
    for name, users in voted.items():
        flops = set().union(*(registers for voter, registers in users))
        cones[name] = design.fanin([net for flop in flops for net in design.inputs(flop, clocks=False)])[0]
    names = sorted(cones)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            shared = sorted(cones[names[first]] & cones[names[second]] & joins)
            if shared:
                text = f"{len(shared)} cells that join copies feed {names[first]} and {names[second]}, " \
                    f"{', '.join(shared[:3])}"
                for voter, registers in voted[names[first]] + voted[names[second]]:
                    problems[voter].append(text)

    lines = []
    for voter in sorted(voters):
        sources = " | ".join(summary(registers) for registers in copies[voter]) if voter in copies else "unknown"
        names, flops = written.get(voter, ([], 0))
        verdict = "FAIL, " + "; ".join(problems[voter]) if problems[voter] else "pass"
        lines.append(f"voter {voter}: {len(voters[voter])} cells, copies {sources}, "
                     f"writes {', '.join(names) or 'nothing'} ({flops} flops), {verdict}")
    for majority in sorted(majorities):
        if problems[majority]:
            lines.append(f"majority {majority}: FAIL, " + "; ".join(problems[majority]))
    failed = sum(1 for voter in voters if problems[voter])
    failed_majorities = sum(1 for majority in majorities if problems[majority])
    lines.append(f"voter cones: {len(majorities)} majorities of kept configuration, {failed_majorities} failing")
    return lines, failed + failed_majorities, len(voters), len(cones)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top")
    args = parser.parse_args()
    try:
        library = {}
        for path in args.liberty:
            read_liberty(path, library)
        top, instances, ports = read_netlist(args.netlist, args.top)
        design = Design(instances, ports, library)
        lines, failed, voters, registers = check(design)
    except Failure as failure:
        print(f"voter cones: FAIL, {failure}")
        return 1
    for line in lines:
        print(line)
    print(f"voter cones: {voters} voters, {failed} failing, {registers} voted registers, "
          f"{len(design.cells)} cells in {top}")
    if failed:
        print("voter cones: FAIL")
        return 1
    print("voter cones: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
