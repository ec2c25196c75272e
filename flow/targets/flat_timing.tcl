# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set target_script flat-timing-$mode-$corner
set out_dir $::env(TARGETS_DIR)
file mkdir $out_dir
source flow/targets/targets.tcl

set top_netlist [need_file $::env(FLAT_TOP_NETLIST) "top netlist"]
set lane_netlist [need_file $::env(FLAT_LANE_NETLIST) "partition netlist"]
set top_spef [need_file $::env(FLAT_TOP_SPEF) "top parasitics"]
set lane_spef [need_file $::env(FLAT_LANE_SPEF) "partition parasitics"]
set sdc [need_file constraints/bxa_top.$mode.sdc constraints]

# Cells and SRAMs of one corner. The partition's own Liberty is not read, so that it links
# to its netlist.
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libraries $corner] cell_library sram_suffix
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $views/lef/$master.lef
}
read_liberty $views/lib/$cell_library.lib
foreach master $sram_masters {
  read_liberty $views/lib/${master}_$sram_suffix.lib
}

# Link the top over the partition's netlist, keeping the hierarchy for read_spef -path
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier bxa_top
set lanes {}
foreach cell [get_cells -filter "ref_name =~ bxa_lane*" u_lane*] {
  if {[string first / [get_full_name $cell]] < 0} { lappend lanes [get_full_name $cell] }
}
set lanes [lsort $lanes]
if {[llength $lanes] != 4} {
  error "$target_script: found [llength $lanes] bxa_lane instances, expected 4"
}
say "top $top_netlist, partitions [join $lanes {, }] from $lane_netlist"

# Parasitics of the top, then of each copy of the partition
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}
say "parasitics $top_spef, $lane_spef, $corner corner"
set allowed [expr {[info exists ::env(FLAT_UNANNOTATED)] ? $::env(FLAT_UNANNOTATED) : 0}]
check_annotation $allowed

# Constraints with the clock tree built, so that the port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
say "constraints $sdc"

# Add each partition's own crossing exceptions, which the top's constraints cannot see. Shift
# runs every register on scan_clk and has none.
if {$mode eq "func"} {
  set crossings [need_file constraints/bxa_lane.crossings.sdc "partition crossings"]
  foreach lane $lanes {
    current_instance $lane
    source $crossings
  }
  current_instance
  say "partition crossings $crossings in [join $lanes {, }]"
}

# Setup and hold
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
judge flat_setup.${mode}_$corner $setup_wns ns [format "tns %.3f ns" $setup_tns]
judge flat_hold.${mode}_$corner $hold_wns ns [format "tns %.3f ns" $hold_tns]

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $out_dir/paths.$mode.$corner.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $out_dir/paths.$mode.$corner.rpt
say "worst paths in $out_dir/paths.$mode.$corner.rpt"

# Clocks across the block
# Judged at the slow corner in the functional mode. The other sessions report them only.
set judged [expr {$mode eq "func" && $corner eq "slow"}]
if {$mode eq "func"} {
  set core_sinks [clock_sinks clk_core]
  set top_sinks $core_sinks
  set lane_sinks {}
  foreach lane $lanes {
    set sinks [lsearch -all -inline -glob -index 0 $core_sinks $lane/*]
    if {![llength $sinks]} { error "$target_script: clk_core reaches no register of $lane" }
    describe_clock "clk_core, $lane" $sinks
    lappend lane_sinks {*}$sinks
    set top_sinks [lsearch -all -inline -glob -not -index 0 $top_sinks $lane/*]
  }
  if {![llength $top_sinks]} { error "$target_script: clk_core reaches no top register" }
  lassign [describe_clock "clk_core, whole block" $core_sinks] block_skew
  describe_clock "clk_core, top registers" $top_sinks
  lassign [describe_clock "clk_core, partition registers" $lane_sinks] lane_skew lane_latest
  if {$judged} {
    judge clock_skew_block $block_skew ns "top and all four partitions"
    judge clock_latency_core $lane_latest ns "top's clk_core pin to the latest partition register"
  }

  foreach lane $lanes {
    if {![regexp {(\d+)$} $lane -> index]} { error "$target_script: no lane number in $lane" }
    lassign [describe_clock "rx${index}_clk, $lane" [clock_sinks rx${index}_clk $lane/*]] skew latest
    if {$judged} {
      judge clock_latency_rx.rx${index}_clk $latest ns "top's rx${index}_clk pin to $lane"
    }
  }

  # Pointer buses of the four elastic buffers. The specification counts eight buses, and this
  # design has one a lane.
  foreach lane $lanes {
    lassign [gray_bus "$lane write pointer" $lane/] spread delay
    if {$judged} {
      judge gray_spread.$lane $spread ns
      judge gray_delay.$lane $delay ns
    }
  }
}
if {$mode eq "shift"} {
  describe_clock "scan_clk, whole block" [clock_sinks scan_clk]
}

finish $out_dir/flat.$mode.$corner.rpt
