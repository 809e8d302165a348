#!/usr/bin/env python3
# Power breakdown of sign-off runs

import argparse
import gzip
import json
import os
import re
import shlex
import sys
import textwrap
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

KINDS = ['clock buffers', 'clock gates', 'registers', 'hold buffers', 'other logic',
         'SRAM, Liberty', 'SRAM, estimate']
CELL_KINDS = KINDS[:5]
OUTSIDE = '(no unit name)'

# A register holds its data when its output changes in fewer than this share of cycles.
HELD = 0.01

REGISTER = re.compile(r'(DFF|SDF|DHL|DLL)')
HOLD_BUFFER = re.compile(r'hold[0-9]+$')
CLOCK_BUFFER = re.compile(r'(clkbuf|clkload)')
BUFFER = re.compile(r'(BUF|INV|CKINV|HB)')

# The kit's SRAM views name no enable for their clock pins.
CLOCK_ENABLE = {'clk': 'ce_in', 'rclk': 'ren_in', 'wclk': 'wen_in'}

# Signals whose duty gives the cycles in which a unit has work. Where a unit lists
# several, they are never high in the same cycle, so their duties add.
# An empty list means work in every cycle.
WORK = {
    'ksme_chain': {
        'g_engine[0].u_engine': ['g_engine[0].u_engine.u_gate.u_icg.ENA'],
        'g_engine[1].u_engine': ['g_engine[1].u_engine.u_gate.u_icg.ENA'],
        'u_ltf': ['u_ltf.tone1_valid', 'u_ltf.tone4_valid', 'u_ctrl.ltf_rd_en'],
        'u_twiddle': ['u_twiddle.u_table.u_macro.ce_in'],
        'u_taps': ['u_ctrl.busy'],
    },
    'kithara_sme': {
        'u_rxbus': [],
        'u_schedule': ['u_schedule.scan_valid_1'],
        'u_csi_store': ['u_csi_store.write_valid[0]'],
    },
}


def progress(text):
    print(text, file=sys.stderr, flush=True)


def milliwatts(value):
    return '%.3f' % value


# Liberty reader

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def parse_liberty(text, path):
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith('/*') and token != '\\']
    root = {'type': 'root', 'args': [], 'attrs': {}, 'groups': []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == '}':
            stack.pop()
            index += 1
            continue
        if token == ';':
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ''
        if following == ':':
            stack[-1]['attrs'][token] = tokens[index + 2].strip('"')
            index += 3
            continue
        if following != '(':
            raise SystemExit('%s: cannot read Liberty near %r' % (path, tokens[index:index + 6]))
        end = tokens.index(')', index)
        args = [item.strip('"') for item in tokens[index + 2:end] if item != ',']
        index = end + 1
        if index < len(tokens) and tokens[index] == '{':
            group = {'type': token, 'args': args, 'attrs': {}, 'groups': []}
            stack[-1]['groups'].append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1]['attrs'][token] = args
    if len(stack) != 1:
        raise SystemExit('%s: unbalanced braces' % path)
    return root['groups']


def subgroups(group, kind):
    return [child for child in group['groups'] if child['type'] == kind]


def numbers(args):
    return [float(item) for arg in args for item in arg.split(',') if item.strip()]


def unit_scale(text, units):
    match = re.fullmatch(r'\s*([0-9.]+)\s*([a-zA-Z]+)\s*', text)
    if not match or match.group(2).lower() not in units:
        raise SystemExit('unknown Liberty unit %r' % text)
    return float(match.group(1)) * units[match.group(2).lower()]


class Library:
    def __init__(self, path):
        self.path = path
        libraries = [group for group in parse_liberty(read_text(path), path) if group['type'] == 'library']
        if len(libraries) != 1:
            raise SystemExit('%s: expected one library group' % path)
        library = libraries[0]
        attrs = library['attrs']
        capacitance = attrs.get('capacitive_load_unit')
        if not capacitance:
            raise SystemExit('%s: no capacitive_load_unit' % path)
        farads = unit_scale(''.join(capacitance), {'ff': 1e-15, 'pf': 1e-12})
        volts = unit_scale(attrs.get('voltage_unit', '1V'), {'v': 1.0, 'mv': 1e-3})
        self.joules = farads * volts * volts
        self.seconds = unit_scale(attrs.get('time_unit', '1ns'), {'ps': 1e-12, 'ns': 1e-9})
        self.templates = {}
        for kind in ('power_lut_template', 'lu_table_template'):
            for template in subgroups(library, kind):
                self.templates[template['args'][0]] = numbers(template['attrs'].get('index_1', []))
        self.cells = {cell['args'][0]: cell for cell in subgroups(library, 'cell')}

    def pins(self, cell):
        found = {}
        for group in self.cells[cell]['groups']:
            if group['type'] == 'pin':
                found[group['args'][0]] = group
            elif group['type'] == 'bus':
                for pin in subgroups(group, 'pin'):
                    found[pin['args'][0]] = pin
        return found

    def table(self, group, slew_seconds):
        values = numbers(group['attrs'].get('values', []))
        if not values:
            raise SystemExit('%s: power table without values' % self.path)
        if len(values) == 1:
            return values[0] * self.joules
        index = numbers(group['attrs'].get('index_1', [])) or self.templates.get(group['args'][0], [])
        if len(index) != len(values):
            raise SystemExit('%s: power table of %d values on %d slews' % (self.path, len(values), len(index)))
        slew = min(max(slew_seconds / self.seconds, index[0]), index[-1])
        step = 0
        while step < len(index) - 2 and slew > index[step + 1]:
            step += 1
        low, high = index[step], index[step + 1]
        fraction = (slew - low) / (high - low)
        return (values[step] + fraction * (values[step + 1] - values[step])) * self.joules

    def pin_energy_groups(self, cell, pin, slew_seconds):
        # mean of rise and fall energy per group, with the group's when condition
        groups = []
        for power in subgroups(self.pins(cell)[pin], 'internal_power'):
            energies = [self.table(table, slew_seconds) for table in power['groups']
                        if table['type'] in ('rise_power', 'fall_power')]
            if energies:
                groups.append((power['attrs'].get('when', ''), sum(energies) / len(energies)))
        return groups


