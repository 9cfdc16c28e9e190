#!/usr/bin/env python3
import argparse
import glob
import os
import re
import signal
import subprocess
import sys
import time
from collections import deque

IDENTIFIER = re.compile(r'^[A-Za-z_][A-Za-z0-9_$]*$')
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|\d+|\(\*|\*\)|\S")
COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/', re.S)
SIZED = re.compile(r"^(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ?_]+)$")

# chain elements, by the name of the cell's own model
BUFFER = re.compile(r'^(BUFx|HB\d|CKBUF)')
INVERTER = re.compile(r'^(INVx|CKINVDC)')
SCAN_FLOP = re.compile(r'^SDFHx')
SCAN_FLOP_FALLING = re.compile(r'^SDFLx')
LATCH = re.compile(r'^(DLLx|DHLx)')
FLAVOUR = re.compile(r'_ASAP7_75t_(L|SL|R)$')

MODEL_FILES = ['asap7sc7p5t_INVBUF_RVT_TT_201020.v', 'asap7sc7p5t_SIMPLE_RVT_TT_201020.v',
               'asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_OA_RVT_TT_201020.v',
               'asap7sc7p5t_SEQ_RVT_TT_220101.v']
# physical cells only, with models of their own that have no pins
PHYSICAL_MODEL_FILE = 'empty.v'

ASSIGNED = -1


class CheckError(Exception):
    pass


# netlist reader

