# Merged top GDS: the partition cell must carry the partition's own layout
#
# Run as: klayout -zz -r flow/handoff/check_gds.py -rd top=TOP.gds -rd partition=PARTITION.gds
#   -rd cell=NAME -rd count=N -rd empty="CELL ..."

import re

import pya


# KLayout ends with exit code 0 on SystemExit, so faults are raised instead.
def fail(message):
    raise RuntimeError(f"gds check: {message}")


for name in ("top", "partition", "cell", "count"):
    if name not in globals() or not globals()[name].strip():
        fail(f"-rd {name}=... is missing")
allowed_empty = set(globals().get("empty", "").split())


def shape_count(layout, cell):
    total = 0
    for layer in layout.layer_indexes():
        total += cell.shapes(layer).size()
    return total


# The merge renames the partition's copies of the kit cells that the top
# uses too (AND2x2_ASAP7_75t_R$1), so names are compared without that suffix.
def children(cell):
    names = {}
    for instance in cell.each_inst():
        name = re.sub(r"\$\d+$", "", instance.cell.name)
        names[name] = names.get(name, 0) + 1
    return names


merged = pya.Layout()
merged.read(top)
tops = merged.top_cells()
if len(tops) != 1:
    fail(f"{top} has {len(tops)} top cells")
top_cell = tops[0]

own = pya.Layout()
own.read(partition)
if own.cell(cell) is None:
    fail(f"{partition} holds no cell {cell}")
reference = own.cell(cell)

# The partition cell must be placed the expected number of times and hold
# what the partition's own GDS holds, not an empty reference.
placed = merged.cell(cell)
if placed is None:
    fail(f"{top} holds no cell {cell}")
references = sum(1 for instance in top_cell.each_inst() if instance.cell.name == cell)
if references != int(count):
    fail(f"{top_cell.name} places {cell} {references} times, not {count}")
if placed.is_empty() or placed.bbox().empty():
    fail(f"{cell} in {top} is empty")

placed_shapes = shape_count(merged, placed)
reference_shapes = shape_count(own, reference)
if placed_shapes != reference_shapes:
    fail(f"{cell} holds {placed_shapes} shapes of its own in {top}, {reference_shapes} in {partition}")
placed_children = children(placed)
reference_children = children(reference)
if placed_children != reference_children:
    fail(f"{cell} places other cells in {top} than in {partition}")
placed_box = placed.dbbox()
reference_box = reference.dbbox()
if placed_box != reference_box:
    fail(f"{cell} spans {placed_box} in {top}, {reference_box} in {partition}")

# Cells without layout anywhere below the top: only those named as black boxes
empties = sorted({merged.cell(index).name for index in top_cell.called_cells()
                  if merged.cell(index).is_empty()})
unexpected = [name for name in empties if name not in allowed_empty]
if unexpected:
    fail(f"empty cells below {top_cell.name}: {' '.join(unexpected)}")

print(f"gds check: {top_cell.name} places {cell} {references} times, each with "
      f"{placed_shapes} shapes and {sum(placed_children.values())} instances of its own, "
      f"as in {partition}; empty cells: {' '.join(empties) or 'none'}")
