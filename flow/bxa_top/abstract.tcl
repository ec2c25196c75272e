# Top level views

set design bxa_top
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set view_input $::env(VIEW_INPUT)
set view_spef $::env(VIEW_SPEF)
set lane_lef $::env(VIEW_LANE_LEF)
set lane_lib $::env(VIEW_LANE_LIB)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
foreach {path what} [list $view_input layout $view_spef parasitics $lane_lef "partition LEF" $lane_lib "partition Liberty"] {
  if {![file readable $path]} {
    error "abstract: no $what at '$path'"
  }
}

# Pick one corner's Liberty, in a session of its own, as the partition's views are written
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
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

# Read technology, cells, memories and the partition at this corner and mode
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $views/lef/$master.lef
}
read_lef $lane_lef
read_liberty $views/lib/$cell_lib.lib
foreach master $sram_masters {
  read_liberty $views/lib/${master}_$sram_suffix.lib
}
read_liberty $lane_lib
puts "abstract: partition view $lane_lib"

# Read the routed top and its sign-off parasitics
read_def $view_input
read_spef $view_spef
puts "abstract: parasitics $view_spef"

# Drop the port driver from the constraints, as for the partition's views, so that no arc
# carries the slow-corner buf_4
set view_name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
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
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Write the timing model of this corner and mode
set lib_file $view_dir/$view_name.lib
write_timing_model -library_name $view_name -cell_name $design $lib_file
puts "abstract: wrote $lib_file"

# Write the LEF once, from the slow functional session, with every used layer blocked over the
# whole block
if {$corner eq "slow" && $mode eq "func"} {
  set lef_file $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "abstract: wrote $lef_file"
}