class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.loads = None
        self.port_positions = None
        self.bit_cache = {}

    def bits(self, name):
        cached = self.bit_cache.get(name)
        if cached is None:
            span = self.ranges.get(name)
            if span is None:
                cached = [name]
            else:
                msb, lsb = span
                step = -1 if msb >= lsb else 1
                cached = [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
            self.bit_cache[name] = cached
        return cached


def normal_name(token):
    if token.startswith('\\'):
        name = token[1:]
        return name if IDENTIFIER.match(name) else '\\' + name
    return token


def constant_bits(token):
    match = SIZED.match(token)
    if not match:
        raise CheckError(f'unreadable constant {token}')
    width = int(match.group(1) or 32)
    base = {'b': 1, 'o': 3, 'h': 4, 'd': 0}[match.group(2).lower()]
    digits = match.group(3).replace('_', '').lower()
    if base == 0:
        if not digits.isdigit():
            raise CheckError(f'unreadable constant {token}')
        value = bin(int(digits))[2:]
    else:
        value = ''
        for digit in digits:
            if digit in 'xz?':
                value += (digit if digit != '?' else 'z') * base
            else:
                value += bin(int(digit, 16))[2:].zfill(base)
    value = value[-width:].rjust(width, value[0] if value[0] in 'xz' else '0')
    return [f"1'b{bit}" for bit in value]


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path, errors='replace') as handle:
            text = handle.read()
        self.tokens = TOKEN.findall(COMMENT.sub(' ', text))
        self.at = 0

    def error(self, message):
        near = ' '.join(self.tokens[max(0, self.at - 3):self.at + 4])
        raise CheckError(f'{self.path}: {message} near "{near}"')

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.error('unexpected end of file')
        if expected is not None and token != expected:
            self.error(f'expected "{expected}"')
        self.at += 1
        return token

    def skip_to(self, token):
        while self.peek() not in (token, None):
            self.at += 1
        self.take(token)

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            if token == '(':
                depth += 1
            elif token == ')':
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error('expected a number')
        return int(token)

    def span(self):
        self.take('[')
        msb = self.number()
        self.take(':')
        lsb = self.number()
        self.take(']')
        return msb, lsb

    def modules(self):
        found = []
        while self.peek() is not None:
            token = self.take()
            if token == '(*':
                self.skip_to('*)')
            elif token == 'module':
                found.append(self.module())
        return found

    def module(self):
        module = Module(normal_name(self.take()), self.path)
        if self.peek() == '#':
            self.take()
            self.skip_group()
        if self.peek() == '(':
            self.take()
            direction = None
            span = None
            while self.peek() != ')':
                token = self.take()
                if token == ',':
                    continue
                if token in ('input', 'output', 'inout'):
                    direction, span = token, None
                    continue
                if token in ('wire', 'logic', 'reg', 'signed'):
                    continue
                if token == '[':
                    self.at -= 1
                    span = self.span()
                    continue
                name = normal_name(token)
                module.ports.append(name)
                if direction:
                    module.directions[name] = direction
                    if span:
                        module.ranges[name] = span
            self.take(')')
        self.take(';')
        while True:
            token = self.take()
            if token == 'endmodule':
                break
            if token == '(*':
                self.skip_to('*)')
            elif token in ('input', 'output', 'inout'):
                self.declaration(module, token)
            elif token in ('wire', 'tri', 'supply0', 'supply1', 'reg', 'logic', 'wand', 'wor'):
                self.declaration(module, None)
            elif token == 'assign':
                self.assignment(module)
            elif token in ('parameter', 'localparam', 'defparam', 'genvar'):
                self.skip_to(';')
            elif token == 'specify':
                self.skip_to('endspecify')
            elif token == ';':
                continue
            else:
                self.instance(module, normal_name(token))
        return module

    def declaration(self, module, direction):
        span = None
        names = []
        while True:
            token = self.take()
            if token == ';':
                break
            if token in ('wire', 'reg', 'logic', 'signed', 'tri'):
                continue
            if token == '[':
                self.at -= 1
                span = self.span()
            elif token == ',':
                continue
            elif token == '=':
                target = names[-1]
                module.assigns.append(([('id', target, None)], self.expression()))
            else:
                names.append(normal_name(token))
        for name in names:
            if direction:
                module.directions[name] = direction
            if span:
                module.ranges[name] = span

    def assignment(self, module):
        while True:
            target = self.expression()
            self.take('=')
            module.assigns.append((target, self.expression()))
            if self.take() == ';':
                return
            self.at -= 1
            self.take(',')

    def expression(self):
        token = self.peek()
        if token == '{':
            self.take()
            if self.peek().isdigit() and self.tokens[self.at + 1] == '{':
                count = self.number()
                inner = self.expression()
                self.take('}')
                return inner * count
            items = []
            while True:
                items.extend(self.expression())
                if self.take() == '}':
                    return items
                self.at -= 1
                self.take(',')
        if token == '(' or token == ')' or token == ',':
            return []
        self.take()
        if "'" in token:
            return [('const', bit) for bit in constant_bits(token)]
        if token.isdigit():
            return [('const', bit) for bit in constant_bits(f"32'd{token}")]
        name = normal_name(token)
        if self.peek() == '[':
            self.take()
            msb = self.number()
            if self.peek() == ':':
                self.take()
                lsb = self.number()
                self.take(']')
                return [('id', name, (msb, lsb))]
            self.take(']')
            return [('id', name, msb)]
        return [('id', name, None)]

    def instance(self, module, cell):
        if self.peek() == '#':
            self.take()
            self.skip_group()
        while True:
            name = normal_name(self.take())
            if self.peek() == '[':
                self.error('instance arrays are not supported')
            self.take('(')
            connections = {}
            if self.peek() != ')':
                while True:
                    if self.take() != '.':
                        self.error(f'instance {name} connects by position')
                    pin = normal_name(self.take())
                    self.take('(')
                    connections[pin] = self.expression()
                    self.take(')')
                    if self.take() == ')':
                        break
                    self.at -= 1
                    self.take(',')
            else:
                self.take(')')
            module.instances.append([name, cell, connections])
            if self.take() == ';':
                return
            self.at -= 1
            self.take(',')


def resolve(module, items):
    bits = []
    for item in items:
        if item[0] == 'const':
            bits.append(item[1])
            continue
        _, name, select = item
        if select is None:
            bits.extend(module.bits(name))
        elif isinstance(select, int):
            bits.append(f'{name}[{select}]')
        else:
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            bits.extend(f'{name}[{index}]' for index in range(msb, lsb + step, step))
    return bits


def resolve_module(module):
    for instance in module.instances:
        instance[2] = {pin: resolve(module, items) for pin, items in instance[2].items()}
    module.assigns = [(resolve(module, target), resolve(module, source)) for target, source in module.assigns]
    for port in module.ports:
        if port not in module.directions:
            raise CheckError(f'{module.path}: port {port} of {module.name} has no direction')


