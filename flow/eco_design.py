"""Write the design description of the patched sources: the RTL and bench files of the copy in the build folder,
with every other entry as the released design has it."""

import json
import os
import sys

released, copy = sys.argv[1], sys.argv[2]
design = json.load(open(released))


def patched(path):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


design['files'] = [patched(path) for path in design['files']]
design['inc'] = [patched(path) for path in design['inc']]
design['bench']['files'] = [patched(path) for path in design['bench']['files']]
design['bench']['inc'] = [patched(path) for path in design['bench']['inc']]
json.dump(design, sys.stdout, indent=2)
print()
