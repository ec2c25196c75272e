# Shift clock trim on the routed partition

# The clock tree stage puts a first delay cell ahead of the rx mux's scan_clk input, sized on
# the functional gap in placement estimates. In shift the routed rx tree still reached its
# registers about 0.56 ns before the core tree's mean (run 029), because scan_clk reaches the
# two muxes by wires that the estimate does not see. Here the gap is measured in shift on the
# routed extraction, and delay cells are added ahead of the rx mux until the two trees' mean
# scan_clk arrivals meet. The functional clocks do not pass these cells.

# Delay cells for the trim, with their delay at the slow corner and a light load, and the gap
# that may stay
set shift_trim_cells {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd2_1 0.42 sg13g2_dlygate4sd1_1 0.28}
set shift_trim_tolerance 0.1

# Each tree's registers, from the functional clocks, before shift puts them all on scan_clk
proc tree_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "eco_balance: no registers on $clock"
  }
  return $pins
}
read_mode func
set rx_pins [tree_clock_pins rx_clk]
set core_pins [tree_clock_pins clk_core]

# Gap between the trees' mean late arrivals, which with two corners loaded are the slow
# corner's. A register without an arrival stops the stage.
proc mean_late_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "eco_balance: no scan_clk arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $time}]
  }
  return [expr {$total / [llength $pins]}]
}
proc shift_gap {} {
  global core_pins rx_pins
  expr {[mean_late_arrival $core_pins] - [mean_late_arrival $rx_pins]}
}

# The rx mux on the rx_clk net, behind any root buffer of the tree, and its scan_clk input
set rx_nets [list [[$block findBTerm rx_clk] getNet]]
set rx_mux ""
while {$rx_mux eq "" && [llength $rx_nets]} {
  set rx_net [lindex $rx_nets 0]
  set rx_nets [lrange $rx_nets 1 end]
  foreach load [$rx_net getITerms] {
    set master [[[$load getInst] getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      set rx_mux [$load getInst]
      set rx_input [[$load getMTerm] getName]
    } elseif {[string match sg13g2_buf_* $master] && [$load isInputSignal]} {
      lappend rx_nets [[[$load getInst] findITerm X] getNet]
    }
  }
}
if {$rx_mux eq ""} {
  error "eco_balance: no test clock mux on rx_clk"
}
set scan_pin [$rx_mux findITerm [expr {$rx_input eq "A0" ? "A1" : "A0"}]]

read_mode shift
set gap [shift_gap]
puts [format "eco_balance: in shift the core tree's mean is %.3f ns after the rx tree's" $gap]
# The trim can only delay the rx tree. An rx tree later than the core tree by less than the
# smallest cell is left as it is, because no trim brings the two closer.
if {$gap < -[lindex $shift_trim_cells end]} {
  error [format "eco_balance: the rx tree is %.3f ns after the core tree, which a trim on the rx mux cannot mend" [expr {-$gap}]]
}

# Add the delay cell nearest the gap, measure again, and stop within the tolerance. The new
# nets carry no parasitics until they are routed; they run a few micrometres to the mux pin.
lassign [$scan_pin getAvgXY] found x y
set trim 0
while {$gap > $shift_trim_tolerance} {
  if {$trim >= 4} {
    error [format "eco_balance: %.3f ns left after %d delay cells" $gap $trim]
  }
  set master ""
  set best ""
  foreach {name step} $shift_trim_cells {
    set miss [expr {abs($gap - $step)}]
    if {$best eq "" || $miss < $best} {
      set best $miss
      set master $name
    }
  }
  set source_net [$scan_pin getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "shift_trim_$trim"]
  set net [odb::dbNet_create $block "shift_trim_net_$trim"]
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  $scan_pin disconnect
  [$cell findITerm A] connect $source_net
  [$cell findITerm X] connect $net
  $scan_pin connect $net
  $cell setDoNotTouch 1
  incr trim
  set gap [shift_gap]
  puts [format "eco_balance: %s added, the core tree's mean now %.3f ns after the rx tree's" $master $gap]
}
global_connect
puts "eco_balance: $trim delay cells added on scan_clk into the rx mux"
