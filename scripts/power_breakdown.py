#!/usr/bin/env python3
import argparse
import csv
import gzip
import itertools
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

PORT_BUFFER = re.compile(r'^(input|output|partition_input)\d+$')
REPAIR_BUFFER = re.compile(r'^(hold|rebuffer|load_slew|max_length|max_cap|wire|split|fanout|clone)\d+$')
THRESHOLD = re.compile(r'_(R|L|SL)$')
PARTITION_NOTE = re.compile(r'each (\S+) counts with the ([0-9.]+) mW of its own run')

CAUSES = {
    1: 'macro clock pins',
    2: 'macro accesses',
    3: 'specified macro power',
    4: 'macro leakage',
    5: 'partitions',
    6: 'clock tree',
    7: 'register clock pins',
    8: 'register data',
    9: 'logic',
    10: 'standard cell leakage',
}


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def need(path):
    if not path.is_file():
        fail(f'{path} is missing')
    return path


def read_text(path):
    need(path)
    if path.suffix == '.gz':
        with gzip.open(path, 'rt', errors='replace') as stream:
            return stream.read()
    return path.read_text(errors='replace')


# liberty

LIBERTY_TOKEN = re.compile(
    r'\s+|\\\r?\n|/\*.*?\*/|//[^\n]*|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)', re.S)
CELL_START = re.compile(r'\bcell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def first(self, kind):
        found = self.find(kind)
        return found[0] if found else None


def liberty_tokens(text, where):
    for match in LIBERTY_TOKEN.finditer(text):
        string, punctuation, word = match.groups()
        if string is not None:
            yield ('string', string)
        elif punctuation is not None:
            yield ('punct', punctuation)
        elif word is not None:
            yield ('word', word)
        elif match.group(0).strip() and not match.group(0).startswith(('/*', '//', '\\')):
            fail(f'{where}: cannot read {match.group(0)[:40]!r}')


def split_statements(pending, where):
    items = []
    index = 0
    while index < len(pending):
        kind, value = pending[index]
        if kind not in ('word', 'string'):
            fail(f'{where}: unexpected {value!r}')
        if index + 1 < len(pending) and pending[index + 1][1] == ':':
            if index + 2 >= len(pending):
                fail(f'{where}: {value} has no value')
            items.append(('simple', value, pending[index + 2][1]))
            index += 3
            continue
        if index + 1 < len(pending) and pending[index + 1][1] == '(':
            close = index + 2
            arguments = []
            while close < len(pending) and pending[close][1] != ')':
                if pending[close][1] != ',' or pending[close][0] == 'string':
                    arguments.append(pending[close][1])
                close += 1
            if close == len(pending):
                fail(f'{where}: unclosed "(" after {value}')
            items.append(('complex', value, arguments))
            index = close + 1
            continue
        fail(f'{where}: cannot read statement at {value!r}')
    return items


def parse_liberty(text, where, single=False):
    root = Group('root', [])
    stack = [root]
    pending = []

    def flush(items):
        for item in items:
            if item[0] == 'simple':
                stack[-1].attributes[item[1]] = item[2]
            else:
                stack[-1].complex[item[1]].append(item[2])

    for kind, value in liberty_tokens(text, where):
        if kind == 'punct' and value == '{':
            items = split_statements(pending, where)
            if not items or items[-1][0] != 'complex':
                fail(f'{where}: group without a name')
            flush(items[:-1])
            group = Group(items[-1][1], items[-1][2])
            stack[-1].groups.append(group)
            stack.append(group)
            pending = []
        elif kind == 'punct' and value == '}':
            flush(split_statements(pending, where))
            pending = []
            if len(stack) == 1:
                fail(f'{where}: unbalanced "}}"')
            stack.pop()
            if single and len(stack) == 1:
                return root
        elif kind == 'punct' and value == ';':
            flush(split_statements(pending, where))
            pending = []
        else:
            pending.append((kind, value))
    return root


def unit_scale(text, where):
    match = re.fullmatch(r'"?\s*([0-9.]+)\s*([a-zA-Z]+)\s*"?', text.strip())
    if not match:
        fail(f'{where}: cannot read unit {text!r}')
    prefixes = {'f': 1e-15, 'p': 1e-12, 'n': 1e-9, 'u': 1e-6, 'm': 1e-3, '': 1.0}
    unit = match.group(2)
    prefix = unit[:-1] if len(unit) > 1 else ''
    if prefix not in prefixes:
        fail(f'{where}: cannot read unit {text!r}')
    return float(match.group(1)) * prefixes[prefix]


class Library:
    def __init__(self, path, wanted):
        self.path = path
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        header_end = starts[0][0] if starts else len(text)
        header = parse_liberty(text[:header_end], path)
        library = header.first('library')
        if library is None:
            fail(f'{path}: no library group')
        capacitance = library.complex.get('capacitive_load_unit')
        if not capacitance:
            fail(f'{path}: no capacitive_load_unit')
        value, unit = capacitance[0]
        capacitance_unit = float(value) * {'ff': 1e-15, 'pf': 1e-12}[unit.lower()]
        voltage_unit = unit_scale(library.attributes.get('voltage_unit', '"1V"'), path)
        self.time_unit = unit_scale(library.attributes.get('time_unit', '"1ns"'), path)
        self.energy_unit = capacitance_unit * voltage_unit ** 2
        self.capacitance_unit = capacitance_unit
        self.templates = {}
        for kind in ('power_lut_template', 'lu_table_template'):
            for template in library.find(kind):
                self.templates[template.arguments[0]] = template
        self.cells = {}
        for number, (start, name) in enumerate(starts):
            if name not in wanted:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            cell = parse_liberty(text[start:end], f'{path} cell {name}', single=True).first('cell')
            self.cells[name] = cell


def table_axes(library, table):
    template = library.templates.get(table.arguments[0]) if table.arguments else None
    axes = []
    for number in (1, 2, 3):
        variable = template.attributes.get(f'variable_{number}') if template else None
        index = table.complex.get(f'index_{number}') or (template.complex.get(f'index_{number}') if template else None)
        if variable is None and index is None:
            break
        if index is None:
            fail(f'{library.path}: table {table.kind} has no index_{number}')
        points = [float(item) for item in ','.join(index[0]).split(',') if item.strip()]
        axes.append((variable, points))
    return axes


def interpolate(points, value):
    if len(points) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(points) - 1 and points[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - points[lower]) / (points[upper] - points[lower])


def table_value(library, table, slew, load):
    values = [float(item) for item in ','.join(itertools.chain.from_iterable(table.complex.get('values', []))).split(',')
              if item.strip()]
    if not values:
        fail(f'{library.path}: table {table.kind} has no values')
    axes = table_axes(library, table)
    if not axes or len(values) == 1:
        return values[0]
    coordinates = []
    for variable, points in axes:
        if variable in ('input_transition_time', 'input_net_transition', 'related_pin_transition'):
            coordinates.append((points, slew / library.time_unit))
        elif variable in ('total_output_net_capacitance', 'related_out_total_output_net_capacitance'):
            coordinates.append((points, load / library.capacitance_unit))
        else:
            fail(f'{library.path}: power table on {variable} is not handled')
    sizes = [len(points) for points, _ in coordinates]
    if math.prod(sizes) != len(values):
        fail(f'{library.path}: table {table.kind} has {len(values)} values for a {sizes} index')
    brackets = [interpolate(points, value) for points, value in coordinates]
    result = 0.0
    for corner in itertools.product((0, 1), repeat=len(brackets)):
        weight = 1.0
        offset = 0
        for axis, (lower, upper, fraction) in enumerate(brackets):
            weight *= fraction if corner[axis] else 1.0 - fraction
            offset = offset * sizes[axis] + (upper if corner[axis] else lower)
        result += weight * values[offset]
    return result


# boolean conditions of liberty when-statements

CONDITION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|(.))")


