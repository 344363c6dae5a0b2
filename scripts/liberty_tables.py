# ------------------------------------------------------------------------------
# liberty_tables.py : Liberty groups, attributes and table lookup
# ------------------------------------------------------------------------------

import bisect
import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.names[0] if self.names else ""

    def children(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name() == name)]

    def child(self, kind, name=None):
        found = self.children(kind, name)
        if len(found) != 1:
            raise LibertyError(f"{len(found)} groups {kind}({name or ''}) in {self.kind}({self.name()})")
        return found[0]


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    """The top group of a Liberty text. Comments and line continuations are dropped."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            stack.pop()
            if not stack:
                raise LibertyError("unbalanced braces")
            position += 1
            continue
        if position + 1 >= len(tokens):
            break
        follower = tokens[position + 1]
        if follower == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[word] = " ".join(unquote(item) for item in tokens[position + 2:end])
            position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif follower == "(":
            end = tokens.index(")", position + 2)
            arguments = [unquote(item) for item in tokens[position + 2:end] if item != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].complex.setdefault(word, []).append(arguments)
                position = end + 2 if after == ";" else end + 1
        else:
            position += 1
    if len(stack) != 1:
        raise LibertyError("unbalanced braces")
    return root


def read_library(path):
    root = parse(read_text(path))
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def cell_text(path, cell):
    """The library header and one cell of a large library, so that only these are parsed."""
    text = read_text(path)
    start = text.find(f"cell ({cell})")
    if start < 0:
        start = text.find(f"cell({cell})")
    if start < 0:
        raise LibertyError(f"{path}: no cell {cell}")
    first_cell = text.find("cell (")
    depth = 0
    end = text.index("{", start)
    for end in range(end, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    return text[:first_cell] + text[start:end + 1] + "\n}\n"


def numbers(text):
    return [float(item) for item in re.split(r"[,\s]+", text.strip()) if item]


class Table:
    """A lookup table with its template's variables, interpolated and extrapolated linearly."""

    def __init__(self, group, templates):
        template = templates.get(group.name())
        self.variables = []
        if template is not None:
            self.variables = [template.attributes[key] for key in ("variable_1", "variable_2")
                              if key in template.attributes]
        indexes = {}
        for key in ("index_1", "index_2"):
            source = group if key in group.complex else template
            if source is not None and key in source.complex:
                indexes[key] = numbers(source.complex[key][0][0])
        self.index_1 = indexes.get("index_1", [])
        self.index_2 = indexes.get("index_2", [])
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.values = rows

    def lookup(self, **by_variable):
        keys = [by_variable[name] for name in self.variables]
        if not self.index_1:
            return self.values[0][0]
        if not self.index_2:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.index_1, row, keys[0])
        column = [interpolate(self.index_2, row, keys[1]) for row in self.values]
        return interpolate(self.index_1, column, keys[0])


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, at), 1), len(axis) - 1)
    lower = upper - 1
    share = (at - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def templates_of(library):
    found = {}
    for kind in ("lu_table_template", "power_lut_template"):
        for group in library.children(kind):
            found[group.name()] = group
    return found
