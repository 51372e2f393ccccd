# ============================================================================
# liberty.py : Liberty reader for the block's timing models
# ============================================================================
import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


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


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith('/*') or token == '\\\n':
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        stream = list(tokens(handle.read()))
    root = Group('root', [])
    stack = [root]
    index = 0
    while index < len(stream):
        token = stream[index]
        if token == '}':
            stack.pop()
            index += 1
            continue
        if token == ';':
            index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else ''
        if following == ':':
            end = index + 2
            while stream[end] not in (';', '}'):
                end += 1
            stack[-1].attributes[token] = ' '.join(unquote(word) for word in stream[index + 2:end])
            index = end
            continue
        if following == '(':
            close = stream.index(')', index)
            args = [unquote(word) for word in stream[index + 2:close] if word != ',']
            if close + 1 < len(stream) and stream[close + 1] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(args)
                index = close + 1
            continue
        raise ValueError(f'{path}: cannot read Liberty at token {index}: {token!r} {following!r}')
    return root


def cell(library, name):
    for library_group in library.find('library'):
        for group in library_group.find('cell'):
            if group.args and group.args[0] == name:
                return group
    raise KeyError(f'no cell {name} in the library')


def pins(cell_group):
    """Every bit pin of the cell, with its direction and timing groups."""
    found = {}
    for bus in cell_group.find('bus'):
        for pin in bus.find('pin'):
            found[pin.args[0]] = pin
    for pin in cell_group.find('pin'):
        found[pin.args[0]] = pin
    return found


def table(group, name):
    """The values of a table as rows of floats."""
    tables = group.find(name)
    if not tables:
        return None
    values = tables[0].get('values')
    if not values:
        return None
    return [[float(value) for value in row.split(',') if value.strip()]
            for args in values for row in args]
