# POST-ROUTE PATCH OF THE TOP: SETTINGS
# Read by flow/top_eco_list.tcl and flow/top_eco_patch.tcl only (flow/top.mk, POST-ROUTE STAGES).

# Endpoints whose hold slack at the fast corner is under the first figure are patched, each up to the second.
# Sign-off's hold uncertainty (8 ps) is already in the slack; the target's margin covers the new cells' own wires,
# which are extracted only afterwards. Patching every endpoint under the target itself would have taken 520 of
# them (the third pass), most of which pass, and routed 500 more nets for no miss.
set eco_hold_select_ps 2
set eco_hold_target_ps 10
# Each hold cell is the RVT two-drive buffer. Its Liberty delay at light load (1.4 to 5.8 fF, 5 to 20 ps input
# slew) is 13 to 21 ps at FF and 24 to 42 ps at SS: the patch credits the smaller figure at FF and charges a larger
# one than the table's at SS, for the wire.
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_hold_cell_ff_ps 13
set eco_hold_cell_ss_ps 40
set eco_hold_max_cells 12
# Setup slack at SS (functional mode) that a hold chain must leave on its endpoint.
set eco_setup_keep_ps 15

# Register clock pins over this slew at TT get a leaf buffer of their own (sign-off's limit is 60 ps at TT), of
# the tree's middle size, unless the paths that they launch have less setup slack at SS than the last figure. Its
# delay at FF, which the hold chains allow for on those registers, is taken as 20 ps.
set eco_clock_slew_select_ps 56
set eco_clock_leaf_cell BUFx8_ASAP7_75t_L
set eco_clock_leaf_hold_ps 20
set eco_clock_leaf_setup_keep_ps 40