# cell models of the kit

class Library:
    def __init__(self, platform):
        self.models = {}
        self.pins = {}
        folder = os.path.join(platform, 'verilog', 'stdcell')
        paths = [os.path.join(folder, name) for name in MODEL_FILES]
        paths.append(os.path.join(folder, PHYSICAL_MODEL_FILE))
        paths += sorted(glob.glob(os.path.join(platform, 'verilog', '*.v')))
        for path in paths:
            if not os.path.isfile(path):
                raise CheckError(f'cell models missing: {path}')
            with open(path, errors='replace') as handle:
                text = COMMENT.sub(' ', handle.read())
            for match in re.finditer(r'\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule\b',
                                     text, re.S):
                name = match.group(1)
                if name in self.models:
                    continue
                self.models[name] = path
                directions = {}
                for declaration in re.finditer(r'\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(\[[^\]]*\])?\s*([^;]*);',
                                               match.group(3)):
                    for port in declaration.group(3).split(','):
                        directions[port.strip()] = (declaration.group(1), declaration.group(2) or '')
                self.pins[name] = [(port.strip(), *directions.get(port.strip(), ('', '')))
                                   for port in (match.group(2) or '').split(',') if port.strip()]

    def twin(self, cell):
        match = FLAVOUR.search(cell)
        if not match:
            return None
        twin = cell[:match.start()] + '_ASAP7_75t_R'
        return twin if twin in self.models else None

    def kind(self, cell):
        base = cell if cell in self.models else self.twin(cell)
        if base is None:
            return None
        if BUFFER.match(base):
            return 'buffer'
        if INVERTER.match(base):
            return 'inverter'
        if SCAN_FLOP.match(base):
            return 'flop'
        if SCAN_FLOP_FALLING.match(base):
            return 'falling'
        if LATCH.match(base):
            return 'latch'
        return 'function'


# design

