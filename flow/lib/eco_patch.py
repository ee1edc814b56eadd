#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys


class PatchError(Exception):
    pass


def fail(message):
    raise PatchError(message)


# the database escapes brackets inside a name (entry_word\[9\]$_DFFE_PN0P_), yosys does not
def plain(name):
    return name.replace('\\', '')


def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


# database dump, run inside openroad -python

def dump_database(odb_path, out_path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    chip = database.getChip()
    if chip is None:
        fail(f'{odb_path} holds no design')
    block = chip.getBlock()
    masters = {}
    instances = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            masters[master.getName()] = {
                'type': master.getType(),
                'width': master.getWidth(),
                'height': master.getHeight(),
                'pins': {mterm.getName(): [mterm.getIoType(), mterm.getSigType()]
                         for mterm in master.getMTerms()
                         if mterm.getSigType() not in ('POWER', 'GROUND')}}
        pins = {}
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ('POWER', 'GROUND'):
                continue
            net = iterm.getNet()
            pins[mterm.getName()] = net.getName() if net else None
        box = inst.getBBox()
        entry = {'name': inst.getName(), 'master': master.getName(), 'dont_touch': bool(inst.isDoNotTouch()),
                 'box': [box.xMin(), box.yMin(), box.xMax(), box.yMax()], 'pins': pins}
        if master.getType() == 'BLOCK':
            entry['pin_boxes'] = {}
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() not in ('POWER', 'GROUND'):
                    pin_box = iterm.getBBox()
                    entry['pin_boxes'][iterm.getMTerm().getName()] = [pin_box.xMin(), pin_box.yMin(),
                                                                      pin_box.xMax(), pin_box.yMax()]
        instances.append(entry)
    nets = {net.getName(): net.getSigType() for net in block.getNets()}
    ports = [[bterm.getName(), bterm.getIoType(), bterm.getNet().getName() if bterm.getNet() else None]
             for bterm in block.getBTerms()]
    with open(out_path, 'w') as stream:
        json.dump({'block': block.getName(), 'dbu': block.getDbUnitsPerMicron(), 'masters': masters,
                   'instances': instances, 'nets': nets, 'ports': ports}, stream)


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\r?\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith(('/*', '//')) and not token.startswith('\\')]
    position = 0

    def body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == '}':
                return attributes, groups
            if position >= len(tokens):
                break
            following = tokens[position]
            if following == ':':
                position += 1
                value = []
                while position < len(tokens) and tokens[position] != ';':
                    if tokens[position] in ('{', '}'):
                        fail(f'{path}: attribute {name} is not closed by a semicolon')
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = ' '.join(part.strip('"') for part in value)
            elif following == '(':
                position += 1
                arguments = []
                while tokens[position] != ')':
                    if tokens[position] != ',':
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    inner_attributes, inner_groups = body()
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    if position < len(tokens) and tokens[position] == ';':
                        position += 1
                    attributes.setdefault(name, arguments)
            else:
                fail(f'{path}: cannot parse near "{name} {following}"')
        return attributes, groups

    _, groups = body()
    libraries = [group for group in groups if group[0] == 'library']
    if not libraries:
        fail(f'{path}: no library group')
    return libraries[0]


# liberty boolean functions, with OpenSTA's precedence

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail(f'cannot parse function "{text}"')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == '(':
            node = disjunction()
            if take() != ')':
                fail(f'unbalanced parentheses in "{text}"')
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        if token == '!':
            return ('not', postfix(primary()))
        if token is None or not re.match(r'[A-Za-z_]', token):
            fail(f'unexpected "{token}" in function "{text}"')
        return ('var', token)

    def postfix(node):
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def exclusive():
        node = postfix(primary())
        while peek() == '^':
            take()
            node = ('xor', node, postfix(primary()))
        return node

    def conjunction():
        node = exclusive()
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
                node = ('and', node, exclusive())
            elif token is not None and (token in ('(', '!', '0', '1') or re.match(r'[A-Za-z_]', token)):
                node = ('and', node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, conjunction())
        return node

    tree = disjunction()
    if index != len(tokens):
        fail(f'trailing "{" ".join(tokens[index:])}" in function "{text}"')
    return tree


def support(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(support(child) for child in tree[1:]))


def python_source(tree):
    kind = tree[0]
    if kind == 'var':
        return 'v_' + re.sub(r'\W', '_', tree[1])
    if kind == 'const':
        return 'mask' if tree[1] else '0'
    if kind == 'not':
        return f'(mask ^ {python_source(tree[1])})'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({python_source(tree[1])} {operator} {python_source(tree[2])})'


def compile_function(tree, inputs):
    arguments = ', '.join('v_' + re.sub(r'\W', '_', pin) for pin in inputs)
    return eval(f'lambda mask, {arguments}: {python_source(tree)}' if inputs else
                f'lambda mask: {python_source(tree)}')


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = 'none'
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.trees = {}
        self.state_outputs = {}
        self.clock_pins = set()
        self.scan_pins = set()
        self.scan_enable = set()
        self.data_pins = []
        self.problem = None

    @property
    def buffer(self):
        return (self.kind == 'comb' and len(self.inputs) == 1 and len(self.outputs) == 1
                and self.trees.get(self.outputs[0]) == ('var', self.inputs[0]))

    @property
    def inverter(self):
        return (self.kind == 'comb' and len(self.inputs) == 1 and len(self.outputs) == 1
                and self.trees.get(self.outputs[0]) == ('not', ('var', self.inputs[0])))

    @property
    def constant(self):
        return self.kind == 'comb' and not self.inputs and len(self.outputs) == 1


def liberty_cells(path):
    _, _, _, groups = read_liberty(path)
    cells = {}
    for group_name, arguments, attributes, inner in groups:
        if group_name != 'cell':
            continue
        cell = Cell(arguments[0])
        cells[cell.name] = cell
        pins = []
        for kind, names, pin_attributes, pin_groups in inner:
            if kind == 'pin':
                pins.extend((name, pin_attributes) for name in names)
            elif kind == 'bus':
                for _, bit_names, bit_attributes, _ in pin_groups:
                    pins.extend((name, bit_attributes) for name in bit_names)
            elif kind == 'test_cell':
                for _, test_names, test_attributes, _ in pin_groups:
                    signal = test_attributes.get('signal_type', '')
                    for name in test_names:
                        if signal in ('test_scan_in', 'test_scan_in_inverted', 'test_scan_enable',
                                      'test_scan_enable_inverted'):
                            cell.scan_pins.add(name)
                        if signal.startswith('test_scan_enable'):
                            cell.scan_enable.add(name)
        state = [group for group in inner if group[0] in ('ff', 'latch')]
        gating = 'clock_gating_integrated_cell' in attributes or any(group[0] == 'statetable' for group in inner)
        try:
            for name, pin_attributes in pins:
                direction = pin_attributes.get('direction')
                if direction == 'input':
                    cell.inputs.append(name)
                elif direction == 'output':
                    cell.outputs.append(name)
                elif direction not in (None, 'internal'):
                    cell.problem = f'pin {name} has direction {direction}'
                if pin_attributes.get('clock') == 'true' or pin_attributes.get('clock_gate_clock_pin') == 'true':
                    cell.clock_pins.add(name)
            if state:
                kind, variables, state_attributes, _ = state[0]
                cell.kind = kind
                if kind == 'ff':
                    cell.clock_pins |= support(parse_function(state_attributes['clocked_on']))
                    data = support(parse_function(state_attributes['next_state']))
                else:
                    enable = state_attributes.get('enable', '')
                    cell.clock_pins |= support(parse_function(enable)) if enable else set()
                    data = support(parse_function(state_attributes['data_in']))
                for attribute in ('clear', 'preset'):
                    if attribute in state_attributes:
                        data |= support(parse_function(state_attributes[attribute]))
                cell.data_pins = sorted(data - cell.scan_pins - cell.clock_pins)
                if kind == 'latch':
                    cell.data_pins = sorted(set(cell.data_pins) | cell.clock_pins)
                for name, pin_attributes in pins:
                    if name in cell.outputs:
                        function = pin_attributes.get('function', '').strip()
                        if function not in variables and function.rstrip("'") not in variables \
                                and function.lstrip('!') not in variables:
                            cell.problem = f'output {name} function "{function}" is not the state'
                        inverted = function.endswith("'") or function.startswith('!')
                        base = function.rstrip("'").lstrip('!')
                        cell.state_outputs[name] = (base == variables[1]) != inverted
            elif gating:
                cell.kind = 'icg'
                cell.data_pins = [pin for pin in cell.inputs if pin not in cell.clock_pins]
                if not cell.clock_pins:
                    cell.problem = 'clock gate without a clock pin'
            elif cell.outputs:
                cell.kind = 'comb'
                for name, pin_attributes in pins:
                    if name in cell.outputs:
                        if 'function' not in pin_attributes:
                            cell.problem = f'output {name} has no function'
                            continue
                        tree = parse_function(pin_attributes['function'])
                        unknown = support(tree) - set(cell.inputs)
                        if unknown:
                            cell.problem = f'output {name} uses {sorted(unknown)}'
                            continue
                        cell.trees[name] = tree
                        cell.functions[name] = compile_function(tree, cell.inputs)
            elif any(pin_attributes.get('direction') == 'inout' for _, pin_attributes in pins):
                cell.problem = 'inout pin without function'
        except (PatchError, KeyError, IndexError) as error:
            cell.problem = f'cannot parse: {error}'
    return cells