def parse_condition(text, where):
    tokens = [match.group(1) or match.group(2) for match in CONDITION_TOKEN.finditer(text.strip().strip('"'))
              if (match.group(1) or match.group(2) or '').strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else fail(f'{where}: condition {text!r} ends early')
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = expression()
            if take() != ')':
                fail(f'{where}: condition {text!r} is unbalanced')
        elif token in ('0', '1'):
            node = ('const', token == '1')
        elif re.match(r'[A-Za-z_]', token):
            node = ('pin', token)
        else:
            fail(f'{where}: cannot read condition {text!r}')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def term():
        node = primary()
        while peek() in ('*', '&') or (peek() is not None and (re.match(r'[A-Za-z_(!]', peek()))):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def xor():
        node = term()
        while peek() == '^':
            take()
            node = ('xor', node, term())
        return node

    def expression():
        node = xor()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, xor())
        return node

    tree = expression()
    if peek() is not None:
        fail(f'{where}: cannot read condition {text!r}')
    return tree


def condition_pins(tree, found):
    if tree[0] == 'pin':
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            condition_pins(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {'and': left and right, 'or': left or right, 'xor': left != right}[kind]


def condition_probability(tree, probabilities):
    pins = sorted(condition_pins(tree, set()))
    total = 0.0
    for assignment in itertools.product((False, True), repeat=len(pins)):
        weight = 1.0
        for pin, value in zip(pins, assignment):
            weight *= probabilities[pin] if value else 1.0 - probabilities[pin]
        if weight and evaluate(tree, dict(zip(pins, assignment))):
            total += weight
    return total


# cells

class Cell:
    def __init__(self, library, group):
        self.library = library
        self.name = group.arguments[0]
        self.pins = {}
        self.directions = {}
        for pin in group.find('pin'):
            for name in pin.arguments:
                self.pins[name] = pin
                self.directions[name] = pin.attributes.get('direction', '')
        for bus in group.find('bus') + group.find('bundle'):
            direction = bus.attributes.get('direction', '')
            self.directions[bus.arguments[0]] = direction
            for pin in bus.find('pin'):
                for name in pin.arguments:
                    self.directions[name] = pin.attributes.get('direction', direction)
        self.clock_pins = [name for name, pin in self.pins.items()
                           if pin.attributes.get('clock', 'false').strip('"') == 'true']
        self.is_clock_gate = 'clock_gating_integrated_cell' in group.attributes
        self.is_macro = (group.attributes.get('is_macro_cell') == 'true' or bool(group.find('memory'))
                         or group.attributes.get('interface_timing') == 'true')
        self.is_register = bool(group.find('ff') or group.find('latch')) and not self.is_clock_gate
        self.gate_clock = self.gate_output = None
        if self.is_clock_gate:
            for name, pin in self.pins.items():
                if pin.attributes.get('clock_gate_clock_pin', 'false').strip('"') == 'true':
                    self.gate_clock = name
                if pin.attributes.get('clock_gate_out_pin', 'false').strip('"') == 'true':
                    self.gate_output = name
            if not (self.gate_clock and self.gate_output):
                fail(f'{library.path}: clock gate {self.name} lacks clock_gate_clock_pin or clock_gate_out_pin')
        inputs = [name for name, direction in self.directions.items() if direction == 'input']
        outputs = [name for name, direction in self.directions.items() if direction == 'output']
        self.buffer_output = None
        if len(inputs) == 1 and len(outputs) == 1 and not self.is_register and not self.is_clock_gate:
            function = self.pins[outputs[0]].attributes.get('function', '').strip('"').replace(' ', '')
            if function.strip('()') in (inputs[0], f'!{inputs[0]}', f"{inputs[0]}'"):
                self.buffer_output = outputs[0]

    def pin_energy(self, pin, slew, load, probabilities, where):
        total = 0.0
        for power in self.pins[pin].find('internal_power'):
            if power.attributes.get('related_pin'):
                continue
            energy = 0.0
            for kind in ('rise_power', 'fall_power'):
                table = power.first(kind)
                if table is not None:
                    energy += table_value(self.library, table, slew, load)
            energy /= 2.0
            duty = 1.0
            if 'when' in power.attributes:
                tree = parse_condition(power.attributes['when'], f'{self.library.path} {self.name}')
                missing = [name for name in condition_pins(tree, set()) if name not in probabilities]
                if missing:
                    fail(f'{where}: no activity for {", ".join(missing)}, needed by a when-condition of {self.name}')
                duty = condition_probability(tree, probabilities)
            total += duty * energy
        return total * self.library.energy_unit


# run inputs

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applier = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = ACTIVITY.match(line)
        if match and not applier:
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f'{path}:{number}: cannot read {line[:80]!r}')
        elif line.startswith('foreach '):
            applier = True
        elif not applier and line.strip():
            fail(f'{path}:{number}: cannot read {line[:80]!r}')
        elif applier and match:
            fail(f'{path}:{number}: activity set after the loop that applies it')
    if not activity:
        fail(f'{path}: no activity')
    return activity


