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