def black_box(name, directions):
    cell = Cell(name)
    cell.kind = 'box'
    for pin, direction in sorted(directions.items()):
        if direction == 'input':
            cell.inputs.append(pin)
        elif direction == 'output':
            cell.outputs.append(pin)
        else:
            cell.problem = f'pin {pin} has direction {direction}'
        if re.search(r'(^|_)CLK$|^clk', pin):
            cell.clock_pins.add(pin)
    cell.data_pins = list(cell.inputs)
    return cell


# netlists

class Netlist:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.cells = {}
        self.ports = {}
        self.label = {}
        self.dont_touch = set()
        self.boxes = {}
        self.alias = {}

    def copy(self):
        other = Netlist(self.name, dict(self.library))
        other.cells = {name: [master, dict(pins)] for name, (master, pins) in self.cells.items()}
        other.ports = dict(self.ports)
        other.label = dict(self.label)
        other.dont_touch = set(self.dont_touch)
        other.boxes = dict(self.boxes)
        other.alias = dict(self.alias)
        return other

    def cell(self, name):
        return self.library[self.cells[name][0]]

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == 'INPUT':
                self.claim(net, ('<port>', name))
            else:
                self.loads[net].append(('<port>', name))
        for name, (master, pins) in self.cells.items():
            cell = self.library[master]
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in cell.outputs:
                    self.claim(net, (name, pin))
                else:
                    self.loads[net].append((name, pin))

    def claim(self, net, source):
        if net in self.driver and not net.startswith('<const'):
            fail(f'{self.name}: net {self.label.get(net, net)} has two drivers, {self.driver[net]} and {source}')
        self.driver[net] = source


def read_database(dump_path, library):
    with open(dump_path) as stream:
        dump = json.load(stream)
    netlist = Netlist('base ' + dump['block'], library)
    netlist.dump = dump
    for master, description in dump['masters'].items():
        if master in library:
            continue
        if description['type'] not in ('BLOCK', 'PAD', 'CORE', 'CORE_SPACER', 'CORE_ANTENNACELL', 'CORE_WELLTAP',
                                       'ENDCAP', 'CORE_TIEHIGH', 'CORE_TIELOW'):
            fail(f'master {master} has type {description["type"]}')
        if description['type'] != 'BLOCK':
            fail(f'master {master} of the database is not in the liberty')
        directions = {pin: kind.lower() for pin, (kind, _) in description['pins'].items()}
        library[master] = black_box(master, directions)
        library[master].clock_pins |= {pin for pin, (_, signal) in description['pins'].items() if signal == 'CLOCK'}
    netlist.pin_boxes = {}
    for inst in dump['instances']:
        netlist.cells[inst['name']] = [inst['master'], dict(inst['pins'])]
        netlist.boxes[inst['name']] = inst['box']
        for pin, box in inst.get('pin_boxes', {}).items():
            netlist.pin_boxes[(inst['name'], pin)] = box
        if inst['dont_touch']:
            netlist.dont_touch.add(inst['name'])
    for name, direction, net in dump['ports']:
        netlist.ports[name] = (direction, net)
    netlist.net_types = dump['nets']
    for net in dump['nets']:
        netlist.label[net] = net
    return netlist


def flatten_synthesis(netlist_path, top, liberty_paths, box_paths, work):
    # no hierarchy -check: srams and partitions stay cells of unknown type, with pins from the database
    script = os.path.join(work, f'{top}_flatten.ys')
    result = os.path.join(work, f'{top}_new.json')
    with open(script, 'w') as stream:
        for path in liberty_paths:
            stream.write(f'read_liberty -lib {path}\n')
        for path in box_paths:
            stream.write(f'read_verilog -lib {path}\n')
        stream.write(f'read_verilog {netlist_path}\n')
        stream.write(f'hierarchy -top {top}\n')
        stream.write('setattr -mod -unset keep_hierarchy *\n')
        stream.write('flatten -separator /\n')
        stream.write(f'write_json {result}\n')
    log = os.path.join(work, f'{top}_flatten.log')
    with open(log, 'w') as stream:
        status = subprocess.run(['yosys', '-q', '-s', script], stdout=stream, stderr=subprocess.STDOUT)
    if status.returncode:
        fail(f'yosys could not flatten {netlist_path} (log {log})')
    return result


def read_synthesis(json_path, top, library, box_pins):
    with open(json_path) as stream:
        design = json.load(stream)
    module = design['modules'].get(top)
    if module is None:
        fail(f'{json_path} has no module {top}')
    netlist = Netlist('new ' + top, library)

    def net_of(bit):
        if bit in ('0', '1'):
            return f'<const{bit}>'
        if bit in ('x', 'z'):
            fail(f'{top}: undefined constant {bit} in the synthesis')
        return f'n{bit}'

    names = {}
    for name, entry in module['netnames'].items():
        bits = entry['bits']
        offset = entry.get('offset', 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            index = offset + (len(bits) - 1 - position if entry.get('upto') else position)
            label = f'{name}[{index}]' if len(bits) > 1 or 'offset' in entry and offset else name
            rank = (entry.get('hide_name', 0), label.count('/'), len(label), label)
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)
    for bit, (_, label) in names.items():
        netlist.label[f'n{bit}'] = label
    for name, entry in module['ports'].items():
        bits = entry['bits']
        offset = entry.get('offset', 0)
        direction = {'input': 'INPUT', 'output': 'OUTPUT'}.get(entry['direction'])
        if direction is None:
            fail(f'{top}: port {name} is {entry["direction"]}')
        for position, bit in enumerate(bits):
            index = offset + (len(bits) - 1 - position if entry.get('upto') else position)
            label = f'{name}[{index}]' if len(bits) > 1 else name
            netlist.ports[label] = (direction, net_of(bit))
    directions = collections.defaultdict(dict)
    unknown = collections.defaultdict(set)
    for name, entry in module['cells'].items():
        master = entry['type']
        if master == '$scopeinfo':
            continue
        if master.startswith('$'):
            fail(f'{top}: cell {name} is the internal type {master}')
        pins = {}
        for port, bits in entry['connections'].items():
            for position, bit in enumerate(bits):
                pin = f'{port}[{position}]' if len(bits) > 1 else port
                pins[pin] = net_of(bit)
                if master in library:
                    continue
                direction = entry.get('port_directions', {}).get(port) or box_pins.get(master, {}).get(pin)
                if direction:
                    directions[master][pin] = direction
                elif master in box_pins:
                    unknown[master].add(pin)
                else:
                    fail(f'{top}: cell {name} is a {master}, which is neither in the liberty nor a block of the base')
        netlist.cells[name] = [master, pins]

    # pins that the base's block lacks: inputs if something else drives their nets
    driven = {'<const0>', '<const1>'}
    driven.update(net for direction, net in netlist.ports.values() if direction == 'INPUT')
    for name, (master, pins) in netlist.cells.items():
        if master in library:
            driven.update(net for pin, net in pins.items() if pin in library[master].outputs)
        else:
            driven.update(net for pin, net in pins.items() if directions[master].get(pin) == 'output')
    netlist.inferred = []
    for master, pins in sorted(unknown.items()):
        for pin in sorted(pins):
            users = [cell_pins.get(pin) for cell_master, cell_pins in netlist.cells.values() if cell_master == master]
            directions[master][pin] = 'input' if any(net in driven for net in users if net) else 'output'
            netlist.inferred.append(f'{master}/{pin} {directions[master][pin]}')
    for master, pins in directions.items():
        library[master] = black_box(master, pins)
    return netlist


# simulation