def read_instances(path):
    rows = {}
    with open(need(path), newline='') as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'{path}: unexpected header {header}')
        for number, line in enumerate(stream, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f'{path}:{number}: expected 6 fields, found {len(fields)}')
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f'{path}:{number}: cannot read {line.strip()[:80]!r}')
            if not math.isclose(total, internal + switching + leakage, rel_tol=1e-5, abs_tol=1e-15):
                fail(f'{path}:{number}: total {total:.9g} W is not internal + switching + leakage '
                     f'({internal + switching + leakage:.9g} W)')
            if fields[0] in rows:
                fail(f'{path}:{number}: {fields[0]} appears twice')
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f'{path}: no instances')
    return rows


VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(.)",
    re.S)


def verilog_tokens(path):
    tokens = []
    for match in VERILOG_TOKEN.finditer(read_text(path)):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            tokens.append(('name', escaped))
        elif name is not None:
            tokens.append(('name', name))
        elif number is not None:
            tokens.append(('number', number))
        elif other is not None:
            tokens.append(('punct', other))
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        tokens = verilog_tokens(path)
        position = 0
        modules = 0

        def expect(value):
            nonlocal position
            if position >= len(tokens) or tokens[position][1] != value:
                found = tokens[position][1] if position < len(tokens) else 'end of file'
                fail(f'{path}: expected {value!r}, found {found!r}')
            position += 1

        def statement_end():
            nonlocal position
            while position < len(tokens) and tokens[position][1] != ';':
                position += 1
            expect(';')

        def bits(name):
            nonlocal position
            if position < len(tokens) and tokens[position][1] == '[':
                position += 1
                first = int(tokens[position][1])
                position += 1
                if tokens[position][1] == ':':
                    last = int(tokens[position + 1][1])
                    position += 2
                    expect(']')
                    step = -1 if first > last else 1
                    return [f'{name}[{index}]' for index in range(first, last + step, step)]
                expect(']')
                return [f'{name}[{first}]']
            return [name]

        def expression():
            nonlocal position
            kind, value = tokens[position]
            if value == '{':
                position += 1
                nets = []
                while tokens[position][1] != '}':
                    nets.extend(expression())
                    if tokens[position][1] == ',':
                        position += 1
                expect('}')
                return nets
            if kind == 'number':
                position += 1
                return [None]
            if kind == 'name':
                position += 1
                return bits(value)
            fail(f'{path}: cannot read connection at {value!r}')

        while position < len(tokens):
            kind, value = tokens[position]
            if value == 'module':
                modules += 1
                if modules > 1:
                    fail(f'{path}: more than one module, the netlist must be flat')
                statement_end()
            elif value == 'endmodule':
                position += 1
            elif value in ('input', 'output', 'inout', 'wire'):
                position += 1
                width = None
                if tokens[position][1] == '[':
                    first, last = int(tokens[position + 1][1]), int(tokens[position + 3][1])
                    width = (first, last)
                    position += 5
                while tokens[position][1] != ';':
                    if tokens[position][1] != ',':
                        name = tokens[position][1]
                        if value != 'wire':
                            if width:
                                step = -1 if width[0] > width[1] else 1
                                for index in range(width[0], width[1] + step, step):
                                    self.ports[f'{name}[{index}]'] = value
                            else:
                                self.ports[name] = value
                    position += 1
                position += 1
            elif value == 'assign':
                fail(f'{path}: assign statements are not handled')
            elif kind == 'name':
                cell = value
                name = tokens[position + 1][1]
                position += 2
                expect('(')
                pins = {}
                while tokens[position][1] != ')':
                    expect('.')
                    pin = tokens[position][1]
                    position += 1
                    expect('(')
                    nets = [] if tokens[position][1] == ')' else expression()
                    expect(')')
                    pins[pin] = nets
                    if tokens[position][1] == ',':
                        position += 1
                expect(')')
                expect(';')
                if name in self.instances:
                    fail(f'{path}: instance {name} appears twice')
                self.instances[name] = (cell, pins)
            else:
                fail(f'{path}: cannot read statement at {value!r}')
        if not self.instances:
            fail(f'{path}: no instances')

        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net is not None:
                        self.loads[net].append((name, pin if len(nets) == 1 else f'{pin}[{bit}]'))


