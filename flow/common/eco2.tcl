# ECO 2 on a routed level

# The level's script opens the layout and sets the eco_ variables before this one runs.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
file mkdir $eco_report_dir
proc microns {value} { expr {$value / double($::dbu)} }
proc report_line {file text} {
  set channel [open $::eco_report_dir/$file a]
  puts $channel $text
  close $channel
}
foreach file {changes.rpt clock.rpt scan.rpt area.rpt timing.rpt} {
  close [open $eco_report_dir/$file w]
}

proc read_mode {mode} {
  global sdc_file
  clear_mode
  read_sdc [string map [list .func. .$mode.] $sdc_file]
  set_propagated_clock [all_clocks]
}

# Time both modes at both corners
proc timing_lines {} {
  global load_corners
  set lines {}
  foreach mode {shift func} {
    read_mode $mode
    foreach corner $load_corners {
      lappend lines [format "%s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $mode $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
  }
  lappend lines [format "func: %d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return $lines
}

proc extract_and_time {label} {
  global views eco_report_dir
  extract_parasitics -ext_model_file $views/IHP_rcx_patterns.rules
  set spef $eco_report_dir/$label.spef
  write_spef $spef
  read_corner_parasitics $spef
  set lines [timing_lines]
  report_line timing.rpt "$label:\n  [join $lines "\n  "]\n"
  puts "eco2: $label, [join $lines "\neco2: $label, "]"
  file delete {*}[glob -nocomplain $eco_report_dir/$label*.spef]
  read_mode func
  return $lines
}

# Classify cells
proc is_fill {master} { string match sg13g2_fill_* [$master getName] }
proc is_sequential {inst} {
  expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL" || [[$inst getMaster] isBlock]}
}
proc area_of {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# Sum cell area, SRAMs and utilization, fill aside
proc area_figures {} {
  global block
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} continue
    if {[$master isBlock]} {
      set macros [expr {$macros + [area_of $master]}]
    } else {
      set cells [expr {$cells + [area_of $master]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list $cells [expr {$cells + $macros}] [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# Record each net's pins and their masters
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}
proc pin_snapshot {} {
  set snapshot {}
  foreach net [signal_nets] { dict set snapshot [$net getName] [net_pins $net] }
  return $snapshot
}
proc changed_nets {snapshot} {
  set changed {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Record the start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_area [area_figures]
report_line area.rpt [format "start: cells %.1f um2, with SRAMs %.1f um2, utilization %.3f%%" {*}$start_area]
set start_timing [extract_and_time start]
set start_limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]

# Take out the fillers
set fillers {}
foreach inst [$block getInsts] {
  if {![is_fill [$inst getMaster]]} continue
  lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts "eco2: [llength $fillers] fillers taken out"

# Open an incremental routing session
global_route
global_route -start_incremental
set snapshot [pin_snapshot]

# Apply the edit: new nets, gates and registers, and the changed registers' data pins. A
# pin whose signal the layout already has takes the first of its nets for now, and the
# nearest one once the new cells are placed.
source $eco_edit
set choices {}
proc connect_ref {iterm ref} {
  lassign $ref kind names
  if {$kind eq "new"} {
    set net [$::block findNet $names]
  } else {
    set net [$::block findNet [lindex $names 0]]
    lappend ::choices [list $iterm $names]
  }
  if {$net eq "NULL"} {
    error "eco2: no net [lindex $names 0] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $net
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin ref} $pins { connect_ref [$inst findITerm $pin] $ref }
  lappend new_cells $inst
}
set new_registers {}
foreach register $eco_registers {
  lassign $register name master pins group
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin ref} $pins { connect_ref [$inst findITerm $pin] $ref }
  lappend new_registers [list $inst $group]
}
set touched {}
foreach rewire $eco_rewires {
  lassign $rewire name pin ref
  set iterm [[$block findInst $name] findITerm $pin]
  lappend touched [$iterm getNet]
  $iterm disconnect
  connect_ref $iterm $ref
}
puts "eco2: [llength $new_cells] gates, [llength $new_registers] registers and [llength $eco_nets] nets added,\
  [llength $eco_rewires] pins rewired"

# Sweep dead gates
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}
proc sweep {seeds} {
  global block
  set queue [lmap net $seeds { $net getName }]
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND CLOCK} || [has_loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [is_sequential $driver] || [$driver isDoNotTouch]} continue
    if {[string match sg13g2_antenna* [[$driver getMaster] getName]]} continue
    set inputs {}
    set busy 0
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        if {[has_loads $pin_net]} { set busy 1 }
      } else {
        lappend inputs $pin_net
      }
    }
    if {$busy} continue
    lappend ::removed [list [$driver getName] [[$driver getMaster] getName]]
    dict set ::gone_names [$driver getName] 1
    set outputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
    }
    lappend queue {*}[lmap input $inputs { $input getName }]
  }
}
set removed {}
set gone_names {}
sweep $touched
set removed_area 0.0
foreach entry $removed {
  set removed_area [expr {$removed_area + [area_of [$db findMaster [lindex $entry 1]]]}]
}
puts [format "eco2: %d dead gates removed, %.1f um2" [llength $removed] $removed_area]

# Place each new cell at the middle of the placed cells on its nets, a few rounds over, so
# that cells fed only by other new cells follow them. Pins of SRAMs and partitions are left
# out, because rows rarely lie near their middle.
proc placed {inst} { expr {[$inst getPlacementStatus] ni {NONE UNPLACED}} }
proc pin_centroid {inst {relaxed 0}} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pins [$net getITerms]
    if {[llength $pins] > 24 && !$relaxed} continue
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![placed $other_inst]} continue
      if {[[$other_inst getMaster] isBlock] && !$relaxed} continue
      lassign [$other_inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
set new_insts $new_cells
foreach entry $new_registers { lappend new_insts [lindex $entry 0] }
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    set centre [pin_centroid $inst]
    if {$centre eq {}} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}

# Place what is left, cells whose every neighbour is on a wide net or is a macro, at the middle
# of all their neighbours
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    if {[placed $inst]} continue
    set centre [pin_centroid $inst 1]
    if {$centre eq {}} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {![placed $inst]} { error "eco2: [$inst getName] has no placed neighbour" }
}

