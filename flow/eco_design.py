"""Write the design description of the patched sources: the RTL and bench files of the copy in the build folder,
the bench runs of the released design with the change's own tests, if a list is given, and every other entry as
the released design has it. The sign-off takes at most twelve runs, so each listed test joins the released run
with its seed, after that run's own tests."""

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
    runs = design['bench']['plusargs']
    with open(change_tests) as handle:
        for line in handle:
            words = dict(word.split('=', 1) for word in line.split() if '=' in word)
            if not words:
                continue
            if set(words) != {'+test', '+seed'}:
                sys.exit(f"eco_design: {change_tests}: a line needs +test= and +seed= alone: {line.strip()}")
            hosts = [index for index, run in enumerate(runs) if f"+seed={words['+seed']}" in run.split()]
            if len(hosts) != 1:
                sys.exit(f"eco_design: {change_tests}: no single released run with +seed={words['+seed']}")
            parts = runs[hosts[0]].split()
            parts = [part + ',' + words['+test'] if part.startswith('+test=') else part for part in parts]
            runs[hosts[0]] = ' '.join(parts)
json.dump(design, sys.stdout, indent=2)
print()
