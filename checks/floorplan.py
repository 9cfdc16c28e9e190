#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

LEVELS = {
    'tile': {'design': 'ddc_tile', 'utilization': 58.0, 'top_layer': 5, 'chains': 2},
    'top': {'design': 'zebu_ddc', 'utilization': 52.0, 'top_layer': 7, 'chains': 32},
}
TILE_MASTER = 'ddc_tile'
TILE_COUNT = 16
SRAM_COUNT = 8
UTILIZATION_ABOVE = 8.0
UTILIZATION_BELOW = 4.0
CHANNEL_MOST_UM = 12.0
KEEPOUT_LEAST_UM = 1.0
SLVT_MOST_PCT = 25.0
TOP_ASPECT = 3.0
TOP_ASPECT_TOLERANCE = 0.5
SRAM_ORIENTATIONS = {'N', 'S', 'FN', 'FS'}
TILE_ORIENTATIONS = {'n': 'N', 's': 'FS'}

FLOP = re.compile(r'^(S?DFF|SDF)')
SCAN_FLOP = re.compile(r'^SDF')
PASS_THROUGH = re.compile(r'^(BUF|INV|HB|DLL|DHL)')
PASS_THROUGH_INPUTS = ('A', 'D')
SYNC_FIRST_STAGE = 'stage1'


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace('\\', '')


def bit_of(name):
    match = re.match(r'^(.*)\[(\d+)\]$', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# library exchange format

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ''
        self.width = None
        self.height = None
        self.pins = {}

    def area(self):
        return self.width * self.height


def read_lef(path, masters, sites):
    macro = None
    pin = None
    site = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO' and len(words) > 1:
                macro = Master(words[1])
                pin = None
            elif words[0] == 'SITE' and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == 'END' and len(words) > 1:
                if macro and words[1] == macro.name:
                    if macro.width is None:
                        raise Unreadable(f'{path}: macro {macro.name} has no SIZE')
                    masters[macro.name] = macro
                    macro = None
                elif pin and words[1] == pin:
                    pin = None
                elif site and words[1] == site:
                    site = None
            elif words[0] == 'SIZE' and (macro or site):
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f'{path}:{number}: SIZE line not understood')
                if macro:
                    macro.width, macro.height = size
                else:
                    sites[site] = size
            elif macro is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                macro.kind = ' '.join(word for word in words[1:] if word != ';')
            elif words[0] == 'PIN' and len(words) > 1:
                pin = words[1]
                macro.pins[pin] = 'INPUT'
            elif words[0] == 'DIRECTION' and pin:
                macro.pins[pin] = words[1]


# design exchange format

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.x = self.y = None
        self.orient = None
        self.halo = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = None
        self.use = 'SIGNAL'
        self.boxes = []


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.sections = set()


def points(text):
    return [(int(float(x)), int(float(y))) for x, y in re.findall(r'\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)', text)]


def turn(x, y, orient):
    return {
        'N': (x, y), 'S': (-x, -y), 'W': (-y, x), 'E': (y, -x),
        'FN': (-x, y), 'FS': (x, -y), 'FW': (y, x), 'FE': (-y, -x),
    }[orient]


def statements(handle, first):
    text = [first]
    line = first
    dropping = False
    while not line.rstrip().endswith(';'):
        line = handle.readline()
        if not line:
            raise Unreadable('statement without an end')

        # wires are not needed, so only what stands before them is kept
        if handle.section in ('NETS', 'SPECIALNETS') and line.lstrip().startswith(('+ ROUTED', '+ FIXED', '+ COVER', 'NEW ')):
            dropping = True
        if not dropping:
            text.append(line)
    return ' '.join(text)


class Lines:
    def __init__(self, handle):
        self.handle = handle
        self.section = None
        self.number = 0

    def readline(self):
        self.number += 1
        return self.handle.readline()


def read_def(path):
    design = Design()
    with open(path) as raw:
        handle = Lines(raw)
        while True:
            line = handle.readline()
            if not line:
                break
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            try:
                if handle.section is None:
                    read_header(design, handle, line, words)
                elif words[0] == 'END' and len(words) > 1 and words[1] == handle.section:
                    design.sections.add(handle.section)
                    handle.section = None
                elif words[0] == '-':
                    read_entry(design, handle.section, statements(handle, line))
            except (Unreadable, ValueError, IndexError, KeyError) as error:
                raise Unreadable(f'{path}:{handle.number}: {error or "line not understood"}')
    if design.dbu is None or design.die is None:
        raise Unreadable(f'{path}: no UNITS or DIEAREA')
    if 'COMPONENTS' not in design.sections or 'PINS' not in design.sections:
        raise Unreadable(f'{path}: no COMPONENTS or PINS section')
    return design


def read_header(design, handle, line, words):
    keyword = words[0]
    if keyword == 'DESIGN':
        design.name = words[1]
    elif keyword == 'UNITS':
        design.dbu = int(words[3])
    elif keyword == 'DIEAREA':
        corners = points(line)
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        design.die = (min(xs), min(ys), max(xs), max(ys))
    elif keyword == 'ROW':
        site, x, y, orient = words[2], int(words[3]), int(words[4]), words[5]
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = (int(words[11]), int(words[12])) if len(words) > 12 and words[10] == 'STEP' else (0, 0)
        design.rows.append((site, x, y, count_x, count_y, step_x, step_y))
    elif keyword in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'BLOCKAGES', 'VIAS', 'REGIONS', 'GROUPS',
                     'NONDEFAULTRULES', 'PROPERTYDEFINITIONS', 'FILLS', 'SCANCHAINS', 'STYLES', 'PINPROPERTIES'):
        handle.section = keyword
    elif keyword == 'END' and len(words) > 1 and words[1] == 'DESIGN':
        design.sections.add('DESIGN')
    elif keyword not in ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'TRACKS', 'GCELLGRID', 'NAMESCASESENSITIVE', 'TECHNOLOGY', 'HISTORY'):
        raise Unreadable(f'unknown statement {keyword}')