# when conditions

def condition_terms(text):
    # the condition as a list of products of literals (name, level)
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[!*&+|()]', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ''

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = product()
        while peek() in ('+', '|'):
            take()
            terms = terms + product()
        return terms

    def product():
        terms = factor()
        while peek() in ('*', '&') or (peek() and peek() not in ('+', '|', ')')):
            if peek() in ('*', '&'):
                take()
            right = factor()
            terms = [left + more for left in terms for more in right]
        return terms

    def factor():
        token = take()
        if token == '!':
            inner = factor()
            if len(inner) != 1 or len(inner[0]) != 1:
                raise SystemExit('when %r: only single names are negated here' % text)
            name, level = inner[0][0]
            return [[(name, not level)]]
        if token == '(':
            terms = expression()
            if take() != ')':
                raise SystemExit('when %r: unbalanced' % text)
            return terms
        if not re.match(r'[A-Za-z_]', token):
            raise SystemExit('when %r: unexpected %r' % (text, token))
        return [[(token, True)]]

    terms = expression()
    if position != len(tokens):
        raise SystemExit('when %r: trailing text' % text)
    return terms


def condition_probability(terms, duty):
    # Pins are taken as independent, and the products are summed after removing overlap
    # by enumerating the names they use.
    names = sorted({name for term in terms for name, _ in term})
    total = 0.0
    for code in range(1 << len(names)):
        levels = {name: bool(code >> place & 1) for place, name in enumerate(names)}
        if any(all(levels[name] == level for name, level in term) for term in terms):
            weight = 1.0
            for name, level in levels.items():
                weight *= duty[name] if level else 1.0 - duty[name]
            total += weight
    return total


# sign-off run

