"""Compare the outline and pins of two abstracts of the block."""

import re
import sys


def read_abstract(path):
    text = open(path).read()
    size = re.search(r'^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;', text, re.MULTILINE)
    pins = {}
    for found in re.finditer(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', text, re.MULTILINE | re.DOTALL):
        name, body = found.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        direction = re.search(r'DIRECTION\s+(\w+)', body)
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    return (size.groups() if size else None), pins


def main():
    released, candidate = sys.argv[1], sys.argv[2]
    released_size, released_pins = read_abstract(released)
    size, pins = read_abstract(candidate)
    failures = []
    if released_size is None or size is None:
        failures.append('an abstract gives no SIZE')
    elif released_size != size:
        failures.append(f'outline {size[0]} x {size[1]} um, released {released_size[0]} x {released_size[1]} um')
    if not released_pins or not pins:
        failures.append('an abstract has no pins')
    for name in sorted(set(released_pins) | set(pins)):
        if name not in pins:
            failures.append(f'pin {name} is missing')
        elif name not in released_pins:
            failures.append(f'pin {name} is new')
        elif pins[name] != released_pins[name]:
            failures.append(f'pin {name} differs in direction or shapes')
    for failure in failures:
        print(f'ABSTRACT FAIL {failure}')
    if failures:
        return 1
    print(f'ABSTRACT PASS outline {size[0]} x {size[1]} um and {len(pins)} pins equal to {released}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
