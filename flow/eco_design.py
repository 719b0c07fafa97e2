"""Write the design description of the patched sources: the RTL and bench files of the copy in the build folder,
the bench runs of the released design and those of the change's own test list, if one is given, and every other
entry as the released design has it."""

import json
import os
import sys

released, copy = sys.argv[1], sys.argv[2]
change_tests = sys.argv[3] if len(sys.argv) > 3 else None
design = json.load(open(released))


def patched(path):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


design['files'] = [patched(path) for path in design['files']]
design['inc'] = [patched(path) for path in design['inc']]
design['bench']['files'] = [patched(path) for path in design['bench']['files']]
design['bench']['inc'] = [patched(path) for path in design['bench']['inc']]
if change_tests:
    with open(change_tests) as handle:
        design['bench']['plusargs'] += [line.strip() for line in handle if line.strip()]
json.dump(design, sys.stdout, indent=2)
print()