class Run:
    def __init__(self, folder, clock='clk', limits=None):
        self.folder = folder
        self.clock = clock
        if not os.path.isfile(os.path.join(folder, 'report.json')):
            raise SystemExit('%s holds no report.json' % folder)
        self.report = json.load(open(os.path.join(folder, 'report.json')))
        self.name = self.report['name']
        self.figures = self.report['figures']
        progress('%s: reading %s' % (self.name, folder))

        self.read_activity()
        self.read_instances()
        self.read_limits(limits)
        self.read_macros()

    def path(self, *parts):
        path = os.path.join(self.folder, *parts)
        if not os.path.exists(path):
            raise SystemExit('%s: missing %s' % (self.name, path))
        return path

    def read_activity(self):
        pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
        self.activity = {}
        for line in open(self.path('activity', 'activity.tcl')):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip('\n'))
            if not match:
                raise SystemExit('%s: cannot read activity line %r' % (self.name, line[:120]))
            self.activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
        if self.clock not in self.activity:
            raise SystemExit('%s: no activity for the clock port %s' % (self.name, self.clock))
        self.clock_rate = self.activity[self.clock][0]
        self.cycles = round(self.figures['workload_ns'] * 1e-9 * self.clock_rate / 2)
        progress('%s: activity of %d pins, %s at %.6g toggles/s, %d cycles'
                 % (self.name, len(self.activity), self.clock, self.clock_rate, self.cycles))

    def read_instances(self):
        self.instances = []
        with open(self.path('power', 'instances.tsv')) as table:
            header = table.readline().rstrip('\n').split('\t')
            if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
                raise SystemExit('%s: unexpected instances.tsv header %r' % (self.name, header))
            for line in table:
                fields = line.rstrip('\n').split('\t')
                if len(fields) != 6:
                    raise SystemExit('%s: cannot read instances.tsv line %r' % (self.name, line[:120]))
                self.instances.append((fields[0], fields[1], *(float(value) * 1e3 for value in fields[2:])))
        progress('%s: %d instances' % (self.name, len(self.instances)))

    def read_limits(self, limits):
        path = limits or os.path.join(REPO, 'signoff', self.name + '.limits.toml')
        with open(path, 'rb') as handle:
            self.estimates = tomllib.load(handle).get('power', {}).get('macro_mw', {})

    def read_macros(self):
        # SRAMs carry an estimate, the other macros are partitions with runs of their own
        self.macro_libraries = {}
        for name in sorted(os.listdir(self.path('power'))):
            if re.fullmatch(r'macro[0-9]*\.lib', name):
                library = Library(os.path.join(self.folder, 'power', name))
                for cell in library.cells:
                    self.macro_libraries[cell] = library
        self.srams = {cell for cell in self.macro_libraries if cell in self.estimates}
        self.partitions = set(self.macro_libraries) - self.srams
        for cell in self.estimates:
            if cell not in self.srams and any(row[1] == cell for row in self.instances):
                raise SystemExit('%s: %s has an estimate but no view in power/' % (self.name, cell))

        sram_liberty = sum(row[5] for row in self.instances if row[1] in self.srams)
        sram_estimate = sum(self.estimates[row[1]] for row in self.instances if row[1] in self.srams)
        self.partition_count = sum(1 for row in self.instances if row[1] in self.partitions)
        if any(row[5] for row in self.instances if row[1] in self.partitions):
            raise SystemExit('%s: a partition instance carries power in instances.tsv' % self.name)
        rest = self.figures['macro_power_mw'] - sram_liberty - sram_estimate
        self.partition_mw = rest / self.partition_count if self.partition_count else 0.0
        if not self.partition_count and abs(rest) > 1e-6:
            raise SystemExit('%s: macro power differs from the SRAMs by %.6f mW' % (self.name, rest))

    # cell kinds

    def trace_clock_nets(self):
        # Every buffer or inverter that drives a clock pin, directly or through others,
        # is part of the clock tree, whatever its name.
        text = open(self.path('layout', 'final.v')).read()
        statement = re.compile(r'\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', re.S)
        connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)?\s*\)')
        drivers = {}
        inputs = {}
        clock_nets = set()
        for item in text.split(';'):
            if '.' not in item or '(' not in item:
                continue
            match = statement.match(item)
            if not match or match.group(1) in ('module', 'assign'):
                continue
            cell, name = match.group(1), match.group(2).lstrip('\\').strip()
            pins = {pin: (net or '').strip() for pin, net in connection.findall(match.group(3))}
            if BUFFER.match(cell) and 'Y' in pins and 'A' in pins:
                drivers[pins['Y']] = name
                inputs[name] = pins['A']
            if cell.startswith('ICG') and 'GCLK' in pins:
                drivers[pins['GCLK']] = None
            sinks = []
            if REGISTER.match(cell) or cell.startswith('ICG'):
                sinks = [pins.get('CLK')]
            elif cell in self.macro_libraries:
                library = self.macro_libraries[cell]
                sinks = [pins.get(pin) for pin, group in library.pins(cell).items()
                         if group['attrs'].get('clock') == 'true']
            clock_nets.update(net for net in sinks if net)
        cells = set()
        pending = list(clock_nets)
        while pending:
            driver = drivers.get(pending.pop())
            if driver and driver not in cells:
                cells.add(driver)
                pending.append(inputs[driver])
        progress('%s: %d buffers and inverters on clock nets' % (self.name, len(cells)))
        return cells

    def classify(self):
        if hasattr(self, 'kind'):
            return
        clock_cells = self.trace_clock_nets()
        self.kind = {}
        for name, cell, *_ in self.instances:
            if cell in self.srams:
                kind = 'SRAM, Liberty'
            elif cell in self.partitions:
                kind = 'partition'
            elif cell.startswith('ICG'):
                kind = 'clock gates'
            elif REGISTER.match(cell):
                kind = 'registers'
            elif HOLD_BUFFER.match(name):
                kind = 'hold buffers'
            elif CLOCK_BUFFER.match(name) or name in clock_cells:
                kind = 'clock buffers'
            else:
                kind = 'other logic'
            self.kind[name] = kind

    # sums

    def sums_by_class(self):
        self.classify()
        sums = {'internal': 0.0, 'switching': 0.0, 'leakage': 0.0, 'clock': 0.0,
                'sequential': 0.0, 'combinational': 0.0, 'macro': 0.0, 'total': 0.0}
        group = {'clock buffers': 'clock', 'clock gates': 'clock', 'registers': 'sequential',
                 'hold buffers': 'combinational', 'other logic': 'combinational',
                 'SRAM, Liberty': 'macro', 'partition': 'macro'}
        for name, cell, internal, switching, leakage, total in self.instances:
            sums['internal'] += internal
            sums['switching'] += switching
            sums['leakage'] += leakage
            sums[group[self.kind[name]]] += total
            sums['total'] += total
        added = sum(self.estimates[cell] for _, cell, *_ in self.instances if cell in self.srams)
        added += self.partition_count * self.partition_mw
        sums['macro'] += added
        sums['total'] += added
        return sums

    def sums_by_unit(self, with_kinds=True):
        if with_kinds:
            self.classify()
        units = {}
        for name, cell, internal, switching, leakage, total in self.instances:
            unit = name if cell in self.partitions else unit_of(name)
            row = units.setdefault(unit, dict.fromkeys(KINDS + ['partition', 'total'], 0.0))
            if cell in self.partitions:
                row['partition'] += self.partition_mw
                row['total'] += self.partition_mw
                continue
            if with_kinds:
                row[self.kind[name]] += total
            if cell in self.srams:
                row['SRAM, estimate'] += self.estimates[cell]
                row['total'] += self.estimates[cell]
            row['total'] += total
        return units

    def kind_counts(self):
        self.classify()
        counts = {}
        for name, cell, *_ in self.instances:
            if cell.startswith(('FILLER', 'TAPCELL', 'DECAP')):
                continue
            counts[self.kind[name]] = counts.get(self.kind[name], 0) + 1
        return counts

    # activity of named signals

    def duty(self, signal):
        if signal in self.activity:
            return self.activity[signal][1]
        for name, cell, *_ in self.instances:
            if (name == signal or name.startswith(signal + '$')) and REGISTER.match(cell):
                if name + '.Q' in self.activity:
                    return self.activity[name + '.Q'][1]
                if name + '.QN' in self.activity:
                    return 1.0 - self.activity[name + '.QN'][1]
        raise SystemExit('%s: no activity for %s' % (self.name, signal))

    # register clock pins

    def standard_libraries(self):
        if hasattr(self, 'libraries'):
            return self.libraries
        script = open(self.path('power', 'power.tcl')).read()
        match = re.search(r'set ::so::libs \[list (.*?)\]\n', script)
        if not match:
            raise SystemExit('%s: no library list in power/power.tcl' % self.name)
        wanted = {cell for _, cell, *_ in self.instances if REGISTER.match(cell)}
        self.libraries = {}
        for path in shlex.split(match.group(1)):
            if os.path.basename(os.path.dirname(path)) == 'power' and os.path.basename(path).startswith('macro'):
                continue
            text = read_text(path)
            if not any(cell in text for cell in wanted):
                continue
            library = Library(path)
            for cell in wanted & set(library.cells):
                self.libraries[cell] = library
        missing = wanted - set(self.libraries)
        if missing:
            raise SystemExit('%s: no Liberty view for %s' % (self.name, ', '.join(sorted(missing))))
        return self.libraries

    def register_clock_power(self, slew_seconds):
        # clock pin power of each register clocked at the full rate, in mW
        if hasattr(self, 'register_clock'):
            return self.register_clock
        libraries = self.standard_libraries()
        compiled = {}
        self.register_clock = {}
        self.quiet_ratios = []
        self.held = {}
        for name, cell, internal, *_ in self.instances:
            if not REGISTER.match(cell):
                continue
            clock = self.activity.get(name + '.CLK')
            if clock is None:
                raise SystemExit('%s: no activity for %s.CLK' % (self.name, name))
            if clock[0] < 0.999 * self.clock_rate:
                continue
            if cell not in compiled:
                compiled[cell] = [(condition_terms(when) if when else [[]], energy)
                                  for when, energy in libraries[cell].pin_energy_groups(cell, 'CLK', slew_seconds)]
            duty = {}
            for terms, _ in compiled[cell]:
                for term in terms:
                    for pin, _ in term:
                        if pin not in duty:
                            if name + '.' + pin not in self.activity:
                                raise SystemExit('%s: no activity for %s.%s' % (self.name, name, pin))
                            duty[pin] = self.activity[name + '.' + pin][1]
            energy = sum(condition_probability(terms, duty) * joules for terms, joules in compiled[cell])
            power = energy * clock[0] * 1e3
            self.register_clock[name] = power
            data = [self.activity.get(name + '.' + pin, (0.0, 0.0))[0] for pin in ('D', 'SI', 'SE', 'Q', 'QN')]
            if not any(data):
                self.quiet_ratios.append(internal / power)
            output = max(self.activity.get(name + '.' + pin, (0.0, 0.0))[0] for pin in ('Q', 'QN'))
            self.held[name] = output / (self.clock_rate / 2) < HELD
        progress('%s: clock pins of %d registers at the full rate' % (self.name, len(self.register_clock)))
        return self.register_clock

    # SRAM clock pins

    def sram_rows(self):
        rows = []
        for name, cell, internal, switching, leakage, total in self.instances:
            if cell not in self.srams:
                continue
            library = self.macro_libraries[cell]
            clock_mw = 0.0
            movable = 0.0
            full = True
            enables = []
            for pin, group in sorted(library.pins(cell).items()):
                if group['attrs'].get('clock') != 'true':
                    continue
                if pin not in CLOCK_ENABLE:
                    raise SystemExit('%s: no enable known for %s of %s' % (self.name, pin, cell))
                rate = self.activity.get(name + '.' + pin)
                enable = self.activity.get(name + '.' + CLOCK_ENABLE[pin])
                if rate is None or enable is None:
                    raise SystemExit('%s: no activity for the clock or enable of %s' % (self.name, name))
                groups = library.pin_energy_groups(cell, pin, 0.0)
                if len(groups) != 1 or groups[0][0]:
                    raise SystemExit('%s: %s of %s has conditional clock power' % (self.name, pin, cell))
                power = groups[0][1] * rate[0] * 1e3
                full = full and rate[0] >= 0.999 * self.clock_rate
                clock_mw += power
                movable += power * (1.0 - enable[1])
                enables.append((CLOCK_ENABLE[pin], enable[1]))
            rows.append({'name': name, 'unit': unit_of(name), 'cell': cell, 'internal': internal,
                         'clock': clock_mw, 'rest': internal - clock_mw,
                         'other': switching + leakage, 'estimate': self.estimates[cell],
                         'movable': movable, 'enables': enables, 'full': full})
            if clock_mw > internal * 1.0001:
                raise SystemExit('%s: clock pins of %s exceed its internal power' % (self.name, name))
        return rows


