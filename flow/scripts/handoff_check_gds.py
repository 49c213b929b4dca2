import re
import sys

import pya

failures = []
layout = pya.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    failures.append(f"top cells {tops}, expected {design} alone")
top = layout.cell(design)
if top is None:
    print(f"HANDOFF GDS FAIL for {design}: no cell {design}")
    sys.exit(1)

# blocks placed in the top, each with a layout of its own
counts = dict(entry.split(":") for entry in blocks.split())
for name, count in counts.items():
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"no cell {name}")
        continue
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"{name}: placed {placed} times, {shapes} shapes, {cell.child_instances()} instances, "
          f"bounding box {cell.dbbox()}")
    if placed != int(count):
        failures.append(f"{name} placed {placed} times, expected {count}")
    if cell.is_empty() or cell.child_instances() == 0:
        failures.append(f"{name} is empty")

# cells without a layout, beside those known to have none
allowed = re.compile(allow_empty) if allow_empty else None
for cell in layout.each_cell():
    if cell.is_empty() and cell.name not in counts:
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"note: {cell.name} has no layout of its own")
        else:
            failures.append(f"{cell.name} is empty")

print(f"{design}: bounding box {top.dbbox()}, {layout.cells()} cells")
for failure in failures:
    print(f"FAIL {failure}")
print(f"HANDOFF GDS {'FAIL' if failures else 'PASS'} for {design}")
sys.exit(1 if failures else 0)
