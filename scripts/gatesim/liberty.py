"""Cell functions from Liberty files: groups, pins, ff, latch and clock-gate data."""

import gzip
import re

CELL_START = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!*&|^\'\[\]]+|[(){};,:]', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    index = start
    in_string = False
    while index < len(text):
        char = text[index]
        if in_string:
            if char == "\\":
                index += 1
            elif char == '"':
                in_string = False
        elif char == '"':
            in_string = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise SyntaxError("unbalanced braces in Liberty cell")


def unquote(token):
    if token.startswith('"'):
        return token[1:-1].replace("\\\n", " ")
    return token


# Timing and power tables are skipped, since they carry no function.
SKIPPED_GROUPS = {"timing", "internal_power", "leakage_power", "receiver_capacitance", "output_current_rise",
                  "output_current_fall", "ccsn_first_stage", "ccsn_last_stage", "pg_pin"}


def parse_group(tokens, position, kind, arguments):
    group = Group(kind, arguments)
    while True:
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if tokens[position] == ";":
                position += 1
            group.attributes[name] = unquote(value)
            continue
        if tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(unquote(tokens[position]))
                position += 1
            position += 1
            if tokens[position] == "{":
                if name in SKIPPED_GROUPS:
                    depth = 1
                    position += 1
                    while depth:
                        depth += tokens[position] == "{"
                        depth -= tokens[position] == "}"
                        position += 1
                    continue
                child, position = parse_group(tokens, position + 1, name, arguments)
                group.groups.append(child)
            else:
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = arguments
            continue
        raise SyntaxError("Liberty: unexpected %r after %r" % (tokens[position], name))


def read_cells(paths, wanted):
    """Cell groups for the wanted names, from the first file that defines each."""
    cells = {}
    sources = {}
    for path in paths:
        missing = set(wanted) - set(cells)
        if not missing:
            break
        text = read_text(path)
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name not in missing or name in cells:
                continue
            start = match.end() - 1
            end = block_end(text, start)
            tokens = LIB_TOKEN.findall(text[start + 1:end])
            group, _ = parse_group(tokens, 0, "cell", [name])
            cells[name] = group
            sources[name] = path
    return cells, sources


# Function expressions: ! and ' negate, then ^, then * & or juxtaposition, then + |
EXPR_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&|+^]")


def parse_function(text):
    tokens = EXPR_TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ["not", primary()]
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise SyntaxError("Liberty function: missing ) in %r" % text)
        elif token in ("0", "1"):
            node = ["const", int(token)]
        elif re.match(r"[A-Za-z_]", token):
            node = ["var", token]
        else:
            raise SyntaxError("Liberty function: unexpected %r in %r" % (token, text))
        while peek() == "'":
            take()
            node = ["not", node]
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ["xor", node, primary()]
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "!(01" or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ["and", node, exclusive()]
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ["or", node, conjunction()]
        return node

    tree = disjunction()
    if peek() is not None:
        raise SyntaxError("Liberty function: trailing %r in %r" % (peek(), text))
    return tree


def to_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return "1'b%d" % tree[1]
    if kind == "not":
        return "~" + to_verilog(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (to_verilog(tree[1]), operator, to_verilog(tree[2]))


def evaluate(tree, values):
    """Two-valued evaluation of a function tree."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found
