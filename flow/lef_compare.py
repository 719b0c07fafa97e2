import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class AbstractError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shape = None
        self.ports = []
        self.free_ports = False   # supply straps that follow the grid of the outline

    def header(self):
        return (self.direction, self.use, self.shape)

    def port_shapes(self):
        return sorted(tuple(sorted(port)) for port in self.ports)


class Abstract:
    def __init__(self):
        self.release = None
        self.commit = None
        self.derived_from = None
        self.macro = None
        self.macro_class = None
        self.origin = (Decimal(0), Decimal(0))
        self.size = None
        self.pins = []
        self.obstruction = []

    def pin_map(self):
        return {pin.name: pin for pin in self.pins}


def number(word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise AbstractError(f'{word!r} is not a number') from None
    if not value.is_finite():
        raise AbstractError(f'{word!r} is not a number')
    return value


def text_of(value):
    return format(value.normalize(), 'f')


def rectangle(layer, words):
    if layer is None:
        raise AbstractError('RECT before any LAYER')
    if len(words) != 4:
        raise AbstractError(f'RECT {" ".join(words)} does not hold two corners')
    x1, y1, x2, y2 = (number(word) for word in words)
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# LEF READER
# Only the statements that a block abstract holds are accepted. Anything else stops the reading, so a shape
# written as a polygon or a via is never left out of the comparison unseen.

class LefReader:
    def __init__(self, text):
        text = re.sub(r'#[^\n]*', '', text)
        self.tokens = re.findall(r';|[^\s;]+', text)
        self.position = 0

    def next(self):
        if self.position >= len(self.tokens):
            raise AbstractError('the file ends before END LIBRARY')
        token = self.tokens[self.position]
        self.position += 1
        return token

    def at_end(self):
        return self.position >= len(self.tokens)

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ';':
                return words
            words.append(token)

    def expect_end(self, name):
        found = self.next()
        if found != name:
            raise AbstractError(f'END {found} closes {name}')

    def read(self):
        abstract = Abstract()
        finished = False
        while not finished:
            keyword = self.next()
            if keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE'):
                self.statement()
            elif keyword == 'UNITS':
                self.units()
            elif keyword == 'MACRO':
                if abstract.macro is not None:
                    raise AbstractError(f'a second MACRO after {abstract.macro}')
                self.macro(abstract)
            elif keyword == 'END':
                self.expect_end('LIBRARY')
                finished = True
            else:
                raise AbstractError(f'unexpected {keyword} outside the macro')
        if not self.at_end():
            raise AbstractError(f'{self.next()} after END LIBRARY')
        if abstract.macro is None:
            raise AbstractError('no MACRO')
        if abstract.size is None:
            raise AbstractError(f'MACRO {abstract.macro} gives no SIZE')
        if not abstract.pins:
            raise AbstractError(f'MACRO {abstract.macro} has no pins')
        return abstract

    def units(self):
        while True:
            keyword = self.next()
            if keyword == 'END':
                self.expect_end('UNITS')
                return
            self.statement()

    def macro(self, abstract):
        abstract.macro = self.next()
        names = set()
        while True:
            keyword = self.next()
            if keyword == 'END':
                self.expect_end(abstract.macro)
                return
            if keyword == 'CLASS':
                abstract.macro_class = ' '.join(self.statement())
            elif keyword == 'ORIGIN':
                words = self.statement()
                if len(words) != 2:
                    raise AbstractError(f'ORIGIN {" ".join(words)}')
                abstract.origin = (number(words[0]), number(words[1]))
            elif keyword == 'SIZE':
                words = self.statement()
                if len(words) != 3 or words[1] != 'BY':
                    raise AbstractError(f'SIZE {" ".join(words)}')
                abstract.size = (number(words[0]), number(words[2]))
            elif keyword in ('FOREIGN', 'SYMMETRY', 'SITE'):
                self.statement()
            elif keyword == 'PIN':
                pin = self.pin()
                if pin.name in names:
                    raise AbstractError(f'pin {pin.name} is given twice')
                names.add(pin.name)
                abstract.pins.append(pin)
            elif keyword == 'OBS':
                abstract.obstruction.extend(self.shapes())
                abstract.obstruction.sort()
            else:
                raise AbstractError(f'unexpected {keyword} in MACRO {abstract.macro}')

    def pin(self):
        pin = Pin(self.next())
        while True:
            keyword = self.next()
            if keyword == 'END':
                self.expect_end(pin.name)
                break
            if keyword in ('DIRECTION', 'USE', 'SHAPE'):
                words = self.statement()
                if len(words) != 1:
                    raise AbstractError(f'pin {pin.name}: {keyword} {" ".join(words)}')
                setattr(pin, keyword.lower(), words[0])
            elif keyword.startswith('ANTENNA'):
                self.statement()
            elif keyword == 'PORT':
                pin.ports.append(self.shapes())
            else:
                raise AbstractError(f'unexpected {keyword} in pin {pin.name}')
        if not pin.ports or not all(pin.ports):
            raise AbstractError(f'pin {pin.name} has a PORT without shapes')
        return pin

    def shapes(self):
        shapes = []
        layer = None
        while True:
            keyword = self.next()
            if keyword == 'END':
                return shapes
            words = self.statement()
            if keyword == 'LAYER':
                if not words:
                    raise AbstractError('LAYER without a name')
                layer = words[0]
            elif keyword == 'RECT':
                shapes.append(rectangle(layer, words))
            else:
                raise AbstractError(f'unexpected {keyword} {" ".join(words)} among shapes')


def read_lef(text):
    return LefReader(text).read()


# REFERENCE TABLE

def write_reference(abstract, release, commit, generator, source=None):
    if source is None:
        header = f'# Generated by {generator} from the LEF abstract of release {release} (commit {commit}). Do not edit.'
        release_line = f'release {release} commit {commit}'
    else:
        header = f'# Generated by {generator} from {source}. Do not edit.'
        release_line = f'release {release} from {abstract.derived_from} commit {commit}'
    lines = [
        header,
        release_line,
        f'macro {abstract.macro}',
        f'class {abstract.macro_class}',
        f'origin {text_of(abstract.origin[0])} {text_of(abstract.origin[1])}',
        f'size {text_of(abstract.size[0])} {text_of(abstract.size[1])}',
    ]
    for pin in abstract.pins:
        fields = [('direction', pin.direction), ('use', pin.use), ('shape', pin.shape),
                  ('ports', 'free' if pin.free_ports else None)]
        lines.append(' '.join([f'pin {pin.name}'] + [f'{key} {value}' for key, value in fields if value is not None]))
        for port in pin.ports:
            lines.append('  port')
            lines.extend(f'    {shape_text(shape)}' for shape in port)
    lines.append('obstruction')
    lines.extend(f'  {shape_text(shape)}' for shape in abstract.obstruction)
    return '\n'.join(lines) + '\n'


def shape_text(shape):
    return ' '.join([shape[0]] + [text_of(value) for value in shape[1:]])


def read_reference(text):
    abstract = Abstract()
    pin = None
    port = None
    in_obstruction = False
    for number_of_line, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        try:
            keyword = words[0]
            if keyword == 'release' and len(words) == 4 and words[2] == 'commit':
                abstract.release, abstract.commit = words[1], words[3]
            elif keyword == 'release' and len(words) == 6 and words[2] == 'from' and words[4] == 'commit':
                abstract.release, abstract.derived_from, abstract.commit = words[1], words[3], words[5]
            elif keyword == 'macro' and len(words) == 2:
                abstract.macro = words[1]
            elif keyword == 'class':
                abstract.macro_class = ' '.join(words[1:])
            elif keyword == 'origin' and len(words) == 3:
                abstract.origin = (number(words[1]), number(words[2]))
            elif keyword == 'size' and len(words) == 3:
                abstract.size = (number(words[1]), number(words[2]))
            elif keyword == 'pin' and len(words) % 2 == 0:
                fields = dict(zip(words[2::2], words[3::2]))
                if not set(fields) <= {'direction', 'use', 'shape', 'ports'} or len(fields) != len(words) // 2 - 1:
                    raise AbstractError('a pin line gives only direction, use, shape and ports, each once')
                if fields.get('ports', 'free') != 'free':
                    raise AbstractError('ports can only be free')
                pin = Pin(words[1])
                pin.direction = fields.get('direction')
                pin.use = fields.get('use')
                pin.shape = fields.get('shape')
                pin.free_ports = 'ports' in fields
                abstract.pins.append(pin)
                port = None
                in_obstruction = False
            elif keyword == 'port' and len(words) == 1 and pin is not None and not pin.free_ports:
                port = []
                pin.ports.append(port)
            elif keyword == 'obstruction' and len(words) == 1:
                in_obstruction = True
                pin = None
                port = None
            elif len(words) == 5 and in_obstruction:
                abstract.obstruction.append(rectangle(words[0], words[1:]))
            elif len(words) == 5 and port is not None:
                port.append(rectangle(words[0], words[1:]))
            else:
                raise AbstractError('unexpected line')
        except AbstractError as error:
            raise AbstractError(f'line {number_of_line}: {error}: {line.strip()}') from None
    if abstract.release is None or abstract.macro is None or abstract.size is None or not abstract.pins:
        raise AbstractError('the table lacks its release, macro, size or pins')
    names = [pin.name for pin in abstract.pins]
    if len(set(names)) != len(names):
        raise AbstractError('a pin is given twice')
    if not all(pin.free_ports or (pin.ports and all(pin.ports)) for pin in abstract.pins):
        raise AbstractError('a pin has no shapes')
    abstract.obstruction.sort()
    return abstract


# DERIVED TABLE
# A release whose outline grows keeps every signal pin's edge, order and place along the edge: pins on the north
# edge move up with it, and the rest stay. Supply straps follow the power grid of the new core, so the derived table
# gives their names, direction and order but not their places. Obstructions cover the new outline.

def derive_reference(source, release, width, height):
    old_width, old_height = source.size
    rise = height - old_height
    derived = Abstract()
    derived.release = release
    derived.derived_from = source.release
    derived.commit = source.commit
    derived.macro = source.macro
    derived.macro_class = source.macro_class
    derived.origin = source.origin
    derived.size = (width, height)
    for pin in source.pins:
        new = Pin(pin.name)
        new.direction, new.use, new.shape = pin.direction, pin.use, pin.shape
        if pin.use in ('POWER', 'GROUND'):
            new.free_ports = True
        for port in pin.ports:
            if new.free_ports:
                break
            shapes = []
            for layer, x1, y1, x2, y2 in port:
                if max(x1, x2) == old_width:
                    raise AbstractError(f'pin {pin.name} stands on the east edge, which has no rule')
                if max(y1, y2) == old_height:
                    y1, y2 = y1 + rise, y2 + rise
                shapes.append((layer, x1, y1, x2, y2))
            new.ports.append(shapes)
        derived.pins.append(new)
    for layer, x1, y1, x2, y2 in source.obstruction:
        if (x1, y1, x2, y2) != (Decimal(0), Decimal(0), old_width, old_height):
            raise AbstractError(f'obstruction {layer} does not cover the outline')
        derived.obstruction.append((layer, Decimal(0), Decimal(0), width, height))
    return derived


# COMPARISON

def compare(reference, candidate):
    differences = []
    if candidate.macro != reference.macro:
        differences.append(f'macro {candidate.macro}, released {reference.macro}')
    if candidate.macro_class != reference.macro_class:
        differences.append(f'class {candidate.macro_class}, released {reference.macro_class}')
    if candidate.origin != reference.origin or candidate.size != reference.size:
        differences.append(f'outline {outline_text(candidate)}, released {outline_text(reference)}')

    released_pins = reference.pin_map()
    pins = candidate.pin_map()
    for name in released_pins:
        if name not in pins:
            differences.append(f'pin {name} is missing')
    for name in pins:
        if name not in released_pins:
            differences.append(f'pin {name} is new')

    for name, released in released_pins.items():
        pin = pins.get(name)
        if pin is None:
            continue
        if pin.header() != released.header():
            differences.append(f'pin {name} direction, use or shape {header_text(pin)}, '
                               f'released {header_text(released)}')
        if not released.free_ports and pin.port_shapes() != released.port_shapes():
            differences.append(f'pin {name} shapes differ: {shape_difference(released, pin)}')

    released_order = [name for name in released_pins if name in pins]
    order = [name for name in pins if name in released_pins]
    if order != released_order:
        position = next(index for index, (name, released) in enumerate(zip(order, released_order)) if name != released)
        differences.append(f'pin order differs from position {position + 1}: {order[position]} where release '
                           f'{reference.release} has {released_order[position]}')

    if candidate.obstruction != reference.obstruction:
        differences.append('obstructions differ')
    return differences


def outline_text(abstract):
    origin = ' '.join(text_of(value) for value in abstract.origin)
    return f'{text_of(abstract.size[0])} x {text_of(abstract.size[1])} um at origin {origin}'


def header_text(pin):
    return '/'.join(str(field) for field in pin.header() if field is not None)


def shape_difference(released, pin):
    released_shapes = {shape for port in released.ports for shape in port}
    shapes = {shape for port in pin.ports for shape in port}
    parts = [f'{shape_text(shape)} missing' for shape in sorted(released_shapes - shapes)[:3]]
    parts += [f'{shape_text(shape)} new' for shape in sorted(shapes - released_shapes)[:3]]
    if not parts:
        parts.append('same rectangles grouped into other ports')
    return ', '.join(parts)


# COMMAND

def main():
    parser = argparse.ArgumentParser(description='Compare a LEF abstract with the table of a released boundary.')
    parser.add_argument('reference', help='table of the released outline and pins')
    parser.add_argument('lef', nargs='?', help='LEF abstract of the block')
    parser.add_argument('--write', metavar='RELEASE', help='write the table from the LEF of this release instead')
    parser.add_argument('--commit', help='commit of the release that built the LEF, with --write')
    parser.add_argument('--derive', metavar='RELEASE', help='write the table of this release from an earlier table')
    parser.add_argument('--source', help='the earlier table, with --derive')
    parser.add_argument('--size', nargs=2, metavar=('WIDTH', 'HEIGHT'), help='the new outline in um, with --derive')
    arguments = parser.parse_args()

    if arguments.derive:
        if not arguments.source or not arguments.size:
            parser.error('--derive needs --source and --size')
        try:
            source = read_reference(open(arguments.source).read())
            derived = derive_reference(source, arguments.derive, *(number(value) for value in arguments.size))
        except (OSError, AbstractError) as error:
            print(f'ABSTRACT FAIL cannot derive from {arguments.source}: {error}')
            return 1
        generator = (f'flow/lef_compare.py --derive {arguments.derive} --source {arguments.source} '
                     f'--size {" ".join(arguments.size)}')
        with open(arguments.reference, 'w') as output:
            output.write(write_reference(derived, arguments.derive, source.commit, generator,
                                         f'the table of release {source.release} with the outline '
                                         f'{outline_text(derived)}'))
        print(f'ABSTRACT TABLE {arguments.reference}: {len(derived.pins)} pins of release {arguments.derive}')
        return 0
    if not arguments.lef:
        parser.error('give the LEF abstract to compare')

    if arguments.write:
        if not arguments.commit:
            parser.error('--write needs --commit')
        try:
            abstract = read_lef(open(arguments.lef).read())
        except (OSError, AbstractError) as error:
            print(f'ABSTRACT FAIL cannot read {arguments.lef}: {error}')
            return 1
        with open(arguments.reference, 'w') as output:
            output.write(write_reference(abstract, arguments.write, arguments.commit, 'flow/lef_compare.py --write'))
        print(f'ABSTRACT TABLE {arguments.reference}: {len(abstract.pins)} pins of release {arguments.write}')
        return 0

    try:
        reference = read_reference(open(arguments.reference).read())
    except (OSError, AbstractError) as error:
        print(f'ABSTRACT FAIL cannot read {arguments.reference}: {error}')
        return 1
    try:
        candidate = read_lef(open(arguments.lef).read())
    except (OSError, AbstractError) as error:
        print(f'ABSTRACT FAIL cannot read {arguments.lef}: {error}')
        return 1

    differences = compare(reference, candidate)
    release = f'release {reference.release} (commit {reference.commit})'
    if reference.derived_from:
        release = (f'release {reference.release}, release {reference.derived_from}\'s table (commit '
                   f'{reference.commit}) with its outline')
    for difference in differences:
        print(f'ABSTRACT DIFFERENCE {difference}')
    if differences:
        count = f'{len(differences)} difference' + ('s' if len(differences) > 1 else '')
        print(f'ABSTRACT FAIL {arguments.lef}: {count} from {release}')
        return 1
    free = sum(1 for pin in reference.pins if pin.free_ports)
    if free:
        print(f'ABSTRACT NOTE {free} supply pins compared by name, direction, use and order only')
    print(f'ABSTRACT PASS {arguments.lef}: outline {outline_text(candidate)}, {len(candidate.pins)} pins with '
          f'their shapes and order, equal to {release}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
