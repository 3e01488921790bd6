# ==============================================================================
# power_cells.py       Zero-delay cell models from the kit's Liberty
# ==============================================================================
"""Writes one Verilog module per Liberty cell, for simulating netlists in
Verilator. Usage: power_cells.py LIBERTY OUTPUT.v"""

import re
import sys

# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[A-Za-z0-9_.\-+*!\'^]+|[(){};:,]')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    for token in TOKEN.findall(text):
        yield token


def parse_group(stream):
    """Reads the body of a group after its opening brace."""
    attributes = {}
    groups = []
    while True:
        token = next(stream)
        if token == '}':
            return attributes, groups
        if token == ';':
            continue
        name = token
        token = next(stream)
        if token == ':':
            values = []
            for token in stream:
                if token == ';':
                    break
                values.append(token)
            attributes[name] = ' '.join(value.strip('"') for value in values)
        elif token == '(':
            arguments = []
            for token in stream:
                if token == ')':
                    break
                if token != ',':
                    arguments.append(token.strip('"').strip())
            token = next(stream)
            if token == '{':
                body, children = parse_group(stream)
                groups.append((name, arguments, body, children))
            else:
                attributes[name] = arguments
        else:
            raise SyntaxError(f'unexpected {token!r} after {name!r}')


def read_cells(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    for token in stream:
        if token == '{':
            break
    _, groups = parse_group(stream)
    return [group for group in groups if group[0] == 'cell']


# ------------------------------------------------------------------------------
# Verilog writer
# ------------------------------------------------------------------------------

def expression(function):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)'", r'~\1', text)
    text = re.sub(r'(?<=[A-Za-z0-9_)])\s+(?=[A-Za-z_(~])', ' & ', text.strip())
    if text in ('0', '1'):
        return "1'b" + text
    return text


def sequential(kind, arguments, body, lines):
    state, inverse = arguments[0], arguments[1] if len(arguments) > 1 else None
    lines.append(f'  reg {state};')
    clear = body.get('clear')
    preset = body.get('preset')
    if clear:
        lines.append(f'  wire clear_{state} = {expression(clear)};')
    if preset:
        lines.append(f'  wire preset_{state} = {expression(preset)};')
    both_active = body.get('clear_preset_var1', 'L')

    if kind == 'ff':
        events = [f'posedge {body["clocked_on"]}' if not body['clocked_on'].startswith('!')
                  else f'negedge {body["clocked_on"][1:]}']
        if clear:
            events.append(f'posedge clear_{state}')
        if preset:
            events.append(f'posedge preset_{state}')
        lines.append(f'  always @({" or ".join(events)})')
        branches = []
        if clear and preset:
            value = "1'b1" if both_active == 'H' else "1'b0"
            branches.append(f'if (clear_{state} && preset_{state}) {state} <= {value};')
        if clear:
            branches.append(f'if (clear_{state}) {state} <= 1\'b0;')
        if preset:
            branches.append(f'if (preset_{state}) {state} <= 1\'b1;')
        branches.append(f'{state} <= {expression(body["next_state"])};')
        for index, branch in enumerate(branches):
            prefix = '' if index == 0 else 'else '
            lines.append('    ' + prefix + branch)
    else:
        lines.append('  always_latch')
        branches = []
        if clear:
            branches.append(f'if (clear_{state}) {state} = 1\'b0;')
        if preset:
            branches.append(f'if (preset_{state}) {state} = 1\'b1;')
        branches.append(f'if ({expression(body["enable"])}) {state} = {expression(body["data_in"])};')
        for index, branch in enumerate(branches):
            prefix = '' if index == 0 else 'else '
            lines.append('    ' + prefix + branch)
    if inverse:
        lines.append(f'  wire {inverse} = ~{state};')


def module(cell):
    _, arguments, body, children = cell
    name = arguments[0]
    pins = [(child[1][0], child[2]) for child in children if child[0] == 'pin']
    ports = [(pin, attributes.get('direction', 'input')) for pin, attributes in pins
             if attributes.get('direction') in ('input', 'output', 'inout')]
    lines = [f'module {name} ({", ".join(pin for pin, _ in ports)});']
    for pin, direction in ports:
        lines.append(f'  {direction} {pin};')

    for child in children:
        if child[0] in ('ff', 'latch'):
            sequential(child[0], child[1], child[2], lines)

    # Integrated clock gates are given as a state table. Their latch is
    # open while CLK is low, so the enable (and the test enable) is taken
    # at the rising edge.
    gating = body.get('clock_gating_integrated_cell', '')
    if gating.startswith('latch_posedge'):
        inputs = {pin for pin, direction in ports if direction == 'input'}
        enable = 'GATE | SCE' if 'SCE' in inputs else 'GATE'
        lines.append('  reg int_GATE;')
        lines.append('  always_latch')
        lines.append(f'    if (!CLK) int_GATE = {enable};')
    elif gating:
        raise ValueError(f'{name}: clock gate style {gating} is not modelled')

    for pin, attributes in pins:
        if attributes.get('direction') != 'output':
            continue
        function = attributes.get('function') or attributes.get('state_function')
        if not function:
            continue
        value = expression(function)
        if 'three_state' in attributes:
            value = f"({expression(attributes['three_state'])}) ? 1'bz : ({value})"
        lines.append(f'  assign {pin} = {value};')
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cells = read_cells(sys.argv[1])
    if not cells:
        sys.exit(f'no cells in {sys.argv[1]}')
    with open(sys.argv[2], 'w') as handle:
        handle.write(f'// Generated by scripts/power_cells.py from {sys.argv[1]}\n')
        handle.write('// verilator lint_off\n// verilator tracing_off\n`timescale 1ns/1ps\n\n')
        for cell in cells:
            handle.write(module(cell) + '\n\n')
    print(f'power_cells: {len(cells)} cells written to {sys.argv[2]}')


if __name__ == '__main__':
    main()
