# ==========================================================================
# gds_picture.py: PNG picture of the final GDS, metal layers only
# ==========================================================================
# Usage: python3 gds_picture.py GDS PNG WIDTH
# Run with a Python that has the klayout module. Only the routing metals
# (Metal1 to Metal5, GDS layers 8, 10, 30, 50 and 67, datatype 0)
# are drawn, so the wells below them and the TopMetal1 straps above them
# do not hide the wiring.

import sys

import klayout.db as db
import klayout.lay as lay

METALS = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0)}

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#000000")
layout = view.cellview(0).layout()
shown = 0
for node in view.each_layer():
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    node.visible = info is not None and (info.layer, info.datatype) in METALS
    shown += node.visible
if shown != len(METALS):
    sys.exit(f"gds_picture: {shown} of {len(METALS)} metal layers found in {gds}")
view.zoom_fit()
box = layout.top_cell().dbbox()
view.save_image(png, width, int(width * box.height() / box.width()))
print(f"gds_picture: {png}, {width} pixels wide, {shown} metal layers")
