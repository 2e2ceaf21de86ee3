#!/usr/bin/env python3
"""Ternary check that a single strobe register flip can never make a voted register input unknown."""

import argparse
import itertools
import re
import sys

X = 2
MAX_FREE_INPUTS = 16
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


# cone

class Cone:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.unknown = {}
        self.order = []
        self.nodes = {}
        self.sources = {}
        for name, instance in netlist.instances.items():
            cell = cells.get(instance["master"])
            for pin, net in instance["pins"].items():
                if not isinstance(net, str):
                    continue
                if cell is None or pin not in cell["pins"]:
                    self.unknown.setdefault(net, (name, instance["master"], pin))
                elif cell["pins"][pin] in ("output", "inout"):
                    if net in self.drivers:
                        self.drivers[net] = ("many", self.drivers[net], (name, pin))
                    else:
                        self.drivers[net] = (name, pin)
        for left, right in netlist.assigns:
            if left in self.drivers:
                self.drivers[left] = ("many", self.drivers[left], ("assign", left))
            else:
                self.drivers[left] = ("assign", right)

    def state_variable(self, name, pin, cell):
        tree = cell["functions"].get(pin)
        if tree == ("var", "IQ"):
            return name, False
        if tree == ("var", "IQN"):
            return name, True
        return f"{name}/{pin}", False

    def add(self, net):
        if isinstance(net, tuple):
            if net[0] == "const":
                return ("const", net[1])
            raise CheckError(f"the connection '{net[1]}' in the cone is not read")
        if net in self.nodes:
            if self.nodes[net] is None:
                raise CheckError(f"the cone holds a combinational loop through net {net}")
            return ("net", net)
        self.nodes[net] = None
        driver = self.drivers.get(net)
        if driver is None:
            if net in self.unknown:
                instance, master, pin = self.unknown[net]
                raise CheckError(f"net {net} in the cone meets {instance}/{pin} of {master}, "
                                 f"whose function the Liberty files do not give")
            if self.netlist.ports.get(net) == "input":
                self.sources.setdefault(net, net)
                self.nodes[net] = ("source", net, False)
            else:
                raise CheckError(f"net {net} in the cone has no driver")
        elif driver[0] == "many":
            raise CheckError(f"net {net} in the cone has more than one driver")
        elif driver[0] == "assign":
            self.nodes[net] = ("buffer", self.add(driver[1]))
        else:
            name, pin = driver
            instance = self.netlist.instances[name]
            cell = self.cells[instance["master"]]
            if pin in cell["tristate"]:
                raise CheckError(f"net {net} in the cone is driven by the three-state pin {name}/{pin}")
            if cell["sequential"]:
                variable, inverted = self.state_variable(name, pin, cell)
                self.sources.setdefault(variable, net)
                self.nodes[net] = ("source", variable, inverted)
            else:
                tree = cell["functions"].get(pin)
                if tree is None:
                    raise CheckError(f"{instance['master']} ({name}) has no Liberty function for pin {pin}")
                inputs = {}
                for input_pin in sorted(function_inputs(tree)):
                    if input_pin not in instance["pins"] or instance["pins"][input_pin] is None:
                        raise CheckError(f"input {name}/{input_pin} in the cone is not connected")
                    inputs[input_pin] = self.add(instance["pins"][input_pin])
                self.nodes[net] = ("cell", name, instance["master"], tree, inputs)
        self.order.append(net)
        return ("net", net)

    def reach(self, net):
        seen = set()
        sources = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            node = self.nodes[current]
            if node[0] == "source":
                sources.add(node[1])
            elif node[0] == "buffer":
                if node[1][0] == "net":
                    stack.append(node[1][1])
            else:
                stack.extend(link[1] for link in node[4].values() if link[0] == "net")
        return seen, sources

    def run(self, state):
        values = {}

        def value(link):
            return link[1] if link[0] == "const" else values[link[1]]

        for net in self.order:
            node = self.nodes[net]
            if node[0] == "source":
                bit = state[node[1]]
                values[net] = bit if bit == X or not node[2] else 1 - bit
            elif node[0] == "buffer":
                values[net] = value(node[1])
            else:
                values[net] = evaluate(node[3], {pin: value(link) for pin, link in node[4].items()})
        return values


def describe(strobes_value, free_inputs, assignment):
    parts = [f"strobes at {strobes_value}"]
    parts.extend(f"{name}={bit}" for name, bit in zip(free_inputs, assignment))
    return ", ".join(parts)