def read_entry(design, section, text):
    words = text.replace(';', ' ; ').split()
    if section == 'COMPONENTS':
        if len(words) < 4 or words[2] in ('-', '+', ';') or words.count('-') > 1:
            raise Unreadable('component not understood')
        component = Component(words[1], words[2])
        index = 3
        while index < len(words):
            word = words[index]
            if word in ('PLACED', 'FIXED', 'COVER'):
                component.status = word
                component.x, component.y = int(words[index + 2]), int(words[index + 3])
                component.orient = words[index + 5]
                index += 6
            elif word == 'HALO':
                index += 2 if words[index + 1] == 'SOFT' else 1
                component.halo = tuple(int(value) for value in words[index:index + 4])
                index += 4
            else:
                index += 1
        design.components[component.name] = component
    elif section == 'PINS':
        pin = Pin(words[1])
        layer_boxes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == 'NET':
                pin.net = words[index + 1]
            elif word == 'DIRECTION':
                pin.direction = words[index + 1]
            elif word == 'USE':
                pin.use = words[index + 1]
            elif word == 'PORT':
                layer_boxes = []
            elif word == 'LAYER':
                index += 2
                while words[index] != '(':
                    index += 2
                box = points(' '.join(words[index:index + 8]))
                layer_boxes.append(box)
                index += 7
            elif word in ('FIXED', 'PLACED', 'COVER'):
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
                for (ax, ay), (bx, by) in layer_boxes:
                    ax, ay = turn(ax, ay, orient)
                    bx, by = turn(bx, by, orient)
                    pin.boxes.append((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
                index += 5
            index += 1
        design.pins[pin.name] = pin
    elif section == 'BLOCKAGES':
        if words[1] == 'PLACEMENT' and 'SOFT' not in words and 'PARTIAL' not in words:
            corners = points(text)
            for first, second in zip(corners[0::2], corners[1::2]):
                design.blockages.append((min(first[0], second[0]), min(first[1], second[1]),
                                         max(first[0], second[0]), max(first[1], second[1])))
    elif section == 'NETS':
        head = text.split(' + ')[0] if ' + ' in text else text
        connections = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)', head)
        design.nets[words[1]] = connections


# structural netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = re.findall(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bhdo][0-9a-fA-FxzXZ_]+|\[\d+:\d+\]|[().,;={}]|\S', text)
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    instances = {}
    connections = []
    ports = set()
    statement = []
    modules = 0
    for token in tokens:
        if token != ';':
            statement.append(unescape(token) if token.startswith('\\') else token)
            continue
        words, statement = statement, []
        if not words:
            continue
        if words[0] == 'module':
            modules += 1
            continue
        if words[0] in ('input', 'output', 'inout'):
            width = next((word for word in words if word.startswith('[')), None)
            names = [word for word in words[1:] if word not in (',', 'wire') and not word.startswith('[')]
            for name in names:
                if width:
                    high, low = (int(value) for value in width[1:-1].split(':'))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f'{name}[{bit}]')
                else:
                    ports.add(name)
            continue
        if words[0] in ('wire', 'endmodule', 'supply0', 'supply1', 'reg'):
            continue
        if words[0] == 'assign':
            if len(words) != 4 or words[2] != '=':
                raise Unreadable(f'{path}: assign not understood: {" ".join(words)}')
            if "'" not in words[3]:
                parent[find(words[1])] = find(words[3])
            continue
        if len(words) > 3 and words[2] == '(':
            master, name = words[0], words[1]
            instances[name] = master
            index = 3
            while index < len(words):
                if words[index] == '.' and words[index + 2] == '(':
                    pin = words[index + 1]
                    if words[index + 3] != ')':
                        if words[index + 4] != ')':
                            raise Unreadable(f'{path}: connection of {name}/{pin} not understood')
                        connections.append((words[index + 3], name, pin))
                    index += 4
                index += 1
            continue
        raise Unreadable(f'{path}: statement not understood: {" ".join(words[:6])}')
    if modules != 1:
        raise Unreadable(f'{path}: {modules} modules, a flat netlist has one')
    nets = defaultdict(list)
    for net, name, pin in connections:
        if "'" not in net:
            nets[find(net)].append((name, pin))
    for port in ports:
        nets[find(port)].append(('PIN', port))
    return instances, dict(nets)


# flow settings

