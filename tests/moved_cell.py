"""Writes a copy of a GDS with one standard cell instance of the top cell moved along its row."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--top", required=True)
parser.add_argument("--master", default="sky130_fd_sc_hd__nand2_1")
parser.add_argument("--sites", type=int, default=3)
parser.add_argument("--site-width", type=float, default=0.46)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"no cell {arguments.top} in {arguments.gds}")

# The instance is chosen by name, so that every run moves the same one.
candidates = []
for instance in top.each_inst():
    if instance.cell.name == arguments.master:
        candidates.append((str(instance.property(1)), instance.cell_inst.trans.disp.x, instance.cell_inst.trans.disp.y,
                           instance))
if not candidates:
    sys.exit(f"no instance of {arguments.master} in {arguments.top}")
name, x, y, instance = min(candidates, key=lambda candidate: candidate[:3])

shift = round(arguments.sites * arguments.site_width / layout.dbu)
instance.transform(db.Trans(shift, 0))
layout.write(arguments.out)
print(f"moved {name} ({arguments.master}) from ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um by "
      f"{shift * layout.dbu:.3f} um, {arguments.sites} sites, into {arguments.out}")
