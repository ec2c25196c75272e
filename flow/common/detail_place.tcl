# Detailed placement

source flow/$::env(LEVEL)/setup.tcl
source flow/common/open.tcl

# Put a buffer at every port, so that no port meets logic directly. Ports wired straight to a
# partition's pin are left out, because the partition buffers its own pins and the top has no
# rows beside them.
set direct_nets {}
if {[info exists unbuffered_ports]} {
  foreach pattern $unbuffered_ports {
    foreach port [get_ports $pattern] {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      $net setDoNotTouch 1
      lappend direct_nets $net
    }
  }
}
buffer_ports -inputs -outputs
foreach net $direct_nets {
  $net setDoNotTouch 0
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