def unit_of(name):
    parts = name.split('.')
    if len(parts) == 1:
        return OUTSIDE
    if parts[0].startswith('g_') and len(parts) > 2:
        return parts[0] + '.' + parts[1]
    return parts[0]


# RST output

def table(header, rows, align=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    align = align or ['l'] + ['r'] * (len(header) - 1)
    rule = '  '.join('=' * width for width in widths)

    def line(row):
        cells = [cell.ljust(width) if side == 'l' else cell.rjust(width)
                 for cell, width, side in zip(row, widths, align)]
        return '  '.join(cells).rstrip()

    return '\n'.join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def paragraph(text):
    return textwrap.fill(text, width=90, break_long_words=False, break_on_hyphens=False)


def change(value):
    return '%+.3f' % (0.0 if abs(value) < 0.0005 else value)


def literal(name):
    return '``%s``' % name


def count(value):
    return '{:,}'.format(value)


CLASSES = [('internal', 'internal_power_mw'), ('switching', 'switching_power_mw'),
           ('leakage', 'leakage_power_mw'), ('clock', 'clock_power_mw'),
           ('sequential', 'sequential_power_mw'), ('combinational', 'combinational_power_mw'),
           ('macro', 'macro_power_mw'), ('total', 'power_mw')]

SRAM_KEYS = ('internal', 'clock', 'rest', 'other', 'estimate', 'movable')


def class_table(runs, sums):
    header = ['Class (mW)']
    for run in runs:
        header += ['%s, sign-off' % run.name, 'sum']
    rows = []
    worst = 0.0
    for label, key in CLASSES:
        row = [label]
        for run, total in zip(runs, sums):
            row += [milliwatts(run.figures[key]), milliwatts(total[label])]
            worst = max(worst, abs(run.figures[key] - total[label]))
        rows.append(row)
    return table(header, rows), worst


def unit_table(units):
    order = sorted((unit for unit in units if unit != OUTSIDE), key=lambda unit: (-units[unit]['total'], unit))
    partitions = [unit for unit in order if units[unit]['partition']]
    totals = {key: sum(row[key] for row in units.values()) for key in KINDS + ['partition', 'total']}
    rows = []
    for unit in [unit for unit in order if unit not in partitions] + [OUTSIDE]:
        if unit in units:
            name = unit if unit == OUTSIDE else literal(unit)
            rows.append([name] + [milliwatts(units[unit][kind]) for kind in KINDS]
                        + [milliwatts(units[unit]['total'])])
    if partitions:
        label = ', '.join(literal(unit) for unit in sorted(partitions))
        rows.append(['partitions'] + [''] * len(KINDS) + [milliwatts(totals['partition'])])
    rows.append(['total'] + [milliwatts(totals[kind]) for kind in KINDS] + [milliwatts(totals['total'])])
    return table(['Unit (mW)'] + KINDS + ['total'], rows), totals


def register_rows(run, slew_seconds):
    clock_power = run.register_clock_power(slew_seconds)
    registers = {}
    for name, cell, *_ in run.instances:
        if REGISTER.match(cell):
            registers.setdefault(unit_of(name), []).append(name)
    work = WORK.get(run.name, {})
    rows = []
    for unit, names in registers.items():
        clocked = [name for name in names if name in clock_power]
        held = [name for name in clocked if run.held[name]]
        row = {'unit': unit, 'registers': len(names), 'clocked': len(clocked),
               'clock_mw': sum(clock_power[name] for name in clocked),
               'held': len(held), 'held_mw': sum(clock_power[name] for name in held)}
        if unit in work:
            signals = work[unit]
            duty = sum(run.duty(signal) for signal in signals) if signals else 1.0
            if duty > 1.0001:
                raise SystemExit('%s: work signals of %s add to a duty of %.4f' % (run.name, unit, duty))
            row.update(signals=signals, duty=duty, work_cycles=round(duty * run.cycles),
                       idle_mw=row['clock_mw'] * (1.0 - duty))
        rows.append(row)
    missing = set(work) - set(registers)
    if missing:
        raise SystemExit('%s: no registers in %s' % (run.name, ', '.join(sorted(missing))))
    rows.sort(key=lambda row: ('duty' not in row, -row['clock_mw']))
    return rows


def register_table(rows):
    body = []
    for row in rows:
        if 'duty' in row:
            signal = ' + '.join(literal(signal) for signal in row['signals']) or 'none (no valid bit)'
            work = [signal, count(row['work_cycles'])]
            idle = milliwatts(row['idle_mw'])
        else:
            work = ['', '']
            idle = ''
        share = 100.0 * row['clocked'] / row['registers']
        body.append([literal(row['unit']) if row['unit'] != OUTSIDE else OUTSIDE] + work
                    + [count(row['registers']), '%s (%.0f%%)' % (count(row['clocked']), share),
                       milliwatts(row['clock_mw']), idle, count(row['held']), milliwatts(row['held_mw'])])
    header = ['Unit', 'Work signal', 'Cycles with work', 'Registers', 'Clocked every cycle',
              'Their clock pins', 'In cycles without work', 'Holding data', 'Their clock pins']
    return table(header, body, ['l', 'l'] + ['r'] * 7)


def sram_units(rows):
    units = {}
    for row in rows:
        entry = units.setdefault(row['unit'], dict({key: 0.0 for key in SRAM_KEYS}, count=0,
                                                   cells=set(), enables={}))
        entry['count'] += 1
        entry['cells'].add(row['cell'])
        for pin, duty in row['enables']:
            entry['enables'].setdefault(pin, []).append(duty)
        for key in SRAM_KEYS:
            entry[key] += row[key]
    return units


def sram_lines(units):
    body = []
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]['movable']):
        duties = []
        for pin, values in sorted(entry['enables'].items()):
            low, high = min(values), max(values)
            duties.append('%s %.3f' % (literal(pin), low) if high - low < 0.0005
                          else '%s %.3f to %.3f' % (literal(pin), low, high))
        body.append([literal(unit), '%d ``%s``' % (entry['count'], ', '.join(sorted(entry['cells']))),
                     ', '.join(duties)] + [milliwatts(entry[key]) for key in SRAM_KEYS])
    return body


