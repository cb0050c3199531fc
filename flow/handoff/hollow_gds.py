# A spoiled copy of a merged GDS, with the partition cell emptied, for the check's self-test
#
# Run as: klayout -zz -r flow/handoff/hollow_gds.py -rd top=TOP.gds -rd cell=NAME -rd out=OUT.gds

import pya

layout = pya.Layout()
layout.read(top)
partition = layout.cell(cell)
if partition is None:
    raise RuntimeError(f"hollow gds: {top} holds no cell {cell}")
# Its own cells go with it, so that the copy keeps one top cell.
partition.prune_subcells()
partition.clear()
layout.write(out)
