# Design loading

source flow/common/cells.tcl
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Read the flow platform's copies of the kit's views, as sign-off does, because the kit's own
# technology LEF names its via rules otherwise and sign-off could not read this flow's DEF.
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Technology, cells and memories
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $views/lef/$master.lef
}

# Slow corner alone up to placement, then slow and fast from the clock tree on, so that
# repair sees hold at the fast corner
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists load_corners]} {
  set load_corners slow
}
if {[llength $load_corners] > 1} {
  define_corners {*}$load_corners
  foreach corner $load_corners {
    lassign [dict get $corner_libraries $corner] cell_library sram_suffix
    read_liberty -corner $corner $views/lib/$cell_library.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $views/lib/${master}_$sram_suffix.lib
    }
    if {[info exists partition_libraries]} {
      read_liberty -corner $corner [dict get $partition_libraries $corner]
    }
  }
} else {
  lassign [dict get $corner_libraries $load_corners] cell_library sram_suffix
  read_liberty $views/lib/$cell_library.lib
  foreach master $sram_masters {
    read_liberty $views/lib/${master}_$sram_suffix.lib
  }
  if {[info exists partition_libraries]} {
    read_liberty [dict get $partition_libraries $load_corners]
  }
}

# Netlist from synthesis, or the previous stage's DEF
set stage_input $::env(STAGE_INPUT)
puts "open: $design from $stage_input"
if {[file extension $stage_input] eq ".v"} {
  read_verilog $stage_input
  link_design $design
} else {
  read_def $stage_input
}

# Supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

read_sdc $sdc_file

# Wire estimates. The platform's RC script also writes its via values, in kilohms, onto the
# technology's cut layers, where the extractor reads them in ohms. Put the LEF's values back,
# or every extracted via is a thousandth of its resistance.
set cut_resistances {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set cut_resistances [$layer getName] [$layer getResistance]
  }
}
source $views/setRC.tcl
dict for {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_dont_use $dont_use_cells
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set stage $::env(STAGE)

# Constraints of one mode. Exceptions on registers from another mode's file stay in the session
# until they are taken back, so clear them and the case analysis first.
proc clear_mode {} {
  unset_case_analysis [all_inputs]
  unset_path_exceptions -from [all_registers]
}

# Parasitics of each loaded corner from one extraction. The extractor gives the rules' nominal
# capacitance, and sign-off's extraction scales it by 1.12 at the slow corner and 0.88 at the
# fast one, so each corner reads a copy whose capacitance unit is scaled the same way.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
proc read_corner_parasitics {spef} {
  global load_corners corner_capacitance
  set channel [open $spef r]
  set text [read $channel]
  close $channel
  foreach corner $load_corners {
    set scale [dict get $corner_capacitance $corner]
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
      error "open: no capacitance unit line of 1 PF in $spef"
    }
    set copy [file rootname $spef].$corner.spef
    set channel [open $copy w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $copy
  }
}

# Mean late clock arrival at a clock's registers, macros aside. With two corners loaded the
# late arrival is the slow corner's.
proc mean_clock_arrival_of {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