class Settings:
    def __init__(self, path, overrides, root):
        self.values = dict(overrides)
        self.fixed = set(overrides)
        self.files = [path]
        self.missing = []
        self.root = root
        self.read(path)

    def expand(self, text, depth=0):
        if depth > 20:
            raise Unreadable(f'recursion in {text}')

        def call(match):
            inner = match.group(1) or match.group(2)
            words = inner.split(None, 1)
            if words and words[0] in ('wildcard', 'sort', 'strip') and len(words) > 1:
                argument = self.expand(words[1], depth + 1)
                if words[0] == 'wildcard':
                    return ' '.join(sorted(found for pattern in argument.split()
                                           for found in glob.glob(os.path.join(self.root, pattern))))
                if words[0] == 'sort':
                    return ' '.join(sorted(set(argument.split())))
                return ' '.join(argument.split())
            if ' ' in inner or ',' in inner:
                raise Unreadable(f'make function not supported: $({inner})')
            name = self.expand(inner, depth + 1)
            return self.expand(self.values.get(name, os.environ.get(name, '')), depth + 1)

        pattern = re.compile(r'\$\(((?:[^()]|\([^()]*\))*)\)|\$\{([^{}]*)\}')
        previous = None
        while previous != text and '$' in text:
            previous = text
            text = pattern.sub(call, text)
        return text

    def read(self, path):
        try:
            with open(path) as handle:
                lines = handle.read().replace('\\\n', ' ').splitlines()
        except OSError:
            raise Unreadable(f'cannot read {path}')
        taken = [True]
        for line in lines:
            line = line.split('#', 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] in ('ifdef', 'ifndef'):
                defined = bool(self.values.get(words[1]) or os.environ.get(words[1]))
                taken.append(taken[-1] and (defined == (words[0] == 'ifdef')))
                continue
            if words[0] in ('ifeq', 'ifneq'):
                raise Unreadable(f'{path}: conditional not supported: {line}')
            if words[0] == 'else':
                taken[-1] = taken[-2] and not taken[-1]
                continue
            if words[0] == 'endif':
                taken.pop()
                continue
            if not taken[-1]:
                continue
            if words[0] in ('include', '-include', 'sinclude'):
                for name in self.expand(line.split(None, 1)[1]).split():
                    name = name if os.path.isabs(name) else os.path.join(self.root, name)
                    if os.path.exists(name):
                        self.files.append(name)
                        self.read(name)
                    elif words[0] == 'include':
                        self.missing.append(name)
                continue
            match = re.match(r'^(?:export\s+|override\s+)?([\w.]+)\s*(\?=|:=|::=|\+=|=)\s*(.*)$', line)
            if not match:
                if line.startswith('export ') or line.startswith('unexport '):
                    continue
                raise Unreadable(f'{path}: line not understood: {line}')
            name, operator, value = match.groups()
            if name in self.fixed:
                continue
            if operator == '?=' and name in self.values:
                continue
            if operator in (':=', '::='):
                value = self.expand(value)
            if operator == '+=' and name in self.values:
                value = self.values[name] + ' ' + value
            self.values[name] = value

    def get(self, name):
        if name not in self.values:
            return None
        return self.expand(self.values[name])


# geometry

def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


class Layout:
    def __init__(self, design, masters, sites):
        self.design = design
        self.masters = masters
        self.dbu = design.dbu
        self.missing = sorted({component.master for component in design.components.values()
                               if component.master not in masters})
        self.rows = []
        for site, x, y, count_x, count_y, step_x, step_y in design.rows:
            if site not in sites:
                raise Unreadable(f'site {site} of the rows is in no LEF')
            width, height = (round(value * self.dbu) for value in sites[site])
            self.rows.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        if not self.rows:
            raise Unreadable('the DEF has no rows, so it has no core')
        self.core = (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                     max(row[2] for row in self.rows), max(row[3] for row in self.rows))

    def um(self, value):
        return value / self.dbu

    def master(self, component):
        if component.master not in self.masters:
            raise Unreadable(f'master {component.master} is in no LEF')
        return self.masters[component.master]

    def box(self, component):
        if component.x is None:
            raise Unreadable(f'{unescape(component.name)} is not placed')
        master = self.master(component)
        width, height = round(master.width * self.dbu), round(master.height * self.dbu)
        if component.orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def kind(self, component):
        return self.master(component).kind.split()

    def is_macro(self, component):
        return self.kind(component)[:1] in (['BLOCK'], ['RING'], ['PAD'])

    def is_fill(self, component):
        return self.kind(component)[:2] == ['CORE', 'SPACER']

    def is_tap(self, component):
        kind = self.kind(component)
        return kind[:2] == ['CORE', 'WELLTAP'] or kind[:1] == ['ENDCAP']

    def cells(self):
        return [component for component in self.design.components.values()
                if not self.is_macro(component) and not self.is_fill(component)]

    def macros(self):
        return [component for component in self.design.components.values() if self.is_macro(component)]

    def tiles(self):
        return sorted((component for component in self.macros() if component.master == TILE_MASTER),
                      key=lambda component: component.name)

    def srams(self):
        return sorted((component for component in self.macros() if component.master != TILE_MASTER),
                      key=lambda component: component.name)

    def cell_area(self):
        return sum(self.master(component).area() for component in self.cells())


# report

class Report:
    def __init__(self, level, pending):
        self.failed = 0
        self.level = level
        self.pending = pending

    def item(self, name, passed, figure, limit=''):
        key = f'floorplan-{self.level}-{name.split("[")[0]}'
        if passed:
            print(f'PASS {name} {figure}')
        elif key in self.pending:
            print(f'OPEN {name} {figure}' + (f' ({limit})' if limit else '') + f'; listed as {key}')
        else:
            self.failed += 1
            print(f'FAIL {name} {figure}' + (f' ({limit})' if limit else ''))


    def run(self, name, check, *arguments):
        try:
            check(self, *arguments)
        except Exception as error:
            self.item(name, False, f'cannot evaluate: {type(error).__name__}: {error}')


def read_pending(path):
    # rows of the project's own checks: a key without a colon, then the reason
    keys = set()
    if path and os.path.exists(path):
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and not words[0].startswith('#') and ':' not in words[0]:
                keys.add(words[0])
    return keys


def listing(names, most=6):
    names = list(names)
    shown = ', '.join(names[:most])
    return shown + (f' and {len(names) - most} more' if len(names) > most else '')


# items