# record

def record(arguments):
    slew = arguments.clock_slew_ps * 1e-12
    partition = Run(arguments.partition, limits=arguments.partition_limits)
    top = Run(arguments.top, limits=arguments.top_limits)
    runs = [partition, top]
    copies = top.partition_count

    # check that the two runs fit together
    if partition.cycles != top.cycles:
        raise SystemExit('the partition run lasts %d cycles, the top run %d' % (partition.cycles, top.cycles))
    if abs(top.partition_mw - partition.figures['power_mw']) > 0.0005:
        raise SystemExit('the top counts %.4f mW per partition, the partition run gives %.4f mW'
                         % (top.partition_mw, partition.figures['power_mw']))
    log = open(partition.path('activity', 'run.log')).read()
    ndps = len(re.findall(r'^bench: NDP \d+ accepted', log, re.M))
    if not ndps:
        raise SystemExit('%s: no accepted NDP in activity/run.log' % partition.name)

    # sum by class, unit and kind, then the register and SRAM clocks
    sums = [run.sums_by_class() for run in runs]
    classes, worst = class_table(runs, sums)
    units = [unit_table(run.sums_by_unit()) for run in runs]
    counts = [run.kind_counts() for run in runs]
    registers = [register_rows(run, slew) for run in runs]
    quiet = partition.quiet_ratios + top.quiet_ratios
    if not quiet:
        raise SystemExit('no register with still data pins to check the clock pin power against')
    srams = [sram_units(run.sram_rows()) for run in runs]
    sram_sums = [{key: sum(entry[key] for entry in unit.values()) for key in SRAM_KEYS} for unit in srams]
    whole = {key: copies * sram_sums[0][key] + sram_sums[1][key] for key in SRAM_KEYS}

    command = ['python3', 'scripts/power_breakdown.py', 'record', '--run', arguments.run,
               arguments.partition, arguments.top, '--output', arguments.output]
    if arguments.clock_slew_ps != 20.0:
        command += ['--clock-slew-ps', '%g' % arguments.clock_slew_ps]
    for option in ('partition_limits', 'top_limits'):
        if getattr(arguments, option):
            command += ['--' + option.replace('_', '-'), getattr(arguments, option)]
    estimates = {**partition.estimates, **top.estimates}

    # write the record
    out = []
    write = out.append
    title = '%s: power of %s by class, unit and kind of cell' % (
        os.path.splitext(os.path.basename(arguments.output))[0], arguments.run)
    write(title)
    write('=' * len(title))
    write('')
    write(paragraph('This record is generated by ``scripts/power_breakdown.py`` from the sign-off '
                    'folders of %s, with this command:' % arguments.run))
    write('')
    write('.. code-block:: text')
    write('')
    write('   ' + ' '.join(shlex.quote(part) for part in command))
    write('')
    write(paragraph(
        'Sign-off gives %.2f mW for the partition ``%s`` and %.2f mW for the top ``%s``, which '
        'counts each of its %d partitions at the partition run\'s %.2f mW. Every figure is at the '
        'typical corner, with the activity of the gate-level run of the bench\'s workload. Sign-off '
        'adds a fixed estimate to every SRAM whatever its activity (%s), and the kit\'s SRAM views '
        'are typical only, so every SRAM figure below, and every total that holds one, is an '
        'estimate.'
        % (partition.figures['power_mw'], partition.name, top.figures['power_mw'], top.name, copies,
           partition.figures['power_mw'],
           ', '.join('%.1f mW for ``%s``' % (mw, cell) for cell, mw in sorted(estimates.items())))))
    write('')

    write('Figures by class')
    write('----------------')
    write('')
    write(paragraph(
        'Sign-off\'s figures stand beside the sums of ``power/instances.tsv``. Internal, switching '
        'and leakage power hold the cells of the table only. The clock class sums the clock buffers '
        'and clock gates, the sequential class the registers and the combinational class the other '
        'cells, hold buffers included. The macro class adds the SRAMs\' fixed estimates and, at the '
        'top, the partitions to the SRAMs\' Liberty power. The sums reproduce every figure to within '
        '%.0e mW, and the top\'s macro figure leaves %.4f mW for each partition against the partition '
        'run\'s %.4f mW.' % (max(worst, 1e-12), top.partition_mw, partition.figures['power_mw'])))
    write('')
    write(classes)
    write('')

    write('Power by unit and kind of cell')
    write('------------------------------')
    write('')
    write(paragraph(
        'A unit is the leading part of an instance\'s name, with a generate block taken together with '
        'the instance inside it (``g_engine[0].u_engine``). Synthesis flattens the logic, and it, '
        'clock tree synthesis and repair name most of their cells without a unit, so these are summed '
        'on their own line. Clock buffers are the cells named ``clkbuf`` or ``clkload`` and every '
        'buffer or inverter in ``layout/final.v`` that drives a clock pin, directly or through '
        'others (the H-tree and its root buffers at the top). Hold buffers are the buffers that hold '
        'repair inserted, named ``hold`` and a number. Registers are the flip-flops and latches. The two SRAM '
        'columns give the macros\' Liberty power and the fixed estimate apart.'))
    write('')
    for run, (text, totals), found in zip(runs, units, counts):
        parts = ['%s %s' % (count(found.get(kind, 0)), kind) for kind in CELL_KINDS]
        parts[-1] += ' cells'
        parts.append('%d SRAMs' % found.get('SRAM, Liberty', 0))
        if run.partition_count:
            parts.append('%d partitions at %.3f mW each' % (run.partition_count, run.partition_mw))
        write(paragraph('``%s`` holds %s, besides fill and tap cells:' % (run.name, ', '.join(parts))))
        write('')
        write(text)
        write('')

    write('Register clocks in the workload')
    write('-------------------------------')
    write('')
    write(paragraph(
        'The workload lasts %s cycles of ``%s`` (%s ns at the simulated 0.740 ns, from the clock '
        'pin\'s toggle count) and receives %d NDPs. A unit has work in the cycles in which its work '
        'signal is high, counted from the signal\'s duty. Where a unit names several signals, they '
        'are never high in the same cycle, so their duties add. A register whose ``CLK`` pin toggles '
        'at the full clock rate is clocked every cycle, those without work included. Its clock pin '
        'power is the Liberty internal power of the ``CLK`` pin, weighted by the states of its when '
        'conditions and taken at a clock slew of %g ps. For the registers whose data pins never '
        'toggled (%d in the partition, %d at the top) this gives %.3f to %.3f times their internal '
        'power in ``instances.tsv``. The table gives that power in all cycles and in the cycles '
        'without work. A register holds its data when its output changed in fewer than %.0f%% of '
        'the cycles. All power figures are in mW.'
        % (count(partition.cycles), partition.clock, count(round(partition.figures['workload_ns'])),
           ndps, arguments.clock_slew_ps, len(partition.quiet_ratios), len(top.quiet_ratios),
           1.0 / max(quiet), 1.0 / min(quiet), 100 * HELD)))
    write('')
    for run, rows in zip(runs, registers):
        write('``%s``:' % run.name)
        write('')
        write(register_table(rows))
        write('')
    write(paragraph(
        'The engines\' registers sit behind their clock gate, whose enable is ``busy``, so none of '
        'them is clocked in a cycle without work. The LTF accumulator works in the cycles with a tone '
        'read (``tone1_valid``), a tone write three cycles later (``tone4_valid``) or a stage 0 read '
        '(``ltf_rd_en``). The tap extractor is counted as working through all passes of an NDP '
        '(``u_ctrl.busy``), while it works only in stage 4 and in the tap read-out, so its figure in '
        'cycles without work is a lower bound. Each chain\'s slice of the CSI store works on its own '
        '``write_valid`` bit, and the four bits have the same duty. The receive bus has no valid bit, '
        'and the bench drives a new word every cycle, so all its cycles count as work. Registers on '
        '``ring_clk`` count as not clocked every cycle. Whether a register holds its data follows '
        'the workload\'s data, and the bench\'s tone values change seldom (``tone_i[0]`` in %.1f%% of '
        'the cycles), so many of the LTF accumulator\'s registers count as holding.'
        % (100 * partition.activity['tone_i[0]'][0] / partition.clock_rate * 2)))
    write('')

    write('SRAM clock pins')
    write('---------------')
    write('')
    write(paragraph(
        'Each SRAM\'s Liberty internal power is split into the part of its clock pins (``clk``, '
        '``rclk``, ``wclk``), which is charged on every edge whatever the enable, and the rest. '
        'The movable part is what a clock gate in front of the clock pin, open only in cycles with '
        '``ce_in``, ``ren_in`` or ``wen_in`` high, could still save: the clock pin power times one '
        'less the enable\'s duty, before the gate\'s own power. The partition\'s lines are those of '
        'one partition. All figures are estimates in mW.'))
    write('')
    body = []
    for run, unit, total in zip(runs, srams, sram_sums):
        body += sram_lines(unit)
        body.append(['``%s``' % run.name, '', ''] + [milliwatts(total[key]) for key in SRAM_KEYS])
    body.append(['whole design', '%d partitions and the top' % copies, '']
                + [milliwatts(whole[key]) for key in SRAM_KEYS])
    write(table(['Unit', 'Macros', 'Enable duty', 'Internal', 'Clock pins', 'Rest',
                 'Switching, leakage', 'Estimate', 'Movable'], body, ['l', 'l', 'l'] + ['r'] * 6))
    write('')

    write('Where the power goes')
    write('--------------------')
    write('')
    for text in closing(partition, top, sums, units, registers, srams, whole):
        write(paragraph(text))
        write('')

    write('Not computed')
    write('------------')
    write('')
    write(paragraph(
        'Whether cells are larger than their paths need was not judged, since that needs the slack '
        'of each cell\'s paths, which these folders do not give. The activity comes from a run '
        'without cell delays, so glitch power is left out, as sign-off notes. The top counts all '
        '%d partitions at the partition run\'s power, from that run\'s own activity. The register '
        'clock pin power rests on one clock slew for every register. A clock gate in front of an '
        'SRAM adds power of its own, which the movable figures leave out.' % copies))
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    progress('wrote %s' % arguments.output)