def pattern(seed, key, width):
    return int.from_bytes(hashlib.shake_256(f'{seed}:{key}'.encode()).digest(width // 8), 'little')


def source_key(netlist, cell, name, pin):
    name = netlist.alias.get(name, name)
    if cell.kind in ('ff', 'latch'):
        return f'state:{plain(name)}'
    return f'out:{plain(name)}/{pin}'


def simulate(netlist, seed, width, holds, fixed=None):
    mask = (1 << width) - 1
    values = {'<const0>': 0, '<const1>': mask}
    floating = []
    netlist.index()

    # fixed: source key to (bits that are set, their values), the rest random
    def draw(key):
        value = pattern(seed, key, width)
        if fixed and key in fixed:
            assigned, bits = fixed[key]
            value = (value & ~assigned) | bits
        return value

    for name, (direction, net) in netlist.ports.items():
        if direction == 'INPUT' and net is not None:
            values[net] = (mask if holds[name] else 0) if name in holds else draw(f'port:{name}')
    order = []
    waiting = {}
    users = collections.defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        cell = netlist.library[master]
        if cell.problem:
            fail(f'{netlist.name}: {name} is a {master}, whose liberty entry cannot be used: {cell.problem}')
        if cell.kind in ('ff', 'latch'):
            state = draw(source_key(netlist, cell, name, None))
            for pin in cell.outputs:
                if pins.get(pin) is not None:
                    values[pins[pin]] = state if cell.state_outputs[pin] is False else mask ^ state
        elif cell.kind in ('icg', 'box'):
            for pin in cell.outputs:
                if pins.get(pin) is not None:
                    values[pins[pin]] = draw(source_key(netlist, cell, name, pin))
        elif cell.kind == 'comb':
            count = 0
            for pin in cell.inputs:
                net = pins.get(pin)
                source = netlist.driver.get(net)
                if source and source[0] != '<port>' and netlist.cell(source[0]).kind == 'comb':
                    count += 1
                    users[source[0]].append(name)
            waiting[name] = count
            if count == 0:
                order.append(name)
    position = 0
    while position < len(order):
        name = order[position]
        position += 1
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                order.append(user)
    if len(order) != len(waiting):
        looped = sorted(name for name, count in waiting.items() if count)[:5]
        fail(f'{netlist.name}: combinational loop through {looped}')
    for name in order:
        master, pins = netlist.cells[name]
        cell = netlist.library[master]
        arguments = []
        for pin in cell.inputs:
            net = pins.get(pin)
            if net is None or net not in values:
                floating.append((name, pin))
                values[net or f'<open {name}/{pin}>'] = pattern(seed, f'float:{name}/{pin}', width)
                net = net or f'<open {name}/{pin}>'
            arguments.append(values[net])
        for pin in cell.outputs:
            if pins.get(pin) is not None:
                values[pins[pin]] = cell.functions[pin](mask, *arguments)
    return values, floating


def sources_of(netlist, net, memo):
    if net in memo:
        return memo[net]
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            continue
        name, pin = driver
        if name == '<port>':
            found.add(f'port:{pin}')
            continue
        cell = netlist.cell(name)
        if cell.kind != 'comb':
            found.add(source_key(netlist, cell, name, pin))
            continue
        for input_pin in cell.inputs:
            if netlist.cells[name][1].get(input_pin) is not None:
                stack.append(netlist.cells[name][1][input_pin])
    memo[net] = found
    return found


def rare_candidates(base, new, base_values, new_values, width, rare):
    # a net that random patterns set to its rarer value a few times at most (an address decode, say) hides a change
    # behind it. functions that the other netlist lacks come first, and one net stands for each function
    mask = (1 << width) - 1
    candidates = []
    base_functions = set(base_values.values())
    new_functions = set(new_values.values())
    for netlist, values, other in ((new, new_values, base_functions), (base, base_values, new_functions)):
        seen = set()
        for net, value in values.items():
            if net.startswith('<') or netlist.driver.get(net) is None:
                continue
            ones = bin(value).count('1')
            if not (0 < ones <= rare or 0 < width - ones <= rare) or value in seen:
                continue
            seen.add(value)
            hits = value if ones <= rare else mask ^ value
            candidates.append((value in other, netlist, net, (hits & -hits).bit_length() - 1))
    candidates.sort(key=lambda item: item[0])
    return candidates


def pattern_sets(candidates, width, memos):
    # each set holds, in a group of 64 patterns a candidate, the candidate's sources at the values of the pattern that
    # set it (a random one, or one of an earlier set), with every other source random
    groups = width // 64
    sets = []
    for start in range(0, len(candidates), groups):
        fixed = {}
        for group, (netlist, net, index, seed, given) in enumerate(candidates[start:start + groups]):
            assigned = ((1 << 64) - 1) << (64 * group)
            for key in sources_of(netlist, net, memos[id(netlist)]):
                value = pattern(seed, key, width)
                if given and key in given:
                    given_assigned, given_bits = given[key]
                    value = (value & ~given_assigned) | given_bits
                bit = (value >> index) & 1
                old_assigned, old_bits = fixed.get(key, (0, 0))
                fixed[key] = (old_assigned | assigned, old_bits | (assigned if bit else 0))
        sets.append(fixed)
    return sets


def endpoints(netlist, values, skipped_pins, skipped_ports):
    result = {}
    for name, (master, pins) in netlist.cells.items():
        cell = netlist.library[master]
        if cell.kind not in ('ff', 'latch', 'icg', 'box'):
            continue
        for pin in cell.data_pins:
            if cell.kind == 'box' and pin.split('[')[0] in skipped_pins:
                continue
            net = pins.get(pin)
            result[(plain(netlist.alias.get(name, name)), pin)] = values.get(net) if net is not None else None
    for name, (direction, net) in netlist.ports.items():
        if direction == 'OUTPUT' and name.split('[')[0] not in skipped_ports:
            result[('<port>', name)] = values.get(net)
    return result


# base netlist's classes of nets

def base_net_classes(base):
    library = base.library
    clock = {net for net, kind in base.net_types.items() if kind == 'CLOCK'}
    pending = []
    for name, (master, pins) in base.cells.items():
        cell = library[master]
        for pin in cell.clock_pins:
            if pins.get(pin):
                pending.append(pins[pin])
    while pending:
        net = pending.pop()
        if net in clock and base.driver.get(net, ('', ''))[0] == '<port>':
            continue
        clock.add(net)
        source = base.driver.get(net)
        if not source or source[0] == '<port>':
            continue
        cell = base.cell(source[0])
        pins = base.cells[source[0]][1]
        if cell.buffer or cell.inverter:
            upstream = pins.get(cell.inputs[0])
        elif cell.kind == 'icg':
            upstream = pins.get(sorted(cell.clock_pins)[0])
        else:
            continue
        if upstream and upstream not in clock:
            pending.append(upstream)

    scan_only = {}

    def only_scan(net, depth=0):
        if net in scan_only:
            return scan_only[net]
        scan_only[net] = False
        loads = base.loads.get(net, [])
        verdict = bool(loads)
        for name, pin in loads:
            if name == '<port>':
                verdict = False
                break
            cell = base.cell(name)
            if pin in cell.scan_pins:
                continue
            if (cell.buffer or cell.inverter) and depth < 64:
                output = base.cells[name][1].get(cell.outputs[0])
                if output and only_scan(output, depth + 1):
                    continue
            verdict = False
            break
        scan_only[net] = verdict
        return verdict

    scan = {net for net in base.loads if only_scan(net)}
    spare = set()
    tie = set()
    for name, (master, pins) in base.cells.items():
        cell = library[master]
        if name.startswith('spare_') or name in base.dont_touch:
            spare.update(net for net in pins.values() if net)
        if cell.constant:
            tie.update(net for net in pins.values() if net)
    return clock, scan, spare, tie


def buffer_depths(netlist):
    depth = {}

    def measure(net):
        chain = []
        while net not in depth:
            source = netlist.driver.get(net)
            if not source or source[0] == '<port>':
                depth[net] = 0
                break
            cell = netlist.cell(source[0])
            if not cell.buffer:
                depth[net] = 0
                break
            chain.append(net)
            upstream = netlist.cells[source[0]][1].get(cell.inputs[0])
            if upstream is None or upstream in chain:
                depth[net] = 0
                break
            net = upstream
        base = depth[net]
        for distance, link in enumerate(reversed(chain), 1):
            depth[link] = base + distance
        return depth[chain[0]] if chain else depth[net]

    for net in netlist.driver:
        measure(net)
    return depth


def clock_root(netlist, net):
    inverted = False
    for _ in range(256):
        source = netlist.driver.get(net)
        if source is None:
            return ('open', netlist.label.get(net, net), inverted)
        if source[0] == '<port>':
            return ('port', source[1], inverted)
        cell = netlist.cell(source[0])
        pins = netlist.cells[source[0]][1]
        if cell.buffer or cell.inverter:
            inverted ^= cell.inverter
            net = pins.get(cell.inputs[0])
        elif cell.kind == 'icg':
            return ('gate', plain(source[0]), inverted)
        else:
            return ('logic', plain(source[0]), inverted)
    fail(f'{netlist.name}: clock trace does not end at {net}')


def scope(name):
    return plain(name).rsplit('/', 1)[0] if '/' in name else ''


# patch

class Patch:
    def __init__(self, base, new, signatures, free, depths, excluded, width):
        self.base = base
        self.new = new
        self.signatures = signatures
        self.free = free
        self.functional_only = []
        self.new_leaves = {}
        self.depths = depths
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}
        self.reuse_memo = {}
        self.anchor = None
        self.cells = []
        self.cell_names = set()
        self.nets = []
        self.ports = []
        self.registers = []
        self.reconnect = []
        self.reused = {}
        self.rectified = []
        self.ambiguous = []
        self.count = 0
        self.base_names = {plain(name): name for name in base.cells}
        base_values, new_values = signatures
        self.candidates = collections.defaultdict(list)
        for net, source in base.driver.items():
            value = base_values.get(net)
            if value is None or value in (0, self.mask) or net in excluded:
                continue
            self.candidates[value].append(net)
        self.clock_leaves = collections.defaultdict(list)
        for name, (master, pins) in base.cells.items():
            cell = base.library[master]
            if cell.kind in ('ff', 'latch') and not name.startswith('spare_'):
                for pin in sorted(cell.clock_pins):
                    if pins.get(pin):
                        self.clock_leaves[clock_root(base, pins[pin])].append((plain(name), pins[pin]))

    # where an endpoint lies, so that a reused net is taken from the buffer tree near it
    def centre(self, instance, pin=None):
        box = self.base.pin_boxes.get((instance, pin)) or self.base.boxes.get(instance)
        if box is None:
            return None
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def distance(self, candidate):
        driver = self.base.driver[candidate][0]
        if self.anchor is None or driver == '<port>':
            return 0
        place = self.centre(driver)
        if place is None:
            return 0
        return abs(place[0] - self.anchor[0]) + abs(place[1] - self.anchor[1])

    def fresh(self):
        # a base that an earlier change patched already has names of this form
        self.count += 1
        while f'eco_{self.count}' in self.base.cells or f'eco_{self.count}' in self.base.net_types:
            self.count += 1
        return f'eco_{self.count}'

    def add_net(self, name):
        if name in self.base.net_types or name in self.nets:
            fail(f'new net {name} already exists')
        self.nets.append(name)
        return name

    def resolve(self, net):
        if net in self.memo:
            return self.memo[net]
        new, base = self.new, self.base
        new_values = self.signatures[1]
        free_base, free_new = self.free
        if net in ('<const0>', '<const1>'):
            name = self.fresh()
            master = 'sg13g2_tiehi' if net == '<const1>' else 'sg13g2_tielo'
            pin = base.library[master].outputs[0]
            target = self.add_net(f'{name}_{pin}')
            self.add_cell(name, master, {pin: target})
            self.memo[net] = target
            return target
        value = new_values.get(net)
        choices = self.candidates.get(value, [])
        if choices and (net, self.anchor) in self.reuse_memo:
            return self.reuse_memo[(net, self.anchor)]
        if choices:
            # prefer a net that also agrees with scan_en and test_mode free, so that test logic stays in the path
            strict = [candidate for candidate in choices if free_base.get(candidate) == free_new.get(net)]
            if not strict:
                self.functional_only.append(new.label.get(net, net))
            source = new.driver.get(net)
            home = scope(source[0]) if source and source[0] != '<port>' else ''
            # of the nets that carry the value (a driver and the buffers below it), the one whose driver lies
            # nearest the endpoint, so that the base's own repeaters and fanout buffers keep serving the new gates
            choices = sorted(strict or choices, key=lambda candidate: (
                self.distance(candidate), self.depths.get(candidate, 0), scope(base.driver[candidate][0]) != home,
                candidate))
            nearest = [candidate for candidate in choices if self.distance(candidate) == self.distance(choices[0])
                       and self.depths.get(candidate, 0) == self.depths.get(choices[0], 0)]
            if len({base.driver[candidate] for candidate in nearest}) > 1:
                self.ambiguous.append((new.label.get(net, net), nearest[:4]))
            self.reuse_memo[(net, self.anchor)] = choices[0]
            self.reused[(net, self.anchor)] = choices[0]
            return choices[0]
        source = new.driver.get(net)
        if source is None:
            fail(f'{new.name}: net {new.label.get(net, net)} has no driver')
        if source[0] == '<port>':
            port = source[1]
            if port in base.ports:
                fail(f'input port {port} exists in the base, yet no base net carries its value')
            if port in base.net_types:
                fail(f'new port {port} clashes with a base net of that name')
            self.ports.append({'name': port, 'direction': 'INPUT'})
            self.nets.append(port)
            self.memo[net] = port
            return port
        name, pin = source
        cell = new.cell(name)
        base_name = self.base_names.get(plain(name)) if cell.kind != 'comb' else None
        if base_name is not None:
            base_pins = base.cells[base_name][1]
            if base_pins.get(pin):
                self.memo[net] = base_pins[pin]
                return base_pins[pin]
            target = self.add_net(f'{self.fresh()}_{pin}')
            self.reconnect.append({'inst': base_name, 'pin': pin, 'net': target})
            self.memo[net] = target
            return target
        if cell.kind in ('icg', 'box'):
            fail(f'{name} ({cell.name}) is in the new synthesis only; a patch cannot add it')
        master, pins = new.cells[name]
        connections = {}
        if cell.kind in ('ff', 'latch'):
            instance = escaped(name)
            self.registers.append(instance)
        else:
            instance = self.fresh()
        for output in cell.outputs:
            if pins.get(output) is not None:
                connections[output] = self.add_net(f'{instance if cell.kind == "comb" else self.fresh()}_{output}')
                self.memo[pins[output]] = connections[output]
        self.add_cell(instance, master, connections)
        for input_pin in cell.inputs:
            upstream = pins.get(input_pin)
            if upstream is None:
                continue
            if input_pin in cell.clock_pins:
                connections[input_pin] = self.clock_net(name, upstream)
            else:
                connections[input_pin] = self.resolve(upstream)
        return self.memo[net]

    # cells that resolve() would add for a net, counted up to a limit
    def cost(self, net, limit=40):
        seen = set()
        stack = [net]
        count = 0
        while stack and count <= limit:
            current = stack.pop()
            if current in seen or current in self.memo or current in ('<const0>', '<const1>'):
                continue
            seen.add(current)
            if self.candidates.get(self.signatures[1].get(current)):
                continue
            source = self.new.driver.get(current)
            if source is None or source[0] == '<port>' or self.new.cell(source[0]).kind != 'comb':
                continue
            count += 1
            stack.extend(other for other in self.new.cells[source[0]][1].values() if other != current)
        return count

    # an endpoint whose new function only sets or only clears bits of its old one keeps its old logic, joined by one
    # gate to a cover of the difference: a net of the new synthesis, or the AND of two, with either polarity. it is
    # taken where that adds no more cells than the endpoint's cone
    def rectify(self, old_net, new_net):
        base_values, new_values = self.signatures
        mask = self.mask
        old = base_values.get(old_net)
        new = new_values.get(new_net)
        label = self.new.label.get(new_net, new_net)
        if old is None or new is None or old_net in self.base.clock_nets:
            return None
        # the cover Z: low within Z within high. a clear is the complement's set: new = old AND NOT Z
        if old & ~new & mask == 0:
            kind, low, high = 'or', new & ~old & mask, new
        elif new & ~old & mask == 0:
            kind, low, high = 'and', old & ~new & mask, ~new & mask
        else:
            print(f'  rectify {label}: sets and clears bits, cone copied')
            return None
        candidates = []
        for net, value in new_values.items():
            if value is None or net.startswith('<'):
                continue
            for inverted, function in ((False, value), (True, value ^ mask)):
                if function & low == low:
                    candidates.append([None, net, inverted, function])
        for candidate in candidates:
            candidate[0] = self.cost(candidate[1]) + candidate[2]
        candidates.sort(key=lambda item: (item[0], item[1], item[2]))
        best = None
        for price, net, inverted, function in candidates:
            if function & ~high & mask == 0 and (best is None or price < best[0]):
                best = (price, [(net, inverted)])
        shortlist = candidates[:300]
        for first in range(len(shortlist)):
            for second in range(first + 1, len(shortlist)):
                price = shortlist[first][0] + shortlist[second][0] + 1
                if best is not None and price >= best[0]:
                    break
                if shortlist[first][3] & shortlist[second][3] & ~high & mask == 0:
                    best = (price, [tuple(shortlist[first][1:3]), tuple(shortlist[second][1:3])])
        cone = self.cost(new_net)
        if best is None or best[0] + 1 > cone:
            print(f'  rectify {label}: {kind}, cover {best}, cone {cone} cells: cone copied')
            return None
        terms = []
        for net, inverted in best[1]:
            term = self.resolve(net)
            if inverted:
                name = self.fresh()
                target = self.add_net(f'{name}_Y')
                self.add_cell(name, 'sg13g2_inv_1', {'A': term, 'Y': target})
                term = target
            terms.append(term)
        if len(terms) == 2:
            name = self.fresh()
            cover = self.add_net(f'{name}_{"X" if kind == "or" else "Y"}')
            self.add_cell(name, 'sg13g2_and2_1' if kind == 'or' else 'sg13g2_nand2_1',
                          {'A': terms[0], 'B': terms[1], 'X' if kind == 'or' else 'Y': cover})
        elif kind == 'and':
            name = self.fresh()
            cover = self.add_net(f'{name}_Y')
            self.add_cell(name, 'sg13g2_inv_1', {'A': terms[0], 'Y': cover})
        else:
            cover = terms[0]
        name = self.fresh()
        target = self.add_net(f'{name}_X')
        self.add_cell(name, 'sg13g2_or2_1' if kind == 'or' else 'sg13g2_and2_1', {'A': old_net, 'B': cover, 'X': target})
        self.rectified.append({'endpoint_net': label, 'kind': kind, 'cover': best[1], 'cells': best[0] + 1, 'cone': cone})
        print(f'  rectify {label}: {kind} with {best[1]}, {best[0] + 1} cells against a cone of {cone}')
        return target

    def add_cell(self, name, master, connections):
        if name in self.base.cells or name in self.cell_names:
            fail(f'new cell {name} already exists')
        self.cell_names.add(name)
        self.cells.append({'name': name, 'master': master, 'connections': connections})

    def clock_net(self, register, net):
        # a clock tree leaf of the registers in the new register's fan-in and fan-out cones, on its own clock
        new = self.new
        root = clock_root(new, net)
        leaves = self.clock_leaves.get(root)
        if not leaves:
            fail(f'no base register is clocked from {root}, the clock of new register {register}')
        leaf_of = dict(leaves)
        leaf_of.update({name: leaf for name, (other_root, leaf) in self.new_leaves.items() if other_root == root})
        neighbours = collections.Counter()
        master, pins = new.cells[register]
        cell = new.library[master]
        for backwards, start in ((True, [pin for pin in cell.inputs if pin not in cell.clock_pins]),
                                 (False, cell.outputs)):
            pending = [(pins.get(pin), 0) for pin in start]
            seen = set()
            while pending:
                link, distance = pending.pop()
                if link is None or link in seen or distance > 6:
                    continue
                seen.add(link)
                if backwards:
                    source = new.driver.get(link)
                    others = [source] if source and source[0] != '<port>' else []
                else:
                    others = [load for load in new.loads.get(link, []) if load[0] != '<port>']
                for other, _ in others:
                    if plain(other) in leaf_of:
                        neighbours[leaf_of[plain(other)]] += 1
                        continue
                    other_cell = new.cell(other)
                    if other_cell.kind != 'comb':
                        continue
                    other_pins = new.cells[other][1]
                    onward = other_cell.inputs if backwards else other_cell.outputs
                    pending.extend((other_pins.get(pin), distance + 1) for pin in onward)
        if not neighbours:
            home = scope(register)
            neighbours.update(leaf for name, leaf in leaves if scope(name) == home)
        if not neighbours:
            neighbours.update(leaf for _, leaf in leaves)
        leaf = sorted(neighbours.items(), key=lambda item: (-item[1], item[0]))[0][0]
        self.new_leaves[plain(register)] = (root, leaf)
        return leaf


def sweep(base, reconnects, protect):
    library = base.library
    pins_of = {name: dict(pins) for name, (_, pins) in base.cells.items()}
    touched = set()
    for entry in reconnects:
        if entry['inst'] in pins_of:
            old = pins_of[entry['inst']].get(entry['pin'])
            if old:
                touched.add(old)
            pins_of[entry['inst']][entry['pin']] = entry['net']
    loads = collections.Counter()
    port_nets = {net for _, net in base.ports.values() if net}
    for name, pins in pins_of.items():
        cell = library[base.cells[name][0]]
        if base.cells[name][0] == 'sg13g2_antennanp':
            continue
        for pin, net in pins.items():
            if net and pin not in cell.outputs:
                loads[net] += 1
    for net, count in protect.items():
        loads[net] += count
    removed = set()
    pending = sorted(touched)
    while pending:
        net = pending.pop()
        if loads[net] or net in port_nets:
            continue
        source = base.driver.get(net)
        if not source or source[0] == '<port>' or source[0] in removed:
            continue
        name = source[0]
        cell = library[base.cells[name][0]]
        if (cell.kind != 'comb' or name.startswith('spare_') or name in base.dont_touch
                or net in base.clock_nets):
            continue
        outputs = [pins_of[name].get(pin) for pin in cell.outputs]
        if any(output and (loads[output] or output in port_nets) for output in outputs):
            continue
        removed.add(name)
        for pin in cell.inputs:
            upstream = pins_of[name].get(pin)
            if upstream:
                loads[upstream] -= 1
                if loads[upstream] == 0:
                    pending.append(upstream)
    live = collections.Counter()
    for name, pins in pins_of.items():
        if name in removed:
            continue
        for net in pins.values():
            if net:
                live[net] += base.cells[name][0] != 'sg13g2_antennanp'
    for name, pins in pins_of.items():
        if base.cells[name][0] == 'sg13g2_antennanp' and name not in removed:
            if all(net is None or (live[net] == 0 and net not in port_nets) for net in pins.values()):
                removed.add(name)
    remaining = set()
    for name, pins in pins_of.items():
        if name not in removed:
            remaining.update(net for net in pins.values() if net)
    remaining |= port_nets
    candidates = set(touched)
    for name in removed:
        candidates.update(net for net in base.cells[name][1].values() if net)
    empty = sorted(net for net in candidates if net not in remaining)
    return sorted(removed), empty


def apply_patch(base, patch, library):
    patched = base.copy()
    patched.library.update({master: cell for master, cell in library.items()
                            if cell.kind == 'box' or master not in patched.library})
    for name in patch['remove']:
        del patched.cells[name]
    for cell in patch['cells']:
        patched.cells[cell['name']] = [cell['master'], dict(cell['connections'])]
    for entry in patch['reconnect']:
        if entry['inst'] not in patched.cells:
            fail(f'reconnect names {entry["inst"]}, which the patched netlist does not have')
        patched.cells[entry['inst']][1][entry['pin']] = entry['net']
    for port in patch['ports']:
        patched.ports[port['name']] = (port['direction'], port['name'])
    return patched


def self_check(base, new, patched, changed, options, holds, rare_sets=()):
    problems = []
    compared = 0
    # fresh random patterns, then each set of rare-net patterns
    for number, fixed in enumerate([None] + list(rare_sets)):
        seed = options.seed + 1 + 1000 * number
        base_values, _ = simulate(base, seed, options.words * 64, holds, fixed)
        new_values, _ = simulate(new, seed, options.words * 64, holds, fixed)
        patched_values, floating = simulate(patched, seed, options.words * 64, holds, fixed)
        if floating:
            fail(f'patched netlist has open inputs: {floating[:5]}')
        before = endpoints(base, base_values, options.scan_pins, options.scan_ports)
        wanted = endpoints(new, new_values, options.scan_pins, options.scan_ports)
        after = endpoints(patched, patched_values, options.scan_pins, options.scan_ports)
        spent = {plain(name) for name in patched.alias}
        for key, value in wanted.items():
            if key not in after:
                problems.append(f'{key[0]}/{key[1]} is missing after the patch')
            elif after[key] != value:
                problems.append(f'{key[0]}/{key[1]} differs from the new synthesis after the patch')
        for key, value in before.items():
            if key not in changed and key[0] not in spent and after.get(key) != value:
                problems.append(f'{key[0]}/{key[1]} moved although it is not a changed endpoint')
        compared = len(wanted)
        if problems:
            break
    return problems, compared


# spare cells

def verilog_expression(tree, names):
    kind = tree[0]
    if kind == 'var':
        return names[tree[1]]
    if kind == 'const':
        return f"1'b{tree[1]}"
    if kind == 'not':
        return f'~{verilog_expression(tree[1], names)}'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})'


