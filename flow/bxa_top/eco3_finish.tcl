# Release 1.4 top: timing repair with the ECO 3 partition's views

# The ECO 3 partition's views give its slot_data outputs about 0.085 ns more clock to output
# than release 1.3's, and the record FIFOs' sample registers then missed setup by 0.009 ns in
# sign-off from u_lane1/slot_data[28], whose top-side load is 144 fF. The routed repair
# counted the event SRAMs' read paths, which it cannot mend, as the worst and left the rest,
# so this stage repairs on this session's extraction instead, as release 1.3's finishing stage
# did, routes what it changed and fills the rows again.

source flow/bxa_top/setup.tcl
set load_corners {slow fast}
source flow/common/open.tcl
set ::clock_tree_built 1

proc read_mode {mode} {
  global sdc_file
  clear_mode
  read_sdc [string map [list .func. .$mode.] $sdc_file]
  set_propagated_clock [all_clocks]
}
proc timing_lines {} {
  global load_corners
  set lines {}
  foreach mode {shift func} {
    read_mode $mode
    foreach corner $load_corners {
      lappend lines [format "%s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $mode $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
  }
  lappend lines [format "func: %d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return $lines
}
proc extract {name} {
  global views stage_dir
  extract_parasitics -ext_model_file $views/IHP_rcx_patterns.rules
  write_spef $stage_dir/$name.spef
  read_corner_parasitics $stage_dir/$name.spef
}
proc route_changes {} {
  global stage_dir top_signal_layer antenna_diode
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
    puts "finish: $antenna_nets nets above the antenna ratio repaired, [check_antennas] left"
  }
}

extract routed
puts "finish: routed, [join [timing_lines] "\nfinish: routed, "]"

# Take the fillers out
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
set start_count [llength [$block getInsts]]
puts "finish: $fillers fillers taken out"

# Repair setup in the functional mode on the extraction, then hold, and route the changes.
# Another round follows while setup or hold misses on a new extraction.
global_route
set round 0
while 1 {
  incr round
  global_route -start_incremental
  read_mode func
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down
  route_changes
  extract round_$round
  read_mode func
  set setup [sta::worst_slack -corner slow -max]
  set hold [sta::worst_slack -corner fast -min]
  puts [format "finish: round %d, func setup wns %.3f ns, hold wns %.3f ns" $round $setup $hold]
  if {($setup >= 0.0 && $hold >= 0.0) || $round == 3} break
}
puts "finish: [expr {[llength [$block getInsts]] - $start_count}] cells added by the repair"

# Fill the rows again and check the placement
filler_placement -prefix eco3_fill_ $fill_cells
check_placement -verbose
set antennas [check_antennas]
puts "finish: $antennas nets above the antenna ratio"

# Write the layout, netlist and parasitics
write_def $stage_dir/final.def
write_verilog -remove_cells $fill_cells $stage_dir/final.v
extract_parasitics -ext_model_file $views/IHP_rcx_patterns.rules
write_spef $stage_dir/final.spef
read_corner_parasitics $stage_dir/final.spef
set final_lines [timing_lines]
set channel [open $stage_dir/summary.rpt w]
puts $channel [join $final_lines \n]
close $channel
puts "finish: final, [join $final_lines "\nfinish: final, "]"
read_mode func
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $stage_dir/paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $stage_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/paths.rpt
file delete {*}[glob -nocomplain $stage_dir/routed*.spef $stage_dir/round_*.spef]
puts "finish: wrote $stage_dir/final.def, final.v and final.spef"
if {$antennas > 0} {
  error "finish: $antennas nets above the antenna ratio"
}