class Design:
    def __init__(self, paths, top, library):
        self.modules = {}
        self.stubs = {}
        for path in paths:
            if not os.path.isfile(path):
                raise CheckError(f'netlist missing: {path}')
            for module in Parser(path).modules():
                known = self.modules.get(module.name)
                if known is None:
                    self.modules[module.name] = module
                    continue
                # a declaration without contents gives way to the full module
                if (known.instances or known.assigns) and (module.instances or module.assigns):
                    raise CheckError(f'module {module.name} is defined in {known.path} and in {module.path}')
                stub, kept = (known, module) if module.instances or module.assigns else (module, known)
                self.modules[module.name] = kept
                self.stubs.setdefault(stub.path, []).append(module.name)
        if top not in self.modules:
            raise CheckError(f'no module {top} in {", ".join(paths)}')
        self.top = self.modules[top]
        self.cells = {}
        self.kinds = {}
        pending = [self.top]
        reached = {top}
        while pending:
            module = pending.pop()
            resolve_module(module)
            for instance in module.instances:
                cell = instance[1]
                if cell in self.modules:
                    if cell not in reached:
                        reached.add(cell)
                        pending.append(self.modules[cell])
                else:
                    self.cells.setdefault(cell, []).append(instance)
        for cell in self.cells:
            self.kinds[cell] = library.kind(cell)
        self.context_modules = {(): self.top}

    def module_of(self, context):
        module = self.context_modules.get(context)
        if module is None:
            parent = self.module_of(context[:-1])
            module = self.modules[parent.instances[context[-1]][1]]
            self.context_modules[context] = module
        return module

    def path_of(self, context, index=None):
        names = []
        module = self.top
        for step in context:
            names.append(module.instances[step][0])
            module = self.modules[module.instances[step][1]]
        if index is not None:
            names.append(module.instances[index][0])
        return '/'.join(names)

    def index(self, module):
        if module.loads is not None:
            return
        loads = {}
        for number, (name, cell, connections) in enumerate(module.instances):
            if cell in self.modules:
                inner = self.modules[cell]
                for pin, bits in connections.items():
                    direction = inner.directions.get(pin)
                    if direction is None:
                        raise CheckError(f'{module.name}/{name}: {cell} has no port {pin}')
                    if direction == 'output':
                        continue
                    inner_bits = inner.bits(pin)
                    if len(inner_bits) != len(bits):
                        raise CheckError(f'{module.name}/{name}: {len(bits)} bits on {pin}, which has {len(inner_bits)}')
                    for position, bit in enumerate(bits):
                        loads.setdefault(bit, []).append((number, pin, position))
                continue
            kind = self.kinds[cell]
            if kind is None:
                pins = connections
            else:
                pins = {'buffer': ('A',), 'inverter': ('A',), 'flop': ('SI',), 'falling': ('SI',),
                        'latch': ('D',)}.get(kind, ())
            for pin in pins:
                for position, bit in enumerate(connections.get(pin, ())):
                    loads.setdefault(bit, []).append((number, pin, position))
        for target, source in module.assigns:
            if len(target) != len(source):
                raise CheckError(f'{module.name}: assignment of {len(source)} bits to {len(target)}')
            for position, bit in enumerate(source):
                loads.setdefault(bit, []).append((ASSIGNED, target[position], position))
        module.loads = loads
        module.port_positions = {}
        for port in module.ports:
            if module.directions[port] != 'input':
                for position, bit in enumerate(module.bits(port)):
                    module.port_positions[bit] = (port, position)

    # scan inputs, latch inputs and top ports behind buffers, inverters and level boundaries
    def follow(self, context, bit):
        reached = []
        problems = []
        queue = deque([(context, bit, 0)])
        seen = set()
        while queue:
            context, bit, parity = queue.popleft()
            if (context, bit) in seen or bit.startswith("1'b"):
                continue
            seen.add((context, bit))
            module = self.module_of(context)
            self.index(module)
            for number, pin, position in module.loads.get(bit, ()):
                if number == ASSIGNED:
                    queue.append((context, pin, parity))
                    continue
                name, cell, connections = module.instances[number]
                if cell in self.modules:
                    inner = self.modules[cell]
                    queue.append((context + (number,), inner.bits(pin)[position], parity))
                    continue
                kind = self.kinds[cell]
                if kind in ('buffer', 'inverter'):
                    for output in connections.get('Y', ()):
                        queue.append((context, output, parity ^ (kind == 'inverter')))
                elif kind in ('flop', 'latch'):
                    reached.append((kind, context, number, parity))
                elif kind == 'falling':
                    problems.append(f'{self.path_of(context, number)} ({cell}) is a falling-edge scan flop, '
                                    'which the check does not handle')
                else:
                    problems.append(f'net {bit} reaches {self.path_of(context, number)}, a cell {cell} '
                                    'that the check does not know')
            if bit in module.port_positions:
                port, position = module.port_positions[bit]
                if not context:
                    reached.append(('port', context, bit, parity))
                    continue
                parent = self.module_of(context[:-1])
                outer = parent.instances[context[-1]][2].get(port)
                if outer:
                    queue.append((context[:-1], outer[position], parity))
        return reached, problems

    def output_bit(self, context, number, pin):
        bits = self.module_of(context).instances[number][2].get(pin)
        return bits[0] if bits else None

    def scan_flops(self, module=None, context=()):
        module = module or self.top
        for number, (name, cell, connections) in enumerate(module.instances):
            if cell in self.modules:
                yield from self.scan_flops(self.modules[cell], context + (number,))
            elif self.kinds[cell] in ('flop', 'falling'):
                yield context, number


class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = 0
        self.latches = 0
        self.parity = 0
        self.levels = []
        self.problem = None


