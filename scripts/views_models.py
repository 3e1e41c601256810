#!/usr/bin/env python3
"""Timing models against the block"""

import argparse
import re
import sys

NAME = 'views_models'
CORNERS = ['slow', 'typical', 'fast']
INTERFACES = [
    ('fetch', r'fetch_'),
    ('history', r'hist_'),
    ('resolve', r'resolve_'),
    ('redirect', r'redirect_'),
    ('register port', r'cfg_(req|we|addr|wdata|ack|rdata)\b'),
    ('prediction', r'pred_'),
]
KINDS = {'setup_rising': 'setup', 'hold_rising': 'hold', 'rising_edge': 'output'}
TABLES = {'setup': ('rise_constraint', 'fall_constraint'), 'hold': ('rise_constraint', 'fall_constraint'),
          'output': ('cell_rise', 'cell_fall')}
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!*&|^\'$]+)|(\S))', re.S)
results = []


class Missing(Exception):
    pass


def result(name, ok, detail):
    results.append(ok)
    print(f'{NAME}: {"PASS" if ok else "FAIL"} {name}: {detail}')


def finish():
    failed = results.count(False)
    print(f'{NAME}: {len(results) - failed} passed, {failed} failed')
    return 1 if failed or not results else 0


def interface(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return None


# Liberty reading

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ''


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        string, word, char = match.groups()
        if string is not None:
            yield ('string', string[1:-1])
        elif word is not None:
            yield ('word', word)
        elif char is not None:
            yield ('char', char)
    if text[position:].strip():
        raise Missing(f'cannot read Liberty text near "{text[position:position + 40]}"')


def parse_group(stream, kind, args):
    group = Group(kind, args)
    for category, name in stream:
        if (category, name) == ('char', '}'):
            return group
        if category == 'char':
            raise Missing(f'unexpected "{name}" in {kind} {" ".join(args)}')
        _, mark = next(stream, ('char', 'end of file'))
        if mark == ':':
            value = []
            for category, word in stream:
                if (category, word) == ('char', ';'):
                    break
                value.append(word)
            group.attrs[name] = ' '.join(value)
        elif mark == '(':
            inner = []
            for category, word in stream:
                if (category, word) == ('char', ')'):
                    break
                if (category, word) != ('char', ','):
                    inner.append(word)
            _, after = next(stream, ('char', 'end of file'))
            if after == '{':
                group.groups.append(parse_group(stream, name, inner))
            elif after == ';':
                group.complex[name] = inner
            else:
                raise Missing(f'unexpected "{after}" after {name} in {kind} {" ".join(args)}')
        else:
            raise Missing(f'unexpected "{mark}" after {name} in {kind} {" ".join(args)}')
    raise Missing(f'{kind} {" ".join(args)} is not closed')


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    stream = tokens(text)
    category, word = next(stream, ('char', ''))
    if word != 'library' or next(stream, ('', ''))[1] != '(':
        raise Missing('the file does not begin with a library group')
    args = []
    for category, word in stream:
        if word == ')':
            break
        args.append(word)
    if next(stream, ('', ''))[1] != '{':
        raise Missing('the library group does not open')
    library = parse_group(stream, 'library', args)
    if any(True for _ in stream):
        raise Missing('text follows the library group')
    return library


def numbers(values, what):
    found = []
    for value in values:
        for part in value.replace(',', ' ').split():
            try:
                found.append(float(part))
            except ValueError:
                raise Missing(f'"{part}" in {what} is not a number')
    return found


def unit_scale(library):
    time = re.fullmatch(r'1(ps|ns)', library.attrs.get('time_unit', '').strip('"'))
    load = library.complex.get('capacitive_load_unit', [])
    if not time:
        raise Missing(f'time_unit "{library.attrs.get("time_unit")}" is neither 1ps nor 1ns')
    if len(load) != 2 or load[1].lower() not in ('ff', 'pf'):
        raise Missing(f'capacitive_load_unit {load} is not in fF or pF')
    time_scale = 1000.0 if time.group(1) == 'ns' else 1.0
    load_scale = float(load[0]) * (1000.0 if load[1].lower() == 'pf' else 1.0)
    return time_scale, load_scale


def lookup(table, templates, point, what):
    """Interpolate a table, extrapolating at the ends as the timer does"""
    values = numbers(table.complex.get('values', []), f'{what} values')
    template = table.name()
    if template == 'scalar':
        if len(values) != 1:
            raise Missing(f'{what} is scalar with {len(values)} values')
        return values[0]
    if template not in templates:
        raise Missing(f'{what} uses the unknown template {template}')
    variables = templates[template]
    axes = []
    for number, variable in enumerate(variables, 1):
        index = table.complex.get(f'index_{number}') or templates[template][variable]
        index = numbers(index, f'{what} index_{number}')
        if variable not in point:
            raise Missing(f'{what} is indexed by {variable}, which has no block value')
        axes.append((index, point[variable]))
    if len(axes) == 1:
        index, value = axes[0]
        if len(values) != len(index):
            raise Missing(f'{what} has {len(values)} values for {len(index)} index points')
        return interpolate(index, values, value, what)
    if len(axes) == 2:
        (rows, row_value), (columns, column_value) = axes
        if len(values) != len(rows) * len(columns):
            raise Missing(f'{what} has {len(values)} values for a {len(rows)} x {len(columns)} table')
        at_rows = [interpolate(columns, values[row * len(columns):(row + 1) * len(columns)], column_value, what)
                   for row in range(len(rows))]
        return interpolate(rows, at_rows, row_value, what)
    raise Missing(f'{what} has {len(axes)} axes')


def interpolate(index, values, value, what):
    if len(index) == 1:
        return values[0]
    if any(high <= low for low, high in zip(index, index[1:])):
        raise Missing(f'{what} index does not rise')
    segment = 0
    while segment < len(index) - 2 and value > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (value - low) / (high - low)


def read_model(path):
    library = read_liberty(path)
    time_scale, load_scale = unit_scale(library)
    templates = {}
    for template in library.find('lu_table_template'):
        variables = {}
        for number in (1, 2, 3):
            variable = template.attrs.get(f'variable_{number}')
            if variable:
                variables[variable] = template.complex.get(f'index_{number}', [])
        templates[template.name()] = variables
    cells = library.find('cell')
    if len(cells) != 1:
        raise Missing(f'{len(cells)} cells in the library')
    cell = cells[0]
    pins = {}
    for pin in cell.find('pin') + [pin for bus in cell.find('bus') for pin in bus.find('pin')]:
        pins[pin.name()] = pin
    return {'library': library.name(), 'cell': cell.name(), 'pins': pins, 'templates': templates,
            'time_scale': time_scale, 'load_scale': load_scale}


def model_arcs(model, port):
    """Constraint and delay groups of a model pin, by kind and clock"""
    arcs = {}
    for timing in model['pins'][port].find('timing'):
        timing_type = timing.attrs.get('timing_type', '').strip('"')
        if timing_type in ('min_clock_tree_path', 'max_clock_tree_path'):
            continue
        if timing_type not in KINDS:
            raise Missing(f'{port} has a {timing_type or "untyped"} timing group')
        clock = timing.attrs.get('related_pin', '').strip('"')
        key = (KINDS[timing_type], clock)
        if key in arcs:
            raise Missing(f'{port} has two {timing_type} groups against {clock}')
        arcs[key] = timing
    return arcs


def model_value(model, timing, kind, transition, slews, load, what):
    table_name = TABLES[kind][0 if transition == 'rise' else 1]
    tables = timing.find(table_name)
    if len(tables) != 1:
        raise Missing(f'{what} has {len(tables)} {table_name} tables')
    point = {
        'total_output_net_capacitance': load / model['load_scale'],
        'input_net_transition': slews[0] / model['time_scale'],
        'constrained_pin_transition': slews[0] / model['time_scale'],
        'related_pin_transition': slews[1] / model['time_scale'],
    }
    return lookup(tables[0], model['templates'], point, what) * model['time_scale']


# Block figures

def read_figures(path):
    figures = {'corner': None, 'clocks': {}, 'arcs': {}, 'quiet': set(), 'ports': set()}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            where = f'{path} line {number}'
            if words[0] in ('corner', 'design') and len(words) == 2:
                figures[words[0]] = words[1]
            elif words[0] == 'clock' and len(words) == 4:
                figures['clocks'][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] in ('setup', 'hold', 'output') and len(words) == 7:
                kind, port, clock, transition, value, condition, end = words
                figures['ports'].add(port)
                if transition not in ('rise', 'fall'):
                    raise Missing(f'{where}: transition "{transition}"')
                if value == 'none':
                    figures['quiet'].add((kind, port, transition))
                    continue
                key = (kind, port, clock, transition)
                if key in figures['arcs']:
                    raise Missing(f'{where}: {kind} {port} {clock} {transition} given twice')
                try:
                    figures['arcs'][key] = (float(value), float(condition), end)
                except ValueError:
                    raise Missing(f'{where}: "{value}" or "{condition}" is not a number')
            else:
                raise Missing(f'{where}: cannot read "{line.strip()}"')
    if figures['corner'] not in CORNERS:
        raise Missing(f'{path} names no corner')
    return figures


# Comparison

def compare(model, figures):
    """Rows of (interface, kind, port, clock, transition, model, block, detail)"""
    rows = []
    problems = []
    ports = {port for port in model['pins'] if interface(port)} | figures['ports']
    for port in sorted(ports):
        if port not in model['pins']:
            problems.append(f'{port} is missing from the model')
            continue
        if port not in figures['ports']:
            problems.append(f'{port} has no block figures')
            continue
        try:
            arcs = model_arcs(model, port)
        except Missing as error:
            problems.append(str(error))
            continue
        direction = model['pins'][port].attrs.get('direction')
        if direction not in ('input', 'output'):
            problems.append(f'{port} has the direction {direction}')
            continue
        kinds = ('output',) if direction == 'output' else ('setup', 'hold')
        for kind in kinds:
            for transition in ('rise', 'fall'):
                block = {key[2]: value for key, value in figures['arcs'].items()
                         if key[:2] == (kind, port) and key[3] == transition}
                clocks = {clock for arc_kind, clock in arcs if arc_kind == kind} | set(block)
                if not clocks and (kind, port, transition) not in figures['quiet']:
                    problems.append(f'{kind} {port} {transition} is in neither the model nor the figures')
                for clock in sorted(clocks):
                    what = f'{kind} {port} {transition} against {clock}'
                    if clock not in block:
                        problems.append(f'{what} is in the model only')
                        continue
                    if (kind, clock) not in arcs:
                        problems.append(f'{what} is in the block figures only')
                        continue
                    figure, condition, end = block[clock]
                    slews = figures['clocks'].get(clock)
                    if slews is None:
                        problems.append(f'clock {clock} has no slew in the figures')
                        continue
                    try:
                        if kind == 'output':
                            load = condition + pin_capacitance(model, port)
                            value = model_value(model, arcs[(kind, clock)], kind, transition, (0.0, slews[0]),
                                                load, what)
                        else:
                            value = model_value(model, arcs[(kind, clock)], kind, transition,
                                                (condition, slews[0]), 0.0, what)
                    except Missing as error:
                        problems.append(str(error))
                        continue
                    rows.append((interface(port), kind, port, clock, transition, value, figure, end, condition))
    return rows, problems


def pin_capacitance(model, port):
    try:
        return float(model['pins'][port].attrs['capacitance']) * model['load_scale']
    except (KeyError, ValueError):
        raise Missing(f'{port} has no capacitance in the model')


def tolerance(block):
    # Allow the larger of 2 ps and 2 % of the block figure
    return max(2.0, 0.02 * abs(block))


def output_note(model, rows):
    """Explain output arcs that agree once read at the model pin's own load"""
    agreed = 0
    failed = 0
    for interface_name, kind, port, clock, transition, value, figure, end, load in rows:
        if kind != 'output' or abs(value - figure) <= tolerance(figure):
            continue
        failed += 1
        own = pin_capacitance(model, port)
        timing = model_arcs(model, port)[(kind, clock)]
        at_own = model_value(model, timing, kind, transition, (0.0, 0.0), own, port)
        if abs(at_own - figure) <= tolerance(figure):
            agreed += 1
    return failed, agreed


def main():
    parser = argparse.ArgumentParser(description='Compare the port arcs of the timing models with the block.')
    parser.add_argument('--report', required=True, help='table to write')
    parser.add_argument('--models', nargs='+', required=True, metavar='LIB', help='models, one a corner')
    parser.add_argument('--figures', nargs='+', required=True, metavar='TXT', help='block figures, one a corner')
    options = parser.parse_args()

    # Pair each corner's model with its figures
    pairs = {}
    for path in options.figures:
        try:
            figures = read_figures(path)
        except (OSError, ValueError, Missing) as error:
            result('figures', False, f'{path}: {error}')
            continue
        pairs.setdefault(figures['corner'], {})['figures'] = (path, figures)
    for path in options.models:
        try:
            model = read_model(path)
        except (OSError, Missing) as error:
            result('model', False, f'{path}: {error}')
            continue
        corner = model['library'].rsplit('_', 1)[-1]
        if corner not in CORNERS:
            result('model', False, f'{path}: library {model["library"]} is named for no corner')
            continue
        pairs.setdefault(corner, {})['model'] = (path, model)

    lines = ['Port arcs of the timing models against the block, in ps', '',
             'The block figures come from the routed database with the SPEF and SDC of the views, without',
             'derates, uncertainty or pessimism removal, as write_timing_model forms its arcs. Setup and hold',
             'are relative to the clock pin and include the clock latency. Output arcs are read at the SDC',
             'load plus the capacitance of the model pin, because the model tables are indexed by the whole',
             'load at the driver and the pin capacitance holds the wire inside the block.', '',
             'Tolerance is the larger of 2 ps and 2 % of the block figure. Difference is model less block.', '']
    for corner in [corner for corner in CORNERS if corner in pairs]:
        pair = pairs[corner]
        if 'model' not in pair or 'figures' not in pair:
            result(f'{corner} inputs', False, f'no {"figures" if "model" in pair else "model"} for the {corner} corner')
            continue
        model_path, model = pair['model']
        figures_path, figures = pair['figures']
        if figures.get('design') != model['cell']:
            result(f'{corner} inputs', False, f'the model is of {model["cell"]}, the figures of {figures.get("design")}')
            continue
        print(f'{NAME}: {corner}: {model_path} against {figures_path}')

        # Compare every arc of the interfaces
        rows, problems = compare(model, figures)
        for problem in problems:
            result(f'{corner} arcs', False, problem)
        lines += [f'{corner} corner, {model_path}', '',
                  f'{"Interface":<15}{"Arc":<8}{"Arcs":>6}{"Worst":>9}  {"At":<34}{"Tolerance":>10}  Result']
        groups = {}
        for row in rows:
            groups.setdefault((row[0], row[1]), []).append(row)
        for (interface_name, kind), group in sorted(groups.items(), key=lambda item: (
                [name for name, _ in INTERFACES].index(item[0][0]), ['setup', 'hold', 'output'].index(item[0][1]))):
            failing = [row for row in group if abs(row[5] - row[6]) > tolerance(row[6])]
            worst = max(group, key=lambda row: abs(row[5] - row[6]) - tolerance(row[6]))
            where = f'{worst[2]} {worst[4]}'
            label = f'{corner} {interface_name} {kind}'
            for row in failing:
                result(label, False, f'{row[2]} {row[4]} against {row[3]}: model {row[5]:.1f}, block {row[6]:.1f}, '
                       f'difference {row[5] - row[6]:+.1f} ps beyond {tolerance(row[6]):.1f} ps')
            if not failing:
                result(label, True, f'{len(group)} arcs, worst {worst[5] - worst[6]:+.2f} ps at {where} '
                       f'within {tolerance(worst[6]):.1f} ps')
            lines.append(f'{interface_name:<15}{kind:<8}{len(group):>6}{worst[5] - worst[6]:>+9.2f}  {where:<34}'
                         f'{tolerance(worst[6]):>10.1f}  {f"{len(failing)} fail" if failing else "pass"}')
        if not rows:
            result(f'{corner} arcs', False, 'no arc was compared')
        lines.append(f'{"Total":<23}{len(rows):>6}')
        lines.append('')

        # Name the arcs left out
        clocks = sorted(port for port, pin in model['pins'].items() if pin.attrs.get('clock') == 'true')
        others = sorted({re.sub(r'\[\d+\]$', '[*]', port) for port, pin in model['pins'].items()
                         if not interface(port) and port not in clocks and pin.find('timing')})
        lines += [f'Not compared: the clock tree paths of {", ".join(clocks) or "no clock"}, and the arcs of '
                  f'{", ".join(others) or "no other port"}, which lie outside the interfaces.', '']

        # Explain output arcs that miss
        failed, agreed = output_note(model, rows)
        if failed:
            lines += [f'Of the {failed} output arcs that miss, {agreed} agree with the block when the model is read at',
                      'its pin capacitance alone. The arrivals the model was built from then already held the SDC',
                      'load, which its load table adds a second time.', '']
            print(f'{NAME}: {corner}: {agreed} of {failed} missing output arcs agree at the pin capacitance of the model')

    text = '\n'.join(lines)
    with open(options.report, 'w') as handle:
        handle.write(text + '\n')
    print(f'{NAME}: wrote {options.report}')
    return finish()


if __name__ == '__main__':
    sys.exit(main())