def closing(partition, top, sums, units, registers, srams, whole):
    copies = top.partition_count
    design = sums[1]['total']
    part_totals, top_totals = units[0][1], units[1][1]
    sram = copies * (part_totals['SRAM, Liberty'] + part_totals['SRAM, estimate']) \
        + top_totals['SRAM, Liberty'] + top_totals['SRAM, estimate']
    estimate = copies * part_totals['SRAM, estimate'] + top_totals['SRAM, estimate']
    cells = design - sram
    register_mw = copies * part_totals['registers'] + top_totals['registers']
    clock_tree = copies * (part_totals['clock buffers'] + part_totals['clock gates']) \
        + top_totals['clock buffers'] + top_totals['clock gates']
    hold = copies * part_totals['hold buffers'] + top_totals['hold buffers']

    def whole_design(level, unit, key):
        return (copies if level == 0 else 1) * unit[key]

    def name(level, unit):
        return ('the %d partitions\' ' % copies if level == 0 else '') + literal(unit)

    # movable SRAM clock power, one line per unit over the whole design
    sram_lines = []
    for level, unit_map in enumerate(srams):
        for unit, entry in unit_map.items():
            sram_lines.append((whole_design(level, entry, 'movable'), name(level, unit), entry))
    sram_lines.sort(key=lambda line: -line[0])
    named = []
    for power, unit, entry in sram_lines:
        duties = ', '.join('``%s`` %.1f%%' % (pin, 100 * sum(values) / len(values))
                           for pin, values in sorted(entry['enables'].items()))
        named.append('%.1f mW in %s (%s of cycles)' % (power, unit, duties))

    # register clocks, over the whole design
    idle = []
    held = []
    for level, rows in enumerate(registers):
        for row in rows:
            held.append((whole_design(level, row, 'held_mw'), name(level, row['unit'])))
            if 'idle_mw' in row:
                idle.append((whole_design(level, row, 'idle_mw'), name(level, row['unit'])))
    idle.sort(reverse=True)
    held.sort(reverse=True)
    idle_total = sum(power for power, _ in idle)
    held_total = sum(power for power, _ in held)

    lines = [(whole['movable'], 'the SRAM clocks that run while their enable is low'),
             (held_total, 'the clock pins of registers that are clocked every cycle while their data holds'),
             (clock_tree, 'the clock trees with their clock gates'),
             (idle_total, 'the clock pins of registers clocked in cycles in which their unit has no work'),
             (hold, 'the hold buffers')]
    lines.sort(reverse=True)
    ranked = ['%s (%.1f mW)' % (text, power) for power, text in lines]
    ranked = ', '.join(ranked[:-1]) + ' and ' + ranked[-1]

    first = (
        'Over the whole design (%d partitions and the top, %.1f mW), the SRAMs take an estimated %.1f mW (%.0f%%), '
        'of which %.1f mW is the fixed estimate and %.1f mW the Liberty power of their clock pins. '
        'The standard cells take %.1f mW, of which %.1f mW is in the registers and %.1f mW in the '
        'clock trees with their clock gates. The lines of the breakdown that call for a change are, '
        'by size: %s. These overlap, since a register clocked in idle cycles mostly holds its data '
        'then.'
        % (copies, design, sram, 100 * sram / design, estimate, whole['clock'], cells, register_mw,
           clock_tree, ranked))
    full = all(row['full'] for run in (partition, top) for row in run.sram_rows())
    second = (
        'The SRAM clocks come first by far. %s, while its '
        'enables are high in a small share of cycles, so a clock gate on each macro clock could move '
        'an estimated %.0f mW: %s. The fixed estimate of %.1f mW does not follow the activity, so '
        'no change of the clocking moves it.'
        % ('Every macro\'s clock pin runs at the full rate' if full else 'Most macro clock pins run at the '
           'full rate', whole['movable'], ', '.join(named), estimate))
    busiest = max((row for row in registers[1] if row.get('duty') == 1.0 and not row['signals']),
                  key=lambda row: row['clock_mw'], default=None)
    third = (
        'Among the registers, those clocked every cycle while their data holds cost %.1f mW of clock '
        'pin power, most of it in %s. Of the units with a work signal, %s spend the most in cycles '
        'without work.'
        % (held_total, ', '.join('%s (%.1f mW)' % (unit, power) for power, unit in held[:4]),
           ' and '.join('%s (%.1f mW)' % (unit, power) for power, unit in idle[:2])))
    if busiest:
        third += (' The receive bus\'s %s registers take %.1f mW, but they carry a new word every cycle '
                  'in the bench, so a clock gate would not move their power.'
                  % (count(busiest['registers']), top.sums_by_unit()[busiest['unit']]['registers']))
    third += (' The clock trees\' own %.1f mW and the hold buffers\' %.1f mW are small beside the SRAM '
              'clocks.' % (clock_tree, hold))
    return [first, second, third]