def remap_logic(patch, library, allowed, options, work):
    logic = [cell for cell in patch['cells'] if library[cell['master']].kind == 'comb']
    driven = {}
    for cell in logic:
        for pin in library[cell['master']].outputs:
            driven[cell['connections'][pin]] = cell
    consumed_outside = set(entry['net'] for entry in patch['reconnect'])
    for cell in patch['cells']:
        master = library[cell['master']]
        if master.kind != 'comb':
            consumed_outside.update(net for pin, net in cell['connections'].items() if pin not in master.outputs)
    inputs, alias = [], {}
    for cell in logic:
        master = library[cell['master']]
        for pin in master.inputs:
            net = cell['connections'][pin]
            if net not in driven and net not in alias:
                alias[net] = f'i{len(inputs)}'
                inputs.append(net)
    outputs = sorted(net for net in driven if net in consumed_outside)
    for position, net in enumerate(outputs):
        alias[net] = f'o{position}'
    for net in driven:
        alias.setdefault(net, f'w{len(alias)}')
    source = os.path.join(work, 'spare_logic.v')
    with open(source, 'w') as stream:
        stream.write('module eco_logic(' + ', '.join(alias[net] for net in inputs + outputs) + ');\n')
        for net in inputs:
            stream.write(f'  input {alias[net]};\n')
        for net in outputs:
            stream.write(f'  output {alias[net]};\n')
        for net in driven:
            if net not in outputs:
                stream.write(f'  wire {alias[net]};\n')
        for cell in logic:
            master = library[cell['master']]
            names = {pin: alias[cell['connections'][pin]] for pin in master.inputs}
            for pin in master.outputs:
                stream.write(f'  assign {alias[cell["connections"][pin]]} = '
                             f'{verilog_expression(master.trees[pin], names)};\n')
        stream.write('endmodule\n')
    dont_use = sorted(name for name, cell in library.items() if cell.kind == 'comb' and name not in allowed)
    result = os.path.join(work, 'spare_logic.json')
    script = os.path.join(work, 'spare_logic.ys')
    with open(script, 'w') as stream:
        stream.write(f'read_verilog {source}\nhierarchy -top eco_logic\nproc\nopt\ntechmap\nopt\n')
        stream.write(f'abc -liberty {options.liberty} ' + ' '.join(f'-dont_use {name}' for name in dont_use) + '\n')
        stream.write(f'opt_clean\nstat\nwrite_json {result}\n')
    log = os.path.join(work, 'spare_logic.log')
    with open(log, 'w') as stream:
        status = subprocess.run(['yosys', '-s', script], stdout=stream, stderr=subprocess.STDOUT)
    if status.returncode:
        fail(f'yosys could not map the patch logic onto the spare types (log {log})')
    with open(result) as stream:
        module = json.load(stream)['modules']['eco_logic']
    port_net = {}
    for name, entry in module['ports'].items():
        port_net[name] = entry['bits'][0]
    input_bits = {port_net[alias[net]]: net for net in inputs}
    cells = []
    for name, entry in sorted(module['cells'].items()):
        if entry['type'] not in allowed:
            fail(f'the mapping used {entry["type"]}, which is not a spare type')
        pins = {}
        for pin, bits in entry['connections'].items():
            if isinstance(bits[0], str):
                fail(f'the mapping ties {entry["type"]} pin {pin} to {bits[0]}; no spare tie cell is wired for it')
            pins[pin] = input_bits.get(bits[0], bits[0])
        cells.append((entry['type'], pins))
    output_bits = {net: port_net[alias[net]] for net in outputs}
    for net, bit in output_bits.items():
        if isinstance(bit, str):
            fail(f'output {net} of the patch logic maps to the constant {bit}; no spare tie cell is wired for it')
    return cells, input_bits, output_bits


