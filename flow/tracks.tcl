# ==========================================================================
# tracks.tcl: routing tracks on the cell grid
# ==========================================================================

# Metal1 to Metal5 share the cell grid (0.48 um sites, 0.42 um pitch across
# the rows), so pins and wires line up with the cells' own pin rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