# Clock leaves. A leaf qualifies for a clock when its net reaches that clock's pin through
# buffers, inverters and the test clock mux of that clock alone, so never behind a clock gate
# or from another clock's mux.
proc clock_source {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      foreach pin {A0 A1} {
        set source [clock_source [[$driver findITerm $pin] getNet] $port]
        if {$source eq $port} { return $source }
      }
      return ""
    } else {
      return ""
    }
  }
  return ""
}
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set clock_fanout_limit 8
set leaf_reach [expr {round(80.0 * $dbu)}]

# Find each group's clock, the one that most of its peers' leaves reach, and the qualified
# leaves with their room
set leaves {}
set group_ports {}
foreach entry $new_registers {
  set group [lindex $entry 1]
  if {[dict exists $leaves $group]} continue
  set peer_nets {}
  foreach peer [lindex $eco_clock_groups $group] {
    set inst [$block findInst $peer]
    if {$inst eq "NULL"} continue
    dict set peer_nets [[[$inst findITerm CLK] getNet] getName] 1
  }
  set group_port ""
  foreach port $eco_clock_ports {
    set qualified {}
    foreach name [dict keys $peer_nets] {
      set net [$block findNet $name]
      if {[clock_source $net $port] eq $port} {
        dict set qualified $name [expr {$clock_fanout_limit - [sink_count $net]}]
      }
    }
    if {$group_port eq "" || [dict size $qualified] > [dict size [dict get $leaves $group]]} {
      set group_port $port
      dict set leaves $group $qualified
    }
  }
  if {[dict size [dict get $leaves $group]] == 0} {
    error "eco2: clock group $group has no leaf that reaches any of $eco_clock_ports"
  }
  dict set group_ports $group $group_port
  puts "eco2: clock group $group on $group_port, [dict size [dict get $leaves $group]] qualified leaves\
    of [dict size $peer_nets]"
}

