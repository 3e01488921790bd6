# ==============================================================================
# power_pins.py        Cell pin variables for a netlist value change dump
# ==============================================================================
"""Adds a scope for every standard cell of the netlists to a value change
dump of their nets, with one variable for each cell pin. A pin on a scalar
net shares the net's identifier. A pin on one bit of a bus port gets its
own identifier, whose changes are written beside the bus's. The bench's
real and event variables are left out, since the power reader takes
neither.
Usage: power_pins.py SCOPE VCD_IN VCD_OUT NETLIST..."""

import re
import sys

# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+\'[bhdBHD][0-9a-fA-FxXzZ_]+|[0-9]+|\(\*.*?\*\)|\S', re.S)
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign'}


def plain(name):
    return name[1:] if name.startswith('\\') else name


def read_netlist(path, modules):
    """Collects, per module, its instances as (type, name, {pin: net})."""
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/', ' ', handle.read(), flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if not token.startswith('(*')]
    index = 0
    current = None
    while index < len(tokens):
        token = tokens[index]
        if token == 'module':
            current = plain(tokens[index + 1])
            modules[current] = []
            index = tokens.index(';', index) + 1
            continue
        if token == 'endmodule':
            current = None
            index += 1
            continue
        if current is None or token in KEYWORDS or token == ';':
            index = tokens.index(';', index) + 1 if token != ';' else index + 1
            continue

        # Instance: type name ( .pin(net), ... );
        cell, name = plain(token), plain(tokens[index + 1])
        if tokens[index + 2] != '(':
            raise SyntaxError(f'{path}: cannot read the statement at {token} {tokens[index + 1]}')
        index += 3
        pins = {}
        while tokens[index] != ')':
            if tokens[index] == ',':
                index += 1
                continue
            if tokens[index] != '.':
                raise SyntaxError(f'{path}: {name} connects by order')
            pin = tokens[index + 1]
            index += 3
            depth = 1
            connection = []
            while True:
                token = tokens[index]
                if token == '(':
                    depth += 1
                elif token == ')':
                    depth -= 1
                    if depth == 0:
                        break
                connection.append(token)
                index += 1
            index += 1
            pins[pin] = connection
        index = tokens.index(';', index) + 1
        modules[current].append((cell, name, pins))


def net_of(connection):
    """A scalar net as (name, None) or one bus bit as (name, bit)."""
    if len(connection) == 1 and not connection[0][0].isdigit():
        return plain(connection[0]), None
    if len(connection) == 4 and connection[1] == '[' and connection[3] == ']':
        return plain(connection[0]), int(connection[2])
    return None


# ------------------------------------------------------------------------------
# Dump rewriting
# ------------------------------------------------------------------------------

def identifiers(taken):
    """New identifiers, none of them one of the dump's own."""
    number = 0
    while True:
        value = number
        text = ''
        while True:
            text += chr(33 + value % 94)
            value //= 94
            if not value:
                break
        number += 1
        if text not in taken:
            yield text


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    scope_path, source, target = sys.argv[1].split('/'), sys.argv[2], sys.argv[3]
    modules = {}
    for path in sys.argv[4:]:
        read_netlist(path, modules)

    used = {cell for instances in modules.values() for cell, _, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f'power_pins: the netlists have {len(tops)} top modules')
    top = tops[0]

    taken = set()
    with open(source) as handle:
        for line in handle:
            if line.startswith('$enddefinitions'):
                break
            words = line.split()
            if words[:1] == ['$var']:
                taken.add(words[3])
    new_identifier = identifiers(taken)
    expansions = {}
    counts = {'scalar': 0, 'bus bit': 0, 'unmatched': 0}

    def cell_scopes(module, variables, depth):
        """Scopes of the module's cells, with their pins."""
        lines = []
        pad = ' ' * depth
        for cell, name, pins in modules[module]:
            if cell in modules or not cell.startswith('sg13g2_'):
                continue
            body = []
            for pin, connection in pins.items():
                net = net_of(connection)
                if net is None:
                    continue
                wire, bit = net
                if bit is not None and f'{wire}[{bit}]' in variables:
                    wire, bit = f'{wire}[{bit}]', None
                if wire in variables and (bit is None or variables[wire][2] == 1):
                    code = variables[wire][0]
                    counts['scalar'] += 1
                elif wire in variables:
                    code_bus, low, _ = variables[wire]
                    key = (code_bus, bit - low)
                    if key not in expansions:
                        expansions[key] = next(new_identifier)
                    code = expansions[key]
                    counts['bus bit'] += 1
                else:
                    counts['unmatched'] += 1
                    continue
                body.append(f'{pad} $var wire 1 {code} {pin} $end')
            if body:
                lines.append(f'{pad}$scope module {name} $end')
                lines.extend(body)
                lines.append(f'{pad}$upscope $end')
        return lines

    with open(source) as handle, open(target, 'w') as out:
        # Header
        stack = []
        frames = []
        for line in handle:
            words = line.split()
            if words[:1] == ['$scope']:
                stack.append(words[2])
                parent = frames[-1] if frames else None
                module = None
                if stack == scope_path:
                    module = top
                elif parent and parent['module']:
                    for cell, name, _ in modules[parent['module']]:
                        if cell in modules and name == words[2]:
                            module = cell
                frames.append({'module': module, 'variables': {}})
            elif words[:1] == ['$var'] and words[1] in ('real', 'event'):
                continue
            elif words[:1] == ['$var'] and frames:
                width = int(words[2])
                low = 0
                if width > 1 and words[5].startswith('['):
                    low = int(words[5].strip('[]').split(':')[-1])
                frames[-1]['variables'][words[4]] = (words[3], low, width)
            elif words[:1] == ['$upscope']:
                frame = frames.pop()
                if frame['module']:
                    out.write('\n'.join(cell_scopes(frame['module'], frame['variables'], len(stack))) + '\n')
                stack.pop()
            out.write(line)
            if words[:1] == ['$enddefinitions']:
                break
        if not counts['scalar']:
            sys.exit(f'power_pins: no cell of the netlists found its nets under {sys.argv[1]}')

        # Changes, with the bus bits that cells use written out
        widths = {}
        for (code, bit), identifier in expansions.items():
            widths.setdefault(code, []).append((bit, identifier))
        last = {}
        for line in handle:
            if line[0] in 'rR':
                continue
            out.write(line)
            if line[0] not in 'bB' or not widths:
                continue
            value, code = line[1:].split()
            bits = widths.get(code)
            if not bits:
                continue
            for bit, identifier in bits:
                level = value[-1 - bit] if bit < len(value) else ('0' if value[0] in '01' else value[0])
                if last.get(identifier) != level:
                    last[identifier] = level
                    out.write(f'{level}{identifier}\n')

    print(f'power_pins: {counts["scalar"]} pins on scalar nets, {counts["bus bit"]} on bus bits, '
          f'{counts["unmatched"]} without a net in the dump')


if __name__ == '__main__':
    main()