# compare

def compare(arguments):
    before = Run(arguments.before, limits=arguments.limits)
    after = Run(arguments.after, limits=arguments.limits)
    if before.name != after.name:
        progress('comparing %s with %s, each with its own limits' % (before.name, after.name))
    labels = arguments.labels or ['before', 'after']
    rows = []
    for label, key in CLASSES:
        old, new = before.figures[key], after.figures[key]
        rows.append([label, milliwatts(old), milliwatts(new), change(new - old)])
    print(table(['Class (mW)', labels[0], labels[1], 'change'], rows))
    print()
    old_units = before.sums_by_unit(with_kinds=False)
    new_units = after.sums_by_unit(with_kinds=False)

    def total(units, unit):
        return units.get(unit, {}).get('total', 0.0)

    order = sorted(set(old_units) | set(new_units),
                   key=lambda unit: (unit == OUTSIDE, -max(total(old_units, unit), total(new_units, unit)), unit))
    rows = []
    for unit in order:
        old, new = total(old_units, unit), total(new_units, unit)
        rows.append([unit if unit == OUTSIDE else literal(unit), milliwatts(old), milliwatts(new),
                     change(new - old)])
    old = sum(unit['total'] for unit in old_units.values())
    new = sum(unit['total'] for unit in new_units.values())
    rows.append(['total', milliwatts(old), milliwatts(new), change(new - old)])
    print(table(['Unit (mW)', labels[0], labels[1], 'change'], rows))


