# Floorplan and scan check

set level $::env(LEVEL)
set ::env(STAGE) check
set ::env(STAGE_DIR) [file dirname $::env(STAGE_INPUT)]
source flow/$level/setup.tcl
source flow/common/open.tcl

# The specification's targets for each level: utilization and the edge of each port group
set targets {
  bxa_lane {
    utilization 0.62
    south {rx_*}
    north {clk_core rst_n bx_* cfg_* slot_* scan_*}
  }
  bxa_top {
    utilization {}
    south {rx0_* rx1_* up0_* up1_* rx2_* rx3_*}
    north {clk_core rst_n bx_strobe cfg_* scan_*}
  }
}
set target [dict get $targets $level]

set failures 0
proc verdict {name ok detail} {
  puts [format "check_floorplan: %-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}
proc microns {value} { expr {$value / double([$::block getDbUnitsPerMicron])} }

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# Utilization: cells and macros over the core
set area 0.0
foreach inst [concat $macros $cells] {
  set box [$inst getBBox]
  set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
# The target holds for the routed partition, so add what routing added in the last run
set goal [dict get $target utilization]
if {$goal eq ""} {
  puts [format "check_floorplan: %-12s N/A   %.1f%%, no target at this level" utilization [expr {100 * $utilization}]]
} else {
  set routed [expr {$utilization + $routing_added}]
  verdict utilization [expr {abs($routed - $goal) <= 0.01}] \
    [format "%.1f%% placed, %.1f%% with %.1f points for routing, against %.1f%% within 1 point" \
      [expr {100 * $utilization}] [expr {100 * $routed}] [expr {100 * $routing_added}] [expr {100 * $goal}]]
}

# Outline of the top: the partitions in a row on the south edge, plain channels of at most
# 50 um, the uplink corridor near 150 um, and a wide outline of about 1.6:1
if {$level eq "bxa_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict aspect [expr {$aspect >= 1.5 && $aspect <= 1.7}] \
    [format "%.2f:1 against 1.6:1 within 0.1" $aspect]
  set row {}
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    lappend row [[$block findInst $name] getBBox]
  }
  set gaps {}
  foreach left [lrange $row 0 2] right [lrange $row 1 3] {
    lappend gaps [microns [expr {[$right xMin] - [$left xMax]}]]
  }
  set bottoms [lsort -unique [lmap box $row {$box yMin}]]
  lassign $gaps channel_west corridor channel_east
  verdict channels [expr {$channel_west <= 50.0 && $channel_east <= 50.0 && [llength $bottoms] == 1}] \
    [format "%.2f and %.2f um against 50 um, partitions in one row" $channel_west $channel_east]
  verdict corridor [expr {$corridor >= 100.0 && $corridor <= 200.0}] \
    [format "%.2f um against about 150 um" $corridor]
}

# Keep-outs: every macro has a halo, and no cell lies within it
set intruders 0
set bare {}
foreach macro $macros {
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    lappend bare [$macro getName]
    continue
  }
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
      incr intruders
      if {$intruders <= 5} { puts "  [$cell getName] lies within the halo of [$macro getName]" }
    }
  }
}
foreach name [lrange $bare 0 4] { puts "  $name has no halo" }
verdict keep-outs [expr {[llength $macros] > 0 && $intruders == 0 && ![llength $bare]}] \
  "$intruders cells within the halos of [llength $macros] macros, [llength $bare] macros without a halo"

# Pin sides by port prefix
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach side {south north} {
    set patterns [dict get $target $side]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set want $side }
    }
  }
  set box [$bterm getBBox]
  set side none
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box yMax] >= [$die yMax]} { set side north }
  incr pins
  if {$want eq "" || $side ne $want} {
    incr misplaced
    if {$misplaced <= 5} { puts "  $name is on the $side edge, expected [expr {$want eq "" ? "a listed prefix" : $want}]" }
  }
}
verdict pin-sides [expr {$pins > 0 && $misplaced == 0}] "$misplaced of $pins signal pins off their edge"

# South pin order of the top: the PHY's order, west to east, with no group overlapping the next
if {$level eq "bxa_top"} {
  set spans {}
  foreach group [dict get $target south] {
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
      if {![string match $group [$bterm getName]]} continue
      set box [$bterm getBBox]
      if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
      if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
    }
    lappend spans [list $group $low $high]
  }
  set ordered 1
  foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
    if {[lindex $west 1] eq "" || [lindex $east 1] eq "" || [lindex $west 2] >= [lindex $east 1]} { set ordered 0 }
  }
  verdict pin-order $ordered "south groups west to east: [join [lmap span $spans {lindex $span 0}] {, }]"
}

