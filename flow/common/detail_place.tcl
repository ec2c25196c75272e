# Detailed placement

source flow/$::env(LEVEL)/setup.tcl
source flow/common/open.tcl

# Put a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Move each strip port's buffer into the strip beneath its pin, taking the strip's rows in
# turn from west to east, and keep later repair from removing it
if {[info exists port_buffer_ports]} {
  set row_height [[[[ord::get_db] findMaster sg13g2_inv_1] getSite] getHeight]
  set strip_bottom [[$block getCoreArea] yMin]

  # Open the strip, which the floorplan blocked for global placement
  set opened 0
  foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMin] == $strip_bottom && [[$blockage getBBox] xMin] == [[$block getCoreArea] xMin]} {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
  if {$opened != 1} {
    error "detail_place: expected one blockage over the port buffer strip, found $opened"
  }
  set strip_bterms {}
  foreach pattern $port_buffer_ports {
    foreach port [get_ports $pattern] {
      lappend strip_bterms [$block findBTerm [get_full_name $port]]
    }
  }
  set strip_bterms [lsort -integer -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $strip_bterms]
  set index 0
  foreach bterm $strip_bterms {
    set loads [[$bterm getNet] getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      error "detail_place: port [$bterm getName] does not drive one buffer"
    }
    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
    set y [expr {$strip_bottom + ($index % $port_strip_rows) * $row_height}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr index
  }
  puts "detail_place: $index port buffers moved into the strip beneath their pins"
}

# Buffer long and heavy nets, scan_en among them, before the cells are legalized
estimate_parasitics -placement
repair_design

# Repair setup on the placed wires, ahead of the clock tree
repair_timing -setup

# Repair the shift mode on the same placement. Its constraints switch every test mux to scan_clk and bound rst_n through the reset bypass muxes to
# every flop, a fan-out tree that the functional mode never times. Nothing may shrink or go
# here, because the slack of the slow shift clock would undo the functional repair.
clear_mode
read_sdc [string map {.func. .shift.} $sdc_file]
estimate_parasitics -placement
repair_timing -setup -skip_size_down -skip_buffer_removal -skip_pin_swap

# Read the functional constraints back and mend what the shift repair cost
clear_mode
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -skip_size_down -skip_buffer_removal -skip_pin_swap

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

write_def $stage_dir/detail_place.def
puts "detail_place: wrote $stage_dir/detail_place.def"