# power.tcl names the liberty files that sign-off read

def liberty_files(power_tcl):
    text = read_text(power_tcl)
    match = re.search(r'set ::so::libs \[list ([^\]]*)\]', text)
    if not match:
        fail(f'{power_tcl}: no list of liberty files')
    return [Path(item) for item in re.findall(r'"([^"]+)"', match.group(1))]


class Run:
    def __init__(self, folder):
        self.folder = folder
        self.report = json.loads(read_text(folder / 'report.json'))
        for key in ('top', 'figures', 'checks'):
            if key not in self.report:
                fail(f'{folder / "report.json"}: no {key}')
        self.top = self.report['top']
        self.figures = self.report['figures']
        if 'power_mw' not in self.figures:
            fail(f'{folder / "report.json"}: no power_mw')
        self.power_mw = float(self.figures['power_mw'])
        notes = self.report['checks'].get('power', {}).get('notes', [])
        self.partition_notes = {}
        for note in notes:
            match = PARTITION_NOTE.search(note)
            if match:
                self.partition_notes[match.group(1)] = float(match.group(2))


def find_partition_run(cell, runs, folder):
    for run in runs:
        if run.top == cell:
            return run
    sibling = folder.parent / cell
    if (sibling / 'report.json').is_file():
        run = Run(sibling)
        if run.top == cell:
            return run
    return None