# Hang each new register on the nearest leaf with room, and the rest on new leaf buffers,
# each a copy of the nearest leaf's buffer on the same parent net
set leaf_buffers {}
set unassigned {}
foreach entry $new_registers {
  lassign $entry inst group
  set location [$inst getLocation]
  set best ""
  foreach {name room} [dict get $leaves $group] {
    if {$room <= 0} continue
    set driver [net_driver [$block findNet $name]]
    set gap [distance $location [$driver getLocation]]
    if {$gap <= $leaf_reach && ($best eq "" || $gap < $best_gap)} {
      set best $name
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    lappend unassigned $entry
    continue
  }
  [$inst findITerm CLK] connect [$block findNet $best]
  dict set leaves $group $best [expr {[dict get $leaves $group $best] - 1}]
  report_line clock.rpt "[$inst getName] on leaf $best ([format %.1f [microns $best_gap]] um from its buffer)"
}
while {[llength $unassigned]} {
  lassign [lindex $unassigned 0] first group
  set location [$first getLocation]
  set members [lsort -integer -index 1 [lmap entry $unassigned {
    list $entry [distance $location [[lindex $entry 0] getLocation]]
  }]]
  set members [lmap item [lrange $members 0 [expr {$clock_fanout_limit - 1}]] { lindex $item 0 }]
  set members [lmap entry $members { if {[lindex $entry 1] == $group} { set entry } else continue }]
  set unassigned [lmap entry $unassigned { if {$entry in $members} continue else { set entry } }]

  # Take the nearest leaf buffer whose parent net has room for one more
  set best ""
  foreach name [dict keys [dict get $leaves $group]] {
    set driver [net_driver [$block findNet $name]]
    set parent [[$driver findITerm A] getNet]
    if {[sink_count $parent] >= $clock_fanout_limit} continue
    set gap [distance $location [$driver getLocation]]
    if {$best eq "" || $gap < $best_gap} {
      set best $driver
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "eco2: no leaf buffer with room on its parent net for a new leaf" }
  set index [llength $leaf_buffers]
  set buffer [odb::dbInst_create $block [$best getMaster] "${eco_prefix}clock_leaf_$index"]
  set leaf_net [odb::dbNet_create $block "${eco_prefix}clock_leaf_net_$index"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $leaf_net
  set sum_x 0
  set sum_y 0
  foreach entry $members {
    set inst [lindex $entry 0]
    [$inst findITerm CLK] connect $leaf_net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  lappend leaf_buffers $buffer
  lappend new_insts $buffer
  report_line clock.rpt "[$buffer getName] ([[$best getMaster] getName]), a copy of [$best getName] on\
    [[[$best findITerm A] getNet] getName], drives [join [lmap entry $members { [lindex $entry 0] getName }] {, }]"
}

# Trace the chains of the clock. Hold repair left buffers, inverter pairs and delay cells
# between chain flops, so the trace passes through them.
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $iterm
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc trace_chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { error "eco2: chain $index forks after [llength $chain] flops" }
    set inst [[lindex $next 0] getInst]
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
  }
  return $chain
}
set chains {}
dict for {port indices} $eco_scan_chains {
  foreach index $indices {
    dict set chains $index [trace_chain $index]
    report_line scan.rpt "chain $index ($port) before: [llength [dict get $chains $index]] flops"
  }
}

# Splice each clock's new registers, in a nearest-neighbour order, in front of the flop of
# that clock's chains nearest their middle. A synchronizer's first stage keeps its follower,
# so neither of the pair is taken as the splice point.
foreach port [lsort -unique [dict values $group_ports]] {
  set members [lmap entry $new_registers {
    if {[dict get $group_ports [lindex $entry 1]] ne $port} continue
    lindex $entry 0
  }]
  if {![dict exists $eco_scan_chains $port]} { error "eco2: no scan chain is listed for $port" }
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set splice ""
  foreach index [dict get $eco_scan_chains $port] {
    set chain [dict get $chains $index]
    set previous ""
    foreach inst $chain {
      set usable [expr {![string match $scan_sync_first_stage [$inst getName]] && \
        ($previous eq "" || ![string match $scan_sync_first_stage [$previous getName]])}]
      set previous $inst
      if {!$usable} continue
      set gap [distance $middle [$inst getLocation]]
      if {$splice eq "" || $gap < $splice_gap} {
        set splice $inst
        set splice_gap $gap
        set splice_chain $index
      }
    }
  }
  set order {}
  set pending $members
  set position $middle
  set chain [dict get $chains $splice_chain]
  set before [lsearch $chain $splice]
  if {$before > 0} { set position [[lindex $chain $before-1] getLocation] }
  while {[llength $pending]} {
    set nearest [lindex $pending 0]
    foreach inst $pending {
      if {[distance $position [$inst getLocation]] < [distance $position [$nearest getLocation]]} { set nearest $inst }
    }
    lappend order $nearest
    set pending [lsearch -all -inline -not -exact $pending $nearest]
    set position [$nearest getLocation]
  }
  set scan_pin [$splice findITerm SCD]
  set net [$scan_pin getNet]
  lappend touched $net
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }
  $scan_pin disconnect
  $scan_pin connect $net
  set chain [dict get $chains $splice_chain]
  dict set chains $splice_chain [linsert $chain $before {*}$order]
  report_line scan.rpt "spliced [llength $order] $port flops into chain $splice_chain in front of [$splice getName]:"
  foreach inst $order { report_line scan.rpt "  [$inst getName]" }
}
dict for {index chain} $chains {
  set length [llength [trace_chain $index]]
  if {$length != [llength $chain]} {
    error "eco2: chain $index traces $length flops after the splice, against [llength $chain]"
  }
  report_line scan.rpt "chain $index after: $length flops"
}

# Connect scan enables
set enable_nets {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || $inst in $new_insts} continue
  dict set enable_nets [[$pin getNet] getName] 1
}
foreach inst [lmap entry $new_registers { lindex $entry 0 }] {
  lappend choices [list [$inst findITerm SCE] [dict keys $enable_nets]]
  [$inst findITerm SCE] connect [$block findNet [lindex [dict keys $enable_nets] 0]]
}

# Spread the new cells from their first places into free sites, then legalize them, with every
# other cell locked in place. Legalizing the heaps that the first places make moved some new
# registers 150 um.
proc lock_cells {status} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}
set wanted {}
foreach inst $new_insts { dict set wanted [$inst getName] [$inst getLocation] }
lock_cells LOCKED
global_placement -incremental -density $eco_place_density -skip_io
detailed_placement
lock_cells PLACED
foreach inst $new_insts {
  set gap [microns [distance [dict get $wanted [$inst getName]] [$inst getLocation]]]
  if {$gap > 20.0} {
    report_line changes.rpt [format "legalized %s %.1f um from %s" [$inst getName] $gap \
      [lmap value [dict get $wanted [$inst getName]] { format %.1f [microns $value] }]]
  }
}

