# Partition rx clocks without a tree

# Each rxN_clk runs from its south pin straight up to the partition's rx_clk pin, which lies
# above it. The tree builder buffers such a one-sink net with cells that can only stand far
# away, since no rows lie under the partitions, and that made one lane's clock 0.3 ns late
# against its data. Take those buffers out again.
set removed 0
foreach port [get_ports {rx*_clk}] {
  set port_net [[$block findBTerm [get_full_name $port]] getNet]
  set net $port_net
  set inverters 0
  while 1 {
    set buffer ""
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} continue
      set buffer [$load getInst]
    }
    if {$buffer eq ""} break
    set master [[$buffer getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inverters
    } elseif {![string match sg13g2_buf_* $master]} {
      error "cts_post: [$buffer getName] ($master) on [$port_net getName] is no buffer or inverter"
    }
    set output_net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
    }
    odb::dbInst_destroy $buffer
    foreach load [$output_net getITerms] {
      set pin [$load getMTerm]
      set inst [$load getInst]
      $load disconnect
      [$inst findITerm [$pin getName]] connect $port_net
    }
    odb::dbNet_destroy $output_net
    incr removed
  }
  if {$inverters % 2} {
    error "cts_post: [$port_net getName] lost an odd number of inverters"
  }
}
puts "cts_post: $removed clock buffers taken off the rx clocks"

# Shift clock distribution to the partitions
# scan_clk is no functional clock, so the tree builder builds nothing for it, and timing
# repair had strung small cells along its wires to the four partitions' scan_clk pins, about
# 2.7 mm: a buf_1, a buf_4 and a buf_2 in run 029, an inv_1 and two inv_2 in the first layout
# of run 030. There the partition pins saw scan_clk 0.94 ns later in flat routed timing than
# the global-route estimate, and the slow edge at each pin slowed the partition's own input
# buffer by another 0.3 ns or so, beyond the partition view's fast-edge figure. Build a fixed
# distribution instead: one strong buffer at the port, one in each half of the row of
# partitions, and one just above each partition's pin, with the top's test clock mux fed from
# the port's buffer. Repair keeps off it.

# Take every buffer and inverter off the scan_clk port net, down to the partition pins and
# the top's test clock muxes
set scan_port_net [[$block findBTerm scan_clk] getNet]
set removed 0
set inverters 0
while 1 {
  set buffer ""
  foreach load [$scan_port_net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_mux2_* [$master getName]]} continue
    if {[string match sg13g2_antenna* [$master getName]]} continue
    set buffer [$load getInst]
    break
  }
  if {$buffer eq ""} break
  set master [[$buffer getMaster] getName]
  if {[string match sg13g2_inv_* $master]} {
    incr inverters
  } elseif {![string match sg13g2_buf_* $master]} {
    error "cts_post: [$buffer getName] ($master) on scan_clk is no buffer or inverter"
  }
  set output_net ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
  }
  odb::dbInst_destroy $buffer
  foreach load [$output_net getITerms] {
    set pin [$load getMTerm]
    set inst [$load getInst]
    $load disconnect
    [$inst findITerm [$pin getName]] connect $scan_port_net
  }
  odb::dbNet_destroy $output_net
  incr removed
}
if {$inverters % 2} {
  error "cts_post: scan_clk lost an odd number of inverters"
}

# Sort the loads: partition pins, west to east, and the top's mux inputs
set partition_pins {}
set mux_pins {}
foreach load [$scan_port_net getITerms] {
  set master [[$load getInst] getMaster]
  if {[$master isBlock]} {
    lappend partition_pins $load
  } elseif {[string match sg13g2_mux2_* [$master getName]]} {
    lappend mux_pins $load
  }
}
if {[llength $partition_pins] != 4 || [llength $mux_pins] < 1} {
  error "cts_post: scan_clk reaches [llength $partition_pins] partition pins and [llength $mux_pins] muxes"
}
set partition_pins [lsort -integer -command {apply {{a b} {
  expr {int([lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1])}
}}} $partition_pins]

# A buffer on a new net, placed at x y and kept from repair
proc scan_clk_buffer {block master name x y input_net} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input_net
  [$cell findITerm X] connect $net
  $cell setDoNotTouch 1
  return $net
}
proc move_load {iterm net} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $net
}

# Root beside the port, inside the core
set port_box [[$block findBTerm scan_clk] getBBox]
set core [$block getCoreArea]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$core yMax] - 4 * $scan_clk_row_height}]
set root_net [scan_clk_buffer $block $scan_clk_buffer_cells(root) scan_clk_root $root_x $root_y $scan_port_net]
foreach pin $mux_pins {
  move_load $pin $root_net
}

# One buffer in each half of the row, between its two partition pins, and one above each pin
set pin_y [lindex [[lindex $partition_pins 0] getAvgXY] 2]
set leaf_y [expr {$pin_y + $partition_halo_dbu + 2 * $scan_clk_row_height}]
set half 0
foreach {west east} [lsort -integer -command {apply {{a b} {
  expr {int([lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1])}
}}} $partition_pins] {
  set west_x [lindex [$west getAvgXY] 1]
  set east_x [lindex [$east getAvgXY] 1]
  set half_net [scan_clk_buffer $block $scan_clk_buffer_cells(half) scan_clk_half_$half \
    [expr {($west_x + $east_x) / 2}] [expr {$leaf_y + 4 * $scan_clk_row_height}] $root_net]
  foreach pin [list $west $east] {
    set name [[$pin getInst] getName]
    lassign [$pin getAvgXY] found x y
    set leaf_net [scan_clk_buffer $block $scan_clk_buffer_cells(leaf) scan_clk_leaf_$name $x $leaf_y $half_net]
    move_load $pin $leaf_net
  }
  incr half
}

# Keep repair off the distribution's nets
foreach net [list $scan_port_net $root_net] {
  $net setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match scan_clk_*_net [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect
puts "cts_post: scan_clk distribution of 7 buffers to 4 partition pins and [llength $mux_pins] muxes,\
  $removed cells taken off it"