def collapse(name):
    path = name.rsplit('.', 1)[0] if '.' in name else name
    return re.sub(r'\[\d+\]', '[*]', path)


def breakdown(run, runs, options):
    folder = run.folder
    power = folder / 'power'
    activity = read_activity(folder / 'activity' / 'activity.tcl')
    rows = read_instances(power / 'instances.tsv')
    netlist = Netlist(folder / 'layout' / 'final.v')

    periods = {}
    for key, value in run.figures.items():
        match = re.fullmatch(r'period_(\w+)_ns', key)
        if match:
            periods[match.group(1)] = float(value)
    if not periods:
        fail(f'{folder / "report.json"}: no period_CLOCK_ns figures')
    for clock in periods:
        if clock not in netlist.ports:
            fail(f'{netlist.path}: no port for clock {clock}')
    fastest = min(periods, key=periods.get)

    slew = options.slew_ps
    if slew is None:
        if 'clock_slew_ps' not in run.figures:
            fail(f'{folder / "report.json"}: no clock_slew_ps, give --slew-ps')
        slew = float(run.figures['clock_slew_ps'])
    slew_s = slew * 1e-12
    load_s = options.load_ff * 1e-15

    limits_path = options.limits_dir / f'{run.top}.limits.toml'
    with open(need(limits_path), 'rb') as stream:
        limits = tomllib.load(stream)
    specified = limits.get('power', {}).get('macro_mw', {})

    # libraries for the cells in use
    used = {cell for cell, *_ in rows.values()} | {cell for cell, _ in netlist.instances.values()}
    cells = {}
    macro_cells = set()
    for path in liberty_files(power / 'power.tcl'):
        if not path.is_absolute():
            path = power / path
        library = Library(need(path), used)
        for name, group in library.cells.items():
            if name not in cells:
                cells[name] = Cell(library, group)
                if cells[name].is_macro:
                    macro_cells.add(name)

    # the top's table lists each partition at zero, so it counts with the power_mw of its own run
    partitions = {}
    for cell in sorted(macro_cells):
        partition_run = find_partition_run(cell, runs, folder)
        noted = run.partition_notes.get(cell)
        if partition_run is None and noted is None:
            continue
        if partition_run is not None:
            if noted is not None and abs(partition_run.power_mw - noted) > 0.0051:
                fail(f'sign-off of {run.top} counted each {cell} with {noted} mW, '
                     f'but the run in {partition_run.folder} gives {partition_run.power_mw:.4f} mW')
            partitions[cell] = (partition_run.power_mw, f'power_mw of run {partition_run.folder.name}')
        else:
            partitions[cell] = (noted, f'{noted} mW noted by {run.top}')

    for cell in sorted(macro_cells - set(partitions)):
        powered = [row for row in rows.values() if row[0] == cell and any(row[1:])]
        if not powered:
            fail(f'{cell} has no power in {power / "instances.tsv"} and no sign-off run was found for it, '
                 f'so pass its run folder too')

    missing = [name for name in netlist.instances if name not in rows]
    if missing:
        fail(f'{power / "instances.tsv"} lacks {len(missing)} instances of {netlist.path}, e.g. {missing[0]}')

    def pin_rate(instance, pin):
        key = f'{instance}.{pin}'
        if key not in activity:
            fail(f'{folder / "activity" / "activity.tcl"}: no activity for {key}')
        return activity[key]

    def probabilities(instance):
        _, pins = netlist.instances[instance]
        found = {}
        for pin in pins:
            key = f'{instance}.{pin}'
            if key in activity:
                found[pin] = activity[key][1]
        return found

    # clock trace
    tree_cells = {}
    gates = {}
    register_clock = {}
    macro_clock = {}
    strays = {}
    for clock in sorted(periods, key=periods.get):
        queue = [(clock, None)]
        seen = {clock}
        while queue:
            net, gate = queue.pop()
            for instance, pin in netlist.loads.get(net, []):
                cell_name = netlist.instances[instance][0]
                cell = cells.get(cell_name)
                if cell is None:
                    strays[instance] = (cell_name, pin, clock)
                    continue
                if cell.directions.get(pin) != 'input':
                    continue
                if cell_name in partitions:
                    continue
                if cell_name in macro_cells:
                    if pin in cell.clock_pins:
                        macro_clock[(instance, pin)] = clock
                    else:
                        strays[instance] = (cell_name, pin, clock)
                    continue
                if cell.buffer_output:
                    tree_cells[instance] = clock
                    output, following_gate = cell.buffer_output, gate
                elif cell.is_clock_gate and pin == cell.gate_clock:
                    gates[instance] = (clock, gate)
                    output, following_gate = cell.gate_output, instance
                elif cell.is_register and pin in cell.clock_pins:
                    register_clock[(instance, pin)] = (clock, gate)
                    continue
                else:
                    strays[instance] = (cell_name, pin, clock)
                    continue
                for following in netlist.instances[instance][1].get(output, []):
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, following_gate))

    lines = []

    def add(cause, item, count, detail, watts):
        lines.append((cause, item, count, detail, watts * 1e3))

    # every instance to its cause
    macro_groups = defaultdict(lambda: {'count': 0, 'clock': 0.0, 'pins': 0, 'rate': 0.0, 'rest': 0.0,
                                        'leakage': 0.0, 'energy': set(), 'clock_name': set()})
    partition_rows = []
    clock_tree = defaultdict(lambda: [0, 0.0])
    register_groups = defaultdict(lambda: {'registers': 0, 'power': 0.0, 'rate': 0.0, 'gates': set(),
                                           'clocks': set()})
    register_data = [0, 0.0]
    overdrawn = 0
    logic = defaultdict(lambda: [0, 0.0])
    leakage = defaultdict(lambda: [0, 0.0])
    clock_total = 0.0
    register_total = 0.0

    for instance, (cell_name, internal, switching, leak) in rows.items():
        dynamic = internal + switching
        cell = cells.get(cell_name)
        if cell_name in partitions:
            if dynamic or leak:
                fail(f'{power / "instances.tsv"}: partition {instance} has power of its own, '
                     f'so its own run cannot simply be added')
            partition_rows.append((instance, cell_name))
            continue
        if cell_name in macro_cells:
            group = macro_groups[cell_name]
            group['count'] += 1
            clock_power = 0.0
            for pin in cell.clock_pins:
                if not netlist.instances.get(instance, (None, {}))[1].get(pin):
                    continue
                rate = pin_rate(instance, pin)[0]
                energy = cell.pin_energy(pin, slew_s, load_s, probabilities(instance), instance)
                group['energy'].add(round(energy * 1e12, 4))
                clock_power += rate * energy
                clock = macro_clock.get((instance, pin), fastest)
                group['clock_name'].add(clock)
                group['rate'] += rate / (2.0 / (periods[clock] * 1e-9))
                group['pins'] += 1
            group['clock'] += clock_power
            group['rest'] += dynamic - clock_power
            group['leakage'] += leak
            continue

        match = THRESHOLD.search(cell_name)
        threshold = match.group(1) if match else 'other'
        if instance in netlist.instances or leak:
            leakage[threshold][0] += 1
        leakage[threshold][1] += leak

        if instance not in netlist.instances:
            if dynamic:
                logic['cells missing from the netlist'][0] += 1
                logic['cells missing from the netlist'][1] += dynamic
            continue
        if cell is None:
            if dynamic:
                fail(f'{instance} ({cell_name}) has dynamic power but no liberty cell')
            continue

        if instance in tree_cells or cell.is_clock_gate:
            clock_total += dynamic + leak
        elif cell.is_register:
            register_total += dynamic + leak

        if instance in tree_cells:
            clock_tree['buffers and inverters'][0] += 1
            clock_tree['buffers and inverters'][1] += dynamic
        elif cell.is_clock_gate:
            clock_tree['clock gates'][0] += 1
            clock_tree['clock gates'][1] += dynamic
        elif cell.is_register:
            clock_power = 0.0
            label = None
            traced = None
            rate_fraction = 0.0
            clock = fastest
            for pin in cell.clock_pins:
                if not netlist.instances[instance][1].get(pin):
                    continue
                rate = pin_rate(instance, pin)[0]
                energy = cell.pin_energy(pin, slew_s, load_s, probabilities(instance), instance)
                clock_power += rate * energy
                traced = register_clock.get((instance, pin))
                if traced is None:
                    label = 'not traced from a clock port'
                    clock = fastest
                    gate = None
                else:
                    clock, gate = traced
                    label = f'free-running {clock}' if gate is None else collapse(gate)
                rate_fraction = rate / (2.0 / (periods[clock] * 1e-9))
            if label is None:
                label = 'clock pin unconnected'
            group = register_groups[label]
            group['clocks'].add(clock)
            group['registers'] += 1
            group['power'] += clock_power
            group['rate'] += rate_fraction
            if traced is not None and traced[1] is not None:
                group['gates'].add(traced[1])
            # one slew serves every register, so one on a sharper clock can use less than its estimate
            register_data[0] += 1
            register_data[1] += dynamic - clock_power
            if clock_power > dynamic:
                overdrawn += 1
        elif instance in strays:
            clock_tree['other cells on clock nets'][0] += 1
            clock_tree['other cells on clock nets'][1] += dynamic
        elif PORT_BUFFER.match(instance) and cell.buffer_output:
            logic['port buffers'][0] += 1
            logic['port buffers'][1] += dynamic
        elif REPAIR_BUFFER.match(instance) and cell.buffer_output:
            prefix = REPAIR_BUFFER.match(instance).group(1)
            logic[f'repair buffers ({prefix})'][0] += 1
            logic[f'repair buffers ({prefix})'][1] += dynamic
        else:
            logic['logic'][0] += 1
            logic['logic'][1] += dynamic

    for cell_name, group in sorted(macro_groups.items()):
        clocks = '/'.join(sorted(group['clock_name'])) or fastest
        energy = '/'.join(f'{value:g}' for value in sorted(group['energy']))
        mean = group['rate'] / group['pins'] if group['pins'] else 0.0
        add(1, cell_name, group['pins'], f'pins, {mean:.3f} of {clocks}, {energy} pJ/edge', group['clock'])
    for cell_name, group in sorted(macro_groups.items()):
        add(2, cell_name, group['count'], 'macros', group['rest'])
    for cell_name, group in sorted(macro_groups.items()):
        if cell_name in specified:
            figure = float(specified[cell_name])
            add(3, cell_name, group['count'], f'macros, {figure:g} mW each', group['count'] * figure * 1e-3)
    for cell_name, group in sorted(macro_groups.items()):
        add(4, cell_name, group['count'], 'macros', group['leakage'])
    for instance, cell_name in sorted(partition_rows):
        figure, source = partitions[cell_name]
        add(5, instance, 1, f'{cell_name}, {source}', figure * 1e-3)
    for item in ('buffers and inverters', 'clock gates', 'other cells on clock nets'):
        if item in clock_tree:
            add(6, item, clock_tree[item][0], 'cells', clock_tree[item][1])

    ordered = sorted(register_groups.items(), key=lambda entry: -entry[1]['power'])
    shown, rest = ordered[:options.groups], ordered[options.groups:]
    for label, group in shown:
        mean = group['rate'] / group['registers']
        gate_count = len(group['gates'])
        gates_text = f', {gate_count} gate{"s" if gate_count > 1 else ""}' if gate_count else ''
        clocks = '/'.join(sorted(group['clocks']))
        add(7, label, group['registers'], f'registers, {mean:.3f} of {clocks}{gates_text}', group['power'])
    if rest:
        registers = sum(group['registers'] for _, group in rest)
        add(7, f'rest ({len(rest)} groups)', registers, 'registers', sum(group['power'] for _, group in rest))
    add(8, 'flip-flops and latches', register_data[0],
        f'registers, {overdrawn} below their clock pin estimate' if overdrawn else 'registers', register_data[1])

    order = ['port buffers'] + sorted(item for item in logic if item.startswith('repair'))
    order += [item for item in ('logic', 'cells missing from the netlist') if item in logic]
    for item in order:
        if item in logic:
            add(9, item, logic[item][0], 'cells', logic[item][1])
    for threshold in ('R', 'L', 'SL', 'other'):
        if threshold in leakage:
            add(10, f'_{threshold}' if threshold != 'other' else 'other', leakage[threshold][0], 'cells',
                leakage[threshold][1])

    notes = [
        f'register clock pin energy is the liberty internal_power of the clock pin at {slew:g} ps slew'
        + (' (the run\'s clock_slew_ps)' if options.slew_ps is None else '')
        + ', with when-conditions weighted by the pins\' static probabilities',
        'causes 6 to 9 are internal and switching power, and leakage is in 4 and 10',
        'repair buffers are told apart by the instance names that repair gives them',
    ]
    for name, total in (('clock', clock_total), ('sequential', register_total)):
        figure = run.figures.get(f'{name}_power_mw')
        if figure is not None:
            notes.append(f'{"clock tree" if name == "clock" else "registers"} with leakage {total * 1e3:.3f} mW, '
                         f'sign-off\'s {name}_power_mw {float(figure):.3f} mW')
    if strays:
        example = sorted(strays)[0]
        notes.append(f'{len(strays)} cells on clock nets are neither buffers nor clock gates '
                     f'(e.g. {example}, {strays[example][0]} pin {strays[example][1]})')
    unreached = [instance for instance, (cell_name, *_) in rows.items()
                 if cell_name in cells and cells[cell_name].is_clock_gate and instance not in gates]
    if unreached:
        notes.append(f'{len(unreached)} clock gates are not reached from a clock port')
    return lines, notes