# Take each shared signal from the net whose nearest old pin lies closest to the new cell,
# counting a net that already drives eight pins as 200 um further. Nets driven by a delay cell
# serve only where no other net has the signal.
proc nearest_pin_gap {net location} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![dict exists $::start_cells [[$iterm getInst] getName]]} continue
    set gap [distance $location [[$iterm getInst] getLocation]]
    if {$best eq "" || $gap < $best} { set best $gap }
  }
  return $best
}
set rechosen 0
set left {}
set crowded_penalty [expr {round(200.0 * $dbu)}]
foreach choice $choices {
  lassign $choice iterm names
  set location [[$iterm getInst] getLocation]
  set best ""
  foreach late {0 1} {
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set driver [net_driver $net]
      set delayed [expr {$driver ne "" && [string match sg13g2_dlygate* [[$driver getMaster] getName]]}]
      if {$delayed != $late} continue
      set gap [nearest_pin_gap $net $location]
      if {$gap eq ""} continue
      if {[sink_count $net] >= $clock_fanout_limit && $net ne [$iterm getNet]} {
        set gap [expr {$gap + $crowded_penalty}]
      }
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best ne ""} break
  }
  if {$best ne [$iterm getNet]} {
    lappend left [$iterm getNet]
    $iterm disconnect
    $iterm connect $best
    incr rechosen
  }
}
sweep $left
puts "eco2: [llength $choices] pins take a signal of the layout, $rechosen moved to a nearer net"
global_connect

# Check the edit
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      error "eco2: input [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
foreach rewire $eco_rewires {
  lassign $rewire name pin
  set net [[[$block findInst $name] findITerm $pin] getNet]
  if {[net_driver $net] eq ""} { error "eco2: $name/$pin has no driver" }
}
check_placement -verbose

# Reroute the nets whose pins changed
proc reroute {snapshot label} {
  global block stage_dir top_signal_layer eco_report_dir
  set nets [changed_nets $snapshot]
  set destroyed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $eco_report_dir/drc_$label.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $top_signal_layer
  puts "eco2: $label, [llength $nets] nets changed, $destroyed of them had wires to take out"
  return [lmap net $nets { $net getName }]
}
set rerouted [reroute $snapshot edit]
set edited_timing [extract_and_time edited]

# Find clock network cells
proc clock_cells {} {
  set cells {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_sequential $inst]} { dict set cells [$inst getName] 1 }
    }
  }
  return $cells
}

# Name every cell and net that a repair added after the edit's own prefix. Repair may take
# the name of a start cell that the ECO removed, so such a name counts as new too.
proc name_new_objects {} {
  global block eco_prefix start_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $eco_prefix* $name] || [is_fill [$inst getMaster]]} continue
    if {[dict exists $::new_register_names $name]} continue
    if {[dict exists $start_cells $name] && ![dict exists $::gone_names $name]} continue
    $inst rename $eco_prefix$name
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $::start_nets $name] || [string match $eco_prefix* $name]} continue
    if {[llength [$net getBTerms]]} continue
    $net rename $eco_prefix$name
  }
}
set new_register_names {}
foreach entry $new_registers { dict set new_register_names [[lindex $entry 0] getName] 1 }

# Repair on what changed: every start cell is held as it is, so that repair buffers the
# changed nets and sizes only the new cells. Repair still shifts start cells by a site or two
# to fit its own cells, so a level can lock them through it (eco_repair_locked).
if {![info exists eco_repair_locked]} { set eco_repair_locked 0 }
proc repair_changes {} {
  global block eco_hold_margin eco_setup_margin start_cells eco_repair_locked
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  if {$eco_repair_locked} { lock_cells LOCKED }
  read_mode func
  repair_design
  read_mode shift
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_last_gasp
  read_mode func
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_last_gasp
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp
  repair_design
  if {$eco_repair_locked} { lock_cells PLACED }
  foreach inst $held { $inst setDoNotTouch 0 }
  name_new_objects
}

