# Lane partition global placement

source flow/bxa_lane/setup.tcl
source flow/common/open.tcl

# Place by timing and routability, with a site of room beside each cell. Buffering and
# sizing wait for the detailed placement stage, where they see the scan chains and the read
# registers in their final places.
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

# Move each SRAM's read registers next to their own data pins, just outside the halo. The
# macro's clock to output leaves them about 0.15 ns for wire and buffers, and the placer lets
# their loads pull them hundreds of microns along the column. Legalization then packs them.
proc read_registers {net} {
  set found {}
  foreach load [$net getITerms] {
    set reader [$load getInst]
    if {![$load isInputSignal]} continue
    if {[$reader findITerm CLK] ne "NULL"} {
      lappend found $reader
    } elseif {[string match sg13g2_buf_* [[$reader getMaster] getName]]} {
      set found [concat $found [read_registers [[$reader findITerm X] getNet]]]
    }
  }
  return $found
}
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(($macro_pin_halo + 1.0) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set moved 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set pin [$output getBBox]
    foreach register [read_registers [$output getNet]] {
      if {[$inst getOrient] eq "R90"} {
        set x [expr {[$pin xMax] + $offset}]
      } else {
        set x [expr {[$pin xMin] - $offset - [[$register getMaster] getWidth]}]
      }
      $register setLocation $x [$pin yMin]
      incr moved
    }
  }
  puts "global_place: $moved read registers moved beside [$inst getName]"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_def $stage_dir/global_place.def
puts "global_place: wrote $stage_dir/global_place.def"
