# Partition's additions on the global routes

# Shift clock balance between the partition's trees
# In shift, scan_clk reaches both trees through the test clock muxes, by paths that repair
# buffers differently from run to run. Delay scan_clk ahead of the mux of the tree that it
# reaches first, so that the two trees meet in shift and the functional clocks keep their
# insertion. The gap is measured on the global routes, because the placement estimate of the
# long scan_clk wires was 0.7 ns off the routed layout's.

# Find both test clock muxes behind the scan_clk port's buffers. The rx mux sits on the
# rx_clk net, and the core mux behind the root of the clk_core tree.
set rx_mux [[lindex [[[$block findBTerm rx_clk] getNet] getITerms] 0] getInst]
set scan_inputs {}
set nets [list [[$block findBTerm scan_clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      dict set scan_inputs [expr {$inst eq $rx_mux ? "rx" : "core"}] $load
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
}
if {[lsort [dict keys $scan_inputs]] ne {core rx}} {
  error "global_route_post: scan_clk reaches the test clock muxes [dict keys $scan_inputs], not core and rx"
}
puts "global_route_post: scan_clk into [[[dict get $scan_inputs rx] getInst] getName] (rx) and\
  [[[dict get $scan_inputs core] getInst] getName] (core)"

# Take each tree's registers from the functional clocks
set rx_pins [all_registers -clock rx_clk -edge_triggered -clock_pins]
set core_pins [all_registers -clock clk_core -edge_triggered -clock_pins]
proc shift_gap {core_pins rx_pins} {
  set means {}
  foreach pins [list $core_pins $rx_pins] {
    set total 0.0
    set count 0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
    lappend means [expr {$total / $count}]
  }
  return [expr {[lindex $means 0] - [lindex $means 1]}]
}

# Add delay cells ahead of the early tree's mux pin, each measured, until the two trees' mean
# scan_clk arrivals lie within half the short cell's step. Keep them from timing repair, which
# takes them for buffers and removes them.
read_mode shift
set gap [shift_gap $core_pins $rx_pins]
puts [format "global_route_post: in shift the core tree is %.3f ns after the rx tree" $gap]
set early [expr {$gap > 0 ? "rx" : "core"}]
set sign [expr {$gap > 0 ? 1 : -1}]
set scan_pin [dict get $scan_inputs $early]
set gap [expr {$sign * $gap}]
lassign [$scan_pin getAvgXY] found x y
set chain 0
while {$gap > [lindex $shift_balance_cells end] / 2} {
  if {$chain >= 8} {
    error "global_route_post: the shift balance did not converge, $gap ns left after $chain cells"
  }
  set master ""
  foreach {name step} $shift_balance_cells {
    if {$gap > $step * 0.75} {
      set master $name
      break
    }
  }
  set source_net [$scan_pin getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "shift_balance_$chain"]
  set net [odb::dbNet_create $block "shift_balance_net_$chain"]
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  $scan_pin disconnect
  [$cell findITerm A] connect $source_net
  [$cell findITerm X] connect $net
  $scan_pin connect $net
  $cell setDoNotTouch 1
  global_connect
  incr chain
  estimate_parasitics -global_routing
  set gap [expr {$sign * [shift_gap $core_pins $rx_pins]}]
  puts [format "global_route_post: %s added, the %s tree now %.3f ns ahead" $master $early $gap]
}
puts "global_route_post: $chain delay cells on scan_clk into the $early mux"
read_mode func
