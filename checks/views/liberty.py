# ============================================================================
# liberty.py : Liberty reader for the view checks
# ============================================================================

import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return text.replace('\\\n', '').replace('\\\r\n', '')


def parse(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        name = token
        follow = tokens[position + 1] if position + 1 < count else ''
        if follow == ':':
            value = tokens[position + 2]
            stack[-1].attributes[name] = unquote(value)
            position += 3
            continue
        if follow == '(':
            args = []
            position += 2
            while tokens[position] != ')':
                if tokens[position] != ',':
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < count and tokens[position] == '{':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
            continue
        raise ValueError(f'{path}: cannot read Liberty near token {position} ({name!r})')
    if len(stack) != 1:
        raise ValueError(f'{path}: {len(stack) - 1} groups left open')
    libraries = root.find('library')
    if len(libraries) != 1:
        raise ValueError(f'{path}: {len(libraries)} library groups')
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', '').split(',') if value.strip()]


class Table:
    """One lookup table with its indices, from its template where the
    table gives none of its own."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.get(f'variable_{axis}') if template else None
            own = group.get(f'index_{axis}')
            index = own[0] if own else (template.get(f'index_{axis}')[0]
                                        if template and template.get(f'index_{axis}') else None)
            if variable is None and index is None:
                break
            self.variables.append(variable)
            self.indices.append(numbers(index) if index else [0.0])
        rows = group.get('values')
        if rows is None:
            raise ValueError(f'table {group.kind} has no values')
        self.values = [numbers(row) for row in rows]
        if not self.indices:
            self.values = [[self.values[0][0]]]

    def axis(self, variable):
        for number, name in enumerate(self.variables):
            if name == variable:
                return self.indices[number]
        return None

    def at(self, point):
        """The value at grid point {variable: value}; every value must be
        one of the table's own index values."""
        if not self.indices:
            return self.values[0][0]
        places = []
        for variable, index in zip(self.variables, self.indices):
            value = point.get(variable)
            matches = [number for number, entry in enumerate(index) if abs(entry - value) < 1e-6]
            if not matches:
                raise KeyError(f'{variable} {value} is no index of the table ({index})')
            places.append(matches[0])
        if len(places) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return row[places[0]]
        return self.values[places[0]][places[1]]


def templates(library):
    found = {}
    for group in library.find('lu_table_template'):
        found[group.args[0]] = group
    return found


def cell(library, name):
    cells = [group for group in library.find('cell') if group.args and group.args[0] == name]
    if len(cells) != 1:
        raise ValueError(f'{len(cells)} cells named {name}')
    return cells[0]


def pins(cell_group):
    """Every pin of a cell, bus members included, by name."""
    found = {}
    for pin in cell_group.find('pin'):
        found[pin.args[0]] = pin
    for bus in cell_group.find('bus'):
        for pin in bus.find('pin'):
            found[pin.args[0]] = pin
    return found