def main():
    parser = argparse.ArgumentParser(description='Power breakdown of sign-off runs.')
    commands = parser.add_subparsers(dest='command', required=True)

    write = commands.add_parser('record', help='write the breakdown of a partition run and a top run')
    write.add_argument('partition', help='sign-off folder of the partition')
    write.add_argument('top', help='sign-off folder of the top')
    write.add_argument('--run', required=True, help='name of the run in the record')
    write.add_argument('--output', required=True, help='RST file to write')
    write.add_argument('--clock-slew-ps', type=float, default=20.0,
                       help='slew at the register clock pins for their Liberty power (default 20)')
    write.add_argument('--partition-limits', help='limits file with the SRAM estimates of the partition')
    write.add_argument('--top-limits', help='limits file with the SRAM estimates of the top')

    versus = commands.add_parser('compare', help='print the class and unit tables of two runs of a level')
    versus.add_argument('before', help='sign-off folder before')
    versus.add_argument('after', help='sign-off folder after')
    versus.add_argument('--labels', nargs=2, help='column names of the two runs')
    versus.add_argument('--limits', help='limits file with the SRAM estimates')

    arguments = parser.parse_args()
    if arguments.command == 'record':
        record(arguments)
    else:
        compare(arguments)


if __name__ == '__main__':
    main()
