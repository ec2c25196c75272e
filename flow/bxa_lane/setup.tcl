# Lane partition settings

set design bxa_lane
set sdc_file constraints/bxa_lane.func.sdc

# Floorplan
set target_utilization 0.62
# A partition 816 um wide and about 1.89 mm tall makes the row of four, with the
# channels, the corridor and the top strip, a 1.6:1 block outline.
set target_width 816.0
set core_margin_x 7.68
set core_margin_y 7.56
# Cells grew 10.0% from synthesis to the routed partition in run 022 (scan twins counted at
# synthesis), most of it in the clock trees. The die ceiling of the specification may hold the
# core below that size, and utilization then ends above 62%.
set routed_growth 0.10
# The clock trees, repair and routing added 1.8 points of utilization after placement in run 022
set routing_added 0.018
set macro_halo 20.0
set macro_pin_halo 5.0
set macro_gap 20.16

# Routing
set signal_layers Metal1-Metal5
set top_signal_layer Metal5

# Pins by edge, as name patterns
set south_pins {rx_*}
set north_pins {clk_core rst_n bx_* cfg_* slot_* scan_*}

# Placement
set place_density 0.70

# Scan: chain 0 takes the rx domain and chains 1 to 9 the core domain
set scan_clocks {rx_clk 1 clk_core 9}
set scan_chain_limit 1000
set scan_sync_first_stage {*.stage1*}

# Clock tree and repair
set cts_cluster_size 8
set cts_cluster_diameter 60
# A delay cell for the shift balance takes about 0.58 ns at the slow corner with a light load
set shift_balance_cell sg13g2_dlygate4sd3_1
set shift_balance_step 0.58
set setup_margin 0.05
# Hold into the SRAMs and across the derates needs more than a token margin at the fast corner
set hold_margin 0.08

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Hold margin on the extracted wires, for the sign-off extraction's wider RC spread
set eco_hold_margin 0.05
set eco_setup_margin 0.03
