# ==========================================================================
# gds_move_cell.py: GDS copy with one cell instance moved
# ==========================================================================
# Usage: python3 gds_move_cell.py IN.gds OUT.gds [--top fkf]
#            [--cell sg13g2_nand2_1] [--dx 0.48] [--dy 0]

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="fkf")
parser.add_argument("--cell", default="sg13g2_nand2_1", help="cell name pattern")
parser.add_argument("--dx", type=float, default=0.48, help="um")
parser.add_argument("--dy", type=float, default=0.0, help="um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"GDS MOVE FAIL: {args.source}: no cell {args.top}")

# first matching instance, by y then x of its origin
candidates = [instance for instance in top.each_inst()
              if fnmatch.fnmatchcase(instance.cell.name, args.cell) and not instance.is_regular_array()]
if not candidates:
    sys.exit(f"GDS MOVE FAIL: {args.source}: no instance of {args.cell} in {args.top}")
instance = min(candidates, key=lambda found: (found.trans.disp.y, found.trans.disp.x, found.cell.name))

start = instance.dcplx_trans.disp
instance.transform(db.DTrans(db.DVector(args.dx, args.dy)))
end = instance.dcplx_trans.disp
print(f"moved {instance.cell.name} of {args.top} from ({start.x:.3f}, {start.y:.3f}) "
      f"to ({end.x:.3f}, {end.y:.3f}) um, {len(candidates)} candidates")

layout.write(args.target)
