# Release 1.3 top: edits to the routed layout ahead of the fill
#
# 1. Local tie cells. Synthesis gives each constant one tie cell, and the repairs buffered the
#    tie-high net of the RESET_B pins of the registers without a reset into trees that cross the
#    die. One net of 3.7 mm ran from the uplink corridor into the strip, and sign-off's
#    extraction put the slew at the two buffers it drives over the slow corner's limit (run
#    034). Each buffer of such a tree becomes a tie cell of the root's kind, in the buffer's
#    place, that drives the buffer's own loads. Nets that then drive only buffers of the tree go.
# 2. Shift clock balance on the extracted routes. The global routing stage chains delay cells
#    ahead of the top's test clock mux, one for each 0.58 ns by which the partitions' registers
#    see scan_clk after the top's, on global-route estimates. There it found 2.076 ns and put
#    four cells. On the extracted routes the top's registers then saw scan_clk 0.588 ns after
#    the partitions' at the slow corner, and about as much at the fast corner, where flat timing
#    missed hold in shift from the partitions' link words to the record FIFOs' sample registers
#    (run 035). The same measure is taken here on the extraction, and the last cells of each
#    chain go while that brings the two sides closer.
# 3. Input hold in shift against the block's reference. The port budgets are referenced to the
#    register clock pin at the mean scan_clk arrival. The top alone finds it in a top register,
#    while the whole block, whose registers are mostly in the partitions, finds it in a
#    partition. With the chain of four, flat timing put them 0.36 ns apart at the fast corner
#    (1.424 against 1.783 ns) and missed hold by up to 0.219 ns from the configuration and scan
#    inputs to the top's registers (run 034). The repair here takes the top's control and scan
#    inputs with a minimum delay lowered by 0.40 ns, which covers that distance before the
#    balance above shortens it.
#    The hold buffers lengthen the functional paths from the control inputs, and sign-off read
#    one of them 0.105 ns worse than this session did: its reference register is another, and
#    a weak buffer's slow slew at the pin register gave a longer setup time. The functional
#    repair here therefore takes the control inputs 0.15 ns later than the constraints' 3.1 ns.

source flow/bxa_top/setup.tcl
set load_corners {slow fast}
source flow/common/open.tcl
set ::clock_tree_built 1

