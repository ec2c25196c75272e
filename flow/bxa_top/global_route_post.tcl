# Antenna diodes at the partitions' pins

# The partition's abstract carries no antenna areas, so the router cannot see how much top
# metal a gate inside a partition collects, or a top gate behind a partition's output. Put a
# diode on every net into a partition input, just outside the pin, and one beside every top
# gate that a partition output drives.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(2.0 * $dbu)}]
set diodes 0

proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$net isSpecial]} continue

    # Step out of the partition from the edge that holds the pin
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      if {$y >= [$outline yMax] - $clearance} {
        set y [expr {[$outline yMax] + $clearance}]
      } elseif {$y <= [$outline yMin] + $clearance} {
        set y [expr {[$outline yMin] - $clearance - [$diode_master getHeight]}]
      } elseif {$x <= [$outline xMin] + $clearance} {
        set x [expr {[$outline xMin] - $clearance - [$diode_master getWidth]}]
      } else {
        set x [expr {[$outline xMax] + $clearance}]
      }
      add_diode $net $x $y
      continue
    }

    # Guard each top gate behind a partition output
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set gate [$load getInst]
      if {[[$gate getMaster] isBlock]} continue
      lassign [$gate getLocation] x y
      add_diode $net $x $y
    }
  }
}
puts "global_route: $diodes antenna diodes at partition pins"

# Legalize them beside their pins and gates, and join their supply pins
detailed_placement
global_connect
