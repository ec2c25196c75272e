# Synthesis of one level

lassign $argv level out_dir threads
set sources [lrange $argv 3 end]
# The flow platform's copies of the kit's views, which the layout and sign-off read too
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir
puts "synth: $level from [llength $sources] sources into $out_dir"

set_thread_count $threads
source flow/common/cells.tcl

# Libraries, slow corner; the cells set the units and the SRAMs come last
read_liberty $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $views/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology, not from the library's wire-load model
read_lef -tech $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $views/lef/$macro.lef
}

set_dont_use [concat $dont_use_cells $synthesis_only_dont_use]
set_tie_cells -high $tie_high -low $tie_low -per_port

# Keep every register as the RTL names it, with its own polarity, because the sign-off
# comparison with the RTL pairs registers by name and cannot follow merged ones.
set_reset_inputs rst_n
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The partitions are hardened apart, so the top sees them as boxes
if {$level eq "bxa_top"} {
  read_rtl -top $level -blackbox bxa_lane $sources
} else {
  read_rtl -top $level $sources
}

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/netlist.v
puts "synth: wrote $out_dir/netlist.v"
