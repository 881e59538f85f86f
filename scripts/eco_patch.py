#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py    Functional ECO patch for the routed netlist
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
import time
from collections import Counter, defaultdict

SIMPLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*')
VERILOG_KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0',
                    'supply1', 'tri', 'wand', 'wor', 'begin', 'end', 'always', 'initial', 'parameter'}
REGISTER_SUFFIX = re.compile(r'\$_[A-Za-z0-9_]*$')
DELAY_CELL = re.compile(r'dly', re.I)
PREFIX = 'eco_fix_'
NET_PREFIX = 'eco_fix_net_'


class PatchError(Exception):
    pass


def fail(message):
    raise PatchError(message)


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'''
      (?P<space>\s+|\\[ \t]*\r?\n|/\*.*?\*/|//[^\n]*)
    | (?P<string>"(?:[^"\\]|\\.)*")
    | (?P<punct>[(){}:;,])
    | (?P<word>[^\s(){}:;,"]+)
''', re.S | re.X)


class Group:
    __slots__ = ('kind', 'args', 'attrs', 'groups')

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1].replace('\\\n', '').strip()
    return text


def read_liberty_tree(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read Liberty file {path}: {error}')
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind != 'space':
            tokens.append((kind, match.group(kind), match.start()))
    if position != len(text):
        line = text.count('\n', 0, position) + 1
        fail(f'{path}:{line}: cannot read the Liberty text here')

    def where(index):
        offset = tokens[min(index, len(tokens) - 1)][2]
        return f'{path}:{text.count(chr(10), 0, offset) + 1}'

    root = Group('file', [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        kind, value, _ = tokens[index]
        if kind == 'punct' and value == '}':
            if len(stack) == 1:
                fail(f'{where(index)}: unbalanced brace')
            stack.pop()
            index += 1
            if index < count and tokens[index][1] == ';':
                index += 1
            continue
        if kind == 'punct' and value == ';':
            index += 1
            continue
        if kind not in ('word', 'string') or index + 1 >= count:
            fail(f'{where(index)}: unexpected "{value}"')
        name = value
        follow = tokens[index + 1][1]
        if follow == ':':
            if index + 2 >= count:
                fail(f'{where(index)}: attribute {name} has no value')
            stack[-1].attrs[name] = unquote(tokens[index + 2][1])
            index += 3
            if index < count and tokens[index][1] == ';':
                index += 1
        elif follow == '(':
            index += 2
            args = []
            while index < count and tokens[index][1] != ')':
                if tokens[index][1] != ',':
                    args.append(unquote(tokens[index][1]))
                index += 1
            if index >= count:
                fail(f'{where(index)}: unclosed parenthesis after {name}')
            index += 1
            if index < count and tokens[index][1] == '{':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault('(' + name, args)
                if index < count and tokens[index][1] == ';':
                    index += 1
        else:
            fail(f'{where(index)}: cannot read statement "{name} {follow}"')
    if len(stack) != 1:
        fail(f'{path}: file ends inside group {stack[-1].kind}')
    return root


# Boolean functions
FUNCTION_TOKEN = re.compile(r'\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]\.]*)|(?P<op>[!\'*&+|^()])|(?P<const>[01]))')


def compile_expression(text, names):
    """Liberty function text to Python source over v[k] and the mask M."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            fail(f'cannot read function "{text}"')
        position = match.end()
        if match.group('name'):
            tokens.append(('name', match.group('name')))
        elif match.group('op'):
            tokens.append(('op', match.group('op')))
        elif match.group('const'):
            tokens.append(('const', match.group('const')))
    tokens.append(('end', ''))
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take():
        token = tokens[cursor[0]]
        cursor[0] += 1
        return token

    def starts_operand(token):
        return token[0] in ('name', 'const') or token[1] in ('(', '!')

    def parse_or():
        left = parse_and()
        while peek()[1] in ('+', '|'):
            take()
            left = f'({left}|{parse_and()})'
        return left

    def parse_and():
        left = parse_xor()
        while peek()[1] in ('*', '&') or starts_operand(peek()):
            if peek()[1] in ('*', '&'):
                take()
            left = f'({left}&{parse_xor()})'
        return left

    def parse_xor():
        left = parse_unary()
        while peek()[1] == '^':
            take()
            left = f'({left}^{parse_unary()})'
        return left

    def parse_unary():
        if peek()[1] == '!':
            take()
            return f'(M^{parse_unary()})'
        value = parse_primary()
        while peek()[1] == "'":
            take()
            value = f'(M^{value})'
        return value

    def parse_primary():
        kind, value = take()
        if value == '(' and kind == 'op':
            inner = parse_or()
            if take()[1] != ')':
                fail(f'unbalanced parenthesis in function "{text}"')
            return inner
        if kind == 'const':
            return 'M' if value == '1' else '0'
        if kind == 'name':
            if value not in names:
                raise KeyError(value)
            return f'v[{names[value]}]'
        fail(f'cannot read function "{text}"')

    code = parse_or()
    if peek()[0] != 'end':
        fail(f'cannot read function "{text}"')
    return code


def truth_variables(count):
    size = 1 << count
    full = (1 << size) - 1
    variables = []
    for index in range(count):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        variables.append(unit * (full // ((1 << (2 * block)) - 1)))
    return variables, full


def expression_names(text):
    return [match.group('name') for match in FUNCTION_TOKEN.finditer(text) if match.group('name')]


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.direction = {}
        self.functions = {}
        self.buses = {}
        self.power = set()
        self.clock_pins = set()
        self.nextstate = {}
        self.three_state = set()
        self.area = 0.0
        self.ff = None
        self.state_machine = False
        self.kind = None
        self.role = None
        self.inputs = []
        self.outputs = []
        self.evaluators = {}
        self.problem = None

    def finish(self):
        # A cell that cannot be modelled only stops the run where an instance uses it.
        try:
            if self.problem:
                fail(self.problem)
            self.model()
        except PatchError as error:
            self.kind = 'unsupported'
            self.problem = str(error)

    def model(self):
        self.inputs = [pin for pin, direction in self.direction.items() if direction == 'input']
        self.outputs = [pin for pin, direction in self.direction.items() if direction == 'output']
        if any(direction == 'inout' for direction in self.direction.values()):
            self.kind = 'inout'
        elif not self.outputs:
            self.kind = 'passive'
        elif self.ff is not None:
            self.kind = 'flop'
        elif self.three_state:
            self.kind = 'three_state'
        elif self.state_machine or any(pin not in self.functions for pin in self.outputs):
            self.kind = 'cut'
        else:
            self.kind = 'comb'
        if self.kind == 'comb':
            names = {pin: index for index, pin in enumerate(self.inputs)}
            try:
                for pin in self.outputs:
                    code = compile_expression(self.functions[pin], names)
                    self.evaluators[pin] = eval(f'lambda v, M: {code}')
            except KeyError:
                self.kind = 'cut'
                self.evaluators = {}
        if self.kind == 'comb':
            if len(self.inputs) > 8:
                fail(f'{self.source}: cell {self.name} has more than 8 inputs')
            variables, full = truth_variables(len(self.inputs))
            self.tables = {pin: self.evaluators[pin](variables, full) for pin in self.outputs}
        if self.kind == 'flop':
            internal = {self.ff['vars'][0]: 0}
            if len(self.ff['vars']) > 1:
                internal[self.ff['vars'][1]] = 1
            for pin in self.outputs:
                if pin not in self.functions:
                    fail(f'{self.source}: register cell {self.name} pin {pin} has no function')
                code = compile_expression(self.functions[pin], internal)
                self.evaluators[pin] = eval(f'lambda v, M: {code}')
            names = {pin: index for index, pin in enumerate(self.inputs)}
            self.ff['compiled'] = {}
            for key in ('next_state', 'clocked_on', 'clear', 'preset'):
                if key in self.ff:
                    try:
                        code = compile_expression(self.ff[key], names)
                    except KeyError as missing:
                        fail(f'{self.source}: register cell {self.name} names {missing} in {key}')
                    self.ff['compiled'][key] = eval(f'lambda v, M: {code}')
            data = [pin for pin in self.inputs if self.nextstate.get(pin) == 'data']
            if not data:
                data = [pin for pin in expression_names(self.ff['next_state'])
                        if self.nextstate.get(pin) not in ('scan_in', 'scan_enable')]
            if len(set(data)) != 1:
                fail(f'{self.source}: cannot tell the data pin of register cell {self.name}')
            self.ff['data_pin'] = data[0]
            variables, full = truth_variables(len(self.inputs))
            arguments = [0 if self.nextstate.get(pin) == 'scan_enable' else variable
                         for pin, variable in zip(self.inputs, variables)]
            data_variable = variables[self.inputs.index(data[0])]
            self.ff['data_alone'] = self.ff['compiled']['next_state'](arguments, full) == data_variable
        self.classify()

    def classify(self):
        if self.kind != 'comb' or len(self.outputs) != 1:
            return
        evaluate = self.evaluators[self.outputs[0]]
        if not self.inputs:
            self.role = 'tie1' if evaluate([], 1) == 1 else 'tie0'
        elif len(self.inputs) == 1:
            table = (evaluate([0], 3), evaluate([3], 3))
            if table == (0, 3):
                self.role = 'delay' if DELAY_CELL.search(self.name) else 'buffer'
            elif table == (3, 0):
                self.role = 'inverter'


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        tree = read_liberty_tree(path)
        for library in tree.groups:
            if library.kind != 'library':
                continue
            types = {group.args[0]: group for group in library.children('type') if group.args}
            for group in library.children('cell'):
                if not group.args:
                    fail(f'{path}: cell without a name')
                cell = Cell(group.args[0], path)
                local_types = dict(types)
                local_types.update({item.args[0]: item for item in group.children('type') if item.args})
                try:
                    cell.area = float(group.attrs.get('area', 0) or 0)
                except ValueError:
                    cell.area = 0.0
                for item in group.groups:
                    if item.kind in ('pg_pin',):
                        cell.power.update(item.args)
                    elif item.kind == 'pin':
                        for name in item.args:
                            self.read_pin(cell, name, item)
                    elif item.kind == 'bus':
                        self.read_bus(cell, item, local_types, path)
                    elif item.kind == 'ff':
                        if cell.ff is not None:
                            cell.problem = f'{path}: cell {cell.name} has more than one ff group'
                        cell.ff = {'vars': item.args}
                        for key in ('next_state', 'clocked_on', 'clear', 'preset'):
                            if key in item.attrs:
                                cell.ff[key] = item.attrs[key]
                        if 'next_state' not in cell.ff or 'clocked_on' not in cell.ff:
                            cell.problem = f'{path}: register cell {cell.name} lacks next_state or clocked_on'
                    elif item.kind in ('latch', 'statetable', 'ff_bank', 'latch_bank'):
                        cell.state_machine = True
                cell.finish()
                self.cells[cell.name] = cell

    @staticmethod
    def read_pin(cell, name, group):
        direction = group.attrs.get('direction')
        if direction is None:
            return
        cell.direction[name] = direction
        if 'function' in group.attrs:
            cell.functions[name] = group.attrs['function']
        if 'three_state' in group.attrs:
            cell.three_state.add(name)
        if group.attrs.get('clock') == 'true' or group.attrs.get('clock_gate_clock_pin') == 'true':
            cell.clock_pins.add(name)
        if 'nextstate_type' in group.attrs:
            cell.nextstate[name] = group.attrs['nextstate_type']

    @staticmethod
    def read_bus(cell, group, types, path):
        name = group.args[0]
        bus_type = types.get(group.attrs.get('bus_type'))
        if bus_type is None:
            fail(f'{path}: bus {name} of {cell.name} has no known bus_type')
        first = int(bus_type.attrs['bit_from'])
        last = int(bus_type.attrs['bit_to'])
        step = 1 if last >= first else -1
        bits = [f'{name}[{index}]' for index in range(first, last + step, step)]
        cell.buses[name] = bits
        direction = group.attrs.get('direction')
        for pin in group.children('pin'):
            direction = direction or pin.attrs.get('direction')
        if direction is None:
            fail(f'{path}: bus {name} of {cell.name} has no direction')
        for bit in bits:
            cell.direction[bit] = direction
        if group.attrs.get('clock') == 'true':
            cell.clock_pins.update(bits)

    def cell(self, name, where):
        cell = self.cells.get(name)
        if cell is None:
            fail(f'{where}: unknown cell {name} (in no Liberty file given)')
        return cell

    def pick(self, role, preferred):
        choices = [cell for cell in self.cells.values() if cell.role == role]
        if not choices:
            fail(f'no Liberty file holds a {role} cell')
        for name in preferred:
            if name in self.cells and self.cells[name].role == role:
                return self.cells[name]
        return min(choices, key=lambda cell: (cell.area, cell.name))


# ============================================================================
# Verilog
# ============================================================================

VERILOG_TOKEN = re.compile(r'''
      (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)
    | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<punct>[()\[\]{}:;,.=#])
''', re.S | re.X)


class Instance:
    __slots__ = ('name', 'cell', 'conns', 'created')

    def __init__(self, name, cell, conns, created=False):
        self.name = name
        self.cell = cell
        self.conns = conns
        self.created = created


def register_name(name):
    return REGISTER_SUFFIX.sub('', name)


class Netlist:
    def __init__(self, path, library, tag):
        self.path = path
        self.library = library
        self.tag = tag
        self.module = None
        self.port_order = []
        self.port_direction = {}
        self.vectors = {}
        self.scalars = set()
        self.instances = {}
        self.assigns = []
        if path is not None:
            self.parse()
            self.index()

    # parsing
    def parse(self):
        try:
            text = open(self.path).read()
        except OSError as error:
            fail(f'cannot read netlist {self.path}: {error}')
        tokens = []
        lines = []
        position = 0
        line = 1
        for match in VERILOG_TOKEN.finditer(text):
            if match.start() != position:
                break
            kind = match.lastgroup
            value = match.group(kind)
            if kind == 'escaped':
                kind, value = 'ident', value[1:]
            if kind != 'space':
                tokens.append((kind, value))
                lines.append(line)
            line += value.count('\n') if kind == 'space' else 0
            position = match.end()
        if position != len(text):
            fail(f'{self.path}:{text.count(chr(10), 0, position) + 1}: cannot read the netlist here')
        self.tokens = tokens
        self.lines = lines
        self.cursor = 0
        raw_instances = []
        raw_assigns = []
        ended = False
        while self.cursor < len(tokens):
            if ended:
                self.error('text after endmodule')
            word = self.take()
            if word == 'module':
                if self.module is not None:
                    self.error('more than one module; the netlist must be flat')
                self.module = self.take_name()
                if self.peek() == '#':
                    self.error('module parameters are not supported')
                self.expect('(')
                while self.peek() != ')':
                    if self.peek() in ('input', 'output', 'inout'):
                        self.error('ANSI port declarations are not supported')
                    self.port_order.append(self.take_name())
                    if self.peek() == ',':
                        self.take()
                self.take()
                self.expect(';')
            elif word in ('input', 'output', 'inout', 'wire'):
                if word == 'inout':
                    self.error('inout ports are not supported')
                if self.peek() == 'wire':
                    self.take()
                width = self.take_range() if self.peek() == '[' else None
                while True:
                    name = self.take_name()
                    if width is not None:
                        self.vectors[name] = width
                    elif word == 'wire':
                        self.scalars.add(name)
                    if word != 'wire':
                        self.port_direction[name] = word
                    separator = self.take()
                    if separator == ';':
                        break
                    if separator != ',':
                        self.error(f'unexpected "{separator}" in a declaration')
            elif word == 'assign':
                left = self.take_expression()
                self.expect('=')
                right = self.take_expression()
                self.expect(';')
                raw_assigns.append((left, right, self.lines[self.cursor - 1]))
            elif word == 'endmodule':
                ended = True
            elif word in ('reg', 'supply0', 'supply1', 'tri', 'parameter', 'always', 'initial'):
                self.error(f'"{word}" is not supported in a structural netlist')
            elif self.tokens[self.cursor - 1][0] == 'ident':
                cell = word
                line = self.lines[self.cursor - 1]
                if self.peek() == '#':
                    self.error(f'parameters on instance of {cell} are not supported')
                name = self.take_name()
                self.expect('(')
                conns = []
                while self.peek() != ')':
                    if self.take() != '.':
                        self.error(f'instance {name}: only named connections are supported')
                    pin = self.take_name()
                    self.expect('(')
                    expression = None if self.peek() == ')' else self.take_expression()
                    self.expect(')')
                    conns.append((pin, expression))
                    if self.peek() == ',':
                        self.take()
                self.take()
                self.expect(';')
                raw_instances.append((cell, name, conns, line))
            else:
                self.error(f'unexpected "{word}"')
        if self.module is None:
            fail(f'{self.path}: no module found')
        if not ended:
            fail(f'{self.path}: the file ends before endmodule')
        for name in self.port_order:
            if name not in self.port_direction:
                fail(f'{self.path}: port {name} has no direction')
        self.vector_bits = {}
        for base, (msb, lsb) in self.vectors.items():
            step = 1 if lsb >= msb else -1
            for index in range(msb, lsb + step, step):
                self.vector_bits[f'{base}[{index}]'] = (base, index)
        for cell, name, conns, line in raw_instances:
            if name in self.instances:
                fail(f'{self.path}:{line}: instance {name} appears twice')
            expanded = [[pin, None if expression is None else self.expand(expression, line)]
                        for pin, expression in conns]
            self.instances[name] = Instance(name, cell, expanded)
        for left, right, line in raw_assigns:
            left_bits = self.expand(left, line)
            right_bits = self.expand(right, line)
            if len(left_bits) != len(right_bits):
                fail(f'{self.path}:{line}: assign of {len(right_bits)} bits to {len(left_bits)} bits')
            for left_bit, right_bit in zip(left_bits, right_bits):
                if not isinstance(left_bit, str):
                    fail(f'{self.path}:{line}: assign to a constant')
                self.assigns.append((left_bit, right_bit))
        for name in self.scalars:
            if name in self.vector_bits:
                fail(f'{self.path}: net {name} is both a scalar and a bit of a vector')
        del self.tokens, self.lines

    def error(self, message):
        line = self.lines[min(self.cursor, len(self.lines) - 1)] if self.lines else 0
        fail(f'{self.path}:{line}: {message}')

    def peek(self):
        if self.cursor >= len(self.tokens):
            self.error('unexpected end of file')
        return self.tokens[self.cursor][1]

    def take(self):
        value = self.peek()
        self.cursor += 1
        return value

    def expect(self, value):
        found = self.take()
        if found != value:
            self.error(f'expected "{value}", found "{found}"')

    def take_name(self):
        kind, value = self.tokens[self.cursor] if self.cursor < len(self.tokens) else (None, None)
        if kind != 'ident':
            self.error(f'expected a name, found "{value}"')
        self.cursor += 1
        return value

    def take_number(self):
        kind, value = self.tokens[self.cursor]
        if kind != 'number' or not value.isdigit():
            self.error(f'expected a number, found "{value}"')
        self.cursor += 1
        return int(value)

    def take_range(self):
        self.expect('[')
        msb = self.take_number()
        self.expect(':')
        lsb = self.take_number()
        self.expect(']')
        return (msb, lsb)

    def take_expression(self):
        """Raw expression as a nested tuple, expanded once all declarations are known."""
        kind, value = self.tokens[self.cursor]
        if value == '{':
            self.cursor += 1
            if self.tokens[self.cursor][0] == 'number' and self.tokens[self.cursor + 1][1] == '{':
                count = self.take_number()
                inner = self.take_expression()
                self.expect('}')
                return ('repeat', count, inner)
            parts = [self.take_expression()]
            while self.peek() == ',':
                self.take()
                parts.append(self.take_expression())
            self.expect('}')
            return ('concat', parts)
        if kind == 'number':
            self.cursor += 1
            return ('const', value)
        name = self.take_name()
        if self.cursor < len(self.tokens) and self.tokens[self.cursor][1] == '[':
            self.take()
            first = self.take_number()
            if self.peek() == ':':
                self.take()
                second = self.take_number()
                self.expect(']')
                return ('part', name, first, second)
            self.expect(']')
            return ('bit', name, first)
        return ('name', name)

    def expand(self, expression, line):
        kind = expression[0]
        if kind == 'concat':
            bits = []
            for part in expression[1]:
                bits.extend(self.expand(part, line))
            return bits
        if kind == 'repeat':
            return self.expand(expression[2], line) * expression[1]
        if kind == 'const':
            return constant_bits(expression[1], f'{self.path}:{line}')
        if kind == 'name':
            name = expression[1]
            if name in self.vectors:
                msb, lsb = self.vectors[name]
                step = 1 if lsb >= msb else -1
                return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
            return [name]
        name = expression[1]
        if name not in self.vectors:
            fail(f'{self.path}:{line}: select of {name}, which is not a declared vector')
        if kind == 'bit':
            bit = f'{name}[{expression[2]}]'
            if bit not in self.vector_bits:
                fail(f'{self.path}:{line}: {bit} is out of range')
            return [bit]
        first, second = expression[2], expression[3]
        step = 1 if second >= first else -1
        bits = [f'{name}[{index}]' for index in range(first, second + step, step)]
        for bit in bits:
            if bit not in self.vector_bits:
                fail(f'{self.path}:{line}: {bit} is out of range')
        return bits

    # connectivity
    def port_bits(self, direction):
        bits = []
        for name in self.port_order:
            if self.port_direction[name] != direction:
                continue
            if name in self.vectors:
                msb, lsb = self.vectors[name]
                step = 1 if lsb >= msb else -1
                bits.extend(f'{name}[{index}]' for index in range(msb, lsb + step, step))
            else:
                bits.append(name)
        return bits

    def pin_bits(self, instance, pin):
        cell = self.library.cell(instance.cell, f'{self.path}: instance {instance.name}')
        if pin in cell.buses:
            return cell.buses[pin]
        if pin in cell.direction:
            return [pin]
        if pin in cell.power:
            return None
        fail(f'{self.path}: instance {instance.name} of {cell.name} has no pin {pin}')

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        self.inputs = self.port_bits('input')
        self.outputs = self.port_bits('output')
        for bit in self.inputs:
            self.driver[bit] = ('port', bit)
        for bit in self.outputs:
            self.loads[bit].append(('port', bit))
        for instance in self.instances.values():
            cell = self.library.cell(instance.cell, f'{self.path}: instance {instance.name}')
            if cell.kind in ('inout', 'three_state'):
                fail(f'{self.path}: instance {instance.name} of {cell.name}: {cell.kind} cells are not supported')
            if cell.kind == 'unsupported':
                fail(f'{self.path}: instance {instance.name}: {cell.problem}')
            pins = {}
            for pin, bits in instance.conns:
                pin_bits = self.pin_bits(instance, pin)
                if pin_bits is None or bits is None:
                    continue
                if len(bits) != len(pin_bits):
                    fail(f'{self.path}: instance {instance.name} pin {pin} has {len(pin_bits)} bits, '
                         f'connected to {len(bits)}')
                for pin_bit, net in zip(pin_bits, bits):
                    if pin_bit in pins:
                        fail(f'{self.path}: instance {instance.name} pin {pin_bit} connected twice')
                    pins[pin_bit] = net
                    if not isinstance(net, str):
                        if cell.direction[pin_bit] == 'output':
                            fail(f'{self.path}: instance {instance.name} output {pin_bit} tied to a constant')
                        continue
                    if cell.direction[pin_bit] == 'output':
                        if net in self.driver:
                            fail(f'{self.path}: net {net} has two drivers ({self.describe(self.driver[net])} '
                                 f'and {instance.name}/{pin_bit})')
                        self.driver[net] = (instance.name, pin_bit)
                    else:
                        self.loads[net].append((instance.name, pin_bit))
            self.pins[instance.name] = pins
        for number, (left, right) in enumerate(self.assigns):
            if left in self.driver:
                fail(f'{self.path}: net {left} has two drivers ({self.describe(self.driver[left])} and an assign)')
            self.driver[left] = ('assign', number)
            if isinstance(right, str):
                self.loads[right].append(('assign', number))
        self.nets = set(self.driver) | set(self.loads)

    @staticmethod
    def describe(endpoint):
        return f'{endpoint[0]}/{endpoint[1]}' if endpoint[0] not in ('port', 'assign') else f'{endpoint[0]} {endpoint[1]}'

    def cell_of(self, name):
        return self.library.cells[self.instances[name].cell]

    def registers(self):
        found = {}
        for instance in self.instances.values():
            if self.library.cells[instance.cell].kind == 'flop':
                key = register_name(instance.name)
                if key in found:
                    fail(f'{self.path}: registers {found[key]} and {instance.name} share the name {key}')
                found[key] = instance.name
        return found

    def cut_instances(self):
        return {instance.name: instance for instance in self.instances.values()
                if self.library.cells[instance.cell].kind == 'cut'}


def constant_bits(text, where):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_xXzZ?]+)", text)
    if not match:
        fail(f'{where}: unsized constant {text} in a connection')
    width = int(match.group(1) or 32)
    digits = match.group(3).replace('_', '')
    if re.search(r'[xXzZ?]', digits):
        fail(f'{where}: constant {text} holds x or z')
    value = int(digits, {'b': 2, 'o': 8, 'd': 10, 'h': 16}[match.group(2).lower()])
    return [(value >> index) & 1 for index in range(width - 1, -1, -1)]


# ============================================================================
# Simulation
# ============================================================================

class Patterns:
    """Three blocks of random input values: even, mostly 0 and mostly 1.

    The biased blocks give wide AND and OR terms (carry chains, decoders)
    signatures that are not constant, so that their partners can be found."""

    def __init__(self, count, seed, constants):
        self.block = max(64, (count + 191) // 192 * 64)
        self.width = 3 * self.block
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.constants = constants

    def random(self, key):
        size = self.block // 8
        digest = hashlib.shake_256(f'{self.seed}/{key}'.encode()).digest(9 * size)
        words = [int.from_bytes(digest[index * size:(index + 1) * size], 'little') for index in range(9)]
        low = words[1] & words[2] & words[3] & words[4]
        high = words[5] | words[6] | words[7] | words[8]
        return words[0] | (low << self.block) | (high << (2 * self.block))


def simulate(netlist, patterns):
    library = netlist.library
    mask = patterns.mask
    values = {}
    undriven = []
    for bit in netlist.inputs:
        if bit in patterns.constants:
            values[bit] = mask if patterns.constants[bit] else 0
        else:
            values[bit] = patterns.random('input ' + bit)
    waiting = defaultdict(list)
    pending = {}
    ready = []
    for instance in netlist.instances.values():
        cell = library.cells[instance.cell]
        pins = netlist.pins[instance.name]
        if cell.kind == 'flop':
            state = patterns.random('register ' + register_name(instance.name))
            for pin in cell.outputs:
                if pin in pins:
                    values[pins[pin]] = cell.evaluators[pin]([state, mask ^ state], mask)
        elif cell.kind == 'cut':
            for pin in cell.outputs:
                if pin in pins:
                    values[pins[pin]] = patterns.random(f'output {instance.name}/{pin}')
        elif cell.kind == 'comb':
            nets = [pins.get(pin) for pin in cell.inputs]
            count = 0
            for net in nets:
                if isinstance(net, str):
                    waiting[net].append(instance.name)
                    count += 1
            pending[instance.name] = count
            if count == 0:
                ready.append(instance.name)
    for number, (left, right) in enumerate(netlist.assigns):
        key = ('assign', number)
        if isinstance(right, str):
            waiting[right].append(key)
            pending[key] = 1
        else:
            ready.append(key)
    for net in netlist.nets:
        if net not in netlist.driver:
            undriven.append(net)
            values[net] = patterns.random(f'undriven {netlist.tag} {net}')
    for net in list(values):
        for waiter in waiting.get(net, ()):
            pending[waiter] -= 1
            if pending[waiter] == 0:
                ready.append(waiter)

    def settle(net):
        for waiter in waiting.get(net, ()):
            pending[waiter] -= 1
            if pending[waiter] == 0:
                ready.append(waiter)

    order = []
    while ready:
        item = ready.pop()
        order.append(item)
        if isinstance(item, tuple):
            left, right = netlist.assigns[item[1]]
            values[left] = values[right] if isinstance(right, str) else (mask if right else 0)
            settle(left)
            continue
        instance = netlist.instances[item]
        cell = library.cells[instance.cell]
        pins = netlist.pins[item]
        arguments = []
        for pin in cell.inputs:
            net = pins.get(pin)
            if isinstance(net, str):
                arguments.append(values[net])
            elif net is None:
                arguments.append(patterns.random(f'open {netlist.tag} {item}/{pin}'))
                undriven.append(f'{item}/{pin}')
            else:
                arguments.append(mask if net else 0)
        for pin in cell.outputs:
            net = pins.get(pin)
            if net is not None:
                values[net] = cell.evaluators[pin](arguments, mask)
                settle(net)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        fail(f'{netlist.path}: combinational loop or unresolved input through {len(stuck)} cells, '
             f'such as {stuck[0]}')
    return values, undriven, order


def net_value(values, net, mask):
    if isinstance(net, str):
        return values[net]
    return mask if net else 0


# ============================================================================
# Structure
# ============================================================================

# A reference is 2 * node + polarity. Nodes are shared by both netlists:
# leaves are named by port, register or cut pin, and a gate node is its
# support (sorted node numbers) with a truth table whose value at all zeros
# is 0. Buffers vanish and inverters only flip the polarity, so a routed
# netlist that was buffered, resized or pin-swapped keeps the new netlist's
# nodes. Equal references are equal functions.

class Structure:
    def __init__(self):
        self.table = {}
        self.cache = {}
        self.zero = self.leaf(('constant',))

    def leaf(self, key):
        node = self.table.get(key)
        if node is None:
            node = len(self.table)
            self.table[key] = node
        return node * 2

    def gate(self, cell, pin, references):
        constant = self.zero >> 1
        nodes = sorted({reference >> 1 for reference in references if reference >> 1 != constant})
        position = {node: index for index, node in enumerate(nodes)}
        pattern = tuple((-1, reference & 1) if reference >> 1 == constant else (position[reference >> 1], reference & 1)
                        for reference in references)
        key = (cell.name, pin, pattern)
        form = self.cache.get(key)
        if form is None:
            form = canonical_form(cell.tables[pin], pattern, len(nodes))
            self.cache[key] = form
        kind, payload, negate = form
        if kind == 'constant':
            return self.zero ^ negate
        if kind == 'wire':
            return (nodes[payload] << 1) ^ negate
        support, table = payload
        return self.leaf(('gate', tuple(nodes[index] for index in support), table)) ^ negate


def canonical_form(table, pattern, count):
    folded = 0
    for assignment in range(1 << count):
        index = 0
        for position, (variable, negate) in enumerate(pattern):
            bit = negate if variable < 0 else ((assignment >> variable) & 1) ^ negate
            index |= bit << position
        if (table >> index) & 1:
            folded |= 1 << assignment
    support = [variable for variable in range(count) if depends_on(folded, variable, count)]
    if len(support) < count:
        reduced = 0
        for assignment in range(1 << len(support)):
            index = 0
            for position, variable in enumerate(support):
                index |= ((assignment >> position) & 1) << variable
            if (folded >> index) & 1:
                reduced |= 1 << assignment
        folded = reduced
    width = len(support)
    if width == 0:
        return ('constant', None, folded & 1)
    negate = folded & 1
    if negate:
        folded ^= (1 << (1 << width)) - 1
    if width == 1 and folded == 0b10:
        return ('wire', support[0], negate)
    return ('gate', (tuple(support), folded), negate)


def depends_on(table, variable, count):
    step = 1 << variable
    for assignment in range(1 << count):
        if not assignment & step and ((table >> assignment) & 1) != ((table >> (assignment | step)) & 1):
            return True
    return False


def output_polarity(cell, pin, structure, node):
    low = cell.evaluators[pin]([0, 1], 1)
    high = cell.evaluators[pin]([1, 0], 1)
    if (low, high) == (0, 1):
        return node
    if (low, high) == (1, 0):
        return node ^ 1
    return structure.zero ^ low


def hash_netlist(netlist, structure, order, held, merge=None):
    library = netlist.library
    references = {}
    for bit in netlist.inputs:
        references[bit] = structure.zero ^ held[bit] if bit in held else structure.leaf(('input', bit))
    for instance in netlist.instances.values():
        cell = library.cells[instance.cell]
        pins = netlist.pins[instance.name]
        if cell.kind == 'flop':
            node = structure.leaf(('register', register_name(instance.name)))
            for pin in cell.outputs:
                if pin in pins:
                    references[pins[pin]] = output_polarity(cell, pin, structure, node)
        elif cell.kind == 'cut':
            for pin in cell.outputs:
                if pin in pins:
                    references[pins[pin]] = structure.leaf(('output', instance.name, pin))
    for net in netlist.nets:
        if net not in netlist.driver:
            references[net] = structure.leaf(('undriven', netlist.tag, net))
    for item in order:
        if isinstance(item, tuple):
            left, right = netlist.assigns[item[1]]
            references[left] = references[right] if isinstance(right, str) else structure.zero ^ right
            continue
        cell = library.cells[netlist.instances[item].cell]
        pins = netlist.pins[item]
        inputs = []
        for pin in cell.inputs:
            net = pins.get(pin)
            if isinstance(net, str):
                inputs.append(references[net])
            elif net is None:
                inputs.append(structure.leaf(('open', netlist.tag, item, pin)))
            else:
                inputs.append(structure.zero ^ net)
        for pin in cell.outputs:
            net = pins.get(pin)
            if net is None:
                continue
            reference = structure.gate(cell, pin, inputs)
            if merge is not None:
                reference = merge(net, reference, references)
            references[net] = reference
    return references


def cone(netlist, root, stop, limit):
    """Gates back from root to the nets where stop holds; None past the limit.

    The frontier keeps the order of a depth-first walk, which keeps related
    bits together as decision diagram variables."""
    order = []
    frontier = {}
    seen = set()
    stack = [(root, False)]
    while stack:
        net, done = stack.pop()
        if done:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        if net != root and stop(net):
            frontier[net] = None
            continue
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == 'port':
            frontier[net] = None
            continue
        if driver[0] == 'assign':
            right = netlist.assigns[driver[1]][1]
            stack.append((net, True))
            if isinstance(right, str):
                stack.append((right, False))
            continue
        cell = netlist.cell_of(driver[0])
        if cell.kind != 'comb':
            frontier[net] = None
            continue
        pins = netlist.pins[driver[0]]
        if any(pin not in pins for pin in cell.inputs):
            return None
        if len(order) + len(stack) > limit:
            return None
        stack.append((net, True))
        stack.extend((pins[pin], False) for pin in cell.inputs if isinstance(pins[pin], str))
    return order, frontier


def cone_value(netlist, order, frontier, references, variables, mask):
    values = {}
    for net in frontier:
        reference = references[net]
        values[net] = variables[reference >> 1] ^ (mask if reference & 1 else 0)
    for net in order:
        if net in values:
            continue
        driver = netlist.driver[net]
        if driver[0] == 'assign':
            right = netlist.assigns[driver[1]][1]
            values[net] = values[right] if isinstance(right, str) else (mask if right else 0)
            continue
        cell = netlist.cell_of(driver[0])
        pins = netlist.pins[driver[0]]
        arguments = [values[pins[pin]] if isinstance(pins[pin], str) else (mask if pins[pin] else 0)
                     for pin in cell.inputs]
        values[net] = cell.evaluators[driver[1]](arguments, mask)
    return values


class Merger:
    """Joins a new net to a routed net of equal signature when a local proof holds.

    Both cones are cut at the nodes met in both, and the two functions are
    compared over every value of the cut. Equal over the cut means equal, so
    a joined net is exact; a miss only leaves the net unjoined."""

    def __init__(self, old, new, structure, old_references, old_values, new_values, mask, cut_limit):
        self.old = old
        self.new = new
        self.structure = structure
        self.old_references = old_references
        self.old_nodes = {reference >> 1 for reference in old_references.values()}
        self.new_values = new_values
        self.mask = mask
        self.cut_limit = cut_limit
        self.by_value = defaultdict(list)
        for net, value in old_values.items():
            if net in old.driver:
                self.by_value[value].append(net)
        self.tried = 0
        self.joined = 0
        self.merged = set()

    def __call__(self, net, reference, references):
        if reference >> 1 in self.old_nodes:
            return reference
        value = self.new_values[net]
        candidates = {}
        for other in self.by_value.get(value, []) + self.by_value.get(value ^ self.mask, []):
            node = self.old_references[other] >> 1
            if node not in candidates:
                candidates[node] = other
            if len(candidates) >= 4:
                break
        for other in candidates.values():
            self.tried += 1
            polarity = self.prove(net, other, references)
            if polarity is not None:
                self.joined += 1
                self.merged.add(net)
                return self.old_references[other] ^ polarity
        return reference

    def prove(self, net, other, references):
        common = expansion(self.new, net, references, 300) & expansion(self.old, other, self.old_references, 300)
        new_cone = cone(self.new, net, lambda item: references[item] >> 1 in common, 600)
        old_cone = cone(self.old, other, lambda item: self.old_references[item] >> 1 in common, 600)
        if new_cone is None or old_cone is None:
            return None
        cut = {references[item] >> 1 for item in new_cone[1]} | {self.old_references[item] >> 1 for item in old_cone[1]}
        if len(cut) > self.cut_limit or not cut <= common:
            return None
        variables, full = truth_variables(max(len(cut), 1))
        assigned = dict(zip(sorted(cut), variables))
        new_values = cone_value(self.new, *new_cone, references, assigned, full)
        old_values = cone_value(self.old, *old_cone, self.old_references, assigned, full)
        if new_values[net] == old_values[other]:
            return 0
        if new_values[net] == old_values[other] ^ full:
            return 1
        return None


def expansion(netlist, root, references, limit):
    """Nodes of the nets met breadth first back from root, up to limit nets."""
    nodes = set()
    seen = {root}
    queue = [root]
    for net in queue:
        if len(seen) > limit:
            break
        if net != root:
            nodes.add(references[net] >> 1)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == 'port':
            continue
        if driver[0] == 'assign':
            inputs = [netlist.assigns[driver[1]][1]]
        else:
            cell = netlist.cell_of(driver[0])
            if cell.kind != 'comb':
                continue
            pins = netlist.pins[driver[0]]
            inputs = [pins.get(pin) for pin in cell.inputs]
        for item in inputs:
            if isinstance(item, str) and item not in seen:
                seen.add(item)
                queue.append(item)
    return nodes


class DiagramFull(Exception):
    pass


class Diagram:
    """Reduced ordered binary decision diagram, for proofs over many leaves."""

    def __init__(self, limit):
        self.level = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.limit = limit
        self.true = Term(self, 1)
        self.false = Term(self, 0)

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            found = len(self.level)
            if found > self.limit:
                raise DiagramFull()
            self.level.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def variable(self, level):
        return Term(self, self.node(level, 0, 1))

    def ite(self, condition, then, otherwise):
        if condition == 1:
            return then
        if condition == 0:
            return otherwise
        if then == otherwise:
            return then
        if then == 1 and otherwise == 0:
            return condition
        key = (condition, then, otherwise)
        found = self.cache.get(key)
        if found is not None:
            return found
        top = min(self.level[condition], self.level[then], self.level[otherwise])
        parts = []
        for side in (self.low, self.high):
            parts.append(self.ite(*(side[item] if self.level[item] == top else item
                                    for item in (condition, then, otherwise))))
        found = self.node(top, parts[0], parts[1])
        self.cache[key] = found
        return found


class Term:
    __slots__ = ('diagram', 'node')

    def __init__(self, diagram, node):
        self.diagram = diagram
        self.node = node

    def _other(self, other):
        if isinstance(other, Term):
            return other.node
        return 1 if other else 0

    def __and__(self, other):
        return Term(self.diagram, self.diagram.ite(self.node, self._other(other), 0))

    def __or__(self, other):
        return Term(self.diagram, self.diagram.ite(self.node, 1, self._other(other)))

    def __xor__(self, other):
        other = self._other(other)
        inverse = self.diagram.ite(other, 0, 1)
        return Term(self.diagram, self.diagram.ite(self.node, inverse, other))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def node_of(value):
    return value.node if isinstance(value, Term) else (1 if value else 0)


class Prover:
    """Proves two nets equal over the leaves of their cones (ports, registers,
    cut pins): by every leaf value up to a few leaves, by decision diagram above."""

    def __init__(self, exhaustive, diagram_nodes, gate_limit):
        self.exhaustive = exhaustive
        self.diagram_nodes = diagram_nodes
        self.gate_limit = gate_limit
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def compare(self, first, first_net, first_references, second, second_net, second_references):
        """0 equal, 1 complement, None not proven."""
        if first_references[first_net] == second_references[second_net]:
            return 0
        if first_references[first_net] == second_references[second_net] ^ 1:
            return 1
        first_cone = cone(first, first_net, lambda item: False, self.gate_limit)
        second_cone = cone(second, second_net, lambda item: False, self.gate_limit)
        if first_cone is None or second_cone is None:
            self.undecided += 1
            return None
        ordered = []
        seen = set()
        for references, (order, frontier) in ((first_references, first_cone), (second_references, second_cone)):
            for net in frontier:
                node = references[net] >> 1
                if node not in seen:
                    seen.add(node)
                    ordered.append(node)
        try:
            if len(ordered) <= self.exhaustive:
                variables, full = truth_variables(max(len(ordered), 1))
                assigned = dict(zip(ordered, variables))
                one = full
            else:
                diagram = Diagram(self.diagram_nodes)
                assigned = {node: diagram.variable(level) for level, node in enumerate(ordered)}
                one = diagram.true
            first_value = cone_value(first, *first_cone, first_references, assigned, one)[first_net]
            second_value = cone_value(second, *second_cone, second_references, assigned, one)[second_net]
        except (DiagramFull, RecursionError):
            self.undecided += 1
            return None
        if isinstance(one, Term):
            first_value, second_value = node_of(first_value), node_of(second_value)
            inverse = one.diagram.ite(second_value, 0, 1)
        else:
            inverse = second_value ^ one
        if first_value == second_value:
            self.proved += 1
            return 0
        if first_value == inverse:
            self.proved += 1
            return 1
        self.refuted += 1
        return None


# ============================================================================
# Observation points
# ============================================================================

def observation_points(netlist, values, references, held, mask):
    """Key -> (signature, reference, instance, pin) for registers, cut cells and outputs."""
    library = netlist.library
    points = {}
    structure = {}
    for instance in netlist.instances.values():
        cell = library.cells[instance.cell]
        pins = netlist.pins[instance.name]
        if cell.kind == 'flop':
            key = register_name(instance.name)
            arguments = [open_value(netlist, values, instance.name, pin, pins.get(pin), mask) for pin in cell.inputs]
            structure[key] = (cell.ff.get('clocked_on'), cell.ff.get('clear'), cell.ff.get('preset'))
            data = cell.ff['data_pin']
            reference = pin_reference(netlist, references, instance.name, data)
            if not cell.ff['data_alone']:
                reference = None
            for pin in cell.inputs:
                if cell.nextstate.get(pin) == 'scan_enable':
                    if held.get(pin_reference(netlist, references, instance.name, pin)) != 0:
                        reference = None
            points[f'register {key} next'] = (cell.ff['compiled']['next_state'](arguments, mask), reference,
                                              instance.name, data)
            for attribute in ('clocked_on', 'clear', 'preset'):
                if attribute not in cell.ff:
                    continue
                named = set(expression_names(cell.ff[attribute]))
                pin = named.pop() if len(named) == 1 else None
                reference = pin_reference(netlist, references, instance.name, pin) if pin else None
                points[f'register {key} {attribute}'] = (cell.ff['compiled'][attribute](arguments, mask), reference,
                                                         instance.name, pin)
        elif cell.kind == 'cut':
            for pin in cell.inputs:
                points[f'pin {instance.name}/{pin}'] = (
                    open_value(netlist, values, instance.name, pin, pins.get(pin), mask),
                    pin_reference(netlist, references, instance.name, pin), instance.name, pin)
    for bit in netlist.outputs:
        points[f'output {bit}'] = (values[bit], references[bit], None, bit)
    return points, structure


def pin_reference(netlist, references, instance, pin):
    net = netlist.pins[instance].get(pin)
    if isinstance(net, str):
        return references[net]
    if net is None:
        return None
    return ('constant', net)


def open_value(netlist, values, instance, pin, net, mask):
    if net is None:
        digest = hashlib.shake_256(f'open {netlist.tag} {instance}/{pin}'.encode()).digest((mask.bit_length() + 7) // 8)
        return int.from_bytes(digest, 'little') & mask
    return net_value(values, net, mask)


def compare_points(old_points, new_points, old_structure, new_structure):
    for key in sorted(set(new_structure) - set(old_structure)):
        fail(f'register {key} is only in the new netlist')
    for key in sorted(set(old_structure) - set(new_structure)):
        fail(f'register {key} is only in the routed netlist')
    for key in sorted(new_structure):
        if new_structure[key] != old_structure[key]:
            fail(f'register {key} changes its clock, clear or preset form '
                 f'({old_structure[key]} to {new_structure[key]}); this needs another register cell')
    for key in sorted(set(new_points) ^ set(old_points)):
        side = 'new' if key in new_points else 'routed'
        fail(f'observation point {key} is only in the {side} netlist')
    differing = []
    unproven = []
    for key in sorted(new_points):
        if new_points[key][0] != old_points[key][0]:
            differing.append(key)
        elif new_points[key][1] is None or new_points[key][1] != old_points[key][1]:
            unproven.append(key)
    return differing, unproven


def point_net(netlist, point):
    _, _, instance, pin = point
    if instance is None:
        return pin
    return netlist.pins[instance].get(pin)


def prove_points(keys, first, first_points, first_references, second, second_points, second_references, prover):
    """Points of keys left unproven after a proof over their leaves."""
    left = []
    for key in keys:
        first_net = point_net(first, first_points[key])
        second_net = point_net(second, second_points[key])
        if (first_points[key][1] is None or second_points[key][1] is None or not isinstance(first_net, str)
                or not isinstance(second_net, str)
                or prover.compare(first, first_net, first_references, second, second_net, second_references) != 0):
            left.append(key)
    return left


# ============================================================================
# Patch
# ============================================================================

class Patcher:
    def __init__(self, old, new, old_references, new_references, structure, merger, prover):
        self.merged = merger.merged
        self.by_value = merger.by_value
        self.new_values = merger.new_values
        self.mask = merger.mask
        self.prover = prover
        self.proven = {}
        self.old = old
        self.new = new
        self.old_references = old_references
        self.new_references = new_references
        self.structure = structure
        self.library = old.library
        self.old_registers = old.registers()
        self.old_cut = old.cut_instances()
        self.memo = {}
        self.created = {}
        self.new_instances = []
        self.reused = defaultdict(set)
        self.inverted = defaultdict(set)
        self.rewires = []
        self.port_moves = []
        self.new_nets = []
        self.clock_nets, self.clock_cells = clock_network(old)
        self.used_names = set(old.instances) | old.nets
        self.instance_count = 0
        self.net_count = 0
        self.excluded = set()

    # names
    def next_instance(self):
        while True:
            name = f'{PREFIX}{self.instance_count}'
            self.instance_count += 1
            if name not in self.used_names:
                self.used_names.add(name)
                return name

    def next_net(self):
        while True:
            name = f'{NET_PREFIX}{self.net_count}'
            self.net_count += 1
            if name not in self.used_names:
                self.used_names.add(name)
                self.new_nets.append(name)
                return name

    # routed nets by reference, nearest to their logic driver first
    def source_chain(self, net):
        depth = 0
        delayed = False
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == 'port':
                break
            if driver[0] == 'assign':
                right = self.old.assigns[driver[1]][1]
                if not isinstance(right, str):
                    break
                net = right
                continue
            cell = self.old.cell_of(driver[0])
            if cell.role not in ('buffer', 'delay'):
                break
            depth += 1
            delayed = delayed or cell.role == 'delay'
            net = self.old.pins[driver[0]].get(cell.inputs[0])
            if not isinstance(net, str):
                break
        return delayed, depth

    def build_candidates(self):
        best = {}
        for net, reference in self.old_references.items():
            if net in self.excluded or net not in self.old.driver:
                continue
            delayed, depth = self.source_chain(net)
            rank = (net in self.clock_nets, delayed, depth, len(self.old.loads.get(net, ())), net)
            if reference not in best or rank < best[reference][0]:
                best[reference] = (rank, net)
        self.candidates = {reference: entry[1] for reference, entry in best.items()}

    # fan-in cone of the new netlist
    def available(self, net):
        if not isinstance(net, str):
            return True
        reference = self.new_references[net]
        return reference >> 1 == self.structure.zero >> 1 or reference in self.candidates

    def direct(self, net):
        """A reference for a new net, or the comb instance that has to be copied."""
        if not isinstance(net, str):
            return ('const', net)
        reference = self.new_references[net]
        driver = self.new.driver.get(net)
        if driver is None:
            fail(f'new netlist: net {net} in a changed cone has no driver')
        if driver[0] == 'port':
            if self.old.driver.get(driver[1]) != ('port', driver[1]):
                fail(f'input {driver[1]} of the new netlist is not an input of the routed netlist')
            return ('old', driver[1])
        if reference >> 1 == self.structure.zero >> 1:
            return ('const', reference & 1)
        if reference in self.candidates:
            existing = self.candidates[reference]
            self.reused[existing].add(net)
            return ('old', existing)
        if driver[0] == 'assign':
            return ('alias', self.new.assigns[driver[1]][1])
        instance, pin = driver
        cell = self.new.cell_of(instance)
        if cell.kind == 'flop':
            key = register_name(instance)
            if key not in self.old_registers:
                fail(f'a changed cone reaches register {key}, which the routed netlist lacks')
            old_instance = self.old_registers[key]
            old_net = self.old.pins[old_instance].get(pin)
            if not isinstance(old_net, str):
                fail(f'a changed cone reads {old_instance}/{pin}, which is open in the routed netlist')
            return ('old', old_net)
        if cell.kind == 'cut':
            if instance not in self.old_cut:
                fail(f'a changed cone reaches {instance} ({cell.name}), which the routed netlist lacks')
            old_net = self.old.pins[instance].get(pin)
            if not isinstance(old_net, str):
                fail(f'a changed cone reads {instance}/{pin}, which is open in the routed netlist')
            return ('old', old_net)
        partner = self.proven_partner(net)
        if partner is not None:
            self.reused[partner].add(net)
            return ('old', partner)
        # An inverter on the complement is taken where a copy would need more
        # than one gate, and for a joined net, whose copy would not hold the
        # routed node.
        if reference ^ 1 in self.candidates:
            pins = self.new.pins[instance]
            if net in self.merged or not all(self.available(pins.get(input_pin)) for input_pin in cell.inputs):
                existing = self.candidates[reference ^ 1]
                self.inverted[existing].add(net)
                return ('invert', existing)
        return ('copy', instance)

    def proven_partner(self, net):
        """A routed net of equal signature that the leaf proof shows equal."""
        value = self.new_values[net]
        if value == 0 or value == self.mask:
            return None
        tried = set()
        for other in self.by_value.get(value, ()):
            reference = self.old_references[other]
            if reference in tried or reference not in self.candidates:
                continue
            tried.add(reference)
            if len(tried) > 4:
                break
            best = self.candidates[reference]
            if self.prover.compare(self.new, net, self.new_references, self.old, best, self.old_references) == 0:
                self.proven[best] = net
                return best
        return None

    def resolve(self, root):
        if not isinstance(root, str):
            return ('const', root)
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            found = self.direct(net)
            if found[0] == 'alias':
                target = found[1]
                if not isinstance(target, str):
                    self.memo[net] = ('const', target)
                    stack.pop()
                elif target in self.memo:
                    self.memo[net] = self.memo[target]
                    stack.pop()
                else:
                    stack.append(target)
                continue
            if found[0] == 'invert':
                self.memo[net] = self.add_inverter(found[1])
                stack.pop()
                continue
            if found[0] != 'copy':
                self.memo[net] = found
                stack.pop()
                continue
            instance = found[1]
            cell = self.new.cell_of(instance)
            pins = self.new.pins[instance]
            for pin in cell.inputs:
                if pin not in pins:
                    fail(f'new netlist: instance {instance} in a changed cone has input {pin} open')
            missing = [pins[pin] for pin in cell.inputs
                       if isinstance(pins[pin], str) and pins[pin] not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.copy_instance(instance)
            stack.pop()
        return self.memo[root]

    def add_inverter(self, existing):
        cell = self.library.pick('inverter', ['sg13g2_inv_1'])
        name = self.next_instance()
        net = self.next_net()
        self.new_instances.append({'name': name, 'cell': cell.name, 'source': None,
                                   'pins': [(cell.inputs[0], ('old', existing)), (cell.outputs[0], ('new', net))]})
        return ('new', net)

    def copy_instance(self, instance):
        cell = self.new.cell_of(instance)
        pins = self.new.pins[instance]
        name = self.next_instance()
        connections = []
        for pin in cell.inputs:
            net = pins[pin]
            connections.append((pin, self.memo[net] if isinstance(net, str) else ('const', net)))
        for pin in cell.outputs:
            net = pins.get(pin)
            if net is None:
                continue
            new_net = self.next_net()
            connections.append((pin, ('new', new_net)))
            self.memo[net] = ('new', new_net)
        self.created[instance] = name
        self.new_instances.append({'name': name, 'cell': cell.name, 'pins': connections, 'source': instance})

    def tie(self, value):
        preferred = sorted({instance.cell for instance in self.new.instances.values()
                            if self.library.cells[instance.cell].role == f'tie{value}'})
        cell = self.library.pick(f'tie{value}', preferred)
        name = self.next_instance()
        net = self.next_net()
        self.new_instances.append({'name': name, 'cell': cell.name, 'pins': [(cell.outputs[0], ('new', net))],
                                   'source': None})
        return ('new', net)

    def materialize(self, reference):
        if reference[0] == 'const':
            return self.tie(reference[1])
        return reference

    # the patch itself
    def run(self, keys, old_points, new_points):
        outputs = [key for key in keys if key.startswith('output ')]
        for key in outputs:
            self.excluded.add(self.port_net(old_points[key][3]))
        self.build_candidates()
        for key in keys:
            _, _, new_instance, new_pin = new_points[key]
            _, _, old_instance, old_pin = old_points[key]
            if key.startswith('output '):
                target = self.resolve(new_pin)
                buffer = self.output_buffer(old_pin)
                if buffer is not None:
                    instance, pin = buffer
                    self.rewires.append({'point': key, 'instance': instance, 'pin': pin,
                                         'was': self.old.pins[instance].get(pin), 'target': target})
                else:
                    self.port_moves.append({'point': key, 'port': old_pin, 'target': target})
                continue
            if old_pin is None or new_pin is None:
                fail(f'{key}: the function is not on a single pin, so it cannot be rewired')
            new_net = self.new.pins[new_instance].get(new_pin)
            if new_net is None:
                fail(f'{key}: pin {new_instance}/{new_pin} is open in the new netlist')
            target = self.resolve(new_net)
            self.rewires.append({'point': key, 'instance': old_instance, 'pin': old_pin,
                                 'was': self.old.pins[old_instance].get(old_pin), 'target': target})

    def output_buffer(self, bit):
        """The input pin of a buffer that drives the output alone, which is then rewired in place."""
        net = self.port_net(bit)
        driver = self.old.driver.get(net)
        if driver is None or driver[0] in ('port', 'assign'):
            return None
        cell = self.old.cell_of(driver[0])
        if cell.role != 'buffer' or driver[0] in self.clock_cells:
            return None
        if any(load[0] not in ('port', 'assign') for load in self.old.loads.get(net, ())):
            return None
        return driver[0], cell.inputs[0]

    def port_net(self, bit):
        net = bit
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.old.driver.get(net)
            if driver is None or driver[0] != 'assign':
                return net
            right = self.old.assigns[driver[1]][1]
            if not isinstance(right, str):
                fail(f'output {bit} is tied through an assign and cannot be patched')
            net = right
        fail(f'output {bit} is driven through a loop of assigns')

    def drop_gate(self):
        """Fault test: the first copied gate is replaced by a wire from its first input."""
        copies = [entry for entry in self.new_instances if entry['source'] is not None]
        if not copies:
            fail('--drop-new-gate given, but the patch copies no gate')
        victim = copies[0]
        bypass = victim['pins'][0][1]
        outputs = {reference for pin, reference in victim['pins']
                   if self.library.cells[victim['cell']].direction[pin] == 'output'}

        def swap(reference):
            return bypass if reference in outputs else reference

        self.new_instances.remove(victim)
        for entry in self.new_instances:
            entry['pins'] = [(pin, swap(reference)) for pin, reference in entry['pins']]
        for rewire in self.rewires:
            rewire['target'] = swap(rewire['target'])
        for move in self.port_moves:
            move['target'] = swap(move['target'])
        for reference in outputs:
            self.new_nets.remove(reference[1])
        return victim['name']

    def finish_constants(self):
        for entry in list(self.new_instances):
            entry['pins'] = [(pin, self.materialize(reference)) for pin, reference in entry['pins']]
        for rewire in self.rewires:
            rewire['target'] = self.materialize(rewire['target'])
        for move in self.port_moves:
            move['target'] = self.materialize(move['target'])


def clock_network(netlist):
    """Nets and cells of the clock tree: back from every clock pin through buffers and clock gates."""
    library = netlist.library
    nets = set()
    cells = set()
    work = []
    for instance in netlist.instances.values():
        cell = library.cells[instance.cell]
        pins = netlist.pins[instance.name]
        clock_pins = set(cell.clock_pins)
        if cell.kind == 'flop':
            clock_pins.update(expression_names(cell.ff['clocked_on']))
        for pin in clock_pins:
            net = pins.get(pin)
            if isinstance(net, str):
                work.append(net)
    while work:
        net = work.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == 'port':
            continue
        if driver[0] == 'assign':
            right = netlist.assigns[driver[1]][1]
            if isinstance(right, str):
                work.append(right)
            continue
        cell = netlist.cell_of(driver[0])
        if cell.role in ('buffer', 'delay', 'inverter') or (cell.kind == 'cut' and cell.clock_pins):
            cells.add(driver[0])
            pins = netlist.pins[driver[0]]
            for pin in (cell.inputs if cell.kind == 'comb' else cell.clock_pins):
                if isinstance(pins.get(pin), str):
                    work.append(pins[pin])
    return nets, cells


# ============================================================================
# Patched netlist
# ============================================================================

def apply_patch(old, patcher, buffer_cell):
    patched = Netlist(None, old.library, 'patched')
    patched.path = 'patched netlist'
    patched.module = old.module
    patched.port_order = list(old.port_order)
    patched.port_direction = dict(old.port_direction)
    patched.vectors = dict(old.vectors)
    patched.vector_bits = dict(old.vector_bits)
    patched.scalars = set(old.scalars)
    patched.assigns = list(old.assigns)
    for name, instance in old.instances.items():
        patched.instances[name] = Instance(name, instance.cell, [[pin, None if bits is None else list(bits)]
                                                                 for pin, bits in instance.conns])

    def net_of(reference):
        return reference[1]

    for entry in patcher.new_instances:
        conns = [[pin, [net_of(reference)]] for pin, reference in entry['pins']]
        patched.instances[entry['name']] = Instance(entry['name'], entry['cell'], conns, created=True)
    for rewire in patcher.rewires:
        set_pin(patched, rewire['instance'], rewire['pin'], net_of(rewire['target']))

    # Outputs: the old driver and every internal load move to a fresh net, and
    # a buffer from the new function drives the port's own net.
    for move in patcher.port_moves:
        net = patcher.port_net(move['port'])
        driver = old.driver.get(net)
        if driver is None or driver[0] in ('port', 'assign'):
            fail(f'output {move["port"]} has no cell driver in the routed netlist')
        moved = patcher.next_net()
        move['moved'] = moved
        move['net'] = net
        move['driver'] = driver
        move['loads'] = [load for load in old.loads.get(net, ()) if load[0] not in ('port', 'assign')]
        if any(load[0] == 'assign' and old.assigns[load[1]][0] != move['port'] for load in old.loads.get(net, ())):
            fail(f'output {move["port"]}: its net feeds other assigns, which cannot be moved')
        set_pin(patched, driver[0], driver[1], moved)
        for instance, pin in move['loads']:
            set_pin(patched, instance, pin, moved)
        name = patcher.next_instance()
        cell = patched.library.cells[buffer_cell]
        conns = [[cell.inputs[0], [net_of(move['target'])]], [cell.outputs[0], [net]]]
        patched.instances[name] = Instance(name, buffer_cell, conns, created=True)
        move['buffer'] = name
        patcher.new_instances.append({'name': name, 'cell': buffer_cell,
                                      'pins': [(cell.inputs[0], move['target']), (cell.outputs[0], ('old', net))],
                                      'source': None})
    patched.index()
    return patched


def set_pin(netlist, instance_name, pin_bit, net):
    instance = netlist.instances[instance_name]
    cell = netlist.library.cells[instance.cell]
    for entry in instance.conns:
        pin, bits = entry
        pin_bits = cell.buses.get(pin, [pin])
        if pin_bit in pin_bits:
            if bits is None:
                bits = [None] * len(pin_bits)
                entry[1] = bits
            bits[pin_bits.index(pin_bit)] = net
            return
    bus = next((name for name, bits in cell.buses.items() if pin_bit in bits), None)
    if bus is not None:
        fail(f'{instance_name}: bus {bus} is open, so bit {pin_bit} cannot be connected alone')
    instance.conns.append([pin_bit, [net]])


def sweep(patched, patcher, start_nets):
    library = patched.library
    removed = []
    gone = set()

    def live_loads(net):
        count = 0
        for load in patched.loads.get(net, ()):
            if load[0] in ('port', 'assign'):
                count += 1
            elif load[0] not in gone and library.cells[patched.instances[load[0]].cell].kind != 'passive':
                count += 1
        return count

    work = [net for net in start_nets if isinstance(net, str)]
    while work:
        net = work.pop()
        if live_loads(net):
            continue
        driver = patched.driver.get(net)
        if driver is None or driver[0] in ('port', 'assign') or driver[0] in gone:
            continue
        instance = patched.instances[driver[0]]
        cell = library.cells[instance.cell]
        if instance.created or cell.kind != 'comb' or driver[0] in patcher.clock_cells:
            continue
        pins = patched.pins[driver[0]]
        if any(live_loads(pins[pin]) for pin in cell.outputs if isinstance(pins.get(pin), str)):
            continue
        gone.add(driver[0])
        removed.append(driver[0])
        work.extend(pins[pin] for pin in cell.inputs if isinstance(pins.get(pin), str))
    for name in removed:
        del patched.instances[name]
    patched.index()
    return removed


# ============================================================================
# Writers
# ============================================================================

def verilog_name(netlist, name):
    if name in netlist.vector_bits:
        base, index = netlist.vector_bits[name]
        return f'{verilog_name_plain(base)}[{index}]'
    return verilog_name_plain(name)


def verilog_name_plain(name):
    if SIMPLE_NAME.fullmatch(name) and name not in VERILOG_KEYWORDS:
        return name
    return f'\\{name} '


def verilog_bits(netlist, bits):
    text = []
    for bit in bits:
        if bit is None:
            fail('a bus is left partly open, which Verilog cannot write')
        text.append(verilog_name(netlist, bit) if isinstance(bit, str) else f"1'b{bit}")
    return text[0] if len(text) == 1 else '{' + ',\n    '.join(text) + '}'


def write_verilog(netlist, path):
    used = set()
    for instance in netlist.instances.values():
        for _, bits in instance.conns:
            used.update(bit for bit in bits or () if isinstance(bit, str))
    for left, right in netlist.assigns:
        used.add(left)
        if isinstance(right, str):
            used.add(right)
    ports = set(netlist.port_order)
    lines = [f'module {verilog_name_plain(netlist.module)} (' +
             ',\n    '.join(verilog_name_plain(name) for name in netlist.port_order) + ');']
    for name in netlist.port_order:
        width = netlist.vectors.get(name)
        span = f' [{width[0]}:{width[1]}]' if width else ''
        lines.append(f' {netlist.port_direction[name]}{span} {verilog_name_plain(name)};')
    lines.append('')
    declared = set()
    for name, (msb, lsb) in netlist.vectors.items():
        if name not in ports:
            lines.append(f' wire [{msb}:{lsb}] {verilog_name_plain(name)};')
    for net in sorted(used):
        if net in netlist.vector_bits or net in ports or net in declared:
            continue
        declared.add(net)
        lines.append(f' wire {verilog_name_plain(net)};')
    lines.append('')
    for instance in netlist.instances.values():
        conns = []
        for pin, bits in instance.conns:
            text = '' if bits is None else verilog_bits(netlist, bits)
            conns.append(f'.{pin}({text})')
        lines.append(f' {instance.cell} {verilog_name_plain(instance.name)} (' + ',\n    '.join(conns) + ');')
    for left, right in netlist.assigns:
        value = verilog_name(netlist, right) if isinstance(right, str) else f"1'b{right}"
        lines.append(f' assign {verilog_name(netlist, left)} = {value};')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def database_name(netlist, name):
    if name in netlist.vector_bits or SIMPLE_NAME.fullmatch(name):
        text = name
    else:
        text = name.replace('\\', '\\\\').replace('[', '\\[').replace(']', '\\]').replace('/', '\\/')
    if '{' in text or '}' in text or text.endswith('\\'):
        fail(f'name {name} cannot be written into Tcl braces')
    return '{' + text + '}'


def write_tcl(old, patcher, swept, empty_nets, path, title):
    lines = [
        '# ' + '-' * 76,
        f'# {title}    Functional ECO edits on the routed database',
        '# ' + '-' * 76,
        '',
        'set block [ord::get_db_block]',
        'set db    [ord::get_db]',
        '',
        '# lookups that stop on a missing object',
        'proc eco_net {name} {',
        '    set net [$::block findNet $name]',
        '    if {$net eq "NULL"} { error "ECO patch: no net $name" }',
        '    return $net',
        '}',
        'proc eco_inst {name} {',
        '    set inst [$::block findInst $name]',
        '    if {$inst eq "NULL"} { error "ECO patch: no instance $name" }',
        '    return $inst',
        '}',
        'proc eco_pin {name pin} {',
        '    set iterm [[eco_inst $name] findITerm $pin]',
        '    if {$iterm eq "NULL"} { error "ECO patch: no pin $pin on $name" }',
        '    return $iterm',
        '}',
        'proc eco_master {name} {',
        '    set master [$::db findMaster $name]',
        '    if {$master eq "NULL"} { error "ECO patch: no master $name" }',
        '    return $master',
        '}',
        'proc eco_rewire {name pin net} {',
        '    set iterm [eco_pin $name $pin]',
        '    $iterm disconnect',
        '    $iterm connect [eco_net $net]',
        '}',
        'proc eco_new_net {name} {',
        '    if {[odb::dbNet_create $::block $name] eq "NULL"} { error "ECO patch: net $name exists" }',
        '}',
        'proc eco_new_inst {master name} {',
        '    if {[odb::dbInst_create $::block [eco_master $master] $name] eq "NULL"} {',
        '        error "ECO patch: instance $name exists"',
        '    }',
        '}',
        '',
        '# new nets',
    ]

    def net_text(reference):
        return database_name(old, reference[1]) if reference[0] == 'old' else '{' + reference[1] + '}'

    for net in patcher.new_nets:
        lines.append(f'eco_new_net {net}')
    lines += ['', '# new instances, unplaced']
    for entry in patcher.new_instances:
        lines.append(f'eco_new_inst {entry["cell"]} {entry["name"]}')
    lines += ['', '# connections of the new instances']
    for entry in patcher.new_instances:
        if any(move.get('buffer') == entry['name'] for move in patcher.port_moves):
            continue
        for pin, reference in entry['pins']:
            lines.append(f'[eco_pin {entry["name"]} {{{pin}}}] connect [eco_net {net_text(reference)}]')
    if patcher.port_moves:
        lines += ['', '# outputs: old driver and loads to a fresh net, then the new buffer on the port net']
        for move in patcher.port_moves:
            moved = '{' + move['moved'] + '}'
            lines.append(f'eco_rewire {database_name(old, move["driver"][0])} {{{move["driver"][1]}}} {moved}')
            for instance, pin in move['loads']:
                lines.append(f'eco_rewire {database_name(old, instance)} {{{pin}}} {moved}')
            for pin, reference in next(entry for entry in patcher.new_instances
                                       if entry['name'] == move['buffer'])['pins']:
                lines.append(f'[eco_pin {move["buffer"]} {{{pin}}}] connect [eco_net {net_text(reference)}]')
    lines += ['', '# rewired pins']
    for rewire in patcher.rewires:
        lines.append(f'eco_rewire {database_name(old, rewire["instance"])} {{{rewire["pin"]}}} '
                     f'{net_text(rewire["target"])}')
    lines += ['', '# swept instances']
    for name in swept:
        lines.append(f'odb::dbInst_destroy [eco_inst {database_name(old, name)}]')
    lines += ['', '# nets left empty']
    for net in empty_nets:
        lines.append(f'odb::dbNet_destroy [eco_net {database_name(old, net)}]')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# ============================================================================
# Command line
# ============================================================================

def parse_values(items, defaults, option):
    values = {} if items else dict(defaults)
    for item in items:
        name, _, value = item.partition('=')
        if value not in ('0', '1'):
            fail(f'{option} {item}: expected NAME=0 or NAME=1')
        values[name] = int(value)
    return values


def main():
    parser = argparse.ArgumentParser(description='Functional ECO patch from a newly synthesized netlist')
    parser.add_argument('--old', required=True, help='routed netlist')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--liberty', required=True, action='append', help='Liberty file, repeated')
    parser.add_argument('--out-verilog', required=True)
    parser.add_argument('--out-tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--hold', action='append', default=[],
                        help='input held at a value in the proof and the simulation, NAME=0|1 (default scan_en=0)')
    parser.add_argument('--constant', action='append', default=[],
                        help='input held at a value in the simulation alone, NAME=0|1 (default scan_mode=0)')
    parser.add_argument('--cut-inputs', type=int, default=16,
                        help='largest cut for the local proof that joins restructured logic')
    parser.add_argument('--exhaustive', type=int, default=18,
                        help='most leaves for a proof by every value; a decision diagram above')
    parser.add_argument('--diagram-nodes', type=int, default=400000,
                        help='most decision diagram nodes for one proof')
    parser.add_argument('--drop-new-gate', action='store_true',
                        help='fault test: leave out the first copied gate, so that every check must fail')
    args = parser.parse_args()
    if args.patterns < 64:
        fail('--patterns must be 64 or more')

    hold = parse_values(args.hold, {'scan_en': 0}, '--hold')
    constants = dict(hold)
    constants.update(parse_values(args.constant, {'scan_mode': 0}, '--constant'))

    times = {}
    start = time.time()
    library = Library(args.liberty)
    times['Liberty'] = time.time() - start

    start = time.time()
    old = Netlist(args.old, library, 'routed')
    new = Netlist(args.new, library, 'new')
    times['netlists'] = time.time() - start
    for name in constants:
        if name not in old.inputs or name not in new.inputs:
            fail(f'constant {name} is not an input of both netlists')
    if sorted(old.inputs) != sorted(new.inputs) or sorted(old.outputs) != sorted(new.outputs):
        fail('the two netlists have different ports')

    start = time.time()
    patterns = Patterns(args.patterns, args.seed, constants)
    mask = patterns.mask
    old_values, old_undriven, old_order = simulate(old, patterns)
    new_values, new_undriven, new_order = simulate(new, patterns)
    times['simulation'] = time.time() - start

    start = time.time()
    structure = Structure()
    old_references = hash_netlist(old, structure, old_order, hold)
    merger = Merger(old, new, structure, old_references, old_values, new_values, mask, args.cut_inputs)
    new_references = hash_netlist(new, structure, new_order, hold, merger)
    held = {structure.zero: 0, structure.zero ^ 1: 1}
    old_points, old_structure = observation_points(old, old_values, old_references, held, mask)
    new_points, new_structure = observation_points(new, new_values, new_references, held, mask)
    differing, unproven = compare_points(old_points, new_points, old_structure, new_structure)
    prover = Prover(args.exhaustive, args.diagram_nodes, 50000)
    unproven = prove_points(unproven, new, new_points, new_references, old, old_points, old_references, prover)
    times['structure'] = time.time() - start

    start = time.time()
    patcher = Patcher(old, new, old_references, new_references, structure, merger, prover)
    patcher.run(differing + unproven, old_points, new_points)
    dropped = patcher.drop_gate() if args.drop_new_gate else None
    patcher.finish_constants()
    buffer_cell = library.pick('buffer', ['sg13g2_buf_2']).name
    patched = apply_patch(old, patcher, buffer_cell)
    start_nets = [rewire['was'] for rewire in patcher.rewires]
    start_nets += [move['moved'] for move in patcher.port_moves]
    swept = sweep(patched, patcher, start_nets)
    swept_set = set(swept)
    empty_nets = sorted(net for net in old.nets
                        if net not in patched.nets and net not in old.inputs and net not in old.outputs)
    times['patch'] = time.time() - start

    # Check of the result: every point of the patched netlist must hold the
    # new netlist's reference, and agree on fresh random patterns.
    start = time.time()
    check = Patterns(args.patterns, args.seed + 7919, constants)
    patched_values, _, patched_order = simulate(patched, check)
    check_values, _, _ = simulate(new, check)
    patched_references = hash_netlist(patched, structure, patched_order, hold)
    patched_points, patched_structure = observation_points(patched, patched_values, patched_references, held,
                                                           check.mask)
    check_points, check_structure = observation_points(new, check_values, new_references, held, check.mask)
    left_differing, left_unproven = compare_points(patched_points, check_points, patched_structure, check_structure)
    left_unproven = prove_points(left_unproven, new, check_points, new_references, patched, patched_points,
                                 patched_references, prover)
    left = left_differing + left_unproven
    times['check'] = time.time() - start

    write_verilog(patched, args.out_verilog)
    tcl_title = args.out_tcl.rsplit('/', 1)[-1]
    write_tcl(old, patcher, swept, empty_nets, args.out_tcl, tcl_title)

    # report
    lines = ['ECO patch report', '================', '',
             f'Routed netlist      {args.old}',
             f'New netlist         {args.new}',
             f'Patterns            {mask.bit_length()}, seed {args.seed} (check seed {args.seed + 7919})',
             f'Held inputs         ' + ', '.join(f'{name}={value}' for name, value in sorted(hold.items())) +
             ' (proof and simulation), ' +
             ', '.join(f'{name}={value}' for name, value in sorted(constants.items()) if name not in hold) +
             ' (simulation alone)',
             f'Observation points  {len(new_points)}',
             f'Differing points    {len(differing)} by simulation, {len(unproven)} more not proven equal',
             f'Joined by proof     {merger.joined} of {merger.tried} tried (cuts up to {args.cut_inputs} inputs)',
             f'Leaf proofs         {prover.proved} proved, {prover.refuted} refuted, {prover.undecided} undecided',
             f'New instances       {len(patcher.new_instances)}',
             f'Reused nets         {len(patcher.reused)} ({len(patcher.proven)} by leaf proof), '
             f'{len(patcher.inverted)} more through an inverter',
             f'Swept instances     {len(swept)}',
             f'Points left after the patch  {len(left_differing)} differing, {len(left_unproven)} not proven',
             '']
    if dropped:
        lines += [f'FAULT TEST: copied gate {dropped} was left out on purpose.', '']
    if old_undriven or new_undriven:
        lines += ['Open or undriven nets, given random values', '-' * 42]
        lines += [f'  routed  {net}' for net in sorted(old_undriven)[:50]]
        lines += [f'  new     {net}' for net in sorted(new_undriven)[:50]]
        lines.append('')
    lines += ['Differing points', '-' * 16]
    lines += [f'  {key}' for key in differing] or ['  none']
    lines += ['', 'Points equal on the patterns but not proven equal, patched as well', '-' * 66]
    lines += [f'  {key}' for key in unproven] or ['  none']
    lines += ['', 'New instances by cell', '-' * 21]
    by_cell = Counter(entry['cell'] for entry in patcher.new_instances)
    lines += [f'  {cell:<28} {count:>5}' for cell, count in sorted(by_cell.items())] or ['  none']
    lines += ['', 'Reused routed nets (routed net <- new netlist nets)', '-' * 51]
    for net in sorted(patcher.reused):
        lines.append(f'  {net} <- ' + ', '.join(sorted(patcher.reused[net])))
    if not patcher.reused:
        lines.append('  none')
    if patcher.inverted:
        lines += ['', 'Routed nets taken through a new inverter', '-' * 40]
        for net in sorted(patcher.inverted):
            lines.append(f'  {net} <- ' + ', '.join(sorted(patcher.inverted[net])))
    lines += ['', 'Rewired pins', '-' * 12]
    for rewire in patcher.rewires:
        lines.append(f'  {rewire["instance"]}/{rewire["pin"]}: {rewire["was"]} -> {rewire["target"][1]}')
    for move in patcher.port_moves:
        lines.append(f'  output {move["port"]}: driver {move["driver"][0]} and {len(move["loads"])} loads '
                     f'moved to {move["moved"]}, buffer {move["buffer"]} from {move["target"][1]}')
    if not patcher.rewires and not patcher.port_moves:
        lines.append('  none')
    lines += ['', 'Swept instances', '-' * 15]
    lines += [f'  {name} ({old.instances[name].cell})' for name in swept] or ['  none']
    lines += ['', 'New instances and the routed instances beside them', '-' * 51]
    targets = defaultdict(list)
    for rewire in patcher.rewires:
        targets[rewire['target']].append(rewire['instance'])
    for entry in patcher.new_instances:
        neighbours = set()
        for pin, reference in entry['pins']:
            if reference[0] == 'old':
                driver = patched.driver.get(reference[1])
                if driver and driver[0] not in ('port', 'assign') and driver[0] in old.instances:
                    neighbours.add(driver[0])
                elif driver and driver[0] == 'port':
                    neighbours.add(f'port {driver[1]}')
            neighbours.update(targets.get(reference, ()))
        lines.append(f'  {entry["name"]} ({entry["cell"]}): ' + (', '.join(sorted(neighbours)) or 'new instances only'))
    if not patcher.new_instances:
        lines.append('  none')
    lines += ['', 'Points that still differ after the patch', '-' * 40]
    lines += [f'  {key}' for key in left] or ['  none']
    lines += ['', 'Run times (s)', '-' * 13]
    lines += [f'  {step:<12} {seconds:7.1f}' for step, seconds in times.items()]
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    print(f'eco_patch: {len(differing)} differing and {len(unproven)} unproven points, '
          f'{len(patcher.new_instances)} new instances, '
          f'{len(patcher.reused)} reused nets, {len(swept)} swept instances, {len(left)} points left')
    if left:
        print(f'eco_patch: error: {len(left)} points still differ after the patch, such as {left[0]}',
              file=sys.stderr)
        return 1
    if swept_set & set(entry['name'] for entry in patcher.new_instances):
        print('eco_patch: error: a new instance was swept', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except PatchError as error:
        print(f'eco_patch: error: {error}', file=sys.stderr)
        sys.exit(1)
