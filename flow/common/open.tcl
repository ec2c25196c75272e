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

# Slow corner
read_liberty $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $views/lib/${master}_slow_1p08V_125C.lib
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
source $views/setRC.tcl
set_dont_use $dont_use_cells
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set stage $::env(STAGE)
