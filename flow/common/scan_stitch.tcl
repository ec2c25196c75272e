# Scan chain stitching by location

source flow/$::env(LEVEL)/setup.tcl
source flow/common/open.tcl

# Flops of each clock tree, by the functional clocks
set domain_of {}
foreach {clock count} $scan_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SCD] ne "NULL"} { dict set domain_of [$inst getName] $clock }
  }
}

# Pair each synchronizer's first stage with the flop that it feeds, so that the two stay
# next to each other and no chain can end on a first stage.
set follower {}
foreach inst [$block getInsts] {
  if {![string match $scan_sync_first_stage [$inst getName]]} continue
  if {![dict exists $domain_of [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] != 1} {
    error "scan_stitch: first stage [$inst getName] feeds [llength $loads] flops"
  }
  dict set follower [$inst getName] [lindex $loads 0]
}
set followers [dict values $follower]

# Order a domain's flops along bands 60 um tall, west to east and back, and cut the order
# into chains of equal length.
set band [expr {round(60.0 * [$block getDbUnitsPerMicron])}]
proc serpentine {names} {
  set keyed {}
  foreach name $names {
    set inst [$::block findInst $name]
    lassign [$inst getLocation] x y
    set row [expr {$y / $::band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $name]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chains {}
set index 0
foreach {clock count} $scan_clocks {
  set leaders {}
  dict for {name domain} $domain_of {
    if {$domain eq $clock && $name ni $followers} { lappend leaders $name }
  }
  set order {}
  foreach name [serpentine $leaders] {
    lappend order $name
    if {[dict exists $follower $name]} { lappend order [dict get $follower $name] }
  }
  set total [llength $order]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {($total * ($part + 1)) / $count}]
    if {$end < $total && [dict exists $follower [lindex $order $end-1]]} { incr end }
    set chain [lrange $order $start $end-1]
    if {[llength $chain] > $scan_chain_limit} {
      error "scan_stitch: chain $index of $clock holds [llength $chain] flops"
    }
    lappend chains $index $chain
    puts "scan_stitch: chain $index on $clock, [llength $chain] flops"
    set start $end
    incr index
  }
}

# Net on a flop's Q pin, made if the pin is open
proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Wire each chain from its scan_in pin through the flops' scan data pins. The last flop
# drives scan_out through a buffer of its own, which takes the place of the tie cell that
# held the port low.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach {index chain} $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach name $chain {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }

  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] ne [lindex $tie_low 0]} {
      error "scan_stitch: scan_out\[$index\] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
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