# Upsize start cells on the late paths where the larger cell fits at its own origin beside the
# other start cells, so that none of them moves. New cells in its way are legalized after. A swap stays only where its path gains, the worst slack
# does not drop, fast hold keeps its margin and no slew, load or fanout check is added. It runs
# on the extracted wires of the round before, because repair's estimates read the late paths
# up to 0.3 ns better than these.
proc larger_master {master} {
  global db dont_use_cells
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> family size]} { return "" }
  set best ""
  foreach candidate [concat {*}[lmap lib [$db getLibs] { $lib getMasters }]] {
    if {![regexp {^(.*)_(\d+)$} [$candidate getName] -> other other_size]} continue
    if {$other ne $family || $other_size <= $size} continue
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern [$candidate getName]]} { set barred 1 }
    }
    if {$barred} continue
    if {$best eq "" || $other_size < $best_size} {
      set best $candidate
      set best_size $other_size
    }
  }
  return $best
}
proc row_spans {} {
  set row_height [[[$::db findMaster sg13g2_inv_1] getSite] getHeight]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]] || [dict exists $::gone_names [$inst getName]]} continue
    lappend boxes [list [$inst getBBox] [$inst getName]]
  }
  foreach blockage [$::block getBlockages] { lappend boxes [list [$blockage getBBox] blockage] }
  set spans {}
  foreach entry $boxes {
    lassign $entry box name
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend spans $y [list [$box xMin] [$box xMax] $name]
    }
  }
  return $spans
}
proc fits_in_place {spans inst master} {
  set box [$inst getBBox]
  set x_max [expr {[$box xMin] + [$master getWidth]}]
  if {$x_max > [[$::block getCoreArea] xMax]} { return 0 }
  foreach span [dict get $spans [$box yMin]] {
    lassign $span low high name
    if {$name ne [$inst getName] && $low < $x_max && $high > [$box xMin]} { return 0 }
  }
  return 1
}
proc upsize_in_place {slack_target} {
  global block start_cells resized eco_hold_margin
  set excluded [dict merge [clock_cells] [port_path_cells]]
  read_mode func
  set count 0
  set spans [row_spans]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set tried {}
    set pass_count 0
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $slack_target -sort_by_slack]
    puts [format "eco2: upsizing pass %d, %d ends under %.3f ns, worst %.3f ns" $pass [llength $ends] \
      $slack_target [sta::worst_slack -corner slow -max]]
    foreach end $ends {
      set end_pin [get_full_name [$end pin]]
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict exists $tried $name]} continue
        dict set tried $name 1
        if {![dict exists $start_cells $name] || [dict exists $::gone_names $name] || [dict exists $excluded $name]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst findITerm GATE] ne "NULL"} continue
        if {[dict exists $resized $name] && ![dict exists $::upsized $name]} continue
        set larger [larger_master $master]
        if {$larger eq "" || ![fits_in_place $spans $inst $larger]} continue
        set before [list [get_property [get_pins [list $end_pin]] slack_max] [sta::worst_slack -corner slow -max] \
          [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count] \
          [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
        replace_cell [get_cells [list $name]] [get_lib_cells */[$larger getName]]
        set after [list [get_property [get_pins [list $end_pin]] slack_max] [sta::worst_slack -corner slow -max] \
          [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count] \
          [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
        lassign $before slack worst hold slews loads fanouts
        lassign $after new_slack new_worst new_hold new_slews new_loads new_fanouts
        if {$new_slack > $slack + 0.002 && $new_worst >= $worst && $new_hold >= min($hold, $eco_hold_margin) \
            && $new_slews <= $slews && $new_loads <= $loads && $new_fanouts <= $fanouts} {
          set original [expr {[dict exists $resized $name] ? [lindex [dict get $resized $name] 0] : [$master getName]}]
          dict set resized $name [list $original [$larger getName]]
          dict set ::upsized $name 1
          set spans [row_spans]
          incr pass_count
        } else {
          replace_cell [get_cells [list $name]] [get_lib_cells */[$master getName]]
        }
      }
    }
    incr count $pass_count
    if {$pass_count == 0} break
  }
  puts [format "eco2: %d start cells upsized in place, setup wns %.3f ns" $count [sta::worst_slack -corner slow -max]]
}

# Find the cells between a port and its first or last register. Recovery leaves them, because
# the level above reads their timing through the views and a lane that met its own port
# budget after a downsize still cost the top 0.28 ns on scan_in[3].
proc port_path_cells {} {
  global block
  set cells {}
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in $::eco_free_ports} continue
    lappend queue [list [$net getName] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
  }
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] name direction
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $name,$direction]} continue
    dict set seen $name,$direction 1
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_sequential $inst]} continue
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        set next output
      } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
        set next input
      } else {
        continue
      }
      dict set cells [$inst getName] 1
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL"} continue
        if {($next eq "output" && [$other isOutputSignal]) || ($next eq "input" && [$other isInputSignal])} {
          lappend queue [list [$other_net getName] $direction]
        }
      }
    }
  }
  return $cells
}