def spare_mapping(result, base, new, options, work):
    library = new.library
    allowed = [name for name in options.spare_types.split(',') if name]
    rows = []
    with open(options.spare_list) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or 'name' not in rows[0] or 'cell' not in rows[0]:
        fail(f'{options.spare_list} is not a spare list (name,cell,x_um,y_um,orientation,state,ties)')
    dbu = base.dump['dbu']
    free = collections.defaultdict(list)
    busy = collections.Counter()
    for row in rows:
        name = row['name']
        if name not in base.cells:
            fail(f'spare {name} of the list is not in the database')
        master, pins = base.cells[name]
        if master != row['cell']:
            fail(f'spare {name} is a {master} in the database and a {row["cell"]} in the list')
        if master not in allowed and master != options.spare_flop:
            continue
        cell = library[master]
        sources = [base.driver.get(pins.get(pin)) for pin in cell.inputs if pins.get(pin)]
        tied = all(source and source[0] != '<port>' and base.cell(source[0]).constant for source in sources)
        unused = all(not pins.get(pin) or not base.loads.get(pins[pin]) for pin in cell.outputs)
        if row['state'] != 'free' or not tied or not unused:
            busy[master] += 1
            continue
        free[master].append(name)

    def centre(box):
        return ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)

    # the scope's cells spread towards the partitions' pins, so its middle half stands for it
    if options.spare_region:
        region = [float(value) for value in options.spare_region.split(',')]
        if len(region) != 4:
            fail(f'--spare-region {options.spare_region}: give x0,y0,x1,y1 in um')
    else:
        points = [centre(box) for name, box in base.boxes.items() if name.startswith(options.spare_scope + '/')]
        if not points:
            fail(f'no instance of {options.spare_scope} in the database')
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        quarter = len(points) // 4
        region = [xs[quarter], ys[quarter], xs[-1 - quarter], ys[-1 - quarter]]

    def reach(point):
        dx = max(region[0] - point[0], 0, point[0] - region[2])
        dy = max(region[1] - point[1], 0, point[1] - region[3])
        return math.hypot(dx, dy)

    # a type with too few free spares is taken out of the mapping, and the logic mapped again without it
    usable = list(allowed)
    dropped = []
    while True:
        try:
            cells, input_bits, output_bits = remap_logic(result, library, usable, options, work)
        except PatchError as error:
            if not dropped:
                raise
            cells = None
            mapping_error = str(error)
            break
        needed = collections.Counter(master for master, _ in cells)
        short = [master for master in usable if needed[master] > len(free[master])]
        if not short:
            break
        dropped += short
        usable = [master for master in usable if master not in short]
        if not usable:
            cells = None
            mapping_error = 'every spare type is short'
            break
    if cells is None:
        needed = collections.Counter()
    registers = [cell for cell in result['cells'] if library[cell['master']].kind in ('ff', 'latch')]
    needed[options.spare_flop] += len(registers)
    for register in registers:
        if set(register['connections']) - {'D', 'CLK', 'RESET_B', 'Q'}:
            fail(f'register {register["name"]} has pins that {options.spare_flop} lacks')
    report = {}
    shortfall = []
    for master in allowed + [options.spare_flop]:
        points = [centre(base.boxes[name]) for name in free[master]]
        report[master] = {'needed': needed[master], 'free': len(points),
                          'within_200um': sum(reach(point) <= 200 for point in points),
                          'within_400um': sum(reach(point) <= 400 for point in points)}
        if needed[master] > len(points):
            shortfall.append(f'{master}: {needed[master]} needed, {len(points)} free')
    if cells is None:
        shortfall.append(f'without {", ".join(dropped)} the logic does not map ({mapping_error})')

    summary = {'spare_types_needed': report, 'gates_before_mapping': len(result['cells']) - len(registers),
               'gates_after_mapping': len(cells) if cells else None, 'registers': len(registers),
               'types_left_out': dropped}
    if shortfall:
        summary['feasible'] = False
        summary['reason'] = 'not enough free spares: ' + '; '.join(shortfall)
        return None, summary

    # items to place: mapped gates and registers, with their nets
    items = []
    for index, (master, pins) in enumerate(cells):
        items.append({'key': f'gate_{index}', 'master': master, 'pins': pins})
    for register in registers:
        items.append({'key': register['name'], 'master': options.spare_flop, 'pins': dict(register['connections'])})
    bit_driver = {}
    for item in items:
        outputs = library[item['master']].outputs if item['master'] != options.spare_flop else ['Q']
        for pin in outputs:
            if pin in item['pins']:
                bit_driver[item['pins'][pin]] = item

    def anchors(item, placed):
        points = []
        outputs = library[item['master']].outputs
        for pin, net in item['pins'].items():
            if pin in outputs:
                users = [other for other in items if other is not item and net in other['pins'].values()]
                points += [placed[other['key']] for other in users if other['key'] in placed]
                logical = [name for name, bit in output_bits.items() if bit == net] + [net]
                for entry in result['reconnect']:
                    if entry['net'] in logical:
                        box = base.pin_boxes.get((entry['inst'], entry['pin']))
                        if box is None and (entry['inst'], entry['pin']) not in base.pin_boxes:
                            prefix = entry['pin'].split('_')[0] + '_'
                            boxes = [value for (inst, pin_name), value in base.pin_boxes.items()
                                     if inst == entry['inst'] and pin_name.startswith(prefix)]
                            if boxes:
                                points.append(tuple(sum(centre(value)[axis] for value in boxes) / len(boxes)
                                                    for axis in (0, 1)))
                                continue
                        points.append(centre(box) if box else centre(base.boxes[entry['inst']]))
            elif isinstance(net, str) and net in base.driver:
                source = base.driver[net]
                if source[0] != '<port>':
                    box = base.pin_boxes.get(source)
                    points.append(centre(box) if box else centre(base.boxes[source[0]]))
            elif net in bit_driver and bit_driver[net]['key'] in placed:
                points.append(placed[bit_driver[net]['key']])
            elif isinstance(net, str) and net in output_bits:
                other = bit_driver.get(output_bits[net])
                if other and other['key'] in placed:
                    points.append(placed[other['key']])
        return points

    assignment = {}
    placed = {}
    remaining = list(items)
    while remaining:
        progress = False
        for item in list(remaining):
            points = anchors(item, placed)
            if not points:
                continue
            target = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
            pool = free[item['master']]
            choice = min(pool, key=lambda name: (math.dist(centre(base.boxes[name]), target), name))
            pool.remove(choice)
            assignment[item['key']] = (choice, target)
            placed[item['key']] = centre(base.boxes[choice])
            remaining.remove(item)
            progress = True
        if not progress:
            fail(f'no placement anchor for {[item["key"] for item in remaining][:4]}')

    # nets and reconnects on the spares
    net_of_bit = dict(input_bits)
    new_nets = []
    reconnect = []
    for item in items:
        spare = assignment[item['key']][0]
        outputs = library[item['master']].outputs
        for pin, net in item['pins'].items():
            if pin in outputs and isinstance(net, int):
                net_of_bit[net] = f'eco_{spare}_{pin}'
                new_nets.append(net_of_bit[net])
    for item in registers:
        spare = assignment[item['name']][0]
        net_of_bit[item['connections']['Q']] = f'eco_{spare}_Q'
        new_nets.append(f'eco_{spare}_Q')
    logical = {}
    for net, bit in output_bits.items():
        logical[net] = net_of_bit.get(bit) if not isinstance(bit, str) else None
    logical.update({item['connections']['Q']: f'eco_{assignment[item["name"]][0]}_Q' for item in registers})

    def translate(net):
        if isinstance(net, int):
            return net_of_bit[net]
        return logical.get(net, net)

    removed_nets = []
    ports = [port['name'] for port in result['ports']]
    for item in items:
        spare = assignment[item['key']][0]
        old_pins = base.cells[spare][1]
        for pin, net in sorted(item['pins'].items()):
            target = translate(net)
            if target in result['nets'] and target not in new_nets and target not in ports:
                fail(f'spare {spare}/{pin} would use {target}, a net of the cell patch')
            reconnect.append({'inst': spare, 'pin': pin, 'net': target})
            old = old_pins.get(pin)
            if old and pin in library[base.cells[spare][0]].outputs and not base.loads.get(old):
                removed_nets.append(old)
    for entry in result['reconnect']:
        reconnect.append({'inst': entry['inst'], 'pin': entry['pin'], 'net': translate(entry['net'])})
    used_nets = {entry['net'] for entry in reconnect}
    missing = sorted(net for net in used_nets if net not in base.net_types and net not in new_nets
                     and net not in ports)
    if missing:
        fail(f'spare patch refers to nets that nobody makes: {missing[:5]}')
    spares = {
        'level': result['level'],
        'ports': result['ports'],
        'nets': sorted(set(new_nets)) + [port['name'] for port in result['ports']],
        'cells': [],
        'registers': [],
        'reconnect': reconnect,
        'remove': [],
        'removed_nets': sorted(set(removed_nets)),
        'summary': dict(summary, **{
            'changed_endpoints': result['summary']['changed_endpoints'],
            'cells_added': 0,
            'cells_removed': 0,
            'cut_points_reused': result['summary']['cut_points_reused'],
            'feasible': True,
            'spares_used': {item['key']: assignment[item['key']][0] for item in items},
            'distance_um': {item['key']: round(math.dist(placed[item['key']], assignment[item['key']][1]), 1)
                            for item in items},
            'dead_cells_left': result['remove'],
            'spare_region_um': [round(value, 1) for value in region],
        }),
    }
    return spares, summary