def trace(design, chain, scan_in, scan_out, taken):
    context, bit = (), scan_in
    where = f'port {scan_in}'
    while True:
        reached, problems = design.follow(context, bit)
        if problems:
            chain.problem = problems[0]
            return
        ports = [entry[2] for entry in reached if entry[0] == 'port']
        reached = [entry for entry in reached if entry[0] != 'port' or entry[2] == scan_out]
        if not reached:
            ending = f', only the port {ports[0]}' if ports else ''
            chain.problem = f'does not close: {where} reaches no scan input, latch or {scan_out}{ending}'
            return
        if len(reached) > 1:
            names = []
            for kind, inner, number, _ in reached[:3]:
                names.append(number if kind == 'port' else design.path_of(inner, number))
            chain.problem = f'branches after {where} into {" and ".join(names)}'
            return
        kind, context, number, parity = reached[0]
        chain.parity ^= parity
        if kind == 'port':
            return
        path = design.path_of(context, number)
        level = design.path_of(context) or design.top.name
        if not chain.levels or chain.levels[-1] != level:
            chain.levels.append(level)
        if (context, number) in taken:
            chain.problem = f'reaches {path} again, which chain {taken[(context, number)]} already holds'
            return
        taken[(context, number)] = chain.number
        if kind == 'flop':
            chain.flops += 1
            chain.parity ^= 1
            bit = design.output_bit(context, number, 'QN')
        else:
            chain.latches += 1
            bit = design.output_bit(context, number, 'Q')
        where = path
        if bit is None:
            chain.problem = f'does not close: {path} has no output net'
            return


# simulation

def cell_models(design, library, work):
    files = set()
    wrappers = []
    missing = []
    own = []
    flavoured = []
    empty = []
    for cell, instances in sorted(design.cells.items()):
        if cell in library.models:
            files.add(library.models[cell])
            own.append(cell)
            continue
        twin = library.twin(cell)
        if twin:
            files.add(library.models[twin])
            pins = library.pins[twin]
            if not pins or not all(direction for _, direction, _ in pins):
                raise CheckError(f'the model of {twin} has ports without a direction')
            lines = [f'module {cell} ({", ".join(pin for pin, _, _ in pins)});']
            for pin, direction, span in pins:
                lines.append(f'  {direction} {span + " " if span else ""}{pin};')
            lines.append(f'  {twin} base ({", ".join(f".{pin}({pin})" for pin, _, _ in pins)});')
            lines.append('endmodule')
            wrappers.append('\n'.join(lines))
            flavoured.append(cell)
        elif all(not connections for _, _, connections in instances):
            wrappers.append(f'module {cell};\nendmodule')
            empty.append(cell)
        else:
            missing.append(cell)
    if missing:
        raise CheckError(f'no simulation model for {len(missing)} cells: {", ".join(missing[:8])}')
    path = os.path.join(work, 'cell_flavours.v')
    with open(path, 'w') as handle:
        handle.write('// generated by checks/scan_shift.py\n')
        handle.write('\n\n'.join(wrappers) + '\n')
    print(f'models of {len(design.cells)} cell types: {len(own)} from the kit, {len(flavoured)} L and SL flavours '
          f'wrapping the R model of the same function, {len(empty)} pinless cells left empty')
    sequential = [cell for cell in design.cells
                  if re.match(r'^(SDF|DFF|DLL|DHL|ICG)', cell) or design.kinds[cell] in ('flop', 'falling', 'latch')]
    print(f'sequential cells: {" ".join(sorted(sequential)) or "none"}')
    return sorted(files) + [os.path.abspath(path)]


def netlist_files(design, paths, work):
    files = []
    for path in paths:
        stubs = design.stubs.get(path)
        if not stubs:
            files.append(os.path.abspath(path))
            continue
        with open(path, errors='replace') as handle:
            text = handle.read()
        for name in stubs:
            text = re.sub(r'\bmodule\s+\\?' + re.escape(name) + r'\b.*?\bendmodule\b', '', text, count=1, flags=re.S)
        copy = os.path.join(work, 'stubless_' + os.path.basename(path))
        with open(copy, 'w') as handle:
            handle.write(text)
        files.append(os.path.abspath(copy))
    return files