def check_utilization(report, level, layout, tile_area):
    target = LEVELS[level]['utilization']
    core = layout.core
    core_area = layout.um(core[2] - core[0]) * layout.um(core[3] - core[1])
    cells = layout.cells()
    own = sum(layout.master(component).area() for component in cells)
    taps = sum(layout.master(component).area() for component in cells if layout.is_tap(component))
    if level == 'tile':
        if layout.macros():
            raise Unreadable('the tile holds macros: ' + listing(component.name for component in layout.macros()))
        used = own
        parts = f'cells {own - taps:.1f} um2, taps {taps:.1f} um2'
    else:
        srams = sum(layout.master(component).area() for component in layout.srams())
        tiles = layout.tiles()
        if tile_area is None:
            raise Unreadable('the tile cell area needs --tile-def or --tile-netlist')
        used = own + srams + len(tiles) * tile_area
        parts = (f'top cells and taps {own:.1f} um2, SRAMs {srams:.1f} um2, '
                 f'{len(tiles)} tiles x {tile_area:.1f} um2')
    figure = 100.0 * used / core_area
    low, high = target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE
    report.item('utilization', low <= figure <= high,
                f'{figure:.1f}% of {core_area:.1f} um2 core ({parts}; target {target:.0f}%)',
                f'{low:.0f}% to {high:.0f}%')


def keepout_of(layout, sram):
    box = layout.box(sram)

    # row ends facing each side
    facing = {'west': [], 'east': [], 'south': [], 'north': []}
    for row in layout.rows:
        if overlap(row, box):
            facing = {side: [0] for side in facing}
            break
        if row[1] < box[3] and row[3] > box[1]:
            if row[2] <= box[0]:
                facing['west'].append(box[0] - row[2])
            elif row[0] >= box[2]:
                facing['east'].append(row[0] - box[2])
        if row[0] < box[2] and row[2] > box[0]:
            if row[3] <= box[1]:
                facing['south'].append(box[1] - row[3])
            elif row[1] >= box[3]:
                facing['north'].append(row[1] - box[3])
    sides = {side: (min(distances) if distances else float('inf'), 'rows cut')
             for side, distances in facing.items()}

    def widen(side, width, source):
        if width > sides[side][0]:
            sides[side] = (width, source)

    if sram.halo:
        for side, width in zip(('west', 'south', 'east', 'north'), sram.halo):
            widen(side, width, 'halo')

    for blockage in layout.design.blockages:
        if blockage[1] <= box[1] and blockage[3] >= box[3]:
            if blockage[0] < box[0] <= blockage[2]:
                widen('west', box[0] - blockage[0], 'blockage')
            if blockage[0] <= box[2] < blockage[2]:
                widen('east', blockage[2] - box[2], 'blockage')
        if blockage[0] <= box[0] and blockage[2] >= box[2]:
            if blockage[1] < box[1] <= blockage[3]:
                widen('south', box[1] - blockage[1], 'blockage')
            if blockage[1] <= box[3] < blockage[3]:
                widen('north', blockage[3] - box[3], 'blockage')
    return box, sides


def check_keepouts(report, level, layout):
    srams = layout.srams()
    if level == 'tile':
        report.item('keepouts', not layout.macros(), 'no macros in the tile', 'the tile holds no macro')
        return
    if not srams:
        raise Unreadable('no SRAM in the DEF')
    least = round(KEEPOUT_LEAST_UM * layout.dbu)
    short = []
    narrowest = (float('inf'), '')
    rings = []
    for sram in srams:
        box, sides = keepout_of(layout, sram)
        side = min(sides, key=lambda side: sides[side][0])
        narrowest = min(narrowest, sides[side])
        if sides[side][0] < least:
            short.append(f'{unescape(sram.name)} {side} {layout.um(sides[side][0]):.2f} um')

        # cells are kept out of the declared halo, and of the least keep-out where rows were cut
        west, south, east, north = sram.halo or (0, 0, 0, 0)
        rings.append((sram, box, (box[0] - max(least, west), box[1] - max(least, south),
                                  box[2] + max(least, east), box[3] + max(least, north))))
    intruders = []
    for cell in layout.cells():
        cell_box = layout.box(cell)
        for sram, box, ring in rings:
            if overlap(cell_box, ring) > overlap(cell_box, box):
                intruders.append(f'{unescape(cell.name)} at {unescape(sram.name)}')
    figure = f'{len(srams)} SRAMs, narrowest keep-out {layout.um(narrowest[0]):.2f} um ({narrowest[1]})'
    if short:
        figure += ', too narrow: ' + listing(short)
    if intruders:
        figure += f', {len(intruders)} cells in a keep-out: ' + listing(intruders)
    report.item('keepouts', not short and not intruders, figure,
                f'keep-out of at least {KEEPOUT_LEAST_UM:g} um on every side, no cell in it')


