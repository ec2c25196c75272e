# Top's edits to the finished layout

# Narrow the first TopMetal2 strap
# The power grid adds a 2 um VDD strap in the port strip for the rails whose straps the
# partitions cut short. Its upper edge stood 4.915 um below the first 10 um VSS strap, over the
# whole width of the core, where TopMetal2 needs 5 um beside a line wider than 2.5 um. Raise
# that strap's lower edge by 0.1 um, which leaves its vias 0.53 um of enclosure against 0.5.
set strap_layer [[ord::get_db_tech] findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]
set raise [expr {round(0.1 * $dbu)}]
set strap_width [expr {round(10.0 * $dbu)}]

# Find the lowest wide strap of VSS
set first ""
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
    if {[$box yMax] - [$box yMin] != $strap_width} continue
    if {$first eq "" || [$box yMin] < [$first yMin]} {
      set first $box
      set first_wire $swire
    }
  }
}
if {$first eq ""} {
  error "final_pre: no 10 um TopMetal2 strap of VSS"
}

# Check that a VDD strap lies below it, closer than the rule
set gap ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $strap_layer || [$box yMax] > [$first yMin]} continue
    set distance [expr {[$first yMin] - [$box yMax]}]
    if {$gap eq "" || $distance < $gap} { set gap $distance }
  }
}
if {$gap eq "" || $gap >= round(5.0 * $dbu)} {
  error "final_pre: expected a VDD strap closer than 5 um below the first VSS strap, found $gap"
}

# Redraw the strap and its pin shapes with the raised edge
set x1 [$first xMin]
set y1 [$first yMin]
set x2 [$first xMax]
set y2 [$first yMax]
set shape [$first getWireShapeType]
odb::dbSBox_destroy $first
odb::dbSBox_create $first_wire $strap_layer $x1 [expr {$y1 + $raise}] $x2 $y2 $shape
set pins 0
foreach bpin [[$block findBTerm VSS] getBPins] {
  foreach pin_box [$bpin getBoxes] {
    if {[$pin_box getTechLayer] eq $strap_layer && [$pin_box yMin] == $y1 && [$pin_box yMax] == $y2} {
      set pin_x1 [$pin_box xMin]
      set pin_x2 [$pin_box xMax]
      odb::dbBox_destroy $pin_box
      odb::dbBox_create $bpin $strap_layer $pin_x1 [expr {$y1 + $raise}] $pin_x2 $y2
      incr pins
    }
  }
}
puts [format "final_pre: VSS strap at %.3f um raised to %.3f um, %.3f um above the VDD strap, %d pin shapes" \
  [expr {double($y1) / $dbu}] [expr {double($y1 + $raise) / $dbu}] [expr {double($gap + $raise) / $dbu}] $pins]
