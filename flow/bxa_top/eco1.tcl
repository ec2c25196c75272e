# Top level ECO 1

# Read the ECO'd partition's views. The top's settings name the released views and read the
# partition's LEF while they are sourced, so the name is replaced as it is set.
set lane_views $::env(ECO_LANE_VIEWS)
trace add variable partition_views write [list apply {{views name element operation} {
  set ::partition_views $views
}} $lane_views]
source flow/bxa_top/setup.tcl
trace remove variable partition_views write [lindex [trace info variable partition_views] 0 1]
puts "eco1: partition views from $partition_views"
set load_corners {slow fast}
source flow/common/open.tcl

# Edit, with any new registers on the core clock and the top's own chains
set eco_prefix eco1_
set eco_edit $::env(ECO_EDIT)
set eco_report_dir $::env(ECO_REPORT_DIR)
set eco_clock_port clk_core
set eco_scan_chains {}
for {set index 0} {$index < [lindex $scan_clocks 1]} {incr index} {
  lappend eco_scan_chains [expr {$scan_first_chain + $index}]
}

# Placement, at the strip's density
set eco_place_density 0.6

# Repair rounds
set eco_setup_target 0.02

# Area recovery and buffer removal, as in the partition
set eco_recovery_slack 0.3
set eco_recovery_load 0.15
set eco_recovery_floor 0.08
set eco_area_margin 30.0
set eco_free_ports {scan_mode scan_en}
set eco_removal_slack 0.4
set eco_removal_reach 60.0
set eco_removal_hold_slack 0.35

source flow/common/eco1.tcl