def check_channels(report, level, layout):
    macros = [(component, layout.box(component)) for component in layout.macros()]
    if level == 'tile':
        report.item('channels', not macros, 'no macros in the tile', 'the tile holds no macro')
        return
    if len(macros) < 2:
        raise Unreadable('fewer than two macros')
    channels = []
    spine = []
    for first, first_box in macros:
        for second, second_box in macros:
            if first is second:
                continue
            for axis in (0, 1):
                other = 1 - axis
                if second_box[axis] < first_box[axis + 2]:
                    continue
                low = max(first_box[other], second_box[other])
                high = min(first_box[other + 2], second_box[other + 2])
                if high <= low:
                    continue
                gap = [0, 0, 0, 0]
                gap[axis], gap[axis + 2] = first_box[axis + 2], second_box[axis]
                gap[other], gap[other + 2] = low, high
                if gap[axis + 2] > gap[axis] and any(overlap(gap, box) for macro, box in macros
                                                     if macro is not first and macro is not second):
                    continue
                width = second_box[axis] - first_box[axis + 2]
                pair = f'{unescape(first.name)}/{unescape(second.name)}'
                # the spine between the north and south macro rows holds the top's logic
                # and is no channel
                middle = (layout.design.die[1] + layout.design.die[3]) / 2
                if axis == 1 and first_box[3] < middle < second_box[1]:
                    spine.append(width)
                else:
                    channels.append((width, pair))
    if not channels:
        raise Unreadable('no neighbouring macros found')
    most = round(CHANNEL_MOST_UM * layout.dbu)
    wide = sorted((pair for pair in channels if pair[0] > most), reverse=True)
    widest = max(channels)
    figure = f'{len(channels)} channels, widest {layout.um(widest[0]):.2f} um ({widest[1]})'
    if spine:
        figure += f', spine {layout.um(min(spine)):.2f} um'
    if wide:
        figure += ', too wide: ' + listing(f'{pair} {layout.um(width):.2f} um' for width, pair in wide)
    report.item('channels', not wide, figure, f'at most {CHANNEL_MOST_UM:g} um')


def edge_of(layout, pin):
    die = layout.design.die
    if not pin.boxes:
        return 'unplaced'
    edges = set()
    for box in pin.boxes:
        if box[0] <= die[0]:
            edges.add('west')
        if box[2] >= die[2]:
            edges.add('east')
        if box[1] <= die[1]:
            edges.add('south')
        if box[3] >= die[3]:
            edges.add('north')
    return edges.pop() if len(edges) == 1 else ('corner' if edges else 'inside')


def centre(pin):
    xs = [box[0] + box[2] for box in pin.boxes]
    ys = [box[1] + box[3] for box in pin.boxes]
    return sum(xs) / (2 * len(xs)), sum(ys) / (2 * len(ys))


def bus_pins(layout, name):
    found = {}
    for pin in layout.design.pins.values():
        base, bit = bit_of(unescape(pin.name))
        if base == name and bit is not None:
            found[bit] = pin
    return found


def in_order(layout, name, axis, problems, expected=None):
    bits = bus_pins(layout, name)
    if not bits:
        problems.append(f'no {name} pins')
        return None
    if expected is not None and sorted(bits) != list(range(expected)):
        problems.append(f'{name} has {len(bits)} bits, not 0 to {expected - 1}')
    places = [centre(bits[bit])[axis] for bit in sorted(bits) if bits[bit].boxes]
    steps = [second - first for first, second in zip(places, places[1:])]
    if all(step > 0 for step in steps):
        return 1
    if all(step < 0 for step in steps):
        return -1
    problems.append(f'{name} out of bit order')
    return 0


def side_rule(level, name):
    base, _ = bit_of(name)
    if level == 'tile':
        return 'north' if base in ('out_data', 'out_pop') else 'south'
    if base.startswith('raw_n_'):
        return 'north'
    if base.startswith('raw_s_'):
        return 'south'
    if base == 'pass_out':
        return 'east'
    if base == 'pass_in' or base in ('clk', 'rst_n') or base.startswith(('mem_', 'meta_', 'apb_', 'scan_')):
        return 'west'
    return None


def check_pin_sides(report, level, layout):
    problems = []
    count = defaultdict(int)
    wrong = []
    for pin in layout.design.pins.values():
        if pin.use in ('POWER', 'GROUND'):
            continue
        name = unescape(pin.name)
        wanted = side_rule(level, name)
        edge = edge_of(layout, pin)
        count[edge] += 1
        if wanted is None:
            wrong.append(f'{name} has no rule')
        elif edge != wanted:
            wrong.append(f'{name} {edge}, not {wanted}')
    if wrong:
        problems.append(f'{len(wrong)} pins on the wrong edge: ' + listing(wrong))

    if level == 'tile':
        if in_order(layout, 'out_data', 0, problems, 160) == -1:
            problems.append('out_data runs east to west')
    else:
        directions = [in_order(layout, name, 1, problems, 1200) for name in ('pass_in', 'pass_out')]
        if all(directions) and directions[0] != directions[1]:
            problems.append('pass_in and pass_out run in opposite directions')
        tiles = {unescape(tile.name): layout.box(tile) for tile in layout.tiles()}
        for row in 'ns':
            bits = bus_pins(layout, f'raw_{row}_data')
            if sorted(bits) != list(range(1280)):
                problems.append(f'raw_{row}_data has {len(bits)} bits, not 0 to 1279')
            outside = []
            for bit, pin in sorted(bits.items()):
                box = tiles.get(f'u_tile_{row}{bit // 160}')
                if box is None:
                    outside.append(f'{unescape(pin.name)} (no tile u_tile_{row}{bit // 160})')
                elif pin.boxes and not box[0] <= centre(pin)[0] <= box[2]:
                    outside.append(unescape(pin.name))
            if outside:
                problems.append(f'{len(outside)} raw_{row}_data bits outside their tile: ' + listing(outside))
    figure = ', '.join(f'{edge} {number}' for edge, number in sorted(count.items()))
    if problems:
        figure += '; ' + '; '.join(problems)
    report.item('pin_sides', not problems, figure, 'edges and bit order of the interface document')


