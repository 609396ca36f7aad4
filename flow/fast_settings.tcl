# 90 MHz grade: the base's outline, so the top takes either block; the signal
# pins move to the base's places in the first timing round (PIN_MOVE_FILE)
set fixed_die_size {2921.28 1460.64}
set pin_shapes_file ""

# the released pixel reset and the scan enable as trees of their own
set reset_tree 1
set scan_enable_tree 1

# the normalizer's input registers fenced below the south-east bank
set normalizer_input_fence 1
# the registered pair bus of the grade's RTL
set normalizer_input_registers {u_back.u_normalizer.bus_*}
set normalizer_input_height 40.0
set normalizer_input_clearance 0.0

# the grade closed without a fence for its reporter (run r16)
set reporter_fence 0

# the binning's word select beside the buffers that it steers
set landing_select_fence 1

# the lower west channel's east end held to a low density for its pins' wires
set west_mouth_density 50

# spares in reach of the gaps between macro columns, which the repairs fill
set island_macro_gaps 1

# the pixel reset tree is held, so the repairs never mend a trunk net that
# the router sends round a bank: its repeater comes from the first round
set held_detour_first_round 1
# and its leaves take a larger size where their pins read over the slew limit
set held_driver_sizing 1

# A clock leaf whose pins read 0.254 ns at ss read 150.95 ps at tt in the
# sign-off, over its limit of 150 ps: leaves over 0.24 ns take the next size.
set clock_leaf_slew 0.24

# Spare islands in placement, ahead of the clock tree and the scan chains, so
# that the layout after the timing rounds is the final one
set spare_islands placement

# The grade takes no functional ECO, so its clock leaves keep no room for one.
set eco_leaf_reserve 0

# Each repair round on the global routes is followed by new routes for the
# changed nets, which took back about 0.1 ns on the grade (run r16): the
# repairs aim that far beyond 0.
set global_route_setup_margin 0.10

# The channels between the west macro rows are full, and the late new nets of
# a repair round were sent far round (run r17). Each route is tried again with
# the slacks of its routes, and a round that leaves the routes worse goes.
set global_route_with_slacks 1
set global_route_undo_worse_rounds 1
set global_route_detour_passes 3

# held buffers and clock leaves that the timing rounds size up keep their
# places, and the cells in their way move aside
set sizing_room 1

# two tied input pins of a spare whose shapes touch go to the tie's two outputs
set spare_pin_split 1
