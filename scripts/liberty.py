# ============================================================================
# liberty.py : Liberty reader for kit cells and block models
# ============================================================================
import gzip
import re

# A simple attribute ends at its semicolon or at the end of its line, since
# the kit's INVBUF files leave the semicolon off every area line.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|\n|[{}();:,]|[^\s{}();:,"]+', re.S)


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
        if token.startswith('/*'):
            if '\n' in token:
                yield '\n'
            continue
        if token == '\\\n':
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def skip_lines(stream, index):
    while index < len(stream) and stream[index] == '\n':
        index += 1
    return index


def read(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        stream = list(tokens(handle.read()))
    root = Group('root', [])
    stack = [root]
    index = 0
    while index < len(stream):
        token = stream[index]
        if token in (';', '\n'):
            index += 1
            continue
        if token == '}':
            if len(stack) == 1:
                raise ValueError(f'{path}: unbalanced brace at token {index}')
            stack.pop()
            index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else ''
        if following == ':':
            start = skip_lines(stream, index + 2)
            end = start
            while end < len(stream) and stream[end] not in (';', '}', '\n'):
                end += 1
            if end == start:
                raise ValueError(f'{path}: attribute {token} has no value at token {index}')
            stack[-1].attributes[token] = ' '.join(unquote(word) for word in stream[start:end])
            index = end
            continue
        if following == '(':
            try:
                close = stream.index(')', index)
            except ValueError:
                raise ValueError(f'{path}: {token} ( is never closed') from None
            args = [unquote(word) for word in stream[index + 2:close] if word not in (',', '\n')]
            after = skip_lines(stream, close + 1)
            if after < len(stream) and stream[after] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = after + 1
            else:
                stack[-1].attributes.setdefault(token, []).append(args)
                index = close + 1
            continue
        raise ValueError(f'{path}: cannot read Liberty at token {index}: {token!r} {following!r}')
    if len(stack) != 1:
        raise ValueError(f'{path}: {len(stack) - 1} groups are not closed')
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