def check_orientation(report, level, layout):
    problems = []
    srams = layout.srams()
    tiles = layout.tiles()
    if level == 'tile':
        if layout.macros():
            problems.append('the tile holds macros')
    else:
        if len(srams) != SRAM_COUNT:
            problems.append(f'{len(srams)} SRAMs, not {SRAM_COUNT}')
        if len(tiles) != TILE_COUNT:
            problems.append(f'{len(tiles)} tiles, not {TILE_COUNT}')
    for sram in srams:
        if sram.orient not in SRAM_ORIENTATIONS:
            problems.append(f'{unescape(sram.name)} {sram.orient}')
    for tile in tiles:
        match = re.search(r'u_tile_([ns])\d+$', unescape(tile.name))
        if not match:
            problems.append(f'{unescape(tile.name)} is in neither row')
        elif tile.orient != TILE_ORIENTATIONS[match.group(1)]:
            problems.append(f'{unescape(tile.name)} {tile.orient}, not {TILE_ORIENTATIONS[match.group(1)]}')
    kinds = defaultdict(int)
    for macro in srams + tiles:
        kinds[macro.orient] += 1
    figure = f'{len(srams)} SRAMs, {len(tiles)} tiles'
    if kinds:
        figure += ' (' + ', '.join(f'{orient} {number}' for orient, number in sorted(kinds.items())) + ')'
    if problems:
        figure += '; ' + listing(problems)
    report.item('macro_orientation', not problems, figure,
                'SRAMs N, S, FN or FS; north tiles N, south tiles FS')


def check_outline(report, level, layout):
    die, core = layout.design.die, layout.core
    die_width, die_height = layout.um(die[2] - die[0]), layout.um(die[3] - die[1])
    core_width, core_height = layout.um(core[2] - core[0]), layout.um(core[3] - core[1])
    aspect = die_width / die_height
    figure = (f'die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, '
              f'aspect {aspect:.2f}:1')
    if level == 'tile':
        report.item('outline', True, figure)
        return
    low, high = TOP_ASPECT - TOP_ASPECT_TOLERANCE, TOP_ASPECT + TOP_ASPECT_TOLERANCE
    report.item('outline', low <= aspect <= high, figure, f'{low:g}:1 to {high:g}:1, long side east-west')


def check_layers(report, level, settings):
    if settings is None:
        raise Unreadable('no flow configuration')
    if settings.missing:
        raise Unreadable('missing include ' + ', '.join(settings.missing))
    found = {}
    for name in ('MIN_ROUTING_LAYER', 'MAX_ROUTING_LAYER'):
        value = settings.get(name)
        source = 'config'
        if value is None:
            platform = os.path.join(settings.get('FLOW_HOME') or os.environ.get('FLOW_HOME', ''),
                                    'platforms', settings.get('PLATFORM') or '', 'config.mk')
            with open(platform) as handle:
                match = re.search(rf'^\s*(?:export\s+)?{name}\s*\??=\s*(\S+)', handle.read(), re.M)
            if not match:
                raise Unreadable(f'{name} is set neither in the config nor in {platform}')
            value, source = match.group(1), 'platform default'
        match = re.fullmatch(r'M(\d+)', value.strip())
        if not match:
            raise Unreadable(f'{name} = {value} is no metal layer')
        found[name] = (int(match.group(1)), source)
    lowest, highest = found['MIN_ROUTING_LAYER'][0], found['MAX_ROUTING_LAYER'][0]
    top = LEVELS[level]['top_layer']
    sources = {source for _, source in found.values()}
    figure = f'M{lowest} to M{highest} ({", ".join(sorted(sources))})'
    report.item('routing_layers', 1 <= lowest <= highest <= top, figure, f'within M1 to M{top}')


def check_slvt(report, layout):
    cells = [component for component in layout.cells() if not layout.is_tap(component)]
    if not cells:
        raise Unreadable('no standard cells')
    slvt = sum(1 for component in cells if '_SL' in component.master)
    share = 100.0 * slvt / len(cells)
    report.item('slvt_share', share <= SLVT_MOST_PCT, f'{share:.1f}% ({slvt} of {len(cells)} cells)',
                f'at most {SLVT_MOST_PCT:g}%')


# scan

def synchronizers(sources):
    kinds = {'ddc_sync': set(), 'ddc_reset_sync': set()}
    files = sorted(found for pattern in sources for found in glob.glob(pattern))
    if not files:
        raise Unreadable('no RTL found for the synchronizer names: ' + ' '.join(sources))
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for kind, name in re.findall(r'\b(ddc_sync|ddc_reset_sync)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(', text, re.S):
            kinds[kind].add(name)
    return kinds


def under(name, instances, register=None):
    for instance in instances:
        pattern = rf'(^|\.){re.escape(instance)}\.' + (re.escape(register) + r'\b' if register else '')
        if re.search(pattern, name):
            return True
    return False


class Connectivity:
    def __init__(self, masters_of, nets, masters):
        self.master_of = masters_of
        self.nets = nets
        self.masters = masters
        self.pin_net = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, unescape(pin) if instance == 'PIN' else pin)] = net

    def port_net(self, port):
        return self.pin_net.get(('PIN', port))

    def outputs(self, instance):
        master = self.masters.get(self.master_of.get(instance))
        if master is None:
            raise Unreadable(f'master of {unescape(instance)} is in no LEF')
        return [pin for pin, direction in master.pins.items() if direction == 'OUTPUT']

    def stops(self, net):
        found = []
        queue, seen = [net], {net}
        while queue:
            for instance, pin in self.nets.get(queue.pop(), []):
                if instance == 'PIN':
                    if unescape(pin).startswith('scan_out['):
                        found.append(('port', unescape(pin)))
                    continue
                master = self.master_of.get(instance, '')
                if master == TILE_MASTER and unescape(pin).startswith('scan_in['):
                    found.append(('tile', instance, bit_of(unescape(pin))[1]))
                elif SCAN_FLOP.match(master) and pin == 'SI':
                    found.append(('flop', instance))
                elif PASS_THROUGH.match(master) and pin in PASS_THROUGH_INPUTS:
                    for output in self.outputs(instance):
                        following = self.pin_net.get((instance, output))
                        if following and following not in seen:
                            seen.add(following)
                            queue.append(following)
        return found