def write_json(path, data):
    directory = os.path.dirname(os.path.abspath(path))
    os.makedirs(directory, exist_ok=True)
    with open(path, 'w') as stream:
        json.dump(data, stream, indent=1)
        stream.write('\n')


def run(options):
    for path in [options.base, options.synth, options.liberty] + options.blackbox:
        if not os.path.isfile(path):
            fail(f'missing input {path}')
    for path in (options.out, options.spares):
        if path and os.path.exists(path):
            os.remove(path)
    work = options.work or os.path.join(os.path.dirname(os.path.abspath(options.out)), 'work')
    os.makedirs(work, exist_ok=True)
    holds = {}
    for hold in options.hold:
        port, _, value = hold.partition('=')
        if value not in ('0', '1'):
            fail(f'--hold {hold}: the value must be 0 or 1')
        holds[port] = int(value)
    width = options.words * 64

    library = liberty_cells(options.liberty)
    dump = os.path.join(work, f'{options.level}_base.json')
    try:
        import odb
        inside = True
    except ImportError:
        inside = False
    if inside:
        dump_database(options.base, dump)
    else:
        with open(os.path.join(work, f'{options.level}_dump.log'), 'w') as stream:
            status = subprocess.run(['openroad', '-python', '-no_splash', '-exit', '-threads', '1',
                                     os.path.abspath(__file__), 'dump', options.base, dump],
                                    stdout=stream, stderr=subprocess.STDOUT)
        if status.returncode or not os.path.isfile(dump):
            fail(f'openroad could not read {options.base} (log {work}/{options.level}_dump.log)')
    base = read_database(dump, dict(library))
    if base.dump['block'] != options.level:
        fail(f'{options.base} holds {base.dump["block"]}, not {options.level}')
    box_pins = {master: {pin: kind.lower() for pin, (kind, _) in description['pins'].items()}
                for master, description in base.dump['masters'].items() if description['type'] == 'BLOCK'}
    flat = flatten_synthesis(options.synth, options.level, [options.liberty], options.blackbox, work)
    new = read_synthesis(flat, options.level, dict(library), box_pins)
    for master, cell in new.library.items():
        if cell.kind == 'box' and master in base.library:
            missing = set(base.library[master].inputs + base.library[master].outputs) - set(cell.inputs + cell.outputs)
            if missing:
                fail(f'black box {master} of the new synthesis lacks pins {sorted(missing)[:8]}')
    for port in holds:
        if port not in base.ports or port not in new.ports:
            fail(f'held port {port} is not a port of both netlists')

    # registers by name
    base_registers = {plain(name) for name in base.cells
                      if base.cell(name).kind in ('ff', 'latch') and not name.startswith('spare_')}
    new_registers = {name for name in new.cells if new.cell(name).kind in ('ff', 'latch')}
    base_only = sorted(base_registers - new_registers)
    new_only = sorted(new_registers - base_registers)
    sequential = {plain(name) for name in base.cells if base.cell(name).kind in ('icg', 'box')}
    missing_boxes = sorted(name for name in new.cells
                           if new.cell(name).kind in ('icg', 'box') and name not in sequential)
    if missing_boxes:
        fail(f'clock gates or black boxes of the new synthesis missing in the base: {missing_boxes[:8]}')

    # signatures
    base_values, base_floating = simulate(base, options.seed, width, holds)
    new_values, new_floating = simulate(new, options.seed, width, holds)
    floating = [item for item in base_floating if not item[0].startswith('spare_')] + new_floating
    if floating:
        fail(f'inputs without a driver: {floating[:8]}')
    free = (simulate(base, options.seed, width, {})[0], simulate(new, options.seed, width, {})[0])
    for name, (master, pins) in base.cells.items():
        cell = base.library[master]
        for pin in cell.scan_enable:
            if not name.startswith('spare_') and base_values.get(pins.get(pin)) != 0:
                fail(f'scan enable {name}/{pin} is not held at 0 in functional mode')
    if base_only:
        fail(f'base registers without a namesake in the new synthesis: {base_only[:8]}'
             f'{" and more" if len(base_only) > 8 else ""} ({len(base_only)})')
    base_points = endpoints(base, base_values, options.scan_pins, options.scan_ports)
    new_points = endpoints(new, new_values, options.scan_pins, options.scan_ports)
    changed = {key for key, value in new_points.items() if base_points.get(key, -1) != value}
    groups = width // 64
    mask = (1 << width) - 1
    memos = {id(base): {}, id(new): {}}
    candidates = rare_candidates(base, new, base_values, new_values, width, options.rare)
    lacking = sum(1 for item in candidates if not item[0])
    if lacking > groups * options.rare_rounds:
        fail(f'{lacking} rare nets whose function the other netlist lacks, more than {groups * options.rare_rounds} '
             f'groups of patterns ({options.rare_rounds} sets): raise --rare-rounds')
    taken = candidates[:groups * options.rare_rounds]
    level = pattern_sets([(netlist, net, index, options.seed, None) for _, netlist, net, index in taken], width, memos)
    rare_nets = len(taken)
    rare_sets = []
    rare_only = set()
    # each set with two seeds for the rest. the values join the signatures by which the patch reuses base nets, so
    # that a net differing only where a rare net is set is not taken for its namesake. a net that no random pattern
    # set but a set's patterns do is a candidate of a second level of sets
    signature_base, signature_new = dict(base_values), dict(new_values)
    toggled = {id(base): {net for net, value in base_values.items() if value not in (0, mask)},
               id(new): {net for net, value in new_values.items() if value not in (0, mask)}}
    shift = width
    for depth in range(2):
        deeper = []
        for fixed in level:
            number = len(rare_sets)
            rare_sets.append(fixed)
            for seed in (options.seed + 2 + number, options.seed + 500 + number):
                base_rare = simulate(base, seed, width, holds, fixed)[0]
                new_rare = simulate(new, seed, width, holds, fixed)[0]
                base_rare_points = endpoints(base, base_rare, options.scan_pins, options.scan_ports)
                new_rare_points = endpoints(new, new_rare, options.scan_pins, options.scan_ports)
                rare_only |= {key for key, value in new_rare_points.items()
                              if base_rare_points.get(key, -1) != value and key not in changed}
                for signature, values in ((signature_base, base_rare), (signature_new, new_rare)):
                    for net in signature:
                        if net in values and signature[net] is not None and values[net] is not None:
                            signature[net] |= values[net] << shift
                shift += width
                for netlist, values in ((base, base_rare), (new, new_rare)):
                    for net, value in values.items():
                        if (value is None or value in (0, mask) or net in toggled[id(netlist)] or net.startswith('<')
                                or netlist.driver.get(net) is None):
                            continue
                        toggled[id(netlist)].add(net)
                        random_value = (base_values if netlist is base else new_values).get(net)
                        hits = value if random_value == 0 else mask ^ value
                        deeper.append((netlist, net, (hits & -hits).bit_length() - 1, seed, fixed))
        if depth == 1 or not deeper:
            break
        deeper = deeper[:groups * options.rare_rounds]
        rare_nets += len(deeper)
        level = pattern_sets(deeper, width, memos)
    changed = sorted(changed | rare_only)
    unmatched_points = sorted(key for key in base_points if key not in new_points
                              and key[0] not in base_only and not key[0].startswith('spare_'))
    if unmatched_points:
        fail(f'base endpoints missing in the new synthesis: {unmatched_points[:8]}')

    # cone copy
    clock, scan, spare, tie = base_net_classes(base)
    base.clock_nets = clock
    depths = buffer_depths(base)
    patch = Patch(base, new, (signature_base, signature_new), free, depths,
                  clock | scan | spare | tie, shift)
    new_names = set(new_only)
    base_names = {plain(name): name for name in base.cells}
    for key in changed:
        name, pin = key
        if name == '<port>':
            fail(f'output port {pin} changes; the patch moves instance pins only')
        if name in new_names:
            continue
        instance = base_names.get(name)
        if instance is None:
            fail(f'changed endpoint {name}/{pin} has no instance in the base')
        if pin in base.cell(instance).clock_pins:
            fail(f'changed endpoint {name}/{pin} is a clock pin')
        net = new.cells[name][1].get(pin)
        if net is None:
            fail(f'changed endpoint {name}/{pin} is open in the new synthesis')
        patch.anchor = patch.centre(instance, pin)
        old_net = base.cells[instance][1].get(pin)
        target = patch.rectify(old_net, net) if old_net is not None else None
        patch.reconnect.append({'inst': instance, 'pin': pin, 'net': target or patch.resolve(net)})
    unexplained = [name for name in new_only if escaped(name) not in patch.registers]
    if unexplained:
        fail(f'new registers that no changed endpoint reaches: {unexplained[:8]}')

    # sweep
    protect = collections.Counter()
    for cell in patch.cells:
        master = new.library[cell['master']]
        for pin, net in cell['connections'].items():
            if pin not in master.outputs:
                protect[net] += 1
    remove, removed_nets = sweep(base, patch.reconnect, protect)
    remove_set = set(remove)
    for entry in patch.reconnect:
        if entry['inst'] in remove_set:
            fail(f'{entry["inst"]} is both reconnected and removed')
    masters = collections.Counter(cell['master'] for cell in patch.cells)
    result = {
        'level': options.level,
        'ports': patch.ports,
        'nets': patch.nets,
        'cells': patch.cells,
        'registers': patch.registers,
        'reconnect': patch.reconnect,
        'remove': remove,
        'removed_nets': removed_nets,
        'summary': {
            'changed_endpoints': len(changed),
            'cells_added': len(patch.cells),
            'cells_removed': len(remove),
            'cut_points_reused': len(set(patch.reused.values())),
            'registers_added': len(patch.registers),
            'ports_added': len(patch.ports),
            'nets_added': len(patch.nets),
            'nets_removed': len(removed_nets),
            'reconnects': len(patch.reconnect),
            'added_by_master': dict(sorted(masters.items())),
            'removed_by_master': dict(sorted(collections.Counter(base.cells[name][0] for name in remove).items())),
            'inferred_pins': new.inferred,
            'base_only_registers': base_only,
            'new_only_registers': new_only,
            'reuse_with_several_drivers': len(patch.ambiguous),
            'rectified_endpoints': patch.rectified,
            'reuse_functional_only': len(patch.functional_only),
            'patterns': width,
            'seed': options.seed,
            'rare_nets': rare_nets,
            'rare_pattern_sets': len(rare_sets),
            'changed_by_rare_patterns': len(rare_only),
        },
    }

    # self-check
    patched = apply_patch(base, result, new.library)
    problems, compared = self_check(base, new, patched, set(changed), options, holds, rare_sets)
    result['summary']['self_check'] = 'pass' if not problems else 'fail'
    result['summary']['self_check_endpoints'] = compared
    if not problems:
        write_json(options.out, result)

    print(f'{options.level}: {len(changed)} changed endpoints, {len(patch.cells)} cells added '
          f'({len(patch.registers)} registers), {len(remove)} removed, {len(set(patch.reused.values()))} cut points reused, '
          f'{len(patch.reconnect)} reconnects, {len(patch.ports)} new ports, self-check '
          f'{"pass" if not problems else "FAIL"} on {compared} endpoints ({width} patterns)')
    print(f'  rare nets: {rare_nets} in {len(rare_sets)} sets of patterns ({len(candidates)} found in random '
          f'patterns), {len(rare_only)} changed endpoints found only by them')
    print(f'  registers only in the new synthesis: {", ".join(new_only) or "none"}')
    print(f'  registers only in the base: {", ".join(base_only) or "none"}')
    for item in new.inferred:
        print(f'  pin not in the base: {item} (from its net in the new synthesis)')
    for key in changed[:60]:
        print(f'  changed {key[0]}/{key[1]}{"  (new)" if key not in base_points else ""}')
    if len(changed) > 60:
        print(f'  ... {len(changed) - 60} more')
    for master, count in sorted(masters.items()):
        print(f'  added {count:4d} {master}')
    for label, choices in patch.ambiguous[:10]:
        print(f'  reuse of {label}: equal signatures on {", ".join(choices)}; took {choices[0]}')
    for label in patch.functional_only[:10]:
        print(f'  reuse of {label}: equal in functional mode only')
    if problems:
        for problem in problems[:20]:
            print(f'  self-check: {problem}')
        fail(f'self-check failed on {len(problems)} endpoints')

    if options.spares:
        if not options.spare_list or not os.path.isfile(options.spare_list):
            fail(f'--spares needs --spare-list, the spare cells of the base ({options.spare_list})')
        spares, summary = spare_mapping(result, base, new, options, work)
        print(f'{options.level} on spares: {summary["gates_before_mapping"]} gates of the patch map onto '
              f'{summary["gates_after_mapping"]} spare gates and {summary["registers"]} spare flops'
              f'{", without " + ", ".join(summary["types_left_out"]) if summary["types_left_out"] else ""}')
        for master, counts in summary['spare_types_needed'].items():
            print(f'  {master:18s} needed {counts["needed"]:3d}, free {counts["free"]:3d}, '
                  f'within 200 um {counts["within_200um"]:3d}, within 400 um {counts["within_400um"]:3d}')
        if spares is None:
            print(f'  not mapped: {summary["reason"]}')
            fail('the patch cannot be made metal-only on the spare cells')
        patched = base.copy()
        patched.library = new.library
        for entry in spares['reconnect']:
            patched.cells[entry['inst']][1][entry['pin']] = entry['net']
        for key, spare in spares['summary']['spares_used'].items():
            if key in result['registers']:
                patched.alias[spare] = plain(key)
        for port in spares['ports']:
            patched.ports[port['name']] = (port['direction'], port['name'])
        problems, compared = self_check(base, new, patched, set(changed), options, holds, rare_sets)
        spares['summary']['self_check'] = 'pass' if not problems else 'fail'
        spares['summary']['self_check_endpoints'] = compared
        if not problems:
            write_json(options.spares, spares)
        worst = max(spares['summary']['distance_um'].values())
        print(f'  spare patch: {len(spares["reconnect"])} reconnects, no cell added or removed, '
              f'{len(spares["summary"]["dead_cells_left"])} dead cells left in place, farthest spare {worst} um '
              f'from its connections, self-check {"pass" if not problems else "FAIL"} on {compared} endpoints')
        for key, spare in spares['summary']['spares_used'].items():
            print(f'  {spare:28s} {key} ({spares["summary"]["distance_um"][key]} um)')
        if problems:
            for problem in problems[:20]:
                print(f'  self-check: {problem}')
            fail(f'spare self-check failed on {len(problems)} endpoints')
    return 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == 'dump':
        dump_database(sys.argv[2], sys.argv[3])
        return 0
    parser = argparse.ArgumentParser(description='Functional ECO patch from a routed database to a new synthesis')
    parser.add_argument('--level', required=True)
    platform = os.environ.get('PLATFORM_DIR') or os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                               'platforms', 'ihp-sg13g2')
    parser.add_argument('--base', '--odb', required=True)
    parser.add_argument('--synth', '--netlist', required=True)
    parser.add_argument('--liberty', default=os.path.join(platform, 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib'))
    parser.add_argument('--blackbox', action='append', default=[])
    parser.add_argument('--out', required=True)
    parser.add_argument('--work')
    parser.add_argument('--words', type=int, default=64)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--rare', type=int, default=16,
                        help='a net set to its rarer value in at most this many patterns gets patterns of its own')
    parser.add_argument('--rare-rounds', type=int, default=8,
                        help='sets of rare-net patterns, each for 64 nets at most')
    parser.add_argument('--hold', action='append', default=[])
    parser.add_argument('--scan-pins', default='scan_in')
    parser.add_argument('--scan-ports', default='scan_out')
    parser.add_argument('--spares')
    parser.add_argument('--spare-list')
    parser.add_argument('--spare-types', default='sg13g2_nand2_2,sg13g2_nor2_2,sg13g2_or2_1,sg13g2_a21oi_1,'
                        'sg13g2_inv_2,sg13g2_inv_4,sg13g2_buf_4,sg13g2_mux2_1')
    parser.add_argument('--spare-flop', default='sg13g2_sdfrbpq_1')
    parser.add_argument('--spare-scope', default='u_reg_file')
    parser.add_argument('--spare-region', help='x0,y0,x1,y1 in um, instead of the middle half of the scope')
    options = parser.parse_args()
    options.scan_pins = set(filter(None, options.scan_pins.split(',')))
    options.scan_ports = set(filter(None, options.scan_ports.split(',')))
    if not options.hold:
        options.hold = ['scan_en=0', 'test_mode=0']
    try:
        return run(options)
    except PatchError as error:
        print(f'eco_patch: {options.level}: {error}', file=sys.stderr)
        return 1


if __name__ == '__main__':
    sys.exit(main())
