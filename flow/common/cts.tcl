# Clock trees and timing repair

source flow/$::env(LEVEL)/setup.tcl
set load_corners {slow fast}
source flow/common/open.tcl

# Tool options of the tree builder, from the tool's own hook where one is given
set cts_tool_options {}
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/cts.tcl]} {
  source $::env(PNR_HOOKS)/cts.tcl
}

# Build the trees of the functional clocks. The shift clock reaches every flop through the
# same test clock muxes, so these trees serve shift too. The Liberty fanout limit of 8 binds
# the leaves.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_tool_options
set_propagated_clock [all_clocks]

# Level's own clock work after the tree, such as the top's balance with the partitions
if {[file exists flow/$::env(LEVEL)/cts_post.tcl]} {
  source flow/$::env(LEVEL)/cts_post.tcl
}

# Read the constraints again with the tree built, so that the port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
proc read_mode {mode} {
  global sdc_file
  clear_mode
  read_sdc [string map [list .func. .$mode.] $sdc_file]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
read_mode func
report_clock_latency -include_internal_latency > $stage_dir/latency.rpt
puts "cts: after the tree, setup wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
  hold wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

# Repair setup, then shift, where the chains' flop-to-flop hops and the reset bypass tree are
# timed, then hold and setup in the functional mode. Nothing may shrink in the later passes,
# because the slack of a slow clock would undo the functional repair.
repair_timing -setup -setup_margin $setup_margin
read_mode shift
repair_timing -setup -setup_margin $setup_margin -skip_size_down -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_size_down
read_mode func
repair_timing -hold -hold_margin $hold_margin -skip_size_down
repair_timing -setup -setup_margin $setup_margin -skip_size_down -skip_buffer_removal

# Legalize the new cells
detailed_placement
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
puts "cts: [join $lines "\ncts: "]"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $stage_dir/paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $stage_dir/paths.rpt

write_def $stage_dir/cts.def
puts "cts: wrote $stage_dir/cts.def"
