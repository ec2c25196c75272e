# Timing repair on the routed layout

source flow/$::env(LEVEL)/setup.tcl
set load_corners {slow fast}
source flow/common/open.tcl
set ::clock_tree_built 1

# Extract the routed wires once, and give each corner its scaled copy
extract_parasitics -ext_model_file $views/IHP_rcx_patterns.rules
set spef $stage_dir/routed.spef
write_spef $spef
read_corner_parasitics $spef

proc read_mode {mode} {
  global sdc_file
  clear_mode
  read_sdc [string map [list .func. .$mode.] $sdc_file]
  set_propagated_clock [all_clocks]
}
proc summary {} {
  set lines {}
  foreach mode {shift func} {
    read_mode $mode
    lappend lines [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $mode \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  }
  return $lines
}
puts "eco: routed, [join [summary] "\neco: routed, "]"

# Repair inside an incremental routing session, so that only the changed nets are routed again.
# Shift comes first, where the hops between the rx and core trees are timed as one clock, and
# the functional mode closes.
global_route
global_route -start_incremental
if {[file exists flow/$::env(LEVEL)/eco_balance.tcl]} {
  source flow/$::env(LEVEL)/eco_balance.tcl
}
read_mode shift
repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down
read_mode func
repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down
repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down -skip_buffer_removal

# Mend slew and load after the hold repair, whose delay cells drive weakly and can sit far
# from a macro pin
repair_design
detailed_placement
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer

# Repair the antennas of the detailed routes. Global routing leaves some long wires to bridges
# that the detailed router does not make, so those routes come out above the ratio.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin 10
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer
  puts "eco: $antenna_nets nets above the antenna ratio repaired, [check_antennas] left"
}
check_placement -verbose

# Extract the final routes. Where the diodes and their reroutes broke setup or slew, repair
# once more in an incremental session and check the antennas again.
extract_parasitics -ext_model_file $views/IHP_rcx_patterns.rules
set spef $stage_dir/rerouted.spef
write_spef $spef
read_corner_parasitics $spef
read_mode func
set rerouted_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set rerouted_slew [sta::max_slew_violation_count]
puts [format "eco: rerouted, func setup wns %.3f ns, %d slew violations" $rerouted_setup $rerouted_slew]
if {$rerouted_setup < 0.0 || $rerouted_slew > 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down -skip_buffer_removal
  read_mode shift
  repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down
  read_mode func
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer
  set antenna_nets [check_antennas]
  if {$antenna_nets > 0} {
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin 10
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer
    puts "eco: $antenna_nets nets above the antenna ratio after the second repair, [check_antennas] left"
  }
  check_placement -verbose
}

# Summary, on the estimates of the changed nets
set lines [summary]
set channel [open $stage_dir/summary.rpt w]
puts $channel [join $lines \n]
close $channel
puts "eco: [join $lines "\neco: "]"

write_def $stage_dir/eco.def
puts "eco: wrote $stage_dir/eco.def"
