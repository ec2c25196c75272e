# Scan flop swap

source flow/$::env(LEVEL)/setup.tcl
source flow/common/open.tcl

# Replace each plain flop by its scan twin under the same name, with every pin on its old
# net and the scan enable on scan_en. The scan data pins stay open until the chains are
# stitched after global placement.
set db [ord::get_db]
set scan_enable [$block findNet [get_full_name [get_nets -of_objects [get_ports scan_en]]]]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} continue

  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins $plain]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped to their scan twins"

# Join the new flops to the supply nets
global_connect

write_def $stage_dir/scan_swap.def
puts "scan_swap: wrote $stage_dir/scan_swap.def"
