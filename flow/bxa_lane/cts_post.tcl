# Shift clock balance between the partition's trees

# In shift, scan_clk runs through both test clock muxes, so the rx tree, which is short for
# the PHY's sake, reaches its flops well before the core tree. Delay scan_clk on its way into
# the rx mux alone, so that the two trees meet in shift and the functional rx clock keeps its
# short insertion.

# Find the rx mux and its scan_clk input, behind any root buffer that the tree builder put on
# the port's net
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
  error "cts_post: no test clock mux on rx_clk"
}
set scan_pin [$rx_mux findITerm [expr {$rx_input eq "A0" ? "A1" : "A0"}]]
puts "cts_post: rx test clock mux [$rx_mux getName], scan_clk on [[$scan_pin getMTerm] getName]"

# Measure the gap in the functional mode, where the same trees carry clk_core and rx_clk
estimate_parasitics -placement
set gap [expr {[mean_clock_arrival_of clk_core] - [mean_clock_arrival_of rx_clk]}]
puts [format "cts_post: core tree %.3f ns after the rx tree" $gap]

# Chain delay cells ahead of the mux pin while a whole cell fits in the gap. The rx tree must not
# end later than the core tree, because the trim at the eco stage can only add delay. Keep the
# cells from timing repair, which takes them for buffers and removes them.
set delay_master [[ord::get_db] findMaster $shift_balance_cell]
lassign [$scan_pin getAvgXY] found x y
set chain 0
set added 0.0
while {$gap - $added >= $shift_balance_step} {
  set source_net [$scan_pin getNet]
  set cell [odb::dbInst_create $block $delay_master "shift_balance_$chain"]
  set net [odb::dbNet_create $block "shift_balance_net_$chain"]
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  $scan_pin disconnect
  [$cell findITerm A] connect $source_net
  [$cell findITerm X] connect $net
  $scan_pin connect $net
  set added [expr {$added + $shift_balance_step}]
  incr chain
}
for {set index 0} {$index < $chain} {incr index} {
  [$block findInst shift_balance_$index] setDoNotTouch 1
}
global_connect
puts [format "cts_post: %d delay cells, about %.2f ns, on scan_clk into the rx mux" $chain $added]
