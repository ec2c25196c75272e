# Fill, final netlist, extraction and timing

source flow/$::env(LEVEL)/setup.tcl
set load_corners {slow fast}
source flow/common/open.tcl

# Fill the gaps in the rows. Decap cells break a Metal1 rule beside routed wires, so only
# plain fill cells go in.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Level's own edits to the finished layout
if {[file exists flow/$::env(LEVEL)/final_pre.tcl]} {
  source flow/$::env(LEVEL)/final_pre.tcl
}

# Write the layout and the netlist before extraction
write_def $stage_dir/final.def
write_verilog -remove_cells $fill_cells $stage_dir/final.v
puts "final: wrote $stage_dir/final.def and $stage_dir/final.v"

# Extract the routed wires and time both modes at both corners
set ::clock_tree_built 1
extract_parasitics -ext_model_file $views/IHP_rcx_patterns.rules
write_spef $stage_dir/final.spef
read_corner_parasitics $stage_dir/final.spef
set lines {}
foreach mode {shift func} {
  clear_mode
  read_sdc [string map [list .func. .$mode.] $sdc_file]
  set_propagated_clock [all_clocks]
  foreach corner $load_corners {
    lappend lines [format "%s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $mode $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
set channel [open $stage_dir/summary.rpt w]
puts $channel [join $lines \n]
close $channel
puts "final: [join $lines "\nfinal: "]"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $stage_dir/paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $stage_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/paths.rpt