# Downsize start cells in place, in batches. A batch that lowers setup under its floor, breaks
# a slew, load or fanout check, or lowers fast hold under its margin is halved and tried again.
proc check_figures {} {
  read_mode shift
  set shift_setup [sta::worst_slack -corner slow -max]
  set shift_hold [sta::worst_slack -corner fast -min]
  read_mode func
  return [list [sta::worst_slack -corner slow -max] $shift_setup [sta::worst_slack -corner fast -min] $shift_hold \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
proc figures_hold {before after} {
  global eco_recovery_floor eco_hold_margin
  lassign $before setup shift_setup hold shift_hold slews loads fanouts
  lassign $after new_setup new_shift_setup new_hold new_shift_hold new_slews new_loads new_fanouts
  expr {$new_setup >= min($setup, $eco_recovery_floor) && $new_shift_setup >= min($shift_setup, $eco_recovery_floor) \
    && $new_hold >= min($hold, $eco_hold_margin) && $new_shift_hold >= min($shift_hold, $eco_hold_margin) \
    && $new_slews <= $slews && $new_loads <= $loads && $new_fanouts <= $fanouts}
}
proc smaller_master {master} {
  global db dont_use_cells
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> family size]} { return "" }
  set best ""
  foreach candidate [concat {*}[lmap lib [$db getLibs] { $lib getMasters }]] {
    if {![regexp {^(.*)_(\d+)$} [$candidate getName] -> other other_size]} continue
    if {$other ne $family || $other_size >= $size || [$candidate getWidth] > [$master getWidth]} continue
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern [$candidate getName]]} { set barred 1 }
    }
    if {$barred} continue
    if {$best eq "" || $other_size > $best_size} {
      set best $candidate
      set best_size $other_size
    }
  }
  return $best
}
proc swap_cells {entries direction} {
  foreach entry $entries {
    lassign $entry name slack saving old new
    set master [expr {$direction eq "down" ? $new : $old}]
    replace_cell [get_cells [list $name]] [get_lib_cells */$master]
  }
}
proc recover_area {needed slack_floor} {
  global block start_cells resized
  set excluded [dict merge [clock_cells] [port_path_cells]]
  read_mode func
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict exists $excluded $name] || [$inst isDoNotTouch]} continue
    if {[is_sequential $inst] || [dict exists $resized $name]} continue
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(dlygate|antenna|fill|tie|decap)} [$master getName]]} continue
    set port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} { set port 1 }
    }
    if {$port} continue
    set smaller [smaller_master $master]
    if {$smaller eq ""} continue
    set light 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[get_property [get_nets [list [[$iterm getNet] getName]]] capacitance] > $::eco_recovery_load} { set light 0 }
    }
    if {!$light} continue
    set slack ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin_slack [get_property [get_pins [list $name/[[$iterm getMTerm] getName]]] slack_max]
      if {$slack eq "" || $pin_slack < $slack} { set slack $pin_slack }
    }
    if {$slack eq "" || $slack < $slack_floor} continue
    set saving [expr {[area_of $master] - [area_of $smaller]}]
    lappend candidates [list $name $slack $saving [$master getName] [$smaller getName]]
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  puts "eco2: [llength $candidates] cells could be downsized, [format %.1f $needed] um2 to recover"
  set count [dict size $resized]

  set recovered 0.0
  set batches [list [lrange $candidates 0 39]]
  set next 40
  set before [check_figures]
  while {$recovered < $needed && [llength $batches]} {
    set batch [lindex $batches 0]
    set batches [lrange $batches 1 end]
    swap_cells $batch down
    set after [check_figures]
    if {[figures_hold $before $after]} {
      foreach entry $batch {
        lassign $entry name slack saving old new
        dict set resized $name [list $old $new]
        set recovered [expr {$recovered + $saving}]
      }
      set before $after
    } else {
      swap_cells $batch up
      if {[llength $batch] > 1} {
        set half [expr {[llength $batch] / 2}]
        set batches [linsert $batches 0 [lrange $batch 0 $half-1] [lrange $batch $half end]]
      }
    }
    if {![llength $batches] && $next < [llength $candidates]} {
      lappend batches [lrange $candidates $next [expr {$next + 39}]]
      incr next 40
    }
  }
  puts [format "eco2: %d cells downsized, %.1f um2 recovered" [expr {[dict size $resized] - $count}] $recovered]
  return $recovered
}

# Take out buffers that repair left on paths with slack to spare, hold buffers only where hold
# keeps its floor without them, and only where every load lies close to the buffer, so that
# the driver's wire grows little. A batch that breaks a check is put back, cell by cell, under
# the same names and in the same places.
proc remove_buffer {name} {
  global block
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
    $iterm connect $input
  }
  set record [list $name [[$buffer getMaster] getName] [$buffer getLocation] [$buffer getOrient] \
    [$input getName] [$output getName] $loads]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $record
}
proc restore_buffer {record} {
  global block db
  lassign $record name master location orient input_name output_name loads
  set input [$block findNet $input_name]
  set output [odb::dbNet_create $block $output_name]
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  $buffer setOrient $orient
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  foreach load $loads {
    lassign $load inst pin
    set iterm [[$block findInst $inst] findITerm $pin]
    $iterm disconnect
    $iterm connect $output
  }
}
proc recover_buffers {needed slack_floor reach hold_floor} {
  global block start_cells removed_buffers
  set excluded [dict merge [clock_cells] [port_path_cells]]
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict exists $excluded $name] || [$inst isDoNotTouch]} continue
    if {[dict exists $::resized $name]} continue
    if {![regexp {^(rebuffer|fanout|load_slew|hold)\d+$} $name] || \
        ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$input getBTerms]] || [llength [$output getBTerms]] || [net_driver $input] eq ""} continue
    if {[sink_count $input] - 1 + [sink_count $output] > 8} continue
    set near 1
    foreach iterm [$output getITerms] {
      if {[distance [$inst getLocation] [[$iterm getInst] getLocation]] > $reach} { set near 0 }
    }
    if {$near} { lappend found $name }
  }

  # Hold buffers go only where hold keeps the floor in both modes without them
  read_mode shift
  set shift_hold {}
  foreach name $found { dict set shift_hold $name [get_property [get_pins [list $name/X]] slack_min] }
  read_mode func
  set candidates {}
  foreach name $found {
    set slack [get_property [get_pins [list $name/X]] slack_max]
    if {$slack < $slack_floor} continue
    if {[string match hold* $name]} {
      set hold [expr {min([get_property [get_pins [list $name/X]] slack_min], [dict get $shift_hold $name])}]
      if {$hold < $hold_floor} continue
    }
    lappend candidates [list $name $slack [area_of [[$block findInst $name] getMaster]]]
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  puts "eco2: [llength $candidates] buffers could be taken out, [format %.1f $needed] um2 to recover"
  set count [dict size $removed_buffers]

  set recovered 0.0
  set batches [list [lrange $candidates 0 19]]
  set next 20
  set before [check_figures]
  while {$recovered < $needed && [llength $batches]} {
    set batch [lindex $batches 0]
    set batches [lrange $batches 1 end]
    set records [lmap entry $batch { remove_buffer [lindex $entry 0] }]
    set after [check_figures]
    if {[figures_hold $before $after]} {
      foreach entry $batch record $records {
        dict set removed_buffers [lindex $entry 0] [lindex $record 1]
        dict set ::gone_names [lindex $entry 0] 1
        set recovered [expr {$recovered + [lindex $entry 2]}]
      }
      set before $after
    } else {
      foreach record [lreverse $records] { restore_buffer $record }
      if {[llength $batch] > 1} {
        set half [expr {[llength $batch] / 2}]
        set batches [linsert $batches 0 [lrange $batch 0 $half-1] [lrange $batch $half end]]
      }
    }
    if {![llength $batches] && $next < [llength $candidates]} {
      lappend batches [lrange $candidates $next [expr {$next + 19}]]
      incr next 20
    }
  }
  puts [format "eco2: %d buffers taken out, %.1f um2 recovered" [expr {[dict size $removed_buffers] - $count}] $recovered]
  return $recovered
}