def trace(connectivity, index):
    net = start = connectivity.port_net(f'scan_in[{index}]')
    if net is None:
        return None, 'scan_in has no net'
    flops, tiles, visited = [], [], set()
    while True:
        stops = connectivity.stops(net)
        onward = [stop for stop in stops if stop[0] != 'port']
        ports = [stop[1] for stop in stops if stop[0] == 'port']
        if len(onward) > 1 or (onward and ports):
            return None, f'branches after {len(flops)} flops'
        if ports:
            if ports != [f'scan_out[{index}]']:
                return (flops, tiles), f'ends at {ports[0]}'
            return (flops, tiles), None
        if not onward:
            if net == start:
                return (flops, tiles), 'not stitched'
            last = unescape(flops[-1]) if flops else f'{unescape(tiles[-1][0])} scan_out[{tiles[-1][1]}]'
            return (flops, tiles), f'open after {last}'
        stop = onward[0]
        if stop[1] in visited and stop[0] == 'flop':
            return None, 'loops'
        if stop[0] == 'flop':
            visited.add(stop[1])
            flops.append(stop[1])
            outputs = [connectivity.pin_net.get((stop[1], pin)) for pin in connectivity.outputs(stop[1])]
            outputs = [output for output in outputs if output]
            if len(outputs) != 1:
                return None, f'{unescape(stop[1])} drives {len(outputs)} nets'
            net = outputs[0]
        else:
            tiles.append((stop[1], stop[2]))
            net = connectivity.pin_net.get((stop[1], f'scan_out[{stop[2]}]'))
            if net is None:
                return None, f'scan_out[{stop[2]}] of {unescape(stop[1])} is open'


def tile_chain_lengths(connectivity):
    lengths = {}
    for index in range(LEVELS['tile']['chains']):
        result, problem = trace(connectivity, index)
        lengths[index] = len(result[0]) if result and problem is None else None
    return lengths


def check_scan(report, level, layout, connectivity, sources, tile_lengths):
    chains = LEVELS[level]['chains']
    kinds = synchronizers(sources)
    flops = [name for name, master in connectivity.master_of.items() if FLOP.match(master)]
    resets = [name for name in flops if under(unescape(name), kinds['ddc_reset_sync'])]
    plain = [name for name in flops if not SCAN_FLOP.match(connectivity.master_of[name]) and name not in resets]
    scan = [name for name in flops if SCAN_FLOP.match(connectivity.master_of[name])]

    results = {index: trace(connectivity, index) for index in range(chains)}
    stitched = any(result and (result[0] or problem is None) for result, problem in results.values())

    on_chains = set()
    for result, _ in results.values():
        if result:
            on_chains.update(result[0])
    figure = f'{len(scan)} of {len(flops) - len(resets)} flops are scan flops'
    if resets:
        figure += f' ({len(resets)} reset-synchronizer flops with asynchronous reset left out)'
    problems = []
    if plain:
        problems.append(f'{len(plain)} without scan: ' + listing(unescape(name) for name in sorted(plain)))
    loose = [name for name in scan if name not in on_chains]
    if stitched:
        figure += f', {len(scan) - len(loose)} on chains'
        if loose:
            problems.append(f'{len(loose)} scan flops on no chain: ' + listing(unescape(name) for name in sorted(loose)))
    report.item('scan_flops', not problems and stitched, figure + ('; ' + '; '.join(problems) if problems else ''),
                'every flip-flop a scan flip-flop on a chain' if stitched else 'chains not stitched')

    if not stitched:
        report.item('scan_chains', False, f'chains not stitched (no scan flip-flop of the level reached from scan_in[0] to scan_in[{chains - 1}])',
                    f'{chains} chains')
        return
    first_stages = kinds['ddc_sync'] | kinds['ddc_reset_sync']
    for index in range(chains):
        result, problem = results[index]
        name = f'scan_chain[{index}]'
        if result is None:
            report.item(name, False, problem, f'scan_in[{index}] to scan_out[{index}]')
            continue
        flops_on, tiles = result
        length = len(flops_on)
        parts = [f'{length} flops']
        if level == 'top':
            expected = [(f'u_tile_{"ns"[index // 16]}{index // 2 % 8}', index % 2)]
            through = [(unescape(tile), chain) for tile, chain in tiles]
            for tile, chain in tiles:
                if tile_lengths.get(chain) is None:
                    problem = problem or 'tile chain length unknown (no --tile-def)'
                else:
                    length += tile_lengths[chain]
            parts = [f'{length} flops', f'{len(flops_on)} in the top'] + [f'{tile} chain {chain}' for tile, chain in through]
            if through != expected and problem is None:
                problem = f'runs through {through or "no tile"}, not {expected[0][0]} chain {expected[0][1]}'
        if problem is None and flops_on and under(unescape(flops_on[-1]), first_stages, SYNC_FIRST_STAGE):
            problem = f'ends on synchronizer first stage {unescape(flops_on[-1])}'
        figure = ', '.join(parts)
        report.item(name, problem is None, figure + (f'; {problem}' if problem else ''),
                    f'scan_in[{index}] to scan_out[{index}]')


# inputs

def load_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        read_lef(path, masters, sites)
    return masters, sites


