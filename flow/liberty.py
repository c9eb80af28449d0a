import re

TOKEN = re.compile(r'/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    """A Liberty group: its kind, its names, its attributes in file order and its subgroups."""

    def __init__(self, kind, names=()):
        self.kind = kind
        self.names = list(names)
        self.simple = {}
        self.complex = []
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or (g.names and g.names[0] == name))]

    def value(self, key, default=None):
        raw = self.simple.get(key)
        return default if raw is None else raw.strip('"')

    def arguments(self, key):
        for name, values in self.complex:
            if name == key:
                return [v.strip('"') for v in values]
        return None

    def set_complex(self, key, values):
        self.complex = [(n, v) for n, v in self.complex if n != key] + [(key, values)]


def parse(text, source='Liberty'):
    tokens = [t for t in TOKEN.findall(text) if not t.startswith('/*') and not t.startswith('\\')]
    root = Group('root')
    stack = [root]
    at = 0

    def fail(message):
        raise ValueError(f'{source}: {message} near {" ".join(tokens[max(0, at - 6):at + 3])}')

    while at < len(tokens):
        token = tokens[at]
        if token == '}':
            if len(stack) == 1:
                fail('unmatched }')
            stack.pop()
            at += 1
        elif token == ';':
            at += 1
        elif at + 1 < len(tokens) and tokens[at + 1] == ':':
            if at + 2 >= len(tokens) or tokens[at + 2] in '{}();:,':
                fail(f'no value for {token}')
            stack[-1].simple[token] = tokens[at + 2]
            at += 3
        elif at + 1 < len(tokens) and tokens[at + 1] == '(':
            try:
                end = tokens.index(')', at)
            except ValueError:
                fail(f'unclosed ( after {token}')
            values = [t for t in tokens[at + 2:end] if t != ',']
            at = end + 1
            if at < len(tokens) and tokens[at] == '{':
                group = Group(token, [v.strip('"') for v in values])
                stack[-1].groups.append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1].complex.append((token, values))
        else:
            fail(f'cannot read {token!r}')
    if len(stack) != 1:
        fail('unclosed group')
    return root


def quoted(name):
    return '"' + name + '"'


def write(group, out, depth=0):
    indent = '  ' * depth
    names = ', '.join(quoted(n) if re.search(r'[^\w.]', n) or group.kind in ('pin', 'bus', 'cell', 'type') else n
                      for n in group.names)
    out.append(f'{indent}{group.kind} ({names}) {{')
    for key, raw in group.simple.items():
        out.append(f'{indent}  {key} : {raw};')
    for key, values in group.complex:
        if key == 'values' and len(values) > 1:
            rows = (',\\\n' + indent + '    ').join(values)
            out.append(f'{indent}  {key} ({rows});')
        else:
            out.append(f'{indent}  {key} ({", ".join(values)});')
    for child in group.groups:
        write(child, out, depth + 1)
    out.append(f'{indent}}}')
    return out


def table(group, templates):
    """The axes and values of a table group, with the template's variables."""
    template = templates.get(group.names[0]) if group.names else None
    axes, variables = [], []
    for number in (1, 2, 3):
        key = f'index_{number}'
        values = group.arguments(key) or (template.arguments(key) if template else None)
        if values is None:
            break
        axes.append([float(x) for x in values[0].split(',')])
        variables.append(template.value(f'variable_{number}') if template else None)
    rows = [[float(x) for x in row.split(',')] for row in group.arguments('values')]
    return variables, axes, rows


def lookup(group, templates, point):
    """Interpolates a table of one or two axes at point, a dict of variable values (0 if absent)."""
    variables, axes, rows = table(group, templates)
    if not axes:
        return rows[0][0]

    def place(axis, x):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = 0
        while low < len(axis) - 2 and x > axis[low + 1]:
            low += 1
        return low, low + 1, (x - axis[low]) / (axis[low + 1] - axis[low])

    if len(axes) == 1:
        line = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        i, j, f = place(axes[0], point.get(variables[0], 0.0))
        return line[i] + f * (line[j] - line[i])
    i, j, f = place(axes[0], point.get(variables[0], 0.0))
    k, m, g = place(axes[1], point.get(variables[1], 0.0))
    low = rows[i][k] + g * (rows[i][m] - rows[i][k])
    high = rows[j][k] + g * (rows[j][m] - rows[j][k])
    return low + f * (high - low)


def cell_pins(cell):
    """Every pin of a cell by name, bus members included, with the bus name or None."""
    pins = {}
    for pin in cell.find('pin'):
        pins[pin.names[0]] = (pin, None)
    for bus in cell.find('bus'):
        for pin in bus.find('pin'):
            pins[pin.names[0]] = (pin, bus)
    return pins