# Shift inputs that reach top registers, and how far their hold reference is moved early
set early_inputs {bx_strobe cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[*]}
set early_reference 0.40
set control_budget 3.1
set late_reference 0.15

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
    foreach corner {slow fast} {
      lappend lines [format "%s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $mode $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    lappend lines [format "%s: %d slew, %d capacitance violations" $mode \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
  return $lines
}
proc extract {name} {
  global views stage_dir
  extract_parasitics -ext_model_file $views/IHP_rcx_patterns.rules
  write_spef $stage_dir/$name.spef
  read_corner_parasitics $stage_dir/$name.spef
}

extract routed
puts "finish: routed, [join [summary] "\nfinish: routed, "]"

global_route
global_route -start_incremental

# 1. Local tie cells
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
proc tree_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "finish: [$inst getName] has no output"
}
set new_ties 0
set removed_buffers 0
set removed_nets 0
set removed_diodes 0
set rewired_nets {}
set roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $tie_masters} { lappend roots $inst }
}
foreach root $roots {
  set master [$root getMaster]
  set root_net [[output_of $root] getNet]
  if {$root_net eq "NULL"} continue
  # The buffers of the tree, breadth first
  set buffers {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [tree_buffer $inst]} {
        lappend buffers $inst
        lappend queue [[output_of $inst] getNet]
      }
    }
  }
  if {![llength $buffers]} continue
  set tie_pin [lindex [expr {[$master getName] eq [lindex $tie_high 0] ? $tie_high : $tie_low}] 1]
  puts "finish: tie [$root getName] ([$master getName]) drives a tree of [llength $buffers] buffers"
  # Each buffer with loads outside the tree becomes a tie cell in its place
  foreach buffer $buffers {
    set out_net [[output_of $buffer] getNet]
    set leaves 0
    foreach iterm [$out_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![tree_buffer $inst] && [[$inst getMaster] getName] ne $antenna_diode} {
        incr leaves
      }
    }
    set location [$buffer getLocation]
    set orient [$buffer getOrient]
    foreach iterm [$buffer getITerms] { $iterm disconnect }
    odb::dbInst_destroy $buffer
    incr removed_buffers
    if {$leaves} {
      set tie [odb::dbInst_create $block $master "finish_tie_$new_ties"]
      $tie setOrient $orient
      $tie setLocation {*}$location
      $tie setPlacementStatus PLACED
      [$tie findITerm $tie_pin] connect $out_net
      incr new_ties
      lappend rewired_nets $out_net
    }
  }
}
# Sweep: nets driven by a tie cell that no longer reach a load
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_masters} continue
  set net [[output_of $inst] getNet]
  if {$net eq "NULL"} continue
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
      lappend diodes [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach diode $diodes {
    odb::dbInst_destroy $diode
    incr removed_diodes
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed_nets
}
# Nets left with no driver, the inputs of the removed buffers, with the diodes on them
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
  set diodes {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
      lappend diodes [$iterm getInst]
    } else {
      incr others
    }
  }
  if {$others} continue
  foreach diode $diodes {
    odb::dbInst_destroy $diode
    incr removed_diodes
  }
  odb::dbNet_destroy $net
  incr removed_nets
}
foreach net [lsort -unique $rewired_nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "finish: $removed_buffers tie buffers removed, $new_ties tie cells placed,\
  $removed_nets nets and $removed_diodes diodes removed"

# 2. Shift clock balance on the extracted routes
proc partition_shift_insertion {lib_file} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set start [string first {pin("scan_clk")} $text]
  set tree [string first max_clock_tree_path $text $start]
  if {$start < 0 || $tree < 0 || ![regexp -start $tree {values\("([0-9.]+)} $text -> insertion]} {
    error "finish: no clock tree path of scan_clk in $lib_file"
  }
  return $insertion
}
set partition_insertion [partition_shift_insertion $partition_views/${partition_master}_shift_slow.lib]
# The partitions' registers against the top's, at the slow corner, in shift
proc shift_gap {} {
  global block partition_master partition_insertion
  read_mode shift
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set total [expr {$total + [get_property [get_pins [$inst getName]/scan_clk] arrival_max_rise] \
      + $partition_insertion}]
    incr count
  }
  set partition_arrival [expr {$total / $count}]
  set top_arrival [mean_clock_arrival_of scan_clk]
  puts [format "finish: in shift the partitions' registers see scan_clk at %.3f ns, the top's at %.3f ns" \
    $partition_arrival $top_arrival]
  expr {$partition_arrival - $top_arrival}
}
read_corner_parasitics $stage_dir/routed.spef
set gap [shift_gap]
set chains {}
foreach inst [$block getInsts] {
  if {[regexp {^shift_balance_(\d+)_(\d+)$} [$inst getName] -> mux index]} {
    dict lappend chains $mux [list $index $inst]
  }
}
if {![dict size $chains]} {
  error "finish: no shift balance cells"
}
set drop [expr {$gap < 0.0 ? round(-$gap / $shift_balance_step) : 0}]
set balance_nets {}
dict for {mux cells} $chains {
  set cells [lsort -integer -index 0 -decreasing $cells]
  if {$drop > [llength $cells]} {
    error "finish: chain $mux has [llength $cells] cells, fewer than the $drop to drop"
  }
  # Drop the cells nearest the mux: each one's loads move to its input net
  foreach cell [lrange $cells 0 [expr {$drop - 1}]] {
    set inst [lindex $cell 1]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    puts "finish: shift balance cell [$inst getName] removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend balance_nets $input
  }
}
foreach net [lsort -unique $balance_nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts [format "finish: shift gap %.3f ns at the slow corner, %d cells a chain removed" $gap $drop]

# 3. Input hold in shift against the block's reference, then setup and slew in the functional
# mode. The edit's own new wires are estimated, so the routes are extracted again and, while
# setup or slew misses on the extraction, repaired once more in an incremental session.
proc read_shift_early {} {
  global scan_outside early_inputs early_reference
  read_mode shift
  set_input_delay {*}$scan_outside -min [expr {-$early_reference}] [get_ports $early_inputs]
}
proc read_func_late {} {
  global core_outside control_inputs control_budget late_reference
  read_mode func
  set_input_delay {*}$core_outside -max [expr {$control_budget + $late_reference}] $control_inputs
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
  check_placement -verbose
}
read_shift_early
repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down
read_func_late
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down -skip_buffer_removal
route_changes

set round 0
while 1 {
  extract rerouted
  read_func_late
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set slew [sta::max_slew_violation_count]
  read_shift_early
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "finish: rerouted, func setup wns %.3f ns with control inputs %.2f ns late, %d slew\
    violations, shift hold wns %.3f ns with inputs %.2f ns early" $setup $late_reference $slew $hold \
    $early_reference]
  if {($setup >= 0.0 && $slew == 0 && $hold >= 0.0) || $round == 2} break
  incr round
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down
  read_func_late
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down
  route_changes
}

# Check that the edit left no tie tree, and summarize the last extraction
set trees 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_masters} continue
  foreach iterm [[[output_of $inst] getNet] getITerms] {
    if {[$iterm isInputSignal] && [tree_buffer [$iterm getInst]]} { incr trees }
  }
}
set lines [concat [summary] [list "tie cells driving a buffer: $trees"] \
  [list [format "shift gap, partitions less top, at the slow corner: %.3f ns" [shift_gap]]]]
read_shift_early
lappend lines [format "shift fast, inputs %.2f ns early: hold wns %.3f ns" $early_reference \
  [sta::worst_slack -corner fast -min]]
read_func_late
lappend lines [format "func slow, control inputs %.2f ns late: setup wns %.3f ns" $late_reference \
  [sta::worst_slack -corner slow -max]]
set channel [open $stage_dir/summary.rpt w]
puts $channel [join $lines \n]
close $channel
puts "finish: [join $lines "\nfinish: "]"
if {$trees} {
  error "finish: $trees tie cells still drive a buffer"
}

write_def $stage_dir/finish.def
puts "finish: wrote $stage_dir/finish.def"