def testbench(design, args, cycles, path):
    top = design.top
    clocks = set(args.clock)
    resets = set(args.reset)
    values = dict(item.split('=', 1) for item in args.set)
    if not clocks:
        raise CheckError('no clock port given')
    for name in list(clocks) + list(resets) + list(values) + [args.scan_in, args.scan_out]:
        if name not in top.directions:
            raise CheckError(f'{top.name} has no port {name}')
    lines = ['// generated by checks/scan_shift.py', '`timescale 1ns/1ps', 'module scan_shift_tb;']
    connections = []
    for port in top.ports:
        span = top.ranges.get(port)
        width = f'[{span[0]}:{span[1]}] ' if span else ''
        if top.directions[port] == 'input':
            start = "1'b0" if port in clocks or port in resets else values.get(port, '0')
            lines.append(f'  reg {width}{port} = {start};')
        else:
            lines.append(f'  wire {width}{port};')
        connections.append(f'.{port}({port})')
    lines.append(f'  {top.name} dut ({", ".join(connections)});')
    width = len(top.bits(args.scan_in))
    lines += [
        '  integer cycle;',
        '  integer index;',
        f'  integer seed = {args.seed};',
        '',
        '  always begin',
        '    #5;',
        *[f'    {clock} = 1\'b1;' for clock in sorted(clocks)],
        '    #5;',
        *[f'    {clock} = 1\'b0;' for clock in sorted(clocks)],
        '  end',
        '',
        '  initial begin',
        f'    repeat ({args.reset_cycles}) @(negedge {sorted(clocks)[0]});',
        '    #2;',
        *[f'    {reset} = 1\'b1;' for reset in sorted(resets)],
        f'    repeat (2) @(negedge {sorted(clocks)[0]});',
        f'    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin',
        '      #1;',
        f'      for (index = 0; index < {width}; index = index + 1)',
        f'        {args.scan_in}[index] = $random(seed) >>> 16;',
        '      #3;',
        f'      $display("SHIFT %0d %b %b", cycle, {args.scan_in}, {args.scan_out});',
        '      #6;',
        '    end',
        '    $display("SHIFT END");',
        '    $finish;',
        '  end',
        'endmodule',
    ]
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def simulate(args, files, work):
    listing = os.path.join(work, 'files.f')
    with open(listing, 'w') as handle:
        handle.write('\n'.join(files) + '\n')
    log = os.path.join(work, 'sim.log')
    if os.path.exists(log):
        os.remove(log)
    command = [args.simulate, work, str(args.threads), 'scan_shift_tb', listing]
    process = subprocess.Popen(command, start_new_session=True)
    try:
        status = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CheckError(f'simulation ran past {args.timeout} s and was stopped (log {log})')
    if status != 0:
        tail = ''
        if os.path.exists(log):
            with open(log, errors='replace') as handle:
                tail = ''.join(handle.readlines()[-8:])
        raise CheckError(f'simulation exited with {status} (log {log})\n{tail}')
    return log


def read_shift(log, cycles, width):
    inputs = []
    outputs = []
    ended = False
    with open(log, errors='replace') as handle:
        for line in handle:
            if not line.startswith('SHIFT'):
                continue
            words = line.split()
            if words == ['SHIFT', 'END']:
                ended = True
                continue
            if len(words) != 4 or not words[1].isdigit() or int(words[1]) != len(inputs) \
                    or len(words[2]) != width or len(words[3]) != width:
                raise CheckError(f'{log}: unreadable line "{line.strip()}"')
            inputs.append(words[2][::-1])
            outputs.append(words[3][::-1].lower())
    if not ended or len(inputs) != cycles:
        raise CheckError(f'{log}: {len(inputs)} of {cycles} shift cycles, end {"seen" if ended else "missing"}')
    return inputs, outputs


def compare(chain, inputs, outputs, extra):
    length = chain.flops
    mismatches = 0
    unknown = 0
    first = None
    checked = 0
    for cycle in range(length, len(outputs)):
        sent = inputs[cycle - length][chain.number]
        if sent not in '01':
            raise CheckError(f'scan input {chain.number} was {sent} in cycle {cycle - length}')
        expected = str(int(sent) ^ chain.parity)
        seen = outputs[cycle][chain.number]
        checked += 1
        if seen == expected:
            continue
        if seen in '01':
            mismatches += 1
        else:
            unknown += 1
        if first is None:
            first = f'cycle {cycle} gave {seen}, {expected} expected'
    if mismatches or unknown:
        return f'{mismatches} wrong and {unknown} unknown of {checked} bits, first at {first}'
    if checked < extra:
        return f'only {checked} bits compared'
    return None