# Port buffer strip of the top: each listed port drives one buffer in the rows under the
# partitions, within 20 um of its pin across
if {[info exists port_buffer_ports]} {
  set lane_bottom [tcl::mathfunc::min {*}[lmap name {u_lane0 u_lane1 u_lane2 u_lane3} {
    [[$block findInst $name] getBBox] yMin
  }]]
  set ports 0
  set astray 0
  foreach pattern $port_buffer_ports {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr ports
      set loads [[$bterm getNet] getITerms]
      set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
      set ok [expr {$buffer ne "" && [string match sg13g2_buf_* [[$buffer getMaster] getName]]}]
      if {$ok} {
        set box [$buffer getBBox]
        set pin_box [$bterm getBBox]
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
        set ok [expr {[$box yMax] <= $lane_bottom && [microns $offset] <= 20.0}]
      }
      if {!$ok} {
        incr astray
        if {$astray <= 5} { puts "  [$bterm getName] has no buffer in the strip beneath its pin" }
      }
    }
  }
  verdict port-strip [expr {$ports > 0 && $astray == 0}] \
    "$astray of $ports strip ports without a buffer beneath their pin under the partitions"
}

# SRAM orientation: the pin edge faces the middle of the core
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set turned 0
set srams 0
foreach macro $macros {
  if {[[$macro getMaster] getName] ni $sram_masters} continue
  incr srams
  set box [$macro getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pin_box [[$macro findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $centre_x}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $centre_y}]
  if {$pin_x * ($middle_x - $centre_x) + $pin_y * ($middle_y - $centre_y) <= 0} {
    incr turned
    puts "  [$macro getName] ([$macro getOrient]) faces away from the core's middle"
  }
}
verdict orientation [expr {$srams > 0 && $turned == 0}] "$turned of $srams SRAMs turned away"

# Routing layers: the flow's setting and the specification's limit agree
set channel [open signoff/$level.limits.toml r]
regexp -line {^top_layer\s*=\s*"(\w+)"} [read $channel] -> limit_layer
close $channel
set wires_above 0
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr wires_above }
  }
}
verdict layers [expr {[lindex [split $signal_layers -] end] eq $top_signal_layer
  && $top_signal_layer eq $limit_layer && $wires_above == 0}] \
  "signals on $signal_layers, limit $limit_layer, $wires_above wire shapes above it"

# Scan chains: follow each from scan_in through the scan data pins, and through any buffers
# that repair put on the way, to scan_out
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
    || [string match sg13g2_dlygate* $master]}
}
proc scan_successor {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets] && [llength $seen] < 200} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return [list $found [dict keys $seen]]
}

set chain_total [tcl::mathop::+ {*}[dict values $scan_clocks]]
set first_chain [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
set expected_clock {}
set index $first_chain
foreach {clock count} $scan_clocks {
  for {set part 0} {$part < $count} {incr part} { dict set expected_clock $index $clock; incr index }
}
set clock_of {}
foreach {clock count} $scan_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [[$block findInst [get_full_name $cell]] getName] $clock
  }
}
set chain_faults 0
set lengths {}
for {set index $first_chain} {$index < $first_chain + $chain_total} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set clocks {}
  set problems {}
  while {$length <= 2 * $scan_chain_limit} {
    lassign [scan_successor $net] next passed
    if {[llength $next] > 1} { lappend problems "forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]" }
    if {![llength $next]} break
    set last [lindex $next 0]
    incr length
    set name [$last getName]
    dict set clocks [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}] 1
    set net [[$last findITerm Q] getNet]
  }
  set ends_out [expr {"scan_out\[$index\]" in [lmap name $passed {
    set bterms [[$block findNet $name] getBTerms]
    if {![llength $bterms]} continue
    [lindex $bterms 0] getName
  }]}]
  lappend lengths $length
  if {$length == 0 || !$ends_out} { lappend problems "does not reach scan_out" }
  if {$length > $scan_chain_limit} { lappend problems "over $scan_chain_limit flops" }
  if {[dict keys $clocks] ne [list [dict get $expected_clock $index]]} { lappend problems "clocks [dict keys $clocks]" }
  if {$last ne "" && [string match $scan_sync_first_stage [$last getName]]} { lappend problems "ends on [$last getName]" }
  if {[llength $problems]} {
    incr chain_faults
    puts "  chain $index: [join $problems {, }]"
  }
}
verdict chains [expr {$chain_faults == 0}] "$chain_total chains of [join $lengths /] flops, at most $scan_chain_limit"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