def tile_area_from(args, masters, sites):
    if args.tile_def:
        layout = Layout(read_def(args.tile_def), masters, sites)
        connectivity = Connectivity({name: component.master for name, component in layout.design.components.items()},
                                    layout.design.nets, masters)
        return layout.cell_area(), tile_chain_lengths(connectivity)
    if args.tile_netlist:
        instances, nets = read_netlist(args.tile_netlist)
        area = 0.0
        for name, master in instances.items():
            if master not in masters:
                raise Unreadable(f'master {master} of the tile netlist is in no LEF')
            if masters[master].kind.split()[:2] != ['CORE', 'SPACER']:
                area += masters[master].area()
        return area, tile_chain_lengths(Connectivity(instances, nets, masters))
    return None, {}


def main():
    parser = argparse.ArgumentParser(description='floorplan and scan targets of a placed or routed level')
    parser.add_argument('--level', choices=sorted(LEVELS), required=True)
    parser.add_argument('--def', dest='def_file', required=True, help='placed or routed DEF of the level')
    parser.add_argument('--config', required=True, help='the flow configuration (config.mk)')
    parser.add_argument('--netlist', help='netlist of the level for the scan chains (default: the DEF nets)')
    parser.add_argument('--tile-def', help='top: the tile placed DEF, for its cell area and chain lengths')
    parser.add_argument('--tile-netlist', help='top: the tile netlist, instead of --tile-def')
    parser.add_argument('--lef', action='append', default=[], help='more LEF files')
    parser.add_argument('--rtl', action='append', default=[], help='RTL files naming the synchronizers (default rtl/*.sv)')
    parser.add_argument('--var', action='append', default=[], help='NAME=VALUE given to the make configuration')
    parser.add_argument('--flow-home', default=os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
    parser.add_argument('--pending', default='signoff/pending', help='listed misses, which print OPEN and do not fail')
    args = parser.parse_args()

    report = Report(args.level, read_pending(args.pending))
    root = os.getcwd()
    overrides = {'FLOW_HOME': args.flow_home}
    for assignment in args.var:
        name, _, value = assignment.partition('=')
        overrides[name] = value

    # configuration and libraries
    settings = None
    files = []
    problems = []
    try:
        settings = Settings(args.config, overrides, root)
        if settings.missing:
            problems.append('missing include ' + ', '.join(settings.missing))
    except Unreadable as error:
        problems.append(str(error))
    platform = settings.get('PLATFORM') if settings else None
    platform_lef = os.path.join(args.flow_home, 'platforms', platform or 'asap7', 'lef')
    files += sorted(glob.glob(os.path.join(platform_lef, '*_tech_*.lef')))
    files += sorted(glob.glob(os.path.join(platform_lef, 'asap7sc7p5t_*.lef')))
    if len(files) < 2:
        problems.append(f'no technology or cell LEF in {platform_lef}')
    if settings:
        try:
            files += (settings.get('ADDITIONAL_LEFS') or '').split()
        except Unreadable as error:
            problems.append(str(error))
    files += args.lef
    for path in files:
        if not os.path.isfile(path):
            problems.append(f'missing {path}')
    masters, sites = {}, {}
    try:
        masters, sites = load_lefs([path for path in files if os.path.isfile(path)])
    except (Unreadable, OSError, ValueError) as error:
        problems.append(str(error))

    layout = None
    try:
        design = read_def(args.def_file)
        if design.name != LEVELS[args.level]['design']:
            problems.append(f'the DEF is of {design.name}, not {LEVELS[args.level]["design"]}')
        layout = Layout(design, masters, sites)
        if layout.missing:
            problems.append('masters in no LEF: ' + listing(layout.missing))
    except (Unreadable, OSError) as error:
        problems.append(str(error))

    tile_area, tile_lengths = None, {}
    if args.level == 'top':
        try:
            tile_area, tile_lengths = tile_area_from(args, masters, sites)
            if tile_area is None:
                problems.append('no --tile-def or --tile-netlist')
        except (Unreadable, OSError) as error:
            problems.append(f'tile: {error}')

    report.item('inputs', not problems, f'{args.def_file}, {len(files)} LEF files' +
                ('; ' + '; '.join(problems) if problems else ''), 'every input readable')

    report.run('routing_layers', check_layers, args.level, settings)
    if layout is None:
        for name in ('utilization', 'keepouts', 'channels', 'pin_sides', 'macro_orientation', 'outline',
                     'slvt_share', 'scan_flops'):
            report.item(name, False, 'cannot evaluate: the DEF was not read')
        sys.exit(1)

    report.run('outline', check_outline, args.level, layout)
    report.run('utilization', check_utilization, args.level, layout, tile_area)
    report.run('keepouts', check_keepouts, args.level, layout)
    report.run('channels', check_channels, args.level, layout)
    report.run('macro_orientation', check_orientation, args.level, layout)
    report.run('pin_sides', check_pin_sides, args.level, layout)
    report.run('slvt_share', check_slvt, layout)

    try:
        if args.netlist:
            instances, nets = read_netlist(args.netlist)
            connectivity = Connectivity(instances, nets, masters)
        else:
            if 'NETS' not in layout.design.sections:
                raise Unreadable('the DEF has no NETS section')
            connectivity = Connectivity({name: component.master for name, component in layout.design.components.items()},
                                        layout.design.nets, masters)
        report.run('scan_flops', check_scan, args.level, layout, connectivity, args.rtl or ['rtl/*.sv'], tile_lengths)
    except (Unreadable, OSError) as error:
        report.item('scan_flops', False, f'cannot evaluate: {error}')

    sys.exit(1 if report.failed else 0)


if __name__ == '__main__':
    main()
