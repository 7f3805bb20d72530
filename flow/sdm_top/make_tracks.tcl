# Routing tracks on the standard-cell grid (0.48 um sites, 3.78 um rows of nine 0.42 um tracks)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# TopMetal1 wires need 1.64 um of width and of spacing, more than the kit's
# 2.28 um pitch allows, so its tracks stand 3.28 um apart.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