# Repair the routed edit, recover the area that it added, and route again. Another round
# follows where extracted setup ends under its target, hold misses, or a slew, load or fanout
# check fails that passed at the start, because rerouting the recovered cells' nets cost up to
# 0.07 ns against the estimates.
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
set resized {}
set removed_buffers {}
set rounds 0
set upsized {}
# Rounds at most, and upsizing from the second on where a level sets its slack target
if {![info exists eco_rounds]} { set eco_rounds 3 }
# A level whose ECO adds far more area than recovery could find turns it off
if {![info exists eco_recover_area]} { set eco_recover_area 1 }
while 1 {
  incr rounds
  set snapshot [pin_snapshot]
  global_route -start_incremental
  if {$rounds > 1 && [info exists eco_upsize_slack]} { upsize_in_place $eco_upsize_slack }
  repair_changes
  set added [expr {[lindex [area_figures] 1] - [lindex $start_area 1]}]
  if {$eco_recover_area && $added > -$eco_area_margin} {
    set added [expr {$added - [recover_area [expr {$added + $eco_area_margin}] $eco_recovery_slack]}]
  }
  if {$eco_recover_area && $added > -$eco_area_margin} {
    recover_buffers [expr {$added + $eco_area_margin}] $eco_removal_slack [expr {round($eco_removal_reach * $dbu)}] \
      $eco_removal_hold_slack
  }
  lock_cells LOCKED
  if {!$eco_repair_locked} {
    foreach name [dict keys $resized] { [$block findInst $name] setPlacementStatus PLACED }
  }
  detailed_placement
  lock_cells PLACED
  set rerouted [lsort -unique [concat $rerouted [reroute $snapshot repair_$rounds]]]
  set lines [extract_and_time repaired_$rounds]
  read_mode func
  set setup [sta::worst_slack -corner slow -max]
  set hold [sta::worst_slack -corner fast -min]
  set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  set limits_kept [expr {[lindex $limits 0] <= [lindex $start_limits 0] && [lindex $limits 1] <= [lindex $start_limits 1] \
    && [lindex $limits 2] <= [lindex $start_limits 2]}]
  if {($setup >= $eco_setup_target && $hold >= 0.0 && $limits_kept) || $rounds >= $eco_rounds} break
}

# Repair antennas
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  set snapshot [pin_snapshot]
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin 10
  name_new_objects
  lock_cells LOCKED
  detailed_placement
  lock_cells PLACED
  set rerouted [lsort -unique [concat $rerouted [reroute $snapshot antennas]]]
  set lines [extract_and_time antennas]
}
set antennas_left [check_antennas]
puts "eco2: $antenna_nets nets above the antenna ratio, $antennas_left left"

# Put back every filler that no new cell overlaps, under its own name, then fill the gaps
set occupied {}
set row_height [[[[ord::get_db] findMaster sg13g2_inv_1] getSite] getHeight]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
set displaced {}
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set master [$db findMaster $master]
  set x_max [expr {$x + [$master getWidth]}]
  set clash 0
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span low high
      if {$low < $x_max && $high > $x} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ${eco_prefix}fill_ $fill_cells
global_connect
puts "eco2: $restored fillers put back, [llength $displaced] displaced by new cells"
check_placement -verbose

