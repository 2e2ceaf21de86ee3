#!/usr/bin/env python3
"""Check that every voter in a netlist gives the majority of its three inputs, and no unknown while two agree."""

import argparse
import itertools
import re
import sys

X = 2
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")


class CheckError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*);')


def read_liberty_groups(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read the Liberty file {path} ({error.strerror})")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            if len(stack) == 1:
                raise CheckError(f"{path} has an unmatched closing brace")
            stack.pop()
        else:
            stack[-1]["attrs"][match.group(4)] = match.group(5).strip().strip('"')
    if len(stack) != 1:
        raise CheckError(f"{path} ends inside a group")
    return root


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = read_liberty_groups(path)
        for library in root["groups"]:
            for cell in library["groups"]:
                if cell["type"] != "cell":
                    continue
                cells[cell["name"]] = liberty_cell(cell)
    if not cells:
        raise CheckError("the Liberty files hold no cells")
    return cells


def liberty_cell(cell):
    sequential = any(group["type"] in SEQUENTIAL_GROUPS for group in cell["groups"])
    pins = {}
    functions = {}
    tristate = set()
    odd = []
    for group in cell["groups"]:
        if group["type"] in ("bus", "bundle", "pg_bus"):
            odd.append(group["name"])
        if group["type"] != "pin":
            continue
        for name in group["name"].split(","):
            name = name.strip().strip('"')
            pins[name] = group["attrs"].get("direction", "")
            if "function" in group["attrs"]:
                functions[name] = parse_function(group["attrs"]["function"])
            if "three_state" in group["attrs"]:
                tristate.add(name)
    return {"name": cell["name"], "sequential": sequential, "pins": pins, "functions": functions,
            "tristate": tristate, "odd": odd}


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    parser = FunctionParser(tokens, text)
    tree = parser.parse_or()
    if parser.position != len(tokens):
        raise CheckError(f"cannot read the Liberty function '{text}'")
    return tree


class FunctionParser:
    def __init__(self, tokens, text):
        self.tokens = tokens
        self.text = text
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise CheckError(f"the Liberty function '{self.text}' ends early")
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                factors.append(self.parse_xor())
            elif token is not None and (token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_"):
                # Liberty reads adjacent factors as a product
                factors.append(self.parse_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_xor(self):
        left = self.parse_unary()
        while self.peek() == "^":
            self.take()
            left = ("xor", [left, self.parse_unary()])
        return left

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", [self.parse_unary()])
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise CheckError(f"unbalanced parentheses in the Liberty function '{self.text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token[0].isalpha() or token[0] == "_":
            node = ("var", token)
        else:
            raise CheckError(f"unexpected '{token}' in the Liberty function '{self.text}'")
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node


def function_inputs(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_inputs(child) for child in tree[1]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1][0], values)
        return X if value == X else 1 - value
    if kind == "and":
        result = 1
        for child in tree[1]:
            value = evaluate(child, values)
            if value == 0:
                return 0
            if value == X:
                result = X
        return result
    if kind == "or":
        result = 0
        for child in tree[1]:
            value = evaluate(child, values)
            if value == 1:
                return 1
            if value == X:
                result = X
        return result
    if kind == "xor":
        left = evaluate(tree[1][0], values)
        right = evaluate(tree[1][1], values)
        return X if X in (left, right) else left ^ right
    raise CheckError(f"unknown function node {kind}")


# verilog

VERILOG_TOKEN = re.compile(
    r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)"
    r"|(\s+)|(.)", re.S)


def tokenize(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(("name", match.group(1), match.start(), match.end()))
        elif match.group(2) is not None:
            tokens.append(("name", match.group(2), match.start(), match.end()))
        elif match.group(3) is not None:
            tokens.append(("number", match.group(3), match.start(), match.end()))
        elif match.group(6) is not None:
            tokens.append(("mark", match.group(6), match.start(), match.end()))
    return tokens


def constant_value(literal):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", literal)
    if not match or match.group(1) not in ("", "1") or match.group(3).lower() not in ("0", "1"):
        return None
    return int(match.group(3))


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = ""
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = []

    def read(self, top=None):
        try:
            with open(self.path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read the netlist {self.path} ({error.strerror})")
        tokens = tokenize(self.text)
        position = 0
        modules = []
        while position < len(tokens):
            kind, value, _, _ = tokens[position]
            if kind == "name" and value == "module":
                name = tokens[position + 1][1]
                modules.append(name)
                keep = top is None and len(modules) == 1 or name == top
                position = self.read_module(tokens, position + 2, keep)
            else:
                position += 1
        if not modules:
            raise CheckError(f"the netlist {self.path} holds no module")
        if top is None and len(modules) > 1:
            raise CheckError(f"the netlist holds {len(modules)} modules, name the top with --top")
        if top is not None and top not in modules:
            raise CheckError(f"the netlist has no module {top}")
        if not self.instances:
            raise CheckError(f"the netlist {self.path} holds no cell instance")

    def statement_end(self, tokens, position):
        while tokens[position][1] != ";":
            position += 1
        return position

    def read_module(self, tokens, position, keep):
        if keep:
            self.module = tokens[position - 1][1]
        position = self.statement_end(tokens, position) + 1
        while True:
            if position >= len(tokens):
                raise CheckError("the netlist ends inside a module")
            kind, value, _, _ = tokens[position]
            if kind == "name" and value == "endmodule":
                return position + 1
            end = self.statement_end(tokens, position)
            if keep:
                self.read_statement(tokens[position:end + 1])
            position = end + 1

    def read_statement(self, statement):
        head = statement[0][1]
        if head in ("input", "output", "inout"):
            for name in self.declared_names(statement[1:-1]):
                self.ports[name] = head
        elif head in ("wire", "tri", "supply0", "supply1", "reg"):
            return
        elif head == "assign":
            self.read_assign(statement)
        elif statement[0][0] == "name" and len(statement) > 2:
            self.read_instance(statement)
        else:
            raise CheckError(f"cannot read the statement at offset {statement[0][2]} of the netlist")

    def declared_names(self, tokens):
        low = high = None
        names = []
        position = 0
        while position < len(tokens):
            kind, value, _, _ = tokens[position]
            if value == "[":
                high = int(tokens[position + 1][1])
                low = int(tokens[position + 3][1])
                position += 5
                continue
            if kind == "name" and value not in ("wire", "signed"):
                if high is None:
                    names.append(value)
                else:
                    step = 1 if high >= low else -1
                    names.extend(f"{value}[{bit}]" for bit in range(low, high + step, step))
            position += 1
        return names

    def read_net(self, tokens, where):
        if not tokens:
            return None
        if len(tokens) == 1 and tokens[0][0] == "number":
            value = constant_value(tokens[0][1])
            if value is None:
                raise CheckError(f"the constant {tokens[0][1]} at {where} is not a single 0 or 1")
            return ("const", value)
        if tokens[0][0] == "name" and len(tokens) == 1:
            return tokens[0][1]
        if tokens[0][0] == "name" and len(tokens) == 4 and tokens[1][1] == "[" and tokens[3][1] == "]":
            return f"{tokens[0][1]}[{tokens[2][1]}]"
        return ("unread", " ".join(token[1] for token in tokens))

    def read_assign(self, statement):
        equal = [index for index, token in enumerate(statement) if token[1] == "="]
        if len(equal) != 1:
            raise CheckError(f"cannot read the assign at offset {statement[0][2]}")
        left = self.read_net(statement[1:equal[0]], "an assign")
        right = self.read_net(statement[equal[0] + 1:-1], "an assign")
        if not isinstance(left, str):
            raise CheckError(f"cannot read the assign at offset {statement[0][2]}")
        self.assigns.append((left, right))

    def read_instance(self, statement):
        master = statement[0][1]
        position = 1
        if statement[position][1] == "#":
            depth = 0
            position += 1
            while True:
                if statement[position][1] == "(":
                    depth += 1
                elif statement[position][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = statement[position][1]
        position += 1
        if statement[position][1] != "(":
            raise CheckError(f"cannot read the instance {name} of {master}")
        connections = {}
        position += 1
        while statement[position][1] != ")":
            if statement[position][1] == ",":
                position += 1
                continue
            if statement[position][1] != ".":
                raise CheckError(f"the instance {name} connects its pins by position, which is not read")
            pin = statement[position + 1][1]
            if statement[position + 2][1] != "(":
                raise CheckError(f"cannot read pin {pin} of the instance {name}")
            depth = 1
            inner = position + 3
            while depth:
                if statement[inner][1] == "(":
                    depth += 1
                elif statement[inner][1] == ")":
                    depth -= 1
                inner += 1
            connections[pin] = self.read_net(statement[position + 3:inner - 1], f"{name}/{pin}")
            position = inner
        if name in self.instances:
            raise CheckError(f"the instance name {name} appears twice")
        self.instances[name] = {"master": master, "pins": connections,
                                "span": (statement[0][2], statement[-1][3])}


# voters
# A voter is the group of cells named VOTER.u_cell_*, whose output is that
# of VOTER.u_cell_vote. Its inputs are the nets that enter the group from
# outside it, followed back through the buffers and inverters that the flow
# put on them. The majority that a unit reads from a kept configuration
# (u_majority) is checked as a voter.

VOTER_CELL = re.compile(r"^(?P<voter>.*(?:u_vote_[^.]+|u_majority))\.u_cell_[^.]+$")
VOTE_CELL = "u_cell_vote"


def find_voters(netlist):
    voters = {}
    for name in netlist.instances:
        match = VOTER_CELL.match(name)
        if match:
            voters.setdefault(match.group("voter"), []).append(name)
    return voters


def single_input_drivers(netlist, cells):
    """Nets driven by a combinational cell of one input, such as a buffer or an inverter."""
    drivers = {}
    for name, instance in netlist.instances.items():
        cell = cells.get(instance["master"])
        if cell is None or cell["sequential"]:
            continue
        for pin, tree in cell["functions"].items():
            net = instance["pins"].get(pin)
            if isinstance(net, str) and pin not in cell["tristate"] and len(function_inputs(tree)) == 1:
                drivers[net] = (name, pin)
    return drivers


class VoterCone:
    def __init__(self, netlist, cells, voter, members, chains):
        self.netlist = netlist
        self.cells = cells
        self.voter = voter
        self.members = set(members)
        self.chains = chains
        self.drivers = {}
        for name in members:
            instance = netlist.instances[name]
            cell = cells.get(instance["master"])
            if cell is None:
                raise CheckError(f"{name} is a {instance['master']}, which the Liberty files do not give")
            if cell["sequential"]:
                raise CheckError(f"{name} is a {instance['master']}, a register inside the voter")
            for pin, net in instance["pins"].items():
                if isinstance(net, str) and cell["pins"].get(pin) in ("output", "inout"):
                    if net in self.drivers:
                        raise CheckError(f"net {net} of {voter} has more than one driver")
                    self.drivers[net] = (name, pin)
        self.nodes = {}
        self.order = []
        self.inputs = []

    def inverting(self, driver):
        name, pin = driver
        tree = self.cells[self.netlist.instances[name]["master"]]["functions"][pin]
        return tree[0] == "not" and tree[1][0][0] == "var"

    # A lone inverter stands behind a register that synthesis built to hold
    # its complement, and its output is the input. A pair of inverters is
    # followed like a buffer.
    def chain_driver(self, net, paired):
        driver = self.chains.get(net)
        if driver is None or paired or not self.inverting(driver):
            return driver, False
        name, pin = driver
        tree = self.cells[self.netlist.instances[name]["master"]]["functions"][pin]
        before = self.chains.get(self.netlist.instances[name]["pins"].get(tree[1][0][1]))
        if before is not None and self.inverting(before):
            return driver, True
        return None, False

    def add(self, net, paired=False):
        if isinstance(net, tuple):
            if net[0] == "const":
                return ("const", net[1])
            raise CheckError(f"the connection '{net[1]}' in {self.voter} is not read")
        if net in self.nodes:
            if self.nodes[net] is None:
                raise CheckError(f"{self.voter} holds a combinational loop through net {net}")
            return ("net", net)
        self.nodes[net] = None
        driver, pair = self.drivers.get(net), False
        if driver is None:
            driver, pair = self.chain_driver(net, paired)
        if driver is None:
            self.inputs.append(net)
            self.nodes[net] = ("input", net)
        else:
            name, pin = driver
            instance = self.netlist.instances[name]
            cell = self.cells[instance["master"]]
            if pin in cell["tristate"]:
                raise CheckError(f"{name}/{pin} in {self.voter} is a three-state output")
            tree = cell["functions"].get(pin)
            if tree is None:
                raise CheckError(f"{instance['master']} ({name}) has no Liberty function for pin {pin}")
            links = {}
            for input_pin in sorted(function_inputs(tree)):
                if instance["pins"].get(input_pin) is None:
                    raise CheckError(f"input {name}/{input_pin} of {self.voter} is not connected")
                links[input_pin] = self.add(instance["pins"][input_pin], pair)
            self.nodes[net] = ("cell", name, tree, links)
        self.order.append(net)
        return ("net", net)

    def run(self, state):
        values = {}

        def value(link):
            return link[1] if link[0] == "const" else values[link[1]]

        for net in self.order:
            node = self.nodes[net]
            if node[0] == "input":
                values[net] = state[net]
            else:
                values[net] = evaluate(node[2], {pin: value(link) for pin, link in node[3].items()})
        return values


def check_voter(netlist, cells, voter, members, chains):
    """Return the voter's inputs, its cells, its failures and the number of cases run."""
    vote_name = f"{voter}.{VOTE_CELL}"
    if vote_name not in members:
        return [], sorted(members), [f"{voter} has no cell {VOTE_CELL}"], 0
    instance = netlist.instances[vote_name]
    cell = cells.get(instance["master"])
    if cell is None:
        raise CheckError(f"{vote_name} is a {instance['master']}, which the Liberty files do not give")
    outputs = [pin for pin, direction in cell["pins"].items()
               if direction == "output" and isinstance(instance["pins"].get(pin), str)]
    if len(outputs) != 1:
        return [], sorted(members), [f"{vote_name} has {len(outputs)} connected outputs, one expected"], 0
    cone = VoterCone(netlist, cells, voter, members, chains)
    output = instance["pins"][outputs[0]]
    cone.add(output)
    used = {node[1] for node in cone.nodes.values() if node[0] == "cell"} & set(members)
    failures = []
    if used != set(members):
        failures.append(f"{voter} holds cells outside its output's cone: {', '.join(sorted(set(members) - used))}")
    inputs = sorted(cone.inputs)
    if len(inputs) != 3:
        failures.append(f"{voter} has {len(inputs)} inputs, three expected")
        return inputs, sorted(used), failures, 0
    cases = 0
    for assignment in itertools.product((0, 1), repeat=3):
        state = dict(zip(inputs, assignment))
        majority = int(sum(assignment) >= 2)
        result = cone.run(state)[output]
        cases += 1
        where = ", ".join(f"{net}={bit}" for net, bit in state.items())
        if result != majority:
            failures.append(f"{voter} gives {result} with {where}, the majority is {majority}")
            continue
        for net in inputs:
            others = [bit for other, bit in state.items() if other != net]
            if others[0] != others[1]:
                continue
            unknown = cone.run(dict(state, **{net: X}))[output]
            cases += 1
            if unknown != majority:
                shown = "X" if unknown == X else unknown
                failures.append(f"{voter} is {shown} when {net} is unknown and the other two inputs are {others[0]}")
    return inputs, sorted(used), failures, cases


def check(arguments):
    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    netlist.read(arguments.top)
    print(f"netlist {arguments.netlist}, module {netlist.module}, {len(netlist.instances)} instances")
    voters = find_voters(netlist)
    failures = []
    for voter in arguments.voter:
        if voter not in voters:
            failures.append(f"no voter {voter} in the netlist")
    if not voters:
        raise CheckError("the netlist holds no voter")
    chains = single_input_drivers(netlist, cells)
    cases = 0
    for voter in sorted(voters):
        inputs, used, found, count = check_voter(netlist, cells, voter, voters[voter], chains)
        masters = ", ".join(f"{name.rsplit('.', 1)[1]} {netlist.instances[name]['master']}" for name in used)
        state = "FAIL" if found else "pass"
        listed = "" if voter in arguments.voter else ", not listed"
        print(f"voter {voter}: {state}, cells {masters}; inputs {', '.join(inputs)}{listed}")
        failures.extend(found)
        cases += count
    if failures:
        for failure in failures[1:5]:
            print(f"also: {failure}")
        if len(failures) > 5:
            print(f"also: {len(failures) - 5} more")
        print(f"vote hazard: FAIL, {failures[0]}")
        return 1
    count = f"{len(voters)} voter" + ("s" if len(voters) != 1 else "")
    print(f"vote hazard: PASS, {count}, each the majority of its three inputs, and no output unknown "
          f"while two inputs agree ({cases} cases)")
    return 0


class OptionParser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"vote hazard: FAIL, {message}")
        sys.exit(1)


def options(argv=None):
    parser = OptionParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--voter", action="append", default=[], help="a voter that must be found, by instance name")
    parser.add_argument("--top")
    return parser.parse_args(argv)


def main():
    arguments = options()
    try:
        status = check(arguments)
    except CheckError as error:
        print(f"vote hazard: FAIL, {error}")
        return 1
    except Exception as error:
        print(f"vote hazard: FAIL, the check stopped ({type(error).__name__}: {error})")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
