# Global routing, antenna repair and timing repair on the routes

source flow/$::env(LEVEL)/setup.tcl
set load_corners {slow fast}
source flow/common/open.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Keep room on the crowded lower layers. Metal2 carries most pin access, so it gets the most.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt

# Repair timing on the routed wires, in both modes as after the clock tree
proc read_mode {mode} {
  global sdc_file
  clear_mode
  read_sdc [string map [list .func. .$mode.] $sdc_file]
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
read_mode func
puts "global_route: routed, setup wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
  hold wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
global_route -start_incremental

# Level's own additions ahead of the repair, such as antenna diodes at partition pins
if {[file exists flow/$::env(LEVEL)/global_route_post.tcl]} {
  source flow/$::env(LEVEL)/global_route_post.tcl
}

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_size_down
read_mode shift
repair_timing -setup -setup_margin $setup_margin -skip_size_down -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_size_down
read_mode func
repair_timing -hold -hold_margin $hold_margin -skip_size_down
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt

# Protect gates on long wires with diodes, below the rule with a margin for the detailed routes
repair_antennas $antenna_diode -ratio_margin 30
check_placement -verbose

# Summary of both modes
set lines {}
foreach mode {shift func} {
  read_mode $mode
  lappend lines [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
set channel [open $stage_dir/summary.rpt w]
puts $channel [join $lines \n]
close $channel
puts "global_route: [join $lines "\nglobal_route: "]"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $stage_dir/paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $stage_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/paths.rpt

write_guides $stage_dir/global_route.guide
write_def $stage_dir/global_route.def
puts "global_route: wrote $stage_dir/global_route.def and its guides"
