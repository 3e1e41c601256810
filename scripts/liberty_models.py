#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-!*&|^\[\]\'$]+)|(.))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        string, word, char = match.groups()
        if string is not None:
            yield string[1:-1]
        elif word is not None:
            yield word
        elif char is not None:
            yield char
    if text[position:].strip():
        raise ValueError(f'cannot read Liberty text near "{text[position:position + 40]}"')


def parse_group(stream, kind, args):
    group = Group(kind, args)
    for name in stream:
        if name == '}':
            return group
        mark = next(stream)
        if mark == ':':
            value = []
            for word in stream:
                if word == ';':
                    break
                value.append(word)
            group.attrs[name] = ' '.join(value)
        elif mark == '(':
            inner = []
            for word in stream:
                if word == ')':
                    break
                if word != ',':
                    inner.append(word)
            after = next(stream)
            if after == '{':
                group.groups.append(parse_group(stream, name, inner))
            elif after != ';':
                raise ValueError(f'unexpected "{after}" after {name} in {kind}')
        else:
            raise ValueError(f'unexpected "{mark}" after {name} in {kind}')
    raise ValueError(f'{kind} {args} is not closed')


def read_cells(path, wanted):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')

    # Close simple attributes that end at the line, as some cells write them
    text = re.sub(r'^(\s*[A-Za-z_]\w*\s*:[^;{}\n]*?)\s*$', r'\1;', text, flags=re.M)
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find('{', position)
            next_close = text.find('}', position)
            if next_close < 0:
                raise ValueError(f'cell {name} is not closed in {path}')
            if 0 <= next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        cells[name] = parse_group(tokens(text[match.end():position]), 'cell', [name])
    return cells


def expression(text):
    if text is None or not text.strip():
        raise ValueError('empty function')
    parts = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]|\S', text)
    out = []
    previous = None
    for part in parts:
        operand_start = re.match(r'[A-Za-z_01(!]', part)
        if previous is not None and operand_start and re.match(r'[A-Za-z0-9_)]', previous):
            out.append('&')
        if part in ('0', '1'):
            out.append("1'b" + part)
        elif re.match(r'[A-Za-z_]', part):
            out.append(part)
        elif part in '!*&+|^()':
            out.append({'!': '~', '*': '&', '+': '|'}.get(part, part))
        else:
            raise ValueError(f'cannot translate "{part}" in "{text}"')
        previous = part
    return ' '.join(out)


def state_block(group, edge_triggered):
    state, complement = group.args[0], group.args[1]
    lines = [f'  reg {state};', f'  wire {complement} = ~{state};']
    clear = group.attrs.get('clear')
    preset = group.attrs.get('preset')
    if edge_triggered:
        lines.append(f'  wire {state}_clock = {expression(group.attrs["clocked_on"])};')
        events = [f'posedge {state}_clock']
        if clear:
            lines.append(f'  wire {state}_clear = {expression(clear)};')
            events.append(f'posedge {state}_clear')
        if preset:
            lines.append(f'  wire {state}_preset = {expression(preset)};')
            events.append(f'posedge {state}_preset')
        lines.append(f'  always @({" or ".join(events)})')
        branches = []
        if clear:
            branches.append(f'if ({state}_clear) {state} <= 1\'b0;')
        if preset:
            branches.append(f'if ({state}_preset) {state} <= 1\'b1;')
        branches.append(f'{state} <= {expression(group.attrs["next_state"])};')
        lines.append('    ' + ' else '.join(branches))
    else:
        branches = []
        if clear:
            branches.append(f'if ({expression(clear)}) {state} = 1\'b0;')
        if preset:
            branches.append(f'if ({expression(preset)}) {state} = 1\'b1;')
        branches.append(f'if ({expression(group.attrs["enable"])}) {state} = {expression(group.attrs["data_in"])};')
        lines.append('  always @*')
        lines.append('    ' + ' else '.join(branches))
    return lines


def clock_gate_block(cell, pins):
    # The statetable of an integrated clock gate is replaced by its standard
    # function, because a table row cannot match an unknown enable and the
    # gated clock would then stay unknown in every shift cycle.
    style = cell.attrs.get('clock_gating_integrated_cell', '')
    if not style.startswith('latch_posedge'):
        raise ValueError(f'clock gate style "{style}" is not modelled')
    role = {}
    for pin in pins:
        for attribute in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin'):
            if pin.attrs.get(attribute) == 'true':
                role[attribute] = pin.args[0]
    if 'clock_gate_clock_pin' not in role or 'clock_gate_enable_pin' not in role:
        raise ValueError('clock gate pins are not marked')
    table = cell.find('statetable')
    state = table[0].args[1] if table else 'IQ'
    enable = role['clock_gate_enable_pin']
    if 'clock_gate_test_pin' in role:
        enable = f'{enable} | {role["clock_gate_test_pin"]}'
    return [f'  reg {state};', '  always @*', f'    if (!{role["clock_gate_clock_pin"]}) {state} = {enable};']


def model(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.find('pin') if pin.attrs.get('direction') in ('input', 'output')]
    if cell.find('bus') or cell.find('bundle'):
        raise ValueError('bus pins are not modelled')
    inputs = [pin.args[0] for pin in pins if pin.attrs['direction'] == 'input']
    outputs = [pin for pin in pins if pin.attrs['direction'] == 'output']
    if not outputs:
        raise ValueError('no output pin was read')
    lines = [f'module {name} ({", ".join(inputs + [pin.args[0] for pin in outputs])});']
    lines += [f'  input {pin};' for pin in inputs]
    lines += [f'  output {pin.args[0]};' for pin in outputs]
    for group in cell.find('ff'):
        lines += state_block(group, True)
    for group in cell.find('latch'):
        lines += state_block(group, False)
    if cell.find('statetable'):
        lines += clock_gate_block(cell, pins)
    for pin in outputs:
        function = pin.attrs.get('function') or pin.attrs.get('state_function')
        if function is None:
            raise ValueError(f'output {pin.args[0]} has no function')
        lines.append(f'  assign {pin.args[0]} = {expression(function)};')
    lines.append('endmodule')
    return lines


def main():
    parser = argparse.ArgumentParser(description='Write Verilog models of Liberty cells.')
    parser.add_argument('masters', help='file with one cell name a line')
    parser.add_argument('output', help='Verilog file to write')
    parser.add_argument('liberty', nargs='+', help='Liberty files, plain or gzip')
    options = parser.parse_args()

    with open(options.masters) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    print(f'liberty_models: {len(wanted)} cells wanted from {len(options.liberty)} Liberty files')

    # Read the wanted cells
    cells = {}
    for path in options.liberty:
        found = read_cells(path, wanted - set(cells))
        cells.update(found)
        print(f'liberty_models: {path}: {len(found)} cells')
    missing = sorted(wanted - set(cells))
    if missing:
        print(f'liberty_models: no Liberty for {len(missing)} cells: {", ".join(missing[:8])}')
        return 1

    # Write one module a cell
    text = ['`timescale 1ns/1ps', '']
    for name in sorted(cells):
        try:
            text += model(cells[name]) + ['']
        except (ValueError, KeyError) as error:
            print(f'liberty_models: cannot model {name}: {error}')
            return 1
    with open(options.output, 'w') as handle:
        handle.write('\n'.join(text))
    print(f'liberty_models: wrote {len(cells)} models to {options.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
