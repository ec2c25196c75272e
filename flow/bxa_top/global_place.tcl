# Top level global placement

source flow/bxa_top/setup.tcl
source flow/common/open.tcl

set dbu [$block getDbUnitsPerMicron]
set site_width [[[[ord::get_db] findMaster sg13g2_inv_1] getSite] getWidth]
set row_height [[[[ord::get_db] findMaster sg13g2_inv_1] getSite] getHeight]
set halo [expr {round($partition_halo * $dbu)}]

# Find the corridor between the second and third partitions, and the event SRAMs' pin edge
set lane_boxes {}
set sram_bottom {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] \
    $partition_master { dict set lane_boxes [$inst getName] [$inst getBBox] } \
    $event_sram_master { lappend sram_bottom [[$inst getBBox] yMin] }
}
set names [lsort [dict keys $lane_boxes]]
set corridor_left [expr {[[dict get $lane_boxes [lindex $names 1]] xMax] + $halo}]
set corridor_right [expr {[[dict get $lane_boxes [lindex $names 2]] xMin] - $halo}]
set corridor_middle [expr {($corridor_left + $corridor_right) / 2}]
set corridor_bottom [[dict get $lane_boxes [lindex $names 1]] yMin]
set strip_register_y [expr {[tcl::mathfunc::min {*}$sram_bottom] - round($macro_halo * $dbu)}]

# Orientation of the row that starts at height y
proc row_orient {y} {
  foreach row [$::block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { return [$row getOrient] }
  }
  error "global_place: no row starts at [expr {$y / double($::dbu)}] um"
}

# Place one uplink stage as a block of rows starting at height y, queue 0's registers in
# the west half of the corridor and queue 1's in the east half, in bit order. Only every
# other row is used, which leaves the rows between for the stage's gates and buffers.
# Names are matched without the backslashes that the DEF puts before brackets.
proc place_stage {patterns y} {
  set count 0
  foreach queue {0 1} left [list $::corridor_left $::corridor_middle] \
      right [list $::corridor_middle $::corridor_right] {
    set insts {}
    foreach inst [$::block getInsts] {
      set plain [string map {\\ {}} [$inst getName]]
      if {![string match "*g_queue\\\[$queue\\\]*" $plain]} continue
      foreach pattern $patterns {
        if {[string match $pattern $plain]} { lappend insts [$inst getName] }
      }
    }
    set left [expr {int(ceil(double($left) / $::site_width)) * $::site_width}]
    set x $left
    set row_y $y
    foreach name [lsort -dictionary $insts] {
      set inst [$::block findInst $name]
      set width [expr {[[$inst getMaster] getWidth] + 2 * $::site_width}]
      if {$x + $width > $right} {
        set x $left
        incr row_y [expr {2 * $::row_height}]
      }
      $inst setOrient [row_orient $row_y]
      $inst setLocation [expr {$x + $::site_width}] $row_y
      $inst setPlacementStatus FIRM
      incr x $width
      incr count
    }
  }
  if {$count == 0} { error "global_place: no register matches $patterns" }
  puts [format "global_place: %d uplink registers placed from %.1f um up" $count [expr {$y / double($::dbu)}]]
  return [expr {$row_y + $::row_height}]
}

# Place the uplink stages from the south end of the corridor to the strip, evenly spaced
set stage_count [llength $uplink_stages]
set stage_pitch [expr {($strip_register_y - $corridor_bottom) / double($stage_count)}]
set index 0
set stage_spans {}
foreach patterns $uplink_stages {
  set y [expr {$corridor_bottom + int($index * $stage_pitch / (2 * $row_height)) * 2 * $row_height}]
  lappend stage_spans [list $y [place_stage $patterns $y]]
  incr index
}

# Cover the corridor between the stages with soft blockages, a band away from each. Without
# them the placer filled the corridor with strip logic, and over a thousand nets then had to
# cross its mouth, about two and a half times the tracks there. Buffers from repair may
# still go in.
set band [expr {round($corridor_band * $dbu)}]
set corridor_top [[dict get $lane_boxes [lindex $names 1]] yMax]
lappend stage_spans [list $corridor_top $corridor_top]
for {set index 1} {$index < [llength $stage_spans]} {incr index} {
  set bottom [expr {[lindex $stage_spans $index-1 1] + $band}]
  set top [expr {[lindex $stage_spans $index 0] - $band}]
  if {$top > $bottom} {
    set blockage [odb::dbBlockage_create $block $corridor_left $bottom $corridor_right $top]
    $blockage setSoft
    puts [format "global_place: corridor kept free from %.1f to %.1f um" [expr {$bottom / double($dbu)}] \
      [expr {$top / double($dbu)}]]
  }
}

# Place each event SRAM's read data registers in the two rows below its keep-out, each under
# its own A_DOUT pin and alternating between the rows, because the SRAM's clock-to-output
# leaves about 0.6 ns at the slow corner for the wire and the register's setup.
set keepout [expr {round($macro_halo * $dbu)}]
set row_bottom [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $event_sram_master} continue
  set limit [expr {[[$inst getBBox] yMin] - $keepout}]
  set upper [expr {$row_bottom + (($limit - $row_bottom) / $row_height - 1) * $row_height}]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
    }
  }
  set index 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x iterm
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      error "global_place: [[$iterm getMTerm] getName] of [$inst getName] does not drive one register"
    }
    set register [[lindex $loads 0] getInst]
    set width [[$register getMaster] getWidth]
    set y [expr {$upper - ($index % 2) * $row_height}]
    $register setOrient [row_orient $y]
    $register setLocation [expr {($x - $width / 2) / $site_width * $site_width}] $y
    $register setPlacementStatus FIRM
    incr index
  }
  puts "global_place: $index read data registers placed under [$inst getName]"
}

# Place by timing and routability, with a site of room beside each cell
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_def $stage_dir/global_place.def
puts "global_place: wrote $stage_dir/global_place.def"
