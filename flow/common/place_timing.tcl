# Placed timing at the slow corner

source flow/$::env(LEVEL)/setup.tcl
source flow/common/open.tcl

estimate_parasitics -placement
set report $stage_dir/timing.rpt
set path_count 300

# Summary
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set summary [format "setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" \
  [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_slack]]
puts "place_timing: $summary"

# Worst endpoints with their logic depth, counted as the cells between start and end
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set cell [get_full_name [$pin instance]]
    if {[lindex $cells end] ne $cell} { lappend cells $cell }
  }
  lappend rows [list [get_property $path slack] [expr {max(0, [llength $cells] - 2)}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
proc table {title rows} {
  set lines [list "# $title" [format "%-8s %-5s %-60s %s" slack depth startpoint endpoint]]
  foreach row $rows { lappend lines [format "%-8.3f %-5d %-60s %s" {*}$row] }
  return $lines
}
set lines [list "# $summary"]
lappend lines {*}[table "worst 30 endpoints" [lrange $rows 0 29]]
lappend lines {*}[table "deepest logic among the worst $path_count" [lrange [lsort -integer -decreasing -index 1 $rows] 0 19]]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 12] \n]

# Shift mode
clear_mode
read_sdc [string map {.func. .shift.} $sdc_file]
set shift_summary [format "shift: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "place_timing: $shift_summary"
set channel [open $report a]
puts $channel "# $shift_summary"
close $channel
clear_mode
read_sdc $sdc_file

# Full paths of the worst endpoints
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $stage_dir/paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $stage_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/paths.rpt
puts "place_timing: wrote $report and $stage_dir/paths.rpt"

# Hold placed setup within 5% of the period (-0.31 ns), unless the open items list it
set setup_limit [expr {[info exists ::env(PLACE_SETUP_LIMIT)] ? $::env(PLACE_SETUP_LIMIT) : -0.31}]
set setup_ns [sta::time_sta_ui $setup_slack]
if {$setup_ns < $setup_limit} {
  set listed 0
  set channel [open signoff/pending r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)} $line -> key] && $key eq "place_setup_$::env(LEVEL)"} { set listed 1 }
  }
  close $channel
  if {!$listed} {
    puts [format "place_timing: FAIL setup wns %.3f ns below %.3f ns, and place_setup_%s is not listed" \
      $setup_ns $setup_limit $::env(LEVEL)]
    exit 1
  }
  puts [format "place_timing: setup wns %.3f ns below %.3f ns, listed in signoff/pending" $setup_ns $setup_limit]
}
