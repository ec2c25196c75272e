# Lane partition ECO 3: timing repair on the routed layout

# The ECO's repair rounds time their own new wires by estimate, and left the slot look-up
# from the queue head 0.042 ns short of setup on the extracted routes (run 036). The
# partition's timing views carry that path into the top as the minimum period of clk_core,
# so the top missed its clock at every partition although sign-off's own extraction met the
# partition by 0.013 ns. This stage repairs on the extracted routes with every cell of the
# ECO's layout locked in place, routes what it changed and fills the rows again.

source flow/bxa_lane/setup.tcl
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

extract routed
set start_lines [timing_lines]
puts "finish: routed, [join $start_lines "\nfinish: routed, "]"

# Take the fillers out and lock every other cell in place
set fillers 0
set locked {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set start_count [llength [$block getInsts]]
puts "finish: $fillers fillers taken out, [llength $locked] cells locked"

# Repair setup and hold on the extracted routes in the functional mode. The repair extracts
# with the rules' nominal capacitance, 12% under the slow corner's that the stages and views
# take, and read the failing paths 0.20 ns better than this stage (+0.159 against -0.042 ns),
# so its setup target is 0.25 ns on its own reading.
read_mode func
repair_routed_timing -rounds 4 -setup_margin 0.25 -hold_margin $eco_hold_margin -skip_layers
puts "finish: [expr {[llength [$block getInsts]] - $start_count}] cells added by the repair"

# Unlock, fill the rows again and check the placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
file delete {*}[glob -nocomplain $stage_dir/routed*.spef]
puts "finish: wrote $stage_dir/final.def, final.v and final.spef"
if {$antennas > 0} {
  error "finish: $antennas nets above the antenna ratio"
}
