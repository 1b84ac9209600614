# Tile floorplan and scan plan

# Core
set core_utilisation 0.58
set core_aspect 3.0
set core_margin_x 0.432
set core_margin_y 0.54
# Die width in steps of 8 sites, which is also 9 M5 tracks, and height in
# steps of 8 rows, which is 45 M4 tracks, so the tile sits on the top's grid.
set die_step_x 0.432
set die_step_y 2.16
set place_density 0.70

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5

# Power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# Pins
set side_pin_layer M4
set south_pin_layer M5
set side_pin_length 0.3
set side_pin_tracks 3
set south_pins {clk rst_n scan_en}
set south_pin_tracks 20
# West ports from the bottom of the stack up, bits in order; the chains
# start at the two ends of the stack, so chains 0 and 1 take the lower half.
set west_stack {scan_in[0] scan_in[1] res_w_data* res_w_valid in_w_data* in_w_valid in_w_tag* in_w_format scan_in[2] scan_in[3]}
# Each west port's east partner, found by name
set partner_names {_w_ _e_ scan_in scan_out}

# Scan
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_end_inverter INVx2_ASAP7_75t_L
set scan_end_buffer BUFx2_ASAP7_75t_L

# Placed checks
set start_utilisation_range {0.56 0.60}
set placed_utilisation_max 0.75
set core_aspect_range {2.7 3.3}
set side_pin_span {0.2 0.8}
set slvt_share_max 0.35

# Clock tree
# The tree is priced and routed on M4 and M5, whose resistance is well under
# the platform's average for clock wires, so its estimate uses M5.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30

# Timing repair behind the tree
# Hold keeps 6 ps in hand, which flat timing across the row takes from a tile.
set setup_margin 10
set hold_margin 6

# Routing and fill
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
