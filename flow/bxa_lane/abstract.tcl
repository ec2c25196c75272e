# Lane partition views

source flow/bxa_lane/setup.tcl
source flow/common/cells.tcl

set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set view_input $::env(VIEW_INPUT)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Pick one corner's Liberty. Each corner runs in a session of its own, because with two
# corners loaded the fast model takes the slow clock-to-output and hides hold misses at the top.
switch $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C
    set sram_suffix slow_1p08V_125C
  }
  typ {
    set cell_lib sg13g2_stdcell_typ_1p20V_25C
    set sram_suffix typ_1p20V_25C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C
    set sram_suffix fast_1p32V_m55C
  }
  default { error "abstract: unknown corner $corner" }
}
puts "abstract: $design in $mode mode at the $corner corner from $view_input"

# Read technology, cells and memories from the flow platform's copies, as the stages do
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $views/lef/$master.lef
}
read_liberty $views/lib/$cell_lib.lib
foreach master $sram_masters {
  read_liberty $views/lib/${master}_$sram_suffix.lib
}

# Read the partition's layout
read_def $view_input

# Name the view by mode. The shift view times every register on scan_clk, which the top's
# shift mode needs, and the functional view keeps the plain names.
set view_name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]

# Drop the port driver from the constraints. write_timing_model would otherwise fold the
# slow-corner buf_4 that the lane's SDC names into every input arc, at every corner.
set source_channel [open constraints/$design.$mode.sdc r]
set view_sdc $view_dir/$view_name.sdc
set view_channel [open $view_sdc w]
set dropped 0
foreach line [split [read $source_channel] \n] {
  if {[string match "set_driving_cell *" [string trimleft $line]]} {
    incr dropped
    continue
  }
  puts $view_channel $line
}
close $source_channel
close $view_channel
if {$dropped == 0} {
  error "abstract: constraints/$design.$mode.sdc has no set_driving_cell line to drop"
}
puts "abstract: $dropped set_driving_cell lines left out of $view_sdc"
read_sdc $view_sdc

# Extract a routed layout, and estimate a placed one
# Keep the LEF's via resistances for extraction, which the platform's RC script overwrites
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
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $views/IHP_rcx_patterns.rules
  write_spef $view_dir/$view_name.spef

  # Scale the nominal capacitance to this corner's, as the flow's stages do
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set channel [open $view_dir/$view_name.spef r]
  set text [read $channel]
  close $channel
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "abstract: no capacitance unit line of 1 PF in $view_dir/$view_name.spef"
  }
  set channel [open $view_dir/$view_name.$corner.spef w]
  puts -nonewline $channel $text
  close $channel
  read_spef $view_dir/$view_name.$corner.spef
} else {
  estimate_parasitics -placement
}

# Write the timing model of this corner
set lib_file $view_dir/$view_name.lib
write_timing_model -library_name $view_name -cell_name $design $lib_file
puts "abstract: wrote $lib_file"

# Write the LEF once, from the slow session. Every layer that the partition uses is blocked
# over its whole area, because a placed but unrouted partition shows no signal wires yet and
# the top's router must stay off the layers that the partition will route on.
if {$corner eq "slow" && $mode eq "func"} {
  set lef_file $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "abstract: wrote $lef_file"
}
