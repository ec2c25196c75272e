# Lane partition floorplan

source flow/bxa_lane/setup.tcl
source flow/common/open.tcl

set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double([$::block getDbUnitsPerMicron])} }
proc snap {value step} { expr {round($value / $step) * $step} }

# Sum the cell and SRAM area, counting each flop at its scan twin's size
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, %d SRAMs %.0f um2" $cell_area [llength $srams] $macro_area]

# Size for the routed partition, with the growth measured up to routing
set routed_area [expr {$cell_area * (1.0 + $routed_growth) + $macro_area}]

# Split the SRAMs by master: calibration at the south end, banks above
set calibration {}
set banks {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  switch -glob [[$inst getMaster] getName] {
    *256x64* { lappend calibration $inst }
    *256x48* { lappend banks $inst }
    default { error "floorplan: no column for [$inst getName]" }
  }
}
if {[llength $calibration] != 2} {
  error "floorplan: expected two calibration SRAMs, found [llength $calibration]"
}

# Give each column one calibration SRAM, the low half's to the west under rx_data[31:0],
# then the banks in turn, the odd one to the west
set low [lsearch -glob -inline [lmap inst $calibration { $inst getName }] *_lo.*]
if {$low eq [[lindex $calibration 1] getName]} { set calibration [lreverse $calibration] }
set west [list [lindex $calibration 0]]
set east [list [lindex $calibration 1]]
set index 0
foreach inst $banks {
  if {$index % 2 == 0} { lappend west $inst } else { lappend east $inst }
  incr index
}

# Stack height of a column, with the SRAMs turned on their side
proc column_height {insts} {
  set height 0.0
  foreach inst $insts {
    set height [expr {$height + [microns [[$inst getMaster] getWidth]] + $::macro_gap}]
  }
  return $height
}
set column [expr {max([column_height $west], [column_height $east])}]

# Size the core for the target utilization at the target width
set core_width [expr {$target_width - 2 * $core_margin_x}]
set core_height [expr {$routed_area / ($target_utilization * $core_width)}]
if {$core_height < $column + $macro_halo} {
  set core_height [expr {$column + $macro_halo}]
  set core_width [expr {$routed_area / ($target_utilization * $core_height)}]
  puts "floorplan: height set by the SRAM columns, width reduced to keep utilization"
}
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]

# Keep the die under the specification's area ceiling, whole rows only
set channel [open signoff/$design.limits.toml r]
if {![regexp {figure = "die_area_um2"\s*\nmax = (\d+)} [read $channel] -> die_ceiling]} {
  error "floorplan: no die_area_um2 ceiling in signoff/$design.limits.toml"
}
close $channel
set ceiling_height [expr {$die_ceiling / ($core_width + 2 * $core_margin_x) - 2 * $core_margin_y}]
if {$core_height > $ceiling_height} {
  set core_height [expr {floor($ceiling_height / $row_height) * $row_height}]
  puts [format "floorplan: core height held to %.2f um by the %.0f um2 die ceiling" $core_height $die_ceiling]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * $routed_area / ($core_width * $core_height)}]]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Put routing tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place the SRAM columns flush with the west and east core edges. R90 turns the pin edge of a
# west SRAM to the east and R270 that of an east SRAM to the west, so both face the logic.
set core_left $core_margin_x
set vertical_pitch 0.48
set core_right [expr {$core_margin_x + $core_width}]
foreach {side insts orientation} [list west $west R90 east $east R270] {
  set y $core_margin_y
  foreach inst $insts {
    set master [$inst getMaster]
    set width [microns [$master getHeight]]
    set height [microns [$master getWidth]]
    if {$side eq "west"} {
      # Put the pin edge on a vertical track. A track 0.26 um off the edge carried wires
      # that left Metal2 spacing faults beside the pins.
      set x [expr {ceil(($core_left + $width) / $vertical_pitch) * $vertical_pitch - $width}]
    } else {
      set x [expr {$core_left + floor(($core_right - $width - $core_left) / $site_width) * $site_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at %.2f %.2f %s" $side [$inst getName] $x $y $orientation]
    set y [expr {$core_margin_y + ceil(($y + $height + $macro_gap - $core_margin_y) / $row_height) * $row_height}]
  }
}

# Keep cells a halo away from every SRAM. The pin edge gets a narrow one so that the read
# registers can sit at the pins, because the SRAMs' clock to output leaves them little time.
set wide [expr {round($macro_halo * $dbu)}]
set narrow [expr {round($macro_pin_halo * $dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R90"} {
    lassign [list $wide $narrow] left right
  } else {
    lassign [list $narrow $wide] left right
  }
  odb::dbBox_create $inst $left $wide $right $wide
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $left}] [expr {[$box yMin] - $wide}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $wide}]
}
cut_rows -halo_width_x $macro_pin_halo -halo_width_y $macro_halo

# Pins: the lane on the south edge between the columns, the rest on the north edge
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return [lsort -dictionary $names]
}
set inner_left [expr {$core_left + [microns [[[lindex $west 0] getMaster] getHeight]] + $macro_pin_halo}]
set inner_right [expr {$core_right - [microns [[[lindex $east 0] getMaster] getHeight]] - $macro_pin_halo}]
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:$inner_left-$inner_right
set_io_pin_constraint -pin_names [port_names {rx_data*}] -group -order
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20

# A partition laid out again keeps the signal pins of the views that the top was routed to,
# where PIN_LEF names them
if {[info exists ::env(PIN_LEF)]} {
  set channel [open $::env(PIN_LEF) r]
  set pin ""
  set moved 0
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set use ""
        set layer ""
      }
      USE { set use [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne "" && $use eq "SIGNAL"} {
          lassign [lrange $words 1 4] x1 y1 x2 y2
          place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
          incr moved
          set pin ""
        }
      }
    }
  }
  close $channel
  puts "floorplan: $moved signal pins placed as in $::env(PIN_LEF)"
}

source flow/bxa_lane/pdn.tcl

write_def $stage_dir/floorplan.def
puts "floorplan: wrote $stage_dir/floorplan.def"
