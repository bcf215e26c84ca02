import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="read a hand-off GDS back and check its top and block cells")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--instances", type=int, required=True)
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"FAIL {args.gds} does not read: {error}")
    sys.exit(1)

failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    failures.append(f"top cells {', '.join(tops) or 'none'}, not {args.top} alone")

top = layout.cell(args.top)
block = layout.cell(args.block)
placed = 0
if block is None:
    failures.append(f"no cell {args.block}")
elif top is not None:
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == block.cell_index())
    if placed != args.instances:
        failures.append(f"{placed} instances of {args.block} in {args.top}, not {args.instances}")
if block is not None and block.bbox().empty():
    failures.append(f"{args.block} is empty")

if top is not None:
    box = top.dbbox()
    print(f"readback {args.gds}: top {args.top} {box.width():.2f} x {box.height():.2f} um, "
          f"{layout.cells()} cells, {placed} of {args.block}, {len(list(layout.layer_indexes()))} layers")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"PASS {args.gds} opens with {args.top} on top and {args.block} placed {placed} times")
