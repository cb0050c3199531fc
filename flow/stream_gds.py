# GDS of a routed level: its DEF, with the kit's cell layouts as instances
#
# Run as: klayout -zz -r flow/stream_gds.py -rd def=DEF -rd out=GDS
#   -rd layer_map=PLATFORM.lyt -rd lefs="LEF ..." -rd gds="GDS ..."

import os

import pya


# KLayout ends with exit code 0 on SystemExit, so faults are raised instead.
def fail(message):
    raise RuntimeError(f"stream: {message}")


for name in ("def", "out", "layer_map", "lefs", "gds"):
    if name not in globals() or not globals()[name].strip():
        fail(f"-rd {name}=... is missing")

def_path = os.path.abspath(globals()["def"])
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in gds.split()]
for path in [def_path] + lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

# The platform's technology gives the layer map. Its LEF paths count from
# the DEF's folder, so the LEFs are given here with absolute paths instead.
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.macro_layout_files = gds_files
# Cells always come from their layouts, never from LEF geometry.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top is None:
    fail(f"{def_path} holds no top cell")

# Every standard cell must have found its layout. A macro without one (the
# fakeram has none) stays an empty cell, which sign-off takes as a black box.
kit_cells = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    base = cell.name
    if base.startswith("VIA") or "_VIA" in base or base.startswith("via"):
        continue
    if cell.is_empty() and base not in kit_cells and not base.startswith("fakeram"):
        missing.append(base)
if missing:
    fail(f"{len(missing)} cells have no layout, such as {sorted(missing)[:5]}")

save = pya.SaveLayoutOptions()
# no time stamps, so that a rebuilt layout streams to the same bytes
save.gds2_write_timestamps = False
save.format = "GDS2"
layout.write(out, save)
instances = sum(1 for _ in top.each_inst())
print(f"stream: {out} written, top cell {top.name}, {instances} instances, {len(list(top.called_cells()))} cells below it")