# Compare with the start
set moved {}
set gone {}
foreach name [dict keys $start_cells] {
  lassign [dict get $start_cells $name] master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $gone_names $name]} {
    if {![string match sg13g2_fill_* $master]} { lappend gone [list $name $master] }
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![is_fill [$inst getMaster]]} {
    lappend added [list [$inst getName] [[$inst getMaster] getName]]
  }
}
set end_area [area_figures]

# Write the layout, netlist and parasitics
write_def $stage_dir/final.def
write_verilog -remove_cells $fill_cells $stage_dir/final.v
extract_parasitics -ext_model_file $views/IHP_rcx_patterns.rules
write_spef $stage_dir/final.spef
read_corner_parasitics $stage_dir/final.spef
set final_timing [timing_lines]
set channel [open $stage_dir/summary.rpt w]
puts $channel [join $final_timing \n]
close $channel
report_line timing.rpt "final:\n  [join $final_timing "\n  "]"
puts "eco2: final, [join $final_timing "\neco2: final, "]"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $stage_dir/paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $stage_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/paths.rpt
puts "eco2: wrote $stage_dir/final.def, final.v and final.spef"

# Report the new sinks' clock arrival, clock by clock
read_mode func
foreach port [lsort -unique [dict values $group_ports]] {
  set arrivals {}
  foreach pin [all_registers -clock $port -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    dict set arrivals [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] [get_property $pin arrival_max_rise]
  }
  set values [dict values $arrivals]
  set tree_min [tcl::mathfunc::min {*}$values]
  set tree_max [tcl::mathfunc::max {*}$values]
  set tree_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  report_line clock.rpt [format "\n%s sinks: %d, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
    $port [llength $values] $tree_min $tree_max $tree_mean [expr {$tree_max - $tree_min}]]
  foreach entry $new_registers {
    if {[dict get $group_ports [lindex $entry 1]] ne $port} continue
    set name [[lindex $entry 0] getName]
    set arrival [dict get $arrivals [string map {\\ {}} $name]]
    report_line clock.rpt [format "%-48s arrival %.3f ns, %+.3f ns from the mean" $name $arrival \
      [expr {$arrival - $tree_mean}]]
  }
}

# Write the change report
report_line changes.rpt "Cells added: [llength $added]"
foreach entry [lsort -index 0 $added] { report_line changes.rpt "  [join $entry { }]" }
report_line changes.rpt "Cells removed: [expr {[llength $removed] + [dict size $removed_buffers]}]"
foreach entry [lsort -index 0 $removed] { report_line changes.rpt "  [join $entry { }] (dead)" }
dict for {name master} $removed_buffers { report_line changes.rpt "  $name $master (buffer with slack)" }
report_line changes.rpt "Fillers displaced by new cells: [llength $displaced], new fillers named ${eco_prefix}fill_*"
foreach name [lsort $displaced] { report_line changes.rpt "  $name" }
report_line changes.rpt "Cells resized in place: [dict size $resized]"
dict for {name masters} $resized { report_line changes.rpt "  $name [join $masters { -> }]" }
report_line changes.rpt "Start cells moved: [llength $moved]"
foreach name $moved { report_line changes.rpt "  $name" }
set unrecorded [lmap entry $gone {
  set name [lindex $entry 0]
  if {[dict exists $removed_buffers $name] || [lsearch -exact -index 0 $removed $name] >= 0} continue
  set entry
}]
if {[llength $unrecorded]} {
  report_line changes.rpt "Start cells gone by other means: [llength $unrecorded]"
  foreach entry $unrecorded { report_line changes.rpt "  [join $entry { }]" }
}
report_line changes.rpt "Nets rerouted: [llength $rerouted]"
foreach name $rerouted { report_line changes.rpt "  $name" }

# List names for the frozen comparison
set channel [open $eco_report_dir/frozen_names.txt w]
foreach entry [lsort -index 0 $added] { puts $channel "added [lindex $entry 0]" }
foreach entry [lsort -index 0 $gone] { puts $channel "removed [lindex $entry 0]" }
foreach name [lsort $displaced] { puts $channel "displaced $name" }
close $channel

lassign $start_area start_cells_area start_total start_utilization
lassign $end_area end_cells_area end_total end_utilization
report_line area.rpt [format "end: cells %.1f um2, with SRAMs %.1f um2, utilization %.3f%%" {*}$end_area]
report_line area.rpt [format "change: %+.1f um2 (%+.3f points)" [expr {$end_total - $start_total}] \
  [expr {$end_utilization - $start_utilization}]]
report_line area.rpt [format "dead gates removed %.1f um2, %d cells downsized, %d buffers taken out" \
  $removed_area [dict size $resized] [dict size $removed_buffers]]
puts [format "eco2: area %+.1f um2, utilization %.3f%% from %.3f%%; %d added, %d removed, %d resized, %d moved,\
  %d nets rerouted" [expr {$end_total - $start_total}] $end_utilization $start_utilization [llength $added] \
  [expr {[llength $removed] + [dict size $removed_buffers]}] [dict size $resized] [llength $moved] [llength $rerouted]]
if {[llength $moved] || [llength $unrecorded]} {
  error "eco2: [llength $moved] start cells moved and [llength $unrecorded] left without record"
}