def check(arguments):
    if not all(arguments.strobe + arguments.target):
        raise CheckError("an empty register name was given")
    if len(set(arguments.strobe)) != 3:
        raise CheckError("give three different strobe registers")
    if not arguments.target:
        raise CheckError("give at least one target register")
    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    netlist.read(arguments.top)
    print(f"netlist {arguments.netlist}, module {netlist.module}, {len(netlist.instances)} instances")

    for name in arguments.strobe + arguments.target:
        if name not in netlist.instances:
            raise CheckError(f"no instance {name} in the netlist")
        master = netlist.instances[name]["master"]
        if master not in cells:
            raise CheckError(f"{name} is a {master}, which the Liberty files do not give")
        if not cells[master]["sequential"]:
            raise CheckError(f"{name} is a {master}, not a register")

    cone = Cone(netlist, cells)
    target_nets = {}
    for name in arguments.target:
        net = netlist.instances[name]["pins"].get(arguments.target_pin)
        if net is None:
            raise CheckError(f"pin {arguments.target_pin} of {name} is not connected")
        target_nets[name] = cone.add(net)

    cone_cells = {}
    for net in cone.order:
        node = cone.nodes[net]
        if node[0] == "cell":
            cone_cells[node[1]] = node[2]
    if not cone_cells:
        raise CheckError("the cone from the strobes to the targets holds no cell")

    for name, link in target_nets.items():
        if link[0] == "const":
            raise CheckError(f"{name}/{arguments.target_pin} is tied to {link[1]}")
        _, sources = cone.reach(link[1])
        for strobe in arguments.strobe:
            if strobe not in sources:
                raise CheckError(f"{name}/{arguments.target_pin} does not see the strobe register {strobe}")

    free_inputs = sorted(source for source in cone.sources if source not in arguments.strobe)
    if len(free_inputs) > MAX_FREE_INPUTS:
        raise CheckError(f"the cone has {len(free_inputs)} free inputs, more than {MAX_FREE_INPUTS}")

    masters = {}
    for master in cone_cells.values():
        masters[master] = masters.get(master, 0) + 1
    print(f"cone: {len(cone_cells)} cells ("
          + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + ")")
    print("cone cells: " + " ".join(sorted(cone_cells)))
    for strobe in arguments.strobe:
        print(f"strobe input: {strobe} (net {cone.sources[strobe]})")
    for source in free_inputs:
        print(f"free input: {source} (net {cone.sources[source]})")

    def target_value(values, name):
        link = target_nets[name]
        return link[1] if link[0] == "const" else values[link[1]]

    ternary = {name: 0 for name in arguments.target}
    binary = {name: 0 for name in arguments.target}
    follows = {name: False for name in arguments.target}
    failures = []
    for assignment in itertools.product((0, 1), repeat=len(free_inputs)):
        settled = {}
        for strobes_value in (0, 1):
            state = dict(zip(free_inputs, assignment))
            state.update({strobe: strobes_value for strobe in arguments.strobe})
            steady = cone.run(state)
            settled[strobes_value] = {name: target_value(steady, name) for name in arguments.target}
            where = describe(strobes_value, free_inputs, assignment)
            for strobe in arguments.strobe:
                for flip, counts in ((X, ternary), (1 - strobes_value, binary)):
                    values = cone.run(dict(state, **{strobe: flip}))
                    for name in arguments.target:
                        counts[name] += 1
                        result = target_value(values, name)
                        if flip == X and result == X:
                            failures.append(f"{name} is X when {strobe} flips with {where}")
                        elif flip != X and result != settled[strobes_value][name]:
                            failures.append(f"{name} changes from {settled[strobes_value][name]} to {result} "
                                            f"when {strobe} flips to {flip} with {where}")
        for name in arguments.target:
            if settled[0][name] != settled[1][name]:
                follows[name] = True

    for name in arguments.target:
        misses = sum(1 for failure in failures if failure.startswith(f"{name} "))
        print(f"target {name} {arguments.target_pin}: {ternary[name]} ternary cases, "
              f"{binary[name]} binary flips, {misses} failed, "
              + ("follows the strobes" if follows[name] else "does not follow the strobes"))
        if not follows[name]:
            failures.append(f"{name} does not follow the strobes under any assignment")
    if failures:
        for failure in failures[1:5]:
            print(f"also: {failure}")
        if len(failures) > 5:
            print(f"also: {len(failures) - 5} more")
        print(f"vote hazard: FAIL, {failures[0]}")
        return 1
    total = sum(ternary.values())
    print(f"vote hazard: PASS, {len(arguments.target)} targets, {len(free_inputs)} free inputs, "
          f"{total} ternary cases and {sum(binary.values())} binary flips, no X and no change")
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
    parser.add_argument("--strobe", action="append", required=True, help="strobe register, three times")
    parser.add_argument("--target", action="append", required=True, help="register whose input the vote feeds")
    parser.add_argument("--target-pin", default="D")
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
