# Top's additions on the global routes

# Antenna diodes at the partitions
# The partition's LEF carries no antenna values, so the router's antenna repair sees no gate
# behind a partition input and no driver behind a partition output. Put a diode beside each
# partition input and beside each top gate that a partition output drives, before the repair
# legalizes them.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0
proc add_partition_diode {block master net x y} {
  upvar diode_count count
  set diode [odb::dbInst_create $block $master "partition_diode_$count"]
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr count
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_partition_diode $block $diode_master $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] getName] eq $partition_master} continue
        lassign [$load getAvgXY] found x y
        add_partition_diode $block $diode_master $net $x $y
      }
    }
  }
}
global_connect
puts "global_route_post: $diode_count antenna diodes at partition inputs and at the gates that partition outputs drive"

# Shift clock balance with the partitions
# In shift, scan_clk reaches each partition's registers through the partition's own test
# clock mux and tree, which its shift view gives as the clock tree path from its scan_clk
# pin, while the top's registers hang on the top's mux after a short path. Delay scan_clk into
# the top's mux alone, so that the top's registers meet the partitions' in shift and the
# paths between them keep their hold.
proc partition_shift_insertion {lib_file} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set start [string first {pin("scan_clk")} $text]
  set tree [string first max_clock_tree_path $text $start]
  if {$start < 0 || $tree < 0 || ![regexp -start $tree {values\("([0-9.]+)} $text -> insertion]} {
    error "global_route_post: no clock tree path of scan_clk in $lib_file"
  }
  return $insertion
}
set partition_insertion [partition_shift_insertion $partition_views/${partition_master}_shift_slow.lib]

# Measure both sides in shift on the global routes, at the slow corner
read_mode shift
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set pin [get_pins [$inst getName]/scan_clk]
  set total [expr {$total + [get_property $pin arrival_max_rise] + $partition_insertion}]
  incr count
}
set partition_arrival [expr {$total / $count}]
set top_arrival [mean_clock_arrival_of scan_clk]
set shift_gap [expr {$partition_arrival - $top_arrival}]
puts [format "global_route_post: in shift the partitions' registers see scan_clk at %.3f ns (%.3f ns inside), the top's at %.3f ns" \
  $partition_arrival $partition_insertion $top_arrival]

# Find the top's test clock muxes and their scan_clk inputs, behind the port's buffers.
# Repair can clone the mux, so every copy gets its own chain.
set nets [list [[$block findBTerm scan_clk] getNet]]
set scan_pins {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set master [[[$load getInst] getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      lappend scan_pins $load
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
}
if {![llength $scan_pins]} {
  error "global_route_post: no test clock mux on scan_clk"
}

# Chain delay cells ahead of each mux pin, kept from repair
set delay_master [[ord::get_db] findMaster $shift_balance_cell]
set cells 0
set mux_index 0
foreach scan_pin $scan_pins {
  lassign [$scan_pin getAvgXY] found x y
  set chain 0
  while {$shift_gap - $chain * $shift_balance_step > $shift_balance_step / 2} {
    set source_net [$scan_pin getNet]
    set cell [odb::dbInst_create $block $delay_master "shift_balance_${mux_index}_$chain"]
    set net [odb::dbNet_create $block "shift_balance_net_${mux_index}_$chain"]
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    $scan_pin disconnect
    [$cell findITerm A] connect $source_net
    [$cell findITerm X] connect $net
    $scan_pin connect $net
    $cell setDoNotTouch 1
    incr chain
    incr cells
  }
  incr mux_index
}
global_connect
read_mode func
puts [format "global_route_post: %d delay cells, about %.2f ns, on scan_clk into each of the top's %d muxes" \
  $cells [expr {$chain * $shift_balance_step}] [llength $scan_pins]]
