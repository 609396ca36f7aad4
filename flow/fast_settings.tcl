# 90 MHz grade: the base's outline, so the top takes either block
set fixed_die_size {2921.28 1460.64}
# the released pixel reset as a tree of its own
set reset_tree 1

# the normalizer's input registers fenced below the south-east bank
set normalizer_input_fence 1

# the lower west channel's east end held to a low density for its pins' wires
set west_mouth_density 35
