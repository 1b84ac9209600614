# Engine top floorplan and scan plan

# Die and core
# The die steps keep the tiles, whose outlines are multiples of the same
# steps, on the sites, rows and M4 and M5 tracks of the top.
set core_margin_x 2.16
set core_margin_y 0.54
set die_step_x 0.432
set die_step_y 2.16
set place_density 0.60
set place_overflow 0.02
set placed_repair 1
set slvt_share_max 0.35

# Tile row
set tile_master tce_tile
set tile_pattern u_tile*
set tile_channel 8.0
set strip_height 8.0

# SRAMs and the logic at the ends of the row
# Each end is sized from its share of the synthesized registers, and its
# logic channel is kept wide enough for the SRAM pins on both sides.
set sram_master fakeram_256x128
set input_ram_pattern u_in_ram*
set output_ram_pattern u_out_ram*
set west_units {u_writer u_config_queue u_feeder}
set east_units {u_collector u_record_fifo u_reader}
set end_utilisation 0.50
# The SRAM has a typical view only: paths are budgeted at 1.4 times its
# figures, of which the SDC's derate covers 1.1
set typical_macro fakeram_256x128
set typical_budget {1.4 1.1}
set end_channel_min 20.0

# Control units fixed in the strip before global placement
# Each unit's cells go under the tile numbered in its name (tile), or at a
# fraction of the row from the first tile's west edge to the last tile's east
# edge. Every register stage of these paths is then one tile pitch or less long.
set strip_units {
  u_record_hop*       tile
  u_credit_hop*       tile
  u_reset_leaf[0-9]*  tile
  u_reset_leaf_west   0.0
  u_reset_branch_west 0.25
  u_reset_sync        0.5
  u_reset_branch_east 0.75
  u_reset_leaf_east   1.0
}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# Power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
# Straps above the tiles, each layer as {width spacing pitch offset}
set upper_straps {
  M6 {0.288 0.096 5.4 1.0}
  M7 {0.544 0.128 10.8 2.0}
  M8 {1.6 1.0 10.8 4.0}
  M9 {1.6 1.0 10.8 8.0}
}
set supply_pin_layer M9
# M5 straps over the SRAMs, across their M4 supply stripes
set sram_strap_pitch 2.16
# Bumps on a square grid, VDD and VSS in a checkerboard, as many as fit
# inside the core. Each pad feeds the M9 straps of its net that it covers.
set bump_pitch 40.0
set bump_pad 16.0

# Pins
set side_pin_layer M4
set south_pin_layer M5
set side_pin_length 0.3
set side_pin_tracks 2
set south_pin_tracks 20
# Side ports from the bottom of the stack up, bits in order; chains 0 and 1
# enter low and 2 and 3 high, as at the tile's west edge. The chains come
# back from the east end of the row and leave on the west edge too.
set west_stack {scan_in[0] scan_in[1] scan_out[0] scan_out[1] s_axis_tdata* s_axis_tuser s_axis_tvalid s_axis_tready
  scan_out[2] scan_out[3] scan_in[2] scan_in[3]}
set east_stack {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid m_axis_tready}
# South ports from west to east, clk in the middle
set south_pins {rst_n clk scan_en}

# Scan
# The four chains run from scan_in through the eight tiles, then through the
# top's own flops at the east end and back through those at the west end.
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_end_inverter INVx2_ASAP7_75t_L
set scan_end_buffer BUFx2_ASAP7_75t_L

# Clock tree
# The tiles are sinks whose models carry their own tree, so the builder
# clocks their pins that much ahead of the top's registers. Each pair of
# SRAMs hangs on a tap buffer that the builder balances like a register.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set sram_clock_pin clk
set sram_tap_buffer BUFx4_ASAP7_75t_L
set tile_clock_pin clk
set adjacent_tile_skew_max 25
set tile_pin_balance 10
set tile_pin_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Timing repair behind the tree
# Hold is repaired to zero slack. The top's repair already counts what
# switching neighbours take from hold, and a margin on top of that padded
# hundreds of ends that met hold, at about eight buffers each.
set setup_margin 10
set hold_margin 0

# Routing and fill
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