def main():
    parser = argparse.ArgumentParser(description='trace every scan chain of a netlist, then shift a pattern through it')
    parser.add_argument('netlists', nargs='+')
    parser.add_argument('--top', required=True)
    parser.add_argument('--clock', action='append', default=[])
    parser.add_argument('--reset', action='append', default=[], help='active-low reset port')
    parser.add_argument('--set', action='append', default=[], help='PORT=VALUE held through the run')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                           'platforms', 'asap7'))
    parser.add_argument('--work', required=True)
    parser.add_argument('--simulate', required=True, help='script that runs the simulation')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--extra-cycles', type=int, default=64)
    parser.add_argument('--reset-cycles', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=1200, help='seconds')
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    try:
        library = Library(args.platform)
        design = Design(args.netlists, args.top, library)
    except CheckError as error:
        print(f'FAIL {error}')
        print('scan shift: FAIL, nothing traced')
        return 1
    top = design.top
    failed = []

    # structure
    chains = []
    taken = {}
    if top.directions.get(args.scan_in) != 'input' or top.directions.get(args.scan_out) != 'output':
        print(f'FAIL {top.name} has no input {args.scan_in} and output {args.scan_out}')
        print('scan shift: FAIL, nothing traced')
        return 1
    scan_ins = top.bits(args.scan_in)[::-1]
    scan_outs = top.bits(args.scan_out)[::-1]
    for name in (args.scan_in, args.scan_out):
        if name in top.ranges and top.ranges[name][0] < top.ranges[name][1]:
            print(f'FAIL {name} is declared with an ascending range')
            print('scan shift: FAIL, nothing traced')
            return 1
    if len(scan_ins) != len(scan_outs):
        print(f'FAIL {len(scan_ins)} scan inputs but {len(scan_outs)} scan outputs')
        print('scan shift: FAIL, nothing traced')
        return 1
    count = len(scan_ins)
    for number in range(count):
        chain = Chain(number)
        trace(design, chain, scan_ins[number], scan_outs[number], taken)
        chains.append(chain)
    flops = list(design.scan_flops())
    outside = [design.path_of(context, number) for context, number in flops if (context, number) not in taken]
    traced = time.time() - start
    print(f'traced {count} chains through {len(flops)} scan flops of {top.name} in {traced:.1f} s')
    if outside:
        failed.append('outside')
        print(f'FAIL {len(outside)} scan flops are in no chain, among them {", ".join(outside[:3])}')

    # simulation
    width = count
    cycles = max((chain.flops for chain in chains if not chain.problem), default=0) + args.extra_cycles
    if all(chain.problem for chain in chains):
        print('FAIL no chain could be traced, so none is simulated')
        failed.append('simulation')
    else:
        try:
            models = cell_models(design, library, args.work)
            files = models + netlist_files(design, args.netlists, args.work)
            bench = os.path.join(args.work, 'scan_shift_tb.sv')
            testbench(design, args, cycles, bench)
            files.append(os.path.abspath(bench))
            simulated = time.time()
            log = simulate(args, files, args.work)
            print(f'simulated {cycles} shift cycles in {time.time() - simulated:.1f} s')
            inputs, outputs = read_shift(log, cycles, width)
            for chain in chains:
                if not chain.problem:
                    chain.problem = compare(chain, inputs, outputs, args.extra_cycles)
        except CheckError as error:
            print(f'FAIL {error}')
            failed.append('simulation')
            for chain in chains:
                chain.problem = chain.problem or 'not simulated'

    for chain in chains:
        status = 'FAIL ' + chain.problem if chain.problem else 'PASS'
        levels = ' '.join(chain.levels) or '-'
        print(f'chain {chain.number:2d}  flops {chain.flops:5d}  latches {chain.latches:2d}  '
              f'parity {"odd " if chain.parity else "even"}  {status}  (through {levels})')
    passed = sum(1 for chain in chains if not chain.problem)
    verdict = 'PASS' if passed == count and not failed else 'FAIL'
    longest = max(chain.flops for chain in chains)
    print(f'scan shift: {verdict}, {passed} of {count} chains pass, {len(flops)} scan flops, '
          f'longest chain {longest}, {len(outside)} flops outside, {time.time() - start:.0f} s')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
