# Top level scan stitching

source flow/bxa_top/setup.tcl
source flow/common/open.tcl

set dbu [$block getDbUnitsPerMicron]
set band [expr {round(60.0 * $dbu)}]

# Collect the top's scan flops by clock. The partitions' flops are behind their own pins.
set flops {}
foreach {clock count} $scan_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
      dict lappend flops $clock [$inst getName]
    }
  }
}

# Flops whose D pin a net reaches, through any buffers that placement put on it
proc d_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend loads {*}[d_loads [[$inst findITerm X] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend loads [$inst getName]
    }
  }
  return $loads
}

# Keep each synchronizer's first stage directly ahead of the flop that it feeds, so that no
# chain can end on a first stage
set follower {}
foreach inst [$block getInsts] {
  if {![string match $scan_sync_first_stage [$inst getName]]} continue
  if {[$inst findITerm SCD] eq "NULL"} continue
  set loads [d_loads [[$inst findITerm Q] getNet]]
  if {[llength $loads] != 1} {
    error "scan_stitch: first stage [$inst getName] feeds [llength $loads] flops"
  }
  dict set follower [$inst getName] [lindex $loads 0]
}
set followers [dict values $follower]

# Order flops in bands of 60 um, west to east in even bands and back in odd ones
proc band_order {names} {
  set keyed {}
  foreach name $names {
    lassign [[$::block findInst $name] getLocation] x y
    set row [expr {$y / $::band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $name]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Cut each clock's order into equal chains, numbered from the top's first scan port
set chains {}
set index $scan_first_chain
foreach {clock count} $scan_clocks {
  set order {}
  foreach name [band_order [lmap name [dict get $flops $clock] {
      if {$name in $followers} continue
      set name
    }]] {
    lappend order $name
    if {[dict exists $follower $name]} { lappend order [dict get $follower $name] }
  }
  set total [llength $order]
  set start 0
  for {set part 1} {$part <= $count} {incr part} {
    set end [expr {$total * $part / $count}]
    if {$end < $total && [dict exists $follower [lindex $order $end-1]]} { incr end }
    set chain [lrange $order $start $end-1]
    if {[llength $chain] > $scan_chain_limit} {
      error "scan_stitch: chain $index on $clock holds [llength $chain] flops"
    }
    lappend chains $index $chain
    puts "scan_stitch: chain $index on $clock, [llength $chain] flops"
    set start $end
    incr index
  }
}

# Wire each chain from its scan_in port through the flops' SCD pins to a buffer on scan_out,
# which replaces the tie cell that held the port low
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach {index chain} $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach name $chain {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_q"]
      $q connect $net
    }
  }

  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[[$driver getMaster] getName] eq [lindex $tie_low 0]} { odb::dbInst_destroy $driver }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[[$block findInst [lindex $chain end]] getLocation]
  $buffer setPlacementStatus PLACED
}
global_connect

write_def $stage_dir/scan_stitch.def
puts "scan_stitch: wrote $stage_dir/scan_stitch.def"
