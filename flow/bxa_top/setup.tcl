# Top level settings

set design bxa_top
set sdc_file constraints/bxa_top.func.sdc

# Partition
set partition_master bxa_lane
set partition_views build/bxa_lane/abstract
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}

# Floorplan
set lane_channel 50.0
set corridor_width 150.0
set strip_height 300.0
# The strip's cells at 60%, like the partitions', keep the block under its area ceiling
set strip_utilization 0.60
set core_margin_x 7.68
set core_margin_y 7.56
set partition_halo 10.0
set macro_halo 20.0
set sram_gap 20.16
set event_sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

# Uplink registers by stage, from the pins north: the output stage at the south end of the
# corridor, then the two corridor stages spaced evenly up to the strip
set uplink_stages {
  {*u_uplink.up_data* *u_uplink.up_valid*}
  {{*u_uplink.corridor_data\[1\]*} {*u_uplink.corridor_valid\[1\]*}}
  {{*u_uplink.corridor_data\[0\]*} {*u_uplink.corridor_valid\[0\]*}}
}

# Routing
set signal_layers Metal1-TopMetal1
set top_signal_layer TopMetal1

# Pins by edge, as name patterns, west to east
set south_lane_pins {rx0_* rx1_* rx2_* rx3_*}
set north_pins {clk_core rst_n bx_strobe cfg_* scan_clk scan_mode scan_en scan_in* scan_out*}

# Placement
set place_density 0.60
# Each rx port's buffer sits in a strip of rows under the partitions, beneath its pin
set port_strip_rows 3
set port_buffer_ports {rx*_data* rx*_valid rx*_lock}
# Keep general logic out of the corridor outside the uplink stages' bands
set corridor_band 40.0

# Scan: the top's eight chains are scan_in[47:40] and scan_out[47:40]
set scan_clocks {clk_core 8}
set scan_first_chain 40
set scan_chain_limit 1000
set scan_sync_first_stage {*.stage1*}

# Read the partition's LEF ahead of flow/common/open.tcl. The partition's LEF must follow
# the technology, so the technology is read here first. open.tcl then reads it again as a
# library, which only warns about duplicate via rules. open.tcl reads the partition's Liberty
# for each corner that it loads.
if {![ord::db_has_tech]} {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
}
set partition_libraries {}
foreach corner {slow fast} {
  dict set partition_libraries $corner $partition_views/${partition_master}_$corner.lib
}
foreach view [list $partition_views/$partition_master.lef {*}[dict values $partition_libraries]] {
  if {![file exists $view]} {
    error "setup: partition view $view is missing, build it with make abstract-bxa_lane"
  }
}
read_lef $partition_views/$partition_master.lef

# Settings of a later release, where its flow names them
if {[info exists ::env(LEVEL_SETTINGS)]} {
  source $::env(LEVEL_SETTINGS)
}

# Clock tree and repair
set cts_cluster_size 8
set cts_cluster_diameter 60
# A delay cell for the shift balance takes about 0.58 ns at the slow corner with a light load
set shift_balance_cell sg13g2_dlygate4sd3_1
set shift_balance_step 0.58
set setup_margin 0.05
set hold_margin 0.08
# scan_clk to the partitions: a root at the port, a buffer for each half of the row and one
# above each partition pin
array set scan_clk_buffer_cells {root sg13g2_buf_16 half sg13g2_buf_16 leaf sg13g2_buf_8}
set scan_clk_row_height 3780
set partition_halo_dbu [expr {round($partition_halo * 1000)}]

# Routing
# The corridor's mouth carries about 550 nets north to south on Metal2, Metal4 and TopMetal1,
# so the vertical layers keep lighter adjustments than in the partition
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Hold margin on the extracted wires, for the sign-off extraction's wider RC spread
set eco_hold_margin 0.05
# Sign-off read setup 0.05 ns below the routed repair's own figure in run 025, after the
# antenna diodes and their reroutes
set eco_setup_margin 0.08