def format_rows(power_mw, lines):
    table = []
    previous = None
    for cause, item, count, detail, milliwatts in lines:
        number, label = (str(cause), CAUSES[cause]) if cause != previous else ('', '')
        previous = cause
        table.append([number, label, item, str(count), detail, f'{milliwatts:.3f}',
                      f'{100 * milliwatts / power_mw:.2f}'])
    total = sum(line[4] for line in lines)
    table.append(['', 'total', '', '', '', f'{total:.3f}', f'{100 * total / power_mw:.2f}'])
    table.append(['', 'power_mw of report.json', '', '', '', f'{power_mw:.3f}', '100.00'])
    return table


HEADINGS = ['no.', 'cause', 'item', 'count', 'detail', 'mW', 'share %']


def text_table(table):
    widths = [max(len(row[column]) for row in [HEADINGS] + table) for column in range(len(HEADINGS))]
    right = {0, 3, 5, 6}

    def render(row):
        return '  '.join(cell.rjust(widths[column]) if column in right else cell.ljust(widths[column])
                         for column, cell in enumerate(row)).rstrip()
    rule = '  '.join('-' * width for width in widths)
    return '\n'.join([render(HEADINGS), rule] + [render(row) for row in table])


def rst_table(title, table):
    widths = [max(len(row[column]) for row in [HEADINGS] + table) for column in range(len(HEADINGS))]

    def border(character):
        return '+' + '+'.join(character * (width + 2) for width in widths) + '+'

    def render(row):
        return '|' + '|'.join(f' {cell.ljust(widths[column])} ' for column, cell in enumerate(row)) + '|'
    output = [f'.. table:: {title}', '']
    body = [border('-'), render(HEADINGS), border('=')]
    for row in table:
        body += [render(row), border('-')]
    output += ['   ' + line for line in body]
    return '\n'.join(output) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Power of sign-off runs by cause.')
    parser.add_argument('runs', nargs='+', type=Path, help='sign-off run folders')
    parser.add_argument('--rst', type=Path, help='write the tables as reStructuredText')
    parser.add_argument('--csv', type=Path, help='write the tables as CSV')
    parser.add_argument('--limits-dir', type=Path, default=REPOSITORY / 'signoff',
                        help='folder of LEVEL.limits.toml with the specified macro power (default %(default)s)')
    parser.add_argument('--slew-ps', type=float,
                        help='clock pin slew for the internal energy tables (default the run\'s clock_slew_ps)')
    parser.add_argument('--load-ff', type=float, default=2.88,
                        help='load for tables that have a load axis (default %(default)s fF)')
    parser.add_argument('--groups', type=int, default=8, help='register clock groups shown (default %(default)s)')
    parser.add_argument('--tolerance', type=float, default=0.1, help='allowed mismatch in %% (default %(default)s)')
    options = parser.parse_args()

    try:
        runs = []
        for folder in options.runs:
            if not folder.is_dir():
                fail(f'{folder} is not a folder')
            runs.append(Run(folder))
        results = []
        mismatches = []
        for run in runs:
            lines, notes = breakdown(run, runs, options)
            table = format_rows(run.power_mw, lines)
            total = sum(line[4] for line in lines)
            difference = 100 * (total - run.power_mw) / run.power_mw
            print(f'{run.top} ({run.folder}): power_mw {run.power_mw:.3f} mW')
            print(text_table(table))
            for note in notes:
                print(f'  note: {note}')
            print()
            if abs(difference) > options.tolerance:
                mismatches.append(f'{run.folder}: causes add up to {total:.3f} mW against power_mw '
                                  f'{run.power_mw:.3f} mW ({difference:+.3f} %, at most {options.tolerance} %)')
            results.append((run, table, lines))

        if mismatches:
            fail('; '.join(mismatches))

        if options.rst:
            with open(options.rst, 'w') as stream:
                for run, table, _ in results:
                    stream.write(rst_table(f'Power of {run.top} by cause ({run.folder.name})', table) + '\n')
        if options.csv:
            with open(options.csv, 'w', newline='') as stream:
                writer = csv.writer(stream)
                writer.writerow(['level', 'run', 'cause', 'cause_name', 'item', 'count', 'detail', 'mw', 'percent'])
                for run, _, lines in results:
                    for cause, item, count, detail, milliwatts in lines:
                        writer.writerow([run.top, run.folder.name, cause, CAUSES[cause], item, count, detail,
                                         f'{milliwatts:.6f}', f'{100 * milliwatts / run.power_mw:.4f}'])
                    writer.writerow([run.top, run.folder.name, '', 'power_mw', '', '', '', f'{run.power_mw:.6f}',
                                     '100.0000'])
    except BreakdownError as error:
        print(f'power_breakdown: error: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
