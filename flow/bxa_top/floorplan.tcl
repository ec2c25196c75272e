# Top level floorplan

source flow/bxa_top/setup.tcl
source flow/common/open.tcl

set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc by_name {a b} { string compare [$a getName] [$b getName] }

set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Find the partitions and the event SRAMs by master
set partitions {}
set event_srams {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] \
    $partition_master { lappend partitions $inst } \
    $event_sram_master { lappend event_srams $inst }
}
set partitions [lsort -command by_name $partitions]
set event_srams [lsort -command by_name $event_srams]
if {[llength $partitions] != 4} {
  error "floorplan: expected four $partition_master partitions, found [llength $partitions]"
}
if {[llength $event_srams] != 2} {
  error "floorplan: expected two event SRAMs, found [llength $event_srams]"
}

# Sum the top's own cell area, counting each flop at its scan twin's size
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Derive the outline from the row of partitions
set lane_master [[lindex $partitions 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set channel [snap_down $lane_channel $site_width]
set corridor [snap_down $corridor_width $site_width]
set row_width [expr {4 * $lane_width + 2 * $channel + $corridor}]
puts [format "floorplan: partition %.2f x %.2f um, from its LEF" $lane_width $lane_height]
puts [format "floorplan: row 4 x %.2f + 2 x %.2f channel + %.2f corridor = %.2f um" \
  $lane_width $channel $corridor $row_width]

# Make the strip tall enough for the top's cells at the strip utilization, around the SRAMs'
# keep-out and the partitions' halo, and never lower than the planned strip
set sram_master [[lindex $event_srams 0] getMaster]
set sram_keepout [expr {2 * ([microns [$sram_master getWidth]] + 2 * $macro_halo) \
  * ([microns [$sram_master getHeight]] + $macro_halo)}]
set strip_area [expr {$cell_area / $strip_utilization + $sram_keepout}]
set strip_needed [expr {$strip_area / $row_width + $partition_halo}]
set strip [snap_up [expr {max($strip_height, $strip_needed)}] $row_height]
puts [format "floorplan: top cells %.0f um2 at %.0f%% plus %.0f um2 SRAM keep-out = %.0f um2" \
  $cell_area [expr {100 * $strip_utilization}] $sram_keepout $strip_area]
puts [format "floorplan: strip %.0f / %.2f + %.1f halo = %.2f um, planned %.2f, used %.2f" \
  $strip_area $row_width $partition_halo $strip_needed $strip_height $strip]
# Give the rx port buffers their rows under the partitions, clear of the partitions' halo
set port_strip [snap_up [expr {$port_strip_rows * $row_height + $partition_halo}] $row_height]
puts [format "floorplan: port buffer strip %d rows and %.1f halo = %.2f um" \
  $port_strip_rows $partition_halo $port_strip]
set core_width $row_width
set core_height [snap_up [expr {$port_strip + $lane_height + $strip}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin_x}]

# Keep the die under the specification's area ceiling, whole rows only, which packs the strip
# above its utilization when the top's cells need more
set limits [open signoff/$design.limits.toml r]
if {![regexp {figure = "die_area_um2"\s*\nmax = (\d+)} [read $limits] -> die_ceiling]} {
  error "floorplan: no die_area_um2 ceiling in signoff/$design.limits.toml"
}
close $limits
set ceiling_height [expr {$die_ceiling / $die_width - 2 * $core_margin_y}]
if {$core_height > $ceiling_height} {
  set core_height [expr {floor($ceiling_height / $row_height) * $row_height}]
  puts [format "floorplan: core height held to %.2f um by the %.0f um2 die ceiling" $core_height $die_ceiling]
}
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: core %.2f x (%.2f port strip + %.2f partition + %.2f strip) = %.2f x %.2f um" \
  $core_width $port_strip $lane_height [expr {$core_height - $port_strip - $lane_height}] \
  $core_width $core_height]
puts [format "floorplan: die %.2f x %.2f um with margins %.2f and %.2f, aspect %.2f:1" \
  $die_width $die_height $core_margin_x $core_margin_y [expr {$die_width / $die_height}]]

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

# Place the partitions in a row above the port buffer strip, west to east, all R0
set core_left $core_margin_x
set core_bottom $core_margin_y
set lane_bottom [expr {$core_bottom + $port_strip}]
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
set lane_x {}
set x $core_left
foreach inst $partitions index {0 1 2 3} {
  place_macro -macro_name [$inst getName] -location [list $x $lane_bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend lane_x $x
  puts [format "floorplan: %s at %.2f %.2f R0" [$inst getName] $x $lane_bottom]
  set x [expr {$x + $lane_width + ($index == 1 ? $corridor : $channel)}]
}
set corridor_left [expr {[lindex $lane_x 1] + $lane_width}]
set corridor_right [lindex $lane_x 2]
set corridor_middle [expr {($corridor_left + $corridor_right) / 2.0}]
set lane_top [expr {$lane_bottom + $lane_height}]
puts [format "floorplan: corridor %.2f to %.2f um, strip from %.2f um" \
  $corridor_left $corridor_right $lane_top]

# Place the event SRAMs side by side at the top of the strip, centred over the corridor.
# R0 keeps their pin edge to the south, facing the strip logic and the corridor.
set sram_width [microns [[[lindex $event_srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $event_srams 0] getMaster] getHeight]]
set sram_y [expr {$core_bottom + [snap_down [expr {$core_top - $sram_height - $core_bottom}] $row_height]}]
set sram_x [list \
  [snap_down [expr {$corridor_middle - $sram_gap / 2.0 - $sram_width}] $site_width] \
  [snap_up [expr {$corridor_middle + $sram_gap / 2.0}] $site_width]]
foreach inst $event_srams x $sram_x {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f %.2f R0" [$inst getName] $x $sram_y]
}

# Cut the rows around every macro, then keep cells out of the SRAM halos and the plain channels
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
proc block_area {x1 y1 x2 y2} {
  odb::dbBlockage_create $::block [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
}
# Give every macro the halo that the rows were cut to; the blockages below widen it
# around the SRAMs
set halo [expr {round($partition_halo * $::dbu)}]
foreach inst [concat $partitions $event_srams] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach inst $event_srams {
  set box [$inst getBBox]
  block_area [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
    [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]
}
foreach west {0 2} {
  set x1 [expr {[lindex $lane_x $west] + $lane_width}]
  block_area $x1 $core_bottom [expr {$x1 + $channel}] [expr {$lane_top + $partition_halo}]
}

# Keep logic out of the port buffer strip until the buffers are in. Global placement filled
# it with strip logic from far above, which missed setup by 1.35 ns.
block_area $core_left $core_bottom $core_right $lane_bottom

# Place the port wired to each matching partition pin on the die edge in line with that pin,
# on the pin's own layer
proc place_over_partition {inst pattern y} {
  set ports {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] reaches [llength $bterms] ports"
    }
    set port [[lindex $bterms 0] getName]
    set box [$iterm getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    place_pin -pin_name $port -layer $layer -location [list $pin_x $y] -force_to_die_boundary
    lappend ports $port
  }
  return $ports
}

# Put each lane's pins directly below the partition's own rx_ pins
set placed_pins {}
foreach inst $partitions {
  lappend placed_pins {*}[place_over_partition $inst rx_* 0]
}
puts "floorplan: [llength $placed_pins] lane pins placed below their partitions"
foreach pattern $south_lane_pins {
  foreach port [get_ports $pattern] {
    if {[get_full_name $port] ni $placed_pins} {
      error "floorplan: port [get_full_name $port] has no partition pin above it"
    }
  }
}

# Put each lane's scan chain ports on the north edge straight above the partition's own scan
# pins. Centred with the other north ports, the chains of the outer lanes ran 1.5 mm through
# the strip and missed the 3.1 ns port budget.
set lane_scan_pins {}
foreach inst $partitions {
  lappend lane_scan_pins {*}[place_over_partition $inst scan_in* $die_height]
  lappend lane_scan_pins {*}[place_over_partition $inst scan_out* $die_height]
}
puts "floorplan: [llength $lane_scan_pins] scan ports placed above their partitions"

# Put the uplinks at the south end of the corridor, up0_ west of up1_
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return [lsort -dictionary $names]
}
set up0_region bottom:[expr {$corridor_left + 2}]-[expr {$corridor_middle - 1}]
set up1_region bottom:[expr {$corridor_middle + 1}]-[expr {$corridor_right - 2}]
set_io_pin_constraint -pin_names [port_names {up0_*}] -region $up0_region
set_io_pin_constraint -pin_names [port_names {up0_*}] -group -order
set_io_pin_constraint -pin_names [port_names {up1_*}] -region $up1_region
set_io_pin_constraint -pin_names [port_names {up1_*}] -group -order

# Put the clock, reset, strobe, register and remaining scan ports on the north edge over the
# corridor, in the order of north_pins
set north_names {}
foreach pattern $north_pins {
  foreach name [port_names [list $pattern]] {
    if {$name ni $lane_scan_pins} { lappend north_names $name }
  }
}
set north_span [expr {[llength $north_names] * 2 * 0.48 + 40.0}]
set north_region top:[expr {$corridor_middle - $north_span / 2}]-[expr {$corridor_middle + $north_span / 2}]
set_io_pin_constraint -pin_names $north_names -region $north_region
set_io_pin_constraint -pin_names $north_names -group -order
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20

source flow/bxa_top/pdn.tcl

write_def $stage_dir/floorplan.def
puts "floorplan: wrote $stage_dir/floorplan.def"
